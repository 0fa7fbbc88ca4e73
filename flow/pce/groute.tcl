# pce global routing

source flow/pce/setup.tcl
source flow/lib/stage.tcl
source flow/lib/modes.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
set_thread_count $::env(PCE_THREADS)

open_stage clock {slow fast}
read_modes 1

# Run the route stage's global routes and repairs, and stop there. A global
# route that overflows is kept, with its overflow reported, so that a trial
# grade can still be timed on it.
set route_stage groute
set route_overflow_stops 0
source flow/pce/global_route.tcl

report_design_area
check_spares groute
save_stage groute
