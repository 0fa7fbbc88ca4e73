# pce constraints, SHIFT mode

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
# scan_en takes no case value here, so that its paths are timed. The tester raises it after the capture pulse
# and drops it after the last shift edge. Each change must reach every flop's scan enable and every lane clock
# gate's test enable before the next scan_clk edge (setup), and must not reach them before the edge just taken
# is held there (hold). pce_test.tcl gives scan_en, like every port, input delays on scan_clk, so both its rise
# and its fall are timed here at setup and hold. The functional data paths that scan_en at 0 selects are timed
# here too, as CAPTURE times them.

source [file join $constraints_dir pce_ports.tcl]
source [file join $constraints_dir pce_test.tcl]
