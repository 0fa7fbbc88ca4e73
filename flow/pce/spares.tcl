# Spare cell clusters and revision cells

set spare_site [dbu $site_width]
set spare_row [dbu $row_height]

# width of a row of cells, as name and master pairs
proc spare_row_width {row} {
  set width 0
  foreach {name master} $row {
    set width [expr {$width + [[[ord::get_db] findMaster $master] getWidth]}]
  }
  return $width
}

set spare_width [tcl::mathfunc::max {*}[lmap row $spare_rows { spare_row_width $row }]]
set spare_height [expr {[llength $spare_rows] * $spare_row}]

# free stretches of every row in database units, keyed by the row's bottom edge
proc spare_spans {obstacles} {
  set spans [dict create]
  set orients [dict create]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
  }
  foreach y [dict keys $spans] {
    set free [dict get $spans $y]
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$y0 < $y + $::spare_row && $y1 > $y} {
        set free [spare_cut $free $x0 $x1]
      }
    }
    dict set spans $y $free
  }
  return [list $spans $orients]
}

# stretches less the part from x0 to x1
proc spare_cut {stretches x0 x1} {
  set left {}
  foreach stretch $stretches {
    lassign $stretch a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend left $stretch
      continue
    }
    if {$x0 > $a} {
      lappend left [list $a $x0]
    }
    if {$x1 < $b} {
      lappend left [list $x1 $b]
    }
  }
  return $left
}

# stretches common to two lists
proc spare_common {first second} {
  set common {}
  foreach one $first {
    foreach other $second {
      set a [expr {max([lindex $one 0], [lindex $other 0])}]
      set b [expr {min([lindex $one 1], [lindex $other 1])}]
      if {$b > $a} {
        lappend common [list $a $b]
      }
    }
  }
  return $common
}

