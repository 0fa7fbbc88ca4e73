# pce routing

source flow/pce/setup.tcl
source flow/lib/stage.tcl
source flow/lib/modes.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
set_thread_count $::env(PCE_THREADS)

open_stage clock {slow fast}
read_modes 1

# global routes and their repairs, stopping on any overflow
set route_stage route
set route_overflow_stops 1
source flow/pce/global_route.tcl

# antennas on the global routes, then the detailed routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
global_route_clean
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer \
  -output_drc $build_dir/route/drc.rpt

# timing on extracted wires
source flow/pce/eco.tcl

# the clock entry's own nets take release 1.1's wires, and the router mends what meets them
source flow/pce/entry_restore.tcl
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer \
  -output_drc $build_dir/route/drc.rpt

# keep other nets off the spares' access points, then count the usable spares
source flow/pce/access.tcl
set markers [detailed_route_num_drvs]
source flow/pce/access_check.tcl

# keep the routes for a look, but fail on any marker or covered spare pin left
check_spares route
save_stage route
if {$markers} {
  error "route: $markers violations left, see $build_dir/route/drc.rpt"
}
if {[llength $access_unwired] || $access_antennas} {
  error "route: [llength $access_unwired] nets moved off the spares' access points have no wire,\
    $access_antennas nets break the antenna rules"
}
if {[llength $access_covered] || [llength $access_blind]} {
  error "route: another net's wire covers spare access points in [llength $access_covered] places,\
    and [llength $access_blind] spare pins have none"
}
