Specification
=============

pothole-pusch turns the equalized REs of up to 16 UEs into de-interleaved 5-bit LLRs, one output frame per code block (CB). Two layers of a 273-PRB, 30 kHz carrier arrive at 2 x 3,276 x 14 x 2,000 = 183.456 M RE/s. The device is an LFE5U-85F-8BG381 (83,640 LUT4, 208 EBR, 156 MULT18X18D). Formats at the pins and registers are in the interface note, the fixed-point arithmetic in the numerics note, and balls, banks and I/O standards in the pin plan.

Units and clocks
----------------

======================================= ============ =============================================
Unit                                    Clock        Rate it must hold
======================================= ============ =============================================
LVDS receive, deskew, deframe           rx 138.24    one 44-bit link word per cycle
RX FIFO                                 rx to walk   2,048 entries of 2 REs
Tables, mask walker, RE extraction      walk 92.16   2 REs per cycle, no bubble
Layer demap, index, bypass buffer       core 122.88  2 REs per cycle
IDFT                                    core 122.88  the walker's 1.5 samples per cycle, in bursts of 2 per cycle while the walk-to-core FIFO drains, any order of lengths
Soft demapper                           core 122.88  2 REs per cycle
LLR FIFO                                core to walk 1,024 entries of 2 REs
Page allocator, store write             walk 92.16   2 REs per cycle, no bubble
Store read, TX framing                  tx 138.24    one 72-bit word (14 LLRs) per cycle
SPI shift register                      sck          up to 30 MHz
Registers, counters, time base          ctrl 61.44   one SPI word per 32 SCK periods
======================================= ============ =============================================

The core PLL (VCO 737.28 MHz from the 30.72 MHz reference) gives core (divide 6), walk (divide 8) and ctrl (divide 12). The TX PLL (VCO 552.96 MHz) gives the 276.48 MHz edge clock, and a CLKDIVF divides it to tx. The rx edge clock is the forwarded clock of the input link and a CLKDIVF divides it to rx. A port in the rx or tx domain is clocked by the CLKDIVF output itself.

Data path
---------

Each input frame carries one UE's REs of one symbol. The deframer strips sync, header, SINR items and trailer, and writes two REs of one PRB per RX FIFO entry with their SINR items attached. The frame's verdict (CRC, item count, sequence) rides on the frame's last entry, because the deframer holds that entry back for the two trailer words. The frame header crosses once per frame, in a small FIFO beside the RX FIFO.

The walker reads one entry per walk cycle. It selects the committed table bank for the frame's slot, builds each PRB's skip mask one PRB ahead and compacts the kept REs into a dense per-UE stream. CP-OFDM REs go to the bypass buffer and transform-precoded REs go to the IDFT. The layer demap stage tags every RE with slot parity, UE and symbol, and gives a CP-OFDM RE its codeword index. A transform-precoded sample gets its codeword index at the IDFT output, after the PTRS samples of a kind 4 descriptor are removed.

The IDFT output and the bypass buffer merge ahead of the soft demapper. IDFT output has priority, and the bypass buffer is read only while the LLR FIFO holds fewer than 128 REs. The demapper writes Qm LLRs per RE into the LLR FIFO, and the store takes each entry through two registers behind the FIFO's block RAM, so that it can send the walker its configuration address from a register, and writes its LLRs into pages at 2 REs per walk cycle. A CB is released to the tx side when its last RE is written and the verdict of the frame holding that RE is good. The tx side reads released CBs row by row at 14 LLRs per cycle and returns each page after its last read. Each group of four page blocks has its own copy of the row address next to it, so a word arrives six tx cycles after its row is issued.

Walker
------

At 92.16 MHz a 500 us slot has 46,080 walk cycles. A full slot has 2 x 3,276 x 14 = 91,728 REs, which the walker takes at 2 per cycle in 45,864 cycles. That leaves 216 cycles. The sender's clock may run 100 ppm fast against nominal and our reference 5 ppm slow (see the assumptions), so the sender's slot can be 4.8 of our cycles shorter, and 211 spare cycles remain.

A slot carries up to 16 x 14 = 224 frames. One lost cycle per frame (224) is more than the 211 spare cycles, so the walker takes no bubble at a frame, UE, PRB or symbol boundary. Every frame holds 12 x NL x PRBs REs, an even number, so an entry never straddles two frames. SINR items, headers and verdicts take no walker cycle.

The table banks are read through the EBR output register, so a row arrives two walk cycles after its address. The walker reads a cycle earlier where that cycle would otherwise show:

* At a slot's first frame the table block compares the slot of the frame at the walker's head with the slot that each bank will hold in the next cycle. The head does not change on its way into the lookup cycle, so that cycle gets the result of a compare of its own, but it decides, claims the bank and reads row 0 of the bank from registers. The load goes on from row 1, and a miss discards the read. The load of 32 rows therefore takes no cycle more than with a one-cycle read, and the slot-start pause stays at 43 cycles plus the first symbol's scan.
* The descriptor scan takes each descriptor straight from the output register, which stands in for the register that a one-cycle read would need, so the scan keeps its length.
* The commit pass over a bank's descriptors ends two cycles after its last read.

A preload of the next slot's bank that is in progress waits out the lookup cycle, because the lookup's read takes the port.

Store write
-----------

Only data REs reach the store. With DMRS at symbol 2 alone, symbols 3 to 13 of slot n and 0 to 1 of slot n+1 are 13 data symbols in a row. They last 13 x 3,291.43 = 42,788.6 walk cycles, or 42,784.1 with the sender 105 ppm fast against our clock, and hold 13 x 6,552 = 85,176 REs that the store writes in 42,588 cycles. The margin is 196 cycles (0.46%), so the store write and the page allocator take no bubble, and the store takes two REs of different CBs in one cycle.

Verdict tokens travel as their own entries in the walk-to-core and LLR FIFOs (the internal stream types of the RTL package). With 16 frames per symbol the 13-symbol run carries 208 tokens, which is 12 cycles more than the margin. The store then falls 24 REs behind and recovers them in the next DMRS symbol, which leaves 3,291 cycles idle. The cost is 0.13 us on a CB that completes at the end of the run. We accept it rather than widen the entries.

Lane alignment
--------------

Each lane of the input link is aligned on its own, and the interface note gives what a sender and a verifier see. A lane that is not locked counts identical nibbles that are a rotation of the idle nibble, locks on the ninth and takes its bit rotation from it. A locked lane compares the last four raw nibbles with ``1100 1111 0000`` at each of the four rotations, one cycle ahead of the aligned nibbles, so a rotation found there already applies to the nibble after sync word 1. The lane's rotation is therefore taken afresh from every frame, and a slip inside a frame costs that frame only.

The search is enabled from 3 to 5 words after the lane's own trailer word 1 of the frame before, depending on its deskew tap, and ends when the next frame starts. Enabling it after the trailer keeps payload bits from opening a window. The enable comes at least one word before sync word 1, because a slip can move a lane a whole word earlier. A lane that has joined the open window keeps its rotation until the window is judged, because its header and payload bits can repeat the sequence.

The deskew window opens with the first lane's sync word 1 and takes lanes for 6 more cycles. We delay each lane by 9 cycles less its arrival, so that all lanes show sync word 1 in one cycle. If every lane arrives, the frame starts. If 6 to 10 lanes arrive, the frame is dropped as an alignment loss and the lanes that missed it are unlocked. Fewer than 6 lanes are taken as data of a lost frame and ignored.

While the parser hunts through a frame that it has dropped, every lane is enabled, so payload bits can open a window or set a lane's rotation. The next sync sequence sets the rotation again, but a window opened by payload bits just before it can take that frame's first lanes, and the frame is then lost as well.

