# pce test ports and crossings

# every port on scan_clk
# scan_en among them: CAPTURE holds it at 0, and SHIFT, where it is free, times its rise and its fall to the
# scan enable pins with these delays.
set scan_period [get_property [get_clocks scan_clk] period]
set scan_budget [expr {0.5 * $scan_period}]
set test_inputs [all_inputs -no_clocks]
set test_outputs [all_outputs]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max $scan_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $scan_budget $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# clock entry
# mode_prec and the resets, timed on scan_clk here, reach the entry's synchronizers on the source clocks.
# Bound each crossing to one period of its launching clock.
set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_wide clk_prec}] $scan_period
# The entry's synchronizers take any arrival.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_wide clk_prec}]
# The PREC side's enable crosses into the core tree through two flops on scan_clk.
set_max_delay -ignore_clock_latency -from [get_clocks clk_prec] -to [get_clocks scan_clk] 12.207
# Those two flops take any arrival.
set_false_path -hold -from [get_clocks clk_prec] -to [get_clocks scan_clk]
# The gate enables cross between the source clocks through the entry's own synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks clk_wide] -to [get_clocks clk_prec] $wide_period
# The PREC side's enable reaches the WIDE side's synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk_prec] -to [get_clocks clk_wide] 12.207
# The entry's synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk_wide] -to [get_clocks clk_prec]
# The same for the PREC side's enable.
set_false_path -hold -from [get_clocks clk_prec] -to [get_clocks clk_wide]
