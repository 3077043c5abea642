.. ============================================================================
.. design_review.rst  Review findings of the plan and their cover
.. ============================================================================

==================================
ICU Design Review
==================================


1. Review
=========

The plan was reviewed against the requirements before design work began. Each
finding came with a concrete case worked through the plan, and the plan was
then fixed. A second review of the fixed plan found six more cases. This
document keeps the result, with the test or run that covers each finding.

The bench runs named below are those of the top-level testbench of ``icu``
(workload, registers, resets, stream, shake, arith, chain, scan) and the run
pair of the ``icu_pair`` bench, with its runs registers, resets, stream,
arith, chain and scan over both copies. All of them pass. The timing items
are covered by the flat timing of ``icu_pair`` at SS, TT and FF
(runs/pair-signoff.rst) and by the whole sign-off runs of ``icu``
(runs/second-routed.rst) and ``icu_pair``.


2. Findings of the first review
===============================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kinetic energy was summed in the fused kick pass over on-step
       velocities that no constraint had touched. A rigid O-H pair at rest
       under 1,000 kJ/mol/nm along its bond read 0.496 kJ/mol where 0.029 is
       right.
     - High
     - The energy is summed in phase 3 over the constrained half-step
       velocities, and the host takes the mean of two successive sums.
     - workload, comparing the energy with the model in each step.
       shake, a rigid pair under an axial force.
   * - R2
     - A core reset of one copy cleared its ring stages and chain registers.
       Ring words for the copies above were lost, since the ring has no
       ready, and the copies above waited for a chain word that never came.
     - High
     - The ring stages and the chain's edge registers take ``net_rst_n``. A
       copy in core reset or not stepping passes the chain word on, words
       carry the count of contributing copies, and the end of a step does not
       wait for the chain.
     - resets, ``core_rst_n`` alone in mid ring and chain traffic.
       chain, ``icu_pair`` with one copy's core in reset.
   * - R3
     - A fabric reset alone cleared a command's data while its request was
       still crossing, so the core took a parameter set of zeros. A core
       reset alone returned zero results and a false done.
     - High
     - Each reset is also synchronized into the other domain, both ends of a
       crossing stay in reset until both domains are out, the data registers
       of a crossing have no reset, the core's reset shows in the status, and
       accesses that need the core during its reset are answered with ERROR.
     - resets, each reset alone in the middle of a crossing, with an
       access in the first cycle after the release.
   * - R4
     - With one TOPO word per bond, 512 atoms in XH3 groups needed 384 words
       of 256. A host writing bonds in group order stalled on each dependent
       bond, about 5,000 cycles a step.
     - High
     - One TOPO entry for each water or hydrogen-bond group of one to three
       hydrogens. The lane interleaves the groups of a batch round robin and
       keeps the order within each group.
     - workload, topology in plain group order within 3,300 cycles.
       shake, a capacity case of 128 XH3 groups.
   * - R5
     - The north ring register of one copy and the south ring register of the
       copy above share no clock path. 5% OCV on two trees of about 300 ps
       costs about 30 ps of hold, against about 26 ps of path at FF.
     - High
     - The north and south edge registers lie within 10 ps of each other and
       of the mean arrival, on the balanced tree with no branch of their own.
       The south pins' minimum input delay is derived from the neighbour's
       earliest launch, so the flow of ``icu`` repairs the hold, and the
       south strip keeps room for hold buffers.
     - Flat timing of ``icu_pair`` across the shared edge at SS, TT and FF:
       worst hold +125.2 ps at FF. The clock report checks the edge
       registers at every corner and refuses a layout with one clocked from
       the port; the earliest north edge register leads the mean by 2.9 ps
       at SS and 1.9 ps at FF (runs/scan-order.rst).
   * - R6
     - The lane corrected along the new bond vector, because no memory held
       the old positions, so the result was not SHAKE and could not match a
       SHAKE model bit for bit.
     - Medium
     - Old positions are recovered at batch load as x' less the rounded
       drift, and the old bond vectors are kept beside the scratch file and
       used for the corrections.
     - workload, bit-exact against the model. shake, a
       bond that rotates 0.05 rad in one step.
   * - R7
     - The first step of a run applied an extra half kick to the loaded
       on-step velocities.
     - Medium
     - A first-step bit in the step parameters drops the closing half kick.
     - workload, starting from loaded velocities and comparing the
       first two steps with the model.
   * - R8
     - A window write followed at once by START could reach the core after
       START, so the step used the old word and the write then overwrote its
       result. A status read just after START showed the previous step's
       done.
     - Medium
     - Window commands, parameter writes and START cross in order on one
       path. The write of START sets busy and clears done in the fabric
       domain.
     - registers, the last memory word and START written back to back,
       and a status read in the cycle after START.
   * - R9
     - A core reset after force word 200 left words 201 to 511 on the stream,
       so the repeated step paired atom 0 with the force of atom 201.
     - Medium
     - Force and position words carry the atom index and a step parity bit.
       A force word that does not match the expected atom is dropped and
       counted.
     - resets, a core reset in the middle of the force stream, with
       the next step checked against the model.
   * - R10
     - Atom a lives in bank a[0]. An even read-to-write distance in the kick
       pass collided in each cycle, and an odd one after any one-cycle gap in
       the force stream.
     - Medium
     - Odd read-to-write distance and write-back first. Reads of even atoms
       issue only in even cycles and odd atoms only in odd cycles, because a
       read that slips at each conflict moved the conflict to every later
       write.
     - stream, one-cycle gaps in ``force_in``, with the step cycles
       reported with and without gaps.
   * - R11
     - With two lanes, two bonds that share a heavy atom and issue in the
       same cycle both read its old position, and one correction was lost.
     - Medium
     - The atoms of lane 1 are compared with those of lane 0 in the same
       cycle, and lane 1 is held on a match.
     - The SHAKE/RATTLE unit bench, outside sign-off, runs the hazard cases
       on builds with one and with two lanes, with and without grant stalls.
       The signed-off bench runs the chosen lane count.
   * - R12
     - The first floorplan's bands put about 31,500 cells in the east at
       about 81% local density while the west stood at 29%.
     - Medium
     - Band widths follow each band's synthesized cell area at about 55%.
       SETTLE moves west of the spine if the east centre passes 60%.
     - Density map and floorplan check of the first placement at 850 MHz
       (make targets ``place`` and ``check_floorplan``). No 26.5 um slice of
       the die passes 58.3%, so SETTLE stays east of the spine.


