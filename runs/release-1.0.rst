.. ============================================================================
.. release-1.0.rst  Release run of both levels from a clean clone
.. ============================================================================

###########
Release 1.0
###########

Release 1.0 is commit ``f84fcbb``. A clean clone of it, with an empty
build folder and the locked limits beside it for the lock check, ran
``make signoff SIGNOFF_FLAGS=--release`` once. That builds the macro from
synthesis to GDS and its views, the pair on those views, runs the project's
checks beside the sign-off of the macro, and then signs off the pair.

*************
First attempt
*************

The first run, of commit 930f9c7, gave ``--release`` and ``--record``
together, so that the run would also write its figures. The command
refuses that pair of options, since a release compares its figures with
the record.

.. code-block:: text

   signoff icu            SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   signoff icu_pair       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its layouts and checks had passed in 40 minutes, and its final DEF of the
macro equalled, byte for byte, the one built in the working folder from the
same sources. The figures that the layout changes moved were then recorded
by runs of the checks that give them, on that working build, with
``--record``: placement, routing, power, slack, sdc, constrained, size and
bench at ``icu``, and placement, routing, slack, sdc, constrained and power
at ``icu_pair``. The release commit carries that record.

******
Result
******

The layouts and the checks passed, and ``icu`` signed off under the
release bars. The summary lines of ``make signoff`` are given below.

.. code-block:: text

   layout_icu             PASS    594 s
   views_icu              PASS    104 s
   layout_icu_pair        PASS     16 s
   scan_sim               PASS      6 s
   scan_sim_bad           PASS      6 s
   xcheck                 PASS      1 s
   xcheck_bad             PASS      0 s
   clock_report           PASS     51 s
   clock_report_bad       PASS     18 s
   pair_timing            PASS   1481 s
   pair_timing_bad        PASS    132 s
   hold_buffers           PASS      2 s
   vt_mix                 PASS     16 s
   pin_alignment          PASS     13 s
   pin_alignment_bad      PASS      1 s
   port_buffers           PASS      2 s
   port_buffers_bad       PASS      0 s
   check_floorplan        PASS     96 s
   check_floorplan_bad    PASS      9 s
   signoff icu            SIGNOFF PASS icu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   6782 s

The last lines of the macro's run are given below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6654 s
   PASS  drc          3 of 3 items passed, 6765 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS icu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the record lay on its recorded value. The figures of the
project's checks are listed below.

=================================== ===============================================
Check                               Result
=================================== ===============================================
Scan shift, final netlist           16 chains shift as stitched in their leaf order
Four-state reset                    0 unknown outputs in 2,565 samples
Clock report, SS                    313.8 ps latest, 38.7 ps skew, edge registers
                                    1.8 ps apart, earliest north 2.9 ps ahead
Pair flat timing                    hold +136.2 ps at FF, setup +298.7 ps at SS,
                                    with 25 ps either way; arcs within 1.3 ps
Hold buffers                        7,766, of which 1,434 on scan shift
SLVT share, utilization             10.5% of cells, 60.8% of the core
Pin alignment                       322 pin pairs and 204 edge straps
Port buffers                        987 buffered, 18 tied, 25 unread, none bare
Floorplan                           every target of the placed design met
=================================== ===============================================

Each bad input was refused: a cut chain, the fabric reset held, a north
edge register clocked from the port, a loaded north pin against the view,
a moved north pin, the synthesized netlist without port buffers and an
SRAM turned against its pair.

``make handoff`` in the same clone then wrote the 15 files of the hand-off
with their manifest in 53 s. They equal those of the working build, but for
the GDS, whose library and structure records carry the time they were
written (289 records differ, each a date).

The pair's run followed on the same build and ended as given below. The
whole ``make signoff`` took 176 minutes.

.. code-block:: text

   signoff icu_pair       FAIL SIGNOFF FAIL icu_pair (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults   3087 s
   make signoff: FAIL

   FAIL  electrical   12 of 13 items passed, 35 s
           fail port_buffers: 1374 ports meet logic with no buffer or pad between [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3083 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       13 of 14 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): synth_cells

Every other check of the pair passed: slack at SS, TT and FF in both modes
(output setup +104.2 ps at SS, hold +7.2 ps at FF), parasitics of all 1,738
nets, routing, DRC, LVS, IR drop (0.004 mV), power (80.7 mW), mutants (28 of
30, 19 of 20), and levels against the macro's PASS of the same run.

* ``electrical:port_buffers`` is the pair's one open row, a tool row. The
  release bars fail every open row, so the pair is not signed off.
  ``make port_buffers`` of the same run stands in for it.
* ``record`` failed because the pair's size check, which the locked limits
  now enable, gives a figure (``synth_cells`` = 0) that no recorded run had
  written. A run of the size check alone with ``--record`` wrote it
  afterwards; the release itself stays as it ended.

**********
Conclusion
**********

Release 1.0 (commit ``f84fcbb``): ``icu`` is signed off. ``icu_pair`` is
not signed off, on its port-buffer tool row under the release bars and on
the unrecorded size figure, which is now recorded.

