.. ============================================================================
.. eco-iter-cap.rst  ITER_CAP interrupt cause as an ECO on release 1.0
.. ============================================================================

#######################
ITER_CAP interrupt ECO
#######################

Release 1.1 adds IRQ_STATUS bit 2 and IRQ_ENABLE bit 2 (ITER_CAP) to the
routed release 1.0 macro. The cause is set in the ``fab_clk`` cycle that
sets STATUS.DONE for a step that ended with STATUS.ITER_CAP set, is cleared
by a write of 1 and by the fabric reset, and is raised by no step that a
core reset ends. The RTL change is eco/rtl.patch and the bench change
eco/tb.patch; make applies both to a copy in ``build/eco``, so rtl/ and tb/
stay as released and ``make signoff_1v0`` still builds release 1.0.

*******
Method
*******

No tool computes a functional patch, so the ECO copies logic from the
netlist synthesized from the patched RTL with the release's script and
settings (``make eco_synth``, 130,931 cells). Registers keep their names in
both netlists, gates and nets do not. flow/eco_cones.py finds the new
registers (present only in the patched netlist) and every register whose
next state reads one of them, and takes the cone of each back to the
registers, macros, ports and kept cells (the reset bypass multiplexers)
that both netlists share. flow/eco.tcl then works on the routed release
database by query:

1. The two new registers are created as SDFHx1 scan flops under their RTL
   names, the cone gates under new names (``eco_*``), and every cone pin is
   joined to the start layout's net of the same register output, port
   buffer output or kept cell.
2. ``hrdata[2]`` and ``irq`` take their new next state on D. Gates whose
   outputs then reach no load are removed, back towards the registers.
3. Each new flop joins the ``fab_clk`` chain (chain 15) behind its neighbour
   of the next lower index (``irq_status[1]``, ``irq_enable[1]``), takes
   that neighbour's scan enable, and hangs on the nearest ``fab_clk`` leaf
   buffer (``clknet_leaf_20_fab_clk``). No clock buffer is added or moved.
4. Fillers are taken out, every start cell is locked, the new cells start
   at the mean place of the start cells on their nets and are legalized,
   the rows are filled again and the supplies connected.
5. Only the touched nets lose their wires. An incremental global route
   and the detailed route then route them with every other wire kept.

The finish stage, GDS merge and views then run as in the release. In a
build from a clean clone of commit 4746753 the patched synthesis took about
a minute, the cone extraction 3 s, the ECO stage 12 s, the finish stage 9 s
and the GDS merge 2 minutes. That build's final
DEFs of release 1.0 and of the ECO equalled, byte for byte, those of the
working build, so the ECO repeats exactly.

*******
Change
*******

The four changed registers and the size of their cones in the patched
netlist are listed below. The cones share the bus decode and write
completion logic, so the union is smaller than the sum.

============================= ============= =========================================
Register                      Cone gates    Change
============================= ============= =========================================
``irq_status[2]``             136 (16 own)  new flop, W1C cause set with DONE
``irq_enable[2]``             128 (6 own)   new flop, RW enable
``irq``                       8 (6 own)     next state ORs the third cause
``hrdata[2]``                 248 (142 own) read data bit 2 of IRQ_STATUS/IRQ_ENABLE
All four                      294           plus the two flops: 296 cells added
============================= ============= =========================================

The picture below shows them in red over the register block and the
clock domain crossing (``make picture_eco``, generated from the ECO's final
DEF). Most stand inside the register block, and the rest reach east towards
the bus ports whose data bits they read.

.. image:: images/eco_cells.png

The added cells by kind are given below. Every one stands in free sites of
the register block's area, between x 186.9 and 315.6 um and y 98.0 and
156.9 um, around a mean place of (225.7, 120.1) um. The two flops stand
beside their neighbours at (207.4, 118.8) and (208.7, 117.7) um. The
largest legalizing move was 8.7 um.

======================================================= ======
Cells                                                   Count
======================================================= ======
INV                                                     99
AND2, AND3, AND4, AND5                                  77
OR2, OR3, OR4, OR5, NOR2, NAND2                         35
OA331, OA22, OA332, OA211, OAI21                        39
AO32, AO332, AO21, AO331, AO221                         30
XOR2                                                    13
BUF                                                     1
SDFH (scan flops)                                       2
Total                                                   296
======================================================= ======

