.. ============================================================================
.. eco-result-load.rst  Result registers kept when a step is aborted
.. ============================================================================

###############################
Result load ECO
###############################

Release 1.4 corrects one fault of the routed release 1.3 macro. A step
whose end result reaches the register block in the first ``fab_clk`` cycle
of a core reset is aborted, as the ICU Interface (section 5) requires, but
its results were still loaded into KE_SUM, RES_MAX, STEP_CYCLES and
STEP_COUNTS. Section 2.3 of the same document says that the result
registers hold the values of the last step that ended normally and change
only with STATUS.DONE.

The cause lies in ``end_load``, a step end result while ``step_busy`` is
set. ``step_busy`` clears only at the end of the first cycle of
``core_down``, so ``end_load`` is high in that cycle. The step state lets
``core_down`` win, and release 1.2 gated the DONE and ITER_CAP causes with
``!core_down``, but the result registers' clock gate is enabled by
``!rst_n || end_load`` alone, so it loaded the aborted step's results.

The fix puts ``!core_down`` into ``end_load`` itself (eco/rtl_1v4.patch),
so every reader of a step end sees the same term: the result registers'
clock gate, both interrupt causes (whose own ``!core_down`` terms go) and
the step state, in which the core reset already wins. The STEP_END result
writes no other register. The bench change is eco/tb_1v4.patch. make
applies both to a copy of release 1.3's patched sources in ``build/eco4``.

******
Bench
******

The run ``interrupts`` already swept a core reset over a step's end, from
8 ``fab_clk`` edges before to 3 after the edge that takes the end result of
an undisturbed reference step, with both clocks at the reference's phase.
Every step of the sweep gave the same results, so a loaded register could
not be told from a kept one. Now step 1 of the capped data set ends
normally before every trial, and its results differ from the swept step's
in all four registers, which the run checks in each trial:

.. code-block:: text

   results of step 1 before each trial: KE_SUM 0001a8e3 RES_MAX 00014b1d STEP_CYCLES 00000338 STEP_COUNTS 00170000
   results of the reference step:       KE_SUM 00007b41 RES_MAX 00008322 STEP_CYCLES 0000031a STEP_COUNTS 00160000

After each aborted offset the four registers must hold step 1's values, and
after each ended offset the swept step's. The reference step's KE_SUM,
RES_MAX and STEP_COUNTS are checked against the reference model. ``irq``
rises one edge after IRQ_STATUS.ABORTED is set, so the edge that set
ABORTED closes the first cycle of the core reset in the register block.
Where that edge is the reference's end edge, the core reset met the end
result, and at least one offset must do so. Before the phase is taken the
run waits for the last window write to reach the core, since a START
behind it made the reference end one edge later than the trials.

``make results_1v3_bad`` runs the new bench on release 1.3's RTL and passes
only when the run fails on the result registers and on nothing else. It
did, at the one offset where the two meet:

.. code-block:: text

   check failed: result registers loaded by an aborted step at offset -3: KE_SUM 00007b41 RES_MAX 00008322 STEP_CYCLES 0000031a STEP_COUNTS 00160000, expected KE_SUM 0001a8e3 RES_MAX 00014b1d STEP_CYCLES 00000338 STEP_COUNTS 00170000 at 64748000
   core reset at the step's end: ABORTED set at the end result's edge 481 at 1 offset(s), first -3
   results_1v3_bad: PASS  the bench refused release 1.3's RTL, result registers loaded by the step aborted at offset -3

The message's first four values are those read back (the aborted step's,
KE_SUM 0x7B41 for 16 atoms of step 0) and the expected ones step 1's.
On the patched RTL ``interrupts`` ends with 855 checks and 0 misses; all ten
runs of the macro bench and all eight of the pair bench pass in the
simulator, and sign-off's bench check, which runs the macro's in Verilator,
passed 14 of 14 items (``--only lock,design,bench``).

Weaknesses of the run:

- The meeting is inferred at the ports, from the edge at which ``irq``
  rises, and rests on every trial repeating the reference's timing. A
  probe outside the bench that counted cycles with the end result,
  ``step_busy`` and ``core_down`` all high found exactly one, at offset
  -3, on both RTLs; the bench itself does not look inside the macro.
- DROPPED is 0 in both steps, so a load of STEP_COUNTS[15:0] alone would
  not be seen; the ITERATIONS field tells the two steps apart.
- The registers are read while the core is still in reset. A load after
  the core reset ends would be overwritten by the next trial's step 1
  before it is read.
- One clock phase is swept, so only one of the synchronizer's two
  latencies meets the end result.

*****************
Change by wire
*****************

``flow/eco4.tcl`` finds the change by query on the routed release 1.3
database and stops when a gate kind or a connection differs from what it
expects. Synthesis made the result gate's enable one OR2 of the inverted
fabric reset and the end load, the AND4 ``u_reg_block._1192_``. The AND2
that release 1.2 added for the DONE cause, ``u_reg_block.eco2_done_set``,
already gives the end load and the fabric-side core reset (the output of
``u_fab_core_reset.u_bypass_mux``, high while the core runs). The ECO moves
the OR2's end-load pin to that gate's output, so the enable becomes
``!rst_n || (end_load && !core_down)``. No cell is added, removed, moved or
resized, so a spare cell or a base-layer change is not needed.

================================ ========= ==================================================
Cell and pin                     Kind      Change
================================ ========= ==================================================
``u_reg_block._2950_/A``         OR2x2     from ``u_reg_block._1192_`` (end load) to
                                           ``u_reg_block.eco2_done_gated``
