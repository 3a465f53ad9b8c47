Numerics
========

The RTL and the NumPy model compute exactly the integer operations below, so they agree bit for bit. Two functions are used throughout.

* ``rs(v, n)`` is ``floor((v + 2^(n-1)) / 2^n)`` for ``n > 0``, which rounds half up (``-2.5`` gives ``-2``).
* ``sat(v, w)`` clamps ``v`` to the ``w``-bit two's complement range ``[-2^(w-1), 2^(w-1) - 1]``.

Complex values are pairs of integers, and every product below is exact before it is rounded.

Formats
-------

========================= ========================= ==========================================
Quantity                  Format                    Scale
========================= ========================= ==========================================
RE, I and Q               12-bit two's complement   1.0 = 512 (unit-power constellation)
SINR                      16-bit unsigned           1.0 = 256, linear
llr_scale                 8-bit unsigned            1.0 = 16
IDFT internal value       18-bit two's complement   input RE times 32, then scaled per stage
IDFT constants            integers, 1.0 = 32,768    nearest integer to 32,768 cos and sin
LLR                       5-bit two's complement    -15 to +15, positive means bit 0
========================= ========================= ==========================================

IDFT
----

A transform-precoded UE sends ``M = 12 x prb_count`` samples per data symbol, and ``M = 2^p x 3^q x 5^c`` with ``p >= 2`` and ``q >= 1``. The receiver computes ``X[k] = sum_n x[n] exp(+j 2 pi n k / M)`` by splitting the input into its even and odd samples, transforming each half of ``N = M/2`` points by decimation in frequency, and combining the halves with one radix-2 stage.

Input map
~~~~~~~~~

Each input RE is multiplied by 32. The even pipeline takes ``e[n] = 32 x[2n]`` and the odd pipeline ``o[n] = 32 x[2n + 1]`` for ``n = 0 .. N-1``, both in natural order.

Stages
~~~~~~

Both halves run the same stages in the order of the stage plan, which the specification tabulates for every length (``model/idft.py`` ``position_plan``, passed positions left out). The product of the radices is ``N``.

A stage of radix ``r`` works on sub-blocks of the current length ``Ncur`` (``N`` at the first stage, divided by ``r`` after each stage). With ``L = Ncur / r``, for every sub-block and every ``n`` in ``0 .. L-1`` it takes ``a_m = A[n + m L]`` for ``m = 0 .. r-1`` (positions relative to the sub-block) and forms

* ``b_k = sat(rs(sum_m a_m C_r[(k m) mod r], 15 + s_r), 18)`` for ``k = 0 .. r-1``,
* ``t_k = sat(rs(b_k T(Ncur, (n k) mod Ncur), 15), 18)`` when ``Ncur > r``, and ``t_k = b_k`` in the last stage,

and writes ``t_k`` at position ``n + k L``. Real and imaginary parts are rounded and saturated separately, and ``b T`` is the complex product of exact integers.

=========== ============================================================================== =====
Radix ``r`` ``C_r[m]`` (real, imaginary)                                                   s_r
=========== ============================================================================== =====
2           (32768, 0), (-32768, 0)                                                        1
3           (32768, 0), (-16384, 28378), (-16384, -28378)                                  1
4           (32768, 0), (0, 32768), (-32768, 0), (0, -32768)                               2
5           (32768, 0), (10126, 31164), (-26510, 19261), (-26510, -19261), (10126, -31164) 2
=========== ============================================================================== =====

``C_r[m]`` is the nearest integer to ``32768 exp(+j 2 pi m / r)``.

Twiddles
~~~~~~~~

``T(Ncur, e)`` approximates ``32768 exp(+j 2 pi e / Ncur)`` from a quarter-wave table ``C[i] = round(32768 cos(2 pi i / 4096))`` for ``i = 0 .. 1023``, in which no entry falls on a half.

1. ``R(Ncur) = floor((4096 x 2^16 + floor(Ncur / 2)) / Ncur)``, the nearest integer to ``2^28 / Ncur``.
2. ``idx = rs(e x R(Ncur), 16) mod 4096``, the table step of the phase.
3. ``quadrant = idx >> 10`` and ``i = idx mod 1024``. ``c = C[i]``, and ``s = C[1024 - i]`` for ``i > 0`` and ``s = 0`` for ``i = 0``.
4. ``T`` is ``(c, s)``, ``(-s, c)``, ``(-c, -s)`` or ``(s, -c)`` for quadrant 0, 1, 2 or 3.

For example ``T(Ncur, 0) = (32768, 0)`` and ``T(Ncur, Ncur/4) = (0, 32768)``.

Combining stage
~~~~~~~~~~~~~~~

Let ``E`` and ``O`` be the two halves after their last stage, and ``k`` the frequency held at position ``i`` of a half. The digits of ``i`` in the mixed radix of the stages (first stage most significant) are the digits of ``k`` with the first stage least significant. For every position

* ``u = sat(rs(O[i] T(M, k), 15), 18)``,
* ``X[k] = sat(rs(E[i] + u, 1), 18)`` and ``X[k + N] = sat(rs(E[i] - u, 1), 18)``.

The shift of 1 is the combining stage's ``s_r``, so ``S``, the sum of ``s_r`` over the stages and the combining stage, is ``p + q + 2c`` at every length.

