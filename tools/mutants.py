#!/usr/bin/env python3
"""Planted faults: draws mutant lines into tests/mutants/table.csv and checks that each is caught."""
import argparse
import csv
import hashlib
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "mutants" / "table.csv"
FIELDS = ["id", "file", "line", "digest", "operator", "status", "note"]

# Each file that faults are drawn from, with the check that must catch them.
TARGETS = {
    "rtl/demap/pusch_demapper.sv": ["make", "--no-print-directory", "unit-demapper"],
    "rtl/common/async_fifo.sv": ["make", "--no-print-directory", "unit-common"],
    "constraints/pusch.lpf": ["make", "--no-print-directory", "pins"],
}

# OPERATORS
# (name, pattern, replacement); a line qualifies when the pattern matches.
RTL_OPERATORS = [
    ("relation_flip", r" (==|!=) ", lambda m: " != " if m.group(1) == "==" else " == "),
    ("less_greater", r" (<|>) (?!=)", lambda m: " >= " if m.group(1) == "<" else " <= "),
    ("add_subtract", r" (\+|-) ", lambda m: " - " if m.group(1) == "+" else " + "),
    ("and_or", r" (&&|\|\|) ", lambda m: " || " if m.group(1) == "&&" else " && "),
    ("constant_step", r"(?<=d)(\d+)\b", lambda m: str(int(m.group(1)) + 1)),
]
LPF_OPERATORS = [
    ("frequency_halve", r"FREQUENCY PORT \"(\w+)\" ([0-9.]+) MHZ",
     lambda m: f"FREQUENCY PORT \"{m.group(1)}\" {float(m.group(2)) / 2:g} MHZ"),
    ("io_type_change", r"IO_TYPE=LVDS25E\b|IO_TYPE=LVDS\b|IO_TYPE=LVCMOS33\b|IO_TYPE=LVCMOS25\b",
     lambda m: "IO_TYPE=LVCMOS18"),
    ("site_shift", r"SITE \"([A-Z]+)(\d+)\"", lambda m: f"SITE \"{m.group(1)}{int(m.group(2)) + 1}\""),
]


def operators_for(path):
    return LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS


def is_code(path, text):
    stripped = text.strip()
    if not stripped:
        return False
    if path.endswith(".lpf"):
        return not stripped.startswith("#")
    return not stripped.startswith("//")


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()[:12]


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def apply(path, text, operator):
    for name, pattern, replace in operators_for(path):
        if name == operator:
            mutated, count = re.subn(pattern, replace, text, count=1)
            if count == 0:
                raise ValueError(f"operator {operator} does not apply")
            return mutated
    raise ValueError(f"unknown operator {operator}")


def locate(lines, index, wanted):
    """The drawn line's index, following it when other lines have moved it."""
    if index < len(lines) and digest(lines[index].rstrip("\n")) == wanted:
        return index
    matches = [number for number, text in enumerate(lines) if digest(text.rstrip("\n")) == wanted]
    return min(matches, key=lambda number: abs(number - index)) if matches else None


def draw(count, seed):
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    generator = random.Random(seed)
    next_id = 1 + max((int(row["id"]) for row in rows), default=0)
    files = sorted(TARGETS)
    added = 0
    while added < count:
        path = files[(next_id + added) % len(files)] if added < len(files) else generator.choice(files)
        lines = (ROOT / path).read_text().splitlines()
        candidates = []
        for number, text in enumerate(lines, start=1):
            if (path, str(number)) in taken or not is_code(path, text):
                continue
            names = [name for name, pattern, _ in operators_for(path) if re.search(pattern, text)]
            if names:
                candidates.append((number, text, names))
        number, text, names = generator.choice(candidates)
        operator = generator.choice(names)
        rows.append({"id": str(next_id + added), "file": path, "line": str(number), "digest": digest(text),
                     "operator": operator, "status": "drawn", "note": ""})
        taken.add((path, str(number)))
        added += 1
    write_table(rows)
    print(f"mutants: drew {count}, table has {len(rows)} rows")


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    listed = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True, capture_output=True).stdout
    for name in listed.decode().split("\0"):
        if not name:
            continue
        source = ROOT / name
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)


def run(work, only):
    rows = read_table()
    if not rows:
        print("mutants: the table is empty")
        return 1
    caught = missed = gone = 0
    constraints_run = 0
    for row in rows:
        if only and row["id"] not in only:
            continue
        path = row["file"]
        lines = (ROOT / path).read_text().splitlines(keepends=True)
        index = locate(lines, int(row["line"]) - 1, row["digest"])
        if index is None:
            print(f"mutant {row['id']}: the line drawn at {path}:{row['line']} is gone, so the row leaves the table")
            gone += 1
            continue
        if row["status"] == "equivalent":
            print(f"mutant {row['id']}: listed as equivalent ({row['note']}), not counted")
            continue
        constraints_run += path.endswith(".lpf")
        tree = work / f"mutant-{row['id']}"
        copy_tree(tree)
        original = lines[index]
        lines[index] = apply(path, original, row["operator"])
        (tree / path).write_text("".join(lines))
        print(f"mutant {row['id']}: {path}:{index + 1} {row['operator']}")
        print(f"  - {original.strip()}")
        print(f"  + {lines[index].strip()}")
        result = subprocess.run(TARGETS[path], cwd=tree, capture_output=True, text=True, timeout=1800)
        output = result.stdout + result.stderr
        (work / f"mutant-{row['id']}.log").write_text(output)
        if result.returncode != 0 and "%Error: Exiting due to" in output:
            print(f"mutant {row['id']}: does not build, so the row leaves the table")
            gone += 1
        elif result.returncode != 0:
            print(f"mutant {row['id']}: caught by {' '.join(TARGETS[path][-1:])}")
            caught += 1
        else:
            print(f"mutant {row['id']}: NOT caught by {' '.join(TARGETS[path][-1:])}")
            missed += 1
        shutil.rmtree(tree)
    if caught + missed < 3 or constraints_run == 0:
        print("mutants: fewer than three faults, or none in the constraints, were run; draw more rows")
        missed += 1
    print(f"mutants: {caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw", help="append newly drawn faults to the table")
    draw_parser.add_argument("--count", type=int, default=3)
    draw_parser.add_argument("--seed", type=int, required=True)
    run_parser = sub.add_parser("run", help="plant each fault in a copy and run its check")
    run_parser.add_argument("--work", default="build/mutants")
    run_parser.add_argument("--only", nargs="*", default=[])
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.count, arguments.seed)
        return 0
    work = (ROOT / arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    return run(work, set(arguments.only))


if __name__ == "__main__":
    sys.exit(main())
