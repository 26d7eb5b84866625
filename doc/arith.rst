Arithmetic units
================

Two units serve the whole block. ``rsqrt`` gives the reciprocal square root of each Cholesky
diagonal, and ``svd2x2`` turns each user's 2 x 2 Gram matrix into the rotation and gains M_k of
the beams. Both are pipelined for ``core_clk`` and reset synchronously, and their data registers
have no reset. The Python functions ``rsqrt`` in ``model/rsqrt.py`` and ``svd2x2`` in
``model/svd2x2.py`` define the results bit for bit, and the RTL must match them on every input.

Each lane also has a complex multiplier for its multiply-accumulate. Its products are exact, so
the number formats alone define its results (Numbers).

Reciprocal square root
----------------------

The input d is a signed 24-bit integer, and a value of 0 or less is taken as 1. The positive value
is written as d = 4^k u with u in [1, 4) and k from 0 to 11. The unit returns a mantissa mant in
[2^15, 2^16 - 1] and k, with 1 / sqrt(d) close to mant x 2^-(16 + k).

The function 2^16 / sqrt(u) is evaluated by a table and second-order interpolation, as in the
reference on floating-point and LNS arithmetic units (section IV, algorithm 1, step 6). The input is
first shifted left by an even count so that its leading one lies at bit 22 (even exponent) or bit 23
(odd exponent), where the exponent is the bit length of d less one. The table holds 32 segments, 16
for u in [1, 2) and 16 for u in [2, 4), each 1/16 of the octave wide, and is indexed by the parity
of the exponent and the top four fraction bits. The next 14 fraction bits are the step t within the
segment, and the lowest four bits are dropped.

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Width
     - Meaning
   * - offset c0
     - 20 bits unsigned
     - Value at the start of the segment, with 4 guard bits
   * - slope c1
     - 15 bits unsigned
     - Magnitude of the falling first-order term
   * - curve c2
     - 11 bits unsigned
     - Second-order term

With t_h the top 10 bits of t and q = (t_h x t_h) >> 10, the result before rounding is::

    y = c0 - ((c1 x t) >> 14) + ((c2 x q) >> 10)
    mant = min((y + 8) >> 4, 2^16 - 1)

Each segment's quadratic passes through the three Chebyshev nodes of the segment, and its offset
is then moved so that the error of the integer evaluation is centered over every input of the
segment (``fit_table`` in the model reproduces the table). At u = 1 the exact value 2^16 does not
fit, so it saturates to 2^16 - 1. No input gives a result below 2^15.

The unit takes one input in every cycle. An input driven in cycle t gives its result from the
output registers in cycle t + 4. The four stages are normalization, table lookup with the square
of the step, the two products (the slope product is split into two halves), and the sum with
rounding and saturation.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``in_valid``
     - in
     - 1
     - Input valid, delayed to ``out_valid``
   * - ``in_data``
     - in
     - 24 (signed)
     - Diagonal d
   * - ``out_valid``
     - out
     - 1
     - Result valid, 4 cycles after ``in_valid``
   * - ``out_mant``
     - out
     - 16
     - mant
   * - ``out_k``
     - out
     - 4
     - k

The figures below cover all 8,388,607 positive inputs (``python3 -m model.rsqrt``). The error is
given in units of the last place, 2^-(16 + k).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Largest error
     - 1.0 lsb, at the powers of 4 where the result saturates, and below 0.993 lsb elsewhere
   * - RMS error
     - 0.30 lsb
   * - Largest relative error
     - 1.83e-5 (2^-15.7)
   * - Correctly rounded results
     - 94.8%

Lane multiplier
---------------

``complex_multiplier`` forms p = a x b exactly from three real products, with
p_re = a_re b_re - a_im b_im and p_im = (a_re + a_im)(b_re + b_im) - a_re b_re - a_im b_im. The a
parts are 24 bits and the b parts 17 bits, both signed (parameters ``A_WIDTH`` and ``B_WIDTH``), and
each part of p is 42 bits. Operands registered in cycle t give p from the output registers in
cycle t + 3. The first stage forms a_re b_re and a_im b_im, each from a product on the high 8 bits
of b (signed) and one on its low 9 bits (unsigned), and registers the operand sums. The second
stage joins those halves and forms the product of the sums, split in the same way, and the third
forms p_re and p_im.

``mac_lane`` puts the wider operand of every product on a. Only the trailing update needs more
than 17 bits on b.

