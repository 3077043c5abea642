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

![Placed ICU at 850 MHz, placement density](doc/images/icu_placed.png)

The picture shows the placed macro (320.76 x 160.38 um) as a density map:
the four position and velocity SRAMs form the memory spine left of centre,
TOPO and BPAR stand at the east band, and the ring pins sit at identical
offsets on the north and south edges.

**Status: not signed off.** The trial netlist is placed at 850 MHz. No clock
tree, routing, GDS or whole sign-off run exists yet, and the RTL is not
frozen.

## Targets and results

The figures below come from the runs named in each row (records in
[runs/](runs/README.rst)), all on commit `cd2ae98` or its RTL.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 850 MHz at SS 0.63 V 100 C, 5% OCV | +18.6 ps worst setup slack after placement, ideal clocks | `make place`, runs/trial-placement.rst |
| Step of the stated load within 3,300 cycles | 3,158 cycles (largest of four workload steps) | bench run workload, `signoff run --only bench` |
| About 50,000 placed cells (estimate) | 132,399 synthesized cells, 145,476 placed | `make synth place`, runs/first-synthesis.rst |
| Outline twice as wide as tall, 53% utilization | 320.76 x 160.38 um, 52.9% at the floorplan, 59.6% placed | `make floorplan place` |
| SLVT at most 25% of cells | 13.0% | `scripts/vt_mix.tcl` on the placed design |
| North and south pins at identical offsets and layers | 322 pairs aligned | `scripts/pin_alignment.tcl` |
| Full scan, 16 chains | 16 chains (15 x 1,874 on core_clk, 2,116 on fab_clk), all shift | `make scan_sim` |
| No control output unknown after reset | 0 of 2,565 samples | `make xcheck` |
| Coverage 90% of lines and branches | 98.7% lines, 97.7% branches | `signoff run --only coverage` |
| Mutants 26 of 30 and 14 of 20 | 26 of 30, 19 of 20 | `signoff run --only mutants`, runs/bench-mutants.rst |
| RTL equal to the netlist of global placement | proved in CI | `make equivalence` |
| Clock insertion at most 350 ps, skew 80 ps | not yet measured | no clock tree yet |
| Setup and hold at SS and FF, both modes | not yet measured | no routed layout yet |
| Static IR drop 3% per rail (2% icu, 1% icu_pair) | not yet measured | no routed layout yet |
| Signals on M1 to M7, M8 and M9 for power | grid built with straps on M5 to M9; routing not yet run | `make grid` |
| Liberty at SS, TT, FF within 10 ps of flat timing | not yet built | |

## Closed and open

Closed: the specification with its floorplan and clocking (doc/), the
reference model (model/), the full RTL at full size (rtl/), the top-level and
pair benches with eight and one runs, the constraints of both modes, the
flow through detailed placement with scan stitching, CI, and the review
table with every finding of both reviews.

Open:

- The design is 2.6 times the estimate of about 50,000 cells. SETTLE alone is
  57,000 cells, since one water every eight cycles needs at least 16
  multipliers. It stays below the locked size bar of 150,000 synthesized
  cells. doc/spec.rst section 12 gives the split by unit and the causes.
- Clock tree, routing, GDS, hand-off views and sign-off at both levels, the
  flat timing of the pair, and RTL freeze.
- The mutant figure meets its bar with no margin (26 of 30).
- signoff/pending lists what is known to miss.

## Use

    make synth place picture check_floorplan   # synthesis and layout through placement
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
