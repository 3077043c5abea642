.. ============================================================================
.. bench-mutants.rst  Mutant draws of the bench and their survivors
.. ============================================================================

#######
Mutants
#######

Once all eight runs of the bench passed, the sign-off mutant check caught 25
of 30 mutants in the draw over all modules, against 26 needed, and 19 of 20
in control logic.

.. code-block:: text

   survivor 7 (all): rtl/integrator.sv:78: u_integrator.bank_rd_gnt stuck at 1
   survivor 10 (all): rtl/reduce_energy.sv:27: bit 22 of 25 in 'rounded > 25'sh07FFFFF'
   survivor 12 (all): rtl/settle_frame.sv:245: bit 0 of a constant inverted in 'return -18'sd131072;'
   survivor 18 (all): scan-mode bypass of the fabric reset into the core
   survivor 24 (all): rtl/integrator_product.sv:35: low_product[8] stuck at 0

Diagnosis, from the specification and the model:

- Survivor 18 can change an output. In scan mode the synchronizer is
  bypassed, and a fabric reset that falls just before a ``fab_clk`` edge
  with no ``core_clk`` edge between must reset the core end of the command
  path at once. Through the synchronizer the core takes the last START a
  second time and starts a step that no host started. The scan run now
  drives exactly this case, checks that no step starts, and catches it.
- Survivor 7: in phase 1 the integrator is the only requester and its reads
  never meet its own writes, so the grant is always high.
- Survivor 10: a compare of a 25-bit signed value with 0x7FFFFF depends on
  bits 24 and 23 only.
- Survivor 24: the high half of the product is added shifted left by 12, so
  bit 8 of the low half never reaches the rounded result, which starts at
  bit 22.
- Survivor 12: the mutated bit lies on the arm of a merged two-bit select
  that is taken only when the outer select already passes the unclamped
  value. A directed case of waters along each axis still reaches the lower
  clamp, and a hand-made fault in the clamp constant fails the arith run.

After the new scan test the check catches 26 of 30 and 19 of 20, which is
the bar with no margin. Coverage is 98.7% of lines and 97.7% of branches.


******************************
Survivors of the frozen RTL
******************************

The whole runs on the frozen RTL left five survivors at ``icu``, which met
the bar with no margin.

.. code-block:: text

   survivor 7 (all): rtl/integrator.sv:78: u_integrator.bank_rd_gnt stuck at 1 in 'read_request & bank_rd_gnt'
   survivor 10 (all): rtl/reduce_energy.sv:27: bit 30 of '33'(value) + ...' stuck at 1 in 'rounded > 25'sh07FFFFF' ($gt, pin A, bit 22 of 25)
   survivor 12 (all): rtl/settle_frame.sv:207: bit 0 of a constant inverted in 'return -18'sd131072;' ($mux, pin A, bit 0 of 2)
   survivor 23 (all): rtl/integrator_product.sv:35: u_integrator.g_lane[2].u_lane.u_scale.low_product[8] stuck at 0
   survivor 99 (control): rtl/shake_engine.sv:385: u_shake_engine.b_req stuck at 0 in '!b_req', in the logic of u_shake_engine.filled

They left three at ``icu_pair``, all in its north copy ``u_c1``.

.. code-block:: text

   survivor 10 (all): rtl/shake_topology.sv:96: u_c1...rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in u_c1.u_shake_engine.u_topology.buffered
   survivor 25 (all): rtl/sram_256x64.sv:28: 'enable & ~write' stuck at 1, in u_c1.u_topo.read_pending
   survivor 91 (control): rtl/shake_engine.sv:361: bit 3 of a constant inverted in 'parameters <= '0;', in u_c1.u_shake_engine.parameters

Each was worked through from its RTL line and from the netlist that the
check mutates. None of the eight can change an output of its level, so no
directed case was added for them, and all eight stay listed as survivors.
The reasons are given below.

=========== ============================================================================
Survivor    Why no input exposes it
=========== ============================================================================
icu 7       The grant is low only while another requester holds the bank. In phase 1
            the integrator is the only requester (ICU Specification, sections 8.4 and
            9.2). The register block refuses window commands while BUSY or SYNC is
            set, the step controller starts none while a step is active, and the
            parity rule keeps every read off the bank of the integrator's own
            write-back, so the integrator's writes never stall either. Coverage
            reports the branch ``read_request & ~bank_rd_gnt`` as never taken.
