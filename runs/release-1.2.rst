.. ============================================================================
.. release-1.2.rst  Release run of the second ECO and the pair from a clean clone
.. ============================================================================

###########
Release 1.2
###########

The release run began on commit ``1bbb272``. A clean clone of it, with an
empty build folder and the locked limits beside it for the lock check, ran
``make signoff SIGNOFF_FLAGS=--release`` once. That builds the release 1.0
macro from synthesis to GDS as its sources stand, applies the ITER_CAP ECO
of release 1.1 (runs/eco-iter-cap.rst) and then the DONE cause ECO
(runs/eco-done-at-core-reset.rst), writes the second ECO's views, builds
the pair on them, runs the project's checks on the release 1.2 layout
beside the sign-off of ``icu_eco2``, and then signs off ``icu_pair_eco2``.

The figures of the two new configurations were recorded before the
release by a whole run of ``icu_eco2`` on the working build with
``--record``, and by runs of the pair's checks with ``--record`` (all but
power, IR and levels first, and those three once the macro's run had
passed). The release commit carries that record.

The final DEFs of release 1.0 and of release 1.1's ECO in this build
equalled, byte for byte, those of release 1.1's own release run, and the
release 1.2 DEF equalled the working build's. Releases 1.0 and 1.1 are
therefore rebuilt as they were released.

******
Result
******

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
the pair's checks beside it.
