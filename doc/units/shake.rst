.. ============================================================================
.. shake.rst  SHAKE/RATTLE engine specification
.. ============================================================================

======================
5. SHAKE/RATTLE Engine
======================

The SHAKE/RATTLE engine (``shake_engine``) holds the bonds of hydrogen-bond
groups at their reference lengths during phase 2 of a step. It works on
batches of whole groups. A batch is loaded from the position and velocity
banks into a 16-entry scratch file, its bonds are corrected iteratively in the
scratch file until the largest residual of an iteration is below the
programmed tolerance or 16 iterations have run, and the batch is then written
back with the position correction and the matching velocity correction of
every atom. The engine runs beside the SETTLE unit, on atoms disjoint from the
waters.

Corrections run along the bond vectors of the previous step (the old bond
vectors), which the engine recovers at load from the drifted positions and
velocities. The result of every batch is defined bit for bit by the reference
model ``model/shake.py``, which corrects the groups one after the other in
topology order (Gauss-Seidel). The hardware interleaves the groups of a batch
and reaches the same result, because groups share no atoms.


5.1 Ports
=========

All ports are synchronous to ``clk`` (``core_clk``). The parameter inputs
are held stable by the step controller from ``start`` to ``done``. The ports
are listed below.

===================== ===== ===== ================================================
Port                  Dir   Width Function
===================== ===== ===== ================================================
``clk``               in    1     Core clock
``rst_n``             in    1     Synchronized core reset, active low
``scan_en``           in    1     Test enable of the clock gates
``start``             in    1     One-cycle pulse, starts the engine's phase 2
``done``              out   1     One-cycle pulse, the last batch is stored
``group_base``        in    8     TOPO address of the first group entry
``group_count``       in    9     Number of group entries, 0 to 256
``tolerance``         in    24    TOL, LSB 2^-24 nm^2
``dt_q``              in    16    DT_Q, time step in ps times 2^24
``inv_dt``            in    24    INV_DT, 1/dt in 1/ps, Q16.8
``kick_coef``         in    384   KC[t] at bits [t*24 +: 24], t = 0 to 15
``t_req``             out   1     TOPO read request
``t_gnt``             in    1     TOPO read grant
``t_addr``            out   8     TOPO read address
``t_valid``           in    1     TOPO read data valid
``t_data``            in    64    TOPO read data
``b_req``             out   1     BPAR read request
``b_gnt``             in    1     BPAR read grant
``b_addr``            out   6     BPAR read address
``b_valid``           in    1     BPAR read data valid
``b_data``            in    28    BPAR read data
``bank_rd_req``       out   1     Atom read request
``bank_rd_gnt``       in    1     Atom read grant
``bank_rd_atom``      out   9     Atom index of the read
``bank_rd_valid``     in    1     Atom read data valid
``bank_rd_pos``       in    128   Position word read
``bank_rd_vel``       in    128   Velocity word read
``bank_wr_req``       out   1     Atom write request
``bank_wr_gnt``       in    1     Atom write grant
``bank_wr_atom``      out   9     Atom index of the write
``bank_wr_mask``      out   2     Words written, {velocity, position}, always 2'b11
``bank_wr_pos``       out   128   Position word written
``bank_wr_vel``       out   128   Velocity word written
``res_valid``         out   1     One-cycle pulse, one per batch
``res_value``         out   24    Largest residual of the batch's last iteration
``iter_cap``          out   1     Set when a batch ends unconverged at 16 iterations
``iterations``        out   16    Iterations of all batches since ``start``
===================== ===== ===== ================================================

The parameter ``LANES`` (1 or 2, default 1) sets the number of bond lanes.
The port list does not depend on it.

After reset the outputs ``done``, ``res_valid``, ``iter_cap``, ``iterations``
and the four request outputs (``t_req``, ``b_req``, ``bank_rd_req`` and
``bank_wr_req``) are 0. A ``start`` while the engine runs is ignored.


5.2 Data in memory
==================

5.2.1 Group entries
-------------------

The host places the hydrogen-bond groups in TOPO at ``group_base`` to
``group_base + group_count - 1``, with addresses taken modulo 256. Each entry
holds one heavy atom X and one to three hydrogens, with the BPAR index of each
bond X-H. The fields are given in the next table.

========== ================================================================
Bits       Field
========== ================================================================
[8:0]      Heavy atom X
[17:9]     Hydrogen H1
[26:18]    Hydrogen H2
[35:27]    Hydrogen H3
[37:36]    Hydrogen count n, 1 to 3
[43:38]    BPAR index of bond X-H1
[49:44]    BPAR index of bond X-H2
[55:50]    BPAR index of bond X-H3
[61]       Batch end mark
[63:62]    Kind, 2'b10 for a hydrogen-bond group
========== ================================================================

