// Natural-order read of the reorder memory, PTRS sample removal, codeword indices and tokens.
module idft_reader
  import pusch_pkg::*;
  import idft_tables_pkg::*;
  import idft_record_pkg::*;
(
  input  logic          clock,
  input  logic          reset,

  input  logic          record_valid,
  input  record_t       record_data,
  output logic          record_pop,

  input  logic [6:0]    write_sequence,
  input  logic [11:0]   write_count,
  input  logic          write_now,
  input  logic [11:0]   write_count_next,
  input  logic          write_now_next,
  input  logic          write_advance,
  input  logic          sequence_lost,
  input  logic          following_lost,
  input  logic          sequence_lost_next,
  input  logic          following_lost_next,
  output logic [16:0]   read_pointer,
  output logic [6:0]    read_sequence,
  output logic          read_enable,
  output logic [11:0]   read_address,
  input  logic [23:0]   read_data [2],

  output logic          out_valid,
  input  logic          out_ready,
  output symbol_entry_t out_entry
);

  localparam int OUTPUT_DEPTH = 16;
  localparam int SLOTS        = 6;

  // POSITION TABLES
  // The reader steps k by two. Apart from the first stage's digit, the
  // digits of k / 2 (or k / 4 for a radix-4 first stage) count in the
  // radices of the later stages, the second stage lowest. A carry into slot
  // s moves the write position by w(s + 2) + w(s + 1) - w(1), where w(u) is N
  // over the product of the first u radices.
  function automatic longint stage_radix(input logic [5:0] n, input int stage);
    return stage < 7 ? longint'(STAGE_RADIX[n][stage]) : 1;
  endfunction

  typedef struct packed {
    logic [11:0]            m;
    logic [11:0]            half;
    logic                   radix4;
    logic [11:0]            quarter;
    logic [SLOTS-1:0][2:0]  digit_last;
    logic [SLOTS-1:0][11:0] delta;
  } shape_t;

  // With a radix-4 first stage the later digits step every other pair, and
  // the step between them moves the position by 2N/4, so the deltas of such
  // a length are kept less 2N/4.

  // The table is kept in LUTs, because Yosys would otherwise give it EBR.
  (* rom_style = "logic" *) shape_t shape_table [64];

  initial begin
    longint first;
    longint weight;
    longint below;
    for (int n = 0; n < 64; n++) shape_table[n] = '0;
    for (int n = 0; n < LENGTH_COUNT; n++) begin
      shape_table[n].m       = LENGTH_M[n];
      shape_table[n].half    = 12'(LENGTH_HALF[n]);
      shape_table[n].radix4  = STAGE_RADIX[n][0] == 3'd4;
      shape_table[n].quarter = 12'(LENGTH_HALF[n] / STAGE_RADIX[n][0]);
      first  = longint'(LENGTH_HALF[n]) / stage_radix(6'(n), 0);
      weight = first;
      for (int slot = 0; slot < SLOTS; slot++) begin
        below  = weight / stage_radix(6'(n), slot + 1);
        shape_table[n].digit_last[slot] = 3'(stage_radix(6'(n), slot + 1) - 1);
        if (stage_radix(6'(n), slot + 1) > 1)
          shape_table[n].delta[slot] = 12'(below + weight - first
                                           - (STAGE_RADIX[n][0] == 3'd4 ? 2 * first : 0));
        weight = below;
      end
    end
  end

  // NEXT RECORD
  // Two records behind the running one are taken from the queue early, the
  // first with its shape and the second also with its PTRS group starts, so
  // a transform can begin in the cycle after the last read of the one ahead.
  record_t fetched;
  shape_t  fetched_shape;
  logic    fetched_valid;
  logic    move;

  record_t                next;
  logic                   next_valid;
  logic [11:0]            next_half;
  logic                   next_radix4;
  logic [11:0]            next_quarter;          // N / r of the first stage
  logic [SLOTS-1:0][2:0]  next_digit_last;
  logic [SLOTS-1:0][11:0] next_delta;
  logic [11:0]            next_start [8];
  logic [3:0]             next_groups;
  logic [2:0]             next_group_length;
  logic                   take;

  assign move       = fetched_valid && (!next_valid || take);
  assign record_pop = record_valid && (!fetched_valid || move);

  always_ff @(posedge clock) begin
    if (reset) fetched_valid <= 1'b0;
    else if (record_pop) fetched_valid <= 1'b1;
    else if (move) fetched_valid <= 1'b0;
    if (record_pop) begin
      fetched       <= record_data;
      fetched_shape <= shape_table[record_data.index];
    end
  end

  always_ff @(posedge clock) begin
    logic [14:0] m;
    logic [2:0]  code;
    logic [14:0] multiple [8];
    m    = 15'(fetched_shape.m);
    code = {fetched.ptrs_groups, fetched.ptrs_samples};
    multiple[0] = '0;
    multiple[1] = m;
    multiple[2] = m << 1;
    multiple[3] = (m << 1) + m;
    multiple[4] = m << 2;
    multiple[5] = (m << 2) + m;
    multiple[6] = (m << 2) + (m << 1);
    multiple[7] = (m << 3) - m;
    if (reset) begin
      next_valid <= 1'b0;
    end else if (move) begin
      next_valid <= 1'b1;
    end else if (take) begin
      next_valid <= 1'b0;
    end
    if (move) begin
      next              <= fetched;
      next_half         <= fetched_shape.half;
      next_radix4       <= fetched_shape.radix4;
      next_quarter      <= fetched_shape.quarter;
      next_digit_last   <= fetched_shape.digit_last;
      next_delta        <= fetched_shape.delta;
      next_group_length <= fetched.ptrs_samples ? 3'd4 : 3'd2;
      next_groups       <= code[2] ? 4'd8 : code[1] ? 4'd4 : 4'd2;
      for (int s = 0; s < 8; s++) next_start[s] <= '0;
      case (code)
        3'b000: begin
          next_start[0] <= 12'(m >> 2) - 12'd1;
          next_start[1] <= 12'(multiple[3] >> 2) - 12'd1;
        end
        3'b001: begin
          next_start[1] <= 12'(m) - 12'd4;
        end
        3'b010: begin
          for (int s = 0; s < 4; s++) next_start[s] <= 12'(multiple[2 * s + 1] >> 3) - 12'd1;
        end
        3'b011: begin
          next_start[1] <= 12'(multiple[1] >> 2) + 12'(m >> 3) - 12'd2;
          next_start[2] <= 12'(multiple[2] >> 2) + 12'(m >> 3) - 12'd2;
          next_start[3] <= 12'(m) - 12'd4;
        end
        default: begin
          for (int s = 1; s < 7; s++) next_start[s] <= 12'(multiple[s] >> 3) + 12'(m >> 4) - 12'd2;
          next_start[7] <= 12'(m) - 12'd4;
        end
      endcase
    end
  end

  // RUNNING RECORD
  typedef enum logic [1:0] {IDLE, READ, TOKEN} phase_t;

  phase_t                 phase;
  record_t                current;
  logic [6:0]             sequence_number;
  logic [16:0]            base;
  logic [11:0]            pair;                  // j, pair of X[2j] and X[2j + 1]
  logic [11:0]            half;
  logic                   radix4;
  logic                   odd_step;              // radix-4 first stage, k mod 4 = 2
  logic [11:0]            quarter;
  logic [SLOTS-1:0][2:0]  digit;
  logic [SLOTS-1:0][2:0]  digit_last;
  logic [SLOTS-1:0]       at_last;               // the digit is at its last value
  logic [SLOTS-1:0]       last_zero;             // the digit's radix is 1
  logic                   middle;                // j = N / 2 - 1
  logic                   at_start;              // j = 0
  logic                   ending;                // j = N - 1
  logic [SLOTS-1:0][11:0] delta;
  logic [11:0]            position_odd;          // write position of k + 1 = 2j + 1 mod N, after k's
  logic [11:0]            position_next;
  logic                   upper;                 // j >= N / 2, the banks swap
  logic                   token_bad;             // the transform ahead was lost
  logic [8:0]             lost_frame;            // its parity, UE and symbol

  logic        credit;
  logic        ready;
  logic        writer_at;
  logic        writer_past;
  logic        lost_here;
  logic        step;
  logic        issue;
  logic        last_step;
  logic        skip;
  logic        emit;
  logic        finish;

  // The writer's lead over the reader in transforms is counted in a
  // register, so the reader compares no sequence numbers.
  logic [6:0] writer_ahead;
  logic       advanced;                          // the reader's transform moved on last cycle
  logic [6:0] writer_ahead_next;
  assign writer_ahead_next = writer_ahead + 7'(write_advance) - 7'(skip || last_step);

  always_ff @(posedge clock) begin
    if (reset) begin
      writer_ahead <= '0;
      writer_at    <= 1'b1;
      writer_past  <= 1'b0;
      advanced     <= 1'b0;
    end else begin
      writer_ahead <= writer_ahead_next;
      writer_at    <= writer_ahead_next == 7'd0;
      writer_past  <= writer_ahead_next != 7'd0 && !writer_ahead_next[6];
      advanced     <= skip || last_step;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && writer_ahead != write_sequence - sequence_number)
      $fatal(1, "idft_reader: the writer's counted lead differs from the sequence numbers");
`endif

  // The lost test is registered from the next values of its inputs, so the
  // skip and the step start from it.
  always_ff @(posedge clock)
    lost_here <= !reset && (writer_ahead_next == 7'd0 || !writer_ahead_next[6])
              && (skip || last_step ? following_lost_next : sequence_lost_next);

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && phase == READ && at_start
        && lost_here != ((writer_at || writer_past) && (advanced ? following_lost : sequence_lost)))
      $fatal(1, "idft_reader: the registered lost test differs from the writer's flags");
`endif

  // Whether the pair can be read is decided a cycle ahead from the next
  // values of the position and of the reorder memory's count.

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && ready != (writer_past || (writer_at && (position_odd < write_count
                                                           || (write_now && position_odd == write_count)))))
      $fatal(1, "idft_reader: the registered ready differs from the position and count");
`endif

  // A transform never starts and ends in one step, so the last step needs no
  // skip term. The next record is taken in the cycle after a skip, because
  // the take is decided a cycle ahead and a skip is known only in its cycle.
  assign skip      = phase == READ && at_start && (current.cut || lost_here);
  assign step      = phase == READ && !skip && ready && credit;
  assign last_step = phase == READ && ending && ready && credit;
  assign emit      = phase == TOKEN && credit;
  assign finish    = (phase == IDLE) || emit || ((last_step || skip) && !current.token);

  logic   ready_next;
  logic   written_next;
  phase_t phase_next;
  logic   next_valid_next;
  logic   credit_next;
  logic   take_next;
  always_comb begin
    phase_next = phase;
    if ((skip || last_step) && current.token) phase_next = TOKEN;
    if (finish) phase_next = IDLE;
    if (take) phase_next = next.frame ? READ : TOKEN;
    next_valid_next = move || (next_valid && !take);
    take_next = next_valid_next && (phase_next == IDLE || (phase_next == TOKEN && credit_next)
                                    || (phase_next == READ && ready_next && credit_next
                                        && (take ? 1'b0 : step ? pair + 12'd2 == half : ending)
                                        && !(take ? next.token : current.token)));
  end

  always_ff @(posedge clock) take <= !reset && take_next;

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && take != (next_valid && ((phase == IDLE) || emit || (last_step && !current.token))))
      $fatal(1, "idft_reader: the registered take differs from the running record's end");
  always_ff @(posedge clock)
    if (!reset && phase == READ && at_start && ending)
      $fatal(1, "idft_reader: a transform starts and ends in one step");
`endif

  assign read_sequence = sequence_number;

  // The pointer reaches the reorder memory's window check a cycle late,
  // which can only make the check stricter, because the pointer never falls.
  always_ff @(posedge clock) read_pointer <= base + 17'(pair);

  // CODEWORD INDEX PER SLOT PARITY AND UE
  // The counters are LUT RAM, so a reset clears their valid flags instead.
  // A transform lost in the reorder memory that began its UE's slot leaves
  // the start owed, and the UE's next transform begins the slot at index 0.
  typedef struct packed {
    logic      owed;
    cw_index_t count;
  } counter_t;

  counter_t    counters [32];
  logic [31:0] counter_valid;
  cw_index_t   cw;
  cw_index_t   cw_next;
  logic [1:0]  kept;
  logic [4:0]  context_id;
  logic        first_entry;
  logic        starting;                          // the running transform begins its UE's slot
  logic [4:0]  next_context;
  logic        clear_now;
  logic [4:0]  clear_context;
  logic        lost_start;

  assign next_context  = {next.parity, next.ue};
  assign clear_now     = emit && current.slot_start;
  assign clear_context = {current.parity, current.ue};
  assign cw_next       = cw + cw_index_t'(kept);
  assign lost_start    = skip && !current.cut && starting;

  // PTRS MEMBERSHIP OF k AND k + 1
  // Groups can touch (8 groups of 4 in M = 36), so the pair is checked
  // against the current group and the one after it. At most one group ends
  // in a step for every pattern the model accepts.
  logic [11:0] k;
  logic [11:0] start [8];
  logic [2:0]  group;
  logic [3:0]  group_count;
  logic [2:0]  group_length;
  logic        ptrs_on;
  logic [11:0] first0;
  logic [11:0] limit0;
  logic [11:0] first1;
  logic [11:0] limit1;
  logic [11:0] after;
  logic        live0;
  logic        live1;
  logic        passed;
  logic        remove_even;
  logic        remove_odd;

  assign after  = start[3'(group + 3'd2)];
  assign live0  = ptrs_on && 4'(group) < group_count;
  assign live1  = ptrs_on && 4'(group) + 4'd1 < group_count;
  assign passed = live0 && k + 12'd2 >= limit0;
  assign remove_even = (live0 && k >= first0 && k < limit0) || (live1 && k >= first1 && k < limit1);
  assign remove_odd  = (live0 && k + 12'd1 >= first0 && k + 12'd1 < limit0)
                    || (live1 && k + 12'd1 >= first1 && k + 12'd1 < limit1);
  assign kept = 2'(!remove_even) + 2'(!remove_odd);
  assign issue = step && !(remove_even && remove_odd);

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && step && passed && live1 && k + 12'd2 >= limit1)
      $fatal(1, "idft_reader: two PTRS groups end in one step");
