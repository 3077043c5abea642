.. ============================================================================
.. settle.rst  Specification of the SETTLE unit
.. ============================================================================

==============
6. SETTLE Unit
==============

6.1 Function
============

The SETTLE unit constrains every rigid three-site water of a step in closed
form. For each water it takes the positions after the drift (x') and the
velocities (v') of the oxygen O and the hydrogens H1 and H2, recovers the old
positions, and moves the three atoms so that both O-H distances and the H-H
distance take their programmed values. Every position correction dx is applied
with the velocity correction dx/dt, which is the position stage of RATTLE. The
unit runs in phase 2 of the step beside the SHAKE/RATTLE engine, on atoms that
SHAKE never touches, and takes one water every eight cycles.

The method is the one of "SETTLE: An analytical version of the SHAKE and
RATTLE algorithm for rigid water models" (S. Miyamoto and P. A. Kollman,
Journal of Computational Chemistry, 1992). The unit follows the paper's
construction of the primed coordinate system, the canonical triangle about the
centre of mass with the distances ra, rb and rc, and the three angles phi, psi
and theta, as set out in the paper's appendix. The unit computes the paper's
solution in fixed point. Section 6.4 defines every step bit for bit, and the
reference model model/settle.py computes the same integers.

The solution differs from the paper's text in three points. The frame and the
projections work in displacements relative to the oxygen. The final
positions are formed as corrections in the plane of the old water, which is
the only direction in which the constraint forces act. The angle theta is
formed from the numerators of its sine and cosine and one reciprocal square
root, so that no separate cosine of theta is taken.

6.2 Number formats
==================

Positions, velocities, displacements, rnd and sat are those of the
specification's number formats. All other quantities of the unit are signed
two's complement integers with the scale and width below. A value v in a
format with scale 2^-f stands for v times 2^-f in the unit given.

The intermediate formats are listed in the following table.

=============  ======  ===============  ===================================================
Format         Width   Scale            Holds
=============  ======  ===============  ===================================================
W              20      2^-20 nm         Vectors inside the water (b0, c0, b1, c1, s)
N2             18      2^-23 nm^2       Normal of the old plane (Z)
N3             18      2^-26 nm^3       In-plane axis before normalization (X)
V              18      2^-17            Components of the frame axes (Xn, Yn, Zn)
U              22      2^-20            Sines, cosines, 1/cos phi
F              22      2^-22 nm         Coordinates in the water frame
A              22      2^-26 nm^2       alpha, beta, gamma and the root S
C              22      2^-31 nm^4       Numerators of cos theta and sin theta
K              18      2^-22 nm         In-plane corrections in the water frame
D              18      2^-20 nm         Corrections in the laboratory frame
=============  ======  ===============  ===================================================

The root unit returns four further quantities. RZ is 1/abs(Z) with scale
2^-13 nm^-2, RX is 1/abs(X) with scale 2^-10 nm^-3, E is 1/r with scale
2^-14 nm^-2 and E2 is 1/r^2 with scale 2^-8 nm^-4. E2 is 22 bits wide, and RZ,
RX and E are 21 bits wide. All four are non-negative.

6.3 Parameter registers
=======================

The host computes six parameters from the bond lengths d_OH and d_HH in nm
and the masses m_O and m_H in amu, with rc = d_HH / 2, h = sqrt(d_OH^2 - rc^2),
ra = 2 m_H h / (m_O + 2 m_H) and rb = h - ra. Each parameter occupies bits
[21:0] of its 32-bit register SETTLE_Pn, and the unit ignores bits [31:22].
WH is the exception: it occupies bits [16:0] of SETTLE_P3, and the unit
ignores bits [31:17]. The registers arrive on settle_param[191:0] with
SETTLE_Pn at [n*32 +: 32].

The parameters and their scales are listed in the following table, with the
values for TIP3P (d_OH 0.09572 nm, d_HH 0.15139 nm, m_O 15.9994, m_H 1.008).

==========  =======  ==================================  ==============  ==========
Register    Name     Host value                          Scale           TIP3P
==========  =======  ==================================  ==============  ==========
SETTLE_P0   RA       round(ra * 2^24)                    2^-24 nm        109996
SETTLE_P1   RB       round(rb * 2^24)                    2^-24 nm        872952
SETTLE_P2   RC       round(rc * 2^24)                    2^-24 nm        1269951
SETTLE_P3   WH       round(m_H / (m_O + 2 m_H) * 2^18)   2^-18           14668
SETTLE_P4   INV_RA   round(2^12 / ra)                    2^-12 nm^-1     624745
SETTLE_P5   INV_DHH  round(2^16 / d_HH)                  2^-16 nm^-1     432895
==========  =======  ==================================  ==============  ==========

Every field must lie below 2^22, which holds for any water with ra above
0.001 nm, rc below 0.25 nm and d_HH above 0.016 nm. WH lies below 2^17 for
any masses, because m_H / (m_O + 2 m_H) is below one half. The function
settle_params of model/settle.py computes the six words.

6.4 Solution of one water
=========================

Indices k run over x, y and z. cross(a, b, n, w) is the vector with
components sat(rnd(a[i] b[j] - a[j] b[i], n), w) for (k, i, j) in (x, y, z),
(y, z, x) and (z, x, y), and cross(a, b, n) is cross(a, b, n, 22).
project(e, v) is sat(rnd(e[x] v[x] + e[y] v[y] + e[z] v[z], 15), 22). Every sum of products is formed exactly before it is rounded. Where a
product is negated, the rounding applies to the negated value, which gives
the same result as negating the rounded value. root is the function of
section 6.5.

6.4.1 Old positions and vectors
-------------------------------

The old position of each atom is recovered exactly as the integrator's drift
would be undone, and the four vectors are displacements relative to the
oxygen, narrowed to W::

    x_old[k] = sat(x'[k] - sat(rnd(v'[k] * DT_Q, 24), 32), 32)
    b0[k] = sat(disp(x_old_H1[k] - x_old_O[k]), 20)
    c0[k] = sat(disp(x_old_H2[k] - x_old_O[k]), 20)
    b1[k] = sat(disp(x'_H1[k] - x'_O[k]), 20)
    c1[k] = sat(disp(x'_H2[k] - x'_O[k]), 20)
    s[k]  = sat(b1[k] + c1[k], 20)

