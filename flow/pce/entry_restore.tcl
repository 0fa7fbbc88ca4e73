# Clock entry wires
#
# The entry's duty cycle rests on sub-picosecond sums of its stages' rise and
# fall, and the router draws the entry's short nets a little differently
# whenever anything near them moves. So the entry's own nets get back the
# wires of release 1.1 (flow/pce/entry_wires.tcl), drawn here into the routed
# database. Every other net with wire over the entry loses its wire and gets
# a new global route, so that the detailed router that follows routes those
# nets round the entry's wires instead of moving them.

source flow/pce/entry_wires.tcl

# the net whose connections are exactly these
proc entry_net {terms} {
  set net "NULL"
  foreach term $terms {
    lassign [split $term /] inst_name pin_name
    if {$inst_name eq "PIN"} {
      set net [[[block] findBTerm $pin_name] getNet]
    } else {
      set net [[[[block] findInst $inst_name] findITerm $pin_name] getNet]
    }
    break
  }
  if {$net eq "NULL"} {
    error "entry_restore: no net on [lindex $terms 0]"
  }
  set found {}
  foreach iterm [$net getITerms] {
    lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend found "PIN/[$bterm getName]"
  }
  if {[lsort $found] ne [lsort $terms]} {
    error "entry_restore: [$net getName] connects [lsort $found], not [lsort $terms]"
  }
  return $net
}

# whether any shape of a wire overlaps the area
proc entry_wire_meets {wire x0 y0 x1 y1} {
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
      return 1
    }
  }
  return 0
}

# draw one DEF routing statement into the net's wire
proc entry_draw {net routing} {
  set tech [[ord::get_db] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set tokens [regexp -all -inline {\(|\)|[^\s()]+} $routing]
  set index 0
  set x 0
  set y 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      incr index
      continue
    }
    set layer [$tech findLayer $token]
    if {$layer eq "NULL"} {
      error "entry_restore: [$net getName]: $token is not a layer"
    }
    $encoder newPath $layer ROUTED
    incr index
    while {$index < [llength $tokens] && [lindex $tokens $index] ne "NEW"} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        set close [lsearch -start $index $tokens ")"]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
        if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } elseif {[llength $values] == 2} {
          $encoder addPoint $x $y
        } else {
          error "entry_restore: [$net getName]: cannot read a point"
        }
        set index [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        set index [expr {$index + 7}]
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          error "entry_restore: [$net getName]: $token is no via of the technology"
        }
        $encoder addTechVia $via
        incr index
      }
    }
  }
  $encoder end
}

# the entry's cells and its pins down to the die's edge, with a micron round them
proc entry_area {} {
  set margin [dbu 1.0]
  set x0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst [[block] getInsts] {
    if {[string match u_clock_entry.* [$inst getName]]} {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  return [list [expr {$x0 - $margin}] 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# draw the entry's wires
global_route -start_incremental
set entry_nets {}
foreach entry $entry_wires {
  lassign $entry terms routing
  set net [entry_net $terms]
  entry_draw $net $routing
  lappend entry_nets [$net getName]
}

# take the wires off every other signal net over the entry
lassign [entry_area] area_x0 area_y0 area_x1 area_y1
set cleared 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $entry_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {$box eq "" || $box eq "NULL"} {
    continue
  }
  if {[$box xMax] < $area_x0 || [$box xMin] > $area_x1 || [$box yMax] < $area_y0 || [$box yMin] > $area_y1} {
    continue
  }
  if {![entry_wire_meets $wire $area_x0 $area_y0 $area_x1 $area_y1]} {
    continue
  }
  odb::dbWire_destroy $wire
  incr cleared
}
global_route -end_incremental
puts "entry_restore: [llength $entry_nets] nets take release 1.1's wires, $cleared other nets over the entry are routed again"
