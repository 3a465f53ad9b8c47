Specification
=============

pothole-pusch turns the equalized REs of up to 16 UEs into de-interleaved 5-bit LLRs, one output frame per code block (CB). Two layers of a 273-PRB, 30 kHz carrier arrive at 2 x 3,276 x 14 x 2,000 = 183.456 M RE/s. The device is an LFE5U-85F-8BG381 (83,640 LUT4, 208 EBR, 156 MULT18X18D). Formats at the pins and registers are in the interface note, the fixed-point arithmetic in the numerics note, and balls, banks and I/O standards in the pin plan.

Units and clocks
----------------

======================================= ============ =============================================
Unit                                    Clock        Rate it must hold
======================================= ============ =============================================
LVDS receive, deskew, deframe           rx 138.24    one 44-bit link word per cycle
RX FIFO                                 rx to walk   1,024 entries of 2 REs
Tables, mask walker, RE extraction      walk 92.16   2 REs per cycle, no bubble
Layer demap, index, bypass buffer       core 122.88  2 REs per cycle
IDFT                                    core 122.88  2 samples per cycle, any order of lengths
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

Each input frame carries one UE's REs of one symbol. The deframer strips sync, header, SINR items and trailer, and writes two REs of one PRB per RX FIFO entry with their SINR items attached. The frame's verdict (CRC, item count, sequence) rides on the frame's last entry, because the deframer holds that entry back for the two trailer words.

The walker reads one entry per walk cycle. It selects the committed table bank for the frame's slot, builds each PRB's skip mask one PRB ahead and compacts the kept REs into a dense per-UE stream. CP-OFDM REs go to the bypass buffer and transform-precoded REs go to the IDFT. The layer demap stage tags every RE with slot parity, UE and symbol, and gives a CP-OFDM RE its codeword index. A transform-precoded sample gets its codeword index at the IDFT output, after the PTRS samples of a kind 4 descriptor are removed.

The IDFT output and the bypass buffer merge ahead of the soft demapper. IDFT output has priority, and the bypass buffer is read only while the LLR FIFO holds fewer than 128 REs. The demapper writes Qm LLRs per RE into the LLR FIFO, and the store takes each entry through a register behind the FIFO's block RAM and writes its LLRs into pages at 2 REs per walk cycle. A CB is released to the tx side when its last RE is written and the verdict of the frame holding that RE is good. The tx side reads released CBs row by row at 14 LLRs per cycle and returns each page after its last read. Each group of four page blocks has its own copy of the row address next to it, so a word arrives six tx cycles after its row is issued.

Walker
------

At 92.16 MHz a 500 us slot has 46,080 walk cycles. A full slot has 2 x 3,276 x 14 = 91,728 REs, which the walker takes at 2 per cycle in 45,864 cycles. That leaves 216 cycles. The sender's clock may run 100 ppm fast against ours, so its slot can be 4.6 cycles shorter, and 211 spare cycles remain.

A slot carries up to 16 x 14 = 224 frames. One lost cycle per frame (224) is more than the 211 spare cycles, so the walker takes no bubble at a frame, UE, PRB or symbol boundary. Every frame holds 12 x NL x PRBs REs, an even number, so an entry never straddles two frames. SINR items, headers and verdicts take no walker cycle.

Store write
-----------

Only data REs reach the store. With DMRS at symbol 2 alone, symbols 3 to 13 of slot n and 0 to 1 of slot n+1 are 13 data symbols in a row. They last 13 x 3,291.43 = 42,788.6 walk cycles, or 42,784.3 with the sender 100 ppm fast, and hold 13 x 6,552 = 85,176 REs that the store writes in 42,588 cycles. The margin is 196 cycles (0.46%), so the store write and the page allocator take no bubble, and the store takes two REs of different CBs in one cycle.

Verdict tokens travel as their own entries in the walk-to-core and LLR FIFOs (the internal stream types of the RTL package). With 16 frames per symbol the 13-symbol run carries 208 tokens, which is 12 cycles more than the margin. The store then falls 24 REs behind and recovers them in the next DMRS symbol, which leaves 3,291 cycles idle. The cost is 0.13 us on a CB that completes at the end of the run. We accept it rather than widen the entries.

RX FIFO and the sender's pacing
-------------------------------

The input link moves 44 bits per rx cycle. Items are 24 bits, so 6 cycles carry 11 items, and the link carries 138.24 x 11 / 6 = 253.44 M items/s. A PRB is 13 items per layer, 12 of them REs, so a frame delivers REs at up to 253.44 x 12 / 13 = 233.94 M RE/s. The walker takes 2 x 92.16 = 184.32 M RE/s. The 4.40 Gb/s of the requirements counts RE bits only, and with one SINR item per 12 REs the payload is 183.456 M x 26 = 4.77 Gb/s of the 6.08 Gb/s link.

