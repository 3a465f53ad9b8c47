#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "tools"))

from model.idft_dif import LENGTHS, POSITIONS, idft_fixed, position_plan, ptrs_positions, qam_symbol  # noqa: E402
import idft_schedule  # noqa: E402

SYMBOL_CYCLES = 4388.57   # core cycles per symbol period
SYMBOL_SAMPLES = 6552     # transform-precoded samples per symbol, both layers
LATENCY_BOUND = 3240      # last input pair to last output sample
MODEL_TOLERANCE = 2       # RTL latency against the schedule model, per transform
PTRS_CODES = {(2, 2): (0, 0), (2, 4): (0, 1), (4, 2): (1, 0), (4, 4): (1, 1), (8, 4): (2, 1)}
ENTRY_FIELDS = ("valid", "i0", "q0", "i1", "q1", "ue", "parity", "symbol", "slot_start", "first",
                "last", "token", "good", "timestamp", "qm", "llr_scale", "prb_count", "ptrs_enable",
                "ptrs_groups", "ptrs_samples", "sinr_min")
ITEM_FIELDS = ("token", "i", "q", "cw_index", "sinr", "ue", "parity", "symbol", "qm", "llr_scale",
               "slot_start", "good", "timestamp")
PLAN_TABLE = pathlib.Path(__file__).resolve().parents[3] / "doc" / "idft" / "plan.rst"


def plan_table():
    """Latency and period excess of every length, as the specification tabulates them."""
    rows = {}
    for line in PLAN_TABLE.read_text().splitlines():
        match = re.match(r"^(\d+)\s+((?:[2-5-] ){6}[2-5-])\s+(\d+)\s+(\d+)\s+(\d+)\s+(-?\d+)\s+(\d+)\s*$", line)
        if match:
            m, d, p, latency, period = (int(match.group(n)) for n in (1, 3, 4, 5, 7))
            if latency != m // 2 + d + p:
                raise SystemExit(f"gen_idft: plan table row of M = {m} has latency {latency},"
                                 f" not M/2 + D + P = {m // 2 + d + p}")
            rows[m] = (latency, period)
    if sorted(rows) != sorted(LENGTHS):
        raise SystemExit(f"gen_idft: plan table has {len(rows)} rows, not the {len(LENGTHS)} lengths")
    return rows


