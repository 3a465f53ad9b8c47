import numpy as np
import pytest

import model.deinterleave as deinterleave


def standard_interleave(e, qm):
    """Bit interleaving as written in TS 38.212 section 5.4.2.2."""
    big_e = len(e)
    f = np.empty_like(e)
    for j in range(big_e // qm):
        for i in range(qm):
            f[i + j * qm] = e[i * big_e // qm + j]
    return f


def failures(function, cases):
    count = 0
    for e, qm in cases:
        llrs = standard_interleave(e, qm).reshape(-1, qm)
        count += int(not np.array_equal(function(llrs), e))
        count += int(not np.array_equal(deinterleave.interleave(function(llrs), qm), llrs))
    return count


def cases(seed=2):
    rng = np.random.default_rng(seed)
    result = []
    for qm in (1, 2, 4, 6, 8):
        for res in (1, 2, 7, 100, 1234):
            result.append((rng.integers(-15, 16, size=qm * res), qm))
    result.append((np.arange(84240), 2))
    return result


def test_against_the_standard_loop():
    assert failures(deinterleave.deinterleave, cases()) == 0


def test_round_trip():
    rng = np.random.default_rng(4)
    for qm in (1, 2, 4, 6, 8):
        llrs = rng.integers(-15, 16, size=(333, qm))
        assert np.array_equal(deinterleave.interleave(deinterleave.deinterleave(llrs), qm), llrs)


def test_rejects_a_flat_input():
    with pytest.raises(ValueError):
        deinterleave.deinterleave(np.arange(8))
    with pytest.raises(ValueError):
        deinterleave.interleave(np.arange(9), 2)


def test_check_catches_a_missing_transpose():
    assert failures(lambda llrs: llrs.reshape(-1), cases()) > 0
