import argparse
import shlex
import sys
from pathlib import Path

from model import chain, generator


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)

    generate = commands.add_parser("generate", help="write case folders")
    generate.add_argument("cases", nargs="*", help="case names, all CI cases when none")
    generate.add_argument("--size", choices=("ci", "full"), default="ci")
    generate.add_argument("--out", default="tests/cases")
    generate.add_argument("--seed", type=int, help="seed instead of the case's own")
    generate.add_argument("--first", type=int, help="full_rate_cut: first full-rate slot sent, counted from 0")
    generate.add_argument("--count", type=int, help="full_rate_cut: number of full-rate slots sent")

    run = commands.add_parser("run", help="run the model on a case folder and compare with its expected files")
    run.add_argument("folders", nargs="+")
    run.add_argument("--latency", action="store_true", help="print the coarse latency estimate")

    arguments = parser.parse_args(argv)
    if arguments.command == "generate":
        return generate_cases(arguments)
    return run_cases(arguments)


def generate_cases(arguments):
    names = arguments.cases or [name for name in generator.CASES if name not in generator.FULL_ONLY]
    for name in names:
        if name not in generator.CASES:
            print(f"unknown case {name}", file=sys.stderr)
            return 2
        options = {"size": arguments.size}
        extra = []
        for key in ("seed", "first", "count"):
            value = getattr(arguments, key)
            if value is not None:
                options[key] = value
                extra += [f"--{key}", str(value)]
        if name != "full_rate_cut" and ("first" in options or "count" in options):
            print(f"--first and --count apply to full_rate_cut only, not to {name}", file=sys.stderr)
            return 2
        builder = generator.CASES[name](**options)
        builder.build()
        folder = Path(arguments.out) / name
        command = " ".join(["python3 -m model generate", name, "--size", arguments.size, "--out",
                            shlex.quote(arguments.out)] + extra)
        result = builder.write(folder, command)
        print(f"{folder}: {len(builder.writer.words())} rx words, {len(result.outputs)} output frames, "
              f"{sum(1 for record in result.outputs if record.frame.abort)} aborts")
    return 0


def run_cases(arguments):
    failures = 0
    for folder in arguments.folders:
        folder = Path(folder)
        result = chain.run_case(folder)
        expected = chain.read_expected_frames(folder / "expected_frames.txt")
        problems = compare_frames(result, expected)
        counters = chain.read_expected_counters(folder / "expected_counters.txt")
        for name, value in counters.items():
            if result.counters[name] != value:
                problems.append(f"counter {name}: model {result.counters[name]}, file {value}")
        if (folder / "expected_log.txt").is_file():
            logged = [tuple(int(field) for field in line.split())
                      for line in (folder / "expected_log.txt").read_text().splitlines()]
            if not result.log_complete or logged != result.error_log:
                problems.append(f"error log: model {result.error_log}, file {logged}")
        status = "ok" if not problems else "FAIL"
        print(f"{folder}: {status}, {len(result.outputs)} frames")
        for problem in problems[:20]:
            print(f"  {problem}")
        if arguments.latency:
            print("  " + chain.estimate_latency(result, chain.link.ClockPlan.read(folder / "rx_clock.txt")).summary())
        failures += bool(problems)
    return 1 if failures else 0


def compare_frames(result, expected):
    problems = []
    model = result.by_key()
    seen = set()
    for frame in expected:
        if frame.key in seen:
            problems.append(f"frame {frame.key} listed twice")
        seen.add(frame.key)
        other = model.get(frame.key)
        if other is None:
            problems.append(f"frame {frame.key} not produced by the model")
            continue
        if (other.abort, other.qm, other.e) != (frame.abort, frame.qm, frame.e):
            problems.append(f"frame {frame.key}: header differs")
        elif not frame.abort and not (other.llrs == frame.llrs).all():
            problems.append(f"frame {frame.key}: payload differs")
    for key in model:
        if key not in seen:
            problems.append(f"frame {key} produced by the model but not listed")
    return problems


if __name__ == "__main__":
    sys.exit(main())
