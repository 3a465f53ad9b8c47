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

It does not model the link's alignment state machine, single-domain resets, PLL lock loss, throttle, the UCI kinds (which the base image stores but does not separate) or cycle timing, with one exception. The walker's reads of the RX FIFO are timed (one entry a walk cycle, the slot-start pause of 43 cycles plus the first symbol's descriptor scan, the next symbol's scan and the abort-token wait), so that a lost rx clock loses exactly the frames whose last entry was not yet read when the FIFO empties. These read times agree with the RTL testbench to within 21 ns on every CI case and on the 10,269 frames of the 200 full-rate slots. The model still charges the full slot-start pause where the walker has preloaded the slot's bank and pauses only about 42 cycles, so it overestimates that pause. A coarse timing estimate gives each data CB's latency, the RX FIFO peak and an upper bound on store pages. It uses the specification's rates, IDFT latency and 2 us pipeline, and it is labelled as an estimate wherever it is printed.

Model rules
-----------

Where the interface and the specification leave a choice, the model takes these, and the testbench checks against them:

* A slot is aborted at frame ``f`` when ``f`` has a bad verdict or is out of sequence, when a timeout or an rx clock loss falls before ``f``, or when ``f`` belongs to another slot. Every CB whose last RE lies in a frame before ``f`` is sent as data. Every other CB of the slot gets an abort frame, and the rest of the slot's frames are discarded.
* Every valid UE's CBs of a slot that was opened get exactly one frame each. A slot that was never opened (its frames were all lost) gets none.
* A frame of a new slot with a committed table opens the slot even when it is not the slot's first expected frame, and the slot is then aborted at once. A new slot without a committed table is dropped and its frames discarded.
* A frame must carry the PRB start, PRB count and layer fields of its UE entry, otherwise it is out of sequence.
* On page exhaustion every CB of the slot that has not been released is aborted, and the walker keeps the slot open to its last frame.
* Pages are counted as the specification states (tiles of 7 REs by Qm rows, ``floor(64 / Qm)`` tiles a page), for the CB being filled and for CBs waiting for their frame's verdict. A released CB leaves the store at once in the model.
* An allocation mismatch is counted once per UE, at its last frame, when that frame is good.
* Two kind 4 descriptors that select one UE-symbol are a table error.

Counters whose value depends on a choice that is still open are written as ``# name unchecked: reason`` lines and are not checked. These are ``alignment_losses`` always, ``frames_accepted`` where good frames fall in dropped slots, and ``sequence_errors`` and ``slots_dropped`` where a frame of a later slot ends an open slot or the store is exhausted.

Cases
-----

The CI cases are committed in ``tests/cases/``. Full-size cases are written under ``build/`` and never committed.

===================== ========= ======== ===================================================================
Case                  rx words  Pacing   What it exercises
===================== ========= ======== ===================================================================
qm_each               18,880    credit   a slot per modulation order, pi/2-BPSK to 256-QAM
tp_lengths            12,418    credit   M = 3,240, 2,916 and 12, then 12 random lengths up to M = 540
mu_mimo16             14,559    credit   16 UEs as MU-MIMO pairs on layers 0 and 1
tp_then_cp            21,308    symbol   TP UE at M = 3,240 last in symbol 13, same entry CP-OFDM first in the next slot
tp_pair_then_cp       21,308    symbol   3,240-point transforms on both layers in symbol 13, then full-band CP-OFDM (bypass sizing)
idft_orders           22,504    symbol   3,240, 36, 3,240, 36 and 2,880, 384, 2,880, 384 on both layers
tp_ptrs_boundary      6,372     credit   TP with PTRS, a CB boundary inside a symbol, pi/2-BPSK
dmrs2_256qam          22,981    symbol   full-band 256-QAM across a slot boundary, DMRS at symbol 2 only
crc_after_cb          12,340    credit   bit error in a frame after a CB boundary
lane_slip             10,779    credit   one lane drops a bit after a CB boundary, then 2,048 idle words
lost_clock            12,455    credit   rx clock stops mid-frame while a whole frame that ends a CB is still queued
missing_last_frame    20,245    credit   last frame of a slot lost, timeout 20 us after the bound
next_slot_first       8,468     credit   last two frames of a slot lost, next slot follows at once
store_exhausted       43,670    credit   two open CBs of E = 208,896 exceed the 768 pages
frame_errors          19,252    credit   a length error, two frames swapped, a slot without a table
alloc_mismatch        10,031    credit   one UE with 30 data REs too many, one with 200 too few
largest_e             27,322    symbol   one CB of E = 97,152 alone on the link, estimated at 59.4 us
full_rate_200         13.9 M    symbol   200 full-load slots inside the host envelope, TP at QPSK in some (build only)
full_rate_cut         varies    symbol   chosen slots of full_rate_200 sent alone, slot 12161 by default (build only)
===================== ========= ======== ===================================================================

Credit pacing keeps the interface's RE credit, four idle words before a frame and an RX FIFO fill of at most 1,395 REs, but sends symbols closer than one symbol period, so latency is not checked on those cases. Symbol pacing adds the specification's spacing of 4,937 rx cycles between symbol starts, and those cases keep the specification's host envelope (at QPSK where transform-precoded symbols would otherwise break it). Full-size cases are all symbol-paced, and their manifests count any breach of the envelope. The testbench checks LATENCY_MISSES only on symbol-paced cases whose manifest reports no breach. Each case has its own ppm offset within 100 ppm and a per-lane skew of up to 12 bits (3 word cycles). store_exhausted is over the aim of 20,000 words because 43,008 REs at 256-QAM fill the store, and the sender cannot deliver them faster than the walker drains them.

Files
-----

Each case folder holds six files, all generated.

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

``manifest.json``
   Seed, case, parameters, the command that wrote the folder, the slots, the lane skew and ppm, notes on where events were placed, and for symbol-paced cases the latency estimate.

The testbench configures the device (reset, CONTROL enable, watermarks, counter clear) before it sends word 0, and reads the counters after the last word and the last expected frame.

Running
-------

``python3 -m pytest -q tests/model`` runs the model tests, and ``make model-test`` runs the same in CI. ``python3 -m model generate`` rewrites every CI case in ``tests/cases/``, and ``python3 -m model generate full_rate_200 --size full --out build/cases`` writes the full-rate case (about 5 minutes and 270 MB). The generator retries each full-rate slot, with the slot before it, until the pair keeps the envelope, and it lists any slot that never does in the manifest's notes. ``python3 -m model run <folder> --latency`` runs the model on a case's input files, compares the result with its expected files and prints the timing estimate.

Checks seen to fail
-------------------

Every check of the model tests is also run on a bad input, in the tests themselves:

* the CRC on a changed string, and input and output frame parsing on a flipped bit, a wrong item count, a non-zero pad and a short frame;
* the hex, clock, SPI, expected-frame and counter readers on malformed lines;
* the mask comparison on one flipped mask bit, and the RE accounting on an extra data RE;
* the one-frame-per-CB check on a dropped and a repeated frame;
* ``python3 -m model run`` on a flipped payload bit and a changed counter;
* the pacing check on a frame moved too close to the one before;
* the envelope check on a single CB of E = 90,720.
