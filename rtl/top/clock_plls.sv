// Core and transmit PLLs, both referenced to the 30.72 MHz board oscillator.
module clock_plls (
    input  logic ref_clk,
    output logic clk_core,         // 122.88 MHz
    output logic clk_walk,         // 92.16 MHz
    output logic clk_ctrl,         // 61.44 MHz
    output logic tx_eclk_source,   // 276.48 MHz, edge clock source only
    output logic core_pll_locked,
    output logic tx_pll_locked
);

  // CORE PLL
  // VCO 30.72 MHz x 4 x 6 = 737.28 MHz, feedback from CLKOP. The loop-filter
  // attributes are the usual vendor values; nextpnr writes zeros without them.
  (* FREQUENCY_PIN_CLKI = "30.72", FREQUENCY_PIN_CLKOP = "122.88",
     FREQUENCY_PIN_CLKOS = "92.16", FREQUENCY_PIN_CLKOS2 = "61.44",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1",
     MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
      .CLKI_DIV       (1),
      .CLKFB_DIV      (4),
      .FEEDBK_PATH    ("CLKOP"),
      .CLKOP_ENABLE   ("ENABLED"),
      .CLKOP_DIV      (6),
      .CLKOP_CPHASE   (5),
      .CLKOP_FPHASE   (0),
      .CLKOS_ENABLE   ("ENABLED"),
      .CLKOS_DIV      (8),
      .CLKOS_CPHASE   (7),
      .CLKOS_FPHASE   (0),
      .CLKOS2_ENABLE  ("ENABLED"),
      .CLKOS2_DIV     (12),
      .CLKOS2_CPHASE  (11),
      .CLKOS2_FPHASE  (0),
      .CLKOS3_ENABLE  ("DISABLED"),
      .OUTDIVIDER_MUXA("DIVA"),
      .OUTDIVIDER_MUXB("DIVB"),
      .OUTDIVIDER_MUXC("DIVC"),
      .OUTDIVIDER_MUXD("DIVD"),
      .PLLRST_ENA     ("DISABLED"),
      .INTFB_WAKE     ("DISABLED"),
      .STDBY_ENABLE   ("DISABLED"),
      .DPHASE_SOURCE  ("DISABLED")
  ) core_pll (
      .CLKI        (ref_clk),
      .CLKFB       (clk_core),
      .PHASESEL1   (1'b0),
      .PHASESEL0   (1'b0),
      .PHASEDIR    (1'b0),
      .PHASESTEP   (1'b0),
      .PHASELOADREG(1'b0),
      .STDBY       (1'b0),
      .PLLWAKESYNC (1'b0),
      .RST         (1'b0),
      .ENCLKOP     (1'b0),
      .ENCLKOS     (1'b0),
      .ENCLKOS2    (1'b0),
      .ENCLKOS3    (1'b0),
      .CLKOP       (clk_core),
      .CLKOS       (clk_walk),
      .CLKOS2      (clk_ctrl),
      .CLKOS3      (),
      .LOCK        (core_pll_locked),
      .INTLOCK     (),
      .REFCLK      (),
      .CLKINTFB    ()
  );

  // TX PLL
  // VCO 30.72 MHz x 9 x 2 = 552.96 MHz, CLKOP feeds the right edge clocks only
  (* FREQUENCY_PIN_CLKI = "30.72", FREQUENCY_PIN_CLKOP = "276.48",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1",
     MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
      .CLKI_DIV       (1),
      .CLKFB_DIV      (9),
      .FEEDBK_PATH    ("CLKOP"),
      .CLKOP_ENABLE   ("ENABLED"),
      .CLKOP_DIV      (2),
      .CLKOP_CPHASE   (1),
      .CLKOP_FPHASE   (0),
      .CLKOS_ENABLE   ("DISABLED"),
      .CLKOS2_ENABLE  ("DISABLED"),
      .CLKOS3_ENABLE  ("DISABLED"),
      .OUTDIVIDER_MUXA("DIVA"),
      .OUTDIVIDER_MUXB("DIVB"),
      .OUTDIVIDER_MUXC("DIVC"),
      .OUTDIVIDER_MUXD("DIVD"),
      .PLLRST_ENA     ("DISABLED"),
      .INTFB_WAKE     ("DISABLED"),
      .STDBY_ENABLE   ("DISABLED"),
      .DPHASE_SOURCE  ("DISABLED")
  ) tx_pll (
      .CLKI        (ref_clk),
      .CLKFB       (tx_eclk_source),
      .PHASESEL1   (1'b0),
      .PHASESEL0   (1'b0),
      .PHASEDIR    (1'b0),
      .PHASESTEP   (1'b0),
      .PHASELOADREG(1'b0),
      .STDBY       (1'b0),
      .PLLWAKESYNC (1'b0),
      .RST         (1'b0),
      .ENCLKOP     (1'b0),
      .ENCLKOS     (1'b0),
      .ENCLKOS2    (1'b0),
      .ENCLKOS3    (1'b0),
      .CLKOP       (tx_eclk_source),
      .CLKOS       (),
      .CLKOS2      (),
      .CLKOS3      (),
      .LOCK        (tx_pll_locked),
      .INTLOCK     (),
      .REFCLK      (),
      .CLKINTFB    ()
  );

endmodule
