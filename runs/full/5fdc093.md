# Whole-device runs, commit 5fdc093

Commit 5fdc093 carries the closure changes since f9c547c: the store's registered configuration address, credits and local reset registers, the walker's table reads through the EBR output register, RX FIFO words with the header once per frame, the bypass buffer with the frame fields once per frame, async FIFO flags from registers and their block RAM read through the output register, the two-cycle time base decode, local rx and tx reset registers, the framer's own reset, the lane slip relock and the tagged overflow events. The image still carries the prime-factor IDFT. Placement and routing are now timing-driven (runs/full/8585fa1-tmdriv.md).

## Floorplan

We first tried a floorplan that follows the data across the die, with the store's 96 pages in the right 24 columns of all four EBR rows beside the reader and framer, on the netlist of 2755358. Its simulated-annealing placement ended at a wire length of 536,000 against 456,000 for the block rows of f9c547c on the same netlist, and router2 was still at 8,157 and 8,503 overused wires after 13 iterations on seeds 1 and 3, when we stopped it. Its heatmap put the congestion around the store's write side in the middle right of the die (x 56 to 104, y 32 to 80), where the walk-side logic had to reach pages spread over all four rows. The f9c547c rows on the same netlist (seed 1) routed in 137 iterations with core 84.76, walk 68.40, tx 127.36 and rx 117.59 MHz. 5fdc093 returns to those rows.

## Runs

`make seeds SEEDS="1 2 3"` on 5fdc093 (synthesis `synth-ed40ea75a9c826aa`, timing-driven, router2 heatmaps kept):

| Seed | Router2 | Result |
|---|---|---|
| 1 | 566 overused wires at iteration 28, 3,473 at iteration 56 | stopped, did not converge |
| 2 | routed in 131 iterations, 682 s | timing below |
| 3 | 600 at iteration 48, 3,417 at iteration 71 | stopped, did not converge |

Both seeds that did not converge were congested at the left edge (x 0 to 32, y 16 to 48), where the receiver sits beside its bank 7 pins and the IDFT's input memories, first units and multipliers take the columns next to it. The most congested nets on seed 1 were the receiver's phase and item decode (`core.rx.phase_hot`, `core.rx.item_a_re`) and the IDFT's first unit (`core.transform.g_unit[1].unit.k`). The receiver has grown by the header FIFO and the rotation search of every lane since f9c547c.

## Seed 2

```
Utilization
  LUT4          52475 / 83640    62.7 %
  TRELLIS_FF    48241 / 83640    57.7 %
  DP16KD          187 / 208      89.9 %
  MULT18X18D      116 / 156      74.4 %
```

| Clock | Target | 5fdc093 seed 2 | f9c547c, four seeds, not timing-driven |
|---|---|---|---|
| clk_core | 122.88 | 82.47 | 62.19 to 67.12 |
| clk_walk | 92.16 | 66.77 | 62.69 to 68.64 |
| clk_tx | 138.24 | 127.02 | 70.48 to 82.64 |
| clk_rx | 138.24 | 108.05 | 105.09 to 115.13 |
| clk_ctrl | 61.44 | 109.04 | 79.42 to 91.89 |
| spi_sck | 30.00 | 130.99 | 157.68 to 176.49 |

No hold violation is reported. The crossing check passes, with a worst Gray pointer skew of 0.81 ns. The worst path of each clock:

| Clock | Worst path | Delay | Next fix |
|---|---|---|---|
| clk_core | image IDFT unit 4, `needed` into `top` | 12.1 ns, 9.5 ns routing | the rebuilt IDFT |
| clk_walk | walker `descriptor_count` into the table EBR's read address | 15.0 ns, 12.8 ns routing | the tables' EBR beside the walker's logic, which the placer put at the bottom left, far from the tables' columns in the upper rows |
| clk_tx | page memory read register into the reader's `merge_rotated` | 7.9 ns | a register between the page data and the rotation |
| clk_rx | receiver `raw_nibble` into the slip enable of the rotation search | 9.3 ns | the rotation compare registered before the enable |

The walk and rx paths are new. The walker now addresses its tables a cycle early, so its address path spans the distance between its logic and the tables' block RAMs, and the lane rotation search of the slip relock adds a compare ahead of every lane's enable.

Seed 2, coloured by unit as in the earlier records (IDFT blue, walker yellow, receiver grey, bypass buffer purple, demapper green, store red, transmitter cyan, control brown):

![placement](placement-5fdc093-seed2.png)

## Not checked

- Seed 4 was not run, and seeds 1 and 3 did not route, so the release's criterion of the committed seed and one other is not met on any clock but ctrl and SPI.
- The bitstream of seed 2 was not packed.
- The rebuilt IDFT is not in this netlist (it packs into 158% of the device alone).
