// Folded twiddle tables with two registered read ports, cosine and sine at 1.0 = 32768.
module idft_twiddle_rom (
  input  logic                    clock,
  input  logic [1:0]              table_select [2],   // 0 for B = 1024, 1 for 729, 2 for 125
  input  logic [9:0]              index        [2],   // 0 .. B-1
  output logic signed [17:0]      cosine       [2],
  output logic signed [17:0]      sine         [2]
);
  import idft_tables::*;

  logic [33:0] rom [TWIDDLE_DEPTH];
  initial for (int n = 0; n < TWIDDLE_DEPTH; n++) rom[n] = TWIDDLE[n];

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [9:0]  offset;
    logic [9:0]  operand;
    logic [10:0] sum;
    logic [9:0]  address;
    logic        mirror;
    logic        mirror_q;
    logic        mirror_q2;
    logic [33:0] entry;

    // W[B - i] is the conjugate of W[i], so only entries 0 .. B/2 are stored.
    // A mirrored entry is at base + B - i, which is formed modulo 1024 as
    // (base + B) + ~i + 1 in one adder with the carry in on the low bit.
    always_comb begin
      case (table_select[port])
        2'd0:    mirror = index[port] > 10'd512;
        2'd1:    mirror = index[port] > 10'd364;
        default: mirror = index[port] > 10'd62;
      endcase
      case ({table_select[port], mirror})
        3'b001:  offset = 10'd0;            // 1024
        3'b010:  offset = 10'd513;
        3'b011:  offset = 10'd218;          // 513 + 729 - 1024
        3'b100,
        3'b110:  offset = 10'd878;
        3'b101,
        3'b111:  offset = 10'd1003;         // 878 + 125
        default: offset = 10'd0;
      endcase
      operand = mirror ? ~index[port] : index[port];
      sum     = {offset, 1'b1} + {operand, mirror};
    end

    logic unused_carry;
    assign unused_carry = sum[0];

    always_ff @(posedge clock) begin
      address  <= sum[10:1];
      mirror_q <= mirror;
    end

    always_ff @(posedge clock) begin
      entry     <= rom[address];
      mirror_q2 <= mirror_q;
    end

    assign cosine[port] = 18'($signed(entry[33:17]));
    assign sine[port]   = mirror_q2 ? -18'($signed(entry[16:0])) : 18'($signed(entry[16:0]));
  end

endmodule
