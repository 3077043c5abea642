.. ============================================================================
.. integration.rst  Datasheet for placing ICU copies in the node
.. ============================================================================

==================================
ICU Integration Notes
==================================


1. Macro
========

The ICU is an ASAP7 hard macro that advances up to 512 atoms by one velocity
Verlet step at a time. The node places eight copies in a column beside its
force tiles, abutted north to south. The west edge faces the on-chip network
with the force and position streams. The north and south edges carry the
position ring and the reduction chain from copy to copy, and the east edge
carries AHB-Lite, the interrupt, scan, clocks and resets. Ports and
registers are specified in the ICU Interface, and the design, floorplan and
clocking in the ICU Specification.

Release 1.1 adds the ITER_CAP interrupt cause (IRQ_STATUS and IRQ_ENABLE
bit 2, ICU Interface, section 2.2) by an ECO on the routed release 1.0
layout. The outline, pins, pin order, clock tree and the place of every
release 1.0 cell are unchanged. 296 cells were added in free sites of the
register block's area and 37 removed, and the ``fab_clk`` scan chain
(chain 15) holds 2,118 flops. The views of release 1.1 replace those of
release 1.0 in the node. On them the pair's boundary arcs lie within 1.3 ps
of flat timing at SS, TT and FF, as on release 1.0's (section 3.4).
runs/eco-iter-cap.rst records the change.

Release 1.2 corrects the DONE interrupt cause of a step that a core reset
abandons (ICU Interface, sections 5 and 6.3) by a second ECO, on the routed
release 1.1 layout. One AND2 was added in a free site beside the register
block's interrupt logic, and three nets were routed again. No other logic cell,
pin, wire or clock tree element changed, so the views of release 1.2
replace those of release 1.1 with the same timing. On them the pair's
boundary arcs lie within 1.3 ps of flat timing at SS, TT and FF in
release 1.2's release run (runs/release-1.2.rst), which ended ``SIGNOFF
PASS icu_eco2: 30 passed`` under the release bars.
runs/eco-done-at-core-reset.rst records the change.

Release 1.3 corrects two faults that lost data under inputs the ICU
Interface allows, by a third ECO on the routed release 1.2 layout. Force
words offered after a step's last atom wait in the input buffer for the
next phase 1 (ICU Interface, section 1.2), and a combining copy started
after the copy below has sent its word holds that word for its own step
(section 4.2). Six gates were added in free sites beside the stream
controller's drop term and the chain's own-step logic, and 20 nets were
routed again. No register, pin or clock tree element changed, so the chain
lengths of section 7.1 stand and the views of release 1.3 replace those of
release 1.2. Release 1.3's release run (runs/release-1.3.rst) ended
``SIGNOFF PASS icu_eco3: 30 passed`` under the release bars, with setup
+21.4 ps at SS and hold +8.3 ps at FF as before, 30,226 registers in the 16
chains, and the pair's boundary arcs within 1.3 ps of flat timing at SS,
TT and FF. runs/eco-stream-chain.rst records the change.

Release 1.4 keeps the result registers of a step that a core reset aborts
at its end (ICU Interface, sections 2.3 and 5) by a fourth ECO on the
routed release 1.3 layout. One input pin of the result registers' clock
gate moved to the gated end load that release 1.2 added, and two nets were
routed again. No cell, pin or clock tree element changed, so the views of
release 1.4 replace those of release 1.3. Release 1.4's release run
(runs/release-1.4.rst) ended ``SIGNOFF PASS icu_eco4: 30 passed`` under the
release bars, with setup +21.4 ps at SS and hold +8.3 ps at FF as before,
30,226 registers in the 16 chains, and the pair's boundary arcs within
1.3 ps of flat timing at SS, TT and FF. runs/eco-result-load.rst records
the change.

The macro was signed off in release 1.0 (commit f84fcbb). The release run
built it from a clean clone and ended ``SIGNOFF PASS icu: 29 passed`` under the release bars in modes ``func`` and
``shift``. A copy holds 153,012 placed cells and the six SRAMs, and a step
of the specification's load takes 3,158 cycles. Of the routed cells 10.5%
are SLVT. Two abutted copies meet setup and hold across their shared edge
at SS, TT and FF. The pair's release run passed 28 checks and is not signed off, on its
port-buffer tool row and on a figure missing from its record (section 3.4).

