# pothole-pusch

pothole-pusch is the SystemVerilog image of the uplink resource-demapper FPGA (LFE5U-85F, speed grade 8, CABGA381) on the small-cell baseband board. It takes equalized REs for two layers of a 100 MHz NR carrier (183.5 M RE/s) from an 11-lane LVDS link, extracts each UE's data REs, layer-demaps them, inverts transform precoding, computes 5-bit max-log LLRs scaled by SINR and de-interleaves each code block onto an 18-lane LVDS link. The core runs at 122.88 MHz, the walker and the store's write side at 92.16 MHz, control at 61.44 MHz and both links at 138.24 MHz.

The design is described in `doc/specification.rst`, the pins and registers in `doc/interface.rst`, the fixed-point arithmetic in `doc/numerics.rst`, the pins, banks and link timing in `doc/pin_plan.rst`, the review findings in `doc/design_review.rst` and the model and cases in `doc/verification.rst`. The rebuilt IDFT, which is verified in its own unit testbench but does not yet fit the device, is described in `doc/idft_rebuild.rst` and kept in `rtl/idft_dif`, outside the image.

## Test command

```
make test
```

This is what `.ci/run` calls. It runs these stages, synthesis, packing and the floorplan check beside the others, and ends with a `N passed, N failed` line over them:

| Stage | What it checks |
|---|---|
| `docs` | every document parses without a docutils warning |
| `pins` | the LPF and pin table equal what `tools/pinplan.py` derives from the Trellis database |
| `lint` | Verilator lint of the whole design |
| `model-test` | pytest over the NumPy model, its kernels and the generator |
| `unit-test` | unit testbenches of the FIFO library, control block (with the counter clear racing a logged event), merge and bypass buffer, demapper, IDFT, store, walker and tables, and of the rebuilt IDFT (with its rule runs of cut and lost transforms and its power-up runs) and its stage positions, each with its planted faults |
| `io-test` | the I/O primitive models in a loopback, in Verilator and Icarus |
| `sim` | the self-checking top-level testbench on the committed cases, the reset tests and two runs from random power-up state, and its own planted faults |
| `mutants` | the planted faults of `tests/mutants/table.csv`, each of which its check must catch |
| `cdc-cases` | the clock-crossing check of `flow/cdc_check.py` against its crafted reports in `tests/cases/cdc`, each rule with a report it must fail |
| `timing-cases` | `flow/report.py` and the seeds verdict against crafted reports in `tests/cases/timing`, and a small routed design of the real top, I/O ring and clocks around a stand-in core, whose timing and crossing reports must pass |
| `synth` | Yosys synthesis of the whole image |
| `pack` | nextpnr packing for the device |
| `floorplan` | `flow/floorplan.py` finds a site for every block RAM and multiplier of the synthesized netlist |

A top-level case listed in `tests/known_misses.txt` still runs every time. It is reported as a miss only when its run fails with exactly the failure lines listed under it, and the stage fails on any other failure, a hang or a crash, if any other case fails, or if a listed case passes.

Full-size runs are separate targets, run outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | synthesis, place and route of the whole device on one seed, with its timing and clock-crossing checks and placement picture, which fail the seed when they fail |
| `make seeds` | the committed seed (1) and at least three others side by side, all reported, judged by timing and by the crossing check |
| `make ooc UNIT=<module> FREQ=<MHz>` | one unit placed and routed alone |
| `make sim-full` | the full-size cases and the 200 full-rate slots |
| `make sim-gate`, `make sim-x` | the smoke case on the synthesized netlist, and a four-state Icarus run |
| `make coverage` | line coverage of the RTL under the CI cases, failed below 90% |
| `make release` | `test`, `sim-full`, `coverage`, `sim-gate`, `sim-x`, `seeds` and `bit` from a clean checkout, failed when any of them fails |

Yosys 0.69, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13 and the Trellis database are the machine's own tools and are not installed by `.ci/run`, which fails if one is missing. It installs pytest from PyPI and any missing Debian basics.

## Status

Figures name the commit and the run that made them. The CI figures below are from a clean-clone `.ci/run` at 0bcfd72, whose files differ from this commit's only in this README: 13 stages passed in 20.9 minutes, slightly over the aim of 20. The layout run is of 5f6a670, whose files differ from 0bcfd72's only in the documents, `runs/` and the store unit testbench.

