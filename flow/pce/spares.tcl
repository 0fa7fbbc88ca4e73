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

# take a placed block out of the free stretches, with a margin round it
proc spare_take {spans x y width rows {margin 0}} {
  set margin_rows [expr {int(ceil(double($margin) / $::spare_row))}]
  for {set k -$margin_rows} {$k < $rows + $margin_rows} {incr k} {
    set row_y [expr {$y + $k * $::spare_row}]
    if {[dict exists $spans $row_y]} {
      dict set spans $row_y [spare_cut [dict get $spans $row_y] [expr {$x - $margin}] [expr {$x + $width + $margin}]]
    }
  }
  return $spans
}

# Obstacles: the placement blockages grown by the clearance, the clock entry's rows across the core, and
# every fixed cell. The blockages include the half-density area at the channel mouth.
set clearance [dbu $spare_keepout_clearance]
set obstacles {}
set blocked {}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fixed_low {}
set fixed_high {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# each cell's offset from its cluster's origin
set spare_offsets [dict create]
set row_y 0
foreach row $spare_rows {
  set at 0
  foreach {name master_name} $row {
    dict set spare_offsets $name [list $at $row_y]
    incr at [[[ord::get_db] findMaster $master_name] getWidth]
  }
  incr row_y $spare_row
}

# the cells of clusters at the places given, as the database would hold them
proc spare_planned {places} {
  set clusters [dict create]
  set index 0
  foreach place $places {
    lassign $place - x y
    dict for {name offset} $::spare_offsets {
      dict set clusters planned_$index $name [list [expr {$x + [lindex $offset 0]}] [expr {$y + [lindex $offset 1]}]]
    }
    incr index
  }
  return $clusters
}

# Place the design once to learn where its flops go, then take that placement back off. The threads are
# pinned, because the placer's result depends on their number.
set unplaced {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $inst [$inst getLocation] [$inst getPlacementStatus]
  }
}
set_thread_count $spare_density_threads
global_placement -density $place_density -skip_io
set_thread_count $::env(PCE_THREADS)
set flop_places {}
foreach inst [[block] getInsts] {
  if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![matches_any $inst $scan_exempt]} {
    lappend flop_places [$inst getLocation]
  }
}
set target_flops [spare_target_flops]
set target_places [dict create]
dict for {register flops} $target_flops {
  dict set target_places $register [lmap inst $flops { $inst getLocation }]
}
foreach {inst location status} $unplaced {
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}
puts "spares: [llength $flop_places] flops placed once for their density, then taken off"

# whether a box overlaps any of the others
proc spare_overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
      return 1
    }
  }
  return 0
}

# boxes less the holes, in slabs between the holes' top and bottom edges
proc spare_cut_boxes {boxes holes} {
  set pieces {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set edges [list $y0 $y1]
    foreach hole $holes {
      if {[spare_overlaps $hole [list $box]]} {
        lappend edges [expr {max([lindex $hole 1], $y0)}] [expr {min([lindex $hole 3], $y1)}]
      }
    }
    set edges [lsort -integer -unique $edges]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      set stretches [list [list $x0 $x1]]
      foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hy0 < $high && $hy1 > $low} {
          set stretches [spare_cut $stretches $hx0 $hx1]
        }
      }
      foreach stretch $stretches {
        lappend pieces [list [lindex $stretch 0] $low [lindex $stretch 1] $high]
      }
    }
  }
  return $pieces
}

# the free row area of a box, in square database units
proc spare_free_area {spans box} {
  lassign $box x0 y0 x1 y1
  set length 0
  dict for {row_y stretches} $spans {
    if {$row_y >= $y0 && $row_y + $::spare_row <= $y1} {
      foreach stretch [spare_common $stretches [list [list $x0 $x1]]] {
        incr length [expr {[lindex $stretch 1] - [lindex $stretch 0]}]
      }
    }
  }
  return [expr {double($length) * $::spare_row}]
}
set placeable [lindex [spare_spans $blocked] 0]

