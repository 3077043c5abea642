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

======================= ============= ============ ========== ======== ========== ======== ==========
Run                     Stage reached WNS (ps)     TNS (ps)   Hold     Overflow   DRC      Area (um2)
======================= ============= ============ ========== ======== ========== ======== ==========
first-synthesis         placement     +25.3        0          none     none       none     31,971
trial-placement (synth) synthesis     -128.9 est.  -147,813   none     none       none     26,706
trial-placement (gpl)   global place  -106.0       -13,899    none     none       none     30,074
trial-placement (dpl)   placement     +18.6        0          none     none       none     30,224
======================= ============= ============ ========== ======== ========== ======== ==========

The records are listed below.

======================================= =============================================================
Record                                  Decision
======================================= =============================================================
first-synthesis.rst                     The first whole synthesis gave 144,074 cells; SETTLE and
                                        SHAKE/RATTLE were reduced before the trial placement
trial-placement.rst                     850 MHz placed with +18.6 ps at the slow corner; the outline
                                        of 320.76 x 160.38 um and the bands held
bench-mutants.rst                       25 of 30 mutants caught; a scan-mode reset test raised it to 26
======================================= =============================================================
