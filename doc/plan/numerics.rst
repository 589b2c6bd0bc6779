Numerics
--------

Every result of Goby-GRE is defined to the bit by the Python model in ``model/gre_model``. The tile arithmetic is in ``fixed.py``, ``cordic.py`` and ``jacobi.py``, and the rating and ingress rules of the strip are in ``rate.py`` and ``top.py``. The RTL must match the model for every input. This section states the same arithmetic in words, and the test vectors in ``tests/cases`` are written by the model.

All values are two's complement integers unless marked unsigned. A right shift written ``>>>`` is arithmetic and truncates toward minus infinity. ``rhe(v / 2^n)`` is the division rounded half to even, and ``sat_n`` clamps to the range of an n-bit signed integer.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - name
     - bits
     - fraction bits
     - range
   * - covariance entry at the port
     - Q1.15
     - 16
     - 15
     - -1 to 1 - 2^-15
   * - exponent
     -
     - 5
     - 0
     - -16 to 15
   * - matrix state A
     - Q3.15
     - 18
     - 15
     - -4 to 4 - 2^-15
   * - eigenvector state V
     - Q1.18
     - 20
     - 18
     - -2 to 2 - 2^-18
   * - CORDIC datapath
     - Q5.18
     - 24
     - 18
     - -32 to 32 - 2^-18
   * - angle z (radians)
     -
     - 23
     - 20
     - -4 to 4 - 2^-20
   * - threshold, unsigned
     -
     - 16
     - 15
     - 0 to 2 - 2^-15
   * - eigenvalue out
     - Q3.15
     - 18
     - 15
     - as A
   * - eigenvector out
     - Q1.15
     - 16
     - 15
     - as the port entries
   * - clamped eigenvalue, unsigned
     - Q2.15
     - 17
     - 15
     - 0 to 4 - 2^-15
   * - layer power, unsigned
     - Q4.12
     - 16
     - 12
     - 0 to 16 - 2^-12
   * - inverse noise, unsigned
     - Q8.8
     - 16
     - 8
     - 0 to 256 - 2^-8
   * - SINR, unsigned
     - Q8.16
     - 24
     - 16
     - 0 to 256 - 2^-16
   * - layer rate, unsigned
     - Q4.8
     - 12
     - 8
     - 0 to 8.0
   * - group sum, unsigned
     - Q8.8
     - 16
     - 8
     - 0 to 128.0 in use

Note that the format names count the sign bit for the port entries and for A but not for V or the CORDIC datapath. The bit counts in the table are the definition.

The CORDIC constants are scaled by 2^20. K is the gain of 16 micro-rotations.

.. list-table::
   :header-rows: 1

   * - constant
     - definition
     - value
   * - K
     - product of sqrt(1 + 2^-2i) for i = 0 to 15
     - 1.6467602579
   * - ``GAIN_Q``
     - round(K 2^20)
     - 1726753
   * - ``INV_GAIN_Q``
     - round(2^20 / K)
     - 636751
   * - ``INV_GAIN2_Q``
     - round(2^20 / K^2)
     - 386669
   * - ``ATAN_Q[i]``
     - round(atan(2^-i) 2^20), i = 0 to 15
     - 823550, 486170, 256879, 130396, 65451, 32757, 16383, 8192, 4096, 2048, 1024, 512, 256, 128, 64, 32

CORDIC operations
~~~~~~~~~~~~~~~~~

Every CORDIC runs 16 micro-rotations, i = 0 to 15, on the 24-bit datapath. Matrix entries enter it shifted left by 3 (Q.15 to Q.18), and eigenvector entries enter sign-extended. Every addition wraps at 24 bits. A micro-rotation with sign s is:

.. code-block:: text

   s = +1:  x' = x - (y >>> i),  y' = y + (x >>> i)
   s = -1:  x' = x + (y >>> i),  y' = y - (x >>> i)

