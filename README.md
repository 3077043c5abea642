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

![Routed ICU, placement density over the routed macro](doc/images/icu_routed.png)

The picture shows the routed macro (320.76 x 160.38 um) as a placement
density map: the four position and velocity SRAMs form the memory spine left
of centre, TOPO and BPAR stand at the east band, and the ring pins sit at
identical offsets on the north and south edges.

**Status: not signed off.** The macro is routed with no router violation and
streamed to GDS, and the pair of two abutted copies meets its shared edge at
every corner. The first whole sign-off run of `icu` failed on shift-mode
setup from `scan_en` (a first correction of the constraints was refused by
the constrained check and taken out), static IR drop at the BPAR macro, a
reset crossing that synthesis merged into the scan bypass multiplexer,
unlisted crossings and unused port bits (listed since), and 11 SETTLE
registers of the RTL check. What still misses stands in
[signoff/pending](signoff/pending). The RTL is not frozen.

## Targets and results

The figures below come from the runs named in each row (records in
[runs/](runs/README.rst)). Layout figures are of the routed build of commit
`dd60145` (same RTL as `cd2ae98`), sign-off figures of its first whole run.
Figures that rest on the SRAMs' typical-only timing views are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 850 MHz, setup at SS 0.63 V 100 C with 5% OCV | met in mode func at SS, TT and FF, worst +28.3 ps at SS; shift mode misses by 2.7 ns where its constraints carry `scan_en` across the clocks | sign-off slack, 33 of 36 items; runs/shift-scan-enable.rst |
| Hold at FF (and SS, TT), 8 ps uncertainty | met, worst +5.6 ps at FF | sign-off slack |
| Step of the stated load within 3,300 cycles | 3,158 cycles (largest of four workload steps) | bench run workload |
| About 50,000 placed cells (estimate) | 132,399 synthesized cells | `make synth`, runs/first-synthesis.rst |
| Outline twice as wide as tall, 53% utilization | 320.76 x 160.38 um, 52.9% at the floorplan | `make floorplan` |
| Clock insertion at most 350 ps, skew within 80 ps | 317.9 ps latest and 39.1 ps skew at SS over every register and SRAM clock pin; edge registers 1.7 ps apart | `scripts/clock_report.tcl`, runs/clock-tree.rst |
| Signals on M1 to M7, M8 and M9 for power | met; 0 router violations after detailed routing, which started with one gcell edge one track over its reduced capacity | `make layout`, runs/global-route.rst |
| Static IR drop 2% for icu (3% per rail shared) | 2.43% VDD, 2.47% VSS, at BPAR | sign-off ir |
| SLVT at most 25% of cells | 8.7% after placement | `make vt_mix` |
| North and south pins at identical offsets and layers | 322 pairs and 203 edge straps aligned | `make pin_alignment` |
| Two abutted copies meet setup and hold across the shared edge | worst hold +106.0 ps at FF, worst setup +257.8 ps at SS, with 25 ps of port skew either way | `scripts/pair_timing.tcl`, runs/pair-timing.rst |
| Liberty at SS, TT, FF within 10 ps of flat timing | boundary arcs within 1.2 ps | `scripts/pair_timing.tcl` |
| Full scan, 16 chains | 16 chains (15 x 1,874 on core_clk, 2,116 on fab_clk), all shift | `make scan_sim` |
| No control output unknown after reset | 0 of 2,565 samples | `make xcheck` |
| Coverage 90% of lines and branches | 98.7% lines, 97.7% branches | sign-off coverage |
| Mutants 26 of 30 and 14 of 20 | 26 of 30, 19 of 20 | sign-off mutants, runs/bench-mutants.rst |
| Netlist equal to the RTL | synthesis and final netlists equivalent; 11 SETTLE registers differ in the RTL check | sign-off equiv and rtl |

## Closed and open

Closed: the specification with its floorplan and clocking (doc/), the
reference model (model/), the full RTL at full size (rtl/), the top-level and
pair benches with eight and one runs, the constraints of both modes, the
flow from synthesis to GDS with scan stitching, the clock tree and routing,
the hand-off views, the pair's layout and flat timing, CI, and the review
table with every finding of both reviews.

Open:

- Sign-off of both levels (signoff/pending lists each miss with its figure),
  RTL freeze, and the hand-off release.
- The design is 2.6 times the estimate of about 50,000 cells. SETTLE alone is
  57,000 cells, since one water every eight cycles needs at least 16
  multipliers. It stays below the locked size bar of 150,000 synthesized
  cells. doc/spec.rst section 12 gives the split by unit and the causes.
- The mutant figure meets its bar with no margin (26 of 30).
- signoff/pending lists what is known to miss.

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
