// Paged de-interleave store between the soft demapper and the TX framer.
module pusch_store
  import pusch_pkg::*;
  import store_pkg::*;
#(
  parameter int LLR_FIFO_LOG2 = 10,
  parameter int QUEUE_LOG2    = 6
) (
  // CORE
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   llr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  llr_entry_t             llr_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   llr_full,
  output logic [LLR_FIFO_LOG2:0] llr_level,

  // WALK
  input  logic                   clk_walk,
  input  logic                   walk_reset,
  input  logic                   walk_hard_reset,    // reset_n, synchronized to walk
  output logic [4:0]             config_address,     // {parity, ue}
  input  context_config_t        config_data,        // one cycle after the address
  input  logic [15:0]            throttle_high,      // from ctrl, quasi-static
  input  logic [15:0]            throttle_low,
  output logic                   throttle,
  output logic [15:0]            pages_in_use,
  output logic [15:0]            pages_peak,
  input  logic                   peak_clear,
  output logic                   error_valid,
  output error_t                 error_code,
  output logic [15:0]            error_slot,
  output logic [3:0]             error_symbol,
  output logic [3:0]             error_ue,
  output logic [1:0]             extra_res,
  output logic [1:0]             sweep_done,         // pulse per parity, a walker's slot abort is swept, 2'b11 in a group reset

  // TX
  input  logic                   clk_tx,
  input  logic                   tx_reset,
  input  logic                   tx_hard_reset,      // reset_n, synchronized to tx
  output logic                   cb_valid,
  output cb_header_t             cb_header,
  input  logic                   cb_ready,
  output logic                   word_valid,
  output logic [69:0]            word_data,
  output logic                   word_last,
  output logic                   word_abort,
  input  logic                   word_ready,

  // PLL LOCK LOSS, ASYNCHRONOUS
  input  logic                   core_lock_lost,
  input  logic                   tx_lock_lost
);

  // LOCAL RESET REGISTERS
  // The domain and hard resets arrive from the control block across the die.
  // Each is registered here first, so that only these flops see that route
  // and the floorplan can place them beside the store. Every reset below
  // asserts and releases a cycle later than its input.
  (* keep *) logic walk_hard_reset_local;
  (* keep *) logic tx_reset_local;
  (* keep *) logic tx_hard_reset_local;

  initial walk_hard_reset_local = 1'b1;
  initial tx_reset_local        = 1'b1;
  initial tx_hard_reset_local   = 1'b1;

  always_ff @(posedge clk_walk) walk_hard_reset_local <= walk_hard_reset;

  always_ff @(posedge clk_tx) begin
    tx_reset_local      <= tx_reset;
    tx_hard_reset_local <= tx_hard_reset;
  end

  // RESET GROUP
  // Each side resets the group on its own reset or a lock loss, and holds it
  // until the other side's reset has ended too. Only a side's own reset is
  // passed across, so the two cannot hold each other.
  logic lock_lost;
  logic walk_lock_reset;
  logic tx_lock_reset;
  logic walk_own_reset;
  logic tx_own_reset;
  logic walk_own_reset_q;
  logic tx_own_reset_q;
  logic walk_peer_reset;
  logic tx_peer_reset;
  logic walk_group;
  logic tx_group;
  logic walk_group_q;

  assign lock_lost = core_lock_lost || tx_lock_lost;

  reset_sync walk_lock_sync (.clock(clk_walk), .reset_in(lock_lost), .reset_out(walk_lock_reset));
  reset_sync tx_lock_sync   (.clock(clk_tx),   .reset_in(lock_lost), .reset_out(tx_lock_reset));

  assign walk_own_reset = walk_reset || walk_lock_reset;
  assign tx_own_reset   = tx_reset_local || tx_lock_reset;

  always_ff @(posedge clk_walk) walk_own_reset_q <= walk_own_reset;
  always_ff @(posedge clk_tx)   tx_own_reset_q   <= tx_own_reset;

  reset_sync walk_peer_sync (.clock(clk_walk), .reset_in(tx_own_reset_q), .reset_out(walk_peer_reset));

  assign walk_group = walk_own_reset || walk_own_reset_q || walk_peer_reset;

  // The write port takes the group reset from a register, a cycle after the
  // FIFOs, so the reset does not reach its decisions through the synchronizers.
  always_ff @(posedge clk_walk) walk_group_q <= walk_group;

  // The tx side leaves the group reset only after walk has, so the walk
  // epoch has settled when tx samples it.
  reset_sync tx_peer_sync (.clock(clk_tx), .reset_in(walk_group_q), .reset_out(tx_peer_reset));

  // Registered, so the freed-page FIFO's reset comes from a flop and the
  // reader's issue logic does not wait on the reset synchronizers.
  (* keep *) always_ff @(posedge clk_tx) tx_group <= tx_own_reset || tx_own_reset_q || tx_peer_reset;

  // A copy for the framer's handshake alone, kept apart from the group
  // reset's fanout. Both are kept, or Yosys merges them.
  logic tx_group_port;

  (* keep *) always_ff @(posedge clk_tx) tx_group_port <= tx_own_reset || tx_own_reset_q || tx_peer_reset;

  // LLR FIFO
  // The store counts REs itself, so the codeword index and Qm of an entry
  // are not kept.
  store_entry_t llr_compact;
  store_entry_t fifo_entry;
  logic         fifo_empty;
  logic         fifo_pop;
  store_entry_t head_entry;
  logic         head_valid;
  logic         head_pop;

  always_comb begin
    llr_compact.valid      = llr_entry.valid;
    llr_compact.llr        = llr_entry.llr;
    llr_compact.ue         = llr_entry.ue;
    llr_compact.parity     = llr_entry.parity;
    llr_compact.symbol     = llr_entry.symbol;
    llr_compact.slot_start = llr_entry.slot_start;
    llr_compact.token      = llr_entry.token;
    llr_compact.good       = llr_entry.good;
    llr_compact.timestamp  = llr_entry.timestamp;
  end

  async_fifo #(
      .WIDTH     ($bits(store_entry_t)),
      .DEPTH_LOG2(LLR_FIFO_LOG2)
  ) llr_fifo (
      .write_clock (clk_core),
      .write_reset (core_reset),
      .write_enable(llr_valid),
      .write_data  (llr_compact),
      .full        (llr_full),
      .write_level (llr_level),
      .read_clock  (clk_walk),
      .read_reset  (walk_reset),
      .read_enable (fifo_pop),
      .read_data   (fifo_entry),
      .empty       (fifo_empty),
      .read_level  ()
  );

  // FIFO HEAD REGISTERS
  // The FIFO's entries pass two registers on the way to the write port.
  // The write port works out its configuration address a cycle ahead from
  // both, so neither the FIFO nor the head's slot-start test reaches that
  // address. A stall holds both.
  store_entry_t ahead_entry;
  logic         ahead_valid;
  logic         head_advance;
  logic         ahead_load;

  assign head_advance = !head_valid || head_pop;
  assign ahead_load   = head_advance || !ahead_valid;
  assign fifo_pop     = !fifo_empty && ahead_load;

  always_ff @(posedge clk_walk) begin
    if (walk_reset) begin
      ahead_valid <= 1'b0;
      head_valid  <= 1'b0;
    end else begin
      if (ahead_load)   ahead_valid <= !fifo_empty;
      if (head_advance) head_valid  <= ahead_valid;
    end
    if (ahead_load)   ahead_entry <= fifo_entry;
    if (head_advance) head_entry  <= ahead_entry;
  end

  // WALK SIDE
  logic [1:0][BANKS-1:0]                write_enable;
  line_t [1:0][BANKS-1:0]               write_line;
  logic [1:0][BANKS-1:0][WORD_BITS-1:0] write_data;
  logic                                 link_write;
  page_t                                link_write_page;
  page_t                                link_write_next;
  logic                                 push;
  completion_t                          push_entry;
  logic                                 queue_full;
  logic                                 queue_almost_full;
  logic                                 epoch;
  logic                                 freed_empty;
  page_t                                freed_read_page;
  logic                                 freed_pop;
  logic [9:0]                           pages_used;

  store_write write_port (
      .clock         (clk_walk),
      .hard_reset    (walk_hard_reset_local),
      .group_reset   (walk_group_q),
      .group_reset_next(walk_group),
      .entry_valid   (head_valid),
      .entry         (head_entry),
      .entry_pop     (head_pop),
      .ahead_valid   (ahead_valid),
      .ahead_entry   (ahead_entry),
      .config_address(config_address),
      .config_data   (config_data),
      .write_enable  (write_enable),
      .write_line    (write_line),
      .write_data    (write_data),
      .link_write    (link_write),
      .link_page     (link_write_page),
      .link_next     (link_write_next),
      .push          (push),
      .push_entry    (push_entry),
      .queue_full    (queue_full),
      .queue_almost_full(queue_almost_full),
      .epoch         (epoch),
      .freed_valid   (!freed_empty),
      .freed_page    (freed_read_page),
      .freed_pop     (freed_pop),
      .pages_in_use  (pages_used),
      .error_valid   (error_valid),
      .error_code    (error_code),
      .error_slot    (error_slot),
      .error_symbol  (error_symbol),
      .error_ue      (error_ue),
      .extra_res     (extra_res),
      .sweep_done    (sweep_done)
  );

  // PAGE CHAIN LINKS
  // Written in walk when a page is taken, read in tx only for pages of CBs
  // whose completion entry has crossed, so the read never meets a write.
  page_t      link_read_page;
  page_t      link_read_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] link_word;
  /* verilator lint_on UNUSEDSIGNAL */

  store_block_ram links (
      .write_clock  (clk_walk),
      .write_enable (link_write),
      .write_address(link_write_page),
      .write_data   (18'(link_write_next)),
      .read_clock   (clk_tx),
      .read_enable  (1'b1),
      .read_address (link_read_page),
      .read_data    (link_word)
  );

  assign link_read_next = page_t'(link_word);

  // PAGE MEMORY
  logic [2:0]                read_bank;
  line_t                     read_line;
  logic [1:0][WORD_BITS-1:0] read_data;

  store_memory pages (
      .write_clock  (clk_walk),
      .write_enable (write_enable),
      .write_line   (write_line),
      .write_data   (write_data),
      .read_clock   (clk_tx),
      .read_bank    (read_bank),
      .read_line    (read_line),
      .read_data    (read_data)
  );

  // COMPLETION QUEUE
  logic        entry_available;
  completion_t issue_entry;
  logic        entry_next;
  logic        entry_rewind;
  logic        entry_done;
  logic        entry_at_done;

  store_ring #(
      .DEPTH_LOG2(QUEUE_LOG2)
  ) queue (
      .write_clock     (clk_walk),
      .write_hard_reset(walk_hard_reset_local),
      .write_enable    (push),
      .write_data      (push_entry),
      .full            (queue_full),
      .almost_full     (queue_almost_full),
      .read_clock      (clk_tx),
      .read_hard_reset (tx_hard_reset_local),
      .available       (entry_available),
      .issue_data      (issue_entry),
      .issue_next      (entry_next),
      .rewind          (entry_rewind),
      .done_next       (entry_done),
      .issue_at_done   (entry_at_done)
  );

  // FREED PAGES
  logic  freed_write;
  page_t freed_write_page;
  logic  freed_full;
  logic [4:0] freed_level;

  async_fifo #(
      .WIDTH     ($bits(page_t)),
      .DEPTH_LOG2(4)
  ) freed_fifo (
      .write_clock (clk_tx),
      .write_reset (tx_group),
      .write_enable(freed_write),
      .write_data  (freed_write_page),
      .full        (freed_full),
      .write_level (freed_level),
      .read_clock  (clk_walk),
      .read_reset  (walk_group_q),
      .read_enable (freed_pop),
      .read_data   (freed_read_page),
      .empty       (freed_empty),
      .read_level  ()
  );

  // TX SIDE
  logic epoch_tx;
  logic framer_reset;

  // The reader takes the framer's reset a cycle after the local register, so
  // it starts in the same cycle as the group reset, which clears the cut and
  // frame flags anyway.
  (* keep *) always_ff @(posedge clk_tx) framer_reset <= tx_reset_local;

