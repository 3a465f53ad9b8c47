#!/usr/bin/env python3
"""Write rtl/idft/idft_tables.sv: twiddle tables, the per-length stage plan and its index."""
import argparse
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.idft import G_M, LENGTHS, TWIDDLE_BASE, TWIDDLES, factors, stage_plan  # noqa: E402

UNITS = 7            # stage units; unit 0 is always the first radix-4 stage
UNIT_WORDS = 15      # 36-bit plan words per length for the stage units
READER_WORDS = 4     # 36-bit plan words per length for the reader
TABLE_OFFSETS = {1: 0, 2: 513, 3: 878}   # folded tables, entries 0 .. B/2


# LAYOUT
# A position is 4 x + d, where d is the output digit of the first stage. The
# digits of x, most significant first, are the last stage, the other dimension 2
# stages, the other dimension 3 stages and the other dimension 1 stages, each
# dimension in stage order.

def layout(m):
    plan = stage_plan(m)
    last = len(plan) - 1
    order = [last]
    for dimension in (2, 3, 1):
        order += [i for i in range(1, last) if plan[i][0] == dimension]
    weight = {}
    w = 1
    for i in reversed(order):
        weight[i] = w
        w *= plan[i][1]
    assert w == m // 4
    return plan, order, weight


def unit_stages(plan):
    """Stage of each unit, the stages after the first aligned to the last unit."""
    rest = list(range(1, len(plan)))
    units = [0] + [None] * (UNITS - 1)
    for k, stage in enumerate(rest):
        units[UNITS - len(rest) + k] = stage
    return units


