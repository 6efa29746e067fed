Numerics
========

A decode step turns FP8 key coefficients, an FP8 key basis, a BF16 query and FP4 values into
128 BF16 outputs. Every intermediate value is an FP32 number or a fixed-point integer, and
every operation below is given in the order the hardware performs it, so that the reference
model (``model/kva_model.py``) and the RTL agree bit for bit. The unit benches in
``tests/unit`` compare each arithmetic unit with the model.

Formats
-------

=========== ======================================================================================
Format      Reading
=========== ======================================================================================
E4M3        Sign, 4 exponent bits with bias 7, 3 mantissa bits. Exponent field 0 (zero and
            subnormals) and the NaN code S.1111.111 read as zero. The largest value is 448.
BF16        Sign, 8 exponent bits, 7 mantissa bits. Exponent field 0 and exponent field 255
            (infinity and NaN) read as zero of the same sign. A BF16 value converts to FP32
            exactly by appending 16 zero bits.
FP32        IEEE single precision, used for every intermediate value.
E2M1        Bit 3 is the sign, bits 2:0 give the magnitudes 0, 0.5, 1, 1.5, 2, 3, 4 and 6.
E8M0        Scale s of a row of 32 E2M1 values, the factor 2^(s - 127). s = 255 makes the whole
            row +0.0.
Frequency   f[i], unsigned 32 bits, turns per position times 2^32.
Position    Unsigned 32 bits. Token n of a step has position pos0 + n modulo 2^32.
=========== ======================================================================================

FP32 rules
~~~~~~~~~~

Every FP32 operation rounds to nearest, ties to even, to 24 significant bits with an unbounded
exponent. A result whose magnitude is then below 2^-126 becomes zero with the result's sign,
and a result above FLT_MAX becomes FLT_MAX with its sign. No operation produces a subnormal,
an infinity or a NaN. An FP32 input with exponent field 0 reads as zero of its sign, and no
unit is given exponent field 255. An exact zero sum is +0.0, except that (-0) + (-0) is -0.0,
as in IEEE 754. A subtraction a - b is a + (-b), where the sign of b is flipped.

For sums the unbounded-exponent rule gives the same result as IEEE 754 arithmetic followed by
the flush, because an exact sum of two normal numbers below 2^-126 is a multiple of 2^-149.
For products it does not: a product just below 2^-126 can round up to 2^-126 in IEEE 754
subnormal arithmetic and yet flush here. The model therefore rounds products with a scaled
exponent.

Decoded values
~~~~~~~~~~~~~~

An FP4 value v is the E2M1 magnitude times 2^(s - 127), as an FP32 number with the code's sign.
It is exact, flushed to zero of that sign below 2^-126, and a value beyond the FP32 range
saturates to 1.5 x 2^127, the largest FP32 number with two significant bits. Code
0 and code 8 give +0.0 and -0.0. Every decoded value has at most 2 significant bits.

Step arithmetic
---------------

1. **Key expansion.** For each token t and column j, k_t[j] is the sum over c = 0 to 31 of
   coef_t[c] x basis[c][j]. Each product of two E4M3 values is an 8-bit significand product
   shifted by its exponent sum, an exact integer in units of 2^-18 below 2^36 in magnitude. The
   32 products add exactly in 42-bit two's complement, and the sum is rounded once to FP32. No
   overflow or underflow is possible, and an exact zero sum gives +0.0.

2. **Rotary angle.** For pair i (0 to 63) the phase is (pos x f[i]) modulo 2^32 and the angle is
   2 pi phase / 2^32. The sine and cosine come from the polynomials described under Sine and
   cosine, as FP32 values with at most 16 significant bits.

3. **Rotation.** With k0 = k[i] and k1 = k[i + 64]:
   r0 = (k0 x cos) - (k1 x sin) and r1 = (k0 x sin) + (k1 x cos). Each product is rounded,
   then the sum.

4. **Query product.** With q0 = q[i] and q1 = q[i + 64] as FP32,
   t_i = (q0 x r0) + (q1 x r1).

5. **Score.** Four partial sums ps0 to ps3 start at +0.0. For i = 0 to 63 in increasing order,
   ps[i mod 4] = ps[i mod 4] + t_i. The score is s = (ps0 + ps1) + (ps2 + ps3).

