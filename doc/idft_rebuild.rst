Rebuilt IDFT
============

The IDFT of the image (``rtl/idft``) is the prime-factor design that the specification describes. It misses its size, clock, latency and throughput, so it is being replaced by the decimation-in-frequency pipeline below, whose RTL is in ``rtl/idft_dif`` and whose bit-exact model is ``model/idft_dif.py``. The rebuilt IDFT keeps the ports of ``pusch_tp_path``. It is bit-exact with its model and meets its latency and throughput in its unit testbench, but its stage positions take far more logic than the design estimated, so the whole IDFT packs into 124,015 LUT4 sites (f9974c5), 148% of the device, and it is not yet part of the image. This note is its specification, and it replaces the IDFT sections of the specification and the numerics note when the rebuilt IDFT enters the image.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Item
     - Result
     - Source
   * - Model error
     - at least 45 dB below the signal at every length, worst 54.3 dB at ``M = 3,072``
     - ``runs/idft_rebuild/snr_per_length.rst``
   * - Unit testbench
     - all six runs pass bit-exact (alone, period, orders, slot, cuts, stalled), and its six planted faults are caught; the seven rule runs of cut and lost transforms and the power-up runs pass
     - ``make unit-idft_dif``, ``make unit-idft_dif-rules``, ``make unit-idft_dif-powerup``
   * - Latency
     - 3,237 cycles at ``M = 3,240``, equal to the schedule model at every length alone and in 63 pairs of long lengths
     - ``make unit-idft_dif``
   * - Stage positions alone
     - every position and radix bit-exact against the model's stage arithmetic
     - ``make unit-idft_position``
   * - Resources
     - 124,015 LUT4 sites, 47 EBR and 56 multipliers at f9974c5, against 11,500 LUT4, 16 to 24 EBR and 56 multipliers
     - ``runs/ooc/idft_rebuild.md``
   * - Clock of the path around the positions
     - 101.4 and 105.9 MHz against 164 on seeds 1 and 2 (b8136bd)
     - ``runs/ooc/idft_rebuild.md``

Synthesized alone at 7b8d38d, positions 1 to 4 take 9,965 to 15,395 LUT4 sites and 4,067 to 4,753 FF each, and positions 5 to 7 take 14,772 to 23,970 LUT4 sites and 8,321 to 10,168 FF, where the design estimated a few hundred LUT RAM sites each for positions 5 to 7. Each twiddle block holds one EBR. The whole IDFT packs into 124,015 LUT4 sites at f9974c5, 148% of the device, with 47 EBR and 56 multipliers (49,157 FF at 7b8d38d). The RTL differs from this note in two places. The output queues of positions 1 to 7 hold 512, 256, 256, 256, 128, 32 and 8 words, because a transform that passes a position waits in that position's queue behind a longer one, which the schedule model's queue peaks leave out. On a cut marker a position rewinds to the start of the open sub-block rather than of the transform, and sends its complete sub-blocks and the first outputs already queued before the marker.

Shrinking the positions to the design's figures is the next step, and the top-level cases with the rebuilt IDFT (the expected frames of the transform-precoded cases change with its arithmetic) wait for it.

A symbol carries at most 6,552 transform-precoded samples over both layers (for example 3,240 and 36 on each layer). At 2 samples per core cycle that is 3,276 of the 4,388.6 core cycles of a symbol (74.6%), and the walker delivers at most 1.5 samples a core cycle on average. The IDFT never stalls its input. It holds the walker's pace at every length and in any order of lengths, with bursts of 2 samples a cycle for as long as the walk-to-core FIFO (32 entries) drains, which is at most 128 cycles, and it emits every transform's last sample at most 3,240 cycles (26.4 us) after its last input sample. The mixed orders 3,240, 36, 3,240, 36 and 2,880, 384, 2,880, 384 on both layers are the budget's test cases.

Structure
---------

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
----------

Position 1 runs radix 2 or 4, positions 2 to 4 radix 2 or 3, positions 5 and 6 radix 3, 4 or 5, and position 7 any radix. Radix 5 is built only at positions 5 to 7, because ``5^3`` is the highest power in any length and the radix-5 butterfly is the costly one. A plan is searched position by position with the smallest radix first, and position 7 always runs the last stage, so it never needs a twiddle. Small radices first keep one line at the long positions, where every line is a block RAM. ``M = 3,240`` alone takes radix 4 at position 1 and passes position 6, because a seventh stage would add 8 cycles of fixed pipeline and its latency has 3 cycles to spare. A passed position is one register.

