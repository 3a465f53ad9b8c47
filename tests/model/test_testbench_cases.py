import collections
import json
import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "top"))

import gen_cases  # noqa: E402

CASES = ROOT / "tests" / "cases"


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_testbench_case_is_what_its_generator_writes(tmp_path, name):
    assert gen_cases.main([name, "--out", str(tmp_path)]) == 0
    written = tmp_path / name
    committed = CASES / name
    files = sorted(path.relative_to(written) for path in written.rglob("*") if path.is_file())
    assert files == sorted(path.relative_to(committed) for path in committed.rglob("*") if path.is_file())
    for relative in files:
        path = written / relative
        if path.name == "manifest.json":
            # The command names the output folder, which differs here
            new, old = (json.loads(file.read_text()) for file in (path, committed / relative))
            assert new.pop("command").split(" --out")[0] == old.pop("command").split(" --out")[0]
            assert new == old
        else:
            assert path.read_bytes() == (committed / relative).read_bytes(), str(relative)



def test_hunt_check_refuses_a_stray_sync_sequence():
    # Seed 315 repeats the sync sequence in the words of the rejected frame, 316 does not
    with pytest.raises(AssertionError, match="repeats the sync sequence"):
        gen_cases._bad_count_case("prb_count_over", 315, 274, attempts=1)
    assert gen_cases._bad_count_case("prb_count_over", 316, 274, attempts=1).seed == 316


def test_rx_hold_needs_the_spi_port_free():
    builder = gen_cases.case_tp_rx_hold_next_slot()
    builder.lead_in = gen_cases.generator.LEAD_IN
    builder.build()
    with pytest.raises(AssertionError, match="holds the SPI port"):
        gen_cases.rx_hold_plusargs(builder)


def test_clock_cut_needs_every_header_word_at_the_pins(monkeypatch):
    monkeypatch.setattr(gen_cases, "CLOCK_CUT_ITEM", 0)
    with pytest.raises(AssertionError, match="header word is still on its way"):
        gen_cases.case_first_slot_clock()


def test_holds_need_the_spi_port_free():
    builder = gen_cases.case_walk_hold_next_slot()
    builder.build()
    hold = gen_cases.slot_middles(builder)[0]
    builder.transactions.append(gen_cases.Transaction(hold - 10, gen_cases.spi_write(0x14, [0])))
    with pytest.raises(AssertionError, match="holds the SPI port"):
        gen_cases.hold_words(builder)


def test_walk_release_comes_a_symbol_period_after_slot_n(monkeypatch):
    monkeypatch.setattr(gen_cases, "HOLD_GAP_WORDS", 0)
    builder = gen_cases.case_walk_hold_next_slot()
    builder.build()
    with pytest.raises(AssertionError, match="within a symbol period"):
        gen_cases.walk_hold_runs(builder)


def test_log_rules_refuse_a_malformed_manifest(tmp_path):
    sys.path.insert(0, str(ROOT / "tools"))
    import run_cases
    rules = run_cases.log_rules(CASES / "first_slot_clock", {"testbench_log": {"entries": [[6, 12096, None, None]]}})
    assert rules == ["exact", "entry 6 12096 -1 -1"]
    for rules in ({"entries": [[6, 12096, None]]}, {"entries": [[6, -1, None, None]]}, {"present": []}):
        with pytest.raises(run_cases.CaseError):
            run_cases.log_rules(tmp_path, {"testbench_log": rules})
    with pytest.raises(run_cases.CaseError, match="both"):
        run_cases.log_rules(CASES / "lane_slip", {"testbench_log": {"absent": []}})


def test_manifest_counters_must_agree_with_the_model(tmp_path):
    sys.path.insert(0, str(ROOT / "tools"))
    import run_cases
    case = tmp_path / "case"
    shutil.copytree(CASES / "walk_hold_next_slot", case)
    run_cases.prepare(case, tmp_path / "prep")
    every_run = (tmp_path / "prep" / "counters_every_run.txt").read_text().split()
    assert every_run == ["84", "88", "90", "98", "b8", "b0", "bc"]
    for counters in ({"slots_without_table": 1}, {"no_such_counter": 0}):
        manifest = json.loads((case / "manifest.json").read_text())
        manifest["testbench_counters"] = counters
        (case / "manifest.json").write_text(json.dumps(manifest))
        with pytest.raises(run_cases.CaseError):
            run_cases.prepare(case, tmp_path / "prep")


