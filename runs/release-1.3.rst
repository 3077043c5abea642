.. ============================================================================
.. release-1.3.rst  Release run of the third ECO and the pair from a clean clone
.. ============================================================================

###########
Release 1.3
###########

Release 1.3 is commit ``fa06e71``. A clean clone of it, with an empty
build folder and the locked limits beside it for the lock check, ran
``make signoff SIGNOFF_FLAGS=--release`` once, with an empty HOME and
without a stop. That builds the release 1.0 macro from synthesis to GDS as
its sources stand, applies the ECOs of releases 1.1 and 1.2 and then the
stream and chain ECO (runs/eco-stream-chain.rst), writes the third ECO's
views, builds the pair on them, runs the project's checks on the release
1.3 layout beside the sign-off of ``icu_eco3``, and then signs off
``icu_pair_eco3``. Commits after ``fa06e71`` change only records, the
README and the integration notes.

******
Result
******

The four layouts, every project check and the macro's sign-off passed.
The summary lines of ``make signoff`` are given below.

.. code-block:: text

   make signoff: release 1.3, fa06e71, build folder build, 162 minutes
     layout_icu             PASS    420 s
     eco_gds                PASS    228 s
     eco2_gds               PASS    252 s
     eco3_gds               PASS    258 s
     views_icu_eco3         PASS     82 s
     layout_icu_pair        PASS     17 s
     scan_sim               PASS      6 s
     scan_sim_bad           PASS      5 s
     xcheck                 PASS      0 s
     xcheck_bad             PASS      0 s
     clock_report           PASS     39 s
     clock_report_bad       PASS     19 s
     pair_timing            PASS   1257 s
     pair_timing_bad        PASS    101 s
     hold_buffers           PASS      2 s
     vt_mix                 PASS     13 s
     pin_alignment          PASS      9 s
     pin_alignment_bad      PASS      1 s
     port_buffers           PASS      1 s
     port_buffers_bad       PASS      1 s
     check_floorplan        PASS     83 s
     check_floorplan_bad    PASS      5 s
     eco_paths_1v1          PASS     25 s
     eco_paths_1v2          PASS     24 s
     interrupts_1v1_bad     PASS      1 s
     eco_paths_1v3          PASS     30 s
     stream_1v2_bad         PASS      1 s
     chain_1v2_bad          PASS      1 s
     eco_paths_bad          PASS     12 s
     signoff icu_eco3       SIGNOFF PASS icu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults   5836 s
     signoff icu_pair_eco3  FAIL SIGNOFF FAIL icu_pair_eco3 (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults   2655 s
   make signoff: FAIL

The macro's run ended as below. Setup is +21.4 ps at SS and hold +8.3 ps
at FF in the functional mode (+126.7 ps and +8.3 ps in shift), the frozen
figures are 6 added, 0 removed, 0 resized, 0 moved and 21 nets rerouted
against the derived bounds of 6, 0, 0, 0 and 100, the IR drop is 1.61% VDD
and 1.62% VSS (11.2 and 11.3 mV at BPAR), the power of the workload at TT
is 40.359 mW, mutants are caught 26 of 30 and 19 of 20 (the same
survivors as before), coverage is 98.5% of lines and 97.3% of branches,
and the reference netlist has 131,033 cells. Equivalence proved all 30,226
registers and 487 outputs of the layout's netlist equal to the patched
RTL's netlist, and the RTL comparison proved 88,542 of 91,833 compare
points, the rest over 64 random runs of 20,000 cycles with no difference.
DRC found no violation (77,221 markers in the 14 rules that stock blocks
break too are not judged), and the record passed on all 16 figures.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 41 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 108 s
   PASS  placement    4 of 4 items passed, 150 s
   PASS  grid         7 of 7 items passed, 202 s
   PASS  crossings    9 of 9 items passed, 401 s
   PASS  coverage     3 of 3 items passed, 516 s
   PASS  frozen       6 of 6 items passed, 607 s
   PASS  equiv        6 of 6 items passed, 714 s
   PASS  lvs          7 of 7 items passed, 814 s
   PASS  bench        14 of 14 items passed, 882 s
   PASS  macros       15 of 15 items passed, 950 s
   PASS  electrical   13 of 13 items passed, 1572 s
   PASS  parasitics   3 of 3 items passed, 1572 s
   PASS  slack        36 of 36 items passed, 1579 s
   PASS  corners      11 of 11 items passed, 1579 s
   PASS  rtl          7 of 7 items passed, 2494 s
   PASS  exceptions   3 of 3 items passed, 3855 s
   PASS  constrained  19 of 19 items passed, 3856 s
   PASS  clocks       16 of 16 items passed, 3856 s
   PASS  sdc          21 of 21 items passed, 3858 s
   PASS  power        4 of 4 items passed, 4446 s
   PASS  routing      6 of 6 items passed, 4605 s
   PASS  gatesim      20 of 20 items passed, 4967 s
   PASS  ir           2 of 2 items passed, 4980 s
   PASS  drc          3 of 3 items passed, 5813 s
   PASS  mutants      2 of 2 items passed, 5817 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS icu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The pair's run followed on the same build and ended as below. Every check
passed but electrical, on its one open row (the port-buffer tool row, which
the release bars count as failed), so ``icu_pair_eco3`` is not signed off,
as the pairs of releases 1.0 to 1.2 were not. Its levels check read the
macro's own run through the macro's ``report`` entry and found it PASS on
the same GDS and RTL, and its record passed on all 15 figures. Output setup
is +104.3 ps at SS and hold +45.0 ps at SS and +7.2 ps at FF, two copies
draw 80.72 mW at TT, mutants are caught 28 of 30 and 19 of 20, and DRC and
LVS are clean. The whole ``make signoff`` took 162 minutes and exited 1 on
the pair, with nothing else running on the machine after its first 25
minutes.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 34 s
   PASS  sdc          23 of 23 items passed, 55 s
   PASS  power        6 of 6 items passed, 541 s
   PASS  lvs          7 of 7 items passed, 759 s
   PASS  mutants      2 of 2 items passed, 1650 s
   PASS  drc          3 of 3 items passed, 2651 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL icu_pair_eco3 (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The electrical failure is the tool row's (1374 ports named, the line cut
after the start of the open row's reason, which signoff/pending gives in
full).

Port entries
============

The sdc check of both levels held the SDC to the tightened port entries of
release 1.3's configurations: ``scan_in[15]`` and ``scan_out[15]`` at
0.6 ns in func ahead of the 0.35 ns entries of the other scan ports, and in
shift 3.0 ns at the scan ports and ``scan_en`` and the functional budgets
at the west (0.53 ns), north and south (0.41 ns) and AHB-Lite (1.0 ns)
ports ahead of the catch-all. ``sdc 21 of 21 items passed`` at the macro
and 23 of 23 at the pair,
so every entry matched a port, since the check fails an entry that matches
nothing. By the check's rule (the SDC's ``-max`` at least the entry) a
budget relaxed below these entries would fail it; no such relaxed SDC was
tried. Earlier releases keep their configurations as released.

