#!/usr/bin/env python3
"""Write the top-level testbench's own cases into tests/cases/ through the model's generator."""
import argparse
import copy
import json
import math
import shlex
import shutil
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import numpy as np  # noqa: E402

from model import chain, generator, link  # noqa: E402
from model.generator import (COMMIT_MARGIN, REALIGN_GAP, SLOT_BASE, SlotSpec, Transaction, _bank,  # noqa: E402
                             _builder, _dmrs, _entry, _random_slots, _small_slots, fill_slot)
from model.tables import KIND_PTRS, KIND_RESERVED, Descriptor, bank_writes, spi_commit, spi_write  # noqa: E402


# CASES

def case_smoke_qpsk(seed=301):
    builder = _builder("smoke_qpsk", "ci", seed, {})
    rng = builder.rng
    entries = {0: _entry(qm=2, first_symbol=0, symbol_count=4, prb_start=0, prb_count=24)}
    builder.add_slot(fill_slot(rng, SLOT_BASE, _bank(rng, entries, [_dmrs((1,))], e_limit=2500)))
    return builder


# Five small slots, so that a reset in the second slot leaves slots whose
# tables are written after the reset has ended. The idle gap after each slot
# absorbs the SPI time of a reset test, which would otherwise push a later
# commit past the first frame of its slot.
SLOT_GAP_WORDS = 8000


def case_reset_base(seed=302):
    builder = _builder("reset_base", "ci", seed, {"slot_gap_words": SLOT_GAP_WORDS})
    _small_slots(builder, 5, symbols=4, ues=3, e_limit=2500, prbs=32)
    for plan in builder.slots:
        plan.frames[-1].gap_after = SLOT_GAP_WORDS
    return builder


# SENDER PACING
# Sixteen two-layer UEs of 17 PRBs each, so that every symbol is 16 frames of
# 408 REs sent back to back. Held to the symbol spacing the RX FIFO stays
# within its derivation. Sent at line rate on the RE credit alone, the same
# symbols overflow it in the second symbol.
PACING_SYMBOLS = 4


def _pacing_slot(builder, number):
    rng = builder.rng
    entries = {ue: _entry(two_layers=True, qm=int(rng.choice([2, 4])), first_symbol=0,
                          symbol_count=PACING_SYMBOLS, prb_start=17 * ue, prb_count=17) for ue in range(16)}
    return fill_slot(rng, number, _bank(rng, entries, [_dmrs((1,), 0x555)], e_limit=2500))


def case_pacing_line_rate(seed=303):
    builder = _builder("pacing_line_rate", "ci", seed, {"symbols": PACING_SYMBOLS}, pacing="spaced")
    builder.add_slot(_pacing_slot(builder, SLOT_BASE))
    _small_slots(builder, 1, SLOT_BASE + 1)
    builder.notes.append(f"slot {SLOT_BASE}: {PACING_SYMBOLS} symbols of 16 frames of 408 REs, each frame 4 idle "
                         "words after the last and each symbol one symbol period after the last")
    return builder


def case_pacing_overflow(seed=303):
    builder = case_pacing_line_rate(seed)
    builder.name = builder.kind = "pacing_overflow"
    builder.pacing = "compressed"
    builder.slots[0].unpaced = True
    builder.notes = [f"slot {SLOT_BASE}: {PACING_SYMBOLS} symbols of 16 frames of 408 REs sent at line rate on "
                     "the RE credit alone, without the symbol spacing, so the RX FIFO overflows; "
                     f"slot {SLOT_BASE + 1} keeps the pacing rule and must leave whole"]
    return builder


def paced_twin(builder):
    """The same slots with every slot paced, whose model run gives the expected frames.

    The model does not follow an RX FIFO overflow, so a case that breaks the pacing
    rule takes its expected frames from this twin and is checked as a slot drop."""
    twin = copy.deepcopy(builder)
    for plan in twin.slots:
        plan.unpaced = False
    return twin


# EMPTY SYMBOLS
# UEs in symbols 0 to 3 and 10 to 13 only, sent with the empty symbols' own
# periods, so that 7 symbol periods pass between the starts of symbols 3 and 10.

def case_empty_symbols(seed=304):
    builder = _builder("empty_symbols", "ci", seed, {}, pacing="spaced")
    builder.symbol_time = True
    rng = builder.rng
    entries = {
        0: _entry(layer=0, qm=4, first_symbol=0, symbol_count=4, prb_start=0, prb_count=24),
        1: _entry(two_layers=True, qm=2, first_symbol=0, symbol_count=4, prb_start=24, prb_count=8),
        2: _entry(layer=1, qm=6, first_symbol=10, symbol_count=4, prb_start=0, prb_count=20),
    }
    bank = _bank(rng, entries, [_dmrs((1, 11), 0x555)], e_limit=2500)
    builder.add_slot(fill_slot(rng, SLOT_BASE, bank))
    _small_slots(builder, 1, SLOT_BASE + 1)
    builder.notes.append(f"slot {SLOT_BASE}: no frame in symbols 4 to 9, symbol 10 starts 7 symbol periods "
                         "after symbol 3, inside the timeout of 9 periods and past a flat one of 2")
    return builder


# SENT FRAMES AND SYNC SEQUENCES
# A lane's sync sequence, skew included, ends within this many words of its
# frame's start.
SYNC_SPAN_WORDS = 5


def sent_frame(builder, slot, symbol, ue):
    return next(sent for sent in builder.writer.frames
                if (sent.header.slot, sent.header.symbol, sent.header.ue) == (slot & 0xFFFF, symbol, ue))


def sync_matches(nibbles, first, last):
    """Sync sequences on each lane within words first to last - 1."""
    counts = []
    for lane in range(link.RX_LANES):
        bits = (nibbles[first:last, lane, None] >> np.arange(3, -1, -1)) & 1
        text = (bits.reshape(-1) + ord("0")).astype(np.uint8).tobytes()
        count = 0
        found = text.find(link.SYNC_PATTERN)
        while found >= 0:
            count += 1
            found = text.find(link.SYNC_PATTERN, found + 1)
        counts.append(count)
    return counts


def clean_hunt(make, seed, hunted, attempts=40):
    """The case from the first seed whose hunted frames show the sync sequence only where a frame starts.

    hunted gives the writer's indices of the frame hunted through and of the
    frame with which the hunt ends."""
    for attempt in range(attempts):
        builder = make(seed + attempt)
        trial = copy.deepcopy(builder)
        trial.build()
        first, last = hunted(trial)
        frames = trial.writer.frames
        nibbles = link.stream_to_nibbles(trial.writer.words(), trial.skew, trial.bit_errors, trial.slips)
        counts = sync_matches(nibbles, frames[first].start + SYNC_SPAN_WORDS, frames[last].start + SYNC_SPAN_WORDS)
        if counts == [last - first] * link.RX_LANES:
            return builder
    raise AssertionError(f"{builder.name}: every seed from {seed} repeats the sync sequence in a hunted frame")


# DESCRIPTORS ON ONE LAYER OF A TWO-LAYER UE
# Reserved REs on layer 0 in symbol 0 and PTRS on layer 1 in symbol 1, one
# subcarrier of one PRB each. Both layers of those subcarriers are removed.

def case_mask_one_layer(seed=311):
    builder = _builder("mask_one_layer", "ci", seed, {})
    rng = builder.rng
    entries = {0: _entry(two_layers=True, qm=6, first_symbol=0, symbol_count=2, prb_start=20, prb_count=10)}
    descriptors = [
        Descriptor(kind=KIND_RESERVED, ue=0, layers=0b01, symbols=0b01, prb_first=23, prb_last=23, pattern=1 << 5),
        Descriptor(kind=KIND_PTRS, ue=0, layers=0b10, symbols=0b10, prb_first=27, prb_last=27, pattern=1 << 9),
    ]
    builder.add_slot(fill_slot(rng, SLOT_BASE, _bank(rng, entries, descriptors, e_limit=2500)))
    _small_slots(builder, 1, SLOT_BASE + 1)
    builder.check_log = True
    builder.notes.append(f"slot {SLOT_BASE} ue 0: two layers, a kind 3 descriptor on layer 0 of PRB 23 subcarrier 5 "
                         "in symbol 0 and a kind 2 descriptor on layer 1 of PRB 27 subcarrier 9 in symbol 1")
    return builder


