import numpy as np

from model.fixed import rs

LLR_LIMIT = 15
D_LIMIT = 131072
GAIN_LIMIT = 131071

# per Qm: constellation energy N, level scale K = round(sqrt(N) 2^13), gain R = round(2^24 / N)
ENERGY = {2: 2, 4: 10, 6: 42, 8: 170}
LEVEL_SCALE = {2: 11585, 4: 25905, 6: 53090, 8: 106811}
GAIN_SCALE = {2: 8388608, 4: 1677722, 6: 399458, 8: 98690}


def level_of_bits(bits):
    """Level of one dimension from its bits (b0, b2, ...) or (b1, b3, ...), TS 38.211 section 5.1."""
    h = len(bits)
    value = 1
    for position in range(h - 1, 0, -1):
        value = 2 ** (h - position) - (1 - 2 * bits[position]) * value
    return (1 - 2 * bits[0]) * value


def level_sets(qm):
    """For each bit of one dimension, the levels whose label has that bit 0 and those with it 1."""
    h = qm // 2
    labels = [[(pattern >> (h - 1 - j)) & 1 for j in range(h)] for pattern in range(2 ** h)]
    levels = [level_of_bits(bits) for bits in labels]
    sets = []
    for j in range(h):
        zero = np.array([a for a, bits in zip(levels, labels) if bits[j] == 0], dtype=np.int64)
        one = np.array([a for a, bits in zip(levels, labels) if bits[j] == 1], dtype=np.int64)
        sets.append((zero, one))
    return sets


def _nearest(u, levels):
    distance = np.abs(u[:, None] - 256 * levels[None, :])
    return levels[np.argmin(distance, axis=1)]


def dimension_metrics(y, qm):
    """D of every bit of one dimension, shape (n, Qm / 2), from RE values in the 12-bit format."""
    y = np.asarray(y, dtype=np.int64).reshape(-1)
    u = rs(y * LEVEL_SCALE[qm], 14)
    metrics = []
    for zero, one in level_sets(qm):
        a0 = _nearest(u, zero)
        a1 = _nearest(u, one)
        metrics.append((a0 - a1) * (2 * u - 256 * (a0 + a1)))
    return np.stack(metrics, axis=1)


def gain(sinr, llr_scale, qm):
    qm = 2 if qm == 1 else qm
    product = np.asarray(sinr, dtype=np.int64) * np.int64(llr_scale) * GAIN_SCALE[qm]
    return np.minimum(GAIN_LIMIT, rs(product, 20))


def scale_metric(d, g):
    d = np.clip(np.asarray(d, dtype=np.int64), -D_LIMIT, D_LIMIT - 1)
    return np.clip(rs(d * np.asarray(g, dtype=np.int64), 24), -LLR_LIMIT, LLR_LIMIT)


def metrics(i, q, qm, cw_index=0):
    """D of every bit, shape (n, max(Qm, 1)), bit i in column i."""
    i = np.asarray(i, dtype=np.int64).reshape(-1)
    q = np.asarray(q, dtype=np.int64).reshape(-1)
    if qm == 1:
        d_i = dimension_metrics(i, 2)[:, 0]
        d_q = dimension_metrics(q, 2)[:, 0]
        index = np.asarray(cw_index, dtype=np.int64)
        if index.ndim == 0:
            index = index + np.arange(len(i))
        odd = (index & 1).astype(bool)
        return np.where(odd, d_q - d_i, d_i + d_q)[:, None]
    if qm not in ENERGY:
        raise ValueError(f"no constellation for Qm = {qm}")
    d = np.empty((len(i), qm), dtype=np.int64)
    d[:, 0::2] = dimension_metrics(i, qm)
    d[:, 1::2] = dimension_metrics(q, qm)
    return d


def demap(i, q, qm, sinr, llr_scale, cw_index):
    """LLRs of every RE, shape (n, max(Qm, 1)).

    sinr is per RE or one value. cw_index is the codeword index of every RE, or
    of the first RE with the rest counting up, and only its parity is used
    (pi/2-BPSK)."""
    d = metrics(i, q, qm, cw_index)
    g = np.broadcast_to(gain(sinr, llr_scale, qm), (d.shape[0],))
    return scale_metric(d, g[:, None])
