# Aldeyjarfoss ICU

The integration and constraint unit (ICU) of a molecular dynamics node ASIC,
hardened as one arrayable ASAP7 macro. Each copy advances up to 512 atoms by
one velocity Verlet step at a time: it kicks and drifts every atom from the
force stream on its west edge, constrains rigid waters with SETTLE and
hydrogen-bond groups with SHAKE/RATTLE, streams the new positions back out,
and passes its kinetic energy and largest constraint residual north along a
reduction chain. The node's 256-bit position ring crosses every copy from
south to north through two register stages. A host drives each copy over
AHB-Lite on the east edge. Eight copies stand in a column by abutment.

![Placed ICU, cells coloured by unit](doc/images/icu_units.png)

The picture shows the routed macro (320.76 x 160.38 um) with its cells
coloured by unit (`make picture_units`): the four position and velocity
SRAMs form the memory spine left of centre, with the streams and integrator
around it, SHAKE/RATTLE to the north-west, SETTLE over the east half, and
TOPO and BPAR at the east band.

**Release 1.4, commit `ab61256`.** `icu_eco4` was signed off from a clean
clone (`SIGNOFF PASS icu_eco4: 30 passed` under the release bars), and all
25 project checks passed on its layout; `icu_pair_eco4` was not signed
off, on its port-buffer tool row, as at releases 1.0 to 1.3
(runs/release-1.4.rst). `make signoff` took 156 minutes on this machine
and exited non-zero on the pair. Release 1.4 is a fourth ECO, on the routed release 1.3
macro: a step whose end result meets the first cycle of a core reset is
aborted and no longer loads KE_SUM, RES_MAX, STEP_CYCLES and STEP_COUNTS.
The end load itself now carries the core reset term, and in the layout one
input pin of the result registers' clock gate moves to the gated end load
that release 1.2 added; no cell is added, removed, moved or resized, and
two nets were routed again (runs/eco-result-load.rst).

**Release 1.3, commit `fa06e71`.** `icu_eco3` was signed off from a clean
clone (`SIGNOFF PASS icu_eco3: 30 passed` under the release bars), and all
23 project checks passed on its layout; `icu_pair_eco3` was not signed
off, on its port-buffer tool row, as at releases 1.0 to 1.2
(runs/release-1.3.rst). `make signoff` took 162 minutes on this machine
and exited 1 on the pair. Release 1.3
is a third ECO, on the routed release 1.2 macro, for two faults that lost
data under inputs the interface allows: force words offered right after a
step's last atom were taken and dropped, and a combining copy started after
the copy below had sent its word passed that word on without its own
totals. One OA211 at the stream controller's drop term and five gates at
the chain's own-step logic fix both at their cause; no start cell moved and
21 nets were routed again (runs/eco-stream-chain.rst). The sign-off
configurations of release 1.3 also hold chain 15's scan ports to 0.6 ns in
func and every scan port and `scan_en` to 3.0 ns in shift.

**Release 1.2, commit `fcc3ad7`.** `icu_eco2` was signed off from a clean
clone (`SIGNOFF PASS icu_eco2: 30 passed` under the release bars), and all
20 project checks passed on its layout; `icu_pair_eco2` was not signed off,
on its port-buffer tool row, as at releases 1.0 and 1.1
(runs/release-1.2.rst). `make signoff` took 277 minutes on this
machine and exited 1 on the pair. An earlier release run of `1bbb272`
failed on a reference netlist that no target built; commit `11d9f9d`
builds it.
Release 1.2 is a second ECO, on the routed
release 1.1 macro: a step whose end result meets the first cycle of a core
reset is aborted and no longer raises IRQ_STATUS.DONE. One AND2 gates the
set pin of the DONE cause's next state with the core reset mark; no start
cell moved, and only the three nets whose pins changed were routed again.

**Release 1.1, commit `6fa508f`.** `icu_eco` was signed off from a clean
clone (`SIGNOFF PASS icu_eco: 30 passed` under the release bars);
`icu_pair_eco` was not, on its port-buffer tool row (runs/release-1.1.rst).
It adds the ITER_CAP interrupt cause (IRQ_STATUS and IRQ_ENABLE bit 2) to
the routed release 1.0 macro as an ECO: 296 cells added and 37 removed in
the register block's area, no start cell moved, 615 nets routed again
(runs/eco-iter-cap.rst). `make signoff_1v1` and `make handoff_1v1` are
its named targets.