# TRANSFORM AFTER A FRAME THAT NEVER CLOSED
# Slots n and n+1 share a table: UE 0 CP-OFDM, UE 15 transform-precoded at
# M = 600, both in symbols 2 to 4. UE 15's frame of symbol 3 in slot n goes bad
# while its samples are in the IDFT. Slot n starts after both tables are
# written, so the SPI port is free for the CONTROL write of the rx hold, and
# the idle words after slot n cover the hold and the lanes' realignment.
TP_LEAD_IN_WORDS = 4000
TP_GAP_WORDS = 3000


def _tp_slots(name, seed):
    builder = _builder(name, "ci", seed, {})
    builder.lead_in = TP_LEAD_IN_WORDS
    rng = builder.rng
    entries = {
        0: _entry(layer=0, qm=4, first_symbol=2, symbol_count=3, prb_start=0, prb_count=4),
        15: _entry(transform_precoding=True, layer=1, qm=2, first_symbol=2, symbol_count=3, prb_start=4,
                   prb_count=50),
    }
    bank = _bank(rng, entries, e_limit=2500)
    for number in (SLOT_BASE, SLOT_BASE + 1):
        builder.add_slot(fill_slot(rng, number, copy.deepcopy(bank)))
    builder.slots[0].frames[-1].gap_after = TP_GAP_WORDS
    frame = next(frame for frame in builder.slots[0].frames if (frame.symbol, frame.ue) == (3, 15))
    return builder, frame


def case_tp_crc_next_slot(seed=312):
    builder, frame = _tp_slots("tp_crc_next_slot", seed)
    frame.bit_error_item = frame.header.items // 2
    builder.check_log = True
    builder.notes.append(f"slot {SLOT_BASE} symbol 3 ue 15: bit error at item {frame.bit_error_item}, "
                         f"slot {SLOT_BASE + 1} has the same table")
    return builder


def case_tp_length_next_slot(seed=312):
    builder, frame = _tp_slots("tp_length_next_slot", seed)
    frame.item_count = frame.header.items + 13
    builder.check_log = True
    builder.notes.append(f"slot {SLOT_BASE} symbol 3 ue 15: item count {frame.item_count} for {frame.header.items} "
                         f"items, slot {SLOT_BASE + 1} has the same table")
    return builder


# The testbench starts its CONTROL write this many rx words before UE 15's
# frame. The write takes about 2.2 us (300 words), so the 5 us hold of rx
# starts near the middle of the 361-word frame.
RX_HOLD_LEAD_WORDS = 120


def case_tp_rx_hold_next_slot(seed=312):
    builder, _ = _tp_slots("tp_rx_hold_next_slot", seed)
    builder.notes.append(f"slot {SLOT_BASE} symbol 3 ue 15: CONTROL holds rx in reset for 5 us from the middle of "
                         f"the frame, slot {SLOT_BASE + 1} has the same table and must leave whole")
    return builder


def rx_hold_plusargs(builder):
    trigger = sent_frame(builder, SLOT_BASE, 3, 15).start - RX_HOLD_LEAD_WORDS
    scheduled = chain.schedule_spi([chain.SpiTransaction(t.word, t.data) for t in builder.transactions])
    if any(transaction.end > trigger for transaction in scheduled):
        raise AssertionError("tp_rx_hold_next_slot: a table write still holds the SPI port at the trigger")
    return ["+relaxed", f"+recover_slot={SLOT_BASE + 1}", "+reset_kind=rx", f"+reset_word={trigger}",
            "+reset_hold_ns=5000"]


# SLOT LOST AT ITS FIRST FRAME
# The middle of three slots is lost at its first frame. Its table has UE 1 on
# layer 0 and UE 4 on two layers in symbols 0 to 2. The idle words after the
# first slot let the walker read it whole before the lost frame starts. The
# slots around it are CP-OFDM only, so that no transform of theirs follows a
# lost one.
FIRST_GAP_WORDS = 1000
CP_ONLY = SlotSpec(prbs=24, first_symbol=0, last_symbol=2, ues=4, dmrs_symbols=(1,), e_limit=2500,
                   modes=("two", "pair", "single"))


def _first_frame_slots(name, seed, entries=None, descriptors=(), cb_counts=None):
    builder = _builder(name, "ci", seed, {})
    rng = builder.rng
    _random_slots(builder, 1, CP_ONLY, SLOT_BASE)
    if entries is None:
        entries = {
            1: _entry(layer=0, qm=4, first_symbol=0, symbol_count=3, prb_start=0, prb_count=12),
            4: _entry(two_layers=True, qm=2, first_symbol=0, symbol_count=3, prb_start=12, prb_count=8),
        }
    bank = _bank(rng, entries, list(descriptors), cb_counts, e_limit=600)
    builder.add_slot(fill_slot(rng, SLOT_BASE + 1, bank))
    _random_slots(builder, 1, CP_ONLY, SLOT_BASE + 2)
    builder.slots[0].frames[-1].gap_after = FIRST_GAP_WORDS
    return builder


def case_first_frame_order(seed=313):
    builder = _first_frame_slots("first_frame_order", seed, descriptors=[_dmrs((1,), 0x555)])
    frames = builder.slots[1].frames
    frames[0], frames[1] = frames[1], frames[0]
    builder.notes.append(f"slot {SLOT_BASE + 1}: UE 4's frame of symbol 0 is sent before UE 1's")
    return builder


# UE 1 is transform-precoded here, so no sample of the bad frame reaches the
# store before the slot's abort.
def case_first_frame_crc(seed=313):
    entries = {
        1: _entry(transform_precoding=True, layer=0, qm=2, first_symbol=0, symbol_count=3, prb_start=0,
                  prb_count=12),
        4: _entry(two_layers=True, qm=2, first_symbol=0, symbol_count=3, prb_start=12, prb_count=8),
    }
    builder = _first_frame_slots("first_frame_crc", seed, entries, [_dmrs((1,), 0x555)], cb_counts={1: 2})
    frame = builder.slots[1].frames[0]
    frame.bit_error_item = frame.header.items // 2
    builder.check_log = True
    builder.notes.append(f"slot {SLOT_BASE + 1} symbol 0 ue 1: bit error at item {frame.bit_error_item} "
                         "of the slot's first frame, a 144-point transform")
    return builder


