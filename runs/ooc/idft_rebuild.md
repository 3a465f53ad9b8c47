# Rebuilt IDFT out of context

These runs were made on the commits named below, where the rebuilt IDFT took the place of the prime-factor IDFT in `rtl/idft`. Its files are now in `rtl/idft_dif`, outside the image, and the prime-factor IDFT of `runs/ooc/idft.md` is still the one that the image carries.

`pusch_tp_path` is the rebuilt IDFT: the input stage with its frame check and pairing, seven `idft_position` instances, the combining stage with the output gain, the reorder memory and the reader. It runs at 122.88 MHz, so we time it alone at 164 MHz, a third above its clock, with `make ooc UNIT=pusch_tp_path FREQ=164` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--out-of-context`, static placer, default seed, LFE5U-85F-8BG381). The frame-buffered IDFT that this file described before is removed, and its runs stay in the history of this file.

## Whole path

The whole path does not fit the device. At commit 0454994 Yosys gives the figures below, and nextpnr packs them into 158% of the LUT4 sites. We stopped the placer at that point, so there is no timing figure for the whole path.

```
Info: 	              DP16KD:      58/    208    27%
Info: 	          MULT18X18D:      56/    156    35%
Info: 	          TRELLIS_FF:   57846/  83640    69%
Info: 	        TRELLIS_COMB:  132318/  83640   158%
Info: 	        TRELLIS_RAMW:    2049/  10455    19%
```

The multipliers match the specification's 56. The block RAMs exceed its 47 by 11, because the twiddle block of each of positions 1 to 6 holds two or three EBR where the plan has one. The LUT4 count is about seven times the estimate of 17,400, and nearly all of it sits in the stage positions. The counts per instance are taken from the synthesized netlist of the same run. An earlier run at 2262fbe packed into 156% with 47 EBR and 74 multipliers.

| Instance | LUT4 | CCU2C | FF | LUT RAM (DPR16X4) | EBR | Multipliers |
|---|---|---|---|---|---|---|
| Position 1 | 8,300 | 1,224 | 4,845 | 75 | 13 | 8 |
| Position 2 | 7,212 | 1,255 | 5,049 | 57 | 13 | 8 |
| Position 3 | 8,219 | 1,284 | 5,121 | 345 | 10 | 8 |
| Position 4 | 9,044 | 1,285 | 5,410 | 633 | 3 | 8 |
| Position 5 | 16,642 | 3,167 | 11,653 | 489 | 3 | 8 |
| Position 6 | 15,655 | 3,169 | 11,633 | 237 | 3 | 8 |
| Position 7 | 13,534 | 2,908 | 11,089 | 54 | 0 | 0 |
| Combining stage and gain | 1,990 | 238 | 1,058 | 54 | 1 | 8 |
| Reader | 1,464 | 261 | 1,035 | 45 | 0 | 0 |
| Input stage and queues | 1,258 | 47 | 759 | 60 | 0 | 0 |
| Reorder memory | 734 | 33 | 194 | 0 | 12 | 0 |

## Path around the positions

To time the logic around the positions, we replaced each `idft_position` by registers that pass its inputs and look-ahead to its outputs (a stand-in kept outside the repository) and ran the same commands. The table lists the runs at named commits. Earlier runs of the working tree, between 526de1a and 43deb49, reached 56 to 67 MHz. Their critical paths ran from block RAM outputs without an output register, because Yosys had put the per-length tables (nine EBR) and the record queue (three EBR) into block RAM, and from the frame check through a table lookup and an adder chain into a queue's write enable. The tables and queues are now kept in LUTs, and the records and lengths are registered ahead of their queues.

| Commit | Fmax (MHz) | Critical path | Change that followed |
|---|---|---|---|
| 43deb49 | 81.83 | reader, position step: digit compares, carry slot, delta and two adders (12.2 ns, 8.1 ns routing) | last-digit flags in registers (7778474) |
| 184e512 | 66.83 | reader, sequence numbers through the skip, the next record and the load of the running registers (15.0 ns, 11.3 ns routing) | writer's lead counted in a register, next read decided a cycle ahead (b7e7f4c) |
| b7e7f4c | 78.93 | reader, first-pair test and the next record into the registered ready (12.7 ns, 9.0 ns routing) | position compared in each of its next values in parallel (3ac0ebe) |
| 0454994 | 90.88 | combining stage, wait-queue pointers through the empty test, the head's length lookup and N - 1 into the sample counter (11.0 ns, 7.3 ns routing) | empty flag in a register, last sample tested against N (df984d0) |
| df984d0 | 88.17 | reader, lost flag through the skip, the last step and the next record into the load of the running registers (11.3 ns, 8.3 ns routing) | none yet |

With pass-through positions the path packs into 8,270 TRELLIS_COMB, 3,446 FF, 13 DP16KD and 8 MULT18X18D at df984d0 (Yosys: 5,764 LUT4, 589 CCU2C, 159 DPR16X4). At that commit the last critical path was the load of the reader's running registers when one transform's last read and the next record meet in a cycle. The load reaches about 400 register bits (counted in the RTL), so its enable is a long net.

```
Info:   clk-to-q  0.40  0.40 Source reorder.following_lost_TRELLIS_FF_Q.Q
Info:      logic  0.18  2.47 Source reader.at_start_LUT4_C.F
Info:      logic  0.18  4.32 Source reader.ending_LUT4_C.F
Info:      logic  0.18  6.39 Source reader.next_valid_LUT4_C.F
Info:      logic  0.18  9.38 Source reader.upper_TRELLIS_FF_Q_CE_LUT4_D.F
Info:      setup  0.29  11.34 Source reader.digit_TRELLIS_FF_Q_8.LSR
Info: 3.02 ns logic, 8.32 ns routing
ERROR: Max frequency for clock 'clock': 88.17 MHz (FAIL at 164.00 MHz)
```

### Decisions a cycle ahead

The next series moved the control decisions around the positions a cycle ahead, so that each wide load or long compare starts at a register. No output value changed, and neither did any latency that the testbench checks exactly. `make unit-idft_dif` passed all six runs and its self-test after every commit, with 3,237 cycles at `M = 3,240`. These runs used a new pass-through stand-in (again kept outside the repository) and the same Yosys and nextpnr commands, on seeds 1 and 2 side by side (`--seed 1`, `--seed 2`). On the unchanged path of 3cf8eea this stand-in gives 97.58 and 91.53 MHz, so its figures are a few MHz above those of the earlier stand-in, and the two series should not be compared row by row.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Critical path on the slower seed | Change that followed |
|---|---|---|---|---|
| 3cf8eea | 97.58 | 91.53 | reader, last-digit flags through the carry search, the delta, the position adder and the written test into `ready` (10.9 ns) | take of the next record decided a cycle ahead into a register (570ade4) |
| 570ade4 | 93.75 | 85.99 | reader, the same chain, now ending at the registered take (11.6 ns) | next digit delta selected a cycle ahead (d77f187), combining stage's last-digit flags and next step (e3c8f30) |
| e3c8f30 | 91.76 | 91.92 | combining stage, the length queue's LUT RAM through the digit table into the generator's load (10.9 ns) | digits of the queue's head in a register (80ab41d) |
| 80ab41d | 91.09 | 91.90 | combining stage, wait queue read through the item and the length table into the control pipeline (11.0 ns) | N looked up on arrival and kept in the wait queue (b2d4349) |
| b2d4349 | 93.25 | 96.91 | reader, increment, position adder and written test into the take (10.7 ns) | head index registered ahead of the digit table, radix-1 slots zeroed (87e4e4b), position after the step in a register (11f51c7) |
| 87e4e4b | 98.53 | 93.75 | combining stage, wait queue read through the cut test, abort, issue and length pop into the generator's load (10.7 ns) | abort of the generator a cycle after the cut marker (c51cd38) |
| 11f51c7 | 94.97 | 102.24 | reader, lost flags through the skip, the writer's lead and the written test into the take (10.5 ns) | none, run on the way |
| c51cd38 | 97.66 | 99.12 | reader, the writer's lead and the skip into the take and `ready` (10.2 ns) | lost test registered from next values (b8136bd) |
| b8136bd | 101.37 | 105.93 | reader, phase and start flags through the step into the position after the step (9.9 ns) | increment after a step formed without the step (28147f0) |
| 28147f0 | 89.36 | 94.70 | combining stage, last-digit flags through the issue and the length pop into the digit registers' reset (11.2 ns) | reverted, so the RTL is that of b8136bd again |

The change at 28147f0 shortened the reader's path but moved the placement so that the combining stage's generator load became the slowest path, 12 MHz below b8136bd on seed 1. With two seeds per commit, differences of a few MHz between rows are within the spread of the placer.

At b8136bd the path packs into 8,417 TRELLIS_COMB and 3,814 FF on seed 1 (Yosys: 5,907 LUT4, 575 CCU2C, 165 DPR16X4, 13 DP16KD, 8 MULT18X18D), against 8,252 and 3,447 at 3cf8eea (5,822 LUT4). The registered digits of the queue's head (301 bits), the position after the step and the selected steps account for most of the added flip-flops. Zeroing the steps of radix-1 slots did not shrink the combining stage's digit table measurably, so the table still takes about 1,000 LUT4.

The path around the positions therefore still misses 164 MHz on both seeds, and at 101 to 106 MHz it still misses its own 122.88 MHz. The remaining paths all run through the reader's step, which combines the ready and credit flags, the skip and the PTRS tests and fans out to the position, the digits and the read pipeline. On seed 2 the slowest path runs from the reorder memory's count through `write_count_next` and the written test into the take (9.4 ns).

```
Info:   clk-to-q  0.40  0.40 Source reader.phase_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  9.86 Source reader.position_after_TRELLIS_FF_Q_7.DI
Info: 3.32 ns logic, 6.55 ns routing
ERROR: Max frequency for clock 'clock': 101.37 MHz (FAIL at 164.00 MHz)
```

Two changes move a decision by a cycle outside the latency-checked runs. The reader takes the next record a cycle after it skips a cut or lost transform that carries no token, and the twiddle generator stops a cycle after a cut marker and skips the twiddle that it issued in the marker's cycle. The cut and stalled runs pass bit-exact with both. A one-cycle gap after every transform's last read was also tried, and it failed the period and orders runs (latency 3,240 at `M = 3,240` back to back), so the take decides the last step's hand-over from the next value of `ready`.

The input stage decides on each entry as it arrives, because position 1 takes its control two cycles ahead of its input and its input is the pairing register. Its path starts at `in_entry`, which comes from the walker's output in the device and from a port out of context, so this run does not time it against its real source.

## Stage position

`make ooc UNIT=idft_position FREQ=164` times position 1, the parameter's default, alone. On the position of db7e48b (run at 184e512) it reached 49.19 MHz, packed into 13,160 TRELLIS_COMB, 5,624 FF, 13 DP16KD and 8 MULT18X18D (Yosys: 9,698 LUT4, 1,257 CCU2C). Its critical path runs from the descriptor write slot through the overflow and shape logic into the head register (20.3 ns, 14.8 ns routing). The position has changed since, and positions 2 to 7 were not timed alone.

## Stage positions by area

We synthesized each position alone with the Yosys commands of `make ooc` and `-G POSITION=p`, that is `read_slang -D SYNTHESIS` of `idft_tables_pkg`, `mult18_registered`, `idft_twiddle`, `idft_line_ram`, `idft_butterfly` and `idft_position`, then `synth_ecp5 -nowidelut -top idft_position` and `stat`. LUT4 sites count a carry cell as two and a 16 x 4 LUT RAM as six, as `make resources` does. The packed figures are the TRELLIS_COMB cells of `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only` on the same netlists. None of these runs was placed.

To find where the logic goes, we assigned every LUT4 and carry cell of the flattened netlist to the registers, RAMs and multipliers that its output cone reaches. At 3cf8eea the largest parts were these:

- The hold registers of the fetched line words, four words of 72 bits per line, with a five-way input multiplexer per capture and the output's multiplexer over all of them (2,415 sites and 864 FF at position 1, 3,629 sites and 1,152 FF at position 5).
- The descriptor queue, 32 entries in flip-flops with partial writes at two addresses and three 32-way read multiplexers (1,593 sites at position 1, measured by the change below).
- The bypass multiplexers over the delay line, up to 9 words of 72 bits for each line operand and for the queue word.
- At position 7, the line registers (2,304 FF) with their 8-way operand and 32-way output multiplexers.
- At positions 5 to 7, the two butterflies, each about 4,900 sites and 3,200 FF, nearly all in the radix-5 and radix-3 datapaths that are built beside radix 4 (and radix 2 at position 7).

The 38-bit sums of radix 3 and 5 were not a large part, because Yosys had already trimmed most of their sign bits. Sizing every register to its exact range saved 349 sites and 136 FF per butterfly at position 5 (4,885 to 4,536 sites, the butterfly synthesized alone).

| Position | LUT4 sites, 3cf8eea | LUT4 sites, 7b8d38d | Packed, 3cf8eea | Packed, 7b8d38d | FF, 3cf8eea | FF, 7b8d38d | EBR | Multipliers |
|---|---|---|---|---|---|---|---|---|
| 1 | 13,936 | 11,526 | 14,586 | 12,180 | 5,767 | 4,067 | 11 | 8 |
| 2 | 12,724 | 9,965 | 13,350 | 10,595 | 5,824 | 4,392 | 11 | 8 |
| 3 | 15,378 | 12,774 | 16,016 | 13,408 | 5,896 | 4,464 | 9 | 8 |
| 4 | 18,029 | 15,395 | 18,671 | 16,037 | 6,185 | 4,753 | 1 | 8 |
| 5 | 28,488 | 23,970 | 29,714 | 25,192 | 12,428 | 10,168 | 1 | 8 |
| 6 | 25,943 | 21,392 | 27,169 | 22,614 | 12,402 | 10,142 | 1 | 8 |
| 7 | 20,563 | 14,772 | 21,605 | 15,806 | 11,697 | 8,321 | 0 | 0 |
| Sum | 135,061 | 109,794 | 141,111 | 115,832 | 60,199 | 46,307 | 34 | 48 |

EBR and multipliers did not change, and the twiddle block holds one EBR at each of positions 1 to 6. At 7b8d38d Yosys gives these cells:

| Position | LUT4 | CCU2C | DPR16X4 |
|---|---|---|---|
| 1 | 7,212 | 1,278 | 293 |
| 2 | 5,985 | 1,327 | 221 |
| 3 | 7,104 | 1,308 | 509 |
| 4 | 7,947 | 1,333 | 797 |
| 5 | 13,196 | 3,104 | 761 |
| 6 | 12,126 | 3,106 | 509 |
| 7 | 7,416 | 2,814 | 288 |

The steps and what each gained:

| Commit | Change | Measured on |
|---|---|---|
| 8703f1a | radix-3 and radix-5 registers at their exact widths | position 5 butterfly, 4,885 to 4,536 sites |
| 806c26c | descriptor queue in LUT RAM with one write a cycle, position 7 lines in LUT RAM | position 1, 13,936 to 12,343 sites, and position 7, 20,563 to 17,012 |
| 7b8d38d | hold words in one LUT RAM per line and parity, bypass words from a 16-word LUT RAM | position 5, 25,699 with the hold RAMs alone, 23,970 with both |

Both `make unit-idft_position` (with `unit-idft_position-selftest`) and `make unit-idft_dif` passed on the tree of each of 806c26c and 7b8d38d, with every word and output cycle unchanged. 8703f1a was not run alone in them. Its butterfly was compared with the butterfly of 3cf8eea in a testbench outside the repository, over 2,000,000 cycles of random and full-scale operands at every position and radix, without a difference.

The whole path of 7b8d38d, synthesized with all of `rtl/idft_dif` and the DP16KD black box and packed the same way, takes 123,827 LUT4 sites, 148% of the device's 83,640. It still does not fit.

```
Info: 	              DP16KD:      47/    208    22%
Info: 	          MULT18X18D:      56/    156    35%
Info: 	          TRELLIS_FF:   49157/  83640    58%
Info: 	        TRELLIS_COMB:  123827/  83640   148%
Info: 	        TRELLIS_RAMW:    3537/  10455    33%
```

Yosys gives 66,579 LUT4, 14,818 CCU2C and 3,537 DPR16X4 for it. The sum of the positions packed alone (115,832) and the 8,270 cells of the path around them at df984d0 comes to 124,102, close to this run. The whole path of 3cf8eea, run the same way, packs into 138,401 LUT4 sites (165%), 58,529 FF, 47 EBR and 56 multipliers (Yosys: 88,003 LUT4, 15,133 CCU2C and 2,289 DPR16X4), so the whole path saves 14,574 sites and 9,372 FF, less than the 25,279 sites that the positions save when packed alone.

| Whole path | LUT4 sites, packed | FF | EBR | Multipliers |
|---|---|---|---|---|
| 3cf8eea | 138,401 | 58,529 | 47 | 56 |
| 7b8d38d | 123,827 | 49,157 | 47 | 56 |

What is left in a position is mostly the input multiplexers of the hold RAMs (1,957 sites at position 1, 2,439 at position 5), the fetch candidates (about 850), the twiddle generator (about 600), the slot word and output multiplexers (about 1,500) and, at positions 5 to 7, the two butterflies (about 4,500 each). Sharing one butterfly datapath across the radices of a position was not tried.

## Latency against the schedule model

The figures above are timing only. In simulation at df984d0 the path's latency equals the schedule model's on every one of the 53 lengths alone (3,237 cycles at M = 3,240) and on 63 pairs `A, B, A, B` with `A` of 2,304 or more and `B` of 12, 36, 384, 1,536, 2,304, 3,072 or 3,240 at the walker's pace, with no difference of even one cycle. `make unit-idft` checks the latencies against the tabulated ones and passes its six runs at df984d0.

## Not run

- No run placed and routed the whole path, because it does not fit.
- The runs before 3cf8eea used the default seed, and the later ones seeds 1 and 2 only.
- The assertions added with the registered take and the registered lost test were not seen to fail on a planted fault. Those of the combining stage's selected step and of the reader's position after the step were.
- Positions 2 to 7 were not timed alone.
- The positions and the whole path of 7b8d38d were synthesized and packed, not placed or timed.
- The input stage's path from `in_entry` was not timed against the walker's output.
