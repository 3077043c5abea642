.. ============================================================================
.. trial-placement.rst  Trial netlist placed at 850 MHz
.. ============================================================================

###############
Trial placement
###############

The make targets ``synth``, ``place`` and ``check_floorplan`` took the RTL
of commit dea9b67 through synthesis, floorplan, grid, scan swap, global
placement, scan stitching and detailed placement, at 4 threads. A repeat of
the same commands in another folder gave the same figures to the last digit.

Synthesis gave 132,399 cells, 30,226 of them registers, and 26,706 um^2
including the six SRAMs. The floorplan sized the die for 53% utilization.

.. code-block:: text

   outline  die 320.760 x 160.380 um, core 590 rows x 5900 sites,
            cells 20439.3 um2, macros 6407.9 um2, utilization 52.9%

Global placement ended at -106 ps of worst slack and -13.9 ns of total
negative slack. Repair during detailed placement closed it.

.. code-block:: text

   [INFO DPL-0009] Utilization: 59.6%
   worst slack max 18.64
   tns max 0.00

The worst slack of each unit after detailed placement is listed below.

=================== ========== ================================================
Unit                Slack (ps) Latest path
=================== ========== ================================================
Integrator          +18.6      Drift product to its rounding register
SETTLE              +24.2      Lane phase copy to the restore multiplier
SHAKE/RATTLE        +34.0      Correction factor to the hydrogen's move
Reduction           +41.0      Rounded velocity to the energy square
Stream controller   +62.9
=================== ========== ================================================

No 26.5 um slice of the die passes 58.3% of placement density, so SETTLE
stays east of the memory spine (review finding R12). The floorplan check
holds every target: utilization, keep-outs, pin sides, macro orientation,
16 chains of one clock each (15 of 1,874 flops on ``core_clk``, one of
2,116 on ``fab_clk``) and routing layers. The project's checks on the placed
design also pass: SLVT 13.0% of cells against 25%, 322 north and south pin
pairs aligned, all 16 chains shifting their stitched lengths in a netlist
simulation, and no judged output unknown after any reset.

Not checked at this stage: hold, clock insertion and skew (no tree yet),
routing, IR drop. The slack is before the tree's skew and clock derates,
which will take part of the 18.6 ps; the thin stages named above are the
candidates for an extra register if the tree does.
