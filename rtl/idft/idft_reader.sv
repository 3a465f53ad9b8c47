// Output map, PTRS sample removal, codeword indices and tokens of the transform precoding path.
module idft_reader
  import pusch_pkg::*;
  import idft_tables::*;
#(
  parameter int DEPTH = 4096               // words of one sample in each output bank
) (
  input  logic                     clock,
  input  logic                     reset,

  input  logic                     job_valid,
  input  logic [63:0]              job_data,
  output logic                     job_pop,
  output logic [9:0]               plan_address,          // registered read of the plan ROM
  input  logic [35:0]              plan_word,

  input  logic [19:0]              in_written,
  output logic [19:0]              in_free,
  output logic                     read_enable,
  output logic [$clog2(DEPTH)-1:0] read_address [2],     // bank 0 holds even positions
  input  logic [23:0]              read_data    [2],

  output logic                     out_valid,
  input  logic                     out_ready,
  output symbol_entry_t            out_entry
);

  localparam int BITS = $clog2(DEPTH);
  localparam int OUTPUT_DEPTH = 16;

  function automatic logic not_after(input logic [19:0] a, input logic [19:0] b);
    return $signed(b - a) >= 0;
  endfunction

  // JOB FIELDS
  // frame: 0 token, 12:1 M, 16:13 ue, 17 parity, 21:18 symbol, 22 slot start, 26:23 qm,
  // 34:27 llr_scale, 35 PTRS, 37:36 groups, 38 samples, 54:39 sinr_min, 60:55 length index
  // token: 0 token, 16:13 ue, 17 parity, 21:18 symbol, 22 good, 38:23 timestamp,
  // 42:39 qm, 50:43 llr_scale, 51 slot start
  logic        job_token;
  assign job_token = job_data[0];

  // OUTPUT FIFO WITH CREDITS FOR READS IN FLIGHT
  symbol_entry_t fifo_in;
  logic          fifo_push;
  logic          fifo_empty;
  logic          fifo_full;
  logic [3:0]    in_flight;   // entries between the address and the output FIFO
  logic [4:0]    committed;   // FIFO entries and entries in flight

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

  // FRAME STATE
  logic        running;
  logic        credit;
  logic [11:0] length;
  logic [11:0] k;
  logic [9:0]  k1;
  logic [1:0]  ahead2 [6];       // digits of k + 2 in dimensions 2 and 3
  logic [2:0]  ahead3 [3];
  logic [3:0]  p;
  logic [2:0]  q;
  logic [1:0]  c;
  logic [11:0] delta2 [7];
  logic [11:0] delta3 [4];
  logic [11:0] even2;            // dimension 2 and 3 parts of the positions of k and k + 1
  logic [11:0] odd2;
  logic [11:0] even3;
  logic [11:0] odd3;
  logic [11:0] pick2 [2];        // deltas from k + 1 to k + 2 and from k + 2 to k + 3
  logic [11:0] pick3 [2];
  logic [11:0] start [8];
  logic [2:0]  group;
  logic [3:0]  group_count;
  logic [2:0]  group_length;
  logic        ptrs_on;
  logic [11:0] next_length;      // shape of the frame being prepared
  logic        next_four;
  logic [3:0]  next_count;
  logic [2:0]  next_group_length;

  logic        prepared;
  logic        frame_ready;
  logic        begin_frame;
  logic        emit_token;
  logic        step;
  logic        issue;            // a step that reads at least one sample
  logic        frame_done;

  typedef struct packed {
    logic        valid;
    logic [1:0]  keep;
    cw_index_t   cw;
    logic        slot_start;
  } tag_t;

  tag_t tag_b, tag_0, tag_1, tag_2;

  // The ring check is registered and cleared while a frame runs. Its length
  // is taken at the start of preparation, which is eight cycles ahead of
  // prepared, and in_free moves only at the end of a frame, so the check is
  // never stale.
  logic        ring_ready;
  always_ff @(posedge clock)
    ring_ready <= !reset && !running && not_after(in_free + 20'(next_length), in_written);

  // quiet is !running && in_flight == 0, formed from the next values of both
  // and held in a register to keep the reader's state off the token emission.
  logic        quiet;
  always_ff @(posedge clock)
    quiet <= reset || (!begin_frame && (!running || frame_done) && !issue
                       && !tag_b.valid && !tag_0.valid && !tag_1.valid);

  // Preparation starts only on a frame at the head and prepared falls when
  // that frame begins, so prepared alone says that the head is that frame.
  assign frame_ready = prepared && quiet && ring_ready;

`ifndef SYNTHESIS
  always_ff @(posedge clock) begin
    if (!reset && frame_ready && !not_after(in_free + 20'(job_data[12:1]), in_written))
      $fatal(1, "idft_reader: a frame begins on a stale ring check");
    if (!reset && prepared && !(job_valid && !job_token))
      $fatal(1, "idft_reader: prepared without a frame at the head");
    if (!reset && quiet != (!running && in_flight == 0))
      $fatal(1, "idft_reader: quiet differs from the reader's state");
  end
`endif
  assign begin_frame = frame_ready;
  assign emit_token  = job_valid && job_token && quiet && credit;
  assign step        = running && credit;
  assign frame_done  = step && k + 12'd2 == length;
  assign job_pop     = emit_token || begin_frame;

  // The output FIFO and the reads in flight are counted in one register, to
  // keep an adder off the credit.
  always_ff @(posedge clock) begin
    if (reset) committed <= '0;
    else committed <= committed + 5'(issue) + 5'(emit_token) - 5'(out_ready && !fifo_empty);
  end
  assign credit = committed < 5'(OUTPUT_DEPTH - 1);

`ifndef SYNTHESIS
  logic [4:0] fifo_level;
  always_ff @(posedge clock) begin
    if (reset) fifo_level <= '0;
    else fifo_level <= fifo_level + 5'(fifo_push) - 5'(out_ready && !fifo_empty);
    if (!reset && committed != fifo_level + 5'(in_flight))
      $fatal(1, "idft_reader: the credit count differs from the FIFO level and the reads in flight");
  end
`endif

  // NEXT FRAME
  // A frame's job leaves the queue as it begins, so the next frame's reader
  // words are fetched and its PTRS group starts formed, one a cycle, while
  // this one is read out.
  logic        preparing;
  logic [2:0]  prepare_count;
  logic        fetch_valid [2];
  logic [1:0]  fetch_number [2];
  logic [35:0] fetch_word;
  logic [11:0] next_delta2 [7];
  logic [11:0] next_delta3 [4];
  logic [3:0]  next_p;
  logic [2:0]  next_q;
  logic [1:0]  next_c;
  logic [4:0]  next_context;     // slot parity and UE
  logic        next_slot_start;

  logic [11:0] m;
  logic [2:0]  ptrs_code;        // groups, samples
  logic        groups_of_four;
  assign m              = job_data[12:1];
  assign ptrs_code      = {job_data[37:36], job_data[38]};
  assign groups_of_four = ptrs_code != 3'b000 && ptrs_code != 3'b010;

  // Start i is (multiple >> shift) + offset with multiple = (2i + 1) M for
  // groups of two and i M for groups of four, whose first and last groups
  // sit at 0 and M - 4 instead.
  logic [14:0] multiple;
  logic [14:0] multiple_step;
  logic        shift_three;
  logic [11:0] offset;
  logic [11:0] next_start [8];
  logic [11:0] start_value;
  always_comb begin
    if (next_four && prepare_count == 3'd0) start_value = '0;
    else if (next_four && 4'(prepare_count) == next_count - 4'd1) start_value = next_length - 12'd4;
    else start_value = 12'(shift_three ? multiple >> 3 : multiple >> 2) + offset;
  end

  always_ff @(posedge clock) begin
    fetch_word      <= plan_word;
    fetch_number[0] <= prepare_count[1:0];
    fetch_number[1] <= fetch_number[0];
    if (reset) begin
      preparing      <= 1'b0;
      prepared       <= 1'b0;
      fetch_valid[0] <= 1'b0;
      fetch_valid[1] <= 1'b0;
    end else begin
      fetch_valid[0] <= preparing && prepare_count < 3'(PLAN_READER_WORDS);
      fetch_valid[1] <= fetch_valid[0];
      if (!preparing && !prepared && job_valid && !job_token) begin
        preparing     <= 1'b1;
        prepare_count <= '0;
        plan_address  <= 10'(PLAN_READER_BASE) + 10'({job_data[60:55], 2'b00});
        next_context  <= {job_data[17], job_data[16:13]};
        next_slot_start <= job_data[22];
        next_length   <= m;
        next_four     <= groups_of_four;
        next_count    <= ptrs_code[2] ? 4'd8 : ptrs_code[1] ? 4'd4 : 4'd2;
        next_group_length <= job_data[38] ? 3'd4 : 3'd2;
        multiple      <= groups_of_four ? '0 : 15'(m);
        multiple_step <= groups_of_four ? 15'(m) : 15'(m) << 1;
        shift_three   <= ptrs_code[2] || ptrs_code == 3'b010;
        offset        <= !groups_of_four ? 12'hfff : ptrs_code[2] ? (m >> 4) - 12'd2 : (m >> 3) - 12'd2;
      end else if (preparing) begin
        prepare_count <= prepare_count + 3'd1;
        plan_address  <= plan_address + 10'd1;
        multiple      <= multiple + multiple_step;
        next_start[prepare_count] <= start_value;
        if (prepare_count == 3'd7) preparing <= 1'b0;
      end
      if (preparing && prepare_count == 3'd7) prepared <= 1'b1;
      if (begin_frame) prepared <= 1'b0;
    end
    if (fetch_valid[1]) begin
      case (fetch_number[1])
        2'd0: for (int i = 0; i < 3; i++) next_delta2[i] <= fetch_word[12*i +: 12];
        2'd1: for (int i = 0; i < 3; i++) next_delta2[i + 3] <= fetch_word[12*i +: 12];
        2'd2: for (int i = 0; i < 3; i++) next_delta3[i] <= fetch_word[12*i +: 12];
        default: begin
          next_delta2[6] <= fetch_word[11:0];
          next_delta3[3] <= fetch_word[23:12];
          next_p         <= fetch_word[27:24];
          next_q         <= fetch_word[30:28];
          next_c         <= fetch_word[32:31];
        end
      endcase
    end
  end

  // CODEWORD INDEX PER SLOT PARITY AND UE
  // The counters are LUT RAM, so a reset clears their valid flags instead.
  cw_index_t   counters [32];
  logic [31:0] counter_valid;
  cw_index_t   cw;               // samples kept before the last step
  logic [1:0]  kept;             // samples kept by the last step, added at the next one
  logic        closing;          // the frame ended in the previous cycle
  logic [4:0]  context_id;
  logic        first_entry;
  cw_index_t   cw_total;
  cw_index_t   next_cw;
  logic        clear_pending;
  logic [4:0]  clear_context;
  assign cw_total = cw + cw_index_t'(kept);

  // The next frame's count is read in its first preparation cycle, once its
  // context is registered. The frame still running writes its own count
  // later, so a close of that context replaces the value read.
  always_ff @(posedge clock) begin
    if (closing && context_id == next_context)
      next_cw <= next_slot_start ? '0 : cw_total;
    else if (preparing && prepare_count == 3'd0)
      next_cw <= next_slot_start || !counter_valid[next_context] ? '0 : counters[next_context];
  end

  // A slot-start token clears its context a cycle after the pop. The next
  // frame reads its count two cycles after the pop at the earliest.
  always_ff @(posedge clock) begin
    clear_pending <= !reset && emit_token && job_data[51];
    clear_context <= {job_data[17], job_data[16:13]};
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && begin_frame && (next_context != {job_data[17], job_data[16:13]}
        || next_cw != (job_data[22] || !counter_valid[{job_data[17], job_data[16:13]}]
                       ? '0 : counters[{job_data[17], job_data[16:13]}])))
      $fatal(1, "idft_reader: a frame begins on a stale codeword count");
`endif

  // DIGITS AND DELTAS
  // k is even, so k1 + 1 stays within the first digit. Dimensions 2 and 3
  // step their parts of the position by a delta from the plan, chosen by how
  // many of the lowest digits wrap (delta2[j], delta3[j]). The digits run two
  // ahead of k and the deltas are picked a step early, to keep the digit
  // carries off the adders.
  function automatic logic [7:0] reverse_digits(input logic [7:0] value, input int bits);
    logic [7:0] out;
    out = '0;
    for (int d = 0; d < 4; d++) begin
      if (2 * d + 1 < bits) out = (out << 2) | 8'((value >> (2 * d)) & 8'd3);
    end
    if (bits % 2 == 1) out = (out << 1) | 8'((value >> (bits - 1)) & 8'd1);
    return out;
  endfunction

  logic [1:0]  ahead2_next [6];  // digits of k + 4
  logic [2:0]  ahead3_next [3];
  logic [11:0] pick2_next [2];
  logic [11:0] pick3_next [2];
  always_comb begin
    logic       carry;
    logic [2:0] run2;
    logic [1:0] run3;
    logic       open;

    // trailing top digits above digit 0
    run2 = 3'd1;
    open = 1'b1;
    for (int i = 1; i < 6; i++) begin
      if (open && 3'(i) < q && ahead2[i] == 2'd2) run2 = run2 + 3'd1;
      else open = 1'b0;
    end
    run3 = 2'd1;
    open = 1'b1;
    for (int i = 1; i < 3; i++) begin
      if (open && 2'(i) < c && ahead3[i] == 3'd4) run3 = run3 + 2'd1;
      else open = 1'b0;
    end
    pick2_next[0] = delta2[q != 0 && ahead2[0] == 2'd1 ? run2 : 3'd0];
    pick2_next[1] = delta2[q != 0 && ahead2[0] == 2'd0 ? run2 : 3'd0];
    pick3_next[0] = delta3[c != 0 && ahead3[0] == 3'd3 ? run3 : 2'd0];
    pick3_next[1] = delta3[c != 0 && ahead3[0] == 3'd2 ? run3 : 2'd0];

    // add two
    carry = ahead2[0] != 2'd0;
    ahead2_next[0] = q == 0 ? 2'd0 : ahead2[0] == 2'd0 ? 2'd2 : ahead2[0] - 2'd1;
    for (int i = 1; i < 6; i++) begin
      ahead2_next[i] = ahead2[i];
      if (carry && 3'(i) < q) begin
        ahead2_next[i] = ahead2[i] == 2'd2 ? 2'd0 : ahead2[i] + 2'd1;
        carry = ahead2[i] == 2'd2;
      end
    end
    carry = ahead3[0] >= 3'd3;
    ahead3_next[0] = c == 0 ? 3'd0 : ahead3[0] >= 3'd3 ? ahead3[0] - 3'd3 : ahead3[0] + 3'd2;
    for (int i = 1; i < 3; i++) begin
      ahead3_next[i] = ahead3[i];
      if (carry && 2'(i) < c) begin
        ahead3_next[i] = ahead3[i] == 3'd4 ? 3'd0 : ahead3[i] + 3'd1;
        carry = ahead3[i] == 3'd4;
      end
    end
  end

  // POSITIONS OF k AND k + 1
  logic [7:0]  reversed;
  logic [11:0] sum_even;
  logic [11:0] sum_odd;
  always_comb begin
    case (p)
      4'd3:    reversed = reverse_digits(8'(k1 >> 2), 1);
      4'd4:    reversed = reverse_digits(8'(k1 >> 2), 2);
      4'd5:    reversed = reverse_digits(8'(k1 >> 2), 3);
      4'd6:    reversed = reverse_digits(8'(k1 >> 2), 4);
      4'd7:    reversed = reverse_digits(8'(k1 >> 2), 5);
      4'd8:    reversed = reverse_digits(8'(k1 >> 2), 6);
      4'd9:    reversed = reverse_digits(8'(k1 >> 2), 7);
      4'd10:   reversed = reverse_digits(8'(k1 >> 2), 8);
      default: reversed = '0;
    endcase
    sum_even = {2'b00, reversed, k1[1:0]} + even2 + even3;
    sum_odd  = {2'b00, reversed, k1[1], 1'b1} + odd2 + odd3;
  end

  // PTRS MEMBERSHIP OF k AND k + 1
  // Groups can touch (8 groups of 4 in M = 36), so the pair is checked
  // against the current group and the one after it. Both are held in
  // registers with their limits, and the group after them is looked up
  // ahead. The model accepts only groups in increasing order, so at most
  // one group ends in a step.
  logic        remove_even;
  logic        remove_odd;
  logic        passed;
  logic [11:0] first0;
  logic [11:0] limit0;
  logic [11:0] first1;
  logic [11:0] limit1;
  logic [11:0] after;
  logic        live0;
  logic        live1;
  assign after  = start[3'(group + 3'd2)];
  assign live0  = ptrs_on && 4'(group) < group_count;
  assign live1  = ptrs_on && 4'(group) + 4'd1 < group_count;
  assign passed = live0 && k + 12'd2 >= limit0;
  assign remove_even = (live0 && k >= first0 && k < limit0) || (live1 && k >= first1 && k < limit1);
  assign remove_odd  = (live0 && k + 12'd1 >= first0 && k + 12'd1 < limit0)
                    || (live1 && k + 12'd1 >= first1 && k + 12'd1 < limit1);

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (!reset && step && passed && live1 && k + 12'd2 >= limit1)
      $fatal(1, "idft_reader: two PTRS groups end in one step");
`endif

  // FRAME SEQUENCE
  logic [3:0]  ue;
  logic        parity;
  logic [3:0]  symbol;
  logic        slot_start;
  logic [3:0]  qm;
  logic [7:0]  llr_scale;
  sinr_t       sinr_min;

  always_ff @(posedge clock) begin
    if (reset) begin
      running       <= 1'b0;
      in_free       <= '0;
      counter_valid <= '0;
    end else begin
      if (begin_frame) begin
        running     <= 1'b1;
        length      <= job_data[12:1];
        ue          <= job_data[16:13];
        parity      <= job_data[17];
        symbol      <= job_data[21:18];
        slot_start  <= job_data[22];
        qm          <= job_data[26:23];
        llr_scale   <= job_data[34:27];
        ptrs_on     <= job_data[35];
        sinr_min    <= job_data[54:39];
        p           <= next_p;
        q           <= next_q;
        c           <= next_c;
        delta2      <= next_delta2;
        delta3      <= next_delta3;
        even2       <= '0;
        odd2        <= next_delta2[0];
        even3       <= '0;
        odd3        <= next_delta3[0];
        pick2       <= '{next_delta2[0], next_delta2[1]};
        pick3       <= '{next_delta3[0], next_delta3[0]};
        for (int i = 0; i < 6; i++) ahead2[i] <= '0;
        for (int i = 0; i < 3; i++) ahead3[i] <= '0;
        ahead2[0]   <= next_q != 0 ? 2'd2 : 2'd0;
        ahead3[0]   <= next_c != 0 ? 3'd2 : 3'd0;
        start        <= next_start;
        group_count  <= next_count;
        group_length <= next_group_length;
        group        <= '0;
        first0       <= next_start[0];
        limit0       <= next_start[0] + 12'(next_group_length);
        first1       <= next_start[1];
        limit1       <= next_start[1] + 12'(next_group_length);
        k            <= '0;
        k1           <= '0;
        context_id   <= next_context;
        cw           <= next_cw;
        kept         <= '0;
        first_entry  <= 1'b1;
      end

      // A UE whose first symbol of the slot is masked whole starts the slot
      // with a token, which restarts its codeword index.
      if (clear_pending) counter_valid[clear_context] <= 1'b0;

      if (step) begin
        k  <= k + 12'd2;
        k1 <= (k1 + 10'd2) & 10'((1 << p) - 1);
        ahead2 <= ahead2_next;
        ahead3 <= ahead3_next;
        pick2  <= pick2_next;
        pick3  <= pick3_next;
        even2  <= odd2 + pick2[0];
        odd2   <= odd2 + pick2[0] + pick2[1];
        even3  <= odd3 + pick3[0];
        odd3   <= odd3 + pick3[0] + pick3[1];
        if (passed) begin
          group  <= group + 3'd1;
          first0 <= first1;
          limit0 <= limit1;
          first1 <= after;
          limit1 <= after + 12'(group_length);
        end
        cw   <= cw_total;
        kept <= 2'(!remove_even) + 2'(!remove_odd);
        if (!(remove_even && remove_odd)) first_entry <= 1'b0;
        if (frame_done) begin
          running    <= 1'b0;
          in_free    <= in_free + 20'(length);
          counter_valid[context_id] <= 1'b1;
        end
      end
    end
  end

  // The count of a frame's last step reaches cw a cycle later, so the UE's
  // counter is written then, before the next frame can begin.
  always_ff @(posedge clock) begin
    closing <= !reset && frame_done;
    if (closing) counters[context_id] <= cw_total;
  end

  // READ PIPELINE
  assign issue = step && !(remove_even && remove_odd);
  logic [11:0] sum_even_b;
  logic [11:0] sum_odd_b;
  logic [19:0] base_b;

  always_ff @(posedge clock) begin
    sum_even_b  <= sum_even;
    sum_odd_b   <= sum_odd;
    base_b      <= in_free;
    // A reset of one cycle can meet a step, so the tag is cleared in reset
    // as well, or a stale entry would leave after it.
    tag_b <= '0;
    if (issue && !reset) begin
      tag_b.valid      <= 1'b1;
      tag_b.keep       <= {!remove_odd, !remove_even};
      tag_b.cw         <= cw_total;
      tag_b.slot_start <= slot_start && first_entry;
    end
  end

  logic [19:0] slot_even;
  logic [19:0] slot_odd;
  assign slot_even = base_b + 20'(sum_even_b);
  assign slot_odd  = base_b + 20'(sum_odd_b);

  always_ff @(posedge clock) begin
    read_address[0] <= BITS'(slot_even[19:1]);
    read_address[1] <= BITS'(slot_odd[19:1]);
    tag_0 <= reset ? '0 : tag_b;
    tag_1 <= reset ? '0 : tag_0;
    tag_2 <= reset ? '0 : tag_1;
  end
  assign read_enable = tag_0.valid;

  always_ff @(posedge clock) begin
    if (reset) in_flight <= '0;
    else in_flight <= in_flight + 4'(issue) - 4'(tag_2.valid);
  end

  logic [23:0] sample_even;
  logic [23:0] sample_odd;
  always_ff @(posedge clock) begin
    sample_even <= read_data[0];
    sample_odd  <= read_data[1];
  end

  logic unused_fields;
  assign unused_fields = ^{fifo_full, slot_even[0], slot_odd[0], job_data[63:61]};

  // OUTPUT ENTRIES
  always_comb begin
    fifo_in   = '0;
    fifo_push = 1'b0;
    if (tag_2.valid) begin
      fifo_push           = 1'b1;
      fifo_in.valid       = tag_2.keep == 2'b11 ? 2'b11 : 2'b01;
      fifo_in.re[0]       = tag_2.keep[0] ? sample_even : sample_odd;
      fifo_in.re[1]       = sample_odd;
      if (tag_2.keep != 2'b11) fifo_in.re[1] = '0;
      fifo_in.sinr[0]     = sinr_min;
      fifo_in.sinr[1]     = tag_2.keep == 2'b11 ? sinr_min : '0;
      fifo_in.cw_index    = tag_2.cw;
      fifo_in.ue          = ue;
      fifo_in.parity      = parity;
      fifo_in.symbol      = symbol;
      fifo_in.slot_start  = tag_2.slot_start;
      fifo_in.qm          = qm;
      fifo_in.llr_scale   = llr_scale;
    end else begin
      fifo_push           = emit_token;
      fifo_in.token       = 1'b1;
      fifo_in.ue          = job_data[16:13];
      fifo_in.parity      = job_data[17];
      fifo_in.symbol      = job_data[21:18];
      fifo_in.good        = job_data[22];
      fifo_in.timestamp   = job_data[38:23];
      fifo_in.qm          = job_data[42:39];
      fifo_in.llr_scale   = job_data[50:43];
      fifo_in.slot_start  = job_data[51];
    end
  end

endmodule