**Release 1.0, commit `f84fcbb`.** `icu` was signed off from a clean clone
(`SIGNOFF PASS icu: 29 passed` under the release bars); `icu_pair` was not,
on its port-buffer tool row (runs/release-1.0.rst). `make signoff_1v0`
still builds and signs off release 1.0 alone. Its RTL, bench, scripts,
constraints and configurations are unchanged, since the RTL and bench
changes of the ECOs are patches in eco/ that make applies to copies
(release 1.1's to a copy of rtl/ and tb/, each later release's on top of
the copy before it).

**RTL freeze.** The RTL is frozen at commit `d907be1`, with the outline of
320.76 x 160.38 um that 53% utilization gave at the floorplan (52.9%). Since
then the layout changed (scan order by clock leaf), and releases 1.1 to
1.4 changed the logic by ECO only.

## Targets and results

The figures below come from release 1.4's release run: the whole sign-off
of `icu_eco4` and the project's checks on its layout (runs/release-1.4.rst),
unless a row names another run. The figures of releases 1.0 to 1.3 are in
runs/release-1.0.rst to runs/release-1.3.rst.
Figures that rest on the SRAMs' typical-only timing views are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 850 MHz, setup at SS 0.63 V 100 C with 5% OCV | met in modes func and shift at SS, TT and FF, worst +21.4 ps at SS in func, +126.7 ps in shift | sign-off slack, 36 of 36 items |
| Hold at FF (and SS, TT), 8 ps uncertainty | met, worst +8.3 ps at FF | sign-off slack |
| Step of the stated load within 3,300 cycles | 3,158 cycles (largest of four workload steps) | bench run workload |
| About 50,000 placed cells (estimate) | 130,925 synthesized cells in the netlist laid out at release 1.0; 153,278 placed with the clock tree, repair, 7,766 hold buffers and the ECOs' cells | sign-off placement, `make hold_buffers` |
| Planned size (ICU Specification, section 12): 132,062 instances, the six SRAMs among them; at most 1.5 times the locked 100,000 cells | 131,783 cells and six SRAMs in the release 1.4 reference netlist (synthesized anew from the patched RTL, not laid out) | sign-off size |
| Outline 320.76 x 160.38 um (locked die-area goal), 53% utilization | 51,443 um2, 52.9% at the floorplan, 60.8% routed | sign-off goals, `make vt_mix` |
| Clock insertion at most 350 ps, skew within 80 ps | 313.8 ps latest and 38.6 ps skew at SS over every register and SRAM clock pin | `make clock_report` |
| Edge registers within 10 ps of each other and of the mean arrival | 1.8 ps apart; earliest north register 2.9, 2.0 and 1.9 ps ahead of the mean at SS, TT and FF | `make clock_report` |
| Signals on M1 to M7, M8 and M9 for power; no global-route overflow | 0 router violations after detailed routing, which started with one gcell edge one track over its reduced capacity (open) | sign-off routing, runs/global-route.rst |
| Static IR drop 2% for icu (3% per rail shared) | 1.61% VDD, 1.62% VSS (11.2 and 11.3 mV at BPAR) | sign-off ir |
| SLVT at most 25% of cells | 10.5% of the routed cells | `make vt_mix` |
| North and south pins at identical offsets and layers | 322 pairs and 204 edge straps aligned | `make pin_alignment` |
| Two abutted copies meet setup and hold across the shared edge | worst hold +136.2 ps at FF, worst setup +298.7 ps at SS, with 25 ps of port skew either way | `make pair_timing` on release 1.4's views |
| The pair meets its port budgets from the copies' mean arrival | worst setup +104.3 ps at SS, hold +7.2 ps at FF, with the 25 ps range on `core_clk` | sign-off of icu_pair_eco4, slack |
| Liberty at SS, TT, FF within 10 ps of flat timing | boundary arcs within 1.3 ps | `make pair_timing` on release 1.4's views |
| Full scan, 16 chains | 16 chains (1,873 to 1,874 flops on core_clk, 2,118 on fab_clk), all shift in the routed netlist | `make scan_sim` |
| No control output unknown after reset | 0 of 2,565 samples | `make xcheck` |
| Coverage 90% of lines and branches | 98.5% of lines, 97.3% of branches | sign-off coverage |
| Mutants 85% of 30 and 70% of 20 | 26 of 30 and 19 of 20 (`icu_eco4`); 28 of 30 and 19 of 20 (`icu_pair_eco4`) | sign-off mutants |
| ECO frozen: no start cell moved, ports, pins, outline and clock tree kept | release 1.4: cells moved 0, resized 0, added 0, removed 0, nets rerouted 2, against derived bounds of 0, 0, 0, 0 and 10; release 1.3: 0 moved, 6 added, 21 rerouted; release 1.2: 0 moved, 1 added, 3 rerouted; release 1.1: 0 moved, 296 added, 37 removed, 615 rerouted | sign-off frozen and goals of icu_eco4, icu_eco3, icu_eco2 and icu_eco |
| Netlist equal to the RTL | the ECO's netlist proved equal to the patched netlist, 30,226 registers and every output; against the patched RTL 88,542 of 91,833 compare points proved and the rest over 64 random runs of 20,000 cycles | sign-off equiv and rtl |
| Power of the workload at TT (estimate, SRAMs typical only) | 40.4 mW a copy, 29.5 mW of it the SRAMs | sign-off power |

