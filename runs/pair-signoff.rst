.. ============================================================================
.. pair-signoff.rst  Sign-off runs of two abutted ICUs
.. ============================================================================

#############
Pair sign-off
#############

``signoff run signoff/icu_pair.toml -j 4`` was first run on the pair as
laid out in the record of the pair's layout, on the views of the ICU routed
from commit 473c969. The copies' SRAMs have typical views only, so the
timing figures inside a copy are estimates.

*****************************
Ports on the die edge
*****************************

In the first run every port of the pair lay on the pin of its copy and the
shared edge joined by abutment, so the level had no routed net. Extraction
found none, and parasitics, slack, clocks, electrical, sdc, constrained,
corners, exceptions, power, ir and routing stopped with an error.

.. code-block:: text

   ERROR parasitics   0 of 1 items passed, 12 s
           error run: extraction found no routed net
   ERROR routing      5 of 6 items passed, 38 s
           error rules: the layout holds no routed net; give the database from after detailed routing

The floorplan now stands the two copies inside a margin of 2.304 um, four
times 0.576 um, which is a whole number of every signal layer's pitch, so
the die-wide vertical tracks still meet the copies' pins. Each port lies on
the die edge in line with its copy's pin, with the pin's layer, width and
depth. The shared edge is unchanged: the copies abut with no gap, and the
supply straps run from edge to edge. The router joins the 1,416 ports with
3,272 um of wire on M4 and M5 in 22 s, with no violation.

.. code-block:: text

   copy     u_c0   R0   at    2.304    2.304  to  323.064  162.684
   copy     u_c1   R0   at    2.304  162.684  to  323.064  323.064
   ports    1416 on the die edge, in line with the pins of the copies

********
Findings
********

The second run timed the pair. Its findings and what followed are listed
below.

=========================== ==================================================================
Check                       Finding and action
=========================== ==================================================================
gatesim                     Each copy runs as its RTL from a random or all-ones start, and
                            Verilator stopped at time 0 on a ``unique case`` of SETTLE whose
                            phase register had no reset. The 11 such selects became AND-OR
                            selects (commit d907be1); the next run passed.
constrained                 Bits 127 to 110 of the position words are tied low inside each
                            copy, and the view gives them no arc. The pair's constraints now
                            set case analysis 0 on those copy pins; the next run passed.
crossings                   The reset synchronizers lie inside the copies, which this level
                            sees as views, and scan_en in shift mode is bounded by its own
                            maximum delay. Both are listed as crossings of scheme other.
parasitics                  The 322 shared-edge nets join by abutment and have no wire of the
                            pair's own, which the check reads as unrouted or open. Listed as
                            a tool row; the flat timing of the pair covers these nets.
electrical, port_buffers    Each port meets a copy's pin, and the check does not see the
                            copy's own port buffers. Listed as a tool row.
slack, output setup, hold   The pair has no register of its own, so its port budgets count
                            from its clock ports, while the views' arcs include the copies'
                            clock insertion (290 ps mean at SS). Listed with the figures.
size                        The locked limits of the pair state no planned cell count.
power, ir                   The copies' power comes from the ICU's own run, which had not
                            ended; judged in the final run below.
=========================== ==================================================================

The run's slack lines are given below.

.. code-block:: text

   fail output_setup/func/SS: -0.12036 ns (at least 0), u_c0/pos_out_data[42] to c0_pos_out_data[42]
   fail hold/func/SS: -0.22165 ns (at least 0), c0_scan_in[14] to u_c0/scan_in[14]; 668 of 990 endpoints miss

The ICU meets the same budgets in its own run, where they count from its
mean clock arrival.

**********
Final runs
**********

The whole run after the ports moved to the die edge judged every check of
the pair on the routed pair of the frozen RTL's views. Its lines for the
checks that no later change touched are given below.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 37 s
   PASS  equiv        3 of 3 items passed, 40 s
   PASS  rtl          3 of 3 items passed, 53 s
   PASS  sdc          23 of 23 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 881 s
   PASS  drc          3 of 3 items passed, 3256 s

