#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.idft_dif import LENGTHS, POSITIONS, half_order, position_plan  # noqa: E402

# FIXED PIPELINE IN CORE CYCLES
INPUT = 2                                # port register to the input register of position 1
BUTTERFLY = (3, 4, 4, 4, 5, 5, 5)        # group r-1 sample in the input register to the results register
OUTPUT = (4, 4, 4, 4, 4, 4, 1)           # output slot to the next input register, position 7 has no twiddle
PASS = 1                                 # a passed position is one register
SHARED_READ = ()                         # positions whose lines have one read port for butterfly and output
BANKED = (0, 1, 2, 3, 4, 5)              # positions whose lines are two banks by address parity
SINGLE_BANK = {0: (1, 2)}                # lines of a banked position that have one bank
LOOK_AHEAD = 2                           # line words the output may fetch ahead of its slot
TAIL_EXTRA = 1                           # last BUTTERFLY + 1 results of a sub-block in a one-bank line go to registers
COMBINE = 7                              # input of the combining stage to the reorder write
READ = 3                                 # reorder read slot to out_entry

SYMBOL_CYCLES = 4388.57    # core cycles per symbol period
ORDERS = {"3240_36": (3240, 36, 3240, 36), "2880_384": (2880, 384, 2880, 384)}


# INPUT TIMING