`endif

  // POSITION STEP
  // Each digit keeps a registered flag of being at its last value, so the
  // carry is found from flags alone.
  logic [SLOTS-1:0][2:0] digit_step;
  logic [SLOTS-1:0]      last_step_flags;
  logic [11:0]           increment;
  logic [11:0]           digit_increment;       // delta of the next carry slot
  logic [2:0] carry_slot;
  always_comb begin
    carry_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) if (!at_last[slot]) carry_slot = 3'(slot);
    digit_step      = digit;
    last_step_flags = at_last;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (3'(slot) < carry_slot) begin
        digit_step[slot]      = '0;
        last_step_flags[slot] = last_zero[slot];
      end else if (3'(slot) == carry_slot) begin
        digit_step[slot]      = digit[slot] + 3'd1;
        last_step_flags[slot] = digit[slot] + 3'd1 == digit_last[slot];
      end
    end
    increment = radix4 && !odd_step ? quarter << 1 : digit_increment;
  end

  // The delta of the next carry is selected a cycle ahead. Slot 0 always
  // holds a stage, so it takes every carry except the one after it reaches
  // its last value, which goes to the lowest upper slot not at its last.
  logic [SLOTS-1:0] upper_carry;               // one-hot, slots 1 and up
  logic [11:0]      upper_delta;
  logic             low_ends;
  always_comb begin
    upper_carry = '0;
    upper_delta = '0;
    for (int slot = 1; slot < SLOTS; slot++) begin
      upper_carry[slot] = !at_last[slot];
      for (int below = 1; below < slot; below++) upper_carry[slot] = upper_carry[slot] && at_last[below];
      upper_delta = upper_delta | (upper_carry[slot] ? delta[slot] : '0);
    end
    low_ends = !at_last[0] && digit[0] + 3'd1 == digit_last[0];
  end

  logic [11:0] digit_increment_next;
  always_comb begin
    digit_increment_next = digit_increment;
    if (step && middle) digit_increment_next = delta[0];
    else if (step && (!radix4 || odd_step)) digit_increment_next = low_ends ? upper_delta : delta[0];
    if (take) digit_increment_next = next_delta[0];
  end

  always_ff @(posedge clock) digit_increment <= digit_increment_next;

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && phase == READ && !(&at_last) && digit_increment != delta[carry_slot])
      $fatal(1, "idft_reader: the delta selected ahead differs from the carry slot's");
`endif

  // The position after the next step is kept in a register, formed a cycle
  // ahead for the next record, for a step and for neither.
  logic [11:0] position_after;
  logic [11:0] after_take;
  logic [11:0] after_step;
  always_comb begin
    logic        middle_stepped;
    logic        odd_stepped;
    logic [11:0] increment_stepped;
    middle_stepped    = pair + 12'd2 == half >> 1;
    odd_stepped       = !middle && radix4 && !odd_step;
    increment_stepped = radix4 && !odd_stepped ? quarter << 1 : digit_increment_next;
    after_step = middle_stepped ? quarter : position_after + increment_stepped;
    after_take = next_half == 12'd2 ? next_quarter
               : next_quarter + (next_radix4 ? next_quarter << 1 : next_delta[0]);
  end

  always_ff @(posedge clock) position_after <= take ? after_take : step ? after_step : position_after;

  always_comb begin
    position_next = position_odd;
    if (step) position_next = position_after;
    if (take) position_next = next_quarter;
  end

  always_ff @(posedge clock) position_odd <= position_next;

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && phase == READ && position_after != (middle ? quarter : position_odd + increment))
      $fatal(1, "idft_reader: the position after the step differs from the position and increment");
