.. ============================================================================
.. interface.rst  ICU ports, registers and host-visible behaviour
.. ============================================================================

==================================
ICU Interface
==================================

The ICU is seen from outside through four groups of ports. A host on the
AHB-Lite port loads the memories through a window, writes the step parameters
and starts a step. The force stream on the west edge delivers the forces of
the step, and the position stream returns the new positions. The reduction
chain and the position ring pass between neighbouring copies on the north and
south edges. This document gives what verification needs at these ports. The
arithmetic of the units is defined in the ICU Specification, section
Arithmetic.

The register block runs on ``fab_clk``. Everything else runs on ``core_clk``.
Parameter writes, window commands and the start of a step cross to the core in
the order of the host's writes through one command path. Status, results and
window read data return through one result path.


1. Ports
========

1.1 Clocks, resets and scan
---------------------------

The east edge carries the clocks, resets and scan ports listed below.

=============== ===== ===== ================================================================
Port            Dir   Width Function
=============== ===== ===== ================================================================
``core_clk``    in    1     Core clock, 1.176 ns in functional mode, 10 ns in scan shift
``fab_clk``     in    1     Fabric clock, 2.000 ns in functional mode, 10 ns in scan shift,
                            asynchronous to ``core_clk``
``core_rst_n``  in    1     Core reset, active low, for the units, the bank arbiter and the
                            core side of the command and result paths
``fab_rst_n``   in    1     Fabric reset, active low, for the register block and the fabric
                            side of the command and result paths
``net_rst_n``   in    1     Column reset, active low, for the two ring stages and the chain's
                            edge registers
``scan_en``     in    1     Scan enable, also the test enable of every clock gate
``scan_mode``   in    1     Scan mode, bypasses the reset synchronizers
``scan_in``     in    16    Scan chain inputs
``scan_out``    out   16    Scan chain outputs, driven low until the chains are stitched
=============== ===== ===== ================================================================

The resets are asynchronous inputs. Section 6 gives how they reach the logic.

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. A reset pin
must stay asserted for at least four cycles of every clock that it reaches,
with those clocks running.

1.2 West edge streams
---------------------

The west edge carries the two 128-bit streams on ``core_clk``. A word is
transferred at a rising edge of ``core_clk`` where valid and ready are both
high. The sender holds a word and its valid stable until it is transferred,
and valid never waits for ready.

====================== ===== ===== ============ ============================================
Port                   Dir   Width Reset value  Function
====================== ===== ===== ============ ============================================
``force_in_valid``     in    1                  Force word valid
``force_in_ready``     out   1     0            Force word taken
``force_in_data``      in    128                Force word
``pos_out_valid``      out   1     0            Position word valid, registered
``pos_out_ready``      in    1                  Position word taken
``pos_out_data``       out   128                Position word, registered
====================== ===== ===== ============ ============================================

The fields of the two stream words are given in the next table.

=========== ========================= ===========================================
Bits        Force word                Position word
=========== ========================= ===========================================
[31:0]      fx, LSB 2^-12 kJ/mol/nm   x, LSB 2^-24 nm
[63:32]     fy                        y
[95:64]     fz                        z
[104:96]    Atom index                Atom index
[105]       Step parity               Step parity
[109:106]   Zero                      Atom type
[127:110]   Zero                      Zero
=========== ========================= ===========================================

Force words are taken only in phase 1 of a step. The core expects the atoms
in order from 0 to ATOM_COUNT - 1, with the step parity equal to bit 0 of
STEP_TAG. A force word whose atom index or parity differs from the expected
atom is taken and dropped, the expected atom stays the same, and the word is
counted in the DROPPED field of STEP_COUNTS, which saturates at 65535. A step
restarted after a core reset therefore skips the words that were left on the
stream. Force words offered after the step's last atom wait for the next
phase 1 and are checked there. The input buffer holds up to two of them, and
``force_in_ready`` falls once it is full. Position words are sent in phase 3,
one for every atom in atom order, with the step's parity. ``force_in_ready``
is low outside phase 1 and while the core is in reset, and ``pos_out_valid``
is low outside phase 3 and while the core is in reset.

