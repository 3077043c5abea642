.. ============================================================================
.. release-1.1.rst  Release run of the ECO and the pair from a clean clone
.. ============================================================================

###########
Release 1.1
###########

Release 1.1 is commit ``6fa508f``. A clean clone of it, with an empty
build folder and the locked limits beside it for the lock check, ran
``make signoff SIGNOFF_FLAGS=--release`` once. That builds the release 1.0
macro from synthesis to GDS as its sources stand, applies the ITER_CAP ECO
(runs/eco-iter-cap.rst), writes the ECO's views, builds the pair on them,
runs the project's checks on the ECO's layout beside the sign-off of
``icu_eco``, and then signs off ``icu_pair_eco``.

The figures that the ECO moved, and those of the two new configurations,
were recorded before the release by runs of the checks that give them on
the working build, with ``--record``: bench, size, placement, slack,
routing, power, sdc, constrained and exceptions at ``icu_eco``, and the same
at ``icu_pair_eco``. The release commit carries that record.

******
Result
******

The layouts and the project's checks passed, and ``icu_eco`` signed off
under the release bars. The summary lines of ``make signoff`` are given
below.

.. code-block:: text

   layout_icu             PASS    413 s
   eco_icu                PASS    272 s
   views_icu_eco          PASS     93 s
   layout_icu_pair        PASS     17 s
   scan_sim               PASS      6 s
   scan_sim_bad           PASS      5 s
   xcheck                 PASS      1 s
   xcheck_bad             PASS      0 s
   clock_report           PASS     46 s
   clock_report_bad       PASS     14 s
   pair_timing            PASS   1349 s
   pair_timing_bad        PASS    114 s
   hold_buffers           PASS      1 s
   vt_mix                 PASS     15 s
   pin_alignment          PASS     10 s
   pin_alignment_bad      PASS      0 s
   port_buffers           PASS      1 s
   port_buffers_bad       PASS      1 s
   check_floorplan        PASS     99 s
   check_floorplan_bad    PASS      7 s
   signoff icu_eco        SIGNOFF PASS icu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults   6627 s

The ``eco_icu`` step holds the patched synthesis, the cone extraction, the
ECO stage, the finish stage and the GDS merge. The final DEFs of release
1.0 and of the ECO in this build equalled, byte for byte, those of the
working build. The last lines of the ECO's run are given below.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 596 s
   PASS  equiv        6 of 6 items passed, 751 s
   PASS  lvs          7 of 7 items passed, 777 s
   PASS  slack        36 of 36 items passed, 1499 s
   PASS  ir           2 of 2 items passed, 3947 s
   PASS  routing      6 of 6 items passed, 5055 s
   PASS  mutants      2 of 2 items passed, 6521 s
   PASS  drc          3 of 3 items passed, 6604 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS icu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of the record lay on its recorded value. The main figures of
the ECO's run are listed below.

=================================== ===============================================
Figure                              Result
=================================== ===============================================
Setup, worst                        +21.4 ps at SS in func, +126.6 ps in shift
Hold, worst                         +8.3 ps at FF
Frozen                              0 cells moved, 296 added, 37 removed, 615 nets
                                    rerouted; ports, pins, outline, clock tree kept
Equivalence                         30,226 registers and 487 outputs proved equal
                                    to the patched netlist
Coverage                            98.5% of lines, 97.3% of branches
Mutants                             26 of 30 and 19 of 20
Bench                               9 runs pass, ``interrupts`` among them
IR drop                             1.61% VDD, 1.62% VSS
DRC, LVS                            0 violations, passed
Power at TT, workload               40.36 mW
Placed cells                        153,271
=================================== ===============================================

The figures of the project's checks on the ECO's layout are listed below.

=================================== ===============================================
Check                               Result
=================================== ===============================================
Scan shift, final netlist           16 chains shift as stitched, chain 15 with
                                    2,118 flops
Four-state reset, patched RTL       0 unknown outputs in 2,565 samples
Clock report, SS                    313.8 ps latest, 38.6 ps skew, edge registers
                                    1.8 ps apart, earliest north 2.9 ps ahead
Pair flat timing                    hold +136.2 ps at FF, setup +298.7 ps at SS,
                                    with 25 ps either way; arcs within 1.3 ps
Hold buffers                        7,766, of which 1,434 on scan shift
SLVT share, utilization             10.5% of cells, 60.8% of the core
Pin alignment                       322 pin pairs and 204 edge straps
Port buffers                        987 buffered, 18 tied, 25 unread, none bare
Floorplan                           every target met, against release 1.0's
                                    floorplan
=================================== ===============================================

Each bad input was refused: a cut chain, the fabric reset held, a north
edge register clocked from the port, a loaded north pin against the view,
a moved north pin, the ECO's synthesized netlist without port buffers and
an SRAM turned against its pair.

The pair's run followed on the same build and ended as given below. Every
check passed but electrical, on its one open row (the port-buffer tool row,
which the release bars count as failed), so ``icu_pair_eco`` is not signed
off, as ``icu_pair`` was not in release 1.0. Unlike release 1.0's pair, its
record passed, and its levels check read the ECO's own run through the
macro's ``report`` entry and found it PASS on the same GDS and RTL. The
whole ``make signoff`` took 171 minutes and exited 1 on the pair.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 39 s
   PASS  slack        36 of 36 items passed, 38 s
   PASS  power        6 of 6 items passed, 674 s
   PASS  ir           2 of 2 items passed, 678 s
   PASS  lvs          7 of 7 items passed, 879 s
   PASS  mutants      2 of 2 items passed, 1650 s
   PASS  drc          3 of 3 items passed, 2848 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL icu_pair_eco (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The pair's figures equal release 1.0's: output setup +104.2 ps at SS, hold
+45.0 ps at SS and +7.2 ps at FF, 80.72 mW for two copies at TT, mutants 28
of 30 and 19 of 20, DRC and LVS clean. The levels item reads
``icu pass build/signoff/icu_eco/report.json says PASS``.

``make handoff`` in the same clone then wrote the ECO's 15 hand-off files
with their manifest, whose head reads as below.

.. code-block:: text

   ICU hand-off views
   release 1.1
   commit  6fa508fc48290f4c21d8d02f878684707ef8d53a
   handoff: PASS  15 files in build/handoff, listed in build/handoff/MANIFEST.txt

****
Open
****

- ``icu_pair_eco:electrical:port_buffers`` stays a tool row, with the
  ECO's ``make port_buffers`` (987 buffered, 18 tied, 25 unread, none bare)
  standing in.
- The rows of release 1.0 stay: one gcell edge over its reduced capacity
  in the global route under the ECO, and no margin on the mutants (26 of
  30).
- The bench run ``interrupts`` found IRQ_STATUS.DONE set at a core reset in
  the cycle of a step's end (runs/eco-iter-cap.rst), listed as
  ``icu-done-cause-at-core-reset``.
