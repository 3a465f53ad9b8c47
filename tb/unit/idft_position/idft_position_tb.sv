// Drives every IDFT stage position from its own stimulus file and checks its output words and times.
module idft_position_tb;

  logic clock = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;
  string directory;
  int   tolerance = 0;

  always #1 clock = ~clock;

  always_ff @(posedge clock) cycle <= cycle + 1;

  int finished [7];
  int failures [7];
  int words [7];
  int late [7];

  for (genvar p = 1; p <= 7; p++) begin : g_position
    logic        ahead_valid, ahead_first, ahead_cut;
    logic [5:0]  ahead_length;
    logic        in_valid, in_first, in_cut;
    logic [5:0]  in_length;
    logic [35:0] in_even, in_odd, ahead_even, ahead_odd;
    logic        out_ahead_valid, out_ahead_first, out_ahead_cut;
    logic [5:0]  out_ahead_length;
    logic        out_valid, out_first, out_cut;
    logic [5:0]  out_length;
    logic [35:0] out_even, out_odd;
    logic        overflow;

    idft_position #(.POSITION(p)) dut (.*);

    // STIMULUS
    int stimulus;
    int next_cycle, next_cut, next_first, next_length;
    logic [35:0] next_even, next_odd;
    logic have_next;
    logic [43:0] data_pipe [2];
    logic [8:0]  control_pipe [2];

    initial begin
      void'($value$plusargs("dir=%s", directory));
      stimulus = $fopen({directory, $sformatf("/position%0d.stimulus", p)}, "r");
      if (stimulus == 0) $fatal(1, "idft_position_tb: no stimulus for position %0d", p);
      have_next = $fscanf(stimulus, "%d %d %d %d %h %h\n", next_cycle, next_cut, next_first, next_length,
                          next_even, next_odd) == 6;
    end

    always @(negedge clock) begin
      ahead_valid  = 1'b0;
      ahead_cut    = 1'b0;
      ahead_first  = 1'b0;
      ahead_length = '0;
      ahead_even   = '0;
      ahead_odd    = '0;
      if (have_next && next_cycle == cycle && !reset) begin
        ahead_valid  = !next_cut[0];
        ahead_cut    = next_cut[0];
        ahead_first  = next_first[0];
        ahead_length = 6'(next_length);
        ahead_even   = next_even;
        ahead_odd    = next_odd;
        have_next = $fscanf(stimulus, "%d %d %d %d %h %h\n", next_cycle, next_cut, next_first, next_length,
                            next_even, next_odd) == 6;
        if (have_next && next_cycle <= cycle) $fatal(1, "idft_position_tb: stimulus out of order at %0d", cycle);
      end
    end

    always_ff @(posedge clock) begin
      control_pipe[0] <= {ahead_valid, ahead_first, ahead_cut, ahead_length};
      control_pipe[1] <= control_pipe[0];
      data_pipe[0]    <= {8'd0, ahead_even};
      data_pipe[1]    <= {8'd0, ahead_odd};
    end

    logic [35:0] even_pipe, odd_pipe;
    always_ff @(posedge clock) begin
      even_pipe <= data_pipe[0][35:0];
      odd_pipe  <= data_pipe[1][35:0];
    end

    assign {in_valid, in_first, in_cut, in_length} = control_pipe[1];
    assign in_even = even_pipe;
    assign in_odd  = odd_pipe;

    // CHECK
    int expected;
    int want_first, want_cut, want_length, want_time;
    logic [35:0] want_even, want_odd;
    logic have_want;
    logic [8:0] ahead_history [2];

    initial begin
      void'($value$plusargs("dir=%s", directory));
      expected = $fopen({directory, $sformatf("/position%0d.expected", p)}, "r");
      if (expected == 0) $fatal(1, "idft_position_tb: no expected output for position %0d", p);
      have_want = $fscanf(expected, "%d %d %d %h %h %d\n", want_first, want_cut, want_length, want_even,
                          want_odd, want_time) == 6;
    end

    always @(negedge clock) begin
      if (!reset && (out_valid != ahead_history[1][8] ||
                     (out_valid && {out_first, out_cut, out_length} != ahead_history[1][7:0]))) begin
        failures[p-1]++;
        if (failures[p-1] < 6) $display("idft_position_tb: position %0d cycle %0d output %b differs from its look-ahead %b",
                                        p, cycle, {out_valid, out_first, out_cut, out_length}, ahead_history[1]);
      end
      if (out_valid && !reset) begin
        words[p-1]++;
        if (!have_want) begin
          failures[p-1]++;
          if (failures[p-1] < 6) $display("idft_position_tb: position %0d cycle %0d output past the expected end", p, cycle);
        end else begin
          if (out_first != want_first[0] || out_cut != want_cut[0] ||
              (!out_cut && (out_length != 6'(want_length) || out_even != want_even || out_odd != want_odd))) begin
            failures[p-1]++;
            if (failures[p-1] < 6)
              $display("idft_position_tb: position %0d cycle %0d word %0d got %b%b %0d %h %h, want %0d%0d %0d %h %h",
                       p, cycle, words[p-1], out_first, out_cut, out_length, out_even, out_odd,
                       want_first, want_cut, want_length, want_even, want_odd);
          end
          if (want_time >= 0 && (cycle - want_time > tolerance || want_time - cycle > tolerance)) begin
            late[p-1]++;
            if (late[p-1] < 6)
              $display("idft_position_tb: position %0d word %0d left at %0d, the schedule model says %0d",
                       p, words[p-1], cycle, want_time);
          end
          have_want = $fscanf(expected, "%d %d %d %h %h %d\n", want_first, want_cut, want_length, want_even,
                              want_odd, want_time) == 6;
        end
      end
      if (overflow && !reset) begin
        failures[p-1]++;
        $display("idft_position_tb: position %0d cycle %0d overflow", p, cycle);
      end
      finished[p-1] = !have_next && !have_want;
    end

    always_ff @(posedge clock) begin
      ahead_history[0] <= {out_ahead_valid, out_ahead_first, out_ahead_cut, out_ahead_length};
      ahead_history[1] <= ahead_history[0];
    end

    final if (have_want) begin
      failures[p-1]++;
      $display("idft_position_tb: position %0d ended with expected words left", p);
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "idft_position_tb: set +dir=<case directory>");
    void'($value$plusargs("tolerance=%d", tolerance));
    repeat (4) @(posedge clock);
    reset = 1'b0;
  end

  int limit = 4000000;
  int total_failures, total_words, total_late;

  always @(posedge clock) begin
    if (finished.sum() == 7 || cycle > limit) begin
      repeat (8) @(posedge clock);
      total_failures = 0;
      total_words = 0;
      total_late = 0;
      for (int p = 0; p < 7; p++) begin
        $display("idft_position_tb: position %0d, %0d words, %0d wrong, %0d off the schedule model",
                 p + 1, words[p], failures[p], late[p]);
        total_failures += failures[p];
        total_words += words[p];
        total_late += late[p];
      end
      if (cycle > limit) begin
        $display("idft_position_tb: stopped at cycle %0d before the stimulus ended", cycle);
        total_failures++;
      end
      $display("idft_position_tb: %0d words, %0d failed, %0d late", total_words, total_failures, total_late);
      if (total_failures == 0 && total_late == 0) $display("idft_position_tb: PASS");
      else $display("idft_position_tb: FAIL");
      $finish;
    end
  end

endmodule
