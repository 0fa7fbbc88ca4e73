# pce constraints, SHIFT mode

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir pce_clocks.tcl]

# Put scan_clk on both trees.
set_case_analysis 1 [get_ports test_mode]
# Shift the scan chains.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir pce_ports.tcl]
source [file join $constraints_dir pce_test.tcl]