The plan of every length, ``D(M)``, ``P(M)``, the latency of a lone transform, its margin to 3,240 cycles and the steady period of the length back to back less ``M/2`` are in the generated table below. The steady period is exactly ``M/2`` at every length.

.. include:: idft/plan.rst

Stage position
--------------

A position of radix ``r`` on sub-blocks of ``Ncur`` samples has span ``L = Ncur / r``, and a sample of a sub-block belongs to group ``n1 = 0 .. r-1`` (``L`` samples each). The position holds ``r - 1`` line RAMs per pipeline, each a circular buffer, and an output queue.

* A sample of group ``i < r - 1`` is written into line ``i``.
* A sample of group ``r - 1`` triggers the butterfly at ``n2``. It reads word ``n2`` of lines 0 to ``r - 2``, forms ``y_0 .. y_{r-1}``, puts ``y_0`` into the output queue and writes ``y_{i+1}`` back into line ``i`` in place.
* The output reads in k1-major order, ``y_0`` from the queue and ``y_k`` from line ``k - 1``, one word a cycle, and multiplies it by its twiddle.

Input samples are written with the same delay as the butterfly results, so a line takes at most one write a cycle. The butterfly's line reads are issued two cycles before its sample arrives, from the position ahead's output slot, so the block RAM's output register costs no latency. A butterfly operand that is not yet in the RAM when its read is issued is taken from the sample history, a 16-word LUT RAM that every input word enters and that is read at its write pointer less the word's age, and an output read of a result written back less than 3 cycles earlier is taken from the butterfly's result register. Both happen only at spans under 8 words, which occur at every position (``M = 12`` has ``L = 3`` at position 1, on a block RAM), so every position has both bypasses.