6.4.2 Frame
-----------

Z is the normal of the old water. X lies in the old plane at right angles to
the centre-of-mass position of the new oxygen, and Y completes the frame::

    Z  = cross(b0, c0, 17, 18)
    X  = cross(Z, s, 17, 18)
    RZ = root(Z[x]^2 + Z[y]^2 + Z[z]^2, RSQRT, 36, 21)
    RX = root(X[x]^2 + X[y]^2 + X[z]^2, RSQRT, 36, 21)
    Zn[k] = sat(rnd(Z[k] * RZ, 19), 18)
    Xn[k] = sat(rnd(X[k] * RX, 19), 18)
    Yn = cross(Zn, Xn, 17, 18)

6.4.3 Coordinates in the frame
------------------------------

The old vectors need only their in-plane coordinates. The new vectors are
taken to the centre of mass with the weight WH::

    xb0 = project(Xn, b0)        yb0 = project(Yn, b0)
    xc0 = project(Xn, c0)        yc0 = project(Yn, c0)
    pb1 = (project(Xn, b1), project(Yn, b1), project(Zn, b1))
    pc1 = (project(Xn, c1), project(Yn, c1), project(Zn, c1))
    a1[k]  = sat(-rnd(sat(pb1[k] + pc1[k], 22) * WH, 18), 22)
    b1d[k] = sat(pb1[k] + a1[k], 22)
    c1d[k] = sat(pc1[k] + a1[k], 22)

6.4.4 Tilt angles
-----------------

The angle phi tilts the oxygen out of the old plane and psi tilts the H-H
line::

    sphi  = sat(rnd(a1[z] * INV_RA, 14), 22)
    sphi2 = sat(rnd(sphi * sphi, 20), 22)
    tphi  = max(0, 2^20 - sphi2)
    cphi  = root(tphi, SQRT, 10, 22)
    secphi = root(tphi, RSQRT, 30, 22)
    upsi  = sat(rnd(sat(b1d[z] - c1d[z], 22) * INV_DHH, 18), 22)
    spsi  = sat(rnd(upsi * secphi, 20), 22)
    spsi2 = sat(rnd(spsi * spsi, 20), 22)
    tpsi  = max(0, 2^20 - spsi2)
    cpsi  = root(tpsi, SQRT, 10, 22)

