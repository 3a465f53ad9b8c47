# Whole-device runs, commit d2db471

Commit d2db471 carries the walk reset's reopen of kept slots, the RX FIFO of 2,048 entries (10 EBR) and the store reader's and framer's timing changes: the completion queue's read is registered and split into four LUT memories, the reader's merge decisions are made a stage earlier, and the framer's header and count registers load from the state alone. The flow is that of 131b73b: heap placer, timing-driven, with the hard-block floorplan. The same RTL was routed in a work tree before it was merged, with the same synthesis (`synth-122012ade97f65c3`) and route keys, and `make seeds SEEDS="1 2 3 4"` on main at d2db471 ran the checks on those routes.

| Seed | core | walk | tx | rx | ctrl | spi_sck | Router2 |
|---|---|---|---|---|---|---|---|
| target | 122.88 | 92.17 | 138.27 | 138.27 | 61.44 | 30.00 | |
| 1 | 85.68 | 83.40 | 145.62 | 126.07 | 104.74 | 132.94 | 95 iterations, 313 s |
| 2 | 85.38 | 85.69 | 143.82 | 117.08 | 100.15 | 165.51 | 148 iterations, 394 s |
| 3 | 84.47 | 84.73 | 141.88 | 113.91 | 110.30 | 171.94 | 118 iterations, 322 s |
| 4 | 84.73 | 89.34 | 153.70 | 107.92 | 99.89 | 130.68 | 55 iterations, 205 s |

Every seed routed, tx meets its clock on all four, and no seed meets every clock. Hold is met on every seed and the crossing check passes on every seed, with a worst Gray pointer skew of 2.08 ns (seed 1) against its bound.

```
Utilization
  LUT4          52898 / 83640    63.2 %
  TRELLIS_FF    48738 / 83640    58.3 %
  DP16KD          192 / 208      92.3 %
  MULT18X18D      116 / 156      74.4 %
Hold violations: 0
```

Worst path of each failing clock on seed 1:

| Clock | From | To | Logic, routing (ns) |
|---|---|---|---|
| core | `core.transform.g_unit[6].unit.group_h` | `g_unit[6].unit.g_lane[1].z[0]` | 2.19, 9.48 |
| walk | `core.store.write_port.hold` | the store write port's `ready` clock enable | 1.84, 10.15 |
| rx | `core.rx.raw_nibble` | `core.rx.sync_rotation` reset | 1.40, 6.53 |

Against 52973b0 (runs/full/52973b0.md), tx rises from 122.1 to 138.2 MHz over the seeds to 141.9 to 153.7. Walk spans 83.4 to 89.3 MHz against 80.7 to 91.9, and rx 107.9 to 126.1 against 124.1 to 133.1. Seed 1 is lower than 131b73b's seed 1 (core 87.63, walk 92.86, tx 131.65, rx 133.76 MHz) on core, walk and rx. The rx paths now end at registers that the placer put 30 to 50 columns from the receiver (`sync_rotation` at x 31, `arrived` at x 56), next to the ten RX FIFO EBRs and the IDFT's first stage at the left edge.

## Candidates that did not route

Changes to the receiver and FIFO library (head registers that never shift, write enables and levels from registers, separate reset copies), the image IDFT and merge (registered plan loads, start checks and butterfly sums, about 2,100 LUT4 more) and the walker and store write side (a skid without shifts, a register ahead of the walk-to-core FIFO, the context read a cycle ahead) each improved their units out of context. Routed together they made router2 diverge: the overused wires fell to a few hundred and then rose to thousands, concentrated where the walker, the tables, the control block's error log and the store's page nets meet (x 40 to 56, y 56 to 72). We stopped each such run once its overuse had grown for over 50 iterations.

| RTL over 52973b0 | Seeds routed | Figures of the routed seeds (core, walk, tx, rx) |
|---|---|---|
| RX FIFO, receiver, IDFT, merge, store reader and framer, walker | 0 of 4 | |
| walk reset mend, RX FIFO, receiver, IDFT, merge, store reader and framer | 0 of 2, and 0 of 2 with `--placer-heap-beta 0.8 --tmg-ripup` | |
| walk reset mend, RX FIFO, IDFT, merge, store reader and framer | 1 of 4 | seed 3: 95.52, 90.24, 130.62, 130.41 |
| the same with the receiver and walker | 1 of 4 | seed 3: 93.76, 84.79, 126.09, 114.65 |
| walk reset mend, RX FIFO, store reader and framer, receiver and FIFO library (without the kept reset copies), walker and store write side | 3 of 4 | seed 1: 83.64, 89.19, 133.26, 125.88; seed 2: 84.88, 75.36, 124.78, 122.76; seed 3: 80.22, 89.70, 142.65, 124.15 |
| walk reset mend, RX FIFO, store reader and framer (this commit) | 4 of 4 | above |

The IDFT's changes are common to every candidate that diverged on most seeds. Without them, the receiver's and walker's changes routed three seeds of four, with rx higher than this commit on those seeds but tx below its clock on two and walk 75.4 MHz on one, so this commit leaves them out too. An earlier state of them alone on 52973b0 routed on seed 1 (core 91.93 MHz), as did the receiver's first change alone and the store reader's, framer's and walker's changes together. Timing-driven rip-up on the placement of this commit's seeds 1 and 2 ran past 370 iterations without ending and was stopped, so it gave no figures.

Seed 1, coloured by unit (IDFT blue, walker yellow, receiver grey, bypass buffer purple, demapper green, store red, transmitter cyan, control brown):

![placement](placement-d2db471-seed1.png)

## Not checked

The release criterion is not met, so the bitstream was not packed. Hold is checked without a clock-skew term. `make sim-full`, `make coverage` and `make sim-gate` were not run on this commit.
