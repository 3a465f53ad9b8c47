// Self-checking test of async_fifo with resets of each side in mid-traffic.
`timescale 1ns / 1ps
module async_fifo_tb #(
    parameter bit OUTPUT_REGISTER = 1'b0,
    parameter int DEPTH_LOG2      = 4
);

  localparam int WIDTH      = 32;
  localparam int DEPTH      = 1 << DEPTH_LOG2;

  // CONFIGURATION
  real write_half_period = 3.617;    // 138.24 MHz
  real read_half_period  = 5.425;    // 92.16 MHz
  int  cycles            = 200000;   // write clock cycles of traffic
  int  seed              = 1;

  logic                write_clock = 1'b0;
  logic                read_clock  = 1'b0;
  logic                write_reset = 1'b1;
  logic                read_reset  = 1'b1;
  logic                write_enable = 1'b0;
  logic [WIDTH-1:0]    write_data   = '0;
  logic                read_enable  = 1'b0;
  logic                full;
  logic                empty;
  logic [WIDTH-1:0]    read_data;
  logic [DEPTH_LOG2:0] write_level;
  logic [DEPTH_LOG2:0] read_level;

  async_fifo #(
      .WIDTH          (WIDTH),
      .DEPTH_LOG2     (DEPTH_LOG2),
      .OUTPUT_REGISTER(OUTPUT_REGISTER)
  ) dut (
      .write_clock (write_clock),
      .write_reset (write_reset),
      .write_enable(write_enable),
      .write_data  (write_data),
      .full        (full),
      .write_level (write_level),
      .read_clock  (read_clock),
      .read_reset  (read_reset),
      .read_enable (read_enable),
      .read_data   (read_data),
      .empty       (empty),
      .read_level  (read_level)
  );

  // SCOREBOARD
  // Every accepted word is unique (a running sequence number). A word may be
  // lost only if a reset of either side was asserted after it was written.
  typedef struct {
    logic [WIDTH-1:0] value;
    realtime          written;
  } record_t;

  record_t     expected[$];
  realtime     last_reset_time = 0;
  int          errors          = 0;
  int          writes          = 0;
  int          reads           = 0;
  int          lost            = 0;
  int          write_resets    = 0;
  int          read_resets     = 0;
  int          full_cycles     = 0;
  int          first_writes    = 0;   // words offered in the first cycle after a reset ends
  int          first_reads     = 0;
  int          write_after_reset = 0; // write cycles since a reset ended, 0 while in reset
  int          read_after_reset  = 0;
  logic [WIDTH-1:0] sequence_number = '0;

  // Offers in the first cycle of each side's reset, and in the first cycle
  // after it ends, as seen on each clock: [0] the write reset, [1] the read reset
  int          writes_at_start[2] = '{0, 0};
  int          reads_at_start[2]  = '{0, 0};
  int          writes_at_end[2]   = '{0, 0};
  int          reads_at_end[2]    = '{0, 0};
  bit          resets_at_write[2] = '{1'b1, 1'b1};   // resets at the last write edge
  bit          resets_at_read[2]  = '{1'b1, 1'b1};
  string       side_name[2]       = '{"write", "read"};
  bit          traffic_on      = 1'b1;
  bit          draining        = 1'b0;
  bit          filling         = 1'b0;
  bit          bursting        = 1'b0;
  bit          burst_started   = 1'b0;
  bit          burst_done      = 1'b0;
  int          burst_expected  = 0;
  int          burst_pops      = 0;
  int          burst_late_pops = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("async_fifo_tb: ERROR at %0t: %s", $realtime, message);
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("write_half=%f", write_half_period));
    void'($value$plusargs("read_half=%f", read_half_period));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      forever #(write_half_period) write_clock = !write_clock;
      forever #(read_half_period) read_clock = !read_clock;
    join_none
  end

  // WRITER
  always @(posedge write_clock) begin
    bit resets_now[2];
    resets_now = '{write_reset, read_reset};
    for (int side = 0; side < 2; side++) begin
      if (resets_now[side] && !resets_at_write[side] && write_enable) begin
        writes_at_start[side]++;
        if (!full) fail($sformatf("a write was taken in the first cycle of the %s reset", side_name[side]));
      end
      if (!resets_now[side] && resets_at_write[side] && write_enable) writes_at_end[side]++;
    end
    resets_at_write = resets_now;

    if (write_reset) begin
      if (!full) fail("full is low while the write side is in reset");
      write_after_reset <= 0;
    end else begin
      write_after_reset <= write_after_reset + 1;
    end
    if (read_reset && !full) fail("full is low while the read side is in reset");
    if (int'(write_level) > DEPTH) fail("write level above the depth");
    if (!full && int'(write_level) >= DEPTH) fail("write level at the depth while full is low");
    if (full) full_cycles++;

    // A refused word is offered again with the same value, so a word taken
    // while full is shown would arrive twice.
    if (!write_reset && write_after_reset == 0 && write_enable) first_writes++;
    if (write_enable && !full) begin
      expected.push_back('{value: write_data, written: $realtime});
      writes++;
      sequence_number <= sequence_number + 1'b1;
    end

    // Offer a word in every one of the first cycles after a reset ends.
    if (filling)                       write_enable <= 1'b1;
    else if (!traffic_on || draining)  write_enable <= 1'b0;
    else if (write_reset)              write_enable <= 1'b1;
    else if (write_after_reset < 4)    write_enable <= 1'b1;
    else                               write_enable <= ($urandom_range(99) < 70);
    write_data <= (write_enable && !full) ? sequence_number + 1'b1 : sequence_number;
  end

  // READER
  logic             held_valid = 1'b0;
  logic [WIDTH-1:0] held_data;

  always @(posedge read_clock) begin
    bit resets_now[2];
    resets_now = '{write_reset, read_reset};
    for (int side = 0; side < 2; side++) begin
      if (resets_now[side] && !resets_at_read[side] && read_enable) begin
        reads_at_start[side]++;
        if (!empty) fail($sformatf("a read was taken in the first cycle of the %s reset", side_name[side]));
      end
      if (!resets_now[side] && resets_at_read[side] && read_enable) reads_at_end[side]++;
    end
    resets_at_read = resets_now;

    if (read_reset) begin
      if (!empty) fail("empty is low while the read side is in reset");
      read_after_reset <= 0;
    end else begin
      read_after_reset <= read_after_reset + 1;
    end
    if (write_reset && !empty) fail("empty is low while the write side is in reset");
    if (int'(read_level) > DEPTH) fail("read level above the depth");
    if (!empty && read_level == '0) fail("read level is zero while empty is low");

    // First-word fall-through data holds until it is read.
    if (held_valid && !empty && !read_reset && !write_reset && read_data != held_data)
      fail($sformatf("head word changed from %0d to %0d without a read", held_data, read_data));

    if (!read_reset && read_after_reset == 0 && read_enable) first_reads++;
    if (read_enable && !empty) begin
      reads++;
      while (expected.size() > 0 && expected[0].value != read_data) begin
        if (expected[0].written > last_reset_time)
          fail($sformatf("word %0d lost with no reset after it", expected[0].value));
        void'(expected.pop_front());
        lost++;
      end
      if (expected.size() == 0) fail($sformatf("word %0d read but never written, or read twice", read_data));
      else void'(expected.pop_front());
      held_valid <= 1'b0;
    end else begin
      held_valid <= !empty;
      held_data  <= read_data;
    end

    // Back-to-back reads: from the first pop, every cycle must pop until
    // the FIFO is empty, and nothing may follow.
    if (bursting) begin
      if (read_enable && !empty) begin
        if (burst_done) burst_late_pops++;
        else            burst_pops++;
        burst_started = 1'b1;
      end else if (burst_started) begin
        burst_done = 1'b1;
      end
    end

    if (filling)                      read_enable <= 1'b0;
    else if (bursting)                read_enable <= 1'b1;
    else if (!traffic_on)             read_enable <= 1'b0;
    else if (draining)                read_enable <= 1'b1;
    else if (read_reset)              read_enable <= 1'b1;
    else if (read_after_reset < 4)    read_enable <= 1'b1;
    else                              read_enable <= ($urandom_range(99) < 60);
  end

  // PREFETCH AT A CLEAR
  // Read-side clears that find words in flight or behind the head register
  int clears_with_prefetch = 0;

  if (OUTPUT_REGISTER) begin : prefetch_probe
    logic clear_before = 1'b0;

    always @(posedge read_clock) begin
      if (dut.read_clear && !clear_before
          && (dut.prefetch.fetched[2:1] != '0 || dut.prefetch.held_count > 2'd1))
        clears_with_prefetch++;
      clear_before <= dut.read_clear;
    end
  end

  // RESETS
  // Resets change a little after a clock edge, as from a register.
  task automatic reset_write(int length);
    @(posedge write_clock);
    #0.1 write_reset = 1'b1;
    last_reset_time = $realtime;
    write_resets++;
    repeat (length) @(posedge write_clock);
    #0.1 write_reset = 1'b0;
  endtask

  task automatic reset_read(int length);
    @(posedge read_clock);
    #0.1 read_reset = 1'b1;
    last_reset_time = $realtime;
    read_resets++;
    repeat (length) @(posedge read_clock);
    #0.1 read_reset = 1'b0;
  endtask

  initial begin
    int choice;
    #1;
    repeat (4) @(posedge write_clock);
    #0.1;
    write_reset = 1'b0;
    read_reset  = 1'b0;
    last_reset_time = $realtime;

    // Mid-traffic resets of each side, sometimes overlapping.
    while (writes < cycles / 2) begin
      repeat ($urandom_range(40, 400)) @(posedge write_clock);
      choice = $urandom_range(9);
      if (choice < 4)       reset_write($urandom_range(1, 5));
      else if (choice < 8)  reset_read($urandom_range(1, 5));
      else fork
        reset_write($urandom_range(1, 8));
        reset_read($urandom_range(1, 8));
      join
    end

    // Drain with no further resets: everything written must arrive.
    draining = 1'b1;
    repeat (200) @(posedge read_clock);
    traffic_on = 1'b0;
    repeat (20) @(posedge read_clock);

    foreach (expected[index])
      if (expected[index].written > last_reset_time)
        fail($sformatf("word %0d never arrived", expected[index].value));
    if (!empty) fail("FIFO not empty after the drain");
    if (write_level != '0 || read_level != '0) fail("a level is not zero after the drain");

    // BACK-TO-BACK READS
    // Fill the FIFO with the reader stopped, let the levels settle, then
    // read it out with read_enable held high.
    filling = 1'b1;
    wait (full);
    repeat (40) @(posedge read_clock);
    filling = 1'b0;
    repeat (20) @(posedge read_clock);
    burst_expected = int'(read_level);
    if (burst_expected != DEPTH)
      fail($sformatf("read level %0d when full, expected %0d", burst_expected, DEPTH));
    bursting = 1'b1;
    repeat (burst_expected + 40) @(posedge read_clock);
    bursting = 1'b0;
    if (!burst_done) fail("the back-to-back read did not end");
    if (burst_pops != burst_expected || burst_late_pops != 0)
      fail($sformatf("back-to-back read gave %0d words in a row and %0d after a gap, of %0d", burst_pops,
                     burst_late_pops, burst_expected));
    if (!empty || write_level != '0 || read_level != '0) fail("the FIFO is not empty after the back-to-back read");
    if (expected.size() != 0) fail($sformatf("%0d written words never arrived", expected.size()));

    // Activity floor: a run that exercised too little does not pass.
    if (write_resets < 20 || read_resets < 20) fail("too few resets");
    if (first_writes < 10 || first_reads < 10) fail("too few transfers in the first cycle after a reset");
    if (reads < cycles / 4) fail("too few reads");
    if (OUTPUT_REGISTER && clears_with_prefetch < 10) fail("too few clears with prefetched words");
    if (full_cycles == 0) fail("the FIFO was never full");
    for (int side = 0; side < 2; side++)
      if (writes_at_start[side] < 10 || reads_at_start[side] < 10 || writes_at_end[side] < 10
          || reads_at_end[side] < 10)
        fail($sformatf("too few transfers offered as the %s reset starts or ends", side_name[side]));

    if (OUTPUT_REGISTER) $display("async_fifo_tb: clears with prefetched words %0d", clears_with_prefetch);
    $display("async_fifo_tb: back-to-back read of %0d words: %0d in consecutive read cycles, %0d after a gap",
             burst_expected, burst_pops, burst_late_pops);
    $display("async_fifo_tb: writes %0d reads %0d lost at resets %0d write resets %0d read resets %0d first-cycle writes %0d reads %0d",
             writes, reads, lost, write_resets, read_resets, first_writes, first_reads);
    $display("async_fifo_tb: offered in the first cycle of the write reset: writes %0d reads %0d, after it: writes %0d reads %0d",
             writes_at_start[0], reads_at_start[0], writes_at_end[0], reads_at_end[0]);
    $display("async_fifo_tb: offered in the first cycle of the read reset: writes %0d reads %0d, after it: writes %0d reads %0d",
             writes_at_start[1], reads_at_start[1], writes_at_end[1], reads_at_end[1]);
    if (errors == 0) $display("async_fifo_tb: PASS");
    else             $display("async_fifo_tb: FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("async_fifo_tb: FAIL (time-out)");
    $finish;
  end

endmodule
