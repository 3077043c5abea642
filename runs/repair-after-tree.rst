.. ============================================================================
.. repair-after-tree.rst  Timing repair behind the clock tree
.. ============================================================================

######################
Repair behind the tree
######################

The repair stage reads the constraints again with the tree built, so that
the port budgets count from the mean arrival of the registers, and repairs
setup and then hold at the slow and fast corners (SS and FF libraries, the
SRAMs' typical view in both), with 10 ps of hold margin.

1. The scan enable across the clocks
====================================

The first run started at -167 ps of setup slack with 17,616 failing ends,
and the repair stopped at -130 ps and -471 ns of total negative slack. The
worst ends were the ``SE`` pins of clock gates and scan flops of
``core_clk``, reached from ``scan_en`` by its input delay on ``fab_clk``:

.. code-block:: text

   Startpoint: scan_en (input port clocked by fab_clk)
   Endpoint: u_shake_engine.u_scratch.g_entry[14].u_position_gate.u_icg
    600.0  816.8 ^ input external delay
           1280.9   data arrival time
   1176.0 1176.0   max_delay
           -167.2   slack (VIOLATED)

The layout constraints give ``scan_en`` a delay on each clock, so that the
shift paths of both are timed and repaired. A delay on ``fab_clk`` into
registers of ``core_clk`` is no path of either mode, but it falls under the
1,176 ps bound of the crossings. Before the tree the fabric delay counted
from 0; behind it, it counts from the fabric tree's mean arrival (217 ps),
and the 464 ps buffer tree of the enable no longer fits. The flow now reads
two false paths with the constraints, from each clock through ``scan_en``
to the other. Sign-off is not affected, since its modes hold ``scan_en`` by
case analysis (``func``) or time both clocks at 10 ns (``shift``).

2. Figures
==========

With the false paths, 13 ends failed before repair, all on the SHAKE/RATTLE
issue loop, where a late leaf launches (355 ps) into an early one (295 ps).
Setup and hold closed. The figures of the scratch run and of the routed
run's repair stage are given below.

============================== ============== ============ ============ ============ =============
Run                            Setup before   Setup after  Hold before  Hold after   Hold buffers
============================== ============== ============ ============ ============ =============
Scratch, without false paths   -167.2 ps      -129.7 ps    -83.3 ps     +1.7 ps      6,856
Scratch, with false paths      -99.1 ps       +23.6 ps     -83.3 ps     +7.5 ps      6,928
Routed run                     -69.8 ps       +19.8 ps     -71.3 ps     +7.7 ps      6,832
============================== ============== ============ ============ ============ =============

Most hold buffers sit on scan shift paths (a flop's output straight into
the next flop's scan input) and behind the south pins, whose minimum input
delay is -30 ps. Utilization rose from 59.6% to 61.1%.

Not checked here: the 25 inputs that the logic leaves unread
(``force_in_data[127:106]``, ``ahb_haddr[1:0]``, ``ahb_htrans[0]``) count as
untimed ends once their delays take a reference pin, so the stage's end
checks leave the test for untimed ends to the placement stage.