Each figure in these notes comes from the release run (runs/release-1.0.rst)
unless it names another.

Figures that rest on the SRAMs' typical-only views are estimates. Section 10
lists them.


2. Outline and pins
===================

2.1 Outline
-----------

The outline is fixed at RTL freeze. Its figures are listed below, from the
floorplan of the second routed build and its abstract. Offsets in these
notes are from the south-west corner of the outline.

=================== ============================================================
Item                Value
=================== ============================================================
Outline             320.76 x 160.38 um
Core                x 1.08 to 319.68 um, y 0.54 to 159.84 um
Rows                590 rows of 0.27 um, 5,900 sites of 0.054 um
Utilization         52.9% at the floorplan, 61.8% with the clock tree and
                    repair cells (signed-off run)
Orientation         R0 only (section 3.1)
Metal               Signals on M1 to M7, supply on M8 and M9
Signal pins         1,030: 260 west, 126 east, 322 north, 322 south
Supply pins         15 VDD and 15 VSS straps on M9 (section 8.1)
=================== ============================================================

2.2 Pins by edge
----------------

Each west and east pin is an M4 rectangle 0.024 um tall and 0.4 um deep.
Each north and south pin is 0.4 um deep and one track wide, 0.024 um on M5
and 0.032 um on M7. Bus bits lie in ascending order, from south to north on
the side edges and from west to east on the north and south edges. The
groups and their offsets are listed below, from the abstract of the second
routed build.

====== ================================================== ======== =========================
Edge   Ports                                              Layer    Offset (um)
====== ================================================== ======== =========================
West   ``force_in_valid``, ``force_in_ready``             M4       y 1.248, 1.872
West   ``force_in_data[127:0]``                           M4       y 2.448 to 78.864
West   ``pos_out_valid``, ``pos_out_ready``               M4       y 81.456, 82.080
West   ``pos_out_data[127:0]``                            M4       y 82.656 to 159.024
East   ``net_rst_n``, ``scan_mode``, ``scan_en``          M4       y 2.064, 4.224, 6.384
East   ``scan_in[15:0]``                                  M4       y 8.592 to 41.232
East   ``scan_out[15:0]``                                 M4       y 43.392 to 76.080
East   ``core_clk``, ``core_rst_n``                       M4       y 79.392, 79.920
East   ``fab_clk``, ``fab_rst_n``                         M4       y 80.400, 80.928
East   ``ahb_hsel`` to ``ahb_hready``                     M4       y 83.568 to 128.256
East   ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``,  M4       y 129.120 to 158.928
       ``irq``
South  ``ring_in_valid``, ``ring_in_data[255:0]``         M5, M7   x 44.672 to 73.776
South  ``red_in_valid``, ``red_in_data[63:0]``            M5, M7   x 107.376 to 114.944
North  ``ring_out_valid``, ``ring_out_data[255:0]``       M5, M7   as the south partner
North  ``red_out_valid``, ``red_out_data[63:0]``          M5, M7   as the south partner
====== ================================================== ======== =========================

The abstract gives the offset of each pin, and the pin alignment report
that of each north and south pin.

2.3 North and south edges
-------------------------

Every north pin lies at the x offset, layer, width and depth of its south
partner, so the north pins of one copy touch the south pins of the copy
above. The ring's 257 pins alternate between M5 (135 pins) and M7 (122) over
the first pair of the memory spine, and the chain's 65 pins between M5 (35)
and M7 (30) over the second pair. Each pin on these edges meets a register
at the edge.

The pin alignment report of the second routed build also holds the
vertical supply straps that reach the north edge against those at the south
edge, with the counts below. It was taken on the placed database of that
build, and the abstract of the same build has the same pin offsets.