`ifndef SYNTHESIS
  // Both registers power up with arbitrary values, so the check starts at
  // the first group reset.
  logic tx_checks_armed;

  initial tx_checks_armed = 1'b0;

  always_ff @(posedge clk_tx) begin
    if (tx_group) tx_checks_armed <= 1'b1;
    if (tx_checks_armed && framer_reset && !tx_group)
      $error("pusch_store: the reader's framer reset is outside the tx group reset");
  end
`endif

  sync_bit epoch_sync (.clock(clk_tx), .reset(1'b0), .data_in(epoch), .data_out(epoch_tx));

  store_read read_port (
      .clock          (clk_tx),
      .hard_reset     (tx_hard_reset_local),
      .framer_reset   (framer_reset),
      .group_reset    (tx_group),
      .port_reset     (tx_group_port),
      .epoch          (epoch_tx),
      .entry_available(entry_available),
      .entry          (issue_entry),
      .entry_next     (entry_next),
      .entry_rewind   (entry_rewind),
      .entry_done     (entry_done),
      .entry_at_done  (entry_at_done),
      .link_page      (link_read_page),
      .link_next      (link_read_next),
      .read_bank      (read_bank),
      .read_line      (read_line),
      .read_data      (read_data),
      .freed_valid    (freed_write),
      .freed_page     (freed_write_page),
      .freed_full     (freed_full),
      .freed_level    (freed_level),
      .cb_valid       (cb_valid),
      .cb_header      (cb_header),
      .cb_ready       (cb_ready),
      .word_valid     (word_valid),
      .word_data      (word_data),
      .word_last      (word_last),
      .word_abort     (word_abort),
      .word_ready     (word_ready)
  );

  // THROTTLE
  // The watermarks change rarely. A value is taken once two synchronized
  // samples agree, so a change caught between bits is never used.
  logic [1:0][15:0] high_sync;
  logic [1:0][15:0] low_sync;
  logic [15:0]      high_stable;
  logic [15:0]      low_stable;
  logic [15:0]      high_mark;
  logic [15:0]      low_mark;

  always_ff @(posedge clk_walk) begin
    high_sync   <= {high_sync[0], throttle_high};
    low_sync    <= {low_sync[0], throttle_low};
    high_stable <= high_sync[1];
    low_stable  <= low_sync[1];
    if (high_stable == high_sync[1]) high_mark <= high_stable;
    if (low_stable == low_sync[1])   low_mark  <= low_stable;
  end

  assign pages_in_use = 16'(pages_used);

  always_ff @(posedge clk_walk) begin
    if (walk_reset) begin
      throttle   <= 1'b0;
      pages_peak <= '0;
    end else begin
      if (pages_in_use >= high_mark)     throttle <= 1'b1;
      else if (pages_in_use <= low_mark) throttle <= 1'b0;
      if (peak_clear)                    pages_peak <= pages_in_use;
      else if (pages_in_use > pages_peak) pages_peak <= pages_in_use;
    end
  end

endmodule
