# Timing-driven placement and routing, netlist of 8585fa1

The runs of f9c547c used `--no-tmdriv`, because timing-driven runs of 5420caa did not converge before the floorplan existed. We ran the same netlist (synthesis of 8585fa1, which equals that of f9c547c) with the floorplan and timing-driven placement and routing, on seeds 1 and 2 side by side, to decide whether the next runs keep `--no-tmdriv`:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/pusch.lpf --pre-place flow/floorplan.py \
  --placer static --router router2 --detailed-timing-report --seed N
```

Seed 2 routed after 229 router2 iterations (753 s, 1,125,809 wires). Seed 1 came down to about 60 overused wires by iteration 420 and then rose again to 1,149 at iteration 499, and we stopped it. With timing-driven placement the static placer is followed by a simulated-annealing refinement (530 s on seed 2), which placed nothing differently in kind but took longer.

Both seeds also logged a post-placement validity error for tile X67/Y2, where the floorplan had put the core and walk reset-line registers in two slices of one tile. d1ec736 gives each such register a tile of its own.

| Clock | Target | Seed 2, timing-driven | f9c547c, four seeds, `--no-tmdriv` |
|---|---|---|---|
| clk_core | 122.88 | 68.05 | 62.19 to 67.12 |
| clk_walk | 92.16 | 76.34 | 62.69 to 68.64 |
| clk_tx | 138.24 | 115.14 | 70.48 to 82.64 |
| clk_rx | 138.24 | 108.25 | 105.09 to 115.13 |
| clk_ctrl | 61.44 | 83.70 | 79.42 to 91.89 |
| spi_sck | 30.00 | 127.39 | 157.68 to 176.49 |

No hold violation was reported. The worst paths are the ones the f9c547c record names, now shorter: core from the LLR FIFO's write pointer into its peer-running carry chain, walk from the table EBR's DOB (4.26 ns clock-to-output without the output register) into `load_end`, tx from the page memory's read register into the reader's `turned` flags, and rx from the rx domain reset into the RX FIFO's reset hold.

```
Info: Critical path report for clock '$glbnet$clk_walk' (posedge -> posedge):
Info:   clk-to-q  4.26  4.26 Source core.walk.tables.memory_even.0.1.DOB2
Info:                          Sink core.walk.walker.load_end_LUT4_Z.C
```

We keep timing-driven placement and routing for the next runs, because it gained 8 MHz on walk and 32 MHz on tx on the seed that routed, and we run more seeds so that the ones that converge are reported with the ones that do not. Seed 1's congestion was not located. The next run writes router2's congestion heatmap (`--router2-heatmap`) so that a seed that does not converge shows where.

Seed 2, coloured by unit as in the earlier records:

![placement](placement-8585fa1-tmdriv-seed2.png)