=========================== ========= ========= ==========
Item                        VDD       VSS       Mismatches
=========================== ========= ========= ==========
Straps at the edge on M5    59        59        0
Straps at the edge on M7    26        30        0
Straps at the edge on M9    15        15        0
=========================== ========= ========= ==========

The same report gives 322 pin pairs, 170 on M5 and 152 on M7, with no
mismatch.


3. Placement in the column
==========================

3.1 Stacking
------------

Copies are stacked with no gap at a vertical pitch of 160.38 um, all at the
same x and all in orientation R0. A column of eight is therefore 320.76 x
1,283.04 um, and copy k, counted from 0 at the south end, has its origin at
160.38k um above that of copy 0. The copy whose ``ring_out`` pins touch the
other's ``ring_in`` pins is the lower one.

No other orientation can abut. MX swaps the north and south pins. MY moves
each north and south pin and each M9 strap to another x offset, since
neither is symmetric about the centre, and R180 does both.

3.2 Rows, rails and tracks
--------------------------

The core holds an even number of rows, so the followpin rails nearest both
edges are VSS. They lie 0.54 um inside the outline, so the rails of two
abutted copies face each other 1.08 um apart on the same net. The vertical
straps on M5, M7 and M9 run to the north and south edges at the same x
offsets in all copies and join across the shared edge. The horizontal
straps on M6 and M8 run from the west edge to the east edge.

The copy height is 3,341.25 pitches of M4 (0.048 um). A horizontal track
pattern laid over the whole column therefore misses the west and east pins
of three copies in four by a multiple of 0.012 um. The pair gives each copy
the horizontal track patterns of its own outline (M2, M4, M6 and M8), which
cleared 386 off-track pin faults of its first route (runs/pair-layout.rst).
The node's router needs the same patterns for each copy. In x, the pair
places its copies 2.304 um, four times 0.576 um, from the origin of its
vertical tracks, a whole number of each signal layer's pitch, so that the
tracks meet the north and south pins. The node keeps the column's x origin
on a multiple of 0.576 um from the origin of its own vertical tracks.

3.3 Keep-outs
-------------

The abstract obstructs M1 to M9 and the six threshold-voltage layers over the
whole outline. The node places no cell and routes no wire over a copy, and
reaches it only at its pins. The macro has no halo outside its outline.
The pair holds no standard cells, so the design rules between a copy and
the node's own cells beside its west and east edges have not been checked.

3.4 The pair
------------

The level ``icu_pair`` is the check of abutment. It holds the two copies in
R0 at (2.304, 2.304) and (2.304, 162.684) um on a die of 325.368 x 325.368 um.
The margin of 2.304 um lets each port of the pair lie on the die edge in
line with its copy's pin, joined to it by routed wire, while the copies abut
with no gap. The south copy's ports carry the prefix ``c0_`` and the north
copy's ``c1_``. The margin belongs to the pair alone. In the node the copies
abut one another, and the node's wiring reaches the west and east pins
directly.

The results of the pair that concern the column are listed below.

=================================== ================================= ==================
Check                               Result                            Run
=================================== ================================= ==================
Design rules of the pair's GDS      0 violations                      Release run
LVS, routing, equivalence           Passed                            Release run
Setup and hold across the edge      Met at SS, TT and FF with 25 ps   Release run, pair
                                    of port skew either way           flat timing
                                    (section 4.3)
Port budgets of the pair            Met at SS, TT and FF, counted     Release run
                                    from the copies' mean arrival
Static IR drop of the pair          0.004 mV on each rail (8.3)       Release run
Power of two copies at TT           80.7 mW                           Release run
=================================== ================================= ==================

The pair's own sign-off stays open on its port-buffer check, which reads
each copy as its view and finds no buffer between a pair port and the copy
pin it meets. Every such pin of the copy reaches a buffer first, is tied or
is read by nothing (``make port_buffers``), and the node puts no cell
between copies.


4. Clocks
=========

4.1 Clocks and modes
--------------------

The macro takes two clocks on the east edge, listed below. They are
asynchronous to each other in both modes.

============ ============ ============ ============== =====================================
Clock        Mode func    Mode shift   Uncertainty    Logic
                                       setup / hold