The butterfly cannot wait, because it is tied to the input. Where a shorter transform follows a longer one, its butterflies run while the longer one's results still leave from the same line. Every line is therefore built as two banks by word address parity, each with one write and one read port, and the output looks two words ahead. Consecutive butterflies read alternate banks, so in every cycle one of the output's next two words sits in the other bank, and the output takes one word a cycle whatever the butterflies do. Lines 1 and 2 of position 1 carry only ``M = 3,240`` and have one bank. When 3,240-point transforms run back to back at 2 samples a cycle, the next one's butterflies start while the last 5 words of line 2 are still due, so the last 6 results of every sub-block in these two lines are kept in registers, and the output takes them there. The schedule model places every butterfly read and output fetch in its bank. With line 0 of position 1 in one bank, 3,240, 36 ends 3,244 cycles after its last input at the walker's pace. With one read port per line and the butterfly first (the schedule model's ``SHARED_READ``), an earlier transform waits for every butterfly of a later one. 3,240, 36 then ends 3,252 cycles after its last input at the walker's pace and 2,880, 384 ends 3,256, so that variant misses the bound.

Every small store of a position is a LUT RAM with one write port, so that no store needs a wide read multiplexer.

* The descriptor queue takes one whole-entry write a cycle, because a push, the last sample of a transform and a cut never meet in one cycle. A close or cut rewrites the open entry from a register copy of it.
* The two line words that the output fetches ahead wait in one LUT RAM per line and address parity, because the two fetches of a cycle are consecutive words of one line or words of two lines. A word of a two-bank line comes from the bank of its parity.
* The lines of position 7 are LUT RAMs of 8 words, with one read port for the butterfly and one for the output.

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
7        4                  4            4           none    LUT RAM
======== ================== ============ =========== ======= =======================

A block RAM bank or queue is a PDPW16KD of 512 x 36 bits, so a line of 512 words in two banks takes two blocks, each half used. The peaks hold at the walker's pace. An unbroken 2 samples a cycle over pairs of long transforms reaches 1,173 words in line 0 of position 1 and 600 in its queue (3,240 behind 3,072), which the walker cannot produce, because a burst of 2 lasts only while the walk-to-core FIFO has entries. The RTL checks in simulation that no line or queue is written when full.

.. include:: idft/pairs.rst

Butterflies and fixed pipeline
------------------------------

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
--------

Every twiddle comes from one quarter-wave table of 1,024 words, ``C[i] = round(32768 cos(2 pi i / 4096))``, addressed by a rounded phase index (numerics note). The table error is at most -62.0 dB of a twiddle and -68.7 dB in power over every twiddle used. Positions 1 to 6 and the combining stage each need one twiddle a cycle, and both pipelines use it in the same cycle, so 7 values a cycle are read. A value needs ``C[i]`` and ``C[1024 - i]``, which are the two ports of one DP16KD of 1,024 x 18, so the table is kept in 7 copies of one EBR each. The phase accumulator of each position adds ``k x R(Ncur)`` per step and subtracts ``Ncur x R(Ncur)`` on wrap, so it needs no multiplier. ``R(Ncur)`` and ``Ncur x R(Ncur)`` come from a per-length table.

Multipliers
-----------

Positions 1 to 6 of each pipeline and the combining stage each have one complex multiplier of 4 MULT18X18D (real and imaginary parts rounded separately), which is 2 x 6 x 4 + 4 = 52. The gain ``G_M`` of ``X[k]`` and ``X[k + N]`` takes 4 more, so the IDFT uses 56. Every multiplier is mult18_registered.

Reorder memory
--------------

The reorder memory holds samples after the gain, 12-bit I and Q in 24 bits. Output index ``x`` of a transform is written to bank ``(x mod 2) XOR (x >= N)`` at pair address ``base + (x >> 1)``, where ``base`` advances by ``N`` per transform. ``X[k]`` and ``X[k + N]`` therefore go to different banks in one cycle, and a read of ``X[2j]`` and ``X[2j + 1]`` takes one word of each bank at one address. The reader keeps the write position of each pair in incremental mixed-radix counters (the digit reversal of the plan) and reads pair ``j`` only after the cycle in which both of its words were written, so no word carries a valid bit.

The reader decides each step's successor a cycle ahead, so that its wide loads start at registers. It keeps the delta of the next carry and the write position after the next step in registers, registers the lost test from the next values of its inputs, and takes the next record in a register that it sets from the next phase, credit and readiness. The combining stage's twiddle generator likewise keeps its last-digit flags and the next step in registers, and it looks up the digits of the length queue's head two cycles before it can pop the length. None of these registers changes the latency of a transform that follows a whole one.

A transform writes across its whole window of ``N`` pair addresses in digit-reversed order while the transform ahead may still be unread. A write to pair address ``a`` therefore needs ``a - read_pointer < 4,096``. The schedule model's worst span is 3,117 addresses per bank (3,240-point transforms back to back at 2 samples a cycle), and 2,632 at the walker's pace, so each bank has 4,096 words in 6 EBR of 4,096 x 4 bits, 12 EBR in all.

When the output is stalled long enough that a write would reach ``read_pointer + 4,096``, the transform being written is lost. Its remaining writes are dropped, the reader skips its window without emitting any of it, its own verdict token leaves forced bad (see cut-short transforms below), and the loss counts as an IDFT overflow (code 11). A transform can only be lost before the reader enters its window, because a window of at most 1,620 addresses fits behind any read pointer inside it. The write base and the reader's pointer are 17 bits wide, because a lost transform still moves the base, so the window test holds while the writer leads by up to 63 transforms, the limit of the 7-bit sequence numbers.

Cut-short transforms
--------------------

The IDFT only ever sees whole transforms or a cut marker. The input stage of pusch_tp_path counts the samples of the open transform against ``12 x prb_count`` of its first entry. When a token or a first entry arrives while the transform is open, or the frame's last entry closes it short, the input stage sends a cut marker in a cycle of its own behind the transform's last pair. Any token closes the open transform, whichever frame it belongs to, so no stage waits for samples that will not come. A dropped slot (lost rx clock, RX FIFO overflow, missing frame) arrives this way, and after a walk reset the next frame's first entry or lone token can arrive while the old transform is open. A frame of more than ``M`` samples has its extra samples dropped. Both count as an IDFT overflow.

The verdict token of a frame that was cut short or too long is forced bad only when it is that frame's own, which means that its UE, slot parity and symbol are the frame's and that it comes before the next first entry, with or without lone tokens of other frames in between. A first entry ends the wait, because a frame cut by another frame's first entry never gets a token. The token of a transform lost in the reorder memory is forced bad when it is the next token that the reader emits and carries that transform's UE, slot parity and symbol. Every other token leaves as sent, whether it comes alone or behind its own frame's samples, and whatever transform was left open before it.

Each position passes the marker in order. On the marker its input side rewinds the line write pointers to the cut transform's first word, so the next transform, which can enter in the next cycle, is written from there. Its output side sends whatever of the cut transform it has already queued, drops the rest without moving its line read pointers, and then sends the marker on. The reorder memory and the reader treat the marker like a lost transform: the reader skips its window, emits none of its samples and passes the token that closed it, if any, with the verdict that the input stage gave it. A cut transform therefore leaves no samples and at most its own token, forced bad, and the store drops the rest of the slot on that token (see the ports below). When the skipped record carries no token, the reader takes the next record a cycle after the skip. The combining stage stops its twiddle generator a cycle after the marker and skips the twiddle issued in the marker's cycle. When markers come faster than the generator takes lengths, a transform whose marker has already passed is stopped as its length is taken, before it issues a twiddle. A position drops its twiddles in flight when its output reaches a cut transform. The unit testbench checks these cases for values and for the 3,240-cycle bound, but not for exact latency.

A zero pad to ``M`` samples was the first plan. It was dropped because a pad of up to ``M/2 - 1`` cycles that starts in the last symbol of a slot still runs when the next slot's first samples arrive, and either loses them or feeds the pipelines at a full pair a cycle for thousands of cycles, past the latency bound (review finding 29).

Every line, bank and queue holds the schedule model's peak plus at least 4 words, the deviation allowed between the RTL and the model. A write that would overwrite an unread word is dropped and counted as an IDFT overflow, and the simulation stops on it.

Latency and throughput
----------------------

A transform that follows a longer one at a position leaves that position after the longer one's results, so its latency grows by the wait. With its radix-4 first stage (1,215 cycles), the delay of ``M = 3,240`` from the input to the output of every position is at least that of any other length, so it never waits behind another transform at a position. In the schedule model, every pair of lengths ``A, B, A, B`` at the walker's pace ends within 3,237 cycles of each transform's last input, and both mixed orders (4 symbols, at the walker's pace and at an unbroken 2 samples a cycle) meet the bound:

