.. ============================================================================
.. eco-done-at-core-reset.rst  DONE cause of an aborted step, fixed by ECO
.. ============================================================================

##################################
DONE cause at a core reset ECO
##################################

Release 1.2 corrects the interrupt block of the routed release 1.1 macro.
When a step's end result is loaded on the fabric side in the ``fab_clk``
cycle in which the core reset mark is first seen, the step state takes its
abort branch (STATUS.ABORTED set, DONE clear, IRQ_STATUS.ABORTED raised),
since it gives ``core_down`` priority over ``end_load``. The set condition
of IRQ_STATUS.DONE read ``end_load`` alone, so the host also took a DONE
interrupt for the abandoned step. Release 1.1's own ITER_CAP cause already
read ``end_load && !core_down``. The RTL change (eco/rtl_1v2.patch) gives
DONE the same condition, and the bench change (eco/tb_1v2.patch) adds the
rule and the sweep below. make applies both to a copy of release 1.1's
patched sources in ``build/eco2``, so the sources of releases 1.0 and 1.1
stay as they were.

******
Bench
******

Every run of the bench now holds the cause rule as a concurrent assertion:
a cause bit of IRQ_STATUS is raised only in a cycle in which its STATUS
bits are set (DONE with DONE, ABORTED with ABORTED, ITER_CAP with DONE and
ITER_CAP). The bench does not reach inside the design, so a monitor of the
AHB-Lite bus and the fabric reset pin judges it. A cause is known to be 0
after it is read as 0, cleared by a write of 1 or reset with the fabric. A
later read of IRQ_STATUS that shows it set notes a raise, and the next
STATUS read must show the matching bits. An accepted START or a fabric
reset in between drops the judgement, because START clears STATUS but not
IRQ_STATUS. A known 0 survives a START only where STATUS showed the
previous step over, since no cause can then be raised before the next
step starts. STATUS with BUSY, DONE, ABORTED and SYNC all clear counts as
over too (no step has run since the fabric reset). That case rests on the
design keeping the rule while idle, so a design that raised a cause there
could pass unseen, but no correct design fails. Each run prints the
raises that it judged. The step results
read of every run gained one STATUS read at the end of its burst, so that
the rule is judged there, with the indexes of the earlier reads unchanged.

The sweep at the end of the run ``interrupts`` replaces release 1.1's 40
reset times in 0.5 ns steps, which left IRQ_STATUS.DONE out of its
comparison. An undisturbed reference step first gives the ``fab_clk`` edge
that takes its end result (from ``irq``, set one edge later). Each trial
then starts at the same phase of both clocks, found by a search of the
``fab_clk`` edges against the last ``core_clk`` edge, and asserts the core
reset pin 0.1 ns after one edge from 8 before to 3 after that edge, each
offset once. An aborted step must read STATUS A4 and IRQ_STATUS exactly
ABORTED, and a step that ended must read DONE and ITER_CAP with its cause
bits and the reference's STEP_CYCLES. Both outcomes must appear, with every
aborted offset before every ended one. The boundary stayed between offsets
-3 and -2 with ``period_ns`` of 1.0, 1.176, 1.2, 1.33 and 1.5 ns.

``make interrupts_1v1_bad`` runs the patched bench's ``interrupts`` run on
release 1.1's RTL in the simulator. It fails at one offset, -3, where the
first cycle of the core reset meets the end result's cycle, through the
assertion and the sweep:

.. code-block:: text

   check failed: irq cause rule: IRQ_STATUS.DONE raised, then STATUS read as e4 at 50331000
   check failed: step aborted by a core reset at offset -3: STATUS e4, IRQ_STATUS 3 at 50336000
   core reset at the step's end: 6 of 12 offsets aborted, last aborted -3, first ended -2
   interrupts_1v1_bad: PASS  the bench refused release 1.1's RTL, 1 failing offset(s) of the sweep

The other eight runs pass on release 1.1's RTL, as expected. On release
1.2's RTL all nine pass. The raises that each run judged are given below.