def input_cycles(lengths, pattern, symbols=None):
    """Port cycle of every input pair. pattern "full" is a pair every cycle, "walker" three pairs
    in four cycles. With symbols, each group of lengths starts at the next symbol boundary."""
    groups = [lengths] if symbols is None else [lengths] * symbols
    result = []
    cycle = 0
    for index, group in enumerate(groups):
        if symbols is not None:
            cycle = max(cycle, int(np.ceil(index * SYMBOL_CYCLES)))
        for m in group:
            times = []
            for _ in range(m // 2):
                if pattern == "walker":
                    while cycle % 4 == 3:
                        cycle += 1
                times.append(cycle)
                cycle += 1
            result.append((m, np.array(times, dtype=np.int64)))
    return result


# STAGE POSITION

def _sweep(events):
    """Peak of a count changed by (cycle, delta) events, increments first within a cycle."""
    if not events:
        return 0
    events.sort(key=lambda event: (event[0], -event[1]))
    total = peak = 0
    for _, delta in events:
        total += delta
        peak = max(peak, total)
    return peak


def run_position(position, transforms):
    """transforms: (m, arrivals) per transform in stage input order. Returns the arrivals at the
    next position in output order, and the peak occupancy of each line and of the queue."""
    plans = [position_plan(m) for m, _ in transforms]
    if all(plan[position] == 1 for plan in plans):
        return [(m, a + PASS) for m, a in transforms], {}, 0
    butterfly = BUTTERFLY[position]
    output = OUTPUT[position]

    # butterfly reads of the lines by cycle, and the address of every line word
    shapes = []
    addresses = []
    reading = {}
    banks = {}
    counters = {}
    single = SINGLE_BANK.get(position, ())
    for (m, arrivals), plan in zip(transforms, plans):
        r = plan[position]
        if r == 1:
            shapes.append(None)
            addresses.append(None)
            continue
        ncur = (m // 2) // int(np.prod(plan[:position]))
        groups = arrivals.reshape(-1, r, ncur // r)
        shapes.append(groups)
        words = np.empty((groups.shape[0], r - 1, groups.shape[2]), dtype=np.int64)
        for g in range(r - 1):
            start = counters.get(g, 0)
            words[:, g, :] = start + np.arange(words[:, g, :].size).reshape(groups.shape[0], -1)
            counters[g] = start + words[:, g, :].size
        addresses.append(words)
        for block in range(groups.shape[0]):
            for n in range(groups.shape[2]):
                cycle = int(groups[block, r - 1, n])
                reading[cycle] = max(reading.get(cycle, 0), r - 1)
                used = banks.setdefault(cycle, set())
                for g in range(r - 1):
                    used.add((g, None if g in single else int(words[block, g, n]) & 1))

    # output slots in order, line words fetched ahead into the prefetch registers
    lines = {}
    queue = []
    result = []
    slots = []
    fetched = {}
    for (m, arrivals), plan, groups, words in zip(transforms, plans, shapes, addresses):
        if groups is None:
            out = np.empty(m // 2, dtype=np.int64)
            for index, cycle in enumerate(arrivals + PASS - output):
                slot = max(slots[-1] + 1 if slots else 0, int(cycle))
                slots.append(slot)
                out[index] = slot + output
            result.append((m, out))
            continue
        r = groups.shape[1]
        for g in range(r - 1):
            for cycle in groups[:, g, :].reshape(-1):
                lines.setdefault(g, []).append((int(cycle) + butterfly, 1))
        out = []
        for block in range(groups.shape[0]):
            for k in range(r):
                for n in range(groups.shape[2]):
                    ready = int(groups[block, r - 1, n]) + butterfly
                    slot = max(slots[-1] + 1 if slots else 0, ready)
                    tail = (r - k) * groups.shape[2] - n <= butterfly + TAIL_EXTRA
                    if k >= 1 and not tail and position in SHARED_READ:
                        while reading.get(slot, 0) > k - 1:
                            slot += 1
                    elif k >= 1 and position in BANKED and position not in SHARED_READ and not (
                            tail and k - 1 in single):
                        line = k - 1
                        bank = (line, None if line in single else int(words[block, line, n]) & 1)
                        fetch = ready
                        if len(slots) >= LOOK_AHEAD:
                            fetch = max(fetch, slots[-LOOK_AHEAD])
                        while (bank in banks.get(fetch, ()) or (line, None) in banks.get(fetch, ())
                               or (bank[1] is None and any(b[0] == line for b in banks.get(fetch, ())))
                               or bank in fetched.get(fetch, ())):
                            fetch += 1
                        fetched.setdefault(fetch, set()).add(bank)
                        slot = max(slot, fetch)
                    if k >= 1:
                        lines[k - 1].append((slot, -1))
                    elif slot > ready:
                        queue += [(ready, 1), (slot, -1)]
                    slots.append(slot)
                    out.append(slot + output)
        result.append((m, np.array(out, dtype=np.int64)))
    return result, {g: _sweep(events) for g, events in sorted(lines.items())}, _sweep(queue)


# REORDER MEMORY

def run_reorder(transforms):
    """transforms: (m, arrivals at the combining stage). Returns the last read slot of each
    transform and the peak address span per bank, from the read pointer to the furthest write."""
    writes_all = []
    reads_all = []
    last_reads = []
    previous = -1
    base = 0
    for m, arrivals in transforms:
        writes = arrivals + COMBINE
        half = m // 2
        k = half_order(m)
        written = np.empty(m, dtype=np.int64)
        written[k] = writes
        written[k + half] = writes
        pair_ready = np.maximum(written[0::2], written[1::2]) + 1
        reads = np.empty(half, dtype=np.int64)
        for j in range(half):
            previous = max(previous + 1, int(pair_ready[j]))
            reads[j] = previous
        # the pair address of X[k] is k >> 1, and X[k + M/2] sits at (k + M/2) >> 1
        furthest = base + np.maximum(k >> 1, (k + half) >> 1)
        writes_all.append(np.stack([writes, furthest], axis=1))
        reads_all.append(reads)
        last_reads.append(int(reads[-1]))
        base += half
    writes_all = np.concatenate(writes_all)
    reads_all = np.concatenate(reads_all)
    read_before = np.searchsorted(reads_all, writes_all[:, 0], side="right")
    span = int(np.max(writes_all[:, 1] - read_before + 1))
    return last_reads, span


# WHOLE IDFT

def run(transforms):
    """transforms: (m, port cycles of its input pairs). Per transform its last input and last
    output cycle, and the peaks of every position and of the reorder memory."""
    stream = [(m, cycles + INPUT) for m, cycles in transforms]
    line_peaks = []
    queue_peaks = []
    for position in range(POSITIONS):
        stream, lines, queue = run_position(position, stream)
        line_peaks.append(lines)
        queue_peaks.append(queue)
    last_reads, reorder_peak = run_reorder(stream)
    rows = [{"m": m, "last_in": int(cycles[-1]), "last_out": last + READ,
             "latency": last + READ - int(cycles[-1])}
            for (m, cycles), last in zip(transforms, last_reads)]
    return {"transforms": rows, "lines": line_peaks, "queues": queue_peaks, "reorder": reorder_peak}



def natural_delay(m):
    """D(M): reorder read past the last write of a lone transform, in cycles."""
    k = half_order(m)
    half = m // 2
    written = np.empty(m, dtype=np.int64)
    written[k] = np.arange(half)
    written[k + half] = np.arange(half)
    ready = np.maximum(written[0::2], written[1::2]) + 1
    previous = -1
    for j in range(half):
        previous = max(previous + 1, int(ready[j]))
    return previous - (half - 1)


def fixed_delay(m):
    """P(M): the latency of a lone transform less M/2 and D(M)."""
    plan = position_plan(m)
    stages = sum(BUTTERFLY[j] + OUTPUT[j] if r > 1 else PASS for j, r in enumerate(plan))
    return INPUT + stages + COMBINE + READ - 1


def lone_latency(m):
    return run(input_cycles([m], "full"))["transforms"][0]["latency"]


def steady_period(m, count=4):
    rows = run(input_cycles([m] * count, "full"))["transforms"]
    return rows[-1]["last_out"] - rows[-2]["last_out"]


# TABLES

def _table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(x).ljust(w) for x, w in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def length_table():
    rows = []
    for m in LENGTHS:
        plan = position_plan(m)
        d = natural_delay(m)
        p = fixed_delay(m)
        latency = lone_latency(m)
        period = steady_period(m)
        rows.append((m, " ".join(str(r) if r > 1 else "-" for r in plan), d, p, latency,
                     3240 - latency, period - m // 2))
    return _table(("M", "Radix at positions 1 to 7", "D(M)", "P(M)", "Latency", "Margin",
                   "Period - M/2"), rows)


def order_runs():
    runs = {}
    for name, order in ORDERS.items():
        for pattern, symbols in (("walker", 4), ("full", None)):
            lengths = list(order) if symbols else list(order) * 4
            runs[(name, pattern)] = run(input_cycles(lengths, pattern, symbols))
    return runs


def order_table(runs):
    rows = []
    for (name, pattern), result in runs.items():
        worst = max(result["transforms"], key=lambda row: row["latency"])
        lines = " ".join("/".join(str(v) for v in peaks.values()) if peaks else "-"
                         for peaks in result["lines"])
        queues = " ".join(str(q) for q in result["queues"])
        rows.append((name.replace("_", ", "), pattern, worst["latency"], worst["m"], lines, queues,
                     result["reorder"]))
    return _table(("Order", "Input", "Worst latency", "of M", "Line peaks per position",
                   "Queue peaks", "Reorder span"), rows)


def _pair(arguments):
    a, b, pattern = arguments
    result = run(input_cycles([a, b, a, b], pattern))
    return a, b, pattern, result


def pair_runs(longest=2304, processes=4):
    """A, B, A, B for every A of at least longest and every B, at both input patterns."""
    from multiprocessing import Pool
    jobs = [(a, b, pattern) for a in LENGTHS if a >= longest for b in LENGTHS
            for pattern in ("walker", "full")]
    with Pool(processes) as pool:
        return pool.map(_pair, jobs)


def capacity_table(runs):
    rows = []
    for pattern in ("walker", "full"):
        chosen = [r for r in runs if r[2] == pattern]
        worst = max(((t["latency"], t["m"], a, b) for a, b, _, r in chosen for t in r["transforms"]))
        lines = []
        for position in range(POSITIONS):
            peaks = {}
            for _, _, _, r in chosen:
                for line, value in r["lines"][position].items():
                    peaks[line] = max(peaks.get(line, 0), value)
            lines.append("/".join(str(peaks[line]) for line in sorted(peaks)) or "-")
        queues = [max(r["queues"][position] for _, _, _, r in chosen) for position in range(POSITIONS)]
        reorder = max(r["reorder"] for _, _, _, r in chosen)
        rows.append((pattern, f"{worst[0]} ({worst[1]} in {worst[2]}, {worst[3]})", " ".join(lines),
                     " ".join(str(q) for q in queues), reorder))
    return _table(("Input", "Worst latency", "Line peaks per position", "Queue peaks", "Reorder span"),
                  rows)


def main():
    parser = argparse.ArgumentParser(description="cycle schedule of the IDFT stage positions")
    parser.add_argument("table", choices=("lengths", "orders", "pairs", "run"))
    parser.add_argument("--lengths", type=int, nargs="+", default=[3240, 36],
                        help="transform lengths in input order, for run")
    parser.add_argument("--pattern", choices=("full", "walker"), default="walker")
    arguments = parser.parse_args()
    if arguments.table == "run":
        result = run(input_cycles(arguments.lengths, arguments.pattern))
        for row in result["transforms"]:
            print(f"M {row['m']:5d}  last input {row['last_in']:7d}  last output {row['last_out']:7d}"
                  f"  latency {row['latency']:5d}")
        for position, (lines, queue) in enumerate(zip(result["lines"], result["queues"]), 1):
            peaks = " ".join(f"{line}:{value}" for line, value in lines.items()) or "passed"
            print(f"position {position}  line peaks {peaks}  queue peak {queue}")
        print(f"reorder span {result['reorder']} words per bank")
        return 0
    if arguments.table == "lengths":
        lines = length_table()
    elif arguments.table == "orders":
        lines = order_table(order_runs())
    else:
        lines = capacity_table(pair_runs())
    print(f".. Generated by ``python3 tools/idft_schedule.py {arguments.table}``, do not edit.")
    print()
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
