.. ============================================================================
.. spec.rst  ICU specification, floorplan and clocking
.. ============================================================================

#################
ICU Specification
#################


=========
1. Design
=========

The integration and constraint unit (ICU) advances the atoms of one region of
a molecular dynamics node by one velocity Verlet time step at a time. A copy
holds up to 512 atoms. The macro is hardened once in ASAP7, and the node
places eight copies in a column beside its force tiles, abutted north to
south, so that all copies of the column share one layout.

In each step a copy takes the forces of its atoms from the on-chip network on
the west edge, applies the half kicks and the drift, constrains the rigid
waters with SETTLE and the hydrogen-bond groups with SHAKE/RATTLE, and returns
the new positions on the west edge. The kinetic energy and the largest
constraint residual of the copy travel north along a reduction chain that
combines the totals of the column. The network's 256-bit position multicast
ring crosses each copy from south to north through two register stages. A
host configures the copy and starts each step through an AHB-Lite slave port
on the east edge.

The work is shared by the units listed below.

======================= =================================================== ======================
Unit                    Function                                            Rate
======================= =================================================== ======================
Integrator              Both half kicks, with a per-type mass coefficient   One atom a cycle
                        and the thermostat scale factor, then the drift
SETTLE pipeline         Analytic solution of each rigid water, with its     One water in 8 cycles
                        own reciprocal square root
SHAKE/RATTLE engine     Iterative constraint of the hydrogen-bond groups    One bond a cycle
                        on a 16-entry standard-cell scratch file with       for each lane
                        address-match forwarding
Reduction unit          Kinetic energy sum, residual maximum, chain word    One atom a cycle
Stream controller       Force stream in, position stream out                One word a cycle
Register block          AHB-Lite registers, memory window, interrupt        One access at a time
======================= =================================================== ======================

A bank arbiter shares the four position and velocity memories between the
units, and two pipeline register stages carry the ring. All units but the
register block run on ``core_clk`` at 850 MHz, and the register block runs on
``fab_clk`` at 500 MHz.

The pRISC accelerator description (Appendix A, General Presentation) builds
its sums with a reduction network of logarithmic depth. In a column of eight
abutted copies a chain through the shared edges gives the same totals without
wiring outside the copies, and it leaves the end of a copy's step independent
of its neighbours.


=========
2. Levels
=========

Two levels are signed off. Their names are kept by the limits of the
specification.

============ ============ ===========================================================
Level        Top module   Contents
============ ============ ===========================================================
``icu``      ``icu``      The macro, with its six units and six SRAMs, implemented
                          flat
``icu_pair`` ``icu_pair`` Two ``icu`` copies abutted north to south, for the check of
                          the shared edge
============ ============ ===========================================================

In ``icu_pair`` the south copy's ports carry the prefix ``c0_`` and the north
copy's the prefix ``c1_``. The ring and chain outputs of ``c0`` join the ring
and chain inputs of ``c1`` inside the pair. Each copy keeps its own clock,
reset, AHB-Lite, scan and stream ports. The two copies stand abutted inside a
margin of 2.304 um, and each port of the pair lies on the pair's edge in line
with its copy's pin. The pair's constraints name one clock ``core_clk`` on both
copies' core clock ports, and apply between them the port skew of section
15.2.


===========================
3. Clocks, resets and modes
===========================

3.1 Clocks
==========

Both clocks enter on the east edge and are asynchronous to each other.

============ ============= =============== ================== ==============================
Clock        Mode ``func`` Mode ``shift``  Setup / hold       Logic
                                           uncertainty
============ ============= =============== ================== ==============================
``core_clk`` 1.176 ns      10 ns           35 ps / 8 ps       All units but the register
                                                              block, the six SRAMs, the ring
                                                              and the chain
``fab_clk``  2.000 ns      10 ns           60 ps / 8 ps       Register block and ``irq``
============ ============= =============== ================== ==============================

Data cross between the clocks only through the command path and the result
path of the register block, whose request and acknowledge bits pass two-flop
synchronizers while the data wait in registers without reset. The interface
specification, section 3, describes both paths.

3.2 Modes
=========

The macro has two modes.

========== ============= =========== ========================================================
Mode       ``scan_mode`` ``scan_en`` Behaviour
========== ============= =========== ========================================================
``func``   0             0           Both clocks at their functional periods
``shift``  1             1           Both clocks at 10 ns, reset synchronizers bypassed,
                                     all clock gates open through their test enable
========== ============= =========== ========================================================

3.3 Resets
==========

The three resets enter on the east edge and are active low. Each is
synchronized into the clock domains that use it by two plain flip-flops
that sample the reset pin as data. Assertion and release therefore both
reach running logic at a clock edge and not inside a register's setup window,
and the reset pins have no timing relation to either clock. In mode
``shift`` the synchronizers pass the pins through.

The synchronized resets and the logic that each one holds are given below.

