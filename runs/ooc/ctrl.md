# Control block out of context

We placed and routed `pusch_ctrl` alone with `make ooc UNIT=pusch_ctrl FREQ=82` on the RTL of commit 381431b (Yosys 0.69, nextpnr-ecp5 0.11, LFE5U-85F-8BG381, static placer, seed 1). The run constrains every clock of the block to 82 MHz, which is 61.44 MHz with a third of margin. That is looser than the 138.24 MHz of rx and tx, but the rx and tx logic in this block is only reset synchronizers and the rx clock divider, and both reach far more than 138.24 MHz. The flow's report check passed.

```
Clocks (MHz)
  clk_core                     target    82.00  achieved  1418.44  met
  clk_ctrl                     target    82.00  achieved   123.73  met
  clk_rx                       target    82.00  achieved   765.70  met
  clk_tx                       target    82.00  achieved  1406.47  met
  clk_walk                     target    82.00  achieved   228.57  met
  spi_sck_pin                  target    82.00  achieved   203.17  met
Hold violations: 0
```

The critical ctrl path is the register read multiplexer, from `fetch_stage_pointer` through the address decode to `read_word` (8.1 ns over eight LUT levels, 6.3 ns of it routing). The read path is already two stages, and the SPI read has 16 ctrl cycles of turnaround, so a third stage would still leave ample margin if the block grows.

## Resources

The block uses 2,108 LUT4 (nextpnr's TRELLIS_COMB, carry cells included) and 1,480 flip-flops, against the 2,400 LUTs that the specification gives registers, slot timing and counters. It uses no block RAM. The error log and the store event FIFO are in LUT RAM (15 DPR16X4).

The first version counted the rx, walk and tx events at their source and crossed each count as a 4-bit Gray code, and it sent RX_DELAY and the throttle watermarks across by handshake. The receiver, the table banks and the framer already deliver their events in the ctrl domain, and the receiver and the store synchronize RX_DELAY and the watermarks themselves. The second version takes them as they come, which removed about 940 flip-flops. The figures below are from Yosys `stat` after `synth_ecp5 -nowidelut`.

| Synthesis cells | First version | Committed |
|---|---|---|
| LUT4 | 1,497 | 1,210 |
| CCU2C | 335 | 343 |
| DPR16X4 | 11 | 15 |
| TRELLIS_FF | 2,420 | 1,480 |

## Clock crossings

nextpnr does not time paths between clocks. It reports their longest routed delay, and every one is far inside the bound that the specification's crossing table gives.

| Crossing | Routed (ns) | Bound (ns) |
|---|---|---|
| SPI words, SCK to ctrl (rising and falling edge) | 1.23, 0.94 | 16.28 |
| SPI read word, ctrl to SCK falling edge | 1.59 | 16.67 |
| store pages, store events and throttle, walk to ctrl | 1.62 | 16.28 |
| reset status and rx clock divider, rx, core and tx to ctrl | 1.14 at most | 16.28 |
| domain reset requests and peak clear, ctrl to rx, walk, core and tx | 2.00 at most | 7.23 |

The read word crosses without a synchronizer. The SCK side loads it 8.5 SCK periods after the last address bit (283 ns at 30 MHz), and ctrl writes it about six ctrl cycles after that bit. The unit test (`make -f tb/unit/ctrl/ctrl.mk unit-ctrl`) measures the word ready at least 185.7 ns before its load at 30 MHz, and an assertion in `ctrl_spi` fails the run if a word is ever loaded before ctrl has written it.

## Not checked here

- There are no pins in this run, so the SPI output timing (spi_miso changes on the falling edge and must meet the host's setup at the next rising edge, 16.7 ns later at 30 MHz) belongs to the top-level I/O budget.
- The asynchronous set of the PLL lock-loss capture flops is not a timed path.
- The unit test stops the ctrl clock cleanly during a core PLL lock loss. A PLL that runs fast or glitches while it loses lock is not modelled.
