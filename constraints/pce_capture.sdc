# pce constraints, CAPTURE mode

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir pce_clocks.tcl]

# Put scan_clk on both trees.
set_case_analysis 1 [get_ports test_mode]
# The timer's check for register pins with several clocks traces clocks through cells whatever their
# constants, so the arcs that test_mode stops are disabled too, each with its reason.
# The functional clocks through the core tree's functional select, whose pin A is ~test_mode, held at 0.
set_disable_timing -from B -to Y [get_cells u_clock_entry.u_core_functional.u_cell]
# clk_fab through the fabric tree's mux, whose select test_mode holds at 1.
set_disable_timing -from A0 -to X [get_cells u_clock_entry.u_fabric_mux.u_cell]
# Capture through the functional paths, so core-to-fabric paths are timed as same-clock paths.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir pce_ports.tcl]
source [file join $constraints_dir pce_test.tcl]
