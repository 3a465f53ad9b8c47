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
| `cdc-cases` | the clock-crossing check of `flow/cdc_check.py` against its crafted reports in `tests/cases/cdc`, each rule with a report it must fail |
| `synth` | Yosys synthesis of the whole image |
| `pack` | nextpnr packing for the device |
| `floorplan` | `flow/floorplan.py` finds a site for every block RAM and multiplier of the synthesized netlist |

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
| Demapper and IDFT RTL against the model | bit-exact: demapper 3,925 entries with four resets in traffic, IDFT 181,319 samples and tokens over all 53 lengths, both mixed orders at 2 samples a cycle with no input stall, output stalls and resets | `make unit-demapper`, `make unit-idft` in `make test` on a clean clone at f9c547c |
| Top-level testbench, CI cases | 25 passed, 1 listed miss (idft_orders), including all seven reset and PLL lock tests, and its seven planted faults caught | `make sim` in `make test` on a clean clone at f9c547c (18 minutes for the whole `.ci/run`, 12 stages passed) |
| Line coverage of the RTL | 94.4% (3,826 of 4,054 lines) over the CI cases, against the release's 90% | `make coverage` at 7ed7497 |
| Four-state run and netlist smoke case | smoke_qpsk passes in Icarus on the elaborated design with no unknown output, and in Verilator on the synthesized netlist | `make sim-x` at 7ed7497 and a2b0898, `make sim-gate` at 7ed7497 |
| 200 full-rate slots | 7,669 of 7,669 frames right and none missing, 12 CBs over 60 us (worst 76.89 us, all in slot 12173), throttle never asserted | `tools/run_cases.py cases full_rate_200` with the testbench of 7ed7497 |
| Out-of-context timing (a third above each clock) | walker 134.1 MHz at 123 (met), layer demap 221.5 at 164 (met), demapper 190.7 at 164 (met), receiver 194.4 (5d8d3a4) and framer 195.5 at 184 (met), control 128.7 at 82 (met, not rerun since the read decode was registered), store core 242.6 to 254.4 at 164 (met), store walk 113.2 to 132.1 (seeds 1 to 4, three of four above, e9dec71) and 104.7 and 130.0 (seeds 1 and 2, with the page address copies) at 123, and tx 165.7 and 156.9 at 184 (device clocks met, margins not), IDFT 103.6 and 99.0 (seeds 1 and 2) at 164 (missed, below its own 122.88 MHz; 108.5 on seed 1 at 509c836 before the reader's change) | `runs/ooc/` |
| Whole device | places and routes on all four seeds with the hard-block floorplan (router2, 90 to 160 iterations): 49,333 of 83,640 LUT4 sites (58%), 45,094 FF, 206 of 208 EBR, 116 of 156 multipliers, 39 I/O. Only ctrl (79.4 to 91.9 MHz) and SPI meet their clocks. Core reaches 62.2 to 67.1 MHz, walk 62.7 to 68.6, tx 70.5 to 82.6 and rx 105.1 to 115.1. No hold violation is reported, and the bitstream packs (seed 1) | `make seeds` at f9c547c, `runs/full/f9c547c.md` (earlier runs in `runs/full/9f01701.md` and `runs/full/5420caa.md`) |
| Clock crossings on the routed device | every crossing passes the rule of its synchronizer on all four seeds of f9c547c, 9f01701 and 5420caa, and each rule fails its crafted report | `flow/cdc_check.py` of 13b8e2d on the reports of `make seeds`, `make cdc-cases` |
| Pins | every port has its ball, bank and I/O standard from the Trellis database | `make pins` |
| Planted faults | four drawn faults, one in the FIFO, one in the demapper and two in the constraints, all caught | `make mutants` in `make test` on a clean clone at f9c547c |

## Known issues

This is the one list of what is missed, open or weak. Each has its reason.

Targets missed:

1. The IDFT is about 21,200 LUT4 sites, 52 EBR and 70 multipliers in the synthesized image (7ed7497), against the specification's 11,500 LUTs, 16 EBR and 56 multipliers. Its six stage units hold about 15,000 sites. Out of context it packs to 23,263 sites (509c836).
2. The IDFT reaches 103.6 MHz (seed 1) and 99.0 MHz (seed 2) out of context against 164 MHz (43471f5), below its own 122.88 MHz clock. The critical paths are the plan sequencer's feed of the configuration queues and unit 4's issue control, 70 to 82% routing, and the figure moves by up to 17 MHz between seeds of one netlist. The reader's frame start and token emission no longer limit it (the control alone reaches 128.8 MHz). A twiddle ROM's block RAM has no output register, and its path through the mirror negation took 8.37 ns in a run of the control alone.
3. The IDFT's latency is 5,215 cycles (42.4 us) for M = 3,240 against the M cycles of the HARQ budget, plus up to five cycles per transform from later control changes that were not measured. The class B release delay becomes 57.1 us, so a transform-precoded CB over about 5,500 LLRs misses 60 us. Meeting M cycles needs another structure.
4. The IDFT does not keep two samples per cycle at every length. At M = 3,072 it emits a transform every 2,388 cycles against 1,536, and 3,240, 3,000, 2,916, 2,880, 2,592 and 2,304 are also slower than M / 2, because the stage rings are too small for the units ahead to run on. Two 3,072-point transforms a symbol therefore build a backlog without limit. Doubling the six rings fixes every length at 18 EBR and doubling rings 2 and 3 fixes 3,072 at 4 EBR, but only 2 EBR are left (specification, IDFT).
5. The whole device routes, but only ctrl and SPI meet their clocks (f9c547c, four seeds): core 62.2 to 67.1 MHz against 122.88, walk 62.7 to 68.6 against 92.16, tx 70.5 to 82.6 and rx 105.1 to 115.1 against 138.24. The worst core and walk paths run between units (LLR FIFO into the bypass read enable, IDFT job queue into the reader, store entry into the configuration data) or start at a table EBR read without its output register. The worst tx paths start at the tx domain reset, which has no global line, and the worst rx paths at the time base synchronizer and the rx reset. About 80% of each path is routing. Driving the async FIFOs' status flags from registers only, measured on one seed before the reset lines had their registers, gave core 60.0 and walk 62.2 MHz, but it is not merged, because a write offered in the first cycle of a FIFO's own reset is then taken and discarded. The release's criteria of every clock on the committed seed and one other are therefore not met.
6. The store's walk side reaches 113.2 to 132.1 MHz out of context over seeds 1 to 4 (e9dec71, three of four above 123), and 104.7 and 130.0 MHz on seeds 1 and 2 with the page address copies, whose walk logic is the same. Its tx side reaches 165.7 and 156.9 MHz against 184. The walk side is limited by the write port's decision loop and the tx side by the reader's kept row flags ahead of the registered issue. Runs with the same walk logic ranged from 95 to 132 MHz with placement. Out of context the store now takes 9,552 LUT4 sites, mostly from the block selects decoded next to each group of pages.
7. Lanes 16 and 17 of the output link are emulated LVDS (LVDS25E), because the right side has 17 true pairs for 18 lanes and a clock. The assumed data-sheet limit of 300 Mb/s is below the 552.96 Mb/s of the link, so those two lanes miss the specification's rate. The 16 true lanes carry 8.85 Gb/s against the 7.34 Gb/s peak.
8. EBR use is 206 of 208 against the specification's estimate of 144. The bypass buffer keeps full 139-bit entries (36 EBR for 9,216 REs), the RX FIFO carries the frame header in every entry (9 EBR), and the store keeps its link table, free list and LLR FIFO in block RAM.

Failing tests, kept in the run as listed misses:

9. idft_orders misses the 60 us bound 3 times (worst 62.37 us at f9c547c, one tx cycle later than before the page address copies), from the IDFT latency above.

Open and unchecked:

10. The 200 full-rate slots miss 60 us 12 times (worst 76.89 us), all in slot 12173, whose 3,072-point transforms meet the IDFT throughput limit of item 4 and add about 3.15 us of backlog a symbol on top of the IDFT latency. Three CP-OFDM CBs of that slot wait behind the IDFT output at the merge. The generator's envelope assumes the budgeted IDFT, so it lets this slot through.
11. IDFT and bypass-buffer overflows are counted (CORE_OVERFLOWS) and logged (codes 11 and 12), but their log entries carry no slot, symbol or UE, they have no STICKY bit or interrupt, and the store's dropped extra REs are still not counted. A UE whose slot-start entry is lost in an overflow gets no frame, no abort and no log entry of its own.
12. The RX delay taps are set by the host (RX_DELAY); the image does not train them. After a lane slip the slipped lane stays wrongly locked until a deskew window fails, and frames are lost until about 9 idle words let it relock. Where those frames belong to the next slot, the device drops frames that the model accepts.
13. nextpnr checks hold without a clock-skew term, so a passing hold figure would be weaker than it looks.
14. Data-sheet figures (the LVDS25E limit, PLL ranges, I/O timing) come from public quotations of the ECP5 data sheet and are marked as assumed.
15. The PTRS sample positions of transform precoding come from a third-party reading of TS 38.211 Table 6.4.1.2.2.2-1; the model and the RTL agree with each other. The IDFT's reader assumes that at most one PTRS group ends per step, which holds for every pattern the model accepts, and the tables do not reject a pattern that breaks it.
16. The UCI upgrade is not built. The base image stores the UCI descriptor kinds and flags them, and its interface, streams and pins are defined.
17. Out-of-context runs used one seed, except the receiver, the walker and the store (two) and the demapper (three).
18. The walker pauses about 42 walk cycles at a slot's first frame when it could preload the slot's bank during the slot before, and about 41 + D cycles otherwise (D descriptors in use, about 170 with all 128). The model charges the longer pause in every case, so it overestimates the RX FIFO fill of preloaded slots.
19. Only the walker's own smoke tests (not committed) exercise refused writes to a bank in use, commit races, two banks with one slot number, descriptor-list overflow and a bank with 128 descriptors.
20. The IDFT's stage units place ECP5 carry cells (CCU2C) and the store places DP16KD directly under SYNTHESIS, with behavioural code in simulation, so the CI cases run the behavioural code. The carry cells were compared cycle for cycle with the behavioural sums only in a harness outside the repository, and the netlist smoke case sends no transform-precoded frame. Both files declare their cell as a black box, which would clash with a second declaration.
21. Several timing assumptions of the IDFT are guarded only by simulation checks that stop the run, not by a proof: a ring word is never read in the cycle it is written, and a stage unit's waiting group and registered count flags settle before use. The unit test never fills a configuration queue, so its room check was exercised only by a planted fault.
22. The demapper's bit-test rounding is exact only while sinr x llr_scale x R stays below 2^47, which the largest values meet with 0.4% headroom, and its 15-bit u assumes 12-bit REs and a level gain of at most 106,811.
23. tp_lengths is credit-paced, so its latency is not checked, and it shows 2 CBs over 60 us (61.17 us at f9c547c), from the IDFT latency.
24. The RX FIFO fill reaches 1,532 REs in the CI cases against the derivation's 1,395, which leaves a margin of 34% rather than 47%.
25. The four-state run and the netlist smoke case cover only smoke_qpsk.
26. The crossing check finds synchronizers and waivers by cell name. Two waivers (the SPI MISO shift register and the SPI state enable) name cells that Yosys names, and three syntheses named the SPI state flops differently, so that waiver now matches every flop named after the spi_mosi decode. A rename that the patterns miss makes the check fail on the unmatched arcs and the unused waiver. The asynchronous set mode of the reset synchronizer stages is assumed by the check, not read from the report (all 26 have it in the netlist of a2b0898).
27. That every reset request is glitch-free is read from the RTL, not checked. The store's freed-page FIFO takes its read reset from a LUT that ORs three flops (an OR has no static hazard), although the FIFO's own rule asks for a register.
28. The crossing check sees only what nextpnr times. Clock-tree skew, the dual-clock block RAM and LUT RAM memories' write-to-read paths and the capture of a PLL lock loss are not in the report and are unchecked.
29. The IDFT unit test never reaches the reader's bypass of a codeword count that the frame before writes, or the clear of a slot-start token's context just before the next frame reads it, because every frame there is followed by its token and masked symbols carry no slot start. Both were exercised only with stimulus outside the repository, and the top-level cases reach only the clear.
30. Nothing in `make test` stalls the store's write port, so its stall logic and the register behind the LLR FIFO that holds an entry during a stall were exercised only by a store testbench outside the repository (about 310 stall cycles a run over ten seeds, port traces equal to those before the change). An entry held there survives a core reset, as entries in the write port's stages already did, and no test reaches that.
31. The store assumes that a context's configuration is not rewritten for the next slot of the same parity before the store has read it for the slot before. The walker's tables change a slot (500 us) apart against tens of microseconds of store lag, but the rule is not checked.
32. The store's page memory returns a word one tx cycle later than before its address copies, and the reader's output credit is argued to absorb that at the full read rate, which was not measured. The copies cost about 70 LUT4 sites, and the store takes 9,552 out of context.
33. After the receiver's registered phase decode the whole image packs 141 more LUT4 sites, while the receiver alone lost 12 out of context. The difference was not traced.
