# Paged store out of context

We synthesized and placed `pusch_store` alone, with its LLR FIFO, page memory, completion queue and freed-page FIFO, on LFE5U-85F-8BG381 (Yosys 0.69 `read_slang` and `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--out-of-context --placer static`, seed 1). `make ooc` puts one frequency on every clock, and the store has three, so we ran nextpnr directly with a pre-pack script that constrains each clock a third above its frequency:

| Clock | Logic in the store | Frequency | Constraint |
|---|---|---|---|
| clk_core | LLR FIFO write side | 122.88 MHz | 164 MHz |
| clk_walk | write port, allocator, contexts, sweep | 92.16 MHz | 123 MHz |
| clk_tx | reader, funnel, output FIFO | 138.24 MHz | 184 MHz |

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

| Clock | Constraint (MHz) | Required (MHz) | First routed netlist | After the context stage split | Committed RTL |
|---|---|---|---|---|---|
| clk_core | 164 | 122.88 | 147.95 | 166.17 | 146.01 |
| clk_walk | 123 | 92.16 | 32.83 | 38.10 | 41.78 |
| clk_tx | 184 | 138.24 | 106.11 | 113.57 | 108.00 |

The walk and tx sides still fail, and not only by the margin. They fail at the device frequencies too. The committed RTL's reports show where the time now goes:

```
Info: Max frequency for clock 'clk_walk': 41.78 MHz (FAIL at 123.00 MHz)
  write_port.stall -> write_port.s1_valid -> write_port.work (carry) -> write_port.event_code
    -> write_port.sweep_armed -> queue.write_data -> queue.write_pointer CE        23.9 ns
Info: Max frequency for clock   'clk_tx': 108.00 MHz (FAIL at 184.03 MHz)
  entry_rewind -> freed_fifo.write_peer_running -> read_port.free_now -> read_port issue   9.26 ns
```

The walk path now starts at the stall decision, which gates every action of the decision stage, and ends at the completion queue's write pointer through the token's push and the sweep's arbitration. The next steps are to register the stall decision one stage ahead (it depends only on flags and the entry), to register the push and its entry so that the queue is written a cycle later, and to take the sweep's go signal from registered conditions. On the tx side the freed-page FIFO's full flag and the output credit feed the issue decision combinationally, and both can be registered with one more place of credit. The clk_core figure depends on placement (146 to 166 MHz over the three routed runs) because its path is the serial Gray decode in the shared FIFO.

## Resources

The customer's table gives the store 9,500 LUTs and 96 EBR. The page memory is exactly 96 EBR. The LLR FIFO (1,024 entries of 110 bits) adds 7 EBR, which the specification counts under the soft demapper.

| Resource | Target | First netlist | First routed | Committed |
|---|---|---|---|---|
| LUT4 (synthesis) | | 22,345 | 7,994 | 7,743 |
| CCU2C (synthesis) | | 283 | 283 | 270 |
| DPR16X4 (synthesis) | | 378 | 662 | 686 |
| TRELLIS_COMB (nextpnr, LUT memory and carry cells included) | 9,500 | not placed | 12,800 | 12,643 |
| TRELLIS_FF | | 15,175 | 6,214 | 6,674 |
| DP16KD, page memory | 96 | 96 | 96 | 96 |
| DP16KD, LLR FIFO | | 8 | 7 | 7 |

The store is over its LUT target by about a third.

Most of the LUTs go to LUT memory and to the read side. In LUT memory there are the link table and the free list (768 entries of 10 bits each, 144 DPR16X4 apiece), the seven staging memories (140), the context memory and its sweep copy, and the 64-entry completion queue. The read side needs a 48-to-1 choice of 35 bits in each half, which is an OR of the EBR outputs after each is registered and cleared unless selected (3,360 flip-flops and about 1,200 LUTs). The link table and the free list would each fit one EBR, which would save about 1,500 LUTs, but that takes the store past 96 EBR.

## Not checked here

- nextpnr does not time paths between clocks, so the crossings (LLR FIFO, completion queue, freed-page FIFO, link table, page memory, epoch and reset synchronizers) are not bounded in this run.
- Only seed 1 was run.
- The smoke testbench that was used between runs lives in the build directory and is not the proof. It covers a clean slot at Qm 1, 2, 4, 6 and 8, a slot abort with an unstarted UE, too few and too many REs, a tx reset and a walk reset in mid-read (the cut word and the abort that follows), page exhaustion with the framer stopped, a TX PLL lock-loss pulse and CBs whose last RE closes a second tile in the same cycle. The top-level testbench against the model has not been run against the store.
