# Clock gates at their flops' centre

# The placer puts a clock gate by its enable's timing, which can leave it far from the flops that it
# clocks and lengthen its branch of the tree. Move each gate to the centre of its sinks before the tree is
# built, and let the detailed placer find it a legal site there.
proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]

      # follow the tree's buffers down to the flops
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend nets [[output_of_cell $inst] getNet]
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc output_of_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "gates: [$inst getName] has no output"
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

# mean and worst distance of a list of gates, with the worst gate
proc gate_spread {gates} {
  set total 0.0
  set worst 0.0
  set worst_gate ""
  foreach gate $gates {
    set distance [gate_distance $gate]
    set total [expr {$total + $distance}]
    if {$distance > $worst} {
      set worst $distance
      set worst_gate [$gate getName]
    }
  }
  return [list [expr {$total / [llength $gates]}] $worst $worst_gate]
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

lassign [gate_spread $gates] before_mean before_worst
set before [lmap gate $gates { gate_distance $gate }]
foreach gate $gates {
  lassign [sinks_centre [gate_sinks $gate]] x y
  set master [$gate getMaster]
  $gate setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $gate setPlacementStatus PLACED
}
detailed_placement
check_placement

# hold them there, since the repairs after the tree otherwise move them back towards their enables
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# report where each gate ended
set report [open $build_dir/clock/gates.txt w]
foreach gate $gates old $before {
  lassign [$gate getLocation] x y
  puts $report [format "%-50s %4d flops %8.1f um, before %8.1f um, at %.2f %.2f" [$gate getName] \
    [llength [gate_sinks $gate]] [gate_distance $gate] $old [um $x] [um $y]]
}
close $report
lassign [gate_spread $gates] gate_mean gate_worst worst_gate
puts [format "gates: %d clock gates moved to their flops' centre, mean %.1f um (%.1f before), worst %.1f um (%s, %.1f before)" \
  [llength $gates] $gate_mean $before_mean $gate_worst $worst_gate $before_worst]
