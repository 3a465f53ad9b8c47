// Error log of the walker, store and core events, read oldest first.
module ctrl_error_log
  import pusch_pkg::*;
(
    input  logic        clock,
    input  logic        reset,            // reset_n only
    input  logic        clear,

    input  logic        walker_valid,     // ctrl domain
    input  logic [27:0] walker_entry,     // {code, slot, symbol, ue}

    input  logic        store_clock,
    input  logic        store_reset,
    input  logic        store_valid,
    input  logic [27:0] store_entry,

    output logic        store_arrived,    // ctrl pulse with store_code
    output error_t      store_code,

    input  logic [1:0][1:0] core_overflow,  // events per cycle, 0 to 2 (bypass, IDFT)

    input  logic        pop,
    output logic [31:0] head,             // {valid, 3'b0, entry}, zero when empty
    output logic        overflow          // pulse, an event was not logged
);

  localparam int DEPTH = 16;

  localparam logic [3:0] CODE_IDFT_OVERFLOW   = 4'd11;
  localparam logic [3:0] CODE_BYPASS_OVERFLOW = 4'd12;

  // STORE CROSSING
  // The store can report an allocation mismatch for every UE at the end of a
  // slot in consecutive cycles, so its events cross through a FIFO. An event
  // that finds the FIFO full is lost and flagged with the next one.
  logic        store_lost;
  logic        store_full;
  logic        store_empty;
  logic [28:0] store_head;

  always_ff @(posedge store_clock) begin
    if (store_reset)                     store_lost <= 1'b0;
    else if (store_valid && store_full)  store_lost <= 1'b1;
    else if (store_valid)                store_lost <= 1'b0;
  end

  async_fifo #(
      .WIDTH     (29),
      .DEPTH_LOG2(4)
  ) store_fifo (
      .write_clock (store_clock),
      .write_reset (store_reset),
      .write_enable(store_valid),
      .write_data  ({store_lost, store_entry}),
      .full        (store_full),
      .write_level (),
      .read_clock  (clock),
      .read_reset  (reset),
      .read_enable (store_arrived),
      .read_data   (store_head),
      .empty       (store_empty),
      .read_level  ()
  );

  // The walker's events cannot wait, so a store event is taken only in a
  // cycle without one.
  assign store_arrived = !store_empty && !walker_valid;
  assign store_code    = error_t'(store_head[27:24]);

  // CORE OVERFLOWS
  // The overflow pulses carry no slot, symbol or UE, so their entries hold
  // zeros there. Each source keeps a count of events still to be logged,
  // and an entry is written only in a cycle without a walker or store entry.
  // An event that finds its count at the limit is flagged like a full log.
  logic [1:0][3:0] core_pending;
  logic [1:0][4:0] core_sum;
  logic [1:0]      core_taken;
  logic [1:0]      core_dropped;
  logic            core_write;
  logic [3:0]      core_code;

  assign core_write    = !walker_valid && !store_arrived && core_pending != '0;
  assign core_taken[0] = core_write && core_pending[0] != '0;
  assign core_taken[1] = core_write && core_pending[0] == '0;
  assign core_code     = core_taken[0] ? CODE_IDFT_OVERFLOW : CODE_BYPASS_OVERFLOW;

  for (genvar source = 0; source < 2; source++) begin : g_core
    assign core_sum[source]     = 5'(core_pending[source]) + 5'(core_overflow[source]) - 5'(core_taken[source]);
    assign core_dropped[source] = core_sum[source][4];

    always_ff @(posedge clock) begin
      if (reset || clear)             core_pending[source] <= '0;
      else if (core_dropped[source])  core_pending[source] <= '1;
      else                            core_pending[source] <= core_sum[source][3:0];
    end
  end

  // LOG
  logic [27:0] memory [DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        write;
  logic [27:0] write_entry;
  logic        full;
  logic        empty;

  assign write = walker_valid || store_arrived || core_write;

  always_comb begin
    if (walker_valid)       write_entry = walker_entry;
    else if (store_arrived) write_entry = store_head[27:0];
    else                    write_entry = {core_code, 24'd0};
  end

  assign full        = (write_pointer[3:0] == read_pointer[3:0]) && (write_pointer[4] != read_pointer[4]);
  assign empty       = write_pointer == read_pointer;
  assign head        = empty ? 32'd0 : {1'b1, 3'b000, memory[read_pointer[3:0]]};

  always_ff @(posedge clock) begin
    if (write && !full) memory[write_pointer[3:0]] <= write_entry;
  end

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      overflow      <= 1'b0;
    end else begin
      overflow <= (write && full) || (store_arrived && store_head[28]) || core_dropped != '0;
      if (write && !full) write_pointer <= write_pointer + 5'd1;
      if (pop && !empty)  read_pointer  <= read_pointer + 5'd1;
    end
  end

endmodule
