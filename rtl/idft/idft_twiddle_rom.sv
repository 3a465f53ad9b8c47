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
    logic [9:0]  half;
    logic [9:0]  base;
    logic [9:0]  folded;
    logic [9:0]  address;
    logic        mirror;
    logic        mirror_q;
    logic [33:0] entry;

    // W[B - i] is the conjugate of W[i], so only entries 0 .. B/2 are stored
    always_comb begin
      case (table_select[port])
        2'd0:    begin base = 10'd0;   half = 10'd512; end
        2'd1:    begin base = 10'd513; half = 10'd364; end
        default: begin base = 10'd878; half = 10'd62;  end
      endcase
      mirror = index[port] > half;
      case (table_select[port])
        2'd0:    folded = mirror ? 10'(11'd1024 - 11'(index[port])) : index[port];
        2'd1:    folded = mirror ? 10'(11'd729 - 11'(index[port])) : index[port];
        default: folded = mirror ? 10'(11'd125 - 11'(index[port])) : index[port];
      endcase
    end

    always_ff @(posedge clock) begin
      address  <= base + folded;
      mirror_q <= mirror;
    end

    always_ff @(posedge clock) begin
      entry        <= rom[address];
    end

    logic mirror_q2;
    always_ff @(posedge clock) mirror_q2 <= mirror_q;

    assign cosine[port] = 18'($signed(entry[33:17]));
    assign sine[port]   = mirror_q2 ? -18'($signed(entry[16:0])) : 18'($signed(entry[16:0]));
  end

endmodule
