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
  int sent = 0;
  bit driving_done = 0;

  initial begin
    int gap, valid, i0, q0, i1, q1, sinr0, sinr1, llr_scale;
    int cw_index, ue, parity, symbol, slot_start, token, good, timestamp, qm;
    int fields;

    repeat (4) @(posedge clock);
    reset <= 1'b0;
    @(posedge clock);
    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                       gap, valid, i0, q0, i1, q1, sinr0, sinr1, llr_scale,
                       cw_index, ue, parity, symbol, slot_start, token, good, timestamp, qm);
      if (fields != 18) begin
        $display("demapper_tb: stimulus line %0d has %0d fields", sent + 1, fields);
        $fatal(1);
      end
      if (gap != 0) begin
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
    in_valid <= 1'b0;
    in_entry <= '0;
    driving_done = 1;
  end

  // CHECK
  int received = 0;
  int passed = 0;
  int failed = 0;
  int llrs_checked = 0;

  always @(posedge clock) begin
    if (!reset && out_valid) begin
      int valid, cw_index, ue, parity, symbol, slot_start, token, good, timestamp, qm;
      int llr [2][8];
      int fields;
      bit ok;

      fields = $fscanf(expected_file, "%d", valid);
      for (int n = 0; n < 2; n++)
        for (int b = 0; b < 8; b++) fields += $fscanf(expected_file, "%d", llr[n][b]);
      fields += $fscanf(expected_file, "%d %d %d %d %d %d %d %d %d\n",
                        cw_index, ue, parity, symbol, slot_start, token, good, timestamp, qm);
      if (fields != 26) begin
        $display("demapper_tb: output %0d has no expected line (%0d fields read)", received, fields);
        failed++;
      end else begin
        ok = out_entry.valid == 2'(valid) && out_entry.cw_index == 17'(cw_index)
             && out_entry.ue == 4'(ue) && out_entry.parity == 1'(parity)
             && out_entry.symbol == 4'(symbol) && out_entry.slot_start == 1'(slot_start)
             && out_entry.token == 1'(token) && out_entry.good == 1'(good)
             && out_entry.timestamp == 16'(timestamp) && out_entry.qm == 4'(qm);
        for (int n = 0; n < 2; n++) begin
          if (valid[n]) begin
            for (int b = 0; b < 8; b++) begin
              llrs_checked++;
              if ($signed(out_entry.llr[n][b]) != llr[n][b]) ok = 0;
            end
          end
        end
        if (ok) passed++;
        else begin
          failed++;
          if (failed <= 10) begin
            $display("demapper_tb: entry %0d qm %0d mismatch", received, qm);
            for (int n = 0; n < 2; n++)
              $display("  RE %0d got %0d %0d %0d %0d %0d %0d %0d %0d want %0d %0d %0d %0d %0d %0d %0d %0d", n,
                       $signed(out_entry.llr[n][0]), $signed(out_entry.llr[n][1]), $signed(out_entry.llr[n][2]),
                       $signed(out_entry.llr[n][3]), $signed(out_entry.llr[n][4]), $signed(out_entry.llr[n][5]),
                       $signed(out_entry.llr[n][6]), $signed(out_entry.llr[n][7]),
                       llr[n][0], llr[n][1], llr[n][2], llr[n][3], llr[n][4], llr[n][5], llr[n][6], llr[n][7]);
          end
        end
      end
      received++;
    end
  end

  // END OF RUN
  initial begin
    int idle = 0;
    wait (driving_done);
    while (received < sent && idle < TIMEOUT_CYCLES) begin
      @(posedge clock);
      idle++;
    end
    repeat (20) @(posedge clock);
    if (received != sent) begin
      $display("demapper_tb: %0d entries sent, %0d received", sent, received);
      failed += sent - received;
    end
    $display("demapper_tb: %0d LLRs compared", llrs_checked);
    $display("demapper_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "demapper_tb: FAIL");
    $display("demapper_tb: PASS");
    $finish;
  end

endmodule
