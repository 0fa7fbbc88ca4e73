name,figure,value
pce,bench_cycles,19846
pce,bench_prec_frame_cycles,40
pce,bench_wide_frame_cycles,12
pce,cell_area_um2,823603
pce,core_area_um2,2.6062e+06
pce,die_area_um2,2.68005e+06
pce,excepted_endpoints,490
pce,exceptions,31
pce,hold_slack_ns,0.09712
pce,max_delays_ns,70.54
pce,period_ns,8.333
pce,power_mw,47.4118
pce,setup_slack_ns,0.995323
pce,synth_cells,31791
pce,timed_endpoints,74154
pce,wire_length_um,2.42718e+06