def length_plan(m):
    p, q, c = factors(m)
    n1, n2, n3 = 2 ** p, 3 ** q, 5 ** c
    plan, order, weight = layout(m)
    last = len(plan) - 1
    top_radix = plan[last][1]
    top_dimension = plan[last][0]
    sizes = {1: n1, 2: n2, 3: n3}

    def block(dimension):
        return math.prod(plan[i][1] for i in order[1:] if plan[i][0] == dimension)

    first = dict(
        top=top_radix, size_a=block(2), size_b=block(3), size_n=n1 // 4,
        step_top=(m // sizes[top_dimension]) % m,
        step_a=((top_radix if top_dimension == 2 else 1) * (m // n2)) % m,
        step_b=((top_radix if top_dimension == 3 else 1) * (m // n3)) % m,
        step_n=(n2 * n3) % m, beta=1024 // n1, twiddle=int(n1 > 4), m=m, short=int(p == 2))

    units = []
    for stage in unit_stages(plan)[1:]:
        if stage is None:
            units.append(dict(radix=1, top=1, low=m // 4, nlow=1, width=m // 4, high=1,
                              step_n=0, step_top=0, twiddle=0, table=0))
            continue
        dimension, radix = plan[stage]
        w = weight[stage]
        base = TWIDDLE_BASE[dimension]
        ncur = math.prod(plan[i][1] for i in range(stage, len(plan)) if plan[i][0] == dimension)
        if stage == last:
            units.append(dict(radix=radix, top=1, low=w, nlow=1, width=w, high=1,
                              step_n=0, step_top=0, twiddle=0, table=dimension - 1))
            continue
        nlow = math.prod(plan[i][1] for i in range(stage + 1, last) if plan[i][0] == dimension)
        same = dimension == top_dimension
        beta = base // ncur
        units.append(dict(radix=radix, top=top_radix, low=w // nlow, nlow=nlow, width=w,
                          high=(m // 4) // (top_radix * radix * w),
                          step_n=((top_radix if same else 1) * beta) % base,
                          step_top=(beta if same else 0) % base,
                          twiddle=int(ncur > radix), table=dimension - 1))

    weights2 = [4 * weight[i] for i in range(len(plan)) if plan[i][0] == 2]
    weights3 = [4 * weight[i] for i in range(len(plan)) if plan[i][0] == 3]
    reader = dict(p=p, q=q, c=c, gain=G_M[m],
                  weights2=weights2 + [0] * (6 - len(weights2)),
                  weights3=weights3 + [0] * (3 - len(weights3)))
    return plan, order, weight, first, units, reader


# CHECKS
# The counters below are those of the RTL, and each is compared with the
# direct definition before a table is written.

def check_first(m, plan, order, weight, first):
    p, q, c = factors(m)
    n1, n2, n3 = 2 ** p, 3 ** q, 5 ** c
    x = 0
    for top in range(first["top"]):
        for a in range(first["size_a"]):
            for b in range(first["size_b"]):
                for n in range(first["size_n"]):
                    t = (top * first["step_top"] + a * first["step_a"] + b * first["step_b"]
                         + n * first["step_n"]) % m
                    digits = {i: (x // weight[i]) % plan[i][1] for i in order}
                    index = {1: n, 2: 0, 3: 0}
                    for dimension in (2, 3):
                        for i in range(1, len(plan)):
                            if plan[i][0] == dimension:
                                index[dimension] = index[dimension] * plan[i][1] + digits[i]
                    assert n == x % first["size_n"]
                    want = (index[1] * n2 * n3 + index[2] * (m // n2) + index[3] * (m // n3)) % m
                    assert t == want, (m, x)
                    x += 1
    assert x == m // 4


def check_unit(m, plan, order, weight, stage, unit):
    if stage is None:
        return
    dimension, radix = plan[stage]
    base = TWIDDLE_BASE[dimension]
    ncur = math.prod(plan[i][1] for i in range(stage, len(plan)) if plan[i][0] == dimension)
    want = []
    for x in range(m // 4):
        digits = {i: (x // weight[i]) % plan[i][1] for i in order}
        if digits[stage] == 0:
            n = 0
            for i in range(stage + 1, len(plan)):
                if plan[i][0] == dimension:
                    n = n * plan[i][1] + digits[i]
            want.append((x, (n * (base // ncur)) % base))
    got = []
    x = 0
    count = 0
    for top in range(unit["top"]):
        for high in range(unit["high"]):
            for nlow in range(unit["nlow"]):
                for low in range(unit["low"]):
                    nu = (nlow * unit["step_n"] + top * unit["step_top"]) % base
                    got.append((x, nu))
                    count += 1
                    x += 1 + ((radix - 1) * unit["width"] if count % unit["width"] == 0 else 0)
    if not unit["twiddle"]:
        want = [(x, 0) for x, _ in want]
        got = [(x, 0) for x, _ in got]
    assert got == want, (m, stage)
    assert x == m // 4


def reverse_pairs(value, bits):
    """Base-4 digit reversal of value over bits, a lone top bit going to the bottom."""
    digits = []
    for _ in range(bits // 2):
        digits.append(value & 3)
        value >>= 2
    out = 0
    if bits % 2:
        for d in digits:
            out = (out << 2) | d
        out = (out << 1) | (value & 1)
    else:
        for d in digits:
            out = (out << 2) | d
    return out


def check_reader(m, plan, order, weight, reader):
    p, q, c = factors(m)
    n1, n2, n3 = 2 ** p, 3 ** q, 5 ** c
    for k in range(m):
        k1, k2, k3 = k % n1, k % n2, k % n3
        position = 0
        digits = {}
        for dimension, value in ((1, k1), (2, k2), (3, k3)):
            for i in range(len(plan)):
                if plan[i][0] == dimension:
                    digits[i] = value % plan[i][1]
                    value //= plan[i][1]
        position = digits[0] + sum(4 * weight[i] * digits[i] for i in order)
        got = (k1 & 3) + 4 * reverse_pairs(k1 >> 2, p - 2)
        d2 = k2
        for w in reader["weights2"][:q]:
            got += (d2 % 3) * w
            d2 //= 3
        d3 = k3
        for w in reader["weights3"][:c]:
            got += (d3 % 5) * w
            d3 //= 5
        assert got == position, (m, k)


def reader_deltas(weights, digits, top):
    """Change of a dimension's part of the position when its lowest j digits wrap, modulo 4096."""
    deltas = []
    for j in range(len(weights) + 1):
        weight = weights[j] if j < digits else 0
        deltas.append((weight - top * sum(weights[:min(j, digits)])) % 4096 if j <= digits else 0)
    return deltas


def check_reader_steps(m, reader):
    """Run the reader's digit counters and delta sums over every k of a frame."""
    _, q, c = factors(m)
    for dimension, n, count, top in ((2, 3 ** q, q, 2), (3, 5 ** c, c, 4)):
        weights = reader["weights2"] if dimension == 2 else reader["weights3"]
        deltas = reader_deltas(weights, count, top)
        digits = [0] * count
        part = 0
        for k in range(m):
            want = 0
            value = k % n
            for w in weights[:count]:
                want += (value % (top + 1)) * w
                value //= top + 1
            assert part == want, (m, dimension, k)
            wrapped = 0
            while wrapped < count and digits[wrapped] == top:
                wrapped += 1
            for i in range(wrapped):
                digits[i] = 0
            if wrapped < count:
                digits[wrapped] += 1
            part = (part + deltas[wrapped]) % 4096


# PACKING

def pack(fields):
    word = 0
    shift = 0
    for value, bits in fields:
        assert 0 <= value < (1 << bits), (value, bits)
        word |= value << shift
        shift += bits
    assert shift <= 36
    return word


def plan_words(first, units, reader):
    """Unit words and reader words of one length."""
    words = [
        pack([(first["top"], 3), (first["size_a"], 10), (first["size_b"], 7), (first["size_n"], 9),
              (first["twiddle"], 1)]),
        pack([(first["step_top"], 12), (first["step_a"], 12), (first["step_b"], 12)]),
        pack([(first["step_n"], 12), (first["beta"], 9), (first["m"], 12), (first["short"], 1)]),
    ]
    for number, unit in enumerate(units, start=1):
        words.append(pack([(unit["radix"], 3), (unit["top"], 3), (unit["low"], 10),
                           (unit["nlow"], 10), (unit["width"], 10)]))
        if number == UNITS - 1:
            # the last stage has no twiddle, so its second word carries the output gain
            assert not unit["twiddle"]
            words.append(pack([(unit["high"], 10), (reader["gain"], 17)]))
        else:
            words.append(pack([(unit["high"], 10), (unit["step_n"], 10), (unit["step_top"], 10),
                               (unit["twiddle"], 1), (unit["table"], 2)]))
    d2 = reader_deltas(reader["weights2"], reader["q"], 2)
    d3 = reader_deltas(reader["weights3"], reader["c"], 4)
    reader_words = [
        pack([(d2[0], 12), (d2[1], 12), (d2[2], 12)]),
        pack([(d2[3], 12), (d2[4], 12), (d2[5], 12)]),
        pack([(d3[0], 12), (d3[1], 12), (d3[2], 12)]),
        pack([(d2[6], 12), (d3[3], 12), (reader["p"], 4), (reader["q"], 3), (reader["c"], 2)]),
    ]
    assert len(words) == UNIT_WORDS and len(reader_words) == READER_WORDS
    return words, reader_words


def twiddle_entries():
    entries = []
    for dimension in (1, 2, 3):
        base = TWIDDLE_BASE[dimension]
        assert len(entries) == TABLE_OFFSETS[dimension]
        cosine, sine = TWIDDLES[dimension]
        for i in range(base // 2 + 1):
            entries.append(((int(cosine[i]) & 0x1FFFF) << 17) | (int(sine[i]) & 0x1FFFF))
    return entries


def write(path):
    lines = []
    unit_rom = []
    reader_rom = []
    index_of = {}
    for index, m in enumerate(LENGTHS):
        plan, order, weight, first, units, reader = length_plan(m)
        check_first(m, plan, order, weight, first)
        for stage, unit in zip(unit_stages(plan)[1:], units):
            check_unit(m, plan, order, weight, stage, unit)
        check_reader(m, plan, order, weight, reader)
        check_reader_steps(m, reader)
        words, reader_words = plan_words(first, units, reader)
        unit_rom += words
        reader_rom += reader_words
        index_of[m // 12] = index
    # The unit words of every length come first, so that both bases are
    # formed from the length index by shifts and one adder.
    plan_rom = unit_rom + reader_rom
    twiddles = twiddle_entries()

    lines.append("// IDFT tables, generated by tools/gen_twiddles.py from model/idft.py, do not edit.")
    lines.append("package idft_tables;")
    lines.append("")
    lines.append(f"  localparam int PLAN_UNIT_WORDS   = {UNIT_WORDS};")
    lines.append(f"  localparam int PLAN_READER_WORDS = {READER_WORDS};")
    lines.append(f"  localparam int PLAN_READER_BASE  = {len(unit_rom)};")
    lines.append(f"  localparam int PLAN_DEPTH        = {len(plan_rom)};")
    lines.append(f"  localparam int TWIDDLE_DEPTH     = {len(twiddles)};")
    lines.append("")
    lines.append("  // PLAN WORDS, UNIT WORDS BY LENGTH THEN READER WORDS BY LENGTH")
    lines.append(f"  localparam logic [35:0] PLAN [{len(plan_rom)}] = '{{")
    for n, word in enumerate(plan_rom):
        sep = "," if n + 1 < len(plan_rom) else ""
        lines.append(f"    36'h{word:09x}{sep}")
    lines.append("  };")
    lines.append("")
    lines.append("  // TWIDDLES, COSINE AND SINE, ENTRIES 0 TO B/2 OF EACH TABLE")
    lines.append(f"  localparam logic [33:0] TWIDDLE [{len(twiddles)}] = '{{")
    for n, word in enumerate(twiddles):
        sep = "," if n + 1 < len(twiddles) else ""
        lines.append(f"    34'h{word:09x}{sep}")
    lines.append("  };")
    lines.append("")
    lines.append("  // LENGTH INDEX BY PRB COUNT, 63 FOR A COUNT THAT IS NOT A LENGTH")
    lines.append("  function automatic logic [5:0] length_index(input logic [8:0] prb_count);")
    lines.append("    case (prb_count)")
    for prb, index in sorted(index_of.items()):
        lines.append(f"      9'd{prb}: return 6'd{index};")
    lines.append("      default: return 6'd63;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="rtl/idft/idft_tables.sv")
    arguments = parser.parse_args()
    write(arguments.out)
    print(f"gen_twiddles: {len(LENGTHS)} lengths checked, {arguments.out} written")


if __name__ == "__main__":
    main()
