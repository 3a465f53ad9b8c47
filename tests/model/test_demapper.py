import itertools
import math

import numpy as np

import model.demapper as demapper
from model.fixed import rs

ORDERS = (1, 2, 4, 6, 8)
U_ERROR = 0.5 + 2047 * 0.5 / 2 ** 14  # rounding of u plus rounding of K


def level_scale(qm):
    return round(math.sqrt(energy(qm)) * 2 ** 13)


def defined_gain(sinr, llr_scale, qm):
    product = int(sinr) * llr_scale * round(2 ** 24 / energy(qm))
    return min(131071, (product + 2 ** 19) >> 20)


# CONSTELLATIONS OF TS 38.211 SECTION 5.1

def constellation(qm, cw_index=0):
    """Points of every bit pattern, unit power, bit b0 first in each pattern."""
    points = {}
    for bits in itertools.product((0, 1), repeat=max(qm, 1)):
        b = [1 - 2 * x for x in bits]
        if qm == 1:
            point = np.exp(1j * np.pi * (cw_index % 2) / 2) / math.sqrt(2) * (b[0] + 1j * b[0])
        elif qm == 2:
            point = (b[0] + 1j * b[1]) / math.sqrt(2)
        elif qm == 4:
            point = (b[0] * (2 - b[2]) + 1j * b[1] * (2 - b[3])) / math.sqrt(10)
        elif qm == 6:
            point = (b[0] * (4 - b[2] * (2 - b[4]))
                     + 1j * b[1] * (4 - b[3] * (2 - b[5]))) / math.sqrt(42)
        else:
            point = (b[0] * (8 - b[2] * (4 - b[4] * (2 - b[6])))
                     + 1j * b[1] * (8 - b[3] * (4 - b[5] * (2 - b[7])))) / math.sqrt(170)
        points[bits] = point
    return points


def energy(qm):
    return {1: 2, 2: 2, 4: 10, 6: 42, 8: 170}[qm]


def float_metric(i, q, qm, cw_index):
    """256 N (d1^2 - d0^2) in the unit-power constellation, max-log over every point."""
    y = (i + 1j * q) / 512
    points = constellation(qm, cw_index)
    result = []
    for bit in range(max(qm, 1)):
        d0 = min(abs(y - p) ** 2 for bits, p in points.items() if bits[bit] == 0)
        d1 = min(abs(y - p) ** 2 for bits, p in points.items() if bits[bit] == 1)
        result.append(256 * energy(qm) * (d1 - d0))
    return result


