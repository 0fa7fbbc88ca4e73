# pce constraints, WIDE mode

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir pce_clocks.tcl]

# Select the functional clocks and the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional modes.
set_case_analysis 0 [get_ports scan_en]
# Hold the PREC gate's enable at 0 on its NAND's pin B, so that only clk_wide reaches
# the core tree in every timer that reads these constraints.
set_case_analysis 0 [get_pins u_clock_entry.u_prec_gate.u_cell/B]
# The timer's check for register pins with several clocks traces clocks through cells whatever their
# constants, so the arcs that the constants stop are disabled too, each with its reason.
# clk_prec through its gate, whose enable pin B the case above holds at 0.
set_disable_timing -from A -to Y [get_cells u_clock_entry.u_prec_gate.u_cell]
# scan_clk through the core tree's test select, whose pin A test_mode holds at 0.
set_disable_timing -from B -to Y [get_cells u_clock_entry.u_core_test.u_cell]
# scan_clk through the fabric tree's mux, whose select test_mode holds at 0.
set_disable_timing -from A1 -to X [get_cells u_clock_entry.u_fabric_mux.u_cell]

source [file join $constraints_dir pce_ports.tcl]

set core_clock clk_wide
source [file join $constraints_dir pce_function.tcl]
