import math

import numpy as np

from model.fixed import rs, sat

WIDTH = 18
RE_WIDTH = 12
INPUT_GAIN = 32
CONSTANT_BITS = 15
MAX_LENGTH = 3240
POSITIONS = 7

# nearest integers to 32768 exp(+j 2 pi m / r)
RADIX_CONSTANTS = {
    2: [(32768, 0), (-32768, 0)],
    3: [(32768, 0), (-16384, 28378), (-16384, -28378)],
    4: [(32768, 0), (0, 32768), (-32768, 0), (0, -32768)],
    5: [(32768, 0), (10126, 31164), (-26510, 19261), (-26510, -19261), (10126, -31164)],
}
RADIX_SHIFT = {2: 1, 3: 1, 4: 2, 5: 2}
COMBINE_SHIFT = 1

# radices each stage position can run, position 1 first
POSITION_RADICES = ({2, 4}, {2, 3}, {2, 3}, {2, 3}, {3, 4, 5}, {3, 4, 5}, {2, 3, 4, 5})

# M = 3,240 takes radix 4 first, which saves a stage of fixed delay, and passes position 6
PLAN_OVERRIDE = {3240: [4, 3, 3, 3, 3, 1, 5]}

# TWIDDLE TABLE

QUARTER_BITS = 10
QUARTER = 1 << QUARTER_BITS                # table words, a quarter circle
CIRCLE = 4 * QUARTER                       # phase steps per circle
PHASE_BITS = 16                            # fraction bits of the phase accumulator
COSINE = np.rint(32768 * np.cos(2 * np.pi * np.arange(QUARTER) / CIRCLE)).astype(np.int64)


def phase_step(ncur):
    """R(Ncur), the phase of one step of e in units of 2^-16 table steps."""
    return (CIRCLE * 2 ** PHASE_BITS + ncur // 2) // ncur


def twiddle_index(e, ncur):
    """Table step of exp(+j 2 pi e / Ncur), 0 .. CIRCLE - 1."""
    return rs(np.asarray(e, dtype=np.int64) * phase_step(ncur), PHASE_BITS) % CIRCLE


def twiddle_value(index):
    """(real, imaginary) of table step index, from the quarter table and the quadrant."""
    index = np.asarray(index, dtype=np.int64)
    quadrant = index >> QUARTER_BITS
    i = index & (QUARTER - 1)
    cosine = COSINE[i]
    sine = np.where(i == 0, 0, COSINE[(QUARTER - i) % QUARTER])
    real = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [cosine, -sine, -cosine], sine)
    imag = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [sine, cosine, -sine], -cosine)
    return real, imag


def twiddle(e, ncur):
    return twiddle_value(twiddle_index(e, ncur))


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