1.3 North and south edges
-------------------------

The ring and the reduction chain cross the macro from south to north on
``core_clk``. Every pin on these edges is registered at the edge, and the
north pins face their south partners at the same offsets.

===================== ===== ===== ============ ==============================================
Port                  Dir   Width Reset value  Function
===================== ===== ===== ============ ==============================================
``ring_in_valid``     in    1                  Ring word valid, from the copy below
``ring_in_data``      in    256                Ring word
``ring_out_valid``    out   1     0            Ring word valid, to the copy above
``ring_out_data``     out   256                Ring word, delayed two cycles
``red_in_valid``      in    1                  Chain word valid, from the copy below
``red_in_data``       in    64                 Chain word
``red_out_valid``     out   1     0            Chain word valid, to the copy above
``red_out_data``      out   64                 Chain word
===================== ===== ===== ============ ==============================================

The ring has no flow control. A word on ``ring_in`` appears on ``ring_out``
exactly two ``core_clk`` cycles later, unchanged. The valid bits of both ring
stages are cleared by ``net_rst_n``, so words that arrive while ``net_rst_n``
is asserted are not taken. The core reset does not touch the ring.

The chain word has the fields given in the next table.

=========== ===========================================================
Bits        Field
=========== ===========================================================
[63:60]     Step tag, from STEP_TAG of the step
[59:56]     Number of copies whose totals the word contains
[55:24]     Kinetic energy sum, unsigned, saturating, LSB 2^-8 kJ/mol
[23:0]      Residual maximum, LSB 2^-24 nm^2
=========== ===========================================================

1.4 East edge, AHB-Lite and interrupt
-------------------------------------

The AHB-Lite slave port and the interrupt run on ``fab_clk``. Every output
is driven from a register.

===================== ===== ===== ============ ==============================================
Port                  Dir   Width Reset value  Function
===================== ===== ===== ============ ==============================================
``ahb_hsel``          in    1                  Slave select
``ahb_haddr``         in    12                 Byte address, bits [1:0] ignored
``ahb_htrans``        in    2                  Transfer type, NONSEQ and SEQ start a transfer
``ahb_hwrite``        in    1                  Write
``ahb_hsize``         in    3                  Transfer size, only 3'b010 (word) is accepted
``ahb_hwdata``        in    32                 Write data, in the data phase
``ahb_hready``        in    1                  Bus ready, ends the previous data phase
``ahb_hreadyout``     out   1     1            Data phase of this slave ends
``ahb_hrdata``        out   32    0            Read data
``ahb_hresp``         out   1     0            Error response
``irq``               out   1     0            Interrupt, active high, level
===================== ===== ===== ============ ==============================================

An address phase is accepted at a rising edge of ``fab_clk`` where
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. Every transfer
has at least one wait state. A read ends in the second data cycle with the
value that the register held in the first data cycle. A write that does not
wait for the command path (section 3) also ends in its second data cycle. A
write takes ``ahb_hwdata`` at the end of the data cycle before its last, so
the next transfer sees the new value. The port has no HBURST or HPROT, and a
burst is taken as a series of single transfers.


2. Register map
===============

2.1 Summary
-----------

Registers are 32 bits wide and are accessed by word. Reserved bits read as 0
and ignore writes. The access types are R (read only), RW (read and write),
W (reads 0) and W1C (a write of 1 clears the bit). Registers marked with a
core copy send each accepted write to the core, which uses the value from the
next START on.