============ ============ ============ ============== =====================================
``core_clk`` 1.176 ns     10 ns        35 / 8 ps      All units, the six SRAMs, the ring,
                                                      the chain, scan chains 0 to 14
``fab_clk``  2.000 ns     10 ns        60 / 8 ps      Register block, ``irq``, scan
                                                      chain 15
============ ============ ============ ============== =====================================

All copies of a column must take ``core_clk`` from one source, in frequency
and phase, because the ring and the chain cross the shared edges on it with
no synchronizer. ``fab_clk`` has no path between copies. The macro was
signed off with a ``BUFx4_ASAP7_75t_R`` driving each clock port. In the
Liberty views of the release the ``core_clk`` port loads the node's tree
with 2.55, 2.74 and 3.01 fF at SS, TT and FF, and the ``fab_clk`` port with
5.89, 6.07 and 6.35 fF.

4.2 Arrival at the copy
-----------------------

The port budgets of a copy count from the mean arrival of its clock at its
registers, not from its clock port (ICU Specification, section 15.1). The
node's tree must therefore deliver ``core_clk`` and ``fab_clk`` to each
copy's clock port ahead of the node's own registers by the copy's mean
register insertion, at each corner. The copy's registers then take each
edge together with the node's registers. A difference at any corner adds to
or takes from the port budgets of section 4.4 by the same amount. The
Liberty views include the insertion in their arcs, so timing of the node on
the views shows the outcome at each corner.

The figures are held in the table below and nowhere else in these notes.
The mean arrivals are those of the views stage of the release, which the
hand-off carries in ``icu_arrival_*.tcl`` and the pair's constraints read.
They are the same in both modes.

======= ================= ================= ===================== =====================
Corner  ``core_clk`` mean ``fab_clk`` mean  ``core_clk`` port     ``fab_clk`` port
        arrival           arrival           registers from mean   registers from mean
======= ================= ================= ===================== =====================
SS      290.5 ps          207.5 ps          14.0 ps               9.4 ps
TT      220.8 ps          156.9 ps          14.5 ps               7.8 ps
FF      182.3 ps          129.0 ps          14.1 ps               7.3 ps
======= ================= ================= ===================== =====================

The last two columns give how far the farthest of the copy's port
registers lies from the mean (sign-off clocks check, items ``port_skew``).
Sign-off extracts the layout afresh and puts the ``core_clk`` mean at
293.4, 223.7 and 185.3 ps, within 3.0 ps of the views' figures.
Over all register and SRAM clock pins, the latest ``core_clk`` insertion is
313.8 ps at SS with 38.7 ps of skew. The north and south edge registers
sit 1.8 ps apart, and the earliest north edge register leads the mean by
2.9 ps at SS, 2.0 ps at TT and 1.9 ps at FF (clock report). The
specification's bounds are 350 ps, 80 ps and 10 ps.

4.3 Skew between neighbouring copies
------------------------------------

The skew of ``core_clk`` between the clock ports of two neighbouring copies
must stay within 25 ps at every corner, including the on-chip variation of
the node's clock distribution. The south pins' minimum input delay of -30 ps
assumes this skew (ICU Specification, section 15.2). Since the two copies
share no clock path, a larger skew can fail hold across the shared edge at
any clock period.

The pair flat timing of the release run applied the 25 ps in each
direction between the two clock ports at each corner. The worst slack over
the 324 checks behind the shared edge is given below, and no check fails in
any case.

======= ============ ================= ============ ================
Corner  Setup,       Setup, north      Hold,        Hold, north
        no skew      25 ps early       no skew      25 ps late
======= ============ ================= ============ ================
SS      +323.7 ps    +298.7 ps         +354.1 ps    +329.1 ps
TT      +603.6 ps    +578.6 ps         +233.3 ps    +208.3 ps
FF      +754.0 ps    +729.0 ps         +161.2 ps    +136.2 ps
======= ============ ================= ============ ================

4.4 Port timing
---------------

The budgets below are those of the macro's constraints, counted from the
copy's mean register arrival of section 4.2. The node drives and samples
these ports with registers on the same clocks. Drivers and loads are those
of the ICU Specification, section 15.3.

