.. ============================================================================
.. README.rst  Table of the ICU layout and verification runs
.. ============================================================================

####
Runs
####

Each run that decided something has a record in this folder. The table gives
the stage that each layout run reached and its main figures. Slack is setup
slack at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
specification's uncertainty. Before the clock tree the clocks are ideal, so
no hold figure exists. Area is the placed cell and macro area.

================================== ============= ============ ========== ======== ========== ======== ==========
Run                                Stage reached WNS (ps)     TNS (ps)   Hold     Overflow   DRC      Area (um2)
================================== ============= ============ ========== ======== ========== ======== ==========
first-synthesis                    placement     +25.3        0          none     none       none     31,971
trial-placement (synth)            synthesis     -128.9 est.  -147,813   none     none       none     26,706
trial-placement (gpl)              global place  -106.0       -13,899    none     none       none     30,074
trial-placement (dpl)              placement     +18.6        0          none     none       none     30,224
first-routed (place)               placement     +18.3        0          none     none       none     30,245
first-routed (repair)              clock tree    +19.8        0          +7.7     none       none     31,006
first-routed (grt)                 global route  +12.0        0          +7.4     1 edge     none     31,266
first-routed (drt)                 GDS           +20.3        0          +6.4     1 edge     0        31,266
first-routed (sign-off)            sign-off      +28.3 SS     0 (func)   +5.6 FF  1 edge     running  31,266
pair-layout                        GDS           none         none       none     0          0        none
pair-timing (edge)                 flat timing   +257.8 SS    0          +106 FF  none       none     none
second-routed (place)              placement     +29.1        0          none     none       none     30,073
second-routed (repair)             clock tree    +19.3        0          +9.1     none       none     31,013
second-routed (grt)                global route  +11.3        0          +6.8     1 edge     none     31,371
second-routed (drt)                GDS           +9.2         0          +3.5     1 edge     0        31,371
second-routed (sign-off)           signed off    +20.8 SS     0          +4.3 FF  1 edge     0        31,205
pair-signoff (edge)                flat timing   +292.3 SS    0          +125 FF  none       none     none
pair-signoff (sign-off)            sign-off      -120.4 SS    -5,021     -222 SS  0          0        none
pair-signoff (clocks)              sign-off      +145.0 SS    0          +1.9 FF  0          none     none
scan-order (repair)                clock tree    +21.1        0          +8.9     none       none     30,760
scan-order (grt)                   global route  +8.6         0          +8.2     1 edge     none     31,000
scan-order (drt)                   GDS           +11.6        0          +7.8     1 edge     0        31,000
release-1.0 (icu)                  signed off    +21.6 SS     0          +8.3 FF  1 edge     0        30,835
release-1.0 (icu_pair)             sign-off      +104.2 SS    0          +7.2 FF  0          0        none
eco-iter-cap (eco)                 GDS           +11.5        0          +7.8     none       0        31,022
eco-iter-cap (sign-off)            sign-off      +21.4 SS     0          +8.3 FF  none       not run  30,857
release-1.1 (icu_eco)              signed off    +21.4 SS     0          +8.3 FF  1 edge     0        30,857
release-1.1 (icu_pair)             sign-off      +104.2 SS    0          +7.2 FF  0          0        none
eco-done-at-core-reset (eco)       GDS           +11.5        0          +7.8     none       0        31,022
eco-done-at-core-reset (sign-off)  sign-off      +21.4 SS     0          +8.3 FF  none       0        30,856
eco-stream-chain (eco)             GDS           +11.5        0          +7.8     none       0        31,022
eco-stream-chain (sign-off)        sign-off      +21.4 SS     0          +8.3 FF  none       not run  30,857
release-1.3 (icu_eco3)             signed off    +21.4 SS     0          +8.3 FF  1 edge     0        30,857
release-1.3 (icu_pair)             sign-off      +104.3 SS    0          +7.2 FF  0          0        none
eco-result-load (eco)              GDS           +11.5        0          +7.8     none       0        31,022
eco-result-load (sign-off)         sign-off      +21.4 SS     0          +8.3 FF  none       not run  30,857
release-1.4 (icu_eco4)             signed off    +21.4 SS     0          +8.3 FF  1 edge     0        30,857
release-1.4 (icu_pair)             sign-off      +104.3 SS    0          +7.2 FF  0          0        none
================================== ============= ============ ========== ======== ========== ======== ==========