## Closed and open

Closed: the specification with its floorplan and clocking (doc/), the
reference model (model/), the full RTL at full size (rtl/), frozen, the
top-level bench with eight runs and the pair bench with seven, the
constraints of both modes at both levels, the flow from synthesis to GDS
with scan stitching and the scan order by clock leaf, the clock tree and
routing, the hand-off views (`make handoff`), the pair's layout with its
shared-edge wires, its port budgets from the copies' mean arrival and its
flat timing, `make signoff`, CI, and the review table with every finding of
both reviews. Release 1.1 closes the ITER_CAP ECO: the RTL and bench
patches, the ECO stage on the routed database, its own sign-off
configuration with a frozen table and goals, the pair on the ECO's views,
and the project's checks on the ECO's layout. Release 1.2 closes the DONE
cause fault in the same way, with the bench's cause rule and core reset
sweep, a hand-written one-gate ECO, goals derived before the run and a
report of every path through an ECO's cells (`make eco_paths`). Release 1.3
closes the force-word and chain faults in the same way, with a bench run
for each that fails on release 1.2's RTL, a hand-written six-gate ECO, and
port entries that hold the scan budgets of both modes. Release 1.4 closes
the result registers' load at a core reset with a bench sweep that fails on
release 1.3's RTL and an ECO that moves one pin.

Open, each in [signoff/pending](signoff/pending) with its figure and cause:

- `icu_pair` and the pairs of releases 1.1 to 1.4: the port-buffer check reads each copy as its view and finds
  no buffer between a pair port and the copy pin it meets. The copy buffers
  every such pin itself (`make port_buffers`), and the node puts no cell
  between copies, so the item stays as a tool row. It was tried again with
  signoff 1.6d on the pairs of all five releases, with the same result.
- The global route of the macro leaves one gcell edge one track over its
  reduced capacity at the top edge of `u_v1`, where the spine's eastward
  nets cross the second SRAM pair; the detailed route closes it with no
  violation. Three attempts are recorded in runs/global-route.rst.
- The mutants meet their bar with no margin at `icu` (26 of 30). By the
  reasoning and the side-by-side runs of runs/bench-mutants.rst, none of
  the survivors at either level changes an output, so no directed case was
  added; sign-off's own proofs decided none of them.
- Releases 1.0 and 1.1 keep the fault that release 1.2 corrects: a step
  whose end result reaches the fabric side in the first cycle of a core
  reset raises IRQ_STATUS.DONE although it is aborted. The release 1.2
  bench fails release 1.1's RTL at that one offset of its sweep
  (`make interrupts_1v1_bad`); release 1.0 has the same logic by reasoning,
  and no run of release 1.0 showed it.
- Releases 1.0 to 1.2 keep the two faults that release 1.3 corrects: force
  words offered right after a step's last atom are dropped, and a combining
  copy started after the copy below has sent its word passes it on without
  its own totals. The release 1.3 bench fails release 1.2's RTL on both
  (`make stream_1v2_bad chain_1v2_bad`); releases 1.0 and 1.1 have the same
  logic by reasoning and were not run.
- Releases 1.0 to 1.3 keep the fault that release 1.4 corrects: a step
  aborted by a core reset that meets its end result loads the result
  registers. The release 1.4 bench fails release 1.3's RTL at that one
  offset of its sweep (`make results_1v3_bad`); the earlier releases have
  the same logic by reasoning and were not run.