The changes after it (the AND-OR selects, the case analysis of the zero
bits, the crossing entries, the six bench runs and the copies' power) were
judged by runs of the other checks alone on the same layout, the last one
with ``--record``. Its lines are given below, with the notes left out.

.. code-block:: text

   OPEN  size         0 of 1 items passed, 0 s
   PASS  crossings    7 of 7 items passed, 142 s
   PASS  power        6 of 6 items passed, 175 s
   PASS  bench        13 of 13 items passed, 200 s
   OPEN  parasitics   0 of 3 items passed, 202 s
   OPEN  slack        29 of 36 items passed, 202 s
   OPEN  electrical   12 of 13 items passed, 202 s
   PASS  ir           2 of 2 items passed, 202 s
   PASS  constrained  19 of 19 items passed, 221 s
   PASS  gatesim      14 of 14 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 600 s
   SIGNOFF PARTIAL icu_pair (not signed off): 20 passed; open: size, parasitics, slack, electrical

Once the ICU's own run had ended with SIGNOFF PASS on the same GDS and
RTL, the pair's levels check passed in a run of its own (1 of 1 items).

The figures of the pair are listed below.

=================================== =====================================
Figure                              Value
=================================== =====================================
Output setup at SS                  -120.4 ps at ``c0_pos_out_data[42]``
Input hold at SS, TT, FF            -221.7, -177.5, -155.3 ps at
                                    ``c0_scan_in[14]``
Static IR drop                      0.00% on both rails
Power at TT                         80.7 mW, the two copies' own
Mutants caught                      28 of 30, 19 of 20 (21 and 12 before
                                    the six bench runs)
Design rule violations              0
=================================== =====================================

The drop of the pair is nil because its supply pins are the straps over
the copies' M9 pins, at which the analysis feeds the supply. By a reading of
the RTL, not by a proof, the three surviving mutants reset or reload state that is cleared again at the start
of each step before it is read (``u_topology`` pointers and SHAKE's
``parameters``), or let the TOPO wrapper reload its read register in
cycles in which no unit samples it.

********************************************
Port clocks, shared-edge wires, port buffers
********************************************

Three changes followed, each judged by a run of the checks that it touches
on the routed pair, with its own output folder.

Port budgets. The pair's budgets counted from its clock ports, while each
copy's view carries its clock insertion. The views stage now measures the
ICU's mean register arrival at each corner in a session of its own, with
the functional constraints and their port drivers, as the macro's own
sign-off measures it. The pair's constraints read it as the source latency
of two virtual clocks, ``core_clk_node`` and ``fab_clk_node``, from which
every port budget counts, since the node's tree delivers each clock to a
copy's port that much ahead of its own registers. The shared edge stays
timed from the real clock ports. ``core_clk`` also carries a source latency
of 0 to 25 ps, the skew between neighbouring copies, so that the edge is
timed with the skew both ways. The command refused that latency on the
ports (``set a source latency on the clock, not on a pin or port``), so it
stands on the clock. Each copy's clock reaches only its own port, so the
range still applies to the two ports apart.

.. code-block:: text

   arrival  core_clk SS   290.4 ps     arrival  fab_clk  SS   208.0 ps
   arrival  core_clk TT   220.6 ps     arrival  fab_clk  TT   157.4 ps
   arrival  core_clk FF   182.1 ps     arrival  fab_clk  FF   129.5 ps
   PASS  slack        36 of 36 items passed
   PASS  sdc          23 of 23 items passed
   PASS  clocks       2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed

The worst hold of the pair is now +1.9 ps at FF, at ``c0_scan_in[14]``,
whose path would have 26.9 ps without the 25 ps of skew.

Shared edge. The pair's route stage now draws each of the 322 shared-edge
nets as a wire on its pins' layer (M5 or M7) from the centre of the south
copy's pin to the centre of the north copy's pin, over metal that both
copies already carry. Extraction then annotates every net, and the merged GDS keeps clean of
design rules and LVS.

.. code-block:: text

   edge     322 nets of the shared edge drawn over their pins
   PASS  routing      6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  lvs          7 of 7 items passed, 787 s
   PASS  drc          3 of 3 items passed, 2763 s

Port buffers. The check names 1,374 of the 1,416 ports of the pair, and its
port lines show each of them meeting exactly one pin of a copy, which this
level sees as its view. ``make port_buffers`` checks the copy's side on the
macro's final database: every signal port of the ICU reaches a buffer or
inverter first, is tied low, or is read by nothing. It refuses the
synthesized netlist, which has no port buffers (486 ports bare). The node
puts no cell between copies, so the row stays as a tool row.

.. code-block:: text

   port buffers of build/icu/final.odb
      987 ports reach a buffer or inverter first
       18 output ports are tied
       25 input ports are read by nothing
        0 ports meet other logic first

The row was tried again on signoff 1.6d for releases 1.0 and 1.1 on a
working build rebuilt from commit ``fcc3ad7`` (``make gds views``, ``make
DESIGN=icu_pair pair_gds``, ``make eco_pair``), with ``signoff run
signoff/icu_pair.toml --only electrical`` and the same of
``icu_pair_eco``, each with an ``--out`` folder of its own. Both ended as
before (the verdict lines are cut after their open check):

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 19 s
           fail port_buffers: 1374 ports meet logic with no buffer or pad between: c0_ahb_haddr[0], c0_ahb_haddr[10], c0_ahb_haddr[11], c0_ahb_haddr[1], c0_ahb_haddr[2] and 1369 more
   SIGNOFF PARTIAL icu_pair (not signed off): 0 passed; open: electrical
   OPEN  electrical   12 of 13 items passed, 21 s
   SIGNOFF PARTIAL icu_pair_eco (not signed off): 0 passed; open: electrical

Release 1.3's pair was tried before its row was listed, on the working
build of the release commit's sources (``signoff run
signoff/icu_pair_eco3.toml --only electrical`` with an ``--out`` folder of
its own). It named the same 1374 ports, so ``icu_pair_eco3`` carries the
same tool row, with ``make port_buffers`` on the release 1.3 database
standing in (987 buffered, 18 tied, 25 unread, none bare):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 10 s
           fail port_buffers: 1374 ports meet logic with no buffer or pad between: c0_ahb_haddr[0], c0_ahb_haddr[10], c0_ahb_haddr[11], c0_ahb_haddr[1], c0_ahb_haddr[2] and 1369 more

Release 1.4's pair was tried in the same way before its row was listed,
on the working build of the fourth ECO's views (``signoff run
signoff/icu_pair_eco4.toml --only electrical``, own ``--out``), with the
same 1374 ports named, so ``icu_pair_eco4`` carries the same tool row and
``make port_buffers`` on the release 1.4 database stands in again (987
buffered, 18 tied, 25 unread, none bare):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 13 s
           fail port_buffers: 1374 ports meet logic with no buffer or pad between: c0_ahb_haddr[0], c0_ahb_haddr[10], c0_ahb_haddr[11], c0_ahb_haddr[1], c0_ahb_haddr[2] and 1369 more

============================== ========================= =========================
Figure                         Before                    After
============================== ========================= =========================
Output setup at SS             -120.4 ps                 +145.0 ps
Worst hold (SS, TT, FF)        -221.7 ps at SS           +1.9 ps at FF
Shared-edge nets without       322                       0
parasitics
Open rows of the pair          size, parasitics, slack   port_buffers (tool)
                               (2), port_buffers
============================== ========================= =========================