def _place(rest, position):
    """Radices of positions position .. 7 with product rest, or None. 1 is a pass."""
    if position == POSITIONS - 1:
        return [rest] if rest in POSITION_RADICES[position] else None
    for radix in sorted(POSITION_RADICES[position]):
        if rest % radix == 0:
            tail = _place(rest // radix, position + 1)
            if tail is not None:
                return [radix] + tail
    tail = _place(rest, position + 1)
    return None if tail is None else [1] + tail


def position_plan(m):
    """Radix of each of the seven positions for one half (N = M / 2), 1 where passed."""
    factors(m)
    if m in PLAN_OVERRIDE:
        return list(PLAN_OVERRIDE[m])
    plan = _place(m // 2, 0)
    if plan is None:
        raise ValueError(f"no plan for M = {m}")
    return plan


def stage_plan(m):
    """Radices of one half in stage order, passed positions left out."""
    return [radix for radix in position_plan(m) if radix > 1]


def total_shift(m):
    return sum(RADIX_SHIFT[radix] for radix in stage_plan(m)) + COMBINE_SHIFT


def output_gain(m):
    return int(round(2 ** 16 * 2 ** total_shift(m) / (INPUT_GAIN * math.sqrt(m))))


G_M = {m: output_gain(m) for m in LENGTHS}


# INDEX MAPS

def digit_reverse(radices):
    """Frequency held at each position of a half after its last stage."""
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


def half_order(m):
    """k of E[k] and O[k] in the order they leave the pipelines."""
    return digit_reverse(stage_plan(m))


def write_order(m):
    """Output index pairs (k, k + M/2) in the order the combining stage writes them."""
    k = half_order(m)
    return np.stack([k, k + m // 2], axis=1)


# STAGES

def _fixed_stage(real, imag, radix, ncur):
    """One DIF stage on every sub-block of length ncur of a half."""
    length = ncur // radix
    a_real = real.reshape(-1, radix, length)
    a_imag = imag.reshape(-1, radix, length)
    shift = CONSTANT_BITS + RADIX_SHIFT[radix]
    constants = RADIX_CONSTANTS[radix]
    n = np.arange(length)
    out_real = np.empty_like(a_real)
    out_imag = np.empty_like(a_imag)
    for k in range(radix):
        sum_real = np.zeros((a_real.shape[0], length), dtype=np.int64)
        sum_imag = np.zeros_like(sum_real)
        for m_index in range(radix):
            c_real, c_imag = constants[(k * m_index) % radix]
            x_real = a_real[:, m_index, :]
            x_imag = a_imag[:, m_index, :]
            sum_real += x_real * c_real - x_imag * c_imag
            sum_imag += x_real * c_imag + x_imag * c_real
        b_real = sat(rs(sum_real, shift), WIDTH)
        b_imag = sat(rs(sum_imag, shift), WIDTH)
        if ncur > radix:
            w_real, w_imag = twiddle((n * k) % ncur, ncur)
            b_real, b_imag = (sat(rs(b_real * w_real - b_imag * w_imag, CONSTANT_BITS), WIDTH),
                              sat(rs(b_real * w_imag + b_imag * w_real, CONSTANT_BITS), WIDTH))
        out_real[:, k, :] = b_real
        out_imag[:, k, :] = b_imag
    return out_real.reshape(-1), out_imag.reshape(-1)


def _float_stage(values, radix, ncur):
    length = ncur // radix
    a = values.reshape(-1, radix, length)
    n = np.arange(length)
    out = np.empty_like(a)
    for k in range(radix):
        total = np.zeros((a.shape[0], length), dtype=np.complex128)
        for m_index in range(radix):
            total += a[:, m_index, :] * np.exp(2j * np.pi * ((k * m_index) % radix) / radix)
        if ncur > radix:
            total *= np.exp(2j * np.pi * n * k / ncur)
        out[:, k, :] = total
    return out.reshape(-1)


def _stage_lengths(m):
    ncur = m // 2
    for radix in stage_plan(m):
        yield radix, ncur
        ncur //= radix


# TRANSFORMS

def half_fixed(real, imag, m):
    """One pipeline: N = M/2 samples in natural order, out in the order of half_order."""
    for radix, ncur in _stage_lengths(m):
        real, imag = _fixed_stage(real, imag, radix, ncur)
    return real, imag


def combine_fixed(e_real, e_imag, o_real, o_imag, m):
    """Combining stage on the pipelines' outputs, pairs (X[k], X[k + M/2]) in write order."""
    k = half_order(m)
    w_real, w_imag = twiddle(k, m)
    t_real = sat(rs(o_real * w_real - o_imag * w_imag, CONSTANT_BITS), WIDTH)
    t_imag = sat(rs(o_real * w_imag + o_imag * w_real, CONSTANT_BITS), WIDTH)
    low = (sat(rs(e_real + t_real, COMBINE_SHIFT), WIDTH), sat(rs(e_imag + t_imag, COMBINE_SHIFT), WIDTH))
    high = (sat(rs(e_real - t_real, COMBINE_SHIFT), WIDTH), sat(rs(e_imag - t_imag, COMBINE_SHIFT), WIDTH))
    return low, high


def transform_fixed(i, q):
    """X[k] before the output gain, natural order, 18-bit."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    m = len(i)
    real = i * INPUT_GAIN
    imag = q * INPUT_GAIN
    e_real, e_imag = half_fixed(real[0::2], imag[0::2], m)
    o_real, o_imag = half_fixed(real[1::2], imag[1::2], m)
    low, high = combine_fixed(e_real, e_imag, o_real, o_imag, m)
    order = write_order(m)
    y_real = np.empty(m, dtype=np.int64)
    y_imag = np.empty(m, dtype=np.int64)
    y_real[order[:, 0]], y_imag[order[:, 0]] = low
    y_real[order[:, 1]], y_imag[order[:, 1]] = high
    return y_real, y_imag


def idft_fixed(i, q):
    """Inverse transform precoding of one symbol, RE format in and out."""
    y_real, y_imag = transform_fixed(i, q)
    gain = G_M[len(y_real)]
    return sat(rs(y_real * gain, 16), RE_WIDTH), sat(rs(y_imag * gain, 16), RE_WIDTH)


def idft_float(x):
    """The same algorithm in double precision with exact twiddles, no scaling, sum of x[n] exp(+j 2 pi n k / M)."""
    x = np.asarray(x, dtype=np.complex128)
    m = len(x)
    halves = []
    for part in (x[0::2], x[1::2]):
        for radix, ncur in _stage_lengths(m):
            part = _float_stage(part, radix, ncur)
        halves.append(part)
    k = half_order(m)
    rotated = halves[1] * np.exp(2j * np.pi * k / m)
    out = np.empty(m, dtype=np.complex128)
    out[k] = halves[0] + rotated
    out[k + m // 2] = halves[0] - rotated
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


def twiddle_error_db():
    """Worst and mean power of table twiddle error against the exact value, over every twiddle used."""
    errors = []
    for m in LENGTHS:
        uses = [(m, np.arange(m // 2))]
        for radix, ncur in _stage_lengths(m):
            if ncur > radix:
                uses.append((ncur, (np.arange(ncur // radix)[:, None] * np.arange(radix)) % ncur))
        for ncur, e in uses:
            e = np.asarray(e).reshape(-1)
            real, imag = twiddle(e, ncur)
            exact = 32768 * np.exp(2j * np.pi * e / ncur)
            errors.append(np.abs(real + 1j * imag - exact) / 32768)
    errors = np.concatenate(errors)
    return 20 * np.log10(errors.max()), 10 * np.log10(np.mean(errors ** 2))


# PTRS SAMPLES

def ptrs_positions(m, groups, samples):
    """Sample indices of PTRS in a transform-precoded symbol of length m, in increasing order."""
    if (groups, samples) == (2, 2):
        positions = [s * (m // 4) + k - 1 for s in (1, 3) for k in (0, 1)]
    elif (groups, samples) == (2, 4):
        positions = list(range(4)) + [m + k for k in range(-4, 0)]
    elif (groups, samples) == (4, 2):
        positions = [s * m // 8 + k - 1 for s in (1, 3, 5, 7) for k in (0, 1)]
    elif (groups, samples) == (4, 4):
        positions = (list(range(4))
                     + [s * m // 4 + m // 8 + k for s in (1, 2) for k in range(-2, 2)]
                     + [m + k for k in range(-4, 0)])
    elif (groups, samples) == (8, 4):
        positions = (list(range(4))
                     + [s * m // 8 + m // 16 + k for s in range(1, 7) for k in range(-2, 2)]
                     + [m + k for k in range(-4, 0)])
    else:
        raise ValueError(f"no PTRS pattern for {groups} groups of {samples} samples")
    positions = np.array(positions, dtype=np.int64)
    if np.any(np.diff(positions) <= 0) or positions[0] < 0 or positions[-1] >= m:
        raise ValueError(f"{groups} groups of {samples} samples do not fit M = {m}")
    return positions


# ERROR REPORT

def qam_symbol(rng, m):
    """One symbol of unit-power QAM at a random order, with noise at 30 dB, in RE format."""
    qm = int(rng.choice([2, 4, 6, 8]))
    side = 2 ** (qm // 2)
    levels = 2 * rng.integers(0, side, size=(2, m)) - (side - 1)
    energy = 2 * (side ** 2 - 1) / 3
    x = (levels[0] + 1j * levels[1]) / np.sqrt(energy)
    x += (rng.normal(size=m) + 1j * rng.normal(size=m)) * np.sqrt(0.5e-3)
    i = sat(np.rint(512 * x.real).astype(np.int64), RE_WIDTH)
    q = sat(np.rint(512 * x.imag).astype(np.int64), RE_WIDTH)
    return i, q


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
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "model/idft_dif.py", "model/fixed.py"],
                           capture_output=True, text=True, check=True).stdout.strip()
    if dirty:
        raise SystemExit("model/idft_dif.py or model/fixed.py has uncommitted changes, so the table"
                         " could not name its commit")
    rows = error_table(symbols=arguments.symbols, seed=arguments.seed)

    title = "Rebuilt IDFT error per length"
    print(title)
    print("=" * len(title))
    print()
    print(f"Generated by ``python3 -m model.idft_dif --symbols {arguments.symbols} --seed {arguments.seed}``"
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
