Numbers
=======

Every value inside the precoder is an integer. A value is scaled by a power of two that is either
fixed by its format or carried as an exponent beside it, and each step is an exact product or sum
followed by at most one rounding and one saturation. Sums are exact, so the results do not depend
on LANES or on the order in which the lanes accumulate. The Python model
(``model/precoder_model.py``) implements these rules bit for bit, and the RTL must give the same
results.

Conventions
-----------

The following operations are used throughout. A complex value is a pair of parts, real and
imaginary, and each operation acts on both parts alike.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Operation
     - Definition
   * - rnd(x, n)
     - Round half up by n bits: (x + 2^(n-1)) >> n with an arithmetic shift, and x itself for n = 0.
       A count at or above the signed width of x gives 0, so the shifter may clamp its count there
   * - sat_w(x)
     - Saturation to w-bit two's complement, to the range -2^(w-1) to 2^(w-1) - 1
   * - nb(x)
     - Bit length of x for x >= 0 and of -x - 1 (the bitwise inverse) for x < 0. Then
       -2^nb(x) <= x < 2^nb(x). The nb of a set of values is the bit length of the bitwise OR
       of their (inverted) magnitudes, which equals the largest nb in the set
   * - conj(x)
     - Negation of the imaginary part

Each store saturates to its width. Only the stores listed under Saturation can reach that limit,
and the widths of all other stores and accumulators are derived from the worst-case input, so
they cannot overflow.

Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Quantity
     - Format
     - Scale
   * - Channel sample h
     - 16-bit parts
     - h x 2^e_h
   * - Block exponent e_h
     - 7-bit signed
     - From ``s_axis_tuser[7:1]`` on the first beat
   * - Loading mantissa lambda_m, exponent lambda_e
     - 16-bit unsigned, 8-bit signed
     - lambda_m x 2^lambda_e in physical Gram units
   * - Gram accumulator
     - 39-bit parts
     - 2^(2 e_h)
   * - Aligned loading
     - 47-bit unsigned, at most 2^47 - 1
     - 2^(2 e_h)
   * - Diagonal with loading
     - 48-bit unsigned
     - 2^(2 e_h)
   * - Gram shift g
     - even, 0 to 28
     - Per matrix
   * - Stored G and L
     - 23-bit parts
     - G: 2^(g + 2 e_h). L: 2^(g/2 + e_h - 11)
   * - Reciprocal r_j
     - mantissa 16-bit unsigned, k_j 4-bit
     - mant_j x 2^-(16 + k_j) in units of the stored G
   * - Workspace copy of conj(H)
     - 16-bit parts
     - 2^e_h
   * - Solve accumulator
     - 44-bit parts
     - Forward: 2^-25. Back: 2^A_j
   * - Post-scaling operand
     - 24-bit signed
     -
   * - Z
     - 16-bit parts
     - 2^-14
   * - W^H row j
     - 16-bit parts y, exponent f_j 10-bit signed
     - 2^f_j x 2^-(g/2 + e_h)
   * - User Gram sums
     - c00, c11 38-bit unsigned, c01 39-bit parts
     - 2^(2 f_p), 2^(2 f_q), 2^(f_p + f_q)
   * - svd2x2 input
     - c00, c11 31-bit unsigned, c01 32-bit parts, all at most 2^30 in magnitude
     - 2^(2 f_m + e_c)
   * - M_k
     - 16-bit parts m, exponent e_m 8-bit signed
     - m x 2^e_m against the svd2x2 input
   * - Beam accumulator
     - 34-bit parts
     -
   * - Beam and output sample
     - 16-bit parts
     - 2^(e_out - 15)
   * - Output exponent e_out
     - 8-bit signed, -15 to 1
     - ``m_axis_tuser``

The quantities below are written in units of the stored Gram, where the physical Gram is
multiplied by 2^-(g + 2 e_h). In these units W^H row j is y_j x 2^f_j and the physical W^H is that
value times 2^-(g/2 + e_h). The factor cancels in the beams, which do not depend on g or e_h except
through the loading.

Gram
----

The Gram accumulator of entry (i, j) holds the exact sum over the 64 antennas of conj(h_ai) h_aj.
Each part of a product is at most 2^31 and the sum at most 2^37, so the accumulators have 39-bit
parts.

The loading is aligned to the matrix by the shift t = lambda_e - 2 e_h. For t >= 0 the aligned
loading is lambda_m x 2^t, saturated to 2^47 - 1. For t < 0 it is rnd(lambda_m, -t), which is 0
for t < -16. It is added to the real part of each diagonal sum as the sum is stored, in a 48-bit
adder. A loading that saturates is at least 2^10 times the largest channel diagonal, where the
beams are close to a matched filter with or without the saturation.

