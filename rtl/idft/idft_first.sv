// First radix-4 stage, reading the input ring through the input map.
module idft_first #(
  parameter int IN_DEPTH  = 4096,         // words of one sample in each input bank
  parameter int OUT_DEPTH = 512           // output ring words of two positions
) (
  input  logic                         clock,
  input  logic                         reset,

  input  logic                         config_valid,
  input  logic [107:0]                 config_data,
  output logic                         config_pop,

  input  logic [19:0]                  in_written,
  output logic [19:0]                  in_free,
  output logic                         read_enable,
  output logic [$clog2(IN_DEPTH)-1:0]  read_address [2],    // per bank, bank 0 holds even positions
  input  logic [23:0]                  read_data    [2],

  input  logic [19:0]                  out_free,
  output logic [19:0]                  out_written,
  output logic                         write_enable,
  output logic [$clog2(OUT_DEPTH)-1:0] write_address,
  output logic [71:0]                  write_data
);

  localparam int IN_BITS  = $clog2(IN_DEPTH);
  localparam int OUT_BITS = $clog2(OUT_DEPTH);
  localparam logic [19:0] OUT_CAPACITY = 20'(2 * OUT_DEPTH);

  typedef logic signed [11:0] sample_t [2];      // input format, real and imaginary

  function automatic logic not_after(input logic [19:0] a, input logic [19:0] b);
    return $signed(b - a) >= 0;
  endfunction

  function automatic logic [11:0] add_mod(input logic [11:0] a, input logic [11:0] b,
                                          input logic [11:0] m);
    logic [12:0] total;
    total = 13'(a) + 13'(b);
    return total >= 13'(m) ? 12'(total - 13'(m)) : total[11:0];
  endfunction

  // PLAN FIELDS
  logic [9:0]  a_size;
  logic [6:0]  b_size;
  logic [8:0]  n_size;
  logic        twiddle_on;
  logic [11:0] step_top;
  logic [11:0] step_a;
  logic [11:0] step_b;
  logic [11:0] step_n;
  logic [8:0]  beta;
  logic [11:0] length;
  logic        single;           // N1 = 4, one butterfly per group
  logic [11:0] quarter;

  // ISSUE
  logic        active;
  logic [1:0]  settle;
  logic [1:0]  gap;
  logic        previous_pair;
  logic [19:0] frame_base;
  logic [19:0] frame_limit;      // frame_base + length, set with the plan
  logic [19:0] out_limit;
  logic [19:0] out_needed;       // frame_base + 4 x_next, one past the next group's outputs
  logic [2:0]  top;
  logic [9:0]  a;
  logic [6:0]  b;
  logic [8:0]  n;
  logic [11:0] step_n2;          // 2 step_n mod M
  logic [11:0] acc_top;
  logic [11:0] base_a;           // acc_top + a step_a, mod M
  logic [11:0] base_b;           // base_a + b step_b, mod M
  logic [9:0]  nu_n;
  logic [11:0] t_base;           // base_b + n step_n, mod M
  logic [9:0]  x;                // relative butterfly index of the next group

  logic        in_group;
  logic [1:0]  element;
  logic [11:0] current;
  logic [9:0]  group_x;
  logic [9:0]  group_nu;
  logic        group_last;
  logic [19:0] group_base;

  logic [9:0]  x_next;           // x of the group after the next one to start
  logic        last_group;
  logic        n_wrap;           // the next group's butterfly steps past n, b or a
  logic        b_wrap;
  logic        a_wrap;
  logic        ready;
  logic        start;
  logic        issue;
  logic [1:0]  element_now;
  logic [11:0] current_now;
  logic [11:0] address_a;
  logic [11:0] address_b;
  logic        group_end;

  // The start check and the group counters' wrap flags are registered. The
  // values they come from move only at a start, which is followed by at
  // least one cycle in the group, or at a new plan, which settles for two
  // cycles. The rings' counts only grow, so a stale check can delay a start
  // by a cycle but never allow an early one.
  always_ff @(posedge clock) begin
    ready      <= not_after(frame_limit, in_written) && not_after(out_needed, out_limit);
    last_group <= x_next == length[11:2];
    n_wrap     <= n + (single ? 9'd1 : 9'd2) >= n_size;
    b_wrap     <= b == b_size - 7'd1;
    a_wrap     <= a == a_size - 10'd1;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && start && (!not_after(frame_limit, in_written) || !not_after(out_needed, out_limit)
                            || last_group != (x_next == length[11:2])
                            || n_wrap != (n + (single ? 9'd1 : 9'd2) >= n_size)
                            || b_wrap != (b == b_size - 7'd1) || a_wrap != (a == a_size - 10'd1)))
      $fatal(1, "idft_first: a group starts on a stale check");