An entry whose kind is not 2'b10, or whose hydrogen count is 0, is skipped.
It loads no atom, and its batch end mark has no effect. Fields of hydrogens
beyond the count are not read.

5.2.2 Batches
-------------

The entries are taken in address order. A batch is the run of groups up to
and including the first group that carries the batch end mark. A batch also
ends after the last entry of the region, and before a group whose atoms
(1 + n) do not fit into the entries that remain of the 16 in the scratch
file. That group then opens the next batch. A batch therefore holds at most
16 atoms and 12 bonds, and at most 8 groups.

Within a batch, atoms and bonds are numbered in load order, the heavy atom
of each group before its hydrogens. Heavy atoms take the scratch entries
from 0 upwards and hydrogens take them from 15 downwards, so that heavy atom
k of the batch lies in entry k and the hydrogen of bond b in entry 15 - b.
Because a batch holds at most 8 heavy atoms and 12 hydrogens, heavy atoms
always lie in entries 0 to 7 and hydrogens in entries 4 to 15.

5.2.3 Bond parameters
---------------------

A BPAR word holds the reference length and the reduced-mass factor of a kind
of bond. Its fields are given in the next table.

========== ============ ===================================================
Bits       Field        Meaning
========== ============ ===================================================
[11:0]     G            Reduced-mass factor, unsigned, see section 5.3.5
[27:12]    D0SQ         Square of the reference length, LSB 2^-21 nm^2
========== ============ ===================================================


5.3 Arithmetic
==============

The functions ``rnd``, ``sat`` and ``disp`` and the number formats of
positions, velocities and displacements are those of the ICU Specification,
section Arithmetic. All products are exact before rounding. Every intermediate
result is held in the width stated, so no other rounding or wrap occurs. For
an atom a, ``type(a)`` is bits [99:96] of its position word.

5.3.1 Load
----------

Every atom of the batch is read once. Its position word gives x' and its
type, and its velocity word gives v'. The old position of each component c
is recovered as the integrator's drift taken back::

    x_old[c] = sat(x'[c] - sat(rnd(v'[c] * DT_Q, 24), 32), 32)

For every bond, with i the heavy atom and j the hydrogen, the old bond vector
is kept as three 24-bit displacements::

    r_old[c] = disp(x_old_i[c] - x_old_j[c])

The scratch entry of each atom starts at x', and the bond takes D0SQ and G
from its BPAR word and the weights ``W_i = KC[type(i)]`` and
``W_j = KC[type(j)]``.

5.3.2 Bond correction
---------------------

One correction of a bond reads the current scratch positions x_i and x_j and
computes the following, in this order::

    r[c]  = disp(x_i[c] - x_j[c])                          24 bits
    rr    = sat(rnd(r[0]^2 + r[1]^2 + r[2]^2, 16), 25)     LSB 2^-24 nm^2
    s     = (D0SQ << 3) - rr                               25 bits signed
    e     = min(|s|, 2^24 - 1)                             residual, 24 bits
    h     = sat(rnd(s * G, 4), 24)
    a_i   = sat(rnd(h * W_i, 22), 24)
    a_j   = sat(rnd(h * W_j, 22), 24)
    c_i[c] = rnd(a_i * r_old[c], 24)
    c_j[c] = rnd(a_j * r_old[c], 24)
    x_i[c] = sat(x_i[c] + (c_i[c] << 4), 32)
    x_j[c] = sat(x_j[c] - (c_j[c] << 4), 32)

Both positions are written back to the scratch file. The corrections c_i and
c_j are displacements (LSB 2^-20 nm) and lie within 23 bits signed, so they
need no saturation. The heavy atom moves along +r_old and the hydrogen along
-r_old.

5.3.3 Iterations and convergence
--------------------------------

One iteration corrects every bond of the batch once. The reference order is
group by group in load order, and within a group X-H1, X-H2, X-H3. Each bond
uses the positions left by the bonds before it. The iteration's residual is
the largest e of its bonds, and the corrections of every bond of the
iteration are applied, whatever its residual.

An iteration converges when its residual is below TOL (``e < TOL`` for every
bond). The batch stops after the iteration that converges, with that
iteration's corrections applied, or after the 16th iteration. A batch whose
16th iteration does not converge ends unconverged. With TOL = 0 every batch
runs 16 iterations and ends unconverged.

5.3.4 Store
-----------