def case_first_frame_descriptors(seed=313):
    # One RE each, on distinct subcarriers of UE 1's PRBs in symbol 0
    reserved = [Descriptor(kind=KIND_RESERVED, ue=1, layers=0b01, symbols=0b001, prb_first=n % 12,
                           prb_last=n % 12, pattern=1 << (n // 12)) for n in range(25)]
    builder = _first_frame_slots("first_frame_descriptors", seed, descriptors=[_dmrs((1,), 0x555)] + reserved)
    builder.notes.append(f"slot {SLOT_BASE + 1}: 25 descriptors of kind 3 select UE 1 in symbol 0, "
                         "one more than the list takes")
    return builder


def case_first_frame_clock(seed=313):
    entries = {1: _entry(layer=0, qm=4, first_symbol=0, symbol_count=1, prb_start=0, prb_count=20)}
    builder = _first_frame_slots("first_frame_clock", seed, entries=entries, cb_counts={1: 2})
    frame = builder.slots[1].frames[0]
    frame.cut_item, frame.cut_us, frame.gap_after = frame.header.items // 10, 8.0, REALIGN_GAP
    builder.notes.append(f"slot {SLOT_BASE + 1} symbol 0 ue 1: the slot's only frame, rx clock lost at item "
                         f"{frame.cut_item} of {frame.header.items} for 8 us")
    return builder



# The same loss 5% into the frame, after its header words at the pins but
# while they are still in the receiver's input pipeline.
def case_first_frame_clock_early(seed=313):
    builder = case_first_frame_clock(seed)
    builder.name = builder.kind = "first_frame_clock_early"
    frame = builder.slots[1].frames[0]
    frame.cut_item = frame.header.items // 20
    builder.notes = [f"slot {SLOT_BASE + 1} symbol 0 ue 1: the slot's only frame, rx clock lost at item "
                     f"{frame.cut_item} of {frame.header.items} for 8 us"]
    return builder

# PRB COUNT OUT OF RANGE
# The receiver rejects the header and hunts for the next sync through the rest
# of the frame with every lane enabled. A seed is taken only when those words
# repeat the sync sequence on no lane, because payload bits that do could take
# the next frame with them.

def _bad_count_case(name, seed, count, attempts=40):
    def make(attempt_seed):
        builder = _first_frame_slots(name, attempt_seed, descriptors=[_dmrs((1,), 0x555)])
        builder.slots[1].frames[0].header_count = count
        builder.check_log = True
        builder.notes.append(f"slot {SLOT_BASE + 1} symbol 0 ue 1: PRB count {count} in H0 of the slot's first "
                             "frame, payload and trailer as its table gives")
        return builder

    def hunted(builder):
        first = builder.writer.frames.index(sent_frame(builder, SLOT_BASE + 1, 0, 1))
        return first, first + 1

    return clean_hunt(make, seed, hunted, attempts)


def case_first_frame_prb_zero(seed=314):
    return _bad_count_case("first_frame_prb_zero", seed, 0)


def case_prb_count_over(seed=315):
    return _bad_count_case("prb_count_over", seed, 274)


# ALIGNMENT LOSS
# Three UEs' frames in symbol 1, 4 idle words apart. One lane drops the first
# bit of sync word 1 of UE 0's frame, which is that frame's alignment loss, and
# the frames after it come too soon for the lane to lock again. Symbol 2
# follows a symbol period later. The lane's first header bit is 1, so its sync
# sequence does not reappear one bit later.

def case_align_loss_count(seed=316):
    builder = _builder("align_loss_count", "ci", seed, {}, pacing="spaced")
    rng = builder.rng
    entries = {
        0: _entry(layer=0, qm=2, first_symbol=0, symbol_count=3, prb_start=0, prb_count=8),
        1: _entry(two_layers=True, qm=4, first_symbol=0, symbol_count=3, prb_start=8, prb_count=6),
        2: _entry(layer=1, qm=6, first_symbol=0, symbol_count=3, prb_start=0, prb_count=10),
    }
    builder.add_slot(fill_slot(rng, SLOT_BASE, _bank(rng, entries, cb_counts={0: 3, 1: 3, 2: 3})))
    _small_slots(builder, 1, SLOT_BASE + 1, symbols=3, prbs=24)
    frame = next(frame for frame in builder.slots[0].frames if (frame.symbol, frame.ue) == (1, 0))
    first_word = int(frame.header.words()[0])
    lane = next(lane for lane in range(link.RX_LANES) if first_word >> (4 * lane + 3) & 1)
    builder.skew[lane] = 4
    frame.sync_slip = (lane, "drop")

    trial = copy.deepcopy(builder)
    trial.build()
    start = sent_frame(trial, SLOT_BASE, 1, 0).start
    nibbles = link.stream_to_nibbles(trial.writer.words(), trial.skew, trial.bit_errors, trial.slips)
    if sync_matches(nibbles, start - 1, start + SYNC_SPAN_WORDS) != [int(n != lane) for n in range(link.RX_LANES)]:
        raise AssertionError(f"align_loss_count: the slip on lane {lane} leaves a sync sequence")
    builder.notes.append(f"slot {SLOT_BASE} symbol 1 ue 0: lane {lane} drops the first bit of sync word 1, "
                         "UEs 1 and 2 follow 4 idle words apart")
    return builder


# TABLES WRITTEN AHEAD
# Every slot's table is written and committed into the bank given for it
# before the first frame, so that the SPI port is free for the timed CONTROL
# writes and a bank can be chosen that the slot order would not give.
TABLES_AHEAD_MARGIN = 4 * COMMIT_MARGIN


def commit_table(builder, plan, bank_index, word=0):
    """Write a slot's table into a bank and commit it, from the given rx word on."""
    for address, words in bank_writes(bank_index, plan.bank, builder.bank_contents[bank_index]):
        builder.transactions.append(Transaction(word, spi_write(address, words)))
    builder.transactions.append(Transaction(word, spi_commit(bank_index, plan.number)))
    builder.bank_contents[bank_index] = plan.bank
    plan.write_table = False


def commit_ahead(builder, banks):
    for plan, bank_index in zip(builder.slots, banks):
        commit_table(builder, plan, bank_index)
    scheduled = chain.schedule_spi([chain.SpiTransaction(t.word, t.data) for t in builder.transactions])
    builder.lead_in = max(builder.lead_in, scheduled[-1].end + TABLES_AHEAD_MARGIN)


def tables_done(builder):
    """rx word at which the last table transaction has ended."""
    scheduled = chain.schedule_spi([chain.SpiTransaction(t.word, t.data) for t in builder.transactions])
    return max(transaction.end for transaction in scheduled)


def pin_bit(builder, word):
    """Stream bit at which a word starts on the earliest lane, which the testbench times writes from."""
    return 4 * word + min(builder.skew)


# Two CP-OFDM UEs in symbols 1 to 3, DMRS in symbol 2. UE 1's frame is 63
# words long and UE 6's 33.
def _two_ue_bank(rng, cb_counts=None):
    entries = {
        1: _entry(layer=0, qm=4, first_symbol=1, symbol_count=3, prb_start=0, prb_count=8),
        6: _entry(two_layers=True, qm=2, first_symbol=1, symbol_count=3, prb_start=8, prb_count=4),
    }
    return _bank(rng, entries, [_dmrs((2,), 0x555)], cb_counts, e_limit=600)


# SLOTS LOST TO AN RX CLOCK LOSS
# The clock stops 4 payload words into a slot's first frame (8 of its 63
# words), when the header words are at the pins on every lane but long before
# the receiver reads them, and nothing more of the slot is sent.
CLOCK_CUT_ITEM = 8


def _cut_first_frame(builder, plan, loss_us, cut_item=None):
    frame = plan.frames[0]
    cut_item = CLOCK_CUT_ITEM if cut_item is None else cut_item
    frame.cut_item, frame.cut_us, frame.gap_after = cut_item, loss_us, REALIGN_GAP
    for later in plan.frames[1:]:
        later.drop = True
    cut_after = 4 + link.ITEM_BITS * cut_item // link.RX_WORD_BITS
    if 16 + max(builder.skew) > 4 * cut_after:
        raise AssertionError(f"{builder.name}: a header word is still on its way when the clock stops")
    return frame, cut_after


def case_first_slot_clock(seed=321):
    builder = _builder("first_slot_clock", "ci", seed, {})
    rng = builder.rng
    for number in (SLOT_BASE, SLOT_BASE + 1):
        builder.add_slot(fill_slot(rng, number, _two_ue_bank(rng)))
    frame, cut_after = _cut_first_frame(builder, builder.slots[0], 8.0)
    length = 2 + link.input_frame_length(frame.header)
    builder.notes.append(f"slot {SLOT_BASE} symbol 1 ue 1: the first frame after reset_n, rx clock lost for 8 us "
                         f"after {cut_after} of its {length} words, nothing more of the slot sent")
    return builder


CLOCK_LONG_US = 600.0


def case_clock_two_slots(seed=322):
    builder = _builder("clock_two_slots", "ci", seed, {})
    rng = builder.rng
    for number in range(SLOT_BASE - 1, SLOT_BASE + 3):
        builder.add_slot(fill_slot(rng, number, _two_ue_bank(rng)))
    commit_ahead(builder, [1, 0, 2, 3])
    builder.slots[0].frames[-1].gap_after = FIRST_GAP_WORDS
    _, cut_after = _cut_first_frame(builder, builder.slots[1], CLOCK_LONG_US)
    for frame in builder.slots[2].frames:
        frame.drop = True
    builder.notes.append(f"slot {SLOT_BASE - 1} on bank 1 whole, slots {SLOT_BASE} to {SLOT_BASE + 2} on banks 0, 2 "
                         f"and 3; rx clock lost for {CLOCK_LONG_US:.0f} us after {cut_after} words of slot "
                         f"{SLOT_BASE}'s first frame, nothing of slots {SLOT_BASE} and {SLOT_BASE + 1} sent")
    return builder


# SLOT WITHOUT ITS FIRST FRAME
# The first slot after reset_n lacks UE 0's frame of symbol 1.

def case_first_slot_frame_lost(seed=323):
    builder = _builder("first_slot_frame_lost", "ci", seed, {})
    rng = builder.rng
    entries = {
        0: _entry(layer=0, qm=2, first_symbol=1, symbol_count=3, prb_start=0, prb_count=6),
        5: _entry(two_layers=True, qm=4, first_symbol=1, symbol_count=3, prb_start=6, prb_count=4),
        12: _entry(layer=1, qm=6, first_symbol=1, symbol_count=3, prb_start=0, prb_count=5),
    }
    bank = _bank(rng, entries, [_dmrs((2,), 0x555)], e_limit=600)
    for number in (SLOT_BASE, SLOT_BASE + 1):
        builder.add_slot(fill_slot(rng, number, copy.deepcopy(bank)))
    builder.slots[0].frames[0].drop = True
    builder.notes.append(f"slot {SLOT_BASE}: the first slot after reset_n, sent without UE 0's frame of symbol 1, "
                         f"slot {SLOT_BASE + 1} has the same table and is whole")
    return builder


# HOLDS ACROSS A SLOT BOUNDARY
# Symbol-paced slots with every table committed well before the first one.
# CONTROL holds walk or core from the middle of slot n, and the release is
# timed against slot n+1's first frame at the pins.
WRITE_WORDS = 300           # a one-word register write, about 2.15 us
HOLD_GAP_WORDS = 8000       # idle after slot n, so that slot n+1 starts after more than a symbol period


def _hold_slots(name, seed, count, cb_counts=None):
    builder = _builder(name, "ci", seed, {}, pacing="spaced")
    rng = builder.rng
    for number in range(SLOT_BASE, SLOT_BASE + count):
        builder.add_slot(fill_slot(rng, number, _two_ue_bank(rng, cb_counts if number == SLOT_BASE else None)))
    commit_ahead(builder, list(range(count)))
    builder.slots[0].frames[-1].gap_after = HOLD_GAP_WORDS
    return builder


def hold_words(builder):
    """rx words of the hold write, of slot n's last symbol and of slot n+1's first frame."""
    frames = builder.writer.frames
    hold = slot_middles(builder)[0]
    last_symbol = next(frame.start for frame in frames if frame.header.slot == SLOT_BASE
                       and frame.header.symbol == builder.slots[0].frames[-1].symbol)
    slot_n_end = max(frame.end for frame in frames if frame.header.slot == SLOT_BASE)
    next_first = next(frame.start for frame in frames if frame.header.slot == SLOT_BASE + 1)
    if tables_done(builder) > hold:
        raise AssertionError(f"{builder.name}: a table write still holds the SPI port at the hold")
    return hold, last_symbol, slot_n_end, next_first


# WALK HELD INTO THE NEXT SLOT
# Walk is held over the end of slot n and released 0 to 2 us before slot
# n+1's first frame starts at the pins.
WALK_RELEASE_US = (0, 1, 2)


def case_walk_hold_next_slot(seed=324):
    builder = _hold_slots("walk_hold_next_slot", seed, 2)
    builder.notes.append(f"slot {SLOT_BASE}: CONTROL = 0x21 from the middle of the slot, slot {SLOT_BASE + 1}'s "
                         "first frame starts 0, 1 or 2 us after the release write ends (one run each), more than a "
                         f"symbol period after slot {SLOT_BASE}'s last symbol began")
    builder.notes.append(f"slot {SLOT_BASE}: every frame after the hold arrives while walk is held, so the walk row "
                         "of the specification leaves no log entry for it, and each CB must leave once as data or "
                         "abort; the log code of a held slot's frame after the release is not checked")
    return builder


def walk_hold_runs(builder):
    hold, last_symbol, slot_n_end, next_first = hold_words(builder)
    release_bit = pin_bit(builder, next_first)
    earliest = next_first - math.ceil(max(WALK_RELEASE_US) * link.WORD_RATE_HZ / 1e6) - WRITE_WORDS
    if earliest < last_symbol + generator.SYMBOL_WORDS or earliest < slot_n_end:
        raise AssertionError("walk_hold_next_slot: the release comes within a symbol period of slot n's last symbol")
    return {f"walk_hold_release_{lead}us": [f"+release_bit={release_bit}", f"+release_offset_ns={-1000 * lead}"]
            for lead in WALK_RELEASE_US}


def walk_hold_plusargs(builder):
    hold, *_ = hold_words(builder)
    return ["+relaxed", f"+recover_slot={SLOT_BASE + 1}", "+reset_kind=walk", f"+reset_word={hold}"]


# Counters that no document lets a walk or core hold change
HOLD_COUNTERS = {"crc_errors": 0, "length_errors": 0, "slots_without_table": 0, "rx_clock_losses": 0,
                 "allocation_mismatches": 0, "store_exhaustion_events": 0, "table_writes_refused": 0}


# CORE HELD INTO THE NEXT SLOT
# Core is held from the middle of slot n and released 5 or 35 us after slot
# n+1's first frame started. Slot n's UEs have one CB each, which completes in
# symbol 3, so no CB of slot n is released before the hold.
CORE_RELEASE_US = (5, 35)


def case_core_hold_next_slot(seed=325):
    builder = _hold_slots("core_hold_next_slot", seed, 3, cb_counts={1: 1, 6: 1})
    builder.notes.append(f"slot {SLOT_BASE}: CONTROL = 0x41 from the middle of the slot, released 5 or 35 us "
                         f"after slot {SLOT_BASE + 1}'s first frame started (one run each)")
    builder.notes.append("the documents give no log code for a slot that a core reset drops, so the log is not "
                         "checked, nor are frames accepted and sequence errors")
    return builder


def core_hold_runs(builder):
    *_, next_first = hold_words(builder)
    return {f"core_hold_release_{delay}us": [f"+release_bit={pin_bit(builder, next_first)}",
                                             f"+release_offset_ns={1000 * delay}"] for delay in CORE_RELEASE_US}


def core_hold_plusargs(builder):
    hold, *_ = hold_words(builder)
    return ["+reset_kind=core", f"+reset_word={hold}"]


def drop_whole(folder, slots, reason):
    """Expected files with every CB of the given slots as an abort frame."""
    frames = chain.read_expected_frames(folder / "expected_frames.txt")
    for frame in frames:
        if frame.slot in slots:
            frame.abort, frame.llrs = True, None
    chain.write_expected_frames(folder / "expected_frames.txt",
                                [chain.OutputRecord(frame, order) for order, frame in enumerate(frames)])
    counters = chain.read_expected_counters(folder / "expected_counters.txt")
    counters["cbs_aborted"] = sum(1 for frame in frames if frame.abort)
    counters["cbs_sent"] = len(frames) - counters["cbs_aborted"]
    counters["slots_dropped"] += len(slots)
    unchecked = {line[2:].split(" unchecked: ")[0]: line.split(" unchecked: ", 1)[1].strip()
                 for line in (folder / "expected_counters.txt").read_text().splitlines() if line.startswith("# ")}
    unchecked.update(reason)
    chain.write_expected_counters(folder / "expected_counters.txt", counters, unchecked)
    return len(frames), counters["cbs_aborted"]


CORE_HOLD_UNCHECKED = {
    "frames_accepted": "the documents do not say whether a frame that the walker takes while core is held counts",
    "sequence_errors": "the documents give no log code for a slot that a core reset drops",
}


# WALK HELD INSIDE A TRANSFORM
# Walk is held when UE 3's transform-precoded frame of symbol 1 is 25 to 75%
# through at the pins, and released 5 to 15 us later. Slot n+1 has the same
# table. The walker lags the pins by the RX FIFO's fill, so it is still in the
# transform or just past its last entry at the three later points, measured
# in the same frame lengths from its start, where the transform is still in
# the IDFT when walk is held.
TP_HOLD_POINTS = ((0.25, 5), (0.32, 15), (0.39, 10), (0.46, 5), (0.54, 15), (0.61, 10), (0.68, 5), (0.75, 15),
                  (1.5, 3), (1.75, 6), (2.0, 10))


def case_tp_walk_hold(seed=326):
    builder = _builder("tp_walk_hold", "ci", seed, {}, pacing="spaced")
    rng = builder.rng
    entries = {
        3: _entry(transform_precoding=True, layer=0, qm=2, first_symbol=1, symbol_count=3, prb_start=0,
                  prb_count=100),
        9: _entry(layer=1, qm=4, first_symbol=1, symbol_count=3, prb_start=0, prb_count=4),
    }
    bank = _bank(rng, entries, e_limit=2500)
    for number in (SLOT_BASE, SLOT_BASE + 1):
        builder.add_slot(fill_slot(rng, number, copy.deepcopy(bank)))
    commit_ahead(builder, [0, 1])
    builder.notes.append(f"slot {SLOT_BASE} symbol 1 ue 3: CONTROL = 0x21 when the frame is 25 to 75% through at "
                         "the pins and 0x01 5 to 15 us later, or 1.5 to 2 frame lengths after its start and 0x01 "
                         "3 to 10 us later (one run per point), slot "
                         f"{SLOT_BASE + 1} has the same table")
    return builder


def tp_walk_hold_runs(builder):
    frame = sent_frame(builder, SLOT_BASE, 1, 3)
    if tables_done(builder) > frame.start - WRITE_WORDS:
        raise AssertionError("tp_walk_hold: a table write still holds the SPI port at the hold")
    runs = {}
    for fraction, release_us in TP_HOLD_POINTS:
        bit = pin_bit(builder, frame.start) + round(fraction * 4 * (frame.end - frame.start))
        runs[f"tp_walk_hold_{round(100 * fraction)}"] = [f"+reset_bit={bit}",
                                                          f"+release_after_ns={1000 * release_us}"]
    return runs


# WALK RESET BEFORE A UE'S FIRST FRAME
# Slots n and n+1 share a table. Walk is held while slot n is open, before one
# of its UEs has sent a frame, and released after slot n's last frame. The
# model runs once for each run's hold, because the CBs that leave as data
# before the hold differ from run to run.
UNSENT_GAP_WORDS = 8850     # slot n's last frame to slot n+1's first, 64 us


def _unsent_slots(name, seed, entries, cb_counts):
    builder = _builder(name, "ci", seed, {}, pacing="spaced")
    rng = builder.rng
    bank = _bank(rng, entries, [_dmrs((2,), 0x555)], cb_counts, e_limit=600)
    for number in (SLOT_BASE, SLOT_BASE + 1):
        builder.add_slot(fill_slot(rng, number, copy.deepcopy(bank)))
    commit_ahead(builder, [0, 1])
    builder.slots[0].frames[-1].gap_after = UNSENT_GAP_WORDS
    return builder


# UE 2 in symbols 1 to 3 with two CBs, UE 11 in symbols 6 to 8. Each run pairs a
# hold, in us after UE 2's frame of symbol 1 starts at the pins, with a
# release, in us after slot n's last frame ends. The holds stay clear of the
# few us after each of UE 2's frames in which the model cannot tell whether a
# CB has left.
UNSENT_CP_POINTS = ((10, 36), (26, 40), (44, 44), (58, 48), (80, 52), (90, 56))


def case_walk_reset_unsent_cp(seed=327):
    entries = {
        2: _entry(layer=0, qm=4, first_symbol=1, symbol_count=3, prb_start=0, prb_count=6),
        11: _entry(two_layers=True, qm=2, first_symbol=6, symbol_count=3, prb_start=6, prb_count=9),
    }
    builder = _unsent_slots("walk_reset_unsent_cp", seed, entries, {2: 2, 11: 2})
    builder.notes.append(f"slot {SLOT_BASE}: CONTROL = 0x21 10 to 90 us after UE 2's frame of symbol 1 starts at "
                         "the pins, before UE 11's first frame (symbol 6), and 0x01 36 to 56 us after the slot's "
                         f"last frame ends (one run each); slot {SLOT_BASE + 1} has the same table")
    return builder


# Transform-precoded UE 3 (M = 1,200) in symbol 1 alone and CP-OFDM UE 9 in
# symbols 1 to 3. Walk is held 1 to 6 us after UE 9's frame of symbol 1 ends
# at the pins, while UE 3's transform is still in the IDFT.
UNSENT_TP_POINTS = ((1.0, 36), (2.7, 43), (4.3, 49), (6.0, 56))


def case_walk_reset_unsent_tp(seed=328):
    entries = {
        3: _entry(transform_precoding=True, layer=0, qm=2, first_symbol=1, symbol_count=1, prb_start=0,
                  prb_count=100),
        9: _entry(layer=1, qm=4, first_symbol=1, symbol_count=3, prb_start=0, prb_count=4),
    }
    builder = _unsent_slots("walk_reset_unsent_tp", seed, entries, {3: 2, 9: 1})
    builder.notes.append(f"slot {SLOT_BASE}: CONTROL = 0x21 1 to 6 us after UE 9's frame of symbol 1 ends at the "
                         "pins, while UE 3's transform is in the IDFT, and 0x01 36 to 56 us after the slot's last "
                         f"frame ends (one run each); slot {SLOT_BASE + 1} has the same table")
    return builder


def stream_time_us(builder, stream_bit):
    """Time at which a stream bit reaches the pins, from the start of word 0."""
    period = builder.clock.time_us(1) - builder.clock.time_us(0)
    return builder.clock.time_us(stream_bit // 4) + stream_bit % 4 * period / 4


def walk_reset_runs(builder, anchor, points):
    """Testbench arguments and the model's walk hold of each run.

    anchor is the stream bit that each hold is timed from, and every release
    is timed from the end of slot n's last frame."""
    if tables_done(builder) > anchor // 4 - WRITE_WORDS:
        raise AssertionError(f"{builder.name}: a table write still holds the SPI port at the hold")
    last_end = max(frame.end for frame in builder.writer.frames if frame.header.slot == SLOT_BASE)
    release_bit = pin_bit(builder, last_end)
    runs = {}
    for hold_us, release_us in points:
        name = f"{builder.name}_{f'{hold_us:g}'.replace('.', 'p')}us"
        plusargs = ["+reset_kind=walk", f"+reset_bit={anchor}", f"+reset_offset_ns={round(1000 * hold_us)}",
                    f"+release_bit={release_bit}", f"+release_offset_ns={1000 * release_us}"]
        hold = chain.WalkHold(stream_time_us(builder, anchor) + hold_us,
                              stream_time_us(builder, release_bit) + release_us)
        runs[name] = (plusargs, hold)
    return runs


def unsent_cp_runs(builder):
    return walk_reset_runs(builder, pin_bit(builder, sent_frame(builder, SLOT_BASE, 1, 2).start), UNSENT_CP_POINTS)


def unsent_tp_runs(builder):
    return walk_reset_runs(builder, pin_bit(builder, sent_frame(builder, SLOT_BASE, 1, 9).end), UNSENT_TP_POINTS)


# THREE SLOTS LOST WHOLE BEFORE A FULL FIRST FRAME
# Slot n-1 on bank 1 is whole, slots n to n+2 are committed on banks 0, 2 and 3,
# and the rx clock stops 6 to 15% into slot n's first frame for 1.1 ms, when
# its header words are at the pins but before the receiver reads them. Once
# slot n-1 has left bank 1, bank 1 takes slot n+3: one two-layer UE of 273 PRBs
# in symbols 0 to 2, whose first frame of 6,552 REs meets the walker after it
# has dropped the three lost slots, behind a first scan of all 128
# descriptors. The sender runs 100 ppm fast. Each cut point shifts the later
# words, so each run has its own input files.
LOSS_CUT_FRACTIONS = (0.06, 0.09, 0.12, 0.15)
LOSS_THREE_US = 1100.0
FULL_BANK_DELAY_WORDS = 600     # after slot n-1's last frame, when the walker has left bank 1
HEADER_READ_WORDS = 14          # the receiver reads a header this many words after it reaches the pins, at the least


def _full_band_bank(rng):
    entries = {0: _entry(two_layers=True, qm=2, first_symbol=0, symbol_count=3, prb_start=0, prb_count=273)}
    unused = [Descriptor() for _ in range(127)]
    return _bank(rng, entries, unused + [_dmrs((2,), 0x555)], e_limit=6000)


def loss_three_slots_case(fraction, seed=329):
    builder = _builder("loss_three_slots_full", "ci", seed, {"cut_fraction": fraction}, pacing="spaced", ppm=100.0)
    rng = builder.rng
    for number in range(SLOT_BASE - 1, SLOT_BASE + 3):
        builder.add_slot(fill_slot(rng, number, _two_ue_bank(rng)))
    builder.add_slot(fill_slot(rng, SLOT_BASE + 3, _full_band_bank(rng)))
    commit_ahead(builder, [1, 0, 2, 3])
    builder.slots[0].frames[-1].gap_after = FIRST_GAP_WORDS
    items = builder.slots[1].frames[0].header.items
    _, cut_after = _cut_first_frame(builder, builder.slots[1], LOSS_THREE_US, round(fraction * items))
    if cut_after >= HEADER_READ_WORDS:
        raise AssertionError(f"{builder.name}: the receiver has read the header when the clock stops")
    for plan in builder.slots[2:4]:
        for later in plan.frames:
            later.drop = True

    trial = copy.deepcopy(builder)
    trial.build()
    last_end = max(sent.end for sent in trial.writer.frames if sent.header.slot == (SLOT_BASE - 1) & 0xFFFF)
    commit_table(builder, builder.slots[4], 1, last_end + FULL_BANK_DELAY_WORDS)
    builder.notes.append(f"slot {SLOT_BASE - 1} on bank 1 whole, slots {SLOT_BASE} to {SLOT_BASE + 2} on banks 0, 2 "
                         f"and 3; rx clock lost for {LOSS_THREE_US:.0f} us after {cut_after} words of slot "
                         f"{SLOT_BASE}'s first frame ({100 * fraction:.1f}% of its items), nothing more of slots "
                         f"{SLOT_BASE} to {SLOT_BASE + 2} sent; bank 1 written for slot {SLOT_BASE + 3} "
                         f"{FULL_BANK_DELAY_WORDS} words after slot {SLOT_BASE - 1}'s last frame, one UE of "
                         "6,552 REs a frame, 127 unused descriptors and a DMRS descriptor at 127")
    return builder


def case_loss_three_slots_full(seed=329):
    return loss_three_slots_case(LOSS_CUT_FRACTIONS[0], seed)


def loss_three_slots_variants():
    return {f"loss_three_slots_full_{round(100 * fraction)}pct": loss_three_slots_case(fraction)
            for fraction in LOSS_CUT_FRACTIONS}


# WALK RESET OVER A WHOLE SLOT
# Slots n and n+1 share a table: UE 2 in symbols 1 to 3 and a UE B of 5 to 14
# in symbols 6 to 8. Walk is held from 1.1 to 10 us before slot n's first
# frame until 36 to 56 us after its last, so every frame of slot n is turned
# away and the walker sees nothing of it. A table other than the first has
# input files of its own under runs/, so it gets one hold.
WHOLE_SLOT_TABLES = (
    # UE B, two layers, PRBs of UE 2 and of UE B, CBs of UE 2 and of UE B, then hold and release in us
    ((5, False, 2, 2, 1, 1), ((1.1, 36), (3.0, 42), (10.0, 56))),
    ((9, True, 5, 6, 2, 3), ((2.5, 48),)),
    ((14, True, 7, 11, 3, 2), ((6.0, 52),)),
)


def whole_slot_case(table, seed=330):
    ue_b, two_layers, prbs_2, prbs_b, cbs_2, cbs_b = table
    entries = {
        2: _entry(layer=0, qm=4, first_symbol=1, symbol_count=3, prb_start=0, prb_count=prbs_2),
        ue_b: _entry(two_layers=two_layers, layer=0 if two_layers else 1, qm=2, first_symbol=6, symbol_count=3,
                     prb_start=prbs_2, prb_count=prbs_b),
    }
    builder = _unsent_slots("walk_reset_whole_slot", seed, entries, {2: cbs_2, ue_b: cbs_b})
    builder.notes.append(f"slot {SLOT_BASE}: CONTROL = 0x21 1.1 to 10 us before the slot's first frame starts at the "
                         "pins and 0x01 36 to 56 us after its last frame ends, so every frame of the slot is turned "
                         f"away; slot {SLOT_BASE + 1} has the same table")
    builder.notes.append("tables of the runs, UE 2 in symbols 1 to 3 and UE B in symbols 6 to 8: " + "; ".join(
        f"UE 2 on {prbs} PRBs with {cbs} CB{'s' if cbs > 1 else ''} and UE {ue} on {prbs_ue} PRBs "
        f"{'of two layers' if layers else 'of layer 1'} with {cbs_ue} CB{'s' if cbs_ue > 1 else ''}"
        for (ue, layers, prbs, prbs_ue, cbs, cbs_ue), _ in WHOLE_SLOT_TABLES))
    return builder


def case_walk_reset_whole_slot(seed=330):
    return whole_slot_case(WHOLE_SLOT_TABLES[0][0], seed)


def whole_slot_runs():
    """Each run's builder, testbench arguments and walk hold."""
    runs = {}
    for table, holds in WHOLE_SLOT_TABLES:
        for hold_us, release_us in holds:
            builder = whole_slot_case(table)
            builder.build()
            frames = [sent for sent in builder.writer.frames if sent.header.slot == SLOT_BASE]
            name = f"walk_reset_whole_slot_ue{table[0]}_{f'{hold_us:g}'.replace('.', 'p')}us"
            runs[name] = (builder, *timed_hold(builder, pin_bit(builder, frames[0].start), -hold_us,
                                               pin_bit(builder, max(sent.end for sent in frames)), release_us))
    return runs


def timed_hold(builder, hold_bit, hold_us, release_bit, release_us):
    """Testbench arguments and the model's walk hold, each write timed from a stream bit.

    Without a release bit the release is timed from the hold write. The
    testbench starts the hold write a microsecond ahead of its own length,
    and a table write must not hold the SPI port then."""
    lead_words = math.ceil(max(0.0, 1.0 - hold_us) * link.WORD_RATE_HZ / 1e6) + WRITE_WORDS
    if tables_done(builder) > hold_bit // 4 - lead_words:
        raise AssertionError(f"{builder.name}: a table write still holds the SPI port at the hold")
    start = stream_time_us(builder, hold_bit) + hold_us
    plusargs = ["+reset_kind=walk", f"+reset_bit={hold_bit}", f"+reset_offset_ns={round(1000 * hold_us)}"]
    if release_bit is None:
        plusargs.append(f"+release_after_ns={round(1000 * release_us)}")
        return plusargs, chain.WalkHold(start, start + release_us)
    plusargs += [f"+release_bit={release_bit}", f"+release_offset_ns={round(1000 * release_us)}"]
    return plusargs, chain.WalkHold(start, stream_time_us(builder, release_bit) + release_us)


# WALK RESET AFTER A LINK LOSS
# Slot n-1 on bank 1 is whole, slots n to n+2 are committed on banks 0, 2 and
# 3, and the rx clock stops 10% into slot n's first frame for 600 us, before
# the receiver reads its header. Nothing more of slots n and n+1 is sent, and
# slot n+2's first frame starts the walker's search for the two lost slots.
# Walk is held from 0.4 us before to 0.8 us after that frame starts at the
# pins, around the search, or from 1.42 to 2.2 us after it, around the
# store's sweep of slot n's aborts, and released 5 to 15 us later. Every slot
# has the same table, with DMRS over all of symbol 1, so slot n+2's frames
# that reach the walker before the hold complete no CB. Slot n+2's later
# symbols arrive after the release, and slot n+3 on bank 1 follows whole.
LOSS_HOLD_CUT_FRACTION = 0.1
SEARCH_HOLDS = ((-0.4, 5), (0.0, 8), (0.29, 10), (0.36, 15), (0.7, 12), (0.8, 6))
SWEEP_HOLDS = ((1.42, 14), (1.6, 5), (1.8, 8), (2.0, 11), (2.2, 15))


def _lost_slot_bank(rng):
    entries = {
        2: _entry(layer=0, qm=4, first_symbol=1, symbol_count=3, prb_start=0, prb_count=8),
        9: _entry(two_layers=True, qm=2, first_symbol=1, symbol_count=3, prb_start=8, prb_count=4),
    }
    return _bank(rng, entries, [_dmrs((1,))], {2: 3, 9: 2}, e_limit=600)


def case_walk_reset_after_loss(seed=331):
    builder = _builder("walk_reset_after_loss", "ci", seed, {"cut_fraction": LOSS_HOLD_CUT_FRACTION},
                       pacing="spaced")
    rng = builder.rng
    bank = _lost_slot_bank(rng)
    for number in range(SLOT_BASE - 1, SLOT_BASE + 4):
        builder.add_slot(fill_slot(rng, number, copy.deepcopy(bank)))
    commit_ahead(builder, [1, 0, 2, 3])
    builder.slots[0].frames[-1].gap_after = FIRST_GAP_WORDS
    items = builder.slots[1].frames[0].header.items
    _, cut_after = _cut_first_frame(builder, builder.slots[1], CLOCK_LONG_US, round(LOSS_HOLD_CUT_FRACTION * items))
    if cut_after >= HEADER_READ_WORDS:
        raise AssertionError(f"{builder.name}: the receiver has read the header when the clock stops")
    for frame in builder.slots[2].frames:
        frame.drop = True

    trial = copy.deepcopy(builder)
    trial.build()
    last_end = max(sent.end for sent in trial.writer.frames if sent.header.slot == (SLOT_BASE - 1) & 0xFFFF)
    commit_table(builder, builder.slots[4], 1, last_end + FULL_BANK_DELAY_WORDS)
    builder.notes.append(f"slot {SLOT_BASE - 1} on bank 1 whole, slots {SLOT_BASE} to {SLOT_BASE + 2} on banks 0, 2 "
                         f"and 3, slot {SLOT_BASE + 3} on bank 1 again, all with one table (UE 2 with 3 CBs and UE 9 "
                         "with 2, symbols 1 to 3, DMRS over all of symbol 1); rx clock lost for "
                         f"{CLOCK_LONG_US:.0f} us after {cut_after} words of slot {SLOT_BASE}'s first frame, nothing "
                         f"more of slots {SLOT_BASE} and {SLOT_BASE + 1} sent")
    builder.notes.append(f"CONTROL = 0x21 from 0.4 us before to 0.8 us after slot {SLOT_BASE + 2}'s first frame "
                         "starts at the pins (search runs) or 1.42 to 2.2 us after it (sweep runs), 0x01 5 to 15 us "
                         f"later; slot {SLOT_BASE + 2}'s frames of symbol 1 are turned away or lost with the RX FIFO "
                         "or taken before the hold, its later frames arrive after the release, and every CB of slots "
                         f"{SLOT_BASE} to {SLOT_BASE + 2} must leave exactly once as an abort frame")
    return builder


def after_loss_runs(builder):
    first = sent_frame(builder, SLOT_BASE + 2, 1, 2)
    runs = {}
    for family, points in (("search", SEARCH_HOLDS), ("sweep", SWEEP_HOLDS)):
        for hold_us, release_us in points:
            plusargs, hold = timed_hold(builder, pin_bit(builder, first.start), hold_us, None, release_us)
            name = f"walk_reset_after_loss_{family}_{f'{hold_us:g}'.replace('.', 'p').replace('-', 'm')}us"
            runs[name] = (plusargs, hold)
    return runs


# FILES OF EACH RUN
# The first run's expected and input files stand in the case folder. A later
# run's files go under runs/<run>/ where they differ, and tools/run_cases.py
# puts them in place for that run.
RUN_FILES = ("tables.spi", "rx_lanes.hex", "rx_clock.txt", "expected_frames.txt", "expected_counters.txt")


def place_run_files(folder, scratch):
    """scratch maps each run, in order, to a folder of its files."""
    first, *others = scratch.items()
    for file in RUN_FILES:
        if (first[1] / file).is_file():
            shutil.copy(first[1] / file, folder / file)
    shutil.rmtree(folder / "runs", ignore_errors=True)
    for run, files in others:
        for file in RUN_FILES:
            if (files / file).is_file() and (files / file).read_bytes() != (folder / file).read_bytes():
                (folder / "runs" / run).mkdir(parents=True, exist_ok=True)
                shutil.copy(files / file, folder / "runs" / run / file)


def hold_run_files(folder, runs, scratch, unchecked=None):
    """The model's expected files for each run, with that run's walk hold."""
    files = {}
    for run, (_, hold) in runs.items():
        files[run] = Path(scratch) / run
        files[run].mkdir()
        write_hold_expected(folder, files[run], hold, unchecked)
    return files


def write_hold_expected(case, folder, hold, unchecked=None):
    result = chain.run_case(case, holds=[hold])
    result.unchecked.update(unchecked or {})
    chain.write_expected_frames(folder / "expected_frames.txt", result.outputs)
    chain.write_expected_counters(folder / "expected_counters.txt", result.counters, result.unchecked)


def variant_hold_run_files(runs, command, scratch):
    """Each run's input files from a builder of its own, and the model's expected files with its walk hold."""
    files = {}
    for run, (builder, _, hold) in runs.items():
        files[run] = Path(scratch) / run
        builder.write(files[run], command, run_model=False)
        write_hold_expected(files[run], files[run], hold)
    return files


def variant_run_files(variants, command, scratch):
    """Each run's input and expected files, from a builder of its own."""
    files = {}
    for run, builder in variants.items():
        files[run] = Path(scratch) / run
        builder.build()
        builder.write(files[run], command)
    return files


# Cases whose runs differ in their walk hold, cases whose runs differ in
# their input, and cases whose runs differ in both
WALK_RESETS = {
    "walk_reset_unsent_cp": unsent_cp_runs,
    "walk_reset_unsent_tp": unsent_tp_runs,
    "walk_reset_after_loss": after_loss_runs,
}
INPUT_VARIANTS = {
    "loss_three_slots_full": loss_three_slots_variants,
}
HOLD_VARIANTS = {
    "walk_reset_whole_slot": whole_slot_runs,
}

# Counters of the walk reset cases that the documents leave open. Slot n+2
# loses its frames to the hold while the lost-slot search is still due, and
# the documents do not say whether it is then logged as code 6, for the loss,
# or as code 3, as a slot that the walker kept.
HOLD_UNCHECKED = {
    "walk_reset_after_loss": {
        "sequence_errors": "slot n+2 may be logged as code 3 or 6, and only code 3 counts a sequence error",
    },
}


def slot_middles(builder):
    """rx word index in the middle of each slot's middle frame, where a reset test strikes."""
    middles = []
    for plan in builder.slots:
        frames = [frame for frame in builder.writer.frames if frame.header.slot == plan.number & 0xFFFF]
        if frames:
            frame = frames[len(frames) // 2]
            middles.append((frame.start + frame.end) // 2)
    return middles


CASES = {
    "smoke_qpsk": case_smoke_qpsk,
    "reset_base": case_reset_base,
    "pacing_line_rate": case_pacing_line_rate,
    "pacing_overflow": case_pacing_overflow,
    "empty_symbols": case_empty_symbols,
    "mask_one_layer": case_mask_one_layer,
    "tp_crc_next_slot": case_tp_crc_next_slot,
    "tp_length_next_slot": case_tp_length_next_slot,
    "tp_rx_hold_next_slot": case_tp_rx_hold_next_slot,
    "first_frame_order": case_first_frame_order,
    "first_frame_prb_zero": case_first_frame_prb_zero,
    "first_frame_crc": case_first_frame_crc,
    "first_frame_descriptors": case_first_frame_descriptors,
    "first_frame_clock": case_first_frame_clock,
    "first_frame_clock_early": case_first_frame_clock_early,
    "prb_count_over": case_prb_count_over,
    "align_loss_count": case_align_loss_count,
    "first_slot_clock": case_first_slot_clock,
    "clock_two_slots": case_clock_two_slots,
    "first_slot_frame_lost": case_first_slot_frame_lost,
    "walk_hold_next_slot": case_walk_hold_next_slot,
    "core_hold_next_slot": case_core_hold_next_slot,
    "tp_walk_hold": case_tp_walk_hold,
    "walk_reset_unsent_cp": case_walk_reset_unsent_cp,
    "walk_reset_unsent_tp": case_walk_reset_unsent_tp,
    "loss_three_slots_full": case_loss_three_slots_full,
    "walk_reset_whole_slot": case_walk_reset_whole_slot,
    "walk_reset_after_loss": case_walk_reset_after_loss,
}

# Checks that the testbench adds to the model's files. The model logs only CRC
# and length errors, so a case with another logged event names the code it
# must find. The model does not follow the lanes' relock after an alignment
# loss, so that case checks that every code 9 entry is counted.
TESTBENCH_PLUSARGS = {
    "tp_rx_hold_next_slot": rx_hold_plusargs,
    "first_frame_order": lambda builder: ["+expect_log_code=3"],
    "first_frame_descriptors": lambda builder: ["+expect_log_code=10"],
    "first_frame_clock": lambda builder: ["+expect_log_code=6"],
    "first_frame_clock_early": lambda builder: ["+expect_log_code=6"],
    "align_loss_count": lambda builder: ["+expect_log_code=9", "+log_count_code=9", "+log_count_counter=b4"],
    "walk_hold_next_slot": walk_hold_plusargs,
    "core_hold_next_slot": core_hold_plusargs,
    "tp_walk_hold": lambda builder: ["+relaxed", f"+recover_slot={SLOT_BASE + 1}", "+reset_kind=walk"],
    "walk_reset_whole_slot": lambda builder: ["+expect_sticky=8"],
    "walk_reset_after_loss": lambda builder: ["+expect_sticky=8"],
}

# Error log that the testbench requires where the model logs nothing: the
# entries in order (code, slot, symbol and UE, None for any field) and entries
# that must not appear.
TESTBENCH_LOG = {
    "first_slot_clock": lambda builder: {"entries": [[6, SLOT_BASE, None, None]]},
    "clock_two_slots": lambda builder: {"entries": [[6, SLOT_BASE, None, None], [6, SLOT_BASE + 1, None, None]]},
    "first_slot_frame_lost": lambda builder: {"entries": [[3, SLOT_BASE, None, None]]},
    "walk_hold_next_slot": lambda builder: {"absent": [[None, SLOT_BASE + 1, None, None], [4, None, None, None]]},
    "tp_walk_hold": lambda builder: {"entries": [[3, SLOT_BASE, None, None]]},
    "walk_reset_unsent_cp": lambda builder: {"entries": [[3, SLOT_BASE, None, None]]},
    "walk_reset_unsent_tp": lambda builder: {"entries": [[3, SLOT_BASE, None, None]]},
    "loss_three_slots_full": lambda builder: {"entries": [[6, SLOT_BASE + n, None, None] for n in range(3)]},
    "walk_reset_whole_slot": lambda builder: {"entries": [[3, SLOT_BASE, None, None]]},
    "walk_reset_after_loss": lambda builder: {"entries": [[6, SLOT_BASE, None, None], [6, SLOT_BASE + 1, None, None],
                                                          [None, SLOT_BASE + 2, None, None]]},
}

# Counters that every run of a relaxed case checks
TESTBENCH_COUNTERS = {
    "walk_hold_next_slot": HOLD_COUNTERS,
    "tp_walk_hold": HOLD_COUNTERS,
}

# Slots that a case drops whole where the model goes on with them, and the
# counters that the documents then leave open
DROPPED_WHOLE = {
    "core_hold_next_slot": ({SLOT_BASE, SLOT_BASE + 1}, CORE_HOLD_UNCHECKED),
}

# Cases run more than once, each run with its own testbench arguments. The
# slot without its first frame is also run with the rx clock starting 2 us
# after reset_n, which leaves the walker a link loss from before the counter
# clear of the setup.
TESTBENCH_RUNS = {
    "first_slot_frame_lost": lambda builder: {
        "first_slot_frame_lost": [],
        "first_slot_frame_lost_rx_late": ["+rx_clock_start_ns=2000"],
    },
    "walk_hold_next_slot": walk_hold_runs,
    "core_hold_next_slot": core_hold_runs,
    "tp_walk_hold": tp_walk_hold_runs,
    "walk_reset_unsent_cp": lambda builder: {run: plusargs for run, (plusargs, _) in unsent_cp_runs(builder).items()},
    "walk_reset_unsent_tp": lambda builder: {run: plusargs for run, (plusargs, _) in unsent_tp_runs(builder).items()},
    "loss_three_slots_full": lambda builder: {run: [] for run in loss_three_slots_variants()},
    "walk_reset_whole_slot": lambda builder: {run: plusargs for run, (_, plusargs, _) in whole_slot_runs().items()},
    "walk_reset_after_loss": lambda builder: {run: plusargs for run, (plusargs, _) in after_loss_runs(builder).items()},
}

# Cases that break the pacing rule: expected frames from the paced twin, and the
# testbench arguments that check the slot drop instead of the model's frames.
TWIN_CASES = {"pacing_overflow"}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names, all when none")
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args(argv)
    for name in arguments.cases or CASES:
        if name not in CASES:
            print(f"gen_cases: unknown case {name}", file=sys.stderr)
            return 2
        builder = CASES[name]()
        twin = paced_twin(builder) if name in TWIN_CASES else None
        builder.build()
        folder = Path(arguments.out) / name
        command = f"python3 tb/top/gen_cases.py {name} --out {shlex.quote(arguments.out)}"
        if twin is None:
            result = builder.write(folder, command)
        else:
            twin.build()
            with tempfile.TemporaryDirectory() as scratch:
                result = twin.write(scratch, command)
                builder.write(folder, command, run_model=False)
                for file in ("expected_frames.txt", "expected_counters.txt"):
                    shutil.copy(Path(scratch) / file, folder / file)

        # The builder names the model's generator as the writer, so point at this script instead.
        manifest_path = folder / "manifest.json"
        manifest = json.loads(manifest_path.read_text())
        manifest["generated_by"] = "tb/top/gen_cases.py with the model's generator, do not edit; " \
                                   "rerun the command from the repository root"
        manifest["slot_middle_words"] = slot_middles(builder)
        if name in TESTBENCH_PLUSARGS:
            manifest["testbench_plusargs"] = TESTBENCH_PLUSARGS[name](builder)
        if name in TESTBENCH_LOG:
            manifest["testbench_log"] = TESTBENCH_LOG[name](builder)
        if name in TESTBENCH_RUNS:
            manifest["testbench_runs"] = TESTBENCH_RUNS[name](builder)
        if name in TESTBENCH_COUNTERS:
            manifest["testbench_counters"] = TESTBENCH_COUNTERS[name]
        if name in DROPPED_WHOLE:
            slots, unchecked = DROPPED_WHOLE[name]
            manifest["expected_frames"], manifest["expected_aborts"] = drop_whole(folder, slots, unchecked)
            manifest["expected_files"] = (f"the model's, with every CB of slots {sorted(slots)} made an abort frame "
                                          "and the counters that follow")
        if name in WALK_RESETS or name in INPUT_VARIANTS or name in HOLD_VARIANTS:
            with tempfile.TemporaryDirectory() as scratch:
                if name in WALK_RESETS:
                    files = hold_run_files(folder, WALK_RESETS[name](builder), scratch, HOLD_UNCHECKED.get(name))
                elif name in HOLD_VARIANTS:
                    files = variant_hold_run_files(HOLD_VARIANTS[name](), command, scratch)
                else:
                    files = variant_run_files(INPUT_VARIANTS[name](), command, scratch)
                place_run_files(folder, files)
            frames = chain.read_expected_frames(folder / "expected_frames.txt")
            manifest["expected_frames"] = len(frames)
            manifest["expected_aborts"] = sum(1 for frame in frames if frame.abort)
            manifest["expected_files"] = ("the model's for the first run, and under runs/ the files of a later run "
                                          "that differ from them")
        if twin is not None:
            dropped = [plan.number for plan in builder.slots if plan.unpaced]
            manifest["expected_frames"] = len(result.outputs)
            manifest["expected_files"] = ("from the same slots with every slot paced; slots "
                                          f"{dropped} may end in a drop, so their CBs are checked as data or abort")
            manifest["testbench_plusargs"] = ["+relaxed", f"+recover_slot={builder.slots[-1].number}",
                                              "+expect_log_code=5", "+expect_counter=94"]
        manifest_path.write_text(json.dumps(manifest, indent=2) + "\n")
        aborts = manifest.get("expected_aborts", sum(1 for record in result.outputs if record.frame.abort))
        print(f"{folder}: {len(builder.writer.words())} rx words, {manifest['expected_frames']} output frames, "
              f"{aborts} aborts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