======================================== ============ ================= =================
Ports                                    Clock        Input max / min   Output max / min
======================================== ============ ================= =================
``force_in_*``, ``pos_out_*``            ``core_clk`` 530 / 0 ps        530 / 0 ps
``ring_in_*``, ``red_in_*``              ``core_clk`` 410 / -30 ps
``ring_out_*``, ``red_out_*``            ``core_clk``                   410 / 0 ps
``ahb_*``, ``irq``                       ``fab_clk``  1,000 / 0 ps      1,000 / 0 ps
======================================== ============ ================= =================

The same budgets hold in mode ``shift``. The scan ports have their own
(section 7.2). The resets have no timing relation to the clocks (section 5).

The macro meets these budgets in the release run. The pair has no register
of its own, so its constraints count the same budgets from virtual clocks
that arrive by the copies' mean register arrival of section 4.2 after its
clock ports, and it meets them at SS, TT and FF (release run, section 3.4).
A node whose tree delivered its clocks to the copies' ports together with
its own registers, rather than ahead of them, would lose that arrival from
every output budget and add it to every input hold.


5. Resets
=========

5.1 Reset pins
--------------

The three resets enter on the east edge, are active low and are
asynchronous. Each is synchronized by two plain flip-flops into each clock
domain that it reaches, so a pin may change at any time relative to the
clocks. The logic sees the change two to three cycles later (ICU Interface,
section 6.1). A reset pin must stay asserted for at least four cycles of
every clock that it reaches, with those clocks running. The resulting
minimum lengths in mode ``func`` are listed below.

============== ======================= ============================================ ==========
Pin            Domains                 Logic held                                   Minimum
============== ======================= ============================================ ==========
``core_rst_n`` ``core_clk``,           Units, bank arbiter, step controller and     8.0 ns
               ``fab_clk``             both ends of the command and result paths
``fab_rst_n``  ``fab_clk``,            Register block and both ends of the command  8.0 ns
               ``core_clk``            and result paths
``net_rst_n``  ``core_clk``            Valid bits of the two ring stages and the    4.704 ns
                                       chain's edge registers
============== ======================= ============================================ ==========

The ICU Specification, section 3.3, gives the logic held in each domain.
In mode ``shift`` the synchronizers are bypassed and the pins reach the
registers directly, so the tester holds the resets steady while it shifts.

5.2 Sequence at power-up
------------------------

The node brings each copy up in the order below.

1. Assert all three resets while both clocks start, and hold them for at
   least the minimum above. The fabric domain takes ``core_rst_n`` and
   ``fab_rst_n`` asserted in the same ``fab_clk`` cycle as the power-on
   reset, which also clears STATUS.STALE.
2. Release ``core_rst_n`` and ``fab_rst_n`` in either order. Once both are
   released, STATUS.SYNC is set while the core reports its run state and the
   register block sends all parameters to the core again. START and window
   commands are answered with ERROR until SYNC clears (ICU Interface,
   section 6.2).
3. Release ``net_rst_n`` in all copies of the column together, before the
   network sends its first ring word and before any copy starts a step.
4. Load the memories and parameters over AHB-Lite, set the chain bits
   (section 6) and write START.

5.3 Reset of one domain alone
-----------------------------

The effect of each reset asserted alone is summarized below. The ICU
Interface, section 6.3, gives the outcome at the registers.

============== =============================================================================
Reset          Effect
============== =============================================================================
``core_rst_n`` A running step is abandoned and the memories keep the atoms that it had
               already written. The stream ports hold ready and valid low, the ring keeps
               running and the chain passes every word unchanged. The register block sets
               ABORTED and STALE and refuses START until the host has loaded the
               positions and velocities again and written RELOADED (ICU Interface,
               section 4.3)
``fab_rst_n``  The register block and both ends of the crossing paths are reset, with
               STALE kept. A running step continues and reports its results at its end.
               An AHB-Lite transfer that meets the reset ends with ERROR once the reset
               has ended (ICU Interface, section 6.4)
