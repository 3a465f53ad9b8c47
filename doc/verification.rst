Verification
============

The reference for every check is a bit-exact NumPy model of the whole chain in ``model/``. It reads the same files that the top-level testbench drives into the pins and writes the output frames that the testbench must see. The generator in ``model/generator.py`` makes those files from a seed, so every case can be rebuilt from its manifest.

The model
---------

The model runs the image's steps in order on the input link's nibbles:

* link receive: per-lane bit alignment and deskew on each sync, frame parsing, item count and CRC-32 checks, and cut frames at a lost rx clock;
* tables: SPI transactions into the four banks, commits, refused writes to a bank in use;
* walker: frame sequencing against the slot's table, mask descriptors of kinds 1 to 4, extraction in codeword order, SINR per RE;
* core: the IDFT and PTRS sample removal for transform-precoded symbols, codeword indices, the soft demapper (``model/idft.py`` and ``model/demapper.py``);
* store: CB filling, pages, release on the verdict of the frame holding a CB's last RE, aborts, and de-interleaving (``model/deinterleave.py``);
* output: one frame per CB, data or abort, keyed by slot, UE, CB and stream.

It does not model the link's alignment state machine beyond the frame that an alignment loss takes, single-domain resets, PLL lock loss, throttle, the UCI kinds (which the base image stores but does not separate) or cycle timing, with one exception. The walker's reads of the RX FIFO are timed (one entry a walk cycle, the slot-start pause of 43 cycles plus the first symbol's descriptor scan, the next symbol's scan and the abort-token wait), so that a lost rx clock loses exactly the frames whose last entry was not yet read when the FIFO empties. These read times agree with the RTL testbench to within 21 ns on every CI case and on the 10,269 frames of the 200 full-rate slots. The model still charges the full slot-start pause where the walker has preloaded the slot's bank and pauses only about 42 cycles, so it overestimates that pause. A coarse timing estimate gives each data CB's latency, the RX FIFO peak and an upper bound on store pages. It uses the specification's rates, IDFT latency and 2 us pipeline, and it is labelled as an estimate wherever it is printed.

Model rules
-----------

Where the interface and the specification leave a choice, the model takes these, and the testbench checks against them:

* A slot is aborted at frame ``f`` when ``f`` has a bad verdict or is out of sequence, when a timeout or an rx clock loss falls before ``f``, or when ``f`` belongs to another slot. Every CB whose last RE lies in a frame before ``f`` is sent as data. Every other CB of the slot gets an abort frame, and the rest of the slot's frames are discarded.
* Every valid UE's CBs of a slot that was opened get exactly one frame each. A slot that was never opened (its frames were all lost) gets none, except a committed slot with a valid UE that lies between the last slot seen and the first frame after an rx clock loss. The loss took that slot whole, so it is opened from its table and dropped, and its CBs leave as abort frames.
* A frame of a new slot with a committed table opens the slot even when it is not the slot's first expected frame, and the slot is then aborted at once. A new slot without a committed table is dropped and its frames discarded.
* A frame must carry the PRB start, PRB count and layer fields of its UE entry, otherwise it is out of sequence. A frame with a PRB count of 0 or over 273 is not checked against these fields, and the receiver hunts for the next sync from the end of its header words.
* A symbol over the descriptor list limit drops the slot at the symbol's first frame.
* A frame lost to an alignment loss drops the open slot as a bad verdict would. The lanes' relock is not followed, so the model still receives the frames that the device loses before the lane locks again. In align_loss_count those frames belong to the dropped slot, so the expected files do not depend on them.
* On page exhaustion every CB of the slot that has not been released is aborted, and the walker keeps the slot open to its last frame.
* Pages are counted as the specification states (tiles of 7 REs by Qm rows, ``floor(64 / Qm)`` tiles a page), for the CB being filled and for CBs waiting for their frame's verdict. A released CB leaves the store at once in the model.
* An allocation mismatch is counted once per UE, at its last frame, when that frame is good.
* Two kind 4 descriptors that select one UE-symbol are a table error.
* A walk hold is placed against the model's RX FIFO read times. A frame that arrives at the pins while walk is held, or that ends there more than 0.05 us after the hold write, is turned away or cut and counts an RX FIFO overflow. A frame still in the FIFO at the hold is lost with it and counts nothing. A CB leaves as data only if it has left on the link before the hold, which the model takes to be within 6 us of its frame's last read for CP-OFDM and never within M core cycles of it for a transform. The held slot is dropped as a sequence error at the next frame after the release. The model refuses a hold that starts from 0.05 us before to 0.2 us after a frame ends at the pins, a release within 1 us of a frame at the pins, and a hold that falls where it cannot tell whether a CB has left, and it does not run the timeout across a hold.
* A slot that the walker had not opened and that lost a frame to a walk hold is opened from its bank at the first frame after the release and dropped as a sequence error, unless that frame is of the slot itself, which then drops it by the rules above. A clock loss before the hold keeps its lost-slot search through the hold, and the search runs at that frame as it would have at the first frame after the loss, so a lost slot that the hold also took is dropped as a lost slot. A slot that has closed or dropped is never dropped again, so every CB of a dropped slot leaves exactly once.

Counters that the model does not follow are written as ``# name unchecked: reason`` lines and are not checked. These are ``alignment_losses`` in every case without an expected error log (the cases with one must read 0), ``frames_accepted`` where good frames fall in dropped slots, and ``sequence_errors`` and ``slots_dropped`` where a frame of a later slot ends an open slot or the store is exhausted.

Cases
-----

The CI cases are committed in ``tests/cases/``. Full-size cases are written under ``build/`` and never committed.

