# First whole-device run, commit 5d3da0f

We synthesized the whole image at commit 5d3da0f from a clean checkout of that commit and placed it on the LFE5U-85F-8BG381 with the release options (`--placer static`, no allow-fail or allow-unconstrained option). Seed 2 went on to router1 (`make pnr SEED=2`), and the same netlist went to router2 on seed 2 and to a placement-only run on seed 3 (`--no-route`), which gave the picture and the placement estimates below. No run finished routing.

## Utilization

```
Yosys synth_ecp5 -nowidelut           nextpnr packing
    45403   LUT4                      TRELLIS_COMB:   73699/  83640    88%
     8664   CCU2C                     TRELLIS_FF:     49566/  83640    59%
    49566   TRELLIS_FF                DP16KD:           192/    208    92%
      192   DP16KD                    MULT18X18D:        99/    156    63%
       99   MULT18X18D                TRELLIS_IO:        39/    365    10%
     1118   TRELLIS_DPR16X4           IOLOGIC:           30/    224    13%
                                      EHXPLLL 2, CLKDIVF 2, ECLKSYNCB 2
```

All 39 ports are at their balls with their I/O standards (the LPF has no unconstrained port), and the 11 IDDRX2F and 19 ODDRX2F sit in their IOLOGIC sites.

## Placement (seed 3, placement only)

The static placer and its annealing refinement took about 20 minutes. Its estimates, before routing:

```
Max frequency for clock  '$glbnet$clk_core':  45.75 MHz (FAIL at 122.88 MHz)
Max frequency for clock  '$glbnet$clk_walk':  30.48 MHz (FAIL at 92.17 MHz)
Max frequency for clock    '$glbnet$clk_tx':  55.48 MHz (FAIL at 138.27 MHz)
Max frequency for clock    '$glbnet$clk_rx':  81.13 MHz (FAIL at 138.27 MHz)
Max frequency for clock  '$glbnet$clk_ctrl':  93.50 MHz (PASS at 61.44 MHz)
Max frequency for clock  'spi_sck':          154.27 MHz (PASS at 30.00 MHz)
```

![placement](placement-5d3da0f-seed3.png)

## Routing

router1 (seed 2) had 125,074 of the 318,738 arcs left after 85 minutes and 102,905 after 123 minutes, when we stopped it, falling by less than 2,000 every 10 minutes by then. router2 on the same netlist (seed 2) began at 136,334 overused wires, went down to 41,825 after 7 iterations and rose again to 70,230 after 16, when we stopped it. A first router1 run on seed 1 of an earlier commit (2d57894 netlist) was stopped by its time limit at 7,000 s with 154,832 arcs left.

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:     548000 |   149509     395418 |  312   665 |    125074|       6.48    5122.69|
Info:     677000 |   197234     475045 |  489   511 |    102905|      24.62    7355.66|
Info:     iter=16 wires=1618226 overused=67625 overuse=70230 archfail=NA
```

## Cause and next fix

The device is 88% full, against the 57% of the specification's estimate, because the IDFT alone takes about 40,000 LUT4 sites against 11,500. At that density neither router converges, and every clock's placement estimate is far below its target, with the IDFT's control paths already below 122.88 MHz out of context (76 MHz) and the store's walk side at 99 MHz alone. The next fix is the IDFT's structure (sizes, control and latency together), which frees about 28,000 sites; routing and every per-clock figure are to be repeated after it.

## Not checked

- No clock, hold figure or clock-crossing bound exists on the routed device, because routing did not finish. The crossing check (`flow/cdc_check.py`) has run only on its own test inputs.
- The placement estimates come from one seed and are estimates, not routed figures.
- No bitstream was packed from this run.