``net_rst_n``  The ring and chain valid bits are cleared and the words in flight through
               the copy are lost. Steps and registers are not affected. While it lasts,
               the ring and the chain of the whole column are broken at this copy
============== =============================================================================

No port takes a transfer while the logic behind it is in reset (ICU
Specification, section 3.3).


6. Chain and ring
=================

The chain runs from the south copy to the north copy of a column. Exactly
one copy of the column has CHAIN_HEAD set, normally the southmost copy that
takes part in the steps, and each copy that adds its totals has
CHAIN_ENABLE set. Both bits lie in STEP_CONFIG (ICU Interface, section 2.4).
All copies of a column use the same STEP_TAG for the same step and advance it
from step to step as the ICU Interface, section 4.2, gives.

At the south end of the column ``red_in_valid`` is tied low. The word that
leaves the top copy on ``red_out`` holds the kinetic energy and the residual
maximum of the column, with the number of copies whose totals it contains,
and the top copy keeps it in its chain registers (ICU Interface, section
2.3). The receiver compares that count with the number of enabled copies.
If the head copy is to be held in reset or left out, the head bit moves to
the next copy above before the next step.

The ring is a pass-through of two register stages in each copy, with no
flow control. A ring word takes two cycles to cross a copy and 16 to cross
the column. The network drives ``ring_in`` of the south copy and takes
``ring_out`` of the north copy.


7. Scan
=======

7.1 Chains
----------

Scan is full, in 16 chains stitched by location after global placement
and ordered clock leaf by clock leaf once the tree stands. Every clock gate
takes ``scan_en`` as its test enable, so all registers shift in mode
``shift``, and no chain mixes the two clocks. The lengths are listed below,
30,226 registers in all. The scan shift simulation of the routed netlist
shifts all 16 chains in their final order, and the hand-off netlist holds
that order.

================== ============ ==============
Chains             Clock        Length (flops)
================== ============ ==============
0 and 7            ``core_clk`` 1,873
1 to 6, 8 to 14    ``core_clk`` 1,874
15                 ``fab_clk``  2,118
================== ============ ==============

``scan_in[n]`` and ``scan_out[n]`` are the ends of chain n.

7.2 Scan control and timing
---------------------------

The two scan controls are set by mode as listed below.

============= ============ ==========================================================
Pin           Mode func    Mode shift
============= ============ ==========================================================
``scan_mode`` 0            1, which bypasses the reset synchronizers
``scan_en``   0            Timed input, high to shift and low to capture
============= ============ ==========================================================

In mode ``shift`` both clocks run at 10 ns. The scan ports take the budgets
below, counted from the copy's mean register arrival (section 4.2).

======================================= ============ ============= ==============
Ports                                   Clock        Mode func     Mode shift
======================================= ============ ============= ==============
``scan_in[14:0]``, ``scan_out[14:0]``   ``core_clk`` 350 ps        3,000 ps
``scan_in[15]``, ``scan_out[15]``       ``fab_clk``  600 ps        3,000 ps
``scan_en``                             both         held at 0     3,000 ps
======================================= ============ ============= ==============

The tester changes ``scan_en`` no later than 3,000 ps after a shift clock
edge, as seen at the copy's mean arrival of that clock. Inside the copy each
path from ``scan_en`` is bounded at 4,176 ps without clock latency, which is
the 3,000 ps outside the copy and the 1,176 ps crossing bound for the
enable's tree (runs/shift-scan-enable.rst). The minimum delay
of the scan ports is 0. In the release run mode ``shift`` has a worst
setup slack of +126.6 ps at SS and a worst hold slack of +8.3 ps at FF.


8. Power
========

8.1 Supply pins
---------------

The supply pins are the macro's M9 straps. Each strap is a pin over the
whole height of the outline, so the node's grid can join it anywhere along
its length. The straps are listed below, from the abstract of the second
routed build.

====== ====== ======= ======== ========= ====================== ===================
Net    Layer  Straps  Width    Pitch     First and last strap   Extent
====== ====== ======= ======== ========= ====================== ===================
VDD    M9     15      1.6 um   21.6 um   x 2.28, x 304.68       y 0 to 160.38 um
VSS    M9     15      1.6 um   21.6 um   x 5.48, x 307.88       y 0 to 160.38 um
====== ====== ======= ======== ========= ====================== ===================