======================= ======== ====== ==========================================================================================
Case                    rx words Pacing What it exercises
======================= ======== ====== ==========================================================================================
qm_each                 18,880   credit a slot per modulation order, pi/2-BPSK to 256-QAM
tp_lengths              12,418   credit M = 3,240, 2,916 and 12, then 12 random lengths up to M = 540
mu_mimo16               14,559   credit 16 UEs as MU-MIMO pairs on layers 0 and 1
tp_then_cp              21,308   symbol TP UE at M = 3,240 last in symbol 13, same entry CP-OFDM first in the next slot
tp_pair_then_cp         21,308   symbol 3,240-point transforms on both layers in symbol 13, then full-band CP-OFDM (bypass sizing)
idft_orders             22,504   symbol 3,240, 36, 3,240, 36 and 2,880, 384, 2,880, 384 on both layers
tp_ptrs_boundary        6,372    credit TP with PTRS, a CB boundary inside a symbol, pi/2-BPSK
dmrs2_256qam            22,981   symbol full-band 256-QAM across a slot boundary, DMRS at symbol 2 only
crc_after_cb            12,340   credit bit error in a frame after a CB boundary
lane_slip               10,779   credit one lane drops a bit after a CB boundary, the slot's next frames 4 idle words apart
lane_slip_next_slot     12,022   credit the earliest lane drops a bit in a slot's last frame, the next slot 4 idle words behind
lane_slip_late          10,826   credit the latest lane repeats a bit in a slot's last frame, the next slot 4 idle words behind
lost_clock              12,455   credit rx clock stops mid-frame while a whole frame that ends a CB is still queued
missing_last_frame      20,245   credit last frame of a slot lost, timeout 20 us after the bound
next_slot_first         8,468    credit last two frames of a slot lost, next slot follows at once
store_exhausted         43,670   credit two open CBs of E = 208,896 exceed the 768 pages
frame_errors            19,252   credit a length error, two frames swapped, a slot without a table
alloc_mismatch          10,031   credit one UE with 30 data REs too many, one with 200 too few
largest_e               27,322   symbol one CB of E = 97,152 alone on the link, estimated at 59.4 us
pacing_line_rate        46,475   symbol 16 frames of 408 REs a symbol at line rate, symbols at the minimum spacing
pacing_overflow         32,893   credit the same symbols without the symbol spacing, so the RX FIFO overflows
empty_symbols           88,191   symbol UEs in symbols 0 to 3 and 10 to 13 only, empty symbols sent as idle
mask_one_layer          9,231    credit descriptors on one layer of a two-layer UE remove both layers of the subcarrier
tp_crc_next_slot        9,672    credit CRC error in a transform of M = 600, then the same table in the next slot
tp_length_next_slot     9,672    credit the same with a wrong item count
tp_rx_hold_next_slot    9,672    credit the same with rx held in reset for 5 us from the middle of the transform's frame
first_frame_order       10,404   credit a slot's first two frames swapped
first_frame_prb_zero    12,181   credit a slot's first frame with a PRB count of 0
first_frame_crc         10,079   credit CRC error in a slot's first frame, a transform of M = 144
first_frame_descriptors 16,073   credit 25 descriptors of kind 3 on a CP-OFDM UE in a slot's first symbol
first_frame_clock       10,106   credit rx clock stops 10% into a slot's only frame
first_frame_clock_early 10,106   credit rx clock stops 5% into a slot's only frame
prb_count_over          10,374   credit a slot's first frame with a PRB count of 274
align_loss_count        28,276   symbol a lane drops a bit in sync word 1, two more frames 4 idle words behind
first_slot_clock        5,928    credit rx clock stops 13% into the first frame after reset_n, the rest of its slot never sent
clock_two_slots         16,056   credit rx clock stops for 600 us early in a slot's first frame, so it takes that slot and the next
first_slot_frame_lost   7,536    credit the first slot after reset_n without its first frame
walk_hold_next_slot     35,642   symbol walk held from the middle of a slot, released 0 to 2 us before the next slot's first frame
core_hold_next_slot     52,743   symbol core held from the middle of a slot, released 5 or 35 us into the next slot
tp_walk_hold            32,153   symbol walk held from inside a frame of M = 1,200, or just past it, for 3 to 15 us
walk_reset_unsent_cp    66,128   symbol walk held 10 to 90 us into slot n, before UE 11's first frame, released after the slot
walk_reset_unsent_tp    36,302   symbol walk held 1 to 6 us after the frames of symbol 1, while UE 3's transform is in the IDFT
loss_three_slots_full   45,710   symbol rx clock lost 1.1 ms from early in slot n's first frame, then a 6,552-RE frame of slot n+3
walk_reset_whole_slot   65,902   symbol walk held from 1.1 to 10 us before slot n's first frame to 36 to 56 us after its last
walk_reset_after_loss   56,776   symbol rx clock lost 600 us in slot n, walk held in the lost-slot search or slot n's sweep
token_run               131,825  symbol 13 data symbols of 16 frames at 256-QAM, DMRS at symbol 2 (build only)
token_run_one           131,661  symbol the same REs in one frame a symbol (build only)
full_rate_200           13.9 M   symbol 200 full-load slots inside the host envelope, TP at QPSK in some (build only)
full_rate_cut           varies   symbol chosen slots of full_rate_200 sent alone, slot 12161 by default (build only)
======================= ======== ====== ==========================================================================================

smoke_qpsk, reset_base, pacing_line_rate, pacing_overflow, empty_symbols and the cases from mask_one_layer to walk_reset_after_loss are written by ``tb/top/gen_cases.py`` through the model's generator, and the two token cases by the generator itself. ``make sim`` runs the model again on the expected files of smoke_qpsk, reset_base, pacing_line_rate and empty_symbols, which are not among the model's own cases. pacing_overflow is left out (see below). ``make model-test`` writes every case of ``tb/top/gen_cases.py`` again and compares it with the committed files.

Credit pacing keeps the interface's RE credit, four idle words before a frame and an RX FIFO fill of at most 1,395 REs, but sends symbols closer than one symbol period, so latency is not checked on those cases. Symbol pacing adds the specification's spacing of 4,937 rx cycles between symbol starts, and those cases keep the specification's host envelope (at QPSK where transform-precoded symbols would otherwise break it). Full-size cases are all symbol-paced, and their manifests count any breach of the envelope. The testbench holds the CBs of symbol-paced cases to the 60 us bound (see latency at the pins below). Each case has its own ppm offset within 100 ppm and a per-lane skew of up to 12 bits (3 word cycles). store_exhausted is over the aim of 20,000 words because 43,008 REs at 256-QAM fill the store, and the sender cannot deliver them faster than the walker drains them.

Sender pacing
~~~~~~~~~~~~~

pacing_line_rate and pacing_overflow send the same slot of 16 two-layer UEs of 17 PRBs over 4 symbols, the case of review finding 20, followed by a small slot. In pacing_line_rate every frame follows the last after 4 idle words and every symbol starts one symbol period after the last, which is the fastest the interface allows. The slot starts after more than 4,937 idle words, so the sender holds a full RE credit, as one that had fallen behind would, and only the symbol spacing holds it back. The model puts the RX FIFO peak at 1,161 REs, and the testbench checks every frame and counter as usual.

pacing_overflow keeps the RE credit and breaks only the symbol spacing, so the first slot goes out at line rate for 4 x 4,032 words. The model raises an error at an RX FIFO overflow rather than follow it, so the case takes its expected frames from the same slots with every slot paced, and its manifest gives the testbench the reset tests' relaxed check: every CB of the first slot leaves as its expected data or as an abort frame, the second slot leaves whole as data, an error log entry of code 5 is read and the RX FIFO overflow counter is not zero. The split between data and aborted CBs in the dropped slot is therefore not checked against the model.

Empty symbols
~~~~~~~~~~~~~

empty_symbols has UEs in symbols 0 to 3 and 10 to 13 only. Its generator sends the empty symbols as idle words (``symbol_time`` of the case builder), so symbol 10 starts 7 symbol periods after symbol 3. The walker's timeout there is 9 periods, and a flat timeout of 2 periods would drop the slot.

Bypass buffer overflow
~~~~~~~~~~~~~~~~~~~~~~

``make sim`` also runs tp_pair_then_cp on a testbench built with three rows of bypass buffer (``-DPUSCH_BYPASS_ROWS=3``), which its CP-OFDM REs overflow. The run has the relaxed check and must read an error log entry of code 12. Every CB that lost an RE must therefore leave as an abort frame, and every CB that leaves as data must equal the model's.

In every case the testbench also checks that each log entry of codes 5, 11 and 12 names the slot, symbol and UE of a frame that the case sends, taken from the case's lanes by ``tools/run_cases.py``, and that the code's STICKY bit (9, 10 or 11) is set. No CI case overflows the IDFT.

Slot drops, masks and log entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases from mask_one_layer to align_loss_count check rules of the interface that the cases above do not reach:

* mask_one_layer puts a kind 3 descriptor on layer 0 and a kind 2 descriptor on layer 1 of a two-layer UE, one subcarrier each. Both REs of each subcarrier must be removed, so the UE's CBs hold whole layer pairs and no allocation mismatch is logged.
* The three tp cases send two slots with one table, a CP-OFDM UE and a transform-precoded UE 15 at M = 600 in symbols 2 to 4. UE 15's frame of symbol 3 in the first slot is lost while its samples are in the IDFT, and the second slot must leave whole. In tp_rx_hold_next_slot the testbench writes CONTROL bit 4 from 120 rx words before that frame, so that the 5 us hold starts near its middle, and checks as in the reset tests with the second slot as the recovery slot. The first slot starts after both tables are written, so that the SPI port is free for that write, and the generator fails when it is not.
* The first_frame cases and prb_count_over lose the middle one of three slots at its first frame. Every CB of that slot must leave as an abort frame. The first frame of first_frame_crc is a transform-precoded UE's, so that none of its samples reaches the store before the abort.
* For a PRB count out of range the receiver hunts for the next sync through the rest of the frame, where payload bits could repeat the sync sequence. The generator takes the first seed whose words there repeat it on no lane.
* The model does not log codes 3, 6 and 10, so first_frame_order, first_frame_clock and first_frame_descriptors require an entry of that code instead of an exact log.
* In align_loss_count the slipped lane's first header bit is 1, so its sync sequence does not appear one bit later, and the two frames after the lost one come before the lane can lock again. The number of code 9 entries therefore depends on the frames' last bits, and the testbench requires that the alignment loss counter equals it (``+log_count_code=9 +log_count_counter=b4``).

