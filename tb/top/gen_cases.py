#!/usr/bin/env python3
"""Write the top-level testbench's own cases into tests/cases/ through the model's generator."""
import argparse
import copy
import json
import shlex
import shutil
import sys
import tempfile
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
        if twin is not None:
            dropped = [plan.number for plan in builder.slots if plan.unpaced]
            manifest["expected_frames"] = len(result.outputs)
            manifest["expected_files"] = ("from the same slots with every slot paced; slots "
                                          f"{dropped} may end in a drop, so their CBs are checked as data or abort")
            manifest["testbench_plusargs"] = ["+relaxed", f"+recover_slot={builder.slots[-1].number}",
                                              "+expect_log_code=5", "+expect_counter=94"]
        manifest_path.write_text(json.dumps(manifest, indent=2) + "\n")
        aborts = sum(1 for record in result.outputs if record.frame.abort)
        print(f"{folder}: {len(builder.writer.words())} rx words, {len(result.outputs)} output frames, "
              f"{aborts} aborts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