RX FIFO and the sender's pacing
-------------------------------

The input link moves 44 bits per rx cycle. Items are 24 bits, so 6 cycles carry 11 items, and the link carries 138.24 x 11 / 6 = 253.44 M items/s. A PRB is 13 items per layer, 12 of them REs, so a frame delivers REs at up to 253.44 x 12 / 13 = 233.94 M RE/s. The walker takes 2 x 92.16 = 184.32 M RE/s. The 4.40 Gb/s of the requirements counts RE bits only, and with one SINR item per 12 REs the payload is 183.456 M x 26 = 4.77 Gb/s of the 6.08 Gb/s link.

The budgets here assume that the sender starts the frames of a symbol no earlier than one symbol period (4,937 rx cycles, 35.71 us) after it started those of the previous symbol that carries a frame, and sends a symbol's frames back to back. The worst symbol is a single 6,552-RE frame. Its payload is ceil(273 x 26 x 24 / 44) = 3,872 words (28.01 us), and the walker starts 4 words after the frame starts, so at the last RE the FIFO holds 6,552 - 184.32 x (28.01 - 0.03) = 1,395 REs. They leave in 1,395 / 184.32 = 7.6 us. The walker needs 6,552 / 184.32 = 35.55 us for the symbol, which is less than the 35.71 us period (35.70 us with the sender 105 ppm fast against our clock), so a symbol never starts on a FIFO left over from the last one.

The RX FIFO has 2,048 entries of 2 REs (4,096 REs). The deframer's room check keeps 4 entries for writes that its level does not show yet, so 4,088 REs can be filled, and 1,395 REs is 34% of that. The derivation leaves out the walker's slot-start pause and the receiver's own pipeline. The model times the walker's reads with both, and the fill it gives reaches 1,532 REs in the CI cases (store_exhausted, 37%), within 16 REs of the levels the testbench reads from the RTL. After an rx clock loss the FIFO reads empty 0.49 to 0.59 us after the last rx word, and the model counts a frame as lost when its last entry has not been read by then.

The depth is set by the first frame after a link loss. That frame meets an empty FIFO, but before it opens the frame's slot the walker opens and drops each committed slot that the loss took whole (see resets and clock loss). A slot whose parity is that of a slot dropped two before it, the frame's own slot included, also waits until the store has swept that drop. Each walk cycle of this pause adds 2 REs to the fill at the frame's last RE. We measured the steps with a probe of the walker and the store in the top-level testbench, which is not in the repository, in four runs with a loss of 1.1 ms that took three slots whole, with core idle:

=========================================================== =========== ====================================================
Step                                                        Walk cycles Note
=========================================================== =========== ====================================================
first entry of the frame to the first drop's search step    1 to 12     up to 12 in an earlier probe of two other runs
search step of a dropped slot to the next one               51          lookup, load of 32 rows, plan, abort, tokens out
search step of a dropped slot to its abort                  43
abort to the second abort token at the store                42 to 43    through core, idle
second abort token to the end of the store's sweep          52 to 55    16 contexts of 3 cycles, and the pipeline
end of the sweep to the walker's next search step           1
slot start of the frame's own slot, lookup to first accept  169 to 170  42 and a scan of 128 descriptors
=========================================================== =========== ====================================================

The sweep takes the lowest doomed context, arms it, holds its completion entry and pushes it, and arms the next context in the cycle after the push. A walker's abort dooms all 16 contexts of its parity, so the sweep takes the same time whatever the UEs, and one completion entry names every CB of a context, so the number of CBs does not lengthen it. The probe saw the same 52 cycles with 2 and with 16 valid UEs. A push waits while the completion queue is full, and in a cycle in which the write port takes a token, and each wait costs its context about 3 cycles. The next drop's first token reaches the store while a sweep runs, and in one run its take held a push back by 3 cycles. The queue has 64 entries, and the drops whose sweeps the walker waits for push at most 48, so it never fills if it holds nothing else.

The sweep wait of a drop whose search step comes at cycle S therefore ends by S + 142, and the next search step comes at the later of the last one plus 51 and the end of the sweep wait of the drop two before. The bound below takes LOSS_WINDOW (4) drops, each bank with 16 valid UEs and 128 descriptors, and then a slot start of 190 cycles, which is the scan rule of the model when descriptor 127 checks 16 transform-precoded UEs. Four banks cannot hold four lost slots and the frame's own, so the bound is above what the RTL can meet. With three drops the frame's slot starts at cycle 205, and with four the frame's slot has no bank and its lookup only logs code 4.

================ ===== ========================================
Search step      Cycle What holds it
================ ===== ========================================
first drop       12    search
second drop      63    first drop's steps
third drop       154   sweep of the first drop
fourth drop      205   third drop's steps, second drop's sweep
frame's slot     296   sweep of the third drop
first accept     486   slot start of 190 cycles
================ ===== ========================================

Without a pause the fill at the frame's last RE is 1,396 REs with the sender 105 ppm fast. A pause of 486 cycles (5.27 us) adds 972 REs, so the fill reaches 2,368 REs, 58% of the FIFO, with 1,720 REs (860 walk cycles, 9.3 us) to spare. In the probe the frame's slot held one two-layer UE of 273 PRBs in symbols 0 to 2 behind three dropped slots of two UEs and one descriptor, or of 16 UEs and 128 descriptors, and the rx clock stopped 5 to 15% into the first lost slot's first frame. The walker took the frame 360 to 364 cycles after its first entry showed, and the FIFO held 1,064 to 1,068 entries (up to 2,136 REs) at its last word. The RTL with 1,024 entries overflowed on the same input and dropped that slot.

The bound assumes that core and the completion queue hold nothing from before the loss when the first drop's abort tokens leave the walker, which the RTL does not ensure. A loss that takes three slots whole lasts more than a slot period when the sender sends each slot in its own 500 us, and core and the output link empty in that time. Two slots can be lost whole in about one symbol period (the last symbol of one slot and the first of the next), and an IDFT or bypass buffer backlog left from before the loss then holds back the first drop's tokens. Only the frame's own slot waits for that sweep, so the pause is 344 cycles plus the delay, and the FIFO holds a delay of up to 1,002 cycles (10.9 us). A sweep that never ends, for example when a core reset has lost its tokens, holds the walker until its time-out of two symbol periods, and the first frame then overflows the FIFO, which drops its slot as well (code 5). The pause also delays the CBs of that first symbol by up to 5.3 us, which the HARQ budget does not include.

The per-frame fields cross once per frame, so an RX FIFO word (rx_word_t) holds only what changes within a frame:

============================== ====
Field                          Bits
============================== ====
two REs, 12-bit I and Q each   48
SINR items of their PRB        32
first and last word flags      2
good flag and error code       5
Total                          87
============================== ====

87 bits fit in ten EBR side by side at 2,048 x 9 (90 bits), against 17 for the 147-bit entry that carried the header and the end time in every word. The other fields go as follows:

* The frame header (44 bits) goes into a header FIFO of 64 entries in LUT RAM when the receiver has decoded it, ahead of the frame's first word. On the walk side two registers hold the headers of the frame being read and of the next one, so a word waits until its frame's header is held, and both FIFOs are read from registers only.
* The time base at the frame's last word (16 bits) rides in the SINR field of the last word. The walk side gives the last word the SINR items of the word before it, which lies in the same PRB because a PRB has 6 or 12 words. Only a frame with a bad verdict can have a single word.

