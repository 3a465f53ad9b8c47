Interface
=========

This note fixes everything that is seen at the pins and registers of pothole-pusch: both LVDS links, the SPI port and its register map, the table formats that the host writes, THROTTLE and IRQ_N, and the outcome wherever two requests can meet on one address or resource. Balls, banks and I/O standards are in the pin plan. Fixed-point arithmetic is in the numerics note.

Ports
-----

=============== ===== ============================================================
Port            Dir   Function
=============== ===== ============================================================
ref_clk         in    30.72 MHz reference for both PLLs
rx_clk          in    forwarded 276.48 MHz DDR clock of the input link
rx_data[10:0]   in    input link lanes, 552.96 Mb/s each
tx_clk          out   forwarded 276.48 MHz DDR clock of the output link
tx_data[17:0]   out   output link lanes, 552.96 Mb/s each
spi_sck         in    SPI clock, mode 0, up to 30 MHz
spi_cs_n        in    SPI chip select, active low
spi_mosi        in    SPI data in
spi_miso        out   SPI data out, driven low while spi_cs_n is high
reset_n         in    asynchronous reset of the whole image, active low
throttle        out   store occupancy above the high watermark (see THROTTLE)
irq_n           out   open-drain style active-low interrupt, any enabled sticky bit
=============== ===== ============================================================

Links
-----

Both links are one-way. They have no back-pressure and no replay, and the image never stalls the input.

Lanes and words
~~~~~~~~~~~~~~~

Each lane carries 4 bits per 138.24 MHz word cycle, DDR on the 276.48 MHz forwarded clock. A link word is the concatenation of all lanes in one word cycle, 44 bits on the input link and 72 bits on the output link. Bit ``b`` of a word is carried by lane ``b / 4`` (integer division) as bit ``b % 4`` of that lane's nibble. Bit 3 of every nibble is sent first. Lane 0 therefore carries word bits 3 to 0, in that order.

Idle, alignment and sync
~~~~~~~~~~~~~~~~~~~~~~~~

Between frames every lane sends the idle nibble ``0xC`` (``1100``) in every word cycle. A frame starts with two sync words in which every nibble is ``0xF`` and then ``0x0``. A frame is preceded by at least 4 idle words on the input link and at least 2 idle words on the output link.

The receiver aligns each lane on its own. A lane first locks on 9 identical nibbles that are a rotation of ``1100``, and the rotation it sees gives its bit boundary. From then on the lane takes its bit boundary afresh from every frame, at the 12 bits ``1100 1111 0000`` of the last idle nibble and the two sync nibbles, wherever they fall within the lane's nibbles. The lanes are deskewed on sync word 1. The deskew range is 24 bit times (6 word cycles) between the earliest and the latest lane, bit skew included.

A bit that a lane drops or repeats therefore costs one frame at most. The outcome depends on where the slip falls:

=================================================== ==================================================================================
Slip                                                Outcome
=================================================== ==================================================================================
in the payload or trailer words of a frame          The frame fails its CRC check (error code 1), unless the lane's later bits in the frame happen to read the same, and the rest of its slot is dropped. The next frame is received normally after the usual 4 idle words, in this slot or the next.
in the idle words, before the last idle nibble      No effect.
in the 12 bits of the sync sequence                 Alignment loss, as below.
in the header words                                 The frame is lost, but its item count may be misread, so the frames that follow it are not specified.
=================================================== ==================================================================================

