# Transform precoding path out of context

`pusch_tp_path` is the prime-factor IDFT with its input and output rings, PTRS removal and codeword indices. It runs at 122.88 MHz, so we time it alone at 164 MHz, a third above its clock, with `make ooc UNIT=pusch_tp_path FREQ=164` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--out-of-context`, LFE5U-85F-8BG381, static placer, seed 1). Synthesis counts are from Yosys `stat` after the same synthesis. Packed counts are from nextpnr's utilisation report, whose TRELLIS_COMB counts LUT4 sites with two for every CCU2C and the LUT RAM included. The runs after the first used the same commands on a copy of the commit's `rtl` directory, with `stat` added.

## Timing

The first complete place and route was of commit da3af98, whose transform path is the lint-clean logic of add5aa0. It took about 25 minutes and failed at 62.72 MHz, with no hold violation. The critical path starts at a twiddle ROM, goes through the mirror negation of the sine and 3.4 ns of routing into a multiplier that has neither input nor output register, and ends at the fabric register of the product.

```
Info:   clk-to-q  4.10  4.10 Source g_unit[2].unit.g_twiddle.twiddles.rom.0.0.DOA0
Info:      logic  0.18  8.52 Source g_unit[2].unit.sine_LUT4_Z_1.F
Info:    routing  3.44  11.96 Net g_unit[2].unit.sine[34] (51,59) -> (5,34)
Info:      logic  3.07  15.03 Source g_unit[2].unit.product[1]_TRELLIS_FF_Q_33_DI_MULT18X18D_P9.P19
Info: 8.60 ns logic, 7.34 ns routing
ERROR: Max frequency for clock 'clock': 62.72 MHz (FAIL at 164.00 MHz)
```

Every multiplier of the block was built that way. We now register the twiddle in the fabric after the negation and multiply in `mult18_registered`, which uses the DSP block's own input and output registers, and the butterfly result waits one cycle to meet the twiddle. With that alone (75c68c0) the block reached 75.63 MHz, and the critical path moved to the radix-5 constant products, from the group register through the constant selection into a multiplier without registers (13.2 ns, 8.9 ns of it routing). Commit f1bee2a gives those products the registered multiplier as well and adds the 4 h + l correction on the way to the sums.

Commit f1bee2a reached 81.00 MHz, and 9e6992d, with the same data path, 75.28 MHz. Both critical paths are the issue control of unit 6, from its position registers through the adders and comparisons that decide whether the next group's inputs are written and its outputs have room, into the group counters and `active` (12.4 ns and 13.3 ns, about 70% routing). No hold violation was reported.

```
Info:   clk-to-q  0.40  0.40 Source g_unit[6].unit.half_TRELLIS_FF_Q.Q
Info:      logic  0.29  5.64 Source g_unit[6].unit.active_LUT4_C_Z_CCU2C_S1_1$CCU2_COMB1.F
Info:      logic  0.18  6.82 Source g_unit[6].unit.issue_LUT4_Z.F
Info:      logic  0.18  7.81 Source g_unit[6].unit.group_end_LUT4_Z.F
Info:      setup  0.00  12.35 Source g_unit[6].unit.active_TRELLIS_FF_Q.DI
Info: 3.58 ns logic, 8.77 ns routing
```

Commit bf2189c keeps the next needed position and the next ring's free limit in registers, which takes two adders off that path. It reached 71.63 MHz, because the same kind of path in the first unit became critical, from its group size through the adders of the next butterfly index and its output position into the start and read logic (13.96 ns, 9.93 ns of it routing). Commit a39b43f keeps those two values in registers as well and reached 80.19 MHz, with no hold violation. Its critical path is the new length check at the input, from the frame's PRB count through 12 x prb_count, the comparison with the samples received and the record push into the write enable of the frame queue's LUT RAM (12.47 ns, 9.61 ns of it routing). Commit 3856b1e registers the frame length, its length index and the count limits at the first entry, so the check compares registers only. It reached 75.98 MHz (40,081 TRELLIS_COMB, 26,572 TRELLIS_FF, 52 DP16KD, 70 MULT18X18D, no hold violation), and its critical path is the plan sequencer, from the first unit's configuration queue pointer through the queue-full checks into the write enable of a unit's configuration queue (13.16 ns, 11.24 ns of it routing across the die).

The block is still far from 164 MHz and below its own 122.88 MHz. Placement also varies a lot between runs, and the same data path gave 81.00 MHz in f1bee2a and 75.28 MHz in 9e6992d.

Commit f4632c0 took the plan sequencer's queue checks off that path (see Resources). Its stage units are still those of 3856b1e. It reached 83.78 MHz (37,821 TRELLIS_COMB, 24,427 TRELLIS_FF, 52 DP16KD, 70 MULT18X18D, no hold violation), and the critical path moved into unit 5, from a group register through the output sum into the register of a total (11.94 ns, 8.84 ns of it routing).

```
Info:   clk-to-q  0.40  0.40 Source g_unit[5].unit.group_h_TRELLIS_FF_Q_5.Q
Info:    routing  1.86  2.25 Net g_unit[5].unit.group_h[78] (78,57) -> (87,69)
Info:      setup  0.00  11.94 Source g_unit[5].unit.total[1]_TRELLIS_FF_Q_5.DI
Info: 3.10 ns logic, 8.84 ns routing
ERROR: Max frequency for clock 'clock': 83.78 MHz (FAIL at 164.00 MHz)
```

nextpnr names only the worst path, so we also timed the control around the stage units on its own. In a copy of the tree each `idft_unit` was replaced by registers that pass its inputs to its outputs, and `pusch_tp_path` went through the same synthesis and nextpnr commands. Each row below is one such run, and the change after it removed the path named. A first stub that reduced the unit inputs with an XOR tree timed its own tree and is left out.

| Control at | Fmax (MHz) | Critical path | Change that followed |
|---|---|---|---|
| 033e3da | 92.00 | reader, PTRS group lookup, limit adder and compares into the codeword index adder (10.87 ns) | kept count added to the index a step later |
| 033e3da and that change | 95.47 | reader, the same lookup into the entry tag (10.47 ns) | current and next PTRS group held in registers with their limits (fd9e523) |
| fd9e523 | 115.83 | input ring, `frame_base + count` and the free-space compares into the ring's write enable (8.63 ns) | ring writes registered (54b92b6) |
| fd9e523 and that change | 110.22 | first stage, group wrap compares into the base registers (9.07 ns) | wrap and last-group flags registered (54b92b6) |
| 54b92b6 | 116.40 | reader, `in_flight` and the job head through the pop into the preparation registers (8.59 ns) | preparation no longer waits on the pop (bd1ca22) |
| bd1ca22 | 117.41 | input, frame length check through the record push into the write enables of the frame queue's LUT RAM (8.52 ns) | frame queue written a cycle after the push (ba1f047) |
| ba1f047 | 120.77 | reader, `in_flight` through the token emission into the codeword counters' valid flags (8.28 ns) | none |

Each check that is now registered can be a cycle late only when its inputs cannot have moved, because they change only at an event that is followed by idle cycles: a group start, a new plan, the end of a frame or a queue commit. In simulation each is compared with its live value, and the run stops if a group start, a frame or a plan read acts on a stale one. `make unit-idft` passes with these checks. Each of them stopped the run once in a copy with the idle cycles removed (no settle after a new plan in the first stage, a reader ring check without the frame length, a sequencer room check against a narrowed full flag). The other new checks stopped it on a planted fault as well: the ring collision (output ring read at its write address), the rotation range (butterfly at 2^0), two PTRS groups ending in one step (next limit taken from the first group) and the samples still due (counted down by one).

Commit ba1f047, with the stage units of eea9c3a, reached 103.92 MHz (23,247 TRELLIS_COMB, 25,033 TRELLIS_FF, 52 DP16KD, 70 MULT18X18D, no hold violation). The stage units no longer limit the block. Its critical path is the input's frame length check, from the sample count through the comparison with the registered lengths and the record push into the frame queue's write pointer (9.62 ns, 7.79 ns of it routing).

```
Info:   clk-to-q  0.40  0.40 Source count_TRELLIS_FF_Q_9.Q
Info:    routing  1.81  5.30 Net overflow_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_1_D[3] (55,81) -> (51,60)
Info:    routing  1.73  8.65 Net overflow_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z[2] (51,57) -> (33,44)
Info: 1.84 ns logic, 7.79 ns routing
ERROR: Max frequency for clock 'clock': 103.92 MHz (FAIL at 164.00 MHz)
```

Commit 509c836 counts the samples still due down from a frame's first entry, so the check compares a register with 0, 1 or 2, and a simulation check stops the run if that count ever differs from the length less the samples received. It reached 108.48 MHz (23,263 TRELLIS_COMB, 25,043 TRELLIS_FF, 52 DP16KD, 70 MULT18X18D, no hold violation). Its critical path is the reader's start of a frame, from the job queue's read pointer through the head's UE and parity, the lookup of that UE's codeword counter and valid flag, into the codeword index register (9.22 ns, 7.38 ns of it routing).

```
Info:   clk-to-q  0.40  0.40 Source job_queue.memory.0.0_DO_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
Info:    routing  1.44  5.12 Net reader.counters.0.5_DO_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z_3_D[2] (20,24) -> (16,36)
Info:                          Sink reader.cw_TRELLIS_FF_Q_5.DI
Info: 1.84 ns logic, 7.38 ns routing
ERROR: Max frequency for clock 'clock': 108.48 MHz (FAIL at 164.00 MHz)
```

The block now limits on its own control, and every path named above is about 80% routing between parts of the block that sit far apart. The next step is to read the codeword counter while the frame is prepared, with a bypass for a counter that the frame before it writes, and then to time the reader's token emission, the last stubbed path above. The block is still short of 122.88 MHz.

## Resources

Commit 5091e7d gave every radix-3 and radix-5 constant product its own multiplier and was the start of this work. Since then, each step checked bit-exact with `make unit-idft`:

- A group feeds its constant products through the multipliers in the cycles after its last element. A unit with radix 5 has two multipliers per lane and takes the four radix-5 products in four cycles. A unit without radix 5 has one per lane and takes the real and imaginary radix-3 products in two. Such a group is ready three cycles (one cycle) after the others, so a frame of smaller radix that follows radix 5 waits three cycles more. An assertion in `idft_unit` stops the simulation if a group is ready before the previous one has been sequenced. With the extra wait removed it fired in the full run.
- Yosys gave a multiplier to each product by a constant (plan address, PTRS starts and a few widths), 15 in all. They are now shifts and adds.
- Units 1 and 2, 3 and 4, and 5 and 6 share a twiddle ROM, one port each, which saves 4 EBR.
- The radix-5 operands are formed in their slot, by one adder per component from held pair sums and differences, where four operands were built in parallel.
- The twiddle table size is derived from its select code instead of travelling with every group.

| Commit | da3af98 | d5aa7f7 | 2558c4a | 75c68c0 | f1bee2a | 9e6992d | a39b43f |
|---|---|---|---|---|---|---|---|
| Step | start | time-shared products | shared ROMs | registered twiddles | registered products, held pairs | table size | registered issue limits |
| Yosys LUT4 | 21,864 | 25,019 | 25,054 | 25,117 | 23,500 | 23,536 | 23,464 |
| Yosys CCU2C | 6,847 | 6,224 | 6,221 | 6,229 | 6,115 | 6,124 | 6,164 |
| TRELLIS_FF | 28,532 | 28,120 | 28,120 | 27,530 | 26,486 | 26,378 | 26,555 |
| DP16KD | 56 | 56 | 52 | 52 | 52 | 52 | 52 |
| MULT18X18D | 127 | 70 | 70 | 70 | 70 | 70 | 70 |
| DPR16X4 | 285 | 285 | 285 | 285 | 285 | 285 | 285 |
| nextpnr TRELLIS_COMB | 39,978 | | | 41,899 | 40,006 | 40,064 | 40,104 |

The time-shared products save 42 multipliers and the shifts 15. The time sharing cost about 1,900 LUT4 sites in operand and accumulator multiplexers, and the held pairs won that back. The block is still about 3.5 times the specification's 11,500 LUTs. The six stage units hold about 80% of it. In each unit the output sums, which select and add five shifted terms per output and component, and the stage registers of the butterfly values are the largest parts. Every signed term costs a LUT per bit for its sign ahead of the carry chain, because Yosys does not fold a variable sign into the CCU2C as its own adder map does for a subtraction (a registered 38-bit `x + (y ^ s) + s` alone took 19 CCU2C and 38 LUT4). The figures below are Yosys `stat` of each module synthesized alone at 8f27757, with LUT4 sites counted as above.

| Module | Instances | LUT4 sites | FF | MULT18X18D |
|---|---|---|---|---|
| `idft_unit` with radix 4 and 5 | 2 (units 4 and 5) | 6,067 | 4,255 | 12 |
| `idft_unit` without radix 5 | 3 (units 1 to 3) | 3,760 | 3,149 | 10 |
| `idft_unit`, last | 1 (unit 6) | 5,042 | 3,701 | 8 |
| `idft_first` | 1 | 2,444 | 1,533 | 8 |
| `idft_reader` | 1 | 2,564 | 1,169 | 0 |

The 52 block RAMs are the input ring (12, 8,192 samples of 24 bits), rings 1 to 5 (2 each, 1,024 positions of 36 bits), ring 6 (8, 4,096 positions), the output ring (12, 8,192 samples), the four twiddle ROMs (2 each) and the plan table (2). Rings 1 to 5 already have the smallest depth at their 72-bit width. In the probe runs below the input ring held at most 5,706 samples at the walker's pace (6,522 at two samples per cycle), and ring 6 filled to 4,088 of its 4,096 positions, so neither can halve. The output ring held at most 3,690 positions, but the last unit needs room for a whole frame before its first group, because that group writes across the frame. With the output ring at 4,096 samples (6 EBR fewer) no sample was lost, but a 3,240-point transform that followed another finished 1,070 cycles later, so we kept 8,192.

### Control outside the stage units

The next table is Yosys `stat` of the logic outside the stage units with the hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`), in LUT4 sites counted as above. At d2a8340 the configuration queues were `idft_fifo` instances, and they are counted with `pusch_tp_path` in both columns.