# the centres of the SRAM pins that drive a register's flops, or an empty list where any flop has another
# driver
proc spare_sram_pins {flops} {
  set pins {}
  foreach inst $flops {
    set net [[$inst findITerm D] getNet]
    set driver {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
          set box [$iterm getBBox]
          set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    if {![llength $driver]} {
      return {}
    }
    lappend pins $driver
  }
  return $pins
}

# Hold each target register in a box round its flops' places, as wide and high together as the target
# span, and inside the band for the band's registers. The real placement moved such registers by up to
# 150 um from the throwaway one, which no cluster place can follow.
set flop_width [dbu $spare_flop_width]
set flop_height $spare_row
set band_x1 [dbu [expr {$core_x0 + $west_band_width}]]
set span [dbu $spare_target_span]
set side [dbu $spare_target_side]
set target_boxes [dict create]
dict for {register flops} $target_flops {
  set xs [lmap place [dict get $target_places $register] { lindex $place 0 }]
  set ys [lmap place [dict get $target_places $register] { lindex $place 1 }]

  # Centre a register read straight from an SRAM on the SRAM's pins. The read flops must stand at their
  # pins, and the throwaway placement put read_low 280 to 450 um east of them.
  set pins [spare_sram_pins $flops]
  if {[llength $pins]} {
    set xs [lmap pin $pins { expr {[lindex $pin 0] - $flop_width / 2} }]
    set ys [lmap pin $pins { expr {[lindex $pin 1] - $flop_height / 2} }]
    puts "spares: $register is read from an SRAM, and its box is centred on the SRAM's pins"
  }
  set natural_width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $flop_width}]
  set natural_height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $flop_height}]
  set width [expr {round(double($natural_width) * $span / ($natural_width + $natural_height))}]
  set width [expr {$spare_site * round(min($span - $side, max($side, $width)) / $spare_site)}]
  set height [expr {$spare_row * round(double($span - $width) / $spare_row)}]
  set cx [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs] + $flop_width) / 2}]
  set cy [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys] + $flop_height) / 2}]
  if {[dict exists $spare_target_offsets $register]} {
    lassign [dict get $spare_target_offsets $register] dx dy
    set cx [expr {$cx + [dbu $dx]}]
    set cy [expr {$cy + [dbu $dy]}]
  }
  set x1 [dbu $core_x1]
  if {[[lindex $flops 0] getGroup] eq [[block] findGroup west_band]} {
    set x1 $band_x1
  }

  # shift the box to where the rows are freest, the least shift first
  set box {}
  set most 0
  foreach shift [lsort -integer -index 0 [concat {*}[lmap dx $spare_target_shifts {
    lmap dy $spare_target_shifts { list [expr {abs($dx) + abs($dy)}] $dx $dy }
  }]]] {
    lassign $shift - dx dy
    set x [expr {max([dbu $core_x0], min($x1 - $width, $cx - $width / 2 + [dbu $dx]))}]
    set x [expr {[dbu $core_x0] + $spare_site * (($x - [dbu $core_x0]) / $spare_site)}]
    set y [expr {max([dbu $core_y0], min([dbu $core_y1] - $height, $cy - $height / 2 + [dbu $dy]))}]
    set y [expr {[dbu $core_y0] + $spare_row * (($y - [dbu $core_y0]) / $spare_row)}]
    set candidate [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {[spare_overlaps $candidate [dict values $target_boxes]]} {
      continue
    }
    set free [spare_free_area $placeable $candidate]
    if {$free > $most} {
      set box $candidate
      set most $free
    }
  }
  if {![llength $box]} {
    error "spares: no box for $register clear of the other targets' boxes"
  }
  lassign $box bx0 by0
  set region [odb::dbRegion_create [block] spare_target_$register]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region spare_target_$register]
  foreach inst $flops {
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] removeInst $inst
    }
    $group addInst $inst
  }
  dict set target_boxes $register $box
  puts [format "spares: %s held in %.1f x %.1f um at %.1f %.1f, placed in %.1f x %.1f um" $register [um $width] \
    [um $height] [um $bx0] [um $by0] [um $natural_width] [um $natural_height]]
}

