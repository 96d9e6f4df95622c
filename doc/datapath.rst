Datapath
========

This document gives the arithmetic of the demapper exactly. The reference
model in ``model/`` follows it bit for bit, and so must the RTL. All divisions
round toward minus infinity (floor) unless stated, and all shifts of signed
values are arithmetic.

Demapping
---------

Each lane carries one dual-polarization symbol, four real dimensions XI, XQ,
YI and YQ. The X dimensions use the table entry of the symbol's class and
polarization X, and the Y dimensions that of polarization Y. Every dimension is
demapped alone as below.

Gain
^^^^

The input x is an 8-bit two's complement value and the gain g a 12-bit unsigned
Q2.10 value. The scaled value is

.. math::

   y = \lfloor x g / 1024 \rfloor

which lies in -512 to 507 and is held as 10 bits.

Levels and slicing
^^^^^^^^^^^^^^^^^^

A class with M levels per dimension (M = 2 for QPSK and pilot, 4 for 16QAM, 8
for 64QAM) has the levels

.. math::

   L_i = 16 (2i - M + 1), \quad i = 0 \ldots M - 1

so one level unit is 16 in y. The level value of index i is
:math:`m_i = 2i - M + 1` (an odd number from -7 to 7). The sliced index is

.. math::

   k = \min(M - 1, \max(0, \lfloor (y + 16M) / 32 \rfloor))

A value exactly between two levels goes to the upper one.

Decision code
^^^^^^^^^^^^^

The decision of a dimension is the binary-reflected Gray code of k,
:math:`G(k) = k \oplus \lfloor k/2 \rfloor`, in the low log2 M bits of the
dimension's 3-bit field. Unused upper bits are 0. Bit j of G(i) is called the
label bit j of level i.

Candidate window
^^^^^^^^^^^^^^^^

With C = ``CANDIDATES`` (a parameter of the tile, 4 to 8), the window holds
:math:`n = \min(C, M)` consecutive levels from

.. math::

   b = \min(M - n, \max(0, k - \lfloor (C - 1)/2 \rfloor))

that is, levels b to b + n - 1. For QPSK and pilot the window is both levels,
and for 16QAM with C of 4 or more it is all four.

Weighted distances
^^^^^^^^^^^^^^^^^^

Each candidate i has the distance :math:`e_i = y - L_i` (at most 11 bits
signed) and the metric

.. math::

   D_i = e_i^2 \, w(|m_i|)

where w(1), w(3), w(5) and w(7) are the four 6-bit weights of the entry. A
weight of 0 is allowed in a table written through the registers and makes its
level's metric 0.

LLRs
^^^^

For each label bit j below log2 M:

- if no candidate has label bit j equal to 1, the LLR is +31;
- if no candidate has label bit j equal to 0, the LLR is -31;
- otherwise the raw difference is

  .. math::

     r_j = \min_{i:\,bit_j(G(i)) = 1} D_i \; - \min_{i:\,bit_j(G(i)) = 0} D_i

  and with the 4-bit LLR scale s of the symbol's bank, :math:`q = r_j s`. The LLR is

  .. math::

     \mathrm{sign}(q) \lfloor (|q| + 2^{13}) / 2^{14} \rfloor

  saturated to -31 to 31. This rounds half away from zero.

A positive LLR favours label bit 0. The LLRs of bits j at or above log2 M are 0.

Error measurement
-----------------

For every symbol cycle that is measured (``ctl_acc`` high), each tile computes
per polarization, from the scaled values :math:`y_I, y_Q` and the level values
:math:`m_I, m_Q` of its two sliced dimensions:

.. math::

   a' &= y_I m_I + y_Q m_Q - 16 (m_I^2 + m_Q^2) \\
   p' &= y_Q m_I - y_I m_Q

that is, the real and imaginary parts of :math:`y d^*` less :math:`|d|^2`,
with d in level units and y in y units. Both are clamped to -2047 to 2047,
giving a and p. The tile's terms are

.. list-table::
   :header-rows: 1

   * - Term
     - Value
     - Width of the 16-lane sum
   * - a
     - a
     - 16 bits signed
   * - a2
     - :math:`a^2`
     - 26 bits
   * - p2
     - :math:`p^2`
     - 26 bits
   * - d2
     - :math:`m_I^2 + m_Q^2`
     - 11 bits
   * - y2
     - :math:`\lfloor (y_I^2 + y_Q^2) / 64 \rfloor`
     - 18 bits