=========== ====== ======= ========
Run         DONE   ABORTED ITER_CAP
=========== ====== ======= ========
workload    4      0       0
registers   3      0       0
resets      7      2       0
stream      5      0       0
shake       8      0       2
arith       17     0       2
chain       8      0       0
scan        2      0       0
interrupts  12     7       10
=========== ====== ======= ========

The first step after a fabric reset is not judged in the results read,
because the START before it drops the known 0. ABORTED is judged only in
the runs ``resets`` and ``interrupts``. Three copies of the release 1.2
register block with a planted fault (ITER_CAP raised at every step end,
ABORTED raised at every step end, DONE raised at START) each failed the
bench through the matching assertion. These copies were run by hand and
are not committed.

*******
Change
*******

The patched RTL was synthesized with the release script and settings
(``make eco2_synth``); that netlist is the reference that sign-off's
equivalence check proves the ECO against. The change on the routed
database is written for this fault alone (flow/eco2.tcl). The script finds
its cells by query and stops if any of them is not as expected:

1. The next state of ``u_reg_block.irq_status[0]`` (DONE) is the AO32
   ``u_reg_block._3460_``: the A term holds the register (A2 reads its
   output through an inverter), and B1 and B2 form the set term. B1 is the
   fabric reset, which A1 shares, so B2 is the set condition. Its net,
   ``u_reg_block._1192_``, is the AND4 ``u_reg_block._2752_`` of the
   result kind bits, ``step_busy`` and the result request, that is
   ``end_load`` alone. The script checks that it reads ``step_busy``.
   The same net also feeds the step state, so it is not changed.
2. The core reset mark is the output of the kept bypass multiplexer of the
   fabric-side core reset synchronizer, ``u_fab_core_reset.u_bypass_mux``
   (net ``_07199_``), high while the core runs, so it is ``!core_down``.
3. One AND2x2 (``u_reg_block.eco2_done_set``) takes ``_1192_`` on A and
   ``_07199_`` on B, and drives the new net ``u_reg_block.eco2_done_gated``
   into B2 of ``_3460_``. Every other load of both nets is unchanged.

Since a start net carries the set condition alone, no merged gate had to be
rebuilt. The gate started on the place of the cell that it drives and was
legalized with every other cell locked: it stands at (208.602, 115.020) um,
0.756 um from ``_3460_``. The fillers were taken out and the rows filled
again. The three nets whose pins changed lost their wires, and the
incremental global route and the detailed route routed them with every
other wire kept, with 0 violations. The stage takes about a minute with
the database load, the finish stage and GDS merge as in release 1.1.

