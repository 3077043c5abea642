.. ============================================================================
.. eco-stream-chain.rst  Force words after the last atom and late chain word
.. ============================================================================

###############################
Stream and chain ECO
###############################

Release 1.3 corrects two faults of the routed release 1.2 macro, both of
which lose data under inputs that the ICU Interface allows.

Force words after the last atom. The stream controller's match condition
held "fewer than ATOM_COUNT words forwarded in this phase 1". A word that
reached the head of the skid buffer while ``force_enable`` was still high,
after the step's last atom, therefore failed the match and was dropped at
once, and the buffer kept ``force_in_ready`` high. ``force_enable`` stays
high until the integrator's ``done``, ATOM_COUNT + 15 cycles after its
start, so at full rate about 15 words of the next step were taken and
dropped, and the next step never ended. The fix asks for that condition
before a word is forwarded or dropped (``force_wanted``): once ATOM_COUNT
words are forwarded the head word stays, the two entries fill,
``force_in_ready`` falls, and the word is checked in the next phase 1.
Drops for a wrong index or parity while words are still expected are as
before.

Late chain word. Every combination of the chain's decision logic returned
the own step to none, and in none a newer arriving word fell through to
"send unchanged". A copy started by its own bus write after the copy below
had finished therefore passed the word of its coming step, and its totals
never left the copy. The fix gives the own step a fourth state, ended, into
which a combination or a superseded step goes instead of none. It keeps the
step's tag, and a newer arriving word is held in it, as in the done state.
The two state bits already had the free code, so no register is added. A
copy idle since its core reset stays in none and passes every word.

The RTL change is eco/rtl_1v3.patch, the bench change eco/tb_1v3.patch.
make applies both to a copy of release 1.2's patched sources in
``build/eco3``, so the sources of the earlier releases stay as they were.

******
Bench
******

