# Whole-device runs, commit 5420caa

The whole image places and routes on all four seeds. Commit 5420caa adds `flow/floorplan.py`, which fixes every block RAM and multiplier to a site before placement, and leaves the RTL of a2b0898 unchanged (same synthesis content key). We ran `make seeds` on a clean work tree of 5420caa with the flow options of that commit: `--pre-place flow/floorplan.py --placer static --router router2 --no-tmdriv`, seeds 1 to 4 side by side, with no allow-fail or allow-unconstrained option. No clock but ctrl and SPI meets its target.

## Cause and fix of the routing failure

In every run before this one the static placer spread each unit's block RAMs and multipliers over the die. At a2b0898 (seed 1, no floorplan) the IDFT's 62 stage multipliers sat between x = 4 and x = 119, 45 of them in the DSP row at y = 58, the bypass buffer's 36 EBR covered all four EBR rows from x = 17 to x = 89, and the store's 96 pages ran from x = 26 to x = 120. Each unit's logic followed its blocks, so the units overlapped across the whole die and their nets crossed its middle. router2 brought the overused wires down to 8,133 and then turned back (runs/full/7ed7497.md).

The floorplan fixes only the hard blocks and lets the placer gather each unit's logic around its own:

| Blocks | Rows | Columns |
|---|---|---|
| IDFT multipliers, first stage to unit 6, left to right | DSP rows y = 10, 34 | x = 4 to 82 |
| Demapper multipliers | DSP rows y = 10, 34, 58 | x = 87 to 119 |
| Receiver FIFO and walker tables, then the IDFT's rings, twiddle ROMs and plan table in data order, the store's link table | EBR rows y = 22, 46 | x = 4 to 78 |
| Bypass buffer | EBR rows y = 22, 46 | x = 82 to 120 |
| Store pages, then the LLR FIFO and free list | EBR rows y = 70, 82 | x = 4 to 120 |

The placement's wirelength after legalisation fell from 685,073 to 469,330 (seed 1), router2 started at 68,661 overused wires instead of 79,727 and every seed converged:

| Seed | Overused wires at iteration 1 | Iterations to zero | Wires used | router2 time |
|---|---|---|---|---|
| 1 | 68,661 | 87 | 1,125,963 | 351 s |
| 2 | 68,844 | 135 | 1,128,734 | 476 s |
| 3 | 69,352 | 69 | 1,124,556 | 401 s |
| 4 | 69,095 | 134 | 1,126,654 | 350 s |

```
Info:     iter=87 wires=1125963 overused=0 overuse=0 archfail=0
Info: Router2 time 350.54s
Info: Routing complete.
```

Two variants were tried on the netlist of a2b0898 outside the committed flow and dropped:

- A floorplan that put the IDFT multipliers over all three DSP rows from x = 22 and each ring next to its stage's multipliers gave a longer placement (509,187 to 518,418) and converged on one seed of three. The other two came down to 124 and 36 overused wires and then rose past 700.
- Timing-driven placement and routing (the committed floorplan without `--no-tmdriv`, seeds 1 and 2) gave better placement estimates (core 52.98 and 54.07 MHz, walk 62.10 and 57.17) but did not route. router2 came down to a few hundred overused wires and then wandered, at 717 and 339 after 96 and 217 iterations when we stopped it.
- `--router2-alt-weights` converged more slowly. With the committed floorplan it stood at 389 and 220 overused wires after 83 and 133 iterations (seeds 1 and 2), and without a floorplan at 7,266 after 27 iterations on the placement of 7ed7497.

## Utilization

```
Info: 	          TRELLIS_IO:      39/    365    10%
Info: 	                DCCA:       8/     56    14%
Info: 	              DP16KD:     206/    208    99%
Info: 	          MULT18X18D:     116/    156    74%
Info: 	             IOLOGIC:      30/    224    13%
Info: 	          TRELLIS_FF:   44531/  83640    53%
Info: 	        TRELLIS_COMB:   49102/  83640    58%
Info: 	        TRELLIS_RAMW:     873/  10455     8%
```

