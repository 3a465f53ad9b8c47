import json
from pathlib import Path

import numpy as np
import pytest

from model import generator, link, walker
from model.tables import KIND_PTRS_TP

CASES = Path(__file__).resolve().parents[1] / "cases"
CI_CASES = sorted(name for name in generator.CASES if name not in generator.FULL_ONLY)


def account(bank, frame):
    """Count every RE of a frame as data, removed by descriptor n, a PTRS sample or a removed TP symbol."""
    entry = bank.ues[frame.ue]
    total = frame.header.res
    counts = {}
    if entry.transform_precoding:
        if not walker.tp_symbol_carries_data(bank, frame.ue, entry, frame.symbol):
            counts["tp symbol removed"] = total
        else:
            ptrs = len(walker.tp_ptrs_positions(bank, frame.ue, entry, frame.symbol))
            counts["ptrs sample"] = ptrs
            counts["data"] = total - ptrs
    else:
        which = walker.removing_descriptor(bank, frame.ue, entry, frame.symbol).reshape(-1)
        counts["data"] = int(np.count_nonzero(which == walker.NOT_REMOVED))
        for index in np.unique(which[which != walker.NOT_REMOVED]):
            counts[f"descriptor {index}"] = int(np.count_nonzero(which == index))
    return counts


def accounting_problems(plan):
    problems = []
    for frame in plan.frames:
        counts = account(plan.bank, frame)
        if sum(counts.values()) != frame.header.res:
            problems.append(f"symbol {frame.symbol} ue {frame.ue}: {sum(counts.values())} of {frame.header.res} REs counted")
        if counts.get("data", 0) != frame.data_res:
            problems.append(f"symbol {frame.symbol} ue {frame.ue}: {frame.data_res} data REs sent, {counts.get('data', 0)} counted")
    for ue, entry in enumerate(plan.bank.ues):
        if entry.valid and sum(e // entry.qm for e in entry.cb_lengths()) != plan.data_res[ue]:
            problems.append(f"ue {ue}: CBs take {sum(e // entry.qm for e in entry.cb_lengths())} REs of {plan.data_res[ue]}")
    return problems


def grid_problems(bank):
    """PRB-layer-symbol positions claimed by more than one UE."""
    owners = np.zeros((14, 273, 2), dtype=np.int64)
    for entry in bank.ues:
        if entry.valid:
            for layer in entry.layers:
                owners[entry.first_symbol:entry.first_symbol + entry.symbol_count,
                       entry.prb_start:entry.prb_start + entry.prb_count, layer] += 1
    return int(np.count_nonzero(owners > 1)), int(np.count_nonzero(owners))


@pytest.fixture(scope="module")
def full_slot():
    rng = np.random.default_rng(2024)
    spec = generator.SlotSpec(prbs=273, ues=16, ptrs=0.8, reserved=1.0, tp_ptrs=1.0, time_split=0.3)
    bank = generator.random_bank(rng, spec)
    return generator.fill_slot(rng, 11, bank)


def test_full_rate_slot_accounts_for_every_re(full_slot):
    assert accounting_problems(full_slot) == []
    overlaps, used = grid_problems(full_slot.bank)
    assert overlaps == 0
    assert sum(frame.header.res for frame in full_slot.frames) == 12 * used
    kinds = {descriptor.kind for descriptor in full_slot.bank.descriptors}
    assert {1, 3} <= kinds
    result = generator.run_plans([full_slot])
    by_frame = [record.data_res for record in result.frames]
    assert by_frame == [frame.data_res for frame in full_slot.frames]


def test_accounting_check_fails_on_bad_counts(full_slot):
    frame = full_slot.frames[3]
    frame.data_res += 1
    try:
        assert len(accounting_problems(full_slot)) == 1
    finally:
        frame.data_res -= 1
    bank = full_slot.bank
    ue = next(ue for ue, entry in enumerate(bank.ues) if entry.valid)
    bank.ues[ue].prb_start, saved = (bank.ues[ue].prb_start + 1) % 200, bank.ues[ue].prb_start
    try:
        assert grid_problems(bank)[0] > 0 or accounting_problems(full_slot)
    finally:
        bank.ues[ue].prb_start = saved


def test_random_slots_cover_every_kind_and_order():
    rng = np.random.default_rng(5)
    seen_qm = set()
    seen_kinds = set()
    tp_lengths = set()
    for _ in range(20):
        bank = generator.random_bank(rng, generator.SlotSpec(prbs=273, ues=16))
        for entry in bank.ues:
            if entry.valid:
                seen_qm.add(entry.qm)
                if entry.transform_precoding:
                    tp_lengths.add(12 * entry.prb_count)
        seen_kinds |= {descriptor.kind for descriptor in bank.descriptors}
        assert grid_problems(bank)[0] == 0
    assert seen_qm == {1, 2, 4, 6, 8}
    assert {1, 2, 3, 4} <= seen_kinds
    assert len(tp_lengths) > 5


def test_tp_ptrs_case_has_a_boundary_inside_a_symbol():
    plan = generator.case_tp_ptrs_boundary().slots[0]
    assert any(d.kind == KIND_PTRS_TP for d in plan.bank.descriptors)
    assert any(frame.boundaries for frame in plan.frames if frame.ue == 0)
    assert any(entry.valid and entry.qm == 1 for entry in plan.bank.ues)


@pytest.mark.parametrize("name", CI_CASES)
def test_committed_case_is_what_the_generator_writes(tmp_path, name):
    manifest = json.loads((CASES / name / "manifest.json").read_text())
    builder = generator.CASES[name](size=manifest["parameters"]["size"], seed=manifest["seed"])
    builder.build()
    builder.write(tmp_path, manifest["command"])
    assert (tmp_path / "expected_log.txt").is_file() == (CASES / name / "expected_log.txt").is_file()
    for file in ("tables.spi", "rx_lanes.hex", "rx_clock.txt", "expected_frames.txt",
                 "expected_counters.txt", "expected_log.txt", "manifest.json"):
        if (tmp_path / file).is_file():
            assert (tmp_path / file).read_bytes() == (CASES / name / file).read_bytes(), file
    assert manifest["rx_words"] <= 45_000


@pytest.mark.parametrize("name", CI_CASES)
def test_case_keeps_the_sender_rules(name):
    builder = generator.CASES[name]()
    builder.build()
    assert generator.pacing_violations(builder.writer.words(), builder.writer.frames,
                                       builder.pacing == "spaced") == []


def test_pacing_check_fails_on_a_crowded_stream():
    builder = generator.case_dmrs2_256qam()
    builder.build()
    frames = list(builder.writer.frames)
    words = builder.writer.words()
    moved = [link.SentFrame(f.start, f.end, f.header, f.res) for f in frames]
    moved[2].start = moved[1].end + 1
    assert generator.pacing_violations(words, moved, True)


def test_quantized_values_stay_in_format():
    with pytest.raises(link.LinkError):
        link.frame_items(link.InputHeader(0, 0, 0, 0, 1, False), np.ones((1, 1)), np.full((1, 12, 1), 2048),
                         np.zeros((1, 12, 1)))
    values = generator.quantize(np.array([5 + 5j, -5 - 5j, 0.5 + 0.25j]))
    assert [list(v) for v in values] == [[2047, -2048, 256], [2047, -2048, 128]]


def test_constellations_have_unit_power():
    rng = np.random.default_rng(1)
    for qm in (2, 4, 6, 8):
        points = generator.modulate(np.array(list(np.ndindex(*(2,) * qm))), qm)
        assert np.mean(np.abs(points) ** 2) == pytest.approx(1.0)
    bits = rng.integers(0, 2, (4, 1))
    points = generator.modulate(bits, 1, np.arange(4))
    assert np.allclose(np.abs(points), 1.0)
    assert np.allclose(points[1] / points[0], 1j * (1 - 2 * bits[1, 0]) / (1 - 2 * bits[0, 0]))


def slip_followers(builder):
    """The frames sent after the one with the slip, with the idle words ahead of each."""
    frames = builder.writer.frames
    slip_words = [word for _, word, _ in builder.slips]
    index = next(n for n, frame in enumerate(frames) if any(frame.start <= w < frame.end for w in slip_words))
    return [(frame.header.slot, frame.start - before.end) for before, frame in zip(frames[index:], frames[index + 1:])]


@pytest.mark.parametrize("name", ["lane_slip", "lane_slip_next_slot", "lane_slip_late"])
def test_slip_cases_send_the_next_frames_at_the_minimum_spacing(name):
    builder = generator.CASES[name]()
    builder.build()
    followers = slip_followers(builder)[:3]
    assert [gap for _, gap in followers] == [link.RX_IDLE_BEFORE_FRAME] * 3
    if name != "lane_slip":
        assert followers[0][0] == builder.slots[1].number

    # An idle gap after the slip breaks the check
    builder = generator.CASES[name]()
    for frame in builder.slots[0].frames:
        if frame.slip is not None:
            frame.gap_after = 100
    builder.build()
    assert slip_followers(builder)[0][1] > link.RX_IDLE_BEFORE_FRAME
