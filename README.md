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

**Status: `icu` signed off; `icu_pair` open.** The whole sign-off run of
`icu` on the frozen RTL ends `SIGNOFF PASS icu: 28 passed`, in both modes:
timing at every corner, crossings, IR drop, design rules, LVS, equivalence,
the bench, gate-level simulation, coverage and mutants
(runs/second-routed.rst). The pair of two abutted copies is routed and
streamed and meets its shared edge at every corner in flat timing. Its own
run stays open where its port budgets count from its clock ports while the
copies' views include their clock insertion, on two checks that cannot
judge an abutted level, and on a planned cell count that its locked limits
lack (see [signoff/pending](signoff/pending)).

**RTL freeze.** The RTL is frozen at commit `d907be1`, with the outline of
320.76 x 160.38 um (die width and height) that 53% utilization gave at the
floorplan (52.9%). From here an RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

The figures below come from the runs named in each row (records in
[runs/](runs/README.rst)). Layout figures are of the routed build of commit
`d907be1` (runs/second-routed.rst), sign-off figures of its whole run.
Figures that rest on the SRAMs' typical-only timing views are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 850 MHz, setup at SS 0.63 V 100 C with 5% OCV | met in modes func and shift at SS, TT and FF, worst +20.8 ps at SS in func, +115.9 ps in shift | sign-off slack, 36 of 36 items |
| Hold at FF (and SS, TT), 8 ps uncertainty | met, worst +4.3 ps at FF | sign-off slack |
| Step of the stated load within 3,300 cycles | 3,158 cycles (largest of four workload steps) | bench run workload |
| About 50,000 placed cells (estimate) | 132,062 synthesized cells, 157,838 placed with the clock tree, repair and 12,715 hold buffers | `make synth`, sign-off size, doc/spec.rst section 12 |
| Outline twice as wide as tall, 53% utilization | 320.76 x 160.38 um, 52.9% at the floorplan | `make floorplan` |
| Clock insertion at most 350 ps, skew within 80 ps | 314.4 ps latest and 39.6 ps skew at SS over every register and SRAM clock pin; edge registers 3.1 ps apart | `scripts/clock_report.tcl`, runs/second-routed.rst |
| Signals on M1 to M7, M8 and M9 for power | met; 0 router violations after detailed routing, which started with one gcell edge one track over its reduced capacity | `make layout`, runs/global-route.rst |
| Static IR drop 2% for icu (3% per rail shared) | 1.61% VDD, 1.62% VSS, at BPAR | sign-off ir |
| SLVT at most 25% of cells | 11.5% of the routed cells | `scripts/vt_mix.tcl` |
| North and south pins at identical offsets and layers | 322 pairs and 204 edge straps aligned | `make pin_alignment` |
| Two abutted copies meet setup and hold across the shared edge | worst hold +125.2 ps at FF, worst setup +292.3 ps at SS, with 25 ps of port skew either way | `scripts/pair_timing.tcl`, runs/pair-signoff.rst |
| Liberty at SS, TT, FF within 10 ps of flat timing | boundary arcs within 1.2 ps | `scripts/pair_timing.tcl` |
| Full scan, 16 chains | 16 chains (15 x 1,874 on core_clk, 2,116 on fab_clk), all shift in the routed netlist | `make scan_sim` |
| No control output unknown after reset | 0 of 2,565 samples | `make xcheck` |
| Coverage 90% of lines and branches | 98.5% of lines, 97.3% of branches | sign-off coverage |
| Mutants 26 of 30 and 14 of 20 | 26 of 30, 19 of 20 (`icu`); 28 of 30, 19 of 20 (`icu_pair`) | sign-off mutants |
| Netlist equal to the RTL | synthesis and final netlists equivalent; RTL check passes | sign-off equiv and rtl |

## Closed and open

Closed: the specification with its floorplan and clocking (doc/), the
reference model (model/), the full RTL at full size (rtl/), frozen, the
top-level bench with eight runs and the pair bench with seven, the
constraints of both modes, the flow from synthesis to GDS with scan
stitching, the clock tree and routing, the hand-off views, the sign-off of
`icu`, the pair's layout, flat timing and whole sign-off run, CI, and the
review table with every finding of both reviews.

Open:

- signoff/pending lists each item that misses, with its figure and cause.
- The design is 2.6 times the estimate of about 50,000 cells. SETTLE alone is
  57,000 cells, since one water every eight cycles needs at least 16
  multipliers. It stays below the locked size bar of 150,000 synthesized
  cells. doc/spec.rst section 12 gives the split by unit and the causes.
- The global route leaves one gcell edge one track over its reduced
  capacity, which the detailed route clears (runs/global-route.rst).
- The pair's port budgets count from its clock ports while the copies'
  views include about 290 ps of clock insertion, so its output setup and
  input hold miss (runs/pair-signoff.rst).

## Use

    make synth place picture check_floorplan   # synthesis and layout through placement
    make layout picture_final                   # clock tree, routing, GDS, clock report
    make DESIGN=icu views                       # LEF, Liberty at SS, TT, FF, netlist, SPEF
    make DESIGN=icu_pair pair_floorplan pair_route pair_gds pair_timing
    make signoff_icu                            # the whole sign-off run of the macro
    make xcheck scan_sim                        # four-state reset check, scan shift simulation
    make equivalence                            # RTL against the placed netlist
    make ci                                     # the CI checks (the test command)

Each stage runs again only when the checksums of its sources change. The
build folder `build/` is not part of the repository.

## Tools

The project needs the sign-off command `signoff` (its configurations are in
signoff/), OpenROAD, Verilator, Python 3 and the ASAP7 kit under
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
| flow/, scripts/ | Layout stages and project checks |
| signoff/ | Sign-off configurations, locked limits, pending list |
| runs/ | Table of runs and their records |