Slots lost before the walker opens them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

first_slot_clock, clock_two_slots, first_slot_frame_lost and loss_three_slots_full lose slots that the walker cannot open from a frame of their own. Each of those slots has two or three CP-OFDM UEs in symbols 1 to 3 with DMRS in symbol 2.

* In first_slot_clock the rx clock stops for 8 us after 8 words of the first frame after reset_n (4 payload words, 13% of the frame). Every header word is then at the pins on every lane, but the receiver has not read the header yet. Nothing more of the slot is sent, and the next slot is whole.
* clock_two_slots commits slots n-1 to n+2 on banks 1, 0, 2 and 3 before its first frame. Slot n-1 is whole, the rx clock stops for 600 us at the same point of slot n's first frame, nothing of slots n and n+1 is sent, and slot n+2 is whole.
* first_slot_frame_lost sends the first slot after reset_n without UE 0's frame of symbol 1. It runs twice, once with rx_clk running from time zero and once (first_slot_frame_lost_rx_late) with rx_clk and rx_data idle until 2 us after reset_n rises, so that the walk domain sees the link down before the setup clears the counters.
* loss_three_slots_full commits slots n-1 to n+2 on banks 1, 0, 2 and 3 as clock_two_slots does, with the sender 100 ppm fast. The rx clock stops for 1.1 ms 6, 9, 12 or 15% into slot n's first frame (7 to 12 words, one run each), after its header words reach the pins on every lane and before the receiver reads them, so the walker sees nothing of slots n to n+2. Once slot n-1 has left bank 1, bank 1 is written for slot n+3 with one two-layer UE of 273 PRBs in symbols 0 to 2, 127 unused descriptors and a DMRS descriptor at 127. Slot n+3's three frames of 6,552 REs follow one symbol period apart. Its first frame meets the walker's drop of three lost slots behind a first scan of 128 descriptors, and slot n+3 must leave whole with no RX FIFO overflow.

The model drops the slots that a clock loss takes whole (see the model rules), so every CB of slots n and n+1 (and n+2 in loss_three_slots_full) must leave exactly once as an abort frame, and every counter must read as the model gives it. The model does not log codes 3 and 6, so the manifests give the log instead: code 6 for slot n, followed in clock_two_slots by code 6 for slot n+1 and in loss_three_slots_full by code 6 for slots n+1 and n+2, and code 3 for the slot of first_slot_frame_lost. The log must hold exactly these entries in this order. Their symbol and UE are not checked, because the interface fixes them only for a slot lost after a slot seen whole.

Holds across a slot boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

walk_hold_next_slot, core_hold_next_slot, tp_walk_hold and the two walk_reset_unsent cases hold a domain through CONTROL in slot n and release it around slot n+1. Their slots are symbol-paced, and every table is written and committed at least 2,800 rx words (20 us) before slot n, so the SPI port is free for the two CONTROL writes. Each case runs once per hold or release point (``testbench_runs``).

The testbench can time a CONTROL write so that spi_cs_n rises at its end a given time after a given bit of the input stream reaches the pins on the earliest lane (``+reset_bit``, ``+reset_offset_ns``, ``+release_bit``, ``+release_offset_ns``), or a given time after the hold write ended (``+release_after_ns``). It counts the time on from an rx word that it has just sent. A run fails when that word has already passed, when an rx clock loss lies in between, or when spi_cs_n rises more than 1 ns from its planned time, for example because a table write held the port.

* walk_hold_next_slot has two UEs in symbols 1 to 3 in each of two slots. CONTROL = 0x21 is written from the middle of slot n, so slot n's later frames arrive while walk is held, and CONTROL = 0x01 ends 0, 1 or 2 us before slot n+1's first frame starts at the pins, more than a symbol period after slot n's last symbol started. Every CB of slot n must leave once, as data or abort frame, and every CB of slot n+1 as data. The log must hold no entry of slot n+1 and none of code 4. By the specification's walk row slot n is opened again after the release and logged as code 3 when slot n+1's first frame arrives, and the case does not check that entry.
* core_hold_next_slot holds core (CONTROL = 0x41) from the middle of slot n and releases it 5 or 35 us after slot n+1's first frame started. Slot n's UEs have one CB each, which completes in symbol 3, so none is released before the hold. The expected files are the model's with every CB of slots n and n+1 made an abort frame, slots dropped 2 and the CB counts to match, and slot n+2 must leave whole as data. The documents give no log code for a slot that a core reset drops, so the log, frames accepted and sequence errors are not checked.
* tp_walk_hold has transform-precoded UE 3 (100 PRBs, M = 1,200, QPSK) and CP-OFDM UE 9 (4 PRBs) in symbols 1 to 3, with the same table in slot n+1. CONTROL = 0x21 ends when UE 3's frame of symbol 1 is 25 to 75% through at the pins, at eight points, and CONTROL = 0x01 ends 5, 10 or 15 us later. Three more points end the hold 1.5, 1.75 and 2 frame lengths after the frame's start at the pins, with the release 3, 6 and 10 us later. The walker lags the pins by the RX FIFO's fill, so at these points it is at the end of the transform or just past it, while the transform is still in the IDFT and its slot start reaches the store after the release. Every CB of slot n must leave once, as data or abort frame, slot n+1 must leave whole as data, and the log must hold exactly one entry, code 3 for slot n, which slot n's frame of symbol 2 causes when it arrives after the release.
* walk_reset_unsent_cp has UE 2 in symbols 1 to 3 with two CBs and UE 11 on two layers in symbols 6 to 8, and walk_reset_unsent_tp has transform-precoded UE 3 (M = 1,200) in symbol 1 alone and CP-OFDM UE 9 in symbols 1 to 3. Both share the table with slot n+1. CONTROL = 0x21 ends 10, 26, 44, 58, 80 or 90 us after UE 2's frame of symbol 1 starts at the pins, or 1, 2.7, 4.3 or 6 us after UE 9's frame of symbol 1 ends there, and CONTROL = 0x01 ends 36 to 56 us after slot n's last frame ends, 8 us or more before slot n+1's first frame. No frame of slot n arrives after the release, and UE 11, or UE 3, has no RE in the store at the hold. The model runs once per hold (see the model rules). Every CB of slot n must leave exactly once, as data where it left before the hold and otherwise as an abort frame, so every CB of UE 11 and of UE 3 leaves as an abort frame. Slot n+1 must leave whole, the counters must read as the model gives them (one slot dropped, one sequence error and an RX FIFO overflow for each frame turned away), and the log must hold exactly code 3 for slot n, whose symbol and UE are not checked.

In walk_hold_next_slot and tp_walk_hold the counters of CRC errors, length errors, slots without a table, rx clock losses, allocation mismatches, store exhaustion and refused table writes must read 0 (``testbench_counters``). The walk row lets the others count the frames lost in the hold.

Walk holds over slots the walker has not opened
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

walk_reset_whole_slot and walk_reset_after_loss hold walk while a slot has frames on the link that the walker has not opened. They are symbol-paced, time both CONTROL writes as above and run the model once per hold. Every CB of a dropped slot must leave exactly once as an abort frame, in CB order within its UE, every other CB as data, and STICKY bit 3 must be set at the end (``+expect_sticky=8``). The log entries are checked for their code and slot only.