6.4.5 Canonical positions
-------------------------

The triangle placed with these two angles, before the turn theta about Z, has
the following in-plane coordinates (the hydrogen H2 has x = -xb2)::

    ya2 = sat(rnd(cphi * RA, 22), 22)
    xb2 = sat(-rnd(cpsi * RC, 22), 22)
    t1  = sat(-rnd(cphi * RB, 22), 22)
    spp = sat(rnd(spsi * sphi, 20), 22)
    t2  = sat(rnd(spp * RC, 22), 22)
    yb2 = sat(t1 - t2, 22)
    yc2 = sat(t1 + t2, 22)

6.4.6 Turn in the plane
-----------------------

The turn theta makes the constraint forces along the old bonds exert no
torque about Z. The differences xb0 - xc0 and yc0 - yb0 are exact 23-bit
values::

    alpha = sat(rnd(xb2 * (xb0 - xc0) + yb0 * yb2 + yc0 * yc2, 18), 22)
    beta  = sat(rnd(xb2 * (yc0 - yb0) + xb0 * yb2 + xc0 * yc2, 18), 22)
    gamma = sat(rnd(xb0 * b1d[y] - b1d[x] * yb0 + xc0 * c1d[y] - c1d[x] * yc0, 18), 22)
    r2 = alpha^2 + beta^2
    d2 = max(0, r2 - gamma^2)
    S  = root(d2, SQRT, 0, 21)
    E  = root(r2, RSQRT, 40, 21)
    E2 = sat(rnd(E * E, 20), 22)
    CN = sat(rnd(S * alpha + gamma * beta, 21), 22)
    SN = sat(rnd(gamma * alpha - S * beta, 21), 22)
    cth = sat(rnd(CN * E2, 19), 22)
    sth = sat(rnd(SN * E2, 19), 22)

6.4.7 Corrections
-----------------

The turned positions are compared with the new positions in the frame. The z
coordinates are unchanged by construction, so the corrections lie in the old
plane and are taken back with Xn and Yn alone::

    xa3 = sat(-rnd(ya2 * sth, 20), 22)
    ya3 = sat(rnd(ya2 * cth, 20), 22)
    xb3 = sat(rnd(xb2 * cth - yb2 * sth, 20), 22)
    yb3 = sat(rnd(xb2 * sth + yb2 * cth, 20), 22)
    xc3 = sat(rnd(-xb2 * cth - yc2 * sth, 20), 22)
    yc3 = sat(rnd(-xb2 * sth + yc2 * cth, 20), 22)
    kO  = (sat(xa3 - a1[x], 18),  sat(ya3 - a1[y], 18))
    kH1 = (sat(xb3 - b1d[x], 18), sat(yb3 - b1d[y], 18))
    kH2 = (sat(xc3 - c1d[x], 18), sat(yc3 - c1d[y], 18))
    D_atom[k] = sat(rnd(Xn[k] * k_atom[0] + Yn[k] * k_atom[1], 19), 18)

6.4.8 Write-back
----------------

Each of the three atoms receives its correction D and the matching velocity
correction of the specification's constrained-atom formula, with x' the
position before and x_new the position after the constraint::

    x_new[k] = sat(x'[k] + (D[k] << 4), 32)
    v_new[k] = sat(v'[k] + sat(rnd(sat(x_new[k] - x'[k], 24) * INV_DT, 8), 32), 32)

The position tag [127:96] and the velocity spare bits [127:96] are written
back as read.

6.5 Root unit
=============

6.5.1 Definition
----------------

root(x, mode, scale, width) takes a non-negative integer x below 2^44 and
returns 2^scale / sqrt(x) for mode RSQRT or 2^scale * sqrt(x) for mode SQRT,
rounded and limited to width unsigned bits. It normalizes x by an even shift,
reads a seed from a table indexed by the leading bits, and takes one Newton
step::

    x = 0:  RSQRT gives 2^width - 1, SQRT gives 0
    h = floor((44 - bitlength(x)) / 2)
    M = (x << 2h) >> 20                           24 bits, 2^22 <= M < 2^24
    i = M >> 15          if M >= 2^23             upper half, i = 256..511
    i = (M >> 14) - 256  otherwise                lower half, i = 0..255
    Y = 2^13 + SEED[i]
    G = rnd(M * Y, 13)                            about sqrt(M / 2^24) * 2^24
    H = rnd(G * Y, 13)                            about 2^24
    T = 3 * 2^24 + 24 - H
    RSQRT:  P = rnd(Y * T, 14),  n = 46 - scale - h
    SQRT:   P = rnd(G * T, 25),  n = 2 + h - scale
    result = usat(rnd(P, n), width)   if n >= 1
    result = usat(P << -n, width)     if n <= 0