============== ============ ===========================================================
Reset pin      Domain       Logic held in reset
============== ============ ===========================================================
``core_rst_n`` ``core_clk`` The units, the bank arbiter, the step controller and the
                            core side of the command and result paths
``core_rst_n`` ``fab_clk``  Marks the core as in reset for the register block, and
                            holds the fabric side of both paths
``fab_rst_n``  ``fab_clk``  The register block and the fabric side of both paths
``fab_rst_n``  ``core_clk`` The core side of both paths
``net_rst_n``  ``core_clk`` The valid bits of the two ring stages and the chain's edge
                            registers
============== ============ ===========================================================

All registers use their synchronized reset synchronously, because the ASAP7
scan flip-flops have no asynchronous reset. The registers that hold the data
of a crossing have no reset, and wide datapath registers guarded by a valid
bit have none either.

A reset of one domain alone acts as follows. A core reset abandons a running
step and leaves the memories as the step had written them. The ring, the
chain's edge registers and the register block keep running, and the chain
passes all chain words through the copy unchanged. A fabric reset clears the
register block and both ends of the crossing paths, while the units and a
step in progress keep running. A reset on ``net_rst_n`` clears only the ring
and chain valid bits, so words in flight through the copy are lost and the
units are not affected. The outcome at the registers of each case is given
in the interface specification, section 6.

No port takes a transfer while the logic behind it is in reset. The stream
ports hold ready and valid low during a core reset, the ring and chain inputs
are not taken during a net reset, and the AHB-Lite port answers an access
that meets a fabric reset as the interface specification, section 6.4,
describes. The chain's pass-through choice and the core's reset are
driven by the same synchronized signal, so a chain word is passed or combined
as a whole.


=============
4. Arithmetic
=============

The reference model and the RTL agree bit for bit on all formulas of this
section and of the unit sections that follow.

4.1 Number formats
==================

All quantities are two's complement unless they are marked unsigned.

==================== ====== ====================== =================================
Quantity             Bits   LSB                    Range
==================== ====== ====================== =================================
Position             32     2^-24 nm               +-128 nm
Velocity             32     2^-24 nm/ps            +-128 nm/ps
Force                32     2^-12 kJ/mol/nm        +-524,288 kJ/mol/nm
Displacement         24     2^-20 nm               +-8 nm
Squared length       25     2^-24 nm^2             0 to 1 nm^2
Residual magnitude   24     2^-24 nm^2             0 to 1 nm^2, unsigned
Kinetic energy       32     2^-8 kJ/mol            0 to 16,777,216 kJ/mol, unsigned
==================== ====== ====================== =================================

The host writes the step parameters in the scaled forms given below, with the
time step dt in ps and the mass m of atom type t in amu.

============== ====== ============================== ============================================
Parameter      Bits   Value                          Note
============== ====== ============================== ============================================
KC[t]          24     dt / (2 m) x 2^32, unsigned    Half-kick coefficient, m above 0.26 amu at 2 fs
LAMBDA         24     lambda x 2^22, unsigned        Thermostat scale factor, Q2.22
DT_Q           16     dt x 2^24, unsigned            dt up to 3.9 fs
INV_DT         24     (1 / dt) x 2^8, unsigned       Q16.8
HALF_MASS[t]   16     (m / 2) x 2^8, unsigned        m below 512 amu
TOL            24     2^-24 nm^2, unsigned           SHAKE tolerance on the residual
============== ====== ============================== ============================================

4.2 Rounding and saturation
===========================

Two functions are used throughout. ``rnd`` divides by a power of two and
rounds to nearest with ties away from zero, and ``sat`` clamps to a signed
width. All 32-bit results are saturated to 32 bits. A position difference
becomes a displacement through ``disp`` and returns to position units by a
left shift of 4.

::

    rnd(x, n) = x >= 0 ? (x + 2^(n-1)) >> n : -((-x + 2^(n-1)) >> n)    n >= 1
    sat(x, w) = min(max(x, -2^(w-1)), 2^(w-1) - 1)
    disp(d)   = sat(rnd(d, 4), 24)                                      d a 32-bit difference

4.3 Kick and drift
==================

The integrator applies the closing half kick of the previous step, the
thermostat scale, the opening half kick of this step and the drift, per
component, with t the type of the atom. Both half kicks use the force of this
step, which belongs to the positions at the start of the step. The first-step
bit drops the closing half kick, because the loaded velocities are then
on-step velocities.

::

    dv = sat(rnd(f * KC[t], 20), 32)
    v1 = FIRST_STEP ? v : sat(v + dv, 32)
    v2 = sat(rnd(v1 * LAMBDA, 22), 32)
    v3 = sat(v2 + dv, 32)
    dx = sat(rnd(v3 * DT_Q, 24), 32)
    x' = sat(x + dx, 32)