* walk_reset_whole_slot has UE 2 in symbols 1 to 3 and a UE B in symbols 6 to 8, with the same table in slot n+1. The first table has UE 2 and UE 5 (layer 1) on 2 PRBs and one CB each, the second UE 2 on 5 PRBs with 2 CBs and UE 9 on two layers of 6 PRBs with 3 CBs, and the third UE 2 on 7 PRBs with 3 CBs and UE 14 on two layers of 11 PRBs with 2 CBs. CONTROL = 0x21 ends 1.1, 3 or 10 us before slot n's first frame starts at the pins with the first table, 2.5 us with the second and 6 us with the third, and CONTROL = 0x01 ends 36 to 56 us after slot n's last frame ends. Each later table has its own input files under ``runs/``. All six frames of slot n are turned away, so every CB of slot n leaves as an abort frame and slot n+1 leaves whole. The counters must read one slot dropped, one sequence error and six RX FIFO overflows, and the log must hold exactly code 3 for slot n.
* walk_reset_after_loss commits slots n-1 to n+2 on banks 1, 0, 2 and 3 as clock_two_slots does, and slot n+3 on bank 1 once slot n-1 has left it. Every slot has UE 2 (8 PRBs, 3 CBs) and UE 9 (two layers of 4 PRBs, 2 CBs) in symbols 1 to 3, with DMRS over all of symbol 1. Slot n-1 is whole, the rx clock stops for 600 us 10% into slot n's first frame, before the receiver reads its header, and nothing more of slots n and n+1 is sent. Slot n+2's first frame then starts the walker's search for the two lost slots. CONTROL = 0x21 ends from 0.4 us before to 0.8 us after that frame starts at the pins in six search runs and 1.42 to 2.2 us after it in five sweep runs, and CONTROL = 0x01 ends 5 to 15 us later. Slot n+2's frames of symbol 1 are turned away, cut or emptied from the RX FIFO by the hold, or reach the walker before it and complete no CB, and its later frames arrive after the release. Slots n, n+1 and n+2 must each be dropped once, so their 15 CBs leave as abort frames, slots n-1 and n+3 leave whole, and the counters read three slots dropped, one rx clock loss and the overflows of the frames that the hold cut. The log must hold code 6 for slot n, code 6 for slot n+1 and an entry of any code for slot n+2, in this order. The walk row logs slot n+2 as code 6, because the loss is still pending when the walker drops it, but the case checks neither that code nor the sequence errors.

Where these holds reach the walker was measured with a probe of its state in a scratch copy of the testbench, which is not in the repository, on the walker before its search was kept across a walk reset. Walk enters reset and the RX FIFO reports full 0.03 to 0.05 us after spi_cs_n rises, and the receiver takes a frame's verdict 0.09 us after the frame ends at the pins. In walk_reset_after_loss the walker reads slot n+2's first frame 0.24 us after it starts at the pins, looks up slot n at 0.28 us and drops it at 0.73 us, looks up slot n+1 at 0.83 us and drops it at 1.29 us, and looks up slot n+2 at 1.81 us, when the store's sweep of slot n has ended (1.79 us). The search runs therefore reset the walker before it reads the frame (-0.4 and 0 us), in slot n's search step (0.29 and 0.36 us), between slot n's drop and slot n+1's lookup (0.7 us) and in slot n+1's search step (0.8 us). The sweep runs reset it while the store sweeps slot n (1.42 and 1.6 us) and in slot n+2's lookup and load (1.8 to 2.2 us). The model does not add the search's pause to its read times, so it takes the frames of symbol 1 as read before the later holds, where the walker still held them in the RX FIFO. They complete no CB, so the outcome does not change.

Latency at the pins
~~~~~~~~~~~~~~~~~~~

The testbench times every data CB as the specification's HARQ section defines the latency, from the end of the input frame that holds the CB's last RE to the end of the CB's last payload word at the pins. Which frame that is depends on the tables alone, so ``tools/run_cases.py`` takes it from the model's own run on the case's input files and writes, for every frame sent, the bit after its last bit on its earliest and on its latest lane. The testbench notes when the latest lane's last bit ends on rx_data, and takes the end of the last payload word as half a UI after it samples that word's last bit.

* On symbol-paced cases every data CB must leave within 60 us at the pins, and LATENCY_MISSES must read zero.
* On every case LATENCY_WORST must lie within one ctrl cycle of the worst latency at the pins less each CB's measure offset, 14 T + (2 + r - s) UI as the specification derives it. We take r from word 0's bit boundary, because the receiver's word clock starts in step with the testbench's first rx_clk edge.
* After reset_n, which clears LATENCY_WORST, only CBs whose input frame ends after the device is set up again count towards it. A core PLL lock loss leaves LATENCY_WORST as it was.

The stand-in core of the self-test sends its frames as soon as the tables are committed, so those runs leave the latency at the pins out. The full-size cases and the 200 full-rate slots use the same testbench and get the same checks.

At 1f63065 LATENCY_WORST lies within 14 ns of that figure in every CI case, and the worst latency at the pins is 0.07 to 0.10 us above LATENCY_WORST. tp_lengths, which is credit-paced and so not held to the bound, has 2 CBs over 60 us at the pins (worst 61.36 us). The full-size cases were run through the same checks at 1f63065, with the same results as at 1d14fb1 (``tools/run_cases.py cases`` on ``build/cases``, as ``make sim-full`` runs them, in 2 minutes for all but full_rate_200, which takes 18 minutes):

=================== =========== ========== ================ ============ =============
Case                Frames      Over 60 us LATENCY_MISSES   Worst, pins  LATENCY_WORST
=================== =========== ========== ================ ============ =============
full_rate_200       7,669 right 12         12               76.89 us     76.81 us
idft_orders         112 right   10         9                60.64 us     60.56 us
tp_lengths          90 right    11         11               68.29 us     68.20 us
tp_pair_then_cp     65 right    2          2                61.31 us     61.21 us
qm_each             138 right   1          1                60.70 us     60.61 us
17 other cases      all right   0          0                59.06 us     58.97 us
=================== =========== ========== ================ ============ =============

In idft_orders CB 9 of UE 3 leaves at 60.02 us at the pins and is not counted, because the device's measure reads about 0.1 us less. In every full-size case LATENCY_WORST lies within 15 ns of the pins' figure less its offset. The five failing cases are listed misses, from the image IDFT's latency.

Reset tests
-----------

The reset tests run on reset_base, five small slots with 8,000 idle words after each. A word trigger strikes in the middle of the second slot's input and a frame trigger while a CB of that slot is on the output link. The first register access after each reset starts as the reset ends. It writes IRQ_ENABLE and reads it back, and the word must be taken whole or, where ctrl was reset, refused whole.

===================== =================================== ==========================================================
Test                  Reset                               Checked
===================== =================================== ==========================================================
reset_rx              CONTROL bit 4, word trigger         relaxed: every CB once, as data or abort, third slot on as data
reset_walk            CONTROL bit 5, frame trigger        relaxed
reset_core            CONTROL bit 6, word trigger         relaxed
reset_tx              CONTROL bit 7, frame trigger        relaxed
reset_ctrl            reset_n, word trigger               relaxed, and CBs of earlier slots may be missing
reset_spi             spi_cs_n, word trigger              every frame and counter as in the model
lock_core_pll         core PLL lock forced low            relaxed, STICKY and the lock-loss counter
lock_tx_pll           TX PLL lock forced low              relaxed, STICKY and the lock-loss counter
lock_both_ref_stopped ref_clk stopped                     relaxed, STICKY and the lock-loss counter
===================== =================================== ==========================================================

Every reset strikes in the second slot, so the third slot is the first after the reset. Under the relaxed check every CB of the first two slots leaves once, as its expected data or as an abort frame, and every CB from the third slot on must leave as its expected data. A slot may leave no frame at all only where the reset lost its table, which is the case for a slot committed before reset_n or a core PLL lock loss (reset_ctrl, lock_core_pll and lock_both_ref_stopped) and not committed again. The testbench does not write a lost table again, so in those three tests the third slot leaves nothing and the fourth is the first whole one.

