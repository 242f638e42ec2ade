Arithmetic
==========

This chapter fixes every width, shift and rounding of the equalizer. The
reference model in ``model/`` implements it, and the RTL matches the model bit
for bit.

Notation
--------

All quantities are integers. A complex value has an in-phase part (I) and a
quadrature part (Q), each a two's complement integer. ``a >> s`` is an
arithmetic shift.

``sat16(v)`` clamps ``v`` to the range -32768 to 32767.

``rq(v, s)`` requantizes ``v`` by ``s`` bits. For ``s > 0`` it rounds
``v / 2^s`` to the nearest integer with ties away from zero, that is
``sign(v) * floor((|v| + 2^(s-1)) / 2^s)``, and then applies ``sat16``. For
``s = 0`` it is ``sat16(v)``, and for ``s < 0`` it is ``sat16(v * 2^-s)``. A
complex value is requantized part by part.

``|w|^2`` of a complex vector is the sum of ``I^2 + Q^2`` over its entries, and
is exact.

The complex product ``h * w`` gives ``I = hI*wI - hQ*wQ`` and
``Q = hI*wQ + hQ*wI``. The conjugate product ``conj(h) * w`` gives
``I = hI*wI + hQ*wQ`` and ``Q = hI*wQ - hQ*wI``.

Inputs and settings
-------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - channel entry h[a][l] (antenna a = 0 to 63, layer l = 0 to 7)
     - 8-bit I and Q, real value h/128
   * - sample y[a]
     - 16-bit I and Q
   * - sigma2 (register SIGMA2)
     - 16-bit unsigned, real value sigma2/256
   * - mf_shift (register MF_SHIFT)
     - 5-bit unsigned, 0 to 31
   * - result x[l]
     - 16-bit I and Q

Antenna ``a`` belongs to cluster (tile) ``k = a / 8`` and is row ``a % 8`` of
that cluster's slice.

Scalars and the reciprocal
--------------------------

Step sizes are held as a 16-bit unsigned mantissa ``m`` and a signed exponent
``e``, with the value ``m * 2^(e-15)``.

``norm(v)`` of an unsigned ``v`` returns ``(0, 0)`` for ``v = 0``. Otherwise
``n = floor(log2 v)`` and the mantissa is ``v >> (n-15)`` for ``n >= 15`` or
``v << (15-n)`` for ``n < 15`` (bits below the top 16 are dropped), so that it
lies in 2^15 to 2^16 - 1. It returns ``(mantissa, n)``.

``recip(v)`` returns ``(0, 0)`` for ``v = 0``. Otherwise, with
``(d, n) = norm(v)``:

1. ``i = (d >> 9) & 63`` selects the seed
   ``s = floor(2^30 / (2^15 + 512*i + 256) + 1/2)``.
2. ``t = (d * s) >> 15``.
3. ``r = (s * (2^16 - t)) >> 15``, limited to at most 2^15.

It returns ``(r, n)``, where ``r / 2^15`` approximates ``2^n / v``. The seed
table has 64 entries of 15 bits. The RTL holds it as a constant table.

``ratio(num, den, k)`` forms ``num * 2^k / den``. With ``(a, na) = norm(num)``
and ``(r, nd) = recip(den)`` it returns ``m = (a * r) >> 15`` and
``e = na - nd + k``. When ``num`` or ``den`` is zero, ``m`` is zero.

``scale(m, e, w)`` multiplies a 16-bit component ``w`` by such a scalar and
returns ``rq(m * w, 15 - e)``. The product ``m * w`` has at most 32 bits. A
shift of 32 or more gives 0 and a shift of -16 or less saturates any non-zero
product, so the RTL can clamp the shift to that range with the same result.

Algorithm
---------

One resource element is solved from its samples ``y``, its channel slice ``h``
and the settings snapshot taken at admission (sigma2, mf_shift).

Matched filter (MF)::

    S[l]  = sum over a of conj(h[a][l]) * y[a]          exact
    b[l]  = rq(S[l], mf_shift)
    x = 0,  r = b,  p = b
    rho   = |b|^2
    pi    = |p|^2

Iterations ``i = 1, 2, 3``. Phase P1::

    u[a]  = rq(sum over l of h[a][l] * p[l], 7)         each antenna
    E     = sum over a of |u[a]|^2
    gamma = (E << 8) + sigma2 * pi
    (am, ae) = ratio(rho, gamma, 8)
    x[l]  = sat16(x[l] + scale(am, ae, p[l]))

After the third P1, ``x`` is the result. Otherwise phase P2::

    V[l]  = sum over a of conj(h[a][l]) * u[a]          exact
    q[l]  = rq((V[l] << 1) + sigma2 * p[l], 8)
    r[l]  = sat16(r[l] - scale(am, ae, q[l]))
    rho'  = |r|^2
    (bm, be) = ratio(rho', rho, 0)
    p[l]  = sat16(r[l] + scale(bm, be, p[l]))           old p on the right
    pi    = |p|^2
    rho   = rho'

The reciprocal of ``rho`` is formed as soon as ``rho`` is known, one iteration
ahead of ``beta``, and the reciprocal of ``gamma`` as soon as the energies
arrive, so that no reciprocal lies on the fusion loop.

Widths
------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Bound
   * - a tile's partial sum of MF or P2, one layer, one part
     - 28 bits signed
     - 8 * 2 * 2^22 = 2^26
   * - a column's sum (two tiles)
     - 29 bits signed
     -
   * - S[l], V[l] (eight tiles)
     - 31 bits signed
     -
   * - a tile's energy ``|u_k|^2``
     - 35 bits unsigned
     - 8 * 2 * 2^30 = 2^34
   * - E (eight tiles)
     - 38 bits unsigned
     -
   * - rho, rho', pi
     - 35 bits unsigned
     - 8 * 2 * 2^30
   * - gamma
     - 52 bits unsigned
     - 2^46 + 2^16 * 2^34
   * - a step-size mantissa
     - 16 bits unsigned
     -
   * - a step-size exponent
     - 8 bits signed
     - -52 to 42

A tile sends its partial sums and its energy at full width, so every sum across
the tiles is rounded once.