`endif

  assign start      = active && !in_group && settle == 0 && gap == 0 && ready;
  assign issue      = in_group || start;
  assign element_now = in_group ? element : 2'd0;
  assign current_now = in_group ? current : t_base;
  assign address_a  = current_now;
  assign address_b  = add_mod(current_now, single ? quarter : step_n, length);
  assign group_end  = issue && element_now == (single ? 2'd1 : 2'd3);

  assign config_pop  = !active && config_valid;

  // READ ADDRESSES
  // The addresses are registered before the ring, so the positions of a frame
  // are released a cycle after its last issue, once their reads are done.
  // Two addresses of a cycle always differ in parity, so each bank is read once.
  logic        read_issue;
  logic [11:0] read_a;
  logic [11:0] read_b;
  logic [19:0] read_base;
  logic [19:0] slot_a;
  logic [19:0] slot_b;

  always_ff @(posedge clock) begin
    read_issue <= issue && !reset;
    read_a     <= address_a;
    read_b     <= address_b;
    read_base  <= frame_base;
    in_free    <= reset ? '0 : frame_base;
  end

  assign slot_a = read_base + 20'(read_a);
  assign slot_b = read_base + 20'(read_b);
  assign read_enable     = read_issue;
  assign read_address[0] = read_a[0] ? IN_BITS'(slot_b[19:1]) : IN_BITS'(slot_a[19:1]);
  assign read_address[1] = read_a[0] ? IN_BITS'(slot_a[19:1]) : IN_BITS'(slot_b[19:1]);

  // The free space of ring 1 is seen a cycle late, which only delays a start.
  always_ff @(posedge clock) out_limit <= out_free + OUT_CAPACITY;

  always_ff @(posedge clock) begin
    if (reset) begin
      active        <= 1'b0;
      in_group      <= 1'b0;
      settle        <= '0;
      gap           <= '0;
      previous_pair <= 1'b0;
      frame_base    <= '0;
    end else begin
      if (settle != 0) settle <= settle - 2'd1;
      if (gap != 0) gap <= gap - 2'd1;

      if (config_pop) begin
        a_size     <= config_data[12:3];
        b_size     <= config_data[19:13];
        n_size     <= config_data[28:20];
        twiddle_on <= config_data[29];
        step_top   <= config_data[47:36];
        step_a     <= config_data[59:48];
        step_b     <= config_data[71:60];
        step_n     <= config_data[83:72];
        step_n2    <= add_mod(config_data[83:72], config_data[83:72], config_data[104:93]);
        beta       <= config_data[92:84];
        length     <= config_data[104:93];
        frame_limit <= frame_base + 20'(config_data[104:93]);
        quarter    <= 12'(config_data[104:95]);
        single     <= config_data[105];
        gap        <= previous_pair && config_data[105] ? 2'd2 : 2'd0;
        active     <= 1'b1;
        settle     <= 2'd2;
        top        <= '0;
        a          <= '0;
        b          <= '0;
        n          <= '0;
        acc_top    <= '0;
        base_a     <= '0;
        base_b     <= '0;
        t_base     <= '0;
        nu_n       <= '0;
        x          <= '0;
        x_next     <= config_data[105] ? 10'd1 : 10'd2;
        out_needed <= frame_base + (config_data[105] ? 20'd4 : 20'd8);
      end

      if (start) begin
        group_last   <= last_group;
        group_base   <= frame_base;
        group_x      <= x;
        group_nu     <= twiddle_on ? nu_n : 10'd0;
        previous_pair <= !single;
        x            <= x_next;
        x_next       <= x_next + (single ? 10'd1 : 10'd2);
        out_needed   <= out_needed + (single ? 20'd4 : 20'd8);
        // step to the next group's butterfly
        if (n_wrap) begin
          n    <= '0;
          nu_n <= '0;
          if (b_wrap) begin
            b <= '0;
            if (a_wrap) begin
              a       <= '0;
              top     <= top + 3'd1;
              acc_top <= add_mod(acc_top, step_top, length);
              base_a  <= add_mod(acc_top, step_top, length);
              base_b  <= add_mod(acc_top, step_top, length);
              t_base  <= add_mod(acc_top, step_top, length);
            end else begin
              a      <= a + 10'd1;
              base_a <= add_mod(base_a, step_a, length);
              base_b <= add_mod(base_a, step_a, length);
              t_base <= add_mod(base_a, step_a, length);
            end
          end else begin
            b      <= b + 7'd1;
            base_b <= add_mod(base_b, step_b, length);
            t_base <= add_mod(base_b, step_b, length);
          end
        end else begin
          n      <= n + 9'd2;
          t_base <= add_mod(t_base, step_n2, length);
          nu_n   <= nu_n + 10'(beta) + 10'(beta);
        end
      end

      if (issue) begin
        // 2 x quarter is M / 2, so it needs no reduction
        current <= add_mod(current_now, single ? {quarter[10:0], 1'b0} : quarter, length);
        if (group_end) begin
          in_group <= 1'b0;
          // the frame ends when its last group has been issued
          if (start ? last_group : group_last) begin
            active     <= 1'b0;
            frame_base <= frame_base + 20'(length);
          end
        end else begin
          in_group <= 1'b1;
          element  <= element_now + 2'd1;
        end
      end
    end
  end

  // READ TAGS
  typedef struct packed {
    logic        valid;
    logic        last;
    logic [1:0]  element;
    logic        swap;
    logic        single;
    logic [19:0] base;
    logic [9:0]  x;
    logic [9:0]  nu;
    logic [9:0]  nu_next;      // twiddle step of butterfly x + 1
  } tag_t;

  tag_t tag_1;
  tag_t tag_read;
  tag_t tag_2;
  logic [23:0] data_2 [2];

  always_ff @(posedge clock) begin
    tag_1 <= '0;
    if (!reset && issue) begin
      tag_1.valid   <= 1'b1;
      tag_1.last    <= group_end;
      tag_1.element <= element_now;
      tag_1.swap    <= address_a[0];
      tag_1.single  <= single;
      tag_1.base    <= in_group ? group_base : frame_base;
      tag_1.x       <= in_group ? group_x : x;
      tag_1.nu      <= in_group ? group_nu : (twiddle_on ? nu_n : 10'd0);
      tag_1.nu_next <= in_group ? group_nu + (twiddle_on ? 10'(beta) : 10'd0)
                                : (twiddle_on ? nu_n + 10'(beta) : 10'd0);
    end
    tag_read  <= reset ? '0 : tag_1;
    tag_2     <= reset ? '0 : tag_read;
    data_2[0] <= read_data[0];
    data_2[1] <= read_data[1];
  end

  // COLLECTION
  sample_t value_a;
  sample_t value_b;
  assign value_a[0] = tag_2.swap ? data_2[1][23:12] : data_2[0][23:12];
  assign value_a[1] = tag_2.swap ? data_2[1][11:0]  : data_2[0][11:0];
  assign value_b[0] = tag_2.swap ? data_2[0][23:12] : data_2[1][23:12];
  assign value_b[1] = tag_2.swap ? data_2[0][11:0]  : data_2[1][11:0];

  sample_t first_in  [4];        // butterfly x
  sample_t second_in [4];        // butterfly x + 1
  sample_t hold_first  [4];
  sample_t hold_second [4];
  logic    hold_valid;


  logic [19:0] hold_base;
  logic [9:0] hold_x;
  logic [9:0] hold_nu;
  logic [9:0] hold_nu_next;
  logic       hold_single;

  always_ff @(posedge clock) begin
    hold_valid <= 1'b0;
    if (tag_2.valid) begin
      if (tag_2.single) begin
        first_in[2*tag_2.element]     <= value_a;
        first_in[2*tag_2.element + 1] <= value_b;
      end else begin
        first_in[tag_2.element]  <= value_a;
        second_in[tag_2.element] <= value_b;
      end
    end
    if (tag_2.valid && tag_2.last) begin
      hold_valid  <= !reset;
      hold_base   <= tag_2.base;
      hold_x      <= tag_2.x;
      hold_nu     <= tag_2.nu;
      hold_nu_next <= tag_2.nu_next;
      hold_single <= tag_2.single;
    end
  end

  // the complete sets are copied when the last elements have been written
  always_ff @(posedge clock) begin
    if (hold_valid) begin
      hold_first  <= first_in;
      hold_second <= second_in;
    end
  end

  // OUTPUT SEQUENCE, TWO OUTPUTS OF ONE BUTTERFLY PER WORD
  logic       sequencing;
  logic [1:0] word;
  logic [19:0] seq_base;
  logic [9:0] seq_x;
  logic [9:0] seq_nu;
  logic [9:0] seq_nu_next;
  logic       seq_single;

  always_ff @(posedge clock) begin
    if (reset) begin
      sequencing <= 1'b0;
    end else if (hold_valid) begin
      sequencing <= 1'b1;
      word       <= '0;
      seq_base   <= hold_base;
      seq_x      <= hold_x;
      seq_nu     <= hold_nu;
      seq_nu_next <= hold_nu_next;
      seq_single <= hold_single;
    end else if (sequencing) begin
      word <= word + 2'd1;
      if (word == (seq_single ? 2'd1 : 2'd3)) sequencing <= 1'b0;
    end
  end

  // hold_first and hold_second are loaded one cycle after hold_valid, as the sequence starts
  typedef struct packed {
    logic                valid;
    logic                last;
    logic [OUT_BITS-1:0] address;
    logic [19:0]         written;
  } out_tag_t;

  out_tag_t o1, o2, o3, o4, o5, o6;
  logic signed [17:0] bf [2][2];

  logic [1:0]         rom_select [2];
  logic [9:0]         rom_index  [2];
  logic signed [17:0] cosine     [2];
  logic signed [17:0] sine       [2];

  // The inputs are 12-bit samples at 2^5, so a sum of four is exact in 14
  // bits and the butterfly's rounding to 2^-2 and its saturation never act.
  // Lane 0 gives k = 0 and 2 from the pair sums, lane 1 k = 1 and 3 from the
  // pair differences.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [13:0] total [2];
    logic [9:0]         index;
    logic [1:0]         k;
    logic [9:0]         nu_b;

    assign k     = {word[0], lane[0]};
    assign nu_b  = word[1] ? seq_nu_next : seq_nu;
    assign index = k == 2'd0 ? 10'd0 : k == 2'd1 ? nu_b : k == 2'd2 ? nu_b << 1 : (nu_b << 1) + nu_b;

    always_ff @(posedge clock) begin
      automatic sample_t            in [4];
      automatic logic signed [13:0] near [2];
      automatic logic signed [13:0] far  [2];
      in = word[1] ? hold_second : hold_first;
      for (int c = 0; c < 2; c++) begin
        if (lane == 0) begin
          near[c] = 14'(in[0][c]) + 14'(in[2][c]);
          far[c]  = 14'(in[1][c]) + 14'(in[3][c]);
        end else begin
          near[c] = 14'(in[0][c]) - 14'(in[2][c]);
          far[c]  = 14'(in[1][c]) - 14'(in[3][c]);
        end
      end
      if (lane == 0) begin
        total[0] <= word[0] ? near[0] - far[0] : near[0] + far[0];
        total[1] <= word[0] ? near[1] - far[1] : near[1] + far[1];
      end else begin
        total[0] <= word[0] ? near[0] + far[1] : near[0] - far[1];
        total[1] <= word[0] ? near[1] - far[0] : near[1] + far[0];
      end
    end

    always_ff @(posedge clock) begin
      for (int c = 0; c < 2; c++) bf[lane][c] <= 18'(total[c]);
    end

    assign rom_index[lane]  = index;
    assign rom_select[lane] = 2'd0;
  end

  idft_twiddle_rom twiddles (
    .clock        (clock),
    .table_select (rom_select),
    .index        (rom_index),
    .cosine       (cosine),
    .sine         (sine)
  );

  always_ff @(posedge clock) begin
    o1.valid   <= sequencing && !reset;
    o1.last    <= word == (seq_single ? 2'd1 : 2'd3);
    o1.address <= OUT_BITS'(seq_base[19:1] + {8'd0, word[1] ? seq_x + 10'd1 : seq_x, word[0]});
    o1.written <= seq_base + {8'd0, seq_x + (seq_single ? 10'd1 : 10'd2), 2'b00};
    o2 <= reset ? '0 : o1;
    o3 <= reset ? '0 : o2;
    o4 <= reset ? '0 : o3;
    o5 <= reset ? '0 : o4;
    o6 <= reset ? '0 : o5;
  end

  // The twiddle goes through a fabric register and the multiplier's own
  // input register, so bf is delayed by one cycle to match. bf is the
  // butterfly output at 2^-3, so the products are shifted by 11 instead of 14.
  // |bf| <= 8192 and |cosine| + |sine| <= 46340, so a rotated value stays
  // within 92,681 and the saturation to 18 bits never acts.
  for (genvar lane = 0; lane < 2; lane++) begin : g_rotate
    logic signed [35:0] product [4];
    logic signed [17:0] result  [2];
    logic signed [17:0] cosine_q;
    logic signed [17:0] sine_q;
    logic signed [17:0] bf_q [2];
    always_ff @(posedge clock) begin
      cosine_q <= cosine[lane];
      sine_q   <= sine[lane];
      bf_q     <= bf[lane];
    end
    mult18_registered real_cosine (.clock(clock), .a(bf_q[0]), .b(cosine_q), .p(product[0]));
    mult18_registered imaginary_sine (.clock(clock), .a(bf_q[1]), .b(sine_q), .p(product[1]));
    mult18_registered real_sine (.clock(clock), .a(bf_q[0]), .b(sine_q), .p(product[2]));
    mult18_registered imaginary_cosine (.clock(clock), .a(bf_q[1]), .b(cosine_q), .p(product[3]));
    logic signed [29:0] term [4];
    logic signed [18:0] rotated [2];
    always_comb begin
      for (int t = 0; t < 4; t++) term[t] = product[t][29:0];
      rotated[0] = 19'((((31'(term[0]) - 31'(term[1])) >>> 11) + 31'sd1) >>> 1);
      rotated[1] = 19'((((31'(term[2]) + 31'(term[3])) >>> 11) + 31'sd1) >>> 1);
    end
    always_ff @(posedge clock) begin
      result[0] <= 18'(rotated[0]);
      result[1] <= 18'(rotated[1]);
    end

`ifndef SYNTHESIS
    always_ff @(posedge clock)
      if (!reset && (rotated[0] != 19'(18'(rotated[0])) || rotated[1] != 19'(18'(rotated[1]))))
        $fatal(1, "idft_first: a rotated butterfly output is beyond 18 bits");
`endif
    assign write_data[36*lane +: 36] = {result[0], result[1]};
  end

  logic unused_fields;
  assign unused_fields = ^{config_data[107:106], config_data[35:29], config_data[2:0], slot_a[0], slot_b[0]};

  assign write_enable  = o6.valid;
  assign write_address = o6.address;

  always_ff @(posedge clock) begin
    if (reset) out_written <= '0;
    else if (o6.valid && o6.last) out_written <= o6.written;
  end

endmodule
