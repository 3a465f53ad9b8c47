Design review
=============

Every finding below is a fault in the plan, shown with a worked case and listed with its fix or the reason for none. Findings 1 to 12 came from the review of the plan by reviewers who had no part in it, and finding 13 from the pin data while the plan was drafted. Findings 14 to 22 are further faults found against the plan. Findings 23 to 28 came from a second review of the plan after the IDFT was changed to a decimation-in-frequency pipeline, and findings 29 to 31 from a review of the written design of that pipeline (the rebuilt IDFT, doc/idft_rebuild.rst) by a reviewer who had no part in it. The arithmetic behind the figures is in the specification. A test marked "not yet written" is still owed. Results name the commit they were run at.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - 1
     - A reset of tx alone during a drain strands the pages of every queued and half-read CB, and about four such resets empty the free list. A reset of walk alone rebuilds the free list while tx still reads a CB, so new CBs overwrite its pages and it leaves with wrong LLRs under a good CRC.
     - high
     - Allocator, both store ports, completion FIFO and freed-page FIFO are one reset group. A reset of walk or tx, or a lock loss of either PLL, resets the group, sends abort frames for every open, queued or half-read CB, and rebuilds the free list once both sides are out of reset.
     - Top-level reset tests reset_walk, reset_tx, lock_core_pll, lock_tx_pll and lock_both_ref_stopped: pass at ba2d026.
   * - 2
     - A 6,552-RE frame is longer than the RX FIFO, so the walker cuts through. At 256-QAM with E near 10,000 the first CB of a frame is sent about 13 us before the frame's CRC arrives, and a bit error, lane slip or lost clock lets up to 4 corrupted CBs out as valid.
     - high
     - The frame's verdict travels as a token behind its last RE, and a completed CB is released only after the verdict of the frame holding its last RE.
     - Top-level cases crc_after_cb, lane_slip and lost_clock: pass at 7ed7497. Store unit test, slots dropped after a random frame (six runs): a CB whose frame's good token came before the drop leaves as data and every other CB as an abort frame, pass at ac8b3b9. A drop while a UE's context still waits for the sweep of its slot before (``+drop_early``) is a listed miss at ac8b3b9, that UE's CBs get no abort frame.
   * - 3
     - A transform-precoded UE at M = 3,240 is last in symbol 13 of slot n, and its table entry is a CP-OFDM UE first in symbol 0 of slot n+1. Its bypass REs reach the store while the IDFT still emits the old CB, and one context per UE mixes the two.
     - high
     - Every RE carries slot parity, and open-CB contexts are keyed by slot parity and UE (32 contexts).
     - Top-level case tp_then_cp: pass at ba2d026. Full-size run not done. Store unit test, the same UEs in both parities back to back with the configuration check of each context: pass at ac8b3b9.
   * - 4
     - A delay-feedback IDFT cannot start a short transform until a long one has left. 3,240, 36, 3,240, 36 on two layers needs 148% of the IDFT, and 2,880, 384, 2,880, 384 needs 131%. The input cannot stall, so the slot is lost.
     - high
     - The IDFT takes any order of lengths back to back at 2 samples per cycle. Short transforms wait at the output, which costs latency only.
     - IDFT unit test, both orders back to back at 2 samples a cycle with no input stall: pass. Top-level idft_orders at 7ed7497: frames right, but 3 CBs miss 60 us (listed miss, IDFT latency). The RTL's steady period is over M / 2 at seven lengths from 2,304 up (specification, IDFT), which no test yet checks at full rate.
   * - 5
     - M = 2,916 leaves 1,458 = 2 x 3^6 per half-pipeline, which needs seven stages where the plan had six.
     - high
     - Seven stage positions (about 8 more MULT18X18D).
     - Model IDFT test over all 53 lengths at 45 dB (tests/model/test_idft.py) and the RTL IDFT unit test over all 53 lengths: pass.
   * - 6
     - Upgrade. If every UCI stream of a UE must leave before its data, a data CB that completes in symbol 0 waits for HARQ-ACK from symbol 3, at least 107 us, and 11 CBs of a 273-PRB 256-QAM UE miss 60 us.
     - high
     - "Ahead of the data" is link priority. A completed UCI stream passes every queued data CB, and no data CB waits for UCI.
     - Upgrade top-level test with DMRS at symbol 2 and HARQ-ACK on PUSCH: not yet written.
   * - 7
     - Upgrade. A 1 or 2-bit HARQ-ACK punctures data. Routing its REs out of the data stream shifts every later LLR, so every CB boundary moves and the last CB never completes. Per-PRB CSI descriptors would need about 2.2 kB per UE-symbol of SPI.
     - high
     - A puncturing HARQ-ACK RE is copied to its stream and Qm zero LLRs are written at the same index. UCI descriptors give a count and a spacing per symbol.
     - Upgrade top-level test with 1 and 2-bit HARQ-ACK and a partly filled last CSI symbol: not yet written.
   * - 8
     - The PTRS of a transform-precoded UE is removed after the IDFT, but the codeword index was assigned before it. With M = 384, 2 PTRS groups of 2, QPSK and E = 1,520 the CB boundary falls 4 samples early and the pi/2-BPSK rotation is wrong.
     - medium
     - Only slot parity, UE, symbol and sample index pass the IDFT, and the index is assigned after PTRS removal.
     - Top-level case tp_ptrs_boundary: pass at ba2d026.
   * - 9
     - The HARQ derivation left out the RX FIFO. A symbol sent at line rate leaves 1,395 REs in it, 7.6 us before the completing RE reaches the walker, and ten queued CBs of E = 10,500 that pass on paper take at least 62.4 us.
     - medium
     - The drain is part of the HARQ derivation and of the envelope.
     - 200 full-rate slots at 7ed7497: every frame right, 12 misses of 60 us in one slot from the IDFT's latency and throughput (open).
   * - 10
     - With DMRS at symbol 2 alone, 13 data symbols run in a row and the store write has 0.46% margin, not 4%. A 3% loss to bubbles leaves it about 2,170 REs behind and adds about 12 us to every CB.
     - medium
     - Store write and page allocator take no bubble.
     - Top-level case dmrs2_256qam: pass at ba2d026. The full-rate run across slot boundaries is the run of finding 9.
   * - 11
     - One CB misses with an empty queue. M = 3,240, QPSK, C = 1 give E = 84,240, 43.5 us of link time after a 41.1 us release delay.
     - medium
     - The specification derives the largest E per class (97,400 and 36,500) and the host keeps to it. The external figures are kept.
     - Envelope check in the model; top-level case largest_e (E = 97,152 alone): pass at ba2d026, worst 57.9 us.
   * - 12
     - The core PLL also clocks ctrl, so its lock loss would wipe the error log that should record it.
     - medium
     - The lock-loss sticky bits, the counters and the error log are cleared only by reset_n or a counter clear.
     - Top-level test lock_core_pll (STICKY, counters and the error log read after the loss) and the control unit test: pass.
   * - 13
     - The right side of the CABGA381 has 17 true LVDS pairs against 18 data pairs and a clock.
     - high
     - Two outputs use LVDS25E on C/D pairs. The pin plan states whether the data-sheet limit holds 552.96 Mb/s.
     - make pins (generator check against the Trellis database).
   * - 14
     - Slot n ends with two transform-precoded UEs at M = 3,240 in symbol 13, and slot n+1 is full-band two-layer CP-OFDM from symbol 0. The IDFT still holds up to 5,670 samples while CP-OFDM REs arrive at the full rate, and the store has 0.47% to spare, so 5,806 REs queue until the DMRS symbol.
     - high
     - A bypass buffer ahead of the demapper, read only while the LLR FIFO holds under 128 REs. The 31.5 us wait enters the HARQ budget as class B. The RTL's IDFT latency made 6,144 REs overflow, so the image builds the buffer for 10,240 REs until the IDFT meets its bound, which needs 6,144.
     - Top-level cases tp_then_cp and tp_pair_then_cp at CI size: pass at 7ed7497. The full-load transition is not run at full size.
   * - 15
     - With the forwarded clock on an emulated pair, its slower edges and extra skew move the sampling point of all 18 lanes.
     - medium
     - tx_clk is on a true pair, and data lanes 16 and 17 are on emulated pairs.
     - make pins.
   * - 16
     - Upgrade. A transform-precoded UE multiplexes UCI before its DFT, so UCI REs are time samples, and a walker that counts subcarriers picks the wrong REs.
     - medium
     - For such a UE the UCI counters run in core on the sample index after the IDFT and PTRS removal.
     - Upgrade top-level test with UCI on a transform-precoded UE with PTRS: not yet written.
   * - 17
     - The last frame of slot n is lost. Without a rule the slot stays open and its CBs never complete or abort.
     - medium
     - The walker knows the expected frames from the table. A frame of slot n+1 aborts only slot n's open and unreleased CBs and is accepted. Otherwise the slot is aborted at the timeout.
     - Top-level cases missing_last_frame and next_slot_first: pass at ba2d026.
   * - 18
     - Upgrade. With a 1 or 2-bit HARQ-ACK, treating the reserved set as the HARQ-ACK stream takes REs from CSI part 2 and data that were never punctured.
     - medium
     - The reserved set only steers the counters. CSI part 1 skips it, CSI part 2 and data count through it, and only the HARQ-ACK REs within it are copied out and zeroed in their owner stream.
     - Upgrade top-level test with a reserved set larger than the HARQ-ACK: not yet written.
   * - 19
     - 16 UEs of 17 two-layer PRBs at 256-QAM with C = 1 need 1,520 pages against 768. Without a rule the allocator stalls the pipeline and the input overflows.
     - high
     - With no free page the store aborts the slot's open CBs at once, returns their pages, logs and discards the slot's LLRs at full rate.
     - Top-level case store_exhausted: pass at ba2d026, pages return to zero. Store unit test with a UE whose first entry arrives after the exhaustion (``+exhaust``): listed miss at ac8b3b9, that UE's abort frames leave twice.
   * - 20
     - The credit rule of the sender caps the credit at 6,552 REs. Frames of 408 REs can then follow at line rate for 130 us, which fills the RX FIFO to 6,442 REs and delays the completing RE by 35 us, over the HARQ budget.
     - high
     - The sender also keeps one symbol period (4,937 rx cycles) between the starts of consecutive symbols, as the interface note states.
     - Top-level cases pacing_line_rate (16 frames of 408 REs a symbol at line rate and the minimum spacing, bit-exact, no overflow) and pacing_overflow (the same symbols without the spacing: RX FIFO overflow logged as code 5, the slot dropped, the next slot whole): pass at 35650c3.
   * - 21
     - A slot whose UEs leave symbols 4 to 9 empty has no frame for 214 us. A flat 71.4 us timeout drops that valid slot.
     - medium
     - The timeout is (s' - s + 2) symbol periods from the last frame of symbol s to the next expected frame of symbol s', as the interface note states.
     - Top-level case empty_symbols (symbols 4 to 9 empty, symbol 10 seven periods after symbol 3): pass at 35650c3, and fails on an RTL copy with a flat two-period timeout.
   * - 22
     - Token-only entries cost a store cycle. 13 data symbols of 16 frames each carry 208 tokens against 196 spare cycles.
     - low
     - None. The store falls 24 REs behind and recovers in the next DMRS symbol, 0.13 us on one CB.
     - Full-size cases token_run and token_run_one in make sim-full (make sim-tokens) at 860e497: both bit-exact, the store 0.335 us behind symbol 3 at the run's last symbol, of which the tokens cost 0.166 us (31 REs) against the 0.13 us derived.
   * - 23
     - The rx clock is lost after 1,000 samples of an M = 3,240 transform. Each pipeline's first stage waits for inputs that never come, so the next slot's M = 36 becomes samples 500 to 517 of the stale block and every later transform is shifted.
     - high
     - The IDFT only ever sees whole transforms or a cut marker. Finding 29 replaced the zero pad of the plan by the marker.
     - Rebuilt IDFT's unit test (make unit-idft_dif), run cuts (M = 3,240 cut by a slot abort, a short last entry and a first entry, then the next slot's transforms bit-exact): pass at 44b3517 on the rebuilt IDFT (rtl/idft_dif), which is not yet in the image. Top-level cases with a lost rx clock, an RX FIFO overflow and a walk reset in a long transform: not yet written.
   * - 24
     - A TP UE at M = 3,240 on layer 0, then CP-OFDM UEs of 3 and 273 PRBs. With IDFT output first at the merge, the 273-PRB UE's last RE reaches the store 17.6 us after it leaves the walker, against under 3 us in the HARQ budget.
     - high
     - The merge priority is stated, and a CP-OFDM CB that completes in the same symbol as a TP UE, or soon after, is in the budget's slower class (specification, HARQ bound).
     - Top-level full-size case of this order with the worst latency reported: not yet written.
   * - 25
     - Digit-reversed writes make the natural-order read end D cycles after the last write (1,559 at M = 3,240), so a budget of M cycles leaves almost no fixed pipeline, and a 36 behind a 3,240 would end about 3,160 cycles after its last input.
     - medium
     - The latency is M/2 + D(M) + P(M) per length, tabulated, and every transform ends within 3,240 cycles of its last input whatever precedes it (doc/idft_rebuild.rst).
     - Rebuilt IDFT's unit test (make unit-idft_dif), runs alone (every length's latency exactly as tabulated) and orders (3,240, 3,240, 36 within 3,240 cycles): pass at 44b3517 on the rebuilt IDFT, which is not yet in the image.
   * - 26
     - Exact twiddles for all 53 lengths need 93,312,000 steps per circle, and seven twiddles are needed each cycle.
     - medium
     - A 1,024-word quarter table addressed by a rounded phase index, in seven copies, with the model rounding the same way.
     - Model error table of the rebuilt IDFT at every length (54.3 dB worst, runs/idft_rebuild). Its unit test compares the RTL with the model bit for bit: pass at 44b3517 on the rebuilt IDFT, which is not yet in the image in every run that completes.
   * - 27
     - Upgrade. A TP UE with M = 36 and 2 HARQ-ACK bits. UCI is multiplexed before the DFT, so counters in the walker would pick mixed samples.
     - medium
     - For a TP UE the UCI counters run at the IDFT output beside PTRS removal, on the sample index.
     - Upgrade top-level test with UCI on a TP UE with PTRS: not yet written.
   * - 28
     - The unit table sums to 136 to 144 EBR and 80 multipliers, while the totals of the plan were those of the replaced IDFT.
     - low
     - Totals restated from the unit table (about 160 EBR for the base image). The specification's resource table comes from the synthesized image (make resources).
     - Resource table of the specification from make resources.
   * - 29
     - The last frame of a slot is an M = 3,240 transform cut after 60 pairs. A zero pad of 1,560 cycles then still runs when the next slot's first entries arrive, its 64-entry FIFO overflows, and the next slot's first four transforms (1,032, 710, 418 and 250 pairs) are lost and padded in turn. A FIFO big enough to lose nothing feeds the pipelines at an unbroken pair a cycle for 5,587 cycles, and the latency reaches 4,472 cycles.
     - high
     - No pad. The input stage sends a cut marker behind the cut transform's last pair, each position rewinds its line write pointers and drops the cut transform's unsent results, and the reader skips its window and passes its token forced bad. The next transform can enter the next cycle.
     - Rebuilt IDFT's unit test (make unit-idft_dif), run cuts: M = 3,240 cut after 1, 810 and 1,619 pairs as the last frame of a slot, the next slot's transforms 100 cycles later bit-exact and within 3,240 cycles, one overflow pulse each: pass at 44b3517 on the rebuilt IDFT (rtl/idft_dif), which is not yet in the image.
   * - 30
     - M = 12 runs radix 2 at position 1 with a span of 3, and the operand written at t + 3 is read at t + 1 from a block RAM. Spans under 8 occur at 58 length and position pairs on block RAM or LUT RAM, not only at position 7.
     - medium
     - Every position takes an operand or an output word from its write-delay or result registers when it is read within the write delay and look-ahead of its write.
     - Rebuilt IDFT's unit test (make unit-idft_dif), runs alone and period (all 53 lengths alone and four back to back, bit-exact): pass at 44b3517 on the rebuilt IDFT, which is not yet in the image.
   * - 31
     - 3,072, 288, 3,072, 288 at the walker's pace fills the position 4 queue to 63 of 64 words, while the RTL may run up to 4 words above the schedule model. An overfilled line would overwrite an earlier transform's words under a good CRC.
     - low
     - Every line, bank and queue holds the model's peak plus at least 4 words (the position 4 queue is 128 words), and has a full check that drops the write and counts an IDFT overflow.
     - Rebuilt IDFT's unit test (make unit-idft_dif), run orders (3,072, 288, 3,072, 288 at the walker's pace with no overflow pulse): pass at 44b3517 on the rebuilt IDFT, which is not yet in the image. A planted undersize that the check must catch: not yet written.