icu 10      ``rounded > 0x7FFFFF`` on a 25-bit signed value is true exactly when bit 24
            is 0 and bit 23 is 1. Bit 22 does not enter the compare, and the returned
            bits are taken from the unmutated sum.
icu 12      In the mutated netlist the lower clamp is ``lt ? {c, 16 x c[0]} : value``
            with ``c = lt ? 2'b10 : 2'b01``. The inverted bit lies on the arm of ``c``
            that is taken only while ``lt`` is low, and the outer select then passes
            the value.
icu 23      The high half product is added shifted left by 12, so bits 11 to 0 of the
            sum are the low half's own bits with no carry out of them. Clearing bit 8
            changes sum bit 8 alone, and the scaled result starts at bit 22.
icu 99      SHAKE has priority on BPAR, so a BPAR read is granted in the cycle that
            asks for it. ``b_req`` is then high only in the cycle after a hydrogen is
            taken, which also raises ``bank_rd_req``, and ``filled`` is low in that
            cycle through ``!bank_rd_req`` and through ``parameters == bonds``.
pair 10     After a core reset the engine is idle, and it reads the entry buffer only
            in LOAD. It reaches LOAD only through the step start, which clears both
            pointers and the count in the same cycle.
pair 25     The TOPO read register then also loads after writes and idle cycles. SHAKE,
            SETTLE and the window sample it only three cycles after their grant, and
            in that cycle it holds the word of that read in both designs.
pair 91     The BPAR word counter is read only in FILL and as the write index of
            returning BPAR words. Both come after a step start, and the step start
            clears the counter.
=========== ============================================================================

Four further checks back these reasons. They were made outside the
repository, on scratch copies of the bench and of the mutated netlist.

- Each survivor was built from the check's own mutated netlist beside an
  unmutated copy of the design, and every output of the two was compared at
  each clock edge through all eight runs at ``icu`` and all seven at
  ``icu_pair``. No output differed in any of the 61 runs. A caught mutant
  compared in the same way (18 at ``icu``, 3 at the pair) differed at the
  outputs in the run tried.
- Counters on the unmutated copy over the eight ``icu`` runs found, after
  reset, no cycle with the integrator's read request refused, no cycle with
  ``b_req`` high and ``bank_rd_req`` low, no use of the SHAKE entry buffer or
  BPAR word counter between a core reset and the next step start, and no TOPO
  sample (2,143 in all) at which a read register loaded in every cycle would
  have held another word.
- For survivor 7 a stress run issued 112 window reads and writes while steps
  1 and 2 ran, step 2 with a fabric reset in phase 1 and commands from its
  first cycles after the release. Every command was refused, the
  integrator's request was never refused, and the outputs of the mutant and
  the unmutated copy stayed equal.
- The arithmetic of survivors 10, 12 and 23 was proved unchanged by a SAT
  miter of each expression as the mutated netlist gives it. The miters of
  10 and 23 fail when the mutated bit is moved to one that the result uses.

The check reports none of the eight as proved equivalent, and the checks
above cover only the bench's stimulus and the expressions themselves, so the
eight remain survivors. The draw and the bench are unchanged, and the mutant
runs below repeat the figures of the whole runs.

The figures before and after are given in the table below. The earlier
column is from the whole runs on the frozen RTL, and the later one from
``signoff run signoff/icu.toml --only mutants -j 3`` (531 s) and
``signoff run signoff/icu_pair.toml --only mutants -j 4`` (570 s).

========== ======= ============ ============ =====
Level      Draw    Before       After        Bar
========== ======= ============ ============ =====
icu        all     26 of 30     26 of 30     85%
icu        control 19 of 20     19 of 20     70%
icu_pair   all     28 of 30     28 of 30     85%
icu_pair   control 19 of 20     19 of 20     70%
========== ======= ============ ============ =====

At ``icu`` the check still meets its bar with no margin. A change that
moves the draw onto logic like this can take it below the bar, and only a
better test of a reachable mutant can add margin.