class Writer:
    """Input entries with their cycles, expected output items and the timing checks of one run."""

    def __init__(self, rng):
        self.rng = rng
        self.lines = []         # stimulus lines in order
        self.items = []         # expected items in output order, token -1 ends a reset segment
        self.timing = []        # timing check lines and output hold windows
        self.cycle = 0          # next free input cycle of the group
        self.last = -1          # cycle of the last entry written
        self.group = []         # (transform, m, pair cycles) since the last drain
        self.segment = 0        # index of the first item of the reset segment
        self.transforms = 0
        self.overflows = 0
        self.drained_overflows = 0
        self.counters = {ue: 0 for ue in range(16)}
        self.open_key = None    # UE, parity and symbol of the transform that takes samples
        self.cut_key = None     # a cut frame whose own token is forced bad if it comes next

    # INPUT CYCLES
    def walker(self):
        while self.cycle % 4 == 3:
            self.cycle += 1

    def wait_until(self, cycle):
        self.cycle = max(self.cycle, cycle)

    def next_symbol(self):
        index = int(np.ceil(self.cycle / SYMBOL_CYCLES - 1e-9))
        self.wait_until(int(np.ceil(index * SYMBOL_CYCLES)))

    def entry(self, fields, mark=-1, in_reset=False):
        idle = self.cycle - self.last - 1
        code = -1 if in_reset else idle
        if in_reset and idle:
            raise ValueError("an entry in reset follows the one before it directly")
        self.lines.append([code] + [int(fields[f]) for f in ENTRY_FIELDS] + [mark])
        self.last = self.cycle
        self.cycle += 1

    def special(self, code, count, idle=None, overflows=-1):
        if idle is None:
            idle = max(0, self.cycle - self.last - 1)
        self.lines.append([code, count, idle, overflows] + [0] * (len(ENTRY_FIELDS) - 3) + [-1])
        self.cycle = 0
        self.last = -1

    def drain(self, timed=True, model=True, idle=16):
        """No input until every item so far has come out, then a fresh group of transforms. A timed
        group is held to the latency bound, and with model also to the schedule model."""
        if timed and self.group:
            result = idft_schedule.run([(m, np.array(cycles)) for _, m, cycles in self.group])
            for (transform, m, _), row in zip(self.group, result["transforms"]):
                latency = row["latency"] if model else -1
                self.timing.append(f"L {transform} {m} {latency} {MODEL_TOLERANCE} {LATENCY_BOUND}")
        self.group = []
        self.special(-2, len(self.items) - self.segment, idle, self.overflows - self.drained_overflows)
        self.drained_overflows = self.overflows

    def hold_output(self, on):
        self.special(-4, int(on))

    def hold_until_overflow(self):
        self.special(-4, 2)

    def reset(self, cycles=0):
        """Ends the reset segment. With cycles, reset is asserted here with no input, and without,
        the entries marked in_reset asserted it. The next entry comes in the first cycle after."""
        if cycles:
            self.special(-3, cycles)
        else:
            self.cycle = 0
            self.last = -1
        self.items.append(dict(token=-1))
        self.segment = len(self.items)
        self.group = []
        self.counters = {ue: 0 for ue in range(16)}
        self.open_key = None
        self.cut_key = None

    # FRAMES AND TOKENS
    def samples(self, m, kind):
        if kind == "qam":
            return qam_symbol(self.rng, m)
        if kind == "uniform":
            return self.rng.integers(-2048, 2048, size=(2, m))
        return np.full(m, 2047, dtype=np.int64), np.full(m, -2048, dtype=np.int64)

    def frame(self, ue, parity, symbol, m, slot_start=False, qm=2, llr_scale=64, ptrs=None,
              kind="qam", pace="full", pairs=None, last_at=None, reset_at=None, expect=True,
              losable=False, moved_start=False):
        """One transform-precoded frame. pairs cuts it after that many pairs with no last entry,
        and last_at sends the last entry early. With reset_at, the pairs from there up to pairs
        are offered in reset, and the frame's items stay expected for the reset to drop. A losable
        frame may be lost in the reorder memory, and moved_start expects the slot start of a cut
        or lost frame ahead of it on its first sample."""
        i, q = self.samples(m, kind)
        sinr_min = int(self.rng.integers(0, 65536))
        groups, per_group = ptrs if ptrs else (2, 2)
        group_code, sample_code = PTRS_CODES[(groups, per_group)]
        transform = self.transforms
        self.transforms += 1
        sent = m // 2 if pairs is None else pairs
        ends = m // 2 - 1 if last_at is None else last_at

        # A first entry ends the wait for a cut frame's own token, and a short last entry starts one.
        self.cut_key = (ue, parity, symbol) if last_at is not None and sent > last_at else None
        self.open_key = (ue, parity, symbol) if sent <= ends else None
        cycles = []
        for n in range(min(sent, ends + 1)):
            if pace == "walker":
                self.walker()
            whole = pairs is None and last_at is None
            cycles.append(self.cycle)
            self.entry(mark=transform if whole and n == ends else -1,
                       in_reset=reset_at is not None and n >= reset_at, fields=dict(
                           valid=3, i0=i[2 * n], q0=q[2 * n], i1=i[2 * n + 1], q1=q[2 * n + 1],
                           ue=ue, parity=parity, symbol=symbol, slot_start=int(slot_start and n == 0),
                           first=int(n == 0), last=int(n == ends), token=0, good=0, timestamp=0,
                           qm=qm, llr_scale=llr_scale, prb_count=m // 12, ptrs_enable=int(bool(ptrs)),
                           ptrs_groups=group_code, ptrs_samples=sample_code,
                           sinr_min=sinr_min if n == ends else 0))
        if reset_at is None and (pairs is not None or last_at is not None):
            return None
        if reset_at is None:
            self.group.append((transform, m, cycles))

        # The items of a frame cut by a reset stay in its segment, and the reset drops them.
        if not expect:
            return None
        out_i, out_q = idft_fixed(i, q)
        keep = np.ones(m, dtype=bool)
        if ptrs:
            keep[ptrs_positions(m, groups, per_group)] = False
        starts = slot_start or moved_start
        if starts:
            self.counters[ue] = 0
        kept = np.flatnonzero(keep)
        for k in kept:
            self.items.append(dict(
                token=2 if losable else 0, i=out_i[k], q=out_q[k], cw_index=self.counters[ue],
                sinr=sinr_min, ue=ue, parity=parity, symbol=symbol, qm=qm, llr_scale=llr_scale,
                slot_start=int(starts and self.counters[ue] == 0), good=0, timestamp=0,
                mark=transform if k == kept[-1] else -1))
            self.counters[ue] += 1
        return transform

    def token(self, ue, parity, symbol, good=1, expect_good=None, pace="full", queue=None, losable=False,
              slot_start=False):
        """A verdict token, expected as the verdict rule gives it unless expect_good says otherwise. The
        token of a losable frame is expected as sent if the frame's samples came out, and bad otherwise."""
        if slot_start and not good:
            raise ValueError("a bad token carries no slot start")
        timestamp = int(self.rng.integers(0, 65536))
        fields = dict(valid=0, i0=0, q0=0, i1=0, q1=0, ue=ue, parity=parity, symbol=symbol,
                      slot_start=int(slot_start), first=0, last=0, token=1, good=good, timestamp=timestamp,
                      qm=0, llr_scale=0, prb_count=0, ptrs_enable=0, ptrs_groups=0, ptrs_samples=0,
                      sinr_min=0)
        item = dict(token=3 if losable else 1, ue=ue, parity=parity, symbol=symbol, slot_start=int(slot_start),
                    timestamp=timestamp)
        if queue is not None:
            queue.append((fields, item, expect_good))
            return
        if pace == "walker":
            self.walker()
        self.send_token(fields, item, expect_good)

    def verdict(self, key):
        """True when the path forces this token bad: the open transform's own token, or a cut frame's
        own token with no first entry since the cut. Any other token leaves as sent."""
        forced = key in (self.open_key, self.cut_key)
        if self.open_key is not None and key != self.open_key:
            self.cut_key = self.open_key
        elif forced:
            self.cut_key = None
        self.open_key = None
        return forced

    def send_token(self, fields, item, expect_good):
        forced = self.verdict((fields["ue"], fields["parity"], fields["symbol"]))
        if forced and (expect_good or fields["slot_start"]):
            raise ValueError(f"token of UE {fields['ue']}, parity {fields['parity']}, symbol {fields['symbol']}"
                             " is a cut frame's own, which the path forces bad")
        item["good"] = 0 if forced else fields["good"] if expect_good is None else expect_good
        if fields["slot_start"]:
            self.counters[fields["ue"]] = 0
        self.entry(fields)
        self.items.append(item)

    def hold_window(self, first, last):
        """out_ready low from input cycle first to last, counted from the run's first input cycle."""
        self.timing.append(f"H {first} {last}")

    def tokens(self, queue):
        for fields, item, expect_good in queue:
            self.send_token(fields, item, expect_good)
        queue.clear()


