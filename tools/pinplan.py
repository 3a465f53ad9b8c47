#!/usr/bin/env python3
"""Write the pin constraints and pin table from the Trellis I/O database."""

import argparse
import json
import os
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
DEFAULT_DB = "/usr/local/share/trellis/database"

ROOT = Path(__file__).resolve().parent.parent
LPF_PATH = ROOT / "constraints" / "pusch.lpf"
TABLE_PATH = ROOT / "doc" / "pin_table.rst"

RX_LANES = 11
TX_LANES = 18
TX_TRUE_LANES = 16          # lanes 16 and 17 use emulated pairs
RIGHT_TRUE_PAIRS = 17       # bonded A/B pairs in banks 2 and 3 of this package

CONTROL_ORDER = ["spi_cs_n", "spi_mosi", "spi_miso", "reset_n", "throttle", "irq_n"]
CONTROL_DIRECTION = {
    "spi_sck": "in", "spi_cs_n": "in", "spi_mosi": "in", "reset_n": "in",
    "spi_miso": "out", "throttle": "out", "irq_n": "out",
}
PULL_UP = {"reset_n", "spi_cs_n"}

CLOCK_FREQUENCY_MHZ = {"ref_clk": "30.72", "rx_clk": "276.48", "spi_sck": "30"}


class PlanError(Exception):
    pass


# DATABASE
def load_pios(database):
    path = Path(database) / "ECP5" / DEVICE / "iodb.json"
    if not path.is_file():
        raise PlanError(f"I/O database not found: {path}")
    with open(path) as handle:
        iodb = json.load(handle)
    if PACKAGE not in iodb.get("packages", {}):
        raise PlanError(f"package {PACKAGE} missing from {path}")

    ball_at = {}
    for ball, site in iodb["packages"][PACKAGE].items():
        ball_at[(site["row"], site["col"], site["pio"])] = ball

    pios = []
    for meta in iodb["pio_metadata"]:
        key = (meta["row"], meta["col"], meta["pio"])
        pios.append({
            "bank": meta["bank"],
            "row": meta["row"],
            "col": meta["col"],
            "pio": meta["pio"],
            "function": meta.get("function", ""),
            "ball": ball_at.get(key),
        })
    return pios


def site_name(pio):
    if pio["col"] == 0:
        return f"PL{pio['row']}{pio['pio']}"
    if pio["row"] == 0:
        return f"PT{pio['col']}{pio['pio']}"
    if pio["bank"] in (2, 3):
        return f"PR{pio['row']}{pio['pio']}"
    return f"PB{pio['col']}{pio['pio']}"


def bonded_pairs(pios, banks, letters):
    """Differential pairs in the given banks whose true and complement balls are both bonded."""
    by_site = {(p["row"], p["col"], p["pio"]): p for p in pios}
    true_letter, comp_letter = letters
    pairs = []
    for pio in pios:
        if pio["bank"] not in banks or pio["pio"] != true_letter or not pio["ball"]:
            continue
        comp = by_site.get((pio["row"], pio["col"], comp_letter))
        if comp and comp["ball"]:
            pairs.append((pio, comp))
    return sorted(pairs, key=lambda pair: (pair[0]["row"], pair[0]["col"]))


def find_function(pios, function):
    found = [p for p in pios if p["function"] == function]
    if len(found) != 1 or not found[0]["ball"]:
        raise PlanError(f"no single bonded pin carries {function}")
    return found[0]


