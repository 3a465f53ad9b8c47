// Domain resets, PLL lock-loss capture and rx clock detection.
module ctrl_resets (
    input  logic       reset_n_pin,
    input  logic       core_pll_locked,     // asynchronous
    input  logic       tx_pll_locked,       // asynchronous

    input  logic       clk_ctrl,
    input  logic       clk_rx,
    input  logic       clk_walk,
    input  logic       clk_core,
    input  logic       clk_tx,

    input  logic [3:0] hold,                // ctrl, CONTROL bits 7:4 (rx, walk, core, tx)

    output logic       power_reset,         // ctrl, reset_n only
    output logic       ctrl_reset,
    output logic       rx_reset,
    output logic       walk_reset,
    output logic       core_reset,
    output logic       tx_reset,
    output logic       walk_hard_reset,     // walk, reset_n only
    output logic       tx_hard_reset,       // tx, reset_n only

    output logic       rx_clock_present,    // ctrl
    output logic       rx_clock_lost,       // ctrl pulse
    output logic       core_lock_lost,      // ctrl pulse, after the clock returns
    output logic       tx_lock_lost,        // ctrl pulse
    output logic [1:0] pll_locked,          // ctrl, synchronized (tx, core)
    output logic [3:0] in_reset             // ctrl, domains in reset (rx, walk, core, tx)
);

  localparam int RX_TIMEOUT = 32;  // ctrl cycles without an rx divider edge

  logic reset_request;
  logic core_lock_request;
  logic tx_lock_request;

  assign reset_request     = !reset_n_pin;
  assign core_lock_request = !core_pll_locked;
  assign tx_lock_request   = !tx_pll_locked;

  // DOMAIN RESETS
  // Each request is an OR of pins, PLL lock outputs and ctrl registers, all
  // glitch-free, into the asynchronous set of its domain's synchronizer.
  // The synchronizers power up asserted, as the device's flops can. An
  // unlocked PLL holds its requests high from power-up without an edge, and
  // a synchronizer that powered up released would be unknown in a
  // four-state simulation until its first clock edge. The event crossings,
  // whose counts and toggles have no reset, would keep that unknown.
  localparam int SYNCHRONIZERS = 8;

  logic [SYNCHRONIZERS-1:0] sync_clock;
  logic [SYNCHRONIZERS-1:0] sync_request;
  logic [SYNCHRONIZERS-1:0] sync_reset;

  assign sync_clock   = {clk_tx, clk_core, clk_walk, clk_rx, clk_ctrl, clk_tx, clk_walk, clk_ctrl};
  assign sync_request = {reset_request || tx_lock_request || hold[3],
                         reset_request || core_lock_request || hold[2],
                         reset_request || core_lock_request || hold[1],
                         reset_request || hold[0] || !rx_clock_present,
                         reset_request || core_lock_request,
                         reset_request,
                         reset_request,
                         reset_request};

  assign {tx_reset, core_reset, walk_reset, rx_reset, ctrl_reset, tx_hard_reset, walk_hard_reset, power_reset} =
      sync_reset;

  for (genvar index = 0; index < SYNCHRONIZERS; index++) begin : sync_domain
    logic [1:0] stage;

    initial stage = '1;

    always_ff @(posedge sync_clock[index] or posedge sync_request[index]) begin
      if (sync_request[index]) stage <= '1;
      else                     stage <= {stage[0], 1'b0};
    end

    assign sync_reset[index] = stage[1];
  end

  // RESET STATUS
  for (genvar domain = 0; domain < 4; domain++) begin : g_status
    logic domain_reset;

    if (domain == 0)      begin : g_rx   assign domain_reset = rx_reset;   end
    else if (domain == 1) begin : g_walk assign domain_reset = walk_reset; end
    else if (domain == 2) begin : g_core assign domain_reset = core_reset; end
    else                  begin : g_tx   assign domain_reset = tx_reset;   end

    sync_bit #(
        .RESET_VALUE(1'b1)
    ) status_sync (
        .clock   (clk_ctrl),
        .reset   (power_reset),
        .data_in (domain_reset),
        .data_out(in_reset[domain])
    );
  end

  // RX CLOCK DETECTION
  // The divider has no reset because rx_reset is held while the clock is
  // missing, and a divider stopped by that reset would never release it.
  logic [3:0] rx_divider;
  logic       rx_divider_sync;
  logic       rx_divider_last;
  logic [5:0] rx_quiet;

  initial rx_divider = '0;
  initial rx_clock_present = 1'b0;

  always_ff @(posedge clk_rx) rx_divider <= rx_divider + 4'd1;

  sync_bit rx_divider_sync_bit (
      .clock   (clk_ctrl),
      .reset   (power_reset),
      .data_in (rx_divider[3]),
      .data_out(rx_divider_sync)
  );

  always_ff @(posedge clk_ctrl) begin
    rx_clock_lost <= 1'b0;
    if (power_reset) begin
      rx_divider_last  <= 1'b0;
      rx_quiet         <= '0;
      rx_clock_present <= 1'b0;
    end else begin
      rx_divider_last <= rx_divider_sync;
      if (rx_divider_sync != rx_divider_last) begin
        rx_quiet         <= '0;
        rx_clock_present <= 1'b1;
      end else if (rx_quiet == 6'(RX_TIMEOUT)) begin
        rx_clock_present <= 1'b0;
        rx_clock_lost    <= rx_clock_present;
      end else begin
        rx_quiet <= rx_quiet + 6'd1;
      end
    end
  end

  // PLL LOCK-LOSS CAPTURE
  // ctrl runs from the core PLL and may stop while it is unlocked, so each
  // loss sets a flop asynchronously. The flop and everything that counts it
  // are reset by reset_n only. A PLL is armed after 1,024 ctrl cycles of
  // steady lock and disarmed by each loss, so that the lock toggling of one
  // acquisition counts once.
  localparam int ARM_BITS = 10;

  logic [1:0] locked;
  logic [1:0] locked_sync;
  logic [1:0] armed;
  logic [1:0] lock_set;
  logic [1:0] captured;
  logic [1:0] captured_sync;
  logic [1:0] captured_last;
  logic [ARM_BITS-1:0] steady [2];

  assign locked = {tx_pll_locked, core_pll_locked};

  for (genvar pll = 0; pll < 2; pll++) begin : g_lock
    sync_bit locked_sync_bit (
        .clock   (clk_ctrl),
        .reset   (power_reset),
        .data_in (locked[pll]),
        .data_out(locked_sync[pll])
    );

    assign lock_set[pll] = armed[pll] && !locked[pll];

    always_ff @(posedge clk_ctrl or posedge lock_set[pll]) begin
      if (lock_set[pll])                          captured[pll] <= 1'b1;
      else if (power_reset || captured_sync[pll]) captured[pll] <= 1'b0;
    end

    sync_bit captured_sync_bit (
        .clock   (clk_ctrl),
        .reset   (power_reset),
        .data_in (captured[pll]),
        .data_out(captured_sync[pll])
    );

    always_ff @(posedge clk_ctrl) begin
      if (power_reset) begin
        steady[pll]        <= '0;
        armed[pll]         <= 1'b0;
        captured_last[pll] <= 1'b0;
      end else begin
        if (!locked_sync[pll])    steady[pll] <= '0;
        else if (!(&steady[pll])) steady[pll] <= steady[pll] + 1'b1;
        if (captured_sync[pll] && !captured_last[pll]) armed[pll] <= 1'b0;
        else if (&steady[pll])                        armed[pll] <= 1'b1;
        captured_last[pll] <= captured_sync[pll];
      end
    end
  end

  assign pll_locked     = locked_sync;
  assign core_lock_lost = captured_sync[0] && !captured_last[0];
  assign tx_lock_lost   = captured_sync[1] && !captured_last[1];

endmodule
