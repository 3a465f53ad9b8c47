// Transmit link serializers, 4:1 DDR on the right-side edge clock.
module tx_phy #(
    parameter int LANES = 18
) (
    input  logic                       eclk_source,   // 276.48 MHz from the TX PLL
    output logic                       clk_tx,        // 138.24 MHz
    input  logic [LANES-1:0][3:0]      tx_nibble,
    output logic [LANES-1:0]           tx_data,
    output logic                       tx_clk
);

  logic eclk;

  // EDGE CLOCK AND DIVIDER
  // One ECLKSYNCB and one CLKDIVF serve banks 2 and 3, so every lane and the
  // forwarded clock share one edge-clock phase and one divided clock.
  ECLKSYNCB eclk_sync (
      .ECLKI(eclk_source),
      .STOP (1'b0),
      .ECLKO(eclk)
  );

  CLKDIVF #(
      .DIV("2.0")
  ) clock_divider (
      .CLKI   (eclk),
      .RST    (1'b0),
      .ALIGNWD(1'b0),
      .CDIVX  (clk_tx)
  );

  // DATA LANES
  // D0 leaves first, so nibble bit 3 goes to D0.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ODDRX2F serializer (
        .SCLK(clk_tx),
        .ECLK(eclk),
        .RST (1'b0),
        .D0  (tx_nibble[lane][3]),
        .D1  (tx_nibble[lane][2]),
        .D2  (tx_nibble[lane][1]),
        .D3  (tx_nibble[lane][0]),
        .Q   (tx_data[lane])
    );
  end

  // FORWARDED CLOCK
  // A constant 1010 pattern gives a 276.48 MHz clock whose edges line up with
  // the data transitions; the receiving device trains its own sampling delay.
  ODDRX2F clock_serializer (
      .SCLK(clk_tx),
      .ECLK(eclk),
      .RST (1'b0),
      .D0  (1'b1),
      .D1  (1'b0),
      .D2  (1'b1),
      .D3  (1'b0),
      .Q   (tx_clk)
  );

endmodule
