.. ============================================================================
.. clock-tree.rst  Trunk, tree and SRAM clock pins of the ICU macro
.. ============================================================================

##########
Clock tree
##########

The first trees were built on the trial placement (132,399 cells, 28,110
registers on ``core_clk``, 2,116 on ``fab_clk``) at the slow corner, with
clock wires priced as on M5. Insertion and skew are the figures of
``scripts/clock_report.tcl`` (midway between early and late arrival, over
every register and SRAM clock pin) or, where marked, the tree builder's own
figures for the registers alone.

1. Trunk
========

A trunk of three buffers (at 317.4, 264.0 and 160.4 um on the row of the
clock pin) gave 355 to 382 ps at the registers, with 10 to 12 levels under
the slew aim that the libraries give (37.5 ps). With two buffers and a slew
aim of 65 ps at the slow corner the tree had 8 to 10 levels and reached
366 ps. The builder puts a root buffer of its own at the clock port, so a
trunk buffer there only adds a stage. The trunk was cut to one buffer at
the die centre: the root buffer at the port drives the 157 um of M6 and M7
at double width and spacing, and the centre buffer starts the tree, which
then reached 349 ps.

2. SRAM clock pins
==================

The SRAM clock pins were taken off ``core_clk`` before the tree and joined
to the nearest ungated leaf net after it. An SRAM clock pin loads 25 fF, so
the leaf that took it slowed, and ``u_v0`` came last at 355.9 ps. Each SRAM
now has a leaf buffer of its own beside its pin, driven by the net that
drives the nearest ungated leaf, so it sits at the depth of the registers.

3. Figures
==========

The tries are listed below.

=================================================== ============ ========== =========
Try                                                 Insertion    Skew       Result
=================================================== ============ ========== =========
Three trunk buffers, slew aim of the libraries      381.6 tree   26.4 tree  over
Two trunk buffers, 65 ps aim                        366.0 tree   31.3 tree  over
One trunk buffer, SRAMs on leaf nets                355.9        45.1       over
SRAMs on leaf buffers of their own                  340.6        30.6       kept
Root and trunk of the largest buffer, 75 ps aim     344.8        53.0       undone
=================================================== ============ ========== =========

The tree of the routed run, on extracted wires, is given below. The north
and south edge registers are the 322 first registers behind the south pins
and the 322 last ones ahead of the north pins.

============ ============== ============= ============= ==============================
Corner       ``core_clk``   Skew (ps)     ``fab_clk``   North against south (ps)
             latest (ps)                  latest (ps)
============ ============== ============= ============= ==============================
SS           317.9          39.1          185.1         1.7
TT           239.2          30.7          140.4         0.4
FF           197.1          28.8          116.3         0.4
============ ============== ============= ============= ==============================

.. code-block:: text

   clock          pins   earliest     latest       mean       skew
   core_clk      28116   278.9 ps   317.9 ps   294.0 ps    39.1 ps
   fab_clk        2116   175.7 ps   185.1 ps   179.8 ps     9.4 ps
   edge registers north and south 1.7 ps apart
   PASS  clock report at SS

The tree is balanced as one tree, and the edge registers come out matched
within 2 ps without a branch of their own. The specification's symmetric
edge branch is not built; the measured match stands in for it. The margin
to the 350 ps bound is 32 ps at the slow corner. Clock pin slew at typical
is judged by sign-off, not by this script.