# ASSIGNMENT
def plan(pios):
    rows = []

    def add(signal, pio, comp, standard, note, direction):
        rows.append({
            "signal": signal, "pio": pio, "comp": comp, "standard": standard,
            "note": note, "direction": direction,
        })

    # Reference clock on the lower-right GPLL input, single ended
    ref = find_function(pios, "LRC_GPLL0T_IN")
    if ref["bank"] != 3:
        raise PlanError("LRC_GPLL0T_IN is not in bank 3")
    add("ref_clk", ref, None, "LVCMOS25", "GPLL input (LRC)", "in")

    # Receive link, bank 7
    rx_clock = find_function(pios, "PCLKT7_1")
    left_pairs = bonded_pairs(pios, {7}, "AB") + bonded_pairs(pios, {7}, "CD")
    clock_pair = [pair for pair in left_pairs if pair[0] is rx_clock]
    if not clock_pair:
        raise PlanError("PCLKT7_1 is not the true ball of a bonded pair")
    add("rx_clk", rx_clock, clock_pair[0][1], "LVDS", "PCLK input", "in")

    candidates = [pair for pair in left_pairs
                  if pair[0] is not rx_clock and "GPLL" not in pair[0]["function"]]
    candidates.sort(key=lambda pair: (abs(pair[0]["row"] - rx_clock["row"]), pair[0]["pio"]))
    if len(candidates) < RX_LANES:
        raise PlanError(f"bank 7 has {len(candidates)} free pairs, {RX_LANES} needed")
    chosen = sorted(candidates[:RX_LANES], key=lambda pair: (-pair[0]["row"], pair[0]["pio"]))
    for lane, (true_pio, comp_pio) in enumerate(chosen):
        add(f"rx_data[{lane}]", true_pio, comp_pio, "LVDS", "", "in")

    # Transmit link, banks 2 and 3
    true_pairs = bonded_pairs(pios, {2, 3}, "AB")
    if len(true_pairs) != RIGHT_TRUE_PAIRS:
        raise PlanError(f"expected {RIGHT_TRUE_PAIRS} bonded A/B pairs on the right, found {len(true_pairs)}")
    clock_index = len(true_pairs) // 2
    tx_clock = true_pairs[clock_index]
    add("tx_clk", tx_clock[0], tx_clock[1], "LVDS", "true LVDS, median row", "out")

    data_pairs = true_pairs[:clock_index] + true_pairs[clock_index + 1:]
    for lane, (true_pio, comp_pio) in enumerate(data_pairs[:TX_TRUE_LANES]):
        add(f"tx_data[{lane}]", true_pio, comp_pio, "LVDS", "", "out")

    emulated = [pair for pair in bonded_pairs(pios, {2, 3}, "CD")
                if "GPLL" not in pair[0]["function"] + pair[1]["function"]
                and "VREF" not in pair[0]["function"] + pair[1]["function"]]
    emulated.sort(key=lambda pair: (abs(pair[0]["row"] - tx_clock[0]["row"]), pair[0]["row"]))
    for lane, (true_pio, comp_pio) in zip(range(TX_TRUE_LANES, TX_LANES), emulated):
        add(f"tx_data[{lane}]", true_pio, comp_pio, "LVDS25E", "emulated, board resistor network", "out")

    # Host and control, bank 1
    sck = find_function(pios, "PCLKT1_0")
    add("spi_sck", sck, None, "LVCMOS33", "PCLK input", "in")
    plain = [p for p in pios
             if p["bank"] == 1 and p["ball"] and not p["function"] and p["col"] > sck["col"]]
    plain.sort(key=lambda p: (p["col"], p["pio"]))
    if len(plain) < len(CONTROL_ORDER):
        raise PlanError("bank 1 has too few plain pins")
    for signal, pio in zip(CONTROL_ORDER, plain):
        add(signal, pio, None, "LVCMOS33", "pull-up" if signal in PULL_UP else "", CONTROL_DIRECTION[signal])

    check_plan(rows)
    return rows


def check_plan(rows):
    balls = []
    for row in rows:
        balls.append(row["pio"]["ball"])
        if row["comp"]:
            balls.append(row["comp"]["ball"])
    if len(balls) != len(set(balls)):
        raise PlanError("a ball is assigned twice")

    signals = [row["signal"] for row in rows]
    expected = (["ref_clk", "rx_clk", "tx_clk", "spi_sck"] + CONTROL_ORDER
                + [f"rx_data[{lane}]" for lane in range(RX_LANES)]
                + [f"tx_data[{lane}]" for lane in range(TX_LANES)])
    if sorted(signals) != sorted(expected):
        missing = sorted(set(expected) - set(signals))
        raise PlanError(f"signals without a pin: {', '.join(missing)}")

    for row in rows:
        bank = row["pio"]["bank"]
        name = row["signal"]
        if name.startswith("rx_") and bank != 7:
            raise PlanError(f"{name} is not in bank 7")
        if name.startswith("tx_") and bank not in (2, 3):
            raise PlanError(f"{name} is not on the right side")
        if row["standard"] == "LVDS" and row["direction"] == "out" and row["pio"]["pio"] != "A":
            raise PlanError(f"{name} needs a true LVDS driver (A/B pair)")