ctrl has no reset of its own. It is reset by reset_n, which resets every domain, and by a core PLL lock loss, which lock_core_pll covers. reset_ctrl therefore pulses reset_n for 4 us in mid-traffic and sets the device up again. reset_n also clears the list of CBs owed abort frames, so CBs of the first two slots may be missing without an abort frame, and a frame cut on the link needs no abort after it. Every frame that does leave is checked.

The SPI side is reset by spi_cs_n. reset_spi cuts a write to IRQ_ENABLE after 21 of its data bits and holds spi_cs_n high for one SCK period, then reads IRQ_ENABLE, which must be unchanged. Later it cuts the first table write of at least two words after the trigger in its second data word and sends it again whole after one SCK period. The traffic must then match the model exactly.

Power-up tests
~~~~~~~~~~~~~~

Two more runs in ``make sim`` play smoke_qpsk from a random power-up state. Verilator gives every variable without an initial value a random value when the run has ``+verilator+rand+reset+2``, so the normal build serves and the seed is fixed (``+verilator+seed+1``). The testbench clears its own tables and lane state first. reset_n is low from time zero for 3 us, with ref_clk running.

=========================== =====================================================================
Test                        Start
=========================== =====================================================================
power_up_random             rx_clk runs from time zero
power_up_rx_clock_late      rx_clk and rx_data idle until reset_n has risen
=========================== =====================================================================

Both must pass every check of smoke_qpsk, and no simulation check may fire. On the RTL of d9bb950 both stopped at the first clock edges, in the clear checks of the rx entry FIFO and of the freed-page FIFO. A scratch copy of that RTL whose checks only print passed both runs, and printed 16 checks at the first clock edges of their domains, all while reset_n was low except the receiver's in the second run, which came at the first rx_clk edge after reset_n rose (13 FIFO clear checks, the store read port's drop check and two of the receiver's decode checks). Both runs pass on the RTL of da40ae7, whose checks wait for their domain's first reset.

Listed misses
-------------

``tests/known_misses.txt`` names each top-level run that stays in the run although it fails. A line gives the run's name and the reason, and the indented lines below it give every failure that the run reports, as ``tools/run_cases.py`` reads them from its log: each ``tb: ERROR`` message without its time, any other ``tb: FAIL`` line, and each simulator error or fatal message without its time and source line number. A full-size case is listed as ``<name>.full``, apart from its CI-size run. The run is a miss only when its failures are exactly the listed ones. Any other failure, a listed failure that does not appear, a hang or a crash fails the stage, and so does a listed run that passes.

Store lag and token cost
------------------------

token_run sends symbols 0 to 13 of one slot and 0 to 2 of the next, 16 two-layer UEs of 17 PRBs at 256-QAM with DMRS at symbol 2 alone and one CB per UE and data symbol, so symbols 3 to 13 and 0 to 1 are the 13 data symbols of review finding 22 with 208 verdict tokens. token_run_one sends the same layout as one UE of 272 PRBs, with 13 tokens. ``make sim-tokens`` (part of ``make sim-full``) runs both and ``tb/top/store_lag.py`` reads the testbench's frame times. The last CB of a symbol completes with the symbol's last RE, so its release delay (input frame end to the first sync word on the output link) holds the store's backlog. We take the lag as that delay less the one of symbol 3.

At 860e497 both cases pass bit-exact with no latency miss (worst 9.46 us and 35.78 us):

====================== =============== ============== ============
Symbol                  Release delay   Lag            Lag, twin
====================== =============== ============== ============
3 (slot n)              7.265 us        0              0
12 (slot n)             7.267 us        0.002 us       0.002 us
13 (slot n)             7.306 us        0.040 us       0.033 us
0 (slot n+1)            7.728 us        0.462 us       0.462 us
1 (slot n+1)            7.600 us        0.335 us       0.168 us
====================== =============== ============== ============

Within slot n the tokens cost nothing measurable. The walker's pause at the first frame of slot n+1 adds 0.43 us to both runs, and in the last symbol the 16-frame run recovers less of it. The tokens cost 0.166 us (31 REs) at the run's end, against the 0.13 us (24 REs) that the specification derives. The frame times resolve one link word (7.2 ns). The full ``make sim-full`` was not run for this figure, only these two cases through ``make sim-tokens``.

Files
-----

Each case folder holds six files, all generated, the cases with an expected error log a seventh, and a case whose runs differ a folder of their files.

``tables.spi``
   One SPI transaction per line, ``<rx word index> <byte> <byte> ...`` in hex, as sent on spi_mosi. The testbench starts a transaction when it has sent that rx word, or when the previous transaction has ended, with SCK at 30 MHz. The generator places every commit at least 700 rx words (5 us) before the first frame of its slot at that rate. Only write and COMMIT transactions appear. In CI cases the generator writes only words that differ from what the bank last held, so the banks must read as zero at the start of the case (the EBR contents after configuration). Full-size cases write every word of a bank, as the specification's host does.

``rx_lanes.hex``
   One line per 138.24 MHz rx word cycle, 11 hex digits, lane 10 first. Each digit is the nibble that lane sends in that cycle, bit 3 first on the wire. Skew, bit errors and lane slips are already applied, so a line equals the 44-bit link word only where the lanes are aligned.

``rx_clock.txt``
   ``rate_hz 138240000``, then ``ppm <offset>``, then one ``loss <word index> <us>`` line for each clock loss. During a loss rx_clk stops after the given word, and the next line of ``rx_lanes.hex`` follows when it restarts.

``expected_frames.txt``
   One output frame per line: ``slot ue cb stream qm abort e`` in decimal, then for a data frame its ``ceil(e / 14)`` payload words as 18 hex digits each. Frames of one slot, UE and stream are listed in the order in which they must leave. Frames with different keys may leave in any order, and the testbench matches them by key.

``expected_counters.txt``
   ``name value`` for each counter at the end of the case, counted from a counter clear before word 0. Unchecked counters are comment lines.

=============================  =======  =============================  =======
Name                           Offset   Name                           Offset
=============================  =======  =============================  =======
frames_accepted                0x0080   slots_dropped                  0x00A0
crc_errors                     0x0084   slot_timeouts                  0x00A4
length_errors                  0x0088   cbs_sent                       0x00A8
sequence_errors                0x008C   cbs_aborted                    0x00AC
slots_without_table            0x0090   store_exhaustion_events        0x00B0
rx_fifo_overflows              0x0094   alignment_losses               0x00B4
rx_clock_losses                0x0098   allocation_mismatches          0x00B8
pll_lock_losses                0x009C   table_writes_refused           0x00BC
=============================  =======  =============================  =======

``expected_log.txt``
   ``code slot symbol ue`` in decimal for each error log entry, oldest first. The testbench reads the error log after the counters and requires exactly these entries. The model logs only CRC and length errors, so only cases without any other logged event can have it, and the generator refuses to write the file for the others.

``runs/<run>/``
   Files of one run of the case that differ from the case's own, which hold the first run's. ``tools/run_cases.py`` puts them in place of the case's files for that run, and a file that replaces nothing or a folder that names no run fails the case. The walk reset cases keep each hold's expected files here, loss_three_slots_full the input files of each cut point and walk_reset_whole_slot those of each table.

``manifest.json``
   Seed, case, parameters, the command that wrote the folder, the slots, the lane skew and ppm, notes on where events were placed, and for symbol-paced cases the latency estimate. Where the testbench checks more than the model's files, the manifest of a case that ``tb/top/gen_cases.py`` writes also gives:

   * ``testbench_plusargs``, the testbench arguments of every run of the case;
   * ``testbench_log``, the error log entries that the log must hold in order (``entries``) and those that it must not hold (``absent``), each as code, slot, symbol and UE with ``null`` for any value;
   * ``testbench_counters``, counters that every run checks, the relaxed ones included;
   * ``testbench_runs``, the name and own arguments of each run where the case runs more than once.

