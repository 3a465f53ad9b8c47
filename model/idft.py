import math

import numpy as np

from model.fixed import rs, sat
from model.idft_dif import ptrs_positions, qam_symbol  # noqa: F401, shared with the rebuilt IDFT

WIDTH = 18
RE_WIDTH = 12
INPUT_GAIN = 32
CONSTANT_BITS = 15
MAX_LENGTH = 3240

# nearest integers to 32768 exp(+j 2 pi m / r)
RADIX_CONSTANTS = {
    2: [(32768, 0), (-32768, 0)],
    3: [(32768, 0), (-16384, 28378), (-16384, -28378)],
    4: [(32768, 0), (0, 32768), (-32768, 0), (0, -32768)],
    5: [(32768, 0), (10126, 31164), (-26510, 19261), (-26510, -19261), (10126, -31164)],
}
RADIX_SHIFT = {2: 1, 3: 1, 4: 2, 5: 2}
TWIDDLE_BASE = {1: 1024, 2: 729, 3: 125}


def twiddle_table(base):
    angle = 2 * np.pi * np.arange(base) / base
    return (np.rint(32768 * np.cos(angle)).astype(np.int64),
            np.rint(32768 * np.sin(angle)).astype(np.int64))


TWIDDLES = {dimension: twiddle_table(base) for dimension, base in TWIDDLE_BASE.items()}


# LENGTHS AND PLAN

def factors(m):
    """(p, q, c) with m = 2^p 3^q 5^c, p >= 2 and q >= 1."""
    rest = m
    powers = []
    for prime in (2, 3, 5):
        count = 0
        while rest % prime == 0:
            rest //= prime
            count += 1
        powers.append(count)
    p, q, c = powers
    if rest != 1 or p < 2 or q < 1 or m > MAX_LENGTH:
        raise ValueError(f"{m} is not a transform precoding length")
    return p, q, c


def _is_length(m):
    try:
        factors(m)
    except ValueError:
        return False
    return True


LENGTHS = [m for m in range(12, MAX_LENGTH + 1, 12) if _is_length(m)]


def dimension_sizes(m):
    p, q, c = factors(m)
    return 2 ** p, 3 ** q, 5 ** c


