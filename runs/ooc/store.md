# Paged store out of context

We synthesized and placed `pusch_store` alone, with its LLR FIFO, page memory, completion queue and freed-page FIFO, on LFE5U-85F-8BG381 (Yosys 0.69 `read_slang` and `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--out-of-context --placer static`, seed 1). `make ooc` puts one frequency on every clock, and the store has three, so we ran nextpnr directly with a pre-pack script that constrains each clock a third above its frequency:

| Clock | Logic in the store | Frequency | Constraint |
|---|---|---|---|
| clk_core | LLR FIFO write side | 122.88 MHz | 164 MHz |
| clk_walk | write port, allocator, contexts, sweep | 92.16 MHz | 123 MHz |
| clk_tx | reader, funnel, output FIFO | 138.24 MHz | 184 MHz |

## Commands

The file list holds `rtl/pusch_pkg.sv`, `rtl/common/reset_sync.sv`, `rtl/common/sync_bit.sv`, `rtl/common/async_fifo.sv` and the six files of `rtl/store/`, package first. The pre-pack script holds the three constraints of the table above.

```
yosys -p "read_slang -D SYNTHESIS -f store.f --top pusch_store; \
  synth_ecp5 -nowidelut -top pusch_store -json pusch_store.json; tee -o stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --out-of-context --seed 1 \
  --pre-pack clocks.py --json pusch_store.json --report report.json --detailed-timing-report -l pnr.log

# clocks.py
ctx.addClock("clk_core", 164)
ctx.addClock("clk_walk", 123)
ctx.addClock("clk_tx", 184)
```

## Runs

The first netlist did not fit at all. The tile staging was a two-dimensional array, which Yosys left as flip-flops and multiplexers, and the free list went to a block RAM.

```
22345   LUT4
15175   TRELLIS_FF
  378   TRELLIS_DPR16X4
  104   DP16KD
```

We split the staging into seven one-dimensional LUT memories (one per RE place of a tile) and forced the free list into LUT memory. The next netlist placed and routed, but the walk side failed by a factor of four:

```
Info: Max frequency for clock 'clk_core': 147.95 MHz (FAIL at 164.02 MHz)
Info: Max frequency for clock 'clk_walk': 32.83 MHz (FAIL at 123.00 MHz)
Info: Max frequency for clock   'clk_tx': 106.11 MHz (FAIL at 184.03 MHz)
```

The walk path (30 ns, about 50 nets) ran from the stage register through the context memory read, both REs of the entry one after the other (each with an 18-bit add and compare), the page allocation with a 768-deep LUT memory read, and on to the flags and the free-list counters. The tx path (9.4 ns) was the funnel, where the fill count went through two carry chains before the 14-way rotation. The core path was the Gray decode of the LLR FIFO's 11-bit pointer, a chain of ten XORs in the shared FIFO.

We then made these changes, each checked with the smoke testbench before the next:

- The context is counted down in LLRs, so the CB-end test compares against Qm and 2 Qm instead of adding.
- The context read is registered in its own stage, and the state written by the decision stage is forwarded when the next entry has the same context.
- Two free pages are kept ready in registers, so an allocation takes a register and the refill reads the free-list memory a cycle later.
- A slot's first context is built from the table in the read stage.
- Every decision for both REs of an entry is taken from the context at the entry's start. This relies on every CB having at least two REs, which the store enforces by aborting a table with a shorter CB.
- The funnel's fill level is worked out at issue time from the LLR counts, and the rotation is registered ahead of the merge with the left-over LLRs.

| Clock | Constraint (MHz) | Required (MHz) | First routed netlist | After the context stage split | Before this round |
|---|---|---|---|---|---|
| clk_core | 164 | 122.88 | 147.95 | 166.17 | 146.01 |
| clk_walk | 123 | 92.16 | 32.83 | 38.10 | 41.78 |
| clk_tx | 184 | 138.24 | 106.11 | 113.57 | 108.00 |

The walk path then started at the stall decision, which gated every action of the decision stage, and ended at the completion queue's write pointer through the token's push and the sweep's arbitration. On the tx side the freed-page FIFO's full flag and the output credit fed the issue decision combinationally. The clk_core path was the serial Gray decode in the shared FIFO, and it moved between 146 and 166 MHz with placement.

## Closing the walk and tx clocks

Each step below was checked with the smoke testbench (now with entries back to back, so the write port has to take one every walk cycle) before the next. Between routed runs we ranked paths on the synthesized netlist by LUT levels, because a routed run took 15 to 20 minutes.

On the walk side the decision stage kept only the loop through the context, and everything else was taken out of it:

- The stall is a register, set a cycle ahead from the flags as they are. The entry in stage B can only change them for its own context or, by a parity abort, when it is a token meeting a full queue or the second abort token, or when no page is ready. A slot start behind such an entry is held for a cycle to look again. A held entry sees the sweep's clear a cycle late, which lengthens a stall and adds none.
- The doomed, live and dropped-slot flags and the acceptance of the entry are registered as the entry enters stage B, from the flags' next values. A missing page dooms the parity a cycle after the entry that found it, and the entry behind learns of it from that register.
- The context keeps the compares it needs (LLRs left equal to Qm or 2 Qm, last CB, all CBs done, next CB short, page needed in either half, nothing pending), each updated from values worked out beside the decision, together with E of the long CB and its compares. A token is decided from the context at its start, apart from the RE logic, because a token carries no REs.
- The completion push is registered, and the queue counts as full one entry early while a push is on its way. The sweep reads its entry a cycle ahead of its go, keeps one sweep in flight, picks the lowest doomed context from a register, and keeps its counts in the sweep copy, worked out when the copy is written.
- The staging memories, the link writes and the sweep copy are written a stage after the decision, and the LLR rotation moves with them. Each is read only after further cycles (the context's next tile, the CB's completion entry, the sweep of a doomed context).
- A page from the free-list FIFO is fetched into a register a cycle before it joins the two ready pages, and the write port takes the group reset from a register.

On the tx side the issue decision was rebuilt from registers:

- Both credits are registered. The output credit keeps one place of the output FIFO spare, and the freed-page credit keeps four places for pages still in flight. The old check read the full flag two cycles before the write, so a chain of frees could have been dropped by a full FIFO.
- The CB flags (more CBs, aborted, last of the entry) and the row length are registered, and BLOCK waits two cycles after the CB changes.
- The link table is read in two cycles from three banks of 256, and a pair that moves on to a linked page waits while the link of a new page is still on its way. That costs at most one cycle per CB.
- The page has its own register with its loads decoded beside the state machine, the last-row and page-end flags are kept, and the funnel's rotation masks are worked out a stage after the issue.
- The tx side of the reset group comes from a register, which also gives the freed-page FIFO a reset from a flop as that FIFO expects.