# The free place for a block of rows nearest a point, within a radius: its lower-left corner on the sites,
# or an empty list.
proc spare_place_near {spans px py width rows radius} {
  set height [expr {$rows * $::spare_row}]
  set x_origin [dbu $::core_x0]
  set best {}
  set best_distance $radius
  foreach y [dict keys $spans] {
    set cy [expr {$y + $height / 2.0}]
    if {abs($cy - $py) > $radius} {
      continue
    }
    set free [dict get $spans $y]
    for {set k 1} {$k < $rows} {incr k} {
      set above [expr {$y + $k * $::spare_row}]
      if {![dict exists $spans $above]} {
        set free {}
        break
      }
      set free [spare_common $free [dict get $spans $above]]
    }
    foreach stretch $free {
      lassign $stretch a b
      set lowest [expr {$x_origin + int(ceil(double($a - $x_origin) / $::spare_site)) * $::spare_site}]
      set highest [expr {$x_origin + int(floor(double($b - $width - $x_origin) / $::spare_site)) * $::spare_site}]
      if {$highest < $lowest} {
        continue
      }
      set x [expr {$x_origin + round(($px - $width / 2.0 - $x_origin) / $::spare_site) * $::spare_site}]
      set x [expr {min(max($x, $lowest), $highest)}]
      set distance [expr {hypot($x + $width / 2.0 - $px, $cy - $py)}]
      if {$distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# take a placed block out of the free stretches
proc spare_take {spans x y width rows} {
  for {set k 0} {$k < $rows} {incr k} {
    set row_y [expr {$y + $k * $::spare_row}]
    dict set spans $row_y [spare_cut [dict get $spans $row_y] $x [expr {$x + $width}]]
  }
  return $spans
}

# Obstacles: the placement blockages grown by the clearance, the clock entry's rows across the core, and
# every fixed cell. The blockages include the half-density area at the channel mouth.
set clearance [dbu $spare_keepout_clearance]
set obstacles {}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set fixed_low {}
set fixed_high {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend fixed_low [$box yMin]
  lappend fixed_high [$box yMax]
}
if {![llength $fixed_low]} {
  error "spares: found no fixed cell of the clock entry"
}
set core_box [[block] getCoreArea]
lappend obstacles [list [$core_box xMin] [tcl::mathfunc::min {*}$fixed_low] [$core_box xMax] \
  [tcl::mathfunc::max {*}$fixed_high]]
lassign [spare_spans $obstacles] spans row_orients
set cell_area_spans $spans

# grid over the core
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set columns [expr {max(1, round($core_width / $spare_pitch))}]
set grid_rows [expr {max(1, round($core_height / $spare_pitch))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $grid_rows}]
set grid_ys {}
for {set j 0} {$j < $grid_rows} {incr j} {
  lappend grid_ys [expr {$core_y0 + ($j + 0.5) * $pitch_y}]
}

# targets, in microns: the west band at the grid's heights first, then the channels between stacked SRAMs
# at the grid's columns, then the grid
set targets {}
foreach region [[block] getRegions] {
  foreach box [$region getBoundaries] {
    set band_x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    foreach y $grid_ys {
      if {$y > [um [$box yMin]] && $y < [um [$box yMax]]} {
        lappend targets [list band $band_x $y]
      }
    }
  }
}
set macros [lsearch -all -inline -not [lmap inst [[block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach lower $macros {
  foreach upper $macros {
    set low [$lower getBBox]
    set high [$upper getBBox]
    set gap [expr {[um [$high yMin]] - [um [$low yMax]]}]
    set x0 [um [expr {max([$low xMin], [$high xMin])}]]
    set x1 [um [expr {min([$low xMax], [$high xMax])}]]
    if {$gap <= 0 || $gap >= $spare_pitch || $x1 - $x0 < $spare_pitch} {
      continue
    }
    set centre_y [expr {([um [$low yMax]] + [um [$high yMin]]) / 2}]
    set count 0
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {$core_x0 + ($i + 0.5) * $pitch_x}]
      if {$x > $x0 && $x < $x1} {
        lappend targets [list channel $x $centre_y]
        incr count
      }
    }
    puts [format "spares: channel between %s and %s, %.1f um high, %d grid columns" [$lower getName] \
      [$upper getName] $gap $count]
  }
}
foreach y $grid_ys {
  for {set i 0} {$i < $columns} {incr i} {
    lappend targets [list grid [expr {$core_x0 + ($i + 0.5) * $pitch_x}] $y]
  }
}

# place a cluster at the free place nearest each target, unless one already serves the target's grid cell
set places {}
foreach target $targets {
  lassign $target kind px py
  set served 0
  foreach place $places {
    lassign $place other x y
    set dx [expr {abs([um $x] + [um $spare_width] / 2 - $px)}]
    set dy [expr {abs([um $y] + [um $spare_height] / 2 - $py)}]
    if {$dx < $pitch_x / 2 && $dy < $pitch_y / 2 || hypot($dx, $dy) < $spare_pitch / 3} {
      set served 1
      break
    }
  }
  if {$served} {
    continue
  }
  set place [spare_place_near $spans [dbu $px] [dbu $py] $spare_width [llength $spare_rows] \
    [dbu [expr {$spare_pitch / 2}]]]
  if {![llength $place]} {
    continue
  }
  lassign $place x y
  if {$kind ne "grid"} {
    foreach other $places {
      lassign $other - ox oy
      if {hypot($ox - $x, $oy - $y) < [dbu [expr {$spare_pitch / 3}]]} {
        set place {}
      }
    }
    if {![llength $place]} {
      continue
    }
  }
  set spans [spare_take $spans $x $y $spare_width [llength $spare_rows]]
  lappend places [list $kind $x $y]
}

# number the clusters from the south-west, row by row
set places [lsort -integer -index 1 $places]
set places [lsort -integer -index 2 $places]
if {[llength $places] > 100} {
  error "spares: [llength $places] clusters do not fit two-digit names"
}

# make each cluster's cells, abutting on its rows, and fix them
set cluster 0
foreach place $places {
  lassign $place kind x y
  set prefix spare_[format %02d $cluster]
  set row_y $y
  foreach row $spare_rows {
    set at $x
    foreach {name master_name} $row {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create [block] $master ${prefix}_$name]
      if {$inst eq "NULL"} {
        error "spares: cannot make ${prefix}_$name"
      }
      $inst setOrient [dict get $row_orients $row_y]
      $inst setLocation $at $row_y
      $inst setPlacementStatus FIRM
      set at [expr {$at + [$master getWidth]}]
    }
    set row_y [expr {$row_y + $spare_row}]
  }

  # tie nets and their loads
  set high [odb::dbNet_create [block] ${prefix}_high]
  set low [odb::dbNet_create [block] ${prefix}_low]
  [[[block] findInst ${prefix}_tiehi] findITerm L_HI] connect $high
  [[[block] findInst ${prefix}_tielo] findITerm L_LO] connect $low
  foreach {level pins} $spare_ties {
    foreach pin $pins {
      lassign [split $pin /] name pin_name
      set iterm [[[block] findInst ${prefix}_$name] findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "spares: ${prefix}_$name has no pin $pin_name"
      }
      $iterm connect [expr {$level eq "high" ? $high : $low}]
    }
  }
  puts [format "spares: %s %-7s at %8.2f %8.2f" $prefix $kind [um $x] [um $y]]
  incr cluster
}

# every input tied, left for the scan stage, or open on purpose
foreach inst [instances_named spare_*] {
  regexp {^spare_\d+_(.*)$} [$inst getName] -> name
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && ![spare_scan_pin $inst $pin]
        && "$name/$pin" ni $spare_open_pins} {
      error "spares: [$inst getName]/$pin is an input left open"
    }
  }
}
global_connect

# Revision cells: each bit's tie-high and tie-low abut, and the eight pairs share one row near the centre
# of the core.
set revision {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  foreach pattern $revision_cells {
    set inst [[block] findInst [format $pattern $bit]]
    if {$inst ne "NULL"} {
      lappend revision $inst
    }
  }
}
if {![llength $revision]} {
  puts "spares: no revision cells in the netlist"
} elseif {[llength $revision] != 2 * $revision_bits} {
  error "spares: found [llength $revision] revision cells, not [expr {2 * $revision_bits}]"
} else {
  set width 0
  foreach inst $revision {
    incr width [[$inst getMaster] getWidth]
  }
  set place [spare_place_near $spans [dbu [expr {($core_x0 + $core_x1) / 2}]] \
    [dbu [expr {($core_y0 + $core_y1) / 2}]] $width 1 [dbu $spare_pitch]]
  if {![llength $place]} {
    error "spares: no free row for the revision cells within $spare_pitch um of the core's centre"
  }
  lassign $place at y
  set spans [spare_take $spans $at $y $width 1]
  foreach inst $revision {
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $at $y
    $inst setPlacementStatus FIRM
    set at [expr {$at + [[$inst getMaster] getWidth]}]
  }
  global_connect
  puts [format "spares: %d revision cells at %.2f %.2f" [llength $revision] [um [lindex $place 0]] [um $y]]
}

# A Via1 and a Metal2 pad on every tie pin that no load will route to, drawn as wire of its net. The via
# sits on the Metal2 track inside the pin's tallest Metal1 shape, and the pad is a vertical Metal2 bar of
# the layer's minimum area, centred on it. Special wiring would do as well for the router, but the
# placement check then fails the cells under it.
set tech [[ord::get_db] getTech]
set via1 [$tech findVia Via1_YY]
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set pad_half_width [expr {[$metal2 getWidth] / 2}]
set grid [$tech getManufacturingGrid]
set pad_half_length [expr {int(ceil(double([$metal2 getArea]) / [$metal2 getWidth] / 2 / $grid)) * $grid}]
set track [$metal2 getPitchX]
set pads 0
foreach net [spare_tie_nets] {
  if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set tallest {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set box [$geometry getBox]
      [$inst getTransform] apply $box
      if {![llength $tallest] || [$box dy] > [lindex $tallest 3] - [lindex $tallest 1]} {
        set tallest [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lassign $tallest x0 y0 x1 y1
  set x [expr {round(($x0 + $x1) / 2.0 / $track) * $track}]
  set y [expr {round(($y0 + $y1) / 2.0 / $grid) * $grid}]
  set via_box [$via1 getBBox]
  if {$x + [$via_box xMin] < $x0 || $x + [$via_box xMax] > $x1 || $y + [$via_box yMin] < $y0
      || $y + [$via_box yMax] > $y1} {
    error "spares: the Metal2 track at [um $x] misses the pin of [$inst getName]"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $metal1 ROUTED
  $encoder addPoint $x $y
  $encoder addTechVia $via1
  $encoder addRect -$pad_half_width -$pad_half_length $pad_half_width $pad_half_length
  $encoder end
  incr pads
}
puts "spares: $pads tie pins without loads have a Via1 and a Metal2 pad"

# keep every spare and revision cell and tie net as it is
foreach inst [spare_cells] {
  $inst setDoNotTouch 1
}
foreach net [spare_tie_nets] {
  $net setDoNotTouch 1
}

# cells added, and how far the rows' free sites lie from a cluster
set spare_area 0.0
foreach inst [instances_named spare_*] {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set centres [lmap place $places {
  list [expr {[lindex $place 1] + $spare_width / 2}] [expr {[lindex $place 2] + $spare_height / 2}]
}]
set farthest 0.0
set beyond 0
set samples 0
set step [dbu 10.0]
dict for {y stretches} $cell_area_spans {
  if {($y - [dbu $core_y0]) / $spare_row % 4} {
    continue
  }
  foreach stretch $stretches {
    lassign $stretch a b
    for {set x $a} {$x < $b} {incr x $step} {
      set nearest 1e18
      foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
      set farthest [expr {max($farthest, [um $nearest])}]
      if {[um $nearest] > $spare_reach} {
        incr beyond
      }
      incr samples
    }
  }
}
puts [format "spares: %d clusters, %d cells, %.1f um2, utilization %.2f%% with them" [llength $places] \
  [llength [instances_named spare_*]] $spare_area [expr {100.0 * ($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "spares: every fourth row's sites lie within %.1f um of a cluster, %d of %d beyond %.0f um" $farthest \
  $beyond $samples $spare_reach]