.. include:: idft/orders.rst

At an unbroken 2 samples a cycle some pairs of long lengths miss. A 3,240 behind a 3,072 then ends 3,609 cycles after its last input, because each position keeps the longer of the two delays and no idle input cycle lets it recover. Bursts at that rate last only as long as the walk-to-core FIFO's contents, so the bound is stated for the walker's pace.

The schedule model (``tools/idft_schedule.py``) counts core cycles from the cycle in which the port register takes an entry. It models each position's butterfly reads, line banks, output fetches and slots with the delays above, and the reorder reads. It treats the bypass registers of short spans as bank reads, which can only delay the output. It leaves out tokens, which take an input cycle but no pipeline slot, and it assumes ``out_ready`` high. The RTL must match its latencies to within 2 cycles per transform and its peaks to within 4 words.

Resources
---------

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
--------------

The unit testbench compares the output of pusch_tp_path with ``model/idft_dif.py`` bit for bit, samples and tokens, and checks these figures:

* every one of the 53 lengths alone, with the latency of the plan table exactly, and each length back to back with the steady period ``M/2``;
* both mixed orders on both layers at the walker's pace over 4 symbols, and at an unbroken 2 samples a cycle, every latency at most 3,240 cycles and within 2 cycles of the orders table;
* a transform cut short by a token, by a first entry and by a short last entry in the middle of an ``M = 3,240`` transform, and one cut after 1 and after 1,619 pairs as the last frame of a slot with the next slot's transforms 100 cycles later, each followed by the next transform bit-exact and within 3,240 cycles, the cut transform leaving no samples and its own token, where one follows, bad, and code 11 counted once each;
* an output stall long enough to lose a transform, the lost transform's token forced bad and nothing of it emitted;
* no input sample refused in any of the above, and no line, queue or reorder word written while full.

Merge priority and the HARQ budget
----------------------------------

IDFT output has priority over the bypass buffer at the merge, and the store writes only 0.46% faster than the walker, so a CP-OFDM RE that reaches the merge while the IDFT emits waits behind the whole transform. For example, a 273-PRB CP-OFDM UE on layer 1 in the same symbol as a transform-precoded UE of ``M = 3,240`` on layer 0 reaches the store about 17.6 us after it leaves the walker. A CB is therefore in class B when its UE is transform-precoded, when it completes in the same symbol as a transform-precoded UE, or when it completes in a symbol that follows the last symbol holding a transform-precoded UE before the store has caught up. The store catches up by 6,583 minus the data REs of each symbol, and it has caught up once those differences add to 5,806. For example, a full DMRS symbol does it alone. Every other CB is in class A. The fixed pipeline includes the FIFO crossings, the walker, layer demap, demapper, store write, the verdict token, the completion FIFO and the start of the read, which come to roughly 180 cycles. It is an assumption until the full-rate run measures it.

