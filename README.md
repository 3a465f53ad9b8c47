# pothole-pusch

pothole-pusch is the SystemVerilog image of the uplink resource-demapper FPGA (LFE5U-85F, speed grade 8, CABGA381) on the small-cell baseband board. It takes equalized REs for two layers of a 100 MHz NR carrier (183.5 M RE/s) from an 11-lane LVDS link, extracts each UE's data REs, layer-demaps them, inverts transform precoding, computes 5-bit max-log LLRs scaled by SINR and de-interleaves each code block onto an 18-lane LVDS link. The core runs at 122.88 MHz, the walker and the store's write side at 92.16 MHz, control at 61.44 MHz and both links at 138.24 MHz.

The design is described in `doc/specification.rst`, the pins and registers in `doc/interface.rst`, the fixed-point arithmetic in `doc/numerics.rst`, the pins, banks and link timing in `doc/pin_plan.rst`, the review findings in `doc/design_review.rst` and the model and cases in `doc/verification.rst`.

## Test command

```
make test
```

This is what `.ci/run` calls. It runs these stages and ends with a `N passed, N failed` line over them:

| Stage | What it checks |
|---|---|
| `docs` | every document parses without a docutils warning |
| `pins` | the LPF and pin table equal what `tools/pinplan.py` derives from the Trellis database |
| `lint` | Verilator lint of the whole design |
| `model-test` | pytest over the NumPy model, its kernels and the generator |
| `unit-test` | unit testbenches of the FIFO library, control block, demapper and IDFT against the model, each with its planted faults |
| `io-test` | the I/O primitive models in a loopback, in Verilator and Icarus |
| `sim` | the self-checking top-level testbench on the committed cases and the reset tests, and its own planted faults |
| `mutants` | the planted faults of `tests/mutants/table.csv`, each of which its check must catch |
| `synth` | Yosys synthesis of the whole image |
| `pack` | nextpnr packing for the device |

A top-level case listed in `tests/known_misses.txt` still runs every time. It is reported as a miss when it fails as listed, and the stage fails if any other case fails or if a listed case passes.

Full-size runs are separate targets, run outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | synthesis, place and route of the whole device on one seed, with its clock-crossing check and placement picture |
| `make seeds` | the committed seed (1) and three others side by side, all reported |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit placed and routed alone |
| `make sim-full` | the full-size cases and the 200 full-rate slots |
| `make sim-gate`, `make sim-x` | the smoke case on the synthesized netlist, and a four-state Icarus run |
| `make coverage` | line coverage of the RTL under the CI cases |
| `make release` | all of the above from a clean checkout |

Yosys 0.69, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13 and the Trellis database are the machine's own tools and are not installed by `.ci/run`, which fails if one is missing. It installs pytest from PyPI and any missing Debian basics.

## Status

Figures name the commit and the run that made them.

| Item | Result | Source |
|---|---|---|
| Model against its references | IDFT within 45 dB at every one of the 53 lengths (worst 54.9 dB at M = 3,072), demapper equal to an exact max-log search, de-interleaver equal to the TS 38.212 loop, CRC check value | `runs/idft_error/snr_per_length.rst` (c33d242), `make model-test` |
| Demapper and IDFT RTL against the model | bit-exact: demapper 3,925 entries with four resets in traffic, IDFT 181,319 samples and tokens over all 53 lengths, both mixed orders at 2 samples a cycle with no input stall, output stalls and resets | `make unit-demapper`, `make unit-idft` in `make test` on a clean clone at 006e492 |
| Top-level testbench, CI cases | 22 passed, 3 listed misses (idft_orders, lane_slip, lost_clock), including all seven reset and PLL lock tests, and its seven planted faults caught | `make sim` in `make test` on a clean clone at 006e492 |
| Line coverage of the RTL | 94.5% over the CI cases, against the release's 90% | `make coverage` (c7d302f) |
| 200 full-rate slots | 7,657 of 7,669 frames right, 11 wrong and 1 missing (slot 12161, UEs 3 and 15, with two allocation mismatches), 12 misses of 60 us (worst 76.89 us), store peak 187 pages, no throttle | `tools/run_cases.py cases full_rate_200` on the generated case, testbench built from the tree at ba2d026 with the walker's then uncommitted edits |
| Out-of-context timing (a third above each clock) | walker 134.1 MHz at 123 (met), layer demap 221.5 at 164 (met), demapper 165.5 MHz at 164 (met), receiver 191.4 and framer 195.5 at 184 (met), control 123.7 at 82 (met), store core 168.6 at 164 (met), walk 99.1 at 123 and tx 153.9 at 184 (device clocks met, margins not), IDFT 76.0 at 164 (missed, below its own 122.88 MHz) | `runs/ooc/` |
| Whole device | synthesizes and packs: 73,699 of 83,640 LUT4 sites (88%), 49,566 FF, 192 of 208 EBR, 99 of 156 multipliers. Placement completes. Routing does not converge in the time allowed | `runs/full/` (5d3da0f) |
| Pins | every port has its ball, bank and I/O standard from the Trellis database | `make pins` |
| Planted faults | four drawn faults, one in the FIFO, one in the demapper and two in the constraints, all caught | `make mutants` at 006e492 |
| CI | `bash .ci/run` with an empty HOME on a clean clone at 006e492: 10 passed, 0 failed in 17 minutes | |

