// Demapper core: receiver, walker, IDFT, demapper, store, framer and control.
module pusch_core
  import pusch_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_walk,
  input  logic             clk_ctrl,
  input  logic             clk_tx,
  input  logic             clk_rx,
  input  logic             core_pll_locked,
  input  logic             tx_pll_locked,

  input  logic [10:0][3:0] rx_nibble,
  output logic [10:0]      rx_delay_loadn,
  output logic [10:0]      rx_delay_move,
  output logic [10:0]      rx_delay_direction,
  output logic [17:0][3:0] tx_nibble,

  input  logic             reset_n_pin,
  input  logic             spi_sck_pin,
  input  logic             spi_cs_n_pin,
  input  logic             spi_mosi_pin,
  output logic             spi_miso_pin,
  output logic             throttle_pin,
  output logic             irq_n_pin
);

  // RESETS AND CONTROL
  logic             ctrl_reset;
  logic             rx_reset;
  logic             walk_reset;
  logic             core_reset;
  // The sources also reach synchronous logic in ctrl.
  /* verilator lint_off SYNCASYNCNET */
  logic             rx_reset_source;
  logic             walk_reset_source;
  logic             core_reset_source;
  logic             tx_reset_source;
  /* verilator lint_on SYNCASYNCNET */
  logic             walk_hard_reset;
  logic             tx_hard_reset;
  logic             control_enable;
  logic [10:0][6:0] rx_delay;
  logic [15:0]      throttle_high;
  logic [15:0]      throttle_low;
  timestamp_t       timebase_gray;

  logic             table_write_enable;
  logic [15:0]      table_write_address;
  logic [31:0]      table_write_data;
  logic             table_write_refused;
  logic             commit_valid;
  logic [1:0]       commit_bank;
  logic [15:0]      commit_slot;
  logic [3:0]       bank_committed;
  logic [3:0]       bank_in_use;
  logic [3:0][15:0] bank_slot;
  logic             uci_descriptor;

  logic             link_aligned;
  logic             crc_error_event;
  logic             length_error_event;
  logic             overflow_event;
  logic             alignment_loss_event;

  logic             walker_frame_accepted;
  logic             walker_slot_dropped;
  logic             walker_error_valid;
  error_t           walker_error_code;
  logic [15:0]      walker_error_slot;
  logic [3:0]       walker_error_symbol;
  logic [3:0]       walker_error_ue;

  logic             cb_sent_event;
  logic             cb_aborted_event;
  logic             latency_valid;
  timestamp_t       latency;

  logic             store_throttle;
  logic [15:0]      pages_in_use;
  logic [15:0]      pages_peak;
  logic             peak_clear;
  logic             store_error_valid;
  error_t           store_error_code;
  logic [15:0]      store_error_slot;
  logic [3:0]       store_error_symbol;
  logic [3:0]       store_error_ue;
  logic             transform_overflow;
  logic             bypass_overflow;
  logic             transform_overflow_first;
  logic             bypass_overflow_first;
  logic [8:0]       transform_overflow_tag;    // {parity, symbol, ue}
  logic [8:0]       bypass_overflow_tag;

  pusch_ctrl ctrl (
    .clk_ctrl              (clk_ctrl),
    .clk_rx                (clk_rx),
    .clk_walk              (clk_walk),
    .clk_core              (clk_core),
    .clk_tx                (clk_tx),
    .reset_n_pin           (reset_n_pin),
    .core_pll_locked       (core_pll_locked),
    .tx_pll_locked         (tx_pll_locked),
    .spi_sck_pin           (spi_sck_pin),
    .spi_cs_n_pin          (spi_cs_n_pin),
    .spi_mosi_pin          (spi_mosi_pin),
    .spi_miso_pin          (spi_miso_pin),
    .irq_n_pin             (irq_n_pin),
    .throttle_pin          (throttle_pin),
    .ctrl_reset            (ctrl_reset),
    .rx_reset              (rx_reset_source),
    .walk_reset            (walk_reset_source),
    .core_reset            (core_reset_source),
    .tx_reset              (tx_reset_source),
    .walk_hard_reset       (walk_hard_reset),
    .tx_hard_reset         (tx_hard_reset),
    .control_enable        (control_enable),
    .rx_delay              (rx_delay),
    .throttle_high         (throttle_high),
    .throttle_low          (throttle_low),
    .timebase_gray         (timebase_gray),
    .table_write_enable    (table_write_enable),
    .table_write_address   (table_write_address),
    .table_write_data      (table_write_data),
    .table_write_refused   (table_write_refused),
    .commit_valid          (commit_valid),
    .commit_bank           (commit_bank),
    .commit_slot           (commit_slot),
    .bank_committed        (bank_committed),
    .bank_in_use           (bank_in_use),
    .bank_slot             (bank_slot),
    .uci_descriptor        (uci_descriptor),
    .rx_link_aligned       (link_aligned),
    .rx_crc_error          (crc_error_event),
    .rx_length_error       (length_error_event),
    .rx_fifo_overflow      (overflow_event),
    .rx_alignment_loss     (alignment_loss_event),
    .walker_frame_accepted (walker_frame_accepted),
    .walker_slot_dropped   (walker_slot_dropped),
    .walker_error_valid    (walker_error_valid),
    .walker_error_code     (walker_error_code),
    .walker_error_slot     (walker_error_slot),
    .walker_error_symbol   (walker_error_symbol),
    .walker_error_ue       (walker_error_ue),
    .tx_cb_sent            (cb_sent_event),
    .tx_cb_aborted         (cb_aborted_event),
    .tx_latency_valid      (latency_valid),
    .tx_latency            (latency),
    .store_throttle        (store_throttle),
    .store_pages_in_use    (pages_in_use),
    .store_pages_peak      (pages_peak),
    .store_peak_clear      (peak_clear),
    .store_error_valid     (store_error_valid),
    .store_error_code      (store_error_code),
    .store_error_slot      (store_error_slot),
    .store_error_symbol    (store_error_symbol),
    .store_error_ue        (store_error_ue),
    .idft_overflow         (transform_overflow),
    .bypass_overflow       (bypass_overflow),
    .idft_overflow_first   (transform_overflow_first),
    .bypass_overflow_first (bypass_overflow_first),
    .idft_overflow_tag     (transform_overflow_tag),
    .bypass_overflow_tag   (bypass_overflow_tag)
  );

  // RESET DISTRIBUTION
  // The core and walk resets reach about 4,000 and 2,700 flip-flops, so they
  // run on two global lines instead of the general routing. Each line is fed
  // by a register of its own that the floorplan puts beside its buffer, so
  // the way from the synchronizer to the buffer is not part of the paths that
  // the reset starts. The register asserts with the synchronizer and releases
  // one cycle after it. keep stops Yosys from merging it with the first stage
  // of a FIFO's peer-reset synchronizer, which has the same inputs.
  (* keep *) logic core_reset_line;
  (* keep *) logic walk_reset_line;

  initial core_reset_line = 1'b1;
  initial walk_reset_line = 1'b1;

  always_ff @(posedge clk_core or posedge core_reset_source) begin
    if (core_reset_source) core_reset_line <= 1'b1;
    else                   core_reset_line <= 1'b0;
  end

  always_ff @(posedge clk_walk or posedge walk_reset_source) begin
    if (walk_reset_source) walk_reset_line <= 1'b1;
    else                   walk_reset_line <= 1'b0;
  end