# OUTPUT
def lpf_text(rows):
    by_signal = {row["signal"]: row for row in rows}
    out = [
        "# Generated by tools/pinplan.py from the Trellis iodb.json "
        f"({DEVICE}, {PACKAGE}). Do not edit; rerun the generator.",
    ]

    def pin(signal, extra=""):
        row = by_signal[signal]
        out.append(f'LOCATE COMP "{signal}" SITE "{row["pio"]["ball"]}";')
        out.append(f'IOBUF PORT "{signal}" IO_TYPE={row["standard"]}{extra};')

    out += ["", "# REFERENCE CLOCK"]
    pin("ref_clk")
    out.append(f'FREQUENCY PORT "ref_clk" {CLOCK_FREQUENCY_MHZ["ref_clk"]} MHz;')

    out += ["", "# RX LINK"]
    pin("rx_clk", " DIFFRESISTOR=100")
    out.append(f'FREQUENCY PORT "rx_clk" {CLOCK_FREQUENCY_MHZ["rx_clk"]} MHz;')
    for lane in range(RX_LANES):
        pin(f"rx_data[{lane}]", " DIFFRESISTOR=100")

    out += ["", "# TX LINK"]
    pin("tx_clk")
    for lane in range(TX_LANES):
        pin(f"tx_data[{lane}]")

    out += ["", "# HOST AND CONTROL"]
    pin("spi_sck")
    out.append(f'FREQUENCY PORT "spi_sck" {CLOCK_FREQUENCY_MHZ["spi_sck"]} MHz;')
    for signal in CONTROL_ORDER:
        pin(signal, " PULLMODE=UP" if signal in PULL_UP else "")
    return "\n".join(out) + "\n"


def table_text(rows):
    header = ["Signal", "Dir", "Ball", "Site", "Bank", "Complement", "Standard", "Note"]
    body = []
    for row in rows:
        comp = row["comp"]
        body.append([
            row["signal"], row["direction"], row["pio"]["ball"], site_name(row["pio"]),
            str(row["pio"]["bank"]), comp["ball"] if comp else "",
            row["standard"], row["note"],
        ])
    widths = [max(len(line[i]) for line in body + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def fmt(line):
        return "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip()

    out = [
        f".. Generated by tools/pinplan.py from the Trellis iodb.json ({DEVICE}, {PACKAGE}).",
        "   Do not edit; rerun the generator.",
        "",
        rule, fmt(header), rule,
    ]
    out += [fmt(line) for line in body]
    out.append(rule)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", default=os.environ.get("TRELLIS_DB", DEFAULT_DB))
    parser.add_argument("--check", action="store_true", help="fail if the committed files differ")
    parser.add_argument("--lpf", type=Path, default=LPF_PATH)
    parser.add_argument("--table", type=Path, default=TABLE_PATH)
    args = parser.parse_args()

    try:
        rows = plan(load_pios(args.database))
    except PlanError as error:
        print(f"pinplan: {error}", file=sys.stderr)
        return 1

    outputs = {args.lpf: lpf_text(rows), args.table: table_text(rows)}
    if args.check:
        stale = [path for path, text in outputs.items()
                 if not path.is_file() or path.read_text() != text]
        for path in stale:
            print(f"pinplan: {path} differs from the generator output", file=sys.stderr)
        if stale:
            return 1
        print(f"pinplan: {len(rows)} pins match {args.lpf.name} and {args.table.name}")
        return 0

    for path, text in outputs.items():
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    print(f"pinplan: wrote {len(rows)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
