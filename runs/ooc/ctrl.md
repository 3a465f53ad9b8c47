# Control block out of context

We placed and routed `pusch_ctrl` alone with `make ooc UNIT=pusch_ctrl FREQ=82` (Yosys 0.69, nextpnr-ecp5 0.11, LFE5U-85F-8BG381, static placer, seed 1), and placed seed 2 from the same netlist with the target's nextpnr command and `--seed 2`. The run constrains every clock of the block to 82 MHz, which is 61.44 MHz with a third of margin. That is looser than the 138.24 MHz of rx and tx, but the rx and tx logic in this block is only reset synchronizers, the rx clock divider and the sources of the event crossings, and all of it reaches far more than 138.24 MHz. We ran commit 8585fa1, the first with the registered read decode, and commit dacfc35, whose async FIFO drives its status from registers (the error log and the walker status crossings in this block use it). The flow's report check passed on all four runs.

```
dacfc35, seed 1
Clocks (MHz)
  clk_core                     target    82.00  achieved   445.43  met
  clk_ctrl                     target    82.00  achieved   167.14  met
  clk_rx                       target    82.00  achieved   662.69  met
  clk_tx                       target    82.00  achieved  1282.05  met
  clk_walk                     target    82.00  achieved   296.03  met
  spi_sck_pin                  target    82.00  achieved   204.00  met
Hold violations: 0
```

The read multiplexer no longer limits the block. Since the address decode was registered into one select per word, the critical ctrl path on both commits and both seeds is the compare of a latency value with `latency_limit` into the 32-bit `latency_misses` counter, a carry chain of about 6 ns (3.2 ns logic, 2.8 ns routing at dacfc35 seed 1). It has more than 6 ns to spare at 82 MHz, so we left it.

| Run | Commit | ctrl seed 1 (MHz) | ctrl seed 2 (MHz) | LUT4 | FF |
|---|---|---|---|---|---|
| earlier record | 381431b | 123.7 | | 2,108 | 1,480 |
| before the overflow counts | 14aceec | 137.2 | | 2,234 | 1,492 |
| read decode in one stage | 12e064a | 128.7 | | 2,362 | 1,617 |
| registered read decode | 8585fa1 | 158.3 | 159.0 | 2,244 | 1,661 |
| FIFO status from registers | dacfc35 | 167.1 | 164.2 | 2,247 | 1,662 |

The LUT4 column is nextpnr's TRELLIS_COMB count, carry cells included. Between 12e064a and 8585fa1 the block changed only by the registered decode and a split of the error log's write selection, which together took about 120 LUT4 and gained about 30 MHz. The FIFO change moved ctrl by less than the spread between seeds.

## Resources

The block uses no block RAM. The error log and the store event FIFO are in LUT RAM (15 DPR16X4). The figures below are from Yosys `stat` after `synth_ecp5 -nowidelut`.

| Synthesis cells | 14aceec | 12e064a |
|---|---|---|
| LUT4 | 1,336 | 1,408 |
| CCU2C | 343 | 365 |
| DPR16X4 | 15 | 15 |
| TRELLIS_FF | 1,492 | 1,617 |

The growth is the count of IDFT and bypass-buffer overflows: four event crossings, the 32-bit CORE_OVERFLOWS counter, two 4-bit counts of entries still to be logged and one more read input. The inline reset synchronizers are the same eight pairs of flops as before.

An earlier version counted the rx, walk and tx events at their source and crossed each count as a 4-bit Gray code. The receiver, the table banks and the framer now deliver their events in the ctrl domain, which removed about 940 flip-flops.

## Core overflow crossing

The IDFT raises `overflow` for a lost sample, a bad length or a full record queue, and the merge raises `bypass_overflow` for each entry lost at a full bypass buffer. Either can repeat in every 122.88 MHz cycle for as long as the overload lasts. An event crossing replays one event per ctrl cycle and holds at most 15 in flight, so a burst through one crossing would wrap its 4-bit count after about 30 pulses and lose multiples of 16. Each source therefore sends alternate events through two crossings, and each crossing sees at most one event per ctrl cycle.

The unit test sends 1,000 bypass overflows in consecutive core cycles after 8 others and reads 1,008 from CORE_OVERFLOWS. With the alternation removed (mutant 5 of `make unit-ctrl`) it reads 480:

```
unit-ctrl: mutant 5 caught: ERROR 342606.9 ns: CORE_OVERFLOWS after a burst read 0x000001e0, expected 0x000003f0
```

The log takes an overflow entry only in a cycle without a walker or store entry. A copy of the log that never took a logged bypass entry off its count (made by hand, not kept) failed three checks, among them `bypass overflow entries read 0x00000004, expected 0x00000003`.

