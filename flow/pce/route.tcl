# pce routing

source flow/pce/setup.tcl
source flow/lib/stage.tcl
source flow/lib/modes.tcl
set_thread_count $::env(PCE_THREADS)

open_stage clock {slow fast}
read_modes 1

# global routes, with Metal2 and Metal3 held back for pin access
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_modes route global

# setup and hold on the global routes
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/route/congestion.rpt
estimate_parasitics -global_routing
report_modes route repaired

# antennas on the global routes, then the detailed routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
global_route -congestion_report_file $build_dir/route/congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer \
  -output_drc $build_dir/route/drc.rpt

# timing on extracted wires
source flow/pce/eco.tcl

# keep the routes for a look, but fail on any marker left
set markers [detailed_route_num_drvs]
save_stage route
if {$markers} {
  error "route: $markers violations left, see $build_dir/route/drc.rpt"
}
