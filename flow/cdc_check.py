#!/usr/bin/env python3
"""Checks every routed clock-crossing arc of a nextpnr report against its bound."""
import argparse
import json
import pathlib
import re
import sys

SYNCHRONIZER = re.compile(r"(^|\.)sync_")


def clock_of(event):
    if not event or event == "<async>":
        return None
    return event.split(" ", 1)[1] if " " in event else event


def load_waivers(path):
    waivers = []
    if path is None:
        return waivers
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 1)
        if len(fields) != 2:
            raise SystemExit(f"cdc_check: {path}:{number}: expected a cell pattern and a reason")
        waivers.append((re.compile(fields[0]), fields[1]))
    return waivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--waivers", help="file of 'endpoint-cell-regex reason' lines for crossings that need no synchronizer")
    parser.add_argument("--summary", help="write the per-pair table here")
    arguments = parser.parse_args()

    report = json.loads(pathlib.Path(arguments.report).read_text())
    nets = report.get("detailed_net_timings")
    if not nets:
        print("cdc_check: the report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
        return 1
    periods = {}
    for clock, figures in report.get("fmax", {}).items():
        periods[clock] = 1000.0 / figures["constraint"]
    if not periods:
        print("cdc_check: the report has no fmax section")
        return 1
    waivers = load_waivers(arguments.waivers)

    pairs = {}
    problems = []
    for net in nets:
        source = clock_of(net.get("event"))
        for endpoint in net.get("endpoints", []):
            destination = clock_of(endpoint.get("event"))
            if source is None or destination is None or source == destination:
                continue
            for clock in (source, destination):
                if clock not in periods:
                    problems.append(f"clock {clock} has no constraint")
            if source not in periods or destination not in periods:
                continue
            delay = max(endpoint["delay"])
            bound = min(periods[source], periods[destination])
            cell = endpoint["cell"]
            key = (source, destination)
            entry = pairs.setdefault(key, {"arcs": 0, "worst": 0.0, "bound": bound, "waived": 0})
            if SYNCHRONIZER.search(cell):
                entry["arcs"] += 1
                entry["worst"] = max(entry["worst"], delay)
                if delay > bound:
                    problems.append(f"{net['driver']} -> {cell}: {delay:.2f} ns over the {bound:.2f} ns bound ({source} to {destination})")
                continue
            reason = next((why for pattern, why in waivers if pattern.search(cell)), None)
            if reason is None:
                problems.append(f"{net['driver']} -> {cell}: crosses from {source} to {destination} into a cell that is not a synchronizer")
            else:
                entry["waived"] += 1

    lines = [f"{'from':28} {'to':28} {'arcs':>6} {'worst ns':>9} {'bound ns':>9} {'waived':>7}"]
    for (source, destination), entry in sorted(pairs.items()):
        lines.append(f"{source:28} {destination:28} {entry['arcs']:6d} {entry['worst']:9.2f} {entry['bound']:9.2f} {entry['waived']:7d}")
    print("\n".join(lines))
    if arguments.summary:
        pathlib.Path(arguments.summary).write_text("\n".join(lines) + "\n")
    if not pairs:
        problems.append("no clock-crossing arc was found, which a design with several clocks cannot have")
    for problem in problems[:50]:
        print("CDC:", problem)
    if len(problems) > 50:
        print(f"CDC: {len(problems) - 50} more problems")
    print("Result:", "FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
