.. ============================================================================
.. datapath.rst  Integrator, streams, reduction and ring
.. ============================================================================

============================================
7. Datapath: integrator, streams, reduction
============================================

The datapath moves one atom per cycle through each phase of a step. The
integrator kicks and drifts every atom in phase 1 with the forces that the
stream controller takes from the west edge. In phase 3 the stream controller
reads the constrained positions and velocities, sends the positions west and
hands the velocities to the reduction unit, which sums the kinetic energy. The
reduction unit also keeps the largest constraint residual of the step and
combines both totals with those of the other copies on the reduction chain.
The two ring stages carry the network's position ring across the macro.

All four units run on ``core_clk``. Their registers take the synchronized
reset of their domain synchronously, and data registers that a valid bit
guards have no reset.

7.1 Parameters and results
==========================

The step parameters below reach the datapath as stable inputs from the step
controller. Their addresses are given in the interface specification, section
on the register map.

.. list-table:: Step parameters used by the datapath
   :header-rows: 1
   :widths: 18 12 70

   * - Field
     - Width
     - Meaning
   * - ``ATOM_COUNT``
     - 10
     - Number of atoms of the step, 1 to 512. Atoms 0 to ATOM_COUNT-1 take
       part. Words of higher atoms are neither read nor written.
   * - ``FIRST_STEP``
     - 1
     - Set on the first step after the velocities were loaded. The closing
       half kick is then left out, because the loaded velocities are on-step
       velocities.
   * - ``LAMBDA``
     - 24
     - Thermostat scale factor, unsigned Q2.22 (1.0 is 0x400000).
   * - ``DT_Q``
     - 16
     - Time step in ps times 2^24, unsigned.
   * - ``KC[t]``
     - 24 each
     - Half-kick coefficient of atom type t (16 types), unsigned. One force
       LSB times KC[t] gives 2^-20 velocity LSB. The port ``kick_coef`` holds
       KC[t] at bits t*24 to t*24+23.
   * - ``HALF_MASS[t]``
     - 16 each
     - Half the mass of atom type t in amu times 2^8, unsigned. The port
       ``half_mass`` holds it at bits t*16 to t*16+15.
   * - ``STEP_TAG``
     - 4
     - Tag of the step on the reduction chain. Bit 0 is the step parity,
       which the step's force words must carry and its position words carry
       (port ``step_parity``).
   * - ``CHAIN_HEAD``
     - 1
     - The copy starts the chain: it sends its own totals and combines
       nothing.
   * - ``CHAIN_ENABLE``
     - 1
     - The copy takes part in the chain. A copy with the bit clear passes
       every chain word unchanged.

The datapath returns the following results to the step controller at the end
of the step.

.. list-table:: Results of the datapath
   :header-rows: 1
   :widths: 18 12 70

   * - Result
     - Width
     - Meaning
   * - ``ke_sum``
     - 32
     - Kinetic energy sum of the step, LSB 2^-8 kJ/mol, saturating at
       0xFFFFFFFF (section 7.4.1).
   * - ``res_max``
     - 24
     - Largest constraint residual magnitude of the step, LSB 2^-24 nm^2.
   * - ``drop_count``
     - 16
     - Force words dropped since phase 1 of the step began, saturating at
       0xFFFF (section 7.3.1).

7.2 Integrator
==============

7.2.1 Function
--------------

The integrator makes one pass over the atoms 0 to ATOM_COUNT-1 in atom order.
For each atom it reads the position word and the velocity word once, takes
the atom's force word, and writes both words back. The pass applies the half
kick that closes the previous step, the thermostat scale, the half kick that
opens this step and the drift. Both half kicks use the force of this step,
because the force at the end of the previous step and at the start of this
one is the same force.

For each component c of x, y and z, with t the type of the atom (position word
bits 99 to 96), v the velocity, x the position and f the force, the pass
computes the following values in this order.

