name,figure,value
icu,bench_step_cycles,3158
icu,cell_area_um2,24426.6
icu,core_area_um2,50753
icu,die_area_um2,51443.5
icu,excepted_endpoints,106976
icu,exceptions,16
icu,hold_slack_ns,0.008296
icu,max_delays_ns,5.352
icu,period_ns,1.176
icu,power_mw,40.3481
icu,setup_slack_ns,0.021568
icu,synth_cells,132056
icu,timed_endpoints,153177
icu,wire_length_um,1.15194e+06
icu_eco,bench_step_cycles,3158
icu_eco,cell_area_um2,24448.4
icu_eco,core_area_um2,50753
icu_eco,die_area_um2,51443.5
icu_eco,excepted_endpoints,106992
icu_eco,exceptions,16
icu_eco,hold_slack_ns,0.008296
icu_eco,max_delays_ns,5.352
icu_eco,period_ns,1.176
icu_eco,power_mw,40.3587
icu_eco,setup_slack_ns,0.021416
icu_eco,synth_cells,130925
icu_eco,timed_endpoints,153187
icu_eco,wire_length_um,1.15856e+06
icu_eco2,bench_step_cycles,3158
icu_eco2,cell_area_um2,24448.5
icu_eco2,core_area_um2,50753
icu_eco2,die_area_um2,51443.5
icu_eco2,excepted_endpoints,106992
icu_eco2,exceptions,16
icu_eco2,hold_slack_ns,0.008296
icu_eco2,max_delays_ns,5.352
icu_eco2,period_ns,1.176
icu_eco2,power_mw,40.3585
icu_eco2,setup_slack_ns,0.021416
icu_eco2,synth_cells,133335
icu_eco2,timed_endpoints,153187
icu_eco2,wire_length_um,1.15857e+06
icu_eco3,bench_step_cycles,3158
icu_eco3,cell_area_um2,24449.1
icu_eco3,core_area_um2,50753
icu_eco3,die_area_um2,51443.5
icu_eco3,excepted_endpoints,106992
icu_eco3,exceptions,16
icu_eco3,hold_slack_ns,0.008283
icu_eco3,max_delays_ns,5.352
icu_eco3,period_ns,1.176
icu_eco3,power_mw,40.3588
icu_eco3,setup_slack_ns,0.021416
icu_eco3,synth_cells,131033
icu_eco3,timed_endpoints,153187
icu_eco3,wire_length_um,1.1586e+06
icu_eco4,bench_step_cycles,3158
icu_eco4,cell_area_um2,24449.1
icu_eco4,core_area_um2,50753
icu_eco4,die_area_um2,51443.5
icu_eco4,excepted_endpoints,106992
icu_eco4,exceptions,16
icu_eco4,hold_slack_ns,0.008283
icu_eco4,max_delays_ns,5.352
icu_eco4,period_ns,1.176
icu_eco4,power_mw,40.3588
icu_eco4,setup_slack_ns,0.021416
icu_eco4,synth_cells,131783
icu_eco4,timed_endpoints,153187
icu_eco4,wire_length_um,1.15861e+06
icu_pair,cell_area_um2,0
icu_pair,core_area_um2,105864
icu_pair,die_area_um2,105864
icu_pair,excepted_endpoints,50
icu_pair,exceptions,18
icu_pair,hold_slack_ns,0.007174
icu_pair,max_delays_ns,5.352
icu_pair,period_ns,1.176
icu_pair,power_mw,80.696
icu_pair,setup_slack_ns,0.10419
icu_pair,synth_cells,0
icu_pair,timed_endpoints,3290
icu_pair,wire_length_um,3400.96
icu_pair_eco,cell_area_um2,0
icu_pair_eco,core_area_um2,105864
icu_pair_eco,die_area_um2,105864
icu_pair_eco,excepted_endpoints,50
icu_pair_eco,exceptions,18
icu_pair_eco,hold_slack_ns,0.007174
icu_pair_eco,max_delays_ns,5.352
icu_pair_eco,period_ns,1.176
icu_pair_eco,power_mw,80.718
icu_pair_eco,setup_slack_ns,0.10419
icu_pair_eco,synth_cells,0
icu_pair_eco,timed_endpoints,3290
icu_pair_eco,wire_length_um,3400.96
icu_pair_eco2,cell_area_um2,0
icu_pair_eco2,core_area_um2,105864
icu_pair_eco2,die_area_um2,105864
icu_pair_eco2,excepted_endpoints,50
icu_pair_eco2,exceptions,18
icu_pair_eco2,hold_slack_ns,0.007174
icu_pair_eco2,max_delays_ns,5.352
icu_pair_eco2,period_ns,1.176
icu_pair_eco2,power_mw,80.718
icu_pair_eco2,setup_slack_ns,0.10419
icu_pair_eco2,synth_cells,0
icu_pair_eco2,timed_endpoints,3290
icu_pair_eco2,wire_length_um,3400.96
icu_pair_eco3,cell_area_um2,0
icu_pair_eco3,core_area_um2,105864
icu_pair_eco3,die_area_um2,105864
icu_pair_eco3,excepted_endpoints,50
icu_pair_eco3,exceptions,18
icu_pair_eco3,hold_slack_ns,0.007174
icu_pair_eco3,max_delays_ns,5.352
icu_pair_eco3,period_ns,1.176
icu_pair_eco3,power_mw,80.718
icu_pair_eco3,setup_slack_ns,0.104293
icu_pair_eco3,synth_cells,0
icu_pair_eco3,timed_endpoints,3290
icu_pair_eco3,wire_length_um,3400.96
icu_pair_eco4,cell_area_um2,0
icu_pair_eco4,core_area_um2,105864
icu_pair_eco4,die_area_um2,105864
icu_pair_eco4,excepted_endpoints,50
icu_pair_eco4,exceptions,18
icu_pair_eco4,hold_slack_ns,0.007174
icu_pair_eco4,max_delays_ns,5.352
icu_pair_eco4,period_ns,1.176
icu_pair_eco4,power_mw,80.718
icu_pair_eco4,setup_slack_ns,0.104293
icu_pair_eco4,synth_cells,0
icu_pair_eco4,timed_endpoints,3290
icu_pair_eco4,wire_length_um,3400.96
