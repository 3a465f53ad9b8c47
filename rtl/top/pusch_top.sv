// Device top level: pin buffers and clocking around the demapper core.
module pusch_top (
    input  logic        ref_clk,
    input  logic        rx_clk,
    input  logic [10:0] rx_data,
    output logic        tx_clk,
    output logic [17:0] tx_data,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        throttle,
    output logic        irq_n,
    input  logic        reset_n
);

  logic             clk_core;
  logic             clk_walk;
  logic             clk_ctrl;
  logic             clk_tx;
  logic             clk_rx;
  logic             core_pll_locked;
  logic             tx_pll_locked;
  logic [10:0][3:0] rx_nibble;
  logic [10:0]      rx_delay_loadn;
  logic [10:0]      rx_delay_move;
  logic [10:0]      rx_delay_direction;
  logic [17:0][3:0] tx_nibble;
  logic             reset_n_pin;
  logic             spi_sck_pin;
  logic             spi_cs_n_pin;
  logic             spi_mosi_pin;
  logic             spi_miso_pin;
  logic             throttle_pin;
  logic             irq_n_pin;

  pusch_io io (
      .ref_clk           (ref_clk),
      .rx_clk            (rx_clk),
      .rx_data           (rx_data),
      .tx_clk            (tx_clk),
      .tx_data           (tx_data),
      .spi_sck           (spi_sck),
      .spi_cs_n          (spi_cs_n),
      .spi_mosi          (spi_mosi),
      .spi_miso          (spi_miso),
      .throttle          (throttle),
      .irq_n             (irq_n),
      .reset_n           (reset_n),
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
      .reset_n_pin       (reset_n_pin),
      .spi_sck_pin       (spi_sck_pin),
      .spi_cs_n_pin      (spi_cs_n_pin),
      .spi_mosi_pin      (spi_mosi_pin),
      .spi_miso_pin      (spi_miso_pin),
      .throttle_pin      (throttle_pin),
      .irq_n_pin         (irq_n_pin)
  );

  pusch_core core (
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
      .reset_n_pin       (reset_n_pin),
      .spi_sck_pin       (spi_sck_pin),
      .spi_cs_n_pin      (spi_cs_n_pin),
      .spi_mosi_pin      (spi_mosi_pin),
      .spi_miso_pin      (spi_miso_pin),
      .throttle_pin      (throttle_pin),
      .irq_n_pin         (irq_n_pin)
  );

endmodule
