# Scan insertion steps

# put a cell of another master in an instance's place, under its name, on its nets and in its group
proc replace_master {inst master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set name [$inst getName]
  set group [$inst getGroup]
  set twin [odb::dbInst_create $block $master ${name}.swap]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$twin findITerm [[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      error "scan: $master_name has no pin [[$iterm getMTerm] getName] for $name"
    }
    $iterm disconnect
    $pin connect $net
  }
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $twin rename $name
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $twin setLocation $x $y
    $twin setPlacementStatus $status
  }
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  return $twin
}

# whether an instance's name matches one of several glob patterns
proc matches_any {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# the output pin of an instance, or NULL
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the driver of a net: an instance pin, a port, or NULL
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return NULL
}

# walk a clock pin back through buffers, inverters and clock gates to the cell or port that
# roots its tree
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return $driver
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  error "scan: clock of [[$iterm getInst] getName] loops"
}

# the net that a tree's root drives, past the buffers that drive nothing else
proc root_net {root} {
  set net [[output_of $root] getNet]
  while {[$net getITermCount] == 2} {
    set load {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set load [$iterm getInst]
      }
    }
    if {![string match sg13g2_buf_* [[$load getMaster] getName]]} {
      break
    }
    set net [[output_of $load] getNet]
  }
  return $net
}

# the port that a net comes from through buffers
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# centre of an instance in database units
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sort instances along serpentine strips of a given height, bottom strip first
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted { lindex $item 2 }]
}

# make a net with a unique name
proc new_net {name} {
  set block [ord::get_db_block]
  set unique $name
  set count 0
  while {[$block findNet $unique] ne "NULL"} {
    set unique ${name}_[incr count]
  }
  return [odb::dbNet_create $block $unique]
}

# make an instance of a master with a unique name, placed at a point
proc new_inst {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan: no cell $master_name"
  }
  set unique $name
  set count 0
  while {[$block findInst $unique] ne "NULL"} {
    set unique ${name}_[incr count]
  }
  set inst [odb::dbInst_create $block $master $unique]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# the net on an output pin, made if the pin has none
proc net_of_output {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $iterm connect $net
  }
  return $net
}

# free a port of what drives it, and drop drivers left without loads
proc free_output_port {bterm} {
  set net [$bterm getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
    $iterm disconnect
  }
  while {[llength $drivers]} {
    set inst [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set out [output_of $inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$out getNet] getITermCount] > 1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set in_net [$iterm getNet]
      if {$in_net eq "NULL" || [$iterm isOutputSignal]} {
        continue
      }
      $iterm disconnect
      set upstream [driver_of $in_net]
      if {$upstream ne "NULL" && [$upstream getTypeName] eq "dbITerm" && [$in_net getITermCount] == 1} {
        lappend drivers [$upstream getInst]
      }
    }
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      set out_net [$out getNet]
      $out disconnect
      if {[$out_net getITermCount] == 0 && [$out_net getBTermCount] == 0} {
        odb::dbNet_destroy $out_net
      }
    }
    odb::dbInst_destroy $inst
  }
  return $net
}

# split sink pins into groups of at most size by halving along the wider side
proc split_pins {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [centre_of [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $tall ? 0 : 1}]
  set keyed [lmap pin $pins { list [lindex [centre_of [$pin getInst]] $axis] $pin }]
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]

  # cut at a multiple of the group size so that every group but one is full
  set groups [expr {([llength $sorted] + $size - 1) / $size}]
  set cut [expr {(($groups + 1) / 2) * $size}]
  return [concat [split_pins [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_pins [lrange $sorted $cut end] $size]]
}

# drive the loads of a port's net through a tree of buffers, each driving at most fanout pins
proc buffer_tree {port_name buffer fanout prefix} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port_name] getNet]
  set sinks [$root getITerms]
  set level 0
  set buffers 0
  while {[llength $sinks] > $fanout} {
    set next {}
    foreach group [split_pins $sinks $fanout] {
      set sx 0
      set sy 0
      foreach pin $group {
        lassign [centre_of [$pin getInst]] x y
        incr sx $x
        incr sy $y
      }
      set count [llength $group]
      set inst [new_inst $buffer ${prefix}_${level}_$buffers \
        [expr {$sx / $count}] [expr {$sy / $count}]]
      set net [new_net ${prefix}_${level}_${buffers}_out]
      foreach pin $group {
        $pin disconnect
        $pin connect $net
      }
      [$inst findITerm X] connect $net
      [$inst findITerm A] connect $root
      lappend next [$inst findITerm A]
      incr buffers
    }
    set sinks $next
    incr level
  }
  puts "scan: $port_name drives $buffers buffers in $level levels"
  return $buffers
}
