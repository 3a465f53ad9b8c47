import collections
import math
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from model import link, tables, walker
from model.store import (ABORTED, OPEN, PAGES, RELEASED, WAITING, UeCodeword, pages_for,
                         pages_in_use)

SYMBOL_US = 500.0 / 14
TIMEOUT_US = 2 * SYMBOL_US
SPI_SCK_HZ = 30_000_000
SPI_GAP_SCK = 4                  # spi_cs_n high between transactions, in SCK periods

COUNTERS = [
    ("frames_accepted", 0x0080), ("crc_errors", 0x0084), ("length_errors", 0x0088),
    ("sequence_errors", 0x008C), ("slots_without_table", 0x0090), ("rx_fifo_overflows", 0x0094),
    ("rx_clock_losses", 0x0098), ("pll_lock_losses", 0x009C), ("slots_dropped", 0x00A0),
    ("slot_timeouts", 0x00A4), ("cbs_sent", 0x00A8), ("cbs_aborted", 0x00AC),
    ("store_exhaustion_events", 0x00B0), ("alignment_losses", 0x00B4),
    ("allocation_mismatches", 0x00B8), ("table_writes_refused", 0x00BC),
]
LOG_CODES = {"crc": 1, "length": 2}   # error log codes of the bad frame verdicts


class ChainError(ValueError):
    pass


# SPI SCHEDULE

@dataclass
class SpiTransaction:
    word: int           # rx word index at which the host may start it
    data: bytes
    start: int = 0      # modeled start and end, in rx word indices
    end: int = 0


def spi_words(byte_count):
    """rx word cycles that a transaction of byte_count bytes and its gap take at 30 MHz."""
    return math.ceil((8 * byte_count + SPI_GAP_SCK) * link.WORD_RATE_HZ / SPI_SCK_HZ)


def schedule_spi(transactions):
    """Start each transaction at its word index or when the previous one ends."""
    free = 0
    for transaction in transactions:
        transaction.start = max(transaction.word, free)
        transaction.end = transaction.start + spi_words(len(transaction.data))
        free = transaction.end
    return transactions


def read_spi_file(path):
    transactions = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                word = int(fields[0])
                data = bytes(int(value, 16) for value in fields[1:])
            except ValueError as error:
                raise ChainError(f"{path}:{number}: {error}") from None
            if len(data) < 4 or any(len(value) != 2 for value in fields[1:]):
                raise ChainError(f"{path}:{number}: a transaction needs two hex digits a byte and at least 4 bytes")
            if transactions and word < transactions[-1].word:
                raise ChainError(f"{path}:{number}: word indices must not decrease")
            transactions.append(SpiTransaction(word, data))
    return schedule_spi(transactions)


def write_spi_file(path, transactions):
    with open(path, "w") as handle:
        for transaction in transactions:
            handle.write(f"{transaction.word} {transaction.data.hex(' ')}\n")


# RX FIFO DRAIN
# The walker reads one RX FIFO entry (two REs) a walk cycle. Its read times
# decide which frames a lost rx clock takes with it, because the rx reset
# empties the FIFO. The delays were measured on the RTL testbench.

WALK_MHZ = 92.16
WALK_CYCLE_US = 1 / WALK_MHZ
PAYLOAD_OFFSET = 4                  # sync and header words ahead of the payload
ENTRY_DELAY_US = 0.167              # from the earliest lane's word that completes an entry to its earliest read
VERDICT_DELAY_US = 0.151            # from the earliest lane's last trailer word to the read of the last entry
SLOT_START_CYCLES = 43              # pause at a slot's first frame, less the first symbol's scan
SET_CYCLES = 7                      # a symbol's first read to the next symbol's set, less its scan
NO_TABLE_CYCLES = 3
ABORT_CYCLES = 8                    # abort tokens ahead of the lookup when a frame of a new slot ends an open one
CHECK_START_CYCLES = 5              # from a descriptor's read to its first UE check
CROSSING_US = 0.069                 # from an entry's write in rx to its earliest read in walk
RX_FIFO_ENTRIES = 2048
RX_FIFO_SPARE = 4                   # writes the deframer allows for beyond the level it sees
SKID_CYCLES = 2                     # entries the walker holds outside the FIFO
EMPTY_EARLIEST_US = 0.49            # from the last rx word before a clock loss to the FIFO reading empty
EMPTY_LATEST_US = 0.59

# WALK HOLDS
# A walk reset empties the RX FIFO and the store group. The model places it
# against its own read times and refuses a hold that lands where those times
# cannot decide the outcome. On the RTL of a42a282 the RX FIFO refuses writes
# 0.03 to 0.05 us after spi_cs_n rises at the end of the hold write, and the
# receiver takes a frame's verdict 0.09 us after its last word at the pins.
HOLD_MARGIN_US = 1.0                # the reset's crossing from ctrl and the spread of the read times
HOLD_RELEASE_US = 6.0               # from a CP-OFDM CB's last read to its last word on the link, at the most
HOLD_WRITE_US = 0.2                 # from a frame's last word at the pins to its verdict in the RX FIFO, at the most
HOLD_CUT_US = 0.05                  # a frame ending later than this after the hold starts loses its verdict


