# Soft demapper out of context

`pusch_demapper` takes two REs per 122.88 MHz cycle and gives their max-log LLRs, so it is timed alone at 164 MHz with `make ooc UNIT=pusch_demapper FREQ=164` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--out-of-context`, LFE5U-85F-8BG381, static placer, seed 1). The final run is on commit c814528 ("Form the demapper's distance terms in one stage from a per-dimension base ..."), from a clean clone.

```
Utilization
  LUT4           2798 / 83640     3.3 %
  TRELLIS_FF     3385 / 83640     4.0 %
  DP16KD            0 / 208       0.0 %
  MULT18X18D       46 / 156      29.5 %
Clocks (MHz)
  clock                        target   164.00  achieved   190.69  met
Hold violations: 0
```

## Runs

The first version was nine stages deep and used every product as a fabric multiplier. Yosys does not pack fabric registers into MULT18X18D, so every multiplier sat between two fabric registers with 3.07 ns of its own delay, and the paths around it were long carry chains.

| Step | Achieved (MHz) | LUT4 | MULT18X18D | Limiting path | Commit |
|---|---|---|---|---|---|
| 9 stages, fabric multipliers | 85.3 | 3,493 + 1,456 CCU2C | 30 | label table lookup, comparison and selection in one stage | c843cbd |
| 12 stages, level tables | 80.7 | | 30 | same stage, carry chains in series | 8512016 |
| metric on multipliers, BPSK sum split from the clamp | 135.2 | 7,145 | 46 | gain register fanned out to eight multipliers | 88c43f1 |
| products in `mult18_registered` (DSP input and output registers) | 128.8 | 3,585 | 46 | gain partial products still in the fabric | 943d365 |
| every product registered in its DSP, 14 stages | 131.5 | 3,531 | 46 | level selection carry chain | 99001e5 |
| metric from shifts and adds, tabled decision point, `sinr x llr_scale` from shifts and adds | 149.0 | 6,991 | 28 | slicer offset from a variable shift | da3af98 |
| final rounding split from saturation, slicer offset registered | 150.2 | 6,988 | 28 | comparison and selection of the other-label level | 2d3220d |
| side of the other label decided a stage before the selection, 16 stages | 165.5 | 6,997 | 28 | slicer sum and clamp (stage 4) | f5518c9 |
| metric and `sinr x llr_scale` back in `mult18_registered` | 171.3 | 3,579 | 46 | gain round and clamp (stage 8) | a8234ca |
| metric clamp and LLR saturation from bit tests, rounding add on five bits | 185.0 | 3,016 | 46 | DSP output to the pi/2-BPSK sum | cfd3075 |
| u carried in 15 bits, 8-bit slicer and decision compares | 171.5 | 2,964 | 46 | gain round and clamp | not committed alone |
| gain round and clamp on the bits that reach its register | 187.9 | 2,906 | 46 | DSP output to the pi/2-BPSK sum | fd15967 |
| distance term from a base shared by the four bits of a dimension | 155.3 (missed) | 2,788 | 46 | DSP output to the pi/2-BPSK sum, 3.09 ns of route | not committed |
| terms formed in one stage, products registered in the fabric, 16 stages | 190.7 | 2,798 | 46 | slicer sum and clamp (stage 4) | c814528 |

The metric (at most 15 times an 18-bit term) and `sinr x llr_scale` went to shifts and adds while the IDFT needed the multipliers, which cost about 3,400 LUT4 and put the block over the 4,600 LUTs of the specification's table. The commit of each earlier row is the one whose message names that step.

With 57 multipliers free in the device, the 16 metric products and the two `sinr x llr_scale` products went back into `mult18_registered`, 46 multipliers in all. The metric takes the same two stages as the shift-and-add version did, so the latency stays at 16 cycles and `pusch_core` sees no change. That step alone brought the block to 3,579 LUT4.

Much of what remained was carry chains that Yosys built for clamps and roundings against constants. We replaced them with bit tests and narrowed what the value ranges allow:

- The metric clamp overflows exactly when bits 23 to 17 of the sum differ from its sign.
- An LLR product whose bits 35 to 28 differ saturates whatever its rounding bit, so only bits 28 to 24 take the rounding add.
- The gain saturates when bits 47 to 37 are not all zero, or when bits 36 to 19 are all ones.
- u is at most 13,351 in magnitude from a 12-bit RE, so it is carried in 15 bits, and the slicer and the decision-point compare work on its upper bits.

The three clamp and rounding rewrites were compared with the expressions they replaced by Yosys `sat` miters, the metric clamp over every 24-bit sum, and the LLR and gain roundings over every value their products can reach (bits 35 and 34 of the scale product equal, bit 47 of the gain product clear). Without that limit the LLR and gain miters fail, on inputs where the old 36-bit and 48-bit rounding adds overflow and that no product reaches. Each miter also failed once with one bit position changed in the new expression. The miters were run by hand and are not kept in the repository. The narrower u and the shared term below rest on the range argument and on the unit test. Counted with the model on the unit test's stimulus, the metric clamp is active 1,528 times and the LLR saturation 4,188 times (186 of them at exactly 16 or -16 before saturation) out of 32,878 metrics.

The term 2u - 256(a0 + a1) only takes a0 + a1 in its bits 17 to 9, and a0 + a1 is the nearest level plus the other one. The part without the other level is now formed once per dimension. On its first run the placer put the metric DSPs 3.09 ns of route from the pi/2-BPSK adders, and the block missed at 155.3 MHz:

```
Info: Max frequency for clock 'clock': 155.28 MHz (FAIL at 164.00 MHz)
Info:   clk-to-q  0.58  0.58 Source metric_re[1].metric_dimension[0].metric_bit[0].multiplier.multiplier.P3
Info:    routing  3.09  3.66 Net odd_10_LUT4_B_1_Z_LUT4_D_Z_LUT4_Z_17_D[0] (45,58) -> (97,56)
```

The nearest-level selection and the 9-bit subtract were then put in one stage, and the stage that this freed registers the products in the fabric, so no DSP output drives logic. The limit is now the slicer (stage 4).

| | Before | After |
|---|---|---|
| LUT4 sites (TRELLIS_COMB) | 6,997 | 2,798 |
| TRELLIS_FF | 4,535 | 3,385 |
| MULT18X18D | 28 | 46 |
| Achieved at 164 MHz, seed 1 | 165.5 MHz | 190.7 MHz |
| Latency | 16 cycles | 16 cycles |

## Not checked here

- The final netlist was also placed and routed with seeds 2 and 3 by hand (`nextpnr-ecp5 ... --seed N`), which reached 191.1 and 187.8 MHz. Seed 4 was not run.
- The routed delay from the DSPs to the fabric is part of every path above and is included in the figures.
- Bit-exactness is from `make unit-demapper` (3,925 passed, 0 failed at c814528, with four resets in mid-traffic), not from this run.
