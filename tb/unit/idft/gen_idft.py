#!/usr/bin/env python3
import argparse
import pathlib

import numpy as np

from model.idft import LENGTHS, idft_fixed, ptrs_positions, qam_symbol

SYMBOL_CYCLES = 4388  # core cycles per symbol period
SLOT_SAMPLES = 6552   # transform-precoded samples per symbol, both layers
PTRS_CODES = {(2, 2): (0, 0), (2, 4): (0, 1), (4, 2): (1, 0), (4, 4): (1, 1), (8, 4): (2, 1)}
ORDERS = ((3240, 36, 3240, 36), (2880, 384, 2880, 384))


class Writer:
    """Collects the cycle-by-cycle input entries and the expected output items."""

    def __init__(self):
        self.entries = []       # (idle cycles before, fields)
        self.items = []         # expected RE and token items in output order
        self.idle = 0
        self.cycles = 0
        self.counters = {}
        self.walker = False     # three entries in four cycles, the walker's pace

    def wait_until(self, cycle):
        if cycle > self.cycles:
            self.idle += cycle - self.cycles
            self.cycles = cycle

    def entry(self, fields, in_reset=False):
        if self.walker and self.cycles % 4 == 3:
            self.idle += 1
            self.cycles += 1
        self.entries.append((-1 if in_reset else self.idle, fields))
        self.idle = 0
        self.cycles += 1

    def wait_outputs(self, count):
        """No input until this many items of the segment have come out."""
        self.entries.append((-2, dict(count=count, idle=self.idle)))
        self.idle = 0

    def reset(self, cycles=0):
        """Ends the segment of expected items. With cycles, a reset with no input
        is asserted here, and without, the reset that a cut frame asserted ends
        here. The next entry comes in the first cycle after the reset."""
        if cycles:
            self.entries.append((-3, dict(count=cycles, idle=self.idle)))
        self.items.append(dict(token=-1))
        self.idle = 0
        self.cycles = 0
        self.counters = {ue: 0 for ue in range(16)}

    def frame(self, rng, ue, parity, symbol, m, slot_start, qm, llr_scale, ptrs, kind="qam", cut=None):
        if kind == "qam":
            i, q = qam_symbol(rng, m)
        elif kind == "uniform":
            i, q = rng.integers(-2048, 2048, size=(2, m))
        else:
            i = np.full(m, 2047, dtype=np.int64)
            q = np.full(m, -2048, dtype=np.int64)
        sinr_min = int(rng.integers(0, 65536))
        timestamp = int(rng.integers(0, 65536))
        groups, samples = ptrs if ptrs else (2, 2)
        group_code, sample_code = PTRS_CODES[(groups, samples)]

        for n in range(m // 2):
            if cut and n == cut[0] + cut[1]:
                break
            self.entry(in_reset=bool(cut) and n >= cut[0], fields=dict(
                valid=3, i0=i[2 * n], q0=q[2 * n], i1=i[2 * n + 1], q1=q[2 * n + 1],
                ue=ue, parity=parity, symbol=symbol, slot_start=int(slot_start and n == 0),
                first=int(n == 0), last=int(n == m // 2 - 1), token=0, good=0, timestamp=0,
                qm=qm, llr_scale=llr_scale, prb_count=m // 12, ptrs_enable=int(bool(ptrs)),
                ptrs_groups=group_code, ptrs_samples=sample_code,
                sinr_min=sinr_min if n == m // 2 - 1 else 0))
        if not cut:
            self.entry(dict(
                valid=0, i0=0, q0=0, i1=0, q1=0, ue=ue, parity=parity, symbol=symbol, slot_start=0,
                first=0, last=0, token=1, good=1, timestamp=timestamp, qm=qm, llr_scale=llr_scale,
                prb_count=m // 12, ptrs_enable=0, ptrs_groups=0, ptrs_samples=0, sinr_min=0))

        # The items of a cut frame stay in the segment, and the reset drops them with the rest.
        out_i, out_q = idft_fixed(i, q)
        keep = np.ones(m, dtype=bool)
        if ptrs:
            keep[ptrs_positions(m, groups, samples)] = False
        if slot_start:
            self.counters[ue] = 0
        for k in np.flatnonzero(keep):
            self.items.append(dict(
                token=0, i=out_i[k], q=out_q[k], cw_index=self.counters[ue], sinr=sinr_min, ue=ue,
                parity=parity, symbol=symbol, qm=qm, llr_scale=llr_scale,
                slot_start=int(slot_start and self.counters[ue] == 0), good=0, timestamp=0))
            self.counters[ue] += 1
        self.items.append(dict(
            token=1, i=0, q=0, cw_index=0, sinr=0, ue=ue, parity=parity, symbol=symbol, qm=qm,
            llr_scale=llr_scale, slot_start=0, good=1, timestamp=timestamp))

    def masked_frame(self, rng, ue, parity, symbol, qm, llr_scale):
        """A symbol whose REs are all removed (DMRS) sends only its token."""
        timestamp = int(rng.integers(0, 65536))
        self.entry(dict(
            valid=0, i0=0, q0=0, i1=0, q1=0, ue=ue, parity=parity, symbol=symbol, slot_start=0,
            first=0, last=0, token=1, good=1, timestamp=timestamp, qm=qm, llr_scale=llr_scale,
            prb_count=0, ptrs_enable=0, ptrs_groups=0, ptrs_samples=0, sinr_min=0))
        self.items.append(dict(
            token=1, i=0, q=0, cw_index=0, sinr=0, ue=ue, parity=parity, symbol=symbol, qm=qm,
            llr_scale=llr_scale, slot_start=0, good=1, timestamp=timestamp))

    def abort(self, rng, parity):
        timestamp = int(rng.integers(0, 65536))
        self.entry(dict(
            valid=0, i0=0, q0=0, i1=0, q1=0, ue=0, parity=parity, symbol=0, slot_start=0, first=0,
            last=0, token=1, good=0, timestamp=timestamp, qm=0, llr_scale=0, prb_count=0,
            ptrs_enable=0, ptrs_groups=0, ptrs_samples=0, sinr_min=0))
        self.items.append(dict(
            token=1, i=0, q=0, cw_index=0, sinr=0, ue=0, parity=parity, symbol=0, qm=0,
            llr_scale=0, slot_start=0, good=0, timestamp=timestamp))


def random_ptrs(rng, m):
    if rng.random() < 0.4:
        return None
    options = [key for key in PTRS_CODES if not (key == (4, 4) and m < 24 or key == (8, 4) and m < 36)]
    return options[rng.integers(len(options))]


def next_symbol(writer):
    writer.wait_until(writer.cycles + (-writer.cycles) % SYMBOL_CYCLES)


def add_slot(writer, rng, slot, ues, symbols, dmrs_symbol=None):
    """Frames of one slot, symbol by symbol and UE by UE, each symbol at the start of its period."""
    parity = slot & 1
    for symbol in range(symbols):
        next_symbol(writer)
        for ue, (m, qm, llr_scale, ptrs, kind) in sorted(ues.items()):
            if symbol == dmrs_symbol:
                writer.masked_frame(rng, ue, parity, symbol, qm, llr_scale)
            else:
                writer.frame(rng, ue, parity, symbol, m, symbol == 0, qm, llr_scale,
                             ptrs[symbol] if ptrs else None, kind)


def build(rng, quick):
    writer = Writer()
    lengths = [12, 36, 60, 384, 3240] if quick else list(LENGTHS)
    order = list(rng.permutation(lengths))

    # EVERY LENGTH
    # Long transforms packed into a symbol at an unbroken 2 samples a cycle
    # can exceed the capacities, which hold at the walker's pace.
    writer.walker = True
    slot = 0
    while order:
        ues = {}
        used = 0
        while order and len(ues) < 16 and used + order[0] <= SLOT_SAMPLES:
            m = int(order.pop(0))
            used += m
            kind = "qam" if rng.random() < 0.85 else str(rng.choice(["uniform", "constant"]))
            ues[len(ues)] = (m, int(rng.choice([1, 2, 4, 6, 8])), int(rng.integers(0, 256)),
                             [random_ptrs(rng, m) for _ in range(3)], kind)
        add_slot(writer, rng, slot, ues, 3, dmrs_symbol=1)
        if slot == 1:
            writer.abort(rng, slot & 1)
        slot += 1

    # MIXED ORDERS BACK TO BACK
    writer.walker = False
    for lengths_in_order in ORDERS:
        ues = {}
        for ue, m in enumerate(lengths_in_order):
            ptrs = [None, (8, 4) if m >= 36 else (2, 2), (2, 2)]
            ues[ue] = (m, int(rng.choice([1, 2, 4, 6, 8])), int(rng.integers(0, 256)), ptrs, "qam")
        add_slot(writer, rng, slot, ues, 1 if quick else 3)
        slot += 1
    return writer


def build_resets(rng):
    writer = Writer()

    def ue(m, ptrs=None):
        return (m, int(rng.choice([1, 2, 4, 6, 8])), int(rng.integers(0, 256)), [ptrs] * 3, "qam")

    def cut_frame(ue_number, parity, symbol, m, slot_start, cut):
        _, qm, llr_scale, _, _ = ue(m)
        writer.frame(rng, ue_number, parity, symbol, m, slot_start, qm, llr_scale, None, cut=cut)

    # LONG TRANSFORM CUT IN ITS INPUT
    add_slot(writer, rng, 0, {0: ue(3240), 1: ue(36, (2, 2))}, 1)
    next_symbol(writer)
    cut_frame(0, 0, 1, 3240, False, (810, 3))
    writer.reset()

    # SHORT TRANSFORM BEHIND A LONG ONE, CUT IN ITS INPUT
    add_slot(writer, rng, 1, {0: ue(3240, (8, 4))}, 1)
    cut_frame(1, 1, 0, 36, True, (9, 2))
    writer.reset()

    # LONG TRANSFORM CUT IN ITS OUTPUT, SHORT ONE WAITING
    add_slot(writer, rng, 2, {0: ue(3240), 1: ue(36)}, 1)
    writer.wait_outputs(1000)
    writer.reset(4)

    # TOKENS FIRST, THEN A CUT IN THE MIDDLE OF THE WORK
    add_slot(writer, rng, 3, {0: ue(3240), 1: ue(36), 2: ue(3240, (4, 4)), 3: ue(36)}, 2, dmrs_symbol=0)
    writer.wait_until(writer.cycles + 600)
    writer.reset(1)

    # CLEAN SLOT
    ptrs = [(2, 2), None, (4, 2)]
    add_slot(writer, rng, 4, {0: (3240, 2, 100, ptrs, "qam"), 1: (36, 1, 200, ptrs, "qam"),
                              2: (384, 8, 50, ptrs, "uniform"), 3: (12, 4, 30, [None] * 3, "qam")},
             3, dmrs_symbol=1)
    return writer


ENTRY_FIELDS = ("valid", "i0", "q0", "i1", "q1", "ue", "parity", "symbol", "slot_start", "first",
                "last", "token", "good", "timestamp", "qm", "llr_scale", "prb_count", "ptrs_enable",
                "ptrs_groups", "ptrs_samples", "sinr_min")
ITEM_FIELDS = ("token", "i", "q", "cw_index", "sinr", "ue", "parity", "symbol", "qm", "llr_scale",
               "slot_start", "good", "timestamp")


def main():
    parser = argparse.ArgumentParser(description="stimulus and expected output for the IDFT testbench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true", help="five lengths and one symbol per order")
    parser.add_argument("--resets", action="store_true", help="resets in mid-traffic instead of the lengths")
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected sample, to show that the testbench fails")
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    writer = build_resets(rng) if arguments.resets else build(rng, arguments.quick)
    if arguments.corrupt:
        # With resets the changed sample is the first one after the second reset.
        if arguments.resets:
            first = [n for n, item in enumerate(writer.items) if item["token"] == -1][1]
        else:
            first = len(writer.items) // 2
        item = next(item for item in writer.items[first:] if item["token"] == 0)
        item["i"] = item["i"] + 1 if item["i"] < 2047 else 2046

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    # Lines of -2 (wait for outputs) and -3 (reset with no input) carry a count
    # and the idle cycles ahead of them. A segment of expected items ends with
    # a line whose token field is -1.
    with open(out / "stimulus.txt", "w") as stimulus:
        for idle, fields in writer.entries:
            if idle < -1:
                values = [idle, fields["count"], fields["idle"]] + [0] * (len(ENTRY_FIELDS) - 2)
            else:
                values = [idle] + [fields[f] for f in ENTRY_FIELDS]
            stimulus.write(" ".join(str(int(v)) for v in values) + "\n")
    with open(out / "expected.txt", "w") as expected:
        for item in writer.items:
            expected.write(" ".join(str(int(item.get(f, 0))) for f in ITEM_FIELDS) + "\n")
    samples = sum(1 for item in writer.items if item["token"] == 0)
    tokens = sum(1 for item in writer.items if item["token"] == 1)
    resets = len(writer.items) - samples - tokens
    entries = sum(1 for idle, _ in writer.entries if idle >= -1)
    print(f"gen_idft: {entries} entries, {samples} samples, {tokens} tokens "
          f"and {resets} resets, in {out}")


if __name__ == "__main__":
    main()