## Results

We reran the RTL from before this round with the same commands. Its figures differ from the record above (clk_core 97.24, clk_walk 45.52, clk_tx 98.26 MHz), and we take the rerun as the baseline. From the first commit of this round on, the run also takes the shared FIFO as committed at the time, which compares its pointers in Gray code, so part of the clk_core gain is not the store's.

| Clock | Required (MHz) | Target (MHz) | Rerun before this round | First commit | Second commit | Third commit | Final |
|---|---|---|---|---|---|---|---|
| clk_core | 122.88 | 164 | 97.24 | 177.46 | 176.68 | 162.23 | 168.55 |
| clk_walk | 92.16 | 123 | 45.52 | 97.36 | 101.73 | 105.79 | 99.08 |
| clk_tx | 138.24 | 184 | 98.26 | 107.69 | 140.49 | 146.82 | 153.92 |

```
Info: Max frequency for clock 'clk_core': 168.55 MHz (PASS at 164.02 MHz)
ERROR: Max frequency for clock 'clk_walk': 99.08 MHz (FAIL at 123.00 MHz)
ERROR: Max frequency for clock   'clk_tx': 153.92 MHz (FAIL at 184.03 MHz)
  walk: group reset register -> blocked -> s1_open -> u0 -> u1 -> cx0 -> take_fresh -> work -> context_main  10.09 ns
  tx:   page memory EBR DOB (4.26 ns clock to output) -> captured                                           6.50 ns
  core: llr_fifo.sync_read_gray[0] -> read_binary_seen, ten LUT levels                                     5.93 ns
```

The final run differs from the third commit only on the tx side, so the walk figures of the two (99.08 and 105.79 MHz) show how much placement alone moves the walk clock. Both device clocks are met out of context in every run from the second commit on, and clk_core meets its margin. clk_walk and clk_tx do not reach a third above their clocks.

- The walk path is now the context loop itself: the forwarded context, the decisions for both REs of an entry, the page taken or missed, the next-state choice and the context write. It is about eight LUT levels, and routing is most of its delay. It cannot be cut without a bubble between entries of one context, which the store write does not allow. A smaller placement region for the write port, or a decision table read from the stored flags in one LUT level, are what we would try next.
- The tx path is now the page memory's own output delay (4.26 ns from clock to output) and the route to the capture register. The EBR's output register would take most of it, at one more cycle of read latency. The output credit (6.81 ns) and before it the issue decision into the page load (7.12 ns) were the paths of the last two runs.
- The clk_core paths are both in the shared FIFO's write side: the serial decode of the read pointer (ten LUT levels, 5.93 ns) and, in the third commit's run, the write address of the FIFO's block RAM waiting on a full flag built from the reset and peer-running flags combinationally (6.16 ns). A balanced decode and a full flag registered together with those reset terms would give the clock a steady margin.

## Behaviour

None of the added stages gives the write port a bubble. The stall is the only hold on the input, and it is still set only for a slot start whose context holds an earlier slot, or behind an entry that may abort the slot's parity (a token meeting a full queue, the second abort token, or no ready page), which is the abort path anyway. A stall ends a cycle later than before. In the smoke testbench, with the LLR FIFO kept full, the write port took an entry in every cycle but 9 of 41,703 (4 before), all of them slot starts behind an unswept context.

The abort and verdict order holds. Data and abort entries reach the completion queue through one push register in the order they were decided, a context is swept only once it is doomed, and a doomed context takes no further data push. A missing page dooms the parity a cycle later than before, and the entry behind the one that found it is discarded through that register, so the same CBs are aborted. A token is decided from the context at its start, which relies on tokens carrying no REs, as the package states.

The reader spends two cycles per CB in BLOCK and at most one cycle per CB on a link that is still being read. The output FIFO keeps one place spare, and a chain of freed pages is returned every third cycle instead of every cycle. The tx side enters and leaves the reset group a cycle later, and the write port a cycle after the FIFOs.

We ran the top-level testbench on its 18 cases with this store (third and final commits) and with the store from before this round, building it by hand as its make fragment does, because `make sim` does not run it yet. Thirteen pass with both. Five fail with both, on the same errors outside the store (idft_orders, lane_slip, largest_e, lost_clock and tp_ptrs_boundary), and store_exhausted passes only with the new store, where the old one kept 146 pages after the traffic. We take that to be the freed-page credit above. The worst CB latency grows by 3 to 8 cycles of 61.44 MHz in most cases and by 24 in mu_mimo16.

## Resources

| Resource | Target | Before this round | Final |
|---|---|---|---|
| LUT4 (synthesis) | | 7,737 | 8,361 |
| CCU2C (synthesis) | | 270 | 306 |
| DPR16X4 (synthesis) | | 686 | 710 |
| TRELLIS_COMB (nextpnr) | 9,500 | 12,637 | 13,479 |
| TRELLIS_FF | | 6,657 | 7,552 |
| DP16KD, page memory | 96 | 96 | 96 |
| DP16KD, LLR FIFO | | 7 | 7 |

The flip-flops grew with the registered decisions and the stage after the decision, and the LUTs with the kept flags and the second sweep stage. The store is further over its LUT target than before.

Most of the excess is still LUT memory. The link table and the free list each fit one EBR, and the link table's read is now registered, which an EBR gives for free (Yosys put it in one until we forced LUTs). Together they would save about 1,500 LUTs but take the store to 105 EBR against the 103 it has. The LLR FIFO could give one back, because its 110-bit entry carries a 16-bit timestamp that only tokens use and LLRs that only REs use. Overlaying the two makes 94 bits, or 6 EBR, which leaves room for the link table alone. We did not make that change, because the timestamp of every entry reaches the sweep copy and so the abort headers, and that needs checking against the model first.

## Output registers and block RAM for the LUT memories

At the start of this round the tx clock waited on the page EBR's clock-to-output delay, the walk clock on the context loop and on the group reset's fanout into the stall, and the store took 13,479 LUT4 sites, about 2,800 of them in LUT memory. We made the changes below in the three commits of the results table. Each step was checked with the smoke testbench, which now also writes a trace of the store's ports (every header and word taken by the framer, every error and extra-RE count, every change of the free-page count and the throttle). The trace was compared line by line with that of the RTL before the step. Each commit then passed `make lint`, `make unit-common` and `make sim`, except one line of the first, which changes only a compare for tables that the store rejects and was checked with the smoke testbench and lint alone.

On the tx side:

- The page memory is built from DP16KD in their 1,024 x 18 mode, placed directly with the port B output register, because Yosys never enables that register. A bank is three blocks of 1,024 lines, each two EBR wide, so the count stays at 96. The clock-to-output delay falls from 4.26 to 0.70 ns, and the read takes five cycles from the line, so the reader's slots wait one more cycle (LATENCY 6). Only 24 blocks per half are combined, in groups of four.
- The funnel rotates with a barrel of four 2:1 stages (by 1, 2, 4 and 8 lanes, modulo 14), and the lanes past the pair are cleared with a mask that is rotated in the slot pipeline.
- The two credits are one register, the output FIFO's empty flag is registered, and the count of places taken is worked out one up and one down ahead of the issue and the pop.

On the walk side:

- The stall is one register, computed together with the next group reset, and the acceptance is registered from the next values of its terms. Stage B adds only the stall and a page missed in the last cycle, which share one register.
- The context memory is written in stage C, and stage A takes the result held for stage C when it reads the same context. When the next entry has the same context, the decision's result goes straight into its context register, so the decision starts from flops.
- The context keeps the next tile's word in the other half and its page flag, flags for tile places 5 and 6, and which place-0 memory the open tile uses. A slot's first context compares e_short with 0, Qm and -Qm (modulo 2^18) instead of adding E_long first, 3 Qm comes from a table, and a token's verdict uses the kept all-done and none-pending flags.
- The sweep copy keeps whether anything is pending, unopened or unreleased. The context's flags for the sweep are read a cycle early, from registers alone. The lowest doomed context is found by groups of four. The second commit also read the sweep copy itself a cycle early, but Yosys turned that read back into a registered address on the LUT memory, which gives the same netlist as the plain read, so the last commit reads it as before.
- Every RE is staged in stage C, and a closed tile is read back from the staging in a new stage D before the page write. Place 0 has two memories that alternate from tile to tile, so the first RE of the next tile never overwrites the tile that is being flushed. This removes the multiplexers that merged the entry's own REs into the flushed tile (about 800 LUTs).
- The link table and the free list are one EBR each. The link table is read through the output register, so its read still takes two cycles. The free list is read through the output register at the head that the FIFO will have in the next cycle, so a page still arrives a cycle after its fetch. A page written to that head in the same cycle is missed by the EBR read, and it comes from a bypass register instead.

In the shared FIFO:

- The Gray decode is built from the parities of four-bit groups, kept as nets of their own. Without them synthesis folded the decode into one chain of ten LUTs while it recovered area.
- The full flag is one register for the held reset, the peer's running flag and the pointer compare, and only the two resets that can start in the same cycle are added after it, so the memory's write enable is one LUT from flops. For that, the third stage of the write side's running synchronizer is a flop of the FIFO itself, with the same reset.

## Results of the third round

All runs are seed 1 unless marked. The second seed shows how far placement alone moves the walk and tx clocks.

| | Target | Before this round | 7e5f57a | 8fabd90 | 8fabd90, seed 2 | 8c9bf47 | 8c9bf47, seed 2 |
|---|---|---|---|---|---|---|---|
| clk_core (MHz) | 164 | 168.55 | 171.79 | 237.76 | 252.21 | 254.39 | 242.60 |
| clk_walk (MHz) | 123 | 99.08 | 108.74 | 121.30 | 103.08 | 118.25 | 128.16 |
| clk_tx (MHz) | 184 | 153.92 | 163.08 | 155.67 | 151.03 | 164.26 | 146.71 |
| TRELLIS_COMB | 9,500 | 13,479 | 10,354 | 9,753 | 9,753 | 9,486 | 9,486 |
| TRELLIS_FF | | 7,552 | 6,003 | 5,804 | 5,804 | 5,858 | 5,858 |
| TRELLIS_RAMW (DPR16X4) | | 710 | 426 | 426 | 426 | 446 | 446 |
| DP16KD | | 103 | 105 | 105 | 105 | 105 | 105 |

```
Info: Max frequency for clock 'clk_core': 254.39 MHz (PASS at 164.02 MHz)
ERROR: Max frequency for clock 'clk_walk': 118.25 MHz (FAIL at 123.00 MHz)
ERROR: Max frequency for clock   'clk_tx': 164.26 MHz (FAIL at 184.03 MHz)
  walk: llr_fifo EBR DOB (4.26 ns) -> fifo_entry -> config_select -> sweep_context     8.46 ns
  tx:   block_more -> issue -> page load enable                                        6.09 ns
```

The store now fits the specification's 9,500 LUT4 sites, and clk_core keeps a wide margin. clk_walk reaches a third above its clock on seed 2 only, and clk_tx on neither seed, although both device clocks are met in every run.

- The walk path of the final run starts at the LLR FIFO's EBR, which has no output register, and goes through the slot-start test of the FIFO's head to the configuration address and the sweep's context. The runs between the commits ended in turn on the decision loop, on the sweep's entry (the 32 to 1 flag reads and the dropped-slot compares of config_data) and on this path, all between 8.2 and 9.0 ns, so no single change will now give the third. Reading the LLR FIFO through its output register would take the first of them, at one more cycle between the FIFO and the configuration address.
- The tx paths are the reader's issue decision into the page register's load and, in other runs, into the count of output places taken. The page EBR path is gone.
- ABC maps the whole store against the delay of its deepest path, whichever clock that path is on, and then relaxes every other path up to that delay to save area. The tx logic is therefore mapped to about as many LUT levels as the walk logic, which is why the tx figure moved down in some runs after the page EBR path had gone. In the whole device the IDFT's deeper logic sets that delay, so these out-of-context figures are likely to be better than in context.

The store's behaviour at its ports is unchanged. The smoke testbench's traces are equal line for line to those of the RTL before this round, apart from one extra step of the free-page count (7, then 6) where a page now comes back a tx cycle later, and its peaks and final counts are the same. The top-level testbench passes its 22 CI cases with the 3 listed misses, as before, and on the whole tree at 4287ac7, with the other units' changes of the same evening, it passes 25 cases with the one listed miss (idft_orders). A CB's first word leaves one tx cycle later than before, because of the page EBR's output register, and a tile reaches the page memory one walk cycle later, which the reader never sees, because it reads a CB only after its completion entry has crossed. With the rest of the design as it stood at the start of this round, the whole image still synthesizes and packs (`make synth pack`: 67,270 of 83,640 LUT4 sites and 194 of 208 EBR).

