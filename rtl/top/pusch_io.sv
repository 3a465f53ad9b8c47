// Clocking and link I/O primitives between the pins and the core.
module pusch_io #(
    parameter int RX_DELAY_START = 0
) (
    // PINS
    input  logic             ref_clk,
    input  logic             rx_clk,
    input  logic [10:0]      rx_data,
    output logic             tx_clk,
    output logic [17:0]      tx_data,
    input  logic             spi_sck,
    input  logic             spi_cs_n,
    input  logic             spi_mosi,
    output logic             spi_miso,
    output logic             throttle,
    output logic             irq_n,
    input  logic             reset_n,

    // CLOCKS TO THE CORE
    output logic             clk_core,
    output logic             clk_walk,
    output logic             clk_ctrl,
    output logic             clk_tx,
    output logic             clk_rx,
    output logic             core_pll_locked,   // asynchronous
    output logic             tx_pll_locked,     // asynchronous

    // LINKS
    output logic [10:0][3:0] rx_nibble,
    input  logic [10:0]      rx_delay_loadn,
    input  logic [10:0]      rx_delay_move,
    input  logic [10:0]      rx_delay_direction,
    input  logic [17:0][3:0] tx_nibble,

    // CONTROL PINS, PASSED THROUGH
    output logic             reset_n_pin,
    output logic             spi_sck_pin,
    output logic             spi_cs_n_pin,
    output logic             spi_mosi_pin,
    input  logic             spi_miso_pin,
    input  logic             throttle_pin,
    input  logic             irq_n_pin
);

  logic tx_eclk_source;

  clock_plls plls (
      .ref_clk        (ref_clk),
      .clk_core       (clk_core),
      .clk_walk       (clk_walk),
      .clk_ctrl       (clk_ctrl),
      .tx_eclk_source (tx_eclk_source),
      .core_pll_locked(core_pll_locked),
      .tx_pll_locked  (tx_pll_locked)
  );

  rx_phy #(
      .LANES      (11),
      .DELAY_START(RX_DELAY_START)
  ) rx (
      .rx_clk            (rx_clk),
      .rx_data           (rx_data),
      .clk_rx            (clk_rx),
      .rx_nibble         (rx_nibble),
      .rx_delay_loadn    (rx_delay_loadn),
      .rx_delay_move     (rx_delay_move),
      .rx_delay_direction(rx_delay_direction)
  );

  tx_phy #(
      .LANES(18)
  ) tx (
      .eclk_source(tx_eclk_source),
      .clk_tx     (clk_tx),
      .tx_nibble  (tx_nibble),
      .tx_data    (tx_data),
      .tx_clk     (tx_clk)
  );

  assign reset_n_pin  = reset_n;
  assign spi_sck_pin  = spi_sck;
  assign spi_cs_n_pin = spi_cs_n;
  assign spi_mosi_pin = spi_mosi;
  assign spi_miso     = spi_miso_pin;
  assign throttle     = throttle_pin;
  assign irq_n        = irq_n_pin;

endmodule