A direction set is a fold (-1, 0 or +1) and 16 signs. A lane applies it as a quarter turn followed by the 16 micro-rotations. Fold -1 maps (x, y) to (y, -x), and fold +1 maps it to (-y, x). The inverse of a direction set negates the fold and every sign. A lane output carries the gain K until it is corrected.

Phase vectoring takes an off-diagonal entry a_pq as (re, im) << 3. When x < 0 it first folds the operand into the right half-plane, with fold -1 when y >= 0 and fold +1 otherwise. It then picks s_i = +1 when y < 0 and -1 otherwise at each micro-rotation. The final x is K abs(a_pq), and the direction set (fold, s_0 to s_15) rotates by minus the phase of a_pq. The fold is needed because 16 micro-rotations reach only 1.7433 rad (99.9 degrees).

Rotation-angle vectoring finds twice the Jacobi angle of a pair from d = a_qq - a_pp (Q.15) and the phase vectoring result:

.. code-block:: text

   X0 = rhe((|d| << 2) * GAIN_Q / 2^20)      (K |d| / 2 in Q.18)
   Y0 = K |a_pq|                              (phase vectoring output)
   z  = 0; per micro-rotation: s_i = +1 if y < 0 else -1,  z = z - s_i * ATAN_Q[i]
   2theta = z if d >= 0 else -z
   theta  = 2theta >>> 1

The operand stays in the first quadrant, so 2theta lies between -pi/2 and pi/2 and the rotation is the inner one, with theta between -pi/4 and pi/4. When a_pq = 0 and d = 0 the operand is (0, 0), every sign is -1, and theta is 0.8716 rad. The pair block is then a multiple of the identity, which any rotation leaves unchanged, and theta1 + theta2 still lies within the 1.7433 rad that the recoding reaches.

Recoding turns an angle t into a direction set for the lanes, without a vectoring operand. It starts with z = t, and at each micro-rotation s_i = +1 when z >= 0 and -1 otherwise, then z = z - s_i * ATAN_Q[i]. The fold is 0.

Gain correction is ``gc(v, n) = rhe(v * INV_GAIN_Q / 2^(20 + n))``. With n = 0 the value stays in Q.18. With n = 4 it also halves the value and returns to Q.15.

Jacobi step
~~~~~~~~~~~

A sweep is three steps, each on two disjoint pairs (p, q). Pair 1 is the first listed.

.. list-table::
   :header-rows: 1

   * - step
     - pair 1
     - pair 2
     - cross block rows
     - cross block columns
   * - 0
     - (0, 1)
     - (2, 3)
     - 0, 1
     - 2, 3
   * - 1
     - (0, 2)
     - (1, 3)
     - 0, 2
     - 1, 3
   * - 2
     - (0, 3)
     - (1, 2)
     - 0, 3
     - 1, 2

Only the upper triangle is stored. An entry below the diagonal (row index greater than column index) is read as the conjugate of the stored entry, and it is written back as the conjugate.

A step transforms A into U^H A U and V into V U, where U is the product of a phase step D and a real rotation J. For each pair, D multiplies column q by exp(-j phase(a_pq)), which makes a_pq real and equal to abs(a_pq). J rotates columns p and q by theta, so a row (v_p, v_q) becomes (c v_p - s v_q, s v_p + c v_q) with c = cos(theta) and s = sin(theta). The theta of the rotation-angle vectoring has tan(2theta) = 2 abs(a_pq) / d, which zeroes a_pq. With r = sqrt(d^2 + 4 abs(a_pq)^2), the new diagonal is (a_pp + a_qq - r) / 2 at p and (a_pp + a_qq + r) / 2 at q when d >= 0, and the other way round when d < 0.

The step is computed as follows, with the results of both pairs written at the end.

