# Whole-device runs, commit 52973b0

Commit 52973b0 writes the walker's slot-start decision after a link loss as one chain, with the conditions of 137ab63. The netlist differs (synthesis `synth-aa1d228234a93626`), so the placement differs too. The flow is that of 131b73b: heap placer, timing-driven, with the hard-block floorplan.

`make seeds SEEDS="1 2 3 4"` on main at 52973b0:

| Seed | core | walk | tx | rx | ctrl | spi_sck | Router2 |
|---|---|---|---|---|---|---|---|
| target | 122.88 | 92.17 | 138.27 | 138.27 | 61.44 | 30.00 | |
| 1 | 84.97 | 91.86 | 138.20 | 124.10 | 98.77 | 113.95 | 225 s |
| 2 | 74.34 | 80.72 | 122.29 | 132.50 | 98.14 | 117.54 | 322 s |
| 3 | 82.50 | 86.37 | 134.26 | 133.14 | 103.65 | 95.29 | 247 s |
| 4 | 80.09 | 82.25 | 122.12 | 124.52 | 108.39 | 152.63 | 292 s |

Every seed routed and no seed meets every clock. Hold is met on every seed and the crossing check passes on every seed, with a worst Gray pointer skew of 1.69 ns (seed 2). Seed 1 uses 52,744 LUT4, 48,378 FF, 187 EBR and 116 multipliers.

Worst path of each failing clock on seed 1:

| Clock | From | To | Logic, routing (ns) |
|---|---|---|---|
| core | `core.transform.first.word` | `core.transform.first.g_lane[1].total[0]` | 2.29, 9.48 |
| walk | `core.rx.last_taken` | the RX FIFO prefetch's `held_word[0]` | 1.84, 9.05 |
| rx | `core.rx.entry_fifo.write_peer_reset` | `core.rx.header_fifo.write_level` | 1.73, 6.33 |
| tx | `core.tx.cut_count` | `core.tx.frame_header` clock enable | 0.94, 6.30 |

Against 131b73b's seed 1 (core 87.63, walk 92.86, tx 131.65, rx 133.76 MHz), seed 1 is lower on core, walk and rx. We listed every endpoint that arrives later than 85% of its period on the four seeds from the report's net timings. The same groups recur on every seed, and each is a wide register or memory spread over the die whose enable, select or reset comes out of several LUTs:

- walk: the prefetch head registers of the RX FIFO and the LLR FIFO, whose enables follow the reader's pop (up to 443 endpoints), the walker's input skid, loaded on `take` at the end of the control decision (up to 103), the walker's `open_slot`, `descriptor_count` and `head_check`, the store write port's `context_q`, `c_fields` and staging LUT RAM, and the walk-to-core FIFO's LUT-RAM writes;
- rx: the header FIFO's write accept into its LUT-RAM enables and level count, the reset term that one RX-side FIFO takes from the other (`write_clear`, fanout 145), and `receiver_reset` into the write data's set and reset;
- tx: the store queue's issue pointer into its LUT-RAM read and the read port's `current`, `block_page` and `res_block_held`, and the transmitter's `frame_header` enable;
- core: the image IDFT's stage units (`needed` from the configuration head, lane totals of the first unit, `z` and the hold registers) and the merge's main buffer queue.

These are the paths that the next run's RTL changes take on.

Seed 1, coloured by unit (IDFT blue, walker yellow, receiver grey, bypass buffer purple, demapper green, store red, transmitter cyan, control brown):

![placement](placement-52973b0-seed1.png)

## Not checked

The release criterion is not met, so the bitstream was not packed. Hold is checked without a clock-skew term.