def scan_cycles(bank, symbol):
    """Walk cycles of the descriptor scan of a symbol, one per descriptor at the least.

    Kinds 1 and 3 that select transform-precoded UEs queue a check of one UE a cycle,
    which outlasts the scan when it comes late in the list."""
    if symbol is None:
        return 0
    precoded = [ue for ue, entry in enumerate(bank.ues)
                if entry.valid and entry.transform_precoding and symbol in entry.symbols]
    free = 0
    for index, descriptor in enumerate(bank.descriptors):
        if descriptor.kind not in (tables.KIND_DMRS, tables.KIND_RESERVED) or not descriptor.pattern:
            continue
        checked = [ue for ue in precoded if descriptor.selects(ue, bank.ues[ue].layer, symbol)]
        if checked:
            free = max(free, index + CHECK_START_CYCLES) + len(checked)
    return len(bank.descriptors) + max(0, free - len(bank.descriptors) - 1)


def occupied_symbols(bank):
    return sorted({symbol for entry in bank.ues if entry.valid for symbol in entry.symbols})


class RxDrain:
    """Walk-side read times of the RX FIFO entries, in us from the start of word 0."""

    def __init__(self, clock):
        self.clock = clock
        self.period = 1e6 / (link.WORD_RATE_HZ * (1 + clock.ppm * 1e-6))
        self.free = 0.0             # the walker's next read, at the earliest
        self.set_ready = 0.0        # the next symbol's descriptor set, at the earliest
        self.symbol = None
        self.last_end = 0
        self.queued = collections.deque()   # read times of the frames not yet read to the end
        self.peak = 0

    def entry_words(self, header):
        """Payload word that completes each entry but the last, which waits for the trailer."""
        layers = header.layer_count
        second = np.arange(1, header.res - 1, 2)
        prb, rest = np.divmod(second, 12 * layers)
        items = prb * 13 * layers + layers + rest
        return (link.ITEM_BITS * (items + 1) - 1) // link.RX_WORD_BITS

    def frame(self, received, pause_cycles=0, bank=None):
        """Read times of the frame's first and last entries.

        pause_cycles is the walker's own delay at the first entry. The bank of an
        open slot sets how soon the next symbol's descriptor set is ready."""
        for loss_word, _ in self.clock.losses:
            if self.last_end - 1 <= loss_word < received.start:
                self.free = max(self.free, self.empty(loss_word)[1])
                self.symbol = None
                self.queued.clear()
        self.last_end = received.end

        header = received.header
        start = self.clock.time_us(received.start)
        if header.count_valid:
            payload = link.payload_word_count(header.items)
            available = start + (PAYLOAD_OFFSET + self.entry_words(header) + 1) * self.period + ENTRY_DELAY_US
            trailer_end = start + (PAYLOAD_OFFSET + payload + 2) * self.period
            available = np.append(available, trailer_end + VERDICT_DELAY_US)
        else:
            # A rejected PRB count leaves one entry with the verdict behind the header words.
            available = np.array([start + PAYLOAD_OFFSET * self.period + VERDICT_DELAY_US])
        first = max(available[0], self.free)
        symbol = (header.slot, header.symbol)
        if symbol != self.symbol:
            first = max(first, self.set_ready)
        available[0] = first + pause_cycles * WALK_CYCLE_US
        steps = np.arange(len(available)) * WALK_CYCLE_US
        reads = np.maximum.accumulate(available - steps) + steps
        if symbol != self.symbol:
            following = None
            if bank is not None:
                following = next((s for s in occupied_symbols(bank) if s > header.symbol), None)
            self.set_ready = 0.0
            if following is not None:
                self.set_ready = reads[0] + (SET_CYCLES + scan_cycles(bank, following)) * WALK_CYCLE_US
            self.symbol = symbol
        self.free = reads[-1] + WALK_CYCLE_US
        self._count(available - CROSSING_US, reads)
        return first, float(reads[-1])

    def _count(self, writes, reads):
        """Entries in the FIFO after the frame's last payload write and after its last write."""
        for time in writes[-2:]:
            while self.queued and self.queued[0][-1] <= time:
                self.queued.popleft()
            held = sum(len(earlier) - np.searchsorted(earlier, time, "right") for earlier in self.queued)
            held += np.searchsorted(writes, time, "right") - np.searchsorted(reads, time, "right")
            self.peak = max(self.peak, int(held))
        self.queued.append(reads)

    def empty(self, loss_word):
        """Earliest and latest time at which a clock loss after loss_word empties the FIFO."""
        stop = self.clock.time_us(loss_word) + self.period
        return stop + EMPTY_EARLIEST_US, stop + EMPTY_LATEST_US

    def lost(self, received, taken):
        """The clock loss that empties the FIFO before the walker holds the frame's last entry, or None."""
        held = taken - SKID_CYCLES * WALK_CYCLE_US
        for loss_word, _ in self.clock.losses:
            if loss_word < received.start - 1:
                continue
            earliest, latest = self.empty(loss_word)
            if held < earliest:
                continue
            if held < latest:
                raise ChainError(f"frame at word {received.start} is read {held - earliest:.3f} us after the "
                                 f"earliest RX FIFO reset of the clock loss at word {loss_word}, "
                                 f"inside the {latest - earliest:.2f} us the model cannot resolve")
            return loss_word
        return None


@dataclass
class WalkHold:
    """CONTROL holds walk in reset from start_us to end_us, in us from the start of word 0 at the pins."""
    start_us: float
    end_us: float
    started: bool = False
    ended: bool = False


