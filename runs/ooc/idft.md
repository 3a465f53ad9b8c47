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

## Not checked here

- Only seed 1 was run, and every run missed 164 MHz and 122.88 MHz. The block has not been placed with the rest of the image.
- Commits d5aa7f7 and 2558c4a were only synthesized, not packed or placed.
- The latency and ring occupancy figures come from the probe testbench.
- A frame whose sample count differs from 12 x prb_count is now dropped with an overflow pulse, its token passes in order, and its slot start goes to the UE's next frame. The unit testbench has no such frame, so this was checked only with the probe.
- The per-module figures come from each module synthesized alone, so logic that Yosys trims across module boundaries in the full block is still counted in them.