`ifdef SYNTHESIS
  DCCA core_reset_buffer (.CLKI(core_reset_line), .CE(1'b1), .CLKO(core_reset));
  DCCA walk_reset_buffer (.CLKI(walk_reset_line), .CE(1'b1), .CLKO(walk_reset));
`else
  assign core_reset = core_reset_line;
  assign walk_reset = walk_reset_line;
`endif

  // nextpnr routes eight global nets, and the six clocks and the two lines
  // above take them all. The receiver and the tx side (store reader and
  // framer, which sit together) therefore get a reset register each, which
  // the placer puts among its loads. Each asserts with its synchronizer and
  // releases one cycle after it.
  (* keep *) logic rx_reset_local;
  (* keep *) logic tx_reset_local;

  initial rx_reset_local = 1'b1;
  initial tx_reset_local = 1'b1;

  always_ff @(posedge clk_rx or posedge rx_reset_source) begin
    if (rx_reset_source) rx_reset_local <= 1'b1;
    else                 rx_reset_local <= 1'b0;
  end

  always_ff @(posedge clk_tx or posedge tx_reset_source) begin
    if (tx_reset_source) tx_reset_local <= 1'b1;
    else                 tx_reset_local <= 1'b0;
  end

  assign rx_reset = rx_reset_local;

  // INPUT LINK
  rx_entry_t rx_entry;
  logic      rx_empty;
  logic      rx_read;
  logic      rx_alive;

  pusch_rx rx (
    .clk_rx               (clk_rx),
    .rx_reset             (rx_reset),
    .rx_nibble            (rx_nibble),
    .rx_delay_loadn       (rx_delay_loadn),
    .rx_delay_move        (rx_delay_move),
    .rx_delay_direction   (rx_delay_direction),
    .clk_walk             (clk_walk),
    .walk_reset           (walk_reset),
    .entry_read           (rx_read),
    .entry                (rx_entry),
    .entry_empty          (rx_empty),
    .entry_level          (),
    .rx_alive             (rx_alive),
    .clk_ctrl             (clk_ctrl),
    .ctrl_reset           (ctrl_reset),
    .time_base_gray       (timebase_gray),
    .rx_delay_tap         (rx_delay),
    .link_aligned         (link_aligned),
    .frame_good_event     (),
    .crc_error_event      (crc_error_event),
    .length_error_event   (length_error_event),
    .overflow_event       (overflow_event),
    .alignment_loss_event (alignment_loss_event)
  );

  // RX CLOCK PRESENCE AND ENABLE
  // The rx toggle is watched in the walk domain. Without an edge for 64 walk
  // cycles (about 6 rx clock divider periods) the link is taken as down.
  // From a walk reset the link counts as down until the first edge, so that
  // link_error marks only the loss of a link that ran. The toggle's
  // synchronizer and last value are not reset, because a reset value could
  // show an edge that the receiver never made.
  logic       rx_alive_walk;
  logic       rx_alive_last;
  logic [6:0] rx_quiet;
  logic       link_down;
  logic       link_down_last;
  logic       enable_walk;
  logic       walker_read;

  sync_bit rx_alive_sync (.clock(clk_walk), .reset(1'b0), .data_in(rx_alive), .data_out(rx_alive_walk));
  sync_bit enable_sync   (.clock(clk_walk), .reset(walk_reset), .data_in(control_enable), .data_out(enable_walk));

  always_ff @(posedge clk_walk) begin
    rx_alive_last <= rx_alive_walk;
    if (walk_reset) begin
      rx_quiet       <= 7'h40;
      link_down_last <= 1'b1;
    end else begin
      link_down_last <= link_down;
      if (rx_alive_walk != rx_alive_last) rx_quiet <= '0;
      else if (!rx_quiet[6]) rx_quiet <= rx_quiet + 1'b1;
    end
  end

  assign link_down = rx_quiet[6];

  // Frames are read and discarded while the image is disabled.
  assign rx_read = enable_walk ? walker_read : !rx_empty;

  // WALKER, TABLES AND LAYER DEMAP
  logic            context_write;
  logic [4:0]      context_write_address;
  context_config_t context_write_data;
  logic [1:0]      sweep_done;
  logic          idft_valid;
  walk_entry_t   idft_entry;
  logic          bypass_valid;
  symbol_entry_t bypass_entry;

  pusch_walk_top walk (
    .clock_ctrl          (clk_ctrl),
    .reset_ctrl          (ctrl_reset),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data),
    .table_write_refused (table_write_refused),
    .commit_valid        (commit_valid),
    .commit_bank         (commit_bank),
    .commit_slot         (commit_slot),
    .bank_committed      (bank_committed),
    .bank_in_use         (bank_in_use),
    .committed_slot      (bank_slot),
    .frame_accepted      (walker_frame_accepted),
    .slot_dropped        (walker_slot_dropped),
    .uci_descriptor      (uci_descriptor),
    .error_valid         (walker_error_valid),
    .error_code          (walker_error_code),
    .error_slot          (walker_error_slot),
    .error_symbol        (walker_error_symbol),
    .error_ue            (walker_error_ue),
    .clock_walk          (clk_walk),
    .reset_walk          (walk_reset),
    .rx_entry            (rx_entry),
    .rx_empty            (rx_empty || !enable_walk),
    .rx_read             (walker_read),
    .link_down           (link_down),
    .link_error          (link_down && !link_down_last),
    .link_error_code     (ERR_RX_CLOCK),
    .context_write         (context_write),
    .context_write_address (context_write_address),
    .context_write_data    (context_write_data),
    .sweep_done            (sweep_done),
    .clock_core          (clk_core),
    .reset_core          (core_reset),
    .idft_valid          (idft_valid),
    .idft_entry          (idft_entry),
    .bypass_valid        (bypass_valid),
    .bypass_entry        (bypass_entry)
  );

  // TRANSFORM PRECODING PATH
  logic          transform_valid;
  logic          transform_ready;
  symbol_entry_t transform_entry;

  pusch_tp_path transform (
    .clock     (clk_core),
    .reset     (core_reset),
    .in_valid  (idft_valid),
    .in_entry  (idft_entry),
    .out_valid (transform_valid),
    .out_ready (transform_ready),
    .out_entry (transform_entry),
    .overflow  (transform_overflow)
  );

  // IDFT OVERFLOW TAGS
  // The IDFT's overflow pulse follows the input entry that was lost, or the
  // token of the transform that was lost, by one cycle, so it takes the tags
  // of the last input entry. The first loss after a token is logged.
  logic [8:0] transform_input_tag;
  logic       transform_input_token;
  logic [8:0] transform_logged_tag;
  logic       transform_fresh;

  always_ff @(posedge clk_core) begin
    if (idft_valid) transform_input_tag <= {idft_entry.parity, idft_entry.symbol, idft_entry.ue};
    if (core_reset) begin
      transform_input_token    <= 1'b0;
      transform_fresh          <= 1'b1;
      transform_overflow_first <= 1'b0;
    end else begin
      transform_input_token    <= idft_valid && idft_entry.token;
      transform_overflow_first <= transform_overflow
                                  && (transform_fresh || transform_input_tag != transform_logged_tag);
      if (transform_input_token) transform_fresh <= 1'b1;
      else if (transform_overflow) transform_fresh <= 1'b0;
    end
    if (transform_overflow) transform_logged_tag <= transform_input_tag;
    transform_overflow_tag <= transform_input_tag;
  end

  // MERGE AND DEMAPPER
  logic          store_full;
  logic [10:0]   store_level;
  logic          merged_valid;
  symbol_entry_t merged_entry;
  logic          llr_valid;
  llr_entry_t    llr_entry;

  // Five rows of bypass buffer stand in for the three that the IDFT's latency
  // bound needs, because the present IDFT holds its output far longer (over 3,200
  // entries fill in tp_pair_then_cp and 4,162 in a full-rate slot). The
  // overflow test builds the testbench with three rows, so that case overflows.
`ifdef PUSCH_BYPASS_ROWS
  localparam int BYPASS_ROWS = `PUSCH_BYPASS_ROWS;
`else
  localparam int BYPASS_ROWS = 5;
