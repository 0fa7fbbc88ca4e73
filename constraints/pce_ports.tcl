# pce ports

# drivers and loads
set clock_ports [get_ports {clk_wide clk_prec clk_fab scan_clk}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# Source the helper for port budgets unless the timer has already done so.
# The folder comes from SIGNOFF_HOME, which the make rules set.
if {[info commands at_mean_arrival] eq ""} {
  if {![info exists ::env(SIGNOFF_HOME)]} {
    error "pce constraints: set SIGNOFF_HOME to the folder that holds sdc.tcl"
  }
  source [file join $::env(SIGNOFF_HOME) sdc.tcl]
}
