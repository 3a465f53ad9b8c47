// Unit testbench of the soft demapper against the model's expected LLRs.
module demapper_tb;
  import pusch_pkg::*;

  localparam int TIMEOUT_CYCLES = 1000;

  logic          clock = 1'b0;
  logic          reset = 1'b1;
  logic          in_valid = 1'b0;
  symbol_entry_t in_entry = '0;
  logic          out_valid;
  llr_entry_t    out_entry;

  always #4 clock = ~clock;

  pusch_demapper dut (
    .clock    (clock),
    .reset    (reset),
    .in_valid (in_valid),
    .in_entry (in_entry),
    .out_valid(out_valid),
    .out_entry(out_entry)
  );

  // FILES
  string directory;
  int    stimulus_file;
  int    expected_file;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) directory = "build/unit/demapper";
    stimulus_file = $fopen({directory, "/stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $display("demapper_tb: cannot open the files in %s", directory);
      $fatal(1);
    end
  end

  // DRIVE
  // A stimulus line with gap -1 is offered while reset is asserted, and the
  // demapper must drop it.
  int sent = 0;
  bit driving_done = 0;
  bit traffic = 0;

  initial begin
    int gap, valid, i0, q0, i1, q1, sinr0, sinr1, llr_scale;
    int cw_index, ue, parity, symbol, slot_start, token, good, timestamp, qm;
    int fields;

    repeat (4) @(posedge clock);
    reset <= 1'b0;
    traffic = 1;
    @(posedge clock);
    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                       gap, valid, i0, q0, i1, q1, sinr0, sinr1, llr_scale,
                       cw_index, ue, parity, symbol, slot_start, token, good, timestamp, qm);
      if (fields != 18) begin
        $display("demapper_tb: stimulus line %0d has %0d fields", sent + 1, fields);
        $fatal(1);
      end
      reset <= gap < 0;
      if (gap > 0) begin
        in_valid <= 1'b0;
        in_entry <= '0;
        @(posedge clock);
      end
      in_valid             <= 1'b1;
      in_entry             <= '0;
      in_entry.valid       <= 2'(valid);
      in_entry.re[0].i     <= 12'(i0);
      in_entry.re[0].q     <= 12'(q0);
      in_entry.re[1].i     <= 12'(i1);
      in_entry.re[1].q     <= 12'(q1);
      in_entry.sinr[0]     <= 16'(sinr0);
      in_entry.sinr[1]     <= 16'(sinr1);
      in_entry.llr_scale   <= 8'(llr_scale);
      in_entry.cw_index    <= 17'(cw_index);
      in_entry.ue          <= 4'(ue);
      in_entry.parity      <= 1'(parity);
      in_entry.symbol      <= 4'(symbol);
      in_entry.slot_start  <= 1'(slot_start);
      in_entry.token       <= 1'(token);
      in_entry.good        <= 1'(good);
      in_entry.timestamp   <= 16'(timestamp);
      in_entry.qm          <= 4'(qm);
      sent++;
      @(posedge clock);
    end
    reset    <= 1'b0;
    in_valid <= 1'b0;
    in_entry <= '0;
    driving_done = 1;
  end

  // EXPECTED ENTRIES IN FLIGHT
  // Every offered entry has its expected line. It is read when the entry is
  // offered, and queued with the cycle number unless reset drops the entry.
  typedef struct {
    int     line;
    longint cycle;
    bit     after_reset;
    int     valid;
    int     llr [2][8];
    int     tags [9];
  } expected_t;

  expected_t in_flight [$];
  longint    cycle = 0;

  function automatic expected_t read_expected(input int line);
    expected_t want;
    int fields;
    want.line = line;
    fields = $fscanf(expected_file, "%d", want.valid);
    for (int n = 0; n < 2; n++)
      for (int b = 0; b < 8; b++) fields += $fscanf(expected_file, "%d", want.llr[n][b]);
    for (int t = 0; t < 9; t++) fields += $fscanf(expected_file, "%d", want.tags[t]);
    if (fields != 26) begin
      $display("demapper_tb: expected line %0d has %0d fields", line, fields);
      $fatal(1);
    end
    return want;
  endfunction

  // CHECK
  int offered = 0;
  int received = 0;
  int passed = 0;
  int failed = 0;
  int llrs_checked = 0;

  int resets = 0;
  int aborted = 0;
  int dropped = 0;
  int after_reset = 0;
  int in_reset_outputs = 0;
  int stale_outputs = 0;
  int latency = -1;
  bit reset_before = 1'b1;

  task automatic compare(input expected_t want);
    bit ok;
    ok = out_entry.valid == 2'(want.valid) && out_entry.cw_index == 17'(want.tags[0])
         && out_entry.ue == 4'(want.tags[1]) && out_entry.parity == 1'(want.tags[2])
         && out_entry.symbol == 4'(want.tags[3]) && out_entry.slot_start == 1'(want.tags[4])
         && out_entry.token == 1'(want.tags[5]) && out_entry.good == 1'(want.tags[6])
         && out_entry.timestamp == 16'(want.tags[7]) && out_entry.qm == 4'(want.tags[8]);
    for (int n = 0; n < 2; n++) begin
      if (want.valid[n]) begin
        for (int b = 0; b < 8; b++) begin
          llrs_checked++;
          if ($signed(out_entry.llr[n][b]) != want.llr[n][b]) ok = 0;
        end
      end
    end
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 10) begin
        $display("demapper_tb: entry %0d qm %0d mismatch%s", want.line, want.tags[8],
                 want.after_reset ? ", offered in the first cycle after a reset" : "");
        for (int n = 0; n < 2; n++)
          $display("  RE %0d got %0d %0d %0d %0d %0d %0d %0d %0d want %0d %0d %0d %0d %0d %0d %0d %0d", n,
                   $signed(out_entry.llr[n][0]), $signed(out_entry.llr[n][1]), $signed(out_entry.llr[n][2]),
                   $signed(out_entry.llr[n][3]), $signed(out_entry.llr[n][4]), $signed(out_entry.llr[n][5]),
                   $signed(out_entry.llr[n][6]), $signed(out_entry.llr[n][7]),
                   want.llr[n][0], want.llr[n][1], want.llr[n][2], want.llr[n][3],
                   want.llr[n][4], want.llr[n][5], want.llr[n][6], want.llr[n][7]);
      end
    end
  endtask

  always @(posedge clock) begin
    cycle <= cycle + 1;

    // OUTPUT
    // The output seen at the edge that first samples reset was registered
    // before it, so it is neither taken nor flagged.
    if (reset && !reset_before && traffic) begin
      resets++;
      aborted += in_flight.size();
      if (in_flight.size() == 0) begin
        $display("demapper_tb: cycle %0d reset with no entry in flight", cycle);
        failed++;
      end
      in_flight.delete();
    end else if (reset && out_valid) begin
      in_reset_outputs++;
      failed++;
      if (in_reset_outputs <= 5) $display("demapper_tb: cycle %0d out_valid while reset is asserted", cycle);
    end else if (!reset && out_valid) begin
      if (in_flight.size() == 0) begin
        stale_outputs++;
        failed++;
        if (stale_outputs <= 5) $display("demapper_tb: cycle %0d output with no entry in flight", cycle);
      end else if (latency >= 0 && cycle - in_flight[0].cycle < latency) begin
        stale_outputs++;
        failed++;
        if (stale_outputs <= 5)
          $display("demapper_tb: cycle %0d output before entry %0d can have passed", cycle, in_flight[0].line);
      end else begin
        expected_t want;
        want = in_flight.pop_front();
        if (latency < 0) latency = int'(cycle - want.cycle);
        if (cycle - want.cycle != latency) begin
          failed++;
          if (failed <= 10)
            $display("demapper_tb: cycle %0d entry %0d out after %0d cycles, not %0d", cycle, want.line,
                     cycle - want.cycle, latency);
        end else begin
          compare(want);
        end
        received++;
      end
    end

    // INPUT
    if (in_valid) begin
      expected_t want;
      offered++;
      want = read_expected(offered);
      if (reset) dropped++;
      else begin
        want.cycle       = cycle;
        want.after_reset = reset_before && traffic && resets > 0;
        if (want.after_reset) after_reset++;
        in_flight.push_back(want);
      end
    end

    reset_before = reset;
  end

  // END OF RUN
  initial begin
    int idle = 0;
    wait (driving_done);
    while (in_flight.size() > 0 && idle < TIMEOUT_CYCLES) begin
      @(posedge clock);
      idle++;
    end
    repeat (20) @(posedge clock);
    if (in_flight.size() != 0) begin
      $display("demapper_tb: %0d entries never came out", in_flight.size());
      failed += in_flight.size();
    end
    if (after_reset != resets) begin
      $display("demapper_tb: %0d resets but %0d entries offered in the first cycle after one", resets, after_reset);
      failed++;
    end
    $display("demapper_tb: %0d entries offered, %0d received, %0d LLRs compared", offered, received, llrs_checked);
    $display("demapper_tb: %0d resets, %0d entries aborted, %0d dropped in reset, %0d checked after a reset",
             resets, aborted, dropped, after_reset);
    $display("demapper_tb: %0d outputs in reset, %0d stale outputs", in_reset_outputs, stale_outputs);
    $display("demapper_tb: %s", failed != 0 || passed == 0 ? "FAIL" : "PASS");
    $display("demapper_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1);
    $finish;
  end

endmodule