The x figures are the west edges of the straps. In a column the straps of
neighbouring copies meet end to end, so each of the 30 runs the 1,283.04 um
of the column. The node's grid joins all straps of all copies, because the
macro's drop figure of section 8.3 assumes each of them held at the supply
along its length.

The grid inside the copy is listed below, from the flow settings of the
second routed build. Width and spacing are those of one VDD and VSS pair.

====== ============ ========= ========= ========= ==============================
Layer  Direction    Width     Spacing   Pitch     Reaches
====== ============ ========= ========= ========= ==============================
M1, M2 Horizontal   0.018 um            0.27 um   Rails of the rows
M5     Vertical     0.120 um  0.072 um  5.40 um   North and south edges
M6     Horizontal   0.288 um  0.096 um  5.40 um   West and east edges
M7     Vertical     0.544 um  0.544 um  10.80 um  North and south edges
M8     Horizontal   1.600 um  1.600 um  21.60 um  West and east edges
M9     Vertical     1.600 um  1.600 um  21.60 um  North and south edges, pins
====== ============ ========= ========= ========= ==============================

8.2 Power
---------

Power was analysed at TT only, on the sustained workload of the testbench
in mode ``func`` with the clocks at 1.176 ns and 2.000 ns. The activity
comes from a simulation without cell delays, so glitch power is left out.
The release run gives 40.3 mW for a copy, of which the six SRAMs take
29.5 mW: 14.5 mW from their typical Liberty views and the 15 mW assumed
for them (3 mW for each 256x128 macro, 2 mW for the 256x64 and 1 mW for the
64x28). A column of eight copies running the same workload draws eight
times the figure of one copy. The pair's run gives 80.7 mW for two.

8.3 IR drop
-----------

The specification limits the static drop to 3% per rail and shares it
between the levels, because their drops add (ICU Specification, section
13.5). The shares and the measured drops are listed below.

================================ ========== ======================================= ==============
Level                            Share      Measured                                Run
================================ ========== ======================================= ==============
``icu``                          2%         1.61% VDD, 1.62% VSS (11.2 and 11.3 mV  Release run
                                            at the BPAR SRAM)
Above the copies, in sign-off    1%         0.004 mV (0.0006%) on each rail in      Release run
                                            ``icu_pair``
Above the copies, in the node    The same   To be shown by the node                 The node's own
                                 1%
================================ ========== ======================================= ==============

The pair measures next to nothing because its supply pins are the straps over the
copies' M9 pins, where the analysis feeds the supply, so it adds no metal
of its own. In the node the grid from the node's supply down to the copies'
M9 straps takes the place of the pair's metal, and its static drop must stay
within 1% of each rail at every copy. The 0.4% that the macro leaves unused
is not the node's, because a later layout of the macro may use its whole 2%.
The sign-off states its percentages against the TT supply of 0.70 V.


9. Views
========

9.1 Views and corners
---------------------

``make handoff`` collects the views below into ``build/handoff/``, with a
manifest (``MANIFEST.txt``) that gives each file's SHA-256 checksum, its
corner and the commit that built it. The release run built them from the
layout of the release commit.

===================== =============================================================
File                  Content
===================== =============================================================
``icu.gds``           Layout of the macro with the kit's cell layouts merged. The
                      SRAM cells are empty, because the kit has no layout for them
``icu.lef``           Abstract with 1,030 signal pins, the M9 supply straps and
                      obstructions on M1 to M9 over the outline. No antenna data,
                      since the kit has no antenna rules
``icu_SS.lib``,       Timing models of cell ``icu``, one a corner
``icu_TT.lib``,
``icu_FF.lib``
``icu.v``             Verilog of the routed macro with its scan chains, without
                      taps and fillers
