# Whole-device runs, commit 137ab63

Commit 137ab63 carries the mends of slots that the walker dropped without opening them (every committed slot that a link loss took whole is opened and dropped in slot order, and a slot that meets abort tokens held up by a core reset too), the wait for the store's sweep of a parity's last slot abort, the link loss counted only after the link was up, the walk side's table state kept through a walk reset, and the store's discard of a slot start without a context. The image still carries the prime-factor IDFT. The flow is that of 131b73b: heap placer, timing-driven, with the hard-block floorplan.

`make seeds SEEDS="1 2 3 4"` on main at 137ab63:

| Seed | core | walk | tx | rx | ctrl | spi_sck | Router2 |
|---|---|---|---|---|---|---|---|
| target | 122.88 | 92.17 | 138.27 | 138.27 | 61.44 | 30.00 | |
| 1 | 74.06 | 83.65 | 129.87 | 121.98 | 105.52 | 145.90 | 261 s |
| 2 | 94.22 | 83.06 | 117.45 | 118.93 | 113.03 | 130.55 | 214 s |
| 3 | 87.41 | 90.47 | 131.77 | 131.68 | 118.40 | 135.32 | 227 s |
| 4 | 86.78 | 79.84 | 117.69 | 116.20 | 103.57 | 142.90 | 247 s |

Every seed routed. No seed meets every clock, and walk, which met its clock on seeds 1, 3, 4 and 6 of 131b73b, now misses it on all four (79.8 to 90.5 MHz). Hold is met on every seed and the crossing check passes on every seed, with a worst Gray pointer skew of 1.28 ns.

```
Utilization
  LUT4          52736 / 83640    63.1 %
  TRELLIS_FF    48378 / 83640    57.8 %
  DP16KD          187 / 208      89.9 %
  MULT18X18D      116 / 156      74.4 %
Hold violations: 0
```

Worst path of each failing clock on seed 1:

| Clock | From | To | Logic, routing (ns) |
|---|---|---|---|
| core | `core.transform.g_unit[6].unit.group_h` | `core.transform.g_unit[6].unit.g_lane[0].z[0]` | 2.36, 11.15 |
| walk | `core.store.write_port.stall` | the LLR FIFO prefetch's `held_word[2]` clock enable | 1.12, 10.84 |
| rx | `core.rx.receiver_reset` | `core.rx.header_fifo.write_level` | 1.73, 6.47 |
| tx | `core.store.queue.issue_pointer` | `core.store.read_port.block_page` | 0.94, 6.76 |

Against seed 1 of 131b73b (core 87.63, walk 92.86, tx 131.65, rx 133.76 MHz) every failing clock is lower on seed 1. The best of these four seeds is lower than the best of the eight of 131b73b on walk, tx and rx, and higher on core (94.22 against 90.49 MHz). The design grew by 196 LUT4 sites and 25 FF. The walk path is the store write stall fanning out to the LLR FIFO's prefetch enables across the die, with 10.8 ns of routing. We did not look at the next worst walk paths, did not run a placement with the walker and store constrained, and did not run seeds 5 to 8.

Seed 1, coloured by unit (IDFT blue, walker yellow, receiver grey, bypass buffer purple, demapper green, store red, transmitter cyan, control brown):

![placement](placement-137ab63-seed1.png)

## Not checked

The release criterion of every clock on the committed seed and one other is not met. The bitstream was not packed, because no seed passes its checks. `make sim-full`, `make coverage` and `make sim-gate` were not run on this commit. Hold is checked without a clock-skew term.
