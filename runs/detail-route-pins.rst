.. ============================================================================
.. detail-route-pins.rst  Edge pins and SRAM pairs at the first detailed route
.. ============================================================================

#####################################
Edge pins at the first detailed route
#####################################

The first detailed route ran on the trial placement, with the floorplan as
it stood. The router cleared its own wiring within five passes, but 747
markers stayed on M4, all at the west and east edges of the die:

=============================== ======== ==================================================
Marker                          Count    Cause
=============================== ======== ==================================================
Width not in the width table    386      each west and east pin was 0.048 um tall; M4 takes
                                         0.024, 0.12, 0.216, 0.312 and 0.408 um
Minimum area                    361      the wire under a pin, judged without the pin shape,
                                         was below 0.002 um2
=============================== ======== ==================================================

A pin of two track widths also covered the track beside it, so the pins of
the busiest stretches (6 within 1.25 um) left the router more nets than
tracks at the edge. The floorplan now draws each west and east pin one
track (0.024 um) wide. A copy of the global route with the pins made one
track wide routed with no marker left.

The same route found that the SRAMs of each spine pair abut, so that the
obstructions of ``u_p0`` and ``u_v0``, and of ``u_p1`` and ``u_v1``, touch.
A rule check of the whole layout fails that unless it opens the macros. The
floorplan now keeps four sites (0.216 um) between the SRAMs of a pair, more
than the 0.072 um that wide M1 to M4 metal needs. The spine grew by
0.432 um, and the ring and chain pins stay centred on their pairs.

The SRAMs now stand as follows.

========== ======= ============ ============
Macro      Orient  x (um)       y (um)
========== ======= ============ ============
``u_p0``   R0      42.066       38.112
``u_v0``   MY      59.002       38.112
``u_p1``   R0      94.082       38.112
``u_v1``   MY      111.018      38.112
========== ======= ============ ============

After both changes the routed run's detailed route ended with no violation,
and the final rule check of the database found none.