========= ================== ====== ========== ===========================================
Offset    Name               Access Core copy  Content
========= ================== ====== ========== ===========================================
0x000     CONTROL            W                 START and RELOADED
0x004     STATUS             R                 Step and command state
0x008     IRQ_STATUS         W1C               Interrupt causes
0x00C     IRQ_ENABLE         RW                Interrupt enables
0x010     KE_SUM             R                 Kinetic energy of the last step
0x014     RES_MAX            R                 Residual maximum of the last step
0x018     STEP_CYCLES        R                 Core cycles of the last step
0x01C     STEP_COUNTS        R                 Dropped force words and SHAKE iterations
0x020     CHAIN_STATUS       R                 Tag and count of the last chain word sent
0x024     CHAIN_KE           R                 Kinetic energy sum of that chain word
0x028     CHAIN_RES          R                 Residual maximum of that chain word
0x040     WIN_CMD            RW                Window command, a write issues it
0x050     WIN_DATA0..3       RW                Window write data, bits [31:0] to [127:96]
0x060     WIN_RDATA0..3      R                 Window read data, bits [31:0] to [127:96]
0x100     STEP_CONFIG        RW     yes        Atom count, first step, tag, chain
0x104     LAMBDA             RW     yes        Thermostat scale factor
0x108     DT_Q               RW     yes        Time step for the drift
0x10C     INV_DT             RW     yes        Inverse time step
0x110     TOL                RW     yes        SHAKE tolerance
0x114     WATER              RW     yes        Water entries in TOPO
0x118     GROUP              RW     yes        Hydrogen-bond group entries in TOPO
0x140     KC0..KC15          RW     yes        Kick coefficient by atom type
0x180     HALF_MASS0..15     RW     yes        Half mass by atom type
0x1C0     SETTLE_P0..P5      RW     yes        SETTLE parameters
========= ================== ====== ========== ===========================================

Every other offset in the 4 KiB space is unmapped. The registers of a group
with a range of names lie at consecutive words, so that KC5 is at 0x154 and
WIN_DATA2 at 0x058.

2.2 Control and status
----------------------

CONTROL has the two fields described below.

====== ======== ===== ====================================================================
Bits   Field    Reset Description
====== ======== ===== ====================================================================
[0]    START    0     A write of 1 starts a step. A write of 0 does nothing
[1]    RELOADED 0     A write of 1 clears STATUS.STALE and tells the block that the
                      positions and velocities have been loaded again. A write of 0
                      does nothing
====== ======== ===== ====================================================================

A write with both bits set is checked as a write of START. While STALE is
set it is refused with ERROR and STALE stays set, so the reload must be
acknowledged by a write of its own before the next START.

STATUS holds the state of the step, the window and the core.

====== ============ ===== =================================================================
Bits   Field        Reset Description
====== ============ ===== =================================================================
[0]    BUSY               A step is in progress, or the core's state is not yet known
[1]    DONE         0     The last step ended normally
[2]    ABORTED      0     The last step was ended by a core reset
[3]    ITER_CAP     0     A SHAKE batch of the last step stopped at 16 iterations
[4]    WIN_BUSY     0     A window command is outstanding
[5]    CORE_RESET         The core is in reset, as seen in the fabric domain
[6]    SYNC         1     The command path is down or being brought up after a reset
[7]    STALE              The positions and velocities hold a step that a core reset
                          ended part way, and START is refused
====== ============ ===== =================================================================

BUSY, CORE_RESET and SYNC follow the resets as section 6 describes. BUSY
reads 1 while SYNC is set and the core is out of reset. STALE is set in the
same cycle as ABORTED and is cleared only by a write of 1 to
CONTROL.RELOADED or by the power-on reset of section 6.3. It reads 0 after
power-up and keeps its value through a fabric reset alone.

IRQ_STATUS and IRQ_ENABLE share the layout below, and bits [31:3] of both are
reserved. ``irq`` is high one ``fab_clk`` cycle after any bit is set in both
registers. STALE has no cause of its own, because IRQ_STATUS.ABORTED is set
in the cycle that sets it.

====== ============ ===== =================================================================
Bits   Field        Reset Description
====== ============ ===== =================================================================
[0]    DONE         0     A step ended normally. A step whose end meets a core reset is
                          aborted and does not set it
