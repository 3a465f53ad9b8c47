// Small synchronous FIFO with a first-word-through output.
module idft_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 32,
  parameter bit LATE  = 1'b0      // write the memory a cycle after the push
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

  // LUT RAM, because Yosys would move a register behind the head into the
  // read port and take an EBR.
  (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];
  logic [AW:0]      write_pointer;
  logic [AW:0]      read_pointer;
  logic [AW:0]      shown_pointer;    // write pointer as the read side sees it

  assign empty = shown_pointer == read_pointer;
  assign full  = write_pointer == {~read_pointer[AW], read_pointer[AW-1:0]};
  assign head  = memory[read_pointer[AW-1:0]];

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push && !full) write_pointer <= write_pointer + 1'b1;
      if (pop && !empty) read_pointer <= read_pointer + 1'b1;
    end
  end

  // A late write takes the push decision off the memory's write enable. The
  // entry is shown to the read side once it is written, and full still
  // counts it from the push.
  if (LATE) begin : g_late
    logic             store;
    logic [AW-1:0]    store_address;
    logic [WIDTH-1:0] store_data;
    always_ff @(posedge clock) begin
      store         <= push && !full && !reset;
      store_address <= write_pointer[AW-1:0];
      store_data    <= push_data;
      shown_pointer <= reset ? '0 : write_pointer;
      if (store) memory[store_address] <= store_data;
    end
  end else begin : g_direct
    assign shown_pointer = write_pointer;
    always_ff @(posedge clock) if (push && !full) memory[write_pointer[AW-1:0]] <= push_data;
  end

endmodule