The first-routed rows after placement come from the flow as committed with
the clock tree and routing stages; its placement differs from the trial
placement in the width of the side pins and the gaps between the SRAMs of a pair (runs/detail-route-pins.rst).
Layout slack is the worst of the slow and fast corners as the flow loads
them, sign-off slack is that of mode func at each corner alone. The pair's
figures are of the shared edge with 25 ps of port skew either way. The
ECO's rows count only its own incremental route for overflow; the release
1.1 row keeps the one edge of release 1.0's global route, under the ECO.

The records are listed below.

======================================= =============================================================
Record                                  Decision
======================================= =============================================================
first-synthesis.rst                     The first whole synthesis gave 144,074 cells; SETTLE and
                                        SHAKE/RATTLE were reduced before the trial placement
trial-placement.rst                     850 MHz placed with +18.6 ps at the slow corner; the outline
                                        of 320.76 x 160.38 um and the bands held
bench-mutants.rst                       25 of 30 mutants caught; a scan-mode reset test raised it to 26
clock-tree.rst                          One trunk buffer at the die centre, SRAM clock pins on leaf
                                        buffers of their own: 317.9 ps and 39.1 ps of skew at SS
repair-after-tree.rst                   Port budgets re-sourced after the tree; scan_en across clocks
global-route.rst                        Layer adjustments and the one gcell edge left over capacity; two
                                        more attempts at the spine's ends
detail-route-pins.rst                   747 M4 markers at the side pins; one-track pins and SRAM gaps
first-routed.rst                        Routed, streamed and signed off once: the misses and causes
pair-layout.rst                         Two copies abutted; own tracks per copy cleared 386 DRC faults
pair-timing.rst                         Shared edge met at SS, TT, FF with 25 ps skew; arcs within 1.2 ps
shift-scan-enable.rst                   A cut of scan_en across clocks met setup but lost the crossing bound
second-routed.rst                       Reset bypass cells, a bound on scan_en, dense straps over BPAR and
                                        AND-OR selects in SETTLE: SIGNOFF PASS for icu
pair-signoff.rst                        Ports on the pair's die edge, six bench runs more; port budgets
                                        from the copies' mean arrival, shared-edge wires drawn over the
                                        pins: slack and parasitics pass, port_buffers stays a tool row
scan-order.rst                          Hold buffers by path class; chains ordered by clock leaf after the
                                        tree took hold buffers from 12,845 to 7,766
release-1.0.rst                         make signoff from a clean clone with --release: SIGNOFF PASS
                                        for icu; icu_pair fails its tool row and an unrecorded figure
eco-iter-cap.rst                        ITER_CAP cause by ECO on the routed release 1.0 macro: 296 cells
                                        added, 37 removed, none moved; timing, frozen and checks pass
release-1.1.rst                         make signoff from a clean clone with --release: SIGNOFF PASS
                                        for icu_eco; icu_pair_eco fails its port-buffer tool row
eco-done-at-core-reset.rst              DONE cause gated by the core reset mark, by ECO on release 1.1:
                                        one AND2 added, none moved, 3 nets rerouted; the bench's cause
                                        rule and offset sweep fail release 1.1 at offset -3
release-1.2.rst                         make signoff from a clean clone with --release: SIGNOFF PASS
                                        for icu_eco2, 20 checks pass; icu_pair_eco2 fails its
                                        port-buffer tool row; a first run failed on a missing netlist
eco-stream-chain.rst                    Force words kept after the last atom and a newer chain word held
                                        after a combination, by ECO on release 1.2: six gates added,
                                        none moved, 21 nets rerouted; both new bench runs fail 1.2
release-1.3.rst                         make signoff from a clean clone with --release: SIGNOFF PASS
                                        for icu_eco3, 23 checks pass; icu_pair_eco3 fails its
                                        port-buffer tool row
eco-result-load.rst                     Result registers kept when a core reset aborts a step at its
                                        end, by ECO on release 1.3: one pin moved to the gated end
                                        load, no cell changed, 2 nets rerouted; the bench's sweep
                                        fails release 1.3 at offset -3
release-1.4.rst                         make signoff from a clean clone with --release: SIGNOFF PASS
                                        for icu_eco4, 25 checks pass; icu_pair_eco4 fails its
                                        port-buffer tool row
======================================= =============================================================

The file ``signoff.csv`` holds the main figures of the sign-off runs that
were started with ``--record``; the sign-off command writes it, and its
``record`` check compares later runs with it.
