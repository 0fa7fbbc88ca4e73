# pce constraints, CAPTURE mode

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir pce_clocks.tcl]

# Put scan_clk on both trees.
set_case_analysis 1 [get_ports test_mode]
# Capture through the functional paths, so core-to-fabric paths are timed as same-clock paths.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir pce_ports.tcl]
source [file join $constraints_dir pce_test.tcl]
