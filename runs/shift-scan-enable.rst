.. ============================================================================
.. shift-scan-enable.rst  Shift-mode setup from scan_en across the clocks
.. ============================================================================

#########################
Scan enable across clocks
#########################

The first whole sign-off run of the routed macro (runs/first-routed.rst)
failed setup in mode shift at every corner.

.. code-block:: text

   fail setup/shift/SS: -2.7164 ns (at least 0), scan_en to
        u_reg_block.g_param[34].g_mapped.value[30]$_DFF_P_/SE;
        30482 of 91347 endpoints miss

The shift constraints give ``scan_en`` an input delay of 3 ns on each clock,
so that the enable is timed against the registers of both clocks. The same
file bounds every path between the two clocks at 1,176 ps for the
crossings. The delay on ``core_clk`` therefore reached the ``fab_clk``
registers, and the delay on ``fab_clk`` the ``core_clk`` registers, as
crossing paths of 3 ns against a 1,176 ps bound. The layout's own
constraints already cut these two pairs, so the layout was not at fault.

A first fix cut the path from each clock through ``scan_en`` to the other
clock in the shift constraints, keeping the enable's budget on each clock's
own registers. The routed database was judged again with the checks sdc,
exceptions, constrained and slack, and the placed database with an early
run.

============ ============================= =============================
Corner       Shift setup before (ns)       Shift setup with the cut (ns)
============ ============================= =============================
SS           -2.716                        +0.128
TT           -2.482                        +0.340
FF           -2.352                        +0.402
============ ============================= =============================

Setup met, but the early run refused the cut:

.. code-block:: text

   fail crossings/shift: core_clk to fab_clk: no bound on the paths to
        u_command_path.hold_data[0]$_DFF_P_/SE, ... and 2167 more
   note: bound a crossing with set_max_delay -ignore_clock_latency; false
        paths and clock groups without -allow_paths override it

A false path between the clocks through ``scan_en`` also removes the bound
of the real crossings from the enable into the other clock's scan flops,
which the specification keeps bounded. The cut was taken out again, and the
miss stands in the pending list. The next try bounds those paths with a
maximum delay of their own that holds the shift budget, in place of the
false paths.
