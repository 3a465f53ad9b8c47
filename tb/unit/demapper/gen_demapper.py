#!/usr/bin/env python3
import argparse
import pathlib

import numpy as np

from model.demapper import demap

ORDERS = (1, 2, 4, 6, 8)


def random_entry(rng, qm):
    valid = 3 if rng.random() < 0.9 else 1
    scale = rng.choice([600, 1500])
    re = np.clip(np.rint(rng.normal(scale=scale, size=(2, 2))), -2048, 2047).astype(np.int64)
    if rng.random() < 0.05:
        re = rng.choice([-2048, 2047, 0, -1], size=(2, 2))
    sinr = np.rint(np.exp(rng.uniform(0, np.log(65535), size=2))).astype(np.int64)
    llr_scale = int(rng.integers(0, 256))
    if rng.random() < 0.6:
        sinr = rng.integers(4, 1024, size=2)
        llr_scale = int(rng.integers(1, 24))
    if rng.random() < 0.05:
        sinr[:] = rng.choice([0, 1, 65535])
        llr_scale = int(rng.choice([0, 1, 255]))
    return {
        "valid": valid, "re": re, "sinr": sinr,
        "cw_index": int(rng.integers(0, 2 ** 17 - 1)),
        "ue": int(rng.integers(0, 16)), "parity": int(rng.integers(0, 2)),
        "symbol": int(rng.integers(0, 14)), "slot_start": int(rng.random() < 0.05),
        "token": 0, "good": 0, "timestamp": int(rng.integers(0, 2 ** 16)),
        "qm": qm, "llr_scale": llr_scale,
    }


def random_token(rng, qm):
    entry = random_entry(rng, qm)
    entry.update(valid=0, token=1, good=int(rng.integers(0, 2)))
    return entry


def expected_llrs(entry):
    qm = entry["qm"]
    llrs = np.zeros((2, 8), dtype=np.int64)
    if entry["valid"] == 0:
        return llrs
    i, q = entry["re"][:, 0], entry["re"][:, 1]
    values = demap(i, q, qm, entry["sinr"], entry["llr_scale"],
                   np.array([entry["cw_index"], entry["cw_index"] + 1]))
    llrs[:, :values.shape[1]] = values
    return llrs


def reset_starts(rng, count, resets):
    """Entry numbers at which a reset starts, spread over the run and well apart."""
    if resets == 0:
        return set()
    span = count // (resets + 1)
    return {span * (n + 1) + int(rng.integers(-span // 4, span // 4 + 1)) for n in range(resets)}


def main():
    parser = argparse.ArgumentParser(description="stimulus and expected LLRs for the demapper testbench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--entries", type=int, default=4000)
    parser.add_argument("--resets", type=int, default=4, help="resets in mid-traffic")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected LLR, to show that the testbench fails")
    parser.add_argument("--corrupt-after-reset", action="store_true",
                        help="change the expected LLR of the entry in the first cycle after a reset")
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    entries = []
    for _ in range(arguments.entries):
        qm = int(rng.choice(ORDERS))
        entries.append(random_token(rng, qm) if rng.random() < 0.03 else random_entry(rng, qm))

    # The 16 entries ahead of a reset go back to back, so the pipeline is full
    # when it starts. Each reset holds for 1 to 4 cycles with an entry offered
    # in every one of them, and the next entry comes in the first cycle after.
    starts = reset_starts(rng, len(entries), arguments.resets)
    gaps = [int(rng.random() < 0.2) for _ in entries]
    in_reset = [False] * len(entries)
    after_reset = []
    for start in sorted(starts):
        length = int(rng.integers(1, 5))
        for n in range(start - 16, start):
            gaps[n] = 0
        for n in range(start, start + length):
            in_reset[n] = True
        gaps[start + length] = 0
        entries[start + length] = random_entry(rng, int(rng.choice(ORDERS)))
        after_reset.append(start + length)

    # Entries offered shortly ahead of a reset may be aborted, so the corrupted
    # entry is taken at least 40 entries before any reset.
    checked = [not in_reset[n] and not any(0 <= start - n <= 40 for start in starts)
               for n in range(len(entries))]
    corrupt_index = next(n for n in range(len(entries) // 2, len(entries)) if entries[n]["valid"] and checked[n])
    if arguments.corrupt_after_reset:
        corrupt_index = after_reset[len(after_reset) // 2]

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stimulus.txt", "w") as stimulus, open(out / "expected.txt", "w") as expected:
        for number, entry in enumerate(entries):
            tags = (f"{entry['cw_index']} {entry['ue']} {entry['parity']} {entry['symbol']} "
                    f"{entry['slot_start']} {entry['token']} {entry['good']} {entry['timestamp']} "
                    f"{entry['qm']}")
            gap = -1 if in_reset[number] else gaps[number]
            stimulus.write(f"{gap} {entry['valid']} {entry['re'][0, 0]} {entry['re'][0, 1]} "
                           f"{entry['re'][1, 0]} {entry['re'][1, 1]} {entry['sinr'][0]} "
                           f"{entry['sinr'][1]} {entry['llr_scale']} {tags}\n")
            llrs = expected_llrs(entry)
            if (arguments.corrupt or arguments.corrupt_after_reset) and number == corrupt_index:
                llrs[0, 0] = llrs[0, 0] + 1 if llrs[0, 0] < 15 else 14
            flat = " ".join(str(v) for v in llrs.reshape(-1))
            expected.write(f"{entry['valid']} {flat} {tags}\n")
    print(f"gen_demapper: {len(entries)} entries and {len(starts)} resets in {out}")


if __name__ == "__main__":
    main()
