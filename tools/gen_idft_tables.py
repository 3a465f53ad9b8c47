#!/usr/bin/env python3
"""Write rtl/idft_dif/idft_tables_pkg.sv, the per-length constants of the IDFT, from model/idft_dif.py."""
import argparse
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.idft_dif import (COSINE, G_M, LENGTHS, POSITIONS, phase_step, position_plan,  # noqa: E402
                        stage_plan, total_shift)

OUTPUT = pathlib.Path("rtl/idft_dif/idft_tables_pkg.sv")
INVALID = 63                                   # length index of a PRB count that is not a length


def rows(values, width, per_line=8):
    """Values as SystemVerilog literals, several to a line."""
    text = [f"{width}'d{v}" for v in values]
    return [", ".join(text[i:i + per_line]) for i in range(0, len(text), per_line)]


def array(name, width, values, comment):
    lines = [f"  // {comment}", f"  localparam logic [{width - 1}:0] {name} [{len(values)}] = '{{"]
    body = rows(values, width)
    lines += [f"    {line}," for line in body[:-1]] + [f"    {body[-1]}", "  };", ""]
    return lines


def matrix(name, width, values, comment):
    lines = [f"  // {comment}",
             f"  localparam logic [{width - 1}:0] {name} [{len(values)}][{len(values[0])}] = '{{"]
    for index, row in enumerate(values):
        end = "," if index < len(values) - 1 else ""
        lines.append(f"    '{{{', '.join(f'{width}' + chr(39) + f'd{v}' for v in row)}}}{end}")
    return lines + ["  };", ""]


def position_rows(m):
    """Per position: radix (1 where passed), sub-block length at its input, span, R(Ncur), wrap."""
    plan = position_plan(m)
    ncur = m // 2
    result = []
    for position, radix in enumerate(plan):
        span = ncur // radix if radix > 1 else 0
        twiddled = radix > 1 and position < POSITIONS - 1
        step = phase_step(ncur) if twiddled else 0
        result.append((radix, ncur, span, step, ncur * step))
        if radix > 1:
            ncur //= radix
    assert ncur == 1, m
    return result


def generate():
    tables = [position_rows(m) for m in LENGTHS]
    index_of_prb = [LENGTHS.index(12 * p) if 12 * p in LENGTHS else INVALID for p in range(274)]
    stages = [stage_plan(m) + [1] * (POSITIONS - len(stage_plan(m))) for m in LENGTHS]
    assert all(0 < v < 2 ** 17 for v in G_M.values())
    assert max(r[3] for t in tables for r in t) < 2 ** 28
    assert max(r[4] for t in tables for r in t) < 2 ** 30
    assert max(m * phase_step(m) for m in LENGTHS) < 2 ** 30
    assert all(0 <= v < 2 ** 17 for v in COSINE)

    out = [
        f"// IDFT constants per transform length, written by tools/gen_idft_tables.py from model/idft_dif.py, do not edit.",
        "package idft_tables_pkg;",
        "",
        f"  localparam int LENGTH_COUNT   = {len(LENGTHS)};",
        f"  localparam int POSITION_COUNT = {POSITIONS};",
        f"  localparam int LENGTH_INVALID = {INVALID};",
        "  localparam int QUARTER_WORDS  = 1024;",
        "  localparam int PHASE_WIDTH    = 28;",
        "  localparam int TWIDDLE_LATENCY = 4;            // idft_twiddle phase register to output",
        "",
    ]
    out += array("LENGTH_M", 12, LENGTHS, "M of each length index")
    out += array("LENGTH_HALF", 11, [m // 2 for m in LENGTHS], "N = M/2")
    out += array("LENGTH_INDEX", 6, index_of_prb, "length index of a PRB count, LENGTH_INVALID where 12 x count is no length")
    out += array("GAIN", 17, [G_M[m] for m in LENGTHS], "output gain G_M")
    out += array("TOTAL_SHIFT", 5, [total_shift(m) for m in LENGTHS], "S, the sum of the stage shifts")
    out += array("STAGE_COUNT", 3, [len(stage_plan(m)) for m in LENGTHS], "stages of one half")
    out += matrix("STAGE_RADIX", 3, stages, "radix of each stage in stage order, 1 past the last")
    out += matrix("RADIX", 3, [[r[0] for r in t] for t in tables], "radix at each position, 1 where passed")
    out += matrix("SUBBLOCK", 11, [[r[1] for r in t] for t in tables], "Ncur at the input of each position")
    out += matrix("BLOCKS", 11, [[(m // 2) // r[1] for r in t] for t, m in zip(tables, LENGTHS)],
                  "sub-blocks of each position, N / Ncur")
    out += matrix("SPAN", 11, [[r[2] for r in t] for t in tables], "span L = Ncur / r, 0 where passed")
    out += matrix("PHASE_STEP", 28, [[r[3] for r in t] for t in tables],
                  "R(Ncur) of positions 1 to 6, 0 where no twiddle")
    out += matrix("PHASE_WRAP", 30, [[r[4] for r in t] for t in tables], "Ncur x R(Ncur)")
    out += array("COMBINE_STEP", 28, [phase_step(m) for m in LENGTHS], "R(M) of the combining stage")
    out += array("COMBINE_WRAP", 30, [m * phase_step(m) for m in LENGTHS], "M x R(M)")
    out += array("COSINE", 17, [int(v) for v in COSINE], "quarter-wave table, round(32768 cos(2 pi i / 4096))")
    out += ["endpackage"]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail if the committed package differs")
    arguments = parser.parse_args()
    text = generate()
    if arguments.check:
        if not OUTPUT.exists() or OUTPUT.read_text() != text:
            print(f"{OUTPUT} differs from what tools/gen_idft_tables.py writes", file=sys.stderr)
            return 1
        print(f"{OUTPUT} is up to date")
        return 0
    OUTPUT.write_text(text)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
