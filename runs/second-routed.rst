.. ============================================================================
.. second-routed.rst  Routed ICU of the frozen RTL and its sign-off run
.. ============================================================================

#############
Second routed
#############

The first whole sign-off run (runs/first-routed.rst) failed on a reset
crossing, shift-mode setup, static IR drop at the BPAR SRAM and the RTL
check, and the pair's sign-off later stopped on a ``unique case`` of
SETTLE. Four changes followed, and ``make layout`` took the RTL of commit
d907be1 from synthesis to GDS at 4 threads up to the placement and 8 from
the clock tree on, in 8.5 minutes.

1. Changes
==========

The changes and their checks are listed below.

======================= =============================================================
Change                  Cause and check
======================= =============================================================
Reset bypass cells      Synthesis had merged the scan bypass multiplexer of the core
                        reset synchronizer into an OA222 that took ``core_rst_n`` on two
                        inputs. The bypass is now an instantiated AO22 and inverter,
                        kept by synthesis, whose port term only ``scan_mode`` enables.
                        The crossings check passes (9 of 9).
Shift-mode bound        ``scan_en`` carried its 3,000 ps budget on each clock into the
                        other clock's scan flops against the 1,176 ps crossing bound.
                        Every path from the enable now has a bound of 4,176 ps without
                        clock latency. An early run on the placed macro passed sdc,
                        constrained and exceptions; the form with ``-through`` on the
                        port matched no path and was replaced.
Dense straps over BPAR  A macro grid lays M5 straps every 1.08 um over the 64x28 SRAM,
                        13 a net in place of 2, joined to its M4 bars and the M6 straps.
                        A halo on that grid cut the core straps off the rail beside the
                        macro (PDN-0257), so it has none. The grid stage's new check
                        of overlapping VDD and VSS straps failed as it should on a copy
                        of the stage with a VSS box drawn over a VDD strap.
SETTLE selects          The 11 ``unique case`` selects over phase registers without
                        reset became AND-OR selects of the phase bits (runs of the
                        pair's sign-off, runs/pair-signoff.rst).
======================= =============================================================

The check of the grid stage on the bad input printed the lines below.

.. code-block:: text

   overlap  VDD and VSS on M5 at 302.64 55.104
   Error: grid.tcl, 155 grid: 1 overlaps of VDD and VSS straps on M5 or M6

2. Figures by stage
===================

Slack is the worst over the slow and fast corners, both loaded, on the
wires of the stage. Hold repair keeps a 10 ps margin.

=================== ============ ============ ============= =====================
Stage               Setup (ps)   Hold (ps)    Area (um2)    Other
=================== ============ ============ ============= =====================
Synthesis           -120.6 est.  none         26,686        132,062 cells
Global placement    -9.0         none         30,053        ideal clocks
Placement           +29.1        none         30,073        SLVT 10.8%
Clock tree, repair  +19.3        +9.1         31,013        8,395 hold buffers
Global route        +11.3        +6.8         31,371        1 gcell edge over
Detailed route      +9.2         +3.5         31,371        0 violations
=================== ============ ============ ============= =====================

The global route again leaves one gcell edge one track over its reduced
capacity, on M4 just south of ``u_p1`` (x 98.0 um, y 33.6 um), with free
tracks left, and the detailed route closed with no violation, as in the
first routed run. The routed layout has 1,133,392 um of signal wire and
1,613,078 vias; 61.5% of the core is used and 11.5% of the cells are SLVT.

``scripts/clock_report.tcl`` on the extracted layout gives the figures
below, over every register and SRAM clock pin.

======= ============ ============ ============ =========== =================
Corner  Clock        Earliest     Latest       Skew        Edge registers
======= ============ ============ ============ =========== =================
SS      ``core_clk`` 274.8 ps     314.4 ps     39.6 ps     3.1 ps apart
TT      ``core_clk`` 207.9 ps     240.5 ps     32.6 ps
FF      ``core_clk`` 171.2 ps     199.3 ps     28.1 ps
SS      ``fab_clk``  198.7 ps     212.1 ps     13.4 ps
======= ============ ============ ============ =========== =================

The scan shift simulation of the routed netlist shifts all 16 chains as
stitched (``make scan_sim SCAN_DB=build/icu/final.odb``).

3. Sign-off
===========

``signoff run signoff/icu.toml -j 4`` judged this build in both modes in 120
minutes. Every check that judges the design passed. The run failed only
where the pending list still held rows for the reset crossing, shift-mode
setup, the RTL check and the IR drop, which these changes had emptied, and
on the run record, since the run was not started with ``--record``. Its
lines are given below, with the notes left out.

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 386 s
   PASS  lvs          7 of 7 items passed, 855 s
   PASS  equiv        6 of 6 items passed, 1023 s
   PASS  electrical   13 of 13 items passed, 2142 s
   FAIL  slack        36 of 37 items passed, 2156 s
           fail pending/setup/shift/*: nothing fails under the pending row icu:slack:setup/shift/*: remove the row
   FAIL  rtl          7 of 8 items passed, 3625 s
           fail pending/registers: nothing fails under the pending row icu:rtl:registers: remove the row
   PASS  power        4 of 4 items passed, 5413 s
   FAIL  ir           2 of 3 items passed, 5857 s
           fail pending/drop/*: nothing fails under the pending row icu:ir:drop/*: remove the row
   PASS  gatesim      16 of 16 items passed, 5870 s
   PASS  mutants      2 of 2 items passed, 7088 s
   PASS  drc          3 of 3 items passed, 7164 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for icu: run once with --record, and commit it

The main figures of the run are listed below. Timing inside the SRAMs rests
on their typical views.

=================================== ================== ==================
Figure                              First routed       Second routed
=================================== ================== ==================
Reset crossings in func             870                0
Setup, func, SS                     +28.3 ps           +20.8 ps
Setup, shift, SS                    -2,716 ps          +115.9 ps
Hold, FF                            +5.6 ps            +4.3 ps
Static IR drop, VDD and VSS         2.43%, 2.47%       1.61%, 1.62%
Power at TT with the workload       not reached        40.3 mW (29.5 mW
                                                       assumed for SRAMs)
Lines and branches covered          98.7%, 97.7%       98.5%, 97.3%
Mutants caught                      not reached        26 of 30, 19 of 20
Design rule violations              not reached        0
=================================== ================== ==================

The worst drop is still at the BPAR SRAM (11.3 mV at 296.2, 58.2 um). The
four surviving mutants of the main draw are four of those in the record of the
bench's mutants (runs/bench-mutants.rst): a stuck grant of the integrator's
bank read, a bit of the energy rounding compare, the low bit of a SETTLE
clamp constant and a low product bit of the integrator's scale. The control
survivor holds ``b_req`` of the SHAKE engine at 0 in the logic of its
``filled`` flag, and was not examined further.

4. Signed off
=============

With those rows taken out of the pending list (commit ff1c3a9), the same
build was judged again by ``signoff run signoff/icu.toml -j 4 --record``, in
117 minutes. Its figures equal those of the first run of this build, and it
wrote them to ``runs/signoff.csv``. Its last lines are given below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2219 s
   PASS  ir           2 of 2 items passed, 4743 s
   PASS  gatesim      16 of 16 items passed, 6267 s
   PASS  mutants      2 of 2 items passed, 6979 s
   PASS  drc          3 of 3 items passed, 7011 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS icu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The placement density of this build over its routed outline is kept in
runs/images/second_routed_density.png.

The pending list still names the size against the estimate, the locked
cell count, the one gcell edge over capacity at global route with the edge
registers on the balanced tree, and the mutant margin; these are project
items that no check of the run fails on.
