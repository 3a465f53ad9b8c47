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

  localparam int LATENCY = 9;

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

  // Bits per dimension, with pi/2-BPSK taken as QPSK.
  function automatic logic [2:0] dimension_bits(input logic [3:0] qm);
    case (qm)
      4'd4:    return 3'd2;
      4'd6:    return 3'd3;
      4'd8:    return 3'd4;
      default: return 3'd1;
    endcase
  endfunction

  // TAG PIPELINE
  symbol_entry_t entry_delay [LATENCY];
  logic          valid_delay [LATENCY];

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int stage = 0; stage < LATENCY; stage++) valid_delay[stage] <= 1'b0;
    end else begin
      valid_delay[0] <= in_valid;
      for (int stage = 1; stage < LATENCY; stage++) valid_delay[stage] <= valid_delay[stage - 1];
    end
    entry_delay[0] <= in_entry;
    for (int stage = 1; stage < LATENCY; stage++) entry_delay[stage] <= entry_delay[stage - 1];
  end

  // STAGE 1 LEVEL DOMAIN AND GAIN PRODUCTS
  logic signed [29:0] level_product [2][2];  // [re][dimension]
  logic        [23:0] sinr_scale    [2];
  logic        [23:0] gain_constant;
  logic        [2:0]  bits_1;

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      level_product[n][0] <= in_entry.re[n].i * level_gain(in_entry.qm);
      level_product[n][1] <= in_entry.re[n].q * level_gain(in_entry.qm);
      sinr_scale[n]       <= in_entry.sinr[n] * in_entry.llr_scale;
    end
    gain_constant <= noise_gain(in_entry.qm);
    bits_1        <= dimension_bits(in_entry.qm);
  end

  // STAGE 2 ROUND U, GAIN PRODUCT
  logic signed [17:0] level_2 [2][2];
  logic        [47:0] gain_product [2];
  logic        [2:0]  bits_2;

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) level_2[n][d] <= 18'((level_product[n][d] + 30'sd8192) >>> 14);
      gain_product[n] <= sinr_scale[n] * gain_constant;
    end
    bits_2 <= bits_1;
  end

  // STAGE 3 SLICE, ROUND AND CLAMP GAIN
  logic signed [17:0] level_3 [2][2];
  logic        [3:0]  slice_3 [2][2];
  logic        [16:0] gain_3  [2];
  logic        [2:0]  bits_3;

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) begin
        automatic logic signed [19:0] index = (20'(level_2[n][d]) + (20'sd256 <<< bits_2)) >>> 9;
        automatic logic signed [19:0] top   = (20'sd1 <<< bits_2) - 20'sd1;
        level_3[n][d] <= level_2[n][d];
        slice_3[n][d] <= index < 0 ? 4'd0 : (index > top ? 4'(top) : 4'(index));
      end
      begin
        automatic logic [27:0] rounded = 28'((gain_product[n] + 48'd524288) >> 20);
        gain_3[n] <= rounded > 28'd131071 ? 17'd131071 : 17'(rounded);
      end
    end
    bits_3 <= bits_2;
  end

  // STAGE 4 NEAREST LEVELS PER BIT
  // a0 is the nearest level whose label bit is 0, a1 the nearest with it 1.
  logic signed [5:0]  level_zero_4 [2][2][4];
  logic signed [5:0]  level_one_4  [2][2][4];
  logic signed [17:0] level_4      [2][2];
  logic        [16:0] gain_4       [2];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) begin
        for (int m = 0; m < 4; m++) begin
          automatic int          row       = (int'(bits_3) - 1) * 64 + int'(slice_3[n][d]) * 4 + m;
          automatic logic signed [5:0] span = (6'sd1 <<< bits_3) - 6'sd1;
          automatic logic signed [5:0] near = 6'(2 * slice_3[n][d]) - span;
          automatic logic signed [5:0] left  = DEMAP_LEFT[row];
          automatic logic signed [5:0] right = DEMAP_RIGHT[row];
          automatic logic signed [5:0] left_level  = 6'(2 * left) - span;
          automatic logic signed [5:0] right_level = 6'(2 * right) - span;
          automatic logic signed [5:0] other;
          if (left < 0)       other = right_level;
          else if (right < 0) other = left_level;
          else other = (20'(level_3[n][d]) * 2 < 20'(left_level + right_level) * 256) ? left_level : right_level;
          if (DEMAP_LABEL[row]) begin
            level_zero_4[n][d][m] <= other;
            level_one_4[n][d][m]  <= near;
          end else begin
            level_zero_4[n][d][m] <= near;
            level_one_4[n][d][m]  <= other;
          end
        end
        level_4[n][d] <= level_3[n][d];
      end
      gain_4[n] <= gain_3[n];
    end
  end

  // STAGE 5 DISTANCE TERMS
  // D = (a0 - a1)(2u - 256(a0 + a1)), and a0 - a1 is even, so half of it is a
  // small factor that is applied with shifts and adds instead of a multiplier.
  logic signed [19:0] term_5 [2][2][4];
  logic signed [4:0]  half_5 [2][2][4];
  logic        [16:0] gain_5 [2];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) begin
        for (int m = 0; m < 4; m++) begin
          term_5[n][d][m] <= 20'(level_4[n][d]) * 2 - 20'(level_zero_4[n][d][m] + level_one_4[n][d][m]) * 256;
          half_5[n][d][m] <= 5'((level_zero_4[n][d][m] - level_one_4[n][d][m]) >>> 1);
        end
      end
      gain_5[n] <= gain_4[n];
    end
  end

  // STAGE 6 METRIC
  logic signed [25:0] metric_6 [2][2][4];
  logic        [16:0] gain_6   [2];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int d = 0; d < 2; d++) begin
        for (int m = 0; m < 4; m++) begin
          automatic logic        [3:0]  magnitude = half_5[n][d][m] < 0 ? 4'(-half_5[n][d][m]) : 4'(half_5[n][d][m]);
          automatic logic signed [25:0] doubled   = 26'(term_5[n][d][m]) <<< 1;
          automatic logic signed [25:0] sum       = (magnitude[0] ? doubled : 26'sd0)
                                                  + (magnitude[1] ? doubled <<< 1 : 26'sd0)
                                                  + (magnitude[2] ? doubled <<< 2 : 26'sd0)
                                                  + (magnitude[3] ? doubled <<< 3 : 26'sd0);
          metric_6[n][d][m] <= half_5[n][d][m] < 0 ? -sum : sum;
        end
      end
      gain_6[n] <= gain_5[n];
    end
  end

  // STAGE 7 PI/2-BPSK AND CLAMP
  function automatic logic signed [17:0] clamp18(input logic signed [26:0] value);
    if (value > 27'sd131071)  return 18'sd131071;
    if (value < -27'sd131072) return -18'sd131072;
    return 18'(value);
  endfunction

  symbol_entry_t entry_6;
  logic signed [17:0] metric_7 [2][8];
  logic        [16:0] gain_7   [2];

  assign entry_6 = entry_delay[5];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      if (entry_6.qm == 4'd1) begin
        automatic logic odd = entry_6.cw_index[0] ^ n[0];
        metric_7[n][0] <= clamp18(odd ? 27'(metric_6[n][1][0]) - 27'(metric_6[n][0][0])
                                      : 27'(metric_6[n][1][0]) + 27'(metric_6[n][0][0]));
        for (int i = 1; i < 8; i++) metric_7[n][i] <= '0;
      end else begin
        for (int i = 0; i < 8; i++) metric_7[n][i] <= clamp18(27'(metric_6[n][i % 2][i / 2]));
      end
      gain_7[n] <= gain_6[n];
    end
  end

  // STAGE 8 SCALE
  logic signed [35:0] scaled_8 [2][8];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 8; i++) scaled_8[n][i] <= metric_7[n][i] * $signed({1'b0, gain_7[n]});
    end
  end

  // STAGE 9 ROUND, SATURATE AND PACK
  symbol_entry_t entry_8;

  assign entry_8 = entry_delay[7];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 8; i++) begin
        automatic logic signed [12:0] rounded = 13'((scaled_8[n][i] + 36'sd8388608) >>> 24);
        automatic logic               used    = i < ((entry_8.qm == 4'd1) ? 1 : int'(entry_8.qm));
        out_entry.llr[n][i] <= !used ? 5'sd0
                             : rounded > 13'sd15 ? 5'sd15
                             : rounded < -13'sd15 ? -5'sd15 : 5'(rounded);
      end
    end
    out_entry.valid      <= entry_8.valid;
    out_entry.cw_index   <= entry_8.cw_index;
    out_entry.ue         <= entry_8.ue;
    out_entry.parity     <= entry_8.parity;
    out_entry.symbol     <= entry_8.symbol;
    out_entry.slot_start <= entry_8.slot_start;
    out_entry.token      <= entry_8.token;
    out_entry.good       <= entry_8.good;
    out_entry.timestamp  <= entry_8.timestamp;
    out_entry.qm         <= entry_8.qm;
  end

  assign out_valid = valid_delay[LATENCY - 1];

endmodule
