// Control block: SPI registers, counters, error log, resets and time base.
module pusch_ctrl
  import pusch_pkg::*;
#(
    parameter logic [31:0] VERSION        = 32'h0000_0100,
    parameter logic [6:0]  RX_DELAY_RESET = 7'd0
) (
    // CLOCKS
    input  logic             clk_ctrl,
    input  logic             clk_rx,
    input  logic             clk_walk,
    input  logic             clk_core,
    input  logic             clk_tx,

    // PINS AND PLL LOCKS, ASYNCHRONOUS
    input  logic             reset_n_pin,
    input  logic             core_pll_locked,
    input  logic             tx_pll_locked,
    input  logic             spi_sck_pin,
    input  logic             spi_cs_n_pin,
    input  logic             spi_mosi_pin,
    output logic             spi_miso_pin,
    output logic             irq_n_pin,                  // ctrl register
    output logic             throttle_pin,               // the store's walk register

    // DOMAIN RESETS, EACH IN ITS OWN CLOCK
    output logic             ctrl_reset,
    output logic             rx_reset,
    output logic             walk_reset,
    output logic             core_reset,
    output logic             tx_reset,
    output logic             walk_hard_reset,            // reset_n only
    output logic             tx_hard_reset,              // reset_n only

    // CTRL DOMAIN: CONFIGURATION
    output logic             control_enable,
    output logic [10:0][6:0] rx_delay,
    output logic [15:0]      throttle_high,              // quasi-static, the store synchronizes
    output logic [15:0]      throttle_low,
    output timestamp_t       timebase_gray,

    // CTRL DOMAIN: TABLES
    output logic             table_write_enable,
    output logic [15:0]      table_write_address,        // byte address 0x1000 to 0x4FFF
    output logic [31:0]      table_write_data,
    input  logic             table_write_refused,        // pulse
    output logic             commit_valid,
    output logic [1:0]       commit_bank,
    output logic [15:0]      commit_slot,
    input  logic [3:0]       bank_committed,
    input  logic [3:0]       bank_in_use,
    input  logic [3:0][15:0] bank_slot,
    input  logic             uci_descriptor,             // pulse

    // CTRL DOMAIN: EVENTS, ALREADY SYNCHRONIZED BY THEIR UNITS
    input  logic             rx_link_aligned,
    input  logic             rx_crc_error,               // pulses
    input  logic             rx_length_error,
    input  logic             rx_fifo_overflow,
    input  logic             rx_alignment_loss,
    input  logic             walker_frame_accepted,
    input  logic             walker_slot_dropped,
    input  logic             walker_error_valid,
    input  error_t           walker_error_code,
    input  logic [15:0]      walker_error_slot,
    input  logic [3:0]       walker_error_symbol,
    input  logic [3:0]       walker_error_ue,
    input  logic             tx_cb_sent,
    input  logic             tx_cb_aborted,
    input  logic             tx_latency_valid,
    input  timestamp_t       tx_latency,

    // WALK DOMAIN: STORE
    input  logic             store_throttle,
    input  logic [15:0]      store_pages_in_use,
    input  logic [15:0]      store_pages_peak,
    output logic             store_peak_clear,           // pulse
    input  logic             store_error_valid,
    input  error_t           store_error_code,
    input  logic [15:0]      store_error_slot,
    input  logic [3:0]       store_error_symbol,
    input  logic [3:0]       store_error_ue,

    // CORE DOMAIN: OVERFLOWS
    input  logic             idft_overflow,              // pulses, one per lost entry
    input  logic             bypass_overflow,
    input  logic             idft_overflow_first,        // pulses, first loss of a frame
    input  logic             bypass_overflow_first,
    input  logic [8:0]       idft_overflow_tag,          // {parity, symbol, ue}
    input  logic [8:0]       bypass_overflow_tag
);

  // REGISTER MAP
  localparam logic [23:0] ADDRESS_ID             = 24'h00_0000;
  localparam logic [23:0] ADDRESS_VERSION        = 24'h00_0004;
  localparam logic [23:0] ADDRESS_CONTROL        = 24'h00_0008;
  localparam logic [23:0] ADDRESS_STATUS         = 24'h00_000C;
  localparam logic [23:0] ADDRESS_STICKY         = 24'h00_0010;
  localparam logic [23:0] ADDRESS_IRQ_ENABLE     = 24'h00_0014;
  localparam logic [23:0] ADDRESS_THROTTLE_HIGH  = 24'h00_0018;
  localparam logic [23:0] ADDRESS_THROTTLE_LOW   = 24'h00_001C;
  localparam logic [23:0] ADDRESS_STORE_PAGES    = 24'h00_0020;
  localparam logic [23:0] ADDRESS_LATENCY_WORST  = 24'h00_0024;
  localparam logic [23:0] ADDRESS_LATENCY_LIMIT  = 24'h00_0028;
  localparam logic [23:0] ADDRESS_LATENCY_MISSES = 24'h00_002C;
  localparam logic [23:0] ADDRESS_CORE_OVERFLOWS = 24'h00_0030;
  localparam logic [23:0] ADDRESS_RX_DELAY       = 24'h00_0040;
  localparam logic [23:0] ADDRESS_COUNTERS       = 24'h00_0080;
  localparam logic [23:0] ADDRESS_ERROR_LOG      = 24'h00_00C0;
  localparam logic [23:0] ADDRESS_COMMIT         = 24'h00_0100;
  localparam logic [23:0] ADDRESS_BANK_STATUS    = 24'h00_0104;
  localparam logic [23:0] ADDRESS_BANK_SLOTS_01  = 24'h00_0108;
  localparam logic [23:0] ADDRESS_BANK_SLOTS_23  = 24'h00_010C;

  localparam logic [31:0] ID                     = 32'h5055_5343;
  localparam logic [15:0] THROTTLE_HIGH_RESET    = 16'd696;
  localparam logic [15:0] THROTTLE_LOW_RESET     = 16'd576;
  localparam logic [15:0] LATENCY_LIMIT_RESET    = 16'd3686;   // 60 us
  localparam int          STICKY_BITS            = 12;

  typedef logic [21:0] word_address_t;

  function automatic word_address_t word(input logic [23:0] address);
    return word_address_t'(address >> 2);
  endfunction

  // COUNTER INDICES
  localparam int FRAMES_ACCEPTED      = 0;
  localparam int CRC_ERRORS           = 1;
  localparam int LENGTH_ERRORS        = 2;
  localparam int SEQUENCE_ERRORS      = 3;
  localparam int SLOTS_NO_TABLE       = 4;
  localparam int RX_FIFO_OVERFLOWS    = 5;
  localparam int RX_CLOCK_LOSSES      = 6;
  localparam int PLL_LOCK_LOSSES      = 7;
  localparam int SLOTS_DROPPED        = 8;
  localparam int SLOT_TIMEOUTS        = 9;
  localparam int CBS_SENT             = 10;
  localparam int CBS_ABORTED          = 11;
  localparam int STORE_EXHAUSTIONS    = 12;
  localparam int ALIGNMENT_LOSSES     = 13;
  localparam int ALLOCATION_MISMATCH  = 14;
  localparam int TABLE_WRITES_REFUSED = 15;
  localparam int COUNTERS             = 16;

  // RESETS
  logic       power_reset;
  logic [3:0] hold;               // reset requests, known before ctrl's clock runs
  logic [3:0] in_reset;
  logic [1:0] pll_locked;
  logic       rx_clock_present;
  logic       rx_clock_lost;
  logic       core_lock_lost;
  logic       tx_lock_lost;

  initial hold = '0;

  ctrl_resets resets (
      .reset_n_pin     (reset_n_pin),
      .core_pll_locked (core_pll_locked),
      .tx_pll_locked   (tx_pll_locked),
      .clk_ctrl        (clk_ctrl),
      .clk_rx          (clk_rx),
      .clk_walk        (clk_walk),
      .clk_core        (clk_core),
      .clk_tx          (clk_tx),
      .hold            (hold),
      .power_reset     (power_reset),
      .ctrl_reset      (ctrl_reset),
      .rx_reset        (rx_reset),
      .walk_reset      (walk_reset),
      .core_reset      (core_reset),
      .tx_reset        (tx_reset),
      .walk_hard_reset (walk_hard_reset),
      .tx_hard_reset   (tx_hard_reset),
      .rx_clock_present(rx_clock_present),
      .rx_clock_lost   (rx_clock_lost),
      .core_lock_lost  (core_lock_lost),
      .tx_lock_lost    (tx_lock_lost),
      .pll_locked      (pll_locked),
      .in_reset        (in_reset)
  );

  // SPI PORT
  logic        header_valid;
  logic        header_read;
  logic [23:0] header_address;
  logic        write_valid;
  logic [31:0] write_data;
  logic        loaded;
  logic [31:0] read_word;
  logic        read_word_ready;

  ctrl_spi spi (
      .spi_sck        (spi_sck_pin),
      .spi_cs_n       (spi_cs_n_pin),
      .spi_mosi       (spi_mosi_pin),
      .spi_miso       (spi_miso_pin),
      .clock          (clk_ctrl),
      .reset          (ctrl_reset),
      .header_valid   (header_valid),
      .header_read    (header_read),
      .header_address (header_address),
      .write_valid    (write_valid),
      .write_data     (write_data),
      .loaded         (loaded),
      .read_word      (read_word),
      .read_word_ready(read_word_ready)
  );

  // ACCESS SEQUENCING
  // pointer is the next write address, or in a read the address of the word
  // in read_word. A read word's side effects (log pop, clear on read) take
  // place when the next load shows that it was shifted out whole. After a
  // reset, words are ignored until a header arrives, because the words of a
  // transaction cut by the reset would otherwise land at address zero on.
  logic          transaction_open;
  word_address_t pointer;
  word_address_t shifting_pointer;
  logic          shifting_valid;
  logic          fetch_request;
  word_address_t fetch_pointer;
  logic          write_request;
  word_address_t write_pointer;
  logic [31:0]   write_word;
  logic          read_done;
  word_address_t read_done_pointer;

  always_ff @(posedge clk_ctrl) begin
    fetch_request <= 1'b0;
    write_request <= 1'b0;
    read_done     <= 1'b0;
    if (ctrl_reset) begin
      transaction_open <= 1'b0;
      pointer          <= '0;
      shifting_valid   <= 1'b0;
    end else if (header_valid) begin
      transaction_open <= 1'b1;
      pointer          <= word(header_address);
      shifting_valid   <= 1'b0;
      fetch_request    <= header_read;
      fetch_pointer    <= word(header_address);
    end else if (!transaction_open) begin
      pointer <= '0;
    end else if (write_valid) begin
      pointer       <= pointer + 22'd1;
      write_request <= 1'b1;
      write_pointer <= pointer;
      write_word    <= write_data;
    end else if (loaded) begin
      pointer           <= pointer + 22'd1;
      shifting_pointer  <= pointer;
      shifting_valid    <= 1'b1;
      read_done         <= shifting_valid;
      read_done_pointer <= shifting_pointer;
      fetch_request     <= 1'b1;
      fetch_pointer     <= pointer + 22'd1;
    end
  end

  // CONFIGURATION REGISTERS
  logic                   counter_clear;
  logic [STICKY_BITS-1:0] sticky;
  logic [STICKY_BITS-1:0] sticky_clear;
  logic [STICKY_BITS-1:0] sticky_set;
  logic [STICKY_BITS-1:0] irq_enable;
  logic [15:0]            latency_limit;

  always_ff @(posedge clk_ctrl) begin
    counter_clear      <= 1'b0;
    sticky_clear       <= '0;
    table_write_enable <= 1'b0;
    commit_valid       <= 1'b0;
    if (ctrl_reset) begin
      control_enable <= 1'b1;
      hold           <= '0;
      throttle_high  <= THROTTLE_HIGH_RESET;
      throttle_low   <= THROTTLE_LOW_RESET;
      latency_limit  <= LATENCY_LIMIT_RESET;
      rx_delay       <= {11{RX_DELAY_RESET}};
    end else if (write_request) begin
      case (write_pointer)
        word(ADDRESS_CONTROL): begin
          control_enable <= write_word[0];
          hold           <= write_word[7:4];
          counter_clear  <= write_word[8];
        end
        word(ADDRESS_STICKY):        sticky_clear  <= write_word[STICKY_BITS-1:0];
        word(ADDRESS_THROTTLE_HIGH): throttle_high <= write_word[15:0];
        word(ADDRESS_THROTTLE_LOW):  throttle_low  <= write_word[15:0];
        word(ADDRESS_LATENCY_LIMIT): latency_limit <= write_word[15:0];
        word(ADDRESS_COMMIT): begin
          commit_valid <= 1'b1;
          commit_bank  <= write_word[17:16];
          commit_slot  <= write_word[15:0];
        end
        default: begin
          for (int lane = 0; lane < 11; lane++) begin
            if (write_pointer == word(ADDRESS_RX_DELAY) + 22'(lane)) rx_delay[lane] <= write_word[6:0];
          end
          if (write_pointer[21:13] == '0 && write_pointer[12:10] >= 3'd1 && write_pointer[12:10] <= 3'd4) begin
            table_write_enable  <= 1'b1;
            table_write_address <= {write_pointer[13:0], 2'b00};
            table_write_data    <= write_word;
          end
        end
      endcase
    end
  end

  // IRQ_ENABLE, like STICKY, is kept through a core PLL lock loss so that
  // the host is interrupted for the loss itself.
  always_ff @(posedge clk_ctrl) begin
    if (power_reset) begin
      irq_enable <= '0;
    end else if (!ctrl_reset && write_request && write_pointer == word(ADDRESS_IRQ_ENABLE)) begin
      irq_enable <= write_word[STICKY_BITS-1:0];
    end
  end

  // CORE OVERFLOWS
  // An overflow can repeat in every core cycle, twice the ctrl rate, and an
  // event crossing replays one event per ctrl cycle. Each source therefore
  // alternates its events between two crossings, so neither falls behind.
  logic [1:0]      core_event;
  logic [1:0]      core_lane;
  logic [1:0][1:0] core_arrived;
  logic [1:0][1:0] core_overflow;     // ctrl, events per cycle (bypass, IDFT)

  assign core_event = {bypass_overflow, idft_overflow};

  initial core_lane = '0;

  always_ff @(posedge clk_core) core_lane <= core_lane ^ core_event;

  for (genvar source = 0; source < 2; source++) begin : g_core_overflow
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      event_sync overflow_sync (
          .source_clock     (clk_core),
          .source_reset     (core_reset),
          .source_event     (core_event[source] && core_lane[source] == 1'(lane)),
          .destination_clock(clk_ctrl),
          .destination_reset(ctrl_reset),
          .destination_event(core_arrived[source][lane])
      );
    end

    assign core_overflow[source] = 2'(core_arrived[source][0]) + 2'(core_arrived[source][1]);
  end

  // SLOT OF EACH PARITY
  // Core events carry only the slot parity. The slot is that of the last
  // bank the walker held for that parity, which changes two slots apart.
  logic [1:0][15:0] parity_slot;
  logic [63:0]      bank_slots;

  assign bank_slots = bank_slot;

  always_ff @(posedge clk_ctrl) begin
    if (power_reset) begin
      parity_slot <= '0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (bank_in_use[bank] && !bank_slots[16 * bank]) parity_slot[0] <= bank_slots[16 * bank +: 16];
        if (bank_in_use[bank] && bank_slots[16 * bank])  parity_slot[1] <= bank_slots[16 * bank +: 16];
      end
    end
  end

  // ERROR LOG
  logic [31:0] log_head;
  logic        log_pop;
  logic        log_overflow;
  logic        store_arrived;
  error_t      store_code;

  ctrl_error_log error_log (
      .clock        (clk_ctrl),
      .reset        (power_reset),
      .clear        (counter_clear),
      .walker_valid (walker_error_valid),
      .walker_entry ({walker_error_code, walker_error_slot, walker_error_symbol, walker_error_ue}),
      .store_clock  (clk_walk),
      .store_reset  (walk_reset),
      .store_valid  (store_error_valid),
      .store_entry  ({store_error_code, store_error_slot, store_error_symbol, store_error_ue}),
      .store_arrived(store_arrived),
      .store_code   (store_code),
      .core_clock   (clk_core),
      .core_reset   (core_reset),
      .core_valid   ({bypass_overflow_first, idft_overflow_first}),
      .core_tag     ({bypass_overflow_tag, idft_overflow_tag}),
      .parity_slot  (parity_slot),
      .pop          (log_pop),
      .head         (log_head),
      .overflow     (log_overflow)
  );

  // COUNTERS
  // Counters without an event pulse of their own count the logged events of
  // their error code, from the walker and the store.
  logic [1:0]  increment [COUNTERS];
  logic [31:0] counter   [COUNTERS];
  logic [3:0]  walker_logged;
  logic [3:0]  store_logged;

  assign walker_logged = walker_error_valid ? walker_error_code : ERR_NONE;
  assign store_logged  = store_arrived ? store_code : ERR_NONE;

  function automatic logic [1:0] logged(input logic [3:0] walker_code, input logic [3:0] store_entry_code, input error_t code);
    return 2'(walker_code == code) + 2'(store_entry_code == code);
  endfunction

  assign increment[FRAMES_ACCEPTED]      = 2'(walker_frame_accepted);
  assign increment[CRC_ERRORS]           = 2'(rx_crc_error);
  assign increment[LENGTH_ERRORS]        = 2'(rx_length_error);
  assign increment[SEQUENCE_ERRORS]      = logged(walker_logged, store_logged, ERR_SEQUENCE);
  assign increment[SLOTS_NO_TABLE]       = logged(walker_logged, store_logged, ERR_NO_TABLE);
  assign increment[RX_FIFO_OVERFLOWS]    = 2'(rx_fifo_overflow);
  assign increment[RX_CLOCK_LOSSES]      = 2'(rx_clock_lost);
  assign increment[PLL_LOCK_LOSSES]      = 2'(core_lock_lost) + 2'(tx_lock_lost);
  assign increment[SLOTS_DROPPED]        = 2'(walker_slot_dropped);
  assign increment[SLOT_TIMEOUTS]        = logged(walker_logged, store_logged, ERR_TIMEOUT);
  assign increment[CBS_SENT]             = 2'(tx_cb_sent);
  assign increment[CBS_ABORTED]          = 2'(tx_cb_aborted);
  assign increment[STORE_EXHAUSTIONS]    = logged(walker_logged, store_logged, ERR_STORE_FULL);
  assign increment[ALIGNMENT_LOSSES]     = 2'(rx_alignment_loss);
  assign increment[ALLOCATION_MISMATCH]  = logged(walker_logged, store_logged, ERR_ALLOCATION);
  assign increment[TABLE_WRITES_REFUSED] = 2'(table_write_refused);

  // A count in the clear cycle is kept
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk_ctrl) begin
      if (power_reset)        counter[index] <= '0;
      else if (counter_clear) counter[index] <= 32'(increment[index]);
      else                    counter[index] <= counter[index] + 32'(increment[index]);
    end
  end

  // The counter block is full, so the core overflows count at 0x0030
  logic [31:0] core_overflows;

  always_ff @(posedge clk_ctrl) begin
    if (power_reset)        core_overflows <= '0;
    else if (counter_clear) core_overflows <= 32'(core_overflow[0]) + 32'(core_overflow[1]);
    else                    core_overflows <= core_overflows + 32'(core_overflow[0]) + 32'(core_overflow[1]);
  end

  // LATENCY STATISTICS
  // LATENCY_WORST is cleared when its read completes. latency_worst_fresh
  // holds what arrived after the fetch, so no value is lost in between.
  logic        latency_miss;
  timestamp_t  latency_worst;
  timestamp_t  latency_worst_fresh;
  logic [31:0] latency_misses;
  logic        fetch_worst;
  logic        done_worst;

  assign latency_miss = tx_latency_valid && tx_latency > latency_limit;

  always_ff @(posedge clk_ctrl) begin
    if (power_reset) begin
      latency_worst       <= '0;
      latency_worst_fresh <= '0;
      latency_misses      <= '0;
    end else begin
      if (done_worst) begin
        latency_worst <= tx_latency_valid && tx_latency > latency_worst_fresh ? tx_latency : latency_worst_fresh;
      end else if (tx_latency_valid && tx_latency > latency_worst) begin
        latency_worst <= tx_latency;
      end

      if (fetch_worst) begin
        latency_worst_fresh <= tx_latency_valid ? tx_latency : '0;
      end else if (tx_latency_valid && tx_latency > latency_worst_fresh) begin
        latency_worst_fresh <= tx_latency;
      end

      if (counter_clear) latency_misses <= 32'(latency_miss);
      else               latency_misses <= latency_misses + 32'(latency_miss);
    end
  end

  // STORE PAGES AND THROTTLE
  // The store keeps the peak in its own clock. Its pair of counts crosses as
  // a held snapshot, and the clear on read crosses back as a pulse.
  logic        peak_clear;
  logic        pages_arrived;
  logic [31:0] pages_crossed;
  logic [31:0] store_pages;
  logic        throttle_sync;

  handshake_sync #(
      .WIDTH(32)
  ) pages_crossing (
      .source_clock     (clk_walk),
      .source_reset     (walk_reset),
      .source_valid     (1'b1),
      .source_ready     (),
      .source_data      ({store_pages_peak, store_pages_in_use}),
      .destination_clock(clk_ctrl),
      .destination_reset(ctrl_reset),
      .destination_valid(pages_arrived),
      .destination_data (pages_crossed)
  );

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_reset)         store_pages <= '0;
    else if (pages_arrived) store_pages <= pages_crossed;
  end

  pulse_sync peak_clear_sync (
      .source_clock     (clk_ctrl),
      .source_reset     (ctrl_reset),
      .source_pulse     (peak_clear),
      .destination_clock(clk_walk),
      .destination_reset(walk_reset),
      .destination_pulse(store_peak_clear)
  );

  // The store's throttle is already the one register in front of the pin
  assign throttle_pin = store_throttle;

  sync_bit throttle_sync_bit (
      .clock   (clk_ctrl),
      .reset   (ctrl_reset),
      .data_in (store_throttle),
      .data_out(throttle_sync)
  );

  // STATUS
  logic [31:0] status;

  assign status = {20'd0, in_reset, 3'b000, throttle_sync, rx_link_aligned, rx_clock_present, pll_locked[1], pll_locked[0]};

  // STICKY AND IRQ_N
  // A bit set in the cycle of its write-one-to-clear stays set.
  assign sticky_set[0] = core_lock_lost;
  assign sticky_set[1] = tx_lock_lost;
  assign sticky_set[2] = rx_clock_lost;
  assign sticky_set[3] = walker_slot_dropped;
  assign sticky_set[4] = increment[STORE_EXHAUSTIONS] != '0;
  assign sticky_set[5] = log_overflow;
  assign sticky_set[6] = table_write_refused;
  assign sticky_set[7] = latency_miss;
  assign sticky_set[8] = uci_descriptor;
  assign sticky_set[9] = rx_fifo_overflow;
  assign sticky_set[10] = core_overflow[0] != '0;
  assign sticky_set[11] = core_overflow[1] != '0;

  always_ff @(posedge clk_ctrl) begin
    if (power_reset) begin
      sticky    <= '0;
      irq_n_pin <= 1'b1;
    end else begin
      sticky    <= (sticky & ~sticky_clear) | sticky_set;
      irq_n_pin <= (sticky & irq_enable) == '0;
    end
  end

  // TIME BASE
  timestamp_t time_count;

  always_ff @(posedge clk_ctrl) begin
    if (power_reset) begin
      time_count    <= '0;
      timebase_gray <= '0;
    end else begin
      time_count    <= time_count + 16'd1;
      timebase_gray <= time_count ^ (time_count >> 1);
    end
  end

  // READ PATH
  // Two stages: the address is registered together with its decode into one
  // select per readable word, then the selected word is taken. The word is
  // in read_word about five ctrl cycles after the request reaches ctrl, well
  // inside the turnaround byte.
  localparam int FIXED_WORDS = 17;
  localparam int SELECTS     = FIXED_WORDS + 11 + COUNTERS;

  function automatic logic [SELECTS-1:0] decode(word_address_t address);
    logic [SELECTS-1:0] result;
    result[0]  = address == word(ADDRESS_ID);
    result[1]  = address == word(ADDRESS_VERSION);
    result[2]  = address == word(ADDRESS_CONTROL);
    result[3]  = address == word(ADDRESS_STATUS);
    result[4]  = address == word(ADDRESS_STICKY);
    result[5]  = address == word(ADDRESS_IRQ_ENABLE);
    result[6]  = address == word(ADDRESS_THROTTLE_HIGH);
    result[7]  = address == word(ADDRESS_THROTTLE_LOW);
    result[8]  = address == word(ADDRESS_STORE_PAGES);
    result[9]  = address == word(ADDRESS_LATENCY_WORST);
    result[10] = address == word(ADDRESS_LATENCY_LIMIT);
    result[11] = address == word(ADDRESS_LATENCY_MISSES);
    result[12] = address == word(ADDRESS_CORE_OVERFLOWS);
    result[13] = address == word(ADDRESS_ERROR_LOG);
    result[14] = address == word(ADDRESS_BANK_STATUS);
    result[15] = address == word(ADDRESS_BANK_SLOTS_01);
    result[16] = address == word(ADDRESS_BANK_SLOTS_23);
    for (int lane = 0; lane < 11; lane++)
      result[FIXED_WORDS + lane] = address == word(ADDRESS_RX_DELAY) + 22'(lane);
    for (int index = 0; index < COUNTERS; index++)
      result[FIXED_WORDS + 11 + index] = address == word(ADDRESS_COUNTERS) + 22'(index);
    return result;
  endfunction

  logic                     fetch_stage;
  word_address_t            fetch_stage_pointer;
  logic [SELECTS-1:0]       fetch_stage_select;
  logic [SELECTS-1:0][31:0] readable;
  logic [31:0]              selected;
  logic                     log_fetched;

  always_comb begin
    readable = '0;
    readable[0]  = ID;
    readable[1]  = VERSION;
    readable[2]  = {24'd0, hold, 3'b000, control_enable};
    readable[3]  = status;
    readable[4]  = 32'(sticky);
    readable[5]  = 32'(irq_enable);
    readable[6]  = {16'd0, throttle_high};
    readable[7]  = {16'd0, throttle_low};
    readable[8]  = store_pages;
    readable[9]  = {16'd0, latency_worst};
    readable[10] = {16'd0, latency_limit};
    readable[11] = latency_misses;
    readable[12] = core_overflows;
    readable[13] = log_head;
    readable[14] = {24'd0, bank_in_use, bank_committed};
    readable[15] = {bank_slot[1], bank_slot[0]};
    readable[16] = {bank_slot[3], bank_slot[2]};
    for (int lane = 0; lane < 11; lane++) readable[FIXED_WORDS + lane] = {25'd0, rx_delay[lane]};
    for (int index = 0; index < COUNTERS; index++) readable[FIXED_WORDS + 11 + index] = counter[index];

    selected = '0;
    for (int index = 0; index < SELECTS; index++)
      if (fetch_stage_select[index]) selected = selected | readable[index];
  end

  always_ff @(posedge clk_ctrl) fetch_stage_select <= decode(fetch_pointer);

`ifndef SYNTHESIS
  // The addresses are distinct, so at most one select is set.
  always_ff @(posedge clk_ctrl) begin
    if (!ctrl_reset && !$onehot0(fetch_stage_select))
      $error("pusch_ctrl: read selects %b for one address", fetch_stage_select);
  end
`endif

  always_ff @(posedge clk_ctrl) begin
    if (ctrl_reset) begin
      fetch_stage     <= 1'b0;
      read_word       <= '0;
      read_word_ready <= 1'b0;
    end else begin
      fetch_stage         <= fetch_request;
      fetch_stage_pointer <= fetch_pointer;
      if (fetch_request) read_word_ready <= 1'b0;
      if (fetch_stage) begin
        read_word       <= selected;
        read_word_ready <= 1'b1;
      end
    end
  end

  // READ SIDE EFFECTS
  assign fetch_worst = fetch_stage && fetch_stage_pointer == word(ADDRESS_LATENCY_WORST);
  assign done_worst  = read_done && read_done_pointer == word(ADDRESS_LATENCY_WORST);
  assign log_pop     = read_done && read_done_pointer == word(ADDRESS_ERROR_LOG) && log_fetched;
  assign peak_clear  = read_done && read_done_pointer == word(ADDRESS_STORE_PAGES);

  // Only an entry that was fetched is removed, so an entry logged between
  // the fetch of an empty log and the end of the read stays in the log.
  always_ff @(posedge clk_ctrl) begin
    if (power_reset || counter_clear)                                        log_fetched <= 1'b0;
    else if (fetch_stage && fetch_stage_pointer == word(ADDRESS_ERROR_LOG))  log_fetched <= log_head[31];
    else if (log_pop)                                                        log_fetched <= 1'b0;
  end

endmodule