`endif

  // The position is compared in each of its next values, and the step and
  // the next record pick the result late.
  function automatic logic written(input logic [11:0] position);
    return position < write_count_next || (write_now_next && position == write_count_next);
  endfunction

  always_comb begin
    logic written_stay;
    logic written_step;
    logic written_new;
    written_stay = written(position_odd);
    written_step = written(position_after);
    written_new  = written(next_quarter);
    written_next = take ? written_new : step ? written_step : written_stay;
    ready_next   = (writer_ahead_next != 7'd0 && !writer_ahead_next[6])
                || (writer_ahead_next == 7'd0 && written_next);
  end

  always_ff @(posedge clock) ready <= !reset && ready_next;

  // SEQUENCE
  always_ff @(posedge clock) begin
    if (reset) begin
      phase           <= IDLE;
      sequence_number <= '0;
      base            <= '0;
      counter_valid   <= '0;
      token_bad       <= 1'b0;
    end else begin
      if (skip) begin
        sequence_number <= sequence_number + 7'd1;
        if (!current.cut) base <= base + 17'(half);
        token_bad <= !current.cut;
        if (current.token) phase <= TOKEN;
      end
      if (step) begin
        pair          <= pair + 12'd1;
        k             <= k + 12'd2;
        middle        <= pair + 12'd2 == half >> 1;
        at_start      <= 1'b0;
        ending        <= pair + 12'd2 == half;
        if (middle) begin
          upper         <= 1'b1;
          digit         <= '0;
          at_last       <= last_zero;
          odd_step      <= 1'b0;
        end else begin
          odd_step <= radix4 && !odd_step;
          if (!radix4 || odd_step) begin
            digit   <= digit_step;
            at_last <= last_step_flags;
          end
        end
        if (passed) begin
          group  <= group + 3'd1;
          first0 <= first1;
          limit0 <= limit1;
          first1 <= after;
          limit1 <= after + 12'(group_length);
        end
        cw <= cw_next;
        if (!(remove_even && remove_odd)) first_entry <= 1'b0;
        if (last_step) begin
          sequence_number <= sequence_number + 7'd1;
          base            <= base + 17'(half);
          token_bad       <= 1'b0;
          if (current.token) phase <= TOKEN;
        end
      end
      if (last_step || lost_start) counter_valid[context_id] <= 1'b1;
      if (clear_now) counter_valid[clear_context] <= 1'b0;
      if (emit) token_bad <= 1'b0;
      if (finish) phase <= IDLE;
      if (take) begin
        phase         <= next.frame ? READ : TOKEN;
        current       <= next;
        pair          <= '0;
        k             <= '0;
        half          <= next_half;
        radix4        <= next_radix4;
        odd_step      <= 1'b0;
        quarter       <= next_quarter;
        digit         <= '0;
        digit_last    <= next_digit_last;
        for (int slot = 0; slot < SLOTS; slot++) begin
          at_last[slot]   <= next_digit_last[slot] == 3'd0;
          last_zero[slot] <= next_digit_last[slot] == 3'd0;
        end
        middle        <= next_half == 12'd2;
        at_start      <= 1'b1;
        ending        <= 1'b0;
        delta         <= next_delta;
        upper         <= 1'b0;
        start         <= next_start;
        group         <= '0;
        group_count   <= next_groups;
        group_length  <= next_group_length;
        ptrs_on       <= next.ptrs_enable;
        first0        <= next_start[0];
        limit0        <= next_start[0] + 12'(next_group_length);
        first1        <= next_start[1];
        limit1        <= next_start[1] + 12'(next_group_length);
        context_id    <= next_context;
        first_entry   <= 1'b1;
        starting      <= next.slot_start;
        // The frame that ends in this cycle writes its count a cycle later,
        // and a slot-start token clears its context in this cycle.
        if (next.slot_start || (clear_now && clear_context == next_context)) cw <= '0;
        else if (last_step && context_id == next_context) cw <= cw_next;
        else if (counter_valid[next_context] && counters[next_context].owed) begin
          cw       <= '0;
          starting <= 1'b1;
        end else if (counter_valid[next_context]) cw <= counters[next_context].count;
        else cw <= '0;
      end
    end
  end

  always_ff @(posedge clock) if (last_step || lost_start) counters[context_id] <= '{owed: lost_start, count: cw_next};

  always_ff @(posedge clock) if (skip) lost_frame <= {current.parity, current.ue, current.symbol};

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && take && next.frame && next_half == 12'd0)
      $fatal(1, "idft_reader: a frame record without a length");
`endif

  // READ PIPELINE
  typedef struct packed {
    logic        valid;
    logic        token;
    logic [1:0]  keep;
    logic        swap;
    cw_index_t   cw;
    logic        slot_start;
  } tag_t;

  tag_t tag [3];

  always_ff @(posedge clock) begin
    tag[0] <= '0;
    if (!reset && (issue || emit)) begin
      tag[0].valid      <= 1'b1;
      tag[0].token      <= emit;
      tag[0].keep       <= {!remove_odd, !remove_even};
      tag[0].swap       <= upper;
      tag[0].cw         <= cw;
      tag[0].slot_start <= starting && first_entry;
    end
    tag[1] <= reset ? '0 : tag[0];
    tag[2] <= reset ? '0 : tag[1];
    read_address <= 12'(base + 17'(pair));
    read_enable  <= issue;
  end

  // The token's fields stay in the running record until its entry is
  // formed, because the next record is taken only after the emit and the
  // token is the last item of its record. Only the lost transform's own
  // token is forced bad, because the token after it can be another frame's
  // when its own never came.
  record_t token_record [3];
  logic    token_force_bad [3];
  always_ff @(posedge clock) begin
    token_record[0]    <= current;
    token_force_bad[0] <= token_bad && {current.parity, current.ue, current.symbol} == lost_frame;
    for (int stage = 1; stage < 3; stage++) begin
      token_record[stage]    <= token_record[stage - 1];
      token_force_bad[stage] <= token_force_bad[stage - 1];
    end
  end

  // OUTPUT FIFO WITH CREDITS FOR READS IN FLIGHT
  symbol_entry_t fifo_in;
  logic          fifo_push;
  logic          fifo_empty;
  logic          fifo_full;
  logic [4:0]    committed;

  logic [4:0] committed_next;
  assign committed_next = committed + 5'(issue || emit) - 5'(out_ready && !fifo_empty);
  assign credit_next    = committed_next < 5'(OUTPUT_DEPTH);

  always_ff @(posedge clock) begin
    if (reset) begin
      committed <= '0;
      credit    <= 1'b1;
    end else begin
      committed <= committed_next;
      credit    <= credit_next;
    end
  end

  idft_fifo #(.WIDTH($bits(symbol_entry_t)), .DEPTH(OUTPUT_DEPTH)) output_fifo (
    .clock     (clock),
    .reset     (reset),
    .push      (fifo_push),
    .push_data (fifo_in),
    .pop       (out_ready && !fifo_empty),
    .head      (out_entry),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );
  assign out_valid = !fifo_empty;

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && fifo_push && fifo_full) $fatal(1, "idft_reader: the output FIFO is written when full");
`endif

  // OUTPUT ENTRIES
  re_t sample_even;
  re_t sample_odd;
  assign sample_even = tag[2].swap ? read_data[1] : read_data[0];
  assign sample_odd  = tag[2].swap ? read_data[0] : read_data[1];

  always_comb begin
    fifo_in   = '0;
    fifo_push = tag[2].valid;
    if (tag[2].token) begin
      fifo_in.token      = 1'b1;
      fifo_in.ue         = token_record[2].ue;
      fifo_in.parity     = token_record[2].parity;
      fifo_in.symbol     = token_record[2].symbol;
      fifo_in.good       = token_record[2].good && !token_force_bad[2];
      fifo_in.timestamp  = token_record[2].value;
      fifo_in.qm         = token_record[2].qm;
      fifo_in.llr_scale  = token_record[2].llr_scale;
      fifo_in.slot_start = token_record[2].slot_start;
    end else begin
      fifo_in.valid      = tag[2].keep == 2'b11 ? 2'b11 : 2'b01;
      fifo_in.re[0]      = tag[2].keep[0] ? sample_even : sample_odd;
      fifo_in.re[1]      = tag[2].keep == 2'b11 ? sample_odd : '0;
      fifo_in.sinr[0]    = token_record[2].value;
      fifo_in.sinr[1]    = tag[2].keep == 2'b11 ? token_record[2].value : '0;
      fifo_in.cw_index   = tag[2].cw;
      fifo_in.ue         = token_record[2].ue;
      fifo_in.parity     = token_record[2].parity;
      fifo_in.symbol     = token_record[2].symbol;
      fifo_in.slot_start = tag[2].slot_start;
      fifo_in.qm         = token_record[2].qm;
      fifo_in.llr_scale  = token_record[2].llr_scale;
    end
  end

  logic unused_fields;
  assign unused_fields = ^{fifo_full, next.token};

endmodule