Two runs are added. ``stream_carry`` (macro bench) loads the force source
with step 0's words and step 1's straight after, so ``force_in_valid``
stays high past the last atom. Each step must read DROPPED = 0 and take at
most two words after its last atom (the input buffer's two entries). Step 1
then runs on the words already offered, step 2's words follow at half rate,
and every step gets the bench's full checks against the reference model.
``chain_late`` (pair bench) runs step 4 on both copies, then step 5 on
``c0`` alone, waits until ``c0``'s CHAIN registers show its word sent and
300 core cycles more, and only then starts ``c1``. ``red_out`` must carry
count 2 with both kinetic energy sums and the larger residual, and the top
copy's CHAIN_STATUS must read 0x152 with CHAIN_KE and CHAIN_RES to match. A
later word of tag 5 and an older one of tag 4 must pass unchanged, a held
word must leave unchanged when the copy starts a newer step, and after a
core reset of ``c1`` words of any tag must pass.

``make stream_1v2_bad`` and ``make chain_1v2_bad`` run the new bench on
release 1.2's RTL and pass only when the run fails on its fault's own
check. Both did:

.. code-block:: text

   step 0: 16 force words taken after its last atom, DROPPED 15
   check failed: step 0 dropped 15 force words offered after its last atom at 6920000
   check failed: step 0 took 16 force words after its last atom, 2 at most at 6920000
   check failed: step 1 on the force words carried from step 0 did not end at 16948000
   stream_1v2_bad: PASS  the bench refused release 1.2's RTL, 15 force words dropped after the last atom

   check failed: chain word on red_out: step 5 south word held by the north copy before its START at 13485000
   check failed: step 5 south word combined at the end of the late north step: red_out 510006f13800000f, expected 52000dfd4800000f at 16938000
   check failed: c1 CHAIN_STATUS is 00000142, expected 00000152 at 16954000
   chain_1v2_bad: PASS  the bench refused release 1.2's RTL, the step 5 word passed early and CHAIN_STATUS read 00000142

On the patched RTL ``stream_carry`` ends with 416 checks and 0 misses
(``step 0: 2 force words taken after its last atom, DROPPED 0``) and
``chain_late`` with 837 checks and 0 misses. All ten runs of the macro bench
and all eight of the pair bench pass on the patched RTL in the simulator,
and the bench check of sign-off, which runs them in Verilator, passed at
both levels (14 of 14 items each). Both new runs also pass with
``period_ns`` of 1.0, 1.33 and 1.5 ns and fail on release 1.2's RTL at the
same periods.

Weaknesses of the runs:

- ``chain_late`` does not tell the ended state from a simpler fix that
  holds any newer word while the own step is none. Such a fix passes
  ``chain_late``, ``chain`` and ``pair``, because a copy is not active
  before its first START after a core reset and so passes every word
  anyway. The ended state follows the stated cause.
- The word's arrival at ``c1`` is not seen directly, since the link
  between the copies lies inside the pair. It rests on ``c0``'s CHAIN
  registers and 300 cycles.
- The bound of two words taken after the last atom rests on the two entries
  of the input buffer.
- Fault 1 is run in the macro bench only.

*****************
Change by gate
*****************

``flow/eco3.tcl`` finds each change point by query on the routed release
1.2 database, from register names through the gates that synthesis made,
and stops when a gate kind or a connection differs from what it expects. It
reads no netlist. Before the layout run, the six gates were checked in a
model of the release 1.2 netlist's gates against the patched RTL: 80,000
random cases of the drop term and 60,000 of the chain's next state, hold
and send, with no difference.

Force stream, one gate. The drop term is an AND3 of ``force_enable``,
``head_valid`` and the mismatch, a NAND2 of the index and parity compare
(an AND5) and the lower part of ``force_expected < atom_count``. Synthesis
folded the compare's bit 9 into an OA211 that feeds the AND5.

============================== ========= =====================================================
Cell                           Kind      Function
============================== ========= =====================================================
``eco3_drop_gate``             OA211x2   (count[9] + !expected[9]) & lower compare & mismatch,
                                         into the drop term's mismatch pin
============================== ========= =====================================================

Chain, five gates. Each state bit's next state is an OAI22 with the enable
folded in, and both share a leave term, which in DONE is a START, a
combination, a superseded step or the core going down. In DONE the new
next state is bit 1 = active & !start and bit 0 = active & (start | leave).
The hold term without a send is an OA211 whose first OR input is
done-and-newer. Widening that input with ended-and-newer holds the word and
drops its send, as the done state does.

================================ ========= ====================================================
Cell                             Kind      Function
================================ ========= ====================================================
``eco3_done_gate``               NOR2x1    done & active & !start
``eco3_state1_gate``             OR2x2     old next state of bit 1 | the above
``eco3_state0_gate``             AO21x1    old next state of bit 0 | the above & leave
``eco3_ended_gate``              AOI211x1  ended & arriving tag newer than the own tag
``eco3_hold_gate``               OR2x2     done-and-newer | the above, into the hold term
================================ ========= ====================================================

Each gate starts on the cell that it drives and is legalized with every
start cell locked. The largest move was 0.76 um. The 20 nets whose pins
change are routed again by the incremental global and detailed route,
which leaves 0 violations. The stage takes about a minute with its
synthesis stamped.

.. image:: images/eco3_chain.png
   :width: 600

*****************************
Frozen table and its goals
*****************************

The goals were derived from the change list before any sign-off run, in
the same way as release 1.2's: the six gates above are added, no start cell
is removed, resized or moved, and no gate is a clock sink, so the clock
tree and the scan chains are kept. Twenty nets change pins: the drop term's
mismatch, the new drop input, count[9], !expected[9] and the lower compare
at the stream, and at the chain the two old next states, the two new ones,
!(active & !start), !own_done, the leave term, done-and-newer, the two tag
terms, both state outputs, the three new gate outputs. Each may move the
wires of about four neighbours, so at most 100 nets are rerouted.

=============== ======= ===========
Figure          Bound   Measured
=============== ======= ===========
cells_added     6       6
cells_removed   0       0
cells_resized   0       0
cells_moved     0       0
nets_rerouted   100     21
=============== ======= ===========

The measured figures are those of a sign-off run of the frozen, goals,
equiv and sdc checks on the working build
(``signoff run signoff/icu_eco3.toml --only sdc,frozen,goals,equiv``): frozen
passed 6 of 6 items, equiv 6 of 6 (the layout's netlist against the patched
RTL's, with ``scan_en`` = 0), and sdc 21 of 21 with the tightened port
entries. Its goals check passed the five frozen bounds and failed the two
limits whose figures such a partial run does not measure.

*******
Timing
*******

The layout's own timing after the ECO equals the start's: worst setup
+11.5 ps and worst hold +7.8 ps as the flow loads its corners, TNS 0. The
paths through the six gates (``make ECO_PATHS_START=build/icu_eco2/final.def
ECO_PATHS_OUT=build/icu_eco3 eco_paths``):

.. code-block:: text

   eco_paths SS: 6 changed cells, worst setup slack +204.8 ps (u_step_ctrl.g_param[0].g_mapped.working_value[1]$_DFF_P_/QN -> u_stream_ctrl.u_force_skid.u_spare_gate.u_icg/ENA)
   eco_paths shift SS: 6 changed cells, worst setup slack +612.3 ps (core_rst_n -> u_reduce_unit.u_chain.own_state[1]$_DFFE_PP_/D)
   eco_paths FF: 6 changed cells, worst hold slack +58.6 ps (u_reduce_unit.u_chain.own_state[1]$_DFFE_PP_/QN -> u_reduce_unit.u_chain.own_state[1]$_DFFE_PP_/D)
   eco_paths shift FF: 6 changed cells, worst hold slack +58.6 ps (u_reduce_unit.u_chain.own_state[1]$_DFFE_PP_/QN -> u_reduce_unit.u_chain.own_state[1]$_DFFE_PP_/D)

**************************************
Sign-off checks on the working build
**************************************

Before the release run, the checks that give the record's figures ran on
the working build with ``--record`` (``--only
bench,size,placement,slack,exceptions,constrained,routing,power``), and
wrote the rows of ``icu_eco3`` in runs/signoff.csv. All eight passed:

.. code-block:: text

   figures: bench_step_cycles=3158 synth_cells=1.3103e+05 die_area_um2=51443 core_area_um2=50753 cell_area_um2=24449 wire_length_um=1.1586e+06 power_mw=40.359 period_ns=1.176 setup_slack_ns=0.021416 hold_slack_ns=0.008283 timed_endpoints=1.5319e+05 exceptions=16 excepted_endpoints=1.0699e+05 max_delays_ns=5.352

Setup at SS (+21.4 ps) is release 1.2's, and hold at FF moved from +8.30
to +8.28 ps. The reference netlist of the patched RTL has 131,033 cells
against release 1.2's 133,335, since synthesis of the changed RTL takes
other choices in parts that the patch does not touch; only the routed
database is laid out. The pair's rows came from two runs of its own
(``--only size,placement,slack,exceptions,constrained,routing`` and
``--only power``, the latter once a partial run of the macro had written
its report), with the copy's power typed in its configuration as 40.359
mW. The pair's port-buffer tool row was tried on the release 1.3 views
(``--only electrical``) with the same result as before: 1374 ports named.
The other checks (DRC, LVS, IR, mutants, gate-level simulation, crossings,
RTL comparison, coverage and the rest) ran only in the release run, which
passed all of them and ended ``SIGNOFF PASS icu_eco3: 30 passed`` with the
same figures (runs/release-1.3.rst).