| Part | d2a8340 | 509c836 |
|---|---|---|
| `pusch_tp_path`: input ring control, frame checks, plan sequencer, configuration queues | 1,503 | 1,365 |
| frame and job queues | 850 | 447 |
| ring bypass logic in `idft_ram` | 654 | 0 |
| `idft_first` | 2,362 | 1,596 |
| `idft_reader` with its output FIFO | 2,730 | 1,728 |
| twiddle ROMs (4) | 1,084 | 836 |
| Total LUT4 sites | 9,183 | 5,972 |
| TRELLIS_FF | 4,950 | 3,356 |

The changes, each checked bit-exact with `make unit-idft`:

- A ring word is never read in the cycle it is written, because a position is published only after its write and released only after its read. `idft_ram` therefore marks its memory `no_rw_check`, which removes the bypass register and multiplexer that Yosys put on every data bit (82 LUT4 and 155 FF per ring), and the simulation stops if a word is read as it is written. The output ring is read only when the reader uses the word.
- The twiddle ROM forms a mirrored address as (base + B) + ~i + 1 in the same adder as base + i.
- The plan ROM holds the unit words of every length first and the reader words after them, so both bases are shifts and one adder. The sequencer writes each unit word into its configuration queue as it leaves the ROM, and all seven queues take the entry in the cycle its last word is written. Room is checked from a registered flag before the first read, because only the sequencer pushes the queues, and each queue's non-empty flag is a register. The 19 held plan words and the 200-bit job record are gone, and the job queue holds the 64-bit frame record.
- The reader fetches its four plan words on the ROM's second port while the previous frame is read out, and forms the PTRS group starts one a cycle from a running multiple of M. Its dimension 2 and 3 parts of the output position step by deltas from the plan (the change when the lowest j digits wrap) where nine weighted digits were summed, and `tools/gen_twiddles.py` runs the same digit counters over every k of every length before it writes the table.
- The codeword counters are LUT RAM with 32 valid flags, which a reset clears.
- The first stage's inputs are 12-bit samples at 2^5, so a radix-4 sum is exact in 14 bits and its rounding and saturation never act. The rotation takes the butterfly at 2^-3 and shifts the products by 11. Since |bf| <= 8,192 and |cos| + |sin| <= 46,340 in the table, a rotated value stays within 92,681, so its saturation was removed, and the simulation stops if a value needs more than 18 bits.
- The first stage keeps the start of the next group as four running sums (top, a, b and n), one modular adder each, where three were chained every cycle.

