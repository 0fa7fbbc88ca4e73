name,figure,value
pce,bench_cycles,19846
pce,bench_prec_frame_cycles,40
pce,bench_wide_frame_cycles,12
pce,cell_area_um2,821491
pce,core_area_um2,2.60559e+06
pce,die_area_um2,2.67943e+06
pce,excepted_endpoints,486
pce,exceptions,40
pce,hold_slack_ns,0.094679
pce,max_delays_ns,70.54
pce,period_ns,8.333
pce,power_mw,46.3648
pce,setup_slack_ns,1.07263
pce,synth_cells,31819
pce,timed_endpoints,82714
pce,wire_length_um,2.43231e+06
