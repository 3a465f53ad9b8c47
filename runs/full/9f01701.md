# Whole-device runs, commit 9f01701

Commit 9f01701 adds the IDFT reader's registered frame start and token emission and the store's register behind the LLR FIFO and registered issue decision to the image of 5420caa, with the same floorplan and flow options. We ran `make seeds` on a clean work tree of 9f01701. All four seeds route, and only ctrl and SPI meet their clocks. The core and walk clocks gained 4 to 8 MHz over 5420caa, and tx and rx moved within their spread between seeds.

## Utilization

```
Info: 	          TRELLIS_IO:      39/    365    10%
Info: 	                DCCA:       8/     56    14%
Info: 	              DP16KD:     206/    208    99%
Info: 	          MULT18X18D:     116/    156    74%
Info: 	             IOLOGIC:      30/    224    13%
Info: 	          TRELLIS_FF:   44700/  83640    53%
Info: 	        TRELLIS_COMB:   49209/  83640    58%
```

## Routing

| Seed | Overused wires at iteration 1 | Iterations to zero | Wires used | router2 time |
|---|---|---|---|---|
| 1 | 68,908 | 67 | 1,128,506 | 335 s |
| 2 | 69,033 | 81 | 1,127,419 | 269 s |
| 3 | 69,052 | 65 | 1,127,323 | 335 s |
| 4 | 69,130 | 172 | 1,131,484 | 374 s |

## Clocks

Achieved frequencies after routing, in MHz, from `flow/report.py`:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 5420caa, range of four seeds |
|---|---|---|---|---|---|---|
| clk_core | 122.88 | 48.18 | 48.21 | 50.48 | 50.18 | 42.32 to 44.94 |
| clk_walk | 92.16 | 48.55 | 55.39 | 54.79 | 50.32 | 41.69 to 49.75 |
| clk_tx | 138.24 | 84.39 | 76.66 | 79.48 | 74.48 | 69.12 to 88.53 |
| clk_rx | 138.24 | 104.68 | 101.96 | 106.30 | 101.65 | 100.03 to 114.59 |
| clk_ctrl | 61.44 | 68.28 | 69.33 | 64.19 | 69.28 | 62.61 to 71.33 |
| spi_sck | 30.00 | 168.29 | 148.81 | 129.27 | 140.06 | 128.60 to 183.05 |

```
Committed seed 1: FAIL; other seeds passing: 0 of 3
```

No log reports a hold violation. `ecppack` packed the configuration of seed 1 (2.4 MB, not committed).

| Clock | Worst path (seed 1) | Delay | Next fix |
|---|---|---|---|
| clk_core | core reset register, its DCCA, FIFO clear and status logic, into the bypass buffer's read enable (layer demap's `recent_index` on seed 2) | 20.75 ns, 17.78 ns of it routing | status flags of async FIFOs from registers only (below) |
| clk_walk | walk reset register, its DCCA, FIFO status logic, into the walker's pattern register enables | 20.60 ns, 19.48 ns routing | the same |
| clk_tx | store reader's `read_line` into a page EBR's address (tx reset into the reader on seed 3) | 11.85 ns, 11.28 ns routing | a copy of the row address per group of pages, and the tx reset from a local register |
| clk_rx | `phase` into the pair entry and held SINR registers (rx reset into the RX FIFO's address on seed 4) | 9.55 ns, 8.26 ns routing | a registered phase decode for those loads |

## Status flags from registers only

A change of `async_fifo` that drives its full, empty and level outputs from its registers only (branch fifo-status, 7766c2a) was routed on top of 9d254a8 and the store change e9dec71, outside the committed flow, against the same tree without it. Seed 1 routed in 83 iterations. Seed 2 stood at 551 overused wires after 286 iterations and was stopped.

| Clock | Without (seeds 1, 2) | With (seed 1) |
|---|---|---|
| clk_core | 49.11, 48.21 | 60.02 |
| clk_walk | 53.65, 55.39 | 62.18 |
| clk_tx | 82.08, 76.66 | 86.18 |
| clk_rx | 97.03, 101.96 | 109.77 |

With the change the worst core path is the IDFT reader's plan address enable (16.65 ns) and the worst walk path the store's entry register into the configuration data (16.08 ns), and no reset starts either. It is not merged, because its status follows a reset one cycle late. A write offered in the first cycle of a FIFO's own reset is then taken and discarded with the FIFO's contents, while the specification has no port accept a transfer while the logic behind it is in reset.

## Clock crossings

The crossing check of this commit failed on all four seeds, because Yosys renamed the SPI state flops that one waiver names (known issue 26). With the waiver widened to the renamed flops (04c69c0), `flow/cdc_check.py` passes on all four seeds of 9f01701 and of 5420caa.

## Placement

Seed 1, coloured by unit as in runs/full/5420caa.md: IDFT blue, walker yellow, receiver grey, bypass buffer purple, demapper green, store red, transmitter cyan, control brown.

![placement](placement-9f01701-seed1.png)

## Not checked

- No clock but ctrl and SPI meets its target on any seed.
- The status-flag change was routed on one seed only, and its other seed did not converge.
- The bitstream was packed but not loaded into a device.
