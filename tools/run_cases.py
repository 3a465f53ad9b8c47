#!/usr/bin/env python3
"""Run case folders through the top-level testbench and report each run."""
import argparse
import collections
import concurrent.futures
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import chain, link  # noqa: E402

HEX_LINE = re.compile(r"^[0-9a-fA-F]{11}$")
COUNTER_OFFSETS = dict(chain.COUNTERS)


class CaseError(Exception):
    pass


class TimedReceiver(link.LinkReceiver):
    """The model's receiver, keeping the per-lane first data bit of the frame it parsed last."""

    data_starts = ()

    def _lane_words(self, starts, count):
        self.data_starts = list(starts)
        return super()._lane_words(starts, count)


# PREPARATION
# The model's own readers check every input file, so a malformed line stops
# the run here instead of being skipped by the testbench's $fscanf.

def frame_ends(case, receiver, handle):
    for index, frame in enumerate(receiver.frames()):
        header = frame.header
        length = 4 * link.input_frame_length(header)
        first_end = min(receiver.data_starts) + length
        last_end = max(receiver.data_starts) + length
        # Only a good frame can complete a CB, and the length of a bad one
        # need not follow from its header.
        if frame.verdict != "good":
            first_end = last_end = -1
        elif -(-last_end // 4) != frame.end:
            raise CaseError(f"{case}: frame {index} ends at bit {last_end}, outside word {frame.end - 1}")
        handle.write(f"{header.slot} {header.symbol} {header.ue} {first_end} {last_end}\n")
        yield frame


def prepare(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    try:
        with open(case / "rx_lanes.hex") as handle:
            for number, line in enumerate(handle, 1):
                if not HEX_LINE.match(line.strip()):
                    raise CaseError(f"{case}/rx_lanes.hex:{number}: not 11 hex digits: {line.strip()!r}")

        clock = link.ClockPlan.read(case / "rx_clock.txt")
        with open(folder / "clock.txt", "w") as handle:
            handle.write(f"ppm {clock.ppm:.6f}\n")
            for word, duration in clock.losses:
                handle.write(f"loss {word} {duration * 1000.0:.3f}\n")

        transactions = chain.read_spi_file(case / "tables.spi")
        with open(folder / "spi.txt", "w") as handle:
            for transaction in transactions:
                handle.write(f"{transaction.word} {len(transaction.data)} {transaction.data.hex(' ')}\n")

        # Every frame sent, as slot, symbol, UE and the bit after its last bit
        # on the earliest and on the latest lane. The log entries of the
        # overflow codes must name one of them, and the testbench times the
        # latency at the pins from the end. The frame that holds a data CB's
        # last RE depends on the tables alone, so the model's own run names it
        # for the device too.
        nibbles = link.read_lanes_hex(case / "rx_lanes.hex")
        receiver = TimedReceiver(nibbles, clock.losses)
        with open(folder / "frames.txt", "w") as handle:
            result = chain.run(frame_ends(case, receiver, handle), transactions, clock, len(nibbles))
        with open(folder / "completions.txt", "w") as handle:
            for record in result.outputs:
                frame = record.frame
                if not frame.abort:
                    handle.write(f"{frame.slot} {frame.ue} {frame.cb} {frame.stream} {record.frame_index}\n")

        manifest = json.loads((case / "manifest.json").read_text())
        frames = chain.read_expected_frames(case / "expected_frames.txt")

        # Counters of the manifest are checked in every run of the case, the
        # relaxed ones included, and the model's only where the run is exact.
        counters = chain.read_expected_counters(case / "expected_counters.txt")
        always = manifest.get("testbench_counters", {})
        for name, value in always.items():
            if name not in COUNTER_OFFSETS or not isinstance(value, int):
                raise CaseError(f"{case}/manifest.json: testbench counter {name} {value!r}")
            if counters.get(name, value) != value:
                raise CaseError(f"{case}: counter {name} is {counters[name]} in expected_counters.txt "
                                f"and {value} in the manifest")
        counters.update(always)
        with open(folder / "counters.txt", "w") as handle:
            for name, value in counters.items():
                handle.write(f"{COUNTER_OFFSETS[name]:x} {value}\n")
        with open(folder / "counters_every_run.txt", "w") as handle:
            for name in always:
                handle.write(f"{COUNTER_OFFSETS[name]:x}\n")

        log = folder / "log.txt"
        log.unlink(missing_ok=True)
        rules = log_rules(case, manifest)
        if rules:
            log.write_text("\n".join(rules) + "\n")
    except (OSError, ValueError, KeyError) as error:
        raise CaseError(f"{case}: {error}") from None
    return manifest, frames


def log_rules(case, manifest):
    """Lines of the testbench's log file, code, slot, symbol and UE each, -1 for any value.

    'exact' holds the log to the 'entry' lines in their order, and no entry may
    match an 'absent' line. The model's log comes from expected_log.txt, and
    the manifest's testbench_log gives what the model does not log."""
    lines = []
    if (case / "expected_log.txt").is_file():
        if "testbench_log" in manifest:
            raise CaseError(f"{case}: an error log in both expected_log.txt and the manifest")
        lines.append("exact")
        with open(case / "expected_log.txt") as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 4 or not all(field.isdigit() for field in fields):
                    raise CaseError(f"{case}/expected_log.txt:{number}: not code, slot, symbol and ue: {line.strip()!r}")
                lines.append("entry " + " ".join(fields))
        return lines

    rules = manifest.get("testbench_log")
    if rules is None:
        return lines
    if not isinstance(rules, dict) or set(rules) - {"entries", "absent"}:
        raise CaseError(f"{case}/manifest.json: testbench_log takes entries and absent, not {rules!r}")
    for kind in ("entries", "absent"):
        for entry in rules.get(kind, []):
            if (not isinstance(entry, list) or len(entry) != 4
                    or not all(field is None or isinstance(field, int) and field >= 0 for field in entry)):
                raise CaseError(f"{case}/manifest.json: testbench_log {kind} {entry!r} is not code, slot, symbol, ue")
            word = "entry" if kind == "entries" else "absent"
            lines.append(word + " " + " ".join("-1" if field is None else str(field) for field in entry))
    if "entries" in rules:
        lines.insert(0, "exact")
    return lines


# RUNS

Run = collections.namedtuple("Run", "name case plusargs expect_pass")

# Reset tests on reset_base: each domain alone by CONTROL, ctrl by reset_n (its
# only reset apart from a core PLL lock loss), the SPI side by spi_cs_n, each PLL
# lock alone, and the reference stopped. Word triggers strike in the middle of
# the second slot's input, frame triggers while a CB of that slot is on the
# output link, so the third slot is the first that must leave whole as data.
RESET_TESTS = [
    ("reset_rx", "rx", "word"),
    ("reset_walk", "walk", "frame"),
    ("reset_core", "core", "word"),
    ("reset_tx", "tx", "frame"),
    ("reset_ctrl", "reset_n", "word"),
    ("reset_spi", "spi", "word"),
    ("lock_core_pll", "core_pll", "word"),
    ("lock_tx_pll", "tx_pll", "frame"),
    ("lock_both_ref_stopped", "ref", "word"),
]


def reset_plusargs(base, kind, trigger):
    manifest = json.loads((base / "manifest.json").read_text())
    slots = manifest["slots"]
    plusargs = [f"+reset_kind={kind}", f"+recover_slot={slots[2]}"]
    # A cut SPI transaction leaves the traffic alone, so that test keeps every check.
    if kind != "spi":
        plusargs.append("+relaxed")
    if trigger == "word":
        plusargs.append(f"+reset_word={manifest['slot_middle_words'][1]}")
    else:
        first_slot = sum(1 for frame in chain.read_expected_frames(base / "expected_frames.txt")
                         if frame.slot == slots[0])
        plusargs.append(f"+reset_frame={first_slot + 1}")
    return plusargs


# Power-up tests on smoke_qpsk: every register and memory of the design starts
# at a random value drawn from a fixed seed, reset_n is low from time zero, and
# in the second run rx_clk stays idle until reset_n has risen.
POWER_UP = ["+power_up", "+verilator+rand+reset+2", "+verilator+seed+1"]
POWER_UP_TESTS = [
    ("power_up_random", POWER_UP),
    ("power_up_rx_clock_late", POWER_UP + ["+rx_clock_after_reset"]),
]


# Faults that the stand-in core plants, each of which the testbench must report
SELFTEST_FAULTS = {
    1: "payload bit flipped",
    2: "frame dropped",
    3: "counter off by one",
    4: "CRC wrong",
    5: "frame sent twice",
    6: "CBs of one UE out of order",
    7: "throttle with an empty store",
    8: "SPI word cut short taken",
}

# Faults that only an SPI reset test reaches
SELFTEST_SPI_RESET = {8}


def timed_write_runs(case, lost_clock_case, extra):
    """Timed CONTROL writes on the stand-in core, which takes a hold without effect.

    A hold and release placed where the SPI port is free must each end on their
    time. A release planned before a word already sent, one that a table write
    delays and a hold planned across an rx clock loss must fail."""
    scheduled = chain.read_spi_file(case / "tables.spi")
    _, free_from, free_to = max((later.start - earlier.end, earlier.end, later.start)
                                for earlier, later in zip(scheduled, scheduled[1:]))
    hold = ["+relaxed", "+reset_kind=walk", f"+reset_bit={4 * (free_from + 1000)}"]
    (loss, _), = link.ClockPlan.read(lost_clock_case / "rx_clock.txt").losses
    return [
        Run("clean_timed_hold", case, extra + hold + [f"+release_bit={4 * (free_from + 2500)}",
                                                      "+release_offset_ns=-1000"], True),
        Run("fault9_timed_release_too_late", case, extra + hold + [f"+release_bit={4 * free_from}"], False),
        Run("fault10_timed_release_port_busy", case,
            extra + hold + [f"+release_bit={4 * (free_to + 500)}"], False),
        Run("fault11_timed_hold_across_a_clock_loss", lost_clock_case,
            extra + ["+relaxed", "+reset_kind=walk", f"+reset_bit={4 * (loss + 50)}"], False),
    ]


def run_view(case, name, folder):
    """The case's files as one run sees them: those of runs/<name>/ in place of the case's own.

    A run whose files differ from the case's keeps them there, for example
    its own expected frames after a hold or its own input after a clock cut."""
    own = case / "runs" / name
    if not own.is_dir():
        return case
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for path in own.iterdir():
        if not (case / path.name).is_file():
            raise CaseError(f"{own}: {path.name} replaces no file of the case")
    for path in case.iterdir():
        if path.is_file():
            source = own / path.name if (own / path.name).is_file() else path
            (folder / path.name).symlink_to(source.resolve())
    return folder


def run_one(command, run, out, wall_limit, coverage=False):
    folder = out / run.name
    try:
        run = run._replace(case=run_view(run.case, run.name, folder / "case"))
        manifest, frames = prepare(run.case, folder / "prep")
    except CaseError as error:
        return run, False, f"input files: {error}", 0.0, [f"input files: {error}"]
    plusargs = [f"+case={run.case}", f"+prep={folder / 'prep'}", f"+received={folder / 'received_frames.txt'}",
                f"+frame_times={folder / 'frame_times.txt'}"]
    if (folder / "prep" / "log.txt").is_file():
        plusargs.append(f"+expected_log={folder / 'prep' / 'log.txt'}")
    plusargs += list(run.plusargs)
    # A case that breaks the pacing rule names the checks that replace the model's frames.
    plusargs += manifest.get("testbench_plusargs", [])
    if manifest.get("pacing") == "spaced":
        plusargs.append("+spaced")
    if coverage:
        plusargs += [f"+verilator+coverage+file+{folder / 'coverage.dat'}", "+finish_on_fail"]
    log = folder / "sim.log"
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=wall_limit, cwd=ROOT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        return run, False, f"time-out after {wall_limit} s", time.time() - start, ["wall-clock time-out"]
    except OSError as error:
        return run, False, f"cannot run {command[0]}: {error}", time.time() - start, [f"cannot run {command[0]}"]
    elapsed = time.time() - start
    text = log.read_text(errors="replace")
    passed = status == 0 and re.search(r"^tb: PASS$", text, re.M) is not None
    failed = re.search(r"^tb: FAIL", text, re.M) is not None
    reported = failures(text)
    if not passed and not failed and status == 0:
        return run, False, "no PASS or FAIL line in the log", elapsed, reported + ["no PASS or FAIL line in the log"]
    if not passed and not reported:
        reported = [f"exit status {status} with no error line"]
    summary = [line[4:] if line.startswith("tb: ") else line.strip() for line in text.splitlines()
               if line.startswith(("tb: frames:", "tb: latency", "tb: ERROR", "tb: FAIL"))
               or re.search(r"%(Error|Fatal)", line)]
    details = "; ".join(summary[:4]) if summary else f"exit status {status}"
    return run, passed, details, elapsed, reported


# FAILURE LINES
# A listed miss must fail with exactly its listed lines. Times and source
# line numbers are taken out, so that a listed line names the check and its
# figures and still matches after an unrelated edit moves the check.
TB_ERROR = re.compile(r"^tb: ERROR at [-0-9.]+ us: (.*)$")
TB_FAIL_COUNT = re.compile(r"^tb: FAIL, (\d+) errors$")
SIM_MESSAGE = re.compile(r"^(?:\[\d+\] )?(%(?:Error|Fatal)\b.*)$")


def failures(text):
    found = []
    shown = 0
    count = None
    after_message = False
    for line in text.splitlines():
        error = TB_ERROR.match(line)
        fail_count = TB_FAIL_COUNT.match(line)
        message = SIM_MESSAGE.match(line)
        if error:
            found.append(error.group(1))
            shown += 1
        elif fail_count:
            count = int(fail_count.group(1))
        elif line.startswith("tb: FAIL"):
            found.append(re.sub(r" at [-0-9.]+ us", "", line[4:]))
        elif message:
            text_only = re.sub(r"(\.sv):\d+:", r"\1:", message.group(1))
            # $fatal and $error print a $stop line after their own, and the
            # testbench stops with $fatal after its FAIL line.
            stop = after_message and text_only.endswith("Verilog $stop")
            own_stop = count is not None and text_only.endswith("Assertion failed in pusch_top_tb.main_sequence")
            if not stop and not own_stop:
                found.append(text_only)
            after_message = not stop
            continue
        after_message = False
    if count is not None and count != shown:
        found.append(f"{count - shown} errors not shown")
    return found


def case_folders(root, names=None):
    folders = sorted(path for path in Path(root).iterdir() if (path / "manifest.json").is_file())
    if names:
        folders = [path for path in folders if path.name in names]
    return folders


def case_runs(root, names, plusargs):
    """One run per case folder, or one per entry of its manifest's testbench_runs, each with its own plusargs.

    A name selects a folder with all its runs, or a single run."""
    runs = []
    for path in case_folders(root):
        try:
            variants = json.loads((path / "manifest.json").read_text()).get("testbench_runs")
        except (OSError, ValueError) as error:
            raise CaseError(f"{path}/manifest.json: {error}") from None
        variants = variants or {path.name: []}
        if (path / "runs").is_dir():
            strays = sorted(own.name for own in (path / "runs").iterdir() if own.name not in variants)
            if strays:
                raise CaseError(f"{path}/runs: {strays} name no run of the case")
        for name, extra in variants.items():
            if not names or name in names or path.name in names:
                runs.append(Run(name, path, plusargs + list(extra), True))
    return runs


Miss = collections.namedtuple("Miss", "reason failures")


def listed_name(run):
    """A full-size case is listed as <name>.full, apart from its CI-size run."""
    try:
        size = json.loads((run.case / "manifest.json").read_text())["parameters"]["size"]
    except (OSError, ValueError, KeyError):
        size = "ci"
    return run.name if size == "ci" else f"{run.name}.full"


def known_misses(path=ROOT / "tests" / "known_misses.txt"):
    """Cases that fail as listed: '<name> <reason>', then each line of the failure, indented."""
    misses = {}
    if not path.is_file():
        return misses
    name = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line[0].isspace():
            if name is None:
                raise CaseError(f"{path}:{number}: a failure line before the first case")
            misses[name].failures.append(line.strip())
            continue
        name, _, reason = line.partition(" ")
        if not reason.strip() or name in misses:
            raise CaseError(f"{path}:{number}: a case needs a reason and one entry: {line.strip()!r}")
        misses[name] = Miss(reason.strip(), [])
    for name, miss in misses.items():
        if not miss.failures:
            raise CaseError(f"{path}: {name} lists no failure")
    return misses


def report(results, out):
    passed = failed = 0
    try:
        listed = known_misses()
    except CaseError as error:
        print(f"run_cases: {error}")
        return False
    missed = []
    fixed = []
    lines = []
    for run, ok, details, elapsed, reported in results:
        name = listed_name(run)
        good = ok == run.expect_pass
        if run.expect_pass:
            verdict = "PASS" if ok else "FAIL"
        else:
            verdict = "PASS" if not ok else "FAIL"
            details = ("caught: " if not ok else "NOT caught: ") + details
        if name in listed and run.expect_pass:
            miss = listed[name]
            unlisted = list((collections.Counter(reported) - collections.Counter(miss.failures)).elements())
            absent = list((collections.Counter(miss.failures) - collections.Counter(reported)).elements())
            if ok:
                fixed.append(name)
            elif not unlisted and not absent:
                missed.append(name)
                verdict = "MISS"
                good = True
            else:
                details = "fails otherwise than listed: " + "; ".join(
                    [f"not listed: {line}" for line in unlisted] + [f"listed, not seen: {line}" for line in absent])
        passed += good
        failed += not good
        lines.append(f"{verdict} {name} ({elapsed:.0f} s): {details}")
    lines.append(f"{passed - len(missed)} passed, {len(missed)} listed misses, {failed} failed")
    for name in fixed:
        lines.append(f"{name} passes but is listed as a miss in tests/known_misses.txt, so the list is out of date")
    text = "\n".join(lines)
    print(text)
    (out / "summary.txt").write_text(text + "\n")
    return failed == 0 and not fixed


def execute(binary, runs, out, jobs, wall_limit, coverage=False):
    out.mkdir(parents=True, exist_ok=True)
    command = shlex.split(binary or "")
    if not command or shutil.which(command[0]) is None:
        print(f"run_cases: no testbench executable {binary!r}")
        for run in runs:
            print(f"FAIL {run.name}: not run")
        print(f"0 passed, {len(runs)} failed")
        return False
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_one, command, run, out, wall_limit, coverage) for run in runs]
        results = []
        for future in futures:
            results.append(future.result())
            run, ok, details, elapsed, _ = results[-1]
            print(f"  {run.name}: {'ok' if ok else 'failed'} in {elapsed:.0f} s", flush=True)
    return report(results, out)


