# Transform precoding path out of context

`pusch_tp_path` is the prime-factor IDFT with its input and output rings, PTRS removal and codeword indices. It runs at 122.88 MHz, so it is timed alone at 164 MHz, a third above its clock, with `make ooc UNIT=pusch_tp_path FREQ=164` (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--out-of-context`, LFE5U-85F-8BG381, static placer, seed 1). The synthesis counts below come from Yosys `stat` after the same `synth_ecp5 -nowidelut` run on the files under `rtl/idft`.

## Resources

The first version wrote every constant product of the radix-3 and radix-5 butterflies as a full-width multiplication and built each output sum from a separate case expression per radix and output index. Yosys mapped the products to 259 multipliers and the sums to about 64,000 LUTs, so the block did not fit the device.

The second version gives every constant product one 18 x 17 multiplier. The operand is split as 4 h + l, so h fits the multiplier, and l times the constant (one of four values) is added afterwards. The sum is built from four shifted operands whose selection is shared by both lanes, and radix 5 is only built into units 4 to 6 and radices 2 and 4 only into units 1 to 5, because the stages after the first are aligned to the last unit. The third version adds a signed term as `x + (y ^ s) + s`, which is one carry chain where a negation and an addition were two, and rounds on the upper bits only.

| Yosys `stat` | First (ce88d11) | Second (8fd8774) | Third (5091e7d) |
|---|---|---|---|
| LUT4 | 63,806 (nextpnr) | 24,796 | 21,849 |
| CCU2C | n/a | 7,766 | 6,823 |
| TRELLIS_FF | 27,359 (nextpnr) | 28,498 | 28,532 |
| DP16KD | 56 | 56 | 56 |
| MULT18X18D | 259 | 127 | 127 |
| DPR16X4 | 285 | 285 | 285 |

Every CCU2C occupies two LUT4 sites. nextpnr packs the third version (at the lint-clean commit add5aa0, the same logic) into 39,978 TRELLIS_COMB (47% of the device), 28,532 TRELLIS_FF, 56 DP16KD and 127 MULT18X18D, so it needs about 40,000 of the 83,640 LUT4 sites, against the 11,500 LUTs that the specification's table gives the IDFT. The multipliers (127 of 156) and the block RAMs (56 of 208) are also above the table's 56 and about 30. The estimate is missed by a factor of three, and this is an open issue, not a figure that a later run is expected to meet without changes to the architecture.

The block RAMs are spent as follows.

| Memory | Size | DP16KD |
|---|---|---|
| input ring, two banks | 8,192 samples of 24 bits | 12 |
| rings 1 to 5 | 1,024 positions of 36 bits each | 10 |
| ring 6 | 4,096 positions of 36 bits | 8 |
| output ring, two banks | 8,192 samples of 24 bits | 12 |
| twiddle tables, units 0 to 5 | 941 entries of 34 bits each | 12 |
| plan table | 1,007 words of 36 bits | 2 |

## Timing

The place and route at 164 MHz of the third version (`make ooc UNIT=pusch_tp_path FREQ=164` at add5aa0) was still in detailed placement when this record was written, so no achieved frequency is recorded for it. The run of the first version was stopped after the design was found not to fit. Neither version has been timed, and the block's timing at 164 MHz is unknown.

## Not checked here

- No place and route has completed, so there is no achieved frequency, no critical path and no hold figure.
- The figures are for the block alone. How the 127 multipliers and the rings place next to the rest of the image was not tried.
