// Merge of the IDFT output and the CP-OFDM bypass buffer in front of the demapper.
module pusch_merge
  import pusch_pkg::*;
#(
  parameter int BYPASS_DEPTH_LOG2 = 11,  // 2,048 entries of two REs
  parameter int HOLD_LEVEL        = 16   // free entries kept for the demapper pipeline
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

  output logic          out_valid,
  output symbol_entry_t out_entry,
  output logic [BYPASS_DEPTH_LOG2:0] bypass_level
);

  localparam int DEPTH = 1 << BYPASS_DEPTH_LOG2;

  // BYPASS BUFFER
  symbol_entry_t                memory [DEPTH];
  logic [BYPASS_DEPTH_LOG2:0]   write_pointer;
  logic [BYPASS_DEPTH_LOG2:0]   read_pointer;
  symbol_entry_t                head;
  logic                         head_valid;
  logic                         bypass_empty;
  logic                         bypass_full;
  logic                         take_bypass;
  logic                         room;

  assign bypass_level = write_pointer - read_pointer;
  assign bypass_full  = bypass_level == (BYPASS_DEPTH_LOG2 + 1)'(DEPTH);
  assign bypass_empty = write_pointer == read_pointer;

  always_ff @(posedge clock) begin
    if (bypass_valid && !bypass_full) memory[write_pointer[BYPASS_DEPTH_LOG2-1:0]] <= bypass_entry;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer   <= '0;
      bypass_overflow <= 1'b0;
    end else begin
      bypass_overflow <= bypass_valid && bypass_full;
      if (bypass_valid && !bypass_full) write_pointer <= write_pointer + 1'b1;
    end
  end

  // Registered read, so the buffer maps to block RAM and the head register
  // is its output register.
  logic fetch;

  assign fetch = !bypass_empty && (!head_valid || take_bypass);

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer <= '0;
      head_valid   <= 1'b0;
    end else if (fetch) begin
      read_pointer <= read_pointer + 1'b1;
      head_valid   <= 1'b1;
    end else if (take_bypass) begin
      head_valid   <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (fetch) head <= memory[read_pointer[BYPASS_DEPTH_LOG2-1:0]];
  end

  // ARBITRATION
  // The IDFT output goes first because the IDFT cannot hold back its input.
  assign room            = !store_full && store_free > 12'(HOLD_LEVEL);
  assign transform_ready = room;
  assign take_bypass     = room && head_valid && !transform_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (room && transform_valid) || take_bypass;
    end
    out_entry <= (room && transform_valid) ? transform_entry : head;
  end

endmodule