.. list-table::
   :header-rows: 1

   * - Product
     - a
     - b
     - Range of the b parts
   * - Gram, conj(h_i) x h_j
     - (re, -im) of sample h_i, 16-bit parts
     - Sample h_j
     - -2^15 to 2^15 - 1
   * - Trailing update, L_ij x conj(L_kj)
     - L_ij of the lane (``l_own``), 23-bit parts
     - (re, -im) of L_kj (``l_q``), 23-bit parts
     - -2^22 to 2^22, taken in two passes
   * - Block solve, L entry x workspace sample
     - L entry (``l_q``), im negated in the back solve
     - Workspace sample x
     - -2^15 to 2^15 - 1
   * - Block solve, own term
     - Workspace sample x
     - 1
     - 1
   * - User Gram, steps 0 and 1
     - (re, -im) of sample x
     - Sample x
     - -2^15 to 2^15 - 1
   * - User Gram, step 2
     - Sample x_p
     - (re, -im) of sample x_q
     - -2^15 to 2^15
   * - Beams
     - (re, -im) of sample x, x_p or x_q
     - Coefficient of M_k, 16-bit parts
     - -2^15 to 2^15 - 1

The samples and the coefficients have 16-bit parts, so a negated part reaches 2^15 and needs 17
bits, and a negated 23-bit part reaches 2^22 and needs 24 bits. The widest a is therefore 24 bits
and every b but the update's fits 17 bits.

The update takes b = (l_q.re, -l_q.im) at 24 bits and splits it as b = b_high x 2^12 + b_low,
with b_low = b[11:0] unsigned (0 to 4,095) and b_high = b >> 12 signed (-1,024 to 1,024). The
sequencer sends each update in two cycles in a row, and the lane issues the low pass first and the
high pass second, with the same a. Since the product is linear in b,
P = P_high x 2^12 + P_low is the 23 x 23 product, exact and bit for bit equal to that of a
24 x 24 multiplier. The term subtracted from G_ik is rnd(P, 22), and it is formed without P
itself:

* the low pass's product leaves the multiplier first and is kept in the term register as
  q = floor(P_low / 2^12),
* the high pass's product arrives a cycle later and the term is floor((P_high + q + 2^9) / 2^10).

With P_low = q x 2^12 + r and 0 <= r < 2^12, P + 2^21 = (P_high + q + 2^9) x 2^12 + r, and r cannot
change the quotient by 2^22, so the term equals floor((P + 2^21) / 2^22) = rnd(P, 22). P_low fits
36 bits and q 24 bits, well inside the 44-bit term register. Only the high pass reads G_ik from the
factor macro and writes it back, at the cycles of the factor-port table (Plan, Factor ports).

``make unit-multiplier`` compares the multiplier with the integer products and with release 1.0's
24 x 24 four-product form on every output cycle, for every combination of the corner values of a
and b and 4 million random inputs. It also runs one million updates in two passes, with every
combination of the 23-bit corner values, and checks that the joined product equals the 24 x 24
form's and that the term equals rnd(P, 22).

2 x 2 eigen-decomposition
-------------------------

For each user the unit takes C = [[c00, c01], [conj(c01), c11]] and the output scale s, and
returns M = V diag(s / sigma_0, s / sigma_1) where V diag(sigma_0^2, sigma_1^2) V^H is the
eigen-decomposition of C, the columns in descending order of sigma. The input formats, the
phase convention of the eigenvectors and the floor flags are given in the section on numbers
(Numbers, Eigenvectors and floor). M is returned as 16-bit parts m with one exponent e_m, so
that M is close to m x 2^e_m in the units of the input.

With h = c00 - c11, r = sqrt(h^2 / 4 + abs(c01)^2) and R = r + abs(h) / 2, the eigenvector
whose first component is the larger is [R, +-conj(c01)] / sqrt(2 r R), and the other is
[abs(c01), -+R conj(c01) / abs(c01)] / sqrt(2 r R). These forms never subtract nearly equal
values. The first form belongs to sigma_0 when c00 >= c11 and to sigma_1 otherwise. With
rho = R / sqrt(2 r R) and tau = abs(c01) / sqrt(2 r R)::

    c00 >= c11:  V = [[rho, tau], [tau u, -rho u]]
    c00 <  c11:  V = [[tau, rho], [rho u, -tau u]]

where u = conj(c01) / abs(c01). For c01 = 0, rho is exactly 1, tau is 0 and the second row of the
column led by tau is +1, which gives V = I for c00 >= c11 and the swapped columns otherwise.
The gains are g_0 = s / sqrt(lambda_0) and g_1 = g_0 lambda_0 / sqrt(det), so the smaller
eigenvalue is never formed as a difference.

Exact front end
^^^^^^^^^^^^^^^

The squares c01_re^2 and c01_im^2, h^2 and t^2 (t = c00 + c11) are exact 64-bit products, so
P = abs(c01)^2 and T2 = h^2 + 4P are exact. det = c00 c11 - P is taken exactly as (t^2 - T2) / 4,
because t^2 - h^2 is 4 c00 c11. The floor test of the section on numbers runs on these values.

Floating values
^^^^^^^^^^^^^^^

Every later value is a pair (mantissa, exponent) with a 24-bit mantissa whose leading one is at
bit 23 (or a mantissa of 0 for zero), standing for mantissa x 2^exponent. Exponents are 10-bit
signed.

