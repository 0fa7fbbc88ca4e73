# Spare pin access

set access_layers {Metal2 Metal3}
set access_spacing 0.21
set access_bin 2.0

# the signal pins of every spare cell
proc spare_signal_pins {} {
  set pins {}
  foreach inst [instances_named spare_*] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_key {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# the kind of a spare cell, from its master
proc spare_kind {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_([a-z0-9]+?)(_\d+)?$} $master -> kind]} {
    error "access: cannot tell the kind of [$inst getName], a $master"
  }
  set renamed {sdfrbp flop dlygate4sd3 dlygate antennanp antenna}
  if {[dict exists $renamed $kind]} {
    return [dict get $renamed $kind]
  }
  return $kind
}

# The router's preferred access points of every spare signal pin, as a dict of pin and points {x y}. The
# router finds points only for pins on a net, so each open pin joins a net of its own for the search, and
# leaves it again, with its cell's dont_touch as it was.
proc spare_access_points {} {
  set opened {}
  set touched {}
  foreach iterm [spare_signal_pins] {
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && $inst ni $touched} {
      $inst setDoNotTouch 0
      lappend touched $inst
    }
    set net [odb::dbNet_create [block] access_probe_[llength $opened]]
    $iterm connect $net
    lappend opened $iterm $net
  }

  pin_access -bottom_routing_layer Metal1 -top_routing_layer $::top_signal_layer

  set points [dict create]
  foreach iterm [spare_signal_pins] {
    set found {}
    foreach point [$iterm getPrefAccessPoints] {
      lappend found [design_point [$iterm getInst] {*}[$point getPoint]]
    }
    dict set points [pin_key $iterm] $found
  }

  foreach {iterm net} $opened {
    $iterm disconnect
    odb::dbNet_destroy $net
  }
  foreach inst $touched {
    $inst setDoNotTouch 1
  }
  return $points
}

# An access point where the cell stands. The router keeps each point turned with its cell and measured
# from the cell's lower left corner, whatever the orientation.
proc design_point {inst x y} {
  lassign [$inst getLocation] left bottom
  return [list [expr {$left + $x}] [expr {$bottom + $y}]]
}

# The boxes of a via on the access layers, relative to its origin, kept by name.
proc via_boxes {via} {
  set name [$via getName]
  if {![info exists ::via_box_cache($name)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $::access_layers} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::via_box_cache($name) $boxes
  }
  return $::via_box_cache($name)
}

proc moved_boxes {boxes x y} {
  return [lmap box $boxes {
    lassign $box layer x0 y0 x1 y1
    list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
  }]
}

# the boxes of a wire's or special wire's shape on the access layers, as {layer x0 y0 x1 y1}
proc shape_boxes {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [expr {[$shape getTypeName] eq "dbSBox" ? [$shape getBlockVia] : [$shape getVia]}]
    }
    return [moved_boxes [via_boxes $via] {*}[$shape getViaXY]]
  }
  set layer [[$shape getTechLayer] getName]
  if {$layer ni $::access_layers} {
    return {}
  }
  return [list [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
}

# a net's shapes on the access layers, its wire and special wiring both
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    set shape [odb::dbShape]
    while {[$walker next $shape]} {
      lappend shapes {*}[shape_boxes $shape]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      lappend shapes {*}[shape_boxes $sbox]
    }
  }
  return $shapes
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# the bins of the shape index that a box covers
proc box_bins {box} {
  lassign $box x0 y0 x1 y1
  set step [dbu $::access_bin]
  set bins {}
  for {set bx [expr {$x0 / $step}]} {$bx <= $x1 / $step} {incr bx} {
    for {set by [expr {$y0 / $step}]} {$by <= $y1 / $step} {incr by} {
      lappend bins $bx,$by
    }
  }
  return $bins
}

