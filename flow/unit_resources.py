#!/usr/bin/env python3
"""Count the cells of a synthesized netlist by unit, from the names Yosys gives them."""

import argparse
import collections
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placement import UNITS  # noqa: E402

KINDS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")
OTHER_UNIT = "other"


def unit_of(name):
    for prefix, unit, _ in UNITS:
        if name.startswith(prefix):
            return unit
    return OTHER_UNIT


def count(netlist, top):
    modules = netlist.get("modules", {})
    if top not in modules:
        raise SystemExit(f"unit_resources: no module {top} in the netlist")
    counts = collections.defaultdict(collections.Counter)
    for name, cell in modules[top]["cells"].items():
        if cell["type"] in KINDS:
            counts[unit_of(name)][cell["type"]] += 1
    if not counts:
        raise SystemExit("unit_resources: the netlist holds none of the counted cells")
    return counts


def table(counts):
    units = [unit for _, unit, _ in UNITS]
    order = list(dict.fromkeys(units + [OTHER_UNIT]))
    header = ("Unit", "LUT4", "CCU2C", "LUT RAM 16x4", "LUT4 sites", "FF", "EBR", "MULT18X18D")
    rows = []
    total = collections.Counter()
    for unit in order:
        if unit not in counts:
            continue
        found = counts[unit]
        total.update(found)
        rows.append(row(unit, found))
    rows.append(row("total", total))
    widths = [max(len(str(item[column])) for item in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(item, widths)) for item in rows]
    lines.append(rule)
    return "\n".join(lines)


# A carry cell fills two LUT4 sites and a 16 x 4 LUT RAM six, as nextpnr packs them.
def row(unit, found):
    sites = found["LUT4"] + 2 * found["CCU2C"] + 6 * found["TRELLIS_DPR16X4"]
    return (unit, f"{found['LUT4']:,}", f"{found['CCU2C']:,}", f"{found['TRELLIS_DPR16X4']:,}", f"{sites:,}",
            f"{found['TRELLIS_FF']:,}", f"{found['DP16KD']:,}", f"{found['MULT18X18D']:,}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", default="pusch_top")
    arguments = parser.parse_args()
    print(table(count(json.loads(arguments.netlist.read_text()), arguments.top)))


if __name__ == "__main__":
    main()