Under the pacing rule the walker finishes a symbol's frames within 35.55 us plus at most one slot-start pause of under 2 us, or the 5.3 us of pause after a link loss and a slot start, against a spacing of 35.71 us, so the RX FIFO holds the frames of at most two symbols (32 frames) at once. The header FIFO has twice that room. A frame that finds either FIFO without room at its start writes only its last word, with its header and an overflow verdict, if both FIFOs have room for them at its verdict. A reset of either side clears both FIFOs, and a frame whose header was cleared in this way writes nothing more of its own words. A frame that an rx reset or a lost rx clock cuts after the receiver has read its first header word is written once more after the reset, as its header and a lone verdict word with code 6. Every last word in the RX FIFO therefore has its header in the header FIFO.

The interface note states this spacing as the sender's pacing rule. A credit capped at 6,552 REs alone would not be enough. A sender that had saved a full credit could run at line rate for 6,552 / (233.94 - 183.47) = 130 us with 408-RE frames, which would fill the FIFO to 6,552 x (233.94 - 184.32) / (233.94 - 183.47) = 6,442 REs and delay the last RE by 35 us.

IDFT
----

A symbol carries at most 6,552 transform-precoded samples over both layers (for example 3,240 and 36 on each layer). At 2 samples per core cycle that is 3,276 of the 4,388.6 core cycles of a symbol (74.6%). The mixed orders are the budget's test cases:

========================== ======= ============== ===========================
Order in one symbol        Samples Cycles         Cycles if short ones wait
========================== ======= ============== ===========================
3,240, 36, 3,240, 36       6,552   3,276 (74.6%)  6,480 (148%)
2,880, 384, 2,880, 384     6,528   3,264 (74.4%)  5,760 (131%)
========================== ======= ============== ===========================

The last column adds (N_long - N_short) / 2 cycles per pair, which a delay-feedback pipeline costs when a short transform may not start until a long one has left. The IDFT therefore never stalls its input. A short transform that finishes behind a long one waits at the output, and that wait is latency only. While a 3,240-point transform drains (1,620 cycles), at most 1,620 x 184.32 / 122.88 = 2,430 samples of shorter transforms can arrive, which bounds the output wait buffer.

We budget the IDFT latency at M core cycles from a transform's last input sample to its last output sample, which is 26.4 us for M = 3,240. A transform that waits behind a longer one finishes at most N_short / 2 cycles after it, so the bound stays 26.4 us plus 0.15 us.

The RTL does not meet this budget. Its first stage needs the whole transform before it starts, the stage units add about M / 2 between them, and the output is read in natural order only after the last stage, so it measures 5,215 cycles (42.4 us) for M = 3,240 alone and 5,244 cycles (42.7 us) for a short transform behind two long ones at the walker's pace. Meeting M cycles needs another structure, for example one that runs its stages at twice the sample rate. Later changes to the control added up to five cycles per transform, which was counted from the design and not measured again, and a stage unit that waits on an empty plan queue takes a plan one cycle after it arrives.

The RTL also falls short of the throughput budget at some long lengths. A probe testbench, which is not in the repository, sent one length back to back at two samples per cycle with the output always ready and measured the steady period per transform at ebea77a, in core cycles against M / 2:

========= ========= ==============================
M         Period    Limited by
========= ========= ==============================
3,240     2,190     ring 6 (radix-5 last stage)
3,072     2,388     rings 2 and 3
3,000     1,885     ring 6
2,916     2,001     rings 1 and 2
2,880     1,746     ring 6
2,592     1,785     rings 3 and 4
2,304     1,239     ring 5
1,536     773       none
========= ========= ==============================

A unit can start a group only when the previous unit has written all r positions it reads, which span (r - 1) / r of the unit's block, and a ring of 1,024 positions holds exactly one radix-4 block of unit 2 at M = 3,072, so the units ahead of it wait for room. Two 3,072-point transforms per symbol need 4,776 of the 4,388 core cycles, so a run of such symbols builds a backlog without limit, and two 3,240-point transforms need 4,380. Doubling all six stage rings brings every length to M / 2 + 9 cycles with the same outputs, at 18 more EBR, and doubling rings 2 and 3 alone fixes 3,072 at 4 EBR. The image has 2 EBR left, so neither is built.

From transform precoding to CP-OFDM
-----------------------------------

Slot n has two transform-precoded UEs, one per layer, each with M = 3,240 and data in symbol 13. Slot n+1 is full-band two-layer CP-OFDM with data in symbols 0 and 1 and DMRS in symbol 2. When the walker moves on to slot n+1, the IDFT still holds about 5,400 samples of slot n (the whole second transform and the part of the first that it has not emitted), and the CP-OFDM REs arrive at the full walker rate. The store takes 184.32 M RE/s, only 0.47% more than the walker, so the backlog in front of the store does not shrink until symbol 2 of slot n+1 gives the store a symbol with no data.

The backlog sits in the bypass buffer, because IDFT output has priority at the merge. A CP-OFDM RE queued behind the last sample of the second transform waits for:

* the IDFT latency, 26.4 us;
* the store writing the transform's output, which leaves the IDFT at 245.76 M/s and enters the store at 184.32 M/s, 3,240 / 184.32 - 3,240 / 245.76 = 4.4 us;
* the 128 REs allowed into the LLR FIFO ahead of it, 0.7 us.

That is 31.5 us at 184.32 M RE/s, or 5,806 REs, which is 2,903 entries of 2 REs. Each frame also leaves a token entry, and at most 32 frames (16 UEs in each of two symbols) fall in that time, so the buffer needs 2,935 entries. A fluid model of this case (two slots at full load, input at the spacing above, the bypass read below 128 REs in the LLR FIFO) gave a peak of 5,439 REs in the bypass buffer and 938 in the LLR FIFO, and 38.8 us from the end of a symbol's last frame to the store for both the last transform-precoded sample and the last CP-OFDM RE of symbols 0 and 1. The model is not part of the repository. The case of the review table (one M = 3,240 transform on layer 0, then CP-OFDM UEs on both layers) holds CP-OFDM REs back for 17.6 us, so it needs less.

Bypass buffer
~~~~~~~~~~~~~

The buffer keeps only what changes from one entry to the next. Its main memory holds 71-bit words in rows of four 1,024 x 18 EBR, and two small FIFOs beside it hold what a frame shares:

================ ============================= ============================================================
Memory           Size                          Content
================ ============================= ============================================================
main words       1,024 per row, 4 EBR per row  RE word or token word, 71 bits
SINR FIFO        1,024 x 16 bits, 1 EBR        SINR values that the RE words cannot name
frame FIFO       64 x 38 bits, LUT RAM         codeword index, UE, parity, symbol, Qm and llr_scale
================ ============================= ============================================================

An RE word holds the valid bits, both REs, the SINR of re[1], the slot-start flag, a 2-bit source of the SINR of re[0] and a frame flag. The SINR of re[0] is taken from re[0] or re[1] of the RE word before, from re[1] of the same word, or from the SINR FIFO. A PRB has one SINR per layer, so only the first kept RE of each PRB and layer can need the SINR FIFO, which is at most one value per 12 REs that the walker passes. The frame flag is set when the UE, parity, symbol, Qm or scale differ from the RE word before, or the codeword index is not 2 more than before. The entry then takes those fields from the frame FIFO, and otherwise the index counts on by 2. A token word holds all of its entry's fields. After a reset, or after an RE word was lost to a full memory, the next RE word takes its SINR and fields from the two FIFOs, so a loss never corrupts a later entry.

Three rows (3,072 entries, 6,144 REs) cover the 2,935 entries above with 4.7% to spare. In the same 31.5 us the walker passes at most 5,806 / 12 = 484 PRBs and layers, against the 1,024 values of the SINR FIFO, and at most 32 frames, against the 64 of the frame FIFO. The buffer then takes 13 EBR, where a word of the full 139-bit entry took 36 for 9,216 REs.

