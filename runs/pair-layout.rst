.. ============================================================================
.. pair-layout.rst  First floorplan and route of two abutted ICUs
.. ============================================================================

###########
Pair layout
###########

The targets ``views``, ``pair_floorplan``, ``pair_route`` and ``pair_gds`` of
``flow/pair.mk`` took the routed and finished ICU (setup +20.3 ps at SS,
hold +6.4 ps at FF, no routing violation) to a laid-out ``icu_pair``, at 4
threads. The ICU database was a copy of the finish stage's, so that the
pair's runs all read one layout.

The views of the ICU came from that database: an abstract with every used
layer blocked over the die, the netlist without taps and fillers, one SPEF
file per corner and a Liberty view per corner. The kit has one set of
extraction rules, so the three SPEF files carry the same values. Each
Liberty view was written in a session of its own, with only its corner's
libraries loaded, from the functional constraints with the layout's free
scan enable and without their ``set_driving_cell`` lines. The abstract is
320.760 x 160.380 um with 1,030 signal pins and 15 supply straps of each
net on M9.

The pair's floorplan stacks the two copies at the same x and orientation.
The copy whose ``ring_out_valid`` drives the other's ``ring_in_valid`` is
placed south, and is ``u_c0``.

.. code-block:: text

   copy     u_c0   R0   at    0.000    0.000  to  320.760  160.380
   copy     u_c1   R0   at    0.000  160.380  to  320.760  320.760
   ports    1416 on the pins of the copies
   straps   VDD: 15 from edge to edge
   straps   VSS: 15 from edge to edge

Every port of the pair lies on the pin that it reaches, with the same layer
and shape, so the pair's nets join by abutment and no wire is drawn. The
322 shared-edge nets join the south copy's north pins to the north copy's
south pins, whose x offsets and layers agree bit for bit (the pin alignment
check of the ICU passes on the same database with 322 pairs and 203 edge
straps). Each supply strap of the pair runs over one M9 strap of both
copies from the south edge to the north edge, across the shared edge, and
is the pair's supply pin there.

*******************************
Horizontal tracks of the copies
*******************************

The first route of the pair reported 386 off-track faults, every one on
an M4 pin of the north copy's west and east edges. A track pattern over the
whole die starts at the south edge, and the copy height of 160.380 um is
3,341.25 M4 pitches of 0.048 um, so the north copy's M4 tracks lie 0.012 um
from the pair's. The floorplan now gives each copy the horizontal track
patterns of its own outline (M2, M4, M6 and M8), and the same route reports
no fault.

The table below compares the two routes.

=========================== ============ ============
Figure                      First route  Tracks fixed
=========================== ============ ============
Off-track pin faults        386          0
Other layout faults         0            0
Supply shapes connected     VDD, VSS     VDD, VSS
=========================== ============ ============

The GDS merge places the macro's own GDS under each copy.

.. code-block:: text

   icu_pair (0,0;320.76,320.76)
   icu r0 0,0
   icu r0 0,160.38

*********************************
Port budgets of the pair, not met
*********************************

Timed on the Liberty views at SS, the pair's own ports miss their budgets
by up to 134.5 ps (setup, ``c*_pos_out_data``) and 229.8 ps (hold,
``c*_scan_in``). The mean clock arrival that the pair's constraints count
the port delays from sees no register, because the copies are macros, so
the budgets count from the clock ports. A view's arcs include the copy's
clock insertion of about 300 ps, which the ICU's own budgets, counted from
its mean arrival, do not. The shared edge is internal and not affected; its
figures are in the record of the pair's flat timing.

Not run: the sign-off command on the pair, whose configuration names files
under the integration build folder; scan and shift mode at the pair.
