import json
import shutil
from pathlib import Path

import numpy as np
import pytest

from model import __main__ as command_line
from model import chain, generator, link, tables
from model.tables import UeEntry

CASES = Path(__file__).resolve().parents[1] / "cases"
CI_CASES = sorted(name for name in generator.CASES if name not in generator.FULL_ONLY)


def missing_frames(result):
    """Keys that every valid UE's CBs of every opened slot should have, and lack or repeat."""
    problems = []
    counts = {}
    for record in result.outputs:
        counts[record.frame.key] = counts.get(record.frame.key, 0) + 1
    wanted = set()
    for slot, bank in result.banks.items():
        for ue, entry in enumerate(bank.ues):
            if entry.valid:
                wanted |= {(slot, ue, cb, 0) for cb in range(entry.cb_count)}
    for key in sorted(wanted):
        if counts.get(key, 0) != 1:
            problems.append(f"{key}: {counts.get(key, 0)} frames")
    for key in sorted(set(counts) - wanted):
        problems.append(f"{key}: not in any table")
    return problems


@pytest.fixture(scope="module")
def results():
    return {name: chain.run_case(CASES / name) for name in CI_CASES}


@pytest.mark.parametrize("name", CI_CASES)
def test_case_matches_its_expected_files(results, name):
    result = results[name]
    expected = chain.read_expected_frames(CASES / name / "expected_frames.txt")
    assert command_line.compare_frames(result, expected) == []
    counters = chain.read_expected_counters(CASES / name / "expected_counters.txt")
    assert {key: result.counters[key] for key in counters} == counters
    manifest = json.loads((CASES / name / "manifest.json").read_text())
    assert manifest["expected_frames"] == len(expected)


@pytest.mark.parametrize("name", CI_CASES)
def test_every_cb_gets_exactly_one_frame(results, name):
    result = results[name]
    assert result.banks
    assert missing_frames(result) == []


def test_frame_check_fails_on_a_missing_or_repeated_frame(results):
    result = results["qm_each"]
    dropped = chain.ChainResult(result.outputs[1:], result.counters, {}, result.frames, [], 0, [], result.banks)
    assert len(missing_frames(dropped)) == 1
    doubled = chain.ChainResult(result.outputs + result.outputs[:1], result.counters, {}, result.frames, [], 0, [],
                                result.banks)
    assert len(missing_frames(doubled)) == 1


def test_case_outcomes(results):
    def aborted(result):
        return sum(1 for record in result.outputs if record.frame.abort)

    assert results["qm_each"].counters["cbs_aborted"] == 0
    assert {record.frame.qm for record in results["qm_each"].outputs} == {1, 2, 4, 6, 8}
    assert results["crc_after_cb"].counters["crc_errors"] == 1
    assert results["lost_clock"].counters["rx_clock_losses"] == 1
    assert any(record.verdict == "clock" for record in results["lost_clock"].frames)
    assert any(kind == "frame lost in the RX FIFO" for kind, *_ in results["lost_clock"].events)
    assert any(record.verdict in ("crc", "length") for record in results["lane_slip"].frames)
    assert results["missing_last_frame"].counters["slot_timeouts"] == 1
    assert results["next_slot_first"].counters["slot_timeouts"] == 0
    assert results["next_slot_first"].slots[0][1:] == ("dropped", "frame of another slot")
    assert results["store_exhausted"].counters["store_exhaustion_events"] == 1
    assert aborted(results["store_exhausted"]) == 2
    counters = results["frame_errors"].counters
    assert (counters["length_errors"], counters["sequence_errors"], counters["slots_without_table"]) == (1, 1, 1)
    assert results["alloc_mismatch"].counters["allocation_mismatches"] == 2
    for name in ("crc_after_cb", "lane_slip", "lost_clock"):
        result = results[name]
        # the event follows a CB boundary inside a frame, so that CB is aborted
        # while CBs that ended in earlier frames of the slot are sent
        first_slot = result.slots[0][0]
        states = [record.frame.abort for record in result.outputs if record.frame.slot == first_slot]
        assert True in states and False in states, name


def test_every_slot_of_the_clean_cases_completes(results):
    for name in ("qm_each", "tp_lengths", "mu_mimo16", "tp_then_cp", "idft_orders", "tp_ptrs_boundary",
                 "dmrs2_256qam"):
        assert all(state == "complete" for _, state, _ in results[name].slots), name
        assert results[name].counters["cbs_aborted"] == 0, name