| Item | Result | Source |
|---|---|---|
| Model against its references | image's IDFT within 45 dB at every one of the 53 lengths (worst 54.9 dB at M = 3,072), rebuilt IDFT's model too (worst 54.3 dB at M = 3,072), demapper equal to an exact max-log search, de-interleaver equal to the TS 38.212 loop, CRC check value, every testbench case regenerated byte for byte | `runs/idft_error/snr_per_length.rst` (c33d242), `runs/idft_rebuild/snr_per_length.rst` (f5b9f10), `make model-test` in `make test` at 0bcfd72 |
| Unit testbenches | bit-exact or rule-exact with their planted faults caught: FIFO library (reset terms, back-to-back pops, placed block RAM of 1,024 and 2,048 entries), control (a counter clear racing a logged event), merge and bypass buffer (lost entries force their frame's token bad), demapper, image's IDFT, store (write-port stalls, held entry through a core reset, exactly-once aborts, walk and tx resets in a sweep of a dropped slot, configuration rewrite check; 9 runs, 5 faults), walker and tables (refused writes, commit races, two banks with one slot, 24 and 128 descriptors, kept slots opened again and slots lost whole to a walk reset, an abort sent again after a store group reset; 66 checks, 26 faults) | `make unit-test` in `make test` at 0bcfd72 |
| Rebuilt IDFT, unit testbench | all six runs bit-exact (every length alone and back to back, both mixed orders at the walker's pace and at two samples a cycle, a slot of 3,072-point transforms, random orders, cut-short and lost transforms, stalls and resets), also from three other power-up states, and nine rule runs of cut and lost transforms from four power-up states each (cut_by_token and left_open included, in which a token of another frame after an open transform must leave unchanged); latency 3,237 cycles at M = 3,240 against 3,240, steady period M / 2 at every length | `make unit-idft_dif`, `unit-idft_dif-rules` and `unit-idft_dif-powerup` in `make test` at 0bcfd72 |
| Top-level testbench, CI cases | 96 passed and 1 listed miss (idft_orders), plus tp_pair_then_cp on a build with three bypass rows. The cases include sender pacing, empty symbols 4 to 9, lane slips against the model's error log, a bypass overflow, a descriptor on one layer of a two-layer UE, a transform left open before the next slot, slots lost at their first frame (order, PRB count 0 and 274, CRC error, 25 descriptors, rx clock lost 5% and 10% in), slots that a link loss takes whole (the first slot after reset_n, two slots in a 600 us loss), a missing first frame after reset_n, walk holds released just before the next slot, a core hold over the next slot's first frame, walk holds in and just past a transform-precoded frame, walk holds before a UE's first frame of the slot and while a transform is in the IDFT, released after the slot's last frame, walk holds over every frame of a slot, and over the lost-slot search and the abort sweep after an rx clock loss, three slots lost whole before a 6,552-RE first frame on a bank of 128 descriptors, the alignment loss count, nine reset and PLL lock tests held to whole data from the slot after the reset, except slots whose tables reset_n or a core PLL lock loss cleared, and two runs from random power-up state. Every data CB is timed at the pins against 60 us and LATENCY_WORST within a ctrl cycle of the pins' figure less its offset. The eight planted faults of the testbench and three bad timed writes are caught | `make sim` in `make test` at 0bcfd72 |
| Line coverage of the RTL | 95.5% (4,524 of 4,738 lines) over the CI cases, against the release's 90% | `make coverage` at 973eb2d |
| Four-state run and netlist smoke case | smoke_qpsk passes in Icarus on the elaborated design with no unknown output, and in Verilator on the synthesized netlist (788 s) | `make sim-x` at 3dc8708, `make sim-gate` at 973eb2d |
| Full-size cases and 200 full-rate slots | 17 passed and 5 listed misses of the 60 us bound (item 12); full_rate_200 has 7,669 of 7,669 frames right and none missing, throttle never asserted | `make sim-full` at 973eb2d (1,386 s) |
| 13 data symbols of 16 frames | both token cases bit-exact at full size, the store 0.335 us behind symbol 3 at the last symbol, tokens 0.166 us of it | `make sim-tokens` in `make sim-full` at 973eb2d |
| Out-of-context timing (a third above each clock) | walker with tables and layer demap 128.8 and 126.5 MHz at 123 (5f6a670), receiver rx 221.6 and 195.0 and walk side 205.7 and 210.8 at 184 (6a4f6c1), store walk 127.6, 119.9 and 124.2, tx 216.5, 204.3 and 206.7 and core 203.3, 224.2 and 212.9 (6a4f6c1), merge and bypass buffer 188.5 and 189.0 at 164 (79e221d), layer demap 180.6 and 189.7 at 164, demapper 190.7 at 164, framer 211.0 and 198.4 at 184 (b71011d), control 167.1 and 164.2 at 82 (dacfc35), image's IDFT 99.9 and 109.3 at 164 (9289f44); two seeds each unless one or three figures are given | `runs/ooc/`, `make ooc` (the walker's, receiver's and store's newest figures by the same commands, seeds 2 and 3 by hand, with each unit's RTL that of this commit) |
| Whole device | heap placer, timing-driven, with the hard-block floorplan and the receiver's reset registers and arrival flags placed beside the rx clock buffer: seeds 1 to 3 route and seed 4's router2 diverged. Seed 1 uses 53,050 of 83,640 LUT4 sites (63%), 48,922 FF, 192 of 208 EBR and 116 of 156 multipliers. No seed meets every clock: on seed 1 core reaches 88.8 MHz, walk 82.4, tx 149.0, rx 137.9, ctrl 79.6 and SPI 120.4. Over the three routed seeds core reaches 85.8 to 89.2, walk 82.4 to 91.7 (met on none), tx 149.0 to 159.9 (met on all) and rx 125.1 to 138.3 (met on seed 3). No hold violation is reported | `runs/full/5f6a670.md` |
| Clock crossings on the routed device | every crossing passes the rule of its synchronizer on the three routed seeds, worst Gray pointer skew 1.23 ns, and each rule fails its crafted report | `make seeds SEEDS="1 2 3 4"` at 5f6a670, `make cdc-cases` |
| Resources | 49,258 LUT4 sites, 192 of 208 EBR and 116 of 156 multipliers in the synthesized image, per unit in the specification (the units' LUT4 figures are those of 131b73b) | `make resources` at 5f6a670 |
| Pins | every port has its ball, bank and I/O standard from the Trellis database | `make pins` |
| Planted faults | nine drawn faults, all caught: two in the demapper, one in the FIFO, three pin or I/O faults in the LPF judged by `make pins`, a halved clock in the LPF judged by the timing report of `timing-cases`, and one each in `flow/report.py` and `flow/cdc_check.py` | `make mutants` in `make test` at 0bcfd72 |

## Known issues

This is the one list of what is missed, open or weak. Each has its reason.

Targets missed:

1. The image's IDFT is the prime-factor design of 21,241 LUT4 sites, 52 EBR and 70 multipliers (131b73b), against the specification's 11,500 LUTs, 16 EBR and 56 multipliers. Out of context it reaches 99.9 and 109.3 MHz against 164 (9289f44, whose IDFT RTL is this commit's), below its own 122.88 MHz. Its latency is 5,215 cycles (42.4 us) at M = 3,240 against the 3,240 cycles of the HARQ budget, and seven lengths from 2,304 up take longer than M / 2 a transform, so two 3,072-point transforms a symbol build a backlog without limit.
2. The rebuilt IDFT (`rtl/idft_dif`, doc/idft_rebuild.rst) meets its latency and throughput and is bit-exact in its unit testbench, but it packs into 124,015 LUT4 sites (148% of the device), 47 EBR and 56 multipliers (f9974c5), so it cannot enter the image. The biggest remaining costs in each position are the hold RAMs' input multiplexers (about 2,000 to 2,400 sites), the output multiplexers (about 1,500) and, at positions 5 to 7, the butterflies built for every radix in parallel (about 4,500 each). Each position alone reached only 60 to 83 MHz against 164 (a5cdef2 and earlier, not measured since), limited by its output decision loop, and the logic around the positions 101.4 and 105.9 MHz on seeds 1 and 2 (b8136bd, timed with the positions replaced by a pass-through stand-in kept outside the repository), limited by the reader's step. The specification's figures stand as its target.
3. No seed meets every clock on the whole device (5f6a670, heap placer, seeds 1 to 4, runs/full/5f6a670.md). On the committed seed 1 core reaches 88.8 MHz against 122.88, walk 82.4 against 92.16 and rx 137.9 against 138.24, while tx (149.0), ctrl and SPI meet theirs. Core, tx and rx are at or above 131b73b's seed 1 (core 87.6, tx 131.7, rx 133.8), which this item gave before, but walk is below its 92.9 and misses its clock, so the miss is not repaired. On seeds 2 and 3 walk comes within 1.5 and 0.4 MHz of its clock and rx meets its clock on seed 3, and router2 diverged on seed 4. The worst walk path on seed 1 is a single net from the store write port's `flush_page_q` that detours 11.5 ns across 15 columns through the block where the store's page nets, the walker's tables and the control block meet (x 40 to 56, y 56 to 79), and on seeds 2 and 3 it is the walker's `keep_e` into the walk-to-core FIFO's `write_accept` (six LUTs). The worst core path is the image IDFT's first stage, and the worst rx path the receiver's item decode. The floorplan places the receiver's reset registers and lane arrival flags, but its 22 `sync_rotation` flags, each with a set or reset term of its own, are left to the placer and can still land far from the receiver. Seed to seed the figures move by 10% or more. Region constraints made the heap placer stall, and a higher placer timing weight made router2 diverge (the run record lists both). The release criterion of every clock on the committed seed and one other is not met. The static placer of the earlier runs no longer converges on da40ae7, and its placement of 131b73b made nextpnr abort in its annealing refinement on all 16 seeds tried, a fault of the tool that was not traced to a cell, so the flow uses the heap placer.
4. The store's tx side reaches 216.5, 204.3 and 206.7 MHz out of context on seeds 1 to 3 against 184, and its walk side 127.6, 119.9 and 124.2 against 123 (6a4f6c1, whose store RTL is this commit's), so seed 2 misses the walk margin, on the route of the walk group reset into the write port. The reader's next tx limit is the completion queue's read address copies, which synthesis drives from one shared next-value net. The store takes 10,051 LUT4 sites against 9,500 (131b73b). The completion queue's registered read relies on the reader holding the issue pointer from its idle decision into the load, and the framer's header register changes in every idle cycle because nothing reads it there; both are held by simulation checks only.
5. The receiver's rx side reaches 221.6 and 195.0 MHz out of context against 184 on seeds 1 and 2, and its walk side 205.7 and 210.8 (6a4f6c1, whose receiver RTL is this commit's). The walker with its tables and layer demap (`pusch_walk_top`) reaches 128.8 and 126.5 MHz on seeds 1 and 2 at its target of 123 (5f6a670), with the tables' descriptor pass into the head compare and the walker's take decision (about six LUTs) as its worst paths.
6. Lanes 16 and 17 of the output link are emulated LVDS (LVDS25E), because the right side has 17 true pairs for 18 lanes and a clock. The assumed data-sheet limit of 300 Mb/s is below the 552.96 Mb/s of the link, so those two lanes miss the specification's rate. The 16 true lanes carry 8.85 Gb/s against the 7.34 Gb/s peak.
7. EBR use is 192 of 208 against the plan's 160 for the base image. The RX FIFO takes 10 EBR for 2,048 entries, which the pause after a link loss needs. The bypass buffer keeps five rows (21 EBR) because the image's IDFT latency overfills three, and the rebuilt IDFT needs 47 EBR, so with it and three bypass rows the image would use 179.
8. The input link's timing budget is not closed. The pin plan gives the host's tap procedure for RX_DELAY and a margin of 1,070 ps before jitter and the drift of a fixed tap, which are not known. The 25 ps tap is assumed, the procedure works only if all 11 lanes share a passing tap because there is no per-lane status, and nothing places tap 0, the reset value, inside the eye.
9. The SPI port's timing budget is not closed. It shows 2.0 ns of spi_miso setup at the host at 30 MHz, but every pad-path figure in it is assumed.
10. With LATENCY_LIMIT at its reset value of 3,686, the device counts a miss only from about 60.13 us at the pins, because its measure reads up to 110 ns short. The specification derives 3,678 for a count from 60 us. The offset's cycle counts were measured on the project's primitive models.

Failing tests, kept in the run as listed misses (`tests/known_misses.txt`, each matched line by line):

11. idft_orders misses the 60 us bound 4 times (worst 62.55 us at the pins, 62.45 us by the device's measure), from the latency of the image's IDFT. With the rebuilt IDFT it passed at 2,814 cycles worst on the branch where it replaced the image's IDFT (7fc5279), where reset_walk then sent a CP-OFDM CB that was on the link two abort frames, a fault that was not traced.
12. The full-size cases and the 200 full-rate slots miss 60 us at the pins from the image IDFT's latency and throughput (item 1), at 973eb2d: full_rate_200 12 CBs (worst 76.89 us, all in slot 12173, 7,669 of 7,669 frames right, throttle never asserted), tp_lengths 11 (68.29 us), idft_orders 10 (60.64 us, of which the device counts 9), tp_pair_then_cp 2 (61.31 us) and qm_each 1 (60.70 us).

Open and unchecked:

13. The rebuilt IDFT:
    - Its forced bad token must drop the rest of the UE's slot in the store, as its note now states, but the merge passes IDFT tokens once and the store dooms a parity only on the second bad token of a pair, so a later good token of the UE could release CBs with the wrong symbol's LLRs. A frame cut by another frame's token or first entry, or lost in the reorder memory with no token of its own, leaves no bad token at all, so dropping the rest of its UE's slot rests on the walker's slot abort, which no run checks.
    - A stage memory's overflow is counted but does not force its transform's token bad. Its skid, wait and record queues are not proved never to overflow. The combining stage's 3-bit sequence test assumes the generator at most 3 transforms ahead of the samples and 4 behind, and the 17-bit reorder pointers assume the writer at most 63 transforms ahead, which the 64-deep record queue could pass with frames that carry no token. None of these is checked.
    - Tokens take a reader cycle each, so the RTL runs up to 6 cycles behind the schedule model on random orders, which the testbench holds to the 3,240-cycle bound alone. After a cut or lost transform the reader takes the next record a cycle later, checked only against that bound.
    - A position's line counts after a cut in a sub-block's last group are checked only by a simulation error, which the cut_last_group run reaches at one line of position 2 only, and a synthesized position would drop words instead. A position's single descriptor write relies on the input rule that a cut marker never carries a sample, and its hold RAMs on the fetch order, both checked only by simulation errors. A cut frame's own token is recognized only before the next first entry, a lone token with slot start and a bad verdict loses its slot start, the open frame's UE, parity and symbol registers have no reset, and extra samples of a frame that another frame's first entry follows are dropped without an overflow pulse. These were read in the RTL and are not tested.
    - CORE_OVERFLOWS counts one per overflow pulse, so two losses in one cycle count once.
    - Its files are linted by their unit testbenches with most warnings off, not by `make lint`. The out-of-context figures of the path around the positions come from a stand-in outside the repository, and `make ooc` takes no seed. The top-level cases with the rebuilt IDFT (lost rx clock, RX FIFO overflow and walk reset in a long transform, and the full-size TP-then-CP cases of review findings 3, 14 and 24) are not written.
14. When the image's IDFT drops a transform that holds a UE's first entry of the slot (an IDFT overflow), that UE's CB leaves neither as data nor as an abort frame (a scratch probe at fe43b68). The IDFT overflow's log tags assume that the overflow pulse follows the lost input by one cycle, and no CI case overflows the IDFT.
15. A bypass overflow dooms the whole slot parity in the store, including transform-precoded CBs whose good tokens are still in the IDFT, and it neither counts a dropped slot nor sets STICKY bit 3. The store then takes the dropped slot from the parity's last slot start, so a slot none of whose RE words reached the store would get no aborts. A token that finds even the 64 words reserved for tokens full is lost. The slot number of codes 11 and 12 is wrong if the host commits a bank that the walker holds. Clearing the log does not empty the two crossing FIFOs of the tagged events. The top-level check confirms that each entry names a frame of the case, not the exact frame.
16. Slots lost to an rx clock loss:
    - After a loss the walker opens and drops, in slot order, each slot among the four slot numbers below the first frame's slot whose bank is committed with a valid UE when that frame reaches the walker. A slot further back, or one whose bank is no longer committed then, leaves no log entry and no abort frame.
    - A slot of a parity waits for the store's sweep of that parity's last slot abort, and gives up after two symbol periods if the sweep never ends, so a lost sweep could let a slot overwrite contexts that the sweep still reads. That time-out is checked in the walker unit testbench only.
    - The pause before the first slot after a loss (search, lookups, loads, plans, aborts and sweep waits) is bounded in the specification at 486 walk cycles for four dropped slots of 16 UEs and 128 descriptors and a 190-cycle slot start, which fills the RX FIFO to 2,368 of 4,096 REs with a 6,552-RE frame. The steps' cycle counts come from a probe of four lost-clock runs with core idle, outside the repository. The bound assumes that core and the completion queue hold nothing from before the loss when the first drop's abort tokens leave, which the RTL does not ensure. A backlog of two dropped slots' sweep can delay the frame's slot by up to 1,002 cycles before the FIFO overflows, and a sweep that never ends (tokens lost in a core reset) holds the walker up to its time-out, after which the first frame overflows the FIFO (code 5). The pause delays the CBs of that first symbol by up to 5.3 us, which the HARQ budget leaves out. loss_three_slots_full tests three dropped slots only when the rx clock stops before the receiver has read slot n's header. The model does not add the pause to its RX FIFO read times.
    - The receiver's report of a frame cut after its header is dropped if a new frame starts before its FIFOs reopen, which the lanes' relock is reasoned to prevent. After reset_n, the cut frame's slot logs code 4 and may add a dropped slot.
    - A frame whose verdict write the RX FIFO refused leaves `frame_open` set through the hunt, so an rx reset before the next header could log a spurious code 6 with the old header (read in the RTL, not tested).
    - The missing first frame after reset_n fails as a code 6 only when the rx clock starts after reset_n (first_slot_frame_lost_rx_late). With the rx clock running from power-up the receiver leaves reset 9 walk cycles after the walker and the link never shows down, so first_slot_frame_lost passed before the mend too.
17. Walk and core holds:
    - After a walk reset the walker opens again each slot it kept and drops it, and the first frame of a later slot starts the lost-slot search from the last slot that it opened, so a slot whose frames the reset took whole is dropped too. If the host uncommits or recommits a kept or lost slot's bank during the hold, nothing is logged and the CBs of UEs that had no RE in the store leave no frame. A closed slot is kept for two symbol periods after its last frame, which assumes that every entry leaves core by then and which the image IDFT's backlog (item 1) can break.
    - The search after a walk reset drops every committed slot in its window after the last slot opened, including one that the sender never sent, while the model drops only a slot that lost a frame to the hold. No case has such a slot.
    - A slot that the walker had found but not dropped at the reset is logged as code 7, not 6, if no frame arrives within two symbol periods of its reopening. A dropped slot whose sweep timed out stays kept, so a later walk reset can open a stale slot again.
    - The reopen waits for the store's sweep after the reset, for up to two symbol periods if tx is held in reset longer than walk, and every frame waits behind it and behind up to four search drops, so the RX FIFO can then overflow. This pause is not derived. The reopen holds the kept slot's bank for about 50 cycles, so a host write then is refused (STICKY bit 6), which no test checks.
    - A walk reset during the abort sweep of a dropped slot whose UEs had REs in the store, and one during a core-hold drop, are checked in no testbench. The top-level cases hold walk over slots that the hold or a loss took whole, cut the rx clock at 10% of the frame only, and have no slot before slot n in walk_reset_whole_slot. The model refuses a hold that leaves both an open slot and one not yet opened.
    - A tx reset or TX PLL lock loss during the sweep of a dropped slot makes the walker send the slot's abort again once the store's own sweep has ended. A token pair that the reset splits leaves the store's half-pair state set, so later pairs of that parity end only at the walker's time-out, and a late pair from before the reset with the pair sent again could doom contexts of the next slot of that parity if it started in the store between them. Tokens written just after the reset are taken to meet an LLR FIFO already out of reset, which follows from core latency and is not proved. An open slot at a tx reset whose UE's slot-start entry the reset lost, with no RE of the slot yet in the store, leaves that UE's CBs no frame, which no test reaches. The walker and store unit testbenches reset tx in a sweep; no top-level case does.
    - The walk reset cases expect UE 2's CBs to have been aborted by the store group reset, and the model's margins around a hold (a frame that ends 0.05 us after the hold write is lost, no hold from 0.05 us before to 0.2 us after a frame's end, no release within 1 us of a frame, a CP-OFDM CB gone within 6 us of its last read, no transform output within M core cycles) come from one probe or are assumptions, not derivations. Frames accepted are not checked in them. Frames that the hold empties from the RX FIFO count no overflow in the RTL and the model, which the walk row does not state.
    - A slot start that finds no context in the store is discarded without an event, on the reasoning that only a walk reset leaves one behind. A fault that clears a context otherwise would go unlogged.
    - A slot whose first frame meets abort tokens held up by a core reset is dropped without a log entry, because the documents give no code for a core reset. core_hold_next_slot therefore checks its frames and counters but not its log, frames accepted or sequence errors.
    - The cases check code 3 and code 6 entries for their slot only, not their symbol and UE, and walk_reset_after_loss does not check the code of slot n+2 or the sequence errors.
18. The RX delay taps are set by the host (RX_DELAY); the image does not train them (item 8). The model drops the open slot at an alignment loss but does not follow the lane's relock after about 10 idle words. While the parser hunts through a dropped or rejected frame, payload bits can open a window or set a lane's rotation, which can lose the next frame too, and the generator's cases avoid such payloads. A slip in the header words is not specified. An alignment loss in the cycle of a frame verdict would be counted but not logged, which the pacing rule is reasoned to prevent. A cut frame's write that meets an alignment failure in the same cycle is made again a cycle later, which no test reaches.
19. nextpnr checks hold without a clock-skew term, so a passing hold figure would be weaker than it looks.
20. Data-sheet figures (the LVDS25E limit, PLL ranges, I/O timing, the DELAYF tap, the reference clock's 5 ppm, under which the 211- and 196-cycle margins hold up to about 7 ppm) come from public quotations of the ECP5 data sheet or are assumed, and are marked so.
21. The PTRS sample positions of transform precoding come from a third-party reading of TS 38.211 Table 6.4.1.2.2.2-1; the model and the RTL agree with each other. The image IDFT's reader assumes that at most one PTRS group ends per step, which holds for every pattern the model accepts, and the tables do not reject a pattern that breaks it.
22. The UCI upgrade is not built. The base image stores the UCI descriptor kinds and flags them, and its interface, streams and pins are defined.
23. The walker pauses about 42 walk cycles at a slot's first frame when it could preload the slot's bank during the slot before, and about 41 + D cycles otherwise (D descriptors in use). The model charges the longer pause in every case. The model's walker read times agreed with the RTL to within 21 ns before the FIFO's registered read, and that agreement was not measured again.
24. The image IDFT's stage units place ECP5 carry cells and the store, tables and FIFOs place DP16KD directly under SYNTHESIS, with behavioural code in simulation, so the CI cases run the behavioural code, and the netlist smoke case and the four-state run send no transform-precoded frame. The tables' block RAM relies on the DP16KD black-box declaration in `store_memory.sv`.
25. Several timing assumptions of the image's IDFT are guarded only by simulation checks that stop the run, not by a proof (a ring word is never read in the cycle it is written; a stage unit's waiting group and registered count flags settle before use). The power-up checks are armed at their domain's first reset, and the other reset-guarded checks rely on their reset registers powering up asserted. The two power-up runs use one random state on smoke_qpsk, and Verilator stops at the first check that fires. The registered decisions added for timing (the walker's scan end compare and lookup state, the tables' request held a cycle when it meets a lookup, the store write port's context write, forward select and page decision, the store reader's tx decisions and the IDFT's registered output selects and plan span) are checked the same way. The walker's check that no scan runs through a preloaded slot's lookup and the tables' claim-cycle check were never seen to fail, because no testbench reaches those cases, removing the forward select's slot-start term fails no store run, and the reader's epoch term of `chain_unread` and the IDFT's plan-span check fail only on a planted fault. The radix-5 product's carry chain is built under SYNTHESIS alone. The reader's count of places ignores `port_reset`, which holds while that reset equals the store group reset.
26. The demapper's bit-test rounding is exact only while sinr x llr_scale x R stays below 2^47, which the largest values meet with 0.4% headroom, and its 15-bit u assumes 12-bit REs and a level gain of at most 106,811.
27. The RX FIFO fill reaches 1,532 REs in the CI cases against the derivation's 1,395, 37% of the 4,088 REs the deframer's room check lets it fill. The 64-header FIFO beside it rests on the pacing rule, and its peak was not measured. The rule that a reset in mid-frame writes nothing more of that frame assumes both FIFOs reset within a cycle of each other, and no test places a reset at each cycle of a frame.
28. The crossing check finds synchronizers and waivers by cell name, and the SPI state-enable waiver matches every flop named after the spi_mosi decode. The asynchronous set mode of the reset synchronizer stages is assumed by the check, not read from the report. It sees only what nextpnr times: clock-tree skew, the dual-clock memories' write-to-read paths and the capture of a PLL lock loss are unchecked. It takes its bounds from the report's clock constraints, so a halved clock passes it and only the timing verdict catches it. The small routed design of `timing-cases` exercises the single-bit, Gray pointer and reset rules without waivers, so the waivers are checked only on whole-device seeds.
29. An async FIFO's levels still show the old count in the first cycle of a reset, where only full and empty refuse. The framer's refusal in the first cycle of its reset follows from its construction and no test targets it. nextpnr's eight global nets are all in use, so the rx and tx resets leave local registers, and Yosys merges identical registers unless `(* keep *)` is on the process of every copy (keep on the signal does nothing), and the framer's `framer_reset` appears merged with the store's tx reset register, whose net name the framer's reset path carries in a routed seed of b71011d. The FIFO's read side holds up to three prefetched words and still waits for a pop when all three are taken, and the word shown while it is empty is a stale one.
30. The store tests leave some paths unreached: a core reset with entries still in the LLR FIFO followed by abort tokens for both parities, tx resets of the store group in the store testbench, transform-precoded UEs there, and a new slot's tables arriving before the sweep reads a dropped slot's. The swept-slot record is matched by 16-bit slot number and only reset_n clears it, so a UE idle for 65,536 slots could match a stale record, across store group resets too. A UE discarded at its first entry after its aborts left logs no code 10 if its table is also unusable. The configuration check runs in the store unit test only. Both store and walker testbenches look inside their units in a few places, so a rename breaks their build.
31. The top-level testbench does not rewrite tables that reset_n or a core PLL lock loss clears, so in reset_ctrl, lock_core_pll and lock_both_ref_stopped the first whole slot after the reset is the fourth, and CBs of the two before may go missing. The cases of slots lost at their first frame, of the rx clock loss and of the descriptor limit check the log code only, not its slot, symbol and UE, and tp_rx_hold_next_slot compares no counters. Where the hold lands in tp_rx_hold_next_slot rests on the testbench's SPI write time. The model still leaves frames accepted and the code 3 of a later slot's frame unchecked. The model stops at an RX FIFO overflow, so the data or abort split of pacing_overflow's dropped slot is not checked against it. Listed misses are matched with their exact figures, so an RTL change that moves a latency fails the stage until the list is updated.
32. CONTROL bit 0 set again while a frame arrives may make the walker take the rest of that frame as the rest of the cut one. The interface note forbids it and leaves the outcome open.
33. The measured token cost of the 13-symbol run (0.166 us) is above the specification's 0.13 us, and it appears after the next slot's walker pause rather than growing over the run.
34. The bypass buffer's RE entries carry a zero verdict and time stamp (only tokens' values are used), which the CI cases pass but nothing proves. The merge's planted faults are not in the drawn table.
35. Flow: a route is kept whatever its outcome, time-outs included, and `PNR_TIMEOUT` is not in its key. A failed placement picture fails `make pnr` but not the seed in the seeds verdict. Pin and I/O faults are still judged by `make pins`, a comparison with the generator. `make mutants` does not run the unit checks on the unchanged tree, so a broken unit check would count as catches when the stage runs alone. Faults are never drawn inside Python string literals.
