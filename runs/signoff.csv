name,figure,value
pce,bench_cycles,19846
pce,bench_prec_frame_cycles,40
pce,bench_wide_frame_cycles,12
pce,cell_area_um2,855453
pce,core_area_um2,2.60559e+06
pce,die_area_um2,2.67943e+06
pce,excepted_endpoints,494
pce,exceptions,40
pce,hold_slack_ns,0.086472
pce,max_delays_ns,70.54
pce,period_ns,8.333
pce,power_mw,28.6181
pce,setup_slack_ns,0.789457
pce,synth_cells,31763
pce,timed_endpoints,84913
pce,wire_length_um,2.4621e+06
pce_eco,bench_cycles,19846
pce_eco,bench_prec_frame_cycles,40
pce_eco,bench_wide_frame_cycles,12
pce_eco,cell_area_um2,854087
pce_eco,core_area_um2,2.60559e+06
pce_eco,die_area_um2,2.67943e+06
pce_eco,excepted_endpoints,490
pce_eco,exceptions,40
pce_eco,hold_slack_ns,0.066688
pce_eco,max_delays_ns,70.54
pce_eco,period_ns,8.333
pce_eco,power_mw,28.8114
pce_eco,setup_slack_ns,0.864009
pce_eco,synth_cells,31763
pce_eco,timed_endpoints,84749
pce_eco,wire_length_um,2.46671e+06
