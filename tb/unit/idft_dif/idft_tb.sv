// Unit testbench of the transform precoding path against the model, bit for bit and cycle for cycle.
module idft_tb;
  import pusch_pkg::*;

  localparam int WAIT_CYCLES = 200000;

  logic          clock = 1'b0;
  logic          reset = 1'b1;
  logic          in_valid = 1'b0;
  walk_entry_t   in_entry = '0;
  int            in_mark = -1;     // transform whose last pair is offered
  logic          out_ready;
  logic          dut_out_valid;
  symbol_entry_t dut_out_entry;
  logic          dut_overflow;

  always #4 clock = ~clock;

`ifdef REPLAY
  idft_replay dut (
    .mark     (in_mark),
`else
  pusch_tp_path dut (
`endif
    .clock    (clock),
    .reset    (reset),
    .in_valid (in_valid),
    .in_entry (in_entry),
    .out_valid(dut_out_valid),
    .out_ready(out_ready),
    .out_entry(dut_out_entry),
    .overflow (dut_overflow)
  );

  longint cycle = 0;

  always @(posedge clock) cycle <= cycle + 1;

  // PLANTED FAULTS
  // Each fault changes what the checks see at the ports, so it needs no
  // knowledge of the RTL inside.
  string         fault;
  logic          out_valid;
  symbol_entry_t out_entry;
  logic          overflow;
  int            handshakes = 0;
  logic          delayed_valid [4];
  symbol_entry_t delayed_entry [4];
  int            waiting_kind = 0;    // kind of the next expected item, registered
  int            losable_count = 0;   // samples taken of the losable frame now due
  logic          fault_pulse = 1'b0;
  int            token_class = 0;     // class of the next token to leave

  initial if (!$value$plusargs("fault=%s", fault)) fault = "none";

  always @(posedge clock) begin
    if (out_valid && out_ready) handshakes <= handshakes + 1;
    delayed_valid[0] <= dut_out_valid;
    delayed_entry[0] <= dut_out_entry;
    for (int n = 1; n < 4; n++) begin
      delayed_valid[n] <= delayed_valid[n - 1];
      delayed_entry[n] <= delayed_entry[n - 1];
    end
  end

  always_comb begin
    out_valid = dut_out_valid;
    out_entry = dut_out_entry;
    overflow  = dut_overflow;
    case (fault)
      "value":    if (handshakes == 1000 && !dut_out_entry.token) out_entry.re[0].i[0] = !dut_out_entry.re[0].i[0];
      // Four more output registers, with the output always ready.
      "delay": begin
        out_valid = delayed_valid[3];
        out_entry = delayed_entry[3];
      end
      // The entry changes while it waits for out_ready.
      "hold":     if (!out_ready && !dut_out_entry.token) out_entry.re[0].q[0] = !dut_out_entry.re[0].q[0];
      "reset":    if (reset) out_valid = 1'b1;
      "overflow": overflow = 1'b0;
      // A losable frame's samples are hidden, all of them or those after its tenth, and the
      // last two also turn its token bad and add an overflow pulse.
      "lost_good": if (waiting_kind == 2 && !dut_out_entry.token) out_valid = 1'b0;
      "lost", "partial": begin
        if (waiting_kind == 2 && !dut_out_entry.token && (fault == "lost" || losable_count >= 10))
          out_valid = 1'b0;
        if (waiting_kind == 2 && dut_out_entry.token) out_entry.good = 1'b0;
        overflow = dut_overflow || fault_pulse;
      end
      // The verdict rule broken for one class of token.
      "other_bad": if (dut_out_entry.token && token_class == 1) out_entry.good = 1'b0;
      "own_good":  if (dut_out_entry.token && token_class == 2) out_entry.good = 1'b1;
      "later_bad": if (dut_out_entry.token && token_class == 3) out_entry.good = 1'b0;
      default: ;
    endcase
  end

  always @(posedge clock)
    fault_pulse <= (fault == "lost" || fault == "partial") && waiting_kind == 2 && dut_out_valid && out_ready
                   && dut_out_entry.token;

  // TOKEN CLASSES
  // Each input token is classed by what came before it at the input: 1 the
  // token of another frame that cuts an open transform, 2 a cut frame's own
  // token with no first entry since the cut, 3 a token with the UE, parity
  // and symbol of a frame cut before the last first entry, 0 any other.
  // Tokens leave in input order, so the classes wait in a queue.
  typedef logic [8:0] key_t;
  int   token_classes [$];
  logic input_open = 1'b0;
  key_t open_key;
  logic cut_waiting = 1'b0;
  key_t cut_key;
  logic stale_valid = 1'b0;
  key_t stale_key;

  always @(posedge clock) begin
    key_t key;
    int   class_of;
    key = {in_entry.ue, in_entry.parity, in_entry.symbol};
    if (reset) begin
      token_classes.delete();
      input_open  = 1'b0;
      cut_waiting = 1'b0;
      stale_valid = 1'b0;
    end else begin
      if (out_valid && out_ready && dut_out_entry.token && token_classes.size() > 0) void'(token_classes.pop_front());
      if (in_valid && in_entry.token) begin
        class_of = 0;
        if (input_open) class_of = key == open_key ? 2 : 1;
        else if (cut_waiting && key == cut_key) class_of = 2;
        else if (stale_valid && key == stale_key) class_of = 3;
        if (input_open && key != open_key) begin
          cut_waiting = 1'b1;
          cut_key     = open_key;
        end else if (class_of == 2) begin
          cut_waiting = 1'b0;
        end
        input_open = 1'b0;
        token_classes.push_back(class_of);
      end else if (in_valid) begin
        if (in_entry.first && (input_open || cut_waiting)) begin
          stale_valid = 1'b1;
          stale_key   = input_open ? open_key : cut_key;
        end
        if (in_entry.first) begin
          cut_waiting = 1'b0;
          input_open  = 1'b1;
          open_key    = key;
        end
        if (in_entry.last) input_open = 1'b0;
      end
    end
    token_class <= token_classes.size() > 0 ? token_classes[0] : 0;
  end

  // OUTPUT STALLS
  // The consumer shares the reset, so it takes nothing while reset is asserted.
  // Hold windows count input cycles from the run's first, and a hold for
  // an overflow ends in the cycle after the pulse.
  typedef struct {
    longint first;
    longint last;
  } window_t;
  int      stall_percent;
  logic    ready_draw = 1'b1;
  logic    hold = 1'b0;
  logic    window_hold = 1'b0;
  window_t windows [$];
  longint  stimulus_base = -1;         // cycle that takes an entry of input cycle 0
  longint  first_input = -1;           // cycle due to take the first entry
  int      hold_until = 0;             // overflow pulses to wait for
  int      overflows = 0;

  initial if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;

  always @(posedge clock) begin
    logic   in_window;
    longint run_cycle;
    in_window   = 1'b0;
    run_cycle = cycle + 1 - stimulus_base;
    if (stimulus_base >= 0)
      foreach (windows[n]) if (run_cycle >= windows[n].first && run_cycle <= windows[n].last) in_window = 1'b1;
    ready_draw  <= $urandom_range(99) >= stall_percent;
    window_hold <= in_window;
  end
  assign out_ready = ready_draw && !reset && !hold && !window_hold && overflows >= hold_until;

  // FILES
  string directory;
  int    stimulus_file;
  int    expected_file;
  int    timing_file;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) directory = "build/unit/idft_dif";
    stimulus_file = $fopen({directory, "/stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/expected.txt"}, "r");
    timing_file   = $fopen({directory, "/timing.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0 || timing_file == 0) begin
      $display("idft_tb: cannot open the files in %s", directory);
      $fatal(1);
    end
  end

  // CHECKS
  // Every check keeps its own count of failures, and the summary prints them all.
  typedef enum int {VALUES, LATENCY, BOUND, PERIOD, OVERFLOW, PROTOCOL, RESETS, CHECKS} check_t;
  string check_names [CHECKS] = '{"values", "latency", "bound", "period", "overflow", "protocol", "resets"};
  int    check_failed [CHECKS];
  int    check_run [CHECKS];

  initial foreach (check_failed[n]) begin
    check_failed[n] = 0;
    check_run[n] = 0;
  end

  task automatic fail(input check_t check, input string message);
    check_failed[check]++;
    if (check_failed[check] <= 10) $display("idft_tb: cycle %0d %s: %s", cycle, check_names[check], message);
  endtask

  // DRIVE
  // Stimulus codes: -1 an entry offered in reset, -2 wait until a count of
  // items of the segment has come out, -3 reset for a count of cycles, -4
  // hold the output or release it. Codes -2 to -4 carry their count and the
  // idle cycles after the wait (-2) or before the action (-3, -4). A wait
  // also carries the overflow pulses due since the last wait, or -1.
  int sent = 0;
  int overflows_waited = 0;
  int lost_transforms = 0;
  int lost_waited = 0;
  bit driving_done = 0;
  bit traffic = 0;
  int segment_out = 0;

  initial begin
    int values [23];
    int fields;

    repeat (8) @(posedge clock);
    reset <= 1'b0;
    traffic = 1;
    repeat (4) @(posedge clock);
    stimulus_base = cycle;
    while (!$feof(stimulus_file)) begin
      fields = 0;
      for (int f = 0; f < 23; f++) if ($fscanf(stimulus_file, "%d", values[f]) == 1) fields++;
      if (fields == 0 && $feof(stimulus_file)) break;
      if (fields != 23) begin
        $display("idft_tb: stimulus line %0d has %0d fields", sent + 1, fields);
        $fatal(1);
      end

      if (sent == 0 && first_input < 0 && values[0] >= -1)
        first_input = stimulus_base + (values[0] > 0 ? values[0] : 0);
      if (values[0] < -1) begin
        reset    <= 1'b0;
        in_valid <= 1'b0;
        in_entry <= '0;
        in_mark  <= -1;
        case (values[0])
          -2: begin
            int waited;
            waited = 0;
            while (segment_out < values[1] && waited < WAIT_CYCLES) begin
              @(posedge clock);
              waited++;
            end
            if (segment_out < values[1])
              fail(VALUES, $sformatf("%0d of %0d items out after %0d cycles", segment_out, values[1], waited));
            repeat (values[2]) @(posedge clock);
            if (values[3] >= 0) begin
              check_run[OVERFLOW]++;
              if (overflows - overflows_waited != values[3] + lost_transforms - lost_waited)
                fail(OVERFLOW, $sformatf("%0d overflow pulses since the last wait, want %0d",
                                         overflows - overflows_waited, values[3] + lost_transforms - lost_waited));
            end
            overflows_waited = overflows;
            lost_waited      = lost_transforms;
          end
          -3: begin
            repeat (values[2]) @(posedge clock);
            reset <= 1'b1;
            repeat (values[1]) @(posedge clock);
          end
          -4: begin
            repeat (values[2]) @(posedge clock);
            if (values[1] == 2) hold_until = overflows + 1;
            else hold <= values[1] != 0;
          end
          default: begin
            $display("idft_tb: stimulus code %0d", values[0]);
            $fatal(1);
          end
        endcase
        continue;
      end

      reset <= values[0] == -1;
      if (values[0] > 0) begin
        in_valid <= 1'b0;
        in_entry <= '0;
        in_mark  <= -1;
        repeat (values[0]) @(posedge clock);
      end
      in_valid                     <= 1'b1;
      in_mark                      <= values[22];
      in_entry                     <= '0;
      in_entry.valid               <= 2'(values[1]);
      in_entry.re[0].i             <= 12'(values[2]);
      in_entry.re[0].q             <= 12'(values[3]);
      in_entry.re[1].i             <= 12'(values[4]);
      in_entry.re[1].q             <= 12'(values[5]);
      in_entry.ue                  <= 4'(values[6]);
      in_entry.parity              <= 1'(values[7]);
      in_entry.symbol              <= 4'(values[8]);
      in_entry.slot_start          <= 1'(values[9]);
      in_entry.first               <= 1'(values[10]);
      in_entry.last                <= 1'(values[11]);
      in_entry.token               <= 1'(values[12]);
      in_entry.good                <= 1'(values[13]);
      in_entry.timestamp           <= 16'(values[14]);
      in_entry.transform_precoding <= 1'b1;
      in_entry.qm                  <= 4'(values[15]);
      in_entry.llr_scale           <= 8'(values[16]);
      in_entry.prb_count           <= 9'(values[17]);
      in_entry.ptrs_enable         <= 1'(values[18]);
      in_entry.ptrs_groups         <= 2'(values[19]);
      in_entry.ptrs_samples        <= 1'(values[20]);
      in_entry.sinr_min            <= 16'(values[21]);
      sent++;
      @(posedge clock);
    end
    reset    <= 1'b0;
    in_valid <= 1'b0;
    in_entry <= '0;
    in_mark  <= -1;
    driving_done = 1;
  end

  // EXPECTED ITEMS AND TIMING
  // An item with token -1 ends a reset segment. Item field 13 is the
  // transform whose last sample it is. Token 2 and 3 are the samples and
  // token of a frame that the reorder memory may lose.
  typedef int item_t [14];
  item_t expected [$];
  int    segment_ends = 0;

  typedef struct {
    int transform;
    int length;
    int latency;     // -1 for the bound alone
    int tolerance;
    int bound;
  } latency_t;
  typedef struct {
    int length;
    int earlier;
    int later;
    int limit;
  } period_t;
  latency_t latencies [$];
  period_t  periods [$];
  int       overflows_expected = -1;

  initial begin
    item_t item;
    int    fields;
    string kind;
    while (!$feof(expected_file)) begin
      fields = 0;
      for (int f = 0; f < 14; f++) if ($fscanf(expected_file, "%d", item[f]) == 1) fields++;
      if (fields == 14) begin
        if (item[0] == -1) segment_ends++;
        expected.push_back(item);
      end else if (fields > 0 || !$feof(expected_file)) begin
        $display("idft_tb: expected line %0d has %0d fields", expected.size() + 1, fields);
        $fatal(1);
      end
    end
    while ($fscanf(timing_file, "%s", kind) == 1) begin
      if (kind == "L") begin
        latency_t row;
        if ($fscanf(timing_file, "%d %d %d %d %d", row.transform, row.length, row.latency, row.tolerance,
                    row.bound) != 5) begin
          $display("idft_tb: timing line L %0d is short", latencies.size() + 1);
          $fatal(1);
        end
        latencies.push_back(row);
      end else if (kind == "P") begin
        period_t row;
        if ($fscanf(timing_file, "%d %d %d %d", row.length, row.earlier, row.later, row.limit) != 4) begin
          $display("idft_tb: timing line P %0d is short", periods.size() + 1);
          $fatal(1);
        end
        periods.push_back(row);
      end else if (kind == "H") begin
        window_t row;
        if ($fscanf(timing_file, "%d %d", row.first, row.last) != 2) begin
          $display("idft_tb: timing line H %0d is short", windows.size() + 1);
          $fatal(1);
        end
        windows.push_back(row);
      end else if (kind == "O") begin
        if ($fscanf(timing_file, "%d", overflows_expected) != 1) begin
          $display("idft_tb: timing line O is short");
          $fatal(1);
        end
      end else begin
        $display("idft_tb: timing line of kind %s", kind);
        $fatal(1);
      end
    end
    if (overflows_expected < 0) begin
      $display("idft_tb: timing file has no overflow line");
      $fatal(1);
    end
  end

  longint input_cycle [int];
  longint output_cycle [int];
  bit     first_taken = 1'b0;

  // The hold windows are counted from the cycle that takes input cycle 0.
  always @(posedge clock)
    if (!reset && in_valid && !first_taken) begin
      first_taken = 1'b1;
      if (windows.size() > 0 && (stimulus_base < 0 || cycle != first_input)) begin
        $display("idft_tb: the first entry is taken in cycle %0d, not %0d, so the hold windows are misplaced",
                 cycle, first_input);
        $fatal(1);
      end
    end

  always @(posedge clock)
    if (!reset && in_valid && in_mark >= 0) input_cycle[in_mark] = cycle;

  // RESETS
  // The output seen at the edge that first samples reset was registered
  // before it, so it is neither taken nor flagged.
  int position = 0;
  int resets = 0;
  int aborted = 0;
  int after_reset = 0;
  int completed = 0;        // frames and tokens taken since the last reset
  item_t aborted_tokens [$];
  bit reset_before = 1'b1;

  function automatic item_t token_key(input item_t item);
    item_t key;
    key = item;
    key[8] = 0;
    key[9] = 0;
    key[13] = -1;
    return key;
  endfunction

  function automatic bit is_aborted(input item_t got);
    if (got[0] != 1) return 0;
    foreach (aborted_tokens[n]) if (token_key(got) == aborted_tokens[n]) return 1;
    return 0;
  endfunction

  always @(posedge clock) begin
    if (reset && !reset_before && traffic) begin
      int next;
      next = position;
      while (next < expected.size() && expected[next][0] != -1) next++;
      resets++;
      check_run[RESETS]++;
      aborted += next - position;
      $display("idft_tb: cycle %0d reset %0d, %0d items of the segment out, %0d aborted",
               cycle, resets, segment_out, next - position);
      if (next >= expected.size()) fail(RESETS, "reset that the expected items do not have");
      else if (next == position) fail(RESETS, "reset with nothing in flight");
      for (int n = position; n < next; n++)
        if (expected[n][0] == 1) aborted_tokens.push_back(token_key(expected[n]));
      position = next + 1;
      segment_out = 0;
      completed = 0;
    end else if (reset && reset_before && traffic && out_valid) begin
      fail(PROTOCOL, "out_valid while reset is asserted");
    end else if (!reset && out_valid && resets > 0 && completed == 0) begin
      fail(PROTOCOL, "out_valid before any frame or token has been taken since the reset");
    end
    if (!reset && in_valid) begin
      if (in_entry.token || in_entry.last) completed++;
      if (reset_before && resets > 0) after_reset++;
    end
    reset_before = reset;
  end

  // OVERFLOW PULSES
  always @(posedge clock) if (!reset && overflow) overflows++;

  // PORT PROTOCOL
  // An offered entry stays unchanged until it is taken.
  logic          waiting = 1'b0;
  symbol_entry_t waiting_entry;

  always @(posedge clock) begin
    if (!reset && traffic) begin
      check_run[PROTOCOL]++;
      if ($isunknown(out_valid) || out_valid && $isunknown(out_entry))
        fail(PROTOCOL, "unknown bits on out_valid or a valid out_entry");
      if (waiting && (!out_valid || out_entry != waiting_entry))
        fail(PROTOCOL, "out_entry changed or out_valid fell before out_ready took it");
      if (out_valid && out_entry.token && out_entry.valid != 2'b00)
        fail(PROTOCOL, $sformatf("token with valid bits %b", out_entry.valid));
      if (out_valid && !out_entry.token && out_entry.valid == 2'b00) fail(PROTOCOL, "entry with no sample");
      if (out_valid && out_entry.valid == 2'b10) fail(PROTOCOL, "valid[1] without valid[0]");
    end
    waiting       = !reset && out_valid && !out_ready;
    waiting_entry = out_entry;
  end

  // OUTPUT VALUES
  // The output is compared sample by sample and token by token, so the
  // packing of samples into entries after PTRS removal is free. qm and
  // llr_scale of a token are not compared.
  int passed = 0;
  int samples = 0;
  int tokens = 0;
  int losable_taken = 0;     // samples out of the losable frame now due
  bit losable_lost = 1'b0;   // its token came with none of them

  function automatic string describe(input item_t item);
    return $sformatf("%0d %0d cw %0d sinr %0d ue %0d symbol %0d start %0d good %0d stamp %0d",
                     item[1], item[2], item[3], item[4], item[5], item[7], item[10], item[11], item[12]);
  endfunction

  always @(posedge clock) begin
    if (!reset && out_valid && out_ready) begin
      int count;
      count = out_entry.token ? 1 : int'(out_entry.valid[0]) + int'(out_entry.valid[1]);
      for (int n = 0; n < count; n++) begin
        item_t got;
        item_t want;
        got[0]  = int'(out_entry.token);
        got[1]  = out_entry.token ? 0 : int'($signed(out_entry.re[n].i));
        got[2]  = out_entry.token ? 0 : int'($signed(out_entry.re[n].q));
        got[3]  = out_entry.token ? 0 : int'(out_entry.cw_index) + n;
        got[4]  = out_entry.token ? 0 : int'(out_entry.sinr[n]);
        got[5]  = int'(out_entry.ue);
        got[6]  = int'(out_entry.parity);
        got[7]  = int'(out_entry.symbol);
        got[8]  = out_entry.token ? 0 : int'(out_entry.qm);
        got[9]  = out_entry.token ? 0 : int'(out_entry.llr_scale);
        got[10] = n == 0 ? int'(out_entry.slot_start) : 0;
        got[11] = out_entry.token ? int'(out_entry.good) : 0;
        got[12] = out_entry.token ? int'(out_entry.timestamp) : 0;
        got[13] = -1;
        check_run[VALUES]++;

        // A losable frame whose token comes before any of its samples was lost.
        if (got[0] == 1 && losable_taken == 0 && position < expected.size() && expected[position][0] == 2) begin
          while (position < expected.size() && expected[position][0] == 2) begin
            position++;
            segment_out++;
          end
          losable_lost = 1'b1;
          lost_transforms++;
        end

        // Resynchronise on tokens, so an error stays inside its own frame.
        if (got[0] == 1)
          while (position < expected.size() && (expected[position][0] == 0 || expected[position][0] == 2)) begin
            fail(VALUES, {"missing sample, want ", describe(expected[position])});
            position++;
          end
        if (position >= expected.size() || expected[position][0] == -1) begin
          if (is_aborted(got)) fail(RESETS, {"token of an aborted segment came out ", describe(got)});
          else fail(VALUES, {"output beyond the expected items of its segment ", describe(got)});
        end else if (got[0] == 0 && expected[position][0] != 0 && expected[position][0] != 2) begin
          fail(VALUES, {"extra sample ", describe(got), ", want token ", describe(expected[position])});
        end else begin
          want = expected[position];
          if (want[13] >= 0) output_cycle[want[13]] = cycle;
          want[13] = -1;
          case (want[0])
            2: begin
              want[0] = 0;
              losable_taken++;
            end
            3: begin
              want[0] = 1;
              if (losable_lost) want[11] = 0;
              losable_taken = 0;
              losable_lost  = 1'b0;
            end
            default: ;
          endcase
          if (want[0] == 1) begin
            want[8] = 0;
            want[9] = 0;
          end
          if (got == want) passed++;
          else if (is_aborted(got)) fail(RESETS, {"token of an aborted segment came out ", describe(got)});
          else fail(VALUES, $sformatf("%s %0d got %s want %s", want[0] ? "token" : "sample", position,
                                      describe(got), describe(want)));
          segment_out++;
          if (want[0] != 0) tokens++;
          else samples++;
          position++;
        end
      end
    end
    waiting_kind  <= position < expected.size() ? expected[position][0] : -1;
    losable_count <= losable_taken;
  end

  // END OF RUN
  function automatic string verdict(input int failed, input int run);
    if (failed != 0) return "FAIL";
    if (run == 0) return "not run";
    return "PASS";
  endfunction

  longint worst_latency;
  int     worst_length;

  initial begin
    int idle = 0;
    wait (driving_done);
    while (position < expected.size() && idle < WAIT_CYCLES) begin
      @(posedge clock);
      idle = out_valid && out_ready ? 0 : idle + 1;
    end
    repeat (100) @(posedge clock);
    if (position < expected.size()) fail(VALUES, $sformatf("%0d expected items never came out", expected.size() - position));

    // Latency runs from the edge that takes a transform's last pair to the
    // edge that takes its last sample.
    worst_latency = -1;
    foreach (latencies[n]) begin
      latency_t row;
      longint   measured;
      row = latencies[n];
      check_run[BOUND]++;
      if (row.latency >= 0) check_run[LATENCY]++;
      if (!input_cycle.exists(row.transform) || !output_cycle.exists(row.transform)) begin
        string message;
        message = $sformatf("transform %0d (M = %0d) has no %s", row.transform, row.length,
                            input_cycle.exists(row.transform) ? "last sample out" : "last pair in");
        fail(BOUND, message);
        if (row.latency >= 0) fail(LATENCY, message);
        continue;
      end
      measured = output_cycle[row.transform] - input_cycle[row.transform];
      if (measured > worst_latency) begin
        worst_latency = measured;
        worst_length  = row.length;
      end
      if (measured > row.bound)
        fail(BOUND, $sformatf("transform %0d (M = %0d) latency %0d over %0d", row.transform, row.length,
                              measured, row.bound));
      if (row.latency >= 0 && (measured > row.latency + row.tolerance || measured < row.latency - row.tolerance))
        fail(LATENCY, $sformatf("transform %0d (M = %0d) latency %0d, want %0d within %0d", row.transform,
                                row.length, measured, row.latency, row.tolerance));
    end

    foreach (periods[n]) begin
      period_t row;
      row = periods[n];
      check_run[PERIOD]++;
      if (!output_cycle.exists(row.earlier) || !output_cycle.exists(row.later))
        fail(PERIOD, $sformatf("M = %0d has no last sample of transform %0d or %0d", row.length, row.earlier, row.later));
      else if (output_cycle[row.later] - output_cycle[row.earlier] > row.limit)
        fail(PERIOD, $sformatf("M = %0d period %0d over %0d", row.length,
                               output_cycle[row.later] - output_cycle[row.earlier], row.limit));
    end

    if (worst_latency >= 0)
      $display("idft_tb: worst latency %0d cycles, at M = %0d", worst_latency, worst_length);

    check_run[OVERFLOW]++;
    if (overflows != overflows_expected + lost_transforms)
      fail(OVERFLOW, $sformatf("%0d overflow pulses, want %0d", overflows, overflows_expected + lost_transforms));

    if (resets != segment_ends || after_reset != resets) begin
      check_run[RESETS]++;
      fail(RESETS, $sformatf("%0d resets planned, %0d made, %0d entries taken in the first cycle after one",
                             segment_ends, resets, after_reset));
    end

    $display("idft_tb: %0d entries sent, %0d samples and %0d tokens checked, %0d overflow pulses, %0d resets, %0d items aborted, %0d cycles",
             sent, samples, tokens, overflows, resets, aborted, cycle);
    if (lost_transforms > 0) $display("idft_tb: %0d losable frames lost", lost_transforms);
    for (int n = 0; n < CHECKS; n++)
      $display("idft_tb: check %s %s, %0d failed of %0d", check_names[n], verdict(check_failed[n], check_run[n]),
               check_failed[n], check_run[n]);
    begin
      int failed;
      failed = 0;
      foreach (check_failed[n]) failed += check_failed[n];
      $display("idft_tb: %s", failed != 0 || passed == 0 ? "FAIL" : "PASS");
      $display("idft_tb: %0d passed, %0d failed", passed, failed);
      if (failed != 0 || passed == 0) $fatal(1);
    end
    $finish;
  end

endmodule