.. list-table::
   :header-rows: 1

   * - Operation
     - Rule
   * - Conversion of an integer
     - Round half up to 24 bits. A rounding that reaches 2^24 gives 2^23 with the exponent raised by 1
   * - Product
     - Exact product of the mantissas, converted as an integer with the sum of the exponents
   * - Sum of two non-negative values
     - The operand with the smaller exponent is shifted right to two bits below the other
       operand's last place (bits beyond are dropped), then the sum is converted as an integer
   * - Reciprocal square root
     - For an odd exponent e the mantissa is shifted right by 1 and e + 1 is used, otherwise by 2 and
       e + 2. The 23-bit result d goes to ``rsqrt``, and (mant, k) = rsqrt(d) gives
       mant x 2^8 with exponent -24 - k - (e + 1 or e + 2) / 2
   * - Halving
     - Exponent less 1

Written with these operations, T = T2 x rsqrt(T2) is 2r, L = t + T is 2 lambda_0,
K = T2 + (T2 x abs(h)) x rsqrt(T2) is 4 r R, and G = abs(h) + T is 2R. Then z = rsqrt(K / 2),
w = rsqrt(P), rho = (G / 2) x z, tau = (P x w) x z, g_0 = s x rsqrt(L / 2) and
g_1 = g_0 x ((L / 2) x rsqrt(det)). With g the gain of its column, the column led by rho is
formed as g x rho in its first row and (g x z) x conj(c01) in its second, and the other column as
g x tau and (g x (rho x w)) x conj(c01). Every product is taken in the order of ``decompose`` in
the model.

Output
^^^^^^

The common exponent is taken from the larger gain of a live column (g_0 alone when zero[1] is
set): for a gain with exponent e, e_m = e + 9, so that gain itself maps to a part between 2^14 and 2^15.
Each part is sat_16(rnd(+-mantissa, e_m - e)) for a value with exponent e. A flagged column is
zero, and with zero[0] set (or s = 0) every part and e_m are 0. The imaginary parts of the first
row are always 0.

Timing and ports
^^^^^^^^^^^^^^^^

The unit takes a user when ``in_valid`` and ``in_ready`` are both high. ``in_ready`` is then low
for 23 cycles, high in the 24th and low again until 48 cycles after the user was taken, so a user
follows the previous one by exactly 24 cycles or by 48 or more. The sequencer gives them 24 cycles
apart at 8 lanes and 48 at 4. The result is in the output registers, with a one-cycle
``out_valid``, exactly 55 cycles after the user was taken, and it holds until 42 cycles after the
next user is taken.
Inside, a shift register of 55 bits marks the cycles of each user in flight. One 32 x 32
multiplier forms the 23 products of a user, the exact squares first, over 48 cycles, and no two of
them fall in the same cycle of a 24-cycle period. The other time-multiplexed units (the
conversion of integers, ``rsqrt``, the adder and the output conversion) are each used within a
window of fewer than 24 cycles, so two users never meet on a unit.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``in_valid``
     - in
     - 1
     - User valid
   * - ``in_ready``
     - out
     - 1
     - High when a user can be taken
   * - ``c00``, ``c11``
     - in
     - 31 each
     - Diagonals, at most 2^30
   * - ``c01_re``, ``c01_im``
     - in
     - 32 each (signed)
     - Off-diagonal c01, parts at most 2^30 in magnitude
   * - ``scale``
     - in
     - 16
     - s as unsigned Q1.15
   * - ``out_valid``
     - out
     - 1
     - One-cycle pulse with the result
   * - ``m``
     - out
     - 2 x 2 x 32
     - ``m[row][column]`` with 16-bit ``re`` and ``im``
   * - ``exponent``
     - out
     - 8 (signed)
     - e_m
   * - ``zero``
     - out
     - 2
     - Floor flags zero[1:0]

Accuracy
^^^^^^^^

The figures come from 20,000 random positive semidefinite inputs over the whole input range and a
spread of conditions (``python3 -m model.svd2x2``). The error against numpy's ``eigh`` (with the
same phase convention, for users whose eigenvalues differ by more than 1%) is the largest
difference of a part, in units of 2^-15 of the largest part of the exact M. The Gram error is the
largest entry of M^H C M / s^2 - I, in units of 2^-15. It grows with sigma_0 / sigma_1 because
both columns share one exponent, so column 0 has fewer significant bits when the user is badly
conditioned. Users with the second column floored (3,548 of them) are left out.

.. list-table::
   :header-rows: 1

   * - sigma_0 / sigma_1
     - Users
     - Error against eigh (lsb)
     - Gram error (lsb)
   * - 1 to 2
     - 794
     - 2.47
     - 4.7
   * - 2 to 8
     - 6,173
     - 2.58
     - 16
   * - 8 to 32
     - 5,629
     - 2.25
     - 58
   * - 32 to 256
     - 3,856
     - 2.10
     - 423