def test_walk_hold_refuses_what_it_cannot_place():
    builder = gen_cases.case_walk_reset_unsent_cp()
    builder.build()
    frames = {(sent.header.symbol, sent.header.ue): sent for sent in builder.writer.frames
              if sent.header.slot == gen_cases.SLOT_BASE}
    release_us = builder.clock.time_us(frames[8, 11].end) + 40.0

    # UE 2's last CB completes in symbol 3, and the hold comes 2 us after that frame
    near = gen_cases.chain.WalkHold(builder.clock.time_us(frames[3, 2].end) + 2.0, release_us)
    with pytest.raises(gen_cases.chain.ChainError, match="too close to the walk hold"):
        gen_cases.chain.run_case(CASES / "walk_reset_unsent_cp", holds=[near])

    # UE 11's frame of symbol 6 ends at the pins just after the hold starts
    across = gen_cases.chain.WalkHold(builder.clock.time_us(frames[6, 11].end) - 0.02, release_us)
    with pytest.raises(gen_cases.chain.ChainError, match="0.05 us after the walk hold"):
        gen_cases.chain.run_case(CASES / "walk_reset_unsent_cp", holds=[across])

    # The release comes while UE 11's frame of symbol 8 is at the pins
    middle = (frames[8, 11].start + frames[8, 11].end) // 2
    late = gen_cases.chain.WalkHold(builder.clock.time_us(frames[6, 11].start) - 5.0, builder.clock.time_us(middle))
    with pytest.raises(gen_cases.chain.ChainError, match="of the walk release"):
        gen_cases.chain.run_case(CASES / "walk_reset_unsent_cp", holds=[late])


def test_walk_hold_inside_a_frame_loses_the_frame():
    builder = gen_cases.case_walk_reset_unsent_cp()
    builder.build()
    frames = {(sent.header.symbol, sent.header.ue): sent for sent in builder.writer.frames
              if sent.header.slot == gen_cases.SLOT_BASE}
    middle = (frames[6, 11].start + frames[6, 11].end) // 2
    hold = gen_cases.chain.WalkHold(builder.clock.time_us(middle), builder.clock.time_us(frames[8, 11].end) + 40.0)
    result = gen_cases.chain.run_case(CASES / "walk_reset_unsent_cp", holds=[hold])
    held = [record.frame for record in result.outputs if record.frame.slot == gen_cases.SLOT_BASE]
    assert [(frame.ue, frame.abort) for frame in held] == [(2, False), (2, False), (11, True), (11, True)]
    assert result.counters["rx_fifo_overflows"] == 3
    assert (result.counters["slots_dropped"], result.counters["sequence_errors"]) == (1, 1)


def test_walk_hold_drops_the_held_slot_at_the_next_frame():
    builder = gen_cases.case_walk_reset_unsent_cp()
    builder.build()
    _, hold = gen_cases.unsent_cp_runs(builder)["walk_reset_unsent_cp_90us"]
    result = gen_cases.chain.run_case(CASES / "walk_reset_unsent_cp", holds=[hold])
    held = [record.frame for record in result.outputs if record.frame.slot == gen_cases.SLOT_BASE]
    assert [(frame.ue, frame.abort) for frame in held] == [(2, False), (2, False), (11, True), (11, True)]
    assert (result.counters["slots_dropped"], result.counters["sequence_errors"]) == (1, 1)
    assert result.counters["rx_fifo_overflows"] == 3


def frames_once(result, slots):
    """Problems with the rule that every CB of each slot's table leaves exactly once."""
    problems = []
    sent = collections.Counter((record.frame.slot, record.frame.ue, record.frame.cb) for record in result.outputs)
    for slot in slots:
        bank = result.banks.get(slot)
        if bank is None:
            problems.append(f"slot {slot} was never opened")
            continue
        for ue, entry in enumerate(bank.ues):
            if entry.valid:
                problems += [f"slot {slot} ue {ue} cb {cb}: {sent[slot, ue, cb]} frames"
                             for cb in range(entry.cb_count) if sent[slot, ue, cb] != 1]
    return problems


