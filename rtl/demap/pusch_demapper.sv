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

  localparam int LATENCY = 13;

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
  logic [1:0]    code_delay  [LATENCY];

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int stage = 0; stage < LATENCY; stage++) valid_delay[stage] <= 1'b0;
    end else begin
      valid_delay[0] <= in_valid;
      for (int stage = 1; stage < LATENCY; stage++) valid_delay[stage] <= valid_delay[stage - 1];
    end
    entry_delay[0] <= in_entry;
    code_delay[0]  <= dimension_code(in_entry.qm);
    for (int stage = 1; stage < LATENCY; stage++) begin
      entry_delay[stage] <= entry_delay[stage - 1];
      code_delay[stage]  <= code_delay[stage - 1];
    end
  end

  // STAGE 1 PRODUCTS
  logic signed [29:0] level_1 [2][2];  // [re][dimension]
  logic        [23:0] sinr_scale_1 [2];
  logic        [23:0] constant_1;

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      level_1[n][0]   <= in_entry.re[n].i * level_gain(in_entry.qm);
      level_1[n][1]   <= in_entry.re[n].q * level_gain(in_entry.qm);
      sinr_scale_1[n] <= in_entry.sinr[n] * in_entry.llr_scale;
    end
    constant_1 <= noise_gain(in_entry.qm);
  end

  // STAGE 2 ROUND U, GAIN PARTIAL PRODUCTS
  // sinr x llr_scale x R is split into four 12 x 12 partial products so that
  // each fits one multiplier and the sum can be pipelined.
  logic signed [17:0] level_2   [2][2];
  logic        [23:0] partial_2 [2][4];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) level_2[n][d] <= 18'((level_1[n][d] + 30'sd8192) >>> 14);
      partial_2[n][0] <= sinr_scale_1[n][11:0]  * constant_1[11:0];
      partial_2[n][1] <= sinr_scale_1[n][11:0]  * constant_1[23:12];
      partial_2[n][2] <= sinr_scale_1[n][23:12] * constant_1[11:0];
      partial_2[n][3] <= sinr_scale_1[n][23:12] * constant_1[23:12];
    end
  end

  // STAGE 3 SLICE, FIRST GAIN SUM
  logic signed [17:0] level_3 [2][2];
  logic        [3:0]  slice_3 [2][2];
  logic        [36:0] low_3   [2];
  logic        [47:0] high_3  [2];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) begin
        automatic logic signed [19:0] sum   = 20'(level_2[n][d]) + (20'sd512 <<< code_delay[1]);
        automatic logic        [3:0]  top   = 4'((5'd2 << code_delay[1]) - 5'd1);
        automatic logic        [10:0] index = 11'(sum >>> 9);
        level_3[n][d] <= level_2[n][d];
        if (index[10])                               slice_3[n][d] <= 4'd0;
        else if (index[9:4] != '0 || index[3:0] > top) slice_3[n][d] <= top;
        else                                         slice_3[n][d] <= index[3:0];
      end
      low_3[n]  <= 37'(partial_2[n][0]) + (37'(partial_2[n][1]) << 12);
      high_3[n] <= (48'(partial_2[n][2]) << 12) + (48'(partial_2[n][3]) << 24);
    end
  end

  // STAGE 4 LEVELS FROM THE LABEL TABLES, SECOND GAIN SUM
  logic signed [17:0] level_4 [2][2];
  logic signed [5:0]  near_4  [2][2][4];
  logic signed [5:0]  left_4  [2][2][4];
  logic signed [5:0]  right_4 [2][2][4];
  logic               label_4 [2][2][4];
  logic        [47:0] gain_4  [2];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) begin
        for (int m = 0; m < 4; m++) begin
          automatic logic [7:0] row = {code_delay[2], slice_3[n][d], 2'(m)};
          near_4[n][d][m]  <= 6'(2 * slice_3[n][d]) - ((6'sd2 <<< code_delay[2]) - 6'sd1);
          left_4[n][d][m]  <= DEMAP_LEFT[row];
          right_4[n][d][m] <= DEMAP_RIGHT[row];
          label_4[n][d][m] <= DEMAP_LABEL[row];
        end
        level_4[n][d] <= level_3[n][d];
      end
      gain_4[n] <= 48'(low_3[n]) + high_3[n];
    end
  end

  // STAGE 5 NEAREST LEVEL WITH THE OTHER LABEL, ROUND AND CLAMP GAIN
  // a0 is the nearest level whose label bit is 0, a1 the nearest with it 1.
  logic signed [5:0]  zero_5  [2][2][4];
  logic signed [5:0]  one_5   [2][2][4];
  logic signed [17:0] level_5 [2][2];
  logic        [16:0] gain_5  [2];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) begin
        for (int m = 0; m < 4; m++) begin
          automatic logic signed [5:0] other;
          if (left_4[n][d][m] == 0)       other = right_4[n][d][m];
          else if (right_4[n][d][m] == 0) other = left_4[n][d][m];
          else if (20'(level_4[n][d]) * 2 < 20'(left_4[n][d][m] + right_4[n][d][m]) * 256) other = left_4[n][d][m];
          else other = right_4[n][d][m];
          zero_5[n][d][m] <= label_4[n][d][m] ? other : near_4[n][d][m];
          one_5[n][d][m]  <= label_4[n][d][m] ? near_4[n][d][m] : other;
        end
        level_5[n][d] <= level_4[n][d];
      end
      begin
        automatic logic [27:0] rounded = 28'((gain_4[n] + 48'd524288) >> 20);
        gain_5[n] <= rounded > 28'd131071 ? 17'd131071 : 17'(rounded);
      end
    end
  end

  // STAGE 6 DISTANCE TERMS
  // D = (a0 - a1)(2u - 256(a0 + a1)), and a0 - a1 is even, so D is half of it
  // times twice the second factor, which still fits 18 bits.
  logic signed [17:0] term_6 [2][2][4];
  logic signed [4:0]  half_6 [2][2][4];
  logic        [16:0] gain_6 [2];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) begin
        for (int m = 0; m < 4; m++) begin
          term_6[n][d][m] <= 18'((21'(level_5[n][d]) * 2 - 21'(zero_5[n][d][m] + one_5[n][d][m]) * 256) * 2);
          half_6[n][d][m] <= 5'((zero_5[n][d][m] - one_5[n][d][m]) >>> 1);
        end
      end
      gain_6[n] <= gain_5[n];
    end
  end

  // STAGE 7 AND 8 METRIC
  logic signed [35:0] product_8 [2][2][4];
  logic signed [22:0] metric_8  [2][2][4];
  logic        [16:0] gain_7    [2];
  logic        [16:0] gain_8    [2];

  for (genvar n = 0; n < 2; n++) begin : metric_re
    for (genvar d = 0; d < 2; d++) begin : metric_dimension
      for (genvar m = 0; m < 4; m++) begin : metric_bit
        mult18_registered multiplier (
          .clock (clock),
          .a     (term_6[n][d][m]),
          .b     (18'(half_6[n][d][m])),
          .p     (product_8[n][d][m])
        );
        assign metric_8[n][d][m] = 23'(product_8[n][d][m]);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      gain_7[n] <= gain_6[n];
      gain_8[n] <= gain_7[n];
    end
  end

  // STAGE 9 PI/2-BPSK
  symbol_entry_t entry_8;
  logic signed [23:0] sum_9  [2][8];
  logic        [16:0] gain_9 [2];

  assign entry_8 = entry_delay[7];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      if (entry_8.qm == 4'd1) begin
        automatic logic odd = entry_8.cw_index[0] ^ n[0];
        sum_9[n][0] <= odd ? 24'(metric_8[n][1][0]) - 24'(metric_8[n][0][0])
                           : 24'(metric_8[n][1][0]) + 24'(metric_8[n][0][0]);
        for (int i = 1; i < 8; i++) sum_9[n][i] <= '0;
      end else begin
        for (int i = 0; i < 8; i++) sum_9[n][i] <= 24'(metric_8[n][i % 2][i / 2]);
      end
      gain_9[n] <= gain_8[n];
    end
  end

  // STAGE 10 CLAMP
  logic signed [17:0] metric_10 [2][8];
  logic        [16:0] gain_10   [2];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 8; i++) begin
        metric_10[n][i] <= sum_9[n][i] > 24'sd131071  ? 18'sd131071
                         : sum_9[n][i] < -24'sd131072 ? -18'sd131072 : 18'(sum_9[n][i]);
      end
      gain_10[n] <= gain_9[n];
    end
  end

  // STAGE 11 AND 12 SCALE
  logic signed [35:0] scaled_12 [2][8];

  for (genvar n = 0; n < 2; n++) begin : scale_re
    for (genvar i = 0; i < 8; i++) begin : scale_bit
      mult18_registered multiplier (
        .clock (clock),
        .a     (metric_10[n][i]),
        .b     ($signed({1'b0, gain_10[n]})),
        .p     (scaled_12[n][i])
      );
    end
  end

  // STAGE 13 ROUND, SATURATE AND PACK
  symbol_entry_t entry_12;

  assign entry_12 = entry_delay[11];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 8; i++) begin
        automatic logic signed [12:0] rounded = 13'((scaled_12[n][i] + 36'sd8388608) >>> 24);
        automatic logic               used    = i < ((entry_12.qm == 4'd1) ? 1 : int'(entry_12.qm));
        out_entry.llr[n][i] <= !used ? 5'sd0
                             : rounded > 13'sd15 ? 5'sd15
                             : rounded < -13'sd15 ? -5'sd15 : 5'(rounded);
      end
    end
    out_entry.valid      <= entry_12.valid;
    out_entry.cw_index   <= entry_12.cw_index;
    out_entry.ue         <= entry_12.ue;
    out_entry.parity     <= entry_12.parity;
    out_entry.symbol     <= entry_12.symbol;
    out_entry.slot_start <= entry_12.slot_start;
    out_entry.token      <= entry_12.token;
    out_entry.good       <= entry_12.good;
    out_entry.timestamp  <= entry_12.timestamp;
    out_entry.qm         <= entry_12.qm;
  end

  assign out_valid = valid_delay[LATENCY - 1];

endmodule
