.. ============================================================================
.. release-1.2.rst  Release run of the second ECO and the pair from a clean clone
.. ============================================================================

###########
Release 1.2
###########

Release 1.2 is commit ``fcc3ad7``. A clean clone of it, with an empty
build folder and the locked limits beside it for the lock check, ran
``make signoff SIGNOFF_FLAGS=--release`` once, without a stop. That builds
the release 1.0 macro from synthesis to GDS as its sources stand, applies
the ITER_CAP ECO of release 1.1 (runs/eco-iter-cap.rst) and then the DONE
cause ECO (runs/eco-done-at-core-reset.rst), writes the second ECO's
views, builds the pair on them, runs the project's checks on the release
1.2 layout beside the sign-off of ``icu_eco2``, and then signs off
``icu_pair_eco2``. The run was on a new machine whose build folders were
empty; an earlier release run of commit ``1bbb272`` on another machine
failed and is described under `First release run`_ below. Commits after
``fcc3ad7`` change only records, the README and the reasons of open rows.

******
Result
******

The three layouts, every project check and the macro's sign-off passed.
The summary lines of ``make signoff`` are given below.

.. code-block:: text

   make signoff: release 1.2, fcc3ad7, build folder build, 277 minutes
     layout_icu             PASS    718 s
     eco_gds                PASS    396 s
     eco2_gds               PASS    382 s
     views_icu_eco2         PASS    153 s
     layout_icu_pair        PASS     35 s
     scan_sim               PASS     13 s
     scan_sim_bad           PASS      9 s
     xcheck                 PASS      0 s
     xcheck_bad             PASS      0 s
     clock_report           PASS     76 s
     clock_report_bad       PASS     29 s
     pair_timing            PASS   2342 s
     pair_timing_bad        PASS    205 s
     hold_buffers           PASS      6 s
     vt_mix                 PASS     20 s
     pin_alignment          PASS     23 s
     pin_alignment_bad      PASS      1 s
     port_buffers           PASS      5 s
     port_buffers_bad       PASS      1 s
     check_floorplan        PASS    183 s
     check_floorplan_bad    PASS     16 s
     eco_paths_1v1          PASS     64 s
     eco_paths_1v2          PASS     72 s
     interrupts_1v1_bad     PASS      3 s
     eco_paths_bad          PASS     28 s
     signoff icu_eco2       SIGNOFF PASS icu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults  10051 s
     signoff icu_pair_eco2  FAIL SIGNOFF FAIL icu_pair_eco2 (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults   4922 s
   make signoff: FAIL

The macro's run ended as below. Its figures equal those of the recorded
working-build run: setup +21.4 ps at SS and hold +8.3 ps at FF in the
functional mode, frozen figures 1 added, 0 removed, 0 resized, 0 moved
and 3 nets rerouted, IR drop 1.62% (11.3 mV), 40.3585 mW, mutants 26 of
30 and 19 of 20, 133,335 cells in the reference netlist, router and DRC
violations 0, and its record passed on all 16 figures.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 67 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 164 s
   PASS  bench        13 of 13 items passed, 269 s
   PASS  placement    4 of 4 items passed, 275 s
   PASS  grid         7 of 7 items passed, 438 s
   PASS  crossings    9 of 9 items passed, 678 s
   PASS  frozen       6 of 6 items passed, 999 s
   PASS  lvs          7 of 7 items passed, 1488 s
   PASS  equiv        6 of 6 items passed, 1696 s
   PASS  coverage     3 of 3 items passed, 1700 s
   PASS  electrical   13 of 13 items passed, 2656 s
   PASS  parasitics   3 of 3 items passed, 2662 s
   PASS  slack        36 of 36 items passed, 2677 s
   PASS  corners      11 of 11 items passed, 2678 s
   PASS  rtl          7 of 7 items passed, 3362 s
   PASS  macros       15 of 15 items passed, 4468 s
   PASS  power        4 of 4 items passed, 5207 s
   PASS  exceptions   3 of 3 items passed, 7553 s
   PASS  constrained  19 of 19 items passed, 7555 s
   PASS  clocks       16 of 16 items passed, 7556 s
   PASS  sdc          21 of 21 items passed, 7558 s
   PASS  ir           2 of 2 items passed, 7885 s
   PASS  routing      6 of 6 items passed, 8403 s
   PASS  gatesim      18 of 18 items passed, 8620 s
   PASS  mutants      2 of 2 items passed, 9963 s
   PASS  drc          3 of 3 items passed, 10019 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS icu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The pair's run followed on the same build and ended as below. Every check
passed but electrical, on its one open row (the port-buffer tool row, which
the release bars count as failed), so ``icu_pair_eco2`` is not signed off,
as ``icu_pair_eco`` was not in release 1.1: it ends as release 1.1's pair
did. Its levels check read the macro's own run through the macro's
``report`` entry (``icu pass build/signoff/icu_eco2/report.json says
PASS``), and its record passed on all 15 figures. Its figures equal release
1.1's: output setup +104.2 ps at SS, hold +45.0 ps at SS and +7.2 ps at FF,
80.72 mW for two copies at TT, mutants 28 of 30 and 19 of 20, DRC and LVS
clean. The pair's flat timing (``pair_timing`` above) met the shared edge
at SS, TT and FF with 25 ps of skew either way (worst setup +298.7 ps at SS,
worst hold +136.2 ps at FF), and the views' boundary arcs lay within 1.3 ps
of flat timing.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  placement    2 of 2 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  parasitics   3 of 3 items passed, 41 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  slack        36 of 36 items passed, 42 s
   FAIL  electrical   12 of 13 items passed, 42 s
   PASS  routing      6 of 6 items passed, 49 s
   PASS  corners      11 of 11 items passed, 51 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  clocks       2 of 2 items passed, 57 s
   PASS  constrained  19 of 19 items passed, 57 s
   PASS  exceptions   3 of 3 items passed, 59 s
   PASS  equiv        3 of 3 items passed, 60 s
   PASS  sdc          23 of 23 items passed, 73 s
   PASS  macros       7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  rtl          3 of 3 items passed, 123 s
   PASS  crossings    7 of 7 items passed, 146 s
   PASS  power        6 of 6 items passed, 267 s
   PASS  bench        13 of 13 items passed, 734 s
   PASS  ir           2 of 2 items passed, 1093 s
   PASS  gatesim      14 of 14 items passed, 1231 s
   PASS  coverage     3 of 3 items passed, 1329 s
   PASS  lvs          7 of 7 items passed, 1595 s
   PASS  mutants      2 of 2 items passed, 2111 s
   PASS  drc          3 of 3 items passed, 4914 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL icu_pair_eco2 (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The electrical failure is the tool row's:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 42 s
           fail port_buffers: 1374 ports meet logic with no buffer or pad between: c0_ahb_haddr[0], c0_ahb_haddr[10], c0_ahb_haddr[11], c0_ahb_haddr[1], c0_ahb_haddr[2] and 1369 more [open: tool: ...]

The line is cut after the start of the open row's reason, which
signoff/pending gives in full.

The whole ``make signoff`` took 277 minutes and exited 1 on the pair. A CI
run and a working build ran on the same machine during its first hour and
a half, so its step times are longer than the first release run's (release
1.0's layout 718 s against 464 s, the pair's flat timing 2342 s against
1384 s); the times vary with the machine and its load.

Repeatability
=============

On the same machine, a working build made from the same sources (``make
gds``, ``make eco_pair``, ``make eco2_gds``) gave final DEFs of release
1.0, 1.1 and 1.2 and a release 1.2 reference netlist equal, byte for byte,
to the clean clone's. The DEFs of the first release run, on the other
machine, are not at hand to compare with; that run's own comparison is
given below.

Hand-off
========

``make handoff`` in the same clone then wrote release 1.2's 15 hand-off
files with their manifest, whose head reads as below. The working build's
``make handoff`` on the same machine gave the same files: the manifests'
checksums agree but for ``icu.gds``, whose 1,734 differing bytes all lie in
the library and structure date records (the two files are equal with those
records left out).

.. code-block:: text

   ICU hand-off views
   release 1.2
   commit  fcc3ad79daf2722f3b4b1ecbd1d049ce85be9b89
   handoff: PASS  15 files in build/handoff, listed in build/handoff/MANIFEST.txt

****
Open
****

- ``icu_pair_eco2:electrical:port_buffers`` stays a tool row, as
  ``icu_pair_eco``'s and ``icu_pair``'s do (tried again on signoff 1.6d,
  runs/pair-signoff.rst), with ``make port_buffers`` on the release 1.2
  database standing in (987 buffered, 18 tied, 25 unread, none bare; step
  ``port_buffers`` above).
- The rows of release 1.0 stay: one gcell edge over its reduced capacity
  in the global route, and no margin on the mutants (26 of 30).
- Releases 1.0 and 1.1 keep the DONE cause fault that release 1.2
  corrects. Their named targets were not run whole on this machine: ``make
  signoff_1v0`` and ``make signoff_1v1`` each take hours. Their layouts
  were rebuilt inside this run by the same rules, and on the working build
  ``make handoff_1v0`` and ``make handoff_1v1`` passed (15 files each, the
  second with a manifest naming release 1.1).

*****************
First release run
*****************

The first release run began on commit ``1bbb272``, on another machine. A
clean clone of it, with an empty build folder and the locked limits beside
it, ran ``make signoff SIGNOFF_FLAGS=--release`` once, with the same steps
as above.

The figures of the two new configurations were recorded before the
release by a whole run of ``icu_eco2`` on the working build with
``--record``, and by runs of the pair's checks with ``--record`` (all but
power, IR and levels first, and those three once the macro's run had
passed). The release commit carries that record.