## Latency

We measured latency with a probe testbench that is not in the repository. It sends frames back to back at two samples per cycle, or at 1.5 (the walker's 184.32 M RE/s) with an idle cycle after every third entry, keeps the output ready, and counts the cycles from a frame's last input entry to its last output sample.

| Case | da3af98 | a39b43f |
|---|---|---|
| M = 3,240 alone | 5,196 | 5,215 (42.4 us) |
| 36 behind 3,240 and 3,240, 1.5 samples per cycle | 5,223 | 5,244 (42.7 us) |
| 36 behind 3,240 and 3,240, 2 samples per cycle | 5,767 | 5,788 (47.1 us) |

The registered twiddles and products add 19 cycles. For M = 3,240 alone the time splits as follows.

| Step | Cycles |
|---|---|
| plan read and first group | 42 |
| first stage | 1,616 |
| units 1 to 5, after the first stage | 614 |
| unit 6, after unit 5 | 1,318 |
| reader | 1,625 |

That is close to the floor of this structure, about 1.5 M cycles, and well above the M cycles that the specification's HARQ budget assumes.

- The first stage cannot start before the input is complete, because the input map spreads every butterfly over the four quarters of the frame, and it then takes M/2 cycles.
- A unit starts a frame when the previous unit has written the positions of its first group, which span r - 1 times the unit's digit weight. Over all units these spans add to M/4 - 1 steps of four positions, whatever the digit order, which is about M/2 cycles at two samples per cycle. Most of it falls on unit 6, whose digit is the most significant.
- In natural order every digit of every dimension steps with k (k mod 8, k mod 81 and k mod 5 for M = 3,240), so the first 648 outputs already need every group of the last stage. Reading each pair as soon as it is written, instead of at frame end, would start the reader only 51 cycles earlier for M = 3,240 (31 to 121 cycles for other long lengths, from a model of the last unit's write order), so we did not build it.

The HARQ budget should therefore use 5,215 cycles (42.4 us) for M = 3,240 and 5,244 cycles (42.7 us) for a short transform that follows two long ones at the walker's pace.

The control of 509c836 puts at most five more registers on a frame's path (the input ring's release, the frame queue's late write, the first stage's start check and read address, and the reader's ring check), and the plan is read into the queues about two cycles sooner than before. The probe figures above were not measured again, and the unit test's full run took 175,058 cycles against 175,049 at d2a8340.

## Not checked here

- Only seed 1 was run, and every run missed 164 MHz and 122.88 MHz. The block has not been placed with the rest of the image.
- Commits d5aa7f7 and 2558c4a were only synthesized, not packed or placed.
- The latency and ring occupancy figures come from the probe testbench.
- The control was timed alone with the stage units stubbed, which places it on an emptier die than in the block.
- The top-level testbench (`make sim`) ran at 14aceec and 509c836 only. At 509c836 it gave 25 passed and idft_orders failed as listed (worst 62.35 us).
- The unit testbench never fills a configuration queue, so the sequencer's room check was exercised only with the planted fault.
- The reader assumes that at most one PTRS group ends per step. That holds for every pattern the model accepts (strictly increasing positions). A pattern that the model rejects stops the simulation, and its removal in hardware is not defined.
- A frame whose sample count differs from 12 x prb_count is now dropped with an overflow pulse, its token passes in order, and its slot start goes to the UE's next frame. The unit testbench has no such frame, so this was checked only with the probe.
- The per-module figures come from each module synthesized alone, so logic that Yosys trims across module boundaries in the full block is still counted in them. The same holds for the control table, where the first stage's twiddle ROM is counted in full although its table select is constant.

## Reader frame start and token emission

At 509c836 the block was limited by the reader's start of a frame. The head of the job queue gave the UE and slot parity, these addressed the codeword counters (LUT RAM) and their valid flags, and the count was loaded into `cw` in the cycle the frame began. With the stage units stubbed, the reader's next path was the token emission, from `in_flight` through the credit adder into the counters' valid flags.

Commit 8fa2006 takes the lookup out of the frame start:

- The next frame's context and slot start are registered when its preparation starts, and its count is read from the counters in the first preparation cycle into `next_cw`. The frame still running writes its own counter a cycle after it ends, so a close of the same context replaces the value read.
- A slot-start token clears its valid flag a cycle after its pop. The next frame reads its count two cycles after that pop at the earliest.
- A frame begins on `prepared` without looking at the head, because preparation starts only on a frame at the head and `prepared` falls when that frame begins.
- The output FIFO's level and the reads in flight are kept in one register (`committed`), so the credit is a register compared with 15.

Commit 43471f5 takes the reader's state off the token emission. A registered `quiet` flag equals `!running && in_flight == 0` and is formed from the next values of both, so a token is emitted on the head's token bit, `quiet` and the credit. The next frame's length and PTRS shape are also registered when its preparation starts, so the ring check and the group starts no longer read the job queue. The read tags are now cleared in reset as well. Before, a reset of one cycle that met a step left a valid tag, which pushed a stale entry after the reset and wrapped `in_flight`. The core reset from `reset_sync` lasts at least two cycles, so the image never reached this.

Every value that is now taken early is compared with its live value in simulation, and the run stops on a difference: the count and context at a frame start, a frame at the head while `prepared` is set, `quiet` against `running` and `in_flight`, and `committed` against the FIFO level plus the reads in flight. Each check stopped the run once on a planted fault in a copy of the file: no bypass, the slot-start clear a cycle later, preparation started on a token, `quiet` without `tag_1`, `quiet` without the frame end term (at 90% output stalls), `committed` without the tokens, and the length register never loaded (the existing ring check).

`make unit-idft` passes (181,319 items). A per-cycle trace of the reader's ports (job pop, plan address, `in_free`, read enable and addresses, output valid and entry) was identical to that of 2a0a75d in its three runs, and in the short set at 90% and 97% output stalls. The trace harness is not in the repository. `make sim` gave 25 passed with idft_orders failing as listed, at the same worst latencies as before (62.35 us in idft_orders).

| Run | Fmax (MHz) | Critical path |
|---|---|---|
| 509c836, seed 1 | 108.48 | reader frame start, job queue head through the counter lookup into `cw` (9.22 ns) |
| 8fa2006, seed 1 | 88.83 | unit 4 issue control, `needed` through `active`, `issue` and `group_end` into `nu_n` (11.26 ns, 8.62 ns routing) |
| 8fa2006, seed 2 | 106.13 | job queue write pointer through the plan sequencer's room check and `start` into `plan_address` (9.42 ns, 7.77 ns routing) |
| 43471f5, seed 1 | 103.62 | plan sequencer, `config_read[1]` through unit 1's configuration queue and `next_span` into `needed` (9.65 ns, 6.77 ns routing) |
| 43471f5, seed 2 | 98.98 | unit 4 issue control, `in_group` through `group_end` into `nu_n` (10.10 ns, 8.09 ns routing) |

The seed 2 rows ran nextpnr by hand on the JSON of `make ooc` with `--seed 2`. The block packs to 23,378 TRELLIS_COMB and 25,097 TRELLIS_FF at 43471f5, against 23,263 and 25,043 at 509c836, with the same 52 DP16KD and 70 MULT18X18D. No run reported a hold violation.

The reader no longer limits the block, but the block did not get faster: 103.62 MHz on seed 1 against 108.48 at 509c836. The paths that now limit it lie in unit 4's issue control and in the plan sequencer's feed of the configuration queues and the first units. They are 70 to 82% routing, with single nets that cross up to 47 columns, and the figure moves by 5 to 17 MHz between seeds of the same netlist.

```
Info:   clk-to-q  0.40  0.40 Source config_read[1]_TRELLIS_FF_Q.Q
Info:    routing  2.21  2.60 Net config_read[1][0] (82,47) -> (47,43)
Info:    routing  1.01  7.26 Net g_unit[1].unit.next_span[9] (46,42) -> (44,41)
Info:      setup  0.00  9.65 Source g_unit[1].unit.needed_TRELLIS_FF_Q_18.DI
Info: 2.88 ns logic, 6.77 ns routing
ERROR: Max frequency for clock 'clock': 103.62 MHz (FAIL at 164.00 MHz)
```

We also timed the control alone, as before, on a copy of the tree. 2a0a75d has the transform path of 509c836. In these runs the twiddle ROMs and, in two of them, the first stage were replaced by registers too, because a stubbed unit took the twiddle ROM's unregistered output straight into a register.

| Control at | Replaced | Fmax (MHz) | Critical path |
|---|---|---|---|
| 2a0a75d | units, twiddle ROMs, first stage | 122.46 | reader, `in_flight` through the credit adder and `step` into the digit registers (8.17 ns) |
| 8fa2006 | units | 119.52 | twiddle ROM, block RAM output through the mirror negation into the stub's register (8.37 ns, 4.26 ns clock to output) |
| 8fa2006 | units, twiddle ROMs | 129.85 | first stage, `step_a` through the modular add of `a_wrap` into `t_base` (7.70 ns) |
| 43471f5 | units, twiddle ROMs, first stage | 128.77 | reader, `k` through the PTRS membership compares and `issue` into `tag_b` (7.77 ns) |

The twiddle ROM path exists in the real block, because the ROM's block RAM has no output register and the negation follows it. The reader's own limit is now the step's PTRS decision. Deciding the membership of the next pair a step ahead would take it off `issue`.

Not checked here:

- The unit testbench never reaches the bypass or the slot-start clear, because every frame there is followed by its token and no masked symbol carries a slot start. In the top-level cases, tp_ptrs_boundary reaches the clear three times and no case reaches the bypass. Both were run bit-exact, with the reader's trace unchanged, on a stimulus outside the repository with frames of one context back to back without tokens (six bypasses) and slot-start tokens followed by a queued frame (a count read two cycles after the pop).
- The frame end term of `quiet` is reached only with the output stalled most of the time, which the unit test's 10% does not do.
- The block ran on seeds 1 and 2 only, and the control-alone runs place it on an emptier die.

## Output selects, plan span and radix-5 products

On the whole image at a42a282 (`make seeds`, heap placer, floorplan) the core clock reached 82.95, 81.31, 89.37 and 81.73 MHz on seeds 1 to 4. Each of the four critical paths ended in a stage unit and was 75 to 82% routing:

- Seeds 1 and 2, units 6 and 5: from `group_h` through the decode of k and the radix into the carry chain that adds `hold_p` and the signed pair sum of z (12.06 and 12.30 ns). Four LUT levels sat ahead of the chain, one of them behind a net of 5.07 ns.
- Seed 3, unit 4: from the configuration queue's read pointer through its LUT RAM, the span adder and `x + span` into `needed` (11.19 ns).
- Seed 4, unit 6: from a constant multiplier's output through the adder of the low part and the pair-sum adder into `hold_sa` (12.24 ns), two carry chains behind the multiplier.

```
  routing 1.87 (122,16) -> (100,12)  g_unit[6].unit.k_TRELLIS_FF_Q_1_DI_LUT4_C_D_LUT4_D_Z_LUT4_Z_D[2]
  routing 5.07 (99,12) -> (88,13)    g_unit[6].unit.g_lane[0].hold_p[1]_CCU2C_A1_B0_LUT4_Z_D
  setup        (92,14)               g_unit[6].unit.g_lane[0].z[0]_TRELLIS_FF_Q_68
```

Commit 9289f44 removes these causes:

- The output selects (last and first output, pair choices, signs and the sign of y in z) are decoded from the k and radix that the sequence loads next and registered. The chains of z and the pair sums take them from registers, and the first output clears z through the register's synchronous reset.
- The span of the plan at the queue head is registered in every cycle, and a unit takes a plan only once it has stood at the head for a cycle. The pop cycle is left with `x + span` from registers.
- m1 is held only from its product to the second pair sum and cleared after it, and the low part of each product is added to the held m1 in an adder of its own. Each product then passes a single adder behind its multiplier, and the unit has as many adders as before.

Each value that is now taken from a register is compared with its live value in simulation, and the run stops on a difference: the selects while a group is sequenced and the head span at a pop. The run also stops if a product is taken while m1 is held. Each of these checks stopped the short set once on a planted fault in a copy of `idft_unit.sv` (selects decoded from the present k and radix, the head span loaded only at a pop, m1 never cleared).

`make unit-idft` passes (181,319 items). We traced the cycle of every input entry taken and of every output entry with its token, valid bits and codeword index, and the trace was identical to that of a42a282 in all three runs. The trace harness is not in the repository. A unit that waits on an empty queue now takes its plan a cycle later, which moved no output in these runs.

At 9289f44 both seeds of the image moved to the issue control of units 1 and 2, from `needed` or `out_limit` through `ready`, `issue` and `group_end`, then through the modular adder of `nu_n` and its select (10.44 ns on seed 1, 11.07 ns on seed 2). The block alone was limited by the same cone on both seeds of a42a282 and on seed 1 of 9289f44. Commit 0d4bf54 registered the stepped rotations in every cycle, which holds because they are used only at the end of a group with half set, at least two cycles after their inputs last changed. Its check stopped the short set on a planted fault as well. The block alone then reached 103.42 and 116.35 MHz, limited by the reader's PTRS decision on seed 1. The image reached 87.96 MHz on seed 1, limited by the input ring's address and frame check into `overflow`, after 201 router2 iterations, and router2 diverged on seed 2 (533 overused wires at iteration 385, stopped after 41 minutes). That may be the spread between placements rather than the change, but we took the change out again (4d1829a), so the branch keeps the logic of 9289f44.

| Core clock (MHz) | a42a282 | 9289f44 | 0d4bf54 |
|---|---|---|---|
| Block alone, seed 1 | 101.15 | 99.88 | 103.42 |
| Block alone, seed 2 | 106.99 | 109.34 | 116.35 |
| Image, seed 1 | 82.95 | 95.82 | 87.96 |
| Image, seed 2 | 81.31 | 90.33 | not routed |

The block's seed 2 runs used nextpnr by hand on the JSON of `make ooc` with `--seed 2`, and the image runs used `make seeds SEEDS="1 2"`.

| Image run | core | walk | tx | rx | router2 iterations |
|---|---|---|---|---|---|
| a42a282, seed 1 | 82.95 | 81.43 | 143.72 | 130.33 | 78 |
| a42a282, seed 2 | 81.31 | 77.00 | 137.12 | 123.87 | 122 |
| 9289f44, seed 1 | 95.82 | 90.00 | 131.84 | 124.02 | 64 |
| 9289f44, seed 2 | 90.33 | 92.16 | 140.55 | 105.14 | 74 |
| 0d4bf54, seed 1 | 87.96 | 76.12 | 135.92 | 113.19 | 201 |

Yosys `stat` of the image gives 28,733 LUT4, 7,222 CCU2C and 48,857 FF at 9289f44 against 28,747, 7,232 and 48,737 at a42a282. That is 34 LUT4 sites fewer (two per carry cell) and 120 FF more. The block alone packs to 23,300 LUT4 and 25,217 FF against 23,330 and 25,097. No run of the block reported a hold violation.

Not checked here:

- Seeds 3 and 4 of the image were not run, and the image ran once per commit. The walk, tx and rx clocks moved by up to 15% between these runs without a change in their units.
- The block alone at 9289f44 was 1.3% below a42a282 on seed 1 and 2.2% above it on seed 2, limited on both by the issue control that 0d4bf54 shortened.
- The adder of m1 and the low part is built from carry cells under `SYNTHESIS`, and the simulation uses the sum it stands for. The gate-level simulation was not run.
- `make sim` ran at 4d1829a, which has the logic of 9289f44, and gave 80 passed with idft_orders as the listed miss (worst 62.45 us). It was not run at 0d4bf54.