# Index the access-layer shapes of every net near the given boxes, by layer and bin, as
# {net layer x0 y0 x1 y1}. Only bins that the boxes cover are kept.
proc index_shapes {boxes} {
  set wanted [dict create]
  set reach {}
  foreach item $boxes {
    lassign $item layer x0 y0 x1 y1
    foreach bin [box_bins [list $x0 $y0 $x1 $y1]] {
      dict set wanted $layer,$bin 1
    }
  }
  foreach area [spare_areas] {
    lappend reach [grown $area [dbu 1.0]]
  }

  set index [dict create]
  foreach net [[block] getNets] {
    set near 0
    foreach box [net_boxes $net] {
      foreach area $reach {
        if {[boxes_overlap $box $area]} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach shape [net_shapes $net] {
      set layer [lindex $shape 0]
      foreach bin [box_bins [lrange $shape 1 end]] {
        if {[dict exists $wanted $layer,$bin]} {
          dict lappend index $layer,$bin [list $net {*}$shape]
        }
      }
    }
  }
  return $index
}

# the bounding boxes of a net's wire and special wiring
proc net_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "" && $box ne "NULL"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  return $boxes
}

# the box of each spare cluster
proc spare_areas {} {
  set areas [dict create]
  foreach inst [instances_named spare_*] {
    regexp {^(spare_[^_]+)_} [$inst getName] -> cluster
    set box [$inst getBBox]
    set now [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $areas $cluster]} {
      lassign [dict get $areas $cluster] x0 y0 x1 y1
      set now [list [expr {min($x0, [lindex $now 0])}] [expr {min($y0, [lindex $now 1])}] \
        [expr {max($x1, [lindex $now 2])}] [expr {max($y1, [lindex $now 3])}]]
    }
    dict set areas $cluster $now
  }
  return [dict values $areas]
}

# the indexed shapes on a layer that overlap a box, once each
proc shapes_at {index layer box} {
  set found [dict create]
  foreach bin [box_bins $box] {
    if {![dict exists $index $layer,$bin]} {
      continue
    }
    foreach item [dict get $index $layer,$bin] {
      if {[boxes_overlap [lrange $item 2 end] $box]} {
        dict set found $item 1
      }
    }
  }
  return [dict keys $found]
}

# The keep-outs of a pin: at each access point, a Metal2 track over the pin's height and a Metal3 track
# over its width, each a wire wide and long enough for a via's pad. Each is {net layer x0 y0 x1 y1}, with
# the pin's net, or NULL for an open pin.
proc pin_keepouts {iterm points} {
  set box [$iterm getBBox]
  set net [$iterm getNet]
  set half [dbu 0.1]
  set pad [dbu 0.145]
  set keepouts {}
  foreach point $points {
    lassign $point x y
    lappend keepouts [list $net Metal2 [expr {$x - $half}] [expr {min([$box yMin], $y - $pad)}] \
      [expr {$x + $half}] [expr {max([$box yMax], $y + $pad)}]]
    lappend keepouts [list $net Metal3 [expr {min([$box xMin], $x - $pad)}] [expr {$y - $half}] \
      [expr {max([$box xMax], $x + $pad)}] [expr {$y + $half}]]
  }
  return $keepouts
}

# The obstructions for one round: the keep-outs of pins whose nets stay, each cut round the wires of
# every net that stays (fixed, a command that takes a net) and of the supplies. Also returns the moving
# nets that cross them.
proc keepout_pieces {keepouts fixed} {
  set space [dbu $::access_spacing]
  set index [index_shapes [lmap keepout $keepouts {
    list [lindex $keepout 1] {*}[grown [lrange $keepout 2 end] $space]
  }]]
  set pieces {}
  set crossing [dict create]
  foreach keepout $keepouts {
    set pin_net [lindex $keepout 0]
    if {$pin_net ne "NULL" && ![{*}$fixed $pin_net]} {
      continue
    }
    set layer [lindex $keepout 1]
    set box [lrange $keepout 2 end]
    set held {}
    foreach item [shapes_at $index $layer [grown $box $space]] {
      set net [lindex $item 0]
      if {[$net isSpecial] || [{*}$fixed $net]} {
        lappend held [lrange $item 2 end]
      }
    }
    foreach piece [cut_keepout [list $layer {*}$box] $held] {
      lappend pieces $piece
      foreach item [shapes_at $index $layer [grown [lrange $piece 1 end] $space]] {
        set net [lindex $item 0]
        if {![$net isSpecial] && ![{*}$fixed $net]} {
          dict set crossing $net 1
        }
      }
    }
  }
  return [list $pieces [dict keys $crossing]]
}