The integrator writes x' as the new position and v3 as the new velocity.

4.4 Constraint corrections
==========================

SETTLE and SHAKE/RATTLE recover the position of an atom before the drift from
the values written by the integrator, per component::

    x_old = sat(x' - sat(rnd(v' * DT_Q, 24), 32), 32)

Each position correction of a constrained atom comes with its velocity
correction (the position stage of RATTLE). With x' the position before the
constraint and x_new the position after it, per component::

    v_new = sat(v' + sat(rnd(sat(x_new - x', 24) * INV_DT, 8), 32), 32)

The bond arithmetic of SHAKE/RATTLE, from the residual to the corrections
along the old bond vector, is defined in section 5, and the
arithmetic of a water in section 6.

4.5 Kinetic energy
==================

The kinetic energy is summed in phase 3 over the constrained half-step
velocities, one atom a cycle. The on-step kinetic energy is the mean of two
successive sums, which the host forms.

::

    vr_c     = sat(rnd(v_c, 8), 24)                 for c = x, y, z
    sq       = vr_x^2 + vr_y^2 + vr_z^2             unsigned, 49 bits
    ke_atom  = rnd(sq * HALF_MASS[t], 32)
    KE       = saturating unsigned 32-bit sum of ke_atom, LSB 2^-8 kJ/mol

4.6 Convergence
===============

An iteration of a SHAKE/RATTLE batch converges when the largest residual
magnitude of its bonds is below TOL. A batch stops after the iteration that
converges or after 16 iterations. A batch that ends at 16 iterations without
converging sets ITER_CAP in the step's status. The residual maximum of the
step is the largest residual magnitude of the last iteration of any batch.

.. include:: units/shake.rst

.. include:: units/settle.rst

.. include:: units/datapath.rst


===========
8. Memories
===========

8.1 Macros
==========

The six memories are single-port ASAP7 macros on ``core_clk``, each behind a
wrapper that registers its read data at the macro's pin edge.

======== ==================== ================ ========== ================================================
Memory   Macro                Size (um)        Words      Contents
======== ==================== ================ ========== ================================================
P0, P1   ``fakeram_256x128``  16.72 x 84.00    256 x 128  Positions and tags, atom a in bank a[0], word
                                                          a[8:1]
V0, V1   ``fakeram_256x128``  16.72 x 84.00    256 x 128  Velocities, same banks and words as P
TOPO     ``fakeram_256x64``   16.72 x 42.00    256 x 64   Water entries and hydrogen-bond group entries
BPAR     ``fakeram7_64x28``   14.63 x 6.00     64 x 28    Bond reference length and reduced-mass factor
======== ==================== ================ ========== ================================================

The six macros cover 6,408 um^2. P and V of one bank share their address, so
one access reads or writes both words of an atom. The kit's timing views of
these macros are typical only. Figures that rest on them are estimates, and
the macros are derated by 10% in all timing analyses. The kit has no
behavioural model of ``fakeram7_64x28``, so the project writes a model for
each macro, with plain writes.

8.2 Words
=========

The position and velocity words have the fields given below.

============ ================================ ================================
Bits         Position word                    Velocity word
============ ================================ ================================
[31:0]       x                                vx
[63:32]      y                                vy
[95:64]      z                                vz
[99:96]      Atom type                        Spare, written back as read
[108:100]    Atom index                       Spare
[117:109]    Group or water index             Spare
[127:118]    Zero                             Spare
============ ================================ ================================

A TOPO entry describes one water or one hydrogen-bond group, as follows.

============ ================================ ================================
Bits         Water (kind 2'b01)               Group (kind 2'b10)
============ ================================ ================================
[8:0]        Oxygen                           Heavy atom X
[17:9]       H1                               H1
[26:18]      H2                               H2
[35:27]      Zero                             H3
[37:36]      Zero                             Hydrogen count, 1 to 3
[43:38]      Zero                             BPAR index of bond X-H1
[49:44]      Zero                             BPAR index of bond X-H2
[55:50]      Zero                             BPAR index of bond X-H3
[61]         Zero                             Batch end mark
[63:62]      Kind                             Kind
============ ================================ ================================

Kinds 2'b00 and 2'b11 are unused. The host places the waters at WATER_BASE and
the groups at GROUP_BASE. A batch is the run of groups up to and including
one with the batch end mark, and holds at most 16 atoms and 12 bonds. Section
5 gives the further cases that end a batch. Waters and
groups share no atoms.

Each entry covers at least two atoms, so any 512-atom region fits the 256
entries of TOPO. The stated load of section 10 uses 128 water entries and 32
group entries.

8.3 Bond parameters
===================

A BPAR word holds the reference length and the reduced-mass factor of one
kind of bond.

========== ====== ====================================================
Bits       Field  Meaning
========== ====== ====================================================
[27:12]    D0SQ   Squared reference length, unsigned, LSB 2^-21 nm^2
[11:0]     G      Reduced-mass factor, unsigned, scaled as section 5
                  gives