[1]    ABORTED      0     A step was ended by a core reset
[2]    ITER_CAP     0     A step ended normally with a SHAKE batch stopped at 16
                          iterations
====== ============ ===== =================================================================

2.3 Results
-----------

The result registers hold the values of the last step that ended normally.
They all change in the same ``fab_clk`` cycle as STATUS.DONE and keep their
values through the next step until it ends.

============= ======== ============ ==============================================================
Register      Bits     Field        Description
============= ======== ============ ==============================================================
KE_SUM        [31:0]   KE           Kinetic energy of this copy's atoms, LSB 2^-8 kJ/mol
RES_MAX       [23:0]   RESIDUAL     Largest residual of the last iteration of any batch
STEP_CYCLES   [31:0]   CYCLES       Core cycles from the START command to the step's end,
                                    saturating
STEP_COUNTS   [15:0]   DROPPED      Force words dropped in phase 1
STEP_COUNTS   [31:16]  ITERATIONS   SHAKE iterations of all batches
============= ======== ============ ==============================================================

The chain registers hold the chain word that this copy sent on ``red_out``
with its own totals in it. The core takes the first word with the tag of its
current step that leaves the copy after START, provided CHAIN_ENABLE is set
for the step. Under the rules of section 4.2 that word carries the copy's own
totals, and a later word with the same tag, which passes unchanged, is not
taken. The exception is a word on ``red_in`` in the ``core_clk`` cycle
before the core takes START or in that cycle. The copy decides on it as
before the START, so a copy idle since its core reset passes a word of
either cycle, and a copy whose previous step had CHAIN_ENABLE clear or
CHAIN_HEAD set passes a word of the first. Such a word is still the one
taken, without the copy's totals. In the top copy of a column the word holds
the total of the column. The registers keep their values until the next such
word and are cleared by the fabric reset only.

============= ======== ============ ==============================================================
Register      Bits     Field        Description
============= ======== ============ ==============================================================
CHAIN_STATUS  [3:0]    COUNT        Number of copies in the word
CHAIN_STATUS  [7:4]    TAG          Step tag of the word
CHAIN_STATUS  [8]      VALID        A word was taken since the fabric reset
CHAIN_KE      [31:0]   KE           Kinetic energy sum of the word
CHAIN_RES     [23:0]   RESIDUAL     Residual maximum of the word
============= ======== ============ ==============================================================

2.4 Step parameters
-------------------

The parameter registers are read and written in the fabric domain, and each
accepted write is also sent to the core. The core keeps the last value it
received for every parameter and copies the whole set to the step's working
set when it takes START. A write during a step therefore applies from the
next step on. The fields are listed in the next table, with all values
unsigned.

=============== ======== ============= ========== ===================================================
Register        Bits     Field         Reset      Description
=============== ======== ============= ========== ===================================================
STEP_CONFIG     [9:0]    ATOM_COUNT    0          Atoms in the step, 1 to 512
STEP_CONFIG     [12]     FIRST_STEP    0          Drops the closing half kick of phase 1
STEP_CONFIG     [19:16]  STEP_TAG      0          Step tag for the chain, bit 0 is the step parity
STEP_CONFIG     [24]     CHAIN_HEAD    0          This copy starts the chain
STEP_CONFIG     [25]     CHAIN_ENABLE  0          This copy adds its totals to the chain
LAMBDA          [23:0]   LAMBDA        0x400000   Thermostat scale factor, Q2.22
DT_Q            [15:0]   DT_Q          0          Time step in ps times 2^24
INV_DT          [23:0]   INV_DT        0          Inverse time step, Q16.8
TOL             [23:0]   TOL           0          SHAKE tolerance, LSB 2^-24 nm^2
WATER           [7:0]    WATER_BASE    0          First water entry in TOPO
WATER           [24:16]  WATER_COUNT   0          Number of water entries, 0 to 256
GROUP           [7:0]    GROUP_BASE    0          First group entry in TOPO
GROUP           [24:16]  GROUP_COUNT   0          Number of group entries, 0 to 256
KCn             [23:0]   KC            0          Kick coefficient of atom type n
HALF_MASSn      [15:0]   HALF_MASS     0          Half mass of atom type n, amu times 2^8
SETTLE_Pn       [31:0]   SETTLE_P      0          SETTLE parameter n, as the ICU Specification,
                                                  section 6, defines it