The 37 removed gates drove only the old next state of ``hrdata[2]`` and
``irq``: 13 OA22, 9 OA331, 5 OA332, 4 AND5 and one each of AO21, AO32, AO33,
NAND2 and OA222, and the repair inverter ``rebuffer13059``. The script
touched 516 nets (new, reconnected or left by a removed gate), listed in
``build/icu_eco/eco_nets.txt``. Sign-off's frozen check counts 615 nets
whose wires differ from the start, the 516 and the neighbours that the
detailed router moved to make room.

Chain 15 (``fab_clk``) grew from 2,116 to 2,118 flops. The other fifteen
chains keep 1,873 or 1,874 flops.

*******
Frozen
*******

signoff/icu_eco.toml keeps the ports, pin shapes and order, the outline,
the placement of every start cell and the clock tree. The exceptions are
the 37 removed gates (placement) and the two new flops as new sinks of the
tree (clock_tree). Its goals bound the frozen figures by the derivation
above: cells moved 0, cells resized 0, cells added at most 296, cells
removed at most 37 and nets rerouted at most 615.

The run of the logic checks on the working build (``--only``
equiv, rtl, structure, crossings, gatesim, frozen and goals) gave the lines
below. Equivalence proved the ECO's netlist equal to the patched netlist
register by register, and the RTL comparison against the patched RTL
passed as in release 1.0 (3,286 of 91,833 points on random cycles).

.. code-block:: text

   PASS  structure    7 of 7 items passed, 105 s
   PASS  crossings    9 of 9 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 438 s
   PASS  frozen       7 of 7 items passed, 488 s
           note: placement: frozen.except allows 37 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  rtl          7 of 7 items passed, 1966 s
   PASS  gatesim      18 of 18 items passed, 2853 s
   goals: cells_moved 0 (at most 0), cells_resized 0 (at most 0),
          cells_added 296 (at most 296), cells_removed 37 (at most 37),
          nets_rerouted 615 (at most 615)

The goals of the locked limits (step cycles, die area) read figures of
other checks and were judged in the whole run only.

*******
Timing
*******

Sign-off's slack check ran on the release 1.0 database (its recorded run)
and on the ECO's, each at SS, TT and FF in both modes. The worst paths at
SS (setup) and FF (hold) are given below. The ECO moved the worst setup
path by 0.2 ps, through the parasitics of the nets routed again near it,
and left hold as it was. Nothing needed repair.

=========== ============================================================== ========= =========
Check       Path (start to end)                                            Release   ECO
                                                                           1.0 (ps)  (ps)
=========== ============================================================== ========= =========
Setup, SS   ``u_settle_unit.u_restore.shift_ax[2]`` to                     +21.6     +21.4
            ``u_settle_unit.u_restore.g_lane[1].u_mac.product[34]``
Setup, SS   ``u_reduce_unit.u_energy.mass_r3[3]`` to                       +27.1     +27.1
            ``u_reduce_unit.u_energy.low_r4[55]``
Setup, SS   ``u_settle_unit.u_rsqrt.excess_5[2]`` to                       +28.5     +28.5
            ``u_settle_unit.u_rsqrt.mantissa_6[21]``
Setup, SS   shift mode, ``core_rst_n`` to ``force_in_ready``               +126.6    +126.6
Hold, FF    ``u_shake_engine.u_bonds.g_bond[5].stored_word[3]`` to         +8.3      +8.3
            ``u_integrator.g_lane[2].u_lane.velocity_s2[9]`` (SI)
=========== ============================================================== ========= =========

The worst setup path runs inside SETTLE's restore step: from the
restore shifter register through the lane 1 multiply-accumulate's partial
product and carry-save adders (full adders of the LVT and SLVT libraries)
to its product register, launched behind a SETTLE phase clock gate and
captured behind the run gate. The second and third are the reduction
unit's energy product and the SETTLE reciprocal square root. The worst
hold path is a scan shift path from the SHAKE bond store into the
integrator's velocity lane, where the chain crosses between units.

The new paths are reported by ``make eco_paths`` (scripts/eco_paths.tcl)
with ``ECO_PATHS_START=build/icu/final.def ECO_PATHS_OUT=build/icu_eco``. It
takes the 296 cells that the ECO's final DEF adds to release 1.0's and times
every pin of each on the ECO's final database with its parasitics, setup at
SS and hold at FF, one corner a session, in both modes. On the working build
it gave the lines below, and every path into and out of the new cells meets
with a wide margin.