At store every atom of the batch gets its corrected position x_new from the
scratch file, and its velocity is corrected by the distance moved::

    v_new[c] = sat(v'[c] + sat(rnd(sat(x_new[c] - x'[c], 24) * INV_DT, 8), 32), 32)

x' and v' are the values read at load, and the bank still holds them at
store. The position word is written as {tag, x_new} and the velocity word as
{spare, v_new}, where tag and spare are bits [127:96] of the words as read.
An atom that no bond moved is written with unchanged values.

5.3.5 Host parameters
---------------------

The host derives D0SQ, G and TOL from the physical values. For a bond of
length d0 in nm between a heavy atom of type t_i and a hydrogen of type t_j::

    D0SQ = min(65535, round(d0^2 * 2^21))
    G    = min(4095, round(2^46 / (D0SQ * (KC[t_i] + KC[t_j]))))

With these values the correction moves the two atoms by the mass-weighted
share of the SHAKE step, in which the product r(t)·r' of the classical
algorithm is replaced by d0^2. KC[t] is dt/(2 m_t) times 2^32, so G depends
on the time step. At dt = 2 fs, G is about 610 for C-H (0.109 nm), 720 for
N-H (0.101 nm) and 810 for O-H (0.0957 nm). It stays below 4095 for time steps
down to about 0.5 fs.

The tolerance is set from the relative tolerance on the bond length (tol)
and the shortest bond of the region::

    TOL = round(2 * tol * d0_min^2 * 2^24)

A relative tolerance of 1e-4 with O-H bonds of 0.0957 nm gives TOL = 31.


5.4 Operation
=============

5.4.1 Step
----------

``start`` clears ``iter_cap`` and ``iterations`` and starts reading the
group entries. The engine then runs its batches one after the other. Each
batch passes through load, iterations and store. After the store of the last
batch the engine raises ``done`` for one cycle and goes idle. With no usable
group entry in the region, ``done`` follows ``start`` after the entries have
been read.

5.4.2 Load
----------

The engine reads the group entries ahead of use, up to four at a time, and
keeps them for the following batch where they pass the end of the current
one. For each group it reads the heavy atom and then the hydrogens from the
banks, one read per atom, and the BPAR word of each bond. The scratch entry
of an atom is written when its read data returns, and the old bond vector of
a bond when the old positions of both its atoms are known. The iterations
start when every read of the batch has returned and every old bond vector and
BPAR word is in place.

5.4.3 Iterations and results
----------------------------

After the last iteration of a batch the engine gives one ``res_valid`` pulse
with ``res_value`` equal to that iteration's residual (section 5.3.3), before
the batch is stored. If the batch ended unconverged, ``iter_cap`` is set in
the same cycle and stays set until the next ``start``. ``iterations`` counts
every iteration of every batch since ``start`` and increases by one at the end
of each iteration. All three are stable from ``done`` until the next
``start``.

5.4.4 Store
-----------

The store begins when every correction of the last iteration is in the
scratch file. Every atom of the batch is read again, its velocity corrected
(section 5.3.4) and both words written back with ``bank_wr_mask`` = 2'b11. The
next batch is loaded after the last write of the store is granted.


5.5 Bond lane
=============

5.5.1 Issue order
-----------------

The lane issues one bond per cycle at most. Within an iteration the bonds go
in the issue order of the batch, which takes the first bond of every group in
group order, then the second bond of every group that has one, then the
third. For a batch of four XH3 groups G0 to G3 the order is G0-H1, G1-H1,
G2-H1, G3-H1, G0-H2, and so on, so that bonds that share a heavy atom are
four issue slots apart. Bonds of one group keep their order. The next
iteration starts again at the first bond of the issue order.

Because groups share no atoms, a bond sees the same positions in the issue
order as in the reference order, and the results are those of section 5.3.

5.5.2 Pipeline
--------------

A bond passes the stages given in the next table. Stage n is entered n
cycles after issue.

====== =====================================================================
Stage  Work
====== =====================================================================
0      Issue. The bond's heavy atom is compared with the heavy atoms and
       its hydrogen with the hydrogens of every bond in stages 1 to 9, and
       of the bond in stage 10 for forwarding
1      Scratch read of x_i (entries 0 to 7) and x_j (entries 4 to 15),
       with the forwarding multiplexer
2      Bond vector r, rounded and saturated to 24 bits
3      Squares of the three components
4      rr, summed, rounded and saturated
5      Residual s and its magnitude e
6      e to the iteration's maximum and tolerance test, h
7      Partial products of h * W_i and h * W_j
8      a_i and a_j
9      Partial products of a_i * r_old and a_j * r_old
10     Scratch read of x_i and x_j, corrected positions
11     Scratch write, source of forwarding
====== =====================================================================