## Known issues

This is the one list of what is missed, open or weak. Each has its reason.

Targets missed:

1. The IDFT is about 40,000 LUT4 sites, 52 EBR and 70 multipliers against the specification's 11,500 LUTs, about 30 EBR and 56 to 64 multipliers. Its seven stage units each support several radices and hold full-precision sums, and they are about 80% of it. It is the cause of the device being 88% full.
2. The IDFT reaches 76 MHz out of context against 164 MHz, below its own 122.88 MHz clock. The critical paths are its issue and sequencing control, about 85% routing.
3. The IDFT's latency is about 1.6 M cycles (42.4 us at M = 3,240) against the M cycles the HARQ budget assumed. The class B release delay becomes 57.1 us, so a transform-precoded CB over about 5,500 LLRs misses 60 us (idft_orders misses by up to 2.3 us). Meeting M cycles needs another structure.
4. The whole device has not been routed. nextpnr's router1 had 102,905 of 318,738 arcs left after 123 minutes, and router2 rose back to about 70,000 overused wires after 16 iterations, both at 88% LUT use. Every clock's closure, hold and the clock-crossing bounds are therefore unchecked on the device, and no bitstream has been packed from it.
5. The store's walk side reaches 99 MHz and its tx side 154 MHz out of context, which meet the device clocks but not the third of margin (123 and 184 MHz). The walk side is limited by the per-context decision loop and the tx side by the page EBR's output delay. The store is 13,479 LUT4 sites against 9,500.
6. The demapper is about 7,000 LUT4 sites against 4,600, because its metric and gain products are built from shifts and adds to leave multipliers to the IDFT.
7. Lanes 16 and 17 of the output link are emulated LVDS (LVDS25E), because the right side has 17 true pairs for 18 lanes and a clock. The assumed data-sheet limit of 300 Mb/s is below the 552.96 Mb/s of the link, so those two lanes miss the specification's rate. The 16 true lanes carry 8.85 Gb/s against the 7.34 Gb/s peak.
8. EBR use is 192 of 208 against the specification's estimate of 144 (the RX FIFO carries the frame header in every entry, and the bypass buffer keeps full 139-bit entries, 24 EBR).

Failing tests, kept in the run as listed misses:

9. idft_orders misses the 60 us bound 3 times (worst 62.34 us), from the IDFT latency above.
10. lane_slip: after a lane slip the receiver writes an alignment-error entry with an empty header, which the walker takes as a frame of slot 0 without a table, so two counters are one too high. The walker should log such an entry and never look up its slot.
11. lost_clock: the rx reset empties the RX FIFO when the clock stops, so a good frame still queued is lost and its UE's CBs are aborted, as the specification states. The model treats every frame received before the loss as taken, because it does not time the FIFO drain.

Open and unchecked:

12. The 200 full-rate slots fail: slot 12161 gives 11 wrong frames and 1 missing with two allocation mismatches, cause not found, and 12 CBs miss 60 us (worst 76.89 us), which the IDFT latency of item 3 explains only in part. An earlier run on a case outside the host envelope overflowed the bypass buffer.
13. The four-state Icarus run shows irq_n going X after IRQ_ENABLE is written. The cause is not found; unreset event-crossing counts are suspected.
14. The gate-level smoke case has not passed. Its first run had every LLR zero from incomplete DP16KD and MULT18X18D models, which were fixed after it.
15. IDFT overflow and bypass-buffer overflow pulses are not counted or logged, so a lost entry shows only as an allocation mismatch at the UE's last symbol. Neither the store's dropped extra REs.
16. The RX delay taps are set by the host (RX_DELAY); the image does not train them.
17. nextpnr checks hold without a clock-skew term, so a passing hold figure would be weaker than it looks.
18. Data-sheet figures (the LVDS25E limit, PLL ranges, I/O timing) come from public quotations of the ECP5 data sheet and are marked as assumed.
19. The PTRS sample positions of transform precoding come from a third-party reading of TS 38.211 Table 6.4.1.2.2.2-1; the model and the RTL agree with each other.
20. The UCI upgrade is not built. The base image stores the UCI descriptor kinds and flags them, and its interface, streams and pins are defined.
21. Out-of-context runs used one seed, except the receiver and the walker.
22. The walker pauses about 41 + D walk cycles at each slot's first frame while it plans the slot's descriptor lists (D descriptors in use, about 170 cycles with all 128). That uses most of the 211 spare cycles of a slot and adds up to about 1.8 us to the RX FIFO drain of the HARQ budget, which does not yet count it. Preloading the next slot's bank would remove it.
23. Only the walker's own smoke test (not committed) and the top-level cases exercise it. Refused writes to a bank in use, commit races, two banks with one slot number, descriptor-list overflow and a slot with 128 descriptors are not exercised.