`endif

  pusch_merge #(.BYPASS_BLOCKS(BYPASS_ROWS)) merge (
    .clock           (clk_core),
    .reset           (core_reset),
    .bypass_valid    (bypass_valid),
    .bypass_entry    (bypass_entry),
    .bypass_overflow (bypass_overflow),
    .overflow_first  (bypass_overflow_first),
    .overflow_tag    (bypass_overflow_tag),
    .transform_valid (transform_valid),
    .transform_entry (transform_entry),
    .transform_ready (transform_ready),
    .store_full      (store_full),
    .store_free      (12'd1024 - 12'(store_level)),
    .store_level     (12'(store_level)),
    .out_valid       (merged_valid),
    .out_entry       (merged_entry),
    .bypass_level    ()
  );

  pusch_demapper demapper (
    .clock     (clk_core),
    .reset     (core_reset),
    .in_valid  (merged_valid),
    .in_entry  (merged_entry),
    .out_valid (llr_valid),
    .out_entry (llr_entry)
  );

  // STORE
  logic [4:0]  config_address;
  context_config_t config_data;
  logic        cb_valid;
  cb_header_t  cb_header;
  logic        cb_ready;
  logic        word_valid;
  logic [69:0] word_data;
  logic        word_last;
  logic        word_abort;
  logic        word_ready;

  // CONTEXT MEMORY
  // An entry that has not been written since the walk reset reads as zero.
  context_config_t             context_memory [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0]     context_written;

  always_ff @(posedge clk_walk) begin
    if (context_write) context_memory[context_write_address] <= context_write_data;
  end

  always_ff @(posedge clk_walk) begin
    if (walk_reset)         context_written <= '0;
    else if (context_write) context_written[context_write_address] <= 1'b1;
  end

  always_ff @(posedge clk_walk)
    config_data <= context_written[config_address] ? context_memory[config_address] : '0;

  pusch_store store (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .llr_valid       (llr_valid),
    .llr_entry       (llr_entry),
    .llr_full        (store_full),
    .llr_level       (store_level),
    .clk_walk        (clk_walk),
    .walk_reset      (walk_reset),
    .walk_hard_reset (walk_hard_reset),
    .config_address  (config_address),
    .config_data     (config_data),
    .throttle_high   (throttle_high),
    .throttle_low    (throttle_low),
    .throttle        (store_throttle),
    .pages_in_use    (pages_in_use),
    .pages_peak      (pages_peak),
    .peak_clear      (peak_clear),
    .error_valid     (store_error_valid),
    .error_code      (store_error_code),
    .error_slot      (store_error_slot),
    .error_symbol    (store_error_symbol),
    .error_ue        (store_error_ue),
    .extra_res       (),
    .sweep_done      (sweep_done),
    .clk_tx          (clk_tx),
    .tx_reset        (tx_reset_local),
    .tx_hard_reset   (tx_hard_reset),
    .cb_valid        (cb_valid),
    .cb_header       (cb_header),
    .cb_ready        (cb_ready),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_last       (word_last),
    .word_abort      (word_abort),
    .word_ready      (word_ready),
    .core_lock_lost  (!core_pll_locked),
    .tx_lock_lost    (!tx_pll_locked)
  );

  // OUTPUT LINK
  pusch_tx tx (
    .clk_tx           (clk_tx),
    .tx_reset         (tx_reset_local),
    .cb_valid         (cb_valid),
    .cb_header        (cb_header),
    .cb_ready         (cb_ready),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last),
    .word_abort       (word_abort),
    .word_ready       (word_ready),
    .tx_nibble        (tx_nibble),
    .clk_ctrl         (clk_ctrl),
    .ctrl_reset       (ctrl_reset),
    .time_base_gray   (timebase_gray),
    .latency_valid    (latency_valid),
    .latency          (latency),
    .cb_sent_event    (cb_sent_event),
    .cb_aborted_event (cb_aborted_event)
  );

endmodule