# CHAIN

@dataclass
class FrameRecord:
    """What the model did with one received frame, for the timing estimate."""
    start: int
    end: int
    res: int
    slot: int
    ue: int
    symbol: int
    verdict: str
    processed: bool = False
    transform_length: int = 0      # M when the frame went through the IDFT
    data_res: int = 0
    pages_after: int = 0
    open_full_pages: int = 0
    taken: float = None            # walker's read of the last RX FIFO entry, us


@dataclass
class OutputRecord:
    frame: link.OutputFrame
    order: int                     # position in the model's release order
    frame_index: int = None        # frame that holds the CB's last RE (data frames)


@dataclass
class SlotState:
    slot: int
    bank_index: int
    bank: tables.Bank
    expected: list
    codewords: dict
    position: int = 0
    last_symbol: int = 0
    exhausted: bool = False
    held: bool = False             # kept through a walk reset, dropped at its next frame


@dataclass
class ChainResult:
    outputs: list
    counters: dict
    unchecked: dict
    frames: list
    events: list
    peak_pages: int
    slots: list = field(default_factory=list)
    banks: dict = field(default_factory=dict)   # table of every slot that was opened
    rx_fifo_peak: int = None                    # REs held at the most, from the timed reads
    error_log: list = None                      # (code, slot, symbol, ue) of each frame error in an open slot
    log_complete: bool = False                  # no event that the model does not log happened

    def by_key(self):
        return {record.frame.key: record.frame for record in self.outputs}