## Clocks

Achieved frequencies after routing, in MHz, from `flow/report.py` on each seed's log and report:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 122.88 | 42.48 | 44.94 | 44.02 | 42.32 |
| clk_walk | 92.16 | 49.75 | 41.69 | 43.34 | 44.75 |
| clk_tx | 138.24 | 88.53 | 69.12 | 82.14 | 85.33 |
| clk_rx | 138.24 | 109.51 | 101.43 | 100.03 | 114.59 |
| clk_ctrl | 61.44 | 70.81 | 62.61 | 71.33 | 68.52 |
| spi_sck | 30.00 | 183.05 | 128.60 | 155.96 | 157.18 |

```
Committed seed 1: FAIL; other seeds passing: 0 of 3
```

nextpnr prints a hold-violation count only when there is a violation, and none of the four logs has one after routing. Its hold check has no clock-skew term (known issue list). `ecppack` packed the configuration of seed 1 into a 2.4 MB bitstream, which is not committed.

The worst path of each failing clock is the same kind on every seed:

| Clock | Worst path (seed 1) | Delay | Next fix |
|---|---|---|---|
| clk_core | core reset register, its DCCA, the LLR FIFO's write clear, the walk-to-core FIFO's peer-running flag and empty flag, layer demap's pair and index logic, into `recent_index` | 23.54 ns, 21.06 ns of it routing | keep the domain resets out of the FIFOs' status outputs, and place the reset register next to its DCCA |
| clk_walk | walk reset register, its DCCA, the LLR FIFO's read clear and peer-running flag, the configuration address, into `config_data` | 20.10 ns, 17.80 ns routing | the same FIFO change, and the store's entries taken from a register behind the LLR FIFO |
| clk_tx | store reader's `read_line` register into the address of a page EBR at the far end of the lower rows (seeds 1 and 2), tx reset into `sent_a` (seeds 3 and 4) | 11.30 ns, 10.73 ns routing | a copy of the row address per group of pages, and the tx reset from a local register |
| clk_rx | rx reset into the RX FIFO's write clear and `room_for_pair` (seeds 1 and 2), `phase` into the enables of `pending_re` (seeds 3 and 4) | 9.13 ns, 6.99 ns routing | the same FIFO change, and `pending_re` loaded from a registered phase decode |

The reset paths are real single-cycle paths, because each domain reset is released on its own clock. About 90% of every failing path is routing. The walker and layer demap landed in the lower left, between the store's pages and the receiver (picture below), so the walk-to-core FIFO and layer demap sit far from the IDFT's input ring.

## Clock crossings

`flow/cdc_check.py` of this commit failed with 101 to 103 findings a seed, most of them synchronizers that it did not recognise. The checker of commit 24b2148, which checks each crossing by the rule of its synchronizer (`tests/cases/cdc`), passes on all four seeds' reports with the waivers of `constraints/cdc_waivers.txt`. On seed 1 every bounded crossing is under half its bound (worst 7.96 ns against 16.67 ns, the SPI state enable from the spi_mosi pin), the worst Gray pointer skew is 0.91 ns, and the reset assertions, which have no bound, reach 9.65 ns (ctrl to core).

## Placement

Seed 1, one pixel square per tile, coloured by unit: IDFT blue, walker yellow, receiver grey, bypass buffer purple, demapper green, store red, transmitter cyan, control brown. Block RAM and multiplier tiles are drawn at full strength.

![placement](placement-5420caa-seed1.png)

## Not checked

- No clock but ctrl and SPI meets its target on any seed, so the release's timing criteria are open.
- The bitstream was packed but not loaded into a device.
- The floorplan's rows and columns were chosen by hand from the data path and two placements. Other arrangements, and a region for each unit's logic, were not tried with this placer.
