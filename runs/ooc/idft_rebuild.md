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

With pass-through positions the path packs into 8,270 TRELLIS_COMB, 3,446 FF, 13 DP16KD and 8 MULT18X18D at df984d0 (Yosys: 5,764 LUT4, 589 CCU2C, 159 DPR16X4). The path around the positions therefore misses 164 MHz, and at 88 to 91 MHz it also misses its own 122.88 MHz. The last critical path is the load of the reader's running registers when one transform's last read and the next record meet in a cycle. The load reaches about 400 register bits (counted in the RTL), so its enable is a long net.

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

The input stage decides on each entry as it arrives, because position 1 takes its control two cycles ahead of its input and its input is the pairing register. Its path starts at `in_entry`, which comes from the walker's output in the device and from a port out of context, so this run does not time it against its real source.

## Stage position

`make ooc UNIT=idft_position FREQ=164` times position 1, the parameter's default, alone. On the position of db7e48b (run at 184e512) it reached 49.19 MHz, packed into 13,160 TRELLIS_COMB, 5,624 FF, 13 DP16KD and 8 MULT18X18D (Yosys: 9,698 LUT4, 1,257 CCU2C). Its critical path runs from the descriptor write slot through the overflow and shape logic into the head register (20.3 ns, 14.8 ns routing). The position has changed since, and positions 2 to 7 were not timed alone.

## Latency against the schedule model

The figures above are timing only. In simulation at df984d0 the path's latency equals the schedule model's on every one of the 53 lengths alone (3,237 cycles at M = 3,240) and on 63 pairs `A, B, A, B` with `A` of 2,304 or more and `B` of 12, 36, 384, 1,536, 2,304, 3,072 or 3,240 at the walker's pace, with no difference of even one cycle. `make unit-idft` checks the latencies against the tabulated ones and passes its six runs at df984d0.

## Not run

- No run placed and routed the whole path, because it does not fit.
- Every run used the default seed.
- Positions 2 to 7 were not timed alone.
- The input stage's path from `in_entry` was not timed against the walker's output.
