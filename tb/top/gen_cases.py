#!/usr/bin/env python3
"""Write the top-level testbench's own cases into tests/cases/ through the model's generator."""
import argparse
import json
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import generator  # noqa: E402
from model.generator import SLOT_BASE, _bank, _builder, _dmrs, _entry, _small_slots, fill_slot  # noqa: E402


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


def slot_middles(builder):
    """rx word index in the middle of each slot's middle frame, where a reset test strikes."""
    middles = []
    for plan in builder.slots:
        frames = [frame for frame in builder.writer.frames if frame.header.slot == plan.number & 0xFFFF]
        if frames:
            frame = frames[len(frames) // 2]
            middles.append((frame.start + frame.end) // 2)
    return middles


CASES = {"smoke_qpsk": case_smoke_qpsk, "reset_base": case_reset_base}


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
        builder.build()
        folder = Path(arguments.out) / name
        command = f"python3 tb/top/gen_cases.py {name} --out {shlex.quote(arguments.out)}"
        result = builder.write(folder, command)

        # The builder names the model's generator as the writer, so point at this script instead.
        manifest_path = folder / "manifest.json"
        manifest = json.loads(manifest_path.read_text())
        manifest["generated_by"] = "tb/top/gen_cases.py with the model's generator, do not edit; " \
                                   "rerun the command from the repository root"
        manifest["slot_middle_words"] = slot_middles(builder)
        manifest_path.write_text(json.dumps(manifest, indent=2) + "\n")
        aborts = sum(1 for record in result.outputs if record.frame.abort)
        print(f"{folder}: {len(builder.writer.words())} rx words, {len(result.outputs)} output frames, "
              f"{aborts} aborts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