The present IDFT takes 42.4 us, which adds 16 us of CP-OFDM REs, and tp_pair_then_cp at CI size fills more than 3,200 entries. The image therefore builds the buffer with five rows (5,120 entries, 21 EBR in all) until the IDFT meets its bound, because the full-rate slot that overflowed a 3,072-entry buffer before reached 4,162 entries. With five rows the image of 2ebfb13 packs into 191 of the 208 EBR (``make pack``).

When any of the three memories is full, an RE word is lost, counted in CORE_OVERFLOWS and logged as code 12 at the first loss of its frame, as the interface note states. RE words leave the last 64 main words to tokens, and the frame's token is stored bad (see errors, verdicts and slot drops). The read side issues a word only when its queue of four words and a head register has room for every word in flight, so every flag that the merge decides on leaves a register. A word reaches the decoded entries about five core cycles after it is written.

Output link
-----------

The output link carries 18 x 4 x 138.24 = 9.953 Gb/s, or 14 LLRs (70 bits) per word, which is 1.935 G LLR/s and 69,120 LLRs (4,937 words) per symbol period. A full data symbol at 256-QAM makes 6,552 x 8 = 52,416 LLRs, or 3,744 words (75.8%). Every CB adds 8 words (2 sync, 2 header, 2 trailer, 2 idle) and up to 13 unused LLR fields in its last word, so a symbol can complete up to (4,937 - 3,744) / 9 = 132 CBs before the link falls behind.

HARQ latency
------------

We measure from the end of the input frame that holds the CB's last RE to the last bit of the CB's last payload word at the pins. That frame never ends after the completing symbol, so the measure is stricter than the requirement. The time splits into a release delay, the link work queued ahead, and the CB's own first 4 words and ceil(E/14) payload words.