Let D be the largest diagonal after the loading, below 2^48. The Gram shift g is the smallest even
number, 0 or more, with D < 2^(g + 21). Every entry of the lower triangle (i >= j) is stored as
rnd(acc_ij, g) in 23-bit parts, the diagonals with their loading. The largest diagonal is then at
most 2^21, and each off-diagonal part is at most 2^21 in magnitude, because no off-diagonal entry
exceeds the larger of its two diagonals. One bit of headroom is left for the trailing updates. The
forward solve shifts by 25 - g/2, which is at least 11.

Cholesky
--------

Column j takes its diagonal d_j, the real part of the stored G_jj after the updates of columns 0
to j - 1. A diagonal that is 0 or negative is clamped to 1, and ``rsqrt`` gives
(mant_j, k_j) = rsqrt(d_j) with 1 / sqrt(d_j) close to mant_j x 2^-(16 + k_j) (Arithmetic units).
The pair is kept as r_j for the solves, and L_jj is never stored.

Each entry below the diagonal (i > j) is scaled in place::

    L_ij = sat_23(rnd(G_ij x mant_j, 5 + k_j))

which is 2^11 G_ij / sqrt(d_j). The product is 23 by 17 bits (signed by unsigned). For a Gram that
stays positive definite both parts of L_ij stay below 2^21.5, so L saturates only in the singular
case listed under Saturation.

The trailing update of column j then runs for every i >= m > j::

    G_im = sat_23(G_im - rnd(L_ij x conj(L_mj), 22))

The complex product is exact (23 by 23 bits a real product, parts at most 2^45) before the single
rounding. The updates of one entry are applied in the order of j, which is fixed by the
factorization, so the result does not depend on the lane that holds the entry.

Forward solve
-------------

The workspace holds conj(H) of each antenna in 16-bit parts. The conjugate of an imaginary part
of -32768 is stored as 32767, because its true value does not fit. Row j of Z is computed for each
antenna a, for j from 0 to 15::

    N = conj(h_aj) x 2^(25 - g/2) - sum over i < j of L_ji x z_ia
    P = sat_24(rnd(N, k_j + 4))
    z_ja = sat_16(rnd(P x mant_j, 23))

N is exact in 44-bit parts (each complex product is at most 2^38 a part, the first term at most
2^40). Z has a fixed scale of 2^-14, because each row of Z has a norm of at most 1 in physical
units. P stays within 2^22 in normal operation.

Back solve
----------

W^H replaces Z in place, one row at a time from j = 15 down to 0. Each row carries its own exponent
f_j, the weight of the least significant bit of y in units of the stored Gram. F_j is the largest
f_i of the rows already computed (i > j), and the row's accumulator has the scale 2^A_j with::

    A_15 = -40, A_j = max(F_j - 11, -40)

Each term is rounded to that scale before the sum, and the sum itself is exact::

    N = zterm - sum over i > j of rnd(conj(L_ij) x y_ia, A_j - f_i + 11)

where zterm is z_ja x 2^(-14 - A_j) for A_j <= -14 and rnd(z_ja, A_j + 14) otherwise. The shift of
zterm is at most 26 to the left, the product shifts are never negative, and a product shift of 40
or more gives 0. With products of at most 2^38 a part, N fits in 44-bit parts.

When N is complete for all 64 antennas, the row is normalized from b_j, the nb of all parts of N
in the row (an OR over the lanes)::

    sh_j = max(0, b_j - 22)
    P = rnd(N, sh_j)
    y_ja = sat_16(rnd(P x mant_j, 23))
    f_j = A_j + sh_j + 7 - k_j

P is at most 2^22 in magnitude. Whenever sh_j > 0 the largest part of y in the row lies between
2^13 and 2^15, and saturation to 32767 is possible only at that upper end. The exponent range is
-44 to 243.

User Gram
---------

User k takes the rows p = p_k and q = q_k of W^H. The lanes form exact partial sums over their
antennas, and ``lane_reduce`` adds them exactly::

    c00 = sum over a of |y_pa|^2
    c11 = sum over a of |y_qa|^2
    c01 = sum over a of y_pa x conj(y_qa)

With f_m = max(f_p, f_q), lag_p = f_m - f_p and lag_q = f_m - f_q (one of them is 0), the sums
are brought to the common scale 2^(2 f_m)::

    c00' = rnd(c00, 2 lag_p), c11' = rnd(c11, 2 lag_q), c01' = rnd(c01, lag_p + lag_q)

The input to ``svd2x2`` is then normalized by an even shift. With b the nb of c00', c11' and the
parts of c01', e_c is the smallest even number, 0 or more, with e_c >= b - 30, and each value is
rounded by rnd(x, e_c). Each input is then at most 2^30 in magnitude, c00 and c11 are not
negative, and e_c is at most 8.

Eigenvectors and floor
----------------------

``svd2x2`` (Arithmetic units) takes c00, c11, c01 and the output scale s, and returns M_k as a
2 x 2 complex mantissa m with 16-bit parts and one signed exponent e_m, so that m x 2^e_m is
V diag(s / sigma_0, s / sigma_1) for the eigen-decomposition V diag(sigma_0^2, sigma_1^2) V^H of
its input. Columns are in descending order of sigma, and each eigenvector's phase is fixed so that
its first component is real and non-negative, or, when that component is zero, the second is real
and positive. An input with c01 = 0 gives V = I when c00 >= c11 and the swapped columns otherwise,
so equal eigenvalues (an identity channel) keep the streams in map order.