def random_ptrs(rng, m):
    if rng.random() < 0.4:
        return None
    options = [key for key in PTRS_CODES if not (key == (4, 4) and m < 24 or key == (8, 4) and m < 36)]
    return options[rng.integers(len(options))]


def configuration(rng):
    return dict(qm=int(rng.choice([1, 2, 4, 6, 8])), llr_scale=int(rng.integers(0, 256)))


def slot_of(writer, slot, lengths, symbols=1, pace="walker", ptrs=False, kinds=("qam",)):
    """Symbols of one slot, each at the start of its period, UE by UE with a token behind every
    frame. A UE keeps its length and configuration over the slot, as the interface requires."""
    settings = [dict(configuration(writer.rng), kind=str(writer.rng.choice(kinds))) for _ in lengths]
    for symbol in range(symbols):
        writer.next_symbol()
        for ue, m in enumerate(lengths):
            writer.frame(ue, slot & 1, symbol, m, slot_start=symbol == 0,
                         ptrs=random_ptrs(writer.rng, m) if ptrs else None, pace=pace, **settings[ue])
            writer.token(ue, slot & 1, symbol, pace=pace)


# RUNS

def run_alone(writer):
    """Every length alone at a pair a cycle, latency against the plan table."""
    table = plan_table()
    for m in LENGTHS:
        kind = str(writer.rng.choice(["qam", "qam", "uniform", "constant"]))
        transform = writer.frame(0, 0, 0, m, slot_start=True, kind=kind, **configuration(writer.rng))
        writer.token(0, 0, 0)
        writer.timing.append(f"L {transform} {m} {table[m][0]} 0 {LATENCY_BOUND}")
        writer.group = []
        writer.drain(timed=False)


def run_period(writer):
    """Four frames of every length back to back at a pair a cycle, their tokens behind the fourth."""
    table = plan_table()
    for m in LENGTHS:
        queue = []
        transforms = []
        for ue in range(4):
            transforms.append(writer.frame(ue, 0, 0, m, slot_start=True, kind="uniform",
                                           **configuration(writer.rng)))
            writer.token(ue, 0, 0, queue=queue)
        writer.tokens(queue)
        writer.timing.append(f"P {m} {transforms[2]} {transforms[3]} {m // 2 + table[m][1]}")
        writer.drain()


def run_orders(writer):
    """Both mixed orders, 3,072 and 288, and a short transform behind two long ones."""
    orders = ((3240, 36, 3240, 36), (2880, 384, 2880, 384), (3072, 288, 3072, 288), (3240, 3240, 36))

    # WALKER PACE, FOUR SYMBOLS
    for slot, order in enumerate(orders):
        slot_of(writer, slot, order, 4)
        writer.drain()

    # UNBROKEN PAIR A CYCLE
    for slot, order in enumerate(orders):
        queue = []
        settings = [configuration(writer.rng) for _ in order]
        for symbol in range(4 if len(order) == 4 else 1):
            for ue, m in enumerate(order):
                writer.frame(ue, slot & 1, symbol, m, slot_start=symbol == 0, **settings[ue])
                writer.token(ue, slot & 1, symbol, queue=queue)
        writer.tokens(queue)
        writer.drain()