A slip that moves a lane outside the deskew range is also an alignment loss. The frame is then dropped and logged as error code 9, and every lane that missed its sync word 1 is unlocked. Such a lane locks again on 9 identical idle nibbles at its new rotation, so the first frame that follows at least 10 idle words is received normally. Frames sent after fewer idle words are lost in the same way (9 idle words can be enough, depending on the frame's last bits).

CRC
~~~

Every frame ends with a CRC-32 with polynomial ``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection and a final XOR with ``0xFFFFFFFF`` (the CRC-32/BZIP2 parameters, check value ``0xFC891918`` over the ASCII string ``123456789``). It covers the header words, the payload words and the first trailer word, each word fed most significant bit first. Sync and idle words are not covered.

Input frame
~~~~~~~~~~~

An input frame carries one UE's REs of one symbol. Its words, in order:

=========== ========= ============================================================
Word        Count     Content
=========== ========= ============================================================
sync        2         all nibbles ``0xF``, then all nibbles ``0x0``
header      2         fields below
payload     P         24-bit items packed most significant bit first, zero-padded
trailer 0   1         bits 43:28 item count, bits 27:0 zero
trailer 1   1         bits 43:12 CRC-32, bits 11:0 zero
=========== ========= ============================================================

============ ======== ============================================================
Header bits  Field    Meaning
============ ======== ============================================================
H0 43:28     slot     slot number, counted modulo 65,536
H0 27:24     symbol   OFDM symbol 0 to 13
H0 23:20     ue       UE table entry 0 to 15
H0 19:11     prb      first PRB of the frame
H0 10:2      count    number of PRBs, 1 to 273
H0 1         layers   0 for one layer, 1 for two layers
H0 0         layer    layer of a one-layer UE (0 or 1), 0 for two layers
H1 43:40     version  ``0x1``
H1 39:0      zero
============ ======== ============================================================

The payload is a bit stream. Item ``k`` occupies stream bits ``24k`` to ``24k + 23``, and stream bit 0 is bit 43 of the first payload word. Each PRB, in increasing PRB order, is its SINR items (one per layer, layer 0 first) followed by its REs in subcarrier order 0 to 11. For a two-layer UE the two layers of a subcarrier are adjacent, layer 0 first, which is codeword order. A PRB is therefore 13 items for one layer and 26 for two, and ``P = ceil(24 x items / 44)``.

================ ============================================================
Item             Layout
================ ============================================================
RE               bits 23:12 I, bits 11:0 Q, two's complement, 1.0 = 512
SINR             bits 23:16 zero, bits 15:0 linear SINR, unsigned, 1.0 = 256
================ ============================================================

The item count in trailer 0 must equal ``13 x count x (layers + 1)``. A frame with more than one fault gets one verdict, chosen in this order: RX FIFO overflow, CRC error (which includes nonzero low bits of trailer 1), length error (item count, nonzero low bits of trailer 0, a version other than 1, or a PRB count of 0 or over 273). A frame with a PRB count of 0 or over 273 is logged as code 2 and counts one length error and no sequence error. The equalizer sends every RE of the allocated PRBs, DMRS and PTRS positions included, and one frame for every symbol in the UE's symbol range, even where every RE is masked.

Frame order and pacing
~~~~~~~~~~~~~~~~~~~~~~

Frames are sent slot by slot and symbol by symbol. Within a symbol they are sent in increasing UE number, and only for UEs whose table entry includes that symbol. The first frame of a symbol starts at least one symbol period (4,937 word cycles, 1/28,000 s by the sender's clock) after the first frame of the previous symbol that carries a frame, because a symbol in which no UE has a frame carries nothing on the link. The frames of a symbol follow each other with the minimum gap of 4 idle words, and the words of a frame follow back to back. A symbol therefore arrives as one burst of at most 6,552 REs at line rate. The sender's clock is within 100 ppm of nominal.

Output frame
~~~~~~~~~~~~

An output frame carries one code block (CB) or, in the upgrade, one UCI stream. Its words, in order:

=========== ============= ============================================================
Word        Count         Content
=========== ============= ============================================================
sync        2             all nibbles ``0xF``, then all nibbles ``0x0``
header      2             fields below
payload     ceil(E / 14)  14 LLRs per word, none in an abort frame
trailer 0   1             bits 71:54 LLR count, bits 53:0 zero
trailer 1   1             bits 71:40 CRC-32, bits 39:0 zero
=========== ============= ============================================================

============ ========= ============================================================
Header bits  Field     Meaning
============ ========= ============================================================
H0 71:56     slot      slot number of the input frames
H0 55:52     ue        UE table entry
H0 51:44     cb        code block index ``r``, 0 to C - 1
H0 43:42     stream    0 data, 1 HARQ-ACK, 2 CSI part 1, 3 CSI part 2
H0 41:38     qm        1 (pi/2-BPSK), 2, 4, 6 or 8
H0 37        abort     1 in an abort frame
H0 36:0      zero
H1 71:54     e         E of the CB, in LLRs
H1 53:0      zero
============ ========= ============================================================

Payload word ``w`` carries LLRs ``14w`` to ``14w + 13`` of the CB in rate-matching output order (the sequence ``e`` of TS 38.212 section 5.4.2.2, before bit interleaving). LLR ``14w + n`` is in bits ``5n + 4`` to ``5n``. Bits 71:70 are zero, and so are LLR fields past E. An LLR is 5-bit two's complement from -15 to +15, and a positive value means that the bit is more likely 0. The LLR count in trailer 0 is E, or 0 in an abort frame.

An abort frame has the abort bit set, the CB's slot, ue, cb, stream, qm and e fields, no payload, and an LLR count of 0. It is sent for every CB that was open, completed but not yet released, queued or being read when its slot is dropped or its store group is reset, and once for every CB of a UE of a dropped slot whose REs had not yet arrived. A CB that has started on the link when it is aborted is cut at the next word boundary and is followed by its abort frame, so the decoder sees a CRC error and then the abort.

CBs of one UE and stream leave in CB order. A completed UCI stream leaves ahead of every data CB that is still queued, and no data CB waits for UCI of its own UE. Otherwise CBs leave in the order in which they are released.

SPI
---

The SPI port is mode 0 (data sampled on the rising edge of spi_sck, changed on the falling edge), most significant bit first, with spi_sck up to 30 MHz. A transaction starts when spi_cs_n falls and ends when it rises. spi_cs_n falls at least half a period of spi_sck before its first rising edge, and between transactions it stays high for at least 33.3 ns (one spi_sck period at 30 MHz). The pin plan gives the port's timing budget.

============ ============================== ==============================
Bytes        Write                          Read
============ ============================== ==============================
command      ``0x02``                       ``0x0B``
address      3 bytes, a multiple of 4       3 bytes, a multiple of 4
turnaround   none                           1 byte, spi_miso low
data         32-bit words, MSB byte first   32-bit words, MSB byte first
============ ============================== ==============================

The address is a byte address and advances by 4 with every data word.

Only the first byte of a transaction is a command. When it is neither ``0x02`` nor ``0x0B``, the rest of the transaction is ignored, so it writes nothing and reads nothing, and no read side effect takes place. A later byte is never taken as a command: it is data in a write, and spi_mosi is ignored after the address of a read.

A write word takes effect when its 32nd bit is received. A word cut short by spi_cs_n is discarded. A read word's side effect (an error log entry removed, LATENCY_WORST or the page peak restarted) takes place only when the word has been shifted out whole, at the falling edge of spi_sck after its last bit.

Registers
---------

All registers are 32 bits wide. Reserved bits read as zero and are written as zero.

======= ================ ===== =============================================================
Offset  Name             Type  Content
======= ================ ===== =============================================================
0x0000  ID               RO    ``0x50555343``
0x0004  VERSION          RO    bits 15:8 major, 7:0 minor, bit 16 set in the upgrade image
0x0008  CONTROL          RW    bit 0 enable (frames are discarded while it is 0, reset value 1), bits 7:4 hold the rx, walk, core and tx domains in reset (bit 4 rx to bit 7 tx), bit 8 clear the counters, LATENCY_MISSES, CORE_OVERFLOWS and the error log (self-clearing)
0x000C  STATUS           RO    bit 0 core PLL locked, 1 tx PLL locked, 2 rx clock present, 3 input link aligned, 4 throttle, 11:8 domains in reset (rx, walk, core, tx)
0x0010  STICKY           W1C   bit 0 core PLL lock lost, 1 tx PLL lock lost, 2 rx clock lost, 3 slot dropped, 4 store exhausted, 5 error log overflow, 6 table write refused, 7 60 us bound missed, 8 UCI descriptor in a base image, 9 RX FIFO overflow, 10 IDFT overflow, 11 bypass buffer overflow
0x0014  IRQ_ENABLE       RW    STICKY bits that assert irq_n, reset value 0, reset by reset_n only
0x0018  THROTTLE_HIGH    RW    pages in use at or above which throttle is asserted, reset value 696
0x001C  THROTTLE_LOW     RW    pages in use at or below which throttle is released, reset value 576
0x0020  STORE_PAGES      RO    bits 15:0 pages in use, 31:16 pages in use at peak since the last read
0x0024  LATENCY_WORST    RO    worst CB latency since the last read, in 61.44 MHz cycles, measured as the specification's section on HARQ latency states
0x0028  LATENCY_LIMIT    RW    bound in 61.44 MHz cycles, reset value 3,686 (60 us)
0x002C  LATENCY_MISSES   RO    CBs over the bound since the last counter clear
0x0030  CORE_OVERFLOWS   RO    IDFT input and bypass-buffer losses since the last counter clear, wraps at 2^32
0x0040  RX_DELAY[0..10]  RW    DELAYF tap value of input lanes 0 to 10 (one register each, 0x0040 + 4 x lane), bits 6:0, reset value 0, set by the host as the pin plan's section on the input link states
0x0080  counters         RO    see below, wrap at 2^32, cleared by CONTROL bit 8
0x00C0  ERROR_LOG        RO    oldest log entry, removed by the read (see below)
0x0100  COMMIT           WO    bits 17:16 bank, 15:0 slot number
0x0104  BANK_STATUS      RO    bits 3:0 bank committed, 7:4 bank in use by the walker
0x1000  BANK0            WO    table bank 0, layout below
0x2000  BANK1            WO    table bank 1
0x3000  BANK2            WO    table bank 2
0x4000  BANK3            WO    table bank 3
======= ================ ===== =============================================================

The committed slot numbers are read at 0x0108 (banks 0 and 1, bank 0 in bits 15:0) and 0x010C (banks 2 and 3), and their reset value is 0. The table banks are write-only, and a read of them returns zero.

====== =========================== ====== ==============================
Offset Counter                     Offset Counter
====== =========================== ====== ==============================
0x0080 frames accepted             0x00A0 slots dropped
0x0084 CRC errors                  0x00A4 slot timeouts
0x0088 length errors               0x00A8 CBs sent
0x008C sequence errors             0x00AC CBs aborted
0x0090 slots without a table       0x00B0 store exhaustion events
0x0094 RX FIFO overflows           0x00B4 alignment losses
0x0098 rx clock losses             0x00B8 allocation mismatches
0x009C PLL lock losses             0x00BC table writes refused
====== =========================== ====== ==============================

Frames accepted counts the frames with a good verdict that the walker takes into an open slot. CRC errors and length errors count every such verdict, in a dropped slot or a slot without a table too. Sequence errors, slots without a table, slot timeouts, store exhaustion events and allocation mismatches count the events of codes 3, 4, 7, 8 and 10, and alignment losses counts every event of code 9. PLL lock losses counts the loss of each PLL, so a loss of both counts 2. Table writes refused counts every refused word of a burst.

An error log entry is ``{valid, 3'b0, code[3:0], slot[15:0], symbol[3:0], ue[3:0]}`` with ``valid`` in bit 31. The log holds 16 entries. A read of an empty log returns zero. When the log is full a new event is counted but not logged, and STICKY bit 5 is set.

======= ===================================================
Code    Event
======= ===================================================
1       CRC error
2       length error (item count or frame length)
3       sequence error (slot, symbol or UE out of order, or a frame of a later slot while the slot expects a frame)
4       no committed table for the slot
5       RX FIFO overflow
6       rx clock lost
7       slot timeout (expected frame missing)
8       store exhausted
9       input link alignment lost
10      allocation mismatch (more or fewer data REs than the CBs need)
11      IDFT overflow (an input sample, a transform of bad length or a queued transform lost)
12      bypass buffer overflow (a CP-OFDM entry lost)
======= ===================================================

Entries of codes 5, 11 and 12 carry the slot, symbol and UE of the frame that lost data. An entry of code 7, and one of code 3 for a frame of a later slot, carries the symbol and UE of the missing frame. A slot without a table opens no CB, so it sends no abort frames. A frame that the receiver reports by its verdict alone (a rejected header, or a frame cut after its header by an rx reset or a lost rx clock) is logged with its verdict's code, never as a sequence error. An IDFT or bypass buffer overflow is logged once per frame, at its first lost entry, while CORE_OVERFLOWS counts every lost entry. Its slot is that of the last table bank that the walker held for a slot of the same parity (slot number bit 0), which is exact while the host does not commit a bank that the walker holds. Up to 16 entries of each of the two codes wait for a free log cycle, behind walker and store entries, and a further one is not logged and sets STICKY bit 5. An alignment loss in an open slot drops the slot and is logged with the slot and the expected symbol and UE. Outside an open slot it is logged with the last slot number, the last symbol and UE 0.

Table banks
-----------

A bank holds one slot's UE table and mask descriptor list. The host writes a bank and then commits it with its slot number through COMMIT. The walker uses the committed bank whose slot number equals the slot of the frame, the lowest-numbered bank where two match.

========================= ===================================
Bank offset               Content
========================= ===================================
0x000 + 16 x ue           UE entry, 4 words
0x400 + 8 x n             mask descriptor n (0 to 127), 2 words
========================= ===================================

UE entry
~~~~~~~~

====== ======= ==================== ===========================================================
Word   Bits    Field                Meaning
====== ======= ==================== ===========================================================
0      31      valid                entry in use in this slot
0      30      transform_precoding  DFT-s-OFDM, single layer only, M = 12 x prb_count
0      29      two_layers           two layers
0      28      layer                layer of a one-layer UE
0      27:24   qm                   1 (pi/2-BPSK, transform precoding only), 2, 4, 6, 8
0      23:20   first_symbol         first symbol of the allocation
0      19:16   symbol_count         1 to 14
0      15:8    llr_scale            unsigned, 1.0 = 16
1      24:16   prb_start            first PRB
1      8:0     prb_count            1 to 273
2      31:24   cb_count             C, 1 to 255
2      23:16   cb_short_count       number of leading CBs of length e_short
3      17:0    e_short              E of the leading CBs, a multiple of NL x Qm
====== ======= ==================== ===========================================================

The remaining ``C - cb_short_count`` CBs have ``E = e_short + NL x Qm``, as in TS 38.212 section 5.4.2.1. Every CB must hold at least two REs (``e_short >= 2 Qm``), and a UE entry with a shorter CB aborts that UE's CBs of the slot (code 10). A descriptor that removes an RE of a two-layer UE removes both layers of that subcarrier, because the CBs of such a UE hold whole layer pairs. The UE's data REs of the slot, taken in codeword order, fill CB 0 first. If the slot ends with more data REs than the CBs need, the extra REs are dropped, and if it ends with fewer, the open CB and every CB not yet opened leave as abort frames. Both count as an allocation mismatch. A transform-precoded UE must have a prb_count of ``2^a x 3^b x 5^c``, which gives the 53 allowed lengths M.

Mask descriptor
~~~~~~~~~~~~~~~

A descriptor removes REs from the data stream of one UE or of every UE. The walker evaluates all 128 descriptors of a bank, and a descriptor of kind 0 has no effect, so the host rewrites only the descriptors that change and clears unused ones to kind 0. Kinds 1 to 4 are the base kinds:

====== ======= ============= ==============================================================
Word   Bits    Field         Meaning
====== ======= ============= ==============================================================
0      31:28   kind          0 unused, 1 DMRS, 2 PTRS (CP-OFDM), 3 reserved REs, 4 PTRS of a transform-precoded UE, 5 to 8 UCI (below), 9 to 15 reserved
0      27      all_ues       applies to every UE
0      26:23   ue            UE entry when all_ues is 0
0      22:21   layers        bit 0 layer 0, bit 1 layer 1
0      20:19   period        PRB period 1, 2 or 4 (codes 0, 1, 2)
0      13:0    symbols       bit s selects symbol s
1      29:21   prb_first     first PRB
1      20:12   prb_last      last PRB
1      11:0    pattern       bit k selects subcarrier k of each selected PRB
====== ======= ============= ==============================================================

At most 24 descriptors of kinds 1 to 3 may select CP-OFDM UEs in one symbol. A descriptor counts toward the limit when it selects the symbol, its pattern and layers are not zero, and it selects a CP-OFDM UE whose table entry includes the symbol, whatever its PRB range. A descriptor with an empty pattern, or one whose UEs have no frame in the symbol, does not count. A symbol with more drops its slot with code 10. A committed bank takes effect once the walker has read its descriptors, and the section on where requests meet gives the time that the host must keep.

An RE of UE ``u`` on PRB ``p``, subcarrier ``k``, layer ``l`` and symbol ``s`` is removed when a descriptor of kind 1, 2 or 3 selects ``u``, ``l`` and ``s``, ``prb_first <= p <= prb_last``, ``(p - prb_first)`` is a multiple of the period, and pattern bit ``k`` is set. For a one-layer UE, ``l`` is its layer field.

A transform-precoded UE loses whole symbols only. A symbol of such a UE carries data only when no descriptor of kind 1 or 3 removes any of its REs, otherwise all its REs are removed. Kind 2 does not apply to it. Kind 4 selects the UE and the symbols as above and gives the PTRS sample positions in word 1 instead: bits 3:2 are the number of PTRS groups (2, 4 or 8 for codes 0, 1, 2) and bits 1:0 the samples per group (2 or 4 for codes 0, 1). The positions are those of TS 38.211 section 6.4.1.2.2.2 for ``M = 12 x prb_count``. The samples at those positions are removed after the IDFT.

Kinds 5 to 8 are the UCI kinds (5 HARQ-ACK reserved set, 6 HARQ-ACK, 7 CSI part 1, 8 CSI part 2). They are placed by a count and a spacing per symbol instead of a pattern. Word 0 keeps kind, all_ues (zero) and ue, and has the symbol in bits 17:14 and the count of REs in bits 12:0. Word 1 has the spacing in bits 12:0 and the first position in bits 25:13, both counted over the REs that the kind is placed on. The base image stores these descriptors but does not separate UCI, and it sets STICKY bit 8 when a committed bank holds one.

THROTTLE and IRQ_N
------------------

throttle is asserted when the pages in use reach THROTTLE_HIGH and released when they fall to THROTTLE_LOW. It is driven from the walk domain through one register and has no other delay. irq_n is low while any STICKY bit that IRQ_ENABLE selects is set.

Where requests meet
-------------------

============================================= ==============================================================================
Case                                          Outcome
============================================= ==============================================================================
host writes a bank that the walker uses       the write is refused, counted and flagged (STICKY bit 6), and the bank is unchanged
host writes a committed bank not in use       the bank is uncommitted at once, and the write takes effect
commit against the first frame of its slot    a commit whose 32nd bit arrives at least 1.3 us before the slot's first frame starts at the pins is used. A later one may or may not be used, and the slot then takes the whole bank or is dropped as having no table (code 4), never part of it
two banks committed with one slot number      the lower-numbered bank is used
commit or write to a preloaded bank           the walker preloads the bank of slot n+1 once slot n has planned its last frame, a bank that is not shown as in use, so a write to it is accepted, and any commit or write to it discards the preload, which is then loaded again at the slot's first frame
two CBs complete in one cycle                 both are released, the lower UE number first
abort of a CB while it is being read          the frame is cut at the next word boundary, its pages are returned after the read stops, and its abort frame follows
a frame of slot n+1 while slot n is open      slot n is dropped and logged as code 3, which counts a sequence error and a dropped slot and sets STICKY bit 3. Its open and unreleased CBs are aborted, and the frame is accepted
slots lost whole with rx_clk                  every slot after the last one that the walker opened and before the slot m of the first frame after the loss, among m - 4 to m - 1, whose bank is committed when the frame reaches the walker, is dropped in slot order and logged as code 6 with the symbol and UE of its first expected frame. Each counts a dropped slot and sets STICKY bit 3, every CB of its table leaves once as an abort frame, and the frame is then taken as usual. Before the walker has opened a slot since reset_n or a core PLL lock loss, m - 4 to m - 1 are all looked at. A walk reset keeps the loss and the last slot opened, and a slot that the walker has found but not yet logged when walk is reset is dropped after it as code 6 with the same symbol and UE at the first frame of a later slot, so each lost slot is logged and counted once. A lost slot without a committed bank or with no valid UE, and one below m - 4, leaves no entry and no abort frame
walk reset in mid-traffic                     frames that arrive during the reset are lost and count as RX FIFO overflows. Each slot that the walker had opened and not finished, and each committed slot after the last one that it opened and before the slot m of the first frame after the release, among m - 4 to m - 1, is dropped once, counts a dropped slot and sets STICKY bit 3, and every CB of it that has not left leaves once as an abort frame, in CB order for each UE. The log entry of each drop is the one that the specification's walk row gives, and for a slot lost whole it is code 3 with the symbol and UE of its first expected frame, or code 6 while an rx clock loss from before the reset is pending. A slot whose bank the host uncommits or commits for another slot during the reset is not dropped, and the CBs of its UEs that had no RE in the store leave no frame
tx reset in mid-traffic                       the store group is reset and the walker goes on. Every CB that was open, queued or being read is aborted once tx is out of reset. A slot that the walker dropped before the reset, or before the store's sweep after it, and whose abort the store had not swept is aborted by name again after that sweep, without a log entry or a count, and no slot of its parity starts before the store has swept it. Every CB of such a slot that has not left leaves once as an abort frame, in CB order for each UE. A TX PLL lock loss has the same outcome
expected frame missing                        the open slot is dropped (code 7) and its CBs aborted when the walker has taken no entry for (s' - s + 2) symbol periods of 3,291 walk cycles since it took the last entry of symbol s, where s' is the symbol of the next expected frame (s' = s inside a frame). The walker takes that entry up to 7.6 us after the frame ends at the pins, as the RX FIFO drains
no free page, or a full completion queue      every unreleased CB of the slot is aborted at once, its pages returned, and the slot's LLRs discarded up to its end
reset of one domain during a transfer         see the specification, no port accepts a transfer while the logic behind it is in reset
counter read while it counts                  the value is sampled in its own domain and is never torn, a count in the same cycle shows in the next read
ERROR_LOG read while an event is logged       the read returns the oldest entry, and the new entry is kept
CONTROL bit 8 clear while an event is logged  the event is kept in both its counter and the log, or in neither
CONTROL bit 0 cleared during a slot           frames that arrive while the bit is clear are discarded, and a slot that loses one is dropped. A frame that the clear cuts is logged as code 2 when the next frame arrives, or as code 7 if the bit stays clear for two symbol periods, and is counted in slots dropped but not in length errors. Setting the bit again while a frame arrives is not allowed, and the outcome is not specified
SPI write to a register during a reset        writes to registers reach the ctrl domain, which is reset only by reset_n or a core PLL lock loss
============================================= ==============================================================================