6. **Online softmax.** Each partition takes its tokens, page by page in page order, B at a time
   into passes. A pass has B slots in slot order 0 to B - 1, and a slot without a token is
   invalid. A partition keeps m, l and an empty flag, which is set at the start of a step.
   In a pass with at least one valid token:

   * m' starts at m, or at the first valid score if the partition is empty. Then, for each valid
     slot in slot order, m' = s when s > m' (a real-number compare, -0.0 equals +0.0).
   * alpha = exp(m - m'), and p_t = exp(s_t - m') for a valid slot, +0.0 for an invalid one.
   * psum = p_0, then psum = psum + p_t for t = 1 to B - 1 (((p0 + p1) + p2) + p3 for B = 4).
   * If the partition is empty, m = m' and l = psum. Otherwise l = (alpha x l) + psum and
     m = m'. The empty flag clears.

   A pass with no valid token changes nothing. A partition that stays empty reports m = l =
   +0.0.

7. **Value pass.** For each valid slot t of the pass, in slot order, and each element d (0 to
   127): v = decode(code, scale) and tv = p_t x v. If the partition was empty at the start of
   the pass and t is its first valid slot, acc[d] = tv and the old contents are not read. If t
   is the pass's first valid slot otherwise, acc[d] = (alpha x acc[d]) + tv. For later valid
   slots acc[d] = acc[d] + tv. Invalid slots write nothing.

8. **Merge.** Over the non-empty partitions, M is the largest m (strict compare in partition
   order 0 to 3), and w_p = exp(m_p - M). For an empty partition both of its terms below are
   +0.0 whatever its state holds. With terms a_p = w_p x l_p:
   Lsum = ((a_0 + a_1) + a_2) + a_3, starting from a_0 itself. In the same way, for each
   element d, num[d] = (((w_0 x acc_0[d]) + (w_1 x acc_1[d])) + (w_2 x acc_2[d])) +
   (w_3 x acc_3[d]). Then r = 1 / Lsum, correctly rounded, and
   out[d] = BF16(num[d] x r), where the product is an FP32 product.

9. **BF16 output.** The FP32 value is rounded to nearest even at bit 16. A zero input gives a
   zero of its sign, and a result whose exponent would reach 255 saturates to the largest finite
   BF16 value (0x7F7F with the sign).

Exponential
-----------

exp(x) is defined for x <= 0; a positive x is taken as 0. The steps are:

1. y = x x LOG2E, an FP32 product with LOG2E = 0x3FB8AA3B (1.44269502).
2. Y = floor(abs(y) x 2^24), a 31-bit integer. When abs(y) >= 128 the result is +0.0.
3. The 24-bit fraction is f = (-Y) modulo 2^24 and the integer part n = -(Y >> 24) - (f != 0),
   so that -Y = n x 2^24 + f.
4. Horner's rule in fixed point with terms in units of 2^-27 and f in units of 2^-24, every
   product truncated (floor) back to 2^-27:
   h = C5, then h = C_k + floor(f x h / 2^24) for k = 4, 3, 2, 1.
5. The polynomial value is 1 + f x h, rounded to 23 fraction bits by adding 2^-24 and
   truncating, so its mantissa field is floor((f x h + 2^27) / 2^28). It is below 2 for every
   f, and 1.0 exactly for f = 0, so exp(0) = 1.0.
6. The result has exponent field n + 127 and that mantissa field. When n + 127 <= 0 the result
   is +0.0.

=========== ============= ===============================
Coefficient Integer       Value
=========== ============= ===============================
C1          93,033,350    0.69315247
C2          32,232,764    0.24015281
C3          7,494,171     0.05583593
C4          1,204,386     0.00897338
C5          253,040       0.00188530
=========== ============= ===============================

The coefficients are a minimax fit of 2^f - 1 on [0, 1). The polynomial stays within 1.75
units in the last place of 2^f over all 2^24 fractions. The rounding of y dominates the error
of exp(x) for large inputs, where the relative error reaches about 2^-18.

Sine and cosine
---------------

