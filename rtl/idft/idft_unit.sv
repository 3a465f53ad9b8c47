// One transform stage on two lanes, from one position ring to the next.
module idft_unit #(
  parameter int IN_DEPTH  = 512,          // input ring words of two positions
  parameter int OUT_DEPTH = 512,          // output ring words of two positions
  parameter bit LAST      = 1'b0,         // scale by G_M into RE format instead of the twiddle
  parameter bit RADIX4    = 1'b1,         // radix 2 and 4 stages can fall on this unit
  parameter bit RADIX5    = 1'b1,         // radix 5 stages can fall on this unit
  parameter int OUT_WIDTH = LAST ? 48 : 72
) (
  input  logic                         clock,
  input  logic                         reset,

  input  logic                         config_valid,
  input  logic [71:0]                  config_data,
  output logic                         config_pop,

  input  logic [19:0]                  in_written,
  output logic [19:0]                  in_free,
  output logic                         read_enable,
  output logic [$clog2(IN_DEPTH)-1:0]  read_address,
  input  logic [71:0]                  read_data,

  input  logic [19:0]                  out_free,
  output logic [19:0]                  out_written,
  output logic                         write_enable,
  output logic [$clog2(OUT_DEPTH)-1:0] write_address,
  output logic [OUT_WIDTH-1:0]         write_data,

  output logic [1:0]                   twiddle_select,    // one port of a shared idft_twiddle_rom
  output logic [9:0]                   twiddle_index,
  input  logic signed [17:0]           twiddle_cosine,
  input  logic signed [17:0]           twiddle_sine
);

  localparam int IN_BITS  = $clog2(IN_DEPTH);
  localparam int OUT_BITS = $clog2(OUT_DEPTH);
  localparam logic [19:0] OUT_CAPACITY = 20'(2 * OUT_DEPTH);

  typedef logic signed [17:0] sample_t [2];    // real, imaginary

  function automatic logic not_after(input logic [19:0] a, input logic [19:0] b);
    return $signed(b - a) >= 0;
  endfunction

  function automatic logic [10:0] table_size_of(input logic [1:0] select);
    case (select)
      2'd0:    return 11'd1024;
      2'd1:    return 11'd729;
      default: return 11'd125;
    endcase
  endfunction

  // PLAN FIELDS
  logic [2:0]  radix;
  logic [2:0]  top_size;
  logic [9:0]  low_size;
  logic [9:0]  nlow_size;
  logic [9:0]  width;
  logic [9:0]  high_size;
  logic [9:0]  step_n;
  logic [9:0]  step_top;
  logic        twiddle_on;
  logic [1:0]  table_select;
  logic [16:0] gain;
  logic [11:0] span;          // (radix - 1) x width
  logic [10:0] table_size;

  logic [11:0] next_span;
  always_comb begin
    case (config_data[2:0])
      3'd2:    next_span = 12'(config_data[35:26]);
      3'd3:    next_span = 12'(config_data[35:26]) << 1;
      3'd4:    next_span = (12'(config_data[35:26]) << 1) + 12'(config_data[35:26]);
      3'd5:    next_span = 12'(config_data[35:26]) << 2;
      default: next_span = '0;
    endcase
  end

  // ISSUE
  logic        active;
  logic        in_group;
  logic [2:0]  element;
  logic [2:0]  gap;
  logic [2:0]  previous_radix;
  logic        half;
  logic [17:0] x;
  logic [17:0] x_element;
  logic [9:0]  low;
  logic [9:0]  nlow;
  logic [9:0]  high;
  logic [2:0]  top;
  logic [9:0]  nu_n;
  logic [9:0]  nu_top;

  logic [19:0] needed;           // one past the last position of the next group
  logic [19:0] out_limit;
  logic        ready;
  logic        start;
  logic        issue;
  logic [2:0]  element_now;
  logic [17:0] x_now;
  logic        group_end;
  logic        block_end;
  logic        frame_end;
  logic [10:0] nu_sum;
  logic [9:0]  nu;

  assign ready     = not_after(needed, in_written) && not_after(needed, out_limit);
  assign start     = active && !in_group && gap == 0 && ready;
  assign issue     = in_group || start;
  assign element_now = in_group ? element : 3'd0;
  assign x_now     = in_group ? x_element : x;
  assign group_end = issue && element_now == radix - 3'd1;
  assign block_end = low == low_size - 10'd1 && nlow == nlow_size - 10'd1;
  assign frame_end = half && block_end && high == high_size - 10'd1 && top == top_size - 3'd1;
  assign nu_sum    = 11'(nu_n) + 11'(nu_top);
  assign nu        = nu_sum >= table_size ? 10'(nu_sum - table_size) : nu_sum[9:0];

  assign config_pop    = !active && config_valid;
  assign read_enable   = issue;
  assign read_address  = IN_BITS'({x_now, half});
  assign in_free       = {x, 2'b00};

  // The free space of the next ring is seen a cycle late, which only delays a
  // start, to keep the adder off the issue path.
  always_ff @(posedge clock) out_limit <= out_free + OUT_CAPACITY;

  always_ff @(posedge clock) begin
    if (reset) begin
      active         <= 1'b0;
      in_group       <= 1'b0;
      element        <= '0;
      gap            <= '0;
      previous_radix <= 3'd1;
      half           <= 1'b0;
      x              <= '0;
      needed         <= 20'd2;
      x_element      <= '0;
    end else begin
      if (gap != 0) gap <= gap - 3'd1;

      if (config_pop) begin
        radix        <= config_data[2:0];
        top_size     <= config_data[5:3];
        low_size     <= config_data[15:6];
        nlow_size    <= config_data[25:16];
        width        <= config_data[35:26];
        high_size    <= config_data[45:36];
        step_n       <= config_data[55:46];
        step_top     <= config_data[65:56];
        twiddle_on   <= LAST ? 1'b0 : config_data[66];
        table_select <= config_data[68:67];
        gain         <= config_data[62:46];
        span         <= next_span;
        needed       <= {x + 18'(next_span), 2'b00} + 20'd2;
        table_size   <= table_size_of(config_data[68:67]);
        // a smaller radix after radix 5 also waits for the three late cycles
        gap          <= RADIX5 && previous_radix == 3'd5 && config_data[2:0] != 3'd5 ? 3'(4'd8 - 4'(config_data[2:0]))
                      : previous_radix > config_data[2:0] ? previous_radix - config_data[2:0] : 3'd0;
        active       <= 1'b1;
        low          <= '0;
        nlow         <= '0;
        high         <= '0;
        top          <= '0;
        nu_n         <= '0;
        nu_top       <= '0;
        half         <= 1'b0;
      end

      if (issue) begin
        if (group_end) begin
          in_group <= 1'b0;
          previous_radix <= radix;
          if (!half) begin
            half   <= 1'b1;
            needed <= needed + 20'd2;
          end else begin
            half   <= 1'b0;
            x      <= x + 18'd1 + (block_end ? 18'(span) : 18'd0);
            needed <= {x + 18'd1 + (block_end ? 18'(span) : 18'd0) + 18'(span), 2'b00} + 20'd2;
            low    <= low == low_size - 10'd1 ? '0 : low + 10'd1;
            if (low == low_size - 10'd1) begin
              if (nlow == nlow_size - 10'd1) begin
                nlow <= '0;
                nu_n <= '0;
                high <= high == high_size - 10'd1 ? '0 : high + 10'd1;
                if (high == high_size - 10'd1) begin
                  top <= top + 3'd1;
                  nu_top <= 10'(11'(nu_top) + 11'(step_top) >= table_size
                                ? 11'(nu_top) + 11'(step_top) - table_size
                                : 11'(nu_top) + 11'(step_top));
                end
              end else begin
                nlow <= nlow + 10'd1;
                nu_n <= 10'(11'(nu_n) + 11'(step_n) >= table_size
                            ? 11'(nu_n) + 11'(step_n) - table_size
                            : 11'(nu_n) + 11'(step_n));
              end
            end
            if (frame_end) active <= 1'b0;
          end
        end else begin
          in_group  <= 1'b1;
          element   <= element_now + 3'd1;
          x_element <= x_now + 18'(width);
        end
      end
    end
  end

  // GROUP INFORMATION ALONG THE READ LATENCY
  // Plan values that the output side needs travel with each group, because
  // the issue side may already hold the next frame's plan.
  typedef struct packed {
    logic        valid;
    logic        last;
    logic [2:0]  element;
    logic [2:0]  radix;
    logic [17:0] x;
    logic        half;
    logic [9:0]  nu;
    logic [19:0] written;
    logic [9:0]  width;
    logic [1:0]  table_select;
    logic [16:0] gain;
  } tag_t;

  tag_t tag_now;
  tag_t tag_1;
  tag_t tag_2;
  logic [71:0] data_2;

  always_comb begin
    tag_now         = '0;
    tag_now.valid   = issue;
    tag_now.last    = group_end;
    tag_now.element = element_now;
    tag_now.radix   = radix;
    tag_now.x       = x;
    tag_now.half    = half;
    tag_now.nu      = twiddle_on ? nu : 10'd0;
    // Every position below the next group's first one is written once this
    // group is, because a position is written by a group at or below it.
    tag_now.width        = width;
    tag_now.table_select = table_select;
    tag_now.gain         = gain;
    tag_now.written = half ? {x + 18'd1 + (block_end ? 18'(span) : 18'd0), 2'b00}
                           : {x, 2'b10};
  end

  always_ff @(posedge clock) begin
    tag_1  <= reset ? '0 : tag_now;
    tag_2  <= reset ? '0 : tag_1;
    data_2 <= read_data;
  end

  typedef struct packed {
    logic        valid;
    logic [2:0]  radix;
    logic [17:0] x;
    logic        half;
    logic [9:0]  nu;
    logic [9:0]  width;
    logic [1:0]  table_select;
    logic [16:0] gain;
    logic [19:0] written;
  } group_t;

  group_t group_1;
  group_t group_2;
  group_t group_3;
  group_t group_late;            // a late group waiting for its last products
  group_t group_h;
  group_t group_ready;
  logic   ready_valid;

  // LANES, COLLECTION AND PRE-ADDITION
  // f1 is u = a1 + a2 + a3 + a4 for radix 5, a1 + a2 for radix 3 and a1
  // otherwise. The operands of the constant products are v = t1 - t2,
  // d1 = a1 - a4, e1 = d2 - d1 and e2 = d1 + d2 for radix 5, with t1 = a1 + a4,
  // t2 = a2 + a3 and d2 = a2 - a3, and a1 - a2 for radix 3. The pairs are
  // held, and one adder per component forms the operand of each slot.
  sample_t            s1_a0 [2];
  logic signed [19:0] s1_f1 [2][2];
  sample_t            s1_a2 [2];
  sample_t            s1_a3 [2];
  logic signed [19:0] s1_pair [2][4][2];   // d1 (a1 - a2 for radix 3), t1, t2, d2

  sample_t            s2_a0 [2];
  logic signed [19:0] s2_f1 [2][2];
  sample_t            s2_a2 [2];
  sample_t            s2_a3 [2];
  logic signed [35:0] s2_high [2][2];
  logic signed [17:0] s2_low  [2][2];
  logic signed [36:0] s3_k    [2][2];    // from the multiplier's output register
  sample_t            s3_a0 [2];
  logic signed [19:0] s3_f1 [2][2];
  sample_t            s3_a2 [2];
  sample_t            s3_a3 [2];

  sample_t            h_a0 [2];
  logic signed [19:0] h_f1 [2][2];
  sample_t            h_a2 [2];
  sample_t            h_a3 [2];
  logic signed [36:0] h_p  [2][2];
  logic signed [36:0] h_sa [2][2];
  logic signed [36:0] h_sb [2][2];

  // constant of each product for radix 5, and 28378 for radix 3 in product 0
  function automatic logic signed [16:0] constant_of(input logic [1:0] slot, input logic five);
    case (slot)
      2'd0:    return five ? 17'sd18318 : 17'sd28378;
      2'd1:    return 17'sd11903;
      2'd2:    return 17'sd31164;
      default: return 17'sd19261;
    endcase
  endfunction

  // PRODUCT SLOTS
  // A unit with radix 5 has one multiplier per lane and component. A radix-5
  // group feeds its four products through them in the four cycles after its
  // last element, and a radix-3 group its one product in the first of them.
  // A unit without radix 5 has one multiplier per lane, and a radix-3 group
  // feeds its real and imaginary products in two cycles. Such a late group is
  // ready LATE_CYCLES after the others.
  localparam int MULTIPLIERS = RADIX5 ? 2 : 1;
  localparam int LATE_CYCLES = RADIX5 ? 3 : 1;
  localparam logic [2:0] LATE_RADIX = RADIX5 ? 3'd5 : 3'd3;
  localparam logic [1:0] LAST_SLOT  = RADIX5 ? 2'd3 : 2'd1;

  logic       collect;
  logic [1:0] slot;
  logic [1:0] slot_count;
  logic       slot_late;
  logic       late_1;
  logic [1:0] slot_2;
  logic [1:0] slot_3;
  logic       late_2;
  logic       late_3;

  assign collect = tag_2.valid && tag_2.last;
  assign slot    = group_1.valid ? 2'd0 : slot_count;
  assign late_1  = group_1.valid ? group_1.radix == LATE_RADIX : slot_late;

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_count <= '0;
      slot_late  <= 1'b0;
    end else if (group_1.valid) begin
      slot_count <= 2'd1;
      slot_late  <= group_1.radix == LATE_RADIX;
    end else if (slot_late && slot_count != LAST_SLOT) begin
      slot_count <= slot_count + 2'd1;
    end else begin
      slot_count <= '0;
      slot_late  <= 1'b0;
    end
    slot_2 <= slot;
    slot_3 <= slot_2;
    late_2 <= late_1;
    late_3 <= late_2;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    sample_t a [5];
    sample_t incoming;
    assign incoming[0] = $signed(data_2[36*lane+35 -: 18]);
    assign incoming[1] = $signed(data_2[36*lane+17 -: 18]);

    always_ff @(posedge clock) begin
      if (tag_2.valid && !tag_2.last) a[tag_2.element] <= incoming;
    end

    // the last element goes straight into the pre-addition
    sample_t e [5];
    always_comb begin
      for (int m = 0; m < 5; m++) e[m] = a[m];
      e[tag_2.element] = incoming;
    end

    // The operands are held until the next group's last element, past the
    // last product slot, and the other values move on every cycle.
    always_ff @(posedge clock) begin
      s1_a0[lane] <= e[0];
      s1_a2[lane] <= e[2];
      s1_a3[lane] <= e[3];
      for (int c = 0; c < 2; c++) begin
        if (RADIX5 && tag_2.radix == 3'd5) s1_f1[lane][c] <= 20'(e[1][c]) + 20'(e[4][c]) + 20'(e[2][c]) + 20'(e[3][c]);
        else if (tag_2.radix == 3'd3) s1_f1[lane][c] <= 20'(e[1][c]) + 20'(e[2][c]);
        else s1_f1[lane][c] <= 20'(e[1][c]);
      end
      if (collect) begin
        for (int c = 0; c < 2; c++) begin
          s1_pair[lane][0][c] <= 20'(e[1][c]) - 20'(RADIX5 && tag_2.radix == 3'd5 ? e[4][c] : e[2][c]);
          if (RADIX5) begin
            s1_pair[lane][1][c] <= 20'(e[1][c]) + 20'(e[4][c]);
            s1_pair[lane][2][c] <= 20'(e[2][c]) + 20'(e[3][c]);
            s1_pair[lane][3][c] <= 20'(e[2][c]) - 20'(e[3][c]);
          end else begin
            s1_pair[lane][1][c] <= '0;
            s1_pair[lane][2][c] <= '0;
            s1_pair[lane][3][c] <= '0;
          end
        end
      end
    end

    always_ff @(posedge clock) begin
      s2_a0[lane] <= s1_a0[lane];
      s2_a2[lane] <= s1_a2[lane];
      s2_a3[lane] <= s1_a3[lane];
      s2_f1[lane] <= s1_f1[lane];
      s3_a0[lane] <= s2_a0[lane];
      s3_a2[lane] <= s2_a2[lane];
      s3_a3[lane] <= s2_a3[lane];
      s3_f1[lane] <= s2_f1[lane];
    end

    // CONSTANT PRODUCTS
    // An operand is split as 4 h + l, so that h fits a multiplier input, and
    // l times the constant is added afterwards. The multiplier registers its
    // inputs and output, and 4 h + l is formed on the way to the sums.
    for (genvar c = 0; c < MULTIPLIERS; c++) begin : g_multiplier
      logic signed [19:0] operand;
      logic signed [17:0] operand_high;
      logic signed [16:0] constant;
      logic signed [17:0] low_1;
      always_comb begin
        logic signed [19:0] left;
        logic signed [19:0] right;
        logic               minus;
        left  = s1_pair[lane][0][c];
        right = '0;
        minus = 1'b0;
        if (!RADIX5) begin
          left = s1_pair[lane][0][slot[0]];
        end else if (late_1) begin
          case (slot)
            2'd0:    begin left = s1_pair[lane][1][c]; right = s1_pair[lane][2][c]; minus = 1'b1; end
            2'd1:    ;
            2'd2:    begin left = s1_pair[lane][3][c]; right = s1_pair[lane][0][c]; minus = 1'b1; end
            default: begin left = s1_pair[lane][3][c]; right = s1_pair[lane][0][c]; end
          endcase
        end
        operand = left + (right ^ {20{minus}}) + 20'(minus);
      end
      assign operand_high = 18'(operand >>> 2);
      assign constant     = constant_of(RADIX5 ? slot : 2'd0, late_1 && RADIX5);
      mult18_registered multiplier (.clock(clock), .a(operand_high), .b(18'(constant)), .p(s2_high[lane][c]));
      always_ff @(posedge clock) begin
        case (operand[1:0])
          2'd1:    low_1 <= 18'(constant);
          2'd2:    low_1 <= 18'(constant) <<< 1;
          2'd3:    low_1 <= (18'(constant) <<< 1) + 18'(constant);
          default: low_1 <= '0;
        endcase
        s2_low[lane][c] <= low_1;
      end
      assign s3_k[lane][c] = (37'(s2_high[lane][c]) <<< 2) + 37'(s2_low[lane][c]);
    end
    if (!RADIX5) begin : g_one_multiplier
      assign s2_high[lane][1] = '0;
      assign s2_low[lane][1]  = '0;
      assign s3_k[lane][1]    = '0;
    end

    // A late group keeps a0 and f1 aside and gathers its products.
    logic signed [36:0] acc_p  [2];
    logic signed [36:0] acc_sa [2];
    logic signed [36:0] acc_sb [2];
    sample_t            acc_a0;
    logic signed [19:0] acc_f1 [2];

    always_ff @(posedge clock) begin
      if (late_3) begin
        for (int c = 0; c < 2; c++) begin
          case (slot_3)
            2'd0: acc_p[c] <= RADIX5 ? s3_k[lane][c] : s3_k[lane][0];
            2'd1: begin acc_sa[c] <= s3_k[lane][c]; acc_sb[c] <= s3_k[lane][c]; end
            2'd2: acc_sb[c] <= acc_sb[c] + s3_k[lane][c];
            default: ;
          endcase
        end
        if (slot_3 == 2'd0) begin
          acc_a0 <= s3_a0[lane];
          acc_f1 <= s3_f1[lane];
        end
      end
    end

    always_ff @(posedge clock) begin
      if (group_3.valid && group_3.radix != LATE_RADIX) begin
        h_a0[lane] <= s3_a0[lane];
        h_a2[lane] <= s3_a2[lane];
        h_a3[lane] <= s3_a3[lane];
        h_f1[lane] <= s3_f1[lane];
        h_p[lane]  <= s3_k[lane];
        if (!RADIX5) begin
          h_sa[lane] <= '{default: '0};
          h_sb[lane] <= '{default: '0};
        end
      end else if (ready_valid) begin
        h_a0[lane] <= acc_a0;
        h_f1[lane] <= acc_f1;
        if (RADIX5) begin
          for (int c = 0; c < 2; c++) begin
            h_p[lane][c]  <= acc_p[c];
            h_sa[lane][c] <= acc_sa[c] + s3_k[lane][c];
            h_sb[lane][c] <= acc_sb[c];
          end
        end else begin
          h_p[lane][0] <= acc_p[0];
          h_p[lane][1] <= s3_k[lane][0];
        end
      end
    end
  end

  logic [2:0] late_wait;

  always_ff @(posedge clock) begin
    group_1 <= '0;
    if (collect) begin
      group_1.valid        <= 1'b1;
      group_1.radix        <= tag_2.radix;
      group_1.x            <= tag_2.x;
      group_1.half         <= tag_2.half;
      group_1.nu           <= tag_2.nu;
      group_1.width        <= tag_2.width;
      group_1.table_select <= tag_2.table_select;
      group_1.gain         <= tag_2.gain;
      group_1.written      <= tag_2.written;
    end
    group_2 <= group_1;
    group_3 <= group_2;
    if (group_3.valid && group_3.radix == LATE_RADIX) group_late <= group_3;
    late_wait <= {late_wait[1:0], group_3.valid && group_3.radix == LATE_RADIX};
    if (reset) begin
      group_1   <= '0;
      group_2   <= '0;
      group_3   <= '0;
      late_wait <= '0;
    end
  end

  always_comb begin
    group_ready = group_3;
    ready_valid = group_3.valid && group_3.radix != LATE_RADIX;
    if (late_wait[LATE_CYCLES-1]) begin
      group_ready = group_late;
      ready_valid = 1'b1;
    end
  end

  // OUTPUT SEQUENCE
  // A group is held for radix cycles while its outputs k = 0 .. radix-1 are formed.
  logic [2:0]  k;
  logic        sequencing;
  logic [17:0] x_k;
  logic [9:0]  index_k;

  always_ff @(posedge clock) begin
    if (reset) begin
      sequencing <= 1'b0;
      group_h    <= '0;
    end else if (ready_valid) begin
      group_h    <= group_ready;
      sequencing <= 1'b1;
      k          <= '0;
      x_k        <= group_ready.x;
      index_k    <= '0;
    end else if (sequencing) begin
      if (k == group_h.radix - 3'd1) sequencing <= 1'b0;
      k       <= k + 3'd1;
      x_k     <= x_k + 18'(group_h.width);
      index_k <= 11'(index_k) + 11'(group_h.nu) >= table_size_of(group_h.table_select)
                   ? 10'(11'(index_k) + 11'(group_h.nu) - table_size_of(group_h.table_select))
                   : 10'(11'(index_k) + 11'(group_h.nu));
    end
  end

`ifndef SYNTHESIS
  // The gaps between frames of different radix must keep a group from
  // arriving while the previous one is still being sequenced.
  always_ff @(posedge clock)
    if (!reset && ready_valid && sequencing && k != group_h.radix - 3'd1)
      $fatal(1, "idft_unit: a group is ready before the previous one has been sequenced");
`endif

  // SUMS AT 2^17
  // Every sum is x 2^13 + y, with x a signed combination of a0, f1, a2 and
  // a3 and y the constant products.
  typedef struct packed {
    logic        valid;
    logic        last;
    logic [OUT_BITS-1:0] address;
    logic [19:0] written;
  } out_tag_t;

  out_tag_t o1, o2, o3, o4, o5, o6;
  logic signed [17:0] b      [2][2];
  logic signed [37:0] total  [2][2];

  always_ff @(posedge clock) begin
    o1.valid   <= sequencing && !reset;
    o1.last    <= k == group_h.radix - 3'd1;
    o1.address <= OUT_BITS'({x_k, group_h.half});
    o1.written <= group_h.written;
  end

  // operand choices, shared by both lanes
  logic [2:0] shift_a;          // a0 << shift_a
  logic       use_b;
  logic [1:0] shift_b;          // f1 << 3, 2 or 0
  logic       negate_b;
  logic       swap_b;           // take f1 of the other component, with the sign of j
  logic       use_cd;           // radix 4 only
  logic       negate_c;
  logic       negate_d;
  logic       swap_d;
  logic       use_p;
  logic       negate_p;
  logic [1:0] use_s;            // 0 none, 1 SA, 2 SB, 3 twice Q of radix 3
  logic       negate_s;

  always_comb begin
    shift_a  = 3'd4; use_b = 1'b1; shift_b = 2'd0; negate_b = 1'b0; swap_b = 1'b0;
    use_cd   = 1'b0; negate_c = 1'b0; negate_d = 1'b0; swap_d = 1'b0;
    use_p    = 1'b0; negate_p = 1'b0; use_s = 2'd0; negate_s = 1'b0;
    case (group_h.radix)
      3'd2: if (RADIX4) begin
        shift_a = 3'd3; shift_b = 2'd3; negate_b = k[0];
      end
      3'd3: begin
        shift_a = 3'd3; shift_b = k == 0 ? 2'd3 : 2'd2; negate_b = k != 0;
        use_s = k == 0 ? 2'd0 : 2'd3; negate_s = k == 3'd2;
      end
      3'd4: if (RADIX4) begin
        shift_a = 3'd2; shift_b = 2'd2; use_cd = 1'b1;
        swap_b  = k[0]; swap_d = k[0];
        negate_b = k == 3'd2 || k == 3'd3;
        negate_c = k[0];
        negate_d = k == 3'd1 || k == 3'd2;
      end
      3'd5: if (RADIX5) begin
        shift_a = 3'd2; shift_b = k == 0 ? 2'd2 : 2'd0; negate_b = k != 0;
        use_p = k != 0; negate_p = k == 3'd2 || k == 3'd3;
        use_s = k == 0 ? 2'd0 : (k == 3'd1 || k == 3'd4) ? 2'd1 : 2'd2;
        negate_s = k == 3'd4 || k == 3'd2;
      end
      default: use_b = 1'b0;
    endcase
  end

  // Signed terms are added as x + (y ^ s) + s, which costs one carry chain
  // where a negation and an addition would cost two.
  function automatic logic signed [24:0] add_signed(input logic signed [24:0] left,
                                                    input logic signed [24:0] right, input logic minus);
    return left + (right ^ {25{minus}}) + 25'(minus);
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_sum
    for (genvar c = 0; c < 2; c++) begin : g_component
      localparam int O = 1 - c;
      // j times a value puts minus its imaginary part in the real part
      localparam bit J_NEGATES = c == 0;
      logic signed [24:0] combination;
      logic signed [37:0] z;
      logic               minus_z;
      always_comb begin
        logic signed [24:0] f;
        logic signed [24:0] a2;
        logic signed [24:0] d;
        logic signed [37:0] p;
        logic signed [37:0] q;
        logic               minus_q;
        f  = swap_b ? 25'(h_f1[lane][O]) : 25'(h_f1[lane][c]);
        f  = !use_b ? '0 : shift_b == 2'd3 ? f <<< 3 : shift_b == 2'd2 ? f <<< 2 : f;
        a2 = use_cd ? 25'(h_a2[lane][c]) <<< 2 : '0;
        d  = use_cd ? (swap_d ? 25'(h_a3[lane][O]) : 25'(h_a3[lane][c])) <<< 2 : '0;
        combination = add_signed(add_signed(add_signed(25'(h_a0[lane][c]) <<< shift_a, f,
                                              use_b && (negate_b ^ (swap_b && J_NEGATES))),
                                   a2, use_cd && negate_c),
                        d, use_cd && (negate_d ^ (swap_d && J_NEGATES)));
        // y = (-1)^negate_p (p + (-1)^minus_q q)
        p = use_p ? 38'(h_p[lane][c]) : '0;
        case (use_s)
          2'd1:    q = 38'(h_sa[lane][O]);
          2'd2:    q = 38'(h_sb[lane][O]);
          2'd3:    q = 38'(h_p[lane][O]) <<< 1;
          default: q = '0;
        endcase
        minus_q = (negate_s ^ J_NEGATES) ^ (use_p && negate_p);
        z       = p + (q ^ {38{minus_q}}) + 38'(minus_q);
        minus_z = use_p && negate_p;
      end
      always_ff @(posedge clock)
        total[lane][c] <= (38'(combination) <<< 13) + (z ^ {38{minus_z}}) + 38'(minus_z);
    end
  end

  // rs(total, 17) and saturation to 18 bits
  for (genvar lane = 0; lane < 2; lane++) begin : g_round
    always_ff @(posedge clock) begin
      for (int c = 0; c < 2; c++) begin
        automatic logic signed [21:0] rounded = 22'(($signed(total[lane][c][37:16]) + 22'sd1) >>> 1);
        b[lane][c] <= rounded > 22'sd131071 ? 18'sd131071 : rounded < -22'sd131072 ? -18'sd131072 : 18'(rounded);
      end
    end
  end

  always_ff @(posedge clock) begin
    o2 <= reset ? '0 : o1;
    o3 <= reset ? '0 : o2;
    o4 <= reset ? '0 : o3;
    o5 <= reset ? '0 : o4;
    o6 <= reset ? '0 : o5;
  end

  // TWIDDLE OR GAIN
  logic signed [17:0] cosine [2];
  logic signed [17:0] sine   [2];

  assign twiddle_select = LAST ? 2'd0 : group_h.table_select;
  assign twiddle_index  = LAST ? 10'd0 : index_k;
  assign cosine[0]      = LAST ? 18'sd0 : twiddle_cosine;
  assign sine[0]        = LAST ? 18'sd0 : twiddle_sine;
  assign cosine[1]      = '0;
  assign sine[1]        = '0;

  // The ROM answers two cycles after the index, as b is ready. Its output
  // goes through a fabric register and the multiplier's own input register,
  // to keep the block RAM, the mirror negation and the route to the
  // multiplier in separate cycles, so b is delayed by one cycle to match.
  logic signed [35:0] product [2][4];
  logic [16:0]        gain_2;
  logic [16:0]        gain_3;
  logic signed [17:0] cosine_q;
  logic signed [17:0] sine_q;
  logic signed [17:0] b_q [2][2];
  always_ff @(posedge clock) begin
    gain_2   <= group_h.gain;
    gain_3   <= gain_2;
    cosine_q <= LAST ? 18'($signed({1'b0, gain_3})) : cosine[0];
    sine_q   <= LAST ? 18'sd0 : sine[0];
    b_q      <= b;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_rotate
    logic signed [17:0] result [2];

    mult18_registered real_cosine (.clock(clock), .a(b_q[lane][0]), .b(cosine_q), .p(product[lane][0]));
    if (LAST) begin : g_gain
      mult18_registered imaginary_gain (.clock(clock), .a(b_q[lane][1]), .b(cosine_q), .p(product[lane][1]));
      assign product[lane][2] = '0;
      assign product[lane][3] = '0;
    end else begin : g_twiddle
      mult18_registered imaginary_sine (.clock(clock), .a(b_q[lane][1]), .b(sine_q), .p(product[lane][1]));
      mult18_registered real_sine (.clock(clock), .a(b_q[lane][0]), .b(sine_q), .p(product[lane][2]));
      mult18_registered imaginary_cosine (.clock(clock), .a(b_q[lane][1]), .b(cosine_q), .p(product[lane][3]));
    end

    always_ff @(posedge clock) begin
      if (LAST) begin
        for (int c = 0; c < 2; c++) begin
          automatic logic signed [20:0] rounded = 21'(($signed(product[lane][c][35:15]) + 21'sd1) >>> 1);
          result[c] <= rounded > 21'sd2047 ? 18'sd2047 : rounded < -21'sd2048 ? -18'sd2048 : 18'(rounded);
        end
      end else begin
        automatic logic signed [22:0] re_r =
          23'((((37'(product[lane][0]) - 37'(product[lane][1])) >>> 14) + 37'sd1) >>> 1);
        automatic logic signed [22:0] im_r =
          23'((((37'(product[lane][2]) + 37'(product[lane][3])) >>> 14) + 37'sd1) >>> 1);
        result[0] <= re_r > 23'sd131071 ? 18'sd131071 : re_r < -23'sd131072 ? -18'sd131072 : 18'(re_r);
        result[1] <= im_r > 23'sd131071 ? 18'sd131071 : im_r < -23'sd131072 ? -18'sd131072 : 18'(im_r);
      end
    end

    if (LAST) begin : g_re
      assign write_data[24*lane +: 24] = {result[0][11:0], result[1][11:0]};
    end else begin : g_wide
      assign write_data[36*lane +: 36] = {result[0], result[1]};
    end
  end

  logic unused_fields;
  assign unused_fields = ^{config_data[71:69], group_h, sine_q};

  assign write_enable  = o6.valid;
  assign write_address = o6.address;

  always_ff @(posedge clock) begin
    if (reset) out_written <= '0;
    else if (o6.valid && o6.last) out_written <= o6.written;
  end

endmodule