- The design is 2.6 times the statement of work's estimate of about 50,000
  cells. SETTLE alone is 57,000 cells, since one water every eight cycles
  needs at least 16 multipliers. The ICU Specification, section 12, gives
  the split by unit and the causes, and plans the measured size.

## Use

    make signoff        # release 1.4 from an empty build folder: release 1.0's layout, the four ECOs, the pair, checks and sign-off
    make signoff_1v3    # release 1.3: release 1.0's layout, three ECOs, the pair, checks and sign-off of icu_eco3 and icu_pair_eco3
    make signoff_1v2    # release 1.2: release 1.0's layout, two ECOs, the pair, checks and sign-off of icu_eco2 and icu_pair_eco2
    make signoff_1v1    # release 1.1: release 1.0's layout, its ECO, the pair, checks and sign-off of icu_eco and icu_pair_eco
    make signoff_1v0    # release 1.0 alone: both levels to GDS, checks and sign-off of icu and icu_pair
    make handoff        # release 1.4's GDS, LEF, Liberty, netlist, SPEF, SDC, pin report and manifest in build/handoff/
    make handoff_1v3    # the same of release 1.3 in build/handoff_1v3/
    make handoff_1v2    # the same of release 1.2 in build/handoff_1v2/
    make handoff_1v1    # the same of release 1.1 in build/handoff_1v1/
    make handoff_1v0    # the same of release 1.0 in build/handoff_1v0/
    make eco_sources eco_synth eco eco_gds      # release 1.1: patched copy, its synthesis, the ECO stage, finish and GDS
    make eco2_sources eco2_synth eco2 eco2_gds  # release 1.2, on release 1.1's layout
    make eco3_sources eco3_synth eco3 eco3_gds  # release 1.3, on release 1.2's layout
    make eco4_sources eco4_synth eco4 eco4_gds  # release 1.4, on release 1.3's layout
    make eco4_views eco4_pair eco4_pair_timing  # release 1.4's views, the pair on them and its flat timing
    make ECO_PATHS_START=build/icu_eco3/final.def ECO_PATHS_OUT=build/icu_eco4 eco_paths  # paths through an ECO's cells and moved pins at SS and FF
    make interrupts_1v1_bad                     # the release 1.2 bench must fail release 1.1's RTL
    make stream_1v2_bad chain_1v2_bad           # the release 1.3 bench must fail release 1.2's RTL
    make results_1v3_bad                        # the release 1.4 bench must fail release 1.3's RTL
    make synth place picture check_floorplan   # synthesis and layout through placement
    make layout picture_units                   # clock tree, routing, GDS, clock report, picture
    make DESIGN=icu views                       # LEF, Liberty at SS, TT, FF, netlist, SPEF, mean arrivals
    make DESIGN=icu_pair synth pair_gds pair_timing
    make xcheck scan_sim hold_buffers port_buffers
    make ci                                     # the CI checks (the test command)

The project's checks run on an ECO's layout through the same targets with
`OUT=build/icu_eco4 LAYOUT_RULES=no` (or `build/icu_eco3` and earlier), as
scripts/signoff_eco.sh shows.
`make signoff` runs every step even after a failure, prints one line for
each level and check, and exits 1 unless every check passes and each level
ends `SIGNOFF PASS`. Release 1.0's run took 176 minutes here and 255 on
another machine, so the time varies with the machine. Each stage runs again only when the
checksums of its sources change, and the thread counts are fixed, so a
rebuild repeats the layout exactly. The build folder `build/` is not part
of the repository.

## Tools

The project needs the sign-off command `signoff` (its configurations are in
signoff/), OpenROAD, Verilator, KLayout, Python 3 and the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`. Synthesis, place and route, simulation and
equivalence use the tools that [tools/README.rst](tools/README.rst) names,
with their versions; only tools/ names them.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | Specification, interface specification, design review, integration notes |
| rtl/ | SystemVerilog, one module per file |
| sim/models/ | Behavioural models of the SRAM macros and the clock gate |
| model/ | Bit-exact reference model and the case generator |
| tb/, tests/ | Benches, generated cases, unit benches |
| constraints/ | SDC of modes func and shift, for icu and icu_pair |
| flow/, scripts/ | Layout stages, project checks, hand-off and sign-off scripts |
| signoff/ | Sign-off configurations, locked limits, pending list |
| runs/ | Table of runs and their records |
