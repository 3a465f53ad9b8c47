# Mask walker and layer demap out of context

`pusch_walker` runs on walk (92.16 MHz) and `pusch_layer_demap` on core (122.88 MHz), so each is timed alone about a third above its clock: the walker at 123 MHz and the layer demap at 164 MHz. The final runs are `make ooc UNIT=pusch_walker FREQ=123` and `make ooc UNIT=pusch_layer_demap FREQ=164` on commit 00ba6d6 (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--out-of-context --placer static`, LFE5U-85F-8BG381, seed 1). The earlier runs used the same commands from a script under `build/walker/`, some with seeds 2 and 3.

```
pusch_walker at 123 MHz
Utilization
  LUT4           4163 / 83640     5.0 %
  TRELLIS_FF     6232 / 83640     7.5 %
  DP16KD            0 / 208       0.0 %
  MULT18X18D        0 / 156       0.0 %
Clocks (MHz)
  clock                        target   123.00  achieved   134.07  met
Hold violations: 0

pusch_layer_demap at 164 MHz
Utilization
  LUT4            424 / 83640     0.5 %
  TRELLIS_FF      325 / 83640     0.4 %
  DP16KD            0 / 208       0.0 %
  MULT18X18D        0 / 156       0.0 %
Clocks (MHz)
  clock                        target   164.00  achieved   221.48  met
Hold violations: 0
```

## Walker runs

The first version decided a frame's first entry in one cycle: the header was compared with the expected frame, the descriptor set of its symbol was checked, and the accept then loaded the current descriptor set (about 1,200 flip-flops) through their clock enables.

```
ERROR: Max frequency for clock 'clock': 96.40 MHz (FAIL at 123.00 MHz)
Info: 2.19 ns logic, 8.18 ns routing
```

We took the set switch off the accept by carrying it in the entry and loading the set one stage later (stage A2), and registered the header match. The planner still started from the accept, and the symbol-set checks were still combinational, so the path moved to them (98.3 MHz). All checks of the header (expected frame, slot, symbol set ready, set switch, set overflow) are now computed for the entry that will be at the head in the next cycle and registered, and the planner starts from a register. A state change that a check misses only delays an accept by one cycle, because every change comes at least a cycle before the next frame can arrive, except a change of the slot number, after which the idle states wait one cycle. The path then moved to the descriptor scanner, whose list write and check queue were decoded straight from the table read (109.1 and 106.3 MHz on seeds 1 and 2). A registered decode stage and a pointer FIFO for the transform-precoding check fixed that. The last fix decodes a UE's symbol range as its first word arrives.

| Step | Commit | Seed | Achieved (MHz) | Limiting path |
|---|---|---|---|---|
| first version | 596384b | 1 | 96.40 | accept to the clock enables of the descriptor set |
| registered header match, set switch in stage A2 | 7dac5b0 | 1 | 98.33 | symbol-set checks, accept, planner start |
| every header check registered, planner from a register | 893a2c1 | 1, 2 | 109.05, 106.32 | scan decode to list write, check queue shift |
| registered scan decode, check FIFO | 1c2f5b2 | 1, 2 | 122.90, 127.53 | UE symbol range at table load |
| symbol range decoded at arrival | 54d5dfe | 1, 3 | 133.71, 131.15 | planner step 2 |
| Icarus-compatible arrays, context file reset | fa8f06a | 1 | 123.85 | |
| timeout limit from a constant table (no MULT18X18D) | 00ba6d6 | 1 | 134.07 | |

Commit fa8f06a still used one MULT18X18D for the timeout limit (3,291 times the number of symbols without a frame). The limit now comes from a table of constants.

## Layer demap runs

The codeword index of each (slot parity, UE) is kept in distributed RAM. In the first version the adder fed the memory write directly (158.05 MHz). The last update is now held in a register and written a cycle later, which gave 164.72 MHz on aca8e31 but 154.01 MHz on fa8f06a with the same logic. The remaining path ran from the key compare through the select and the adder, so both sums are now formed before the select.

| Step | Commit | Achieved (MHz) | Limiting path |
|---|---|---|---|
| adder into the index memory write | 596384b | 158.05 | index read, add, memory write |
| last update in a register | aca8e31 | 164.72 | |
| same logic, Icarus-compatible step select | fa8f06a | 154.01 | key compare, select, adder |
| sums formed before the select | 00ba6d6 | 221.48 | |

## Tables

`pusch_tables` has a ctrl and a walk side, and `make ooc UNIT=pusch_tables FREQ=123` gives both clocks 123 MHz, which is strict for ctrl (61.44 MHz).

```
Utilization
  LUT4            633 / 83640     0.8 %
  TRELLIS_FF      586 / 83640     0.7 %
  DP16KD            4 / 208       1.9 %
Clocks (MHz)
  clock_ctrl                   target   123.00  achieved   235.52  met
  clock_walk                   target   123.00  achieved   136.99  met
Hold violations: 0
Cross-domain and I/O paths (ns)
  posedge clock_ctrl -> posedge clock_walk: 1.12
  posedge clock_walk -> posedge clock_ctrl: 0.92
```

The four banks are two 1,024 x 32 memories (even and odd table words) in 4 DP16KD. With the walker that makes 4,796 LUT4 and 4 EBR against the specification's 5,200 LUTs and 8 EBR for tables and walker. The layer demap's 424 LUT4 leave room for the walk-to-core FIFO (32 words of 155 bits in distributed RAM inside `pusch_walk_top`), which was not placed on its own.

## Not checked here

- `pusch_walk_top` (three clocks, with the walk-to-core FIFO) was not placed and routed.
- The crossing delays above are the routed paths of this run only. The crossings are not checked against their bounds here.
- The walker met 123 MHz on seed 1 at 00ba6d6 only as reported above. Seeds 2 and 3 were run on earlier commits.
- Function is checked by a smoke testbench outside the repository (two banks, CP-OFDM and transform-precoded UEs, a missing table, a CRC error, missing frames, a timeout and a lost rx clock), not by these runs.