# COVERAGE

def coverage_summary(info, out, minimum, root=ROOT):
    """Per-file line coverage of rtl/ from a Verilator lcov file."""
    files = collections.OrderedDict()
    current = None
    for line in Path(info).read_text().splitlines():
        if line.startswith("SF:"):
            current = (Path(root) / line[3:]).resolve()
            files.setdefault(current, {})
        elif line.startswith("DA:") and current is not None:
            number, count = line[3:].split(",")[:2]
            lines = files[current]
            lines[int(number)] = max(lines.get(int(number), 0), int(count))
    rtl = (Path(root) / "rtl").resolve()
    rows = []
    total_hit = total_lines = 0
    for path, lines in files.items():
        if rtl not in path.parents or not lines:
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((str(path.relative_to(Path(root).resolve())), hit, len(lines)))
        total_hit += hit
        total_lines += len(lines)
    if not rows:
        print("coverage: no rtl/ lines in the coverage data")
        return False
    text = ["File                                   Lines hit   Lines   Percent"]
    for name, hit, count in sorted(rows):
        text.append(f"{name:<38} {hit:>9} {count:>7} {100.0 * hit / count:>8.1f}")
    text.append(f"{'total':<38} {total_hit:>9} {total_lines:>7} {100.0 * total_hit / total_lines:>8.1f}")
    percent = 100.0 * total_hit / total_lines
    verdict = "meets" if percent >= minimum else "is below"
    text.append(f"coverage: {percent:.1f}% of RTL lines hit, which {verdict} the release's {minimum:.0f}%")
    Path(out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return percent >= minimum


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("ci", "cases", "selftest", "coverage"))
    parser.add_argument("names", nargs="*", help="case names (cases mode), all when none")
    parser.add_argument("--binary", help="testbench executable")
    parser.add_argument("--cases", default="tests/cases", help="folder of case folders")
    parser.add_argument("--out", default="build/sim")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--wall", type=int, default=900, help="wall-clock limit of one run, s")
    parser.add_argument("--plusargs", default="", help="extra plusargs for every run")
    parser.add_argument("--no-resets", action="store_true", help="ci mode: leave out the reset tests")
    parser.add_argument("--info", help="coverage mode: lcov file from verilator_coverage")
    parser.add_argument("--minimum", type=float, default=90.0, help="coverage mode: release figure, percent")
    parser.add_argument("--coverage", action="store_true", help="write a coverage file for each run")
    parser.add_argument("--root", default=str(ROOT), help="coverage mode: folder the source paths start from")
    arguments = parser.parse_args(argv)
    out = ROOT / arguments.out
    extra = arguments.plusargs.split()

    if arguments.mode == "coverage":
        return 0 if coverage_summary(arguments.info, out, arguments.minimum, arguments.root) else 1

    if arguments.mode == "selftest":
        case = ROOT / arguments.cases / "reset_base"
        spi_reset = reset_plusargs(case, "spi", "word")
        runs = [Run("clean", case, extra, True), Run("clean_spi_reset", case, extra + spi_reset, True)]
        runs += [Run(f"fault{number}_{text.replace(' ', '_')}", case,
                     extra + [f"+stub_fault={number}"] + (spi_reset if number in SELFTEST_SPI_RESET else []), False)
                 for number, text in SELFTEST_FAULTS.items()]
        runs += timed_write_runs(case, ROOT / arguments.cases / "first_slot_clock", extra)
        return 0 if execute(arguments.binary, runs, out, arguments.jobs, arguments.wall) else 1

    reset_names = {name for name, _, _ in RESET_TESTS} | {name for name, _ in POWER_UP_TESTS}
    case_names = [name for name in arguments.names if name not in reset_names]
    extra = extra + ["+pins_latency"]
    runs = []
    if case_names or not arguments.names:
        try:
            runs = case_runs(ROOT / arguments.cases, case_names, extra)
        except CaseError as error:
            print(f"run_cases: {error}")
            return 1
    unknown = set(case_names) - {run.name for run in runs} - {run.case.name for run in runs}
    if unknown:
        print(f"run_cases: no case folder or run for {sorted(unknown)}")
        return 1
    if not runs and not (arguments.mode == "ci" and arguments.names):
        print(f"run_cases: no case folders under {arguments.cases}")
        return 1
    if arguments.mode == "ci" and not arguments.no_resets:
        base = ROOT / arguments.cases / "reset_base"
        for name, kind, trigger in RESET_TESTS:
            if arguments.names and name not in arguments.names:
                continue
            runs.append(Run(name, base, extra + reset_plusargs(base, kind, trigger), True))
        for name, plusargs in POWER_UP_TESTS:
            if arguments.names and name not in arguments.names:
                continue
            runs.append(Run(name, ROOT / arguments.cases / "smoke_qpsk", extra + plusargs, True))
    return 0 if execute(arguments.binary, runs, out, arguments.jobs, arguments.wall, arguments.coverage) else 1


if __name__ == "__main__":
    sys.exit(main())
