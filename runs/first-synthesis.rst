.. ============================================================================
.. first-synthesis.rst  First synthesis and placement of the whole macro
.. ============================================================================

###############
First synthesis
###############

The first synthesis of the whole RTL at 1.176 ns, with the first versions of
SETTLE and SHAKE/RATTLE, gave the figures below (synthesis report).

.. code-block:: text

   cells 144074
   registers 31351
   area 28418.274
   the clock of 1176 ps is missed by 196 ps, at core_clk, by an estimate of
   the layout; with their trees the slack comes to -1 ps

The latest path ran from SETTLE's one-hot phase register through an operand
select into a shared multiplier. The size was 2.8 times the estimate of the
plan. Synthesized alone, SETTLE was 70,700 cells with 12,700 registers: 19
multiply-accumulate lanes of 22 x 23 bits (about 38,000 cells), about 17,000
cells of load and store with 18 fixed products a water, and registers for
the waters in flight through a 103-cycle pipeline. SHAKE/RATTLE was 39,200
cells, of which about 10,500 were the load and store products.

A trial floorplan and placement of this netlist on a die of 330.48 x
165.24 um placed with +25.3 ps of worst slack, so timing did not call for a
change, but the size did.

Fixes, each with results unchanged against the model except where noted:

- SHAKE/RATTLE runs the load and store products on the lane's stage-9
  multipliers, which are idle while no bond is in flight, and splits the
  scratch file's read ports between heavy atoms and hydrogens. Alone it fell
  from 39,181 to 33,696 cells, with the same cycle counts.
- SETTLE narrows the frame axes and the products that carry only directions
  to 18 bits, and each lane registers its own copy of the phase ahead of a
  flat operand select. Alone it fell from 71,137 to 62,597 cells, and a
  synthesis at 1.076 ns showed about 100 ps of margin where there had been
  none. The worst bond error rose from 2.5 to 3.0 displacement LSB.

After both, the whole macro synthesizes to 132,399 cells (trial-placement).
Going lower needs fewer products a water or a different SETTLE structure;
the interval of eight cycles a water is a stated requirement and stays.