# Take the band's targets' boxes out of the band's region. The placement check fails a cell that stands
# in two regions.
# A region's boxes cannot be destroyed one by one, so the region and its group are made again with the
# same members.
set band [[block] findRegion west_band]
set band_boxes [lmap box [$band getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set band_insts [[[block] findGroup west_band] getInsts]
odb::dbGroup_destroy [[block] findGroup west_band]
odb::dbRegion_destroy $band
set band [odb::dbRegion_create [block] west_band]
foreach box [spare_cut_boxes $band_boxes [dict values $target_boxes]] {
  odb::dbBox_create $band {*}$box
}
$band setRegionType INCLUSIVE
set band_group [odb::dbGroup_create $band west_band]
foreach inst $band_insts {
  $band_group addInst $inst
}
puts "spares: the band's region in [llength [$band getBoundaries]] boxes round its targets, [llength $band_insts]\
  members"

# Serve each target register first, for a flop anywhere in its box: a form counts where every cell lies
# within reach of the box's four corners. Add clusters round the box's centre until each flop has a bit
# and a buffer, and stop on one that serves no more flops.
set places {}
set target_positions [dict create]
set gap [dbu $spare_gap]
dict for {register box} $target_boxes {
  lassign $box bx0 by0 bx1 by1
  set corners [list [list $bx0 $by0] [list [expr {$bx1 - $flop_width}] $by0] \
    [list $bx0 [expr {$by1 - $flop_height}]] [list [expr {$bx1 - $flop_width}] [expr {$by1 - $flop_height}]]]
  set positions [lrepeat [llength [dict get $target_places $register]] $corners]
  dict set target_positions $register $positions
  set result [spare_capacity $positions [spare_planned $places]]
  while {[llength [dict get $result short]] && [llength $places] < $spare_clusters} {
    set place [spare_place_near $spans [expr {($bx0 + $bx1) / 2}] [expr {($by0 + $by1) / 2}] $spare_width \
      [llength $spare_rows] [dbu $spare_capacity_reach]]
    if {![llength $place]} {
      puts "spares: $register: no free place within reach of its box"
      break
    }
    set trial [spare_capacity $positions [spare_planned [concat $places [list [list target {*}$place]]]]]
    if {[llength [dict get $trial short]] >= [llength [dict get $result short]]} {
      puts "spares: $register: the nearest free place serves no more flops"
      break
    }
    set spans [spare_take $spans {*}$place $spare_width [llength $spare_rows] $gap]
    lappend places [list target {*}$place]
    set result $trial
  }
  if {[llength [dict get $result short]]} {
    error [format "spares: %s finds %d of %d bits and %d buffered within reach of its box" $register \
      [dict get $result bits] [dict get $result flops] [dict get $result buffered]]
  }

  # free rows left in the box, round the blockages, fixed cells and clusters
  set taken [lmap place $places {
    lassign $place - x y
    list $x $y [expr {$x + $spare_width}] [expr {$y + $spare_height}]
  }]
  set room [spare_free_area [lindex [spare_spans [concat $blocked $taken]] 0] $box]
  set room [expr {$room / ([llength $positions] * $flop_width * $flop_height)}]
  if {$room < $spare_target_room} {
    error [format "spares: %s has %.1f times its flops' area free in its box, under %.1f" $register $room \
      $spare_target_room]
  }
  puts [format "spares: %s: %d bits and %d buffered anywhere in its box, %.1f times its flops' area free,\
    %d clusters in all" $register [dict get $result bits] [dict get $result buffered] $room [llength $places]]
}

# Spread the rest by flop density, with the free rows' sites as a floor. A flop weighs 1, a site sample
# every bin along every fifth row the site weight, each divided by (1 + n)^3 with n clusters within reach
# of it. Each cluster goes to the bin whose neighbourhood weighs most.
set bin [dbu $spare_density_bin]
set bin_x0 [dbu $core_x0]
set bin_y0 [dbu $core_y0]
set bins_x [expr {int(ceil(($core_x1 - $core_x0) / $spare_density_bin))}]
set bins_y [expr {int(ceil(($core_y1 - $core_y0) / $spare_density_bin))}]
set reach [dbu $spare_density_reach]
set bin_reach [expr {int($spare_density_reach / $spare_density_bin)}]
set density_points [lmap place $flop_places { list {*}$place 1.0 }]
dict for {y stretches} $cell_area_spans {
  if {($y - [dbu $core_y0]) / $spare_row % 5 == 0} {
    foreach stretch $stretches {
      for {set x [lindex $stretch 0]} {$x < [lindex $stretch 1]} {incr x $bin} {
        lappend density_points [list $x $y $spare_site_weight]
      }
    }
  }
}
array unset bin_flops
array unset cover
set index 0
foreach point $density_points {
  lassign $point x y
  lappend bin_flops([expr {($x - $bin_x0) / $bin}],[expr {($y - $bin_y0) / $bin}]) $index
  set cover($index) 0
  incr index
}

# add one cluster's cover to the flops within reach of its centre
proc spare_cover {x y} {
  set cx [expr {$x + $::spare_width / 2}]
  set cy [expr {$y + $::spare_height / 2}]
  set i0 [expr {($cx - $::bin_x0) / $::bin}]
  set j0 [expr {($cy - $::bin_y0) / $::bin}]
  for {set i [expr {$i0 - $::bin_reach - 1}]} {$i <= $i0 + $::bin_reach + 1} {incr i} {
    for {set j [expr {$j0 - $::bin_reach - 1}]} {$j <= $j0 + $::bin_reach + 1} {incr j} {
      if {![info exists ::bin_flops($i,$j)]} {
        continue
      }
      foreach flop $::bin_flops($i,$j) {
        lassign [lindex $::density_points $flop] fx fy
        if {abs($fx - $cx) + abs($fy - $cy) <= $::reach} {
          incr ::cover($flop)
        }
      }
    }
  }
}

# the weight of the flops within reach of a bin's centre
proc spare_bin_score {i j} {
  set score 0.0
  for {set di -$::bin_reach} {$di <= $::bin_reach} {incr di} {
    set span [expr {$::bin_reach - abs($di)}]
    for {set dj -$span} {$dj <= $span} {incr dj} {
      if {![info exists ::bin_flops([expr {$i + $di}],[expr {$j + $dj}])]} {
        continue
      }
      foreach flop $::bin_flops([expr {$i + $di}],[expr {$j + $dj}]) {
        set score [expr {$score + [lindex $::density_points $flop 2] / (1 + $::cover($flop)) ** 3}]
      }
    }
  }
  return $score
}

foreach place $places {
  spare_cover {*}[lrange $place 1 2]
}
array unset score
for {set i 0} {$i < $bins_x} {incr i} {
  for {set j 0} {$j < $bins_y} {incr j} {
    set score($i,$j) [spare_bin_score $i $j]
  }
}
while {[llength $places] < $spare_clusters} {
  set best {}
  set best_score 0.0
  foreach key [array names score] {
    if {$score($key) > $best_score} {
      set best $key
      set best_score $score($key)
    }
  }
  if {![llength $best]} {
    puts "spares: no bin left with flops to serve"
    break
  }
  lassign [split $best ,] i j
  set px [expr {$bin_x0 + $i * $bin + $bin / 2}]
  set py [expr {$bin_y0 + $j * $bin + $bin / 2}]
  set place [spare_place_near $spans $px $py $spare_width [llength $spare_rows] $bin]
  if {![llength $place]} {
    unset score($best)
    continue
  }
  set spans [spare_take $spans {*}$place $spare_width [llength $spare_rows] $gap]
  lappend places [list density {*}$place]
  spare_cover {*}$place

  # score again the bins whose neighbourhood the new cluster reaches
  for {set di [expr {-2 * $bin_reach - 2}]} {$di <= 2 * $bin_reach + 2} {incr di} {
    for {set dj [expr {-2 * $bin_reach - 2}]} {$dj <= 2 * $bin_reach + 2} {incr dj} {
      if {[info exists score([expr {$i + $di}],[expr {$j + $dj}])]} {
        set score([expr {$i + $di}],[expr {$j + $dj}]) [spare_bin_score [expr {$i + $di}] [expr {$j + $dj}]]
      }
    }
  }
}
set uncovered 0
for {set flop 0} {$flop < [llength $flop_places]} {incr flop} {
  if {!$cover($flop)} {
    incr uncovered
  }
}
puts [format "spares: %d clusters for the targets, %d by density, %d of %d flops with none within %.0f um" \
  [llength [lsearch -all -index 0 $places target]] [llength [lsearch -all -index 0 $places density]] $uncovered \
  [llength $flop_places] $spare_capacity_reach]

# number the clusters from the south-west, row by row, with two digits where they fit and three beyond
set places [lsort -integer -index 1 $places]
set places [lsort -integer -index 2 $places]
if {[llength $places] > 1000} {
  error "spares: [llength $places] clusters do not fit three-digit names"
}
set digits [expr {[llength $places] > 100 ? 3 : 2}]

# make each cluster's cells, abutting on its rows, and fix them
set cluster 0
foreach place $places {
  lassign $place kind x y
  set prefix spare_[format %0*d $digits $cluster]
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
    [dbu [expr {($core_y0 + $core_y1) / 2}]] $width 1 [dbu $revision_search_radius]]
  if {![llength $place]} {
    error "spares: no free row for the revision cells within $revision_search_radius um of the core's centre"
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
