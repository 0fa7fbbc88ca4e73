# pce constraints, WIDE mode

set constraints_dir [file dirname [info script]]
source [file join $constraints_dir pce_clocks.tcl]

# Select the functional clocks and the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional modes.
set_case_analysis 0 [get_ports scan_en]
# Hold the PREC gate closed so that only clk_wide reaches the core tree.
set_case_analysis 0 [get_pins u_clock_entry.u_prec_gate.u_cell/GATE]

source [file join $constraints_dir pce_ports.tcl]

set core_clock clk_wide
source [file join $constraints_dir pce_function.tcl]