class Chain:
    """Frame sequencing, extraction, demapping and code block assembly of the whole image."""

    def __init__(self, clock=None, demap=None, deinterleave=None, holds=()):
        if demap is None:
            from model.demapper import demap
        if deinterleave is None:
            from model.deinterleave import deinterleave
        self.demap = demap
        self.deinterleave = deinterleave
        self.clock = clock or link.ClockPlan()
        self.memory = tables.TableMemory()
        self.counters = {name: 0 for name, _ in COUNTERS}
        self.unchecked = {"alignment_losses": "the link's alignment state machine is not modeled"}
        self.outputs = []
        self.events = []
        self.frames = []
        self.open = None
        self.last_slot = None
        self.last_slot_closed = False
        self.previous_end = None
        self.peak_pages = 0
        self.walker_accepted = 0
        self.banks = {}
        self.slot_log = []
        self.error_log = []
        self.drain = RxDrain(self.clock)
        self.holds = sorted(holds, key=lambda hold: hold.start_us)
        self.caught = []               # CBs that a walk hold takes before they leave
        self.hold_lost = set()         # slots not yet opened that lost a frame to a walk hold
        self.loss_pending = False      # a walk hold came between a clock loss and the search it starts

    # EVENTS

    def _log(self, kind, slot, detail=""):
        self.events.append((kind, slot, detail))

    def _release(self, block, frame_index):
        e = self.deinterleave(np.asarray(block.llrs))
        frame = link.OutputFrame(block.slot, block.ue, block.index, 0, block.qm, block.e, False,
                                 np.asarray(e, dtype=np.int64))
        block.state = RELEASED
        block.llrs = None
        self.outputs.append(OutputRecord(frame, len(self.outputs), frame_index))
        self.counters["cbs_sent"] += 1

    def _abort_block(self, block):
        block.state = ABORTED
        block.llrs = None
        frame = link.OutputFrame(block.slot, block.ue, block.index, 0, block.qm, block.e, True)
        self.outputs.append(OutputRecord(frame, len(self.outputs)))
        self.counters["cbs_aborted"] += 1

    def _abort_slot(self, reason):
        """Abort every CB of the open slot that has not been released."""
        state = self.open
        for ue in sorted(state.codewords):
            for block in state.codewords[ue].blocks:
                if block.state not in (RELEASED, ABORTED):
                    self._abort_block(block)
        self.counters["slots_dropped"] += 1
        self._log("slot dropped", state.slot, reason)
        self.slot_log.append((state.slot, "dropped", reason))
        self.last_slot = state.slot
        self.last_slot_closed = False
        self.open = None

    def _close_slot(self):
        self.slot_log.append((self.open.slot, "complete", ""))
        self.last_slot = self.open.slot
        self.last_slot_closed = True
        self.open = None

    def _open_slot(self, slot, bank_index):
        bank = self.memory.bank(bank_index)
        bank.check()
        codewords = {ue: UeCodeword.from_entry(slot, ue, entry)
                     for ue, entry in enumerate(bank.ues) if entry.valid}
        self.open = SlotState(slot, bank_index, bank, walker.expected_frames(bank), codewords)
        self.banks[slot] = bank

    # TABLE WRITES

    def apply_spi(self, transaction):
        command, address, words = tables.parse_spi(transaction.data)
        if command != tables.SPI_WRITE:
            return
        in_use = (self.open.bank_index,) if self.open is not None else ()
        before = self.memory.refused
        self.memory.write(address, words, in_use)
        self.counters["table_writes_refused"] += self.memory.refused - before

    # FRAMES

    def _between_frames(self, start_word):
        """Clock losses and the timeout between the previous frame and one starting at start_word.

        The timeout runs from the end of the last accepted frame, of symbol s, and fires
        after s' - s + 2 symbol periods, with s' the symbol of the next expected frame."""
        if self.open is None or self.previous_end is None:
            return
        for loss_word, _ in self.clock.losses:
            if self.previous_end - 1 <= loss_word < start_word:
                self._abort_slot("rx clock lost")
                return
        state = self.open
        next_symbol = state.expected[state.position][0]
        limit = (next_symbol - state.last_symbol + 2) * SYMBOL_US
        gap = self.clock.time_us(start_word) - self.clock.time_us(self.previous_end)
        if gap > limit:
            self.counters["slot_timeouts"] += 1
            self._abort_slot("timeout")

    def _slots_lost_whole(self, received):
        """Open and drop every committed slot between the last slot seen and the first frame after an rx clock loss.

        The loss took all of their frames. A slot whose bank holds no valid UE leaves nothing,
        and a slot that has already closed or dropped leaves nothing more. A walk hold after
        the loss leaves the search to the first frame after the release."""
        if self.open is not None or self.last_slot is None:
            return
        if not self.loss_pending:
            if self.previous_end is None:
                return
            if not any(self.previous_end - 1 <= loss_word < received.start for loss_word, _ in self.clock.losses):
                return
        self.loss_pending = False
        seen = self.last_slot
        span = (received.header.slot - seen) & 0xFFFF
        if span >= 0x8000:
            return
        for step in sorted({(slot - seen) & 0xFFFF for slot in self.memory.committed if slot is not None}):
            if not 0 < step < span:
                continue
            slot = (seen + step) & 0xFFFF
            bank_index = self.memory.bank_for_slot(slot)
            if slot in self._ended_slots() or not any(entry.valid for entry in self.memory.bank(bank_index).ues):
                continue
            self._open_slot(slot, bank_index)
            self._abort_slot("rx clock lost")

    def _ended_slots(self):
        return {slot for slot, *_ in self.slot_log}

    def _drop_lost_in_hold(self, own_slot=None):
        """Open and drop each slot that a walk hold took frames of before the walker opened it.

        Its frames were turned away or emptied from the RX FIFO, so it is dropped
        after the release as a sequence error, once. The slot of the frame after
        the release is left to that frame."""
        lost = self.hold_lost - {own_slot} - self._ended_slots()
        self.hold_lost = set()
        if not lost:
            return
        if self.open is not None:
            raise ChainError(f"slots {sorted(lost)} lost frames to a walk hold while slot {self.open.slot} "
                             "was open, which the model does not follow")
        reference = self.last_slot if self.last_slot is not None else min(lost)
        for slot in sorted(lost, key=lambda number: (number - reference) & 0xFFFF):
            bank_index = self.memory.bank_for_slot(slot)
            if bank_index is None or not any(entry.valid for entry in self.memory.bank(bank_index).ues):
                continue
            self._open_slot(slot, bank_index)
            self.counters["sequence_errors"] += 1
            self._abort_slot("walk reset")

    def frame(self, received):
        if received.verdict == "align":
            self._alignment_loss(received)
            return
        index = len(self.frames)
        header = received.header
        record = FrameRecord(received.start, received.end, header.res if header.count_valid else 0, header.slot,
                             header.ue, header.symbol, received.verdict)
        self.frames.append(record)

        if self._turned_away(received):
            return
        self._between_frames(received.start)
        self._slots_lost_whole(received)
        self._drop_lost_in_hold(header.slot)
        if received.verdict == "good":
            self.counters["frames_accepted"] += 1
        elif received.verdict == "crc":
            self.counters["crc_errors"] += 1
        elif received.verdict == "length":
            self.counters["length_errors"] += 1

        if received.verdict != "clock" and self._lost_in_fifo(received, record):
            self.previous_end = received.end
            return

        if self.open is not None and self.open.held:
            # The slot that a walk reset held is dropped at its next frame as
            # code 3, which counts a sequence error and a dropped slot.
            self.counters["sequence_errors"] += 1
            self._abort_slot("walk reset")
            if header.slot == self.last_slot:
                self.previous_end = received.end
                return

        if self.open is not None and header.slot != self.open.slot:
            # The specification aborts slot n here but does not say whether this
            # counts as a sequence error or a dropped slot.
            self.unchecked["sequence_errors"] = "a frame of a later slot arrived while a slot was open"
            self.unchecked["slots_dropped"] = "a frame of a later slot arrived while a slot was open"
            self.counters["sequence_errors"] += 1
            self._abort_slot("frame of another slot")

        if self.open is None:
            if header.slot == self.last_slot:
                if self.last_slot_closed:
                    self.counters["sequence_errors"] += 1
                self.previous_end = received.end
                return
            bank_index = self.memory.bank_for_slot(header.slot)
            if bank_index is None:
                self.counters["slots_without_table"] += 1
                self.counters["slots_dropped"] += 1
                self._log("slot dropped", header.slot, "no table")
                self.slot_log.append((header.slot, "dropped", "no table"))
                self.last_slot = header.slot
                self.last_slot_closed = False
                self.previous_end = received.end
                return
            self._open_slot(header.slot, bank_index)

        state = self.open
        expected = state.expected[state.position] if state.position < len(state.expected) else None
        entry = state.bank.ues[header.ue]
        # A PRB count outside 1 to 273 is the frame's length error, not a header out of sequence.
        fields_match = not header.count_valid or walker.header_matches(header, entry)
        if expected != (header.symbol, header.ue) or not fields_match:
            self.counters["sequence_errors"] += 1
            self._abort_slot("sequence")
            self.previous_end = received.end
            return

        if walker.list_overflows(state.bank, header.symbol):
            self.counters["allocation_mismatches"] += 1
            self._abort_slot("descriptor list")
            self.previous_end = received.end
            return

        if received.verdict != "good":
            if received.verdict in LOG_CODES:
                self.error_log.append((LOG_CODES[received.verdict], header.slot, header.symbol, header.ue))
            self._abort_slot(received.verdict)
            self.previous_end = received.end
            return

        record.processed = True
        if state.exhausted:
            self._advance(state, header, received)
            return
        codeword = state.codewords[header.ue]
        sinr, re_i, re_q = link.split_items(header, received.items)
        kept = walker.extract(state.bank, header.ue, entry, header.symbol, sinr, re_i, re_q)
        if entry.transform_precoding and walker.tp_symbol_carries_data(state.bank, header.ue, entry, header.symbol):
            record.transform_length = 12 * entry.prb_count
        if len(kept.i):
            cw_index = codeword.received + np.arange(len(kept.i))
            llrs = self.demap(kept.i, kept.q, entry.qm, kept.sinr, entry.llr_scale, cw_index)
            llrs = np.asarray(llrs, dtype=np.int64).reshape(len(kept.i), max(entry.qm, 1))
        else:
            llrs = np.zeros((0, max(entry.qm, 1)), dtype=np.int64)
        completed = codeword.add(llrs, index)
        record.data_res = len(kept.i)

        pages = pages_in_use(state.codewords.values())
        record.pages_after = pages
        record.open_full_pages = sum(pages_for(block.res, block.qm)
                                     for other in state.codewords.values() for block in other.blocks
                                     if block.state == OPEN)
        self.peak_pages = max(self.peak_pages, pages)
        if pages > PAGES:
            # The store aborts the slot's CBs and discards its LLRs, but the walker
            # keeps the slot open up to its last frame.
            self.counters["store_exhaustion_events"] += 1
            self.unchecked["slots_dropped"] = "the specification does not say whether page exhaustion counts as a dropped slot"
            self._log("store exhausted", state.slot)
            for ue in sorted(state.codewords):
                for block in state.codewords[ue].blocks:
                    if block.state != RELEASED:
                        self._abort_block(block)
            state.exhausted = True
            self._advance(state, header, received)
            return

        for block in completed:
            if self._caught_by_hold(record):
                self.caught.append(block)
            else:
                self._release(block, index)

        if header.symbol == entry.symbols[-1]:
            if codeword.mismatch:
                self.counters["allocation_mismatches"] += 1
                self._log("allocation mismatch", state.slot, f"ue {header.ue}: {codeword.received} REs for {codeword.capacity}")
                for block in codeword.blocks:
                    if block.state in (WAITING, OPEN):
                        self._abort_block(block)

        self._advance(state, header, received)

    def _alignment_loss(self, received):
        """A frame lost at the deskew drops the open slot. The lanes' relock is not modeled."""
        self._between_frames(received.start)
        if self.open is not None:
            self._abort_slot("alignment loss")

    def _lost_in_fifo(self, received, record):
        """Time the walker's reads of a frame, and drop the slot when a clock loss empties the FIFO first."""
        header = received.header
        current = self.open.slot if self.open is not None else self.last_slot
        if self.open is not None and header.slot == self.open.slot:
            bank_index, bank = self.open.bank_index, self.open.bank
        else:
            bank_index = self.memory.bank_for_slot(header.slot)
            bank = self.memory.bank(bank_index) if bank_index is not None else None
        pause = 0
        if header.slot != current:
            pause = NO_TABLE_CYCLES
            if bank is not None:
                symbols = occupied_symbols(bank)
                pause = SLOT_START_CYCLES + scan_cycles(bank, symbols[0] if symbols else None)
            if self.open is not None:
                pause += ABORT_CYCLES
        elif self.open is None:
            bank = None
        first, record.taken = self.drain.frame(received, pause, bank)
        if self._emptied_by_hold(record):
            return True
        loss = self.drain.lost(received, record.taken)
        if loss is None:
            return False

        self._log("frame lost in the RX FIFO", header.slot, f"symbol {header.symbol} ue {header.ue}")
        if self.open is not None:
            self._abort_slot("rx clock lost")
        elif header.slot != current and bank_index is not None and first < self.drain.empty(loss)[0]:
            # The walker holds the first entry outside the FIFO, so it opens the slot and drops it.
            self._open_slot(header.slot, bank_index)
            self._abort_slot("rx clock lost")
        return True

    # WALK HOLDS

    def _pending_hold(self):
        return next((hold for hold in self.holds if not hold.ended), None)

    def _walk_reset(self, hold):
        """The walker keeps the open slot through the reset and drops it at the slot's next frame.

        A clock loss since the last frame still has its search for the slots it took
        whole, at the first frame after the release."""
        if hold.started:
            return
        hold.started = True
        self.unchecked["frames_accepted"] = "frames turned away or emptied from the RX FIFO in a walk hold"
        if self.open is not None:
            self.open.held = True
        elif self.caught:
            raise ChainError(f"a walk hold at {hold.start_us:.3f} us takes CBs of a slot that is already closed")
        if self.last_slot is not None and self.previous_end is not None and any(
                self.previous_end - 1 <= loss_word and self.clock.time_us(loss_word) < hold.start_us
                for loss_word, _ in self.clock.losses):
            self.loss_pending = True
        self.previous_end = None

    def _lost_to_hold(self, slot):
        if (self.open is None or slot != self.open.slot) and slot not in self._ended_slots():
            self.hold_lost.add(slot)

    def _walk_release(self, hold):
        self._walk_reset(hold)
        hold.ended = True
        self.previous_end = None
        self.drain.free = max(self.drain.free, hold.end_us)
        self.drain.symbol = None
        self.drain.set_ready = 0.0
        self.drain.queued.clear()

    def _turned_away(self, received):
        """A frame that arrives while walk is held, or is still arriving when the hold starts, is lost.

        The RX FIFO reports full from the hold, so the frame is discarded or loses
        the rest of its words, and it counts an RX FIFO overflow. A frame whose
        verdict lands at the hold's start could go either way, and one that ends
        after the release writes its last word, so the model refuses both."""
        hold = self._pending_hold()
        if hold is None:
            return False
        start = self.clock.time_us(received.start)
        end = self.clock.time_us(received.end)
        if start > hold.end_us + HOLD_MARGIN_US:
            self._walk_release(hold)
            return self._turned_away(received)
        if end < hold.start_us - HOLD_WRITE_US:
            return False
        if end > hold.start_us + HOLD_CUT_US and end < hold.end_us - HOLD_MARGIN_US:
            self._walk_reset(hold)
            self.counters["rx_fifo_overflows"] += 1
            self._lost_to_hold(received.header.slot)
            return True
        if end <= hold.start_us + HOLD_CUT_US:
            raise ChainError(f"frame at word {received.start} ends at the pins at {end:.3f} us, within "
                             f"{HOLD_WRITE_US} us before or {HOLD_CUT_US} us after the walk hold at "
                             f"{hold.start_us:.3f} us")
        raise ChainError(f"frame at word {received.start} is at the pins from {start:.3f} to {end:.3f} us, "
                         f"within {HOLD_MARGIN_US} us of the walk release at {hold.end_us:.3f} us")

    def _emptied_by_hold(self, record):
        """A frame sent before the hold whose last entry the walker had not read is lost with the FIFO.

        A frame read within the margin of the hold is taken as read, which
        changes no outcome unless it completes a CB, and _caught_by_hold refuses
        those that could still leave."""
        hold = self._pending_hold()
        if hold is None or hold.started or record.taken < hold.start_us + HOLD_MARGIN_US:
            return False
        self._walk_reset(hold)
        self._lost_to_hold(record.slot)
        return True

    def _caught_by_hold(self, record):
        """Whether a walk hold takes a CB completed by this frame before it has left on the link.

        A CP-OFDM CB leaves within HOLD_RELEASE_US of its last read. A transform
        takes M core cycles from its last input in the timing estimate below,
        and the model does not place a hold after that."""
        hold = self._pending_hold()
        if hold is None or hold.started:
            return False
        if record.transform_length:
            earliest = record.taken + record.transform_length / CORE_MHZ
            if hold.start_us < earliest - HOLD_MARGIN_US:
                return True
        elif hold.start_us > record.taken + HOLD_RELEASE_US + HOLD_MARGIN_US:
            return False
        elif hold.start_us < record.taken - HOLD_MARGIN_US:
            return True
        raise ChainError(f"a CB completes in the frame at word {record.start}, read at {record.taken:.3f} us, "
                         f"too close to the walk hold at {hold.start_us:.3f} us to tell whether it leaves")

    def _advance(self, state, header, received):
        state.position += 1
        state.last_symbol = header.symbol
        self.walker_accepted += 1
        if state.position == len(state.expected):
            self._close_slot()
        self.previous_end = received.end

    def finish(self, stream_end):
        """End of the input stream: an open slot times out if the stream ran long enough."""
        if self.open is None:
            self._drop_lost_in_hold()
            return
        self._between_frames(stream_end)
        if self.open is not None:
            raise ChainError(f"slot {self.open.slot} is still open when the input ends")

    def result(self):
        if self.walker_accepted != self.counters["frames_accepted"]:
            self.unchecked["frames_accepted"] = (
                f"{self.counters['frames_accepted']} frames passed CRC and length checks but "
                f"{self.walker_accepted} were accepted into open slots, and the interface does not say which it counts")
        logged_elsewhere = ("sequence_errors", "slots_without_table", "rx_fifo_overflows", "rx_clock_losses",
                            "slot_timeouts", "store_exhaustion_events", "allocation_mismatches")
        complete = not any(self.counters[name] for name in logged_elsewhere)
        return ChainResult(self.outputs, dict(self.counters), dict(self.unchecked), self.frames,
                           self.events, self.peak_pages, self.slot_log, self.banks, 2 * self.drain.peak,
                           list(self.error_log), complete)