The constant 24 in T is 1.5 * 2^-20 in the scale of H. It moves the one-sided
error of the Newton step to the middle of its range.

6.5.2 Seed table
----------------

Entry i covers the mantissas m = M / 2^24 in [lo, hi), with lo = i / 512 and
hi = (i + 1) / 512 for i of 256 and above, and lo = (i + 256) / 1024 and
hi = (i + 257) / 1024 below. The seed is the reciprocal square root that has
equal and opposite relative errors at both ends of the interval::

    SEED[i] = round((2 / (sqrt(lo) + sqrt(hi)) - 1) * 2^13)

The 512 entries are 13-bit fractions from 8176 (entry 0) down to 4
(entry 511). The file rtl/settle_rsqrt_table.sv is generated from this
definition by model/gen_rsqrt_table.py, which the model also uses.

6.5.3 Uses and accuracy
-----------------------

The unit takes seven inputs for each water under the five uses listed in
the following table. The code is the value of the unit's use input.

======  ====  =====  =====  =====  ============================  =====================
Use     Code  Mode   Scale  Width  Input                         Result
======  ====  =====  =====  =====  ============================  =====================
AXIS    0     RSQRT  36     21     abs(Z)^2, scale 2^-46 nm^4    1/abs(Z), 2^-13 nm^-2
                                   abs(X)^2, scale 2^-52 nm^6    1/abs(X), 2^-10 nm^-3
SEC     2     RSQRT  30     22     tphi, scale 2^-20             1/cos phi, 2^-20
COS     3     SQRT   10     22     tphi or tpsi, scale 2^-20     cos phi, cos psi, 2^-20
INVR    4     RSQRT  40     21     r2, scale 2^-52 nm^4          E = 1/r, 2^-14 nm^-2
ROOT    5     SQRT   0      21     d2, scale 2^-52 nm^4          S, 2^-26 nm^2
======  ====  =====  =====  =====  ============================  =====================

The relative error of the seed is at most about 2^-10, and one Newton step
squares it. Over all 2^23 mantissas, checked exhaustively with the model, P
of RSQRT lies within -8.61e-7 and +7.73e-7 of the exact reciprocal square
root, and P of SQRT within -8.69e-7 and +8.14e-7 of the exact square root.
Both bounds are below 2^-20. The final rounding to the use's scale adds at
most half an LSB of the result. For a water the results lie between about
2^19.5 and 2^22, so the total relative error stays below about 1.6 * 2^-20.

6.5.4 Corners
-------------

The behaviour at the edges of the input range is listed in the following
table, in the units of the result.

===========================  ==========================================================
Input                        Result
===========================  ==========================================================
x = 0                        RSQRT saturates to 2^width - 1, SQRT gives 0
x = 1, smallest non-zero     h = 21 and M = 2^22. RSQRT saturates for every use.
                             SQRT gives 1024 for COS and 1 for ROOT
x = 2^44 - 1, largest        h = 0, entry 511. AXIS gives 16384, SEC 256
x = 4^j                      M = 2^22, entry 0, the interval with the largest seed
                             error. P of RSQRT is 33554408 against 2^25 (-7.2e-7),
                             so tphi = 2^20 (cos phi = 1) gives cos phi 1048575 and
                             1/cos phi 1048575, one LSB below 2^20
x = 2 * 4^j                  M = 2^23, first entry of the upper half, error -6.9e-7
Last mantissa of a half      M = 2^23 - 1 or 2^24 - 1, errors +3.0e-7 and +3.9e-7
Either side of an entry      Errors at both ends of an interval are close to equal,
edge                         for example -7.0e-7 and -7.6e-7 at M = 0x403FFF and
                             0x404000
Result above the width       Saturated to 2^width - 1, for example RSQRT of a
                             near-zero Z or r2
===========================  ==========================================================