def run_slot(writer):
    """A whole slot of 3,072-point transforms on both layers, then random orders at the walker's pace."""
    slot_of(writer, 0, (3072, 3072), 14, kinds=("qam", "uniform"))
    writer.drain()

    # Random orders are held to the bound alone. The schedule model gives a token no output cycle,
    # so short transforms queued behind a long one leave a cycle per token later than it says.
    for slot in range(1, 7):
        lengths = []
        while len(lengths) < 16:
            m = int(writer.rng.choice(LENGTHS))
            if sum(lengths) + m > SYMBOL_SAMPLES:
                break
            lengths.append(m)
        slot_of(writer, slot, lengths, 2, ptrs=True, kinds=("qam", "qam", "uniform", "constant"))
        writer.drain(model=False)


def run_stalled(writer):
    """Every length with PTRS in slots of up to 16 UEs, masked symbols, an abort and two resets.
    The testbench stalls the output here, so only values are checked."""
    order = [int(m) for m in writer.rng.permutation(LENGTHS)]
    slot = 0
    while order:
        ues = []
        while order and len(ues) < 16 and sum(ues) + order[0] <= SYMBOL_SAMPLES:
            ues.append(order.pop(0))
        settings = [dict(configuration(writer.rng), kind=str(writer.rng.choice(["qam", "uniform", "constant"],
                                                                                p=[0.8, 0.1, 0.1])))
                    for _ in ues]
        for symbol in range(3):
            writer.next_symbol()
            for ue, m in enumerate(ues):
                setting = settings[ue]
                if symbol == 1:
                    writer.token(ue, slot & 1, symbol, pace="walker")
                    continue
                writer.frame(ue, slot & 1, symbol, m, slot_start=symbol == 0, qm=setting["qm"],
                             llr_scale=setting["llr_scale"], ptrs=random_ptrs(writer.rng, m),
                             kind=setting["kind"], pace="walker")
                writer.token(ue, slot & 1, symbol, pace="walker")
        if slot == 1:
            writer.token(0, slot & 1, 0, good=0)
        slot += 1
    writer.drain(timed=False)

    # RESET IN A LONG TRANSFORM, AN ENTRY IN THE FIRST CYCLE AFTER
    slot_of(writer, slot, (3240, 36))
    writer.next_symbol()
    writer.frame(0, slot & 1, 1, 3240, pairs=813, reset_at=810)
    writer.reset()
    slot += 1
    slot_of(writer, slot, (36, 3240, 384), ptrs=True)
    writer.drain(timed=False)

    # RESET WHILE A LONG TRANSFORM LEAVES
    slot_of(writer, slot + 1, (3240, 36))
    writer.special(-2, len(writer.items) - writer.segment - 3000)
    writer.reset(4)
    slot += 2
    slot_of(writer, slot, (12, 3240, 36, 1536), ptrs=True)
    writer.drain(timed=False)


def run_cuts(writer):
    """Transforms cut short as a dropped slot, a walk reset and a short frame bring them, and a
    transform lost in the reorder memory. Each leaves only a bad token and one overflow pulse."""
    slot = 0

    def next_slot(lengths, gap=None):
        nonlocal slot
        slot += 1
        if gap is None:
            writer.next_symbol()
        else:
            writer.cycle += gap
        for ue, m in enumerate(lengths):
            transform = writer.frame(ue + 4, slot & 1, 0, m, slot_start=True, pace="walker",
                                     **configuration(writer.rng))
            writer.token(ue + 4, slot & 1, 0, pace="walker")
            writer.timing.append(f"L {transform} {m} -1 0 {LATENCY_BOUND}")

    # DROPPED SLOT IN A LONG TRANSFORM, THE ABORT TOKEN CUTS IT
    for pairs in (810, 1, 1619):
        slot_of(writer, slot, (36, 3240))
        writer.next_symbol()
        writer.frame(2, slot & 1, 13, 3240, slot_start=True, pairs=pairs, pace="walker")
        writer.token(0, slot & 1, 0, good=0, pace="walker")
        writer.overflows += 1
        next_slot((36, 3240, 36), gap=100)
        writer.group = []
        writer.drain(timed=False)

    # SHORT LAST ENTRY, ITS OWN TOKEN FORCED BAD
    writer.next_symbol()
    writer.frame(1, slot & 1, 13, 3240, slot_start=True, last_at=799, pace="walker")
    writer.token(1, slot & 1, 13, good=1, expect_good=0, pace="walker")
    writer.overflows += 1
    next_slot((36, 384))
    writer.group = []
    writer.drain(timed=False)

    # FIRST ENTRY OF THE NEXT SLOT WHILE THE TRANSFORM IS OPEN
    # The cut frame has no token of its own, so the next frame's token passes as sent.
    writer.next_symbol()
    writer.frame(2, slot & 1, 13, 3240, slot_start=True, pairs=1200, pace="walker")
    writer.overflows += 1
    slot += 1
    transform = writer.frame(5, slot & 1, 0, 36, slot_start=True, pace="walker")
    writer.token(5, slot & 1, 0, good=1, pace="walker")
    writer.timing.append(f"L {transform} 36 -1 0 {LATENCY_BOUND}")
    next_slot((36,), gap=0)
    writer.group = []
    writer.drain(timed=False)

    # OUTPUT HELD UNTIL THE THIRD LONG TRANSFORM OVERRUNS THE REORDER MEMORY
    slot += 1
    writer.hold_output(True)
    for ue in range(3):
        writer.frame(ue, slot & 1, 0, 3240, slot_start=True, expect=ue < 2, **configuration(writer.rng))
        writer.token(ue, slot & 1, 0, expect_good=0 if ue == 2 else None)
    writer.overflows += 1
    writer.cycle += 3600
    writer.hold_output(False)
    writer.group = []

    # The lost transform's window still counts against the reorder memory, so the next slot waits
    # until the reader has passed it.
    writer.drain(timed=False)
    next_slot((36, 3240))
    writer.group = []
    writer.drain(timed=False)