## Four-state run

`make sim-x` showed irq_n unknown from 24.07 us, right after IRQ_ENABLE was written, and spi_miso unknown while STICKY was read. STICKY bits 3 to 6 and 8 were unknown from the release of reset, and IRQ_ENABLE only made them visible. We traced them with waveform dumps of the elaborated netlist. Two faults were found.

The first is in the reset synchronizers. Both PLLs report unlocked from time zero, so the requests of ctrl, walk, core and tx are high from time zero without an edge, and the synchronizers stayed unknown until their first clock edge. At that edge every flop without a reset whose enable uses the domain reset took an unknown and kept it. These are the toggles of the handshakes (bank requests, RX_DELAY, store pages), the counts of the event crossings and the peak-clear toggle. The bank request handshake then made the walker's status FIFO pointers unknown, and with them every STICKY bit that the table block reports. The rx crossings were poisoned differently: the rx clock runs from time zero, and their counts took the unknown rx events in the 10 ns before reset_n fell, because the rx request also used `hold` and the rx clock flag, which are unknown until ctrl's clock runs.

The fix is a power-up value. The eight domain synchronizers in `ctrl_resets` now start asserted, as the device's flops do after configuration, and `hold` and `rx_clock_present` start at their reset values. The crossings themselves keep their counts and toggles without a reset, because a reset of one side alone must never fake or lose an event. The unit test now powers up with both PLLs unlocked and their clocks stopped, and it checks every domain reset 40 ns after reset_n falls. On the previous RTL that check fails:

```
ERROR 50.0 ns: domain resets before the PLLs lock read 0x000000XX, expected 0x0000007f
```

With that fix irq_n went unknown again at 48.8 us, when the walker read the descriptors of the committed bank. The table memory has no initial value in the RTL, so the 127 descriptors that the host never wrote read as unknown kinds, and the pass over them made the status FIFO unknown once more. The device's EBR holds zeros after configuration, so those descriptors are kind 0 there. This second fault is outside the control block (in `pusch_tables`), and so is a build fault of `make sim-x` at 12e064a: Icarus has no model of the CCU2C cells that `idft_unit` now places. Both were fixed only in a copy of the tree for the run below.

| Four-state smoke case | First unknown output | Result |
|---|---|---|
| d2a8340 | irq_n at 24.07 us | FAIL, 444,887 errors, the one frame missing |
| 9421008 with the synchronizers powering up asserted | irq_n at 48.81 us | stopped by us after the first errors |
| 12e064a with the table memory zeroed and the CCU2C model added | none | PASS, 1 frame, 341 s |

## Clock crossings

nextpnr does not time paths between clocks. It reports their longest routed delay, and every one is far inside its bound.

| Crossing | Routed (ns) | Bound (ns) |
|---|---|---|
| SPI words, SCK to ctrl (rising and falling edge) | 1.36, 0.91 | 16.28 |
| SPI read word, ctrl to SCK falling edge | 1.57 | 16.67 |
| store pages, store events and throttle, walk to ctrl | 1.65 | 16.28 |
| reset status, rx clock divider and rx events, rx to ctrl | 1.36 | 16.28 |
| overflow events and reset status, core to ctrl | 1.14 | 8.13 |
| reset status and tx events, tx to ctrl | 1.05 | 16.28 |
| domain reset requests and peak clear, ctrl to rx, walk, core and tx | 2.43 at most | 7.23 |

The read word crosses without a synchronizer. The SCK side loads it 8.5 SCK periods after the last address bit (283 ns at 30 MHz), and ctrl writes it about six ctrl cycles after that bit. The unit test measures the word ready at least 185.7 ns before its load at 30 MHz, and an assertion in `ctrl_spi` fails the run if a word is ever loaded before ctrl has written it.

## Not checked here

- There are no pins in this run, so the SPI output timing (spi_miso changes on the falling edge and must meet the host's setup at the next rising edge, 16.7 ns later at 30 MHz) belongs to the top-level I/O budget.
- The asynchronous set of the PLL lock-loss capture flops is not a timed path, and neither is the asynchronous set of the domain synchronizers.
- The power-up value of the synchronizers is the flops' init attribute. It was read in the elaborated netlist and simulated, not seen on a device.
- The unit test stops the ctrl clock cleanly during a core PLL lock loss. A PLL that runs fast or glitches while it loses lock is not modelled.
- The four-state pass above ran only the smoke case, and only with the two changes outside the block.
- Seeds 3 and 4 were not run for 8585fa1 or dacfc35. The resource and clock crossing figures in the sections above are from the run of 12e064a and were not taken again.
