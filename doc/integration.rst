.. ============================================================================
.. integration.rst  Notes for chip integration of the ICU macro
.. ============================================================================

==================================
ICU Integration Notes
==================================


1. Macro
========

The ICU is an ASAP7 hard macro that advances up to 512 atoms by one velocity
Verlet step at a time. The node places eight copies in a column beside its
force tiles, abutted north to south. The west edge faces the on-chip network,
with the force and position streams. The north and south edges carry the
position multicast ring and the reduction chain from copy to copy, and the
east edge carries AHB-Lite, the interrupt, scan, clocks and resets. Ports and
registers are given in the interface specification, and the design, the
floorplan and the clocking in the ICU Specification.

Nothing in these notes has been measured yet. The macro has not been
synthesized, placed or routed, so each size, delay and drop below is a
target or an estimate. Section 8 lists what remains to be measured.


2. Views
========

The views handed to chip integration are listed below. They are built by
``make`` from the repository.

================ ==================================================================
View             Content
================ ==================================================================
GDS              Layout of the macro, with its six SRAMs merged
LEF              Abstract with pins, blockages on M1 to M7 and the M9 supply pins
Liberty          Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
                 (0.77 V, 0 C)
Netlist          Verilog netlist of the routed macro, scan chains included
SPEF             Extracted parasitics, one file for each corner
SDC              Constraints of modes ``func`` and ``shift``
Pin alignment    Report of the offsets and layers of the north and south pins
================ ==================================================================

Each Liberty view is written in a session that holds one corner only, and
from constraints without a driving cell on the clock ports, so that no arc
contains an assumed clock driver. The boundary arcs are to lie within 10 ps
of the flat macro's timing. The SRAM models of the kit are typical only, so
the figures that rest on them are estimates, and the SRAMs are derated by 10%
in all timing analyses.


3. Placement in the column
==========================

Copies are stacked with no gap, at a vertical pitch equal to the outline's
height, and all in the same orientation (R0). A mirrored copy would swap its
north and south edges, so it cannot abut. The north pins lie at the x offsets
and on the layers of their south partners, so that ``ring_out_*`` and
``red_out_*`` of one copy touch ``ring_in_*`` and ``red_in_*`` of the copy
above without wiring. The pin alignment report lists each pin pair.

The row count is even, so the rails at the north and south edges are the
same net and join at the abutment. The vertical straps on M5, M7 and M9 lie
at the same x offsets in all copies and join across the edge.

The outline is twice as wide as it is tall, 320.76 x 160.38 um, fixed at
RTL freeze from 53% utilization at the floorplan.

In the pair of two copies that is signed off with the macro, the south copy's
ports carry the prefix ``c0_`` and the north copy's ``c1_``.


4. Clocks
=========

The macro takes two asynchronous clocks on the east edge. ``core_clk`` runs
at 850 MHz (1.176 ns) and clocks the streams, the ring and the chain.
``fab_clk`` runs at 500 MHz (2.000 ns) and clocks AHB-Lite and ``irq``. Both
run at 100 MHz in scan shift.

The copies of a column must take ``core_clk`` from one source, in frequency
and phase, because the ring and the chain cross the shared edges on it with
no synchronizer. The skew of ``core_clk`` between the clock ports of two
neighbouring copies must stay within 25 ps, at each corner and including the
on-chip variation of the chip's clock distribution. The south pins'
minimum input delay assumes this skew, and the timing of the pair applies it
in both directions. A larger skew can fail hold across the shared edge,
however slow the clock.

Inside the macro the insertion delay of ``core_clk`` is at most 350 ps and
its skew at most 80 ps, with the north and south edge registers matched
within 10 ps. The chip's tree needs to balance only the clock ports of the
copies, because the Liberty views carry the insertion delay of each copy.

The stream ports on the west edge are timed on ``core_clk`` with a budget of
530 ps for each direction, and the AHB-Lite ports on ``fab_clk`` with 1.0 ns.
The chip must drive and sample them with registers on the same clocks.


5. Resets
=========