=============== ======== ============= ========== ===================================================

2.5 Window
----------

WIN_CMD names the memory and the word, and a write to it issues the command.
A read returns the last value written.

======= ========= ===== ===================================================================
Bits    Field     Reset Description
======= ========= ===== ===================================================================
[8:0]   INDEX     0     Atom index for P and V, entry for TOPO and BPAR
[13:12] MEMORY    0     Memory select, as given below
[16]    WRITE     0     1 writes WIN_DATA0..3 to the word, 0 reads it into WIN_RDATA0..3
======= ========= ===== ===================================================================

The memory select codes and the layout of each memory's word in the data
registers are as follows.

====== ========= ========= ===============================================================
Code   Memory    INDEX     Word in WIN_DATA0..3 and WIN_RDATA0..3
====== ========= ========= ===============================================================
0      P         0 to 511  x, y, z, tag in registers 0 to 3. Atom a lives in bank a[0],
                           word a[8:1]
1      V         0 to 511  vx, vy, vz, spare in registers 0 to 3
2      TOPO      0 to 255  Entry bits [31:0] in register 0 and [63:32] in register 1
3      BPAR      0 to 63   Entry bits [27:0] in register 0
====== ========= ========= ===============================================================

A write to P or V changes only the named word, so the velocity of an atom is
kept when its position is written. A read of TOPO or BPAR returns zeros in
the bits above the entry. The data of a write are taken from WIN_DATA0..3 when
WIN_CMD is written, so the data registers can be loaded for the next command
while one is outstanding. The fields of the position tag and of the TOPO and
BPAR entries are defined in the ICU Specification, section Memories.


3. Command and result paths
===========================

Every write to a parameter register, every window command and every START
becomes a command on one path to the core, in the order of the writes. The
path holds one command at a time. A write that needs the path while it holds
an earlier command keeps ``ahb_hreadyout`` low until the core has taken the
earlier command, and then ends with OKAY. A window read holds the path until
its data have returned. The host therefore sees its writes take effect in
the core in the order it made them, and never needs to poll between them.

The core answers through the result path. It sends the run state once after
every reset, the results at the end of every step, the data of every window
read and every chain word that it takes for the chain registers. The fabric
side applies each message in a single ``fab_clk`` cycle.

The paths cross between the clocks with a request and acknowledge pair on
two-flop synchronizers. The data of a message are held in registers without
reset until the other side has acknowledged them.


4. Step
=======

4.1 Normal operation
--------------------

The host loads P, V, TOPO and BPAR through the window, writes the parameters
and writes 1 to CONTROL.START. The write of START sets STATUS.BUSY and clears
STATUS.DONE, STATUS.ABORTED and STATUS.ITER_CAP as it ends, so a read of
STATUS issued in the next cycle returns BUSY = 1 and DONE = 0. START then
travels to the core behind any command written before it.

When the core takes START it copies its parameter set to the working set
and runs the three phases:

1. Kick and drift. The integrator takes the forces from ``force_in`` and
   writes the new positions and velocities.
2. Constrain. SETTLE and SHAKE run side by side on the waters and the
   hydrogen-bond groups.
3. Stream out. The positions go out on ``pos_out`` and the kinetic energy of
   the velocities is summed.

At the end of phase 3 the core sends the results. The fabric side then loads
the result registers, sets STATUS.DONE and STATUS.ITER_CAP as reported,
clears STATUS.BUSY and sets IRQ_STATUS.DONE, all in one cycle. When the
step reports ITER_CAP, IRQ_STATUS.ITER_CAP is set in that cycle too. The end
of a step never waits for the chain.

4.2 Chain
---------