The final DEFs of release 1.0 and of release 1.1's ECO in this build
equalled, byte for byte, those of release 1.1's own release run, and the
release 1.2 DEF equalled the working build's. Releases 1.0 and 1.1 are
therefore rebuilt as they were released.

The layouts and every project check passed, but ``icu_eco2`` failed its
sign-off: the reference netlist ``build/icu_eco2/synth.v`` did not exist
when the run began. The hand-written ECO reads no netlist, so no target of
the release built it; the working build had it from a ``make eco2_synth``
by hand. The size and equiv checks found no file, gatesim failed to build
its netlist run, and the record missed the ``synth_cells`` figure. The
netlist appeared 27 minutes into the run, built by the bad input of
``port_buffers_bad``, which reads it. Every other check of the macro
passed. The summary lines of ``make signoff`` are given below.

.. code-block:: text

   layout_icu             PASS    464 s
   eco_gds                PASS    233 s
   eco2_gds               PASS    185 s
   views_icu_eco2         PASS     82 s
   layout_icu_pair        PASS     18 s
   scan_sim               PASS      5 s
   scan_sim_bad           PASS      5 s
   xcheck                 PASS      0 s
   xcheck_bad             PASS      0 s
   clock_report           PASS     42 s
   clock_report_bad       PASS     16 s
   pair_timing            PASS   1384 s
   pair_timing_bad        PASS    115 s
   hold_buffers           PASS      2 s
   vt_mix                 PASS     15 s
   pin_alignment          PASS     14 s
   pin_alignment_bad      PASS      0 s
   port_buffers           PASS      2 s
   port_buffers_bad       PASS     66 s
   check_floorplan        PASS     97 s
   check_floorplan_bad    PASS      7 s
   eco_paths_1v1          PASS     37 s
   eco_paths_1v2          PASS     39 s
   interrupts_1v1_bad     PASS      1 s
   eco_paths_bad          PASS     14 s
   signoff icu_eco2       FAIL SIGNOFF FAIL icu_eco2 (not signed off): 26 passed; failed: gatesim, size, equiv, record; not applicable: antenna, rebuilt, levels, faults   6343 s

The failing lines of the macro's run were these:

.. code-block:: text

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/icu_eco2/synth.v
   ERROR equiv        0 of 1 items passed, 112 s
           error run: files.synth: there is no file build/icu_eco2/synth.v
   ERROR gatesim      9 of 10 items passed, 5406 s
           error synth/build: files.synth: there is no file build/icu_eco2/synth.v
   FAIL  record       14 of 15 items passed, 0 s
           fail measured: 1 recorded figures were not measured: synth_cells

The pair's run had started on the failed macro run, whose levels check and
power figure it reads, and was stopped, since it could not pass either.

Commit ``11d9f9d`` makes ``eco2``, ``eco2_gds`` and ``eco2_views`` build the
patched netlist. In the same clone, pulled to that commit, ``make
eco2_gds`` built only that netlist (equal, byte for byte, to the working
build's) and left the layout as it was. The whole sign-off of
``icu_eco2`` under the release bars was then run again on that build, and
the pair's checks beside it. Neither ended: the machine was shut down
while both were running, with no verdict written, and its build folders
were lost with it. Up to then, the checks that had ended had passed. The
release run above replaced both.