.. code-block:: text

   eco_paths SS: 296 changed cells, worst setup slack +236.0 ps (ahb_hwdata[12] -> u_reg_block.irq_enable[2]$_DFFE_PP_/D)
   eco_paths shift SS: 296 changed cells, worst setup slack +185.1 ps (core_rst_n -> u_reg_block.irq_enable[2]$_DFFE_PP_/D)
   eco_paths FF: 296 changed cells, worst hold slack +32.1 ps (u_reg_block.irq_enable[1]$_DFFE_PP_/QN -> u_reg_block.irq_enable[2]$_DFFE_PP_/SI)
   eco_paths shift FF: 296 changed cells, worst hold slack +32.1 ps (u_reg_block.irq_enable[1]$_DFFE_PP_/QN -> u_reg_block.irq_enable[2]$_DFFE_PP_/SI)

The worst path of each register end is given below.

==================================================== ============== ==============
Path end                                             Setup, SS (ps) Hold, FF (ps)
==================================================== ============== ==============
``irq_enable[2]`` D (from ``ahb_hwdata[12]``)        +236.0         +54.6
``irq_status[2]`` D                                  +237.0         +77.0
``irq_status[2]`` D from the result path (max delay) +793.9         none
``hrdata[2]`` D                                      +381.9         +92.3
``irq`` D                                            +1,524.1       +90.0
``irq_status[2]`` SI                                 +1,784.4       +34.1
``irq_enable[2]`` SI                                 +1,790.1       +32.1
==================================================== ============== ==============

An earlier version of this table came from a timing session that no
committed script made, with the slow and fast corners loaded together. Its
hold figures into D from the bus ports were 2.2 ps higher (+56.8 and
+79.2 ps), because the port budgets count from the mean clock arrival, which
mixes the corners in such a session. The figures above, one corner a
session, replace them.

*********************
Metal-only alternative
*********************

The release 1.0 layout has no spare cells, so this ECO adds cells and
changes the base layers. A metal-only ECO of the same patch would need,
within reach of the register block, two spare scan flops and spare gates of
the 23 gate kinds above in those counts, about 300 cells (0.2% of the
macro's cells). A patch reduced by hand to the existing decode nets would
need far fewer gates, but the release netlist's decode is merged into the
read multiplexer and the write logic, so no such net could be named from
the RTL. A spare pool for later ECOs should hold scan flops and a spread of
two- to four-input gates beside each bus-facing unit.

*****
Open
*****

The project's checks passed on the ECO's layout in the working build:
scan shift of all 16 chains in the final netlist (chain 15 with 2,118
flops), the four-state reset check on the patched RTL, the clock report at
SS, TT and FF (``core_clk`` 313.8 ps latest and 38.6 ps of skew at SS,
``fab_clk`` 212.7 ps and 13.1 ps, against 211.9 ps and 12.6 ps before
the two sinks joined its leaf), 7,766 hold buffers as before, SLVT
10.5% and utilization 60.8%, 322 pin pairs aligned, 987 ports buffered,
the floorplan check against release 1.0's floorplan, and the pair's flat
timing on the ECO's views (arcs within 1.3 ps), each with its bad input
refused. Coverage and mutants of the patched bench passed in a run of their
own (26 of 30 and 19 of 20, the release 1.0 survivors).

The bench run ``interrupts`` found one behaviour of release 1.0 that the
patch leaves as it was: when a step's result reaches the fabric side in the
cycle in which a core reset begins, IRQ_STATUS.DONE is set while STATUS
shows the step aborted with DONE clear (5 of 40 reset times in its sweep).
The ITER_CAP cause is not set in that case. The sweep leaves DONE out of
its comparison, and the item stays listed in the pending list. The patch
does not touch that logic, so release 1.0 has it too by reasoning, but no
run of release 1.0 showed it.

DRC, LVS, IR drop and the remaining checks of the ECO's layout ran in the
whole sign-off run of the release (runs/release-1.1.rst), which ended
``SIGNOFF PASS icu_eco: 30 passed``. Its layout figures against release
1.0's are given below.

=============================== ====================== ======================
Figure                          Release 1.0            Release 1.1 (ECO)
=============================== ====================== ======================
Placed cells                    153,012                153,271
Cell area                       24,426.6 um2           24,448.4 um2
Wire length                     1,151,940 um           1,158,559 um
Routing, DRC (deck)             0 and 0 violations     0 and 0 violations
LVS                             passed                 passed
IR drop VDD, VSS                1.61%, 1.62%           1.61%, 1.62%
Power at TT, workload           40.35 mW               40.36 mW
Equivalence, registers          30,224 proved          30,226 proved
=============================== ====================== ======================