Arithmetic
----------

A transform-precoded UE sends ``M = 12 x prb_count`` samples per data symbol, and ``M = 2^p x 3^q x 5^c`` with ``p >= 2`` and ``q >= 1``. The receiver computes ``X[k] = sum_n x[n] exp(+j 2 pi n k / M)`` by splitting the input into its even and odd samples, transforming each half of ``N = M/2`` points by decimation in frequency, and combining the halves with one radix-2 stage.

Input map
~~~~~~~~~

Each input RE is multiplied by 32. The even pipeline takes ``e[n] = 32 x[2n]`` and the odd pipeline ``o[n] = 32 x[2n + 1]`` for ``n = 0 .. N-1``, both in natural order.

Stages
~~~~~~

Both halves run the same stages in the order of the stage plan, which this note tabulates for every length (``model/idft_dif.py``, ``position_plan``, passed positions left out). The product of the radices is ``N``.

A stage of radix ``r`` works on sub-blocks of the current length ``Ncur`` (``N`` at the first stage, divided by ``r`` after each stage). With ``L = Ncur / r``, for every sub-block and every ``n`` in ``0 .. L-1`` it takes ``a_m = A[n + m L]`` for ``m = 0 .. r-1`` (positions relative to the sub-block) and forms

* ``b_k = sat(rs(sum_m a_m C_r[(k m) mod r], 15 + s_r), 18)`` for ``k = 0 .. r-1``,
* ``t_k = sat(rs(b_k T(Ncur, (n k) mod Ncur), 15), 18)`` when ``Ncur > r``, and ``t_k = b_k`` in the last stage,

and writes ``t_k`` at position ``n + k L``. Real and imaginary parts are rounded and saturated separately, and ``b T`` is the complex product of exact integers.

=========== ============================================================================== =====
Radix ``r`` ``C_r[m]`` (real, imaginary)                                                   s_r
=========== ============================================================================== =====
2           (32768, 0), (-32768, 0)                                                        1
3           (32768, 0), (-16384, 28378), (-16384, -28378)                                  1
4           (32768, 0), (0, 32768), (-32768, 0), (0, -32768)                               2
5           (32768, 0), (10126, 31164), (-26510, 19261), (-26510, -19261), (10126, -31164) 2
=========== ============================================================================== =====

``C_r[m]`` is the nearest integer to ``32768 exp(+j 2 pi m / r)``.

Twiddles
~~~~~~~~

``T(Ncur, e)`` approximates ``32768 exp(+j 2 pi e / Ncur)`` from a quarter-wave table ``C[i] = round(32768 cos(2 pi i / 4096))`` for ``i = 0 .. 1023``, in which no entry falls on a half.

1. ``R(Ncur) = floor((4096 x 2^16 + floor(Ncur / 2)) / Ncur)``, the nearest integer to ``2^28 / Ncur``.
2. ``idx = rs(e x R(Ncur), 16) mod 4096``, the table step of the phase.
3. ``quadrant = idx >> 10`` and ``i = idx mod 1024``. ``c = C[i]``, and ``s = C[1024 - i]`` for ``i > 0`` and ``s = 0`` for ``i = 0``.
4. ``T`` is ``(c, s)``, ``(-s, c)``, ``(-c, -s)`` or ``(s, -c)`` for quadrant 0, 1, 2 or 3.

For example ``T(Ncur, 0) = (32768, 0)`` and ``T(Ncur, Ncur/4) = (0, 32768)``.

Combining stage
~~~~~~~~~~~~~~~

Let ``E`` and ``O`` be the two halves after their last stage, and ``k`` the frequency held at position ``i`` of a half. The digits of ``i`` in the mixed radix of the stages (first stage most significant) are the digits of ``k`` with the first stage least significant. For every position

* ``u = sat(rs(O[i] T(M, k), 15), 18)``,
* ``X[k] = sat(rs(E[i] + u, 1), 18)`` and ``X[k + N] = sat(rs(E[i] - u, 1), 18)``.

