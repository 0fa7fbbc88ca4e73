name,figure,value
pce,bench_cycles,19846
pce,bench_prec_frame_cycles,40
pce,bench_wide_frame_cycles,12
pce,cell_area_um2,825046
pce,core_area_um2,2.60559e+06
pce,die_area_um2,2.67943e+06
pce,excepted_endpoints,494
pce,exceptions,40
pce,hold_slack_ns,0.074507
pce,max_delays_ns,70.54
pce,period_ns,8.333
pce,power_mw,27.3311
pce,setup_slack_ns,0.968543
pce,synth_cells,31829
pce,timed_endpoints,83113
pce,wire_length_um,2.41358e+06