.. code-block:: text

   dv  = sat(rnd(f * KC[t], 20), 32)
   v1  = FIRST_STEP ? v : sat(v + dv, 32)
   v2  = sat(rnd(v1 * LAMBDA, 22), 32)
   v3  = sat(v2 + dv, 32)
   dx  = sat(rnd(v3 * DT_Q, 24), 32)
   x'  = sat(x + dx, 32)

Here ``rnd(x, n)`` divides by 2^n and rounds to nearest with ties away from
zero, and ``sat(x, w)`` clamps to the range of a signed w-bit number. The
products are exact. The written position word holds x', y' and z' in bits 95
to 0 and the tag of bits 127 to 96 as read. The written velocity word holds
v3 of each component in bits 95 to 0 and the spare bits 127 to 96 as read.
The reference model is the function ``integrate`` of the model package.

7.2.2 Ports
-----------

The integrator has the following ports besides ``clk``, ``rst_n`` and
``scan_en``.

.. list-table:: Integrator ports
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Description
   * - ``start``
     - in
     - One-cycle pulse that begins the pass.
   * - ``done``
     - out
     - One-cycle pulse in the cycle after the grant of the last write.
   * - ``atom_count[9:0]``, ``kick_coef[383:0]``
     - in
     - ATOM_COUNT and KC, stable for the whole pass.
   * - ``first_step``, ``lambda[23:0]``, ``dt_q[15:0]``
     - in
     - FIRST_STEP, LAMBDA and DT_Q, sampled in the cycle of ``start``.
   * - ``force_valid``, ``force_ready``, ``force_data[95:0]``
     - in, out, in
     - Force words in atom order (fx, fy, fz from bit 0). A word moves in a
       cycle with both valid and ready high. ``force_ready`` is a register.
   * - ``bank_rd_*``
     - out, in
     - Read channel of the bank arbiter (requests, grants, data 3 cycles
       after the grant).
   * - ``bank_wr_*``
     - out, in
     - Write channel of the bank arbiter. ``bank_wr_mask`` is always 11.

7.2.3 Operation
---------------

``force_ready`` rises in the cycle after ``start``. It stays high while the
integrator has room for the word and fewer than ATOM_COUNT words of the pass
have been taken, so the n-th word taken after ``start`` is the force of atom
n-1 and no word beyond ATOM_COUNT is taken. The integrator holds up to six
force words, which covers the read latency with two words to spare.

A read of atom a is requested no earlier than the cycle after the force of
atom a was taken. Reads are requested in atom order, one a cycle, and a
request is held with its atom unchanged until it is granted. The read data is
captured three cycles after the grant, and the write of the atom is requested
13 cycles after the grant of its read. Writes follow in atom order. The write
request holds until it is granted, and the whole pipeline holds with it.

Atom a is in bank a[0], and the arbiter grants a write before a read of the
same bank. The read-to-write distance of 13 cycles is odd. The integrator
reads even atoms only in even cycles and odd atoms only in odd cycles, with
the cycle of ``start`` counted as cycle 0, so the write of an atom always
falls in a cycle of the other parity and no read meets a write of its bank,
whatever the gaps in the force stream. When the force word of the next atom
arrives in a cycle of the wrong parity, its read waits one cycle, and the wait
does not carry over to the atoms after it. The arbiter's slip of a read on a
conflict (the design review, finding R10) is therefore not needed while the
integrator is the only requester. A slip alone would leave a single idle cycle
in the read stream, and the write stream would repeat it 13 cycles later,
costing another slip 14 cycles on for the rest of the pass.

When a write is not granted, the data of reads returning during the wait
cannot be captured. The integrator then discards every read in flight and
reads again from the first atom that it has not captured. A request that is
still waiting for its grant stays as it is, and its data is discarded. Each
atom is still written exactly once, in atom order.

7.2.4 Timing
------------

