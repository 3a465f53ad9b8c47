import numpy as np


def rs(v, n):
    """Round half up and shift right by n bits, floor((v + 2^(n-1)) / 2^n)."""
    if n <= 0:
        raise ValueError(f"shift must be positive, got {n}")
    v = np.asarray(v, dtype=np.int64)
    return (v + (np.int64(1) << (n - 1))) >> n


def sat(v, w):
    """Clamp to the w-bit two's complement range."""
    v = np.asarray(v, dtype=np.int64)
    return np.clip(v, -(1 << (w - 1)), (1 << (w - 1)) - 1)
