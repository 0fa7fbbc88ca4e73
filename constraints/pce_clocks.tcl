# pce clocks

# source clocks
create_clock -name clk_wide -period 8.333 [get_ports clk_wide]
create_clock -name clk_prec -period 12.207 [get_ports clk_prec]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks clk_wide]
set_clock_uncertainty -setup 0.366 [get_clocks clk_prec]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fab]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# fanout limit of the kit's cells
set_max_fanout 8 [current_design]