def stage_plan(m):
    """Stages in order, as (dimension, radix) with dimensions 1, 2 and 3."""
    p, q, c = factors(m)
    plan = [(1, 4)] * (p // 2)
    if p % 2:
        plan.append((1, 2))
    plan += [(2, 3)] * q + [(3, 5)] * c
    return plan


def total_shift(m):
    return sum(RADIX_SHIFT[radix] for _, radix in stage_plan(m))


def output_gain(m):
    return int(round(2 ** 16 * 2 ** total_shift(m) / (INPUT_GAIN * math.sqrt(m))))


G_M = {m: output_gain(m) for m in LENGTHS}


# INDEX MAPS

def input_index(m):
    """Input sample n held at array position [n1, n2, n3] before the first stage."""
    n1, n2, n3 = dimension_sizes(m)
    i1, i2, i3 = np.meshgrid(np.arange(n1), np.arange(n2), np.arange(n3), indexing="ij")
    return (i1 * (m // n1) + i2 * (m // n2) + i3 * (m // n3)) % m


def digit_reverse(radices):
    """Frequency held at each position of one dimension after its last stage."""
    size = math.prod(radices)
    frequency = np.zeros(size, dtype=np.int64)
    for position in range(size):
        rest = position
        weight = size
        value = 0
        place = 1
        for radix in radices:
            weight //= radix
            digit = rest // weight
            rest %= weight
            value += digit * place
            place *= radix
        frequency[position] = value
    return frequency


def dimension_radices(m, dimension):
    return [radix for d, radix in stage_plan(m) if d == dimension]


def output_index(m):
    """Output frequency k held at array position [i1, i2, i3] after the last stage."""
    sizes = dimension_sizes(m)
    per_dimension = []
    for dimension, size in zip((1, 2, 3), sizes):
        radices = dimension_radices(m, dimension)
        per_dimension.append(digit_reverse(radices) if radices else np.zeros(1, dtype=np.int64))
    k1, k2, k3 = np.meshgrid(*per_dimension, indexing="ij")
    k = np.arange(m)
    lookup = {(a, b, c): value for value, a, b, c in
              zip(k, k % sizes[0], k % sizes[1], k % sizes[2])}
    result = np.empty(k1.shape, dtype=np.int64)
    for index in np.ndindex(k1.shape):
        result[index] = lookup[(int(k1[index]), int(k2[index]), int(k3[index]))]
    return result


# STAGES

def _split(array, axis, ncur, radix):
    """View an axis as (sub-sequence, m, n) for position n + m L of each sub-sequence."""
    moved = np.moveaxis(array, axis, -1)
    shape = moved.shape[:-1] + (moved.shape[-1] // ncur, radix, ncur // radix)
    return moved.reshape(shape)


def _merge(split, axis, full_shape):
    moved_shape = tuple(np.delete(full_shape, axis)) + (full_shape[axis],)
    return np.moveaxis(split.reshape(moved_shape), -1, axis)


def _fixed_stage(real, imag, dimension, radix, ncur):
    axis = dimension - 1
    shape = real.shape
    a_real = _split(real, axis, ncur, radix)
    a_imag = _split(imag, axis, ncur, radix)
    length = ncur // radix
    shift = CONSTANT_BITS + RADIX_SHIFT[radix]
    constants = RADIX_CONSTANTS[radix]
    table_real, table_imag = TWIDDLES[dimension]
    base = TWIDDLE_BASE[dimension]
    n = np.arange(length)

    out_real = np.empty_like(a_real)
    out_imag = np.empty_like(a_imag)
    for k in range(radix):
        sum_real = np.zeros(a_real.shape[:-2] + (length,), dtype=np.int64)
        sum_imag = np.zeros_like(sum_real)
        for m_index in range(radix):
            c_real, c_imag = constants[(k * m_index) % radix]
            x_real = a_real[..., m_index, :]
            x_imag = a_imag[..., m_index, :]
            sum_real += x_real * c_real - x_imag * c_imag
            sum_imag += x_real * c_imag + x_imag * c_real
        b_real = sat(rs(sum_real, shift), WIDTH)
        b_imag = sat(rs(sum_imag, shift), WIDTH)

        if ncur > radix:
            index = (n * k * (base // ncur)) % base
            w_real = table_real[index]
            w_imag = table_imag[index]
            b_real, b_imag = (sat(rs(b_real * w_real - b_imag * w_imag, CONSTANT_BITS), WIDTH),
                              sat(rs(b_real * w_imag + b_imag * w_real, CONSTANT_BITS), WIDTH))
        out_real[..., k, :] = b_real
        out_imag[..., k, :] = b_imag
    return _merge(out_real, axis, shape), _merge(out_imag, axis, shape)


def _float_stage(values, dimension, radix, ncur):
    axis = dimension - 1
    shape = values.shape
    a = _split(values, axis, ncur, radix)
    length = ncur // radix
    n = np.arange(length)
    out = np.empty_like(a)
    for k in range(radix):
        total = np.zeros(a.shape[:-2] + (length,), dtype=np.complex128)
        for m_index in range(radix):
            total += a[..., m_index, :] * np.exp(2j * np.pi * ((k * m_index) % radix) / radix)
        if ncur > radix:
            total *= np.exp(2j * np.pi * n * k / ncur)
        out[..., k, :] = total
    return _merge(out, axis, shape)


def _stage_lengths(m):
    sizes = dict(zip((1, 2, 3), dimension_sizes(m)))
    for dimension, radix in stage_plan(m):
        yield dimension, radix, sizes[dimension]
        sizes[dimension] //= radix


# TRANSFORMS

def pfa_array(i, q, m=None):
    """Values after the last stage, before the output map and gain."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    m = len(i) if m is None else m
    source = input_index(m)
    real = i[source] * INPUT_GAIN
    imag = q[source] * INPUT_GAIN
    for dimension, radix, ncur in _stage_lengths(m):
        real, imag = _fixed_stage(real, imag, dimension, radix, ncur)
    return real, imag


def idft_fixed(i, q):
    """Inverse transform precoding of one symbol, RE format in and out."""
    m = len(i)
    real, imag = pfa_array(i, q, m)
    frequency = output_index(m).reshape(-1)
    y_real = np.empty(m, dtype=np.int64)
    y_imag = np.empty(m, dtype=np.int64)
    y_real[frequency] = real.reshape(-1)
    y_imag[frequency] = imag.reshape(-1)
    gain = G_M[m]
    return sat(rs(y_real * gain, 16), RE_WIDTH), sat(rs(y_imag * gain, 16), RE_WIDTH)


def idft_float(x):
    """The same prime-factor algorithm in double precision, no scaling, sum of x[n] exp(+j 2 pi n k / M)."""
    x = np.asarray(x, dtype=np.complex128)
    m = len(x)
    values = x[input_index(m)]
    for dimension, radix, ncur in _stage_lengths(m):
        values = _float_stage(values, dimension, radix, ncur)
    out = np.empty(m, dtype=np.complex128)
    out[output_index(m).reshape(-1)] = values.reshape(-1)
    return out


def idft_reference(i, q):
    """Double-precision inverse transform with 1/sqrt(M), in RE units."""
    x = np.asarray(i, dtype=np.float64) + 1j * np.asarray(q, dtype=np.float64)
    return np.fft.ifft(x, norm="ortho")


def snr_db(i, q):
    out_i, out_q = idft_fixed(i, q)
    reference = idft_reference(i, q)
    error = (out_i + 1j * out_q) - reference
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(error) ** 2))


# ERROR REPORT

def error_table(lengths=None, symbols=16, seed=1):
    """Signal to error power of idft_fixed against numpy.fft, per length over random symbols."""
    rng = np.random.default_rng(seed)
    rows = []
    for m in LENGTHS if lengths is None else lengths:
        signal = 0.0
        error = 0.0
        worst = np.inf
        for _ in range(symbols):
            i, q = qam_symbol(rng, m)
            out_i, out_q = idft_fixed(i, q)
            reference = idft_reference(i, q)
            symbol_signal = np.sum(np.abs(reference) ** 2)
            symbol_error = np.sum(np.abs(out_i + 1j * out_q - reference) ** 2)
            signal += symbol_signal
            error += symbol_error
            worst = min(worst, 10 * np.log10(symbol_signal / symbol_error))
        rows.append({"m": m, "stages": len(stage_plan(m)), "gain": G_M[m],
                     "snr_db": 10 * np.log10(signal / error), "worst_db": worst})
    return rows


def main():
    import argparse
    import subprocess

    parser = argparse.ArgumentParser(description="IDFT error table against numpy.fft")
    parser.add_argument("--symbols", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True,
                            text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "model/idft.py", "model/fixed.py"],
                           capture_output=True, text=True, check=True).stdout.strip()
    if dirty:
        raise SystemExit("model/idft.py or model/fixed.py has uncommitted changes, so the table"
                         " could not name its commit")
    rows = error_table(symbols=arguments.symbols, seed=arguments.seed)

    title = "IDFT error per length"
    print(title)
    print("=" * len(title))
    print()
    print(f"Generated by ``python3 -m model.idft --symbols {arguments.symbols} --seed {arguments.seed}``"
          f" at commit ``{commit}``. Do not edit by hand.")
    print()
    print(f"Every length was run on {arguments.symbols} random symbols of unit-power QPSK, 16, 64 or"
          " 256-QAM with noise 30 dB down, rounded to the RE format. The reference is ``numpy.fft.ifft``"
          " with ``norm=\"ortho\"`` in double precision on the same integer input. SNR is the signal"
          " power over the error power summed over all symbols, and the worst symbol is shown"
          " beside it. The specification requires at least 45 dB.")
    print()
    header = ("M", "Stages", "G_M", "SNR (dB)", "Worst symbol (dB)")
    widths = (6, 6, 6, 8, 17)
    rule = " ".join("=" * w for w in widths)
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        cells = (str(row["m"]), str(row["stages"]), str(row["gain"]),
                 f"{row['snr_db']:.1f}", f"{row['worst_db']:.1f}")
        print(" ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip())
    print(rule)
    print()
    worst = min(rows, key=lambda row: row["snr_db"])
    verdict = "meets" if all(row["snr_db"] >= 45.0 for row in rows) else "misses"
    print(f"The lowest SNR is {worst['snr_db']:.1f} dB at M = {worst['m']}, so every length {verdict}"
          " the 45 dB limit.")
    return 0 if verdict == "meets" else 1


if __name__ == "__main__":
    raise SystemExit(main())