With force words ready from the cycle after ``start`` and every grant given
at once, ``done`` pulses ATOM_COUNT + 15 cycles after ``start`` (527 cycles
for 512 atoms). Gaps in the force stream delay ``done`` by the time that the
integrator waits for force words and by at most one cycle more, and
``force_ready`` never falls while force words arrive at one a cycle or
slower. With a one-cycle gap after every force word, 512 atoms take 1,039
cycles. The pipeline registers are clock-gated while no atom is in flight.

7.3 Stream controller
=====================

7.3.1 Force input
-----------------

The west port ``force_in`` ends in a two-word skid buffer. Its ready signal is
a register that falls once the second word is occupied. Outside phase 1
(``force_enable`` low) and in every cycle in which the synchronized core reset
is asserted, ``force_in_ready`` is low in the same cycle, so no word is taken
while the logic behind the port is in reset and none is taken outside phase 1.
A word taken before ``force_enable`` falls stays in the buffer and is checked
in the next phase 1.

The force word carries fx, fy and fz in bits 95 to 0, the atom index in bits
104 to 96 and the step parity in bit 105. The other bits are ignored. While
``force_enable`` is high and fewer than ATOM_COUNT words have been forwarded
in this phase 1, the word at the head of the buffer is checked. It matches
when its atom index equals the expected index and its parity bit equals
``step_parity``. A matching word is offered to the integrator (``force_valid``)
and leaves the buffer when the integrator takes it, which advances the
expected index by one. A word that does not match leaves the buffer in the
same cycle and is counted in ``drop_count``. Once ATOM_COUNT words have been
forwarded, the head word is neither forwarded nor dropped. The buffer then
fills, ``force_in_ready`` falls, and the word is checked in the next phase 1.

The expected index is zero while ``force_enable`` is low, so the first word of
a step is checked against atom 0 from the first cycle of phase 1. In the
cycle in which ``force_enable`` rises, ``drop_count`` restarts at the drop of
that cycle (0 or 1). It saturates at 0xFFFF and holds its value after phase 1
until the next phase 1 begins. A step restarted after a core reset therefore
realigns on its own: stale words of the aborted step are dropped until the
word of atom 0 with the step's parity arrives.

7.3.2 Position output
---------------------

An ``out_start`` pulse begins phase 3. The stream controller reads atoms 0 to
ATOM_COUNT-1 in order through its read channel, one a cycle, and builds one
position word for each. The words leave on ``pos_out`` in atom order. Their
fields are given in the following table.

