# Link blocks out of context

We placed and routed the receiver (`pusch_rx`) and the framer (`pusch_tx`) alone with `make ooc UNIT=<module> FREQ=184` (Yosys 0.69 with `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11, LFE5U-85F-8BG381, static placer, seed 1). 184 MHz is the 138.24 MHz link clock with a third of margin. The run puts every clock of a block at 184 MHz, so the walk and ctrl sides of the crossings are held to twice their real rate. The final runs are on commit d905d9a. The flow's report check passed for both blocks.

```
pusch_rx
Clocks (MHz)
  clk_ctrl                     target   184.00  achieved   296.82  met
  clk_rx                       target   184.00  achieved   191.39  met
  clk_walk                     target   184.00  achieved   237.70  met
Hold violations: 0
```

```
pusch_tx
Clocks (MHz)
  clk_ctrl                     target   184.00  achieved   279.80  met
  clk_tx                       target   184.00  achieved   195.47  met
Hold violations: 0
```

## Receiver

The first receiver reached 86.5 MHz. Its paths were long chains of decisions made in one cycle, and most of the delay was routing, not logic (typically 5 ns of routing against 2 ns of logic per path). We cut them one at a time, and after each fix the next path surfaced:

| Run | clk_rx (MHz) | Critical path | Fix |
|---|---|---|---|
| 1 | 86.5 | gearbox phase, payload end, lane sync enables, deskew window, lane count, unlock | lane sync enables registered, with a lookahead of the payload end |
| 2 | 106.5 | RE pairing position adder into the RX FIFO write enable | pairing rewritten, FIFO room check registered |
| 3 | 122.8 | CRC term of the 44-bit word, eight LUT levels | CRC in `crc32_stream`, word term in four registered slices |
| 4 | 134 to 147 | FIFO level into the room check, window arrival fan-out | room check with a fixed margin, lane sync flags registered, deskew delay 9 |
| 5 | 136 to 152 | item position adder and comparators, item count subtractor | one-hot PRB position ring, payload-end flags against per-phase thresholds |
| 6 | 156 to 171 | failed-window lane count, item count from header word 0 | lane count registered, item count loaded in header word 1 |
| 7 | 166.3 | header item count into the trailer length compare | item count registered |
| 8 | 186.1 (seed 2: 173.2) | RX FIFO full flag into the EBR write enable | full and memory-holds flags registered |
| 9 | 136 to 149 | Gray pointer decoder and pointer adder in front of those flags | each pointer and its next step kept in Gray code, flags compared in Gray code |
| 10 | 191.4 | DELAYF tap sequencer compare into the tap counters (5.2 ns) | none needed |

No step changed what the block does at its ports. We checked every version against frames built by the link model (`model/link.py`) in a scratch testbench: random frames with CRC and length errors, lane skew up to 24 bit times, a bit slip on one lane, a header with a PRB count of 300, the minimum gap of 4 idle words and an RX FIFO reader stalled up to 97% of the time. That testbench is not in the repository.

## Framer

The framer started at 84.5 MHz on the CRC term of the 72-bit word and reached 150 MHz with the shared sliced CRC. The buffer count feeding the readiness flag limited it next (175 MHz once that flag was registered), and then the payload length compare. A buffer count held in a register, a readiness flag decoded from the counts without an adder, and a registered last-word flag brought it to 191 to 208 MHz. The FIFO change above left it at 195.5 MHz.

## Framer reset and time base

In the routed device of f9c547c the worst clk_tx paths started at the tx domain reset in the control block and ran across the die into the framer's `sent_a` and the store queue's `done_pointer` (12.10 to 14.19 ns, 11.2 to 13.1 ns of it routing). The worst clk_rx paths on two seeds were the time base decode from the Gray synchronizer into the binary count (8.69 to 9.52 ns).

We made three changes (dacfc35, and the registered ready flags at 7eaaf26):

- The rx reset and the tx reset of the store reader and framer each leave a register of their own, which the placer puts among their loads. Commit 81137b0 had one tx register for the store and one for the framer, and Yosys merged them into one, so the next commit writes a single tx register. A first version put rx and tx on global lines as core and walk are, but nextpnr's global router used only globals 0 to 7 for the ten promoted nets. `core_reset` and `rx_reset` were not among them, so they went to the general router from their DCCAs, and router2 diverged on seeds 1 and 2 (about 30 overused wires at iteration 40, over 2,000 at iteration 170, stopped).
- The framer takes its reset from a register of its own (`framer_reset`, a copy of `tx_reset` one cycle later, as in the store reader). The output pipeline (`word_a` to `word_c`, the CRC flags, `sent_a`, `aborted_a` and the last-word flags) has no reset any longer. The event crossings and the latency FIFO drop these flags while the framer is in reset, and the state machine returns to idle at the first edge of the reset, so the pins carry idle words three cycles later. `cb_ready` and `word_ready` are registers, and `tx_reset`, which runs a cycle ahead of `framer_reset`, clears them, so both ports refuse from the first cycle of the framer's reset.
- `gray_sync` decodes the time base over two cycles. The first register holds the parity of each bit with the bits above it in its group of four, and the second adds the parities of the higher groups, which leaves one LUT per cycle. Both ends take one more cycle, so the latency measure is unchanged to within one 61.44 MHz cycle.

We placed the framer alone on 8585fa1, dacfc35 and 7eaaf26 with `make ooc UNIT=pusch_tx FREQ=184` (seed 1) and with the same nextpnr command and `--seed 2` on the same netlist:

```
pusch_tx, 7eaaf26, seed 1
Clocks (MHz)
  clk_ctrl                     target   184.00  achieved   295.42  met
  clk_tx                       target   184.00  achieved   216.73  met
Hold violations: 0
```

| Figure | 8585fa1 | dacfc35 | 7eaaf26 |
|---|---|---|---|
| clk_tx, seed 1 (MHz) | 211.46 | 202.22 | 216.73 |
| clk_tx, seed 2 (MHz) | 197.43 | 206.10 | 206.31 |
| worst clk_tx path, seed 1 | `buffer_count` into the enable of `abort_pending` | `buffer_read` through the word buffer's LUT RAM into `cut_count` | the same as dacfc35 |
| worst clk_tx path, seed 2 | `buffer_count` into the reset input of `last_data_a` | `data_ready` into the enable of `llrs_left` | `idle_count` into the enable of `llrs_left` |
| LUT4 and flip-flops | 1,171 and 829 | 1,159 and 847 | 1,157 and 848 |

Out of context the tx reset is an input port, so these runs cannot show the gain on the routed device. They show that the framer keeps its margin over 184 MHz and that its worst path no longer ends at a reset input. The 19 extra flip-flops are mostly the 16 group parities of the time base, with the framer's reset register and the registered `cb_ready`. The 16 in the receiver's copy of `gray_sync` were not placed out of context.

In the CI cases at dacfc35 and 7eaaf26 every case sent the same frames as at 8585fa1, and the worst latency that the testbench reads back moved by one 61.44 MHz cycle in 17 of 26 cases (for example 710 to 709 in the reset cases and 3,560 to 3,561 in largest_e). No LATENCY_MISSES count changed.

We tried the whole device with `make pnr` (router2, the committed floorplan). None of these runs routed, so the routed rx and tx paths with these changes are not known:

| Netlist | Seed | Fewest overused wires | Last iteration | Overused there |
|---|---|---|---|---|
| global rx and tx lines (7eaaf26) | 1 | 20 at iteration 42 | 170 | 2,012 |
| global rx and tx lines (7eaaf26) | 2 | 22 at iteration 65 | 178 | 2,015 |
| local rx and tx registers (81137b0) | 1 | 2 at iteration 98 | 420 | 1,504 |
| local rx and tx registers (81137b0) | 2 | 113 at iteration 51 | 132 | 2,109 |

We stopped each run by hand. At f9c547c every seed reached zero in 90 to 160 iterations.

With the single tx register (8196235), seeds 3 and 4 routed (zero overused wires at iterations 68 and 74). The crossing check passed on both, no hold violation was reported, and timing failed as before:

| Clock | Target | Seed 3 | Seed 4 | f9c547c, four seeds |
|---|---|---|---|---|
| clk_core | 122.88 | 65.40 | 67.97 | 62.19 to 67.12 |
| clk_walk | 92.16 | 64.48 | 64.20 | 62.69 to 68.64 |
| clk_tx | 138.24 | 97.71 | 95.21 | 70.48 to 82.64 |
| clk_rx | 138.24 | 107.37 | 93.55 | 105.09 to 115.13 |
| clk_ctrl | 61.44 | 83.68 | 73.61 | 79.42 to 91.89 |

No reset starts the worst clk_tx path any longer. On both seeds it runs from the store's page read data into the reader's `merge_rotated` (10.24 and 10.51 ns, 9.1 and 9.4 ns of it routing). The worst clk_rx path starts at the new `rx_reset_local` and ends in the RX FIFO's `write_level` (seed 3, 9.31 ns) or `write_blocked` (seed 4, 10.69 ns), with 7.5 and 9.4 ns of routing. One register does not reach the whole receiver in a cycle, so the FIFO's write side needs a reset register of its own next to it, or the floorplan must place this one.
 The earlier trial of FIFO status from registers on the tree of 9f01701 also stopped short of zero on one of its two seeds, so that change may add routing pressure, but we did not trace which nets were overused. Both netlists pack and pass the floorplan check, and `pusch_top` packs 49,226 TRELLIS_COMB at 81137b0 against 49,333 at f9c547c.

Not run: seeds 3 and 4 out of context, the receiver out of context, and the four-state run.

## Resources

The figures are nextpnr's (TRELLIS_COMB counts carry cells and LUT RAM as LUTs).

| Block | LUTs | Flip-flops | EBR | Specification's budget |
|---|---|---|---|---|
| pusch_rx | 2,768 | 2,290 | 9 | 2,800 LUTs, 4 RAMs |
| pusch_tx | 1,187 | 830 | 0 | 3,000 LUTs, 4 RAMs |

The RX FIFO holds 1,024 entries of the 147-bit rx entry type, which is 9 EBR at 1,024 x 18, as the specification's resource table already states. Since 9dccb7b the word is 87 bits and takes 5 EBR (last section). The framer's 16-word buffer and the latency FIFO are LUT RAM (22 DPR16X4).

## Clock crossings

nextpnr reports only the longest routed path for each pair of clocks. Every one is far inside its bound, which for a Gray count is the shorter of the two clock periods and for a handshake one destination period, as in the specification's crossing table.

| Crossing | Routed (ns) | Bound (ns) |
|---|---|---|
| RX FIFO pointers and rx clock alive, rx to walk | 0.96 | 7.23 |
| RX FIFO pointers, walk to rx | 0.99 | 7.23 |
| RX_DELAY taps by handshake, ctrl to rx | 1.19 | 7.23 |
| event counts (Gray) and link status, rx to ctrl | 1.12 | 7.23 |
| latency FIFO pointers and event counts, tx to ctrl | 0.94 | 7.23 |
| latency FIFO pointers, ctrl to tx | 0.92 | 7.23 |

## Not checked here

- Seed 2, placed with the same Yosys and nextpnr commands outside the make target, gave 184.1 MHz for clk_rx (the RX FIFO level into the room check, so the receiver has almost no margin left on that seed) and 213.5 MHz for clk_tx. Seeds 3 and 4 were not run. The receiver's maximum frequency moved by up to 15 MHz between placements of one netlist.
- The time base arrives as a Gray code on an input port, so its crossing into rx and tx has no source register in these runs and is not measured.
- The read of a LUT RAM FIFO (the framer's latency FIFO) crosses from the write clock through the RAM to the read register. nextpnr does not report that path. It is safe because an entry is read at least three read cycles after its pointer moves.
- The asynchronous assertion of the reset synchronizers is not a timed path.

## Receiver phase decode in the routed device

In the routed device of 9f01701 the worst clk_rx path on seeds 1 to 3 started at the gearbox `phase` register. It went through item B's valid flag, the SINR position flags and the pairing decode into `pair_entry` or `sinr_held`, and more than 8 ns of its 9.4 to 9.8 ns was routing:

```
Source core.rx.phase_TRELLIS_FF_Q_1.Q
Source core.rx.pair_re_LUT4_Z_1_C_LUT4_Z_D_LUT4_Z_C_LUT4_Z_1.F
Source core.rx.pending_valid_LUT4_C_1_Z_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
...
Source core.rx.pair_entry_TRELLIS_FF_Q_106.DI
1.29 ns logic, 8.26 ns routing
```

The item flags are now decoded a cycle ahead and registered. These are item A and B valid, item A and B as an RE, and item A and B as an SINR load, taken from the next state, the item count, the phase and the next PRB position. The gearbox is driven by a one-hot copy of the phase (`phase_hot`) that rotates with it. The enables of `pending_re` and `sinr_held` and the pair selects now start at registers. In the synthesized block the deepest path from `phase` to `pair_entry` fell from 5 LUT levels to 3, and no enable depends on `phase` any longer. The lookahead is 6 LUT levels deep into item B's flags, through the item count compare, which is as deep as the payload-end flags already were.

An assertion in the RTL (simulation only) compares the registered flags and `phase_hot` with the live decode in every cycle after the first rx reset. We removed the single-item term from item B's lookahead in a scratch copy, and `smoke_qpsk` stopped on that assertion. The same fault left the frames of that case unchanged, so the frame check alone would not have found it.

To check the ports, we traced the RX FIFO writes (cycle time and entry), the rx event pulses and the delay-line controls in scratch copies of the old and new block, over all 26 top-level cases. The traces were identical (216,333 lines). A copy that let item B through in phase 5 differed at line 959 of `smoke_qpsk`, so the comparison does see a change. The trace code is not in the repository.

| Figure | Before (0f32b1e, routed as 9f01701) | With the registered decode |
|---|---|---|
| Out of context, clk_rx (MHz) | 193.72 | 194.40 |
| Out of context, worst clk_rx path | header word 1 compare into `version_ok`, 5.16 ns | RX FIFO write level into `room_for_pair`, 5.14 ns |
| Out of context, LUTs and flip-flops | 2,791 and 2,290 | 2,779 and 2,301 |
| Whole device packed, TRELLIS_COMB and flip-flops | 49,209 and 44,700 | 49,350 and 44,711 |
| Whole device seed 1, clk_rx (MHz) | 104.68 | 101.94 |
| Whole device seed 2, clk_rx (MHz) | 101.96 | 98.64 |
| Whole device seed 4, clk_rx (MHz) | 101.65 | 103.30 |

The worst clk_rx path of each routed seed is now elsewhere:

| Seed | Worst clk_rx path | Delay |
|---|---|---|
| 1 | rx domain reset, from its register in the control block, through the RX FIFO's write accept into its `write_blocked` register | 9.81 ns, 8.52 ns routing |
| 2 | rx domain reset through the RX FIFO's write level into `room_for_pair` | 10.14 ns, 8.05 ns routing |
| 4 | deskew `window_open` into the `arrival` enables | 9.68 ns, 8.57 ns routing |

The phase path no longer shows on any of these seeds, but clk_rx gained nothing overall, because the reset path into the RX FIFO (already worst on seed 4 before) and the deskew window are as long. nextpnr reports only the worst path of each clock, so the new delay of the phase path is not known.

Not checked or not met:

- clk_rx stays far below its 138.24 MHz target on every seed run, and the reset path into the RX FIFO is left as it was. It runs inside `async_fifo`.
- The `make pnr` target failed on every seed run, on timing as before and on the crossing check. Yosys gave the SPI state flops new names again, so the SPI waiver matched none of them.
- The whole-device runs are `make pnr SEED=1`, `2` and `4`. Seed 3 and `make seeds` were not run.
- The whole device packs 141 more TRELLIS_COMB than 0f32b1e, although the block alone lost 12 LUTs out of context. We did not find where the difference comes from.

## Receiver with a header FIFO and its own reset register

At f9c547c every RX FIFO entry carried the frame header and the end time (147 bits, 9 EBR), and on seeds 2 and 3 of the whole device the worst clk_rx path was the rx reset from the control block, across the die, into the RX FIFO's room check and the header register. We changed three things:

- An RX FIFO word (`rx_word_t`) now holds two REs, their SINR items, the first and last flags and the verdict (87 bits, 5 EBR at 1,024 words). The header goes once per frame into a 64-entry header FIFO in LUT RAM, and the end time rides in the last word's SINR field. On the walk side two registers hold the headers of the frame being read and the next one, and the last word takes the SINR items of the word before it. The specification's RX FIFO section derives the figures.
- `receiver_reset` in `pusch_rx` is a register of its own that drives every rx reset in the block. It asserts with `rx_reset` and releases one rx cycle later. It still has to be placed beside the receiver by the floorplan, which these runs do not use.
- The header and trailer fields and the gearbox's leftover bits load without a reset, and the room check uses the FIFO level alone, because the FIFO refuses writes in its own reset.

All runs are `make ooc UNIT=pusch_rx FREQ=184` for seed 1 and the same commands with `--seed 2`. Each step moved the worst path:

| Step | Commit | clk_rx seed 1 / 2 (MHz) | clk_walk seed 1 / 2 (MHz) | LUT4 | TRELLIS_FF | EBR | Worst paths |
|---|---|---|---|---|---|---|---|
| before | 8585fa1 | 199.92 / 186.08 | 209.73 / 232.61 | 2,779 | 2,301 | 9 | header item count into `items_left` |
| header FIFO, reset register | 52e18df | 165.65 / 169.00 | 164.91 / 169.43 | 3,328 | 2,431 | 5 | deskew window into `arrival`, item flags into `item_b_re`, RX FIFO output into the SINR register's enable |
| SINR register loads every word | f440474 | 182.65 / 179.86 | 168.46 / 163.35 | 3,327 | 2,431 | 5 | header FIFO count into `frame_lost`, RX FIFO output into the header registers |
| reset test registered, header registers move a cycle after a last word | 9dccb7b | 191.02 / 192.31 | 188.75 / 175.07 | 3,322 | 2,433 | 5 | RX FIFO write block (seed 1), failed-window quorum (seed 2), RX FIFO output into `last_taken` |
| last word ahead of a verdict-only word | 5d3c6ca | 178.95 / 182.82 | 176.43 / 190.22 | 3,331 | 2,433 | 5 | failed-window quorum, RX FIFO output into `last_taken` |
| quorum from two registered half counts | ae1b54c | 193.09 / 197.01 | 184.16 / 190.55 | 3,346 | 2,439 | 5 | RX FIFO level into `room_for_pair`, RX FIFO output into `last_taken` |

The failed-window quorum (a count of 11 lane flags against 6) is old logic that surfaced as the block grew. The count is now formed in two halves when the window closes, in the same cycle as the flags are held, so the quorum keeps its timing.

```
pusch_rx at 184 MHz, ae1b54c, seed 1
Utilization
  LUT4           3346 / 83640     4.0 %
  TRELLIS_FF     2439 / 83640     2.9 %
  DP16KD            5 / 208       2.4 %
Clocks (MHz)
  clk_ctrl                     target   184.00  achieved   294.38  met
  clk_rx                       target   184.00  achieved   193.09  met
  clk_walk                     target   184.00  achieved   184.16  met
Hold violations: 0
```

5d3c6ca lets a frame's last word go ahead of a verdict-only word that is decided in the same cycle. The header FIFO and the walk-side header registers cost about 570 LUT4 and 140 flip-flops against 8585fa1, and the block saves four EBR. All three clocks meet 184 MHz on both seeds at ae1b54c, but the walk side, which runs at 92.16 MHz and is held here to 184 MHz, has almost no margin left on seed 1 and missed on seed 2 at 9dccb7b:

```
Source entry_fifo.memory.0.4.DOB13     clk-to-q 4.26
Source last_taken_TRELLIS_FF_Q_DI_LUT4_Z.F
Source last_taken_TRELLIS_FF_Q.DI      5.43
4.44 ns logic, 0.99 ns routing
```

The RX FIFO's EBR is read without its output register inside `async_fifo`, so any logic on the FIFO's output starts 4.26 ns into the cycle. Against the walk clock's own 123 MHz target that path has about 2.7 ns to spare.

To check the ports, we traced every RX FIFO read of the walker over the 26 top-level cases and the reset and lock tests, in scratch copies of 8585fa1 and e687337 (with the time field compared only on last words and the SINR items only where the walker uses them). Every data word was read in the same cycle with the same REs, SINR items, header and verdict. Only the three alignment-error words of lane_slip were read one walk cycle later, because such a word and its header are written in the same cycle and the walk side holds the header a cycle after it arrives. The model does not time those words. In lost_clock the abort tokens left one walk cycle later, because the reset register moves the alive toggle by one rx cycle. make sim passed with the same figures as 8585fa1 (25 passed, idft_orders failed as listed) at 52e18df, 9dccb7b, 5d3c6ca and ae1b54c. With the main line merged in (6a07831), make sim passed 30 cases, pacing_overflow among them, with idft_orders failing as listed and every figure equal to the main line's own run at 744ccf5.

An assertion in the RTL (simulation only) checks that a good frame's last word has the SINR items of the word before it. A scratch copy that added one to the last word's SINR items stopped smoke_qpsk on that assertion.

Not checked or not met:

- clk_walk meets 184 MHz with 0.16 MHz to spare on seed 1 and missed it on seed 2 at 9dccb7b (175.07 MHz), as above. Seeds 3 and 4 were not run, and the whole device was not placed with these changes.
- The 64 headers of the header FIFO rest on the pacing argument of the specification. The most headers held at once in the cases was not measured, and no case fills the header FIFO.
- A frame whose header is cleared by a reset of either side writes nothing more. That rule rests on both FIFOs reporting full for longer than the two cycles that the reset test takes, and on their resets being at most one cycle apart. The reset tests pass, but no test places a reset at each cycle of a frame.
- The crossing check was not run, because the out-of-context flow writes no detailed timing report. The new crossings are the header FIFO's Gray pointers and the rx reset into the walk-side header registers (a reset synchronizer). The routed rx to walk path of seed 1 was 1.88 ns, the reset assertion into that synchronizer.


## Receiver reset copies and registered write-side selects

In the routed device of a42a282 the worst clk_rx paths started at `receiver_reset`, one register that drove every rx reset in the receiver and also the RX FIFO and header FIFO resets, which reach the walk side. On seeds 1 and 2 it ran through `cut_write` and the write data multiplexer into `fifo_write_data` (7.67 and 8.07 ns, 6.7 and 7.1 ns of it routing). On seed 3 it ran through the FIFO's `full` term into the EBR write enables, and on seed 4 the path went from `word` through the gearbox and the pair select into `pair_word` (three LUTs and a 3.3 ns net). Out of context at a42a282 the worst clk_rx path was the same cut write, five LUT levels from `state` into `fifo_write_data`.

We changed the following (13ce8c6):

- The rx reset leaves four registers, each with keep on its own process. `link_reset` drives lane alignment, deskew and the delay taps, `parser_reset` the parser and item flags, and `writer_reset` the verdict, the FIFO writes and the event counters. `receiver_reset` is left for the two FIFOs and the walk-side header clear, which cross into clk_walk. All four assert with `rx_reset` and release on the same edge, so no behaviour changes. The synthesized image keeps four flip-flops.
- A cut frame's write is issued by a register (`cut_go`) from the hunt and made a cycle later, with the lowest priority in the write data multiplexer, so neither a reset nor the parser state reaches `fifo_write_data`. Only an alignment failure can meet it and then takes the cycle, after which the write is issued again. A simulation assertion checks that a verdict, a header reject or a pair never meets it. In a scratch copy that also issued it on every verdict, smoke_qpsk stopped on that assertion.
- The pair is registered as its two gearbox items, the pending RE and two selects, and the select is made after that register. The write data takes the same cycle as before, so every RE reaches the RX FIFO in the same cycle as at a42a282.
- The frame's item count is computed from header word 0 as it is parsed, and the deskew window opens on a registered any-lane flag in place of an 11-input OR.
- In `async_fifo` the memory, the write pointer and the level take a write past the registered `write_blocked` alone. `full` still has both reset terms. A write in the first cycle of a reset therefore lands on an entry that the read side cannot hold, and the clear wins over the pointer and level updates. A new FIFO check stops on a write pointer that is not zero after a clear. It stopped a scratch copy that loaded the pointer with the write accept in the clear, but the testbench's own checks missed that copy.

Out of context we ran `make ooc UNIT=pusch_rx FREQ=184` and the same netlist with `--seed 2`:

| Figure | a42a282 | 13ce8c6 |
|---|---|---|
| clk_rx, seed 1 / 2 (MHz) | 196.27 / 184.37 | 200.40 / 193.91 |
| clk_walk, seed 1 / 2 (MHz) | 191.24 / 193.39 | 180.73 / 175.62 |
| worst clk_rx path, seed 1 | `state` through `cut_write` into `fifo_write_data`, 5.09 ns | `state` through `header_valid` into the enable of `cut_pending`, 4.99 ns |
| worst clk_rx path, seed 2 | `state` into the enable of `cut_pending`, 5.42 ns | CRC partial term into `frame_items`, 5.16 ns |
| LUT4 and flip-flops | 3,837 and 2,999 | 3,950 and 3,030 |

clk_walk is held to 184 MHz here. Against its own 123 MHz its worst path, the RX FIFO head register select, keeps more than 50 MHz of margin. The walk-side logic was not changed. In the synthesized image (`make synth`) the receiver adds 25 LUT4 and 31 flip-flops and saves 11 carry cells.

We routed the whole device with `make seeds SEEDS="1 2"` on 13ce8c6. Both seeds routed (zero overused wires at iterations 188 and 205, against 78 and 122 at a42a282), and the crossing check passed:

| Clock | Target | a42a282 seed 1 / 2 | 13ce8c6 seed 1 / 2 |
|---|---|---|---|
| clk_core | 122.88 | 82.95 / 81.31 | 91.17 / 86.27 |
| clk_walk | 92.16 | 81.43 / 77.00 | 84.33 / 86.69 |
| clk_tx | 138.24 | 143.72 / 137.12 | 141.18 / 124.88 |
| clk_rx | 138.24 | 130.33 / 123.87 | 112.65 / 134.16 |
| clk_ctrl | 61.44 | 109.17 / 98.08 | 98.72 / 93.89 |

No worst clk_rx path starts at `receiver_reset` or at the pair select any longer, but clk_rx fell on seed 1. Its worst path there is a lone deskew flip-flop that the placer put in a spare slot of the IDFT reader's carry cells, 70 columns from the receiver:

```
routing 3.44 core.rx.arrived_TRELLIS_FF_Q_9 (74,48)->(4,44)
logic   0.18 core.rx.arrived_TRELLIS_FF_Q_9_LSR_LUT4_Z_C_LUT4_Z (4,44)
logic   0.18 core.rx.arrived_TRELLIS_FF_Q_9_LSR_LUT4_Z (4,44)->(4,48)
routing 3.12 core.rx.arrived_TRELLIS_FF_Q_9_LSR_LUT4_D (4,48)->(74,48)
8.88 ns, 7.58 ns routing
```

Five `sync_rotation` flip-flops and three more `arrived` flip-flops sit between x 60 and 75 on that seed. On seed 2 the worst clk_rx path is the RX FIFO's synchronized peer reset, placed at (54,44), through the shared write clear into the header FIFO's `write_gray_step` (7.45 ns, 6.4 ns routing). The worst clk_tx path of seed 2 is in the store's read port (`last_row` into `next_block_page`), which this change does not touch.

Not checked or not met:

- clk_rx misses 133.76 MHz on seed 1, and clk_tx lost 12 MHz on seed 2. Seeds 3 and 4 were not run, and the whole device was routed once on 13ce8c6.
- router2 needed 188 and 205 iterations against 78 and 122 at a42a282. We did not trace which nets held it up.
- Nothing keeps the deskew flip-flops next to their loads. The FIFO's peer reset synchronizer and its write clear still reach the write side across the die.
- make sim gives 80 passed and 1 listed miss (idft_orders). unit-common, unit-store, unit-walker and unit-ctrl pass. No top-level case forces an alignment failure in the cycle of a cut write.
