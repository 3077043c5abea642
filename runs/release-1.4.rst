.. ============================================================================
.. release-1.4.rst  Release run of the fourth ECO and the pair from a clean clone
.. ============================================================================

###########
Release 1.4
###########

Release 1.4 is commit ``ab61256``. A clean clone of it, with an empty
build folder and the locked limits beside it for the lock check, ran
``make signoff SIGNOFF_FLAGS=--release`` once, with an empty HOME and
without a stop. That builds the release 1.0 macro from synthesis to GDS as
its sources stand, applies the ECOs of releases 1.1 to 1.3 and then the
result-load ECO (runs/eco-result-load.rst), writes the fourth ECO's views,
builds the pair on them, runs the project's checks on the release 1.4
layout beside the sign-off of ``icu_eco4``, and then signs off
``icu_pair_eco4``. Commits after ``ab61256`` change only records, the
README and the integration notes.

******
Result
******

The five layouts, every project check and the macro's sign-off passed.
The summary lines of ``make signoff`` are given below.

.. code-block:: text

   make signoff: release 1.4, ab61256, build folder build, 156 minutes
     layout_icu             PASS    487 s
     eco_gds                PASS    225 s
     eco2_gds               PASS    200 s
     eco3_gds               PASS    201 s
     eco4_gds               PASS    213 s
     views_icu_eco4         PASS     74 s
     layout_icu_pair        PASS     15 s
     scan_sim               PASS      5 s
     scan_sim_bad           PASS      4 s
     xcheck                 PASS      0 s
     xcheck_bad             PASS      0 s
     clock_report           PASS     37 s
     clock_report_bad       PASS     13 s
     pair_timing            PASS   1011 s
     pair_timing_bad        PASS     83 s
     hold_buffers           PASS      2 s
     vt_mix                 PASS     12 s
     pin_alignment          PASS      9 s
     pin_alignment_bad      PASS      0 s
     port_buffers           PASS      2 s
     port_buffers_bad       PASS      1 s
     check_floorplan        PASS     82 s
     check_floorplan_bad    PASS      5 s
     eco_paths_1v1          PASS     35 s
     eco_paths_1v2          PASS     34 s
     interrupts_1v1_bad     PASS      1 s
     eco_paths_1v3          PASS     33 s
     stream_1v2_bad         PASS      1 s
     chain_1v2_bad          PASS      1 s
     eco_paths_1v4          PASS     36 s
     results_1v3_bad        PASS      1 s
     eco_paths_bad          PASS     18 s
     signoff icu_eco4       SIGNOFF PASS icu_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults   5286 s
     signoff icu_pair_eco4  FAIL SIGNOFF FAIL icu_pair_eco4 (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults   2689 s
   make signoff: FAIL

The macro's run ended as below. Setup is +21.4 ps at SS and hold +8.3 ps
at FF in the functional mode (+126.7 ps and +8.3 ps in shift), the frozen
figures are 0 added, 0 removed, 0 resized, 0 moved and 2 nets rerouted
against the derived bounds of 0, 0, 0, 0 and 10, the IR drop is 1.61%
VDD and 1.62% VSS (11.2 and 11.3 mV at BPAR), the power of the workload at TT is 40.359 mW, mutants are
caught 26 of 30 and 19 of 20 (release 1.3's counts), coverage is
98.5% of lines and 97.3% of branches, and the reference netlist has 131,783
cells. Equivalence of the layout's netlist with the patched RTL's netlist
passed all six items, and the RTL comparison proved 88,542 of 91,833
compare points and checked the other 3,291 over 20,000 random cycles. DRC found no violation (77,221
markers in the 14 rules that stock blocks break too are not judged), and
the record passed on all 16 figures, which equal the working build's rows
of ``icu_eco4`` in runs/signoff.csv.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 75 s
   PASS  placement    4 of 4 items passed, 86 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  bench        14 of 14 items passed, 258 s
   PASS  crossings    9 of 9 items passed, 376 s
   PASS  frozen       6 of 6 items passed, 465 s
   PASS  lvs          7 of 7 items passed, 636 s
   PASS  equiv        6 of 6 items passed, 671 s
   PASS  coverage     3 of 3 items passed, 773 s
   PASS  electrical   13 of 13 items passed, 1244 s
   PASS  parasitics   3 of 3 items passed, 1246 s
   PASS  slack        36 of 36 items passed, 1253 s
   PASS  corners      11 of 11 items passed, 1253 s
   PASS  rtl          7 of 7 items passed, 2204 s
   PASS  power        4 of 4 items passed, 2786 s
   PASS  exceptions   3 of 3 items passed, 3558 s
   PASS  constrained  19 of 19 items passed, 3559 s
   PASS  clocks       16 of 16 items passed, 3560 s
   PASS  sdc          21 of 21 items passed, 3560 s
   PASS  ir           2 of 2 items passed, 3664 s
   PASS  routing      6 of 6 items passed, 3899 s
   PASS  macros       15 of 15 items passed, 3934 s
   PASS  gatesim      20 of 20 items passed, 4642 s
   PASS  drc          3 of 3 items passed, 5193 s
   PASS  mutants      2 of 2 items passed, 5269 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS icu_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

The pair's run followed on the same build and ended as below. Every check
passed but electrical, on its one open row (the port-buffer tool row, which
the release bars count as failed), so ``icu_pair_eco4`` is not signed off,
as the pairs of releases 1.0 to 1.3 were not. The row was tried again in
this run, on signoff 1.6d, and failed as before. Its levels check read the
macro's own run and found it PASS on the same GDS and RTL, and its record
passed on all 15 figures. Output setup is +104.3 ps at SS and hold +45.0 ps
at SS and +7.2 ps at FF, two copies draw 80.72 mW at TT, mutants are caught
28 of 30 and 19 of 20, and DRC and LVS are clean. The whole ``make
signoff`` took 156 minutes and exited non-zero on the pair; CI ran beside
it in another clean clone for its first 11 minutes, and passed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  placement    2 of 2 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 26 s
   PASS  parasitics   3 of 3 items passed, 32 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  routing      6 of 6 items passed, 33 s
   PASS  slack        36 of 36 items passed, 33 s
   FAIL  electrical   12 of 13 items passed, 33 s
   PASS  equiv        3 of 3 items passed, 34 s
   PASS  corners      11 of 11 items passed, 35 s
   PASS  crossings    7 of 7 items passed, 36 s
   PASS  clocks       2 of 2 items passed, 41 s
   PASS  constrained  19 of 19 items passed, 42 s
   PASS  exceptions   3 of 3 items passed, 42 s
   PASS  sdc          23 of 23 items passed, 50 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  rtl          3 of 3 items passed, 82 s
   PASS  macros       7 of 7 items passed, 84 s
   PASS  power        6 of 6 items passed, 520 s
   PASS  bench        14 of 14 items passed, 576 s
   PASS  ir           2 of 2 items passed, 579 s
   PASS  gatesim      16 of 16 items passed, 579 s
   PASS  coverage     3 of 3 items passed, 659 s
   PASS  lvs          7 of 7 items passed, 770 s
   PASS  mutants      2 of 2 items passed, 1464 s
   PASS  drc          3 of 3 items passed, 2686 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL icu_pair_eco4 (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Project checks
==============

=================================== ===============================================
Check                               Result
=================================== ===============================================
Scan shift, final netlist           16 chains shift as stitched: 1,873 or 1,874
                                    flops on core_clk, 2,118 on fab_clk
Four-state reset, patched RTL       0 unknown outputs in 2,565 samples
Clock report, SS                    313.8 ps latest, 38.6 ps skew on core_clk,
                                    edge register means 1.8 ps apart
Pair flat timing                    setup +298.7 ps at SS, hold +136.2 ps at FF,
                                    with 25 ps either way; arcs within 1.3 ps
Hold buffers                        7,766, of which 1,434 on scan shift
SLVT share, utilization             10.5% of cells, 60.8% of the core
Pin alignment                       322 pin pairs and 204 edge straps
Port buffers                        987 buffered, 18 tied, 25 unread, none bare
Floorplan                           every target held against release 1.0's
                                    floorplan, 30,226 scan flops in 16 chains
ECO paths of release 1.4            setup +797.5 ps at SS (+783.4 ps in shift),
                                    hold +155.7 ps at FF (+169.6 ps in shift),
                                    through the one moved pin
Bench of release 1.4 on 1.3's RTL   refused, only on the result registers loaded
                                    by the step aborted at offset -3
=================================== ===============================================

The reports of releases 1.1 to 1.3's ECO paths, and the bench runs of
releases 1.2 and 1.3 on the RTL before each, passed again. Each bad input
was refused, as in release 1.3's run.

Repeatability
=============

No separate working build was made on this machine for this run. The CI
run, in another clean clone of the same commit on the same machine, gave a
synthesized netlist and global and detailed placements of release 1.0
equal, byte for byte, to the release clone's. The release run's recorded
figures equal those that the working build of the sources of ``ab61256``
wrote on an earlier machine (runs/eco-result-load.rst), so its record check
passed.

Hand-off
========

``make handoff`` in the same clone then wrote release 1.4's 15 hand-off
files with their manifest, whose head reads as below.

.. code-block:: text

   ICU hand-off views
   release 1.4
   commit  ab6125695dda8a051fa21952c38b1cf2068d5e22
   handoff: PASS  15 files in build/handoff, listed in build/handoff/MANIFEST.txt

****
Open
****

- ``icu_pair_eco4:electrical:port_buffers``: the tool row of every pair
  (runs/pair-signoff.rst), so no pair level is signed off.
- The one global-route gcell edge and the mutants' margin of release 1.0
  stay as listed (runs/global-route.rst, runs/bench-mutants.rst); the
  macro's mutant counts are release 1.3's, and the survivors were not
  compared name by name in this run.
- ``make signoff_1v3``, ``make signoff_1v2``, ``make signoff_1v1`` and
  ``make signoff_1v0`` were not run whole in this session; their layouts
  were rebuilt inside this run.