``icu_SS.spef``,      Extracted parasitics, one file a corner. The kit has one set
``icu_TT.spef``,      of extraction rules, so the three files carry the same values
``icu_FF.spef``
``icu_func.sdc``,     Constraints of modes ``func`` and ``shift``, read on the final
``icu_shift.sdc``     layout at SS and written out again, so that each port budget
                      names its reference register and no procedure of the
                      sign-off tools is needed
``icu_arrival_*.tcl`` The mean register arrival of each clock at SS, TT and FF,
                      one file a corner (section 4.2), as the pair's
                      constraints read it
``pin_alignment.txt`` North and south pin pairs with layer, offset, width and depth,
                      and the supply straps at the edges
===================== =============================================================

The corners are listed below. The Liberty views, the SPEF files and the
timing figures in these notes cover all three.

======= ============ ============ =============
Corner  Process      Supply       Temperature
======= ============ ============ =============
SS      Slow         0.63 V       100 C
TT      Typical      0.70 V       25 C
FF      Fast         0.77 V       0 C
======= ============ ============ =============

The project's own SDC files take the copy's mean clock arrival from a
procedure of the sign-off tools. The hand-off SDC files need none.

9.2 Liberty views
-----------------

Each Liberty view is written in a session of its own that loads only its
corner's libraries, with the layout's propagated clocks and that corner's
parasitics. The constraints are those of mode ``func`` with ``scan_en``
left free as in the layout, so the scan paths have arcs too. They carry no
``set_driving_cell`` line, so no assumed driver enters an arc through the
clock port or any other, and the script refuses constraints that hold one.
Path exceptions given with ``-through`` or ``-to`` are left out of a model,
so a view can be tighter than the macro on such paths.

Against flat timing of the routed netlist with its parasitics, the boundary
arcs of the 644 north and south pins lie within 1.2 ps at every corner
(pair flat timing), against the specification's 10 ps. The west and east
arcs were not compared.

9.3 Timing at sign-off
----------------------

The worst slack of the macro in the release run, with 5% OCV and the
specification's uncertainty, is listed below.

======= ============ ============ ============= ============
Corner  Setup, func  Hold, func   Setup, shift  Hold, shift
======= ============ ============ ============= ============
SS      +21.6 ps     +25.3 ps     +126.6 ps     +25.3 ps
TT      +260.7 ps    +16.0 ps     +278.3 ps     +16.0 ps
FF      +332.0 ps    +8.3 ps      +363.2 ps     +8.3 ps
======= ============ ============ ============= ============

9.4 Make targets
----------------

``make handoff`` builds and collects the files of section 9.1. ``make
signoff`` rebuilds both levels from a clean checkout to GDS, runs the
project's checks and the sign-off command on each level, and ends with a
line for each (runs/release-1.0.rst). The views alone are built by ``make
DESIGN=icu views``.


10. Estimates and limits
========================

The kit's views of the three SRAM macros are typical only, and the kit has
no layout for them. The figures that rest on them are estimates, as listed
below.

=========================================== ================================================
Figure                                      Basis
=========================================== ================================================
Setup and hold slack of paths to and from   The typical timing view, derated by 10% at
the SRAMs, at SS, TT and FF (section 9.3)   each corner
Latest ``core_clk`` insertion, 314.4 ps at  The clock pin load of the typical view, since
SS at ``u_v0``, and the skew of 39.6 ps     the latest pin is an SRAM clock pin
SRAM power of 29.5 mW, hence the 40.3 mW    Typical Liberty power and the assumed 15 mW
of a copy and the 323 mW of a column
Static IR drop of 1.61% VDD and 1.62% VSS   The SRAM power above
Design rules and LVS inside the SRAMs       Not checked. The SRAMs are empty cells taken as
                                            their LEF pins
=========================================== ================================================

The checks below were not run, or ran only in part, and are left to the
node's own runs.

- The design rule check of the signed-off run sampled 113 of the die's 561
  windows. The kit has no LVS deck, so LVS traced the metal and vias to the
  cells' pins and extracted no device.
- Dynamic IR drop, electromigration and power at SS and FF were not
  analysed.
- The design rules between a copy and the node's cells beside it, and a
  column of more than two copies, were not checked.
