// Small synchronous FIFO with a first-word-through output.
module idft_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 32
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] memory [DEPTH];
  logic [AW:0]      write_pointer;
  logic [AW:0]      read_pointer;

  assign empty = write_pointer == read_pointer;
  assign full  = write_pointer == {~read_pointer[AW], read_pointer[AW-1:0]};
  assign head  = memory[read_pointer[AW-1:0]];

  always_ff @(posedge clock) begin
    if (push && !full) memory[write_pointer[AW-1:0]] <= push_data;
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push && !full) write_pointer <= write_pointer + 1'b1;
      if (pop && !empty) read_pointer <= read_pointer + 1'b1;
    end
  end

endmodule