The core combines its own totals with the chain as follows. A copy with
CHAIN_HEAD and CHAIN_ENABLE set sends its own totals with a count of 1 at the
end of its step and never waits for ``red_in``. A copy with CHAIN_ENABLE set
and CHAIN_HEAD clear holds its own totals until a chain word with the same tag
arrives, and then sends the combination with the count increased by 1, the
kinetic energy sums added with saturation and the larger residual. An arriving
word whose tag is newer than that of the copy's own step is held until the
copy's own step with that tag ends. It discards totals still held for the
older step, and it is held in the same way when those totals were already
combined or discarded. Every other word passes to ``red_out`` unchanged. That
is the case for an older tag, for the tag of a step whose totals were already
combined or discarded, and for every word while the copy is idle since its
core reset, while its core is in reset, while CHAIN_ENABLE is clear or while
CHAIN_HEAD is set. Tags compare modulo 16, and a tag is newer when the
arriving tag minus the copy's tag, modulo 16, lies between 1 and 7. All copies
of a column advance STEP_TAG by one, modulo 16, from each step to the next,
and keep it when a step is repeated after a core reset. Only totals of the
same step are ever added, so a copy that repeats a step after a core reset
cannot mix its totals with those of another step.

The pass-through choice and the chain registers' own logic take the core
reset from the same synchronized signal, so a chain word is either passed or
combined as a whole.

4.3 Restart after a core reset
------------------------------

Phases 1 and 2 write positions and velocities in place. A core reset that
ends a step therefore leaves some atoms advanced and others not, and
realigning the force stream cannot restore them. The register block marks
this by setting STATUS.STALE together with STATUS.ABORTED. A step counts as
ended by a core reset when the core reset reaches the fabric domain while
BUSY is set by a step in progress, and also when it arrives after a fabric
reset but before the core has reported its run state, since the core may
then still be running a step.

While STALE is set, a write of START is answered with ERROR and does not
reach the core. Window commands and parameter writes are accepted as usual.
The host restarts in the following order:

1. Wait until CORE_RESET and SYNC are clear.
2. Load the positions and velocities of the step's atoms through the window.
3. Write 1 to CONTROL.RELOADED, which clears STALE.
4. Write START. ABORTED clears as the START is accepted.

The register block does not check the contents of the memories. The write of
RELOADED is the host's statement that they are consistent.

4.4 Errors
----------

An access is answered with the two-cycle ERROR response of AHB-Lite, and has
no effect, in the cases below.

============================================= =========================================
Access                                        Condition
============================================= =========================================
Any                                           ``ahb_hsize`` is not a word
Any                                           Unmapped offset
Write to an R register                        Always
Write of START = 1                            BUSY, CORE_RESET or SYNC is set
Write of START = 1                            STALE is set, also with RELOADED = 1 in
                                              the same write
Write of START = 1                            ATOM_COUNT is 0 or above 512
Write of START = 1                            WATER_BASE + WATER_COUNT or
                                              GROUP_BASE + GROUP_COUNT is above 256
Write to WIN_CMD                              BUSY, CORE_RESET or SYNC is set
Write to WIN_CMD                              INDEX beyond the range of the memory
Write of START or WIN_CMD that waits for the  The core enters reset while it waits
command path
Any transfer in its data phase when the       Always, with the response given once the
fabric reset reaches the register block, or   reset has ended
accepted while the register block is in
reset
============================================= =========================================

Parameter writes are refused only in the rows marked Any. A write to CONTROL
with START = 0 ends with OKAY whatever the state, and so does a write of
RELOADED alone.


5. Concurrent requests
======================

The table below gives the outcome wherever two requests meet on one address
or resource.

=============================================== ==================================================
Requests                                        Outcome
=============================================== ==================================================
Window command while a step runs                ERROR, with no access to the memories. The core
                                                executes window commands only while no step runs
Parameter write while a step runs               OKAY. The core's copy changes at once and the
                                                working set at the next START
