# Global routes and their repairs

source flow/pce/repairs.tcl

# Global routes. The router writes the congestion report only where gcell
# edges overflow, so an old one is removed first. The route stage stops with
# the reason where any edge overflows, the share kept for pin access included,
# so that detailed routing starts only on a global route that fits.
proc global_route_clean {} {
  set stage $::route_stage
  file delete $::build_dir/$stage/congestion.rpt
  set log ""
  tee -variable log [list global_route -congestion_report_file $::build_dir/$stage/congestion.rpt -verbose]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)\s*$} $log -> horizontal vertical total]} {
    error "$stage: the global router's congestion table has no total line"
  }
  puts "$stage: global routing overflow $total tracks, at most $horizontal on a horizontal and $vertical on a vertical gcell edge"
  if {$total > 0 && $::route_overflow_stops} {
    error "$stage: global routing overflows by $total tracks; see $::build_dir/$stage/congestion.rpt"
  }
}

# global routes, with Metal2 and Metal3 held back for pin access
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route_clean
estimate_parasitics -global_routing
report_modes $route_stage global

# setup and hold on the global routes
clear_fanout_trees
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_hold_on_branches $hold_margin
detailed_placement
check_placement
global_route_clean
estimate_parasitics -global_routing
report_modes $route_stage repaired
