import numpy as np


def deinterleave(llrs):
    """Sequence e of a CB from its LLRs in RE order, shape (E / Qm, Qm).

    Bit i of RE j is f[i + j Qm] of TS 38.212 section 5.4.2.2, which is e[i E / Qm + j]."""
    llrs = np.asarray(llrs)
    if llrs.ndim != 2:
        raise ValueError("LLRs must be shaped (E / Qm, Qm)")
    return llrs.T.reshape(-1).copy()


def interleave(e, qm):
    """Bit interleaving of TS 38.212 section 5.4.2.2, returned shaped (E / Qm, Qm)."""
    e = np.asarray(e)
    if len(e) % qm:
        raise ValueError(f"E = {len(e)} is not a multiple of Qm = {qm}")
    return e.reshape(qm, -1).T.copy()