========== ====== ====================================================

8.4 Access
==========

The bank arbiter offers each requester a read channel and a write channel,
with one access for each bank and cycle. Read data return three cycles after
the granted cycle, in order. Writes win over reads in the same bank and
cycle, and a read granted after a write to the same atom returns the written
word. A requester holds its request until it is granted. TOPO and BPAR have
one read channel each, with the same latency.

The requesters of each phase of the step are listed below.

========== ============================================ ==========================================
Phase      Requesters                                   Order
========== ============================================ ==========================================
1          Integrator                                   Write-back before the next read
2          SHAKE/RATTLE and SETTLE                      Writes first, then reads, SHAKE before
                                                        SETTLE. TOPO reads SHAKE before SETTLE
3          Stream-out reader                            In atom order
Idle       Memory window                                One command at a time
========== ============================================ ==========================================


=======
9. Step
=======

9.1 Start
=========

The host loads the memories through the window, writes the step parameters
and writes START. START reaches the core behind all earlier commands, and
the core then copies its parameter set to the working set of the step. The
working set stays fixed until the step ends, so parameter writes during a
step apply from the next one.

9.2 Phases
==========

A step runs in three phases.

1. Kick and drift. The integrator reads the position and velocity words of
   each atom in atom order, takes the atom's force word from ``force_in``,
   and writes both words back. The distance from a read to the write of the
   same atom is odd, so an unbroken stream alternates between the banks and
   does not meet its write-back. Reads of even atoms issue only in even
   cycles and reads of odd atoms only in odd cycles, counted from the
   integrator's start, so a gap in the force stream costs at most one cycle
   and never brings a read onto the bank of a write. A read that slips one
   cycle at each conflict, as first planned, turned every later write into a
   new conflict, about a hundred a step at 10% force gaps. A force word
   whose atom index or step parity does not match the expected atom is
   dropped and counted.
2. Constrain. SETTLE and SHAKE/RATTLE run at the same time on disjoint atoms
   and share the four banks through the arbiter. SETTLE takes one water in
   eight cycles. SHAKE/RATTLE loads one batch at a time into its scratch file,
   recovers the old positions and old bond vectors, iterates over the batch's
   bonds until the convergence rule of section 4.6 stops it, and stores the
   batch back. It interleaves the groups of a batch round robin and keeps the
   order within each group, so the host can write the groups in plain group
   order.
3. Stream out. The stream-out reader reads positions and velocities in atom
   order and sends one position word a cycle on ``pos_out``. The reduction unit
   sums the kinetic energy of the same velocities.

9.3 End of step
===============

At the end of phase 3 the core returns the step's status, kinetic energy sum,
residual maximum, cycle count, dropped force words and SHAKE iterations to the
register block, which raises ``irq`` if enabled. A step that ends with
ITER_CAP set (section 4.6) raises an interrupt cause of its own, so that
the host learns of a capped batch without reading the status after every
step. The end of a step never waits for the chain.

A core reset during a step abandons it after some atoms have been written in
place, and a step repeated on the memories as they stand would advance those
atoms twice. The register block therefore sets STALE together with ABORTED
and answers START with ERROR until the host has loaded the positions and
velocities again and written RELOADED. The interface specification, section
4.3, gives the order of the restart. A step whose end result reaches the
register block in the first cycle of a core reset is aborted in the same
way and raises no DONE cause.

9.4 Chain and ring in the column
================================

The chain runs from the south copy of a column to the north copy. The copy
with CHAIN_HEAD set, normally the southmost copy that takes part, sends its
totals with a count of 1. Each copy above that takes part adds its totals
to the word of the same step tag, and a copy in reset or taking no part
passes the word on. The word that leaves the top copy holds the totals of the
column and the number of copies in them. The chain word and the combining
rules are given in the interface specification, sections 1.3 and 4.2.

The ring is a pass-through of two register stages in each copy. A ring word
takes two cycles to cross a copy, and 16 cycles to cross a column of eight.


================
10. Cycle budget
================

The budget is derived for the stated load of the specification. It has 512
atoms, 128 waters (384 atoms) and 96 hydrogen bonds in 32 groups of four atoms
(128 atoms), and each batch converges in six iterations. ``pos_out_ready``
stays high and cycles spent waiting for force words are excluded. A batch
holds four groups, so there are eight batches of 16 atoms and 12 bonds.

The lane issues the first bond of each of the four groups, then the second,
then the third, so bonds that share a heavy atom are four issue slots apart.
A bond that needs an atom written by a bond in flight waits until it can take
the corrected value, ten cycles after the writer's issue. The 12 bonds of an
iteration therefore issue in cycles 0 to 3, 10 to 13 and 20 to 23, and the
first bond of the next iteration issues at cycle 30, ten cycles after the
last bond of its group. The cycles of one batch follow from the lane's
figures in section 5, as given below.

