# Clock gates at their flops' centre

# The placer puts a clock gate by its enable's timing, which can leave it far from the flops that it
# clocks and lengthen its branch of the tree. Move each gate to the centre of its sinks before the tree is
# built, and let the detailed placer find it a legal site there.
proc gate_sinks {gate} {
  set sinks {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

proc sinks_centre {sinks} {
  set x 0.0
  set y 0.0
  foreach inst $sinks {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Manhattan distance in microns from a gate's centre to its sinks' centre
proc gate_distance {gate} {
  lassign [sinks_centre [gate_sinks $gate]] x y
  set box [$gate getBBox]
  return [um [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]]
}

# move every gate with sinks, fixed ones aside
set gates {}
foreach gate [instances_of sg13g2_slgcp_*] {
  if {[$gate getPlacementStatus] in {FIRM LOCKED COVER} || [llength [gate_sinks $gate]] == 0} {
    continue
  }
  lappend gates $gate
}
if {[llength $gates] == 0} {
  error "gates: no clock gate with sinks"
}

set before [lmap gate $gates { gate_distance $gate }]
foreach gate $gates {
  lassign [sinks_centre [gate_sinks $gate]] x y
  set master [$gate getMaster]
  $gate setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $gate setPlacementStatus PLACED
}
detailed_placement
check_placement

# report where each gate ended
set report [open $build_dir/clock/gates.txt w]
set total 0.0
set worst 0.0
set worst_gate ""
foreach gate $gates old $before {
  set distance [gate_distance $gate]
  puts $report [format "%-50s %4d sinks %8.1f um, before %8.1f um" [$gate getName] \
    [llength [gate_sinks $gate]] $distance $old]
  set total [expr {$total + $distance}]
  if {$distance > $worst} {
    set worst $distance
    set worst_gate [$gate getName]
  }
}
close $report
set before_mean [expr {[tcl::mathfunc::double [expr [join $before +]]] / [llength $before]}]
puts [format "gates: %d clock gates moved to their flops' centre, mean %.1f um (%.1f before), worst %.1f um (%s)" \
  [llength $gates] [expr {$total / [llength $gates]}] $before_mean $worst $worst_gate]