The phase is folded to the first octant. The quadrant is phase[31:30] and the octant bit is
phase[29]. The offset u is a 16-bit integer in units of 2^-17 (u below 1/2): phase[28:13],
or its complement ~phase[28:13] when the octant bit is set. Two polynomials give
S(u) = sin(pi u / 2) and C(u) = cos(pi u / 2) by Horner's rule, with terms in units of
2^-18 and every product truncated (floor, toward minus infinity) back to 2^-18:

* h = S4, then h = S_k + floor(u x h / 2^17) for k = 3, 2, 1, and S = floor(u x h / 2^19);
* g = C4, then g = C_k + floor(u x g / 2^17) for k = 3, 2, 1 (C1 = 0), and
  C = 2^16 + floor(u x g / 2^19).

S and C are unsigned integers in units of 2^-16, with C(0) = 2^16 exactly and both at most
2^16. For the octant bit 0 the pair (cos, sin) of the quadrant's angle is (C, S), and for the
octant bit 1 it is (S, C). The quadrant then gives:

======== ============ ============
Quadrant cos          sin
======== ============ ============
0        cos          sin
1        -sin         cos
2        -cos         -sin
3        sin          -cos
======== ============ ============

Each magnitude V converts exactly to the FP32 value V x 2^-16, with at most 16 significant
bits. A zero magnitude gives +0.0.

=========== ========== =========== ==========
Coefficient Integer    Coefficient Integer
=========== ========== =========== ==========
S1          411,690    C1          0
S2          1,661      C2          -323,647
S3          -179,489   C3          1,996
S4          24,613     C4          62,127
=========== ========== =========== ==========

The absolute error of cos and sin is below 2^-14.9 over the phases tested (about 1.3 million,
boundaries included), inside the 2^-12 that the rotation needs.

Reciprocal
----------

r = 1 / x is correctly rounded to nearest even. For a significand m of 24 bits that is not a
power of two, the quotient floor(2^48 / m) has 25 bits, the top 24 form the result and the
last bit and the remainder round it. An x with zero mantissa gives an exact power of two.
1 / (+-0) gives +-FLT_MAX, and a result below 2^-126 (x of 2^127 or more in magnitude)
flushes to zero of x's sign.

Arithmetic units
----------------

Each pipelined unit registers its data every cycle with no enable and no reset. Its inputs are
taken at a clock edge and the result is at its output, from a register, the latency's number of
cycles later, so the unit accepts a new input every cycle. The latencies are those of
``kva_pkg``.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Latency
     - Ports
   * - ``kva_fp8_dot32``
     - step 1, 32 coefficient and 32 basis bytes (byte c is element c) to k
     - ``LAT_DOT`` (3)
     - ``coef``, ``basis``, ``k``
   * - ``kva_fp32_mul``
     - a x b, where b has at most ``B_BITS`` significant bits (24, 16 for cos and sin, 8 for
       BF16, 2 for FP4 values)
     - ``LAT_MUL`` (2)
     - ``a``, ``b``, ``product``
   * - ``kva_fp32_add``
     - a + b
     - ``LAT_ADD`` (3)
     - ``a``, ``b``, ``sum``
   * - ``kva_exp``
     - exp(x)
     - ``LAT_EXP`` (12)
     - ``x``, ``result``
   * - ``kva_sincos``
     - cos and sin of the phase
     - ``LAT_SINCOS`` (6)
     - ``phase``, ``cos_value``, ``sin_value``
   * - ``kva_fp4_decode``
     - code and scale to v
     - combinational
     - ``code``, ``scale``, ``value``
   * - ``kva_bf16_round``
     - FP32 to BF16
     - combinational
     - ``value``, ``rounded``
   * - ``kva_fp32_recip``
     - 1 / x
     - 26, with a handshake
     - ``rst``, ``start``, ``x``, ``done``, ``result``

``kva_fp32_mul`` uses only the top ``B_BITS`` bits of b's significand, so the caller must give
a b that has no more. ``kva_fp32_recip`` has a synchronous, active-high ``rst`` for its control.
A ``start`` pulse takes ``x``, and 26 cycles later ``done`` is high for one cycle with the
result, which holds until the next ``start``. A ``start`` during a division restarts it with the
new ``x``.
