# pce metal-only change

source flow/pce/setup.tcl
source flow/lib/stage.tcl
set_thread_count $::env(PCE_THREADS)
set eco_dir $::env(ECO_DIR)
set started [clock milliseconds]

# Read the base from its DEF, as the sign-off's notes on ECOs advise for this way of holding wires.
read_views
read_def $eco_dir/base.def
source $eco_dir/change.tcl

# the layout tool's own steps: route_changed routes the changed nets without timing and cures antennas by
# layers alone, and wiring_faults lists the opens, dead ends and rings of named nets
source $::env(ECO_HOOKS)

# the pin of an INSTANCE/PIN name, or an error
proc eco_pin {name} {
  set split [string last / $name]
  set inst [[block] findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "metal_eco: [$inst getName] has no pin for $name"
  }
  return $iterm
}

# the shapes of a net's special wiring
proc special_shapes {net} {
  set count 0
  foreach swire [$net getSWires] {
    incr count [llength [$swire getWires]]
  }
  return $count
}

# a point of an instance's master in the design, and back, for the row orientations
proc to_design {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
    MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]] }
    MY { return [list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
    default { error "metal_eco: [$inst getName] is turned [$inst getOrient], which pads do not follow" }
  }
}

proc to_master {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]] }
    MX { return [list [expr {$x - [$box xMin]}] [expr {[$box yMax] - $y}]] }
    MY { return [list [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]] }
    R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
    default { error "metal_eco: [$inst getName] is turned [$inst getOrient], which pads do not follow" }
  }
}

# Read the pad wire of a model pin as steps {path LAYER} {point X Y} {via NAME} {rect DX0 DY0 DX1 DY1},
# moved to the same pin of another instance. A pad is a via on the pin with a patch of metal on it.
proc pad_steps {model inst} {
  set wire [[$model getNet] getWire]
  if {$wire eq "NULL" || [llength [[$model getNet] getITerms]] != 1} {
    error "metal_eco: [[$model getInst] getName] has no pad of its own to copy"
  }
  set flip_x [expr {([[$model getInst] getOrient] in {MY R180}) != ([$inst getOrient] in {MY R180})}]
  set flip_y [expr {([[$model getInst] getOrient] in {MX R180}) != ([$inst getOrient] in {MX R180})}]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step == $odb::dbWireDecoder_PATH} {
      lappend steps [list path [[$decoder getLayer] getName]]
    } elseif {$step == $odb::dbWireDecoder_POINT} {
      lappend steps [list point {*}[to_design $inst {*}[to_master [$model getInst] {*}[$decoder getPoint]]]]
    } elseif {$step == $odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list via [[$decoder getTechVia] getName]]
    } elseif {$step == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] x0 y0 x1 y1
      if {$flip_x} {
        lassign [list [expr {-$x1}] [expr {-$x0}]] x0 x1
      }
      if {$flip_y} {
        lassign [list [expr {-$y1}] [expr {-$y0}]] y0 y1
      }
      lappend steps [list rect $x0 $y0 $x1 $y1]
    } else {
      error "metal_eco: the pad of [[$model getInst] getName] holds more than vias and patches"
    }
  }
  return $steps
}

# draw pad steps as the net's wire, or with special set as special wiring that the routers keep clear of
proc draw_pad {net steps special} {
  set tech [ord::get_db_tech]
  if {$special} {
    set swire [odb::dbSWire_create $net ROUTED]
  } else {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
  }
  foreach step $steps {
    set values [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        set layer [$tech findLayer {*}$values]
        if {!$special} {
          $encoder newPath $layer ROUTED
        }
      }
      point {
        lassign $values x y
        if {!$special} {
          $encoder addPoint $x $y
        }
      }
      via {
        set via [$tech findVia {*}$values]
        set layer [$via getTopLayer]
        if {$special} {
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          $encoder addTechVia $via
        }
      }
      rect {
        lassign $values x0 y0 x1 y1
        if {$special} {
          odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] NONE
        } else {
          $encoder addRect $x0 $y0 $x1 $y1
        }
      }
    }
  }
  if {$special} {
    $net setSpecial
  } else {
    $encoder end
  }
}

