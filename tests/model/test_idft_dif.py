import math
import pathlib
import sys

import numpy as np
import pytest

import model.idft_dif as idft
import tools.idft_schedule as idft_schedule
from model.fixed import rs, sat

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "tb" / "unit" / "idft_dif"))

import gen_idft  # noqa: E402

SNR_LIMIT_DB = 45.0
FLOAT_TOLERANCE = 1e-9
LATENCY_LIMIT = 3240


# CHECKS

def snr_failures(lengths, symbols=4, seed=7):
    failures = []
    for m, row in zip(lengths, idft.error_table(lengths, symbols, seed)):
        if not row["snr_db"] >= SNR_LIMIT_DB:
            failures.append((m, row["snr_db"]))
    return failures


def float_failures(lengths, seed=3):
    rng = np.random.default_rng(seed)
    failures = []
    for m in lengths:
        x = rng.normal(size=m) + 1j * rng.normal(size=m)
        reference = np.fft.ifft(x) * m
        error = np.max(np.abs(idft.idft_float(x) - reference)) / np.max(np.abs(reference))
        if not error <= FLOAT_TOLERANCE:
            failures.append((m, error))
    return failures


def scalar_twiddle(e, ncur):
    """Table twiddle of the numerics note, from the phase index and the quadrant."""
    step = (4096 * 65536 + ncur // 2) // ncur
    index = ((e * step + 32768) >> 16) % 4096
    quadrant, i = divmod(index, 1024)
    cosine = round(32768 * math.cos(2 * math.pi * i / 4096))
    sine = 0 if i == 0 else round(32768 * math.cos(2 * math.pi * (1024 - i) / 4096))
    return [(cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine)][quadrant]


def scalar_idft(i, q):
    """Integer transform written element by element from the numerics note."""
    m = len(i)
    half = m // 2
    shifts = {2: 1, 3: 1, 4: 2, 5: 2}
    radices = [r for r in idft.position_plan(m) if r > 1]

    def pipeline(samples):
        values = list(samples)
        ncur = half
        for r in radices:
            length = ncur // r
            constants = [(round(32768 * math.cos(2 * math.pi * k / r)),
                          round(32768 * math.sin(2 * math.pi * k / r))) for k in range(r)]
            updated = [None] * half
            for start in range(0, half, ncur):
                for n in range(length):
                    a = [values[start + n + j * length] for j in range(r)]
                    for k in range(r):
                        real = sum(ar * constants[(k * j) % r][0] - ai * constants[(k * j) % r][1]
                                   for j, (ar, ai) in enumerate(a))
                        imag = sum(ar * constants[(k * j) % r][1] + ai * constants[(k * j) % r][0]
                                   for j, (ar, ai) in enumerate(a))
                        br = int(sat(rs(real, 15 + shifts[r]), 18))
                        bi = int(sat(rs(imag, 15 + shifts[r]), 18))
                        if ncur > r:
                            wr, wi = scalar_twiddle((n * k) % ncur, ncur)
                            br, bi = (int(sat(rs(br * wr - bi * wi, 15), 18)),
                                      int(sat(rs(br * wi + bi * wr, 15), 18)))
                        updated[start + n + k * length] = (br, bi)
            values = updated
            ncur //= r
        return values

    even = pipeline((32 * int(i[n]), 32 * int(q[n])) for n in range(0, m, 2))
    odd = pipeline((32 * int(i[n]), 32 * int(q[n])) for n in range(1, m, 2))

    def frequency(position):
        size = half
        digits = []
        for r in radices:
            size //= r
            digits.append(position // size)
            position %= size
        value, place = 0, 1
        for digit, r in zip(digits, radices):
            value += digit * place
            place *= r
        return value

    p, qq, c = idft.factors(m)
    gain = round(2 ** 16 * 2 ** (p + qq + 2 * c) / (32 * math.sqrt(m)))
    out_i = np.zeros(m, dtype=np.int64)
    out_q = np.zeros(m, dtype=np.int64)
    for position in range(half):
        k = frequency(position)
        (er, ei), (orr, oi) = even[position], odd[position]
        wr, wi = scalar_twiddle(k, m)
        tr = int(sat(rs(orr * wr - oi * wi, 15), 18))
        ti = int(sat(rs(orr * wi + oi * wr, 15), 18))
        for index, (xr, xi) in ((k, (er + tr, ei + ti)), (k + half, (er - tr, ei - ti))):
            xr, xi = int(sat(rs(xr, 1), 18)), int(sat(rs(xi, 1), 18))
            out_i[index] = sat(rs(xr * gain, 16), 12)
            out_q[index] = sat(rs(xi * gain, 16), 12)
    return out_i, out_q


def scalar_failures(lengths, seed=11):
    rng = np.random.default_rng(seed)
    failures = []
    for m in lengths:
        i, q = idft.qam_symbol(rng, m)
        got = idft.idft_fixed(i, q)
        want = scalar_idft(i, q)
        if not (np.array_equal(got[0], want[0]) and np.array_equal(got[1], want[1])):
            failures.append(m)
    return failures


# TESTS

# G_M of the prime-factor model, which the demapper's level gain assumes
OLD_GAINS = {12: 4730, 24: 6689, 36: 5461, 60: 8461, 384: 26755, 2916: 9709, 3000: 38289,
             3072: 75674, 3240: 18422}


def test_53_lengths_and_seven_positions():
    assert len(idft.LENGTHS) == 53
    assert idft.LENGTHS[0] == 12 and idft.LENGTHS[-1] == 3240 and 2916 in idft.LENGTHS
    assert all(m == 12 * (m // 12) for m in idft.LENGTHS)
    for m in idft.LENGTHS:
        plan = idft.position_plan(m)
        assert len(plan) == idft.POSITIONS == 7
        assert math.prod(plan) == m // 2
        assert plan[-1] > 1
        for radix, allowed in zip(plan, idft.POSITION_RADICES):
            assert radix == 1 or radix in allowed
    assert idft.position_plan(2916) == [2, 3, 3, 3, 3, 3, 3]


def test_constants_are_nearest_integers():
    for r, constants in idft.RADIX_CONSTANTS.items():
        for m_index, (real, imag) in enumerate(constants):
            assert real == round(32768 * math.cos(2 * math.pi * m_index / r))
            assert imag == round(32768 * math.sin(2 * math.pi * m_index / r))
    exact = 32768 * np.cos(2 * np.pi * np.arange(idft.QUARTER) / idft.CIRCLE)
    assert np.abs(exact - np.floor(exact) - 0.5).min() > 1e-4
    assert np.array_equal(idft.COSINE, np.rint(exact))
    assert len(idft.COSINE) == 1024


def test_twiddle_index_and_quadrants():
    for ncur in (4, 12, 20, 1620, 3240):
        assert idft.twiddle(0, ncur) == (32768, 0)
        quarter = idft.twiddle(ncur // 4, ncur)
        assert (int(quarter[0]), int(quarter[1])) == (0, 32768)
        half = idft.twiddle(ncur // 2, ncur)
        assert (int(half[0]), int(half[1])) == (-32768, 0)
    for m in (36, 3240):
        for e in range(0, m, 7):
            real, imag = idft.twiddle(e, m)
            assert (int(real), int(imag)) == scalar_twiddle(e, m)
    worst, mean = idft.twiddle_error_db()
    assert worst < -61 and mean < -67


def test_gain_unchanged():
    assert max(idft.G_M.values()) < 2 ** 17
    for m, gain in OLD_GAINS.items():
        assert idft.G_M[m] == gain
    for m in idft.LENGTHS:
        p, q, c = idft.factors(m)
        assert idft.total_shift(m) == p + q + 2 * c
        assert idft.G_M[m] == round(2 ** 16 * 2 ** (p + q + 2 * c) / (32 * math.sqrt(m)))


def test_write_order_is_a_permutation():
    for m in idft.LENGTHS:
        order = idft.write_order(m)
        assert np.array_equal(np.sort(order.reshape(-1)), np.arange(m))


def test_float_algorithm_matches_numpy():
    assert float_failures(idft.LENGTHS) == []


def test_fixed_matches_scalar_reading_of_numerics():
    assert scalar_failures(idft.LENGTHS) == []


def test_snr_at_every_length():
    assert snr_failures(idft.LENGTHS) == []


def test_ptrs_positions():
    m = 36
    assert list(idft.ptrs_positions(m, 2, 2)) == [8, 9, 26, 27]
    assert list(idft.ptrs_positions(m, 2, 4)) == [0, 1, 2, 3, 32, 33, 34, 35]
    assert list(idft.ptrs_positions(m, 4, 2)) == [3, 4, 12, 13, 21, 22, 30, 31]
    assert list(idft.ptrs_positions(m, 4, 4)) == [0, 1, 2, 3, 11, 12, 13, 14, 20, 21, 22, 23,
                                                  32, 33, 34, 35]
    assert list(idft.ptrs_positions(m, 8, 4))[4:12] == [4, 5, 6, 7, 9, 10, 11, 12]
    with pytest.raises(ValueError):
        idft.ptrs_positions(m, 8, 2)
    with pytest.raises(ValueError):
        idft.ptrs_positions(12, 4, 4)
    with pytest.raises(ValueError):
        idft.ptrs_positions(24, 8, 4)
    for m in idft.LENGTHS:
        for groups, samples in ((2, 2), (2, 4), (4, 2), (4, 4), (8, 4)):
            if (groups, samples) == (4, 4) and m < 24 or (groups, samples) == (8, 4) and m < 36:
                continue
            positions = idft.ptrs_positions(m, groups, samples)
            assert len(positions) == groups * samples
            assert np.all(np.diff(positions) > 0) and positions[-1] < m


# CHECKS ON BAD INPUT

def test_snr_check_catches_a_conjugated_constant(monkeypatch):
    constants = {r: list(c) for r, c in idft.RADIX_CONSTANTS.items()}
    constants[5][1] = (10126, -31164)
    monkeypatch.setattr(idft, "RADIX_CONSTANTS", constants)
    failed = [m for m, _ in snr_failures([60, 3240])]
    assert failed == [60, 3240]


def test_snr_check_catches_a_bad_stretch_of_the_table(monkeypatch):
    cosine = idft.COSINE.copy()
    cosine[300:316] = -cosine[300:316]
    monkeypatch.setattr(idft, "COSINE", cosine)
    assert [m for m, _ in snr_failures([2916])] == [2916]
    assert scalar_failures([2916]) == [2916]


def test_float_check_catches_a_missing_digit_reversal(monkeypatch):
    monkeypatch.setattr(idft, "digit_reverse", lambda radices: np.arange(math.prod(radices)))
    assert [m for m, _ in float_failures([12, 48, 3240])] == [12, 48, 3240]


def test_scalar_check_catches_round_half_down(monkeypatch):
    monkeypatch.setattr(idft, "rs", lambda v, n: (np.asarray(v, dtype=np.int64) + (1 << (n - 1)) - 1) >> n)
    assert scalar_failures([60, 3240]) == [60, 3240]


# SCHEDULE

def latency_failures(lengths):
    return [m for m in lengths if not idft_schedule.lone_latency(m) <= LATENCY_LIMIT]


def order_failures():
    failures = []
    for (name, pattern), result in idft_schedule.order_runs().items():
        worst = max(row["latency"] for row in result["transforms"])
        if not worst <= LATENCY_LIMIT:
            failures.append((name, pattern, worst))
    return failures


def test_steady_period_is_half_of_m():
    for m in idft.LENGTHS:
        assert idft_schedule.steady_period(m) == m // 2
        rows = idft_schedule.run(idft_schedule.input_cycles([m] * 4, "full"))["transforms"]
        assert max(row["latency"] for row in rows) == idft_schedule.lone_latency(m)


def test_lone_latency_is_m_half_plus_d_plus_p():
    for m in idft.LENGTHS:
        latency = idft_schedule.lone_latency(m)
        assert latency == m // 2 + idft_schedule.natural_delay(m) + idft_schedule.fixed_delay(m)
    assert latency_failures(idft.LENGTHS) == []


def test_mixed_orders_meet_the_latency_bound():
    assert order_failures() == []


def test_latency_check_catches_a_longer_combining_stage(monkeypatch):
    monkeypatch.setattr(idft_schedule, "COMBINE", idft_schedule.COMBINE + 4)
    assert latency_failures([2916, 3240]) == [3240]


def test_order_check_catches_one_read_port_per_line(monkeypatch):
    monkeypatch.setattr(idft_schedule, "SHARED_READ", tuple(range(idft.POSITIONS)))
    failed = {(name, pattern) for name, pattern, _ in order_failures()}
    assert failed == {("3240_36", "walker"), ("3240_36", "full"), ("2880_384", "walker"), ("2880_384", "full")}


def test_committed_schedule_tables_are_what_the_generator_writes():
    root = pathlib.Path(__file__).resolve().parents[2] / "doc" / "idft"
    header = ".. Generated by ``python3 tools/idft_schedule.py {}``, do not edit.\n\n"
    assert (root / "plan.rst").read_text() == header.format("lengths") + "\n".join(idft_schedule.length_table()) + "\n"
    runs = idft_schedule.order_runs()
    assert (root / "orders.rst").read_text() == header.format("orders") + "\n".join(idft_schedule.order_table(runs)) + "\n"


def test_order_check_catches_one_bank_in_line_0_of_position_1(monkeypatch):
    monkeypatch.setitem(idft_schedule.SINGLE_BANK, 0, (0, 1, 2))
    failed = {(name, pattern) for name, pattern, _ in order_failures()}
    assert failed == {("3240_36", "walker"), ("3240_36", "full"), ("2880_384", "full")}


def test_period_check_catches_position_1_without_tail_registers(monkeypatch):
    monkeypatch.setattr(idft_schedule, "TAIL_EXTRA", -10)
    rows = idft_schedule.run(idft_schedule.input_cycles([3240] * 4, "full"))["transforms"]
    assert max(row["latency"] for row in rows) > LATENCY_LIMIT


# VERDICTS OF THE UNIT TESTBENCH'S GENERATOR

def token_verdicts(writer):
    return [(item["ue"], item["parity"], item["symbol"], item["good"]) for item in writer.items if item["token"] == 1]


def test_lone_token_after_an_open_transform_leaves_as_sent():
    writer = gen_idft.Writer(np.random.default_rng(1))
    writer.frame(4, 0, 0, 1296, slot_start=True, pairs=200)
    writer.token(9, 1, 0, slot_start=True)
    writer.frame(9, 1, 1, 360)
    writer.token(9, 1, 1)
    assert token_verdicts(writer) == [(9, 1, 0, 1), (9, 1, 1, 1)]


def test_only_a_cut_frames_own_token_before_the_next_first_entry_is_bad():
    writer = gen_idft.Writer(np.random.default_rng(1))
    writer.frame(4, 0, 2, 384, pairs=50)
    writer.token(4, 1, 2)
    writer.token(4, 0, 3)
    writer.token(4, 0, 2)
    writer.frame(5, 0, 3, 384, pairs=60)
    writer.frame(9, 1, 1, 36)
    writer.token(9, 1, 1)
    writer.token(5, 0, 3)
    writer.frame(6, 0, 0, 36, last_at=10)
    writer.token(6, 0, 0)
    assert token_verdicts(writer) == [(4, 1, 2, 1), (4, 0, 3, 1), (4, 0, 2, 0), (9, 1, 1, 1), (5, 0, 3, 1), (6, 0, 0, 0)]


def test_generator_refuses_a_good_cut_frames_own_token():
    writer = gen_idft.Writer(np.random.default_rng(1))
    writer.frame(4, 0, 2, 384, pairs=50)
    writer.token(9, 1, 0)
    with pytest.raises(ValueError, match="cut frame's own"):
        writer.token(4, 0, 2, expect_good=1)
