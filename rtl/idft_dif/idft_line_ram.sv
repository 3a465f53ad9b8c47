// Line, bank or queue memory of an IDFT stage position, one write and one read port.
module idft_line_ram #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512,
  parameter bit BLOCK = 1'b1            // block RAM, else LUT RAM
) (
  input  logic                     clock,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data       // two cycles after the address
);

  logic [WIDTH-1:0] read_word;

  // A word read in the cycle of its write, or the one after, is never used:
  // the position takes it from its bypass registers, so the collision result
  // is left undefined.
  if (BLOCK) begin : g_block
    (* no_rw_check, ram_style = "block" *)
    logic [WIDTH-1:0] words [DEPTH];

    always_ff @(posedge clock) begin
      if (write_enable) words[write_address] <= write_data;
      read_word <= words[read_address];
    end
  end else begin : g_lut
    (* no_rw_check, ram_style = "distributed" *)
    logic [WIDTH-1:0] words [DEPTH];

    always_ff @(posedge clock) begin
      if (write_enable) words[write_address] <= write_data;
      read_word <= words[read_address];
    end
  end

  always_ff @(posedge clock) read_data <= read_word;

endmodule
