.. ============================================================================
.. global-route.rst  Congestion of the first global routes
.. ============================================================================

############
Global route
############

The global route runs on M2 to M7, with M1 for pin access and clocks on M4
to M7. M8 and M9 carry only the supply straps. Overflow counts the gcell
edges whose demand passes each layer's capacity less the share that is
kept for the detailed router.

1. Congestion map
=================

With 25% kept on every layer, as the platform's scripts do, 171 gcell edges
overflowed by one track each, all horizontal. The congestion report placed
them in three groups:

* over the second SRAM pair (x 90 to 130 um, y 100 to 125 um), where the
  SRAMs block M1 to M4 and M6 is the only horizontal layer,
* at the pin faces of ``u_p1`` and ``u_v1``, whose pins lie on M4 (x 93 and
  127 um),
* at the north corners of the first pair.

No region of the logic bands overflowed, and the die as a whole used 30% of
its tracks. Keeping less on the upper layers and on M4 was the change: 25%
on M2 and M3, 15% on M4 and M5, 10% on M7 and none on M6, the only
horizontal layer over the SRAMs.

2. Figures
==========

The runs are listed below.

======================================== ============= ================= ===============
Reserve by layer (M2 to M7)              Overflow      Setup after       Hold after
                                         (edges)       repair (ps)       repair (ps)
======================================== ============= ================= ===============
25% on every layer                       171           +13.3             +10.0
25, 25, 15, 15, 10, 10%                  3             +14.6             +6.8
25, 25, 15, 15, 0, 10%                   1             +12.0             +7.4
======================================== ============= ================= ===============

The last edge lies just south of ``u_p1`` (x 98.0 um, y 37.1 um), one
track over its reduced capacity with free tracks left. More rounds of
rerouting (100 and 300) left it in place. The detailed route's entry check
takes such an edge only if a trial route of a copy against the full tracks
finds that the design routes; it did, with the tightest place at 121% of
what detailed routing fills with ease (x 73 um, y 115 um, the channel
between the pairs) and 3% of the die over 100%. The detailed route then
closed with no violation in 41 s. This is short of the plan's rule of
no overflow at all, and stays listed until the SRAM pin faces get more room.
