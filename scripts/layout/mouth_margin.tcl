# Channel mouth margin

source flow/pce/setup.tcl
source flow/lib/stage.tcl
source flow/lib/modes.tcl
set_thread_count $::env(PCE_THREADS)

set stage $::env(MOUTH_STAGE)
set cut $::env(MOUTH_CUT)
set out $::env(MOUTH_OUT)
open_stage $stage {slow fast}
read_modes 1

# the SRAM of an instance pattern
proc sram_box {pattern} {
  foreach inst [instances_named $pattern] {
    if {[[$inst getMaster] isBlock]} {
      return [$inst getBBox]
    }
  }
  error "mouth_margin: no SRAM matches $pattern"
}

# windows round each channel's mouths, 30 um either side of the lower SRAM's west and east edges
set windows [dict create]
foreach {channel pair} $sram_channels {
  lassign $pair lower_pattern upper_pattern
  set lower [sram_box $lower_pattern]
  set upper [sram_box $upper_pattern]
  set y0 [expr {[um [$lower yMax]] - 20.0}]
  set y1 [expr {[um [$upper yMin]] + 20.0}]
  dict set windows "$channel west" [list [expr {[um [$lower xMin]] - 30.0}] $y0 [expr {[um [$lower xMin]] + 30.0}] $y1]
  dict set windows "$channel east" [list [expr {[um [$lower xMax]] - 30.0}] $y0 [expr {[um [$lower xMax]] + 30.0}] $y1]
}

# The flow's shares for pin access, each raised by the cut over the whole die. A cut over the windows alone
# overflowed at their edges, where the capacity steps, whatever its size.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer [expr {$share + $cut}]
}

# route as the flow does, keeping any overflow, and find the overflowing edges in the windows
file mkdir [file dirname $out]
file delete $out
set log ""
tee -variable log [list global_route -allow_congestion -congestion_report_file $out -verbose]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)\s*$} $log -> - - total]} {
  error "mouth_margin: the global router's congestion table has no total line"
}
# The report can list edges that the last rounds cleared, so it is read only where the route overflows.
set crowded [dict map {mouth window} $windows { expr 0 }]
set text ""
if {$total > 0 && [file exists $out]} {
  set handle [open $out]
  set text [read $handle]
  close $handle
}
foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  dict for {mouth window} $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
      dict incr crowded $mouth
    }
  }
}
set failed {}
dict for {mouth window} $windows {
  puts [format "mouth_margin: %s, %s mouth (%.1f %.1f to %.1f %.1f um), every layer's share %.2f higher:\
    %d overflowing edges" $stage $mouth {*}$window $cut [dict get $crowded $mouth]]
  if {[dict get $crowded $mouth]} {
    lappend failed $mouth
  }
}
puts "mouth_margin: $stage, global routing overflow $total tracks over the die"
if {[llength $failed]} {
  puts "mouth_margin: FAIL, $stage overflows at the [join $failed {, }] mouth with every share $cut higher"
  exit 1
}
puts "mouth_margin: PASS, $stage has no overflow at any of [dict size $windows] channel mouths with every share $cut higher"