# ABORT SEMANTICS

def small_plan(seed):
    rng = np.random.default_rng(seed)
    spec = generator.SlotSpec(prbs=24, first_symbol=0, last_symbol=3, ues=4, dmrs_symbols=(1,), e_limit=900)
    bank = generator.random_bank(rng, spec)
    return generator.fill_slot(rng, 77, bank)


@pytest.mark.parametrize("seed", range(3))
def test_abort_at_each_frame_keeps_exactly_the_earlier_cbs(seed):
    plan = small_plan(seed)
    clean = generator.run_plans([plan])
    last_frame = {record.frame.key: record.frame_index for record in clean.outputs}
    for bad in range(len(plan.frames)):
        plan.frames[bad].bit_error_item = 0
        result = generator.run_plans([plan])
        plan.frames[bad].bit_error_item = None
        assert missing_frames(result) == []
        for record in result.outputs:
            assert record.frame.abort == (last_frame[record.frame.key] >= bad)


def two_ue_plan(list_length=0):
    """A CP-OFDM slot of UE 1 on one layer and UE 4 on two, with list_length descriptors on UE 1 in symbol 0."""
    rng = np.random.default_rng(5)
    entries = {
        1: generator._entry(layer=0, qm=4, first_symbol=0, symbol_count=3, prb_start=0, prb_count=12),
        4: generator._entry(two_layers=True, qm=2, first_symbol=0, symbol_count=3, prb_start=12, prb_count=8),
    }
    descriptors = [generator._dmrs((1,), 0x555)]
    descriptors += [tables.Descriptor(kind=3, ue=1, layers=0b01, symbols=0b001, prb_first=n % 12, prb_last=n % 12,
                                      pattern=1 << n // 12) for n in range(list_length)]
    return generator.fill_slot(rng, 88, generator._bank(rng, entries, descriptors, e_limit=600))


@pytest.mark.parametrize("way", ["crc", "prb_zero", "prb_over", "order", "clock", "list"])
def test_slot_lost_at_its_first_frame_aborts_every_cb(way):
    plan = two_ue_plan(25 if way == "list" else 0)
    first = plan.frames[0]
    if way == "crc":
        first.bit_error_item = 0
    elif way == "prb_zero":
        first.header_count = 0
    elif way == "prb_over":
        first.header_count = 274
    elif way == "order":
        plan.frames[0], plan.frames[1] = plan.frames[1], plan.frames[0]
    elif way == "clock":
        first.cut_item = 1
    result = generator.run_plans([plan])
    cbs = sum(entry.cb_count for entry in plan.bank.ues if entry.valid)
    assert missing_frames(result) == []
    assert len(result.outputs) == cbs and all(record.frame.abort for record in result.outputs)
    counters = result.counters
    assert counters["slots_dropped"] == 1
    assert counters["sequence_errors"] == (1 if way == "order" else 0)
    assert counters["length_errors"] == (1 if way.startswith("prb") else 0)
    assert counters["allocation_mismatches"] == (1 if way == "list" else 0)
    logged = {"crc": 1, "prb_zero": 2, "prb_over": 2}
    assert result.error_log == ([(logged[way], 88, first.symbol, first.ue)] if way in logged else [])


@pytest.mark.parametrize("name, lost", [("first_slot_clock", 1), ("clock_two_slots", 2)])
def test_slots_a_clock_loss_takes_whole_abort_every_cb(name, lost):
    result = chain.run_case(CASES / name)
    dropped = {(generator.SLOT_BASE + n) & 0xFFFF for n in range(lost)}
    assert missing_frames(result) == []
    assert set(result.banks) >= dropped
    assert {record.frame.slot for record in result.outputs if record.frame.abort} == dropped
    assert all(record.frame.abort for record in result.outputs if record.frame.slot in dropped)
    assert result.counters["slots_dropped"] == lost and result.counters["rx_clock_losses"] == 1


def test_descriptor_list_of_24_keeps_the_slot():
    result = generator.run_plans([two_ue_plan(24)])
    assert result.counters["slots_dropped"] == 0 and result.counters["allocation_mismatches"] == 0
    assert not any(record.frame.abort for record in result.outputs)


def test_alignment_loss_drops_the_open_slot():
    plan = two_ue_plan()
    clean = generator.run_plans([plan])
    last_frame = {record.frame.key: record.frame_index for record in clean.outputs}
    lost = 3
    plan.frames[lost].sync_slip = (0, "drop")
    result = generator.run_plans([plan])
    assert missing_frames(result) == []
    assert result.counters["slots_dropped"] == 1 and result.counters["sequence_errors"] == 0
    for record in result.outputs:
        assert record.frame.abort == (last_frame[record.frame.key] >= lost)
    assert {record.frame.abort for record in result.outputs} == {False, True}


def test_noiseless_llr_signs_equal_the_sent_bits():
    for seed in range(4):
        rng = np.random.default_rng(seed)
        spec = generator.SlotSpec(prbs=60, first_symbol=0, last_symbol=4, ues=8, dmrs_symbols=(2,),
                                  sinr_db=(24, 24), qms=(2, 4, 6, 8), tp_qms=(1, 2, 4, 6, 8))
        bank = generator.random_bank(rng, spec)
        plan = generator.fill_slot(rng, 5, bank, sinr_db=(24, 24), noise=False)
        result = generator.run_plans([plan])
        assert result.outputs
        for record in result.outputs:
            frame = record.frame
            bits = plan.codeword_bits[frame.ue][frame.cb]
            assert np.all(frame.llrs != 0)
            assert np.array_equal(frame.llrs < 0, bits == 1), frame.key


def test_too_few_res_abort_the_last_cbs():
    rng = np.random.default_rng(3)
    entry = UeEntry(valid=True, qm=2, first_symbol=0, symbol_count=2, llr_scale=16, prb_start=0, prb_count=2)
    bank = tables.Bank()
    bank.ues[4] = entry
    generator.finish_bank(rng, bank, generator.SlotSpec(), {4: 4})
    plan = generator.fill_slot(rng, 9, bank)
    entry.cb_short_count, entry.e_short = tables.segment(60 * 2, 4, 2, 1)
    result = generator.run_plans([plan])
    assert [record.frame.abort for record in result.outputs] == [False, False, False, True]
    assert result.counters["allocation_mismatches"] == 1


# FILE CHECKS

def test_run_command_fails_on_a_changed_expected_file(tmp_path, capsys):
    folder = tmp_path / "crc_after_cb"
    shutil.copytree(CASES / "crc_after_cb", folder)
    assert command_line.main(["run", str(folder)]) == 0

    lines = (folder / "expected_frames.txt").read_text().splitlines()
    data = next(n for n, line in enumerate(lines) if line.split()[5] == "0")
    fields = lines[data].split()
    fields[7] = f"{int(fields[7], 16) ^ 1:018x}"
    lines[data] = " ".join(fields)
    (folder / "expected_frames.txt").write_text("\n".join(lines) + "\n")
    assert command_line.main(["run", str(folder)]) == 1
    assert "payload differs" in capsys.readouterr().out

    shutil.copy(CASES / "crc_after_cb" / "expected_frames.txt", folder)
    counters = (folder / "expected_counters.txt").read_text().replace("crc_errors 1", "crc_errors 2")
    (folder / "expected_counters.txt").write_text(counters)
    assert command_line.main(["run", str(folder)]) == 1


def test_readers_reject_bad_files(tmp_path):
    frames = tmp_path / "expected_frames.txt"
    frames.write_text("1 2 3 0 2 28 0 " + "0" * 18 + "\n")
    with pytest.raises(chain.ChainError):
        chain.read_expected_frames(frames)
    counters = tmp_path / "expected_counters.txt"
    counters.write_text("frames_acepted 3\n")
    with pytest.raises(chain.ChainError):
        chain.read_expected_counters(counters)
    spi = tmp_path / "tables.spi"
    spi.write_text("10 02 00 10\n")
    with pytest.raises(chain.ChainError):
        chain.read_spi_file(spi)
    with pytest.raises(chain.ChainError):
        chain.run_case(tmp_path)


def test_open_slot_at_the_end_of_the_input_is_an_error():
    plan = small_plan(0)
    model = chain.Chain(link.ClockPlan())
    for address, words in tables.bank_writes(0, plan.bank):
        model.memory.write(address, words)
    model.memory.write(tables.COMMIT_ADDRESS, [77])
    received = generator.received_frames(plan)
    model.frame(received[0])
    with pytest.raises(chain.ChainError):
        model.finish(received[0].end + 10)


# TIMING

def test_latency_estimate_and_envelope(results):
    clock = link.ClockPlan.read(CASES / "dmrs2_256qam" / "rx_clock.txt")
    estimate = chain.estimate_latency(results["dmrs2_256qam"], clock)
    assert 0 < estimate.worst_us < 60 and estimate.misses == 0
    assert estimate.rx_fifo_peak <= generator.FIFO_LIMIT + 50
    order = {slot: n for n, (slot, *_) in enumerate(results["dmrs2_256qam"].slots)}
    assert chain.envelope_violations(results["dmrs2_256qam"], order) == []

    rng = np.random.default_rng(1)
    entry = UeEntry(valid=True, transform_precoding=True, qm=2, first_symbol=0, symbol_count=14,
                    llr_scale=16, prb_start=0, prb_count=270)
    bank = tables.Bank()
    bank.ues[0] = entry
    generator.finish_bank(rng, bank, generator.SlotSpec(), {0: 1})
    result = generator.run_plans([generator.fill_slot(rng, 3, bank)])
    assert result.outputs[0].frame.e == 3240 * 14 * 2
    assert chain.envelope_violations(result, {3: 0})


# RX FIFO DRAIN

# The walker's read of a frame's last RX FIFO entry, and the RX FIFO reset at the
# clock loss, on lost_clock in the RTL testbench (us from the start of word 0).
RTL_LAST_READS = {(12096, 0, 5): 41.678, (12096, 1, 9): 49.816, (12096, 2, 5): 52.095,
                  (12097, 0, 0): 84.365, (12097, 3, 13): 103.310}
RTL_FIFO_RESET = 52.252


def reads_off(result, tolerance=0.03):
    taken = {(record.slot, record.symbol, record.ue): record.taken for record in result.frames}
    return [key for key, time in RTL_LAST_READS.items() if abs(taken[key] - time) > tolerance]


def test_walker_reads_follow_the_rtl(results, monkeypatch):
    assert reads_off(results["lost_clock"]) == []
    clock = link.ClockPlan.read(CASES / "lost_clock" / "rx_clock.txt")
    (loss, _), = clock.losses
    earliest, latest = chain.RxDrain(clock).empty(loss)
    assert earliest <= RTL_FIFO_RESET <= latest

    monkeypatch.setattr(chain, "SLOT_START_CYCLES", chain.SLOT_START_CYCLES + 4)
    assert (12097, 0, 0) in reads_off(chain.run_case(CASES / "lost_clock"))


# RX FIFO level in entries at the fullest frame start or end, in the RTL testbench
RTL_FIFO_LEVELS = {"dmrs2_256qam": 750, "store_exhausted": 763, "qm_each": 456}


def test_fifo_fill_follows_the_rtl(results, monkeypatch):
    for name, level in RTL_FIFO_LEVELS.items():
        assert 0 <= results[name].rx_fifo_peak - 2 * level <= 16, name
    monkeypatch.setattr(chain, "RX_FIFO_ENTRIES", 700)
    with pytest.raises(chain.ChainError):
        chain.run_case(CASES / "store_exhausted")


def test_frames_still_in_the_fifo_are_lost_with_the_clock(monkeypatch):
    expected = chain.read_expected_frames(CASES / "lost_clock" / "expected_frames.txt")
    # Without the drain timing every frame received before the loss is taken.
    monkeypatch.setattr(chain.RxDrain, "lost", lambda drain, received, taken: None)
    assert command_line.compare_frames(chain.run_case(CASES / "lost_clock"), expected)


def test_clock_loss_too_close_to_a_read_is_refused():
    clock = link.ClockPlan(losses=[(1000, 10.0)])
    drain = chain.RxDrain(clock)
    earliest, latest = drain.empty(1000)
    frame = link.ReceivedFrame(900, 990, link.InputHeader(0, 0, 0, 0, 1, False), None, "good")
    skid = chain.SKID_CYCLES * chain.WALK_CYCLE_US
    assert drain.lost(frame, earliest - 0.01 + skid) is None
    assert drain.lost(frame, latest + 0.01 + skid) == 1000
    with pytest.raises(chain.ChainError):
        drain.lost(frame, (earliest + latest) / 2 + skid)