Read of STATUS or a result while it changes     The read returns either the old or the new value
                                                of every field, as held in its first data cycle.
                                                DONE, BUSY, ITER_CAP and the result registers
                                                change in the same cycle
Read of a parameter while its write travels     The new value, which the fabric copy holds from
to the core                                     the end of the write
Window write followed at once by START          START waits in its data phase until the core has
                                                written the word, so the step reads the new word
Read of STATUS in the cycle after START         BUSY = 1 and DONE = 0
Write to WIN_DATA0..3 while a window write is   The command keeps the data of its WIN_CMD write
outstanding
Window command while another is outstanding     The second waits in its data phase, then is sent
Parameter write or START while a window         Waits in its data phase until the core has taken
command is outstanding                          the window command, or for a read until its data
                                                are in WIN_RDATA0..3
Read of WIN_RDATA0..3 while a read is           The data of the previous read. The new data
outstanding                                     arrive in the cycle that clears WIN_BUSY
IRQ_STATUS clear in the cycle that sets it      The bit stays set
SETTLE and SHAKE on one bank in one cycle       Writes go first, then reads, SHAKE before SETTLE.
                                                The two work on disjoint atoms, so the order does
                                                not change the result. An atom listed both in a
                                                water and in a group gives a result that depends
                                                on timing and is not specified
Force word that does not match the expected     Dropped and counted in DROPPED. The expected atom
atom                                            does not advance
Chain word and own step's end in one cycle      The step ends without waiting. The chain follows
                                                the rules of section 4.2
START and RELOADED in one write                 With STALE set, ERROR, and STALE stays set. With
                                                STALE clear, the step starts
RELOADED while a window write is outstanding    STALE clears at once. A START written next waits
                                                behind the window command, so the step reads the
                                                reloaded word
RELOADED in the cycle that a core reset ends a  STALE is set. The end of the step wins
step
Step end result and the first cycle of a core   The core reset wins. The step is aborted as
reset in one ``fab_clk`` cycle                  section 6.3 gives: ABORTED and
                                                IRQ_STATUS.ABORTED are set, while DONE,
                                                ITER_CAP, IRQ_STATUS.DONE and
                                                IRQ_STATUS.ITER_CAP keep their values
Window command while STALE is set               Executed as usual, so that the memories can be
                                                loaded again
=============================================== ==================================================


6. Resets
=========

6.1 Synchronization
-------------------

Each reset reaches a clock domain only through two plain flip-flops clocked
by that domain, which sample the reset pin as data. Assertion and release
therefore both reach running logic at a clock edge, two to three cycles after
the pin changes, and never inside a register's setup window. Every register
uses its synchronized reset synchronously. In scan mode the synchronizers are
bypassed. The core domain receives ``core_rst_n``, ``fab_rst_n`` and
``net_rst_n``, and the fabric domain receives ``fab_rst_n`` and
``core_rst_n``.

Both ends of the command path and of the result path are held in reset while
either ``core_rst_n`` or ``fab_rst_n`` is asserted, as seen in each end's own
domain. Neither end therefore leaves reset until both domains are out of
reset. A change that one end makes as it enters reset reaches the other end
no earlier than that end's own reset, so no message is taken twice or in
part.

6.2 Bring-up after a reset
--------------------------

When both domains are out of reset the command path comes up and STATUS.SYNC
is set. The core first sends its run state, which tells whether a step is
still in progress. The fabric side then sends every parameter register to the
core again from its own copies, so that the core's parameter set equals the
registers. SYNC clears when both are done. While SYNC is set STATUS.BUSY reads
1, START and window commands are answered with ERROR and parameter writes are
accepted. After power-up the same sequence loads the core's parameter set
with the reset values. The bring-up leaves STATUS.STALE unchanged.

6.3 Each reset alone
--------------------

The effect of each reset asserted alone is given below.