def integer_metric(u_i, u_q, qm, cw_index):
    """The same D from the integer u by a search over every point in level units."""
    size = energy(qm)
    points = {bits: (round(p.real * math.sqrt(size)), round(p.imag * math.sqrt(size)))
              for bits, p in constellation(qm, cw_index).items()}
    result = []
    for bit in range(max(qm, 1)):
        d0 = min((u_i - 256 * a) ** 2 + (u_q - 256 * b) ** 2
                 for bits, (a, b) in points.items() if bits[bit] == 0)
        d1 = min((u_i - 256 * a) ** 2 + (u_q - 256 * b) ** 2
                 for bits, (a, b) in points.items() if bits[bit] == 1)
        assert (d1 - d0) % 256 == 0
        result.append((d1 - d0) // 256)
    return result


def stimulus(rng, count):
    """Random REs over the whole 12-bit range and near every constellation, with edge values."""
    i = rng.integers(-2048, 2048, size=count)
    q = rng.integers(-2048, 2048, size=count)
    near = count // 2
    i[:near] = np.clip(np.rint(rng.normal(scale=600, size=near)), -2048, 2047)
    q[:near] = np.clip(np.rint(rng.normal(scale=600, size=near)), -2048, 2047)
    i[:4] = [-2048, 2047, 0, 1]
    q[:4] = [2047, -2048, 0, -1]
    sinr = np.rint(np.exp(rng.uniform(0, math.log(65535), size=count))).astype(np.int64)
    sinr[:3] = [0, 65535, 1]
    return i.astype(np.int64), q.astype(np.int64), sinr


# CHECKS

def exact_failures(qm, rng, count=1500):
    """Integer recompute over the full constellation must agree bit for bit."""
    i, q, sinr = stimulus(rng, count)
    llr_scale = int(rng.integers(0, 256))
    cw_index = int(rng.integers(0, 2 ** 17))
    got = demapper.demap(i, q, qm, sinr, llr_scale, cw_index)
    k = level_scale(qm)
    failures = 0
    for n in range(count):
        u_i = (int(i[n]) * k + 2 ** 13) >> 14
        u_q = (int(q[n]) * k + 2 ** 13) >> 14
        d = integer_metric(u_i, u_q, qm, cw_index + n)
        g = defined_gain(sinr[n], llr_scale, qm)
        want = [max(-15, min(15, (max(-131072, min(131071, x)) * g + 2 ** 23) >> 24)) for x in d]
        failures += int(list(got[n]) != want)
    return failures


def tolerance_failures(qm, rng, count=1500):
    """Brute-force float max-log, scaled as defined, within the error that the rounding of u allows."""
    i, q, sinr = stimulus(rng, count)
    llr_scale = int(rng.integers(0, 256))
    cw_index = int(rng.integers(0, 2 ** 17))
    got = demapper.demap(i, q, qm, sinr, llr_scale, cw_index)
    g = [defined_gain(value, llr_scale, qm) for value in sinr]
    slope = 8 if qm == 1 else 2 * 2 ** (qm // 2)
    failures = 0
    off_by_one = 0
    for n in range(count):
        d = np.clip(float_metric(i[n], q[n], qm, cw_index + n), -131072, 131071)
        exact = np.clip(d * g[n] / 2 ** 24, -15, 15)
        bound = 0.5 + slope * U_ERROR * g[n] / 2 ** 24 + 1e-9
        failures += int(np.any(np.abs(got[n] - exact) > bound))
        rounded = np.clip(np.floor(d * g[n] / 2 ** 24 + 0.5), -15, 15)
        off_by_one += int(np.any(np.abs(got[n] - rounded) > 1))
    return failures + off_by_one


# TESTS

def test_constants():
    for qm, size in demapper.ENERGY.items():
        assert demapper.LEVEL_SCALE[qm] == round(math.sqrt(size) * 2 ** 13)
        assert demapper.GAIN_SCALE[qm] == round(2 ** 24 / size)


def test_levels_follow_the_standard():
    for qm in (2, 4, 6, 8):
        sets = demapper.level_sets(qm)
        points = constellation(qm)
        scale = math.sqrt(demapper.ENERGY[qm])
        for j, (zero, one) in enumerate(sets):
            want_zero = sorted({round(p.real * scale) for bits, p in points.items() if bits[2 * j] == 0})
            want_one = sorted({round(p.real * scale) for bits, p in points.items() if bits[2 * j] == 1})
            assert sorted(zero) == want_zero and sorted(one) == want_one


def test_exact_against_integer_search():
    rng = np.random.default_rng(5)
    for qm in ORDERS:
        assert exact_failures(qm, rng) == 0, f"Qm = {qm}"


def test_within_rounding_of_float_max_log():
    rng = np.random.default_rng(6)
    for qm in ORDERS:
        assert tolerance_failures(qm, rng) == 0, f"Qm = {qm}"


def test_bpsk_rotation_by_parity():
    i = np.array([362, 362, -362, -362])
    q = np.array([362, -362, 362, -362])
    llr_even = demapper.demap(i, q, 1, 256, 16, np.zeros(4, dtype=np.int64))[:, 0]
    llr_odd = demapper.demap(i, q, 1, 256, 16, np.ones(4, dtype=np.int64))[:, 0]
    assert list(llr_even) == [4, 0, 0, -4]
    assert list(llr_odd) == [0, -4, 4, 0]
    assert list(demapper.demap(i, q, 1, 256, 16, 7)[:, 0]) == [0, 0, 4, -4]


def test_gain_saturates():
    assert demapper.gain(65535, 255, 2) == 131071
    assert demapper.gain(256, 16, 2) == 2 ** 15
    assert demapper.gain(0, 255, 8) == 0
    assert demapper.gain(256, 16, 1) == demapper.gain(256, 16, 2)


def test_rs_rounds_half_up():
    assert list(rs(np.array([-5, -3, 3, 5]), 1)) == [-2, -1, 2, 3]


# CHECKS ON BAD INPUT

def test_exact_check_catches_a_wrong_level_scale(monkeypatch):
    monkeypatch.setitem(demapper.LEVEL_SCALE, 6, 53091)
    assert exact_failures(6, np.random.default_rng(5)) > 0


def test_tolerance_check_catches_a_swapped_label(monkeypatch):
    original = demapper.level_of_bits

    def swapped(bits):
        level = original(bits)
        return {1: 3, 3: 1, -1: -3, -3: -1}.get(level, level) if len(bits) == 2 else level

    monkeypatch.setattr(demapper, "level_of_bits", swapped)
    assert tolerance_failures(4, np.random.default_rng(6)) > 0


def test_tolerance_check_catches_a_wrong_gain(monkeypatch):
    monkeypatch.setitem(demapper.GAIN_SCALE, 8, 98690 * 2)
    assert tolerance_failures(8, np.random.default_rng(6)) > 0


def test_tolerance_check_catches_bpsk_without_rotation(monkeypatch):
    original = demapper.metrics
    monkeypatch.setattr(demapper, "metrics", lambda i, q, qm, cw_index=0: original(i, q, qm, np.zeros(len(i), dtype=np.int64)))
    assert tolerance_failures(1, np.random.default_rng(6)) > 0
