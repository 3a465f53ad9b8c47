# Whole-device runs, commits 7ed7497 and a2b0898

After the IDFT, store and demapper were cut, we synthesized the whole image at 7ed7497 from a clean checkout and ran `make seeds` with the options of that commit (`--placer static --router router2 --no-tmdriv`, no allow-fail or allow-unconstrained option, seeds 1 to 4 side by side). A placement-only run of seed 1 (`--no-route --write`) gave the picture and the placement estimates. No seed finished routing.

## Utilization

The LUT4 sites fell from 88% at 5d3da0f to 60%.

```
nextpnr packing, 7ed7497 (make pack)
    TRELLIS_COMB:   50429/  83640    60%
      TRELLIS_FF:   46416/  83640    55%
    TRELLIS_RAMW:     843/  10455     8%
          DP16KD:     206/    208    99%
      MULT18X18D:     116/    156    74%
      TRELLIS_IO:      39/    365    10%
         IOLOGIC:      30/    224    13%
EHXPLLL 2, CLKDIVF 2, ECLKSYNCB 2, DCCA 6
```

| | 5d3da0f | 7ed7497 |
|---|---|---|
| LUT4 sites | 73,699 | 50,429 |
| Flip-flops | 49,566 | 46,416 |
| EBR | 192 | 206 |
| Multipliers | 99 | 116 |

The EBR count rose because the bypass buffer grew to 4,608 entries and the store's link table and free list moved into block RAM. The multipliers rose because the demapper's products went back into DSP blocks.

## Placement (seed 1, placement only)

The static placer spreads the logic evenly over the die at this density. Its estimates before routing, which are not routed figures:

```
Max frequency for clock '$glbnet$spi_sck$TRELLIS_IO_IN': 136.05 MHz (PASS at 30.00 MHz)
Max frequency for clock                '$glbnet$clk_tx': 74.33 MHz (FAIL at 138.27 MHz)
Max frequency for clock                '$glbnet$clk_rx': 84.35 MHz (FAIL at 138.27 MHz)
Max frequency for clock              '$glbnet$clk_core': 61.20 MHz (FAIL at 122.88 MHz)
Max frequency for clock              '$glbnet$clk_ctrl': 73.15 MHz (PASS at 61.44 MHz)
Max frequency for clock              '$glbnet$clk_walk': 45.56 MHz (FAIL at 92.17 MHz)
```

![placement](placement-7ed7497-seed1.png)

## Routing

On a placement of the earlier commit bf5ecdb (64% of the LUT4 sites), router1 stalled with about 227,000 of 318,000 arcs left after 25 minutes of routing, and again when restarted from the saved placement. router2 on that placement went from 87,751 overused wires to 9,789 in 12 iterations and then rose again, and router2 without timing-driven costs went from 87,364 to 9,056 in 11 iterations and then rose to 10,145. We therefore switched the flow to router2 on congestion alone (7ed7497). Every seed of 7ed7497 followed the same course, down to a minimum near iteration 9 and up again:

| Seed | Fewest overused wires | At iteration | Last iteration | Overused wires at the last |
|---|---|---|---|---|
| 1 | 10,177 | 9 | 16 | 16,687 |
| 2 | 12,555 | 9 | 11 | 13,630 |
| 3 | 11,859 | 9 | 15 | 19,031 |
| 4 | 16,238 | 8 | 10 | 17,387 |

Seeds 2 and 4 were stopped after iterations 11 and 10, and seeds 1 and 3 after 16 and 15, to free cores for the runs below.

```
Info:     iter=9 wires=1249618 overused=10177 overuse=10251 archfail=NA
Info:     iter=16 wires=1290536 overused=16687 overuse=16910 archfail=NA
```

router2's congestion maps (bf5ecdb placement, `--router2-heatmap`) locate the cause. The overuse at iteration 13 sits in the middle of the die, around x = 40 to 88 and y = 32 to 64, where the walk-to-core FIFO, layer demap, IDFT reader and queues, bypass buffer, demapper and LLR FIFO meet, and it is on the general routing (H02 2,317 overused, V02 2,175, H06 1,956, V06 1,009). The most congested nets were the configuration address of the 32-way context multiplexer in the core (about 960 loads per bit), the core reset (4,032 loads), the store's error UE (850 loads) and the store's row addresses to its 96 page EBRs:

```
core.config_address[1],157
core.core_reset,114
core.config_address[0],54
core.transform.reader.prepared_LUT4_A_Z_LUT4_D_1_Z,51
core.config_address[2],45
core.walk.core_fifo.read_binary[2],44
```

Two attempts to spread the middle of the die failed. A floorplan that confined each unit's logic to a band of columns along the data path (receiver at the left, store and transmitter at the right, the IDFT in between) left the static placer in strict legalisation for more than 16 minutes, and the heap placer with the same regions could not place a cell of the transmitter. The heap placer without regions gave a worse start for router2 (25,066 overused wires at iteration 8 on bf5ecdb), and its density limit (`--placer-heap-beta` 0.75 against 0.9) gave the same placement.

## Cause and next fix

No clock, hold or crossing figure exists on the device, because no run finished routing. The placement estimates above are far below every fabric clock except ctrl and sck, and the out-of-context figures say where each clock is limited:

| Clock | Target | Out of context | Cause | Next fix |
|---|---|---|---|---|
| core | 122.88 | IDFT 108.5 at 164 | IDFT reader's frame start (job head, codeword counter lookup, index register), 80% routing | read the codeword counter while the frame is prepared |
| walk | 92.16 | store 118.3 and 128.2 at 123, walker 134.1 | store's LLR FIFO EBR output into the configuration address | read the LLR FIFO through its output register |
| tx | 138.24 | store 146.7 to 164.3, framer 195.5 at 184 | store reader's issue decision into the page load | register the issue decision |
| rx | 138.24 | receiver 191.4 at 184 | none out of context | routing first |
| ctrl, sck | 61.44, 30 | 128.7 at 82 | none | none |

The routing itself is limited by the middle of the die. Commit a2b0898 (below) takes the three worst nets off the general routing: the context configuration moves into LUT RAM next to the store, which removes a register array of 1,920 flip-flops and its 32-way multiplexer, and the core and walk resets go through DCCA buffers onto two of the eight global lines that reach the fabric. That lowered the fewest overused wires from 10,177 to 8,133 but did not make router2 converge. Further steps are register copies of the store's row addresses and error UE per group of page EBRs and LUT RAMs, fewer reset flip-flops in the data paths, and a floorplan that the placers accept.

## Commit a2b0898

We ran `make seeds SEEDS="1 2"` on a work tree whose files equal those of a2b0898. The context memory and the two global resets took 1,327 LUT4 sites and 1,885 flip-flops off the image (49,102 TRELLIS_COMB, 44,531 TRELLIS_FF, 8 DCCA), and both resets were routed on globals 6 and 7. router2 started lower and went lower than on 7ed7497, but it turned again after iteration 10:

| Seed | Iteration 1 | Iteration 5 | Fewest overused wires | At iteration | Last iteration | Overused wires at the last |
|---|---|---|---|---|---|---|
| 1 | 79,727 | 14,863 | 8,133 | 11 | 14 | 9,751 |
| 2 | 79,727 | 14,678 | 8,795 | 10 | 15 | 12,865 |

```
Info:     routing clock net core.walk_reset using global 6
Info:     routing clock net core.core_reset using global 7
Info:     iter=11 wires=1209881 overused=8133 overuse=8177 archfail=NA
```

Its placement estimates (seed 1), which are not routed figures, are core 63.36 MHz, walk 47.92, tx 76.45, rx 100.99, ctrl 85.57 and sck 167.06. Both runs were stopped after about 45 minutes of routing.

## Not checked

- No bitstream was packed, and `flow/cdc_check.py` and `flow/report.py` have not run on a routed report of the whole image.
- The congestion maps are of the bf5ecdb placement, not of 7ed7497.
- The placement estimates are from one seed.