The budgets here assume that the sender starts the frames of a symbol no earlier than one symbol period (4,937 rx cycles, 35.71 us) after it started those of the previous symbol, and sends a symbol's frames back to back. The worst symbol is a single 6,552-RE frame. Its payload is ceil(273 x 26 x 24 / 44) = 3,872 words (28.01 us), and the walker starts 4 words after the frame starts, so at the last RE the FIFO holds 6,552 - 184.32 x (28.01 - 0.03) = 1,395 REs. They leave in 1,395 / 184.32 = 7.6 us. The walker needs 6,552 / 184.32 = 35.55 us for the symbol, which is less than the 35.71 us period (35.70 us with the sender 100 ppm fast), so a symbol never starts on a FIFO left over from the last one.

The RX FIFO has 1,024 entries of 2 REs (2,048 REs), a margin of 47% over 1,395. The entry is 147 bits wide (rx_entry_t), which is 9 EBR at 1,024 x 18. The derivation leaves out the walker's slot-start pause and the receiver's own pipeline. The model times the walker's reads with both, and the fill it gives reaches 1,532 REs in the CI cases (store_exhausted), within 16 REs of the levels the testbench reads from the RTL, which leaves a margin of 34%. After an rx clock loss the FIFO reads empty 0.49 to 0.59 us after the last rx word, and the model counts a frame as lost when its last entry has not been read by then.

The interface note states this spacing as the sender's pacing rule. A credit capped at 6,552 REs alone would not be enough. A sender that had saved a full credit could run at line rate for 6,552 / (233.94 - 183.47) = 130 us with 408-RE frames, which would fill the FIFO to 6,552 x (233.94 - 184.32) / (233.94 - 183.47) = 6,442 REs and delay the last RE by 35 us.

IDFT
----

A symbol carries at most 6,552 transform-precoded samples over both layers (for example 3,240 and 36 on each layer). At 2 samples per core cycle that is 3,276 of the 4,388.6 core cycles of a symbol (74.6%), and the walker delivers at most 1.5 samples a core cycle on average. The IDFT never stalls its input, keeps 2 samples per cycle at every length, and emits every transform's last sample at most 3,240 cycles (26.4 us) after its last input sample. The mixed orders 3,240, 36, 3,240, 36 and 2,880, 384, 2,880, 384 on both layers are the budget's test cases.

Structure
~~~~~~~~~

The IDFT works in decimation-in-frequency order on the natural-order input. The input stage splits each transform of ``M`` samples into its even and odd samples, and two pipelines of ``N = M/2`` points take one sample each per cycle. Each pipeline has seven stage positions, and a position runs one DIF stage of radix 2, 3, 4 or 5 or passes its input through. Both pipelines follow one plan and share all control, so ``E[k]`` and ``O[k]`` leave them in the same cycle. A radix-2 combining stage forms ``X[k]`` and ``X[k + N]`` from them, the output gain ``G_M`` scales both into the RE format, and a banked reorder memory is read in natural order, two samples a cycle, as soon as both words of a read are written. The reader then removes PTRS samples, assigns codeword indices and passes the verdict tokens, as before.

========================= ====================================================================
Block                     Content
========================= ====================================================================
Input stage               frame check, even/odd pairing, cut marker of a cut-short transform
Position 1 to 7           line RAMs, output queue, butterfly, twiddle multiplier (1 to 6)
Combining stage           twiddle ``W_M^k``, add and subtract, gain ``G_M``, 12-bit saturation
Reorder memory            two banks of 4,096 words of 24 bits
Reader                    natural-order read, PTRS removal, codeword index, tokens, overflow
========================= ====================================================================

Stage plan
~~~~~~~~~~

Position 1 runs radix 2 or 4, positions 2 to 4 radix 2 or 3, positions 5 and 6 radix 3, 4 or 5, and position 7 any radix. Radix 5 is built only at positions 5 to 7, because ``5^3`` is the highest power in any length and the radix-5 butterfly is the costly one. A plan is searched position by position with the smallest radix first, and position 7 always runs the last stage, so it never needs a twiddle. Small radices first keep one line at the long positions, where every line is a block RAM. ``M = 3,240`` alone takes radix 4 at position 1 and passes position 6, because a seventh stage would add 8 cycles of fixed pipeline and its latency has 3 cycles to spare. A passed position is one register.