============== =====================================================================
Reset          Behaviour
============== =====================================================================
``core_rst_n`` The units, the bank arbiter and the core side of both paths are
               reset, and a running step is abandoned. The memories keep their
               contents, including the atoms that the abandoned step had already
               written. ``force_in_ready`` and ``pos_out_valid`` are low. The
               ring keeps running, and the chain passes every word unchanged
               until the copy's next START. The fabric side sets
               STATUS.CORE_RESET, and SYNC sets and WIN_BUSY clears in the
               ``fab_clk`` cycle after CORE_RESET sets. If BUSY was set by a
               step in progress, or the core's run state is still awaited after
               a fabric reset, it clears BUSY, sets ABORTED, STALE and
               IRQ_STATUS.ABORTED, and DONE stays clear. START is then refused
               until the host has loaded the positions and velocities again and
               written RELOADED, as section 4.3 describes. With no step in
               progress DONE and STALE keep their values. In either case
               IRQ_STATUS.DONE and IRQ_STATUS.ITER_CAP are not set and keep
               their values, also for a step whose end result reaches the
               fabric side in the first cycle of the reset (section 5). An
               outstanding window command is abandoned. An
               abandoned write leaves its word with the old or the new value,
               and WIN_RDATA0..3 keep the data of the last read that completed.
               A parameter write waiting for the command path ends with OKAY and
               reaches the core at bring-up, and a waiting START or WIN_CMD
               write ends with ERROR. When the reset ends the core reports that
               no step is in progress, and SYNC clears after the parameters are
               sent again
``fab_rst_n``  The register block and the fabric side of both paths are reset,
               and every register except STATUS.STALE takes its reset value.
               STALE keeps its value, so a fabric reset cannot hide an aborted
               step from the host. The core side of both paths is reset too, but
               a running step continues. At bring-up the core reports the step
               as in progress, BUSY stays set and the step's results arrive at
               its end as usual. A step that ended while the fabric was in
               reset, or whose results were still in the result path, is
               reported in the same way. Results that the register block had
               loaded before the reset reached it are lost with it, unless the
               reset reaches the core side of the result path before the
               acknowledge of the load has crossed back to the core, two to
               three ``core_clk`` cycles after the ``fab_clk`` edge that loaded
               them. The core then reports that step again after the bring-up,
               in the same way. Only a load after ``fab_rst_n`` was asserted can
               meet this.
               A chain word on its way to the register block when the fabric
               reset comes is lost, or loaded after the bring-up
``net_rst_n``  The two ring stages and the chain's edge registers are reset.
               ``ring_out_valid`` and ``red_out_valid`` are low and words arriving
               on ``ring_in`` and ``red_in`` are not taken. A chain word held at
               the edge is discarded, while the copy's own totals, which belong
               to the core, are kept. A head copy whose step ends while the net
               reset is asserted does not send its own word, which falls due in
               the ``core_clk`` cycle after the step ends. Steps and registers
               are not affected
============== =====================================================================

The fabric domain takes a reset of both domains as the power-on reset when it
sees ``fab_rst_n`` and ``core_rst_n`` asserted in the same ``fab_clk`` cycle,
after its synchronizers. This is what happens at power-up, when both resets
are held while the clocks start. The power-on reset also clears STALE, and the
host must then load the memories as after power-up, whatever they held. A
fabric reset that begins after a core reset has ended, or that ends before a
core reset begins, is a fabric reset alone and keeps STALE.

6.4 Ports during reset
----------------------

No port takes a transfer while the logic behind it is in reset. The stream
ports keep their ready and valid outputs low while the core is in reset. The
ring and chain inputs are ignored while ``net_rst_n`` is asserted. The
AHB-Lite port drives ``ahb_hreadyout`` high during a fabric reset while no
transfer is pending on it. An address phase that the bus accepts while the
register block is in reset, and a transfer whose data phase is in progress
when the reset reaches the register block, are held with ``ahb_hreadyout``
low and answered with ERROR once the reset has ended, so no write is lost
with an OKAY response. A transfer whose address phase comes in the first
cycle after the register block leaves reset is handled normally.
