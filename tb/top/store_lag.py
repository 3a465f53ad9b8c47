#!/usr/bin/env python3
"""Store lag and verdict-token cost of a token_run case, measured from the testbench's frame times."""
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import chain, link  # noqa: E402

HEADER = re.compile(r"^# word0_ns (\S+) word_ns (\S+)$")
WALK_RE_RATE = 184.32   # REs a microsecond into the store
TOKEN_COST_US = 0.13    # the specification's figure for 208 tokens in 13 data symbols


class MeasureError(Exception):
    pass


def read_times(path):
    """Word 0 time, word period and (slot, ue, cb, stream) -> (abort, start, end) in ns."""
    word0 = period = None
    frames = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = HEADER.match(text)
            if match:
                word0, period = float(match.group(1)), float(match.group(2))
                continue
            fields = text.split()
            if len(fields) != 7:
                raise MeasureError(f"{path}:{number}: not a frame time line: {text!r}")
            try:
                slot, ue, cb, stream, abort = (int(value) for value in fields[:5])
                start, end = float(fields[5]), float(fields[6])
            except ValueError:
                raise MeasureError(f"{path}:{number}: not a frame time line: {text!r}") from None
            frames[(slot, ue, cb, stream)] = (abort, start, end)
    if word0 is None:
        raise MeasureError(f"{path}: no word 0 time")
    return word0, period, frames


def measure(case, run):
    """Release delay of every data CB, grouped by the symbol of the frame that completes it."""
    clock = link.ClockPlan.read(case / "rx_clock.txt")
    if clock.losses:
        raise MeasureError(f"{case}: the rx clock stops, so word times are not known")
    word0, period, times = read_times(run / "frame_times.txt")
    result = chain.run_case(case)
    slots = sorted({record.frame.slot for record in result.outputs})
    symbols = collections.OrderedDict()
    for record in result.outputs:
        frame = record.frame
        if frame.abort:
            continue
        key = (frame.slot, frame.ue, frame.cb, frame.stream)
        if key not in times:
            raise MeasureError(f"{run}: no frame time for slot {frame.slot} ue {frame.ue} cb {frame.cb}")
        abort, start, end = times[key]
        if abort:
            raise MeasureError(f"{run}: slot {frame.slot} ue {frame.ue} cb {frame.cb} left as an abort frame")
        source = result.frames[record.frame_index]
        input_end = word0 + source.end * period
        symbol = 14 * slots.index(source.slot) + source.symbol
        symbols.setdefault(symbol, []).append(((start - input_end) / 1000.0, (end - input_end) / 1000.0))
    if not symbols:
        raise MeasureError(f"{case}: no data CBs")
    return symbols


def lag_series(symbols, first):
    """Release delay of each symbol's last CB less that of symbol first.

    The last CB of a symbol completes with the symbol's last RE, so its release
    delay holds the store's backlog behind the walker."""
    if first not in symbols:
        raise MeasureError(f"no CB completes in symbol {first}")
    base = max(delay for delay, _ in symbols[first])
    return {symbol: max(delay for delay, _ in delays) - base for symbol, delays in symbols.items() if symbol >= first}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", type=Path, help="token_run case folder")
    parser.add_argument("run", type=Path, help="its run folder, with frame_times.txt")
    parser.add_argument("--twin", nargs=2, type=Path, metavar=("CASE", "RUN"),
                        help="token_run_one case and run folders, for the token cost")
    parser.add_argument("--first", type=int, default=3, help="first symbol of the data run, counted over the slots")
    arguments = parser.parse_args(argv)
    try:
        symbols = measure(arguments.case, arguments.run)
        lags = lag_series(symbols, arguments.first)
        twin_lags = lag_series(measure(*arguments.twin), arguments.first) if arguments.twin else {}
    except (MeasureError, chain.ChainError, OSError) as error:
        print(f"store_lag: {error}")
        return 1
    if twin_lags and set(twin_lags) != set(lags):
        print("store_lag: the twin completes CBs in other symbols")
        return 1

    # PER SYMBOL
    # Symbols are counted over the slots of the run, so slot n's symbol 3 is 3 and
    # slot n+1's symbol 1 is 15.
    print("Symbol  CBs  Release delay, us (first CB, last CB)  Worst latency, us  Lag, us  Twin lag, us")
    for symbol in sorted(lags):
        delays = symbols[symbol]
        twin = f"{twin_lags[symbol]:>12.3f}" if twin_lags else ""
        print(f"{symbol:>6} {len(delays):>4}  {min(d for d, _ in delays):>18.3f} {max(d for d, _ in delays):>8.3f}"
              f"  {max(latency for _, latency in delays):>17.3f}  {lags[symbol]:>7.3f}  {twin}")

    last = max(lags)
    print(f"store_lag: lag at symbol {last} {lags[last]:.3f} us ({lags[last] * WALK_RE_RATE:.0f} REs) "
          f"behind symbol {arguments.first}")
    if twin_lags:
        cost = lags[last] - twin_lags[last]
        print(f"store_lag: one-frame twin {twin_lags[last]:.3f} us, so the tokens cost {cost:.3f} us "
              f"({cost * WALK_RE_RATE:.0f} REs) at symbol {last}, against the specification's {TOKEN_COST_US} us")
    return 0


if __name__ == "__main__":
    sys.exit(main())