The shift of 1 is the combining stage's ``s_r``, so ``S``, the sum of ``s_r`` over the stages and the combining stage, is ``p + q + 2c`` at every length.

Output
~~~~~~

Each output value is scaled back to the RE format with ``out[k] = sat(rs(X[k] G_M, 16), 12)``, where ``G_M`` is the nearest integer to ``2^16 x 2^S / (32 sqrt(M))``. The output has the unit-power scale of the input, because the inverse of transform precoding includes ``1 / sqrt(M)``. The values are written in the order of the positions, ``X[k]`` and ``X[k + N]`` together, and read in natural order ``k = 0 .. M-1``.

The model reports the error of every length against ``numpy.fft`` in double precision on the same input, as the ratio of signal power to error power. The specification requires at least 45 dB at every length.

PTRS samples and sample index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output samples are taken in natural order ``k = 0 .. M-1``. Samples at the PTRS positions of a kind 4 descriptor are removed, and the rest receive consecutive codeword indices that continue across the UE's data symbols of the slot. A cut or lost transform takes no indices, so the UE's next transform continues the index where the lost one started. Where the lost transform carried the UE's slot start, the UE's next transform carries it instead and begins the slot at index 0.

The PTRS positions are the sample indices ``m`` of TS 38.211 section 6.4.1.2.2.2 (the table of PT-RS symbol mapping), with ``M`` the transform length. Divisions are integer divisions rounded down, and ``s x M / 8`` is formed before it is divided.

====== ======= ================================================================================
Groups Samples Sample indices ``m``
====== ======= ================================================================================
2      2       ``s M/4 + k - 1`` for ``s`` in 1, 3 and ``k`` in 0, 1
2      4       ``k`` for ``k`` in 0 .. 3, and ``M + k`` for ``k`` in -4 .. -1
4      2       ``s M/8 + k - 1`` for ``s`` in 1, 3, 5, 7 and ``k`` in 0, 1
4      4       ``k`` for ``k`` in 0 .. 3, ``s M/4 + M/8 + k`` for ``s`` in 1, 2 and ``k`` in -2 .. 1, and ``M + k`` for ``k`` in -4 .. -1
8      4       ``k`` for ``k`` in 0 .. 3, ``s M/8 + M/16 + k`` for ``s`` in 1 .. 6 and ``k`` in -2 .. 1, and ``M + k`` for ``k`` in -4 .. -1
====== ======= ================================================================================

Eight groups of two samples are not defined. The positions of 4 groups of 4 overlap for ``M = 12``, and those of 8 groups of 4 overlap for ``M < 36``, so the host must not configure them there (the model rejects them). For ``M = 36`` and 2 groups of 2 the positions are 8, 9, 26 and 27.

Ports
-----

The reset of pusch_tp_path must be held for at least three core cycles, as the image's core reset always is.

========================================= ==========================================================
Frame                                     What leaves the rebuilt IDFT
========================================= ==========================================================
``12 x prb_count`` samples                its samples and its token
fewer samples (cut short)                 no samples, and its own token forced bad when one follows
more samples                              its first ``M`` samples, and its own token forced bad
transform lost in the reorder memory      its own token alone, forced bad
``prb_count`` not an allowed length       its token alone, unchanged (the host must not configure it)
========================================= ==========================================================

Every row but the first counts as an IDFT overflow (code 11), which the error log then reads as: IDFT overflow (a transform of bad length, cut short or too long, a word dropped by a full stage memory, or a transform lost in the reorder memory).

A token that the rebuilt IDFT forces bad must drop the rest of its slot in the store, as a walker's slot abort does, so every CB of the slot that is not yet released leaves as an abort frame. The UE's later transforms of the slot continue the codeword index where the lost one started, so their samples stand in the lost symbol's places, and a later CB of the UE released under a good token would hold the wrong symbol's LLRs. The store drops a slot only on the second bad token of a parity, so the forced token must reach it as a pair, as the merge sends a bypass loss. The merge passes the IDFT's tokens through once, so the forced token now reaches the store alone and leaves the slot open there.

``overflow`` pulses in every cycle in which one or more losses occur, so two losses in one cycle give one pulse. CORE_OVERFLOWS, which counts the pulses, therefore counts one for every frame that is cut short, too long or of a bad length, one for every transform lost in the reorder memory and one for every cycle in which a stage memory or queue drops a word, and two of these in one cycle count once. With the rebuilt IDFT it does not count every lost entry, as the interface note states for the image.