def run(received_frames, transactions, clock, stream_end, demap=None, deinterleave=None, holds=()):
    """Run the chain over received frames and SPI transactions in rx word order."""
    chain = Chain(clock, demap, deinterleave, holds)
    pending = list(transactions)
    for received in received_frames:
        while pending and pending[0].end <= received.start:
            chain.apply_spi(pending.pop(0))
        chain.frame(received)
    while pending:
        chain.apply_spi(pending.pop(0))
    chain.counters["rx_clock_losses"] = len(clock.losses)
    chain.finish(stream_end)
    return chain.result()


def run_case(folder, demap=None, deinterleave=None, holds=()):
    """Run the model from a case folder's input files, with the walk holds of one testbench run."""
    folder = Path(folder)
    for name in ("tables.spi", "rx_lanes.hex", "rx_clock.txt"):
        if not (folder / name).is_file():
            raise ChainError(f"{folder / name} is missing")
    clock = link.ClockPlan.read(folder / "rx_clock.txt")
    transactions = read_spi_file(folder / "tables.spi")
    nibbles = link.read_lanes_hex(folder / "rx_lanes.hex")
    receiver = link.LinkReceiver(nibbles, clock.losses, report_alignment=True)
    result = run(receiver.frames(), transactions, clock, len(nibbles), demap, deinterleave, holds)
    if result.rx_fifo_peak > 2 * (RX_FIFO_ENTRIES - RX_FIFO_SPARE):
        raise ChainError(f"{folder}: the RX FIFO would hold {result.rx_fifo_peak} REs, "
                         f"and the model does not follow an overflow")
    if receiver.alignment_faults:
        result.unchecked["alignment_faults_seen_by_model"] = str(receiver.alignment_faults)
        result.log_complete = False
    return result