The testbench configures the device (reset, CONTROL enable, watermarks, counter clear) before it sends word 0, and reads the counters after the last word and the last expected frame.

Running
-------

``python3 -m pytest -q tests/model`` runs the model tests, and ``make model-test`` runs the same in CI. ``python3 -m model generate`` rewrites every CI case in ``tests/cases/``, and ``python3 -m model generate full_rate_200 --size full --out build/cases`` writes the full-rate case (about 5 minutes and 270 MB). The generator retries each full-rate slot, with the slot before it, until the pair keeps the envelope, and it lists any slot that never does in the manifest's notes. ``python3 -m model run <folder> --latency`` runs the model on a case's input files, compares the result with its expected files and prints the timing estimate.

Store, walker and control unit testbenches
------------------------------------------

The top-level cases never stall the store's write port and never race a commit against a frame, so the store and the table banks have unit testbenches of their own. Both drive their unit at its ports, check the outcomes that the specification and the interface note state, and run in ``make unit-test`` (``make unit-store`` and ``make unit-walker``).

Store
~~~~~

``tb/unit/store/store_tb.sv`` writes ``pusch_store``'s LLR FIFO as the demapper does, plays the walker's context memory, and takes the CB frames on the tx side with cb_ready and word_ready each low on 30% of cycles and both held low for 50 to 400 cycles before one slot in ten. Its reference fills a UE's CBs in order and puts the LLR of bit i of RE j at position i E / Qm + j (numerics note, De-interleaving). Every CB must leave exactly once with the right header (slot, UE, CB, Qm, E and the timestamp of the frame that completed it) and payload, CBs of a UE must leave in order, and the pages in use must return to zero.

* Each run sends 120 slots of up to three UEs (100 slots of up to two in the runs with two UEs) with random Qm, layer count, CB count and E. 40% of slot numbers are skipped, so a UE's next slot of the same parity often starts while the sweep of its last one is still due, and the write port stalls with an entry held behind the LLR FIFO.
* 12% of the slots with two or more UEs are dropped after a random frame with the walker's two abort tokens. CBs whose frame had its good token before the drop must leave as data, and the rest as abort frames. The drop does not wait for the slot before of its parity, so a UE's context may still hold that UE's slot before when the tokens arrive.
* An entry is then held on purpose. The tx side stops, the completion queue fills with the releases of four slots of 16 single-symbol UEs, and a later slot's first entry waits for a sweep that cannot push. The FIFO is drained, so the held entry is the only one past core, and core is reset for 8 cycles. The FIFO must report full to core during the reset, the held entry must still be held 40 walk cycles later, and the next entry is offered in the first cycle after the reset. No slot has REs in core, so the walker model drops none, and every CB of the held slot must leave as data once the tx side resumes.

The testbench counts stalls and finds the held entry at the entry handshake of the store's write port (``store_write``'s own ports), which is the only place it looks inside the store.

The walker model keeps one rule that a millisecond between slots of one parity gives the device. A slot starts only after the abort frames of a dropped slot of its parity have left, because the walker rewrites the configurations of the parity at that start, and the sweep must read the dropped slot's configurations before then (the configuration check below fails otherwise).

``tb/unit/store/context_config_check.sv`` checks the store's assumption that a context's configuration is never rewritten before the store has read it for the slot before. It watches the context memory's write port and the store's write port, where an entry that starts a slot reads its configuration in the next cycle. It fails on a rewrite before that read, on a slot start that finds a configuration it has already read, and on a slot start that reads a configuration written for another slot. After a slot abort, the sweep reads the configuration of a UE of the dropped slot whose first entry never came, at a cycle that the ports do not show, so any read of that address then counts. The check can therefore miss a rewrite that lands in the few cycles between that first read and the sweep's own. The store testbench instantiates it, and the top-level testbench does not.

Walker and tables
~~~~~~~~~~~~~~~~~

``tb/unit/walker/walker_tb.sv`` drives ``pusch_walk_top`` with table words at the SPI port's rate (one per 65 ctrl cycles), commits, and RX FIFO entries of one-PRB frames of UE 0. Each RE carries its slot, symbol and subcarrier, and each bank gives UE 0 its own llr_scale, so the bypass output shows which REs were kept and which bank was used.

=================================== ===================================================================================
Case                                Outcome checked
=================================== ===================================================================================
two banks with one slot number      banks 3 and 1 committed with slot 1, bank 1 is used
write to a bank in use              refused once (table_write_refused), and that slot and the next use the bank unchanged
write to a committed idle bank      taken, the bank is uncommitted, and the next commit uses the new content
commit against the first frame      48 one-frame slots with the frame from 60 cycles before to 170 cycles after the commit, cycle by cycle from 120 to 143: each slot is used whole or dropped with code 4, and no slot is dropped after the first one used
descriptor list                     24 descriptors of kind 3 in one symbol are accepted, 25 drop the slot with code 10
128 descriptors                     every descriptor of a full bank removes its RE, descriptor 127 included
write to a preloaded bank           taken, and after the new commit the slot uses the new UE entry and descriptors
error log                           no entry other than those above
=================================== ===================================================================================

Descriptors with an empty pattern are not counted against the 24, because they remove nothing, so the list case uses descriptors on a PRB that UE 0 does not have. The preload case reads the walker's internal preload flag to confirm that the bank was preloaded before the write.

Results
~~~~~~~

The store runs are of ``make unit-store`` at d1fe20e, and the walker run of ``make unit-walker`` on the testbench of ac8b3b9. Store-full events are those of code 8, from a missing page or from a full completion queue at a good verdict.

======================== ======== ===== ===================== ========================= ========
Run                      Entries  CBs   Aborted CBs           Stalls (in random slots)  Result
======================== ======== ===== ===================== ========================= ========
store seed 1             3,472    512   8 (5 slots)           36 (4)                    pass
store seed 2             3,591    518   13 (7 slots)          27 (6)                    pass
store seed 3             3,597    528   8 (3 slots)           40 (8)                    pass
store seed 4             3,300    532   20 (8 slots)          37 (7)                    pass
store seed 5, two UEs    2,227    418   4 (2 slots)           32 (3)                    pass
store seed 6, two UEs    2,437    422   0                     35 (9)                    pass
store seed 1, exhaustion 25,550   526   14 (5 slots, 1 full)  36 (4)                    pass
store seed 12            3,231    520   33 (4 slots, 2 full)  35 (8)                    pass
store seed 51, two UEs   2,526    445   10 (1 slot, 2 full)   38 (10)                   pass
walker                   \        \     \                     \                         19 of 19
======================== ======== ===== ===================== ========================= ========

Every store run held an entry through the core reset. The entry offered in the first cycle after the reset was refused in every run, because the FIFO still reported full, and it was taken when offered again. The commit race split at 136 and 137 walk cycles after the commit pulse, which is the commit's crossing and the pass over the bank's descriptors. Since the table reads go through the EBR output register it splits at 138 and 139 (754e3f8).

The last three store runs hold the cases of a dropped slot's UE that has not started. ``+exhaust`` adds a slot in which UE 0 needs 786 pages in symbol 0 and UE 1 starts in symbol 1, after the exhaustion. Seed 12 finds the completion queue full at a good verdict in both parities, and four UEs then start in the dead slot. Seed 51 drops a slot while UE 0's context still holds UE 0's slot before. With the store write port of 2e49a74, the first two sent the aborts of those UEs twice and the third sent none for UE 0's three CBs. Of the seeds 8 to 120, each with up to three and with up to two UEs, seven runs failed in one of these two ways on 2e49a74, and all 226 runs pass on c1db656 and on d1fe20e. The store has no listed misses.

Each testbench is also run on bad inputs, and each must fail:

* the store with the head register behind the LLR FIFO reloaded during a stall, the FIFO popped during a stall, and the head register cleared by the core reset;
* the configuration check on a context written twice before the store has read it;
* the walker with the higher bank winning a shared slot number, a write to a bank in use taken, a list limit of 25, a descriptor pass that stops before the last descriptor, and a preload kept after a write to its bank.

These are not covered by the unit testbenches: a core reset while entries wait in the LLR FIFO (the walker's abort tokens for both parities), resets of walk or tx (the store group), and transform-precoded UEs.

Control block
~~~~~~~~~~~~~

``make unit-ctrl-race`` runs the control unit testbench with ``+clear_race``. It writes CONTROL = 0x101 twelve times and drives a walker event of code 4 with a dropped slot one ctrl cycle later each time, from before the clear to after it. Every pass must leave both counts and the log entry, or none of them, and exactly one pass must put the event in the clear cycle, which the testbench reads from the clear register. The top-level testbench places its SPI words by rx word and cannot time a register write to one ctrl cycle against a walker event, so this race is checked at the unit.

Checks seen to fail
-------------------

Every check of the model tests is also run on a bad input, in the tests themselves:

* the CRC on a changed string, and input and output frame parsing on a flipped bit, a wrong item count, a non-zero pad and a short frame;
* the hex, clock, SPI, expected-frame and counter readers on malformed lines;
* the mask comparison on one flipped mask bit and on a two-layer mask that keeps the other layer's RE, and the RE accounting on an extra data RE;
* the descriptor list on 25 descriptors against 24;
* the hunt check of ``tb/top/gen_cases.py`` on a seed whose rejected frame repeats the sync sequence, and its SPI check on slots that start while a table write still holds the port;
* the one-frame-per-CB check on a dropped and a repeated frame;
* ``python3 -m model run`` on a flipped payload bit and a changed counter;
* the pacing check on a frame moved too close to the one before;
* the envelope check on a single CB of E = 90,720;
* the exactly-once check of the walk hold tests on a model that drops no slot lost to a hold, and on one whose walk reset ends the lost-slot search.

The top-level testbench's own checks are run on bad input as follows:

* ``make sim-selftest`` runs the stand-in core ``tb/top/stub_core.sv`` once clean, once clean with the SPI reset test, and once with each of its eight planted faults (a flipped payload bit, a dropped frame, a counter off by one, a wrong CRC, a repeated frame, two CBs of a UE swapped, throttle with an empty store, and a write word cut short by spi_cs_n that is taken), each of which must fail. It also times a hold and a release where the SPI port is free, which must pass, and a release planned before an rx word already sent, a release that a table write delays and a hold planned across the rx clock loss of first_slot_clock, each of which must fail;
* the checks of pacing_line_rate, run on the input of pacing_overflow with its relaxed checks removed, fail on the aborted CBs;
* the log code and counter checks of pacing_overflow fail when asked for code 9 and a nonzero rx clock loss counter;
* empty_symbols fails on an RTL copy whose walker uses a flat timeout of two symbol periods, with UE 2's three CBs aborted;
* reset_ctrl fails on a copy of reset_base with one payload bit of the last slot flipped;
* ``tb/top/store_lag.py`` fails on frame times without the word 0 line and on an unparsed line.

The last five were run by hand on scratch copies at 35650c3 and 860e497 and are not part of ``make test``. The STICKY check of ``+expect_sticky`` fails in every run of walk_reset_whole_slot on the RTL of a42a282, which drops no slot there (STICKY 00000200 lacks bits 00000008).

The checks added at 2b01699, b4e3227 and 866c642 were run by hand on bad input with the testbench of 1d14fb1, and each failed:

* idft_orders, a listed miss, with a check for a log entry of code 9 added, with a payload bit flipped in a copy of its expected frames, and with a wall-clock limit of 1 s, each reported as failing otherwise than listed;
* reset_core on a copy of reset_base without the commit of slot 12099, which then leaves nothing;
* smoke_qpsk, largest_e and reset_ctrl on an RTL copy whose framer records every latency two ctrl cycles short, in the LATENCY_WORST check.

The bound at the pins fails on the RTL in idft_orders and full_rate_200, which are listed misses. On the RTL of d9bb950 the recovery slot failed in reset_rx (one CB of slot 12099 aborted after an IDFT overflow) and both power-up runs stopped in a FIFO clear check. All three pass on the RTL of da40ae7.

The bypass overflow run and the log field check were also run by hand on the RTL of c56f1eb built with three bypass rows. That run fails on CBs 3 and 4 of slot 12097, UE 2, which leave as data with wrong LLRs, on its code 12 entries of slot 0, symbol 0, UE 0, and on STICKY bit 11. ``make unit-merge`` drives the merge alone with one row of bypass buffer behind a stalled store, and its three planted faults must each fail: the token of a frame with a lost entry left good (the behaviour of c56f1eb), the bad token decoded once, and no main words kept for tokens.

The IDFT's overflow tags were checked only by hand, on a scratch copy of fe43b68 whose IDFT drops every transform of UE 1 as one of bad length. tp_pair_then_cp then logs code 11 for slot 12096, symbol 13, UE 1 and sets STICKY bit 10. The same run shows that UE 1's CB of that slot leaves neither as data nor as an abort frame.

Rebuilt IDFT unit testbench
----------------------------

``make unit-idft_dif`` (part of ``make unit-test``) drives the rebuilt IDFT's pusch_tp_path (``rtl/idft_dif``) at its ports from files that ``tb/unit/idft_dif/gen_idft.py`` writes with ``model/idft_dif.py`` and the schedule model (``tools/idft_schedule.py``). Samples and tokens are compared one by one, so the packing of samples into entries after PTRS removal is free. We count a latency from the edge that takes a transform's last pair to the edge that takes its last kept sample, as the schedule model does. The figures come from the rebuilt IDFT's note (doc/idft_rebuild.rst), and the plan table is read from ``doc/idft/plan.rst``.

The six runs share one binary and run four at a time.

======== ============= ======================================================================
Run      Output        Content
======== ============= ======================================================================
alone    always ready  every length alone at a pair a cycle
period   always ready  four frames of every length back to back at a pair a cycle, their four tokens after the last
orders   always ready  3,240, 36, 3,240, 36, then 2,880, 384, 2,880, 384, 3,072, 288, 3,072, 288 and 3,240, 3,240, 36, over four symbols at the walker's pace and again at an unbroken pair a cycle
slot     always ready  14 symbols of two 3,072-point transforms, then 12 symbols of random lengths with PTRS, up to 16 UEs and 6,552 samples a symbol, at the walker's pace
cuts     always ready  M = 3,240 cut by a slot abort after 810, 1 and 1,619 pairs with the next slot 100 cycles later, cut by a short last entry and by the next slot's first entry, and three 3,240-point transforms with the output held until the third overruns the reorder memory
stalled  10% stalled   every length with random PTRS in slots of up to 16 UEs, masked symbols and a slot abort, a reset in a 3,240-point transform with an entry in the first cycle after it, and a reset while one leaves
======== ============= ======================================================================

``make unit-idft_dif-rules`` (part of ``make unit-test``) adds nine runs on the rules of cut and lost transforms, each from a zero and three random power-up states, checked for values, tokens, overflow pulses and the 3,240-cycle bound, and failed by any simulation error:

================= ======================================================================
Run               Content
================= ======================================================================
after_cuts        a whole 1,728, a 72 cut by its token, a 240 closed short, then a whole 180
window_stall      twelve transforms from 216 to 3,240 points under four long output stalls, the second read in its window while later ones are lost
cut_by_frame      200 entries of a 1,296 cut by another UE's first entry, whose token must pass as sent
cut_by_token      200 entries of a slot-start 1,296 cut by the lone slot-start token of another UE in the next slot, which must pass as sent, then that UE's whole 360
left_open         96 random transforms left open or closed by a short last entry, each followed by one to four of: its own token, lone tokens and whole frames of other UEs, parities or symbols (most often one field changed), more transforms left open, and after a first entry a lone token or whole frame with a cut frame's UE, parity and symbol
cut_start         a slot-start transform cut by its token, whose slot start moves to the UE's next transform
lost_start        a slot-start transform lost in the reorder memory, the same
flushed_twiddles  three cuts within a twiddle latency of each other, then whole transforms
cut_last_group    63 transforms cut in a sub-block's last group at every position, then 3,240 and 3,072-point transforms
================= ======================================================================

The generator gives every token the verdict of the note's rule for cut-short transforms. The open transform's own token is expected bad, and so is a cut frame's own token that arrives before the next first entry. Every other token is expected exactly as sent, and a frame that another frame's first entry or token cuts must leave no token of its own. We take a token with a cut frame's UE, parity and symbol that arrives after a later first entry for the token of a later frame, and expect it as sent. ``make model-test`` holds the generator to this rule on two short orders, and checks that it refuses a good expectation for a cut frame's own token.

``make unit-idft_dif`` also runs the rule runs' self-test on the replay below, with a short case that holds each of these orders and a frame that may be lost. A frame lost as the note allows must pass, and each of these planted faults must raise the values count:

* the samples of the losable frame hidden with its token left good, or hidden after its tenth sample;
* another frame's token that cuts an open transform forced bad;
* a cut frame's own token left good;
* a later frame's token with a cut frame's UE, parity and symbol forced bad.

``make unit-idft_dif-powerup`` (part of ``make unit-test``) repeats the six runs from an all-ones and two random power-up states.

At the walker's pace three pairs go in every four cycles and each token takes the cycle after its frame. At an unbroken pair a cycle the tokens follow the last frame, because the note's steady period and orders table leave tokens out.

Each check prints its own line with the count of failures, and a run fails on any of them or on a missing summary:

========= ==========================================================================
Check     Rule
========= ==========================================================================
values    every sample and token as the model gives it, nothing missing or extra
latency   alone: the plan table's latency exactly; mixed orders and the 3,072-point slot: within 2 cycles of the schedule model on the same input cycles
bound     every transform with the output always ready ends within 3,240 cycles of its last input
period    spacing of the last samples of the third and fourth frame at most ``M/2`` plus the table's excess, which is 0
overflow  pulses on ``overflow`` counted between waits for the output to drain and over the run, one for each cut or lost transform and none elsewhere
protocol  no ``out_valid`` in reset or before an input after a reset, an offered entry held until it is taken, no valid bits on a token, no ``valid`` of ``10``
resets    each reset falls with items in flight, nothing of the aborted items comes out later, and an entry is taken in the first cycle after it
========= ==========================================================================

The testbench holds these limits:

* A frame after a cut starts a slot or belongs to another UE, so the codeword index that the note gives after a cut or lost transform is not checked.
* A cut frame's own token is sent only before the next first entry, because after one the path cannot tell it from the token of a later frame with the same UE, parity and symbol.
* Random orders are held to the bound alone. The schedule model gives a token no output cycle, so short transforms that queue behind a long one leave one cycle per queued token later than the model. On the slot run's random orders without PTRS, compared with the model, both the replay below and the rebuilt RTL at 4c0c87e missed it by up to 6 cycles.
* PTRS stay out of the runs compared with the schedule model, which times the last pair read and not the last kept sample.

``make unit-idft_dif`` also runs the self-test. It builds the testbench around ``tb/unit/idft_dif/idft_replay.sv``, which replays the expected output at the expected latency, and the clean replay of a short case must pass every check. Each planted fault then acts between the replay and the checks and must raise its check's count:

========= ======================================================= ==================
Fault     Change                                                  Caught by
========= ======================================================= ==================
value     one sample bit flipped in the 1,001st entry taken        values
delay     four more output registers                              latency and bound (3,241 cycles at ``M = 3,240``)
hold      a waiting entry changed while ``out_ready`` is low       protocol
reset     ``out_valid`` asserted in reset                          protocol
overflow  the overflow pulse suppressed                           overflow
========= ======================================================= ==================

The faults need no RTL, so they stay valid while the RTL changes. A planted undersize of a stage memory (review finding 31) needs the rebuilt RTL and is not yet part of the self-test. The testbench does not check the peaks of the lines and queues against the schedule model, which are not visible at the ports. It sends no frame with more than ``M`` samples.

We ran ``make unit-idft_dif`` on the commit that brought the rebuilt IDFT into ``rtl/idft_dif`` (its RTL is that of 3887029). It took about 2 minutes, of which the builds took about 60 s.

======== ========================================================== ====================
Run      Result                                                     Worst latency
======== ========================================================== ====================
alone    pass, every latency exactly as tabulated                   3,237 at M = 3,240
period   pass, every steady period at most ``M/2``                  3,237 at M = 3,240
orders   pass, every transform within 2 cycles of the model         3,237 at M = 3,240
slot     pass                                                       3,076 at M = 3,072
cuts     pass, each cut transform leaves only its bad token         3,237 at M = 3,240
stalled  pass, both resets and the entries after them               not timed
======== ========================================================== ====================

The self-test catches all six faults.


Flow checks and planted faults
------------------------------

``make seeds`` routes each seed once and keeps the route in a folder keyed on the netlist, the LPF, the floorplan script and the nextpnr options. The checks of a seed run in a folder of their own inside it, keyed on ``constraints/cdc_waivers.txt`` and the check scripts, so a changed waiver or check runs again on the kept route and never reroutes. A seed passes only when its timing verdict (``summary.json``) and its crossing verdict (``cdc.txt``) both pass, and a missing or unparsed file fails it. The seeds summary passes when the committed seed and one of at least three others pass. ``make release`` runs ``test``, ``sim-full``, ``coverage``, ``sim-gate``, ``sim-x``, ``seeds`` and ``bit`` and fails if any of them fails.

``make timing-cases`` checks the timing report in two ways:

* ``flow/report.py`` reads the crafted reports of ``tests/cases/timing``, 25 single runs and 11 seeds summaries, and each must give the verdict that ``expected.txt`` names;
* ``pusch_top`` is routed with the real I/O ring, PLLs and clock dividers around the stand-in core ``tests/cases/timing/stand_in_core.sv``, with the project's LPF and route options, and both the timing report and the crossing check must pass it. The waivers name cells of the whole image, so this run has none.

``make mutants`` plants each fault of ``tests/mutants/table.csv`` in a copy of the tree, and the fault's check must fail:

=============================== ==================================================== ======================
File                            Operators                                            Check
=============================== ==================================================== ======================
``rtl/demap/pusch_demapper.sv`` relation, comparison, sum, logic, constant           ``make unit-demapper``
``rtl/common/async_fifo.sv``    relation, comparison, sum, logic, constant           ``make unit-common``
``constraints/pusch.lpf``       I/O standard, site                                   ``make pins``
``constraints/pusch.lpf``       clock frequency halved                               ``make timing-cases``
``flow/report.py``              relation, comparison, sum, ``and``/``or``, ``not``   ``make timing-cases``
``flow/cdc_check.py``           relation, comparison, sum, ``and``/``or``, ``not``   ``make cdc-cases``
=============================== ==================================================== ======================

A halved clock leaves every pin in place, so it is judged by the derived clock targets of the timing report and not by the pin plan. ``tools/mutants.py draw`` appends rows and draws first an operator that applies in a file and has no row there yet. A row whose line is gone, or whose fault does not compile, is not counted. The pin, timing and crossing checks run once on the unchanged tree, and the stage fails unless at least three faults run and a fault of the constraints or flow is caught by ``make timing-cases`` or ``make cdc-cases``.

The crossing check takes its bounds from the clock constraints in the report, so on a slowed clock its bounds grow with the period and it still passes (each of the three FREQUENCY lines halved on the stand-in design). Only the timing report's clock targets catch that fault.