1. Angles. Both pairs run the phase vectoring and the rotation-angle vectoring.
2. Diagonal. With M2 the final x of the rotation-angle vectoring, ``r = rhe(M2 * INV_GAIN2_Q / 2^22)`` (Q.15), and sign = +1 when d >= 0, else -1. Then ``a_pp' = sat18(rhe((a_pp + a_qq - sign*r) / 2))`` and ``a_qq' = sat18(rhe((a_pp + a_qq + sign*r) / 2))``. The pair entry a_pq becomes exactly 0.
3. Phase of the cross block. Each cross entry a_ij (i < j) is taken through pair 1 and then pair 2. For the pair with j = q it is rotated by that pair's direction set, and for the pair with i = q by the inverse. Each rotation is followed by ``gc(x, 0)`` and ``gc(y, 0)``. In every step exactly one cross entry is rotated twice (a_13 in step 0, a_23 in steps 1 and 2).
4. Phase of V. Every row's entry of column q1 is rotated by pair 1's direction set, and that of column q2 by pair 2's, each followed by ``gc(., 0)``.
5. Cross block. The real parts and the imaginary parts of the 2x2 cross block B (rows p1 and q1, columns p2 and q2) are handled separately as described below.
6. Rotation of V. For each pair and each row, the real parts (v_p, v_q) and the imaginary parts (v_p, v_q) are rotated by ``recode(theta)`` of that pair. Each output is ``sat20(gc(., 0))``.

The cross block becomes J1^T B J2 for the real and for the imaginary part. A real 2x2 matrix splits into a part of rotation form and a part of reflection form, each fixed by one vector:

.. code-block:: text

   P = (b11 + b22, b21 - b12)
   Q = (b11 - b22, b12 + b21)
   B = 1/2 * [[Px + Qx, Qy - Py],
              [Py + Qy, Px - Qx]]

Under B to J1^T B J2 the rotation form turns by theta1 - theta2 and the reflection form by theta1 + theta2. So P is rotated by ``recode(theta1 - theta2)`` and Q by ``recode(theta1 + theta2)``, with no gain correction in between, and the outputs are:

.. code-block:: text

   b11 = sat18(gc(Px + Qx, 4))    b12 = sat18(gc(Qy - Py, 4))
   b21 = sat18(gc(Py + Qy, 4))    b22 = sat18(gc(Px - Qx, 4))

An entry stored transposed takes ``sat18(-im)`` as its imaginary part. This round applies both pair rotations to the cross block in one lane pass, with a single gain correction.

Convergence and sort
~~~~~~~~~~~~~~~~~~~~

After each sweep a matrix has converged when every off-diagonal entry has ``|re| + |im|`` below the threshold. It stops after the sweep in which it converged or after six sweeps, and at least one sweep always runs. A threshold of 0 therefore always gives six sweeps.

The four diagonal entries are sorted in descending order, and equal values go to the lower index. Mode 0 is the largest and mode 1 the second. The eigenvalues leave in Q3.15 (18 bits). The eigenvector of a mode is that column of V with each component ``sat16(rhe(v / 2^3))`` in Q1.15.

Word widths
~~~~~~~~~~~

Q3.15 holds every state of a positive semidefinite input. Each diagonal entry is below 1, so the trace is below 4. Every step is a unitary similarity, so every state is positive semidefinite with the same trace, its eigenvalues lie between 0 and the trace, and each off-diagonal entry obeys ``|a_ij| <= sqrt(a_ii a_jj) <= (a_ii + a_jj) / 2``, which is below 2. Rounding moves a value by a few LSB, and saturation covers the last LSB below 4. A Hermitian input that is not positive semidefinite can have eigenvalues up to 1 + 3 sqrt(2) = 5.24 in magnitude. These saturate at the limits of Q3.15, and the result is then not a decomposition of the input.

The 24-bit datapath never wraps. The Frobenius norm F of any input is at most sqrt(4 + 12 * 2) = 5.29 (below 4 for a positive semidefinite input). The steps keep it, and saturation only lowers it. In units of the datapath, whose range is 32, the largest operands are then:

.. list-table::
   :header-rows: 1

   * - operand
     - bound
     - at F = 5.29
   * - phase vectoring output, K abs(a_pq)
     - K F / sqrt(2)
     - 6.2
   * - rotation-angle vectoring output, K^2 r / 2
     - K^2 F / sqrt(2)
     - 10.1
   * - cross-block sums such as Px + Qx, after the lanes
     - K sqrt(2) F
     - 12.3
   * - eigenvector lanes
     - K
     - 1.65

The output sums of the cross block are therefore formed without a wrap, and a 24-bit adder gives the same result. Over 3000 full-scale Hermitian inputs the largest such sum was 8.6 (``model/accuracy.py``). The angle path has room to spare, because no angle exceeds 1.7433 rad in magnitude, which is below 2 in its range of 4.

SINR and rate
~~~~~~~~~~~~~

For layer l, with the clamped eigenvalue ``lambda_c = max(lambda_l, 0)``, the layer power P_l of that layer and the inverse noise N:

.. code-block:: text

   prod = lambda_c * P_l * N                 (exact, 35 fraction bits)
   s    = min(rhe(prod / 2^(19 - e)), 2^24 - 1)

Here e is the user's exponent, so the shift runs from 4 to 35 bits, and s is the SINR in Q8.16. The clamp matters for rank-one users, whose second eigenvalue can end a few LSB below zero and would otherwise read as almost 4.0.

The rate is log2(1 + SINR) from a table of 33 points, L[j] = round(4096 log2(1 + j/32)) for j = 0 to 32:

.. code-block:: text

   0 182 358 530 696 858 1016 1169 1319 1465 1607 1746 1882 2015 2145 2272
   2396 2518 2637 2754 2869 2982 3092 3200 3307 3412 3514 3615 3715 3812 3908 4003 4096

With y = 2^16 + s (1 + SINR in Q8.16), the rate is 8.0 (2048) when y >= 2^24, that is for an SINR of 255 or more. Otherwise:

.. code-block:: text

   k    = msb(y) - 16                         (0 to 7)
   f    = (y - 2^msb(y)) >> k                 (16 bits below the leading one)
   seg  = f >> 11,  t = f & 0x7FF
   r12  = 4096 k + L[seg] + (((L[seg+1] - L[seg]) * t) >> 11)
   rate = min(rhe(r12 / 16), 2048)            (Q4.8)

On every 61st value of s the rate is within 0.61 LSB of 256 log2(1 + SINR). The final rounding accounts for 0.5 LSB of that, and the table with its interpolation for the rest. A one-layer user's rate is the rate of layer 0, and a two-layer user's is the sum of both layers.

Group sums and best group
~~~~~~~~~~~~~~~~~~~~~~~~~

A group sum is the sum of the user rates of the group in Q8.8. It cannot overflow 16 bits, because eight users of two layers give at most 128.0. The best group of a batch has the highest sum, and equal sums go to the lower group index, whatever order the groups complete in.

Accuracy
~~~~~~~~

``model/accuracy.py`` measures the model against double-precision arithmetic. The figures below are over 3000 random positive semidefinite inputs of rank 1 to 4 with traces up to 3.9, at threshold 0 (six sweeps). They are in LSB of Q.15 unless noted.

.. list-table::
   :header-rows: 1

   * - figure
     - worst case
   * - reconstruction, largest entry of V diag(lambda) V^H - A
     - 17.2
   * - orthonormality, largest entry of V^H V - I (absolute)
     - 3.7e-4
   * - off-diagonal ``|re| + |im|`` after six sweeps
     - 4
   * - lambda0 against the exact eigenvalue
     - 5.4
   * - lambda1 against the exact eigenvalue
     - 7.3
   * - rate against 256 log2(1 + SINR), LSB of Q4.8
     - 0.61

The same script finds that a diagonal input keeps its values within 1 LSB, and that 3000 rank-one inputs end with a second eigenvalue from 0 to 8 LSB. Negative values are rarer but occur, and the rank-one input kept in ``tests/test_model.py`` ends at -2 LSB, which is why the clamp is needed.
