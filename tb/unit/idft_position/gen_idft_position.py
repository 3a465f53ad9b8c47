#!/usr/bin/env python3
"""Stimulus and expected output of every IDFT stage position, from model/idft_dif.py and tools/idft_schedule.py."""
import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.idft_dif import INPUT_GAIN, LENGTHS, POSITIONS, _fixed_stage, half_fixed, position_plan, qam_symbol  # noqa: E402
from tools.idft_schedule import input_cycles, run_position  # noqa: E402

GAP = 64                     # idle cycles between cases, enough to empty every position


def stage_output(values, m, position):
    """One pipeline's samples at the output of a position, from those at its input."""
    plan = position_plan(m)
    radix = plan[position]
    if radix == 1:
        return values
    ncur = (m // 2) // math.prod(plan[:position])
    real, imag = _fixed_stage(values[0], values[1], radix, ncur)
    return real, imag


def random_samples(rng, count, full_scale):
    limit = 131072 if full_scale else 16384
    return rng.integers(-limit, limit, size=count), rng.integers(-limit, limit, size=count)


def pack(real, imag):
    return ((int(real) & 0x3ffff) << 18) | (int(imag) & 0x3ffff)


class Case:
    """Events of one position: (cycle, kind, first, length index, even, odd) and expected words."""

    def __init__(self, position):
        self.position = position
        self.events = []
        self.expected = []
        self.cycle = 16

    def timed(self, lengths, arrivals_list, rng, full_scale, check_time=True):
        """Whole transforms with the given arrival cycles (data time, the input register)."""
        transforms = []
        for m, arrivals in zip(lengths, arrivals_list):
            half = m // 2
            arrivals = np.asarray(arrivals) + self.cycle
            even = random_samples(rng, half, full_scale)
            odd = random_samples(rng, half, full_scale)
            out_even = stage_output(even, m, self.position)
            out_odd = stage_output(odd, m, self.position)
            index = LENGTHS.index(m)
            for i in range(half):
                self.events.append((int(arrivals[i]) - 2, "sample", int(i == 0), index,
                                    pack(even[0][i], even[1][i]), pack(odd[0][i], odd[1][i])))
            transforms.append((m, arrivals, out_even, out_odd, index))
        result, _, _ = run_position(self.position, [(m, a) for m, a, _, _, _ in transforms])
        for (m, _, out_even, out_odd, index), (_, times) in zip(transforms, result):
            for i in range(m // 2):
                self.expected.append((int(i == 0), 0, index, pack(out_even[0][i], out_even[1][i]),
                                      pack(out_odd[0][i], out_odd[1][i]),
                                      int(times[i]) if check_time else -1))
        self.cycle = int(max(max(a) for _, a, _, _, _ in transforms)) + 4000

    def cut(self, m, received, rng, gap_after=3):
        """A transform cut after received samples, then its marker in a cycle of its own."""
        plan = position_plan(m)
        radix = plan[self.position]
        half = m // 2
        index = LENGTHS.index(m)
        even = random_samples(rng, half, False)
        odd = random_samples(rng, half, False)
        out_even = stage_output(even, m, self.position)
        out_odd = stage_output(odd, m, self.position)
        for i in range(received):
            self.events.append((self.cycle, "sample", int(i == 0), index,
                                pack(even[0][i], even[1][i]), pack(odd[0][i], odd[1][i])))
            self.cycle += 1 + int(rng.integers(0, 2))
        if received:
            if radix == 1:
                kept = received
            else:
                ncur = half // math.prod(plan[:self.position])
                span = ncur // radix
                partial = received % ncur
                kept = (received // ncur) * ncur + max(0, partial - (radix - 1) * span)
            for i in range(kept):
                self.expected.append((int(i == 0), 0, index, pack(out_even[0][i], out_even[1][i]),
                                      pack(out_odd[0][i], out_odd[1][i]), -1))
        self.events.append((self.cycle, "cut", 0, index, 0, 0))
        self.expected.append((0, 1, 0, 0, 0, -1))
        self.cycle += gap_after

    def idle(self, cycles):
        self.cycle += cycles

    def write(self, directory):
        path = pathlib.Path(directory)
        with open(path / f"position{self.position + 1}.stimulus", "w") as f:
            for cycle, kind, first, index, even, odd in sorted(self.events, key=lambda e: e[0]):
                f.write(f"{cycle} {int(kind == 'cut')} {first} {index} {even:09x} {odd:09x}\n")
        with open(path / f"position{self.position + 1}.expected", "w") as f:
            for first, cut, index, even, odd, time in self.expected:
                f.write(f"{first} {cut} {index} {even:09x} {odd:09x} {time}\n")


def build(position, rng, quick, corrupt, overfill):
    case = Case(position)
    if overfill:
        # 3,240 behind 3,072 at an unbroken 2 samples a cycle needs 1,173 words of
        # position 1's line 0, which holds 1,024
        order = [3072, 3240, 3072, 3240]
        runs = input_cycles(order, "full")
        case.timed(order, [a for _, a in runs], rng, full_scale=False)
        return case
    lengths = LENGTHS[:12] + [1536, 2880, 3240] if quick else LENGTHS

    # every length alone, then back to back with itself
    for m in lengths:
        case.timed([m], [input_cycles([m], "full")[0][1]], rng, full_scale=bool(rng.integers(0, 2)))
    for m in lengths:
        runs = input_cycles([m] * 3, "full")
        case.timed([m] * 3, [a for _, a in runs], rng, full_scale=False)

    # mixed orders at both paces
    orders = [(3240, 36, 3240, 36), (2880, 384, 2880, 384), (36, 3240, 36, 12), (1536, 12, 1536, 12)]
    for order in orders:
        for pattern in ("walker", "full"):
            runs = input_cycles(list(order), pattern)
            case.timed(list(order), [a for _, a in runs], rng, full_scale=False)

    # random lengths at random pace
    for _ in range(4 if quick else 12):
        order = [int(rng.choice(lengths)) for _ in range(int(rng.integers(2, 6)))]
        arrivals = []
        cycle = 0
        for m in order:
            times = []
            for _ in range(m // 2):
                times.append(cycle)
                cycle += 1 + int(rng.random() < 0.3) * int(rng.integers(1, 4))
            arrivals.append(np.array(times))
        case.timed(order, arrivals, rng, full_scale=False)

    # cut transforms, a bare marker, and a whole transform behind each
    for m, fraction in ((3240, 0.3), (36, 0.5), (12, 0.0), (384, 0.9), (2880, 0.6), (60, 0.99)):
        case.cut(m, int(fraction * m // 2), rng)
        case.timed([36], [np.arange(18)], rng, full_scale=False, check_time=False)
    case.cut(36, 0, rng)
    case.timed([24], [np.arange(12)], rng, full_scale=False, check_time=False)

    if corrupt:
        first, cut, index, even, odd, time = case.expected[len(case.expected) // 2]
        case.expected[len(case.expected) // 2] = (first, cut, index, even ^ 1, odd, time)
    return case


def chain(rng, quick):
    """Whole transforms through positions 1 to 7 in a row, checked at the output of position 7."""
    events = []
    expected = []
    start = 16
    lengths = LENGTHS[:12] + [1536, 2880, 3240] if quick else LENGTHS
    groups = [[m] for m in lengths] + [[3240, 36, 3240, 36], [2880, 384, 2880, 384], [36, 3240, 36, 12]]
    for group in groups:
        for pattern in ("walker", "full"):
            stream = [(m, a + start) for m, a in input_cycles(group, pattern)]
            halves = []
            for m, arrivals in stream:
                i, q = qam_symbol(rng, m)
                even = (i[0::2] * INPUT_GAIN, q[0::2] * INPUT_GAIN)
                odd = (i[1::2] * INPUT_GAIN, q[1::2] * INPUT_GAIN)
                index = LENGTHS.index(m)
                for n in range(m // 2):
                    events.append((int(arrivals[n]) - 2, 0, int(n == 0), index,
                                   pack(even[0][n], even[1][n]), pack(odd[0][n], odd[1][n])))
                halves.append((half_fixed(even[0], even[1], m), half_fixed(odd[0], odd[1], m), index))
            timed = stream
            for position in range(POSITIONS):
                timed, _, _ = run_position(position, timed)
            for (m, times), (out_even, out_odd, index) in zip(timed, halves):
                for n in range(m // 2):
                    expected.append((int(n == 0), 0, index, pack(out_even[0][n], out_even[1][n]),
                                     pack(out_odd[0][n], out_odd[1][n]), int(times[n])))
            start = int(max(max(a) for _, a in timed)) + 200
    return events, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true", help="12 short lengths and three long ones")
    parser.add_argument("--corrupt", action="store_true", help="change one expected word at every position")
    parser.add_argument("--overfill", action="store_true", help="a pair of long lengths that overfills position 1")
    parser.add_argument("--chain", action="store_true", help="whole transforms through the seven positions in a row")
    arguments = parser.parse_args()
    pathlib.Path(arguments.out).mkdir(parents=True, exist_ok=True)
    if arguments.chain:
        events, expected = chain(np.random.default_rng(arguments.seed), arguments.quick)
        with open(pathlib.Path(arguments.out) / "chain.stimulus", "w") as f:
            for cycle, cut, first, index, even, odd in sorted(events, key=lambda e: e[0]):
                f.write(f"{cycle} {cut} {first} {index} {even:09x} {odd:09x}\n")
        with open(pathlib.Path(arguments.out) / "chain.expected", "w") as f:
            for first, cut, index, even, odd, time in expected:
                f.write(f"{first} {cut} {index} {even:09x} {odd:09x} {time}\n")
        return 0
    for position in range(POSITIONS):
        rng = np.random.default_rng(arguments.seed * 10 + position)
        build(position, rng, arguments.quick, arguments.corrupt, arguments.overfill).write(arguments.out)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
