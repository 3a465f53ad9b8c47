# Soft demapper out of context

`pusch_demapper` takes two REs per 122.88 MHz cycle and gives their max-log LLRs, so it is timed alone at 164 MHz with `make ooc UNIT=pusch_demapper FREQ=164` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--out-of-context`, LFE5U-85F-8BG381, static placer, seed 1). The final run is on commit f5518c9 ("Decide the side of the other-label level a stage before selecting it").

```
Utilization
  LUT4           6997 / 83640     8.4 %
  TRELLIS_FF     4535 / 83640     5.4 %
  DP16KD            0 / 208       0.0 %
  MULT18X18D       28 / 156      17.9 %
Clocks (MHz)
  clock                        target   164.00  achieved   165.45  met
Hold violations: 0
```

## Runs

The first version was nine stages deep and used every product as a fabric multiplier. Yosys does not pack fabric registers into MULT18X18D, so every multiplier sat between two fabric registers with 3.07 ns of its own delay, and the paths around it were long carry chains.

| Step | Achieved (MHz) | LUT4 | MULT18X18D | Limiting path |
|---|---|---|---|---|
| 9 stages, fabric multipliers | 85.3 | 3,493 + 1,456 CCU2C | 30 | label table lookup, comparison and selection in one stage |
| 12 stages, level tables | 80.7 | | 30 | same stage, carry chains in series |
| metric on multipliers, BPSK sum split from the clamp | 135.2 | 7,145 | 46 | gain register fanned out to eight multipliers |
| products in `mult18_registered` (DSP input and output registers) | 128.8 | 3,585 | 46 | gain partial products still in the fabric |
| every product registered in its DSP, 14 stages | 131.5 | 3,531 | 46 | level selection carry chain |
| metric from shifts and adds, tabled decision point, `sinr x llr_scale` from shifts and adds | 149.0 | 6,991 | 28 | slicer offset from a variable shift |
| final rounding split from saturation, slicer offset registered | 150.2 | 6,988 | 28 | comparison and selection of the other-label level |
| side of the other label decided a stage before the selection, 16 stages | 165.5 | 6,997 | 28 | slicer sum and clamp (stage 4) |

The metric (at most 15 times an 18-bit term) and `sinr x llr_scale` went back to shifts and adds, because the IDFT needed the multipliers while it was at 127. That costs about 3,400 LUT4 against the multiplier version, and the block is over the 4,600 LUTs of the specification's table. With the IDFT now at 70 multipliers, the 16 metric products can return to registered DSPs, which is the next step if LUTs run short in the full device.

## Not checked here

- One seed only.
- The block is timed with every product in its DSP registers. The routed delay from the DSPs to the fabric was part of every path above and is included in the figure.
- Bit-exactness is from `make unit-demapper` (3,925 passed, 0 failed at f5518c9, with four resets in mid-traffic), not from this run.