========= ============================================================ ========
Item      Work                                                         Cycles
========= ============================================================ ========
Load      16 atom reads until the last old bond vector is in place     24
Iterate   Five iterations of 30 cycles, and the sixth to the issue of  174
          its last bond (24)
Drain     The last bond through the lane                               12
Store     16 atoms read again, corrected and written                   23
Batch     As section 5 gives it                      235
========= ============================================================ ========

The parts add up to 233 cycles, and the batch figure of 235 is used below.

The phases of the step add up as follows. The figures of phases 1 and 3 and
of the end of the step are allowances.

=============== ====================================================== ========
Phase           Work                                                   Cycles
=============== ====================================================== ========
Kick and drift  512 atoms and 13 cycles of pipeline                    525
Constrain       8 batches of 235 (1,880) and 5% for bank conflicts     1,974
                with SETTLE. SETTLE alone needs 128 x 8 + 30 = 1,054
                cycles and finishes first
Stream out      512 atoms, read latency (3) and output register (1)    516
End             Parameter capture and end of step                      20
Step                                                                   3,035
=============== ====================================================== ========

The step takes 3,035 cycles (3.57 us at 850 MHz) against the specification's
limit of 3,300 cycles, a margin of 265 cycles or 8%. Each cycle added to the
iteration costs 48 cycles of the step, so the margin covers about five. A
second lane leaves the step nearly unchanged, because the bonds of a group
wait for one another and an iteration of a batch still takes 30 cycles. The
testbench measures the step at the stated load with force words offered each
cycle. Its workload run gives 3,158 cycles for the largest of four steps (53
SHAKE iterations against the 48 of the stated load), counted from the end of
the START transfer to ``irq`` and so including both crossings, against the
limit of 3,300. The built units take ATOM_COUNT + 15 cycles for kick and drift
and ATOM_COUNT + 9 for stream out, 7 cycles more than the allowances above.


========================
11. Iteration turnaround
========================

The turnaround of an iteration runs from the issue of its last bond to the
first scratch-file read of the next iteration, and the specification limits
it to 13 cycles. Counting the last bond's issue as cycle 0, the stages of the
lane give the timeline below.

======= ==================================================================
Cycle   Event
======= ==================================================================
0       Last bond issued, its atoms compared with all bonds in flight
1       Scratch-file read through the forwarding multiplexer
2 to 5  Bond vector, squared length and residual
6       Residual into the iteration's maximum and the tolerance test
7       First bond of the next iteration issued, if no bond in flight
        writes its atoms
8       Its scratch-file read
10, 11  Otherwise, issue ten cycles after the last writer and read
        through forwarding from the writer's scratch-write register
======= ==================================================================

The turnaround is 8 cycles when the next iteration's first bond shares no
atom with a bond in flight, and at most 11 cycles when it must wait for a
forwarded value, which leaves 2 to 5 cycles against the limit. The
forwarding compare and the residual maximum sit on this loop, so a stage
added to either lengthens each iteration by one cycle and cannot be
absorbed by pipelining.


========
12. Size
========

The planned size of the macro is 132,062 instances, the synthesis of the
whole macro at 1.176 ns of the frozen RTL (the make target ``synth``). Six
of them are the SRAMs, so sign-off counts 132,056 cells, 30,224 of them
registers. The cell count was first estimated by unit before the RTL
was written, and the table below sets that estimate against the measured
count. CONSTRAINT_LANES is 1, the setting nearest the specification's
size of about 50,000 cells, because the build is already above it with one
lane. A second lane adds about 22,000 cells to the SHAKE/RATTLE engine.

================ ============================================ ========== ============
Unit             Contents                                     Estimate   Synthesized
================ ============================================ ========== ============
Integrator       Three-component kick and drift               10,000     21,583
SETTLE           Pipeline and reciprocal square root          14,000     56,902
SHAKE/RATTLE     One lane, scratch file, old bond vectors     18,000     31,301
Datapath         Reduction, stream controller, bank arbiter,  4,500      11,116
                 memory wrappers
Ring and chain   Two ring stages, chain edge registers        1,500      775
Register block   AHB-Lite registers, synchronizers,           3,500      8,671
                 step controller, crossings
Top level        Port buffers and ties                        none       1,714
Total                                                         51,500     132,062
================ ============================================ ========== ============

