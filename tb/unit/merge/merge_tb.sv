// Unit testbench of the merge with a one-row bypass buffer that overflows behind a stalled store.
module merge_tb;
  import pusch_pkg::*;

  localparam int FRAMES         = 40;
  localparam int FRAME_ENTRIES  = 48;
  localparam int LATE_FRAMES    = 8;
  localparam int TIMEOUT_CYCLES = 20000;

  logic          clock = 1'b0;
  logic          reset = 1'b1;
  logic          bypass_valid = 1'b0;
  symbol_entry_t bypass_entry = '0;
  logic          bypass_overflow;
  logic          overflow_first;
  logic [8:0]    overflow_tag;
  logic          transform_valid = 1'b0;
  symbol_entry_t transform_entry = '0;
  logic          transform_ready;
  logic          store_full = 1'b1;
  logic [11:0]   store_free = 12'd0;
  logic [11:0]   store_level = 12'd1024;
  logic          out_valid;
  symbol_entry_t out_entry;

  always #4 clock = ~clock;

  pusch_merge #(.BYPASS_BLOCKS(1)) dut (
    .clock          (clock),
    .reset          (reset),
    .bypass_valid   (bypass_valid),
    .bypass_entry   (bypass_entry),
    .bypass_overflow(bypass_overflow),
    .overflow_first (overflow_first),
    .overflow_tag   (overflow_tag),
    .transform_valid(transform_valid),
    .transform_entry(transform_entry),
    .transform_ready(transform_ready),
    .store_full     (store_full),
    .store_free     (store_free),
    .store_level    (store_level),
    .out_valid      (out_valid),
    .out_entry      (out_entry),
    .bypass_level   ()
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("merge_tb: ERROR at %0t: %s", $time, message);
  endfunction

  // FRAMES
  // Frame f belongs to UE f mod 16 in symbol f / 16 of an even slot, with
  // the slot start in the UE's first frame. Its SINR changes every six entries.
  symbol_entry_t sent[$];
  int            sent_frame[$];

  function automatic symbol_entry_t frame_entry(input int frame, input int index);
    symbol_entry_t entry;
    entry             = '0;
    entry.ue          = 4'(frame % 16);
    entry.parity      = 1'b0;
    entry.symbol      = 4'(frame / 16);
    entry.qm          = 4'd4;
    entry.llr_scale   = 8'(16 + frame);
    if (index == FRAME_ENTRIES) begin
      entry.token     = 1'b1;
      entry.good      = 1'b1;
      entry.timestamp = 16'(1000 + frame);
      entry.cw_index  = cw_index_t'(2 * FRAME_ENTRIES * (frame / 16));
    end else begin
      entry.valid      = 2'b11;
      entry.re[0]      = re_t'(24'($urandom));
      entry.re[1]      = re_t'(24'($urandom));
      entry.sinr[0]    = sinr_t'(256 + 7 * frame + index / 6);
      entry.sinr[1]    = entry.sinr[0];
      entry.cw_index   = cw_index_t'(2 * FRAME_ENTRIES * (frame / 16) + 2 * index);
      entry.slot_start = frame < 16 && index == 0;
    end
    return entry;
  endfunction

  task automatic send_frame(input int frame);
    for (int index = 0; index <= FRAME_ENTRIES; index++) begin
      @(negedge clock);
      bypass_valid = 1'b1;
      bypass_entry = frame_entry(frame, index);
      sent.push_back(bypass_entry);
      sent_frame.push_back(frame);
    end
    @(negedge clock);
    bypass_valid = 1'b0;
  endtask

  // LOSS EVENTS
  int  lost_entries = 0;
  int  logged[$];

  always @(negedge clock) begin
    if (!reset && bypass_overflow) lost_entries++;
    if (!reset && overflow_first) begin
      logged.push_back(int'(overflow_tag[7:4]) * 16 + int'(overflow_tag[3:0]));
      if (overflow_tag[8] != 1'b0) fail($sformatf("overflow tag %h has the wrong parity", overflow_tag));
    end
  end

  // OUTPUT CHECK
  // Every entry out is the next one sent that was not lost. An RE entry
  // skipped on the way marks its frame, and the token of a marked frame must
  // leave bad and twice in a row. Every other token leaves as sent.
  bit  frame_lost [FRAMES + LATE_FRAMES];
  int  received = 0;
  int  pairs = 0;
  int  good_tokens = 0;
  bit  second_due = 1'b0;
  symbol_entry_t first_of_pair;

  function automatic bit same(input symbol_entry_t got, input symbol_entry_t want);
    symbol_entry_t a, b;
    a = got;
    b = want;
    a.good = 1'b0;
    b.good = 1'b0;
    if (!b.token) begin
      a.timestamp = '0;
      b.timestamp = '0;
    end
    return a == b;
  endfunction

  always @(negedge clock) begin
    if (!reset && out_valid) begin
      received++;
      if (second_due) begin
        if (out_entry != first_of_pair) fail($sformatf("second token of a pair is %h, expected %h", out_entry, first_of_pair));
        second_due = 1'b0;
      end else begin
        while (sent.size() > 0 && !same(out_entry, sent[0])) begin
          if (sent[0].token) fail($sformatf("token of frame %0d lost", sent_frame[0]));
          frame_lost[sent_frame[0]] = 1'b1;
          void'(sent.pop_front());
          void'(sent_frame.pop_front());
        end
        if (sent.size() == 0) begin
          fail($sformatf("entry %h out was never sent", out_entry));
        end else begin
          if (out_entry.token) begin
            symbol_entry_t want;
            want = sent[0];
            if (frame_lost[sent_frame[0]]) begin
              want.good = 1'b0;
              if (out_entry != want) fail($sformatf("token of frame %0d, which lost entries, is %h, expected %h bad",
                                                    sent_frame[0], out_entry, want));
              first_of_pair = want;
              second_due = 1'b1;
              pairs++;
            end else begin
              if (out_entry != want) fail($sformatf("token of frame %0d is %h, expected %h", sent_frame[0], out_entry, want));
              good_tokens++;
            end
          end
          void'(sent.pop_front());
          void'(sent_frame.pop_front());
        end
      end
    end
  end

  // SEQUENCE
  // The store side stays full while the first frames arrive, so the buffer
  // fills and the later frames lose their REs, then the store drains it.
  // The late frames reuse the UEs of the first ones and must pass whole.
  initial begin
    int frames_lost, logged_lost;
    int cycles;

    repeat (4) @(posedge clock);
    @(negedge clock);
    reset = 1'b0;
    repeat (4) @(posedge clock);

    for (int frame = 0; frame < FRAMES; frame++) send_frame(frame);
    repeat (20) @(posedge clock);
    @(negedge clock);
    store_full  = 1'b0;
    store_free  = 12'd1024;
    store_level = 12'd0;

    cycles = 0;
    while (sent.size() > 0 && cycles < TIMEOUT_CYCLES) begin
      @(posedge clock);
      cycles++;
    end
    for (int frame = FRAMES; frame < FRAMES + LATE_FRAMES; frame++) send_frame(frame);
    cycles = 0;
    while ((sent.size() > 0 || second_due) && cycles < TIMEOUT_CYCLES) begin
      @(posedge clock);
      cycles++;
    end
    repeat (20) @(posedge clock);

    if (sent.size() > 0) fail($sformatf("%0d entries never left", sent.size()));
    frames_lost = 0;
    foreach (frame_lost[frame]) if (frame_lost[frame]) frames_lost++;
    for (int frame = FRAMES; frame < FRAMES + LATE_FRAMES; frame++)
      if (frame_lost[frame]) fail($sformatf("late frame %0d lost entries", frame));
    if (frames_lost == 0) fail("no frame lost an entry, so the test proves nothing");
    if (pairs != frames_lost) fail($sformatf("%0d bad token pairs for %0d frames with lost entries", pairs, frames_lost));
    if (lost_entries != FRAMES * FRAME_ENTRIES + FRAMES + LATE_FRAMES * (FRAME_ENTRIES + 1) + pairs - received)
      fail($sformatf("%0d loss pulses, %0d entries sent, %0d received", lost_entries,
                     (FRAMES + LATE_FRAMES) * (FRAME_ENTRIES + 1), received));

    // one log event per frame with lost entries, in frame order
    logged_lost = 0;
    foreach (frame_lost[frame]) begin
      if (frame_lost[frame]) begin
        if (logged_lost >= logged.size()) fail($sformatf("frame %0d lost entries and was not logged", frame));
        else if (logged[logged_lost] != (frame / 16) * 16 + frame % 16)
          fail($sformatf("log event %0d names symbol %0d ue %0d, expected frame %0d (symbol %0d ue %0d)", logged_lost,
                         logged[logged_lost] / 16, logged[logged_lost] % 16, frame, frame / 16, frame % 16));
        logged_lost++;
      end
    end
    if (logged.size() != frames_lost) fail($sformatf("%0d log events for %0d frames with lost entries", logged.size(),
                                                     frames_lost));

    $display("merge_tb: %0d entries out, %0d frames lost entries, %0d loss pulses, %0d bad token pairs, %0d good tokens",
             received, frames_lost, lost_entries, pairs, good_tokens);
    if (errors == 0) $display("merge_tb: PASS");
    else $display("merge_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