================================ ========= ==================================================

The script's log names the registers that the remaining readers of the end
load reach within three gates: ``step_busy`` (an OAI21), ``step_done`` and
``iter_cap`` (an OA21), and through the AND2 IRQ_STATUS.DONE and now the
result gate. In all three step-state registers the core reset wins, so
they need no change, and the patched RTL's netlist agrees with that.
The two nets are routed again by the incremental global and detailed
route, which leaves 0 violations. The stage takes 50 s.

.. image:: images/eco4.png
   :width: 600

*****************************
Frozen table and its goals
*****************************

The goals were derived from the change list before any sign-off run, in
the same way as the earlier releases': no cell is added, removed, resized
or moved, so the clock tree and the scan chains are kept. Two nets change
pins, the end load, which loses the OR2's pin, and the gated end load,
which gains it. Each may move the wires of about four neighbours, so at
most 10 nets are rerouted.

=============== ======= ===========
Figure          Bound   Measured
=============== ======= ===========
cells_added     0       0
cells_removed   0       0
cells_resized   0       0
cells_moved     0       0
nets_rerouted   10      2
=============== ======= ===========

The measured figures are those of a sign-off run of the frozen, goals,
equiv and sdc checks on the working build
(``signoff run signoff/icu_eco4.toml --only sdc,frozen,goals,equiv``): frozen
passed 6 of 6 items, equiv 6 of 6 (the layout's netlist against the patched
RTL's, with ``scan_en`` = 0), and sdc 21 of 21 with release 1.3's port
entries. Its goals check passed the five frozen bounds and failed the two
limits whose figures such a partial run does not measure. Only the two nets
whose pins changed were rerouted.

*******
Timing
*******

The layout's own timing after the ECO equals the start's: worst setup
+11.5 ps and worst hold +7.8 ps as the flow loads its corners, TNS 0. The
paths through the moved pin (``make ECO_PATHS_START=build/icu_eco3/final.def
ECO_PATHS_OUT=build/icu_eco4 eco_paths``), which now also reports kept
cells whose input pins the ECO moved:

.. code-block:: text

   eco_paths SS: 1 changed cells, worst setup slack +797.5 ps (u_result_path.hold_data[128]$_DFF_P_/QN -> u_reg_block.u_result_gate.u_icg/ENA)
   eco_paths shift SS: 1 changed cells, worst setup slack +783.4 ps (core_rst_n -> u_reg_block.u_result_gate.u_icg/ENA)
   eco_paths FF: 1 changed cells, worst hold slack +155.7 ps (u_fab_core_reset.stage2$_DFF_P_/QN -> u_reg_block.u_result_gate.u_icg/ENA)
   eco_paths shift FF: 1 changed cells, worst hold slack +169.6 ps (u_reg_block.step_busy$_DFFE_PP_/QN -> u_reg_block.u_result_gate.u_icg/ENA)

The worst paths into the result gate's enable in the functional mode,
before and after, come from a timing session of the layout's constraints
with one corner loaded at a time, run by hand on both final databases and
not kept as a make target. The worst setup path keeps its start (the
result word held for the crossing, under its maximum delay) and gains the
AND2; the worst hold path now starts at the fabric-side core reset.

============================= ========================= =========================
Path to result gate ENA       Release 1.3               Release 1.4
============================= ========================= =========================
Setup at SS                   +825.4 ps                 +797.5 ps
                              (``hold_data[128]``)      (``hold_data[128]``)
Hold at FF                    +154.4 ps                 +155.7 ps
                              (``step_busy``)           (``u_fab_core_reset``)
============================= ========================= =========================

The same report on releases 1.1 to 1.3 lists the pins that those ECOs
moved (4, 1 and 4) with their figures unchanged.

**************************************
Sign-off checks on the working build
**************************************

Before the release run, the checks that give the record's figures ran on
the working build with ``--record`` (``--only
bench,size,placement,slack,exceptions,constrained,routing,power``), and
wrote the rows of ``icu_eco4`` in runs/signoff.csv. All eight passed:

.. code-block:: text

   figures: bench_step_cycles=3158 synth_cells=1.3178e+05 die_area_um2=51443 core_area_um2=50753 cell_area_um2=24449 wire_length_um=1.1586e+06 power_mw=40.359 period_ns=1.176 setup_slack_ns=0.021416 hold_slack_ns=0.008283 timed_endpoints=1.5319e+05 exceptions=16 excepted_endpoints=1.0699e+05 max_delays_ns=5.352

Setup at SS (+21.4 ps), hold at FF (+8.28 ps), wire length and power are
release 1.3's. The reference netlist of the patched RTL has 131,783 cells
against release 1.3's 131,033, since synthesis of the changed RTL takes
other choices in parts that the patch does not touch; only the routed
database is laid out. The pair's rows came from two runs of its own
(``--only size,placement,slack,exceptions,constrained,routing`` and
``--only power``, the latter once the macro's partial run had written its
report), with the copy's power in its configuration as 40.359 mW. The
pair's port-buffer tool row was tried on the release 1.4 views (``--only
electrical``) with the same result as before: 1374 ports named
(runs/pair-signoff.rst). The other checks (DRC, LVS, IR, mutants,
gate-level simulation, crossings, RTL comparison, coverage and the rest)
run only in the release run.

The release run of commit ``ab61256`` (runs/release-1.4.rst) ran them
all and ended ``SIGNOFF PASS icu_eco4: 30 passed`` under the release bars.
