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
  typedef logic signed [20:0] short_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic part_t re(input logic [35:0] word); return part_t'(word[35:18]); endfunction
  function automatic part_t im(input logic [35:0] word); return part_t'(word[17:0]);  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // rs(value, shift) of a radix-2 or radix-4 sum, which always fits 18 bits
  function automatic part_t round_short(input short_t value, input int shift);
    return part_t'((value + (short_t'(1) <<< (shift - 1))) >>> shift);
  endfunction

  // saturation of a value that fits 24 bits
  function automatic part_t clamp(input logic signed [23:0] value);
    if (value[23:17] == {7{value[23]}}) return part_t'(value);
    else                                return value[23] ? part_t'(-131072) : part_t'(131071);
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
  // D = a1 - a2 and 28378 = 7 x 2^12 - 294. The rounding constant 2^15 enters
  // as 16384 x 2 through a0 + 1. Every register has the width of its exact
  // range, and factors of 2^12 are applied only where the sum is formed.
  if (HAS_3) begin : g_radix3
    typedef logic signed [18:0] sum_t;
    sum_t sum_re, sum_im, difference_re, difference_im, first_re, first_im;
    logic signed [20:0] base_re, base_im;
    logic signed [19:0] zero_re, zero_im;
    logic signed [21:0] seven_re, seven_im;      // 7 D
    logic signed [27:0] k2_re, k2_im;            // 288 D
    logic signed [21:0] k3_re, k3_im;            // 6 D
    logic signed [22:0] minus_re, minus_im, plus_re, plus_im;
    logic signed [27:0] rest_re, rest_im;        // 294 D
    logic [35:0] zero_word;
    logic [35:0] stage [3][LATENCY];

    always_ff @(posedge clock) begin
      sum_re        <= sum_t'(re(operand[1])) + sum_t'(re(operand[2]));
      sum_im        <= sum_t'(im(operand[1])) + sum_t'(im(operand[2]));
      difference_re <= sum_t'(re(operand[1])) - sum_t'(re(operand[2]));
      difference_im <= sum_t'(im(operand[1])) - sum_t'(im(operand[2]));
      first_re      <= sum_t'(re(operand[0])) + sum_t'(1);
      first_im      <= sum_t'(im(operand[0])) + sum_t'(1);
    end

    always_ff @(posedge clock) begin
      base_re  <= (21'(first_re) <<< 1) - 21'(sum_re);
      base_im  <= (21'(first_im) <<< 1) - 21'(sum_im);
      zero_re  <= 20'(first_re) + 20'(sum_re);
      zero_im  <= 20'(first_im) + 20'(sum_im);
      seven_re <= (22'(difference_re) <<< 3) - 22'(difference_re);
      seven_im <= (22'(difference_im) <<< 3) - 22'(difference_im);
      k2_re    <= (28'(difference_re) <<< 8) + (28'(difference_re) <<< 5);
      k2_im    <= (28'(difference_im) <<< 8) + (28'(difference_im) <<< 5);
      k3_re    <= (22'(difference_re) <<< 3) - (22'(difference_re) <<< 1);
      k3_im    <= (22'(difference_im) <<< 3) - (22'(difference_im) <<< 1);
    end

    always_ff @(posedge clock) begin
      minus_re  <= (23'(base_re) <<< 2) - 23'(seven_im);
      plus_re   <= (23'(base_re) <<< 2) + 23'(seven_im);
      minus_im  <= (23'(base_im) <<< 2) - 23'(seven_re);
      plus_im   <= (23'(base_im) <<< 2) + 23'(seven_re);
      rest_re   <= k2_im + 28'(k3_im);
      rest_im   <= k2_re + 28'(k3_re);
      zero_word <= pack(clamp(24'(zero_re >>> 1)), clamp(24'(zero_im >>> 1)));
    end

    function automatic part_t output_value(input logic signed [22:0] high, input logic signed [27:0] rest,
                                           input logic negate);
      logic signed [35:0] value;
      value = (36'(high) <<< 12) + (negate ? -36'(rest) : 36'(rest));
      return clamp(24'(value >>> 16));
    endfunction

    always_ff @(posedge clock) begin
      stage[0][3] <= zero_word;
      stage[1][3] <= pack(output_value(minus_re, rest_re, 1'b0), output_value(plus_im, rest_im, 1'b1));
      stage[2][3] <= pack(output_value(plus_re, rest_re, 1'b1), output_value(minus_im, rest_im, 1'b0));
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
  // products are sums of shifted terms, at most two adders deep in a stage,
  // and trailing factors of two are left out of the registers.
  if (HAS_5) begin : g_radix5
    typedef logic signed [18:0] sum_t;
    typedef logic signed [34:0] product_t;       // B1, B2

    typedef struct packed {
      sum_t re;
      sum_t im;
    } pair_t;

    function automatic pair_t sum_pair(input logic [35:0] x, input logic [35:0] y, input logic subtract);
      return subtract ? '{re: sum_t'(re(x)) - sum_t'(re(y)), im: sum_t'(im(x)) - sum_t'(im(y))}
                      : '{re: sum_t'(re(x)) + sum_t'(re(y)), im: sum_t'(im(x)) + sum_t'(im(y))};
    endfunction

    pair_t s14, d14, s23, d23, first, first_delay, d14_delay, d23_delay;
    logic signed [19:0] u_re, u_im, v_re, v_im, v_delay_re, v_delay_im;
    logic signed [21:0] z1_re, z1_im, z_re, z_im;
    logic signed [27:0] c14_re, c14_im, c23_re, c23_im;   // 487 D, x 64
    logic signed [25:0] e14_re, e14_im, e23_re, e23_im;   // 75 D, x 256
    logic signed [24:0] f14_re, f14_im, f23_re, f23_im;   // 61 D
    product_t b1_re, b1_im, b2_re, b2_im, b1_delay_re, b1_delay_im, b2_delay_re, b2_delay_im;
    logic signed [30:0] w_re, w_im;                        // 1145 V, x 16
    logic signed [20:0] zero_re, zero_im;
    logic signed [34:0] a1_re, a1_im, a2_re, a2_im;        // A / 2
    logic [35:0] zero_word;
    logic [35:0] stage [5][LATENCY];

    function automatic logic signed [27:0] times_487(input sum_t d);
      return ((28'(d) <<< 9) - (28'(d) <<< 5)) + ((28'(d) <<< 3) - 28'(d));
    endfunction
    function automatic logic signed [25:0] times_75(input sum_t d);
      return ((26'(d) <<< 6) + (26'(d) <<< 4)) - ((26'(d) <<< 2) + 26'(d));
    endfunction
    function automatic logic signed [24:0] times_61(input sum_t d);
      return ((25'(d) <<< 6) - (25'(d) <<< 2)) + 25'(d);
    endfunction
    function automatic logic signed [30:0] times_1145(input logic signed [19:0] v);
      return ((31'(v) <<< 10) + (31'(v) <<< 7)) + (31'(v) - (31'(v) <<< 3));
    endfunction

    // 31164 = 64 x 487 - 4, 19261 = 256 x 75 + 61
    always_ff @(posedge clock) begin
      s14   <= sum_pair(operand[1], operand[4], 1'b0);
      d14   <= sum_pair(operand[1], operand[4], 1'b1);
      s23   <= sum_pair(operand[2], operand[3], 1'b0);
      d23   <= sum_pair(operand[2], operand[3], 1'b1);
      first <= '{re: sum_t'(re(operand[0])) + sum_t'(2), im: sum_t'(im(operand[0])) + sum_t'(2)};
    end

    always_ff @(posedge clock) begin
      u_re        <= 20'(s14.re) + 20'(s23.re);
      u_im        <= 20'(s14.im) + 20'(s23.im);
      v_re        <= 20'(s14.re) - 20'(s23.re);
      v_im        <= 20'(s14.im) - 20'(s23.im);
      z1_re       <= ((22'(first.re) <<< 2) - 22'(s14.re)) - 22'(s23.re);
      z1_im       <= ((22'(first.im) <<< 2) - 22'(s14.im)) - 22'(s23.im);
      first_delay <= first;
      c14_re      <= times_487(d14.re);
      c14_im      <= times_487(d14.im);
      c23_re      <= times_487(d23.re);
      c23_im      <= times_487(d23.im);
      e14_re      <= times_75(d14.re);
      e14_im      <= times_75(d14.im);
      e23_re      <= times_75(d23.re);
      e23_im      <= times_75(d23.im);
      f14_re      <= times_61(d14.re);
      f14_im      <= times_61(d14.im);
      f23_re      <= times_61(d23.re);
      f23_im      <= times_61(d23.im);
      d14_delay   <= d14;
      d23_delay   <= d23;
    end

    // 18318 = 16 x 1145 - 2
    always_ff @(posedge clock) begin
      b1_re      <= ((35'(c14_re) <<< 6) - (35'(d14_delay.re) <<< 2)) + ((35'(e23_re) <<< 8) + 35'(f23_re));
      b1_im      <= ((35'(c14_im) <<< 6) - (35'(d14_delay.im) <<< 2)) + ((35'(e23_im) <<< 8) + 35'(f23_im));
      b2_re      <= ((35'(e14_re) <<< 8) + 35'(f14_re)) - ((35'(c23_re) <<< 6) - (35'(d23_delay.re) <<< 2));
      b2_im      <= ((35'(e14_im) <<< 8) + 35'(f14_im)) - ((35'(c23_im) <<< 6) - (35'(d23_delay.im) <<< 2));
      w_re       <= times_1145(v_re);
      w_im       <= times_1145(v_im);
      v_delay_re <= v_re;
      v_delay_im <= v_im;
      z_re       <= z1_re;
      z_im       <= z1_im;
      zero_re    <= 21'(first_delay.re) + 21'(u_re);
      zero_im    <= 21'(first_delay.im) + 21'(u_im);
    end

    // the rounding constant 2^16 is 8192 x 8 through a0 + 2
    always_ff @(posedge clock) begin
      a1_re       <= (35'(z_re) <<< 12) + ((35'(w_re) <<< 3) - 35'(v_delay_re));
      a1_im       <= (35'(z_im) <<< 12) + ((35'(w_im) <<< 3) - 35'(v_delay_im));
      a2_re       <= (35'(z_re) <<< 12) - ((35'(w_re) <<< 3) - 35'(v_delay_re));
      a2_im       <= (35'(z_im) <<< 12) - ((35'(w_im) <<< 3) - 35'(v_delay_im));
      b1_delay_re <= b1_re;
      b1_delay_im <= b1_im;
      b2_delay_re <= b2_re;
      b2_delay_im <= b2_im;
      zero_word   <= pack(clamp(24'(zero_re >>> 2)), clamp(24'(zero_im >>> 2)));
    end

    function automatic part_t output_value(input logic signed [34:0] a, input product_t b, input logic negate);
      logic signed [36:0] value;
      value = (37'(a) <<< 1) + (negate ? -37'(b) : 37'(b));
      return clamp(24'(value >>> 17));
    endfunction

    // j B = -B_im + j B_re
    always_ff @(posedge clock) begin
      stage[0][4] <= zero_word;
      stage[1][4] <= pack(output_value(a1_re, b1_delay_im, 1'b1), output_value(a1_im, b1_delay_re, 1'b0));
      stage[4][4] <= pack(output_value(a1_re, b1_delay_im, 1'b0), output_value(a1_im, b1_delay_re, 1'b1));
      stage[2][4] <= pack(output_value(a2_re, b2_delay_im, 1'b1), output_value(a2_im, b2_delay_re, 1'b0));
      stage[3][4] <= pack(output_value(a2_re, b2_delay_im, 1'b0), output_value(a2_im, b2_delay_re, 1'b1));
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