The picture below shows the gate (red) and its three nets
(``make picture_eco2``, from the ECO's final DEF): the end load in green to
its other loads on the left, the core reset mark in yellow to the
synchronizer's multiplexer and its loads on the right, and the gate's own
output in blue. The other cells on these nets are drawn in cyan.

.. image:: images/eco2_cell.png

A metal-only version of this fix would need a spare two-input AND within a
few micrometres of ``_3460_``, or a spare NAND2 beside one of the existing
inverters of the end load's cone. Releases 1.0 and 1.1 hold no spare cells,
only fillers, so the ECO adds a cell and changes the base layers.

*******
Frozen
*******

signoff/icu_eco2.toml keeps the ports, pin shapes and order, the outline,
the placement of every start cell and the clock tree of release 1.1's
routed database, with no exception: the ECO removes, moves and resizes no
start cell, and its gate is no clock sink. Its goals were derived from the
gate-level change before the run. The change adds one cell and changes the
pins of three nets (the end load, which gains the gate's input, the core
reset mark, which gains the other, and the gate's output, which replaces
the end load at B2). The detailed router may move wires of other nets to
make room for the three, so four neighbours a changed net were allowed.
The bounds and the figures measured by sign-off's frozen check are given
below.

=============== ================================ ========= =========
Figure          Derivation                       Bound     Measured
=============== ================================ ========= =========
cells_added     one AND2x2                       1         1
cells_removed   none                             0         0
cells_resized   none                             0         0
cells_moved     no start cell                    0         0
nets_rerouted   3 changed + 4 neighbours each    15        3
=============== ================================ ========= =========

The router moved no wire beside the three nets. The working build's run
gave the lines below.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 567 s
   PASS  equiv        6 of 6 items passed, 492 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS icu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence proved the ECO's final netlist equal to the patched netlist,
30,226 registers and every output. The patched netlist has 133,341 cells
against the 130,931 of release 1.1's, because synthesis maps the whole
design anew from the changed RTL. It serves only as the reference of that
proof and is not laid out.

*******
Timing
*******

Sign-off's slack check ran on release 1.1's database (its release run) and
on the ECO's, at SS, TT and FF in both modes. The worst paths are those of
release 1.1, with the same slack to the tenth of a picosecond.

=========== ============================================================== ========= =========
Check       Path (start to end)                                            Release   Release
                                                                           1.1 (ps)  1.2 (ps)
=========== ============================================================== ========= =========
Setup, SS   ``u_settle_unit.u_restore.shift_ax[2]`` to                     +21.4     +21.4
            ``u_settle_unit.u_restore.g_lane[1].u_mac.product[34]``
Setup, SS   shift mode                                                     +126.6    +126.6
Hold, FF    ``u_shake_engine.u_bonds.g_bond[5].stored_word[3]`` to         +8.3      +8.3
            ``u_integrator.g_lane[2].u_lane.velocity_s2[9]`` (SI)
=========== ============================================================== ========= =========

``make eco_paths`` with ``ECO_PATHS_START=build/icu_eco/final.def
ECO_PATHS_OUT=build/icu_eco2`` finds the one added cell and times its pins.
Every path through it ends at ``irq_status[0]``, with a wide margin, so no
repair was needed:

.. code-block:: text

   eco_paths SS: 1 changed cells, worst setup slack +831.0 ps (u_result_path.hold_data[128]$_DFF_P_/QN -> u_reg_block.irq_status[0]$_DFFE_PP_/D)
   eco_paths shift SS: 1 changed cells, worst setup slack +819.9 ps (core_rst_n -> u_reg_block.irq_status[0]$_DFFE_PP_/D)
   eco_paths FF: 1 changed cells, worst hold slack +84.4 ps (u_fab_core_reset.stage2$_DFF_P_/QN -> u_reg_block.irq_status[0]$_DFFE_PP_/D)
   eco_paths shift FF: 1 changed cells, worst hold slack +99.5 ps (u_reg_block.step_busy$_DFFE_PP_/QN -> u_reg_block.irq_status[0]$_DFFE_PP_/D)

The report covers added and resized cells. ``_3460_``, whose B2 pin was
reconnected, is not listed, but its only changed path passes through the
new gate.

*************
Other figures
*************

The working build's run gave the figures below against release 1.1's
release run.

=============================== ====================== ======================
Figure                          Release 1.1            Release 1.2
=============================== ====================== ======================
Placed cells                    153,271                153,272
Cell area                       24,448.4 um2           24,448.5 um2
Wire length                     1,158,559 um           1,158,568 um
Routing, DRC (deck)             0 and 0 violations     0 and 0 violations
LVS                             passed                 passed
IR drop VDD, VSS                1.61%, 1.62%           1.61%, 1.62%
Power at TT, workload           40.36 mW               40.36 mW
Mutants                         26 of 30, 19 of 20     26 of 30, 19 of 20
Coverage, lines and branches    98.5%, 97.3%           98.5%, 97.3%
=============================== ====================== ======================

The project's checks passed on the ECO's layout in the working build: scan
shift of all 16 chains in the final netlist, the four-state reset check on
the patched RTL, the clock report, the pair's flat timing on the ECO's
views (boundary arcs within 1 ps at FF), hold buffers, Vt mix, pin
alignment, port buffers and the floorplan check, each with its bad input
refused. The release run (runs/release-1.2.rst) repeated them from a clean
clone, where all 20 passed, and signed off ``icu_eco2`` with the same
figures (``SIGNOFF PASS icu_eco2: 30 passed``).
