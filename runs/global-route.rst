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

3. The last edge
================

The edge moves from run to run but stays at the ends of the second spine
pair (``u_p1`` and ``u_v1``, x 94 to 128 um). With the layout of the scan
order by leaf (record scan-order.rst) it lies at x 119.7 um, y 122.0 um, the
gcell row that the top edge of ``u_v1`` cuts. With the reserves raised by
10 points on every layer as a probe, only 7 edges overflowed, all within
5 um of the pair's corners and pin faces. In the placement, 77 to 89% of the
connections of each spine SRAM lead east of it, so the nets of ``u_p0``, ``u_v0`` and
``u_p1`` cross the second pair, over it on M6 alone or round its ends. Two
more attempts at that cause were judged at global route.

.. code-block:: text

   hot gcells at +10 points of reserve (x, y in um, capacity and usage)
   (119.70, 35.34)  18 19      (94.05, 44.46)   2  3     (127.68, 46.17) 10 11
   (94.05, 123.69)  22 23      (127.68, 123.69) 25 25    (119.70, 126.54) 22 23

* No reserve on M2 and M4 in strips of 0.27 um either side of each SRAM's
  top and bottom edge, which hold no cell pin. The tool's region
  adjustment cut those gcells further instead (capacity 22 to 11 at the
  corner of ``u_v1``), and 8 edges overflowed. Reverted.
* Soft keep-outs of 2.7 um beyond the spine's top and bottom and 2.16 um
  along each pin face. The edge moved 3.9 um north of ``u_v1`` (x 119.7 um,
  y 126.0 um), still one track over. The placement also moved the tree,
  and at FF a north edge register was clocked 12.1 ps ahead of the mean
  arrival, outside the 10 ps that the south pins' minimum input delay
  allows. Reverted.

=========================================== ============= ============ ==============
Attempt                                     Overflow      Setup at     Edge registers
                                            (edges)       GR (ps)      at FF
=========================================== ============= ============ ==============
Reserves by layer (section 1)               1             +12.0        met
No reserve at the SRAM edges                8             +7.5         not run
Keep-outs at the spine ends and pin faces   1             +12.7        12.1 ps early
Scan order by leaf, floorplan unchanged     1             +8.6         1.9 ps early
=========================================== ============= ============ ==============

The detailed route closes the remaining edge with no violation in each
case, since free tracks are left. Removing the crossing itself would take
a floorplan in which every SRAM of the spine faces east with a channel of
its own, a change to the specification's section 13.3 that was not tried.
The edge stays open in the pending list.
