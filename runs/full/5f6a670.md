# Whole-device runs, commit 5f6a670

Commit 5f6a670 carries the walk reset mends (the lost-slot search kept across a walk reset, the swept-UE record kept through a store group reset, the abort sent again after a store group reset that the walker survives), timing changes to the walker and store write side, the receiver and FIFO library, the image IDFT's stage units, the store reader and the tables' head compare, and a floorplan that gives the receiver's reset registers and lane arrival flags tiles of their own beside the rx clock buffer. The flow is otherwise that of d2db471: heap placer, timing-driven, with the hard-block floorplan. `make seeds SEEDS="1 2 3 4"` ran on main at 5f6a670.

| Seed | core | walk | tx | rx | ctrl | spi_sck | Router2 |
|---|---|---|---|---|---|---|---|
| target | 122.88 | 92.17 | 138.27 | 138.27 | 61.44 | 30.00 | |
| 1 | 88.83 | 82.43 | 149.03 | 137.89 | 79.59 | 120.37 | 184 iterations |
| 2 | 89.22 | 90.70 | 159.90 | 125.14 | 102.79 | 118.71 | 89 iterations |
| 3 | 85.81 | 91.73 | 154.15 | 138.33 | 106.27 | 96.84 | 68 iterations |
| 4 | | | | | | | diverged, stopped |

No seed meets every clock. On the committed seed 1 core (88.83 MHz), tx (149.03) and rx (137.89) are at or above 131b73b's seed 1 (87.63, 131.65 and 133.76), but walk (82.43) is below its 92.86 and misses its clock, so the miss of the README's item 3 is not repaired. Walk comes within 1.5 and 0.4 MHz of its clock on seeds 2 and 3, rx meets its clock on seed 3 and comes within 0.4 MHz on seed 1, and tx meets its clock on every routed seed. On seed 4 the overused wires rose from 161 to 657 between iterations 49 and 98, and we stopped it. Hold is met and the crossing check passes on seeds 1 to 3, with a worst Gray pointer skew of 1.23 ns (seed 2).

The route of seed 4 was stopped with a process signal that also ended the `make seeds` run. Seed 1 finished afterwards, its log ending as those of seeds 2 and 3 do (timing errors, "Program finished normally", exit status 1), so we wrote its route marker with status 1 and seed 4's with 143, and `make seeds` then ran the checks and the verdict on the kept routes.

```
Utilization
  LUT4          53050 / 83640    63.4 %
  TRELLIS_FF    48922 / 83640    58.5 %
  DP16KD          192 / 208      92.3 %
  MULT18X18D      116 / 156      74.4 %
Hold violations: 0
Committed seed 1: FAIL, other seeds passing: 0 of 3
```

Worst path of each failing clock on seed 1:

| Clock | From | To | Logic, routing (ns) |
|---|---|---|---|
| walk | `core.store.write_port.flush_page_q` at (66, 72) | a load at (51, 70) | 0.60, 11.53 |
| core | `core.transform.first.word` | the first stage's lane totals | 2.14, 9.12 |
| rx | `core.rx.word` | `item_a_re` through `item_b` | 0.94, 6.32 |

The walk path is one net of 11.5 ns across 15 columns, a detour through the congested block where the store's page nets, the walker's tables and the control block meet. On seeds 2 and 3 the worst walk path is the walker's `keep_e` into the walk-to-core FIFO's `write_accept` (six LUTs, about 9.7 ns of routing), which a register ahead of that FIFO would remove at the cost of a walk cycle of latency.

Seed 1, coloured by unit (IDFT blue, walker yellow, receiver grey, bypass buffer purple, demapper green, store red, transmitter cyan, control brown):

![placement](placement-5f6a670-seed1.png)

## Runs on the way