Project checks
==============

=================================== ===============================================
Check                               Result
=================================== ===============================================
Scan shift, final netlist           16 chains shift as stitched: 1,873 or 1,874
                                    flops on core_clk, 2,118 on fab_clk
Four-state reset, patched RTL       0 unknown outputs in 2,565 samples
Clock report, SS                    313.8 ps latest, 38.6 ps skew on core_clk,
                                    edge registers 1.8 ps apart, earliest north
                                    2.9 ps ahead of the mean
Pair flat timing                    setup +298.7 ps at SS, hold +136.2 ps at FF,
                                    with 25 ps either way; arcs within 1.3 ps
Hold buffers                        7,766, of which 1,434 on scan shift
SLVT share, utilization             10.5% of cells, 60.8% of the core
Pin alignment                       322 pin pairs and 204 edge straps
Port buffers                        987 buffered, 18 tied, 25 unread, none bare
Floorplan                           every target met against release 1.0's
                                    floorplan, 30,226 scan flops in 16 chains
ECO paths of release 1.3            setup +204.8 ps at SS, hold +58.6 ps at FF
Bench of release 1.3 on 1.2's RTL   both new runs refused it
=================================== ===============================================

Each bad input was refused: a cut chain, the fabric reset held, a north
edge register clocked from the port, a loaded north pin against the view,
a moved north pin, the ECO's synthesized netlist without port buffers, an
SRAM turned against its pair, the ECO reports' three bad starts, release
1.1's RTL under release 1.2's bench, and release 1.2's RTL under release
1.3's bench.

Repeatability
=============

The working build on the same machine, made from the same sources before
the clone, gave final DEFs of releases 1.0, 1.1, 1.2 and 1.3 and a release
1.3 reference netlist equal, byte for byte, to the clean clone's.

Hand-off
========

``make handoff`` in the same clone then wrote release 1.3's 15 hand-off
files with their manifest, whose head reads as below. The working build's
``make handoff`` on the same machine gave the same files: the manifests'
checksums agree but for ``icu.gds``, and the two GDS files are equal with
their library and structure date records left out. ``make handoff_1v2`` on
the working build wrote release 1.2's files with a manifest naming release
1.2.

.. code-block:: text

   ICU hand-off views
   release 1.3
   commit  fa06e71aa8a675771671acd223aa175631c29f78
   handoff: PASS  15 files in build/handoff, listed in build/handoff/MANIFEST.txt

****
Open
****

- ``icu_pair_eco3:electrical:port_buffers``: the tool row of every pair
  (runs/pair-signoff.rst), so no pair level is signed off.
- The one global-route gcell edge and the mutants' margin of release 1.0
  stay as listed (runs/global-route.rst, runs/bench-mutants.rst); the
  mutants' survivors at the macro are the same as before.
- ``make signoff_1v2``, ``make signoff_1v1`` and ``make signoff_1v0`` were
  not run whole in this session; their layouts were rebuilt inside this run
  and equal the working build's.
