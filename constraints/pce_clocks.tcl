# pce clocks

# Speed grade. clk_wide's period is the one parameter of the constraints: 8.333 ns at the 120 MHz grade,
# and 6.944 ns at the 144 MHz grade, which the fast grade's sign-off configuration sets as the Tcl variable
# PCE_WIDE_PERIOD and the make rules as the environment variable of that name. Any other value stops.
set wide_grades {8.333 6.944}
if {[info exists ::PCE_WIDE_PERIOD]} {
  set wide_period $::PCE_WIDE_PERIOD
} elseif {[info exists ::env(PCE_WIDE_PERIOD)]} {
  set wide_period $::env(PCE_WIDE_PERIOD)
} else {
  set wide_period 8.333
}
if {$wide_period ni $wide_grades} {
  error "pce constraints: PCE_WIDE_PERIOD is '$wide_period', not one of the grades' periods $wide_grades ns"
}
# clk_wide's setup uncertainty is 3% of its period, rounded up to the picosecond: 0.25 and 0.209 ns
set wide_setup_uncertainty [expr {ceil($wide_period * 30.0 - 1e-6) / 1000.0}]

# source clocks
create_clock -name clk_wide -period $wide_period [get_ports clk_wide]
create_clock -name clk_prec -period 12.207 [get_ports clk_prec]
create_clock -name clk_fab -period 10.0 [get_ports clk_fab]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# uncertainty
set_clock_uncertainty -setup $wide_setup_uncertainty [get_clocks clk_wide]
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
