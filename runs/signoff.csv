name,figure,value
pce,bench_cycles,19846
pce,bench_prec_frame_cycles,40
pce,bench_wide_frame_cycles,12
pce,cell_area_um2,818138
pce,core_area_um2,2.6062e+06
pce,die_area_um2,2.68005e+06
pce,excepted_endpoints,494
pce,exceptions,31
pce,hold_slack_ns,0.051303
pce,max_delays_ns,70.54
pce,period_ns,8.333
pce,power_mw,46.7103
pce,setup_slack_ns,1.10387
pce,synth_cells,31908
pce,timed_endpoints,74156
pce,wire_length_um,2.45957e+06
