.. ============================================================================
.. first-routed.rst  First routed ICU macro and its sign-off run
.. ============================================================================

############
First routed
############

The make target ``layout`` took the RTL of commit dea9b67 from synthesis to
GDS and the clock reports in a scratch build folder, at 4 threads up to the
placement and 8 from the clock tree on. The synthesized netlist is the trial
netlist, bit for bit (132,399 cells). The stages after placement took about
10 minutes together; the GDS merge took one.

1. Figures by stage
===================

Slack is the worst over the slow and fast corners, both loaded, on the
wires of the stage: estimated from the placement, from the global routes,
or extracted after the detailed route. Hold repair keeps a 10 ps margin.

=================== ============ ============ ============= =================
Stage               Setup (ps)   Hold (ps)    Area (um2)    Other
=================== ============ ============ ============= =================
Placement           +18.3        none         30,245        ideal clocks
Clock tree, repair  +19.8        +7.7         31,006        6,832 hold buffers
Global route        +12.0        +7.4         31,266        1 gcell edge over
Detailed route      +20.3        +6.4         31,266        0 violations
=================== ============ ============ ============= =================

The routed layout has 1,142,005 um of signal wire and 1,618,711 vias, no
rule violation by the router's check, and no antenna check, since the kit
states no antenna rules. Utilization is 61.6% of the core. About 10,700
hold buffers were added in all, most on scan shift paths and behind the
south pins.

The clock trees on extracted wires are given in the clock tree record
(runs/clock-tree.rst): ``core_clk`` at most 317.9 ps with 39.1 ps of skew
at SS, the north and south edge registers 1.7 ps apart.

2. Sign-off
===========

``signoff run signoff/icu.toml -j 4`` ran on the scratch build, both modes.
Its lines for the checks that ended before this record are given below.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 808 s
   PASS  bench        12 of 12 items passed, 873 s
   PASS  lvs          7 of 7 items passed, 884 s
   PASS  grid         7 of 7 items passed, 979 s
   PASS  equiv        6 of 6 items passed, 1121 s
   PASS  electrical   13 of 13 items passed, 2247 s
   FAIL  slack        33 of 36 items passed, 2267 s
           fail setup/shift/SS: -2.7164 ns (at least 0), scan_en to u_reg_block.g_param[34].g_mapped.value[30]$_DFF_P_/SE
   FAIL  rtl          5 of 6 items passed, 4176 s
   FAIL  ir           0 of 2 items passed, 5870 s
           fail drop/VDD: 2.4326 % (at most 2), 17 mV at u_bpar.u_macro (296.161, 58.224)
   PASS  gatesim      16 of 16 items passed, 7400 s
   PASS  constrained  19 of 19 items passed, 7425 s
   PASS  clocks       16 of 16 items passed, 7426 s
   PASS  sdc          21 of 21 items passed, 7428 s
   PASS  routing      6 of 6 items passed, 7808 s

In mode ``func`` sign-off's worst setup slack is +28.3 ps at SS, +231 ps at
TT and +313 ps at FF, and its worst hold slack +24.5 ps at SS, +15.6 ps at
TT and +5.6 ps at FF. The misses and their causes are listed below.

============================ ===================================================================
Check                        Cause
============================ ===================================================================
structure                    The zero bits of the stream words and the unused bus address bits
                             were not listed. Listed since; a run of the check alone passed.
crossings, unlisted          The two handshakes had no entries. Listed since: request and
                             acknowledge as synchronizers, the results as qualified data, the
                             commands as held data; a run of the check alone passed them.
crossings, reset             Synthesis made the scan bypass of the core reset synchronizer an
                             OA222 that takes ``core_rst_n`` on two inputs, so ``scan_mode`` at 0
                             no longer cuts the raw reset off the logic.
slack, shift setup           ``scan_en`` has a delay on each clock in the shift constraints, and
                             the 1,176 ps bound of the crossings takes the delay on one clock
                             into registers of the other.
rtl                          11 control registers of the SETTLE frame's multiply-accumulate
                             units are joined by synthesis; the equivalence check proves the
                             netlist. Listed since as joined registers, not yet rerun.
ir                           The 1 mW assumed for the BPAR macro enters through the few M5
                             straps that cross its M4 supply bars; the logic beside it reads
                             0.9%.
============================ ===================================================================

Not judged in this record: the checks of the run that were still running
when it was written (the design rule deck, mutants, goals, faults and the
record of figures), and the project's scan shift simulation on the routed
netlist.