# Route nets again with obstructions over the given pieces, and lift them after.
proc route_round {nets pieces} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set tech [ord::get_db_tech]
  set obstructions [lmap piece $pieces {
    odb::dbObstruction_create [block] [$tech findLayer [lindex $piece 0]] {*}[lrange $piece 1 end]
  }]
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::top_signal_layer \
    -output_drc $::build_dir/route/drc.rpt
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# Split nets into groups that can move together: a net never moves with the net of a pin that it covers.
proc moving_groups {covered} {
  set against [dict create]
  set nets {}
  foreach item $covered {
    lassign $item pin net_name
    set net [[block] findNet $net_name]
    if {$net ni $nets} {
      lappend nets $net
    }
    set pin_net [[[[block] findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]] getNet]
    if {$pin_net ne "NULL"} {
      dict lappend against $net $pin_net
      dict lappend against $pin_net $net
    }
  }
  set groups {}
  foreach net $nets {
    set placed 0
    for {set number 0} {$number < [llength $groups]} {incr number} {
      set group [lindex $groups $number]
      set clash 0
      if {[dict exists $against $net]} {
        foreach other [dict get $against $net] {
          if {$other in $group} {
            set clash 1
            break
          }
        }
      }
      if {!$clash} {
        lset groups $number [linsert $group end $net]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $net]
    }
  }
  return $groups
}

# Cut a keep-out round a list of shapes on its layer, along its track, with spacing. Returns the pieces.
proc cut_keepout {keepout shapes} {
  lassign $keepout layer x0 y0 x1 y1
  set vertical [expr {$layer eq "Metal2"}]
  set space [dbu $::access_spacing]
  set pieces [list [expr {$vertical ? [list $y0 $y1] : [list $x0 $x1]}]]
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    set from [expr {($vertical ? $sy0 : $sx0) - $space}]
    set to [expr {($vertical ? $sy1 : $sx1) + $space}]
    set left {}
    foreach piece $pieces {
      lassign $piece start end
      if {$to <= $start || $from >= $end} {
        lappend left $piece
        continue
      }
      if {$from > $start} {
        lappend left [list $start $from]
      }
      if {$to < $end} {
        lappend left [list $to $end]
      }
    }
    set pieces $left
  }
  return [lmap piece $pieces {
    lassign $piece start end
    expr {$vertical ? [list $layer $x0 $start $x1 $end] : [list $layer $start $y0 $end $y1]}
  }]
}

# The spare pins whose access points another net's wire covers, as {pin net layer}: any net but the
# pin's own on the given layers within a via's cut and least enclosure of the point.
proc covered_access {points {layers Metal2}} {
  set half [dbu 0.1]
  set probes {}
  dict for {key found} $points {
    foreach point $found {
      lassign $point x y
      foreach layer $layers {
        lappend probes [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      }
    }
  }
  set index [index_shapes $probes]
  set covered {}
  foreach iterm [spare_signal_pins] {
    set own [$iterm getNet]
    foreach point [dict get $points [pin_key $iterm]] {
      lassign $point x y
      set probe [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      foreach layer $layers {
        foreach item [shapes_at $index $layer $probe] {
          set net [lindex $item 0]
          if {$net ne $own} {
            lappend covered [list [pin_key $iterm] [$net getName] $layer]
          }
        }
      }
    }
  }
  return [lsort -unique $covered]
}

# usable spares by kind, a spare being usable when every access point of every signal pin is free and
# every signal pin has one
proc report_usable {points covered} {
  set blocked [dict create]
  foreach item $covered {
    dict set blocked [lindex [split [lindex $item 0] /] 0] 1
  }
  dict for {key found} $points {
    if {![llength $found]} {
      dict set blocked [lindex [split $key /] 0] 1
    }
  }
  set cells [dict create]
  set usable [dict create]
  foreach inst [instances_named spare_*] {
    set kind [spare_kind $inst]
    dict incr cells $kind
    dict incr usable $kind 0
    if {![dict exists $blocked [$inst getName]]} {
      dict incr usable $kind
    }
  }
  set total 0
  foreach kind [lsort [dict keys $cells]] {
    puts [format "access: %-8s %4d of %4d usable" $kind [dict get $usable $kind] [dict get $cells $kind]]
    incr total [dict get $usable $kind]
  }
  puts "access: $total of [llength [instances_named spare_*]] spares usable"
  return $total
}