A symbol that is not measured adds 0. The partial-sum chain adds the terms of
the 16 lanes of one symbol cycle. The sums never overflow their widths.

Accumulation
------------

For each polarization, the control section keeps per slot s the sums of a2 and
p2 over the window (32 bits each, which cannot overflow for k up to 6), and per
class c the sums of a, d2 and y2 (28 bits signed, 23 and 30 bits). At the end
of a window the slot sums are folded by the class of each slot in the pattern
in force, giving per class and polarization:

.. list-table::
   :header-rows: 1

   * - Name
     - Sum over the window of the class's symbols
   * - A
     - a
   * - D
     - d2
   * - Y
     - y2
   * - A2
     - a2
   * - P2
     - p2

The number of symbols of a class in a window is
:math:`N = n_c \cdot 16 \cdot 2^k`, where :math:`n_c` is the number of slots of
class c in the pattern.

Estimation
----------

The model of the error of a dimension at level value m is a variance

.. math::

   v(m) = \sigma^2 + m^2 \kappa

in y units squared, where :math:`\sigma^2` is additive noise and
:math:`\kappa` stands for phase noise. The noise adds equally to the amplitude
and phase errors, so its variance follows from A2 and D. The phase noise adds
only to the phase error, in proportion to :math:`|m|^4`, so kappa follows from
P2 - A2 and the class's mean of :math:`|m|^4`.

Note that a rotation moves a point along the other dimension, so the
rotation error of a dimension grows with the other dimension's level, not its
own. The per-level model assigns the class's mean rotation error by the
dimension's own level, as the weights are per level. It is exact for additive
noise and an approximation for phase noise, whose LLRs it makes too confident
on inner levels paired with outer ones.

The class constants are:

.. list-table::
   :header-rows: 1

   * - Class
     - M2 (mean :math:`|m|^2`)
     - M4 (mean :math:`|m|^4`)
   * - QPSK, pilot
     - 2
     - 4
   * - 16QAM
     - 10
     - 132
   * - 64QAM
     - 42
     - 2436

For each entry (class c, polarization) with gain g in force during the window,
in this order:

1. If N = 0, the entry is kept unchanged.
2. With :math:`T = N \cdot M2`, the decisions are taken as reliable when
   :math:`|D - T| \le \lfloor T/8 \rfloor`.
3. Gain. If reliable, with :math:`u = 16D + A`: if u <= 0 the entry is kept
   unchanged, else :math:`g_q = \lfloor 16 g D / u \rfloor`. If not reliable,
   :math:`g_q = \lfloor 8 g T / (4T + Y) \rfloor`, a power-matching step that
   does not depend on the decisions. The new gain is
   :math:`g' = \min(4095, \max(1, g_q))`.
4. Noise: :math:`s = \min(2^{40} - 1, \lfloor 256 A2 / D \rfloor)`.
5. Phase noise: :math:`\kappa_q = \min(2^{40} - 1, \lfloor 256 \max(0, P2 - A2) / (N \cdot M4) \rfloor)`.
6. Gain change: :math:`h = \lfloor 65536 g^2 / g'^2 \rfloor`, because the
   variances were measured at gain g and apply at gain g'.
7. For m = 1, 3, 5 and 7: :math:`v = s + m^2 \kappa_q`. If v = 0 the weight
   is 63, else :math:`w(m) = \min(63, \max(1, \lfloor (16h + v) / (2v) \rfloor))`,
   which is :math:`8h/v` rounded half up, clamped.

The weight of a level is therefore :math:`2048 / v'(m)`, with v' the variance in
y units squared at the new gain, so that with an LLR scale of 8 one LLR unit is
half a natural-log unit. Weights never fall below 1, so a level
can never score 0 on a nonzero distance. The LLR scale of the new bank is the
one in force.

The reliability test guards against a lock at a wrong gain. Noise-free 64QAM
at 0.75 of its size slices levels 1, 3, 5 and 7 to 1, 3, 3 and 5, so that
:math:`16D + A` matches the wrong decisions and the decision-directed step
stalls near 0.73. Its D is then about half of T, so the power-matching step is used, which
takes the gain from 0.75 to 0.96 of its size in one window, where the
decisions are right again.
