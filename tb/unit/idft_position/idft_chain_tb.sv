// Drives positions 1 to 7 in a row with whole transforms and checks the output of position 7.
module idft_chain_tb;

  logic clock = 1'b0;
  logic reset = 1'b1;
  int   cycle = 0;
  string directory;

  always #1 clock = ~clock;

  always_ff @(posedge clock) cycle <= cycle + 1;

  logic        ahead_valid [8], ahead_first [8], ahead_cut [8];
  logic [5:0]  ahead_length [8];
  logic        valid [8], first [8], cut [8];
  logic [5:0]  length [8];
  logic [35:0] even [8], odd [8];
  logic [7:1]  overflow;

  for (genvar p = 1; p <= 7; p++) begin : g_position
    idft_position #(.POSITION(p)) position (
      .clock, .reset,
      .ahead_valid      (ahead_valid[p-1]),
      .ahead_first      (ahead_first[p-1]),
      .ahead_cut        (ahead_cut[p-1]),
      .ahead_length     (ahead_length[p-1]),
      .in_valid         (valid[p-1]),
      .in_first         (first[p-1]),
      .in_cut           (cut[p-1]),
      .in_length        (length[p-1]),
      .in_even          (even[p-1]),
      .in_odd           (odd[p-1]),
      .out_ahead_valid  (ahead_valid[p]),
      .out_ahead_first  (ahead_first[p]),
      .out_ahead_cut    (ahead_cut[p]),
      .out_ahead_length (ahead_length[p]),
      .out_valid        (valid[p]),
      .out_first        (first[p]),
      .out_cut          (cut[p]),
      .out_length       (length[p]),
      .out_even         (even[p]),
      .out_odd          (odd[p]),
      .overflow         (overflow[p])
    );
  end

  // STIMULUS
  int stimulus;
  int next_cycle, next_cut, next_first, next_length;
  logic [35:0] next_even, next_odd, ahead_even, ahead_odd;
  logic have_next;
  logic [8:0]  control_pipe [2];
  logic [71:0] data_pipe [2];

  initial begin
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "idft_chain_tb: set +dir=<case directory>");
    stimulus = $fopen({directory, "/chain.stimulus"}, "r");
    if (stimulus == 0) $fatal(1, "idft_chain_tb: no chain stimulus");
    have_next = $fscanf(stimulus, "%d %d %d %d %h %h\n", next_cycle, next_cut, next_first, next_length,
                        next_even, next_odd) == 6;
    repeat (4) @(posedge clock);
    reset = 1'b0;
  end

  always @(negedge clock) begin
    ahead_valid[0]  = 1'b0;
    ahead_cut[0]    = 1'b0;
    ahead_first[0]  = 1'b0;
    ahead_length[0] = '0;
    ahead_even      = '0;
    ahead_odd       = '0;
    if (have_next && next_cycle == cycle && !reset) begin
      ahead_valid[0]  = !next_cut[0];
      ahead_cut[0]    = next_cut[0];
      ahead_first[0]  = next_first[0];
      ahead_length[0] = 6'(next_length);
      ahead_even      = next_even;
      ahead_odd       = next_odd;
      have_next = $fscanf(stimulus, "%d %d %d %d %h %h\n", next_cycle, next_cut, next_first, next_length,
                          next_even, next_odd) == 6;
    end
  end

  always_ff @(posedge clock) begin
    control_pipe[0] <= {ahead_valid[0], ahead_first[0], ahead_cut[0], ahead_length[0]};
    control_pipe[1] <= control_pipe[0];
    data_pipe[0]    <= {ahead_even, ahead_odd};
    data_pipe[1]    <= data_pipe[0];
  end

  assign {valid[0], first[0], cut[0], length[0]} = control_pipe[1];
  assign {even[0], odd[0]} = data_pipe[1];

  // CHECK
  int expected;
  int want_first, want_cut, want_length, want_time;
  logic [35:0] want_even, want_odd;
  logic have_want;
  int words = 0, failures = 0, late = 0, worst = 0;

  initial begin
    void'($value$plusargs("dir=%s", directory));
    expected = $fopen({directory, "/chain.expected"}, "r");
    if (expected == 0) $fatal(1, "idft_chain_tb: no chain expected output");
    have_want = $fscanf(expected, "%d %d %d %h %h %d\n", want_first, want_cut, want_length, want_even,
                        want_odd, want_time) == 6;
  end

  always @(negedge clock) begin
    if (valid[7] && !reset) begin
      words++;
      if (!have_want || first[7] != want_first[0] || cut[7] != want_cut[0] || length[7] != 6'(want_length) ||
          even[7] != want_even || odd[7] != want_odd) begin
        failures++;
        if (failures < 6)
          $display("idft_chain_tb: cycle %0d word %0d got %b %0d %h %h, want %0d %0d %h %h", cycle, words,
                   first[7], length[7], even[7], odd[7], want_first, want_length, want_even, want_odd);
      end
      if (have_want && cycle != want_time) begin
        late++;
        if (cycle - want_time > worst || want_time - cycle > worst)
          worst = cycle > want_time ? cycle - want_time : want_time - cycle;
      end
      if (have_want)
        have_want = $fscanf(expected, "%d %d %d %h %h %d\n", want_first, want_cut, want_length, want_even,
                            want_odd, want_time) == 6;
    end
    if (|overflow && !reset) failures++;
    if ((!have_next && !have_want) || cycle > 4000000) begin
      if (have_want) failures++;
      $display("idft_chain_tb: %0d words, %0d failed, %0d off the schedule model (at most %0d cycles)",
               words, failures, late, worst);
      if (failures == 0 && late == 0) $display("idft_chain_tb: PASS");
      else $display("idft_chain_tb: FAIL");
      $finish;
    end
  end

endmodule