# pads to copy, read before any edit, since a model pin may itself be moved
set pad_steps {}
foreach make $eco_makes {
  lassign $make pin net_name new model
  if {$model eq ""} {
    continue
  }
  set model_term [eco_pin $model]
  set iterm [eco_pin $pin]
  if {[[$model_term getInst] getMaster] ne [[$iterm getInst] getMaster] || [$model_term getMTerm] ne [$iterm getMTerm]} {
    error "metal_eco: pad model $model is not the same pin of the same master as $pin"
  }
  dict set pad_steps $pin [pad_steps $model_term [$iterm getInst]]
}

# cut the connections, each from the net that the change names
set changed [dict create]
set edits {}
foreach cut $eco_cuts {
  lassign $cut pin net_name
  set iterm [eco_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    error "metal_eco: $pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on $net_name"
  }
  $iterm disconnect
  dict set changed $net_name {}
  lappend edits [list cut $pin $net_name]
  puts "metal_eco: cut $pin from $net_name"
}

# make the new ones, creating a net only where the change asks for it
set pad_nets {}
foreach make $eco_makes {
  lassign $make pin net_name new model
  set iterm [eco_pin $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "metal_eco: $pin is still on [[$iterm getNet] getName]; cut it first"
  }
  set net [[block] findNet $net_name]
  if {$new && $net ne "NULL"} {
    error "metal_eco: new net $net_name exists already"
  }
  if {!$new && $net eq "NULL"} {
    error "metal_eco: no net $net_name"
  }
  if {$new} {
    set net [odb::dbNet_create [block] $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  dict set changed $net_name {}
  lappend edits [list make $pin $net_name]
  if {$model ne ""} {
    draw_pad $net [dict get $pad_steps $pin] 1
    lappend pad_nets $net_name
    puts "metal_eco: made $pin on new net $net_name with a pad as on $model"
  } else {
    puts "metal_eco: made $pin on [expr {$new ? "new net" : "net"}] $net_name"
  }
}

# nets that the cuts left with no connection go, with their wiring, such as the pad on a pin that
# now joins another net
set removed {}
foreach net_name [dict keys $changed] {
  set net [[block] findNet $net_name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts "metal_eco: net $net_name has no connection left and goes, with its wiring"
    odb::dbNet_destroy $net
    dict unset changed $net_name
    lappend removed $net_name
  }
}

# Hold every other net: its wires become special wires, which the routers take as fixed shapes. Wires
# of type FIXED do not hold them, since the detailed router moves wires in its way.
set held_nets {}
set held_shapes 0
foreach net [[block] getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets [$net getName]
}
puts "metal_eco: held [llength $held_nets] nets, $held_shapes shapes as special wiring"

# The changed nets to route. A special net that now gains a load gives up its special wiring first.
set routed {}
foreach net_name [dict keys $changed] {
  set net [[block] findNet $net_name]
  if {$net_name in $pad_nets} {
    continue
  }
  if {[$net isSpecial]} {
    puts "metal_eco: $net_name loses its special wiring, [special_shapes $net] shapes, and is routed"
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
  lappend routed $net_name
}
puts "metal_eco: routing [llength $routed] nets: [join $routed]"

# take the wires off nets
proc clear_wires {names} {
  foreach name $names {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Mend the changed nets: each keeps its wires, and the router redraws only what no longer fits its pins,
# which keeps the change to the layers near the edits. A kept wire over a pin that its net has lost can
# shut that pin in for the net that gains it (DRT-0073). So where mending stops the router or leaves a
# violation or a wiring fault, the nets that lost a pin are routed from scratch and the others mended,
# and then all of them from scratch, as a change that asks for it is from the start.
set losers {}
foreach edit $edits {
  lassign $edit kind pin net_name
  if {$kind eq "cut" && $net_name in $routed && $net_name ni $losers} {
    lappend losers $net_name
  }
}
set attempts [expr {$eco_reroute ? [list $routed] : [list {} $losers $routed]}]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach cleared $attempts {
  if {$cleared eq [lindex $attempts 0]} {
    clear_wires $cleared
    global_route -verbose
  } else {
    global_route -start_incremental
    clear_wires $cleared
    global_route -end_incremental
  }
  if {[catch route_changed message]} {
    set markers 0
    set faults [list "the router stopped: $message"]
  } else {
    set markers [detailed_route_num_drvs]
    set faults [wiring_faults $routed]
  }
  if {!$markers && ![llength $faults]} {
    break
  }
  puts "metal_eco: with [llength $cleared] nets routed from scratch, $markers violations and [llength $faults]\
    faults are left, such as [lindex $faults 0]"
}
if {$markers || [llength $faults]} {
  error "metal_eco: $markers violations left, see $eco_dir/drc.rpt, and wiring faults [join $faults {; }]"
}
puts "metal_eco: [llength $cleared] nets routed from scratch, [expr {[llength $routed] - [llength $cleared]}] mended"

# Antennas on the changed nets. The detailed router has already bridged what it could by layers; a net
# that still breaks the rules takes the nearest spare antenna diode, whose tie net is then routed again.
set spare_diodes [instances_named spare_*_antenna*]
set diodes_used {}
for {set round 1} {1} {incr round} {
  set faulty {}
  foreach net_name $routed {
    if {[check_antennas -net $net_name -report_file $eco_dir/antenna.rpt]} {
      lappend faulty $net_name
    }
  }
  if {![llength $faulty]} {
    break
  }
  if {$round > 3} {
    error "metal_eco: [join $faulty] still break the antenna rules after [expr {$round - 1}] rounds of diodes"
  }
  global_route -start_incremental
  foreach net_name $faulty {
    set net [[block] findNet $net_name]
    set box [[$net getWire] getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach diode $spare_diodes {
      set tie [[$diode findITerm A] getNet]
      if {[$diode getName] in $diodes_used || ($tie ne "NULL" && ![string match spare_* [$tie getName]])} {
        continue
      }
      set place [$diode getBBox]
      set distance [expr {abs([$place xMin] - $centre_x) + abs([$place yMin] - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $diode
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "metal_eco: $net_name breaks the antenna rules, and no spare antenna diode is left"
    }
    set iterm [$best findITerm A]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      set tie_name [$tie getName]
      $iterm disconnect
      lappend edits [list cut [$best getName]/A $tie_name]
      set held_nets [lsearch -all -inline -not -exact $held_nets $tie_name]
      if {[$tie getITermCount] == 0} {
        odb::dbNet_destroy $tie
        lappend removed $tie_name
      } else {
        foreach swire [$tie getSWires] {
          odb::dbSWire_destroy $swire
        }
        $tie clearSpecial
        lappend routed $tie_name
        dict set changed $tie_name {}
      }
    }
    $iterm connect $net
    lappend edits [list make [$best getName]/A $net_name]
    odb::dbWire_destroy [$net getWire]
    lappend diodes_used [$best getName]
    puts "metal_eco: spare diode [$best getName] joins $net_name, [um $best_distance] um from its centre"
  }
  global_route -end_incremental
  route_changed
  set faults [wiring_faults $routed]
  if {[detailed_route_num_drvs] || [llength $faults]} {
    error "metal_eco: [detailed_route_num_drvs] violations and [llength $faults] wiring faults left after the diodes"
  }
}

# pads as ordinary wire of their nets, as the base draws them
foreach make $eco_makes {
  lassign $make pin net_name new model
  if {$model ne ""} {
    set net [[block] findNet $net_name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    draw_pad $net [dict get $pad_steps $pin] 0
  }
}

# Give the held nets back their plain state, without wires, since the DEF writer refuses some of their
# shapes as special wiring; only the changed nets are taken from this session.
foreach net_name $held_nets {
  set net [[block] findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# the routed nets and the names that the splice needs
write_def $eco_dir/routed.def
set lists [open $eco_dir/nets.txt w]
foreach net_name $routed {
  puts $lists "routed $net_name"
}
foreach net_name $pad_nets {
  puts $lists "pad $net_name"
}
foreach net_name $removed {
  puts $lists "removed $net_name"
}
foreach edit $edits {
  puts $lists [join $edit]
}
close $lists
puts "metal_eco: routed [llength $routed] nets in [expr {([clock milliseconds] - $started) / 1000.0}] s"