The chain edge registers are counted with the reduction unit. The three
constraint units set the size. SETTLE takes one water every eight cycles,
and a water needs about 121 products, so at least 16 multipliers of 18 to 23
bits run in parallel, and about 12,000 registers hold the waters in flight
through a 103-cycle pipeline. Narrowing the frame and return products to 18
bits, as far as the SETTLE accuracy of 3 displacement LSB allows, took the
unit from 71,100 to 62,600 cells alone. The SHAKE/RATTLE lane issues one bond
a cycle with 24-bit operands, which needs twelve 24 x 12 products, and its
scratch file has four 96-bit read ports. Sharing the lane's multipliers with
the batch load and store took the engine from 39,200 to 33,700 cells alone.
The integrator forms nine 32 x 24 or 32 x 16 products an atom. The
specification's locked limit of 100,000 cells is a ceiling, and the size
check of sign-off allows 1.5 times it, 150,000 synthesized cells. The
planned 132,056 cells lie below it.

=============
13. Floorplan
=============

13.1 Outline
============

The outline is twice as wide as it is tall. Utilization counts the cell area
and the macro area over the core area, and starts at 53%. At the estimate the
core area is (6,700 + 6,408) / 0.53 = 24,730 um^2, which gives a core of
about 222 x 111 um. The height is rounded to an even number of 0.27 um rows,
412 rows or 111.24 um, so that the north and south edges carry the same rail
and abut cleanly. The outline is set from the synthesized cell area and fixed
at RTL freeze. At the first synthesis the cell area of 20,298 um^2 and the
macro area of 6,408 um^2 give a die of 320.76 x 160.38 um with a core of 590
rows, at 52.9% utilization. This outline was fixed when the RTL was frozen
at commit d907be1.

13.2 Bands
==========

The floorplan follows the data flow from west to east. The band widths below
are those of the estimate, and each is set at the first synthesis from its
band's cell area at about 55% local density.

================ ============================================================ =============
Band             Contents                                                     Width (um)
================ ============================================================ =============
West             Stream controller at the edge, integrator                    30
Memory spine     P0, P1, V0, V1 standing, two back-to-back pairs with a       87
                 shared channel between them
East centre      SHAKE/RATTLE lane and scratch file, SETTLE, residual         90
                 maximum, TOPO and BPAR beside the constraint sequencer
East edge        Register block, synchronizers, scan and clock entry          15
================ ============================================================ =============

If the east centre passes 60% local density at placement, SETTLE moves west
of the spine.

13.3 Memory spine
=================

The four 256x128 macros stand with their 84 um side vertical and are centred
vertically. The macros carry their pins on one long edge, so each pair is
placed back to back with its pins facing outward. The spine is then four
macros of 16.72 um and a shared channel of 20 um, 86.9 um in all. The outer
pin edges face the west band and the east centre, and the inner pin edges
face the shared channel. Each pin edge faces at least 15 um of placeable
area, for the port registers, the multiplexers and about five hold buffers for
each input.

13.4 Ring route and edge strips
===============================

The SRAMs block M1 to M4 only, so the ring runs over one pair of the spine on
M5 and M7. Its first stage sits in the strip between the south edge and the
SRAMs, and its second in the strip between the SRAMs and the north edge. The
chain's edge registers share these strips. This keeps the 257-bit bus out of
the channels where the multipliers and the SRAM read paths meet.

The strips are (111.24 - 84) / 2 = 13.6 um tall, 1,180 um^2 each over the
width of the spine. The south strip holds 322 scan flip-flops of the ring and
chain (about 117 um^2) and room for four hold buffers a bit (about 75 um^2),
so it is about 16% full and the north strip less.

An edge carries 322 pins, 257 of the ring and 65 of the chain. On alternate
tracks, 194 pins on M5 take 18.6 um and 128 on M7 take 16.4 um, which fit in
the middle of the pair's 33.4 um width, clear of both SRAM pin edges. The run
between the stages is about 100 um of M5, about 1.9 kOhm and 17 fF, which
costs a few tens of picoseconds with its driver.

13.5 Power grid
===============

Signals use M1 to M7, and M8 and M9 carry only power. The grid has rails on
M1 and M2 and straps on M5 to M9, and the M9 straps are the supply pins. The
vertical straps run through the whole height, so they meet the straps of the
copy above at the same x offsets.

The specification's static drop limit of 3% per rail is shared between the
levels, because their drops add. ``icu`` takes 2% (12.6 mV at 0.63 V) and
``icu_pair`` 1% (6.3 mV), the drop in the pair's metal to the copies'
supply pins. The analysis assumes 3 mW for each 256x128 macro, 2 mW for the
256x64 and 1 mW for the 64x28, 15 mW in all, and takes the logic's power from
the activity of the sustained workload.


============
14. Clocking
============

``core_clk`` enters at the middle of the east edge. A placed trunk of LVT
buffers on M6 and M7, with double width and spacing, carries it about 111 um
to the centre of the core, where the tree starts. The centre lies 55.6 um
from both the north and the south edge, so the balanced tree reaches both
edge strips alike. The north and south edge registers must lie within 10 ps
of each other and of the mean register arrival, and no north edge register
may be clocked more than 10 ps ahead of that mean, because the shared edge
has no common clock path between copies and the south pins' minimum input
delay rests on that bound (section 15.2). The balanced tree meets these
bounds at every corner, so no separate branch is built for the edge
registers. The clock report of each layout checks them at SS, TT and FF and
fails when one is missed.

