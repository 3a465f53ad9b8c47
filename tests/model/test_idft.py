import math

import numpy as np
import pytest

import model.idft as idft
from model.fixed import rs, sat

SNR_LIMIT_DB = 45.0
FLOAT_TOLERANCE = 1e-9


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


def scalar_idft(i, q):
    """Integer transform written element by element from the numerics note."""
    m = len(i)
    p, qq, c = idft.factors(m)
    sizes = [2 ** p, 3 ** qq, 5 ** c]
    bases = [1024, 729, 125]
    values = {}
    for n1 in range(sizes[0]):
        for n2 in range(sizes[1]):
            for n3 in range(sizes[2]):
                n = (n1 * (m // sizes[0]) + n2 * (m // sizes[1]) + n3 * (m // sizes[2])) % m
                values[(n1, n2, n3)] = (32 * int(i[n]), 32 * int(q[n]))

    radices_of = [[4] * (p // 2) + [2] * (p % 2), [3] * qq, [5] * c]
    shifts = {2: 1, 3: 1, 4: 2, 5: 2}
    total_shift = 0
    for axis in range(3):
        ncur = sizes[axis]
        for r in radices_of[axis]:
            total_shift += shifts[r]
            constants = [(round(32768 * math.cos(2 * math.pi * k / r)),
                          round(32768 * math.sin(2 * math.pi * k / r))) for k in range(r)]
            length = ncur // r
            updated = {}
            for key in values:
                position = key[axis]
                if position % ncur >= length:
                    continue
                start = position - position % ncur
                n = position % ncur
                a = []
                for m_index in range(r):
                    other = list(key)
                    other[axis] = start + n + m_index * length
                    a.append(values[tuple(other)])
                for k in range(r):
                    real = sum(ar * constants[(k * m_index) % r][0] - ai * constants[(k * m_index) % r][1]
                               for m_index, (ar, ai) in enumerate(a))
                    imag = sum(ar * constants[(k * m_index) % r][1] + ai * constants[(k * m_index) % r][0]
                               for m_index, (ar, ai) in enumerate(a))
                    br = int(sat(rs(real, 15 + shifts[r]), 18))
                    bi = int(sat(rs(imag, 15 + shifts[r]), 18))
                    if ncur > r:
                        e = (n * k * bases[axis] // ncur) % bases[axis]
                        wr = round(32768 * math.cos(2 * math.pi * e / bases[axis]))
                        wi = round(32768 * math.sin(2 * math.pi * e / bases[axis]))
                        br, bi = (int(sat(rs(br * wr - bi * wi, 15), 18)),
                                  int(sat(rs(br * wi + bi * wr, 15), 18)))
                    other = list(key)
                    other[axis] = start + n + k * length
                    updated[tuple(other)] = (br, bi)
            values = updated
            ncur //= r

    def frequency(position, radices):
        size = math.prod(radices)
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

    gain = round(2 ** 16 * 2 ** total_shift / (32 * math.sqrt(m)))
    crt = {(k % sizes[0], k % sizes[1], k % sizes[2]): k for k in range(m)}
    out_i = np.zeros(m, dtype=np.int64)
    out_q = np.zeros(m, dtype=np.int64)
    for key, (real, imag) in values.items():
        k = crt[tuple(frequency(key[axis], radices_of[axis]) for axis in range(3))]
        out_i[k] = sat(rs(real * gain, 16), 12)
        out_q[k] = sat(rs(imag * gain, 16), 12)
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

def test_53_lengths_and_seven_stages():
    assert len(idft.LENGTHS) == 53
    assert idft.LENGTHS[0] == 12 and idft.LENGTHS[-1] == 3240 and 2916 in idft.LENGTHS
    assert max(len(idft.stage_plan(m)) for m in idft.LENGTHS) == 7
    assert all(m == 12 * (m // 12) for m in idft.LENGTHS)


def test_constants_are_nearest_integers():
    for r, constants in idft.RADIX_CONSTANTS.items():
        for m_index, (real, imag) in enumerate(constants):
            assert real == round(32768 * math.cos(2 * math.pi * m_index / r))
            assert imag == round(32768 * math.sin(2 * math.pi * m_index / r))
    for dimension, base in idft.TWIDDLE_BASE.items():
        angle = 2 * np.pi * np.arange(base) / base
        for exact, table in zip((np.cos(angle), np.sin(angle)), idft.TWIDDLES[dimension]):
            distance = np.abs(32768 * exact - np.floor(32768 * exact) - 0.5)
            assert distance.min() > 1e-4
            assert np.array_equal(table, np.rint(32768 * exact))


def test_gain_fits_17_bits():
    assert max(idft.G_M.values()) < 2 ** 17
    for m in idft.LENGTHS:
        assert idft.G_M[m] == round(2 ** 16 * 2 ** idft.total_shift(m) / (32 * math.sqrt(m)))


def test_index_maps_are_permutations():
    for m in idft.LENGTHS:
        assert np.array_equal(np.sort(idft.input_index(m).reshape(-1)), np.arange(m))
        assert np.array_equal(np.sort(idft.output_index(m).reshape(-1)), np.arange(m))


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


def test_snr_check_catches_one_bad_twiddle(monkeypatch):
    real, imag = (table.copy() for table in idft.TWIDDLES[2])
    imag[81] = -imag[81]
    monkeypatch.setitem(idft.TWIDDLES, 2, (real, imag))
    assert [m for m, _ in snr_failures([2916])] == [2916]


def test_float_check_catches_a_missing_digit_reversal(monkeypatch):
    monkeypatch.setattr(idft, "digit_reverse", lambda radices: np.arange(math.prod(radices)))
    assert [m for m, _ in float_failures([12, 48, 3240])] == [48, 3240]


def test_scalar_check_catches_round_half_down(monkeypatch):
    monkeypatch.setattr(idft, "rs", lambda v, n: (np.asarray(v, dtype=np.int64) + (1 << (n - 1)) - 1) >> n)
    assert scalar_failures([60, 3240]) == [60, 3240]