The plan of every length, ``D(M)``, ``P(M)``, the latency of a lone transform, its margin to 3,240 cycles and the steady period of the length back to back less ``M/2`` are in the generated table below. The steady period is exactly ``M/2`` at every length.

.. include:: idft/plan.rst

Stage position
~~~~~~~~~~~~~~

A position of radix ``r`` on sub-blocks of ``Ncur`` samples has span ``L = Ncur / r``, and a sample of a sub-block belongs to group ``n1 = 0 .. r-1`` (``L`` samples each). The position holds ``r - 1`` line RAMs per pipeline, each a circular buffer, and an output queue.

* A sample of group ``i < r - 1`` is written into line ``i``.
* A sample of group ``r - 1`` triggers the butterfly at ``n2``. It reads word ``n2`` of lines 0 to ``r - 2``, forms ``y_0 .. y_{r-1}``, puts ``y_0`` into the output queue and writes ``y_{i+1}`` back into line ``i`` in place.
* The output reads in k1-major order, ``y_0`` from the queue and ``y_k`` from line ``k - 1``, one word a cycle, and multiplies it by its twiddle.

Input samples are written with the same delay as the butterfly results, so a line takes at most one write a cycle. The butterfly's line reads are issued two cycles before its sample arrives, from the position ahead's output slot, so the block RAM's output register costs no latency. A butterfly operand that is not yet in the RAM when its read is issued is taken from the write-delay registers, which hold each word for the write delay and the 2 cycles of look-ahead, and an output read of a result written back less than 3 cycles earlier is taken from the butterfly's result register. Both happen only at spans under 8 words, which occur at every position (``M = 12`` has ``L = 3`` at position 1, on a block RAM), so every position has both bypasses.

