.. ============================================================================
.. bench-mutants.rst  Mutant draw of the first passing bench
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