3. Cases of the second review
=============================

The second review found the cases below in the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset asserted without a clock edge reached running registers at
       once. A core reset falling just before a ``fab_clk`` edge could return
       the bus state to idle while ``ahb_hreadyout`` kept its 0, and the bus
       hung. In the core the same reset chose pass-through for ``red_out``
       inside the setup window of its registers, so one chain word could mix
       bits of ``red_in`` and of the combined total. RTL simulation and
       ordinary timing analysis both miss this.
     - High
     - Each reset is sampled as data by two plain flip-flops in each domain
       that uses it, so assertion and release both follow a clock edge. All
       registers use the synchronized reset synchronously, and the core's
       reset and the chain's pass-through choice come from one synchronized
       signal.
     - resets, each reset alone in mid traffic. Sign-off of
       ``icu``, whose timing covers the synchronized resets as ordinary paths
       and whose crossing check finds the reset pins only at a synchronizer's
       first stage.
   * - S2
     - Neighbouring copies take ``core_clk`` at separate ports, but the pair
       was timed with one clock and equal arrival at both. If the upper copy's
       clock came 25 ps later, bits of the 322 ring and chain inputs repaired
       to near zero slack missed hold by up to 17 ps, although both levels
       signed off.
     - High
     - A maximum ``core_clk`` skew between the clock ports of neighbouring
       copies, 25 ps, is stated for chip integration and subtracted from the
       south pins' minimum input delay. The timing of ``icu_pair`` applies it
       in both directions, in the flat timing and as a source latency of 0
       to 25 ps in the pair's own constraints.
     - Flat timing of ``icu_pair`` at SS, TT and FF with the skew applied
       both ways: worst hold +125.2 ps at FF with the north clock 25 ps
       late, worst setup +292.3 ps at SS with it 25 ps early. The pair's
       sign-off slack with the latency range passes at SS, TT and FF
       (runs/pair-signoff.rst).
   * - S3
     - After copy 1 of two was reset and repeated step 7, the word of step 7
       from copy 0 had already passed. Copy 0's word of step 8 then met copy
       1's held total of step 7, the two were added, and the word carried a
       count of 2, so it looked complete. The error could continue from step
       to step.
     - High
     - The chain word carries a 4-bit step tag. Totals of equal tags are
       combined, an arriving word with a newer tag discards the stale total
       and waits for the copy's step with that tag, and a word of a step the
       copy takes no part in passes unchanged.
     - chain, ``icu_pair`` with copy 1's core reset during a step
       and the next steps checked against the model's chain combine.
   * - S4
     - The core was reset during kick and drift after atoms 0 to 199 had been
       written back in place. The host started the step again and the force
       stream realigned, so atoms 0 to 199 were advanced twice, and the step
       ended with a normal status.
     - High
     - A step ended by a core reset is reported as aborted, not as done, and
       sets STALE. START is answered with ERROR until the host has reloaded
       positions and velocities and written RELOADED.
     - resets, a core reset in phase 1, with ABORTED checked and
       the reloaded step compared with the model.
   * - S5
     - A fabric reset alone during a step cleared busy while the core ran on,
       so the host started a new step and took the old step's results as
       those of the new one. A core reset alone during a step removed the
       completion that clears busy, and the host waited indefinitely.
     - High
     - After either reset the command path is brought up again. Busy reads 1
       and START is refused until the core has reported its run state, and a
       step ended by a core reset clears busy and sets ABORTED.
     - resets, each reset alone during a step, with STATUS read
       until the next step has run.
   * - S6
     - An address phase that another slave's ready accepted while the
       register block was still in reset was not recorded, and the write
       completed with OKAY and was lost. A bench that ties ``ahb_hready`` to
       ``ahb_hreadyout`` cannot show it.
     - High
     - An address phase accepted during the reset, and a transfer whose data
       phase meets it, are held with ``ahb_hreadyout`` low and answered with
       ERROR once the reset has ended.
     - resets, with ``ahb_hready`` driven apart from
       ``ahb_hreadyout`` during and just after a fabric reset.


4. Findings not taken
=====================

Two findings were not taken, for the reasons given below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - No.
     - Finding
     - Reason
   * - N1
     - ``icu_pair`` adds no drop of its own, so a limit of 1% there would
       bind the macro to 1%.
     - At a higher level the hardened macro is a current sink at its supply
       pins, so the pair measures only the drop in its metal to those
       pins, and the shares of the levels add as the specification says. The
       first drop figure of ``icu_pair`` confirms this: 0.00% on both rails,
       since its straps over the copies' M9 pins are its own supply pins
       (runs/pair-signoff.rst).
   * - N2
     - A second constraint lane leaves the stated step nearly unchanged.
     - The specification, section 10, says so. The lane count stays the
       specification's sizing parameter and is set at the first synthesis to
       come nearest the cell estimate.
