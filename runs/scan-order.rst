.. ============================================================================
.. scan-order.rst  Hold buffers by path class and the scan order by leaf
.. ============================================================================

########################
Scan order by clock leaf
########################

The signed-off layout of the frozen RTL (commit 4931450, record
second-routed.rst) held 12,845 hold buffers, 8% of its placed cells.
``make hold_buffers`` (scripts/hold_buffers.tcl) sorts the buffers of a routed database by the path
that they pad: scan shift where every load behind a string of hold buffers
is a scan input, SRAM inputs where a load is an SRAM pin, south edge inputs
behind the ring and chain input pins, other input ports, and the remaining
functional paths.

*****
Cause
*****

Scan shift held more than half of the buffers. The chains are stitched by
location after the first global placement, before the tree exists, and the
tree builder then groups the flops into leaves of its own. Of the 29,437
hops between two flops, 16,228 crossed from one leaf net to another, and
5,843 of the 5,891 scan inputs with hold buffers sat on such a hop. Only 3
hops within one leaf needed any. A hop onto a later leaf has no logic to
hide the skew, so the hold repair pads it.

***
Fix
***

The clock tree stage now orders each chain leaf by leaf once the tree
stands (flow/cts.tcl, section "Scan order by clock leaf"). The flops of one
leaf net follow each other in their stitched order, and the leaf groups
follow the mean position of their flops in the chain. A leaf's flops on the
outward and on the return half of a chain form two groups, so a chain still
runs out and back to the east edge. The first and last flop of each chain
stay, so the scan ports keep their nets, and 82 buffers and inverters that
had driven a scan input alone were removed. The new order is written to
scan_order.txt beside the database, which the scan shift simulation of the
final netlist reads.

.. code-block:: text

   scan     chain  0   1873 flops, leaf changes   889 before,  160 after
   scan     chain 15   2116 flops, leaf changes  1779 before,  102 after
   scan     82 buffers and inverters left without a load removed

*******
Figures
*******

The layout was rebuilt from the clock tree on, with the floorplan and
placement unchanged. The figures are listed below, from
scripts/hold_buffers.tcl on each final database and the flow's logs.

============================== ================= =================
Figure                         Before (4931450)  After
============================== ================= =================
Leaf changes along the chains  16,589            3,295
Hold buffers, scan shift       6,961 (54.2%)     1,434 (18.5%)
Hold buffers, SRAM inputs      219               227
Hold buffers, south edge       2,199             2,206
Hold buffers, other inputs     518               491
Hold buffers, other paths      2,948             3,408
Hold buffers in all            12,845            7,766
Cell area after repair         31,013 um2        30,760 um2
Setup at global route (SS)     +11.3 ps          +8.6 ps
Hold at global route           +6.8 ps           +8.2 ps
Global route overflow          1 gcell edge      1 gcell edge
============================== ================= =================

The south edge inputs keep about seven buffers a pin. Their minimum input
delay of -30 ps (the specification's section 15.2) is met inside the south
strip by design, so that class stays. The functional class grew by 460
buffers, a cause that was not traced. Setup at global route came out
2.7 ps lower, within the spread of earlier layouts at this stage; the
whole sign-off run of this layout gives the final figures.