The new simulation assertions compare the kept flags with their fields (now also for tokens), the fetched page with a plain copy of the free list, and the sweep's flags with the context's. Each was seen to fail on a planted fault in a copy of the RTL (a wrong next page flag, the bypass removed, the sweep's address taken from the lowest doomed context alone). The port trace caught a single place-0 memory (30,775 wrong LLRs in the smoke testbench) and, in the second commit, the early read of the sweep copy without its stage C bypass (different abort headers).

## Not checked here

- nextpnr does not time paths between clocks, so the crossings (LLR FIFO, completion queue, freed-page FIFO, link table, page memory, epoch and reset synchronizers) are not bounded in these runs.
- Only seed 1 was run before the third round, and seeds 1 and 2 in it. The design was not placed in context.
- The smoke testbench lives in the build directory. It covers what it did before, now with entries back to back, and in addition a context's next slot right behind its last one (finished and unfinished) and the read rate in long CBs. Simulation assertions in the write port check the kept flags against their fields, the registered acceptance and flags against the decision, and that the sweep never goes for a context that is not doomed. Each was seen to fail on a planted fault.
- In the third round the smoke testbench also writes the port trace described above. The same-cycle terms of the sweep's early flags (a slot starting, a sweep clearing or a release in the context that the sweep picks) never occurred in it, and the assertion on those flags would report them if they differed.
- The gate-level smoke case and the four-state run (`make sim-gate`, `make sim-x`) were not run with the placed DP16KD. The testbench's DP16KD model covers the 18-bit mode with the output register and the output clock enable that the store uses.
- Nothing relies on what an EBR returns when one address is read and written in the same cycle, because the free list's bypass covers that case, but the hardware's behaviour there was not checked.

## Output register behind the LLR FIFO and a registered issue

We started from 2a0a75d, whose store RTL equals that of 8c9bf47, and reran it with the commands above on seeds 1 to 4. Seed 1 repeated the figures of the last table (walk 118.25 MHz, tx 164.26 MHz). Seed 2 gave walk 116.67 and tx 142.01 MHz instead of 128.16 and 146.71 MHz, which we could not explain, so the rerun is the baseline. The two paths to remove were these:

```
  walk: llr_fifo.memory.0.1.DOB0 (4.26 ns) -> entry_valid -> config_select -> sweep_context   8.46 ns
  tx:   block_more -> link_valid -> issue -> page_is_last -> page CE                           6.09 ns
```

On the walk side the write port now takes its entries from a register behind the LLR FIFO, in `pusch_store`. The FIFO is popped whenever that register is empty or the write port takes its entry, so a stall holds the entry in the register and the next one stays in the FIFO. The write port still takes an entry in every cycle outside a stall, and each entry reaches it one walk cycle later. Two paths that came up once the FIFO path had gone were also shortened:

- The test for a table with an unusable CB size is made on the configuration as it arrives and kept beside it, so the table select of stage A no longer feeds its 18-bit compare.
- The dropped-slot compares of the sweep gate only its push. The sweep's entry takes the configuration's fields whenever its context is not live, because an entry is only used when it is pushed.

On the tx side the issue decision is a register. Its next value is worked out from the values that the state machine's registers (state, block flags, row and pair flags, link flags, credits, cut) will hold in the next cycle, case by case, so the reader issues in the same cycles as before. Three row flags (remaining at most 28, row + 2 equal to Qm, row_base + 3 Qm above 32) are kept as registers beside their fields for that. The freed-page credit is now read from its own register, one cycle older than before, so its threshold drops from 12 to 11 FIFO places. A pair's page then reaches the freed-page FIFO at most four cycles after the level that let it issue, and the 16-place FIFO keeps five places for pages in flight.

| Clock | Target (MHz) | Before, seeds 1 to 4 | e9dec71, seeds 1 to 4 |
|---|---|---|---|
| clk_core | 164 | 254.39, 280.27, 243.25, 248.08 | 219.78, 256.34, 256.81, 253.61 |
| clk_walk | 123 | 118.25, 116.67, 116.16, 130.91 | 126.95, 132.12, 113.19, 125.11 |
| clk_tx | 184 | 164.26, 142.01, 163.27, 139.10 | 168.78, 152.49, 166.86, 156.27 |
| TRELLIS_COMB | 9,500 | 9,486 | 9,481 |
| TRELLIS_FF | | 5,858 | 5,973 |
| DP16KD | | 105 | 105 |

```
Info: Max frequency for clock 'clk_core': 219.78 MHz (PASS at 164.02 MHz)
Info: Max frequency for clock 'clk_walk': 126.95 MHz (PASS at 123.00 MHz)
ERROR: Max frequency for clock   'clk_tx': 168.78 MHz (FAIL at 184.03 MHz)
  walk (seed 1): hold -> u0 -> u1 -> need_x -> page_available -> ready                      7.88 ns
  walk (seed 3): all_done -> u0 -> u1 -> need_y -> fail -> work -> context_q                8.84 ns
  tx (seeds 1, 2, 4): current.qm -> row_base + qm (CCU2C) -> page_end_at -> page_end_step    5.93 to 6.40 ns
  tx (seed 3): page_end_step -> last_row -> issue                                            5.99 ns
```

The walk clock now meets its third of margin on three seeds of four, and the FIFO and table paths are gone from every run. The tx clock gains 4 to 17 MHz but still misses 184 MHz on every seed. The DP16KD instances keep their names and count. Of the 115 added flip-flops, 111 are the head register and its valid flag.

- The walk paths left are the decision loop itself, from the registered acceptance and the context flags through the RE decisions and the page test into the next context, between 7.6 and 8.8 ns with routing at about three quarters of it.
- The tx paths left end in the kept row flags, whose next values still add row_base and Qm in a carry chain, and in the issue register behind them.

We also tried two further steps on the tx side and did not keep them, because neither gave a better figure on the same seeds and the walk clock moved down with the placement:

| Variant | clk_walk (MHz) | clk_tx (MHz) |
|---|---|---|
| The row flags set from per-entry limits (32 - 4 Qm) without adders, seeds 1 and 2 | 116.66, 128.83 | 171.70, 153.82 |
| and the output FIFO's empty flag set a cycle ahead of a group reset, seeds 1 to 4 | 116.40, 95.17, 109.43, 122.84 | 151.86, 155.62, 159.06, 155.38 |

The walk logic is the same in both variants as in e9dec71, so the walk figures of these runs (95 to 129 MHz) show how far placement alone moves that clock.

The store's ports behave as before. `make sim` passes the 25 CI runs with idft_orders as its listed miss, and every run's received frames are equal, byte for byte, to those of the same run on 2a0a75d. The worst latency of a run grows by at most one 61.44 MHz cycle. The write port never stalls in any CI run, so we also drove the store alone with a scratch testbench in the build directory, which sends a context's next slot right behind its last token (about 310 stall cycles and 250 cycles with the head register held per run), aborts about one slot in six and throttles the framer's ready. Over ten seeds its traces of the framer's headers and words, the completion queue's entries, the errors and the final page counts were equal to those of 2a0a75d. Removing the hold of the head register in a copy of the RTL lost a slot-start entry there, and the run timed out with different traces.

With these changes the whole image still synthesizes and packs (`make synth pack`). It takes 49,209 of 83,640 LUT4 sites (49,102 at 2a0a75d), 44,646 flip-flops (44,531), 206 of 208 EBR and 116 multipliers, and its DP16KD and MULT18X18D instances have the same names as in the netlist of 2a0a75d.

The new simulation assertions compare the registered issue with the decision taken from the registers of the same cycle, the kept row flags with their fields, and the kept table test with the table in stage A. Each failed on a planted fault in a copy of the RTL: the issue without the block's settle flag, the row flag of the next row taken from the current one, and the table test taken from the previous entry.

Not checked here:

- The head register's hold is exercised only by the scratch testbench, which is not part of `make test`.
- The variants and the seed counts above are all that was run. The store was not placed in context, and the crossings were not timed.
- `make sim-gate` and `make sim-x` were not run with these changes.

## Address copies per group of page blocks

In the whole-device runs of 9f01701 the tx clock reached 74.5 to 84.4 MHz. The floorplan puts the 96 page EBR in the two lower EBR rows from x = 4 to 111, and on three seeds the worst tx path was the reader's single `read_line` register driving the row address of all of them. On the fourth it started at the tx domain reset register of the control unit, at the left edge, and ended in the reader's count of output places.

```
  seed 1: read_port.read_line -> pages.g_half[0].g_block[19].high_part.ebr.ADB4     11.85 ns, 11.28 ns routing
  seed 3: core.tx_reset (2,90) -> (118,59) -> tx data_ready -> read_port.pop -> reserved   12.58 ns, 11.29 ns routing
```

We made these changes:

- Each half of the page memory has six groups of four blocks (eight EBR, about ten columns). Every group gets its own registers for the bank and line, and decodes and delays its own block selects. Identical registers are merged by Yosys, so the processes that load them carry `(* keep *)`.
- The copies add a cycle, so a word arrives six cycles after the line and the reader's slot pipeline is one stage longer (LATENCY 7).
- The reader's count of places taken is cleared from a local register of the group reset, one cycle late at both ends. A simulation assertion checks that no issue, pop or drop happens in the cycle after the group reset ends, which is what makes the late clear safe.
- The reader takes the framer reset from a register in `pusch_store` instead of `tx_reset` itself. That register rises in the same cycle as the tx side of the group reset, which clears the cut and frame flags anyway, and an assertion checks that it never stands outside the group reset.

In the synthesized image (`make synth`) the page EBR take their row address from 12 distinct flip-flops, and there are 144 line, 36 bank and 96 select flip-flops in the copies. The 206 DP16KD and 116 MULT18X18D instances have the same names as in the netlist of 9f01701, and `make pack floorplan` places every one of them.

The extra cycle is absorbed by the reader's own flow control. The output credit counts each slot from its issue until its item is popped or dropped, so a longer pipeline only lengthens the loop from issue to pop, to about 11 cycles against the 15 places that the credit allows, which still lets a long CB issue a pair in every cycle. We did not measure the read rate itself. The page of a pair still enters the freed-page FIFO two cycles after its issue, which is now the cycle in which its last line reaches the EBR, and walk can take the page only after the FIFO's pointer has crossed.

## Results of the address copies

Out of context with the commands above, against the last figures of this record (e9dec71, whose store RTL and shared FIFO are unchanged since). The runs are of the first commit of this change, whose store netlist differs from the final one only in the kept framer reset register.

| Clock | Target (MHz) | e9dec71, seeds 1 and 2 | Address copies, seeds 1 and 2 |
|---|---|---|---|
| clk_core | 164 | 219.78, 256.34 | 249.31, 252.53 |
| clk_walk | 123 | 126.95, 132.12 | 104.65, 130.02 |
| clk_tx | 184 | 168.78, 152.49 | 165.73, 156.86 |
| TRELLIS_COMB | 9,500 | 9,481 | 9,552 |
| TRELLIS_FF | | 5,973 | 6,311 |
| DP16KD | | 105 | 105 |

```
ERROR: Max frequency for clock   'clk_tx': 165.73 MHz (FAIL at 184.03 MHz)
  tx (seed 1): current.qm -> row_base + qm (CCU2C) -> page_end_at -> page_end_step   6.03 ns
  tx (seed 2): issue -> entry_next -> cut_pending -> issue                            6.38 ns
```

Out of context the page EBR are placed freely, so these runs do not show the whole-device path, and the tx figures stay within the earlier spread. The walk logic is unchanged, and its 104.65 MHz on seed 1 is placement alone. The store now takes 52 LUT4 sites more than the specification's 9,500, mostly the block selects, which are decoded in each half instead of once. The 338 added flip-flops are mostly the copies (276) and one more slot stage.

`make lint` and `make sim` pass (25 runs, idft_orders listed), and every run's frames pass against the expected files. Against an earlier CI run of the store without the copies, the worst latency of a run grows by at most one 61.44 MHz cycle (smoke_qpsk 197 to 198, tp_lengths 3,757 to 3,758). Both new assertions failed on a planted fault in a copy of the RTL, run through the same 25 CI runs. With the output FIFO's empty flag kept through a group reset, the count-of-places assertion failed at the end of the first reset in every run. With the tx side of the group reset taken from `tx_own_reset_q` alone, the framer reset assertion failed in reset_tx and lock_tx_pll, and the other runs passed.

Not checked here:

- The seed 3 path is only partly removed. The framer's ready still follows `tx_reset` combinationally and feeds the reader's pop, and the route from the control unit's reset register to the tx side is about 7 ns on its own. A tx-local reset register in the control unit or the framer would remove it.
- Two whole-device seeds only, below. Seed 1 was routed from a netlist in which Yosys had merged the reader's framer reset register with a register of `tx_reset` in the framer. The register is now kept, and seed 2 is of that final netlist, which also passes `make pack floorplan` (49,301 of 83,640 LUT4 sites, 206 EBR, 116 multipliers).

## Whole device, seeds 1 and 2

We ran `make pnr` on seeds 1 and 2 of the image with the address copies and compared them with the same seeds of 9f01701, whose RTL outside the store is the same. Both routed (57 and 80 iterations).

| Clock | Target (MHz) | 9f01701, seeds 1 and 2 | Address copies, seeds 1 and 2 |
|---|---|---|---|
| clk_core | 122.88 | 48.18, 48.21 | 57.81, 53.97 |
| clk_walk | 92.16 | 48.55, 55.39 | 56.95, 52.41 |
| clk_tx | 138.24 | 84.39, 76.66 | 88.52, 87.35 |
| clk_rx | 138.24 | 104.68, 101.96 | 95.01, 99.42 |
| clk_ctrl | 61.44 | 68.28, 69.33 | 65.34, 72.83 |

The store's read address is off the tx critical path. From the routed report of seed 1, the worst net delay from `read_line` to a page EBR fell from 11.68 ns to 6.49 ns (into a group copy) and 5.66 ns (from a copy to its EBR), and seed 2 gives 5.87 and 5.67 ns. The tx clock is now set by the control unit's reset register, which reaches the tx side after 6 to 7 ns of routing. On seed 2 that path still runs through the framer's ready into the reader's pop.

```
  seed 1: core.ctrl.resets.g_status[3].domain_reset -> core.tx_reset (7,92) -> (120,62) -> core.tx.sent_a LSR   11.30 ns
  seed 2: core.tx_reset (8,91) -> (119,60) -> tx next_valid -> read_port.pop -> output FIFO -> entry_done        11.45 ns
```

Neither report shows a hold violation. The crossing check of both runs failed on the SPI waivers, whose flop names changed again with this synthesis, and on no store crossing. The other clocks moved with placement, because no logic outside the store changed.

## Registered configuration address, local resets and registered credits

The whole-device runs of f9c547c named three store paths. On walk, seed 1 ran from the FIFO head register through the slot-start test to `config_address` and on into the walker's configuration memory, and seed 2 from the free list's `ready_count` through the fetch and the next read head into the bypass compare. On tx, seeds 1 and 3 ran from the control block's tx reset through the framer's ready into the reader's pop and on to the completion queue's `done_pointer`.

```
  walk (seed 1): store.head_valid -> config_address (3 LUTs) -> config_data LSR                       15.95 ns
  walk (seed 2): write_port.ready_count -> fetch -> free_read_next -> bypass_hit                       14.57 ns
  tx (seed 3):   ctrl tx_reset (2,60) -> tx next_valid -> read_port.pop -> entry_done -> done_pointer CE 14.19 ns
```

We made these changes, each checked with `make lint` and `make sim` before the next:

- The LLR FIFO's entries pass two registers (`ahead_entry`, then `head_entry`) on their way to the write port. The write port works out the configuration address a cycle ahead, from the values that the stall, stage B, the head and the sweep's candidate will hold, and sends it from a register. A stall holds both registers.
- The sweep's candidate context is the lowest doomed context of the cycle before. The search leaves out the contexts of an armed and a held sweep through a mask register that is set a cycle ahead.
- The free list keeps its next read head in a register, so the fetch only picks between two kept heads for the EBR address and the bypass compare. The end of the fresh pages is a kept flag.
- The write port moves its context on as if a page were ready. A missing page now gates the staging, flush and link writes and the sweep copy in stage C, where the sweep copy takes its page fields from before the decision. The parity is doomed a cycle later as before, and every entry of it is discarded until the sweep, so the context that moved on is never read. The tile closes and the page test are written flat over the valid REs.
- `pusch_store` registers the tx reset and both sides of reset_n in `tx_reset_local`, `tx_hard_reset_local` and `walk_hard_reset_local`, so only these three flops see the route from the control block. The freed-page FIFO takes its walk reset from `walk_group_q`, a register, instead of an OR of the walk reset, its registered copy and two synchronizer outputs. The framer's valid signals take a kept copy of the tx group reset (`tx_group_port`).
- The completion queue learns of a delivered entry from a register (`entry_done`), a cycle after the framer takes the last item, so the framer's ready ends at that register. The queue's `available` flag is a register too.
- The reader's output and freed-page credits are one register taken from registers alone. The output credit counts the cycle's issue and leaves out its pop and drop.
- The reader decodes Qm, the row limit 32 - 4 Qm and the CB count from the loaded entry into registers, and DIVIDE waits one cycle for them. The funnel's pair count is kept with the row fields.
- The funnel's accumulator has no reset. The group reset clears the fill, and the first pair after it overwrites every lane.

The store's ports are unchanged. Inside the store, `store_write` has two new inputs (`ahead_valid`, `ahead_entry`) and `store_read` one (`port_reset`).

## Results of the registered address and credits

Out of context with the commands above, seeds 1 and 2 side by side. The baseline is a rerun of 8585fa1, whose store RTL equals that of f9c547c, and it repeated the figures of the address copies exactly.

| Clock | Target (MHz) | 8585fa1 | 87fd2ea | 7d4d0f0 | a054e03 | 4025079 | 15ad9db |
|---|---|---|---|---|---|---|---|
| clk_core | 164 | 249.31, 252.53 | 220.26, 253.55 | 269.25, 179.86 | 252.33, 231.54 | 213.04, 239.29 | 261.78, 219.20 |
| clk_walk | 123 | 104.65, 130.02 | 109.15, 118.84 | 123.20, 124.84 | 114.51, 120.76 | 119.19, 125.20 | 129.57, 135.74 |
| clk_tx | 184 | 165.73, 156.86 | 132.49, 147.34 | 159.64, 167.28 | 189.97, 170.56 | 176.21, 182.82 | 169.78, 192.90 |
| TRELLIS_COMB | 9,500 | 9,552 | 9,533 | 9,540 | 9,578 | 9,602 | 9,602 |
| TRELLIS_FF | | 6,311 | 6,447 | 6,493 | 6,499 | 6,531 | 6,562 |
| DP16KD | | 105 | 105 | 105 | 105 | 105 | 105 |

```
Info: Max frequency for clock 'clk_core': 219.20 MHz (PASS at 164.02 MHz)
Info: Max frequency for clock   'clk_tx': 192.90 MHz (PASS at 184.03 MHz)
Info: Max frequency for clock 'clk_walk': 135.74 MHz (PASS at 123.00 MHz)
  walk (seed 1): walk_group_q (1.69 ns route) -> write_context -> forward -> context_q         7.72 ns
  walk (seed 2): accept_base_re -> u0 -> tile close -> page test -> ready_count -> page_available 7.37 ns
  tx (seed 1):   page_end -> kept row flags -> credit -> issue                                 5.89 ns
  tx (seed 2):   merge_drop -> reserved_base (CCU2C) -> reserved                              5.18 ns
```

On 15ad9db seed 2 meets all three clocks with a third of margin, and seed 1 meets walk but not tx. In synthesis the store has 5,990 LUT4, 323 CCU2C, 446 DPR16X4 and 6,562 flip-flops (5,942, 322, 446 and 6,311 at 8585fa1), and nextpnr packs it into 9,602 LUT4 sites against the specification's 9,500. The 50 added sites are mostly the kept Qm flags and pointers, the sweep mask and the second head register, and most of the 251 added flip-flops are that head register (111) and the kept values.

Runs of four states between these commits are not in the table. They gave walk 110.33 to 127.44 MHz and tx 146.18 to 179.89 MHz, within the spread above. The tx logic of a054e03 and 4025079 differs only in the CHAIN page load, yet seed 1 moved from 189.97 to 176.21 MHz, so a single tx figure carries about 10% of placement noise. Between 7d4d0f0 and a054e03 the write port gained only a register for its table select, and walk moved from 123.20 and 124.84 to 114.51 and 120.76 MHz.

The remaining walk paths are the decision loop and the group reset's fanout into it (7.4 to 7.7 ns, about three quarters routing), and the tx paths are the registered issue and the count of places (5.2 to 5.9 ns). Neither has a single cause left, and the figure on each seed depends on where these few LUT levels are placed. A local copy of the group reset for the write port's stage B is what we would try next on walk.

## Behaviour with the registered address and credits

The store still takes an entry in every walk cycle outside a stall, and the reader still issues a pair in every tx cycle while its credits allow. Latency grows by one walk cycle for the second head register and by one tx cycle each for DIVIDE's wait and the registered available flag. The output credit comes back a cycle later than the count, which delays an issue only when the output FIFO is nearly full.

`make sim` passes the 25 CI runs with idft_orders as its listed miss, and every run's received frames are equal, byte for byte, to those of the same run on 8585fa1. The worst latency of a run, in 61.44 MHz cycles, grows by 1 to 3 cycles, and by 8 in mu_mimo16, which has 16 UEs and so the most completion entries per symbol:

| Run | 8585fa1 | 15ad9db |
|---|---|---|
| smoke_qpsk | 198 | 200 |
| dmrs2_256qam | 1,498 | 1,501 |
| mu_mimo16 | 269 | 277 |
| largest_e | 3,560 | 3,562 |
| tp_lengths (2 over 60 us) | 3,758 (61.17 us) | 3,760 (61.20 us) |
| idft_orders (listed miss) | 3,832 (62.37 us), 3 over 60 us | 3,834 (62.40 us), 4 over 60 us |
| reset and lock runs | 710 | 712 |

The listed miss idft_orders now has four CBs over 60 us instead of three. The fourth CB was within a few cycles of the bound, and its miss comes from the IDFT latency as before. The changes are all behind the LLR FIFO, whose reads keep their rate, so we expect the RX FIFO fill and the walker's reads that the model times to be unchanged, but we did not compare those levels.

With these changes the whole image still synthesizes, packs and gets a site for every block RAM and multiplier (`make synth pack floorplan` on 22c9d06). It takes 49,344 of 83,640 LUT4 sites (49,333 at f9c547c), 45,346 flip-flops (45,094), 206 of 208 EBR and 116 multipliers.

The new simulation assertions compare the registered configuration address with the choice taken from this cycle's registers, the flat tile closes with the RE by RE terms, the sweep mask with the armed and held sweeps, and the kept pair count with its fields. Each was seen to fail on a planted fault in a copy of the RTL: the address's next head taken from the current head (mu_mimo16), place 6 left out of the flat close of RE 0 (smoke_qpsk), the armed sweep left out of the mask (reset_base), and the kept pair count off by one (smoke_qpsk).

## Not checked here

- No CI run stalls the write port, so the hold of both head registers during a stall and the registered address during a stall are exercised by no test in the repository. The scratch testbench of the earlier rounds was not rerun.
- The whole device was not placed and routed with these changes, so the tx reset registers, the registered configuration address and the free-list bypass were not seen on the paths of the full-device run. The floorplan does not yet place `tx_reset_local`, `tx_hard_reset_local` or `walk_hard_reset_local`.
- The LLR FIFO's block RAM is the shared FIFO's and has no output register. Its read now goes straight into the first head register, with no logic between.
- The configuration memory that `config_address` reads is LUT RAM in `pusch_core`, outside the store, and its registered read there is unchanged.
- A missing page leaves the context memory holding the context as if the page had been taken. Only the parity's discarded entries and the next slot start could read it, and the slot start builds its context from the table. store_exhausted reaches a missing page (code 8) and passes, and we did not check which other runs do.
- `make sim-gate`, `make sim-x` and `make coverage` were not run.

## Abort sweep over a dropped slot's UEs that had not started

The store sent some abort frames twice and others never. A UE whose first RE had not arrived when its slot was doomed (a missing page, a full completion queue at a good verdict, or the walker's abort tokens) was aborted by the sweep from its table. When its first entry arrived later in the same slot, it found the slot dead, doomed its context again, and a second sweep sent the same aborts. A UE whose context still held its slot before of the same parity got one sweep only, which served that older slot and cleared the context, so the dropped slot's CBs of that UE were never aborted.

We made these changes in `store_write`:

- A sweep that finds a live context holding an older slot than the dropped one leaves the context doomed, so a second pass reads its table as for a UE that never started. The slot compare is made a cycle ahead at the configuration address against a LUT copy of the sweep copy's slot (`context_slot`), and a parity doomed in that cycle or while the sweep is armed forces the second pass too.
- A pass that sends a UE's aborts from its table records the slot (`swept_valid`, `swept_slot`). A later pass skips that table, and a slot start of that UE in that slot is discarded through stage B's registered doomed flag.

The first commit (c1db656) put the discard into the write-context decision, and the walk clock's worst path on seed 1 ran through it (117.18 MHz). The discard now uses the registered doomed flag (d1fe20e). The baseline is the record above for 15ad9db, whose store RTL equals that of 2e49a74 apart from an assertion. We did not rerun it.

| Clock | Target (MHz) | 15ad9db, seeds 1 and 2 | c1db656, seeds 1 and 2 | d1fe20e, seeds 1 and 2 |
|---|---|---|---|---|
| clk_core | 164 | 261.78, 219.20 | 267.81, 232.23 | 249.38, 264.06 |
| clk_walk | 123 | 129.57, 135.74 | 117.18, 124.29 | 126.79, 123.26 |
| clk_tx | 184 | 169.78, 192.90 | 178.86, 165.10 | 181.03, 185.87 |
| TRELLIS_COMB | 9,500 | 9,602 | | 10,003 |
| TRELLIS_FF | | 6,562 | | 6,616 |
| TRELLIS_RAMW (DPR16X4) | | 446 | | 470 |
| DP16KD | | 105 | | 105 |

```
Info: Max frequency for clock 'clk_core': 264.06 MHz (PASS at 164.02 MHz)
Info: Max frequency for clock   'clk_tx': 185.87 MHz (PASS at 184.03 MHz)
Info: Max frequency for clock 'clk_walk': 123.26 MHz (PASS at 123.00 MHz)
  walk (seed 1): sweep_context -> context_sweep -> captured slot compare -> sweep_push -> sweep_held_push   7.89 ns
  walk (seed 2): walk_group_q -> write_context -> forward -> context_q                                     8.11 ns
  tx (seeds 1 and 2): read_port.fifo_memory -> cb_valid -> pop -> reserved_next -> reserved               5.37 to 5.52 ns
```

On d1fe20e seed 2 meets all three clocks with a third of margin, and seed 1 meets walk but not tx, as on 15ad9db. The walk margin on seed 2 is 0.26 MHz. The tx logic is unchanged, so its figures (165.10 to 185.87 MHz over these runs) move with placement alone. The store grows by 401 LUT4 sites, from the swept-slot and copied-slot LUT memories (24 more DPR16X4) and their 16-bit compares, and is now 503 sites over the specification's 9,500.

Not checked here:

- Seeds 3 and 4 were not run, and the store was not placed in context.
- The crossings were not timed, as in the runs above.

## Tx decisions from registers

We reran a42a282 with the commands above on seeds 1 to 6 and take the rerun as the baseline, because the store and the shared FIFO have changed since the figures recorded above. It reached 180.83, 197.36 and 189.54 MHz on clk_tx on seeds 1 to 3, so seed 1 missed the 184 MHz constraint. The three worst tx paths were all decisions that waited on logic in front of a wide load:

```
  seed 1: merge_drop -> reserved_base (CCU2C) -> reserved_up (CCU2C) -> reserved_next -> reserved   5.53 ns
  seed 2: pages.read_data (1.85 ns route) -> four rotation stages -> merge_rotated                5.07 ns
  seed 3: current.chain_free -> stale -> chain load -> page CE                                    5.28 ns
```

The detailed net timings of report.json give the arrival at every flop input, and they showed a dozen more reader endpoints between 4.5 and 5.5 ns (the credit, the issue, the state, block_page and block, remaining_small). Most of them were chains of five to seven LUTs that ABC had made from cones of 8 to 20 inputs, because it relaxes every path up to the depth of the walk logic. We changed `store_read` as follows:

- The count of places moves by one signed step (-2 to +1) worked out from the issue, the drop and the framer's take, so a single adder follows the step. The take leaves out the port reset, because the count is cleared after every group reset.
- The credit's two terms and the issue's terms for ROWS, BLOCK and the other states are kept as nets of their own, and the limit of 14 and 15 places is written out in bits.
- Whether an issue takes a new page (`page_turn`), the start of CHAIN, the take of an unread chain page, the next CB's first page, the end of DIVIDE, the epoch flags and the first CB of a load are registered a cycle ahead, from the values that the state machine will hold. The unread chain starts at `block_page`, which always equals the page that the removed `next_block_page` and `data_read` chose.
- The row-length compares (14, 28 and 42) are taken from the borrow of a subtraction, so they map to carry chains.
- The first two stages of the rotation are registered with the merge controls and the last two are done in the merge, so the long route from the page memory is followed by two LUT levels and the latency stays the same.
- The completion queue takes its own copy of the entry step, which is placed beside its pointers.

| Clock | Target (MHz) | a42a282, seeds 1 to 6 | faedcaa, seeds 1 to 6 | a388f40, seeds 1 to 6 |
|---|---|---|---|---|
| clk_core | 164 | 237.98, 182.05, 238.21, 229.73, 233.21, 218.34 | 237.81, 221.14, 231.96, 245.10, 246.97, 223.96 | 242.13, 257.07, 213.72, 237.08, 231.05, 266.81 |
| clk_walk | 123 | 128.06, 122.29, 124.58, 128.29, 119.80, 129.57 | 118.79, 121.98, 136.80, 123.38, 122.94, 122.47 | 125.77, 117.98, 128.93, 125.57, 123.64, 131.15 |
| clk_tx | 184 | 180.83, 197.36, 189.54, 200.12, 201.37, 209.03 | 216.36, 214.92, 198.06, 222.72, 199.60, 218.10 | 210.17, 210.44, 208.55, 210.93, 214.22, 212.22 |

| Resource | a42a282 | faedcaa | a388f40 |
|---|---|---|---|
| LUT4 (synthesis) | 6,497 | 6,478 | 6,445 |
| CCU2C (synthesis) | 343 | 340 | 341 |
| TRELLIS_FF | 7,290 | 7,301 | 7,299 |
| DPR16X4 | 470 | 470 | 470 |
| DP16KD | 105 | 105 | 105 |
| TRELLIS_COMB (nextpnr) | 10,313 | 10,276 | 10,245 |

```
Info: Max frequency for clock 'clk_core': 257.07 MHz (PASS at 164.02 MHz)
Info: Max frequency for clock   'clk_tx': 210.44 MHz (PASS at 184.03 MHz)
ERROR: Max frequency for clock 'clk_walk': 117.98 MHz (FAIL at 123.00 MHz)
  tx (seed 3): current -> e_long (CCU2C) -> e_block -> e_block_held                 4.80 ns
  tx (seed 1): freed_fifo.write_peer_reset -> write_level                           4.76 ns
  tx (seed 2): merge_fill -> rotation stages 3 and 4 -> item -> output FIFO memory  4.75 ns
```

clk_tx now reaches 208 to 214 MHz on all six seeds, and no tx endpoint of these runs arrives later than 4.80 ns. The worst paths are spread over the reader's merge, its row setup, the credit and the freed-page FIFO, so none of them alone sets the clock. The first commit (faedcaa) freed an unread chain's page only every fourth cycle, which sent the abort frames of store_exhausted 2.95 us late, and the second (a388f40) frees them at the former rate from a registered take. On seed 3 faedcaa was limited by the completion queue (`done_pointer` to the read address copies, 5.05 ns), whose four address copies share one next-value net in synthesis.

The walk logic is unchanged, and clk_walk moved with placement alone. Its mean over the six seeds is 125.5 MHz against 125.4 MHz before, but seeds 1, 2 and 4 are below their figures of a42a282, and seed 2 misses 123 MHz through the walk group reset's route into the write port (8.48 ns, 7.00 ns of it routing). Over the intermediate netlists of this change clk_walk ranged from 111.2 to 136.8 MHz.

The reader's behaviour at its ports is unchanged. `make sim` passes (80 runs and the listed miss idft_orders), and the received frames and frame times of all 81 runs are equal, byte for byte, to those of a42a282. The nine runs of `make unit-store` give the same logs as a42a282. The new simulation checks compare each registered decision with the decision taken from the registers of its own cycle, the single step of the count with the issue, pop and drop, and the link taken for the next CB with the link that the last pair waited for. Each failed on a planted fault in a copy of the RTL, six of them in the store unit testbench and four in top-level runs (smoke_qpsk, lock_tx_pll and lane_slip among them), because the unit testbench has no row that crosses a page, no stale entry and no unread chain of more than one page.

Not checked here:

- No test reaches a stale entry with an unread chain, so the epoch term of `chain_unread` is covered only by its check, which was not seen to fail for that term.
- The crossings were not timed and the whole device was not placed with this change.
- `make sim-gate`, `make sim-x` and `make coverage` were not run.