The device records the same interval between its own stamps (the frame's end time rides with its verdict token), and both stamps lie inside it. The receiver stamps a frame 13 link cycles after the word cycle in which the frame's last bit arrives on its earliest lane, behind its deserializer and deskew. The framer stamps the last payload word one link cycle and 2 UI before that word's last bit leaves the pins, ahead of its output pipeline. Both ends read the time base four cycles of their own clock after ctrl writes it, which leaves one 61.44 MHz cycle of sampling either way. LATENCY_WORST and LATENCY_MISSES therefore see the latency at the pins less 14 T + (2 + r - s) UI, to within one ctrl cycle, where T is the link word period (7.23 ns), UI a bit time (1.81 ns), s the frame's skew from its earliest to its latest lane in bit times (0 to 24) and r (0 to 3) the earliest lane's bit offset from the receiver's word clock. The offset is largest for a frame without skew, 110 ns (6.8 ctrl cycles), and 0.11 us less one ctrl cycle is 59.87 us. With the reset value of LATENCY_LIMIT (3,686) a CB can therefore reach about 60.13 us at the pins before it counts as a miss, and a limit of 3,678 counts every CB over 60 us at the pins (and some from 59.9 us).

================================= ============ ============ =========================================
Part                              Class A      Class B      Source
================================= ============ ============ =========================================
RX FIFO drain                     7.6 us       7.6 us       1,395 REs at 184.32 M RE/s
IDFT and store lag                0            31.5 us      from the case above
Fixed pipeline                    2.0 us       2.0 us       assumed, measured in the full-rate run
Release delay                     9.6 us       41.1 us
Link time left                    50.4 us      18.9 us      60 us less the release delay
Largest backlog                   6,967 words  2,612 words  link time x 138.24 MHz
Largest E alone on the link       97,400       36,500       (backlog - 4) x 14, rounded down
================================= ============ ============ =========================================

With the measured IDFT latency of 42.4 us in place of 26.4 us, the class B release delay is 57.1 us and only 2.9 us (about 400 words) of link time is left, so a class B CB over about 5,500 LLRs misses the bound. The figures in the table keep the budgeted latency, and the miss is open.

A CB is in class B when its UE is transform-precoded, or when it completes in a symbol that follows the last symbol holding a transform-precoded UE before the store has caught up. The store catches up by 6,583 minus the data REs of each symbol, and it has caught up once those differences add to 5,806. For example, a full DMRS symbol does it alone. Every other CB is in class A. The fixed pipeline includes the FIFO crossings, the walker, layer demap, demapper, store write, the verdict token, the completion FIFO and the start of the read, which come to roughly 180 cycles. It is an assumption until the full-rate run measures it.

A single CB can miss the bound with an empty queue (M = 3,240, QPSK at the lowest rate and C = 1 give E = 84,240, which with its header is 6,022 words, over the class B backlog of 2,612). A symbol in which 16 UEs each complete a CB of E = 10,000 needs 16 x (715 + 8) = 11,568 words, over either backlog.

The host scheduler keeps to this envelope, with W(s) the link words (ceil(E/14) + 8 per CB) of every CB that completes in symbol s:

* every CB has ceil(E/14) + 4 words at most the backlog of its class;
* W(s) is at most the backlog of the worst class among the CBs completing in s;
* for every k of 1 or more, W(s - k) + ... + W(s) is at most that backlog plus 4,937 k - 4,050 words;
* where symbol s holds class B CBs, W(s + 1) is added to W(s) in both sums, because CP-OFDM CBs of the next symbol can pass the IDFT's output at the merge and be released first.

Here 4,937 is the number of link words in a symbol period and 4,050 the longest symbol on the input link (16 frames of 17 two-layer PRBs take 4,032 words). The third rule handles a symbol whose CBs are released late and overlap those of the next. It follows from the spacing rule, because any frame of symbol s ends at least k x 35.71 - 29.3 us after the last frame of symbol s - k. A CB of symbol s + 2 cannot pass the IDFT, because its REs reach the merge at least 71.4 us after symbol s started and the IDFT has emitted symbol s by 63.5 us. The rules are sufficient, not necessary, because they place every release at its latest time. A full-load CP-OFDM slot at 256-QAM with one CB completing per symbol passes them (W is about 3,760, and two symbols make 7,520 against 6,967 + 887). A transform-precoded symbol at 256-QAM whose two UEs both complete a CB fails the second rule (2 x 1,860 = 3,720 words against 2,612), although the first UE's frame ends 14 us before the second and both CBs leave by about 55 us. The generator of the 200 full-rate slots keeps inside the envelope, and the testbench reports the worst latency of every run.

The envelope uses the class A and B delays above, so it holds only under the sender's symbol spacing. Throttle cannot help the bound within a slot, because tables are written ahead of the air slot (see the throttle below).

Store capacity, pages and throttle
----------------------------------

The store has 96 EBR of 512 words of 36 bits. A word holds 7 LLRs of one row of one CB, so the store holds 96 x 512 x 7 = 344,064 LLRs. A page is 64 words, which makes 768 pages. A tile is 7 REs of one CB, one word per row, so it is Qm words, and a page holds floor(64 / Qm) tiles (448 LLRs, or 420 at 64-QAM). A CB of E LLRs takes ceil(ceil(E / (7 Qm)) / floor(64 / Qm)) pages, which is 23 pages for E = 10,000 at 256-QAM.

An open CB holds the pages of the LLRs written so far. A released CB holds its pages until the last read of each. The link rules above keep the released CBs to at most 6,967 words, which is 97,538 LLRs or 233 pages at 420 LLRs, plus one partial page each. A CB with E under 2,000 is the only CB of its transport block, because LDPC segmentation with C > 1 needs B over 3,840 bits, which puts over 1,900 bits in each CB. So at most 32 such CBs (16 UEs, two slot parities) are queued, and the 6,967 words hold at most 6,967 / (143 + 8) = 46 larger ones. The queued CBs therefore hold at most 233 + 32 + 46 = 311 pages.

The envelope adds a store rule: the open CBs of both slot parities take at most 384 pages in total, counting each CB at its full E. That allows, for example, 16 open CBs of 24 pages (E up to 10,752 at 256-QAM) or 32 of 12 pages (E up to 5,376). The peak occupancy inside the envelope is then 384 + 311 = 695 pages, and THROTTLE_HIGH is set to 696 so that the 200 full-rate slots never assert throttle. THROTTLE_LOW is set to 576, so that returning the pages of one large CB does not toggle it. The headroom above the high watermark is 72 pages (at least 30,240 LLRs).

Throttle is asserted one register after the count reaches THROTTLE_HIGH. Grants and tables are issued ahead of the air slot, and we assume that the host can shrink allocations from the fourth slot after it sees throttle. Traffic outside the envelope that grows the store by more than 72 pages in those 4 slots exhausts the store before throttle has any effect, and the exhaustion rule below then applies. Throttle is a warning to the scheduler, not a guarantee.

SPI
---

At 30 MHz a 500 us slot carries 15,000 SCK periods, or 1,875 bytes. A transaction costs 4 bytes (command and address), 5 for a read. The host writes one slot as follows:

================================================= ======
Transaction                                        Bytes
================================================= ======
16 UE entries, one write from bank offset 0x000    260
128 mask descriptors, one write from 0x400         1,028
COMMIT                                             8
STICKY to LATENCY_WORST, one read of 6 words       29
Total                                              1,325
================================================= ======

That is 71% of the slot (353 us) in the worst case, where every descriptor of the bank changes. The walker evaluates all 128 descriptors and a kind 0 descriptor has no effect, so a host rewrites only the descriptors that differ from what the bank held. The count already includes the 64 UCI descriptors of the upgrade, so the upgrade adds nothing. The gaps with spi_cs_n high between transactions are not counted.

A register read has one turnaround byte, which gives the ctrl domain 8 SCK periods (267 ns, 16 ctrl cycles) to fetch the word before its first bit leaves on spi_miso.

Resources
---------

================================= ======== ====== ====== ======== ====== ====== ==========================================
Unit                              Required               Design
--------------------------------- ---------------------- ---------------------- ------------------------------------------
\                                 LUTs     EBR    Mults  LUTs     EBR    Mults  Why the design differs
================================= ======== ====== ====== ======== ====== ====== ==========================================
LVDS receive, deskew, deframe     2,800    4      0      3,652    10     0      RX FIFO depth, header FIFO, lane search
Tables, mask walker, layer demap  7,600    12     0      6,295    4      0      walk-to-core FIFO in LUT RAM
Bypass buffer and merge           \        \      \      1,631    21     0      five rows until the IDFT meets its bound
IDFT                              11,500   16     56     21,241   52     70     seven ring-coupled stage units
Soft demapper                     4,600    2      24     2,415    0      46     metric and gain products in DSP blocks
Paged store and LLR FIFO          9,500    96     0      10,051   105    0      link table, free list and LLR FIFO in EBR
LVDS transmit, framing            3,000    4      0      1,258    0      0
Registers, slot timing, counters  2,400    2      0      1,941    0      0
Context memory and other glue     \        \      \      300      0      0      32 x 60 bits of LUT RAM in the core
Upgrade: UCI planes               4,100    8      0      \        \      \      not built
Total                             45,500   144    80     48,784   192    116
Share of the LFE5U-85F                                   58%      92%    74%
================================= ======== ====== ====== ======== ====== ====== ==========================================

The design's figures are per unit from the synthesized image of 131b73b (``make resources``, LUT4 sites with two per carry cell and six per 16 x 4 LUT RAM, which is how nextpnr fills them). They are neither padded nor cut, except that the receiver's EBR and the EBR total are those of 8508198, whose RX FIFO of 2,048 entries adds five EBR and no LUT4 to the receiver placed alone (``make ooc``). The required rows for the tables and walker and for RE extraction and layer demap are added together, because the layer demap sits in the walker's hierarchy. The image still carries the prime-factor IDFT, 1.8 times its budget. The rebuilt IDFT (doc/idft_rebuild.rst) packs into 124,015 LUT4 sites alone (f9974c5), so it does not fit yet, and the bypass buffer keeps five rows (21 EBR) until the image's IDFT meets its latency bound, when three rows (13 EBR) hold the derived backlog. With the rebuilt IDFT's 47 EBR in place of 52 and three bypass rows, the image would use 179 EBR, against the plan's 160.

Floorplan
---------

``flow/floorplan.py`` fixes every block RAM and multiplier to a site before placement, and the placer gathers each unit's logic around its own blocks. The LFE5U-85F has three DSP rows (y = 10, 34 and 58, 52 multipliers each) and four EBR rows (y = 22, 46, 70 and 82, 52 blocks each). With 206 of 208 EBR in use, a unit left to the placer gets its blocks wherever they are free, so the units overlapped across the die and the routing did not converge.

======================================================================= ================ ==============
Blocks                                                                  Rows (y)         Columns (x)
======================================================================= ================ ==============
IDFT multipliers, first stage to unit 6                                 DSP 10, 34       4 to 82
demapper multipliers                                                    DSP 10, 34, 58   87 to 119
RX FIFO, walker tables, IDFT memories in data order, store link table   EBR 22, 46       4 to 78
bypass buffer                                                           EBR 22, 46       82 to 120
store pages, LLR FIFO, free list                                        EBR 70, 82       4 to 120
======================================================================= ================ ==============

Each group takes the free sites of its rows column by column from the left, in the order of the table. The registers that feed the core and walk reset lines take the nearest free slices to their DCCA buffers (x = 66 and 67, y = 2), each in a tile of its own, because one tile cannot hold flip-flops of two clock domains. The receiver's four reset registers and its 11 lane arrival flags take tiles of their own nearest to a point four columns and four rows from the rx clock buffer, because each arrival flag has a set or reset term of its own, a tile takes only two, and the placer otherwise left them 30 to 70 columns from the receiver. A layout that put the store's pages in the right 24 columns of all four EBR rows, nearer the transmit banks, used 16% more wire on the same netlist and left router2 at about 8,000 overused wires after 13 iterations, with the congestion around the store's write side, so the pages stay along the lower two rows (runs/full/5fdc093.md). The CI stage ``floorplan`` fails if a block RAM or multiplier of the netlist has no site, for example after a rename.

Clock crossings
---------------

Every crossing below has its synchronizer in the RTL. nextpnr has no working false-path or max-delay constraint, so the release run reads each crossing's routed delay from the routed timing report and checks it against the bound. The bound is on the slowest bit of the path from the source register to the first synchronizer flop.

===================================== ============ ================================================ ==========
What crosses                          From, to     Synchronizer                                     Bound
===================================== ============ ================================================ ==========
REs, SINR, verdicts, end times        rx, walk     async FIFO, Gray pointers, 2 flops               7.23 ns
frame headers                         rx, walk     async FIFO of 64 headers, Gray pointers, 2 flops 7.23 ns
rx reset to the walk-side headers     rx, walk     asynchronous assert, 2-flop synchronous release  none
rx clock alive                        rx, walk     toggle, 2 flops, timeout in walk                 10.85 ns
kept REs, context, tokens             walk, core   async FIFO, Gray pointers                        10.85 ns
LLRs, indices, tokens                 core, walk   async FIFO, Gray pointers                        8.13 ns
store data                            walk, tx     dual-clock EBR, read only after the CB's entry   none
completed CB descriptors              walk, tx     async FIFO, Gray pointers                        10.85 ns
freed pages                           tx, walk     async FIFO, Gray pointers                        7.23 ns
table banks                           ctrl, walk   dual-clock EBR, banks in use refuse writes       none
bank commit                           ctrl, walk   req/ack handshake, data held until ack           10.85 ns
ctrl reset to the walk-side banks     ctrl, walk   asynchronous assert, 2-flop synchronous release  none
SPI words, write                      sck, ctrl    toggle with held 32-bit word                     16.28 ns
SPI words, read                       ctrl, sck    held word loaded during the turnaround byte      16.67 ns
configuration                         ctrl, all    req/ack handshake, applied at slot boundaries    7.23 ns
throttle watermarks                   ctrl, walk   2-flop bus, taken when two samples agree         10.85 ns
domain resets (CONTROL bits 7:4)      ctrl, all    asynchronous assert, 2-flop synchronous release  none
counter events, rx and walker errors  all, ctrl    event crossing (count and toggle), 2 flops       16.28 ns
IDFT and bypass overflows             core, ctrl   two event crossings per source, alternate events 8.13 ns
overflow log entries                  core, ctrl   async FIFO per source, Gray pointers             8.13 ns
store error events                    walk, ctrl   async FIFO, Gray pointers                        10.85 ns
walker status, commit replies, events walk, ctrl   async FIFO, Gray pointers, 16 entries            10.85 ns
throttle, sticky events               walk, ctrl   toggle or level, 2 flops                         16.28 ns
time base                             ctrl, rx, tx Gray code, 2 flops, decoded over 2 cycles        16.28 ns
PLL lock, reset_n                     pins, all    asynchronous assert, 2-flop synchronous release  none
===================================== ============ ================================================ ==========

``flow/cdc_check.py`` checks each routed crossing by the rule of its synchronizer, with the bounds of the table:

* The bits of a Gray pointer (or Gray code) must reach their first flops within one source period of each other, because the code steps at most once per source cycle, so every sample is a code that was held. They must also arrive within two destination periods, so that a pointer cleared by a reset is seen before the far side leaves its reset.
* A single-bit synchronizer is bounded by the smaller of the two periods, and a held word (handshake or held bus) by one destination period, because the word is held from before the request until after the acknowledge.
* A reset request asserts a reset synchronizer asynchronously and has no bound, but it must be glitch-free, so it is an OR of flops, pins and lock outputs.
* Any other crossing needs a line in ``constraints/cdc_waivers.txt`` with its bound and reason.
* nextpnr names only one launch clock per net, so an endpoint that it lists once per launch clock passes only under the reset rule or a waiver. The dual-clock EBR crossings have no routed path between the clocks. The store is safe because the tx side reads a page only after its completion descriptor has crossed the completion FIFO (at least 10.85 + 2 x 7.23 ns after the last write), and the walk side reuses a page only after its entry has crossed the freed-page FIFO.

Resets and clock loss
---------------------

reset_n resets everything. CONTROL bits 7:4 hold single domains in reset. Every domain reset synchronizer powers up asserted, so no domain leaves configuration out of reset before its clock runs. The core and walk resets reach their flip-flops over a global line each. A register beside each line's buffer feeds it, asserting with the synchronizer and releasing one cycle after it. nextpnr routes eight global nets, and the six clocks and these two lines fill them, so the rx and tx domain resets each leave a register of their own (``rx_reset_local`` and ``tx_reset_local`` in ``pusch_core``), which asserts and releases in the same way. The receiver takes the rx reset through four more registers (``receiver_reset`` for its FIFOs and the walk side, ``link_reset``, ``parser_reset`` and ``writer_reset`` in ``pusch_rx``), which assert together, also without the rx clock, and release together. The store takes the tx reset and both sides of reset_n through registers of its own (``tx_reset_local``, ``tx_hard_reset_local`` and ``walk_hard_reset_local`` in ``pusch_store``), and the framer takes the tx reset through its own ``framer_reset``, so these reset a cycle later and leave reset a cycle later. The floorplan places each such register beside its unit. Data path registers have no reset.

Every async FIFO shows its oldest word on read_data whenever empty is low, and read_enable pops it. read_data always comes from a register. A FIFO of 1,024 or 2,048 entries keeps its memory in EBR and reads it through the EBR output register, so a word leaves the memory two read cycles after its fetch. Three head registers hold the words fetched ahead, and a word is fetched only when the words held or in flight leave a register free for it. A pop can therefore follow in every read cycle, and the memory's pipeline never stalls. The EBRs of these FIFOs are placed directly, because Yosys does not use the output register. A smaller FIFO keeps its memory in LUT RAM and loads one head register from it.

Both levels count every word that has been written and not yet popped, because the pointer that crosses to the write side counts pops rather than fetches. A word in the head registers or in flight therefore keeps its memory entry, a FIFO holds exactly its depth, and a write level of zero means that nothing is left on the read side either. Each side decodes the synchronized peer pointer into a register before its level uses it, and full compares the Gray copy of the same sample, so full and the write level always agree. The first word written into an empty FIFO shows at the fourth read edge after the write side's Gray pointer register takes it (the sixth with the EBR read). No user depends on that delay:

================== ======= ======= ===================================================================
FIFO               Entries Memory  What its users rely on
================== ======= ======= ===================================================================
RX FIFO            2,048   EBR     full, write level for the deframer's room check and reset test, empty
frame header       64      LUT RAM full, write level for the deframer's reset test, empty
walk to core       32      LUT RAM full, empty
LLR FIFO           1,024   EBR     write level for the merge's bypass read and free count, full, empty
freed pages        16      LUT RAM full and write level for the reader's room, empty
store error events 16      LUT RAM full, empty
walker status      16      LUT RAM full, empty
tx latency         16      LUT RAM empty
================== ======= ======= ===================================================================

An async FIFO drives its full, empty and level outputs from registers. Full and empty also take the FIFO's own registered reset and the synchronized reset of its far side, so the FIFO refuses a transfer from the first cycle of a reset of either side, and it accepts nothing until both sides are out of reset. The levels read zero from the second cycle of a reset, and a reset of either side also empties the head registers and drops the words in flight. A writer that cannot stall (the rx deframer and the IDFT) discards what it would have written. The first cycle after a reset ends is an ordinary cycle: a transfer offered in it is either accepted whole or refused whole. The framer's header and word ready flags are registers that tx_reset clears a cycle before the framer's own reset starts, so its ports also refuse from the first cycle of that reset.

======== ====================================================================================================
Domain   A reset of this domain alone, in mid-traffic
======== ====================================================================================================
rx       The frame in progress is lost and the walker sees empty. The walker drops the open slot (code 6) and aborts its open and unreleased CBs. A hold through CONTROL bit 4 is logged as code 6 too, but it counts no rx clock loss and sets no STICKY bit 2. After the reset the lanes realign on idle, and frames are accepted from the next slot that has a committed table.
walk     The walker, the page allocator and the store write reset, and so does the store group (allocator, both store ports, completion FIFO, freed-page FIFO). The rx side discards frames while the RX FIFO reports full, and the rest of the frame whose header the reset cleared. Those frames count as RX FIFO overflows and set STICKY bit 9, without a code 5 entry. A frame that starts during the reset and ends after it writes its last word with an overflow verdict, which is logged as code 5. Core discards its output while the LLR FIFO reports full. Abort frames are sent for every CB that was open, queued or being read, and for the CBs not yet opened of each UE that had an RE in the store, and the free list is rebuilt once walk and tx are both out of reset. Tables survive: the committed banks stay committed, and commits, table writes and their replies go on during the reset. Through the reset the walker keeps, for each parity, the last slot whose bank it found, unless that slot took every frame more than 6,583 walk cycles (two symbol periods) before the reset or was dropped and its abort swept. It also keeps the number of the last slot that it opened and a pending rx clock loss. Once the store has swept after the reset, or after 6,583 walk cycles without that sweep, the walker opens each kept slot again from its bank, the older first, before it takes any frame. A kept slot that was open, or that the walker had found and not yet opened or dropped, expects its first frame again and is dropped by the usual rules: a frame of the slot is logged as a sequence error (code 3) with that frame's symbol and UE, or as code 5 as above, the first frame of a later slot as code 3 with the symbol and UE of the kept slot's first frame, after which it starts its own slot, 6,583 walk cycles without a frame as code 7, and a lost rx clock as code 6. While a loss from before the reset is pending, code 6 with the expected frame's symbol and UE takes the place of code 3. Each counts a dropped slot and sets STICKY bit 3. A kept slot that had taken every frame or had been dropped is dropped at once without a log entry or a count. Opening the slot writes its table to the context memory, and the store's sweep of its abort then sends an abort frame for every CB of each UE that had no RE in the store and whose aborts the store had not already queued from its table before the reset. The reset itself aborts the CBs of the UEs that had an RE in the store, so every CB of the slot that has not left by the reset leaves once as an abort frame, in CB order for each UE, except that a CB whose last RE and good verdict passed the walker before the reset can still leave as data. After the kept slots, the first frame of a later slot m starts the lost-slot search below from the last slot that the walker opened. Each committed slot after that one and before m, among m - 4 to m - 1, lost every frame to the reset, and it is opened and dropped in slot order as code 3 with the symbol and UE of its first expected frame, or as code 6 while a loss is pending. Each counts a dropped slot and sets STICKY bit 3, and every CB of its table leaves once as an abort frame. The first such drop waits for the store's sweep after the reset, so a slot can start within a few cycles of the reset only when no slot is kept and none was lost. A slot abort that the walker sends before that sweep has ended is sent again after it, as the tx row states. A slot's entries that leave core after the reset and before it is opened again are discarded by the store without an event. If the host has uncommitted a kept or lost slot's bank or committed it for another slot during the reset, nothing is logged for it and the CBs of its UEs that had no RE in the store leave no frame.
core     The IDFT, layer demap and demapper lose their contents. The walker discards its writes while the walk-to-core FIFO reports full, drops every slot with REs in core (up to two, by slot parity) and aborts their open and unreleased CBs. A slot whose first frame arrives while those aborts wait for core is opened and dropped behind them without a log entry, so its CBs leave as abort frames. Frames are accepted from the next slot.
tx       The store group resets as for walk, and so it does for a TX PLL lock loss. The CB being read is cut at the next word boundary, and abort frames follow for every CB that was open, queued or being read once tx is out of reset. The walker is not reset and its context memory is kept, but the reset ends the store's sweep of a walker's slot abort and loses the tokens that reach the store during it. The store therefore shows the reset to the walker on both parities' sweep-done lines, and after it tells the end of each parity's sweep apart. A slot abort whose sweep the walker owes at the reset, or that it sends before the store's sweep after the reset has ended, is sent again once that sweep has ended, without a log entry or a count, and no slot of its parity starts until the store has swept it. That sweep sends an abort frame for every CB of each UE of the dropped slot that had no RE in the store and whose aborts the store had not already queued from its table, so every CB of the slot that has not left by the reset leaves once as an abort frame, in CB order for each UE.
ctrl     Not reset alone. It resets only with reset_n or a core PLL lock loss.
======== ====================================================================================================

The list of CBs that need abort frames (every CB that holds pages) is kept in a walk-domain memory whose valid flags only reset_n clears, so that a store group reset from either side can still name them. An abort frame for a CB aborted in this way carries the fields of its header.

A lost rx clock holds rx in reset, with an asynchronous assert and a synchronous release when the clock returns. The reset empties the RX FIFO, so frames that were received whole but still wait in it are lost with the frame in progress. The walker sees the toggle synchronizer stop and drops the open slot as above, from the oldest frame it has not taken. A frame cut after its header is reported after the reset, so a slot whose first frame it was is dropped with code 6 as well. Until the walker accepts a frame again, a frame missing or out of sequence is logged as code 6 with the expected frame. CBs whose last RE the walker took before the loss, in a frame with a good verdict, still leave as data.

Only the loss of a link that was up counts as a loss. From a walk reset the link is taken as down until the receiver first toggles, which is no loss, so a frame out of sequence before the walker accepts its first frame is logged as code 3 unless a loss from before the reset is still pending.

The receiver reads a frame's header 14 words or more after it reaches the pins, so a loss can leave the walker nothing of a slot, from a slot's only frame cut early to every frame of several slots. A walk reset can do the same, because the rx side discards frames while it lasts. The walker keeps a flag from the loss or the walk reset until it accepts a frame. While it is set, the first frame of a later slot m makes the walker look for committed banks of the slots between the last slot that it opened and m, among the four slot numbers below m. Before it has opened a slot since reset_n or a core PLL lock loss, it looks at those four alone. It opens each slot that it finds from its bank, in slot order, and drops it at once with the symbol and UE of its first expected frame, as code 6 while a loss of the link is pending and as code 3 otherwise. The loss and the number of the last slot opened survive a walk reset, and a slot that the walker has found but not yet dropped when walk is reset is kept and dropped after it as the walk row states, so each slot is logged and counted once. Opening a slot writes its table to the context memory, from which the store's abort sweep sends its CBs. A slot whose table has no valid UE is closed without a drop. A slot whose bank is no longer committed when the walker looks is passed over, because none of its CBs can be named. Each slot number is compared with the banks from a register, so the search takes two walk cycles for each number. The pause that it adds after a link loss is derived in the section on the RX FIFO, and the pause after a walk reset, with the kept slots and the store's sweep ahead of it, is not derived. The interface note's section on where requests meet gives the outcome.

A lock loss of the TX PLL resets tx and the store group. A lock loss of the core PLL resets core, walk and ctrl. These survive it, because only reset_n resets them:

* every STICKY bit (bits 0 and 1 are set asynchronously by the loss of lock), and IRQ_ENABLE;
* every counter, LATENCY_WORST, LATENCY_MISSES and CORE_OVERFLOWS, which CONTROL bit 8 also clears;
* the error log.

The other registers return to their reset values, so the host must write RX_DELAY, the watermarks and LATENCY_LIMIT again. The committed tables are lost as well, and the first slots after the loss are dropped as having no table until the host writes them again.

Errors, verdicts and slot drops
-------------------------------

A frame is longer than the RX FIFO, so the walker works on its REs before its trailer is checked. The verdict travels behind the frame's last RE as a token through the walker, core and the LLR FIFO. A completed CB is released only after the verdict of the frame that holds its last RE. A bad verdict drops the rest of the slot.

======================================================== ===================================================================
Event                                                     Action
======================================================== ===================================================================
CRC, length or sequence error, or a frame with no table   drop the rest of the slot, abort its open and unreleased CBs, log
RX FIFO overflow, lost rx clock, alignment loss           the same
frame of slot n+1 while slot n still expects a frame      abort slot n's open and unreleased CBs, log code 3, accept the frame
first entry of a frame while the frame before is open     log code 2, drop the rest of the slot, take the entry as the start of a new frame, which can open a later slot
expected frame missing, no later frame                    abort slot n's open and unreleased CBs at the timeout, log code 7
bypass buffer overflow                                    the frame's token is stored bad, which drops the rest of the slot in the store, log code 12
no free page                                              see page exhaustion below
more data REs than the CBs need, or fewer                 allocation mismatch, drop the extra REs, or abort the open CB and every CB not yet opened
======================================================== ===================================================================

A dropped slot ends when a frame of a later slot with a committed table arrives. CBs of the dropped slot that were released before the error are not recalled.

Every CB of a dropped slot leaves exactly once, as data if it was released and as an abort frame otherwise. Both tokens of a walker's slot abort carry symbol 15 and, in the time stamp, the slot number of the table that the walker opened last for that parity. The store takes the dropped slot from them, so its abort sweep sends the aborts of a UE whose first RE has not arrived from that UE's table, even when no RE of the slot reached the store. A UE's context can still hold the UE's slot before of the same parity when the slot is dropped, and the sweep then passes over the context twice, once for the slot before and once for the table. A UE whose aborts have left in this way is discarded when its first RE arrives later.

The next slot of the same parity overwrites those tables in the context memory. The store therefore tells the walker when the sweep of a walker's slot abort has ended (both tokens are in and no context of the parity is doomed), and the walker opens no slot of that parity before then. When the walk-to-core FIFO reports full, a core reset may have lost the tokens, so the walker sends again each abort whose sweep it still awaits. A store group reset sweeps both parities, and the walker then sends again each abort whose sweep it still awaited, as the reset table's tx row states, and waits for that sweep.

The bypass buffer is the one place after the walker where a CP-OFDM RE can be lost, and the walker does not learn of it. The merge therefore keeps a flag per UE and slot parity that a lost RE word sets. The next token of that UE and parity that it stores is made bad and is marked as a pair, so the decode sends it twice. The store acts on the second bad token of a parity, as it does on a walker's slot abort, so the slot is dropped in the store alone while the walker goes on with it. A bad token from the walker is already one of a pair and is stored as it is. A slot-start RE word clears the flag, so a loss whose token was also lost does not reach the UE's next slot. Note that a transform-precoded CB of the slot whose good token is still inside the IDFT is aborted too, because its token reaches the store after the pair.

Tokens need only main words, so RE words are refused once 64 words are left and those are kept for tokens. That is twice the 32 frames of the sizing case above. A token that still finds no room is lost, and the UE's next token of that parity is then made bad instead.

The walker derives the expected frames of a slot from its table: one frame per valid UE for every symbol from first_symbol to first_symbol + symbol_count - 1, in UE order within a symbol. When the last expected frame has been accepted the slot is closed. A symbol in which no UE has a frame carries nothing on the link, so the timeout counts the walk cycles in which the walker takes no entry, from the last entry that it takes of symbol s, and fires after (s' - s + 2) symbol periods of 3,291 walk cycles, where s' is the symbol of the next expected frame. The walker takes that entry up to 7.6 us after its frame ends at the pins, because the RX FIFO drains behind the link. For the next UE in the same symbol that is 6,583 walk cycles (71.4 us). A flat 71.4 us would drop a valid slot whose UEs leave symbols empty.

A missing last frame of slot n is normally found by the first frame of slot n+1, which is accepted as usual, and only slot n's open and unreleased CBs are aborted. CBs of slot n that completed in earlier, good frames are released as usual.

Page exhaustion
~~~~~~~~~~~~~~~

When a CB needs a page and none is free, or a good verdict finds the 64-entry completion queue full, the store aborts every unreleased CB of that slot at once (open, or complete and waiting for its verdict), returns their pages, logs code 8 and counts the event. It keeps accepting that slot's LLRs at full rate and discards them until the slot ends, so the pipeline never backs up. CBs of the slot that were already released still leave, and a UE of the slot that has not started gets its abort frames as in a dropped slot. The next slot starts with the returned pages.

For example, 16 UEs of 17 PRBs each, two layers, 256-QAM and C = 1 give E = 13 x 17 x 12 x 2 x 8 = 42,432, which is 95 pages a CB and 1,520 pages in all, against 768. The 16 open CBs reach the free pages about 6 symbols into the slot, and the slot is lost. That traffic is outside the envelope (1,520 pages against 384).

UCI upgrade
-----------

HARQ-ACK and the two CSI parts are placed by descriptors of kinds 5 to 8, which give a count and a spacing per symbol. The walker keeps the counters nested, in this order per UE and symbol:

1. The HARQ-ACK reserved set (kind 5) is placed over the REs left after DMRS, PTRS and reserved REs.
2. CSI part 1 (kind 7) is placed over those REs less the reserved set.
3. CSI part 2 (kind 8) is placed over the REs left after CSI part 1, the reserved set included.
4. Data takes the rest, the reserved set included.
5. HARQ-ACK (kind 6) is placed over the reserved set when the UE-symbol has a kind 5 descriptor. Each HARQ-ACK RE is copied to the HARQ-ACK stream, and the stream that owns it (CSI part 2 or data) gets Qm zero LLRs at the same index.

The reserved set is therefore a placement set and not a stream. Only its HARQ-ACK REs leave as HARQ-ACK, and the rest of the set stays in CSI part 2 or data. Without a kind 5 descriptor, HARQ-ACK of more than two bits is rate-matched: kind 6 is placed first over the available REs, and the other kinds count around it.

A transform-precoded UE has its UCI multiplexed before the DFT, so its UCI REs are samples of the IDFT output. For such a UE the same counters run in core, on the sample index after the IDFT and after PTRS removal, where the codeword index is assigned. The walker passes every data-symbol sample of that UE to the IDFT.

A completed UCI stream leaves ahead of every data CB still queued, and no data CB waits for its UE's UCI. The requirement's "sent ahead of the data" read as "every UCI stream of a UE before its data" contradicts the 60 us bound: with DMRS at symbol 2, HARQ-ACK starts in symbol 3, so a data CB that completes in symbol 0 would wait at least 3 symbol periods (107 us). We keep the 60 us bound and read "ahead" as link priority.

Figures that contradict
-----------------------

Where two of the customer's figures contradict each other we keep the external one and record the arithmetic.

* The output link has 18 data pairs and a forwarded clock on the right side, 19 pairs. The right side of the CABGA381 has 17 A/B pairs with a true LVDS driver (9 in bank 2 and 8 in bank 3), so 19 - 17 = 2 outputs use emulated LVDS (LVDS25E) on C/D pairs. tx_clk stays on a true pair, and lanes 16 and 17 are emulated. Each lane runs at 552.96 Mb/s. The pin plan takes the LVDS25E switching limit from the ECP5 data sheet as an assumed figure and states whether 552.96 Mb/s holds. Where it does not, lanes 16 and 17 miss the specification's rate, and we report that rather than move a lane.
* The UCI streams "sent ahead of the data" and the 60 us bound, as above.
* Every transform-precoding length and modulation order is allowed, and every CB must leave within 60 us. Some allowed allocations cannot do both (M = 3,240, QPSK, C = 1 gives E = 84,240, which needs 43.5 us of link time after a class B release delay of 41.1 us). We keep the 60 us bound, and the host keeps E inside the envelope.

Assumptions
-----------

These inputs are not from the customer and are checked only as stated:

* the sender keeps the symbol spacing of 4,937 rx cycles and sends a symbol within its own period;
* the 30.72 MHz reference is within 5 ppm of nominal, so the sender's clock, which the interface note holds within 100 ppm of nominal, runs within 105 ppm of ours, and the margins of 211 walker and 196 store cycles above hold with it (every further 10 ppm costs 0.46 walk cycles a slot);
* the IDFT latency is at most M core cycles from the last input sample to the last output sample;
* the fixed pipeline adds at most 2 us;
* the host can change allocations 4 slots after it sees throttle;
* the LVDS25E limit, from the pin plan.
