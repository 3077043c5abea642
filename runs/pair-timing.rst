.. ============================================================================
.. pair-timing.rst  Shared edge and view arcs of two abutted ICUs, flat
.. ============================================================================

#################
Pair timing, flat
#################

The target ``pair_timing`` of ``flow/pair.mk`` ran ``scripts/pair_timing.tcl``
in OpenSTA on the views of the finished ICU (see the record of the pair's
layout), at SS, TT and FF, three sessions a corner. All figures rest on the
typical-only SRAM views with their 10% derates, so those inside a copy are
estimates. The shared edge itself has no SRAM on it.

*****************
Shared edge, flat
*****************

Both copies were read as their routed netlists, each with its own extracted
parasitics (``read_spef -path``), under the pair's functional constraints
with 5% derates on cells and nets. The pair adds no wire of its own, since
its nets join by abutment. The paths through the 322 north pins of the south
copy end at 324 checks in the north copy: 322 edge registers and two clock
gate enables behind ``ring_in_valid`` and ``red_in_valid``.

Each case below delays one copy's ``core_clk`` port against the other's by
the 25 ps of ``core_clk`` skew between the ports of neighbouring copies
that the macro's constraints allow for. A later north clock takes hold
slack and an earlier one takes setup slack, by exactly the skew, since the
two copies share no clock path.

The worst slack across the edge is given below, in ps.

======= ==================== ======== ========
Corner  Case                 Setup    Hold
======= ==================== ======== ========
SS      no skew              +282.8   +307.8
SS      north 25 ps later    +307.8   +282.8
SS      north 25 ps earlier  +257.8   +332.8
TT      no skew              +580.8   +195.7
TT      north 25 ps later    +605.8   +170.7
TT      north 25 ps earlier  +555.8   +220.7
FF      no skew              +743.4   +131.0
FF      north 25 ps later    +768.4   +106.0
FF      north 25 ps earlier  +718.4   +156.0
======= ==================== ======== ========

No check across the edge fails in any case. The least hold slack, +106.0 ps
at FF with the north clock late, is on the path from a north ring register
of the south copy to the matching south ring register of the north copy. It
passes six hold buffers, 77 ps at FF, that the macro's repair put behind
that south pin for its minimum input delay of -30 ps. The same path at SS
is shown below.

.. code-block:: text

   87.13  354.40 ^ u_c0/u_ring_north.out_data[104]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   41.69  436.29 v u_c0/output16564/Y (BUFx2_ASAP7_75t_R)
   41.52  477.81 v u_c1/input16078/Y (BUFx2_ASAP7_75t_R)
   25.82  642.00 v u_c1/hold33165/Y (BUFx2_ASAP7_75t_R)
   25.00   25.00   clock source latency
    2.55  338.66 ^ u_c1/u_ring_south.out_data[104]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
          282.80   slack (MET)

**************************
Liberty views against flat
**************************

Each boundary pin of one copy was timed twice under the same plain
constraints (each north pin an output and each south pin an input at 0 ps
from the clock port, the north load of 2 fF, 5% derates): once on the
copy's Liberty view, once on its routed netlist and parasitics. The figures
compared are a north pin's late and early clock to output and a south pin's
setup and hold at the pin. The largest difference over the 644 pins, view
less flat, is given below in ps. The limit is 10 ps.

======= ============ ============= ============ ============
Corner  Output late  Output early  Input setup  Input hold
======= ============ ============= ============ ============
SS      +1.2         -0.7          +0.1         -0.2
TT      +0.8         -0.5          -0.1         +0.1
FF      +0.7         -0.4          -0.1         +0.1
======= ============ ============= ============ ============

The views were written without the ``set_driving_cell`` lines, so the clock
port's driver enters none of their arcs.

********************
Check of a bad input
********************

The target ``pair_timing_bad`` set the capacitance at the north pin
``ring_out_data[0]`` to 50 fF, against 0.07 fF extracted, in the flat copy's
SPEF at SS, and compared it with the unchanged view. The comparison failed on that pin, as it must.

.. code-block:: text

   arcs     SS north clock to output, late    -174.3 ps  at ring_out_data[0]
   arcs     SS north clock to output, early   -121.0 ps  at ring_out_data[0]
   ring_out_data[0] late: view 653.4 ps, flat 827.6 ps
   ring_out_data[0] early: view 567.8 ps, flat 688.8 ps
   pair_timing: FAIL  SS: 2 boundary figures of the view differ from flat timing by more than 10 ps

A session that cannot read its inputs also fails. The first try of the
target above wrote a broken SPEF, in which the port's direction in the net's
connection list had taken the capacitance, and the session stopped at it.

.. code-block:: text

   pair_timing: FAIL  FF cannot start: .../none/icu.v is missing
   pair_timing: FAIL  SS macro cannot run: ... icu_SS.spef line 853282, syntax error

The first run of the script stopped with an error of the timer when it took
the skew off a clock port again. It now sets the skew back to 0 ps, and
every error inside a session ends as a failure of the script.

Not run: the shift mode, hold of the pair's own ports (see the record of the
pair's layout), and a repeat on a database changed after this one.
