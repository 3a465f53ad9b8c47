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

## Resources

The figures are nextpnr's (TRELLIS_COMB counts carry cells and LUT RAM as LUTs).

| Block | LUTs | Flip-flops | EBR | Specification's budget |
|---|---|---|---|---|
| pusch_rx | 2,768 | 2,290 | 9 | 2,800 LUTs, 4 RAMs |
| pusch_tx | 1,187 | 830 | 0 | 3,000 LUTs, 4 RAMs |

The RX FIFO holds 1,024 entries of the 147-bit rx entry type, which is 9 EBR at 1,024 x 18, as the specification's resource table already states. The framer's 16-word buffer and the latency FIFO are LUT RAM (22 DPR16X4).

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
