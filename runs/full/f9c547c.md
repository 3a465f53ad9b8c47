# Whole-device runs, commit f9c547c

Commit f9c547c adds five changes to the image of 9f01701, each aimed at a worst path of the routed device:

- The core and walk reset lines are fed by a register each, which the floorplan puts in the slice next to the line's DCCA (8a9ebff).
- ctrl registers the decode of a read address into one select per readable word (5199357).
- The store's page memory has a copy of the row address per group of four blocks, and the reader's framer reset comes from a register of its own (store-tx merge).
- The receiver decodes its gearbox item flags a cycle ahead (rx-phase merge).

We ran `make seeds` on a clean work tree of f9c547c with the flow of 5420caa. All four seeds route. The core and walk clocks gained about 14 MHz over 9f01701, and ctrl now meets its clock with 29% to 50% to spare. Core, walk, rx and tx still miss.

## Utilization

```
Info: 	          TRELLIS_IO:      39/    365    10%
Info: 	                DCCA:       8/     56    14%
Info: 	              DP16KD:     206/    208    99%
Info: 	          MULT18X18D:     116/    156    74%
Info: 	             IOLOGIC:      30/    224    13%
Info: 	          TRELLIS_FF:   45094/  83640    53%
Info: 	        TRELLIS_COMB:   49333/  83640    58%
```

## Routing

| Seed | Overused wires at iteration 1 | Iterations to zero | Wires used | router2 time |
|---|---|---|---|---|
| 1 | 69,309 | 110 | 1,132,241 | 244 s |
| 2 | 69,402 | 90 | 1,132,486 | 248 s |
| 3 | 69,382 | 111 | 1,133,723 | 276 s |
| 4 | 69,324 | 160 | 1,133,157 | 268 s |

## Clocks

Achieved frequencies after routing, in MHz, from `flow/report.py`:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 9f01701, four seeds |
|---|---|---|---|---|---|---|
| clk_core | 122.88 | 66.65 | 62.19 | 62.38 | 67.12 | 48.18 to 50.48 |
| clk_walk | 92.16 | 62.69 | 68.64 | 67.76 | 63.08 | 48.55 to 55.39 |
| clk_tx | 138.24 | 77.98 | 77.96 | 70.48 | 82.64 | 74.48 to 84.39 |
| clk_rx | 138.24 | 115.13 | 108.03 | 115.01 | 105.09 | 101.65 to 106.30 |
| clk_ctrl | 61.44 | 83.49 | 79.42 | 91.89 | 85.98 | 64.19 to 69.33 |
| spi_sck | 30.00 | 157.68 | 159.18 | 176.49 | 166.64 | 129.27 to 168.29 |

```
Committed seed 1: FAIL; other seeds passing: 0 of 3
```

No log reports a hold violation. `ecppack` packed the configuration of seed 1 (2.4 MB, not committed).

No reset starts a worst core or walk path any longer. The worst paths now run between units or through a block RAM without an output register:

| Clock | Worst paths | Delay | Next fix |
|---|---|---|---|
| clk_core | LLR FIFO write pointer into the bypass buffer's read enable (seeds 1 and 4), IDFT job queue into the reader's plan address enable (seeds 2 and 3) | 14.90 to 16.07 ns, about 80% routing | the bypass read decision from a registered LLR FIFO level, the plan address enable from a registered job-queue state |
| clk_walk | store's entry register into the configuration data (seed 1), write port's ready count into its bypass flag (seed 2), walker table EBR output into `load_last` (seeds 3 and 4, 6.2 ns of EBR clock-to-output) | 14.57 to 15.95 ns | the table EBR read through its output register, and the store's configuration read a cycle ahead |
| clk_tx | tx domain reset from ctrl into the store queue's `done_pointer` and the framer's `sent_a` | 12.10 to 14.19 ns, 11.2 to 13.1 ns of it routing | a tx reset register next to the store reader and the framer, or a global line as for core and walk |
| clk_rx | time base Gray synchronizer into its binary count (seeds 1 and 4), rx reset into the RX FIFO's room check and the header register (seeds 2 and 3) | 8.69 to 9.52 ns | the time base decode over two cycles, and an rx-local reset register |

## Clock crossings

The crossing check of this commit failed on the SPI waiver, because Yosys named the SPI state flops differently again (known issue 26). With the waiver of 13b8e2d, which matches every flop named after the spi_mosi decode, `flow/cdc_check.py` passes on all four seeds. On seed 1 the worst bounded crossing is the SPI state enable at 9.05 ns against 16.67 ns, the worst Gray pointer skew is 0.93 ns, and the reset assertions reach 8.50 ns.

## Placement

Seed 1, coloured by unit as in runs/full/5420caa.md: IDFT blue, walker yellow, receiver grey, bypass buffer purple, demapper green, store red, transmitter cyan, control brown.

![placement](placement-f9c547c-seed1.png)

## Not checked

- No clock but ctrl and SPI meets its target on any seed.
- The bitstream was packed but not loaded into a device.
- nextpnr names only the worst path of each clock, so the paths behind those in the table are not known.