The three resets are active low and enter on the east edge. Each is
synchronized inside the macro into each domain that uses it, so a reset pin
may change at any time relative to the clocks.

============== ================================================================
Reset          Holds
============== ================================================================
``core_rst_n`` The units and the core side of the crossings. Abandons a step
``fab_rst_n``  The register block and both sides of the crossings
``net_rst_n``  The valid bits of the ring stages and the chain edge registers
============== ================================================================

A reset pin must stay asserted for at least four cycles of every clock that
it reaches, with those clocks running. That is 8 ns for ``core_rst_n`` and
``fab_rst_n``, which reach both clocks, and 4.7 ns for ``net_rst_n``. The
logic sees a change on a reset pin two to three cycles after it.

At power-up all three resets are held while the clocks start. They can then
be released in any order. ``net_rst_n`` belongs to the column, so it is best
released in all copies of a column together and before any word is sent on
the ring. A core reset of one copy leaves the ring and the chain of the
column running, and a net reset of one copy loses the ring and chain words in
flight through that copy.

After a core reset that ended a step, the host must load the positions and
velocities again before it starts the next step, because the abandoned step
has already written some atoms in place. The register block reports such a
step as aborted, sets STALE and refuses START until the host writes
RELOADED after the reload.


6. Chain and ring
=================

The chain runs from the south copy to the north copy of a column. Exactly one
copy of the column has CHAIN_HEAD set, normally the southmost copy that takes
part in the steps, and each copy that adds its totals has CHAIN_ENABLE set.
Both bits lie in STEP_CONFIG (interface specification, section 2.4). All
copies of a column use the same STEP_TAG for the same step.

At the south end of the column ``red_in_valid`` is tied low. The word that
leaves the top copy on ``red_out`` holds the kinetic energy and the residual
maximum of the column, with the number of copies whose totals it contains.
The receiver compares that count with the number of enabled copies. If the
head copy is to be held in reset or left out, the head bit moves to the next
copy above before the next step.

The ring is a pure pass-through of two register stages in each copy, with no
flow control. A ring word takes two cycles to cross a copy and 16 to cross
the column. The network drives ``ring_in`` of the south copy and takes
``ring_out`` of the north copy.


7. Power
========

The supply pins are the M9 straps. The specification's static drop limit of
3% per rail is shared between the levels. The macro takes 2% and the pair of
two abutted copies 1%, which is the drop in the metal that joins the copies'
supply pins. The chip's grid down to the macro's M9 pins must therefore keep
its drop within 1% of each rail.

The drop analysis of the macro assumes 3 mW for each of the four 256x128
SRAMs, 2 mW for the 256x64 and 1 mW for the 64x28, 15 mW in all. The logic's
power comes from the activity of the sustained workload of the testbench,
10.8 mW at TT in the whole sign-off run.


8. Measured figures
===================

The figures below are those of the routed build of the frozen RTL and its
whole sign-off run, and of the pair built from its views. Figures inside the
SRAMs rest on their typical views and are estimates.

============================================== ==========================================
Figure                                         Value
============================================== ==========================================
Cell count                                     132,062 synthesized, 157,838 placed
Outline and utilization                        320.76 x 160.38 um, 52.9% at the floorplan
Setup slack at SS, TT and FF                   +20.8, +247.9 and +326.2 ps in mode func
Hold slack at SS, TT and FF                    +23.4, +14.8 and +4.3 ps
South pins' minimum input delay                -30 ps
Insertion delay and skew of ``core_clk``       314.4 ps latest, 39.6 ps skew at SS
Shared-edge hold with 25 ps port skew          +125.2 ps worst, at FF
Liberty against flat timing                    boundary arcs within 1.2 ps
Static IR drop of the macro                    1.61% VDD, 1.62% VSS at the BPAR SRAM
Power at TT with the sustained workload        40.3 mW, of which 29.5 mW assumed for SRAMs
SLVT share                                     11.5% of the routed cells
Step cycles at the stated load                 3,158
============================================== ==========================================
