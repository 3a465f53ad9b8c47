# Merge and bypass buffer out of context

`pusch_merge` takes the IDFT output and the CP-OFDM bypass buffer into the demapper at up to one entry per 122.88 MHz cycle, so it is timed alone at 164 MHz. The figures are from commit 79e221d, synthesized with Yosys 0.69 (`read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut`, as in `make ooc`) and placed and routed with nextpnr-ecp5 0.11 `--out-of-context --freq 164` on the LFE5U-85F-8BG381, seeds 1 and 2 side by side. The module's default is three rows of buffer (3,072 entries), which is what the IDFT's latency bound needs. The core builds five rows while the present IDFT overruns that bound, and that size was not timed alone.

```
Utilization
  LUT4           2084 / 83640     2.5 %
  TRELLIS_FF     1717 / 83640     2.1 %
  DP16KD           13 / 208       6.2 %
Clocks (MHz)
  clock                        target   164.00  achieved   188.54  met     (seed 1)
  clock                        target   164.00  achieved   189.04  met     (seed 2)
Hold violations: 0
```

## Cause and fix

In the whole device the worst core path on seeds 1 and 4 of f9c547c ran from the LLR FIFO's write pointer through the level subtract and the bypass read enable into the buffer's read pointer and block RAM address, 14.90 to 16.07 ns. The merge now registers the LLR FIFO's full flag, free count and level and then registers the room and below-threshold decisions from them, so no store path enters the merge's logic. HOLD_LEVEL went from 16 to 24 free entries to cover the two cycles.

The buffer was also rebuilt around 71-bit words (two REs, the SINR of re[1] and codes for the rest), with new SINR values and the per-frame fields in two side FIFOs. The first version read each memory's queue from LUT RAM and decided the next decode from the queue's output, and it reached 130.1 MHz (static placer). Its worst path ran from the queue's read index through the LUT RAM and the head word's flags into the decode and the SINR FIFO's count. Every FIFO now has a head register, fed straight from the block RAM's output register when its queue is empty, and the decoded entries sit in a queue of two, so the decode never waits for the arbitration. The next version reached 146.2 and 149.7 MHz (seeds 1 and 2), limited by the write decision into the FIFO's fill count. The write is now registered before each FIFO, and the count selects between two precomputed sums with the late read issue. The full flag rises one word early to cover the registered write.

The worst path left runs from the SINR FIFO's head flag through the decode to its queue's enables, 5.30 ns with 4.01 ns of routing:

```
Info:   clk-to-q  0.40  0.40 Source sinr_buffer.head_valid_TRELLIS_FF_Q.Q
Info:      logic  0.18  2.03 Source decode_LUT4_Z.F
Info:      logic  0.18  3.01 Source sinr_buffer.load_head_LUT4_Z.F
Info:      setup  0.00  5.30 Source sinr_buffer.queue[1]_TRELLIS_FF_Q_8.CE
Info: 1.29 ns logic, 4.01 ns routing
```

| | Before (f9c547c) | After (79e221d) |
|---|---|---|
| Bypass buffer EBR | 36 (9,216 REs of 139-bit entries) | 13 at three rows (6,144 REs), 21 at the core's five rows |
| LUT4 (whole merge) | 1,007 in the image (a2b0898) | 2,084 out of context |
| Achieved at 164 MHz | not timed alone, 14.90 to 16.07 ns paths in the device | 188.5 and 189.0 MHz |

## Layer demap

`pusch_layer_demap` feeds the merge and the IDFT, and it was timed with `make ooc UNIT=pusch_layer_demap FREQ=164` (static placer, seed 1) and the same nextpnr command with `--seed 2`. Its read strobe to the walk-to-core FIFO came from the decision on the FIFO's own data, which breaks the rule that a ready signal leaves a register. The word in work and one spare word now wait in registers, and the strobe is the FIFO's empty flag and the spare's valid register. Out of context the old figure hid the path from the FIFO's data, because an input port starts no timed path there. With the word in a register, the path from its UE and parity through the index memory and the index adders reached 161.2 and 164.3 MHz. The memory now keeps each index with its two successors, so no adder follows the read.

| | Before (1ccd98a) | Input registers | Index successors stored (final) |
|---|---|---|---|
| LUT4 | 424 | 583 | 662 |
| TRELLIS_FF | 325 | 642 | 642 |
| Achieved, seed 1 (MHz) | 221.48 | 161.19 | 180.57 |
| Achieved, seed 2 (MHz) | 213.13 | 164.31 | 189.72 |

A two-word queue read through a multiplexer, tried before the spare register, reached 143.1 and 135.3 MHz, because the multiplexer came ahead of the index memory.

## Placer

The `make ooc` target uses the static placer. On this netlist it did not converge: after several minutes on each of three tries (two netlists, seeds 1 and 2) its legalizer still reported `RAM=30.8%` overlap, which is 4 of the 13 block RAMs, and the runs were stopped. The figures above therefore come from the heap placer with the other options of the target. The first version (130.1 MHz) was placed by the static placer.

## Whole image

`make synth`, `make pack` and `make floorplan` on 2ebfb13, with the core's five rows, give 191 of 208 DP16KD (206 at f9c547c), 50,163 TRELLIS_COMB and 46,495 TRELLIS_FF after packing, and the floorplan puts the merge's 21 block RAMs at x 82 to 105 of the upper rows.

## Not run

- Five rows, the size that the core builds, were not timed alone.
- The whole device was not placed and routed with this merge.
- Only seeds 1 and 2 were run.
