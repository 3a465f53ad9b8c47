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

  // (a + b) mod size for a and b below size
  function automatic logic [9:0] wrap_add(input logic [9:0] a, input logic [9:0] b, input logic [10:0] size);
    logic [10:0] total;
    logic [10:0] over;                 // bit 10 is the borrow, since size <= 1024
    total = 11'(a) + 11'(b);
    over  = total - size;
    return over[10] ? total[9:0] : over[9:0];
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
  logic [2:0]  next_radix;
  logic [9:0]  next_width;
  assign next_radix = config_data[2:0];
  assign next_width = config_data[35:26];
  assign next_span  = (next_radix == 3'd2 || next_radix == 3'd4 ? 12'(next_width) : 12'd0)
                    + (next_radix == 3'd3 || next_radix == 3'd4 ? 12'(next_width) << 1
                     : next_radix == 3'd5 ? 12'(next_width) << 2 : 12'd0);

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
  logic [9:0]  nu;
  logic [9:0]  low_next;
  logic [9:0]  nlow_next;
  logic [9:0]  high_next;
  logic        low_last;               // registered, see COUNT ENDS
  logic        nlow_last;
  logic        high_last;
  logic        top_last;
  logic [11:0] head_span;
  logic        head_seen;

  assign ready     = not_after(needed, in_written) && not_after(needed, out_limit);
  assign start     = active && !in_group && gap == 0 && ready;
  assign issue     = in_group || start;
  assign element_now = in_group ? element : 3'd0;
  assign x_now     = in_group ? x_element : x;
  assign group_end = issue && element_now == radix - 3'd1;
  assign low_next  = low + 10'd1;
  assign nlow_next = nlow + 10'd1;
  assign high_next = high + 10'd1;
  assign block_end = low_last && nlow_last;
  assign frame_end = half && block_end && high_last && top_last;
  assign nu        = wrap_add(nu_n, nu_top, table_size);

  assign config_pop    = !active && config_valid && head_seen;
  assign read_enable   = issue;
  assign read_address  = IN_BITS'({x_now, half});
  assign in_free       = {x, 2'b00};

  // PLAN AT THE HEAD
  // The span of the plan at the queue head is registered, which keeps the
  // queue's LUT RAM and the span adder out of the pop cycle, so a plan is
  // taken only after it has stood at the head for a cycle.
  always_ff @(posedge clock) begin
    head_span <= next_span;
    head_seen <= !reset && config_valid && !config_pop;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && config_pop && head_span != next_span)
      $fatal(1, "idft_unit: a plan was taken before its span had settled");
`endif

  // COUNT ENDS
  // The last-count flags are registered to keep the counter compares off the
  // issue path. The counts change only at the end of a group with half set,
  // and a group with half clear always lies between two such ends, so the
  // flags have settled by the next use. The check below compares them.
  always_ff @(posedge clock) begin
    low_last  <= low_next == low_size;
    nlow_last <= nlow_next == nlow_size;
    high_last <= high_next == high_size;
    top_last  <= top + 3'd1 == top_size;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && active && issue && half
        && {low_last, nlow_last, high_last, top_last}
           != {low_next == low_size, nlow_next == nlow_size, high_next == high_size, top + 3'd1 == top_size})
      $fatal(1, "idft_unit: a registered count end was used before it had settled");
`endif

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
        span         <= head_span;
        needed       <= {x + 18'(head_span), 2'b10};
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
          // needed is {x + span, 2'b10} while half is clear
          if (!half) begin
            half   <= 1'b1;
            needed <= {needed[19:2] + 18'd1, 2'b00};
          end else begin
            half   <= 1'b0;
            x      <= x + 18'd1 + (block_end ? 18'(span) : 18'd0);
            needed <= {x + 18'd1 + (block_end ? 18'(span) : 18'd0) + 18'(span), 2'b10};
            low    <= low_last ? '0 : low_next;
            if (low_last) begin
              if (nlow_last) begin
                nlow <= '0;
                nu_n <= '0;
                high <= high_last ? '0 : high_next;
                if (high_last) begin
                  top    <= top + 3'd1;
                  nu_top <= wrap_add(nu_top, step_top, table_size);
                end
              end else begin
                nlow <= nlow_next;
                nu_n <= wrap_add(nu_n, step_n, table_size);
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
  group_t group_waiting;         // the group that is ready next
  group_t group_h;
  logic   ready_valid;
  logic   collect;

  // Radix-5 groups in a unit with radix 5, and radix-3 groups in one without,
  // wait for their products and are ready LATE_CYCLES after the others.
  localparam int LATE_CYCLES = RADIX5 ? 3 : 1;
  localparam logic [2:0] LATE_RADIX = RADIX5 ? 3'd5 : 3'd3;

  assign collect = tag_2.valid && tag_2.last;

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
    if (group_2.valid) group_waiting <= group_2;
    late_wait <= {late_wait[1:0], group_3.valid && group_3.radix == LATE_RADIX};
    if (reset) begin
      group_1   <= '0;
      group_2   <= '0;
      group_3   <= '0;
      late_wait <= '0;
    end
  end

  assign ready_valid = (group_3.valid && group_3.radix != LATE_RADIX) || late_wait[LATE_CYCLES-1];

`ifndef SYNTHESIS
  // A group waits from the cycle before it can be ready, so group_h loads
  // from one register for late and other groups alike. The next group must
  // not replace it before it is ready, which the spacing of ready groups and
  // the gaps between frames ensure. The check compares it with the group that
  // a choice between late and other groups would take.
  group_t group_late;
  always_ff @(posedge clock) if (group_3.valid && group_3.radix == LATE_RADIX) group_late <= group_3;
  always_ff @(posedge clock)
    if (!reset && ready_valid && group_waiting != (late_wait[LATE_CYCLES-1] ? group_late : group_3))
      $fatal(1, "idft_unit: the waiting group was replaced before it was ready");
`endif

  // COLLECTION EVENTS
  // after_r[n] is set n cycles after the last element of a radix-r group arrived.
  logic [5:1] after_3;
  logic [7:1] after_5;
  logic [2:1] after_1;

  always_ff @(posedge clock) begin
    after_3 <= {after_3[4:1], collect && tag_2.radix == 3'd3};
    after_5 <= {after_5[6:1], RADIX5 && collect && tag_2.radix == 3'd5};
    after_1 <= {after_1[1], RADIX4 && collect && tag_2.radix == 3'd1};
    if (reset) begin
      after_3 <= '0;
      after_5 <= '0;
      after_1 <= '0;
    end
  end

  // OUTPUT SEQUENCE
  // A group is held for radix cycles while its outputs k = 0 .. radix-1 are formed.
  logic [2:0]  k;
  logic        sequencing;
  logic [17:0] x_k;
  logic [9:0]  index_k;
  logic        k_last;                   // registered, see OUTPUT SELECTS

  always_ff @(posedge clock) begin
    if (reset) begin
      sequencing <= 1'b0;
      group_h    <= '0;
    end else if (ready_valid) begin
      group_h    <= group_waiting;
      sequencing <= 1'b1;
      k          <= '0;
      x_k        <= group_waiting.x;
      index_k    <= '0;
    end else if (sequencing) begin
      if (k_last) sequencing <= 1'b0;
      k       <= k + 3'd1;
      x_k     <= x_k + 18'(group_h.width);
      index_k <= wrap_add(index_k, group_h.nu, table_size_of(group_h.table_select));
    end
  end

`ifndef SYNTHESIS
  // The gaps between frames of different radix must keep a group from
  // arriving while the previous one is still being sequenced.
  always_ff @(posedge clock)
    if (!reset && ready_valid && sequencing && k != group_h.radix - 3'd1)
      $fatal(1, "idft_unit: a group is ready before the previous one has been sequenced");
`endif

  // OUTPUT SELECTS
  // Every output is x + y. Radix 2 and 4 take x from s02 or d02 and y from s13
  // or j d13. Radix 3 and 5 take x from X0, X1 or X1 +- P0 and y from j P,
  // j SA or j SB, so y holds the other component.
  typedef struct packed {
    logic       last;
    logic       first;
    logic       odd_pair;                // radix 4, outputs 1 and 3
    logic       middle_pair;             // radix 5, outputs 2 and 3
    logic [1:0] minus_y;
    logic [1:0] minus_v;
    logic [1:0] flip;                    // radix 5, sign of y in z
  } selects_t;

  function automatic selects_t selects_of(input logic [2:0] r, input logic [2:0] n);
    selects_t s;
    s.last        = n == r - 3'd1;
    s.first       = n == 3'd0;
    s.odd_pair    = r == 3'd4 && n[0];
    s.middle_pair = r == 3'd5 && (n == 3'd2 || n == 3'd3);
    s.minus_y[0]  = r == 3'd3 ? n == 3'd1 : n == 3'd1 || n == 3'd2;
    s.minus_y[1]  = r == 3'd3 ? n == 3'd2 : n == 3'd3 || n == 3'd4;
    s.minus_v[0]  = r == 3'd2 ? n[0] : n == 3'd1 || n == 3'd2;
    s.minus_v[1]  = r == 3'd2 ? n[0] : n == 3'd2 || n == 3'd3;
    s.flip        = RADIX5 ? {2{s.middle_pair}} ^ s.minus_y : 2'b00;
    return s;
  endfunction

  // The selects of an output are decoded from the k and radix that the
  // sequence loads next, so they leave registers along with k and the
  // decode stays off the carry chains of the sums.
  logic [2:0] radix_h;
  logic [2:0] radix_load;
  logic [2:0] k_load;
  selects_t   selects;
  logic       first_output;
  logic       odd_pair;
  logic       middle_pair;
  logic [1:0] minus_y;
  logic [1:0] minus_v;

  assign radix_h    = group_h.radix;
  assign radix_load = reset ? 3'd0 : ready_valid ? group_waiting.radix : radix_h;
  assign k_load     = reset ? k : ready_valid ? 3'd0 : sequencing ? k + 3'd1 : k;

  always_ff @(posedge clock) selects <= selects_of(radix_load, k_load);

  assign k_last       = selects.last;
  assign first_output = selects.first;
  assign odd_pair     = selects.odd_pair;
  assign middle_pair  = selects.middle_pair;
  assign minus_y      = selects.minus_y;
  assign minus_v      = selects.minus_v;

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && sequencing && selects != selects_of(radix_h, k))
      $fatal(1, "idft_unit: the registered output selects differ from k and the radix");
`endif

  logic [2:0] radix_1;
  logic [2:0] radix_2;
  logic       take_b;                    // pair sum, or radix-3 range in the last unit
  always_ff @(posedge clock) begin
    radix_1 <= radix_h;
    radix_2 <= radix_1;
    take_b  <= RADIX4 ? radix_1 == 3'd2 || radix_1 == 3'd4 : radix_1 != 3'd5;
  end

  // PRODUCT SLOTS
  // Radix 5 takes m1 = 19261 e2, -m3 = -50425 d2, m2 = 11903 d1 and
  // P0 = 18318 v through one multiplier per lane and component, so that
  // SA = m1 + m2 and -SB = m1 - m3 need one adder. The constant of m3 is
  // negated to keep a variable sign out of that adder. Radix 3 takes
  // P = 28378 d in the first slot, or in two slots on the single multiplier
  // of a unit without radix 5.
  localparam int MULTIPLIERS = RADIX5 ? 2 : 1;
  localparam int LOW_BITS    = RADIX5 ? 2 : 1;

  logic [2:0] constant_code;          // 0 none, 1 P, 2 m1, 3 -m3, 4 m2, 5 P0
  always_comb begin
    constant_code = 3'd0;
    if (after_3[2]) constant_code = 3'd1;
    if (RADIX5) begin
      if (after_5[2]) constant_code = 3'd2;
      if (after_5[3]) constant_code = 3'd3;
      if (after_5[4]) constant_code = 3'd4;
      if (after_5[5]) constant_code = 3'd5;
    end
    if (!RADIX5 && after_3[3]) constant_code = 3'd1;
  end

  function automatic logic signed [17:0] constant_of(input logic [2:0] code);
    case (code)
      3'd1:    return 18'sd28378;
      3'd2:    return 18'sd19261;
      3'd3:    return -18'sd50425;
      3'd4:    return 18'sd11903;
      3'd5:    return 18'sd18318;
      default: return 18'sd0;
    endcase
  endfunction

  // l times the constant
  function automatic logic signed [18:0] low_product_of(input logic [1:0] low_bits, input logic [2:0] code);
    case ({code, low_bits})
      {3'd1, 2'd1}: return 19'sd28378;
      {3'd1, 2'd2}: return 19'sd56756;
      {3'd1, 2'd3}: return 19'sd85134;
      {3'd2, 2'd1}: return 19'sd19261;
      {3'd2, 2'd2}: return 19'sd38522;
      {3'd2, 2'd3}: return 19'sd57783;
      {3'd3, 2'd1}: return -19'sd50425;
      {3'd3, 2'd2}: return -19'sd100850;
      {3'd3, 2'd3}: return -19'sd151275;
      {3'd4, 2'd1}: return 19'sd11903;
      {3'd4, 2'd2}: return 19'sd23806;
      {3'd4, 2'd3}: return 19'sd35709;
      {3'd5, 2'd1}: return 19'sd18318;
      {3'd5, 2'd2}: return 19'sd36636;
      {3'd5, 2'd3}: return 19'sd54954;
      default:        return '0;
    endcase
  endfunction

  logic signed [17:0] constant;
  logic [2:0]         code_1;
  logic [2:0]         code_2;
  assign constant = constant_of(constant_code);
  always_ff @(posedge clock) begin
    code_1 <= constant_code;
    code_2 <= code_1;
  end

  // PARTNER AND OPERAND SELECTS
  logic partner_same;                  // radix 2
  logic partner_1;
  logic partner_2;
  logic partner_3;
  logic take_e2;
  logic take_d;
  logic take_v;

  always_ff @(posedge clock) begin
    partner_same <= RADIX4 && tag_1.radix == 3'd2;
    partner_1    <= tag_1.radix == 3'd3 || (RADIX5 && tag_1.radix == 3'd5 && tag_1.element == 3'd3);
    partner_2    <= RADIX4 && tag_1.radix == 3'd4;
    partner_3    <= RADIX5 && tag_1.radix == 3'd5 && tag_1.element == 3'd4;
    take_e2      <= after_3[1] || after_5[1];
    take_d       <= after_5[2] || after_5[3];
    take_v       <= after_5[4];
    if (reset) begin
      partner_same <= 1'b0;
      partner_1    <= 1'b0;
      partner_2    <= 1'b0;
      partner_3    <= 1'b0;
    end
  end

  // LANES
  sample_t b [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    sample_t incoming;
    sample_t delay_1;
    sample_t delay_2;
    sample_t delay_3;
    assign incoming[0] = $signed(data_2[36*lane+35 -: 18]);
    assign incoming[1] = $signed(data_2[36*lane+17 -: 18]);

    always_ff @(posedge clock) begin
      delay_1 <= incoming;
      delay_2 <= delay_1;
      delay_3 <= delay_2;
    end

    // BUTTERFLY ON ARRIVAL
    // pairs (a0, a0) (a1, a1) for radix 2, (a1, a2) for radix 3, (a0, a2)
    // (a1, a3) for radix 4 and (a2, a3) (a1, a4) for radix 5

    logic signed [18:0] sum  [4][2];    // newest first
    logic signed [18:0] diff [4][2];
    logic signed [17:0] first [2];      // a0
    logic signed [17:0] first_1 [2];

    for (genvar c = 0; c < 2; c++) begin : g_pair
      logic signed [17:0] partner;
      logic signed [18:0] pair_sum;
      logic signed [18:0] pair_diff;
      // Without radix 1 and 2, the last unit takes a1 or a2 and never zero.
      assign partner = !RADIX4 ? (partner_3 ? delay_3[c] : delay_1[c])
                     : ({18{partner_1}} & delay_1[c]) | ({18{partner_2}} & delay_2[c])
                     | ({18{partner_3}} & delay_3[c]);

`ifdef SYNTHESIS
      logic [19:0] pair_a;
      logic [19:0] pair_s;
      logic [10:0] pair_carry;
      assign pair_a        = 20'(19'(incoming[c]));
      assign pair_carry[0] = 1'b0;
      if (RADIX4) begin : g_with_self
        // Radix 2 adds the element to itself inside the carry cells, where
        // the LUT takes partner_same as a third input (INIT 16'h06AA adds A
        // and B, or A and A when C).
        logic [19:0] pair_b;
        assign pair_b = 20'(19'(partner));
        for (genvar i = 0; i < 10; i++) begin : g_carry
          CCU2C #(.INIT0(16'h06AA), .INIT1(16'h06AA), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
            .CIN(pair_carry[i]), .COUT(pair_carry[i+1]),
            .A0(pair_a[2*i]), .B0(pair_b[2*i]), .C0(partner_same), .D0(1'b1), .S0(pair_s[2*i]),
            .A1(pair_a[2*i+1]), .B1(pair_b[2*i+1]), .C1(partner_same), .D1(1'b1), .S1(pair_s[2*i+1]));
        end
        assign pair_diff = 19'(partner) - 19'(incoming[c]);
      end else begin : g_choice
        // The choice of a1 or a2 goes into the carry cells of both sums, with
        // not A + (D ? B : C) + 1 for the difference.
        logic [19:0] pair_b;
        logic [19:0] pair_c;
        logic [21:0] diff_a;
        logic [21:0] diff_b;
        logic [21:0] diff_c;
        logic [21:0] diff_s;
        logic [11:0] diff_carry;
        assign pair_b        = 20'(19'(delay_3[c]));
        assign pair_c        = 20'(19'(delay_1[c]));
        assign diff_a        = {2'(pair_a[19]), pair_a[18:0], 1'b1};
        assign diff_b        = {2'(pair_b[19]), pair_b[18:0], 1'b1};
        assign diff_c        = {2'(pair_c[19]), pair_c[18:0], 1'b0};
        assign diff_carry[0] = 1'b0;
        for (genvar i = 0; i < 10; i++) begin : g_carry
          CCU2C #(.INIT0(16'h665A), .INIT1(16'h665A), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
            .CIN(pair_carry[i]), .COUT(pair_carry[i+1]),
            .A0(pair_a[2*i]), .B0(pair_b[2*i]), .C0(pair_c[2*i]), .D0(partner_3), .S0(pair_s[2*i]),
            .A1(pair_a[2*i+1]), .B1(pair_b[2*i+1]), .C1(pair_c[2*i+1]), .D1(partner_3), .S1(pair_s[2*i+1]));
        end
        for (genvar i = 0; i < 11; i++) begin : g_borrow
          CCU2C #(.INIT0(i == 0 ? 16'h96AA : 16'h99A5), .INIT1(16'h99A5), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
            .CIN(diff_carry[i]), .COUT(diff_carry[i+1]),
            .A0(diff_a[2*i]), .B0(diff_b[2*i]), .C0(diff_c[2*i]), .D0(i == 0 ? 1'b1 : partner_3), .S0(diff_s[2*i]),
            .A1(diff_a[2*i+1]), .B1(diff_b[2*i+1]), .C1(diff_c[2*i+1]), .D1(partner_3), .S1(diff_s[2*i+1]));
        end
        assign pair_diff = diff_s[19:1];
      end
      assign pair_sum = pair_s[18:0];
`else
      assign pair_sum  = (partner_same ? 19'(incoming[c]) : 19'(partner)) + 19'(incoming[c]);
      assign pair_diff = 19'(partner) - 19'(incoming[c]);
`endif

      always_ff @(posedge clock) begin
        sum[0][c]  <= pair_sum;
        diff[0][c] <= pair_diff;
        // Radix 3 and 1 see zero as the second pair, which turns u into f or
        // a0 and e2 into d.
        sum[1][c]  <= RADIX5 && collect && tag_2.radix <= 3'd3 && tag_2.radix != 3'd2 ? '0 : sum[0][c];
        diff[1][c] <= RADIX5 && collect && tag_2.radix <= 3'd3 && tag_2.radix != 3'd2 ? '0 : diff[0][c];
        sum[2][c]  <= sum[1][c];
        diff[2][c] <= diff[1][c];
        sum[3][c]  <= sum[2][c];
        diff[3][c] <= diff[2][c];
        if (tag_2.valid && tag_2.element == 3'd0) first[c] <= incoming[c];
        first_1[c] <= first[c];
      end
    end

    // SECOND BUTTERFLY AND OPERANDS
    // u = t1 + t2, v = t1 - t2 and e2 = d1 + d2 from t1 = a1 + a4,
    // t2 = a2 + a3, d1 = a1 - a4 and d2 = a2 - a3
    logic signed [19:0] u [2];
    logic signed [19:0] operand [2];

    for (genvar c = 0; c < 2; c++) begin : g_second
      if (RADIX5) begin : g_five
        logic signed [19:0] v [4];
        logic signed [19:0] e2;
        always_ff @(posedge clock) begin
          u[c] <= 20'(sum[0][c]) + 20'(sum[1][c]);
          v[0] <= 20'(sum[0][c]) - 20'(sum[1][c]);
          e2   <= 20'(diff[0][c]) + 20'(diff[1][c]);
          v[1] <= v[0];
          v[2] <= v[1];
          v[3] <= v[2];
        end
        assign operand[c] = ({20{take_e2}} & e2) | ({20{take_d}} & 20'(diff[3][c])) | ({20{take_v}} & v[3]);
      end else begin : g_three
        assign u[c]       = 20'(sum[1][c]);
        assign operand[c] = c == 0 ? 20'(diff[1][0]) : 20'(diff[2][1]);
      end
    end

    // CONSTANT PRODUCTS
    // The operand is split as 2^LOW_BITS h + l so that h fits the multiplier.
    logic signed [35:0] high_product [2];    // the product of h, times 2^LOW_BITS
    logic signed [18:0] low_product [2];     // the product of l
    for (genvar c = 0; c < MULTIPLIERS; c++) begin : g_multiplier
      logic signed [19:0]     source;
      logic signed [17:0]     operand_high;
      logic [LOW_BITS-1:0]    low_1;
      logic [LOW_BITS-1:0]    low_2;
      logic signed [35:0]     raw;
      assign source = RADIX5 ? operand[c] : (after_3[3] ? operand[1] : operand[0]);
      assign operand_high = 18'(source >>> LOW_BITS);
      mult18_registered multiplier (.clock(clock), .a(operand_high), .b(constant), .p(raw));
      always_ff @(posedge clock) begin
        low_1 <= source[LOW_BITS-1:0];
        low_2 <= low_1;
      end
      assign high_product[c]     = raw <<< LOW_BITS;
      assign low_product[c]      = low_product_of(2'(low_2), code_2);
    end
    if (!RADIX5) begin : g_one_multiplier
      assign high_product[1]     = '0;
      assign low_product[1]      = '0;
    end

    // HELD VALUES
    logic signed [20:0] x_a [2];         // a0 + u, X0 / 2^15
    logic signed [21:0] x_b [2];         // X1 / 2^13 = 4 a0 - u or 4 a0 - 2 f, inverted with radix 5
    logic signed [20:0] hold_x0 [2];
    logic signed [21:0] hold_x1 [2];
    logic signed [18:0] hold_s02 [2];
    logic signed [18:0] hold_d02 [2];
    logic signed [18:0] hold_s13 [2];
    logic signed [18:0] hold_d13 [2];
    logic signed [35:0] hold_p  [2];     // P0 of radix 5, zero otherwise
    logic signed [35:0] hold_sa [2];     // SA, or P of radix 3
    logic signed [35:0] hold_sb [2];     // -SB

    // With radix 5, X1 is kept inverted, as not(4 a0 - g) = not(4 a0) + g, so
    // that the carry cells can take the choice of g = u or 2 u.
    logic signed [21:0] x_b_next [2];
    for (genvar c = 0; c < 2; c++) begin : g_x1
      if (!RADIX5) begin : g_three
        assign x_b_next[c] = (22'(first_1[c]) <<< 2) - (22'(u[c]) <<< 1);
      end else begin : g_five
`ifdef SYNTHESIS
      // INIT 16'h99A5 adds not A and (D ? B : C), with the carry generated
      // from not A.
      logic [21:0] x1_a;
      logic [21:0] x1_b;
      logic [21:0] x1_c;
      logic [21:0] x1_s;
      logic [11:0] x1_carry;
      assign x1_a        = 22'(first_1[c]) <<< 2;
      assign x1_b        = 22'(u[c]);
      assign x1_c        = 22'(u[c]) <<< 1;
      assign x1_carry[0] = 1'b0;
      for (genvar i = 0; i < 11; i++) begin : g_carry
        CCU2C #(.INIT0(16'h99A5), .INIT1(16'h99A5), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
          .CIN(x1_carry[i]), .COUT(x1_carry[i+1]),
          .A0(x1_a[2*i]), .B0(x1_b[2*i]), .C0(x1_c[2*i]), .D0(after_5[2]), .S0(x1_s[2*i]),
          .A1(x1_a[2*i+1]), .B1(x1_b[2*i+1]), .C1(x1_c[2*i+1]), .D1(after_5[2]), .S1(x1_s[2*i+1]));
      end
      assign x_b_next[c] = x1_s;
`else
      assign x_b_next[c] = ~(22'(first_1[c]) <<< 2) + (after_5[2] ? 22'(u[c]) : 22'(u[c]) <<< 1);
`endif
      end
    end

    always_ff @(posedge clock) begin
      if (after_1[2] || after_3[2] || after_5[2]) begin
        for (int c = 0; c < 2; c++) begin
          x_a[c]     <= 21'(first_1[c]) + 21'(u[c]);
          x_b[c] <= x_b_next[c];
        end
      end
      if (ready_valid) begin
        hold_x0     <= x_a;
        hold_x1     <= x_b;
        hold_s02 <= sum[3];
        hold_d02 <= diff[3];
        hold_s13 <= sum[2];
        hold_d13 <= diff[2];
      end
    end

    if (RADIX5) begin : g_hold_five
      for (genvar c = 0; c < 2; c++) begin : g_component
        // m1 is held from its product to the second pair sum and is zero at
        // every other time, so each product takes a single adder behind the
        // multiplier, and m1 and the low part meet in an adder of their own.
        logic signed [35:0] hold_m1;
        logic signed [35:0] offset;
        logic signed [35:0] pair_total;
`ifdef SYNTHESIS
        logic [35:0] offset_a;
        logic [35:0] offset_b;
        logic [18:0] offset_carry;
        assign offset_a        = hold_m1;
        assign offset_b        = 36'(low_product[c]);
        assign offset_carry[0] = 1'b0;
        for (genvar i = 0; i < 18; i++) begin : g_offset
          CCU2C #(.INIT0(16'h96AA), .INIT1(16'h96AA), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
            .CIN(offset_carry[i]), .COUT(offset_carry[i+1]),
            .A0(offset_a[2*i]), .B0(offset_b[2*i]), .C0(1'b0), .D0(1'b1), .S0(offset[2*i]),
            .A1(offset_a[2*i+1]), .B1(offset_b[2*i+1]), .C1(1'b0), .D1(1'b1), .S1(offset[2*i+1]));
        end
`else
        assign offset = hold_m1 + 36'(low_product[c]);
`endif
        assign pair_total = offset + high_product[c];
        always_ff @(posedge clock) begin
          if (after_5[4]) hold_m1 <= pair_total;
          if (after_5[6] || reset) hold_m1 <= '0;
          if (after_3[4] || after_5[6]) hold_sa[c] <= pair_total;
          if (after_5[5]) hold_sb[c] <= pair_total;
          if (ready_valid) hold_p[c] <= '0;
          if (after_5[7]) hold_p[c] <= pair_total;
        end

`ifndef SYNTHESIS
        always_ff @(posedge clock)
          if (!reset && (after_5[4] || after_5[7] || after_3[4]) && hold_m1 != '0)
            $fatal(1, "idft_unit: a product was taken while m1 was held");
`endif
      end
    end else begin : g_hold_three
      logic signed [35:0] constant_product;
      assign constant_product = high_product[0] + 36'(low_product[0]);
      always_ff @(posedge clock) begin
        if (after_3[4]) hold_sa[0] <= constant_product;
        if (after_3[5]) hold_sa[1] <= constant_product;
      end
      assign hold_p  = '{default: '0};
      assign hold_sb = '{default: '0};
    end

    // SUMS
    // Radix 5 forms z = P0 +- y, with the sign in the LUT that picks j SA or
    // j SB, and then x +- z. The x values are multiples of 2^13, so the second
    // sum needs the bits from 13 up and a carry when the low bits of a
    // subtracted z are zero.
    logic signed [22:0] x_s [2];         // x / 2^13
    logic signed [35:0] z [2];
    logic               minus_z [2];
    logic signed [22:0] total [2];       // sum / 2^13
    logic signed [20:0] pair_1 [2];
    logic signed [20:0] pair_out [2];

    for (genvar c = 0; c < 2; c++) begin : g_sum
      localparam int O = 1 - c;
      logic signed [35:0] y_other;
      logic               flip;
      logic signed [20:0] y_pair;
      logic               low_carry;
      logic signed [22:0] total_next;
      logic signed [20:0] pair_next;

      assign y_other   = RADIX5 && middle_pair ? hold_sb[O] : hold_sa[O];
      assign flip      = selects.flip[c];
      assign y_pair    = (odd_pair ? 21'(hold_d13[O]) : 21'(hold_s13[c])) ^ {21{minus_v[c]}};
      assign low_carry = minus_z[c] && z[c][12:0] == '0;

      always_ff @(posedge clock) begin
        x_s[c]      <= first_output ? 23'(hold_x0[c]) <<< 2 : 23'($signed(hold_x1[c] ^ {22{RADIX5}}));
        z[c]        <= first_output ? '0 : RADIX5 ? hold_p[c] + (y_other ^ {36{flip}}) + 36'(flip) : y_other;
        minus_z[c]  <= !first_output && (RADIX5 ? middle_pair : minus_y[c]);
        total[c]    <= total_next;
        pair_1[c]   <= pair_next;
        pair_out[c] <= pair_1[c];
      end

`ifdef SYNTHESIS
      // The sign of z and the choice between s02 and d02 go into the carry
      // cells' LUTs, which take them as third and fourth inputs. A leading
      // half cell turns its A and B into the carry in. INIT 16'h96AA adds
      // A and B xor C, and 16'h665A adds A and (D ? B : C), with the carry
      // generated from A in both.
      logic [23:0] total_a;
      logic [23:0] total_b;
      logic [23:0] total_s;
      logic [12:0] total_carry;
      assign total_a        = {x_s[c], low_carry};
      assign total_b        = {z[c][35:13], low_carry};
      assign total_carry[0] = 1'b0;
      for (genvar i = 0; i < 12; i++) begin : g_total
        CCU2C #(.INIT0(16'h96AA), .INIT1(16'h96AA), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
          .CIN(total_carry[i]), .COUT(total_carry[i+1]),
          .A0(total_a[2*i]), .B0(total_b[2*i]), .C0(i == 0 ? 1'b0 : minus_z[c]), .D0(1'b1), .S0(total_s[2*i]),
          .A1(total_a[2*i+1]), .B1(total_b[2*i+1]), .C1(minus_z[c]), .D1(1'b1), .S1(total_s[2*i+1]));
      end
      assign total_next = total_s[23:1];

      if (RADIX4) begin : g_pair_carry
        logic [21:0] pair_a;
        logic [21:0] pair_b;
        logic [21:0] pair_c;
        logic [21:0] pair_s;
        logic [11:0] pair_carry;
        assign pair_a        = {y_pair, minus_v[c]};
        assign pair_b        = {21'(hold_d02[c]), minus_v[c]};
        assign pair_c        = {21'(hold_s02[c]), 1'b0};
        assign pair_carry[0] = 1'b0;
        for (genvar i = 0; i < 11; i++) begin : g_pair
          CCU2C #(.INIT0(i == 0 ? 16'h96AA : 16'h665A), .INIT1(16'h665A), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
            .CIN(pair_carry[i]), .COUT(pair_carry[i+1]),
            .A0(pair_a[2*i]), .B0(pair_b[2*i]), .C0(pair_c[2*i]), .D0(i == 0 ? 1'b1 : odd_pair), .S0(pair_s[2*i]),
            .A1(pair_a[2*i+1]), .B1(pair_b[2*i+1]), .C1(pair_c[2*i+1]), .D1(odd_pair), .S1(pair_s[2*i+1]));
        end
        assign pair_next = pair_s[21:1];
      end else begin : g_no_pair
        assign pair_next = '0;
      end
`else
      assign total_next = x_s[c] + (z[c][35:13] ^ {23{minus_z[c]}}) + 23'(low_carry);
      assign pair_next  = (odd_pair ? 21'(hold_d02[c]) : 21'(hold_s02[c])) + y_pair + 21'(minus_v[c]);
`endif

      // rs(sum, 15 + s) with the pair sums at 2^15 and saturation. The
      // increment by the lowest bit takes the choice of sum in its carry cells
      // (INIT 16'hCA00 passes C ? B : A and generates no carry).
      logic [19:0] halves_a;
      logic [19:0] halves_b;
      logic [19:0] rounded;
      if (RADIX4 && RADIX5) begin : g_three_sums
        assign halves_a = radix_2 == 3'd5 ? total[c][22:3] : total[c][21:2];
        assign halves_b = pair_out[c][20:1];
      end else if (RADIX4) begin : g_two_sums
        assign halves_a = total[c][21:2];
        assign halves_b = pair_out[c][20:1];
      end else begin : g_last_sums
        logic unused_pair;
        assign halves_a    = total[c][22:3];
        assign halves_b    = total[c][21:2];
        assign unused_pair = ^pair_out[c];
      end

`ifdef SYNTHESIS
      logic        halves_first;
      logic [21:0] round_a;
      logic [21:0] round_b;
      logic [21:0] round_s;
      logic [11:0] round_carry;
      assign halves_first   = take_b ? halves_b[0] : halves_a[0];
      assign round_a        = {{2{halves_a[19]}}, halves_a[19:1], halves_first};
      assign round_b        = {{2{halves_b[19]}}, halves_b[19:1], halves_first};
      assign round_carry[0] = 1'b0;
      for (genvar i = 0; i < 11; i++) begin : g_round
        CCU2C #(.INIT0(i == 0 ? 16'h96AA : 16'hCA00), .INIT1(16'hCA00), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
          .CIN(round_carry[i]), .COUT(round_carry[i+1]),
          .A0(round_a[2*i]), .B0(round_b[2*i]), .C0(i == 0 ? 1'b0 : take_b), .D0(1'b1), .S0(round_s[2*i]),
          .A1(round_a[2*i+1]), .B1(round_b[2*i+1]), .C1(take_b), .D1(1'b1), .S1(round_s[2*i+1]));
      end
      assign rounded = round_s[20:1];
`else
      logic [19:0] halves;
      assign halves  = take_b ? halves_b : halves_a;
      assign rounded = {halves[19], halves[19:1]} + 20'(halves[0]);
`endif

      always_ff @(posedge clock)
        b[lane][c] <= rounded[19:17] == {3{rounded[19]}} ? rounded[17:0] : {rounded[19], {17{!rounded[19]}}};
    end
  end

  // WRITE TAGS
  typedef struct packed {
    logic        valid;
    logic        last;
    logic [OUT_BITS-1:0] address;
    logic [19:0] written;
  } out_tag_t;

  out_tag_t o1, o2, o3, o4, o5, o6;

  always_ff @(posedge clock) begin
    o1.valid   <= sequencing && !reset;
    o1.last    <= k_last;
    o1.address <= OUT_BITS'({x_k, group_h.half});
    o1.written <= group_h.written;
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

  // The ROM answers two cycles after the index. Its output goes through a
  // fabric register and the multiplier's input register, to keep the block
  // RAM, the mirror negation and the route to the multiplier in separate cycles.
  logic signed [35:0] product [2][4];
  logic [16:0]        gain_2;
  logic [16:0]        gain_3;
  logic signed [17:0] cosine_q;
  logic signed [17:0] sine_q;
  always_ff @(posedge clock) begin
    gain_2   <= group_h.gain;
    gain_3   <= gain_2;
    cosine_q <= LAST ? 18'($signed({1'b0, gain_3})) : cosine[0];
    sine_q   <= LAST ? 18'sd0 : sine[0];
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_rotate
    logic signed [17:0] result [2];

    mult18_registered real_cosine (.clock(clock), .a(b[lane][0]), .b(cosine_q), .p(product[lane][0]));
    if (LAST) begin : g_gain
      mult18_registered imaginary_gain (.clock(clock), .a(b[lane][1]), .b(cosine_q), .p(product[lane][1]));
      assign product[lane][2] = '0;
      assign product[lane][3] = '0;
    end else begin : g_twiddle
      mult18_registered imaginary_sine (.clock(clock), .a(b[lane][1]), .b(sine_q), .p(product[lane][1]));
      mult18_registered real_sine (.clock(clock), .a(b[lane][0]), .b(sine_q), .p(product[lane][2]));
      mult18_registered imaginary_cosine (.clock(clock), .a(b[lane][1]), .b(cosine_q), .p(product[lane][3]));
    end

    // Products stay within 2^32, so 35 bits hold each sum.
    always_ff @(posedge clock) begin
      if (LAST) begin
        for (int c = 0; c < 2; c++) begin
          automatic logic signed [20:0] rounded = 21'(($signed(product[lane][c][35:15]) + 21'sd1) >>> 1);
          result[c] <= rounded > 21'sd2047 ? 18'sd2047 : rounded < -21'sd2048 ? -18'sd2048 : 18'(rounded);
        end
      end else begin
        automatic logic signed [20:0] re_sum = 21'((35'(product[lane][0]) - 35'(product[lane][1])) >>> 14);
        automatic logic signed [20:0] im_sum = 21'((35'(product[lane][2]) + 35'(product[lane][3])) >>> 14);
        automatic logic signed [19:0] re_r   = re_sum[20:1] + 20'(re_sum[0]);
        automatic logic signed [19:0] im_r   = im_sum[20:1] + 20'(im_sum[0]);
        result[0] <= re_r[19:17] == {3{re_r[19]}} ? re_r[17:0] : {re_r[19], {17{!re_r[19]}}};
        result[1] <= im_r[19:17] == {3{im_r[19]}} ? im_r[17:0] : {im_r[19], {17{!im_r[19]}}};
      end
    end

    if (LAST) begin : g_re
      assign write_data[24*lane +: 24] = {result[0][11:0], result[1][11:0]};
    end else begin : g_wide
      assign write_data[36*lane +: 36] = {result[0], result[1]};
    end
  end

  logic unused_fields;
  assign unused_fields = ^{config_data[71:69], group_h, sine_q, after_3, after_5, take_e2, take_d, take_v, radix_2};

  assign write_enable  = o6.valid;
  assign write_address = o6.address;

  always_ff @(posedge clock) begin
    if (reset) out_written <= '0;
    else if (o6.valid && o6.last) out_written <= o6.written;
  end

endmodule

`ifdef SYNTHESIS
// Ports of the ECP5 carry cell that the sums use. Yosys's ECP5 cell library
// replaces this declaration, which is needed only because the black box file
// read ahead of the RTL does not list CCU2C.
(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  CIN, A0, B0, C0, D0, A1, B1, C1, D1,
  output S0, S1, COUT
);
endmodule
`endif