5.5.3 Hazards and forwarding
----------------------------

A bond whose atom is written by a bond in stages 1 to 9 waits in stage 0
until that bond reaches stage 10. The two bonds are then issued ten cycles
apart, and the waiting bond takes the corrected value from the stage-11
register of the other one through the forwarding multiplexer. A bond issued
more than ten cycles after the writer reads the scratch file. The stage-10
read returns the same value as the stage-1 read, because no bond in flight
writes the atoms of another bond in flight. The results therefore never
depend on the timing of issue, stalls or bank grants.

5.5.4 Iteration turnaround
--------------------------

The residual of a bond reaches the iteration's maximum in stage 6. The next
iteration issues its first bond seven cycles after the last bond of the
iteration, when its atoms are not in flight, and ten cycles after the bond
that last wrote one of its atoms otherwise. The turnaround from the last
issue to the next iteration's first scratch read is therefore 8 to 11
cycles, within the specification's 13.


5.6 Memory access
=================

5.6.1 Requests
--------------

Each of the three channels (atom read, TOPO read, BPAR read) and the atom
write carries at most one request at a time. A request is held with its
address and data stable until the cycle in which its grant is high, and read
data is taken in the cycle where the channel's valid is high, ``RD_LAT``
cycles after the grant. The engine never depends on a grant arriving within
a bounded time.

5.6.2 Store retries
-------------------

The old position recovery of the load and the velocity correction of the
store run in a pipeline of four register stages that stops while a write
waits for its grant. Their products are formed on the twelve multipliers of
stage 9 of the first lane, which carries no bond during load and store. At
load each component of v' is split into its low 24 bits and its upper bits,
each multiplied by DT_Q, and at store the distance moved is multiplied by
the two 12-bit halves of INV_DT. The partial products are summed exactly
before rounding, so the results are those of section 5.3. Read data that
returns while the pipeline is stopped is dropped, and the atom is read again
later. No atom is written before its store read has been taken, and atoms of
one batch are written in an order that depends on grants. Reads have no
effect on the banks, so the data written is the same in every case.


5.7 Cycle counts
================

The figures below hold with every grant given in the cycle of its request.
A batch of four XH3 groups (16 atoms, 12 bonds) takes the cycles given in the
next table.

============================================= =================================
Part                                          Cycles
============================================= =================================
Load, first atom read to the first issue      24
One iteration, issue to issue                 30
Last iteration, first issue to store start    36
Store, first read to the next batch's load    25
Batch with six iterations                     235
============================================= =================================

The first batch of a step takes five cycles more, for the first group entry.

The stated load of eight such batches at six iterations therefore takes about
1,880 cycles, and about 1,970 with 5% for bank conflicts. A typical batch of
realistic groups converges in three iterations (section 5.10), which takes
about 145 cycles.


5.8 Two lanes
=============

With ``LANES`` = 2 the engine issues up to two bonds per cycle, the next two
of the issue order. The second is held when one of its atoms is an atom of
the first, or is written by a bond in flight in either lane, and it never
issues before the first. The scratch file then has a heavy-atom and a
hydrogen read port for each lane in each of stages 1 and 10 and the same two
write ports for each lane in stage 11, and forwarding selects among the
stage-11 registers of both lanes. The
results are the same as with one lane.


5.9 Host rules
==============

Every atom of a group must be distinct, and no atom may appear in two groups
of one step or in a water of the step. If an atom appears twice among the
groups of a step, its final position and velocity are unspecified, and the
other atoms are unaffected.


5.10 Convergence
================

Convergence was checked with the reference model on realistic groups (CH3,
NH2 and OH with C-H 0.109 nm, N-H 0.101 nm and O-H 0.0957 nm, masses 1.008 to
15.999 amu, dt = 2 fs), each group moving as a rigid body at 300 K before the
step and then kicked by random forces. The tolerance is 1e-4 relative with
TOL = 31. The results of 200 batches of four groups for each force level are
given in the next table.

=================== =================== =================== ===================
Force per component Largest length      Iterations          Largest length
(standard dev.)     error before        (batches)           error after
=================== =================== =================== ===================
300 kJ/mol/nm       4.9e-2              2 (2), 3 (198)      1.4e-5
1000 kJ/mol/nm      1.5e-1              3 (155), 4 (45)     1.4e-5
3000 kJ/mol/nm      4.2e-1              3 (6), 4 (180),     1.4e-5
                                        5 (14)
=================== =================== =================== ===================

The iteration count includes the converging iteration, in which every
residual is already below TOL. The script
``tests/unit/shake/convergence.py`` repeats the check.