The insertion delay is at most 350 ps and the skew within 80 ps, at all
register and macro clock pins, including the SRAM clock pins and the ring
registers at both edges. ``fab_clk`` has a small separate tree in the east
band. Clock gates serve wide register groups that load rarely, such as the
ring data, the scratch file, the SETTLE stage registers, the parameter
registers and the idle integrator pipeline.

The figures of the tree are listed below.

============================================== ============ ==================
Figure                                         Target       Measured at SS
============================================== ============ ==================
Insertion delay of ``core_clk``                350 ps max   313.8 ps
Skew of ``core_clk``                           80 ps max    38.7 ps
North against south edge registers             10 ps max    1.8 ps
Edge registers against the mean arrival        10 ps max    5.6 ps
Earliest north edge register ahead of the mean 10 ps max    2.9 ps
Insertion delay of ``fab_clk``                 350 ps max   211.9 ps
============================================== ============ ==================

The measured figures come from the clock report (make clock_report) of the
layout with the scan order by leaf (runs/scan-order.rst). At TT and FF the
earliest north edge register leads the mean by 2.0 and 1.9 ps.


================
15. Port budgets
================

15.1 Budgets
============

The port budgets are counted from the mean clock arrival at the registers of
the copy. The time left inside the copy is the period less the budget and the
setup uncertainty.

=========== ================================= ============ ========= =========
Edge        Ports                             Clock        Budget    Inside
=========== ================================= ============ ========= =========
West        ``force_in_*``, ``pos_out_*``     ``core_clk`` 530 ps    611 ps
South       ``ring_in_*``, ``red_in_*``       ``core_clk`` 410 ps    731 ps
North       ``ring_out_*``, ``red_out_*``     ``core_clk`` 410 ps    731 ps
East        ``ahb_*``, ``irq``                ``fab_clk``  1.0 ns    940 ps
=========== ================================= ============ ========= =========

The scan ports of the east edge have budgets of their own. Scan chains 0 to
14 are clocked by ``core_clk`` and chain 15 by ``fab_clk``.

======================================= ============ ============= ==============
Ports                                   Clock        Mode ``func`` Mode ``shift``
======================================= ============ ============= ==============
``scan_in[14:0]``, ``scan_out[14:0]``   ``core_clk`` 350 ps        3.0 ns
``scan_in[15]``, ``scan_out[15]``       ``fab_clk``  600 ps        3.0 ns
``scan_en``                             both         held at 0     3.0 ns
======================================= ============ ============= ==============

The reset pins are asynchronous. Their paths to the first stage of each
synchronizer are bounded at one ``core_clk`` period (1,176 ps) and have no
hold check.

Each north and south pin meets a register at the edge, so the real paths on
either side of the shared edge are a clock-to-output delay, a few um of wire
and a setup time. Setup across the edge therefore has most of the period to
spare, and only its hold needs care.

15.2 Hold at the shared edge
============================

In the node, neighbouring copies take ``core_clk`` at separate ports through
separate branches, and the two trees share no clock path. The south pins'
minimum input delay is therefore derived from the earliest launch in the
copy below. The symbols are given below.

=========== ==============================================================================
Symbol      Meaning
=========== ==============================================================================
L_N         Insertion delay to the north edge registers of the launching copy
L_m         Mean insertion delay of the receiving copy, the reference of the port budgets
d           OCV derate, 0.05
t_cq        Smallest clock-to-output delay of a north edge register
t_o         Smallest delay from that register to the north pin
S           Maximum ``core_clk`` skew between the clock ports of neighbouring copies,
            25 ps, stated in the ICU Integration Notes, section 4
=========== ==============================================================================

The earliest data at a south pin leave the copy below when its clock arrives
S early at its port and early by the derate on its own tree. Against the
receiving copy's mean arrival the minimum input delay is

::

    D_min = (1 - d) * L_N + t_cq + t_o - L_m - S

taken at each hold corner (SS and FF), and the smaller value is used. The
late derate on the receiving copy's tree, the hold time and the 8 ps hold
uncertainty are added by the timing of ``icu`` itself, and the flow of ``icu``
repairs the hold of the south pins in the south strip.

The constraints take bounds in place of measured trees, so that the value
holds for any tree within the limits of section 14. The terms are given
below.

============== ============ ============================================= ==================
Term           Value        Basis                                         Measured
============== ============ ============================================= ==================
t_cq + t_o     22.9 ps      SDFHx1 at FF, wire to the pin neglected       not yet measured
L_N - L_m      -10 ps       Edge registers against the mean arrival       -2.9 ps SS, -1.9 ps FF
d * L_N        17.5 ps      5% of the 350 ps insertion bound              not yet measured
S              25 ps        Stated for chip integration                   .
D_min          -30 ps       -29.6 ps, rounded down                        .
============== ============ ============================================= ==================

