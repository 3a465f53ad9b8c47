// DIF butterfly of radix 2, 3, 4 or 5 on one pipeline, rounded and saturated to 18 bits.
module idft_butterfly #(
  parameter int POSITION = 1
) (
  input  logic        clock,
  input  logic [2:0]  radix,          // with the operands
  input  logic [35:0] operand [5],    // {I, Q}, a_0 .. a_{r-1}
  output logic [35:0] result  [5]     // y_0 .. y_{r-1}, LATENCY cycles later
);

  localparam int LATENCY = POSITION == 1 ? 3 : POSITION <= 4 ? 4 : 5;
  localparam bit HAS_2   = POSITION <= 4 || POSITION == 7;
  localparam bit HAS_3   = POSITION >= 2;
  localparam bit HAS_4   = POSITION == 1 || POSITION >= 5;
  localparam bit HAS_5   = POSITION >= 5;

  typedef logic signed [17:0] part_t;
  typedef logic signed [37:0] wide_t;           // the widest exact sum, radix 5, needs 37 bits
  typedef logic signed [20:0] short_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic part_t re(input logic [35:0] word); return part_t'(word[35:18]); endfunction
  function automatic part_t im(input logic [35:0] word); return part_t'(word[17:0]);  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic part_t saturate(input wide_t value);
    if (value > wide_t'(131071))       return part_t'(131071);
    else if (value < wide_t'(-131072)) return part_t'(-131072);
    else                               return part_t'(value);
  endfunction

  // rs(value, shift) of a radix-2 or radix-4 sum, which always fits 18 bits
  function automatic part_t round_short(input short_t value, input int shift);
    return part_t'((value + (short_t'(1) <<< (shift - 1))) >>> shift);
  endfunction

  // value >>> shift then saturation, where the rounding constant is already in value
  function automatic part_t shift_saturate(input wide_t value, input int shift);
    return saturate(value >>> shift);
  endfunction

  function automatic logic [35:0] pack(input part_t real_part, input part_t imag_part);
    return {real_part, imag_part};
  endfunction

  // RADIX PIPELINE
  logic [2:0] radix_delay [LATENCY];

  always_ff @(posedge clock) begin
    radix_delay[0] <= radix;
    for (int i = 1; i < LATENCY; i++) radix_delay[i] <= radix_delay[i-1];
  end

  logic [35:0] y2 [2];
  logic [35:0] y3 [3];
  logic [35:0] y4 [4];
  logic [35:0] y5 [5];

  // RADIX 2
  if (HAS_2) begin : g_radix2
    short_t sum_re, sum_im, difference_re, difference_im;
    logic [35:0] stage [2][LATENCY];

    always_ff @(posedge clock) begin
      sum_re        <= short_t'(re(operand[0])) + short_t'(re(operand[1]));
      sum_im        <= short_t'(im(operand[0])) + short_t'(im(operand[1]));
      difference_re <= short_t'(re(operand[0])) - short_t'(re(operand[1]));
      difference_im <= short_t'(im(operand[0])) - short_t'(im(operand[1]));
    end

    always_ff @(posedge clock) begin
      stage[0][1] <= pack(round_short(sum_re, 1), round_short(sum_im, 1));
      stage[1][1] <= pack(round_short(difference_re, 1), round_short(difference_im, 1));
      for (int i = 2; i < LATENCY; i++) begin
        stage[0][i] <= stage[0][i-1];
        stage[1][i] <= stage[1][i-1];
      end
    end

    assign y2[0] = stage[0][LATENCY-1];
    assign y2[1] = stage[1][LATENCY-1];
  end else begin : g_no_radix2
    assign y2 = '{default: '0};
  end

  // RADIX 4
  if (HAS_4) begin : g_radix4
    short_t s02_re, s02_im, d02_re, d02_im, s13_re, s13_im, d13_re, d13_im;
    short_t x_re [4], x_im [4];
    logic [35:0] stage [4][LATENCY];

    always_ff @(posedge clock) begin
      s02_re <= short_t'(re(operand[0])) + short_t'(re(operand[2]));
      s02_im <= short_t'(im(operand[0])) + short_t'(im(operand[2]));
      d02_re <= short_t'(re(operand[0])) - short_t'(re(operand[2]));
      d02_im <= short_t'(im(operand[0])) - short_t'(im(operand[2]));
      s13_re <= short_t'(re(operand[1])) + short_t'(re(operand[3]));
      s13_im <= short_t'(im(operand[1])) + short_t'(im(operand[3]));
      d13_re <= short_t'(re(operand[1])) - short_t'(re(operand[3]));
      d13_im <= short_t'(im(operand[1])) - short_t'(im(operand[3]));
    end

    // y_1 = (a0 - a2) + j (a1 - a3), y_3 its mirror
    always_ff @(posedge clock) begin
      x_re[0] <= s02_re + s13_re;  x_im[0] <= s02_im + s13_im;
      x_re[1] <= d02_re - d13_im;  x_im[1] <= d02_im + d13_re;
      x_re[2] <= s02_re - s13_re;  x_im[2] <= s02_im - s13_im;
      x_re[3] <= d02_re + d13_im;  x_im[3] <= d02_im - d13_re;
    end

    always_ff @(posedge clock)
      for (int k = 0; k < 4; k++) begin
        stage[k][2] <= pack(round_short(x_re[k], 2), round_short(x_im[k], 2));
        for (int i = 3; i < LATENCY; i++) stage[k][i] <= stage[k][i-1];
      end

    for (genvar k = 0; k < 4; k++) begin : g_out
      assign y4[k] = stage[k][LATENCY-1];
    end
  end else begin : g_no_radix4
    assign y4 = '{default: '0};
  end

  // RADIX 3
  // y_1 = 32768 a0 - 16384 S + j 28378 D and y_2 its mirror, with S = a1 + a2,
  // D = a1 - a2 and 28378 = 2^15 - 2^12 - 2^8 - 2^5 - 2^3 + 2^1. The rounding
  // constant 2^15 enters as 16384 x 2 through a0 + 1.
  if (HAS_3) begin : g_radix3
    wide_t sum_re, sum_im, difference_re, difference_im, first_re, first_im;
    wide_t base_re, base_im, zero_re, zero_im;
    wide_t k1_re, k1_im, k2_re, k2_im, k3_re, k3_im;
    wide_t minus_re, minus_im, plus_re, plus_im, rest_re, rest_im;
    logic [35:0] zero_word;
    logic [35:0] stage [3][LATENCY];

    always_ff @(posedge clock) begin
      sum_re        <= wide_t'(re(operand[1])) + wide_t'(re(operand[2]));
      sum_im        <= wide_t'(im(operand[1])) + wide_t'(im(operand[2]));
      difference_re <= wide_t'(re(operand[1])) - wide_t'(re(operand[2]));
      difference_im <= wide_t'(im(operand[1])) - wide_t'(im(operand[2]));
      first_re      <= wide_t'(re(operand[0])) + 1;
      first_im      <= wide_t'(im(operand[0])) + 1;
    end

    always_ff @(posedge clock) begin
      base_re <= (first_re <<< 1) - sum_re;
      base_im <= (first_im <<< 1) - sum_im;
      zero_re <= first_re + sum_re;
      zero_im <= first_im + sum_im;
      k1_re   <= (difference_re <<< 15) - (difference_re <<< 12);
      k1_im   <= (difference_im <<< 15) - (difference_im <<< 12);
      k2_re   <= (difference_re <<< 8) + (difference_re <<< 5);
      k2_im   <= (difference_im <<< 8) + (difference_im <<< 5);
      k3_re   <= (difference_re <<< 3) - (difference_re <<< 1);
      k3_im   <= (difference_im <<< 3) - (difference_im <<< 1);
    end

    // 28378 D = k1 - k2 - k3
    always_ff @(posedge clock) begin
      minus_re  <= (base_re <<< 14) - k1_im;
      plus_re   <= (base_re <<< 14) + k1_im;
      minus_im  <= (base_im <<< 14) - k1_re;
      plus_im   <= (base_im <<< 14) + k1_re;
      rest_re   <= k2_im + k3_im;
      rest_im   <= k2_re + k3_re;
      zero_word <= pack(shift_saturate(zero_re, 1), shift_saturate(zero_im, 1));
    end

    always_ff @(posedge clock) begin
      stage[0][3] <= zero_word;
      stage[1][3] <= pack(shift_saturate(minus_re + rest_re, 16), shift_saturate(plus_im - rest_im, 16));
      stage[2][3] <= pack(shift_saturate(plus_re - rest_re, 16), shift_saturate(minus_im + rest_im, 16));
      for (int i = 4; i < LATENCY; i++)
        for (int k = 0; k < 3; k++) stage[k][i] <= stage[k][i-1];
    end

    for (genvar k = 0; k < 3; k++) begin : g_out
      assign y3[k] = stage[k][LATENCY-1];
    end
  end else begin : g_no_radix3
    assign y3 = '{default: '0};
  end

  // RADIX 5
  // With S14 = a1 + a4, S23 = a2 + a3, U = S14 + S23, V = S14 - S23 and the
  // differences D14, D23, y_1 = A1 + j B1, y_4 = A1 - j B1, y_2 = A2 + j B2 and
  // y_3 = A2 - j B2, where A = 8192 (4 a0 - U) +- 18318 V, B1 = 31164 D14 +
  // 19261 D23 and B2 = 19261 D14 - 31164 D23, all exact. The constant
  // products are sums of shifted terms, at most two adders deep in a stage.
  if (HAS_5) begin : g_radix5
    typedef struct packed {
      wide_t re;
      wide_t im;
    } complex_t;

    function automatic complex_t add(input complex_t x, input complex_t y);
      return '{re: x.re + y.re, im: x.im + y.im};
    endfunction
    function automatic complex_t subtract(input complex_t x, input complex_t y);
      return '{re: x.re - y.re, im: x.im - y.im};
    endfunction
    function automatic complex_t shift(input complex_t x, input int bits);
      return '{re: x.re <<< bits, im: x.im <<< bits};
    endfunction
    function automatic complex_t operand_value(input logic [35:0] word);
      return '{re: wide_t'(re(word)), im: wide_t'(im(word))};
    endfunction

    complex_t s14, d14, s23, d23, first;
    complex_t u, v, z1, first_delay;
    complex_t c14_ab, c23_ab, e14_ab, e23_ab, e14_cd, e23_cd, d14_delay, d23_delay;
    complex_t b1, b2, w_ab, v_delay, z, zero;
    complex_t a1, a2, b1_delay, b2_delay;
    logic [35:0] zero_word;
    logic [35:0] stage [5][LATENCY];

    // 31164 = 2^15 - 2^11 + 2^9 - 2^6 - 2^2, 19261 = 2^14 + 2^12 - 2^10 - 2^8 + 2^6 - 2^2 + 1
    always_ff @(posedge clock) begin
      s14   <= add(operand_value(operand[1]), operand_value(operand[4]));
      d14   <= subtract(operand_value(operand[1]), operand_value(operand[4]));
      s23   <= add(operand_value(operand[2]), operand_value(operand[3]));
      d23   <= subtract(operand_value(operand[2]), operand_value(operand[3]));
      first <= add(operand_value(operand[0]), '{re: 2, im: 2});
    end

    always_ff @(posedge clock) begin
      u           <= add(s14, s23);
      v           <= subtract(s14, s23);
      z1          <= subtract(subtract(shift(first, 2), s14), s23);
      first_delay <= first;
      c14_ab      <= add(subtract(shift(d14, 15), shift(d14, 11)), subtract(shift(d14, 9), shift(d14, 6)));
      c23_ab      <= add(subtract(shift(d23, 15), shift(d23, 11)), subtract(shift(d23, 9), shift(d23, 6)));
      e14_ab      <= subtract(add(shift(d14, 14), shift(d14, 12)), add(shift(d14, 10), shift(d14, 8)));
      e23_ab      <= subtract(add(shift(d23, 14), shift(d23, 12)), add(shift(d23, 10), shift(d23, 8)));
      e14_cd      <= add(subtract(shift(d14, 6), shift(d14, 2)), d14);
      e23_cd      <= add(subtract(shift(d23, 6), shift(d23, 2)), d23);
      d14_delay   <= d14;
      d23_delay   <= d23;
    end

    // 18318 = 2^14 + 2^11 - 2^7 + 2^4 - 2^1
    always_ff @(posedge clock) begin
      b1      <= add(subtract(c14_ab, shift(d14_delay, 2)), add(e23_ab, e23_cd));
      b2      <= subtract(add(e14_ab, e14_cd), subtract(c23_ab, shift(d23_delay, 2)));
      w_ab    <= add(add(shift(v, 14), shift(v, 11)), subtract(shift(v, 4), shift(v, 7)));
      v_delay <= v;
      z       <= shift(z1, 13);
      zero    <= add(first_delay, u);
    end

    // the rounding constant 2^16 is 8192 x 8 through a0 + 2
    always_ff @(posedge clock) begin
      a1        <= add(z, subtract(w_ab, shift(v_delay, 1)));
      a2        <= subtract(z, subtract(w_ab, shift(v_delay, 1)));
      b1_delay  <= b1;
      b2_delay  <= b2;
      zero_word <= pack(shift_saturate(zero.re, 2), shift_saturate(zero.im, 2));
    end

    // j B = -B_im + j B_re
    always_ff @(posedge clock) begin
      stage[0][4] <= zero_word;
      stage[1][4] <= pack(shift_saturate(a1.re - b1_delay.im, 17), shift_saturate(a1.im + b1_delay.re, 17));
      stage[4][4] <= pack(shift_saturate(a1.re + b1_delay.im, 17), shift_saturate(a1.im - b1_delay.re, 17));
      stage[2][4] <= pack(shift_saturate(a2.re - b2_delay.im, 17), shift_saturate(a2.im + b2_delay.re, 17));
      stage[3][4] <= pack(shift_saturate(a2.re + b2_delay.im, 17), shift_saturate(a2.im - b2_delay.re, 17));
    end

    for (genvar k = 0; k < 5; k++) begin : g_out
      assign y5[k] = stage[k][LATENCY-1];
    end
  end else begin : g_no_radix5
    assign y5 = '{default: '0};
  end

  // RESULT BY RADIX
  always_comb begin
    result = '{default: '0};
    unique case (radix_delay[LATENCY-1])
      3'd2:    for (int k = 0; k < 2; k++) result[k] = y2[k];
      3'd3:    for (int k = 0; k < 3; k++) result[k] = y3[k];
      3'd4:    for (int k = 0; k < 4; k++) result[k] = y4[k];
      3'd5:    for (int k = 0; k < 5; k++) result[k] = y5[k];
      default: result = '{default: '0};
    endcase
  end

endmodule
