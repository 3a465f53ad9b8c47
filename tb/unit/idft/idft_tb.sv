// Unit testbench of the transform precoding path against the model's expected samples.
module idft_tb;
  import pusch_pkg::*;

  localparam int DRAIN_CYCLES = 200000;

  logic          clock = 1'b0;
  logic          reset = 1'b1;
  logic          in_valid = 1'b0;
  walk_entry_t   in_entry = '0;
  logic          out_valid;
  logic          out_ready;
  symbol_entry_t out_entry;
  logic          overflow;

  always #4 clock = ~clock;

  pusch_tp_path dut (
    .clock    (clock),
    .reset    (reset),
    .in_valid (in_valid),
    .in_entry (in_entry),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_entry(out_entry),
    .overflow (overflow)
  );

  // OUTPUT STALLS
  // The consumer shares the reset, so it takes nothing while reset is asserted.
  int   stall_percent;
  logic ready_draw = 1'b1;

  initial if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;

  always @(posedge clock) ready_draw <= $urandom_range(99) >= stall_percent;
  assign out_ready = ready_draw && !reset;

  // FILES
  string directory;
  int    stimulus_file;
  int    expected_file;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) directory = "build/unit/idft";
    stimulus_file = $fopen({directory, "/stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $display("idft_tb: cannot open the files in %s", directory);
      $fatal(1);
    end
  end

  // DRIVE
  // An entry line with idle -1 is offered while reset is asserted. A line of
  // -2 holds the input until a count of items of the segment has come out,
  // and a line of -3 asserts reset for a count of cycles with no input. Both
  // wait their idle cycles first.
  int  sent = 0;
  bit  driving_done = 0;
  bit  traffic = 0;
  int  segment_out = 0;
  longint cycle = 0;

  always @(posedge clock) cycle <= cycle + 1;

  initial begin
    int idle, valid, i0, q0, i1, q1, ue, parity, symbol, slot_start, first, last, token, good;
    int timestamp, qm, llr_scale, prb_count, ptrs_enable, ptrs_groups, ptrs_samples, sinr_min;
    int fields, wait_cycles;

    repeat (8) @(posedge clock);
    reset <= 1'b0;
    traffic = 1;
    repeat (4) @(posedge clock);
    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file,
                       "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                       idle, valid, i0, q0, i1, q1, ue, parity, symbol, slot_start, first, last,
                       token, good, timestamp, qm, llr_scale, prb_count, ptrs_enable, ptrs_groups,
                       ptrs_samples, sinr_min);
      if (fields != 22) begin
        $display("idft_tb: stimulus line %0d has %0d fields", sent + 1, fields);
        $fatal(1);
      end
      if (idle < -1) begin
        wait_cycles = 0;
        reset    <= 1'b0;
        in_valid <= 1'b0;
        in_entry <= '0;
        repeat (i0) @(posedge clock);
        if (idle == -3) begin
          reset <= 1'b1;
          repeat (valid) @(posedge clock);
        end else begin
          while (segment_out < valid && wait_cycles < DRAIN_CYCLES) begin
            @(posedge clock);
            wait_cycles++;
          end
        end
        continue;
      end
      reset <= idle == -1;
      if (idle > 0) begin
        in_valid <= 1'b0;
        in_entry <= '0;
        repeat (idle) @(posedge clock);
      end
      in_valid                     <= 1'b1;
      in_entry                     <= '0;
      in_entry.valid               <= 2'(valid);
      in_entry.re[0].i             <= 12'(i0);
      in_entry.re[0].q             <= 12'(q0);
      in_entry.re[1].i             <= 12'(i1);
      in_entry.re[1].q             <= 12'(q1);
      in_entry.ue                  <= 4'(ue);
      in_entry.parity              <= 1'(parity);
      in_entry.symbol              <= 4'(symbol);
      in_entry.slot_start          <= 1'(slot_start);
      in_entry.first               <= 1'(first);
      in_entry.last                <= 1'(last);
      in_entry.token               <= 1'(token);
      in_entry.good                <= 1'(good);
      in_entry.timestamp           <= 16'(timestamp);
      in_entry.transform_precoding <= 1'b1;
      in_entry.qm                  <= 4'(qm);
      in_entry.llr_scale           <= 8'(llr_scale);
      in_entry.prb_count           <= 9'(prb_count);
      in_entry.ptrs_enable         <= 1'(ptrs_enable);
      in_entry.ptrs_groups         <= 2'(ptrs_groups);
      in_entry.ptrs_samples        <= 1'(ptrs_samples);
      in_entry.sinr_min            <= 16'(sinr_min);
      sent++;
      @(posedge clock);
    end
    reset    <= 1'b0;
    in_valid <= 1'b0;
    in_entry <= '0;
    driving_done = 1;
  end

  // EXPECTED ITEMS
  // An item with token -1 ends a segment. A reset drops what is left of the
  // segment, and nothing of it may come out afterwards.
  typedef int item_t [13];
  item_t expected [$];
  int    segment_ends [$];

  initial begin
    item_t item;
    int    fields;
    while (!$feof(expected_file)) begin
      fields = 0;
      for (int f = 0; f < 13; f++) fields += $fscanf(expected_file, "%d", item[f]);
      if (fields == 13) begin
        if (item[0] == -1) segment_ends.push_back(expected.size());
        expected.push_back(item);
      end
      else if (fields > 0 || !$feof(expected_file)) begin
        $display("idft_tb: expected line %0d has %0d fields", expected.size() + 1, fields);
        $fatal(1);
      end
    end
  end

  // CHECK
  // The output is compared sample by sample and token by token, so the packing
  // of samples into entries after PTRS removal is free.
  int received = 0;
  int position = 0;
  int passed = 0;
  int failed = 0;
  int samples = 0;
  int tokens = 0;

  task automatic report(input string what, input item_t got, input item_t want);
    failed++;
    if (failed <= 20)
      $display("idft_tb: cycle %0d %s %0d got %0d %0d cw %0d sinr %0d ue %0d symbol %0d start %0d good %0d want %0d %0d cw %0d sinr %0d ue %0d symbol %0d start %0d good %0d",
               cycle, what, received, got[1], got[2], got[3], got[4], got[5], got[7], got[10], got[11],
               want[1], want[2], want[3], want[4], want[5], want[7], want[10], want[11]);
  endtask

  // RESETS
  int resets = 0;
  int aborted = 0;
  int after_reset = 0;
  int in_reset_outputs = 0;
  int stale_outputs = 0;
  int leaked = 0;
  int completed = 0;        // frames and tokens taken since the last reset
  item_t aborted_tokens [$];
  bit reset_before = 1'b1;

  function automatic bit is_aborted(input item_t got);
    if (got[0] != 1) return 0;
    foreach (aborted_tokens[n]) if (got == aborted_tokens[n]) return 1;
    return 0;
  endfunction

  // The output seen at the edge that first samples reset was registered
  // before it, so it is neither taken nor flagged.
  always @(posedge clock) begin
    if (reset && !reset_before && traffic) begin
      int next;
      next = position;
      while (next < expected.size() && expected[next][0] != -1) next++;
      resets++;
      aborted += next - position;
      $display("idft_tb: cycle %0d reset %0d, %0d items of the segment out, %0d aborted",
               cycle, resets, segment_out, next - position);
      if (next >= expected.size()) begin
        $display("idft_tb: cycle %0d reset that the expected items do not have", cycle);
        failed++;
      end else if (next == position) begin
        $display("idft_tb: cycle %0d reset with nothing in flight", cycle);
        failed++;
      end
      for (int n = position; n < next; n++) begin
        if (expected[n][0] == 1) begin
          item_t token;
          token = expected[n];
          token[8] = 0;
          token[9] = 0;
          aborted_tokens.push_back(token);
        end
      end
      position = next + 1;
      segment_out = 0;
      completed = 0;
    end else if (reset && reset_before && out_valid) begin
      in_reset_outputs++;
      failed++;
      if (in_reset_outputs <= 5) $display("idft_tb: cycle %0d out_valid while reset is asserted", cycle);
    end else if (!reset && out_valid && resets > 0 && completed == 0) begin
      stale_outputs++;
      failed++;
      if (stale_outputs <= 5)
        $display("idft_tb: cycle %0d out_valid before any frame or token has been taken since the reset", cycle);
    end
    if (!reset && in_valid) begin
      if (in_entry.token || in_entry.last) completed++;
      if (reset_before && resets > 0) after_reset++;
    end
    reset_before = reset;
  end

  // INPUT NEVER REFUSED
  int overflows = 0;

  always @(posedge clock) begin
    if (!reset && overflow) begin
      overflows++;
      failed++;
      if (overflows <= 10) $display("idft_tb: cycle %0d overflow, an input was lost", cycle);
    end
  end

  always @(posedge clock) begin
    if (!reset && out_valid && out_ready) begin
      item_t got;
      item_t want;
      int    count;
      count = out_entry.token ? 1 : int'(out_entry.valid[0]) + int'(out_entry.valid[1]);
      if (out_entry.token && out_entry.valid != 2'b00) begin
        $display("idft_tb: cycle %0d token with valid bits %b", cycle, out_entry.valid);
        failed++;
      end
      if (out_entry.valid == 2'b10) begin
        $display("idft_tb: cycle %0d valid[1] without valid[0]", cycle);
        failed++;
      end
      for (int n = 0; n < count; n++) begin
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
        // Resynchronise on tokens, so an error stays inside its own frame.
        if (got[0] == 1)
          while (position < expected.size() && expected[position][0] == 0) begin
            report("missing sample", got, expected[position]);
            position++;
          end
        if (position >= expected.size() || expected[position][0] == -1) begin
          if (is_aborted(got)) begin
            leaked++;
            report("aborted token leaked", got, got);
          end else begin
            $display("idft_tb: cycle %0d output beyond the expected items of its segment", cycle);
            failed++;
          end
        end else if (got[0] == 0 && expected[position][0] == 1) begin
          report("extra sample", got, expected[position]);
        end else begin
          want = expected[position];
          // qm and llr_scale of a token are not checked
          if (want[0] == 1) begin
            want[8] = 0;
            want[9] = 0;
          end
          if (got == want) passed++;
          else if (is_aborted(got)) begin
            leaked++;
            report("aborted token leaked", got, want);
          end else report(want[0] ? "token" : "sample", got, want);
          segment_out++;
          if (want[0] != 0) tokens++;
          else samples++;
          position++;
        end
        received++;
      end
    end
  end

  // END OF RUN
  initial begin
    int idle = 0;
    wait (driving_done);
    while (position < expected.size() && idle < DRAIN_CYCLES) begin
      @(posedge clock);
      idle = out_valid && out_ready ? 0 : idle + 1;
    end
    repeat (100) @(posedge clock);
    if (position < expected.size()) begin
      $display("idft_tb: %0d expected items never came out", expected.size() - position);
      failed += expected.size() - position;
    end
    if (resets != segment_ends.size() || after_reset != resets) begin
      $display("idft_tb: %0d resets planned, %0d made, %0d entries taken in the first cycle after one",
               segment_ends.size(), resets, after_reset);
      failed++;
    end
    $display("idft_tb: %0d entries sent, %0d samples and %0d tokens checked, %0d overflows, %0d cycles",
             sent, samples, tokens, overflows, cycle);
    if (resets > 0) begin
      $display("idft_tb: %0d resets, %0d items aborted, %0d entries taken in the first cycle after a reset",
               resets, aborted, after_reset);
      $display("idft_tb: %0d outputs in reset, %0d stale outputs, %0d aborted tokens leaked",
               in_reset_outputs, stale_outputs, leaked);
    end
    $display("idft_tb: %s", failed != 0 || passed == 0 ? "FAIL" : "PASS");
    $display("idft_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1);
    $finish;
  end

endmodule
