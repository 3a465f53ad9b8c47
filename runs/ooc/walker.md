# Mask walker and layer demap out of context

`pusch_walker` runs on walk (92.16 MHz) and `pusch_layer_demap` on core (122.88 MHz), so each is timed alone about a third above its clock: the walker at 123 MHz and the layer demap at 164 MHz. The final runs are `make ooc UNIT=pusch_walker FREQ=123` and `make ooc UNIT=pusch_tables FREQ=123` on commit ab0d7d9 and `make ooc UNIT=pusch_layer_demap FREQ=164` on commit 00ba6d6, whose layer demap is unchanged since (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--out-of-context --placer static`, LFE5U-85F-8BG381, seed 1). The earlier runs used the same commands from a script under `build/walker/`, some with seeds 2 and 3. The walker with its tables and the walk-to-core FIFO (`pusch_walk_top`) was placed and routed later, on seeds 1 and 2 at 79aa856 (last section).

```
pusch_walker at 123 MHz
Utilization
  LUT4           4181 / 83640     5.0 %
  TRELLIS_FF     6162 / 83640     7.4 %
  DP16KD            0 / 208       0.0 %
  MULT18X18D        0 / 156       0.0 %
Clocks (MHz)
  clock                        target   123.00  achieved   134.12  met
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
| alignment-error entries | 0518731 | 1 | 131.91 | |
| next-slot preload, first trial | not committed | 1 | 124.89 | preload bank compare to the scanner reset and the list clock enables |
| scanner reset registered, symbol ranges | ab0d7d9 | 1 | 134.12 | |

Commit fa8f06a still used one MULT18X18D for the timeout limit (3,291 times the number of symbols without a frame). The limit now comes from a table of constants.

## Alignment entries and the slot-start pause

After a lane slip the receiver writes an entry with sof, eof and the alignment error (code 9) and an all-zero header. The walker took it as the first frame of slot 0, looked the slot up and dropped it as having no table, so lane_slip counted one slot without a table and one dropped slot too many. The header checks now carry a flag for such an entry. Outside an open slot it is taken and logged, and in an open slot it drops the slot, because the frame it stands for is lost. Its cost was 22 LUT4 and about 2 MHz.

At a slot's first frame the walker looked the bank up, loaded the 32 table rows and scanned every descriptor for the first symbol before it accepted the frame. We measured 45 walk cycles with 4 descriptors and 170 with 128 from the lookup to the first accept. The walker now preloads the bank whose slot number follows the open slot's, once the open slot has planned past its last accept and the scanner is idle. The preload writes the UE table but no contexts, because the store may still read the contexts of the other parity. At the first frame the rows are loaded again for the contexts, and the preloaded scan is kept when the lookup returns the same bank and no commit request for that bank has reached walk since. A first frame that arrives while the preload is still running restarts the load as before. The store therefore sees the same contexts at the same point as before.

The first trial reached 124.89 MHz, with the preload check feeding the scanner reset. We now reset the scanner one cycle after the lookup. Each UE's symbol set is also held as its first and last symbol instead of a 14-bit mask, which pays for most of the preload.

| Commit | LUT4 | TRELLIS_FF | Achieved (MHz) | Pause, 4 descriptors | Pause, 128 descriptors |
|---|---|---|---|---|---|
| 00ba6d6 | 4,163 | 6,232 | 134.07 | 45 | not possible |
| 0518731 | 4,185 | 6,233 | 131.91 | 45 | not possible |
| 21454ae (walker as 0518731) | | | | 45 | 170 |
| ab0d7d9, bank preloaded | 4,181 | 6,162 | 134.12 | 42 | 42 |
| ab0d7d9, first frame during the preload | | | | 45 | 170 |

Pauses are walk cycles from the lookup to the first accept, taken from the walker smoke testbench, which is kept outside the repository. Before 21454ae a bank could not hold more than 32 descriptors, because the table write decode dropped every word above 319 without a refusal.

## Layer demap runs

The codeword index of each (slot parity, UE) is kept in distributed RAM. In the first version the adder fed the memory write directly (158.05 MHz). The last update is now held in a register and written a cycle later, which gave 164.72 MHz on aca8e31 but 154.01 MHz on fa8f06a with the same logic. The remaining path ran from the key compare through the select and the adder, so both sums are now formed before the select.

| Step | Commit | Achieved (MHz) | Limiting path |
|---|---|---|---|
| adder into the index memory write | 596384b | 158.05 | index read, add, memory write |
| last update in a register | aca8e31 | 164.72 | |
| same logic, Icarus-compatible step select | fa8f06a | 154.01 | key compare, select, adder |
| sums formed before the select | 00ba6d6 | 221.48 | |

## Tables

`pusch_tables` has a ctrl and a walk side, and `make ooc UNIT=pusch_tables FREQ=123` gives both clocks 123 MHz, which is strict for ctrl (61.44 MHz). On 00ba6d6 it gave 633 LUT4, 235.52 MHz on ctrl and 136.99 MHz on walk. On ab0d7d9 it gives:

```
Utilization
  LUT4            626 / 83640     0.7 %
  TRELLIS_FF      585 / 83640     0.7 %
  DP16KD            4 / 208       1.9 %
Clocks (MHz)
  clock_ctrl                   target   123.00  achieved   207.34  met
  clock_walk                   target   123.00  achieved   136.84  met
Hold violations: 0
Cross-domain and I/O paths (ns)
  posedge clock_ctrl -> posedge clock_walk: 1.12
  posedge clock_walk -> posedge clock_ctrl: 0.94
```

The four banks are two 1,024 x 32 memories (even and odd table words) in 4 DP16KD. With the walker that makes 4,807 LUT4 and 4 EBR against the specification's 5,200 LUTs and 8 EBR for tables and walker. The layer demap's 424 LUT4 leave room for the walk-to-core FIFO (32 words of 155 bits in distributed RAM inside `pusch_walk_top`), which was not placed on its own.

## Not checked here

- `pusch_walk_top` (three clocks, with the walk-to-core FIFO) was not placed and routed before the runs of the next section.
- The crossing delays above are the routed paths of this run only. The crossings are not checked against their bounds here.
- The walker met 123 MHz on seed 1 at ab0d7d9 only as reported above. Seeds 2 and 3 were run on earlier commits.
- Function is checked by the top-level cases (at ab0d7d9, 25 passed and idft_orders failed as listed) and by smoke testbenches outside the repository, not by these runs. The smoke testbenches cover two banks, CP-OFDM and transform-precoded UEs, a missing table, a CRC error, missing frames, a timeout, a lost rx clock, alignment entries inside and outside an open slot with a bank committed for slot 0, a preloaded bank rewritten and committed again before its slot, and a bank of 128 descriptors.
- A four-state Icarus run of `pusch_walk_top` alone from reset shows no unknown control output or context. The whole-design `make sim-x` did not build at ab0d7d9, because Icarus has no model for the CCU2C cells that `rtl/idft/idft_unit.sv` now places.

## Walker with its tables, table reads through the EBR output register

In the whole device (f9c547c) the worst walk path on seeds 3 and 4 started at the table EBR, whose read had no output register, and ran into `load_last`. We placed `pusch_walk_top` (tables, walker, walk-to-core FIFO and layer demap, every clock at 123 MHz) with `make ooc UNIT=pusch_walk_top FREQ=123` for seed 1 and the same Yosys and nextpnr commands with `--seed 2` for seed 2. On 8585fa1 the walk clock reached 102.30 and 107.48 MHz, and seed 1 showed the same path, 6.28 ns of its 9.78 ns in logic, most of it the EBR's clock-to-output:

```
Source walker.load_end_LUT4_Z.F
...
Source walker.load_last_TRELLIS_FF_Q_LSR_LUT4_Z.F
6.28 ns logic, 3.50 ns routing
```

The four table EBR are now placed as DP16KD with their output register (`tables_block_ram` in `pusch_tables.sv`), so a row arrives two cycles after its address. Each fix below moved the worst path somewhere else:

1. The descriptor scan takes its data from the output register in place of its own data register, so it keeps its cycles. The table load reads row 0 in the lookup cycle, so it ends in the same cycle as before. That read took its bank from the lookup compare, which then ran into the EBR address (8.93 and 9.50 ns).
2. A compare of the head frame's slot, registered a cycle ahead, gave the read its bank. The lookup compare still ran through the bank claim into the commit state (8.53 ns), and on seed 2 the check queue into its count was worst (8.55 ns).
3. The registered compare now uses the slot that each bank will hold in the next cycle, so the lookup cycle itself decides, claims and reads from registers with the same result as a compare in the cycle. The worst path moved to stage E, two SINR compares in a row into the walk-to-core FIFO's write data (8.07 and 8.38 ns).
4. The smaller SINR of an entry is formed a stage earlier.

| Step | Commit | Seed 1 walk (MHz) | Seed 2 walk (MHz) | LUT4 | TRELLIS_FF | Worst walk path |
|---|---|---|---|---|---|---|
| before | 8585fa1 | 102.30 | 107.48 | 5,929 | 5,394 | table EBR into `load_last` |
| 1, output register, row 0 in the lookup cycle | c9ffe48 | 112.02 | 105.23 | 5,947 | 5,349 | lookup compare into the EBR address |
| 2, bank from a registered compare | 381aa4e | 117.16 | 116.92 | 5,988 | 5,351 | lookup compare into the commit state, check queue |
| 3, lookup from the registered compare | e687337 | 123.87 | 119.40 | 6,003 | 5,353 | stage E SINR compares into the FIFO write data |
| 4, SINR minimum a stage earlier | 79aa856 | 134.93 | 123.93 | 6,017 | 5,369 | planner step, head decision into `skid_head` |

Step 1 was placed from 52e18df, whose walker and tables are those of c9ffe48. The core and ctrl clocks met 123 MHz in every run (core 144.99 and 149.32, ctrl 192.27 and 198.18 MHz at 79aa856). The walk-to-core FIFO and the layer demap are in these figures, and the 4 DP16KD are the table banks.

```
pusch_walk_top at 123 MHz, 79aa856, seed 1
Utilization
  LUT4           6017 / 83640     7.2 %
  TRELLIS_FF     5369 / 83640     6.4 %
  DP16KD            4 / 208       1.9 %
Clocks (MHz)
  clock_core                   target   123.00  achieved   149.32  met
  clock_ctrl                   target   123.00  achieved   192.27  met
  clock_walk                   target   123.00  achieved   134.93  met
Hold violations: 0
```

No step was meant to change what the walker does at its ports. We traced every RX FIFO read, walk-to-core write and context write of the walker over the 26 top-level cases and the reset and lock tests, in scratch copies of 8585fa1 and e687337 (339,304 lines, with the time field of data words masked, because it is read only with a token). Every context write and every walk-to-core word matched in content and cycle, except two abort tokens of lost_clock, which left one walk cycle later because the receiver's new reset register moved the rx clock's alive toggle by one rx cycle (runs/ooc/links.md). The trace code is not in the repository. The make sim stage gave the same 25 passes, the listed miss and the same latency figures at c9ffe48, 52e18df, 9dccb7b, 60402e6 and 5d3c6ca as at 8585fa1. Step 4 only moves a compare into the stage before, and it was not traced. After the main line was merged in (6a07831), make sim passed its 30 cases with idft_orders failing as listed and every figure equal to the main line's own run at 744ccf5, and the walker testbench passed its 19 checks and caught its five faults. Its fault for two banks with one slot number edited the preload's lookup, which no longer picks the bank at a slot's first frame, so it passed until we pointed it at the head lookup.

Not checked or not met:

- Seed 2 meets 123 MHz with 0.9 MHz to spare, and seed 1 of step 3 met it with the same logic that missed on seed 2, so the walker's margin is within the spread between placements.
- The commit pass now sees its last descriptor one cycle later. In the walker testbench the commit race now splits at 138 and 139 walk cycles after the commit pulse, against 136 and 137 on the main line (744ccf5). We did not trace where the second cycle comes from.
- A preload that is loading when a first frame arrives waits out the lookup cycle. We did not check whether any case reaches that path.
- Seeds 3 and 4 were not run, and the whole device was not placed with these changes.
- The crossing check was not run, because the out-of-context flow writes no detailed timing report.


## Walk clock paths of the whole device

On the whole device at a42a282 the walk clock reached 77.0 to 90.4 MHz over four seeds, and each seed named a different worst path. We took the four paths and removed the cause of each.

- Seed 1 ran from the state through the take decision and `skid_count` into the clock enable of `skid_next`, 4.83 ns away at the RX FIFO. Both skid entries now stay in place until taken, and the head is picked by an index. Their clock enables take only `rx_read`, which depends on registers and the FIFO's empty flag. The head's sof, eof and good are registered beside the head check, so the take decision does not wait for the index select.
- Seed 3 ran from the state through seven LUTs into `scan_issue` and on to the table EBR. The lookup state is kept in a register of its own (`in_lookup`), and the scan's end compare (`scan_more`) is registered with the index steps. A new descriptor count reaches the compare a cycle late. The count changes only in a lookup hit and a preload start, and both start a table load, which holds the scan off in that cycle. A scan that runs through a lookup hit is reset in the next cycle unless the slot was preloaded, and a preloaded slot has finished its scan. Assertions check both registers and that last rule.
- Seed 2 ran from `fail_q` through `fail_same`, `s1_live` and `write_context` into the forward select of `context_q`. The context write and the forward select are now registered from the next values of their terms, as the acceptance already was. The forward select is one LUT of four registers (`forward_base`, `write_base`, a kept copy of `hold` and the doomed flag). Assertions compare both with the decision.
- Seed 4 ran from `d_context` to the place-0 staging memory 41 columns away (8.03 ns of routing). Each of the eight staging memories now has its own kept copy of the read address.

The first version of the scan compare also followed the count in the lookup cycle itself, which put the tables' bank match into `scan_more` (8.94 ns out of context), and the first version of the context write took the swept-slot lookup into `write_base` (7.59 ns). Both were taken out again before the runs in the table. No change alters the walker's or the store's cycle behaviour.

Out of context we ran `make ooc UNIT=pusch_walk_top FREQ=123` and the store's commands above, on seeds 1 and 2 each.

| Clock | Target (MHz) | a42a282, seeds 1 and 2 | c7df7d8, seeds 1 and 2 |
|---|---|---|---|
| `pusch_walk_top` walk | 123 | 128.12, 131.96 | 125.03, 128.60 |
| `pusch_walk_top` core | 123 | 190.95, 183.96 | 181.62, 185.19 |
| `pusch_store` walk | 123 | 128.06, 122.29 | 127.03, 126.73 |
| `pusch_store` tx | 184 | 180.83, 197.36 | 188.39, 206.48 |
| `pusch_store` core | 164 | 237.98, 182.05 | 208.38, 216.08 |

```
pusch_walk_top, a42a282, seed 1: head_check -> accept (4 LUTs) -> skid_count -> skid_head            7.81 ns
pusch_walk_top, c7df7d8, seed 1: walk_committed -> head_hit -> load_restart -> in_use_now -> walk_committed  8.00 ns
pusch_store,    c7df7d8, seed 1: a_entry -> sweep_held_again -> a_unusable -> accept_base_re                7.87 ns
pusch_store,    c7df7d8, seed 2: doomed -> lowest_group -> lowest_doomed                                    7.89 ns
```

The out-of-context figures move within the spread between seeds, so they show only that the units still meet 123 MHz and that the removed paths do not return. The walker's worst path is now the tables' commit loop, where a commit request in the lookup cycle needs the claim of that cycle, and the store's are in the abort sweep, which we did not change.

In synthesis `pusch_walk_top` has 4,584 LUT4, 416 CCU2C and 5,901 flip-flops (4,583, 412 and 5,898 at a42a282) and `pusch_store` 6,523 LUT4, 342 CCU2C and 7,327 flip-flops (6,497, 343 and 7,290). The image has 28,693 LUT4, 7,245 CCU2C and 48,777 flip-flops against 28,747, 7,232 and 48,737.

### Whole device

We ran `make seeds SEEDS="1 2"` on c7df7d8. Both seeds routed (router2 94 and 68 iterations), hold is met and the crossing check passes on both. The walk clock rose on both seeds but is not met, and the other clocks moved with placement, because their logic did not change.

| Seed | Commit | core | walk | tx | rx | LUT4 sites | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| target | | 122.88 | 92.17 | 138.27 | 138.27 | | |
| 1 | a42a282 | 82.95 | 81.43 | 143.72 | 130.33 | 52,933 | 48,737 |
| 2 | a42a282 | 81.31 | 77.00 | 137.12 | 123.87 | 52,933 | 48,737 |
| 1 | c7df7d8 | 90.32 | 85.84 | 151.72 | 112.47 | 52,915 | 48,777 |
| 2 | c7df7d8 | 82.94 | 83.21 | 141.84 | 127.86 | 52,915 | 48,777 |

None of the four paths above came back. The worst walk paths of c7df7d8 are both in the store write port:

```
seed 1: write_port.hold (94,61) -> u0 -> accept_base_re -> need_x (66,72) -> need_y -> open_first (97,65) -> c_fields   11.65 ns, 9.99 ns routing
seed 2: write_port.stall (91,52) -> head_advance -> ahead_load -> llr_fifo.pop -> prefetch held_word CE (118,75)         12.02 ns, 10.90 ns routing
```

The stall register drove the decision and, through the store's head and ahead registers, the LLR FIFO's prefetch at the far end of the store. The pop now takes its own kept copy of the stall (`stall_pop`, 6c88927). The seed 1 path is the decision loop itself, spread over 31 columns, with `hold` at its start. A copy of `hold` for the context write came with c7df7d8, and the rest of its fanout is the RE logic of the decision, which we left as it is.

We ran the two seeds again on 6c88927 (52,984 LUT4 sites, 48,778 flip-flops). Both routed (router2 221 and 124 iterations), with hold met and the crossing check passing.

| Seed | Commit | core | walk | tx | rx |
|---|---|---|---|---|---|
| 1 | 6c88927 | 85.25 | 85.81 | 141.28 | 119.63 |
| 2 | 6c88927 | 89.08 | 80.85 | 133.10 | 123.50 |

No walk path runs through the pop any more. Seed 1 is limited by the RX FIFO's read side, from the receiver's `header_current` through the FIFO's pop into its prefetch registers 23 columns away, and seed 2 by the same decision loop as seed 1 of c7df7d8, now into the ready pages:

```
seed 1: rx.header_current (28,49) -> entry_fifo.pop (28,38) -> prefetch fetched (5,35) -> held_word (10,16)                11.65 ns, 10.17 ns routing
seed 2: write_port.accept_base_re (88,51) -> u0 (88,63) -> need_x (70,72) -> need_y -> page_available (99,75) -> ready   12.37 ns, 10.35 ns routing
```

So the walk clock of the whole device is now set by the store write port's decision loop, from the registered acceptance and `hold` through the RE logic to the page and context registers, spread over about 30 columns of the write port, and by the RX FIFO's pop, which is not in the walker. Seed 2 lost 2.4 MHz against c7df7d8, and we take that for placement, because the two netlists differ by one flip-flop and by 57 LUT4 that synthesis mapped differently. Cutting that loop needs a smaller region for the decision or fewer LUT levels between the acceptance and the page test, and we did not attempt it here.

Every step passed `make lint`, the walker and store unit testbenches and the synthesis of its unit. On c7df7d8 and on 6c88927 `make sim` gave 80 passes and idft_orders as its listed miss, with the figures of tests/known_misses.txt (62.45 us, four CBs), and `make unit-walker` (53 checks, 18 faults caught) and `make unit-store` (9 runs, 3 faults caught) passed on the last commit. Each new assertion was run once against a planted fault in a copy of the RTL. The context write without its doomed flag failed only in the exhaustion run of the store testbench, the forward select without its valid term failed in the run of seed 1, and the scan end compare stepped by two and a lookup state that never clears failed in the walker testbench.

Not checked:

- The assertion for a scan that runs through the lookup of a preloaded slot never failed. In the walker testbench no scan is active at any lookup, even with the scanner reset removed, so that rule rests on the reasoning above. The same goes for the forward select's slot-start term, whose removal failed no run.
- The stall copy of 6c88927 was not placed out of context.
- The tables' commit loop, now the walker's worst path out of context, and the store's decision loop behind `hold` were left as they are.

## Walk clock paths, second round

After the first round the whole-device walk paths were the store write port's decision loop and the RX FIFO's pop, and out of context the walker's worst path was the tables' commit loop. We removed the cause of each.

- The store's page decision (the page test, the ready pages, the missing-page term and `hold`) now starts from its own kept copies of `hold` and `accept_base_re` (`hold_page`, `accept_page_re`), so the placer can keep it beside the free list. The RE logic keeps the originals.
- The context's page fields in the sweep copy (`page`, `open_first`, `pending_first`, `open_paged`) and the two flushed pages are put together in stage C from a registered page-taken flag, the page taken and the fields from before the decision. The decision now reaches three flag registers instead of about 50 field bits of `c_fields` and `c_flush_page`. Assertions compare both with the decision's own values.
- The async FIFO's prefetched words are written into a ring of three head registers, and the head is picked by a registered index. The pop drives only the index and the counts, and no longer the enables of every head register. The fetch still waits for the pop when all three registers are taken, because a fourth register would cost a word of flip-flops in both block RAM FIFOs. Empty, the levels and the head word are unchanged cycle for cycle (only the stale word shown while empty differs).
- A table request that meets the walker's lookup cycle is held for one cycle, so the commit and uncommit tests read `walk_in_use` alone and the claim of the lookup cycle no longer feeds `walk_committed`. This delays such a request and its `bank_changed` pulse by one walk cycle, which the request crossing's own latency already does depending on the clock phases.

| Clock | Target (MHz) | integ (510b96a), seeds 1 and 2 | d50b71d, seeds 1 and 2 |
|---|---|---|---|
| `pusch_walk_top` walk | 123 | 131.73, 125.72 | 126.10, 125.93 |
| `pusch_walk_top` core | 123 | 160.64, 166.33 | 161.81, 178.32 |
| `pusch_store` walk | 123 | 123.35, 128.80 | 125.41, 130.11 |
| `pusch_store` tx | 184 | 194.40, 176.58 | 181.92, 183.12 |
| `pusch_store` core | 164 | 226.19, 233.75 | 268.67, 230.57 |

```
pusch_walk_top, integ,   seed 1: head_equal -> fast_start -> in_use_now -> walk_pending                   7.59 ns
pusch_walk_top, d50b71d, seed 1: event_error_code (LSR) -> load_sent -> preload_go -> ... -> next_ready   7.93 ns
pusch_walk_top, d50b71d, seed 2: item_a2 -> head_sof -> hold_c -> event_error_valid                      7.95 ns
pusch_store,    d50b71d, seed 1: live -> a_valid -> stall                                                 7.98 ns
pusch_store,    d50b71d, seed 2: sweep_candidate -> sweep_held_again -> accept_base_re                    7.69 ns
```

The commit loop is gone from the walker's worst paths, and the store's worst walk paths are the flag lookup of the stall and the acceptance, which the decision loop no longer reaches. The later commits change simulation code only. The figures move within the spread between seeds, so out of context they show only that the removed paths do not return. Both store runs end with status 1 because nextpnr reports the tx miss as an error without `--timing-allow-fail`. Their walk figures come from complete routes.

In synthesis `pusch_walk_top` has 4,627 LUT4 and 5,919 flip-flops (4,646 and 5,918 at integ) and `pusch_store` 6,538 LUT4 and 7,287 flip-flops (6,554 and 7,328). The image has 28,834 LUT4, 7,235 CCU2C and 48,789 flip-flops against 28,868, 7,234 and 48,826.

`make lint`, `make unit-walker`, `make unit-store`, `make unit-common` and `make synth` passed. Each new store assertion failed once against a planted fault in the RTL (the copy's page test without `need_x`, `open_first` without its paged test, the flushed page without its pick). In the walker testbench no request ever meets a lookup cycle, so the hold is not exercised there, and the claim-cycle assertion did not fail when the lookup gate was removed. Inverting the gate made the held-request assertion fail. The first `make sim` of d50b71d failed power_up_random and power_up_rx_clock_late on that assertion, because the registers power up at random before the first table reset, so the table checks are now armed by that reset. On 41b9ae9 `make sim` gave 96 passes and idft_orders as its listed miss (62.45 us, four CBs).

Not checked:

- The whole device was not placed with these changes, so whether the two whole-device paths are gone there is not known.
- Seeds 3 and 4 were not run.
- The held table request is reached by no unit test. Whether the top-level cases reach it was not measured.