def test_walk_hold_over_a_whole_slot_drops_it_once(tmp_path):
    sys.path.insert(0, str(ROOT / "tools"))
    import run_cases
    slots = (gen_cases.SLOT_BASE, gen_cases.SLOT_BASE + 1)
    for name, (_, _, hold) in gen_cases.whole_slot_runs().items():
        view = run_cases.run_view(CASES / "walk_reset_whole_slot", name, tmp_path / name)
        result = gen_cases.chain.run_case(view, holds=[hold])
        assert frames_once(result, slots) == [], name
        assert all(record.frame.abort == (record.frame.slot == slots[0]) for record in result.outputs), name
        counters = result.counters
        assert (counters["rx_fifo_overflows"], counters["slots_dropped"], counters["sequence_errors"]) == (6, 1, 1)


def test_whole_slot_check_fails_without_the_drop(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases.chain.Chain, "_drop_lost_in_hold", lambda self, own_slot=None: None)
    (_, _, hold), *_ = gen_cases.whole_slot_runs().values()
    result = gen_cases.chain.run_case(CASES / "walk_reset_whole_slot", holds=[hold])
    assert frames_once(result, [gen_cases.SLOT_BASE]) == [f"slot {gen_cases.SLOT_BASE} was never opened"]


def test_walk_hold_after_a_clock_loss_drops_each_lost_slot_once():
    builder = gen_cases.case_walk_reset_after_loss()
    builder.build()
    lost = {gen_cases.SLOT_BASE + n for n in range(3)}
    for name, (_, hold) in gen_cases.after_loss_runs(builder).items():
        result = gen_cases.chain.run_case(CASES / "walk_reset_after_loss", holds=[hold])
        assert frames_once(result, range(gen_cases.SLOT_BASE - 1, gen_cases.SLOT_BASE + 4)) == [], name
        assert all(record.frame.abort == (record.frame.slot in lost) for record in result.outputs), name
        assert (result.counters["slots_dropped"], result.counters["rx_clock_losses"]) == (3, 1), name
        overflows = 2 if "search" in name and not name.endswith(("0p7us", "0p8us")) else 1 if "search" in name else 0
        assert result.counters["rx_fifo_overflows"] == overflows, name


def test_lost_slot_check_fails_when_the_hold_ends_the_search(monkeypatch):
    builder = gen_cases.case_walk_reset_after_loss()
    builder.build()
    _, hold = gen_cases.after_loss_runs(builder)["walk_reset_after_loss_search_0p29us"]
    original = gen_cases.chain.Chain._walk_reset

    def forgetful(self, hold):
        original(self, hold)
        self.loss_pending = False

    monkeypatch.setattr(gen_cases.chain.Chain, "_walk_reset", forgetful)
    result = gen_cases.chain.run_case(CASES / "walk_reset_after_loss", holds=[hold])
    assert frames_once(result, [gen_cases.SLOT_BASE, gen_cases.SLOT_BASE + 1]) == \
        [f"slot {gen_cases.SLOT_BASE + 1} was never opened"]


def test_loss_cut_comes_before_the_receiver_reads_the_header():
    with pytest.raises(AssertionError, match="has read the header"):
        gen_cases.loss_three_slots_case(0.3)


def test_run_files_must_belong_to_a_run(tmp_path):
    sys.path.insert(0, str(ROOT / "tools"))
    import run_cases
    case = tmp_path / "walk_reset_unsent_cp"
    shutil.copytree(CASES / "walk_reset_unsent_cp", case)
    view = run_cases.run_view(case, "walk_reset_unsent_cp_80us", tmp_path / "view")
    assert (view / "expected_frames.txt").read_bytes() == \
        (case / "runs" / "walk_reset_unsent_cp_80us" / "expected_frames.txt").read_bytes()
    assert (view / "rx_lanes.hex").resolve() == (case / "rx_lanes.hex").resolve()
    (case / "runs" / "walk_reset_unsent_cp_80us" / "stray.txt").write_text("")
    with pytest.raises(run_cases.CaseError, match="replaces no file"):
        run_cases.run_view(case, "walk_reset_unsent_cp_80us", tmp_path / "view")
    shutil.move(case / "runs" / "walk_reset_unsent_cp_80us", case / "runs" / "walk_reset_unsent_cp_81us")
    with pytest.raises(run_cases.CaseError, match="name no run"):
        run_cases.case_runs(tmp_path, [], [])
