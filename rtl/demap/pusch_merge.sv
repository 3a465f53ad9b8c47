// Merge of the IDFT output and the CP-OFDM bypass buffer in front of the demapper.
module pusch_merge
  import pusch_pkg::*;
#(
  parameter int BYPASS_DEPTH = 4608,  // 9,216 REs
  parameter int HOLD_LEVEL   = 16,    // free entries kept for the demapper pipeline
  parameter int BYPASS_BELOW = 64     // store FIFO entries under which the bypass may go
) (
  input  logic          clock,
  input  logic          reset,

  input  logic          bypass_valid,
  input  symbol_entry_t bypass_entry,
  output logic          bypass_overflow,   // pulse, an entry was lost

  input  logic          transform_valid,
  input  symbol_entry_t transform_entry,
  output logic          transform_ready,

  input  logic          store_full,        // core side of the store's FIFO
  input  logic [11:0]   store_free,        // free entries of that FIFO
  input  logic [11:0]   store_level,       // entries held in that FIFO

  output logic          out_valid,
  output symbol_entry_t out_entry,
  output logic [12:0]   bypass_level
);

  localparam int POINTER_BITS = $clog2(BYPASS_DEPTH);

  // BYPASS BUFFER
  symbol_entry_t             memory [BYPASS_DEPTH];
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  symbol_entry_t             head;
  logic                      head_valid;
  logic                      bypass_empty;
  logic                      bypass_full;
  logic                      take_bypass;
  logic                      room;
  logic                      write;
  logic                      fetch;

  function automatic logic [POINTER_BITS-1:0] next(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(BYPASS_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  assign bypass_full  = bypass_level == 13'(BYPASS_DEPTH);
  assign bypass_empty = bypass_level == '0;
  assign write        = bypass_valid && !bypass_full;

  always_ff @(posedge clock) begin
    if (write) memory[write_pointer] <= bypass_entry;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer   <= '0;
      bypass_level    <= '0;
      bypass_overflow <= 1'b0;
    end else begin
      bypass_overflow <= bypass_valid && bypass_full;
      if (write) write_pointer <= next(write_pointer);
      bypass_level <= bypass_level + 13'(write) - 13'(fetch);
    end
  end

  // Registered read, so the buffer maps to block RAM and the head register
  // is its output register.
  assign fetch = !bypass_empty && (!head_valid || take_bypass);

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer <= '0;
      head_valid   <= 1'b0;
    end else if (fetch) begin
      read_pointer <= next(read_pointer);
      head_valid   <= 1'b1;
    end else if (take_bypass) begin
      head_valid   <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (fetch) head <= memory[read_pointer];
  end

  // ARBITRATION
  // The IDFT output goes first because the IDFT cannot hold back its input.
  // The bypass goes only while the store's FIFO is nearly empty, so bypass
  // REs never queue in front of IDFT output that arrives later.
  assign room            = !store_full && store_free > 12'(HOLD_LEVEL);
  assign transform_ready = room;
  assign take_bypass     = room && head_valid && !transform_valid && store_level < 12'(BYPASS_BELOW);

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (room && transform_valid) || take_bypass;
    end
    out_entry <= (room && transform_valid) ? transform_entry : head;
  end

endmodule