# RULE RUNS
# Each run below holds the path to one rule of the design note on cut-short and lost transforms and
# on the slot start.

def run_after_cuts(writer):
    """Whole transforms behind cuts are written from where the cut ones began and are bit-exact. The
    later groups put one more whole and one more cut between the first group's frames."""
    first, second = (11, 0, 1728, None), (10, 0, 1728, None)
    token_cut, other_cut = (5, 0, 72, "token"), (2, 0, 72, "token")
    short, last = (3, 1, 240, "short"), (6, 0, 180, None)
    orders = ((first, token_cut, short, last),
              (first, second, token_cut, other_cut, short, last),
              (first, token_cut, short, second, other_cut, last))
    for order in orders:
        writer.next_symbol()
        for ue, parity, m, cut in order:
            if cut == "token":
                writer.frame(ue, parity, 0, m, slot_start=True, pairs=26, pace="walker")
                writer.token(ue, parity, 0, expect_good=0, pace="walker")
                writer.overflows += 1
            elif cut == "short":
                writer.frame(ue, parity, 0, m, slot_start=True, last_at=103, pace="walker")
                writer.token(ue, parity, 0, expect_good=0, pace="walker")
                writer.overflows += 1
            else:
                transform = writer.frame(ue, parity, 0, m, slot_start=True, pace="walker",
                                         **configuration(writer.rng))
                writer.token(ue, parity, 0, pace="walker")
                writer.timing.append(f"L {transform} {m} -1 0 {LATENCY_BOUND}")
        writer.group = []
        writer.drain(timed=False)


def run_window_stall(writer):
    """Long output stalls over twelve transforms. Later transforms may be lost, each as its bad token
    alone, but the second transform was being read when the stalls began, so it must stay whole."""
    lengths = (216, 2592, 2592, 72, 3072, 864, 300, 324, 3240, 3072, 1536, 720)
    for first, last in ((1991, 7905), (8196, 10342), (10459, 16147), (21799, 28329)):
        writer.hold_window(first, last)
    writer.wait_until(1024)
    for ue, m in enumerate(lengths):
        writer.frame(ue, 0, 0, m, slot_start=True, pace="walker", losable=ue >= 2,
                     **configuration(writer.rng))
        writer.token(ue, 0, 0, pace="walker", losable=ue >= 2)
    writer.group = []
    writer.drain(timed=False)


def run_cut_by_frame(writer):
    """A transform left open, as after a walk reset, and cut by another UE's first entry. The cut frame
    has no token of its own, so nothing of it comes out, and the next frame's token leaves as sent."""
    writer.next_symbol()
    writer.frame(4, 0, 2, 1296, pairs=200, pace="walker")
    writer.overflows += 1
    transform = writer.frame(9, 1, 0, 360, slot_start=True, pace="walker", **configuration(writer.rng))
    writer.token(9, 1, 0, pace="walker")
    writer.timing.append(f"L {transform} 360 -1 0 {LATENCY_BOUND}")
    writer.group = []
    writer.drain(timed=False)


def run_cut_by_token(writer):
    """A transform left open, as after a walk reset, and cut by the lone token of another UE's symbol
    without samples in the next slot. That token leaves as sent, and the UE's next transform follows
    at once and must be whole."""
    writer.next_symbol()
    writer.frame(4, 0, 0, 1296, slot_start=True, pairs=200, pace="walker")
    writer.overflows += 1
    writer.token(9, 1, 0, slot_start=True, pace="walker")
    transform = writer.frame(9, 1, 1, 360, pace="walker", **configuration(writer.rng))
    writer.token(9, 1, 1, pace="walker")
    writer.timing.append(f"L {transform} 360 -1 0 {LATENCY_BOUND}")
    writer.group = []
    writer.drain(timed=False)


