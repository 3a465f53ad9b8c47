// Loopback of the link PHYs through the primitive models: tx pins drive rx pins.
`timescale 1ns / 1ps
module io_loop_tb;

  localparam realtime REF_PERIOD  = 1000.0 / 30.72;
  localparam realtime UNIT        = 1000.0 / 552.96;   // one bit on the wire
  localparam realtime WIRE_DELAY  = 1.3;
  localparam int      DELAY_START = 36;                // about half a bit at 25 ps a tap
  localparam int      RX_LANES    = 11;
  localparam int      TX_LANES    = 18;
  localparam int      CHECK_BITS  = 2000;

  // DEVICE PINS
  logic                ref_clk = 1'b0;
  logic                rx_clk;
  logic [10:0]         rx_data;
  logic                tx_clk;
  logic [17:0]         tx_data;

  logic                clk_core, clk_walk, clk_ctrl, clk_tx, clk_rx;
  logic                core_pll_locked, tx_pll_locked;
  logic [10:0][3:0]    rx_nibble;
  logic [10:0]         rx_delay_loadn     = '1;
  logic [10:0]         rx_delay_move      = '0;
  logic [10:0]         rx_delay_direction = '0;
  logic [17:0][3:0]    tx_nibble;
  logic                ref_enable = 1'b1;

  always #(REF_PERIOD / 2.0) if (ref_enable) ref_clk = ~ref_clk;

  // Board wiring: forwarded clock and the first eleven lanes loop back
  assign #(WIRE_DELAY) rx_clk  = tx_clk;
  assign #(WIRE_DELAY) rx_data = tx_data[10:0];

  pusch_io #(
      .RX_DELAY_START(DELAY_START)
  ) dut (
      .ref_clk           (ref_clk),
      .rx_clk            (rx_clk),
      .rx_data           (rx_data),
      .tx_clk            (tx_clk),
      .tx_data           (tx_data),
      .spi_sck           (1'b0),
      .spi_cs_n          (1'b1),
      .spi_mosi          (1'b0),
      .spi_miso          (),
      .throttle          (),
      .irq_n             (),
      .reset_n           (1'b1),
      .clk_core          (clk_core),
      .clk_walk          (clk_walk),
      .clk_ctrl          (clk_ctrl),
      .clk_tx            (clk_tx),
      .clk_rx            (clk_rx),
      .core_pll_locked   (core_pll_locked),
      .tx_pll_locked     (tx_pll_locked),
      .rx_nibble         (rx_nibble),
      .rx_delay_loadn    (rx_delay_loadn),
      .rx_delay_move     (rx_delay_move),
      .rx_delay_direction(rx_delay_direction),
      .tx_nibble         (tx_nibble),
      .reset_n_pin       (),
      .spi_sck_pin       (),
      .spi_cs_n_pin      (),
      .spi_mosi_pin      (),
      .spi_miso_pin      (1'b0),
      .throttle_pin      (1'b0),
      .irq_n_pin         (1'b1)
  );

  // TRANSMIT PATTERN
  // Every lane sends PRBS-7 (x^7 + x^6 + 1) from its own seed, four bits a
  // clk_tx cycle with bit 3 first, so any slip or reordering breaks the
  // recurrence at the far end.
  logic [17:0][6:0] prbs_state;

  function automatic logic [10:0] prbs_next4(input logic [6:0] state);
    logic [6:0] s;
    logic [3:0] bits;
    s = state;
    for (int i = 3; i >= 0; i--) begin
      bits[i] = s[6] ^ s[5];
      s = {s[5:0], bits[i]};
    end
    return {s, bits};
  endfunction

  always_ff @(posedge clk_tx) begin
    for (int lane = 0; lane < TX_LANES; lane++) begin
      {prbs_state[lane], tx_nibble[lane]} <= prbs_next4(prbs_state[lane]);
    end
  end

  initial begin
    for (int lane = 0; lane < TX_LANES; lane++) prbs_state[lane] = 7'(lane + 1);
    tx_nibble = '0;
  end

  // RECEIVE CHECK
  // The word boundary at the receiver is free, so the check runs on the bit
  // stream: each bit must equal the XOR of the bits seven and six before it.
  logic [7:0]               rx_history [RX_LANES];
  int                       rx_bits    [RX_LANES];
  int                       rx_errors  [RX_LANES];
  logic                     rx_checking = 1'b0;

  always begin
    @(posedge clk_rx);
    if (rx_checking) begin
      for (int lane = 0; lane < RX_LANES; lane++) begin
        logic [10:0] window;
        window = {rx_history[lane][6:0], rx_nibble[lane]};
        for (int i = 3; i >= 0; i--)
          if (rx_bits[lane] + (3 - i) >= 7 && window[i] !== (window[i+7] ^ window[i+6]))
            rx_errors[lane]++;
        rx_history[lane] = {rx_history[lane][3:0], rx_nibble[lane]};
        rx_bits[lane] += 4;
      end
    end
  end

  // WIRE CHECK
  // Lane 0 is also sampled at mid-bit on the wire, against the forwarded
  // clock, so a bit-order error common to both serializer models still fails.
  logic [7:0] wire_history = '0;
  int         wire_bits    = 0;
  int         wire_errors  = 0;

  always @(tx_clk) begin
    if (rx_checking) begin
      #(UNIT / 2.0);
      wire_history = {wire_history[6:0], tx_data[0]};
      wire_bits++;
      if (wire_bits > 7 && wire_history[0] !== (wire_history[7] ^ wire_history[6]))
        wire_errors++;
    end
  end

  // CLOCK CHECKS
  task automatic wait_clock(input int which);
    case (which)
      0:       @(posedge clk_core);
      1:       @(posedge clk_walk);
      2:       @(posedge clk_ctrl);
      3:       @(posedge clk_tx);
      default: @(posedge clk_rx);
    endcase
  endtask

  task automatic check_period(input int which, input string name, input realtime expected);
    realtime first, second;
    wait_clock(which);
    first = $realtime;
    wait_clock(which);
    second = $realtime;
    if (second - first < expected - 0.002 || second - first > expected + 0.002)
      $fatal(1, "io-test: %s period %0.4f ns, expected %0.4f ns", name, second - first, expected);
    $display("io-test: %-8s period %0.4f ns", name, second - first);
  endtask

  task automatic run_and_check(input string phase);
    for (int lane = 0; lane < RX_LANES; lane++) begin
      rx_bits[lane]   = 0;
      rx_errors[lane] = 0;
    end
    wire_bits   = 0;
    wire_errors = 0;
    repeat (4) @(posedge clk_rx);
    @(negedge clk_rx) rx_checking = 1'b1;
    repeat (CHECK_BITS / 4) @(posedge clk_rx);
    @(negedge clk_rx) rx_checking = 1'b0;
    for (int lane = 0; lane < RX_LANES; lane++)
      if (rx_errors[lane] != 0 || rx_bits[lane] < CHECK_BITS)
        $fatal(1, "io-test: %s, lane %0d has %0d errors in %0d bits", phase, lane, rx_errors[lane],
               rx_bits[lane]);
    if (wire_errors != 0 || wire_bits < CHECK_BITS / 2)
      $fatal(1, "io-test: %s, wire has %0d errors in %0d bits", phase, wire_errors, wire_bits);
    $display("io-test: %s, %0d lanes x %0d bits clean, wire %0d bits clean", phase, RX_LANES,
             rx_bits[0], wire_bits);
  endtask

  task automatic pulse_move(input logic direction, input int steps);
    rx_delay_direction = {RX_LANES{direction}};
    repeat (steps) begin
      @(posedge clk_rx) rx_delay_move = '1;
      @(posedge clk_rx) rx_delay_move = '0;
    end
  endtask

  // SEQUENCE
  initial begin
    fork
      begin
        wait (core_pll_locked && tx_pll_locked);
        $display("io-test: both PLLs locked at %0.1f ns", $realtime);
      end
      begin
        #20000.0;
        $fatal(1, "io-test: PLLs not locked after 20 us");
      end
    join_any
    disable fork;

    check_period(0, "clk_core", 1000.0 / 122.88);
    check_period(1, "clk_walk", 1000.0 / 92.16);
    check_period(2, "clk_ctrl", 1000.0 / 61.44);
    check_period(3, "clk_tx", 1000.0 / 138.24);
    check_period(4, "clk_rx", 1000.0 / 138.24);

    run_and_check("start delay");

    // Steps towards either edge of the eye stay inside it
    pulse_move(1'b0, 12);
    run_and_check("delay +12 taps");
    pulse_move(1'b1, 24);
    run_and_check("delay -12 taps");
    @(posedge clk_rx) rx_delay_loadn = '0;
    @(posedge clk_rx) rx_delay_loadn = '1;
    run_and_check("delay reloaded");

    // Reference loss drops both locks, and they return with the reference
    ref_enable = 1'b0;
    #(REF_PERIOD * 4.0);
    if (core_pll_locked || tx_pll_locked)
      $fatal(1, "io-test: lock held without a reference");
    $display("io-test: both locks dropped without a reference");
    ref_enable = 1'b1;
    wait (core_pll_locked && tx_pll_locked);
    run_and_check("after relock");

    $display("io-test: PASS");
    $finish;
  end

endmodule
