// Max-log soft demapper for two REs per cycle, pi/2-BPSK to 256-QAM.
module pusch_demapper
  import pusch_pkg::*;
(
  input  logic          clock,
  input  logic          reset,
  input  logic          in_valid,
  input  symbol_entry_t in_entry,
  output logic          out_valid,
  output llr_entry_t    out_entry
);

  `include "demap_tables.svh"

  // Register stage k below is written at clock edge k after the entry is
  // presented, and entry_delay[k - 2] holds that entry's tags meanwhile.
  localparam int LATENCY = 16;

  // CONSTANTS PER MODULATION ORDER
  function automatic logic signed [17:0] level_gain(input logic [3:0] qm);
    case (qm)
      4'd4:    return 18'sd25905;
      4'd6:    return 18'sd53090;
      4'd8:    return 18'sd106811;
      default: return 18'sd11585;
    endcase
  endfunction

  function automatic logic [23:0] noise_gain(input logic [3:0] qm);
    case (qm)
      4'd4:    return 24'd1677722;
      4'd6:    return 24'd399458;
      4'd8:    return 24'd98690;
      default: return 24'd8388608;
    endcase
  endfunction

  // Bits per dimension less one, with pi/2-BPSK taken as QPSK.
  function automatic logic [1:0] dimension_code(input logic [3:0] qm);
    case (qm)
      4'd4:    return 2'd1;
      4'd6:    return 2'd2;
      4'd8:    return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  // TAG PIPELINE
  symbol_entry_t entry_delay [LATENCY];
  logic          valid_delay [LATENCY];
  logic [1:0]    code_delay  [4];        // only up to the level tables
  logic [23:0]   constant_1;
  logic [23:0]   constant_2;

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int stage = 0; stage < LATENCY; stage++) valid_delay[stage] <= 1'b0;
    end else begin
      valid_delay[0] <= in_valid;
      for (int stage = 1; stage < LATENCY; stage++) valid_delay[stage] <= valid_delay[stage - 1];
    end
    entry_delay[0] <= in_entry;
    for (int stage = 1; stage < LATENCY; stage++) entry_delay[stage] <= entry_delay[stage - 1];
    code_delay[0] <= dimension_code(in_entry.qm);
    for (int stage = 1; stage < 4; stage++) code_delay[stage] <= code_delay[stage - 1];
    constant_1 <= noise_gain(in_entry.qm);
    constant_2 <= constant_1;
  end

  // STAGE 2 PRODUCTS
  logic signed [35:0] level_2      [2][2];  // [re][dimension]
  logic signed [35:0] sinr_scale_2 [2];

  for (genvar n = 0; n < 2; n++) begin : products
    mult18_registered level_i (
      .clock (clock),
      .a     (18'(in_entry.re[n].i)),
      .b     (level_gain(in_entry.qm)),
      .p     (level_2[n][0])
    );
    mult18_registered level_q (
      .clock (clock),
      .a     (18'(in_entry.re[n].q)),
      .b     (level_gain(in_entry.qm)),
      .p     (level_2[n][1])
    );
    mult18_registered sinr_scale (
      .clock (clock),
      .a     ($signed({2'b00, in_entry.sinr[n]})),
      .b     ($signed({10'd0, in_entry.llr_scale})),
      .p     (sinr_scale_2[n])
    );
  end

  // STAGE 3 ROUND U
  logic signed [14:0] level_3  [2][2];  // |u| <= 13,351 from a 12-bit RE
  logic signed [15:0] offset_3;       // 256 times the number of levels
  logic        [3:0]  top_3;          // highest level index

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) level_3[n][d] <= 15'((level_2[n][d] + 36'sd8192) >>> 14);
    end
    offset_3 <= 16'sd512 <<< code_delay[1];
    top_3    <= 4'((5'd2 << code_delay[1]) - 5'd1);
  end

  // STAGE 4 GAIN PARTIAL PRODUCTS
  // sinr x llr_scale x R is split into four 12 x 12 partial products so that
  // each fits one multiplier and the sum can be pipelined.
  logic signed [35:0] partial_4 [2][4];

  for (genvar n = 0; n < 2; n++) begin : partials
    for (genvar k = 0; k < 4; k++) begin : partial
      localparam int PRODUCT_LOW  = (k / 2) * 12;
      localparam int CONSTANT_LOW = (k % 2) * 12;
      mult18_registered multiplier (
        .clock (clock),
        .a     ($signed({6'd0, sinr_scale_2[n][PRODUCT_LOW +: 12]})),
        .b     ($signed({6'd0, constant_2[CONSTANT_LOW +: 12]})),
        .p     (partial_4[n][k])
      );
    end
  end

  // STAGE 4 SLICE
  logic signed [14:0] level_4 [2][2];
  logic        [3:0]  slice_4 [2][2];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) begin
        automatic logic signed [15:0] sum   = 16'(level_3[n][d]) + offset_3;
        automatic logic        [6:0]  index = 7'(sum >>> 9);
        level_4[n][d] <= level_3[n][d];
        if (index[6])                                    slice_4[n][d] <= 4'd0;
        else if (index[5:4] != '0 || index[3:0] > top_3) slice_4[n][d] <= top_3;
        else                                             slice_4[n][d] <= index[3:0];
      end
    end
  end

  // STAGE 5 LEVELS FROM THE LABEL TABLES, FIRST GAIN SUM
  logic signed [14:0] level_5 [2][2];
  logic signed [5:0]  near_5  [2][2][4];
  logic signed [5:0]  left_5  [2][2][4];
  logic signed [5:0]  right_5 [2][2][4];
  logic signed [5:0]  middle_5 [2][2][4];
  logic               label_5 [2][2][4];
  logic        [36:0] low_5   [2];
  logic        [47:0] high_5  [2];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) begin
        for (int m = 0; m < 4; m++) begin
          automatic logic [7:0] row = {code_delay[3], slice_4[n][d], 2'(m)};
          near_5[n][d][m]  <= 6'(2 * slice_4[n][d]) - ((6'sd2 <<< code_delay[3]) - 6'sd1);
          left_5[n][d][m]  <= DEMAP_LEFT[row];
          right_5[n][d][m] <= DEMAP_RIGHT[row];
          middle_5[n][d][m] <= DEMAP_MIDDLE[row];
          label_5[n][d][m] <= DEMAP_LABEL[row];
        end
        level_5[n][d] <= level_4[n][d];
      end
      low_5[n]  <= 37'(partial_4[n][0][23:0]) + (37'(partial_4[n][1][23:0]) << 12);
      high_5[n] <= (48'(partial_4[n][2][23:0]) << 12) + (48'(partial_4[n][3][23:0]) << 24);
    end
  end

  // STAGE 6 SIDE OF THE OTHER LABEL, SECOND GAIN SUM
  // The nearest level with the other label is on the left when there is no
  // candidate on the right, or when u lies below the point between them.
  logic               left_side_6 [2][2][4];
  logic signed [5:0]  near_6      [2][2][4];
  logic signed [5:0]  left_6      [2][2][4];
  logic signed [5:0]  right_6     [2][2][4];
  logic               label_6     [2][2][4];
  logic signed [8:0]  base_6      [2][2];     // u / 128 less the nearest level
  logic        [6:0]  fraction_6  [2][2];     // low bits of u
  logic        [47:0] gain_6      [2];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) begin
        for (int m = 0; m < 4; m++) begin
          left_side_6[n][d][m] <= right_5[n][d][m] == 0
                               || (left_5[n][d][m] != 0 && $signed(level_5[n][d][14:7]) < 8'(middle_5[n][d][m]));
          near_6[n][d][m]  <= near_5[n][d][m];
          left_6[n][d][m]  <= left_5[n][d][m];
          right_6[n][d][m] <= right_5[n][d][m];
          label_6[n][d][m] <= label_5[n][d][m];
        end
        base_6[n][d]     <= 9'($signed(level_5[n][d][14:7])) - 9'(near_5[n][d][0]);
        fraction_6[n][d] <= level_5[n][d][6:0];
      end
      gain_6[n] <= 48'(low_5[n]) + high_5[n];
    end
  end

  // STAGE 7 DISTANCE TERMS, ROUND AND CLAMP GAIN
  // a0 is the nearest level whose label bit is 0, a1 the nearest with it 1.
  // D = (a0 - a1)(2u - 256(a0 + a1)), and a0 - a1 is even, so D is half of it
  // times twice the second factor, which still fits 18 bits. The sum a0 + a1 is
  // the nearest level plus the other one, and only bits 17 to 9 of the term
  // take it, so the part shared by every bit of a dimension is formed once.
  logic signed [17:0] term_7 [2][2][4];
  logic signed [4:0]  half_7 [2][2][4];
  logic        [16:0] gain_7 [2];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) begin
        for (int m = 0; m < 4; m++) begin
          automatic logic signed [5:0] other = left_side_6[n][d][m] ? left_6[n][d][m] : right_6[n][d][m];
          automatic logic signed [5:0] zero  = label_6[n][d][m] ? other : near_6[n][d][m];
          automatic logic signed [5:0] one   = label_6[n][d][m] ? near_6[n][d][m] : other;
          term_7[n][d][m] <= {9'(base_6[n][d] - 9'(other)), fraction_6[n][d], 2'b00};
          half_7[n][d][m] <= 5'((zero - one) >>> 1);
        end
      end
      if (gain_6[n][47:37] != '0 || gain_6[n][36:19] == '1) gain_7[n] <= 17'd131071;
      else                                                  gain_7[n] <= gain_6[n][36:20] + 17'(gain_6[n][19]);
    end
  end

  // STAGE 8 AND 9 METRIC
  logic signed [35:0] product_9 [2][2][4];
  logic        [16:0] gain_8    [2];
  logic        [16:0] gain_9    [2];

  for (genvar n = 0; n < 2; n++) begin : metric_re
    for (genvar d = 0; d < 2; d++) begin : metric_dimension
      for (genvar m = 0; m < 4; m++) begin : metric_bit
        mult18_registered multiplier (
          .clock (clock),
          .a     (term_7[n][d][m]),
          .b     (18'(half_7[n][d][m])),
          .p     (product_9[n][d][m])
        );
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      gain_8[n] <= gain_7[n];
      gain_9[n] <= gain_8[n];
    end
  end

  // STAGE 10 METRIC INTO THE FABRIC
  // The products are registered once more before the pi/2-BPSK sum, because
  // the route out of a DSP block alone took up to 3.1 ns of the 6.1 ns period.
  logic signed [23:0] product_10 [2][2][4];
  logic        [16:0] gain_10    [2];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) begin
        for (int m = 0; m < 4; m++) product_10[n][d][m] <= 24'(product_9[n][d][m]);
      end
      gain_10[n] <= gain_9[n];
    end
  end

  // STAGE 11 PI/2-BPSK
  logic [3:0] qm_10;
  logic       odd_10;
  logic signed [23:0] sum_11  [2][8];
  logic        [16:0] gain_11 [2];

  assign qm_10  = entry_delay[9].qm;
  assign odd_10 = entry_delay[9].cw_index[0];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      if (qm_10 == 4'd1) begin
        automatic logic odd = odd_10 ^ n[0];
        sum_11[n][0] <= odd ? 24'(product_10[n][1][0]) - 24'(product_10[n][0][0])
                            : 24'(product_10[n][1][0]) + 24'(product_10[n][0][0]);
        for (int i = 1; i < 8; i++) sum_11[n][i] <= '0;
      end else begin
        for (int i = 0; i < 8; i++) sum_11[n][i] <= 24'(product_10[n][i % 2][i / 2]);
      end
      gain_11[n] <= gain_10[n];
    end
  end

  // STAGE 12 CLAMP
  logic signed [17:0] metric_12 [2][8];
  logic        [16:0] gain_12   [2];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 8; i++) begin
        automatic logic sign = sum_11[n][i][23];
        metric_12[n][i] <= sum_11[n][i][23:17] != {7{sign}} ? {sign, {17{!sign}}} : sum_11[n][i][17:0];
      end
      gain_12[n] <= gain_11[n];
    end
  end

  // STAGE 13 AND 14 SCALE
  logic signed [35:0] scaled_14 [2][8];

  for (genvar n = 0; n < 2; n++) begin : scale_re
    for (genvar i = 0; i < 8; i++) begin : scale_bit
      mult18_registered multiplier (
        .clock (clock),
        .a     (metric_12[n][i]),
        .b     ($signed({1'b0, gain_12[n]})),
        .p     (scaled_14[n][i])
      );
    end
  end

  // STAGE 15 ROUND
  // A product whose bits 35 to 28 differ saturates whatever its rounding bit,
  // so only the five bits below them take the rounding add.
  logic signed [4:0] rounded_15 [2][8];
  logic              above_15   [2][8];
  logic              below_15   [2][8];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 8; i++) begin
        automatic logic sign = scaled_14[n][i][35];
        automatic logic wide = scaled_14[n][i][35:28] != {8{sign}};
        rounded_15[n][i] <= scaled_14[n][i][28:24] + 5'(scaled_14[n][i][23]);
        above_15[n][i]   <= wide ? !sign : scaled_14[n][i][28:23] == 6'b011111;
        below_15[n][i]   <= wide ? sign  : scaled_14[n][i][28:23] == 6'b100000;
      end
    end
  end

  // STAGE 16 SATURATE AND PACK

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 8; i++) begin
        automatic logic used = i < ((entry_delay[14].qm == 4'd1) ? 1 : int'(entry_delay[14].qm));
        out_entry.llr[n][i] <= !used ? 5'sd0 : above_15[n][i] ? 5'sd15 : below_15[n][i] ? -5'sd15 : rounded_15[n][i];
      end
    end
    out_entry.valid      <= entry_delay[14].valid;
    out_entry.cw_index   <= entry_delay[14].cw_index;
    out_entry.ue         <= entry_delay[14].ue;
    out_entry.parity     <= entry_delay[14].parity;
    out_entry.symbol     <= entry_delay[14].symbol;
    out_entry.slot_start <= entry_delay[14].slot_start;
    out_entry.token      <= entry_delay[14].token;
    out_entry.good       <= entry_delay[14].good;
    out_entry.timestamp  <= entry_delay[14].timestamp;
    out_entry.qm         <= entry_delay[14].qm;
  end

  assign out_valid = valid_delay[LATENCY - 1];

endmodule