def other_key(rng, key, taken):
    """A UE, parity and symbol that differ from key in one field (most often), two or all three, and
    are not taken."""
    while True:
        changed = rng.permutation(3)[:int(rng.choice([1, 2, 3], p=[0.6, 0.25, 0.15]))]
        ue, parity, symbol = key
        if 0 in changed:
            ue = (ue + int(rng.integers(1, 16))) % 16
        if 1 in changed:
            parity ^= 1
        if 2 in changed:
            symbol = (symbol + int(rng.integers(1, 14))) % 14
        if (ue, parity, symbol) not in taken:
            return ue, parity, symbol


def run_left_open(writer):
    """Transforms left open or closed by a short last entry, and then followed at random by their own
    token, by lone tokens and whole frames of other UEs, parities and symbols, by other such transforms,
    and after a first entry by a lone token or a whole frame with a cut frame's UE, parity and symbol.
    Only a cut frame's own token that comes before the next first entry is forced bad, and every whole
    frame is bit-exact."""
    rng = writer.rng
    whole_lengths = [m for m in LENGTHS if m <= 1296]

    def whole(key):
        m = int(rng.choice(whole_lengths))
        transform = writer.frame(*key, m, slot_start=True, ptrs=random_ptrs(rng, m), pace="walker",
                                 **configuration(rng))
        writer.timing.append(f"L {transform} {m} -1 0 {LATENCY_BOUND}")
        writer.token(*key, good=int(rng.random() < 0.8), pace="walker")

    def left_open(key):
        m = int(rng.choice(LENGTHS))
        pairs = int(rng.integers(1, m // 2))
        if rng.random() < 0.25:
            writer.frame(*key, m, slot_start=bool(rng.random() < 0.5), last_at=pairs - 1, pace="walker")
        else:
            writer.frame(*key, m, slot_start=bool(rng.random() < 0.5), pairs=pairs, pace="walker")
        writer.overflows += 1

    taken = set()
    for _ in range(96):
        writer.next_symbol()
        cut = (int(rng.integers(16)), int(rng.integers(2)), int(rng.integers(14)))
        taken = {cut}
        passed = []     # cut frames with a first entry since
        left_open(cut)
        for _ in range(int(rng.integers(1, 5))):
            steps = ["lone", "whole", "open"] + (["own"] if cut else []) + (["later"] if passed else [])
            step = str(rng.choice(steps))
            if step == "own":
                writer.token(*cut, pace="walker")
                cut = None
            elif step == "lone":
                key = other_key(rng, cut or (0, 0, 0), taken)
                good = int(rng.random() < 0.8)
                writer.token(*key, good=good, slot_start=bool(good and rng.random() < 0.3), pace="walker")
            elif step == "later":
                key = passed[int(rng.integers(len(passed)))]
                if rng.random() < 0.5:
                    writer.token(*key, pace="walker")
                else:
                    whole(key)
                    passed += [cut] if cut else []
                    cut = None
            else:
                key = other_key(rng, cut or (0, 0, 0), taken)
                taken.add(key)
                passed += [cut] if cut else []
                cut = None
                if step == "whole":
                    whole(key)
                else:
                    left_open(key)
                    cut = key

    # The last transform left open needs a first entry behind it.
    whole(other_key(rng, (0, 0, 0), taken))
    writer.group = []
    writer.drain(timed=False)


def run_cut_start(writer):
    """A slot-start transform cut by its token, and then by its short last entry. The UE's next
    transform begins the new slot at codeword index 0."""
    writer.next_symbol()
    writer.frame(4, 0, 0, 3072, slot_start=True, pace="walker", **configuration(writer.rng))
    writer.token(4, 0, 0, pace="walker")
    for cut in ("token", "short"):
        writer.next_symbol()
        if cut == "token":
            writer.frame(4, 0, 0, 2700, slot_start=True, pairs=600, pace="walker")
        else:
            writer.frame(4, 0, 0, 2700, slot_start=True, last_at=599, pace="walker")
        writer.token(4, 0, 0, expect_good=0, pace="walker")
        writer.overflows += 1
        writer.next_symbol()
        transform = writer.frame(4, 0, 1, 2700, moved_start=True, pace="walker", **configuration(writer.rng))
        writer.token(4, 0, 1, pace="walker")
        writer.timing.append(f"L {transform} 2700 -1 0 {LATENCY_BOUND}")
    writer.group = []
    writer.drain(timed=False)


def run_lost_start(writer):
    """A slot-start transform lost in the reorder memory while the output is held. The UE's next
    transform begins the new slot at codeword index 0."""
    writer.hold_until_overflow()
    writer.frame(3, 0, 0, 3240, slot_start=True, pace="walker", **configuration(writer.rng))
    writer.token(3, 0, 0, pace="walker")
    writer.frame(5, 1, 0, 3240, slot_start=True, pace="walker", **configuration(writer.rng))
    writer.token(5, 1, 0, pace="walker")
    writer.frame(3, 0, 0, 2400, slot_start=True, pace="walker", expect=False)
    writer.token(3, 0, 0, expect_good=0, pace="walker")
    writer.overflows += 1
    writer.next_symbol()
    writer.frame(3, 0, 1, 600, moved_start=True, pace="walker", **configuration(writer.rng))
    writer.token(3, 0, 1, pace="walker")
    writer.group = []
    writer.drain(timed=False)


def run_flushed_twiddles(writer):
    """Three cut transforms wait behind a long one, so a position flushes them within the twiddle
    latency of each other. The whole transforms behind them must get none of the cut ones' twiddles."""
    def whole(ue, m):
        transform = writer.frame(ue, 0, 0, m, slot_start=True, pace="walker", **configuration(writer.rng))
        writer.token(ue, 0, 0, pace="walker")
        writer.timing.append(f"L {transform} {m} -1 0 {LATENCY_BOUND}")

    writer.next_symbol()
    whole(0, 2916)

    # CUT BY ITS TOKEN, BY A FIRST ENTRY, BY ITS TOKEN
    writer.frame(1, 0, 0, 432, slot_start=True, pairs=184, pace="walker")
    writer.token(1, 0, 0, expect_good=0, pace="walker")
    writer.overflows += 1
    writer.frame(2, 0, 0, 480, slot_start=True, pairs=190, pace="walker")
    writer.overflows += 1
    writer.frame(3, 0, 0, 48, slot_start=True, pairs=18, pace="walker")
    writer.token(3, 0, 0, expect_good=0, pace="walker")
    writer.overflows += 1

    for ue, m in enumerate((36, 12, 1296, 96, 360), start=4):
        whole(ue, m)
    writer.group = []
    writer.drain(timed=False)


def stage_spans(m):
    """Span of each stage position for an m-point transform, the sub-block length over the radix."""
    spans = []
    current = m // 2
    for radix in position_plan(m):
        spans.append(current // radix)
        current //= radix
    return spans


def last_group_pairs(m, position, count):
    """Pairs after which a cut of an m-point transform lies in the last group of the first sub-block
    at every stage position up to position (1 to 7), count words into that group there. A cut
    position sends on only the first outputs of the butterflies already triggered, so the next
    position holds the words of the last group before it."""
    plan = position_plan(m)
    spans = stage_spans(m)
    words = count
    for index in range(position - 1, -1, -1):
        words += (plan[index] - 1) * spans[index]
    return words


def run_cut_last_group(writer):
    """Transforms cut in the last group of a sub-block, which triggers butterflies and writes no line,
    nine whose cut lies deepest at each of positions 1 to 7 in a shuffled order, cut by their token,
    by the next frame's first entry or by a short last entry. Long whole transforms then fill the
    lines, and must find them free and stay bit-exact."""
    cuts = []
    for position in range(1, POSITIONS + 1):
        lengths = [m for m in LENGTHS if position_plan(m)[position - 1] > 1]
        for _ in range(9):
            m = int(writer.rng.choice(lengths))
            plan = position_plan(m)
            span = stage_spans(m)[position - 1]

            # The count stays short of the next stage's last group, so position is the deepest that
            # the cut reaches in a last group. At position 7 the span is 1 and the cut falls on the
            # last group's first word.
            later = [radix for radix in plan[position:] if radix > 1]
            limit = span - span // later[0] if later else 1
            count = int(writer.rng.integers(1 if limit > 1 else 0, limit))
            kind = str(writer.rng.choice(["token", "first", "short"]))
            cuts.append((m, last_group_pairs(m, position, count), kind))
    writer.rng.shuffle(cuts)

    writer.next_symbol()
    for index, (m, pairs, kind) in enumerate(cuts):
        ue = 8 + index % 8
        if kind == "short":
            writer.frame(ue, 0, 1, m, last_at=pairs - 1, pace="walker")
        else:
            writer.frame(ue, 0, 1, m, pairs=pairs, pace="walker")
        if kind != "first":
            writer.token(ue, 0, 1, expect_good=0, pace="walker")
        writer.overflows += 1

    for ue, m in enumerate((3240, 3072, 3240, 3072, 3240, 3072)):
        writer.next_symbol()
        transform = writer.frame(ue, 0, 2, m, slot_start=True, pace="walker", **configuration(writer.rng))
        writer.token(ue, 0, 2, pace="walker")
        writer.timing.append(f"L {transform} {m} -1 0 {LATENCY_BOUND}")
    writer.group = []
    writer.drain(timed=False)


def run_selftest(writer):
    """A short case for the planted faults: three lengths alone, a cut and a reset."""
    table = plan_table()
    for m in (12, 384, 3240):
        transform = writer.frame(0, 0, 0, m, slot_start=True, kind="uniform", **configuration(writer.rng))
        writer.token(0, 0, 0)
        writer.timing.append(f"L {transform} {m} {table[m][0]} 0 {LATENCY_BOUND}")
        writer.group = []
        writer.drain(timed=False)

    writer.frame(0, 1, 13, 3240, slot_start=True, pairs=400)
    writer.token(0, 1, 0, good=0)
    writer.overflows += 1
    writer.cycle += 100
    writer.frame(1, 0, 0, 36, slot_start=True)
    writer.token(1, 0, 0)
    writer.drain(timed=False)

    slot_of(writer, 2, (384, 36))
    writer.next_symbol()
    writer.frame(0, 0, 1, 384, pairs=103, reset_at=100)
    writer.reset()
    slot_of(writer, 3, (36, 384))
    writer.drain(timed=False)


def run_selftest_rules(writer):
    """A short case for the planted faults of a frame that may be lost and of the verdict rule: a
    transform cut by another frame's lone token and then its own, and one cut by a first entry and
    followed by a lone token and a frame of its UE, parity and symbol."""
    for ue, m in enumerate((384, 384, 36)):
        writer.frame(ue, 0, 0, m, slot_start=True, kind="uniform", losable=ue == 1, **configuration(writer.rng))
        writer.token(ue, 0, 0, losable=ue == 1)
    writer.frame(4, 0, 2, 384, pairs=50)
    writer.overflows += 1
    writer.token(9, 1, 0, slot_start=True)
    writer.token(4, 0, 2)
    writer.frame(5, 0, 3, 384, pairs=60)
    writer.overflows += 1
    writer.frame(9, 1, 1, 36)
    writer.token(9, 1, 1)
    writer.token(5, 0, 3)
    writer.frame(5, 0, 3, 36, slot_start=True)
    writer.token(5, 0, 3)
    writer.drain(timed=False)


RUNS = {"selftest": run_selftest, "selftest_rules": run_selftest_rules, "alone": run_alone, "period": run_period, "orders": run_orders, "slot": run_slot,
        "stalled": run_stalled, "cuts": run_cuts, "after_cuts": run_after_cuts, "window_stall": run_window_stall,
        "cut_by_frame": run_cut_by_frame, "cut_by_token": run_cut_by_token, "left_open": run_left_open,
        "cut_start": run_cut_start, "lost_start": run_lost_start,
        "flushed_twiddles": run_flushed_twiddles, "cut_last_group": run_cut_last_group}


def main():
    parser = argparse.ArgumentParser(description="stimulus and expected output for the IDFT testbench")
    parser.add_argument("run", choices=sorted(RUNS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    writer = Writer(np.random.default_rng(arguments.seed))
    RUNS[arguments.run](writer)
    writer.timing.append(f"O {writer.overflows}")

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    # Stimulus lines: idle cycles or a code, the entry fields, and the transform whose last pair it
    # is. Codes: -1 an entry offered in reset, -2 wait for a count of items of the segment, -3
    # reset for a count of cycles, -4 hold the output (1), release it (0) or hold it until the next
    # overflow pulse (2). The last three carry their count and idle cycles in the next two columns,
    # and -2 the overflow pulses due since the last wait, or -1. The token column of an expected
    # item is 0 for a sample, 1 for a token, 2 and 3 for the sample and token of a frame that may
    # be lost. A segment of expected items ends with a token of -1.
    with open(out / "stimulus.txt", "w") as stimulus:
        for line in writer.lines:
            stimulus.write(" ".join(str(int(v)) for v in line) + "\n")
    with open(out / "expected.txt", "w") as expected:
        for item in writer.items:
            values = [item.get(f, 0) for f in ITEM_FIELDS] + [item.get("mark", -1)]
            expected.write(" ".join(str(int(v)) for v in values) + "\n")
    with open(out / "timing.txt", "w") as timing:
        timing.write("\n".join(writer.timing) + "\n")
    samples = sum(1 for item in writer.items if item["token"] in (0, 2))
    tokens = sum(1 for item in writer.items if item["token"] in (1, 3))
    checks = sum(1 for line in writer.timing if line[0] in "LP")
    print(f"gen_idft: {arguments.run}, {len(writer.lines)} lines, {samples} samples, {tokens} tokens,"
          f" {checks} timing checks, {writer.overflows} overflows, in {out}")


if __name__ == "__main__":
    main()