# EXPECTED FILES

def write_expected_log(path, entries):
    """One error log entry a line, oldest first: code slot symbol ue."""
    with open(path, "w") as handle:
        for entry in entries:
            handle.write(" ".join(str(value) for value in entry) + "\n")



def write_expected_frames(path, outputs):
    """One frame a line: slot ue cb stream qm abort e, then the payload words in hex."""
    with open(path, "w") as handle:
        for record in outputs:
            frame = record.frame
            fields = [frame.slot, frame.ue, frame.cb, frame.stream, frame.qm, int(frame.abort), frame.e]
            line = " ".join(str(value) for value in fields)
            if not frame.abort:
                line += " " + " ".join(link.payload_hex(frame.llrs))
            handle.write(line + "\n")


def read_expected_frames(path):
    frames = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) < 7:
                raise ChainError(f"{path}:{number}: fewer than 7 fields")
            slot, ue, cb, stream, qm, abort, e = (int(value) for value in fields[:7])
            words = [int(value, 16) for value in fields[7:]]
            expected_words = 0 if abort else -(-e // link.LLRS_PER_WORD)
            if len(words) != expected_words or any(len(value) != 18 for value in fields[7:]):
                raise ChainError(f"{path}:{number}: {len(words)} payload words, E = {e} needs {expected_words}")
            frame = link.OutputFrame(slot, ue, cb, stream, qm, e, bool(abort))
            if not abort:
                frame.llrs = link.unpack_llrs(words, e)
            frames.append(frame)
    return frames


def write_expected_counters(path, counters, unchecked):
    with open(path, "w") as handle:
        for name, offset in COUNTERS:
            if name in unchecked:
                handle.write(f"# {name} unchecked: {unchecked[name]}\n")
            else:
                handle.write(f"{name} {counters[name]}\n")


def read_expected_counters(path):
    counters = {}
    names = {name for name, _ in COUNTERS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in names:
                raise ChainError(f"{path}:{number}: cannot parse {line.strip()!r}")
            counters[fields[0]] = int(fields[1])
    return counters


# TIMING ESTIMATE

WALK_RE_RATE = 184.32            # M RE/s out of the RX FIFO and into the store
CORE_MHZ = 122.88
TX_MHZ = 138.24
PIPELINE_US = 2.0                # the specification's assumed fixed pipeline
FRAMING_WORDS = 6
IDLE_WORDS = 2
LATENCY_BOUND_US = 60.0
RX_FIFO_RES = 2 * RX_FIFO_ENTRIES


@dataclass
class LatencyEstimate:
    latencies: list              # (slot, ue, cb, latency in us)
    worst_us: float
    misses: int
    peak_pages: int
    rx_fifo_peak: int
    link_busy: float

    def summary(self):
        return (f"estimate: {len(self.latencies)} data CBs, worst latency {self.worst_us:.1f} us, "
                f"{self.misses} over {LATENCY_BOUND_US:.0f} us, store peak at most {self.peak_pages} of {PAGES} pages, "
                f"RX FIFO peak {self.rx_fifo_peak} of {RX_FIFO_RES} REs, output link busy {100 * self.link_busy:.1f}%")


def estimate_latency(result, clock):
    """Coarse timing of every data CB, from the end of the frame holding its last RE to its last LLR on the link.

    A frame leaves the RX FIFO when the walker reads its last entry, or where that
    was not timed, at 184.32 M RE/s. A transform takes M core cycles from its
    last input to its last output, and one that follows a longer one ends M / 2 cycles
    after it. The store writes data REs at 184.32 M RE/s in arrival order. A CB is
    released after the fixed pipeline behind its frame's last RE, and the output link
    serves released CBs in order at 14 LLRs a cycle plus 8 words a CB."""
    frames = result.frames
    word_us = 1 / TX_MHZ
    frame_end = [clock.time_us(record.end) for record in frames]
    release = []
    drain = 0.0
    idft_free = 0.0
    store_free = 0.0
    fifo_peak = 0.0
    for record, end in zip(frames, frame_end):
        start = clock.time_us(record.start)
        payload_start = start + 4 * word_us
        backlog = max(0.0, (drain - payload_start) * WALK_RE_RATE)
        drain = max(end - 2 * word_us, max(drain, payload_start) + record.res / WALK_RE_RATE)
        fifo_peak = max(fifo_peak, backlog + record.res - (end - 2 * word_us - payload_start) * WALK_RE_RATE)
        arrival = drain if record.taken is None else record.taken
        if record.transform_length:
            half = record.transform_length / 2 / CORE_MHZ
            idft_free = max(arrival + 2 * half, idft_free + half)
            arrival = idft_free
        store_free = max(arrival, store_free + record.data_res / WALK_RE_RATE)
        release.append(max(store_free, end) + PIPELINE_US)

    data = [record for record in result.outputs if not record.frame.abort]
    data.sort(key=lambda record: (release[record.frame_index], record.order))
    link_free = 0.0
    busy = 0.0
    latencies = []
    holds = []
    for record in data:
        frame = record.frame
        start = max(link_free, release[record.frame_index])
        service = (-(-frame.e // link.LLRS_PER_WORD) + FRAMING_WORDS + IDLE_WORDS) * word_us
        link_free = start + service
        busy += service
        latencies.append((frame.slot, frame.ue, frame.cb, link_free - frame_end[record.frame_index]))
        holds.append((release[record.frame_index], link_free, pages_for(frame.e // frame.qm, frame.qm)))

    # Released CBs hold their pages until their last word leaves. Adding the
    # largest open-CB occupancy of any frame makes the peak an upper bound.
    events = []
    for released, finished, pages in holds:
        events += [(released, pages), (finished, -pages)]
    queued = 0
    peak = 0
    for _, delta in sorted(events):
        queued += delta
        peak = max(peak, queued)
    peak += max((record.pages_after for record in frames), default=0)
    span = frame_end[-1] - clock.time_us(frames[0].start) if frames else 0.0
    worst = max((latency for *_, latency in latencies), default=0.0)
    misses = sum(1 for *_, latency in latencies if latency > LATENCY_BOUND_US)
    return LatencyEstimate(latencies, worst, misses, peak, int(round(fifo_peak)),
                           busy / span if span > 0 else 0.0)


# HOST ENVELOPE

BACKLOG_WORDS = {"A": 6967, "B": 2612}
SYMBOL_WORDS = 4937
LONGEST_SYMBOL_WORDS = 4050
STORE_RES_PER_SYMBOL = 6583
IDFT_CATCH_UP_RES = 5806
OPEN_PAGE_LIMIT = 384


def envelope_violations(result, slot_order):
    """Breaches of the specification's host envelope by the data CBs of a run.

    slot_order maps each slot number to its position in the run, so that symbols
    are numbered across slots."""
    frames = result.frames
    data_res = {}
    tp_symbols = set()
    for record in frames:
        if not record.processed:
            continue
        symbol = 14 * slot_order[record.slot] + record.symbol
        data_res[symbol] = data_res.get(symbol, 0) + record.data_res
        if record.transform_length:
            tp_symbols.add(symbol)

    class_b_symbols = set()
    for symbol in sorted(tp_symbols):
        class_b_symbols.add(symbol)
        caught_up = 0
        later = symbol + 1
        while caught_up < IDFT_CATCH_UP_RES and later < symbol + 30:
            class_b_symbols.add(later)
            caught_up += STORE_RES_PER_SYMBOL - data_res.get(later, 0)
            later += 1

    words = {}
    worst_class = {}
    violations = []
    for record in result.outputs:
        frame = record.frame
        if frame.abort:
            continue
        source = frames[record.frame_index]
        symbol = 14 * slot_order[source.slot] + source.symbol
        cb_class = "B" if source.transform_length or symbol in class_b_symbols else "A"
        cb_words = -(-frame.e // link.LLRS_PER_WORD)
        if cb_words + 4 > BACKLOG_WORDS[cb_class]:
            violations.append(f"slot {frame.slot} ue {frame.ue} cb {frame.cb}: E = {frame.e} over the class {cb_class} backlog")
        words[symbol] = words.get(symbol, 0) + cb_words + 8
        if worst_class.get(symbol) != "B":
            worst_class[symbol] = cb_class

    def load(symbol):
        total = words.get(symbol, 0)
        if worst_class.get(symbol) == "B":
            total += words.get(symbol + 1, 0)
        return total

    for symbol in sorted(words):
        backlog = BACKLOG_WORDS[worst_class[symbol]]
        if load(symbol) > backlog:
            violations.append(f"symbol {symbol}: {load(symbol)} link words over the backlog {backlog}")
        # Only the window's last symbol takes the next symbol's words with it.
        total = load(symbol)
        for k in range(1, 15):
            total += words.get(symbol - k, 0)
            if total > backlog + SYMBOL_WORDS * k - LONGEST_SYMBOL_WORDS:
                violations.append(f"symbols {symbol - k} to {symbol}: {total} link words")
                break
    return violations


def open_pages_at_full_e(result):
    """Largest sum, over the frames, of the full-E pages of every CB open after that frame."""
    return max((record.open_full_pages for record in result.frames), default=0)