The floor is decided on the integer input alone, with t = c00 + c11 and
det = c00 c11 - c01_re^2 - c01_im^2 computed exactly:

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
     - Meaning
   * - zero[0]
     - t = 0
     - sigma_0^2 = 0
   * - zero[1]
     - 2^32 det <= (2^16 - 1) t^2
     - sigma_1^2 <= 2^-16 t

A flagged column of M_k is zero, so that beam is zero at every antenna. The second flag also
covers an input that the alignment rounding has left slightly indefinite (det < 0).

Beams and output
----------------

The output exponent comes from the scale alone. For the 16-bit scale field S (s = S x 2^-15),
e_out = bitlength(S - 1) - 15 for S >= 2, which is ceil(log2 s), and e_out = -15 for S of 0 or 1.
A scale of 0 gives all-zero beams. With n = e_c / 2 + e_out - 15 - e_m, column c of user k's beam
at antenna a is::

    acc = rnd(conj(y_pa) x m_0c, lag_p) + rnd(conj(y_qa) x m_1c, lag_q)
    b = sat_16(rnd(acc, n)) for n >= 0, sat_16(acc x 2^-n) for n < 0

Each complex product is at most 2^31 a part and acc fits in 34-bit parts. The beam bank stores b
as it leaves, with word k of an antenna holding column 0 of user k in its low 32 bits and column 1
in its high 32 bits. A physical beam part is b x 2^(e_out - 15). The columns of a user have a norm
of s, so a part saturates at 32767 only where a column is concentrated on one antenna at full
scale, as an identity channel with s = 1.0 gives.

Accuracy
--------

The beams of the model were compared with a double-precision computation of the same math
(``model/reference.py``) over 200 random channels for each loading, with the command
``python3 -m model.accuracy`` (seed 7). Each channel part is Gaussian with an rms of 6000, the map
is adjacent, s is 0.75, and the loading is given as a ratio to the mean channel diagonal. The beam
EVM is the error power of all beams over their reference power. The aligned figure is the worst
user's error after the best unitary rotation of its own beam pair, and the leakage is the power
that the beams of all users deliver to the other users' streams, over the power to their own.

.. list-table::
   :header-rows: 1

   * - Loading
     - Beam EVM (dB)
     - Worst column (dB)
     - Worst user, aligned (dB)
     - Leakage, model (dB)
     - Leakage, reference (dB)
   * - 0
     - -64.4
     - -35.7
     - -69.6
     - -76.4
     - -296
   * - 0.001
     - -65.3
     - -39.5
     - -69.4
     - -63.0
     - -63.2
   * - 0.01
     - -65.4
     - -41.5
     - -69.3
     - -43.3
     - -43.3
   * - 0.1
     - -63.1
     - -34.7
     - -69.4
     - -24.7
     - -24.7
   * - 1
     - -45.0
     - -16.0
     - -67.9
     - -11.9
     - -11.9
   * - 10
     - -53.5
     - -22.8
     - -61.9
     - -7.4
     - -7.4

The worst single columns belong to users whose two singular values lie within a few percent of
each other. Their eigenvectors then turn freely inside the user's pair, which changes neither the
pair's subspace nor the leakage, and the aligned figure shows that the pair itself stays within
-60 dB. Without loading the fixed point leaves -76 dB of leakage where the exact zero-forcing
result has none. The fixed scale of Z costs precision when the loading is far above the channel
power, and the beam EVM rises to -47 dB at 128 times the mean diagonal and to -35 dB at 1000 times
(50 channels each). The same figures hold for channel
parts with an rms of 60 or 500 (``--amplitude``), because the Gram shift keeps 19 or more bits of
the largest diagonal. Mantissas below an rms of about 20 leave the Gram with too few bits, and the
block exponent should be chosen to avoid them. The model's own test requires a beam EVM below
-50 dB, each aligned user below -60 dB and the leakage within 0.5 dB of the reference, at
loadings of 0.001 to 0.1.

Saturation
----------

The table lists the stores that can saturate. Any other saturation would be a fault of the
design, and the model checks the widths of its accumulators on each matrix.

.. list-table::
   :header-rows: 1

   * - Store
     - Saturates when
   * - Workspace copy of conj(H)
     - An imaginary part of the input is -32768
   * - Beam
     - A column of norm s lies on one antenna with a part of exactly s = 2^e_out
   * - W^H row
     - A rounding reaches 2^15 at the top of the row's range
   * - L, trailing update, P and Z of the forward solve
     - Only for a Gram that is singular at its stored precision with a loading that rounds to 0, so
       that a diagonal is clamped or left far below the rest of its column
   * - Aligned loading
     - The loading exceeds 2^47 units of the matrix's 2^(2 e_h)