6.6 Operation
=============

6.6.1 Ports
-----------

The unit has the port list of the specification's unit contract. The ports
that are particular to SETTLE are listed in the following table.

==================  ====  =======================================================
Port                Dir   Use
==================  ====  =======================================================
start               in    One-cycle pulse that begins the step's waters
done                out   One-cycle pulse when every water has been written
water_base[7:0]     in    First TOPO entry of the waters
water_count[8:0]    in    Number of TOPO entries to walk, 0 to 256
dt_q[15:0]          in    DT_Q, for the old positions
inv_dt[23:0]        in    INV_DT, for the velocity corrections
settle_param        in    SETTLE_P0 to SETTLE_P5, section 6.3
``t_*``             both  TOPO read channel, shared with SHAKE, which has priority
``bank_rd_*``       both  Atom read channel, SHAKE has priority
``bank_wr_*``       both  Atom write channel, SHAKE has priority
scan_en             in    Test enable of the unit's clock gates
==================  ====  =======================================================

The parameter inputs must stay stable from start until done.

6.6.2 Step sequence
-------------------

After start the unit reads the TOPO entries water_base + i (modulo 256) for i
from 0 to water_count - 1 in order. An entry whose kind field [63:62] is not
2'b01 is skipped without any atom access. For every water entry it reads O,
H1 and H2 ([8:0], [17:9], [26:18]) in that order, solves the water by
section 6.4 and later reads the three atoms again and writes them, again in the
order O, H1, H2. Each write carries both words (bank_wr_mask 2'b11). Waters
are written in TOPO order. done is a one-cycle pulse two cycles after the
last write is granted, or two cycles after start when water_count is 0.
The function settle_all of model/settle.py gives the resulting memory
contents.

The result does not depend on grant timing, because the second read of an
atom returns the value of the first as long as no other user writes the
water's atoms during the step.

6.6.3 Channel behaviour
-----------------------

The unit holds a refused request, with the same address, until it is
granted. Grants may stay low for any number of cycles. Read data must
arrive exactly RD_LAT cycles after the granted cycle, together with t_valid or
bank_rd_valid, and the unit takes the data in that cycle only. At most two
TOPO entries are outstanding or queued at a time. At most four atoms are
between a granted second read and their write, and at most two waters are
between their first read and the datapath.

6.6.4 Throughput and stalls
---------------------------

With grants high the datapath accepts one water every eight cycles. A water
spends 103 cycles in the datapath, and a step of n waters takes about
8 n + 125 cycles from start to done (160 waters took 1,405 cycles in the unit
testbench). A denied TOPO or first read only delays the next water into the
datapath. A denied second read or write delays the write-back, and when the
write-back still holds the previous water at the hand-over cycle, the whole
datapath stops until it is free. Stopping changes no result.

6.6.5 Reset and restart
-----------------------

rst_n is the synchronized core reset and acts synchronously. A reset during a
step abandons it, with no done and no further accesses. start also clears
every queue and valid bit of the unit, so a step always begins from an empty
pipeline.

6.6.6 Restrictions
------------------

No atom may belong to two waters, to a water and a hydrogen-bond group, or
twice to one water. Atoms outside the walked waters are never accessed. Inputs
that are not waters, such as coincident atoms or atoms far apart, give the
defined integer results of section 6.4, which then do not satisfy the
constraints.

6.7 Accuracy
============

6.7.1 Widths
------------

The frame axes are held as 18-bit V values. An axis scales every coordinate
taken with it, so its rounding reaches the bond lengths directly. Half an LSB
of V is 2^-18, about 3.8e-6, which changes a projection of a 0.1 nm vector by
at most about 0.4 displacement LSB. The same error returns once when the
corrections are taken back to the laboratory frame. A small error in the
direction of an axis does not change the bond lengths, because the
coordinates and the corrections are taken with the same axes, and only the
length of the axes and the right angles between them count. With axes of 16
bits the run below gives a worst bond error of 5.8 LSB, so 18 bits is the
narrowest width that keeps the error close to that of the rounding to
displacement LSBs.

Z and X serve only as directions and are held to 18 bits. A rigid water gives
abs(Z) and abs(X) near 2^16 in their formats, so their rounding turns the axes
by about 1e-5 rad at most and leaves Xn off a right angle with Zn by as much.
This changes the worst bond error of the run below by less than 0.25 LSB. RZ
and RX are taken from the rounded Z and X themselves, so the rounding does not
change the length of the axes. Z, X and their squared lengths are therefore formed from 18-bit
operands, apart from the 20-bit vectors of the water.

WH is held to 17 bits with scale 2^-18, which moves the centre of mass by at
most about 0.25 LSB. The angles, alpha, beta, gamma, the roots and the
coordinates in the frame keep 22 bits, because they enter the turned
positions with the full length of a bond.

6.7.2 Results
-------------

The model was run on 3,000 thermal waters of each of two water models, with
dt = 2 fs (DT_Q = 33554, INV_DT = 128000). Each water started rigid at a
random orientation, with a random centre-of-mass velocity and angular velocity
at 300 K and a random force kick of 1,000 kJ/mol/nm per component. The
results are listed in the following table, in displacement LSBs
(2^-20 nm, about 9.5e-7 nm).

============  =====================  ====================  ======================  =============
Water model   Worst bond error       Bond error below 1    Largest distance from   Worst centre
                                     LSB                   double precision        of mass shift
============  =====================  ====================  ======================  =============
TIP3P         2.49                   70 %                  1.79                    0.94
SPC           3.00                   67 %                  1.64                    0.90
============  =====================  ====================  ======================  =============

The bond error is the largest of the three distance errors of a water.
Rounding the inputs and the corrections to displacement LSBs alone already
gives a worst bond error of about 2.1 LSB. The distance is measured to a
double-precision solution of the same construction on the same old and new
positions. The script tests/unit/settle/check_accuracy.py repeats the run and
fails above 3.5 LSB. Every figure stays well below a relative error of 1e-4
on a 0.1 nm bond, which is about 10 LSB.

6.8 Implementation
==================

The datapath is one modulo-scheduled pipeline with an initiation interval of
eight cycles. A one-hot phase counter selects, in each of the eight cycles,
the operands of 19 multiply-accumulate lanes and of the shared root unit.
Every lane keeps its own registered copy of the phase, so that its operand
select starts from a register with a small load, and the select is a flat
one-hot multiplexer. Ten lanes build the frame and the projections, six
compute the angles and the turned positions, and three take the corrections
back to the laboratory frame. Each lane multiplies, accumulates, then rounds
and saturates.

The lanes have four widths, listed in the following table. The six angle
lanes form their product in two halves, because a whole 22 by 23 bit product
behind the operand select would leave no margin of the clock for placement.

==========================================  =====  ===========  ==============================
Lanes                                       Count  Operands     Product
==========================================  =====  ===========  ==============================
Z, X, Zn, Xn                                3      22 by 20     One product
Squared lengths of Z and X                  1      18 by 18     One product
Angles, alpha, beta, gamma, turned values   6      22 by 23     Two half products, then summed
Y, projections, a1                          6      22 by 18     One product
Return to the laboratory frame              3      18 by 18     One product
==========================================  =====  ===========  ==============================

The root unit takes seven inputs in every eight cycles and has a latency of
nine cycles. Every intermediate value is written at a fixed phase into a
register behind a phase clock gate and copied forward at the same phase while
it is still needed. The first read and the old-position recovery use three
32 by 17 bit products, and the write-back three 22 by 25 bit products, each
formed in one cycle from registered operands, in pipelines of their own.

Synthesis of the unit alone at the slow corner, as an estimate without
placement, gives about 62,600 cells, 11,800 of them registers, and meets the
1.176 ns clock. With every register kept and a 1.076 ns clock it comes within
1 ps of timing, so about 100 ps of the period are left for placement. The six
angle lanes account for about 11,900 cells, the other thirteen lanes for about
16,500, the first read and the write-back for about 16,000, and the copies of
intermediate values for most of the remaining registers.

6.9 Verification
================

The unit testbenches in tests/unit/settle compare the RTL with the model.
make_cases.py writes 150 thermal waters, 10 waters with coincident, distant,
collinear and near-limit positions and random non-water entries, and 15,505
root-unit vectors covering the corners of section 6.5.4, every table edge and
random inputs for every use. settle_rsqrt_tb checks the root unit alone, and
settle_tb runs the whole unit with grants high and with grants held low for
runs of up to 40 cycles. run.sh builds and runs both with Verilator.
