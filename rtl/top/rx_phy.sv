// Receive link deserializers, 1:4 DDR on the forwarded clock's edge clock.
module rx_phy #(
    parameter int LANES       = 11,
    parameter int DELAY_START = 0
) (
    input  logic                  rx_clk,          // 276.48 MHz forwarded clock pin
    input  logic [LANES-1:0]      rx_data,
    output logic                  clk_rx,          // 138.24 MHz
    output logic [LANES-1:0][3:0] rx_nibble,
    input  logic [LANES-1:0]      rx_delay_loadn,
    input  logic [LANES-1:0]      rx_delay_move,
    input  logic [LANES-1:0]      rx_delay_direction
);

  logic eclk;

  // EDGE CLOCK AND DIVIDER
  ECLKSYNCB eclk_sync (
      .ECLKI(rx_clk),
      .STOP (1'b0),
      .ECLKO(eclk)
  );

  CLKDIVF #(
      .DIV("2.0")
  ) clock_divider (
      .CLKI   (eclk),
      .RST    (1'b0),
      .ALIGNWD(1'b0),
      .CDIVX  (clk_rx)
  );

  // DATA LANES
  // Q0 is the oldest bit on the wire and becomes nibble bit 3.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic delayed;

    DELAYF #(
        .DEL_MODE ("USER_DEFINED"),
        .DEL_VALUE(DELAY_START)
    ) delay (
        .A        (rx_data[lane]),
        .LOADN    (rx_delay_loadn[lane]),
        .MOVE     (rx_delay_move[lane]),
        .DIRECTION(rx_delay_direction[lane]),
        .Z        (delayed),
        .CFLAG    ()
    );

    IDDRX2F deserializer (
        .D      (delayed),
        .SCLK   (clk_rx),
        .ECLK   (eclk),
        .RST    (1'b0),
        .ALIGNWD(1'b0),
        .Q0     (rx_nibble[lane][3]),
        .Q1     (rx_nibble[lane][2]),
        .Q2     (rx_nibble[lane][1]),
        .Q3     (rx_nibble[lane][0])
    );
  end

endmodule