.. list-table:: Position word on ``pos_out_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 95 to 0
     - x, y and z of the position word as read
   * - 104 to 96
     - Atom index (the word's place in the stream)
   * - 105
     - ``step_parity``
   * - 109 to 106
     - Atom type (position word bits 99 to 96)
   * - 127 to 110
     - Zero

``pos_out_valid`` and ``pos_out_data`` are registers. A word moves in a cycle
with ``pos_out_valid`` and ``pos_out_ready`` high. The output register and a
buffer of four words give five places, and a read is requested only while a
place is free for it counting the reads in flight. With ``pos_out_ready`` held
high the stream runs at one word a cycle, and the first word is valid in the
fifth cycle after ``out_start``. Back-pressure only stops the reads and loses
no word.

In the cycle in which the read data of an atom returns, the stream controller
hands the atom's velocity (velocity word bits 95 to 0) and type to the
reduction unit on ``ke_valid``, ``ke_vel`` and ``ke_type``. Every atom is
handed over exactly once, whatever the back-pressure.

``out_done`` pulses once, when every word has left on ``pos_out`` and the
kinetic energy of the last atom has reached ``ke_sum``. ``ke_sum`` and
``res_max`` are final in the cycle of ``out_done``. With ``pos_out_ready``
held high and every read granted at once, ``out_done`` pulses ATOM_COUNT + 9
cycles after ``out_start``.

7.4 Reduction unit
==================

7.4.1 Kinetic energy and residual
---------------------------------

The kinetic energy is summed in phase 3 over the constrained half-step
velocities that the stream controller hands over (the design review, finding
R1). The host takes the on-step kinetic energy as the mean of two successive
sums. For an atom of type t with velocity components v_c, the unit computes
the following.

.. code-block:: text

   vr_c      = sat(rnd(v_c, 8), 24)                  c = x, y, z
   sq        = vr_x^2 + vr_y^2 + vr_z^2              unsigned, 49 bits
   ke_atom   = rnd(sq * HALF_MASS[t], 32)
   ke_sum    = min(ke_sum + ke_atom, 2^32 - 1)

``ke_sum`` shows an atom's energy six cycles after its ``ke_valid``. The
residual maximum ``res_max`` takes the larger of itself and ``res_value`` in
each cycle with ``res_valid``, and shows it in the next cycle. A ``start``
pulse clears both totals, and so does the core reset. The reference model is the
function ``kinetic_energy`` of the model package.

7.4.2 Chain word
----------------

The copies of a column pass one 64-bit word for each step from south to
north. Its fields are given in the following table.

.. list-table:: Reduction chain word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 63 to 60
     - Step tag
   * - 59 to 56
     - Number of copies whose totals the word contains
   * - 55 to 24
     - Kinetic energy sum, unsigned, saturating
   * - 23 to 0
     - Residual maximum

Combining a word with a copy's own totals keeps the tag, adds one to the
count (saturating at 15), adds ``ke_sum`` to the energy (saturating at
0xFFFFFFFF) and takes the larger residual. Tags compare modulo 16. An
arriving tag a is newer than a tag b when (a - b) mod 16 is 1 to 7, and older
when it is neither equal nor newer.

7.4.3 Edge registers and timing
-------------------------------

``red_in_valid`` and ``red_in_data`` are registered at the south edge, and
``red_out_valid`` and ``red_out_data`` are registers at the north edge. A word
that arrives on ``red_in`` in cycle t is decided on in cycle t+1, and a word
sent in that cycle is on ``red_out`` in cycle t+2. The valid bits of the edge
registers and of the held word take the synchronized net reset (``net_rst_n``),
so the chain keeps running while the copy's core is in reset. The data
registers have no reset and are clock-gated by their valid bits.

7.4.4 Chain rules
-----------------

A copy is active while its synchronized core reset is released and
``core_active`` is high. An active copy with ``chain_enable`` high takes part
in the chain, and one that takes part without ``chain_head`` combines. The
select between passing a word and combining it takes the unit's own
synchronized core reset directly, so it changes in the same cycle in which
the copy's own step state is cleared.

Each copy keeps the state of its own step, which is none, running, done or
ended, with the tag of its step. ``start`` sets the state to running with the
tag ``step_tag``, and clears ``ke_sum`` and ``res_max``. ``step_end`` changes
a running step to done, and ``ke_sum`` and ``res_max`` then hold the copy's own
totals until the next ``start``. A done own step ends when it is combined,
and also when its tag is older than a held word's tag, because its totals are
then stale. An ended step keeps its tag until the next ``start``. A copy that
is not active returns to none. A combining copy can also hold one arriving
word.

A head copy that takes part sends its own word at the end of its step, with
the step tag, a count of 1 and its own totals. It never waits for ``red_in``.
The end of a copy's step never waits for the chain.

An arriving word never waits: it is decided on in the cycle after it arrives,
by the following table. The rows are taken in order, and the first row whose
condition holds applies.

.. list-table:: Arriving word A
   :header-rows: 1
   :widths: 45 25 30

   * - Condition
     - Sent on ``red_out``
     - Change of state
   * - The copy does not combine (not active, not taking part, or head)
     - A unchanged
     - None
   * - A word H is held and A's tag is newer than H's
     - H, combined with the own totals if the own step is done with H's tag
     - A is held, and a done own step with H's tag ends
   * - A word H is held
     - A unchanged
     - None
   * - Own step done, A's tag equal to its tag
     - A combined
     - Own step ends
   * - Own step done, A's tag newer
     - Nothing
     - A is held, and the own step ends
   * - Own step running, A's tag equal or newer
     - Nothing
     - A is held
   * - Own step ended, A's tag newer
     - Nothing
     - A is held
   * - Otherwise (own step none, A's tag older, or own step ended and A's
       tag equal)
     - A unchanged
     - None

In a cycle without an arriving word, the copy sends at most one word of its
own, by the following table in order of priority. A word of this table waits
for the first cycle without an arriving word, which on the chain's rate of one
word a step is the next cycle.

.. list-table:: Own words
   :header-rows: 1
   :widths: 45 25 30

   * - Condition
     - Sent on ``red_out``
     - Change of state
   * - Active head copy whose own word is pending
     - Own word, count 1
     - Own word no longer pending
   * - Combining copy with a held word H whose tag equals the tag of its done
       own step
     - H combined
     - H released, and the own step ends
   * - A held word H that the copy does not combine, or whose tag is older
       than the tag of the copy's running, done or ended own step
     - H unchanged
     - H released

A word held for a step that the copy has not yet run waits until the copy
runs and ends a step with that tag, or until a newer word or a newer own step
makes it stale. While the copy's core is in reset, every arriving word passes
unchanged and a held word is sent on unchanged, so the copies above never
lose a word through this copy's reset (the design review, finding R2). The
reference model of these rules, cycle by cycle, is the class ``ChainCopy`` of
the model package.

7.4.5 Ports
-----------

The reduction unit has the following ports besides ``clk``, ``rst_n`` and
``scan_en``.

.. list-table:: Reduction unit ports
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Description
   * - ``net_rst_n``
     - in
     - Synchronized net reset of the chain's edge registers and held word
   * - ``start``, ``step_end``
     - in
     - Start and end of the copy's own step, one-cycle pulses
   * - ``ke_valid``, ``ke_vel[95:0]``, ``ke_type[3:0]``
     - in
     - One atom's velocity and type from the stream controller
   * - ``half_mass[255:0]``
     - in
     - HALF_MASS, stable during phase 3
   * - ``res_valid``, ``res_value[23:0]``
     - in
     - Residual maximum of one constraint batch
   * - ``step_tag[3:0]``, ``chain_head``, ``chain_enable``
     - in
     - STEP_TAG, CHAIN_HEAD and CHAIN_ENABLE of the step
   * - ``core_active``
     - in
     - High from the first step after the copy's core reset. A copy that has
       not started a step since its core reset is idle.
   * - ``red_in_valid``, ``red_in_data[63:0]``
     - in
     - Chain word from the copy below
   * - ``red_out_valid``, ``red_out_data[63:0]``
     - out
     - Chain word to the copy above
   * - ``ke_sum[31:0]``, ``res_max[23:0]``
     - out
     - The copy's own totals

7.5 Ring stages
===============

The position ring crosses the macro from south to north through two
instances of ``ring_stage``, each a register of one valid bit and 256 data
bits. The valid bit takes the synchronized net reset, and the data register
has no reset and loads only in cycles with a valid word. A word on
``ring_in`` in cycle t is on ``ring_out`` in cycle t+2, unchanged. The ring has
no ready signal and never stops, and neither the core reset nor the fabric
reset touches it.

7.6 Resets
==========

The effect of each reset on the datapath is given in the following table.

.. list-table:: Resets of the datapath
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - Core reset
     - The integrator, the stream controller and the reduction totals stop
       and clear their control state. ``force_in_ready`` is low from the
       first cycle of the synchronized reset, and ``pos_out_valid`` is low
       from the next. Chain words pass through the copy unchanged and a held
       word is sent on.
   * - Net reset
     - The ring stages and the chain's edge registers and held word are
       cleared. Words in them are lost.
   * - Fabric reset
     - None. The datapath does not take the fabric reset.