Output
~~~~~~

Each output value is scaled back to the RE format with ``out[k] = sat(rs(X[k] G_M, 16), 12)``, where ``G_M`` is the nearest integer to ``2^16 x 2^S / (32 sqrt(M))``. The output has the unit-power scale of the input, because the inverse of transform precoding includes ``1 / sqrt(M)``. The values are written in the order of the positions, ``X[k]`` and ``X[k + N]`` together, and read in natural order ``k = 0 .. M-1``.

The model reports the error of every length against ``numpy.fft`` in double precision on the same input, as the ratio of signal power to error power. The specification requires at least 45 dB at every length.

PTRS samples and sample index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output samples are taken in natural order ``k = 0 .. M-1``. Samples at the PTRS positions of a kind 4 descriptor are removed, and the rest receive consecutive codeword indices that continue across the UE's data symbols of the slot.

The PTRS positions are the sample indices ``m`` of TS 38.211 section 6.4.1.2.2.2 (the table of PT-RS symbol mapping), with ``M`` the transform length. Divisions are integer divisions rounded down, and ``s x M / 8`` is formed before it is divided.

====== ======= ================================================================================
Groups Samples Sample indices ``m``
====== ======= ================================================================================
2      2       ``s M/4 + k - 1`` for ``s`` in 1, 3 and ``k`` in 0, 1
2      4       ``k`` for ``k`` in 0 .. 3, and ``M + k`` for ``k`` in -4 .. -1
4      2       ``s M/8 + k - 1`` for ``s`` in 1, 3, 5, 7 and ``k`` in 0, 1
4      4       ``k`` for ``k`` in 0 .. 3, ``s M/4 + M/8 + k`` for ``s`` in 1, 2 and ``k`` in -2 .. 1, and ``M + k`` for ``k`` in -4 .. -1
8      4       ``k`` for ``k`` in 0 .. 3, ``s M/8 + M/16 + k`` for ``s`` in 1 .. 6 and ``k`` in -2 .. 1, and ``M + k`` for ``k`` in -4 .. -1
====== ======= ================================================================================

Eight groups of two samples are not defined. The positions of 4 groups of 4 overlap for ``M = 12``, and those of 8 groups of 4 overlap for ``M < 36``, so the host must not configure them there (the model rejects them). For ``M = 36`` and 2 groups of 2 the positions are 8, 9, 26 and 27.

Effective SINR of a transform-precoded symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every sample of a transform-precoded symbol uses one SINR, the smallest SINR item of the frame. The smallest value is used because an IDFT output sample spreads over every subcarrier, and a faded PRB lowers the reliability of every sample. It is a conservative estimate, so LLR magnitudes are never inflated.

Soft demapper
-------------

For ``Qm`` of 2, 4, 6 and 8, each dimension carries ``Qm / 2`` bits on the levels ``a`` in ``{-(2^(Qm/2) - 1), ..., -1, 1, ..., 2^(Qm/2) - 1}`` with the Gray labels of TS 38.211 section 5.1, and the constellation is divided by ``sqrt(N)`` with ``N`` = 2, 10, 42 and 170. Bits ``b0, b2, ...`` are on I and ``b1, b3, ...`` on Q.

1. Level domain, per dimension: ``u = rs(y K, 14)`` with ``K`` = 11585, 25905, 53090 and 106811 (the nearest integer to ``sqrt(N) x 2^13``), so ``u`` is in level units with 8 fractional bits.
2. Per bit: ``a0`` is the level nearest to ``u / 256`` among the levels whose label has that bit 0, and ``a1`` the nearest among those with it 1. ``D = (a0 - a1)(2u - 256(a0 + a1))``, which is 256 times the difference of the squared distances. A tie between two candidates gives the same ``D``.
3. Per PRB or symbol: ``G = min(131071, rs(sinr x llr_scale x R, 20))`` with ``R`` = 8388608, 1677722, 399458 and 98690 (the nearest integer to ``2^24 / N``).
4. Per bit: ``LLR = clamp(rs(clamp(D, -131072, 131071) x G, 24), -15, 15)``.

For pi/2-BPSK (``Qm = 1``, transform precoding only) the two dimensions are taken as QPSK (``N = 2``), giving ``D_I`` and ``D_Q``. The single LLR uses ``D = D_I + D_Q`` when the codeword index ``i`` is even and ``D = D_Q - D_I`` when it is odd, which removes the ``exp(j pi (i mod 2) / 2)`` rotation of TS 38.211 section 5.1.1. Steps 3 and 4 then use ``R`` for ``N = 2``.

The SINR of a CP-OFDM RE is the SINR item of its PRB and layer.

De-interleaving
---------------

A UE's data REs, in codeword order, fill its CBs in order. CB ``r`` takes ``E_r / Qm`` REs. RE ``j`` of the CB yields the LLRs of its bits ``i = 0 .. Qm-1``, which are bits ``f[i + j Qm]`` of the bit-interleaved sequence of TS 38.212 section 5.4.2.2. The CB is sent in the order of ``e``, so LLR position ``i E_r / Qm + j`` of the output frame holds the LLR of bit ``i`` of RE ``j``.