Every run below is `make seeds` or its nextpnr command on the named RTL, four seeds side by side unless stated. Figures are core, walk, tx and rx in MHz.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| a42a282 (as delivered before) | 82.95, 81.43, 143.72, 130.33 | 81.31, 77.00, 137.12, 123.87 | 89.37, 87.92, 119.09, 112.64 | 81.73, 90.40, 128.47, 119.56 |
| 09f452a, walk reset mends | 90.87, 73.46, 129.50, 115.35 | 87.09, 82.26, 142.09, 123.03 | 88.48, 81.26, 126.60, 115.09 | 85.48, 78.52, 142.05, 130.67 |
| 304b6fe, with walker, receiver and IDFT timing | 92.89, 89.72, 151.17, 106.25 | router2 diverged | 74.88, 89.43, 114.17, 137.67 | 90.16, 83.35, 136.07, 133.37 |
| 18133ab, with the abort sent again | 84.27, 93.02, 152.86, 107.25 | 83.95, 77.60, 127.36, 119.77 | 93.00, 73.80, 144.13, 113.06 | 90.11, 79.80, 150.72, 130.38 |
| 6a4f6c1, with the second walk round, the store reader and the receiver's flip-flops placed | did not converge, stopped | 86.92, 87.41, 139.84, 136.43 | 85.71, 87.71, 152.46, 133.90 | diverged, stopped |

On 304b6fe seed 2 the overused wires fell to 633 at iteration 31 and rose to 3,216 by iteration 59, when we stopped it. The branches behind 304b6fe were also routed alone on seeds 1 and 2: the walker's changes gave 90.32, 85.84, 151.72, 112.47 and 82.94, 83.21, 141.84, 127.86, the receiver's 91.17, 84.33, 141.18, 112.65 and 86.27, 86.69, 124.88, 134.16, and the IDFT's 95.82, 90.00, 131.84, 124.02 and 90.33, 92.16, 140.55, 105.14. None of the old worst paths of its unit came back in them.

With the IDFT's output selects the core clock reached 84.3 to 93.0 MHz on every routed seed but one (74.9 MHz on 304b6fe seed 3, on the first stage's input path), against 81.3 to 89.4 on a42a282. The walk clock moved between 73.5 and 93.0 MHz with no change in its logic, and its worst paths changed from run to run: the tables' head match behind a 6 ns detour in the congested block at x 40 to 56, y 56 to 79, the store's page count into the throttle enable, and the RX FIFO's pop into its prefetch. The rx clock fell to 106 to 113 MHz on seed 1 of each of the three runs with the receiver's changes. Its worst path there was always a lane's `arrived` flag placed at x 49 to 74, 45 to 70 columns from its own logic, and on 18133ab seed 1 all 11 `arrived` flags, the four receiver reset registers (at x 58 and 59) and 7 of 22 `sync_rotation` flags sat more than 25 columns from the receiver. Each of these flip-flops has a set or reset term of its own, and an ECP5 tile takes two, so the legalizer put them wherever a tile had one spare. Commit 6a4f6c1 places the reset registers and `arrived` flags beside the rx clock buffer, and rx reached 133.9 to 138.3 MHz on four of the five seeds that routed since, and 125.1 on 5f6a670 seed 2. On 6a4f6c1 seed 1 router2 held between 30 and 96 overused wires from iteration 130 to 231, rising, and seed 4 rose from 265 to 1,192 overused wires between iterations 72 and 101, so both were stopped. Out of context the walker with its tables then reached only 120.0 and 120.3 MHz against 123, on the tables' descriptor pass end through a 16-bit compare into `head_equal`. Commit 5f6a670 compares the head slot with both candidate slots and selects the result, which gave 128.8 and 126.5 MHz.

## Placer settings and regions that were tried

- Region constraints (`createRectangularRegion` and `constrainCellToRegion` in the pre-place script) for the receiver alone, for the receiver and each IDFT unit, for the receiver, walker and store write port, and for the control block's logic in the empty band below the last block RAM row: the heap placer made no analytical iteration in 5 to 10 minutes, against 13 s without them, so none was routed.
- The IDFT's multipliers moved 9 columns right (x 13 to 91), the demapper into the third DSP row and the upper right, and the walker's tables on block RAM row 46: after placement seed 1 estimated core 75.0, walk 88.2 and rx 102.2 MHz, seeds 3 and 4 core 86.1 and 78.6. The core estimates of seeds 1 and 3 were below a42a282's (83.6 and 87.9), so the runs were stopped before routing.
- `--placer-heap-timingweight 30` on a42a282: after placement seed 1 estimated core 92.9 and walk 95.2 MHz, but router2 diverged on seeds 1 and 2 (overuse down to 124 near iteration 190, then up to 1,514 and 1,773), with the overuse where the store's page nets, the control block's error log and read selects and the walker's tables meet (x 40 to 55, y 56 to 79). The runs were stopped.

## Not checked

Hold is checked without a clock-skew term. `make sim-full`, `make coverage`, `make sim-gate` and `make sim-x` were not run on this commit.
