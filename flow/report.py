#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run and fail on any missed target or unreadable input."""

import argparse
import json
import re
import sys
from pathlib import Path

# Clock targets of the device, MHz. A derived constraint more than
# TOLERANCE away from its target means a PLL or divider setting changed.
CLOCK_TARGETS = {
    "clk_core": 122.88,
    "clk_walk": 92.16,
    "clk_ctrl": 61.44,
    "clk_tx": 138.24,
    "clk_rx": 138.24,
    "spi_sck": 30.0,
}
OPTIONAL_CLOCKS = {"spi_sck"}
TOLERANCE = 0.001

RESOURCES = [
    ("LUT4", "TRELLIS_COMB"),
    ("TRELLIS_FF", "TRELLIS_FF"),
    ("DP16KD", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("I/O", "TRELLIS_IO"),
]

FMAX_LINE = re.compile(r"^Info: Max frequency for clock\s+'(?P<clock>[^']+)': (?P<achieved>[0-9.]+) MHz "
                       r"\((?P<verdict>PASS|FAIL) at (?P<target>[0-9.]+) MHz\)$")
DELAY_LINE = re.compile(r"^Info: Max delay (?P<launch>.+?)\s+-> (?P<capture>.+?)\s*: (?P<delay>[0-9.]+) ns$")
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")
LPF_LOCATE = re.compile(r'^LOCATE COMP "(?P<port>[^"]+)" SITE "(?P<site>[^"]+)";$')
LPF_IOBUF = re.compile(r'^IOBUF PORT "(?P<port>[^"]+)"(?P<attrs>( [A-Z_]+=[A-Z0-9_.]+)+);$')
LPF_FREQUENCY = re.compile(r'^FREQUENCY (PORT|NET) "[^"]+" [0-9.]+ MHz;$')


class ReportError(Exception):
    pass


def clock_key(name):
    """Map a nextpnr clock net name to its design clock name."""
    name = name.replace("$glbnet$", "")
    name = name.split("$")[0]
    return name.split(".")[-1]


# LOG
def read_log(path):
    if not path.is_file():
        raise ReportError(f"log {path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    problems = []

    if not any(line.startswith("Info: Program finished normally") for line in lines):
        problems.append("nextpnr did not finish normally (error, crash or time-out)")
    for line in lines:
        if line.startswith("ERROR:"):
            problems.append(f"nextpnr error: {line[6:].strip()}")

    # The routed figures follow the last "Routing complete" line
    routed = [i for i, line in enumerate(lines) if "Routing complete" in line]
    tail = lines[routed[-1]:] if routed else []

    fmax_lines = []
    delays = []
    for line in tail:
        if line.startswith("Info: Max frequency for clock"):
            match = FMAX_LINE.match(line)
            if not match:
                raise ReportError(f"unparsed frequency line: {line}")
            fmax_lines.append(match.groupdict())
        elif line.startswith("Info: Max delay"):
            match = DELAY_LINE.match(line)
            if not match:
                raise ReportError(f"unparsed delay line: {line}")
            delays.append((match["launch"].strip(), match["capture"].strip(), float(match["delay"])))

    hold = 0
    for line in lines:
        match = HOLD_LINE.search(line)
        if match:
            hold = max(hold, int(match.group(1)))
    return problems, fmax_lines, delays, hold, bool(routed)


# JSON REPORT
def read_report(path):
    if not path.is_file():
        raise ReportError(f"report {path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"report {path} is not JSON: {error}")
    for section in ("utilization", "fmax"):
        if section not in report:
            raise ReportError(f"report {path} has no '{section}' section")
    return report


def utilization(report):
    rows = []
    for label, key in RESOURCES:
        entry = report["utilization"].get(key)
        if not entry or "used" not in entry or "available" not in entry:
            raise ReportError(f"utilization has no '{key}' entry")
        rows.append((label, entry["used"], entry["available"]))
    return rows


def check_clocks(report, targets, problems):
    rows = []
    seen = set()
    for name, entry in sorted(report["fmax"].items()):
        if "achieved" not in entry or "constraint" not in entry:
            raise ReportError(f"fmax entry '{name}' lacks achieved or constraint")
        key = clock_key(name)
        achieved, constraint = entry["achieved"], entry["constraint"]
        target = targets.get(key) if isinstance(targets, dict) else targets
        verdict = "met" if achieved >= constraint else "MISSED"
        if target is None:
            problems.append(f"clock '{name}' has no target in this report's table")
            verdict = "UNKNOWN"
        elif abs(constraint - target) > TOLERANCE * target:
            problems.append(f"clock '{name}' is constrained to {constraint:.3f} MHz, target {target:.3f} MHz")
            verdict = "WRONG TARGET"
        if achieved < constraint:
            problems.append(f"clock '{name}' reaches {achieved:.2f} MHz against {constraint:.2f} MHz")
        seen.add(key)
        rows.append((name, constraint, achieved, verdict))
    if isinstance(targets, dict):
        for key in targets:
            if key not in seen and key not in OPTIONAL_CLOCKS:
                problems.append(f"clock '{key}' is missing from the timing report")
    return rows


# PINS
def read_lpf(path):
    locate, iobuf = {}, {}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        match = LPF_LOCATE.match(line)
        if match:
            locate[match["port"]] = match["site"]
            continue
        match = LPF_IOBUF.match(line)
        if match:
            iobuf[match["port"]] = dict(item.split("=") for item in match["attrs"].split())
            continue
        if LPF_FREQUENCY.match(line):
            continue
        raise ReportError(f"{path}:{number}: unparsed constraint: {raw}")
    return locate, iobuf


def check_pins(routed_path, lpf_path, problems):
    if not routed_path.is_file():
        raise ReportError(f"routed netlist {routed_path} is missing")
    locate, iobuf = read_lpf(lpf_path)
    design = json.loads(routed_path.read_text())
    module = next(iter(design["modules"].values()))

    port_bits = []
    for port, info in module["ports"].items():
        width = len(info["bits"])
        port_bits += [port] if width == 1 else [f"{port}[{i}]" for i in range(width)]

    pads = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_IO":
            pads[name.split("$tr_io")[0]] = cell["attributes"]

    checked = 0
    for port in port_bits:
        attributes = pads.get(port)
        if attributes is None:
            problems.append(f"port {port} has no I/O cell")
            continue
        if attributes.get("LOC") != locate.get(port):
            problems.append(f"port {port} is at {attributes.get('LOC')}, constraint {locate.get(port)}")
        for key, value in iobuf.get(port, {}).items():
            if attributes.get(key, "").strip() != value:
                problems.append(f"port {port} has {key}={attributes.get(key)}, constraint {value}")
        if port not in iobuf:
            problems.append(f"port {port} has no IOBUF constraint")
        checked += 1
    return checked


# RUN MODES
def single_run(args):
    problems = []
    log_problems, fmax_lines, delays, hold, routed = read_log(args.log)
    problems += log_problems
    report = read_report(args.report)
    usage = utilization(report)
    targets = args.ooc if args.ooc else CLOCK_TARGETS
    clocks = check_clocks(report, targets, problems)
    if not routed:
        problems.append("the log has no routed timing section")
    if not fmax_lines:
        problems.append("the log has no routed Fmax lines")
    for line in fmax_lines:
        if line["verdict"] != "PASS":
            problems.append(f"nextpnr reports {line['clock']} FAIL")
    if hold:
        problems.append(f"{hold} hold violations")
    pins = check_pins(args.routed, args.lpf, problems) if args.routed else None

    out = ["Utilization"]
    for label, used, available in usage:
        out.append(f"  {label:<11} {used:>7} / {available:<7} {100.0 * used / available:5.1f} %")
    out.append("Clocks (MHz)")
    for name, constraint, achieved, verdict in clocks:
        out.append(f"  {name:<28} target {constraint:8.2f}  achieved {achieved:8.2f}  {verdict}")
    out.append(f"Hold violations: {hold}")
    if delays:
        out.append("Cross-domain and I/O paths (ns)")
        for launch, capture, delay in delays:
            out.append(f"  {launch} -> {capture}: {delay:.2f}")
    if pins is not None:
        out.append(f"Pins checked against {args.lpf}: {pins}")
    out.append("Problems:" if problems else "Result: PASS")
    out += [f"  {problem}" for problem in problems]
    if problems:
        out.append("Result: FAIL")
    print("\n".join(out))

    if args.json:
        args.json.write_text(json.dumps({
            "pass": not problems,
            "problems": problems,
            "utilization": {label: [used, available] for label, used, available in usage},
            "clocks": {name: {"target": c, "achieved": a} for name, c, a, _ in clocks},
            "hold_violations": hold,
            "delays": delays,
        }, indent=1))
    return 0 if not problems else 1


def seeds_summary(args):
    rows, results = [], {}
    clock_names = set()
    for directory in args.dirs:
        seed = directory.name.rsplit("seed", 1)[-1]
        path = directory / "summary.json"
        if path.is_file():
            result = json.loads(path.read_text())
            clock_names.update(result["clocks"])
        else:
            result = {"pass": False, "problems": ["no summary, the run did not complete"], "clocks": {}}
        results[seed] = result
    clock_names = sorted(clock_names)

    header = f"{'seed':<6}{'result':<8}" + "".join(f"{clock_key(name):>11}" for name in clock_names)
    rows.append(header)
    for seed, result in results.items():
        cells = []
        for name in clock_names:
            clock = result["clocks"].get(name)
            cells.append(f"{clock['achieved']:>11.2f}" if clock else f"{'-':>11}")
        rows.append(f"{seed:<6}{'PASS' if result['pass'] else 'FAIL':<8}" + "".join(cells))
        for problem in result["problems"]:
            rows.append(f"      {problem}")

    committed = results.get(str(args.committed))
    others = [r["pass"] for s, r in results.items() if s != str(args.committed)]
    ok = bool(committed and committed["pass"] and any(others))
    rows.append(f"Committed seed {args.committed}: {'PASS' if committed and committed['pass'] else 'FAIL'}; "
                f"other seeds passing: {sum(others)} of {len(others)}")
    rows.append("Result: PASS" if ok else "Result: FAIL")
    print("\n".join(rows))
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", type=Path)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--routed", type=Path)
    parser.add_argument("--lpf", type=Path, default=Path("constraints/pusch.lpf"))
    parser.add_argument("--json", type=Path)
    parser.add_argument("--ooc", type=float, help="out-of-context run: every clock targets this MHz")
    parser.add_argument("--seeds", action="store_true", help="summarize the run directories given")
    parser.add_argument("--committed", type=int, default=1)
    parser.add_argument("dirs", nargs="*", type=Path)
    args = parser.parse_args()

    try:
        if args.seeds:
            if not args.dirs:
                raise ReportError("no run directories given")
            return seeds_summary(args)
        if not args.log or not args.report:
            raise ReportError("--log and --report are required")
        return single_run(args)
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"report: {error}", file=sys.stderr)
        print("Result: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