The butterfly cannot wait, because it is tied to the input. Where a shorter transform follows a longer one, its butterflies run while the longer one's results still leave from the same line. Every line is therefore built as two banks by word address parity, each with one write and one read port, and the output looks two words ahead. Consecutive butterflies read alternate banks, so in every cycle one of the output's next two words sits in the other bank, and the output takes one word a cycle whatever the butterflies do. Lines 1 and 2 of position 1 carry only ``M = 3,240`` and have one bank. When 3,240-point transforms run back to back at 2 samples a cycle, the next one's butterflies start while the last 5 words of line 2 are still due, so the last 6 results of every sub-block in these two lines are kept in registers, and the output takes them there. The schedule model places every butterfly read and output fetch in its bank. With line 0 of position 1 in one bank, 3,240, 36 ends 3,244 cycles after its last input at the walker's pace. With one read port per line and the butterfly first (the schedule model's ``SHARED_READ``), an earlier transform waits for every butterfly of a later one. 3,240, 36 then ends 3,252 cycles after its last input at the walker's pace and 2,880, 384 ends 3,256, so that variant misses the bound.

When a shorter span follows a longer one, the short transform's words go into the next free words of each line, and its results wait until the long one's have left. The capacities below are the worst peaks of the schedule model over every pair ``A, B, A, B`` with ``A`` of 2,304 or more, rounded up to a power of two.

======== ================== ============ =========== ======= =======================
Position Lines per pipeline Words a line Queue words Banks   Memory per pipeline
======== ================== ============ =========== ======= =======================
1        3                  1,024, 512   512         2, 1, 1 5 EBR
2        2                  512          256         2       5 EBR
3        2                  256          128         2       4 EBR, queue in LUT RAM
4        2                  128          128         2       LUT RAM
5        4                  64           32          2       LUT RAM
6        4                  16           8           2       LUT RAM
7        4                  4            4           none    registers
======== ================== ============ =========== ======= =======================

A block RAM bank or queue is a PDPW16KD of 512 x 36 bits, so a line of 512 words in two banks takes two blocks, each half used. The peaks hold at the walker's pace. An unbroken 2 samples a cycle over pairs of long transforms reaches 1,173 words in line 0 of position 1 and 600 in its queue (3,240 behind 3,072), which the walker cannot produce, because a burst of 2 lasts only while the walk-to-core FIFO has entries. The RTL checks in simulation that no line or queue is written when full.

.. include:: idft/pairs.rst

Butterflies and fixed pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The butterflies compute the numerics note's sums exactly. The constant products of radix 3 (28,378) and radix 5 are shift-and-add, and radix 2 and 4 need adders only. Each position's delays are fixed, whatever radix a transform uses there, and the schedule model uses the same figures.

===================================== ============= ==========================================
Step                                  Cycles        Content
===================================== ============= ==========================================
Input stage                           2             port register, pairing register
Butterfly, position 1                 3             adders, rounding and saturation
Butterfly, positions 2 to 4           4             radix 3 constant product, sums, rounding
Butterfly, positions 5 to 7           5             radix 5 constant products, sums, rounding
Output slot to next position          4             MULT18X18D input and output registers, sum, rounding
Output slot, position 7               1             no twiddle
Passed position                       1             register
Combining stage to reorder write      7             twiddle product 2, sum 1, add and subtract 1, gain 2, saturation 1
Reorder read to out_entry             3             EBR with output register, out_entry register
===================================== ============= ==========================================

``P(M)`` is their sum over the plan less one, and a lone transform's latency is ``M/2 + D(M) + P(M)``. ``D(M)`` is how long the natural-order read runs past the last write. At ``M = 3,240`` it is 1,559 cycles and ``P`` is 58, which gives 3,237 cycles against 3,240. Every added register on that path costs one cycle of the 3-cycle margin, so the RTL must keep these figures, and the unit testbench checks them.

Twiddles
~~~~~~~~

Every twiddle comes from one quarter-wave table of 1,024 words, ``C[i] = round(32768 cos(2 pi i / 4096))``, addressed by a rounded phase index (numerics note). The table error is at most -62.0 dB of a twiddle and -68.7 dB in power over every twiddle used. Positions 1 to 6 and the combining stage each need one twiddle a cycle, and both pipelines use it in the same cycle, so 7 values a cycle are read. A value needs ``C[i]`` and ``C[1024 - i]``, which are the two ports of one DP16KD of 1,024 x 18, so the table is kept in 7 copies of one EBR each. The phase accumulator of each position adds ``k x R(Ncur)`` per step and subtracts ``Ncur x R(Ncur)`` on wrap, so it needs no multiplier. ``R(Ncur)`` and ``Ncur x R(Ncur)`` come from a per-length table.

Multipliers
~~~~~~~~~~~

Positions 1 to 6 of each pipeline and the combining stage each have one complex multiplier of 4 MULT18X18D (real and imaginary parts rounded separately), which is 2 x 6 x 4 + 4 = 52. The gain ``G_M`` of ``X[k]`` and ``X[k + N]`` takes 4 more, so the IDFT uses 56. Every multiplier is mult18_registered.

Reorder memory
~~~~~~~~~~~~~~

The reorder memory holds samples after the gain, 12-bit I and Q in 24 bits. Output index ``x`` of a transform is written to bank ``(x mod 2) XOR (x >= N)`` at pair address ``base + (x >> 1)``, where ``base`` advances by ``N`` per transform. ``X[k]`` and ``X[k + N]`` therefore go to different banks in one cycle, and a read of ``X[2j]`` and ``X[2j + 1]`` takes one word of each bank at one address. The reader keeps the write position of each pair in incremental mixed-radix counters (the digit reversal of the plan) and reads pair ``j`` only after the cycle in which both of its words were written, so no word carries a valid bit.

A transform writes across its whole window of ``N`` pair addresses in digit-reversed order while the transform ahead may still be unread. A write to pair address ``a`` therefore needs ``a - read_pointer < 4,096``. The schedule model's worst span is 3,117 addresses per bank (3,240-point transforms back to back at 2 samples a cycle), and 2,632 at the walker's pace, so each bank has 4,096 words in 6 EBR of 4,096 x 4 bits, 12 EBR in all.

When the output is stalled long enough that a write would reach ``read_pointer + 4,096``, the transform being written is lost. Its remaining writes are dropped, the reader skips its window without emitting any of it, its verdict token still goes through, and the loss counts as an IDFT overflow (code 11). A transform can only be lost before the reader enters its window, because a window of at most 1,620 addresses fits behind any read pointer inside it.

Cut-short transforms
~~~~~~~~~~~~~~~~~~~~

The IDFT only ever sees whole transforms or a cut marker. The input stage of pusch_tp_path counts the samples of the open transform against ``12 x prb_count`` of its first entry. When a token or a first entry arrives while the transform is open, or the frame's last entry closes it short, the input stage sends a cut marker in a cycle of its own behind the transform's last pair and forces the frame's verdict token bad. A dropped slot (lost rx clock, RX FIFO overflow, missing frame) arrives this way, and after a walk reset the next frame's first entry arrives while the old transform is open. A frame of more than ``M`` samples has its extra samples dropped, and its token is forced bad too. Both count as an IDFT overflow.

Each position passes the marker in order. On the marker its input side rewinds the line write pointers to the cut transform's first word, so the next transform, which can enter in the next cycle, is written from there. Its output side sends whatever of the cut transform it has already queued, drops the rest without moving its line read pointers, and then sends the marker on. The reorder memory and the reader treat the marker like a lost transform: the reader skips its window, emits none of its samples and passes its token, which is bad. A cut transform therefore leaves no samples, only its bad token, and the store aborts the UE's open CBs on it.

A zero pad to ``M`` samples was the first plan. It was dropped because a pad of up to ``M/2 - 1`` cycles that starts in the last symbol of a slot still runs when the next slot's first samples arrive, and either loses them or feeds the pipelines at a full pair a cycle for thousands of cycles, past the latency bound (review finding 29).

Every line, bank and queue holds the schedule model's peak plus at least 4 words, the deviation allowed between the RTL and the model. A write that would overwrite an unread word is dropped and counted as an IDFT overflow, and the simulation stops on it.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A transform that follows a longer one at a position leaves that position after the longer one's results, so its latency grows by the wait. With its radix-4 first stage (1,215 cycles), the delay of ``M = 3,240`` from the input to the output of every position is at least that of any other length, so it never waits behind another transform at a position. In the schedule model, every pair of lengths ``A, B, A, B`` at the walker's pace ends within 3,237 cycles of each transform's last input, and both mixed orders (4 symbols, at the walker's pace and at an unbroken 2 samples a cycle) meet the bound:

.. include:: idft/orders.rst

At an unbroken 2 samples a cycle some pairs of long lengths miss. A 3,240 behind a 3,072 then ends 3,609 cycles after its last input, because each position keeps the longer of the two delays and no idle input cycle lets it recover. Bursts at that rate last only as long as the walk-to-core FIFO's contents, so the bound is stated for the walker's pace.

The schedule model (``tools/idft_schedule.py``) counts core cycles from the cycle in which the port register takes an entry. It models each position's butterfly reads, line banks, output fetches and slots with the delays above, and the reorder reads. It treats the bypass registers of short spans as bank reads, which can only delay the output. It leaves out tokens, which take an input cycle but no pipeline slot, and it assumes ``out_ready`` high. The RTL must match its latencies to within 2 cycles per transform and its peaks to within 4 words.

Resources
~~~~~~~~~

=================================== ======== ====== ======= ==============================================
Part                                LUT4     EBR    Mults   Derivation
=================================== ======== ====== ======= ==============================================
Butterflies, both pipelines         8,900    0      0       adder counts of the radices built, 22 bits
Twiddle sums and rounding           1,000    0      0       2 adders of 37 bits per multiplier pair
Line and queue RAM, positions 3-7   4,600    8      0       LUT RAM at six sites per 16 x 4 bits
Lines and queues, positions 1 and 2 200      20     0       banks and look-ahead registers
Twiddle table and index             600      7      48      7 copies, phase accumulators
Combining stage and gain            300      0      8
Reorder memory and reader           800      12     0
Input stage, marker, control        1,000    0      0
Total                               17,400   47     56
Design point                        11,500   16-24  52-56
=================================== ======== ====== ======= ==============================================

The LUT4 figures are estimates from adder and RAM counts, not a synthesis. The structure misses the design point's EBR by about 23 and its LUT4 by about 5,900. A line RAM is one EBR even when it holds 128 words, the two banks of every line that a later transform can read double the block count at positions 2 and 3, and the reorder memory needs 4,096 words per bank because of the address span above. With one bank per line the lines would take 8 fewer EBR at positions 2 and 3, but the latency bound is then missed as stated above.

Unit testbench
~~~~~~~~~~~~~~

The unit testbench compares the output of pusch_tp_path with ``model/idft.py`` bit for bit, samples and tokens, and checks these figures:

* every one of the 53 lengths alone, with the latency of the plan table exactly, and each length back to back with the steady period ``M/2``;
* both mixed orders on both layers at the walker's pace over 4 symbols, and at an unbroken 2 samples a cycle, every latency at most 3,240 cycles and within 2 cycles of the orders table;
* a transform cut short by a token, by a first entry and by a short last entry in the middle of an ``M = 3,240`` transform, and one cut after 1 and after 1,619 pairs as the last frame of a slot with the next slot's transforms 100 cycles later, each followed by the next transform bit-exact and within 3,240 cycles, the cut transform leaving no samples and a bad token, and code 11 counted once each;
* an output stall long enough to lose a transform, the lost transform's token passed and nothing of it emitted;
* no input sample refused in any of the above, and no line, queue or reorder word written while full.

From transform precoding to CP-OFDM
-----------------------------------

Slot n has two transform-precoded UEs, one per layer, each with M = 3,240 and data in symbol 13. Slot n+1 is full-band two-layer CP-OFDM with data in symbols 0 and 1 and DMRS in symbol 2. When the walker moves on to slot n+1, the IDFT still holds about 5,400 samples of slot n (the whole second transform and the part of the first that it has not emitted), and the CP-OFDM REs arrive at the full walker rate. The store takes 184.32 M RE/s, only 0.47% more than the walker, so the backlog in front of the store does not shrink until symbol 2 of slot n+1 gives the store a symbol with no data.

The backlog sits in the bypass buffer, because IDFT output has priority at the merge. A CP-OFDM RE queued behind the last sample of the second transform waits for:

* the IDFT latency, 26.4 us;
* the store writing the transform's output, which leaves the IDFT at 245.76 M/s and enters the store at 184.32 M/s, 3,240 / 184.32 - 3,240 / 245.76 = 4.4 us;
* the 128 REs allowed into the LLR FIFO ahead of it, 0.7 us.

That is 31.5 us at 184.32 M RE/s, or 5,806 REs, so the budgeted IDFT needs at least 2,903 entries of 2 REs. The buffer has 4,608 entries (9,216 REs), and the full-rate slot with the highest fill peaks at 4,162 entries. The RTL keeps the full 139-bit core entry, which is 36 EBR. If the fields that are constant over a frame (index base, UE, parity, symbol, Qm, scale) were kept once per frame, an entry would be 72 bits (two REs and their SINR index) and the buffer 12 EBR, with one more for the SINR items and frame fields. A fluid model of this case (two slots at full load, input at the spacing above, the bypass read below 128 REs in the LLR FIFO) gave a peak of 5,439 REs in the bypass buffer and 938 in the LLR FIFO, and 38.8 us from the end of a symbol's last frame to the store for both the last transform-precoded sample and the last CP-OFDM RE of symbols 0 and 1. The model is not part of the repository.

Output link
-----------

The output link carries 18 x 4 x 138.24 = 9.953 Gb/s, or 14 LLRs (70 bits) per word, which is 1.935 G LLR/s and 69,120 LLRs (4,937 words) per symbol period. A full data symbol at 256-QAM makes 6,552 x 8 = 52,416 LLRs, or 3,744 words (75.8%). Every CB adds 8 words (2 sync, 2 header, 2 trailer, 2 idle) and up to 13 unused LLR fields in its last word, so a symbol can complete up to (4,937 - 3,744) / 9 = 132 CBs before the link falls behind.

HARQ latency
------------

We measure from the end of the input frame that holds the CB's last RE to the last bit of the CB's last payload word at the pins. That frame never ends after the completing symbol, so the measure is stricter than the requirement, and it is the one the device records (the frame's end time rides with its verdict token). The time splits into a release delay, the link work queued ahead, and the CB's own first 4 words and ceil(E/14) payload words.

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

The IDFT term is the bound of the IDFT section, 3,240 core cycles from a transform's last input sample to its last output sample whatever precedes it.

IDFT output has priority over the bypass buffer at the merge, and the store writes only 0.46% faster than the walker, so a CP-OFDM RE that reaches the merge while the IDFT emits waits behind the whole transform. For example, a 273-PRB CP-OFDM UE on layer 1 in the same symbol as a transform-precoded UE of ``M = 3,240`` on layer 0 reaches the store about 17.6 us after it leaves the walker. A CB is therefore in class B when its UE is transform-precoded, when it completes in the same symbol as a transform-precoded UE, or when it completes in a symbol that follows the last symbol holding a transform-precoded UE before the store has caught up. The store catches up by 6,583 minus the data REs of each symbol, and it has caught up once those differences add to 5,806. For example, a full DMRS symbol does it alone. Every other CB is in class A. The fixed pipeline includes the FIFO crossings, the walker, layer demap, demapper, store write, the verdict token, the completion FIFO and the start of the read, which come to roughly 180 cycles. It is an assumption until the full-rate run measures it.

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
LVDS receive, deskew, deframe     2,800    4      0      2,722    9      0      RX FIFO entry is 147 bits
Tables, mask walker, layer demap  7,600    12     0      5,637    4      0      walk-to-core FIFO in LUT RAM
Bypass buffer and merge           \        \      \      1,007    36     0      bypass buffer, 9,216 REs
IDFT                              11,500   16     56     21,214   52     70     seven ring-coupled stage units, see below
Soft demapper                     4,600    2      24     2,391    0      46     metric and gain products in DSP blocks
Paged store and LLR FIFO          9,500    96     0      9,205    105    0      link table, free list and LLR FIFO in EBR
LVDS transmit, framing            3,000    4      0      1,242    0      0
Registers, slot timing, counters  2,400    2      0      1,754    0      0
Context configuration memory      \        \      \      240      0      0      32 x 60 bits of LUT RAM in the core
Upgrade: UCI planes               4,100    8      0      \        \      \      not built
Total                             45,500   144    80     45,504   206    116
Share of the LFE5U-85F                                   54%      99%    74%
================================= ======== ====== ====== ======== ====== ====== ==========================================

The design's figures are per unit from the synthesized image at a2b0898 (Yosys LUT4 sites, with two per carry cell and six per 16 x 4 LUT RAM, which is how nextpnr fills them). They are neither padded nor cut. The required rows for the tables and walker and for RE extraction and layer demap are added together, because the layer demap sits in the walker's hierarchy. The IDFT is still 1.8 times its budget, and its stage units hold about 15,000 of its sites. EBR use is 206 of 208, so nothing that needs block RAM can be added without taking it from elsewhere. nextpnr packs the whole image into 49,102 LUT4 sites (58%), about 3,600 more than the sum above, and the difference was not traced (the full-device run record in runs).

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

Each group takes the free sites of its rows column by column from the left, in the order of the table. The registers that feed the core and walk reset lines take the nearest free slices to their DCCA buffers (x = 67, y = 2). The CI stage ``floorplan`` fails if a block RAM or multiplier of the netlist has no site, for example after a rename.

Clock crossings
---------------

Every crossing below has its synchronizer in the RTL. nextpnr has no working false-path or max-delay constraint, so the release run reads each crossing's routed delay from the routed timing report and checks it against the bound. The bound is on the slowest bit of the path from the source register to the first synchronizer flop.

===================================== ============ ================================================ ==========
What crosses                          From, to     Synchronizer                                     Bound
===================================== ============ ================================================ ==========
REs, SINR, headers, verdicts          rx, walk     async FIFO, Gray pointers, 2 flops               7.23 ns
rx clock alive                        rx, walk     toggle, 2 flops, timeout in walk                 10.85 ns
kept REs, context, tokens             walk, core   async FIFO, Gray pointers                        10.85 ns
LLRs, indices, tokens                 core, walk   async FIFO, Gray pointers                        8.13 ns
store data                            walk, tx     dual-clock EBR, read only after the CB's entry   none
completed CB descriptors              walk, tx     async FIFO, Gray pointers                        10.85 ns
freed pages                           tx, walk     async FIFO, Gray pointers                        7.23 ns
table banks                           ctrl, walk   dual-clock EBR, banks in use refuse writes       none
bank commit                           ctrl, walk   req/ack handshake, data held until ack           10.85 ns
SPI words, write                      sck, ctrl    toggle with held 32-bit word                     16.28 ns
SPI words, read                       ctrl, sck    held word loaded during the turnaround byte      16.67 ns
configuration                         ctrl, all    req/ack handshake, applied at slot boundaries    7.23 ns
throttle watermarks                   ctrl, walk   2-flop bus, taken when two samples agree         10.85 ns
domain resets (CONTROL bits 7:4)      ctrl, all    asynchronous assert, 2-flop synchronous release  none
counter events, rx and walker errors  all, ctrl    event crossing (count and toggle), 2 flops       16.28 ns
IDFT and bypass overflows             core, ctrl   two event crossings per source, alternate events 8.13 ns
store error events                    walk, ctrl   async FIFO, Gray pointers                        10.85 ns
walker status, commit replies, events walk, ctrl   async FIFO, Gray pointers, 16 entries            10.85 ns
throttle, sticky events               walk, ctrl   toggle or level, 2 flops                         16.28 ns
time base                             ctrl, rx, tx Gray code, 2 flops                               16.28 ns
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

reset_n resets everything. CONTROL bits 7:4 hold single domains in reset. Every domain reset synchronizer powers up asserted, so no domain leaves configuration out of reset before its clock runs. The core and walk resets reach their flip-flops over a global line each. A register beside each line's buffer feeds it, asserting with the synchronizer and releasing one cycle after it. A FIFO whose far side is in reset reports full to its writer and empty to its reader, and it accepts nothing until both sides are out of reset. A writer that cannot stall (the rx deframer and the IDFT) discards what it would have written. The first cycle after a reset ends is an ordinary cycle: a transfer offered in it is either accepted whole or refused whole.

======== ====================================================================================================
Domain   A reset of this domain alone, in mid-traffic
======== ====================================================================================================
rx       The frame in progress is lost and the walker sees empty. The walker drops the open slot (code 6) and aborts its open and unreleased CBs. After the reset the lanes realign on idle, and frames are accepted from the next slot that has a committed table.
walk     The walker, the page allocator and the store write reset, and so does the store group (allocator, both store ports, completion FIFO, freed-page FIFO). The rx side discards frames while the RX FIFO reports full. Core discards its output while the LLR FIFO reports full. Abort frames are sent for every CB that was open, queued or being read, and the free list is rebuilt once walk and tx are both out of reset. Tables survive.
core     The IDFT, layer demap and demapper lose their contents. The walker discards its writes while the walk-to-core FIFO reports full, drops every slot with REs in core (up to two, by slot parity) and aborts their open and unreleased CBs. Frames are accepted from the next slot.
tx       The store group resets as for walk. The CB being read is cut at the next word boundary, and abort frames follow for every CB that was open, queued or being read once tx is out of reset.
ctrl     Not reset alone. It resets only with reset_n or a core PLL lock loss.
======== ====================================================================================================

The list of CBs that need abort frames (every CB that holds pages) is kept in a walk-domain memory whose valid flags only reset_n clears, so that a store group reset from either side can still name them. An abort frame for a CB aborted in this way carries the fields of its header.

A lost rx clock holds rx in reset, with an asynchronous assert and a synchronous release when the clock returns. The reset empties the RX FIFO, so frames that were received whole but still wait in it are lost with the frame in progress. The walker sees the toggle synchronizer stop and drops the open slot as above, from the oldest frame it has not taken. CBs whose last RE the walker took before the loss, in a frame with a good verdict, still leave as data.

A lock loss of the TX PLL resets tx and the store group. A lock loss of the core PLL resets core, walk and ctrl. These survive it, because they are cleared only by reset_n or CONTROL bit 8:

* STICKY bits 0 and 1, which are set asynchronously by the loss of lock;
* the PLL lock-loss counter and every other counter;
* the error log.

The committed tables are lost with a core PLL lock loss, so the first slots after it are dropped as having no table until the host writes them again.

Errors, verdicts and slot drops
-------------------------------

A frame is longer than the RX FIFO, so the walker works on its REs before its trailer is checked. The verdict travels behind the frame's last RE as a token through the walker, core and the LLR FIFO. A completed CB is released only after the verdict of the frame that holds its last RE. A bad verdict drops the rest of the slot.

======================================================== ===================================================================
Event                                                     Action
======================================================== ===================================================================
CRC, length or sequence error, or a frame with no table   drop the rest of the slot, abort its open and unreleased CBs, log
RX FIFO overflow, lost rx clock, alignment loss           the same
frame of slot n+1 while slot n still expects a frame      abort slot n's open and unreleased CBs, accept the frame
expected frame missing, no later frame                    abort slot n's open and unreleased CBs at the timeout, log code 7
no free page                                              see page exhaustion below
more data REs than the CBs need, or fewer                 allocation mismatch, drop the extra REs or abort the last CB
======================================================== ===================================================================

A dropped slot ends when a frame of a later slot with a committed table arrives. CBs of the dropped slot that were released before the error are not recalled.

The walker derives the expected frames of a slot from its table: one frame per valid UE for every symbol from first_symbol to first_symbol + symbol_count - 1, in UE order within a symbol. When the last expected frame has been accepted the slot is closed. A symbol in which no UE has a frame carries nothing on the link, so the timeout counts from the last accepted frame of symbol s to the next expected frame of symbol s', and fires after (s' - s + 2) symbol periods of 3,291 walk cycles. For the next UE in the same symbol that is 6,583 walk cycles (71.4 us). A flat 71.4 us would drop a valid slot whose UEs leave symbols empty.

A missing last frame of slot n is normally found by the first frame of slot n+1, which is accepted as usual, and only slot n's open and unreleased CBs are aborted. CBs of slot n that completed in earlier, good frames are released as usual.

Page exhaustion
~~~~~~~~~~~~~~~

When a CB needs a page and none is free, or a good verdict finds the 64-entry completion queue full, the store aborts every unreleased CB of that slot at once (open, or complete and waiting for its verdict), returns their pages, logs code 8 and counts the event. It keeps accepting that slot's LLRs at full rate and discards them until the slot ends, so the pipeline never backs up. CBs of the slot that were already released still leave. The next slot starts with the returned pages.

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
* the sender's clock runs within 100 ppm of ours (the interface note gives 100 ppm against nominal, and our reference's own error adds to that, at 4.6 walk cycles a slot per 100 ppm);
* the IDFT latency is at most 3,240 core cycles from a transform's last input sample to its last output sample, which the schedule model shows at the walker's pace and the RTL has not yet shown;
* the fixed pipeline adds at most 2 us;
* the host can change allocations 4 slots after it sees throttle;
* the LVDS25E limit, from the pin plan.