The same value serves mode ``shift``, since hold does not depend on the
period. The maximum input delay stays at 410 ps in both modes.

The constraints of ``icu_pair`` give ``core_clk`` a source latency of 0 to
S at each copy's clock port, so that each check across the shared edge sees
the worse sign of the skew. The pair's port budgets count from virtual
clocks whose latency is the copies' mean register arrival at each corner,
which the views of ``icu`` carry, as the node's tree delivers the clock to
each copy's port that much ahead of the node's own registers.
The north pins keep a minimum output delay of 0, since the hold of the shared
edge is repaired at the receiving copy.

15.3 Drivers and loads
======================

The ports are constrained with the drivers and loads below. Wire is counted
at 0.17 fF/um, the kit's figure for M5, and an input at the 0.51 fF of a
BUFx2.

============== ====================== ======= ===================================================
Ports          Driver                 Load    Derivation
============== ====================== ======= ===================================================
North, south   ``BUFx2_ASAP7_75t_R``  2 fF    The neighbour's edge register drives the south
                                              pins, and a north pin drives one register input
                                              and up to 5 um of wire across the abutment
West           ``BUFx4_ASAP7_75t_R``  4 fF    A register of the network's interface and up to
                                              20 um of wire
East           ``BUFx4_ASAP7_75t_R``  4 fF    A register of the fabric and up to 20 um of wire
Clocks, scan   ``BUFx4_ASAP7_75t_R``  4 fF    As the east edge
============== ====================== ======= ===================================================


===================
16. Test structures
===================

Scan is full, in 16 chains, 15 on ``core_clk`` and one on ``fab_clk``. No
chain mixes the two clocks, and none ends on the first stage of a
synchronizer. The ring and chain registers are in the chains. The chains are
stitched by location after the first global placement, and the scan ports
stand in the RTL, with ``scan_out`` driven low until then, so that the RTL
and the LEF agree. Once the clock tree stands, each chain is ordered leaf by
leaf, so that consecutive flops share a clock leaf and the shift paths need
few hold buffers. Each chain keeps its first and last flop. The chains of
each clock are balanced. Chains 0 and 7 hold 1,873 flops, chains 1 to 6 and
8 to 14 hold 1,874, and chain 15 holds 2,118, which gives 30,226 flops in
all.

Every clock gate is an integrated clock-gating cell whose test enable is
``scan_en``, so that all gated registers shift in mode ``shift``. In that
mode the reset synchronizers pass the reset pins through, and both clocks run
at 100 MHz.


===========
17. Targets
===========

The targets of the specification are listed below with their measured
values, from the release run of release 1.0 (runs/release-1.0.rst) unless
the row says otherwise. Timing inside the
SRAMs rests on their typical views and is an estimate.

=============================================== ====================================== ======================================
Target                                          Value                                  Measured
=============================================== ====================================== ======================================
Setup corner                                    SS, 0.63 V, 100 C, 5% OCV, SRAMs 10%   Met in both modes at SS, TT and FF
Hold corners                                    SS and FF (0.77 V, 0 C)                Met, worst +8.3 ps at FF
``core_clk``                                    850 MHz (1.176 ns)                     Met
``fab_clk``                                     500 MHz (2.000 ns)                     Met
Scan shift                                      100 MHz                                Met (mode shift)
Setup uncertainty                               35 ps core, 60 ps fabric               Applied
Hold uncertainty                                8 ps                                   Applied
Port budgets                                    West 530 ps, north and south 410 ps,   Met at ``icu``, and at ``icu_pair``
                                                AHB-Lite 1.0 ns                        counted from the copies' mean
                                                                                       arrival (runs/pair-signoff.rst)
Clock insertion delay                           350 ps max                             313.8 ps at SS
Clock skew                                      80 ps max                              38.7 ps at SS
Utilization                                     53% at the start                       52.9% at the floorplan
Outline                                         Twice as wide as tall, fixed at freeze 320.76 x 160.38 um
Routing layers                                  Signals M1 to M7, power M8 and M9      Met
Static IR drop                                  3% per rail, 2% ``icu``, 1%            ``icu`` 1.61% VDD, 1.62% VSS;
                                                ``icu_pair``                           ``icu_pair`` 0.0006%
SLVT share                                      25% of cells max                       10.5% of the routed cells
Liberty at SS, TT, FF                           Boundary arcs within 10 ps of flat     Within 1.3 ps
Step at the stated load                         3,300 cycles max                       3,158 cycles
Iteration turnaround                            13 cycles max                          8 to 11 cycles by design (section 11),
                                                                                       not measured by a run
Size                                            About 50,000 cells and six SRAMs       132,056 synthesized cells, six SRAMs
=============================================== ====================================== ======================================
