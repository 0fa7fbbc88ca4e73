name,figure,value
pce,bench_cycles,19865
pce,bench_prec_frame_cycles,40
pce,bench_wide_frame_cycles,12
pce,cell_area_um2,900665
pce,core_area_um2,2.60559e+06
pce,die_area_um2,2.67943e+06
pce,excepted_endpoints,1234
pce,exceptions,48
pce,hold_slack_ns,0.055517
pce,max_delays_ns,70.54
pce,multicycles,3
pce,period_ns,8.333
pce,power_mw,31.7202
pce,setup_slack_ns,1.00985
pce,synth_cells,33537
pce,timed_endpoints,88843
pce,wire_length_um,2.47274e+06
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
pce_fast,bench_cycles,20418
pce_fast,bench_prec_frame_cycles,40
pce_fast,bench_wide_frame_cycles,12
pce_fast,cell_area_um2,900665
pce_fast,core_area_um2,2.60559e+06
pce_fast,die_area_um2,2.67943e+06
pce_fast,excepted_endpoints,1234
pce_fast,exceptions,48
pce_fast,hold_slack_ns,0.055517
pce_fast,max_delays_ns,69.151
pce_fast,multicycles,3
pce_fast,period_ns,6.944
pce_fast,power_mw,37.3002
pce_fast,setup_slack_ns,0.458457
pce_fast,synth_cells,33537
pce_fast,timed_endpoints,88843
pce_fast,wire_length_um,2.47274e+06
pce_long,bench_cycles,19865
pce_long,bench_prec_frame_cycles,40
pce_long,bench_wide_frame_cycles,12
pce_long,cell_area_um2,909394
pce_long,core_area_um2,3.3752e+06
pce_long,die_area_um2,3.45913e+06
pce_long,excepted_endpoints,1230
pce_long,exceptions,48
pce_long,hold_slack_ns,0.065369
pce_long,max_delays_ns,70.54
pce_long,multicycles,3
pce_long,period_ns,8.333
pce_long,power_mw,31.6359
pce_long,setup_slack_ns,1.13686
pce_long,synth_cells,33586
pce_long,timed_endpoints,89379
pce_long,wire_length_um,2.54357e+06
