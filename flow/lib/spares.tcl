# Spare and revision cells

# the revision cells' name patterns, with any bit
proc revision_patterns {} {
  return [lmap pattern $::revision_cells { string map {%d *} $pattern }]
}

# every spare and revision cell
proc spare_cells {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[spare_named [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_named {name} {
  if {[string match spare_* $name]} {
    return 1
  }
  foreach pattern [revision_patterns] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# whether a pin of a spare cell is one that the scan stage connects
proc spare_scan_pin {inst pin} {
  return [expr {[string match spare_*_flop_* [$inst getName]] && $pin in $::spare_scan_pins}]
}

# the nets on a cell's signal pins, as pin and net name
proc spare_pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return $pins
}

# the pins on a net, sorted
proc spare_net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms PIN/[$bterm getName]
  }
  return [lsort $terms]
}

# nets whose every driver is a spare or revision tie
proc spare_tie_nets {} {
  set nets {}
  foreach inst [spare_cells] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# the root of the clock tree that reaches a pin, by name
proc spare_clock_root {iterm} {
  set root [clock_root $iterm]
  if {$root eq "NULL"} {
    return -
  }
  return [expr {[$root getTypeName] eq "dbBTerm" ? "PIN/[$root getName]" : [$root getName]}]
}

# The pin that drives a net through buffers, inverter pairs and delay cells, which stays when the repairs
# buffer the net; an odd count of inverters marks it with a leading "!".
proc spare_net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "-"
    }
    set sign [expr {$inverted ? "!" : ""}]
    if {[$driver getTypeName] ne "dbITerm"} {
      return ${sign}PIN/[$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return $sign[$inst getName]/[[$driver getMTerm] getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "spares: [$net getName] is fed through over 64 buffers"
}

# write every spare and revision cell, its place, pins and tie nets, into a stage's folder
proc record_spares {stage} {
  file mkdir $::build_dir/$stage
  set channel [open $::build_dir/$stage/spares.txt w]
  foreach inst [spare_cells] {
    lassign [$inst getLocation] x y
    puts $channel [list cell [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
      [$inst getPlacementStatus]]
    foreach {pin net} [spare_pin_nets $inst] {
      puts $channel [list pin [$inst getName]/$pin $net]
    }
    if {$stage ne "floorplan" && [string match spare_*_flop_* [$inst getName]]} {
      puts $channel [list tree [$inst getName] [spare_clock_root [$inst findITerm CLK]]]
      foreach pin $::spare_scan_pins {
        set net [[$inst findITerm $pin] getNet]
        puts $channel [list source [$inst getName]/$pin [expr {$net eq "NULL" ? "-" : [spare_net_source $net]}]]
      }
    }
  }
  foreach net [spare_tie_nets] {
    puts $channel [list net [$net getName] {*}[spare_net_terms $net]]
  }
  close $channel
}

# a stage's record as a dict of lines keyed by kind and name
proc read_spare_record {stage} {
  set path $::build_dir/$stage/spares.txt
  if {![file exists $path]} {
    error "spares: no record $path"
  }
  set record [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set kind [lindex $line 0]
    set value [expr {$kind in {pin tree source} ? [lindex $line 2] : [lrange $line 2 end]}]
    dict set record $kind [lindex $line 1] $value
  }
  close $channel
  return $record
}

# Compare the spare and revision cells with the floorplan's record, and stop at the first difference. The
# spare flops' scan and clock pins are compared with the scan stage's record instead: each must stay on a
# net that the same pin drives through the buffers that the repairs may add, and the clock on a net of the
# same tree.
proc check_spares {stage} {
  set floorplan [read_spare_record floorplan]
  set scan [expr {$stage eq "floorplan" ? {} : [read_spare_record scan]}]
  set seen 0
  foreach inst [spare_cells] {
    set name [$inst getName]
    if {![dict exists $floorplan cell $name]} {
      error "spares: $stage: $name is not a cell of the floorplan's record"
    }
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne [dict get $floorplan cell $name]} {
      error "spares: $stage: $name is $now, not [dict get $floorplan cell $name]"
    }
    if {![$inst isDoNotTouch]} {
      error "spares: $stage: $name is not dont_touch"
    }
    foreach {pin net} [spare_pin_nets $inst] {
      if {$stage eq "floorplan" || ![spare_scan_pin $inst $pin]} {
        set want [dict get $floorplan pin $name/$pin]
        if {$net ne $want} {
          error "spares: $stage: $name/$pin is on $net, not $want"
        }
        continue
      }
      if {$net eq "-"} {
        error "spares: $stage: $name/$pin is not connected"
      }
      if {$pin eq "CLK"} {
        set root [spare_clock_root [$inst findITerm CLK]]
        if {$root ne [dict get $scan tree $name]} {
          error "spares: $stage: $name/CLK is on $net in the tree of $root, not of [dict get $scan tree $name]"
        }
        continue
      }
      set source [spare_net_source [[$inst findITerm $pin] getNet]]
      if {$source ne [dict get $scan source $name/$pin]} {
        error "spares: $stage: $name/$pin is on $net, driven from $source, not [dict get $scan source $name/$pin]"
      }
    }
    incr seen
  }
  if {$seen != [llength [dict get $floorplan cell]] / 2} {
    error "spares: $stage: found $seen of the floorplan's [expr {[llength [dict get $floorplan cell]] / 2}] cells"
  }
  set nets 0
  if {[dict exists $floorplan net]} {
    dict for {name terms} [dict get $floorplan net] {
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        error "spares: $stage: the tie net $name is gone"
      }
      if {[spare_net_terms $net] ne $terms} {
        error "spares: $stage: $name connects [spare_net_terms $net], not $terms"
      }
      if {![$net isDoNotTouch]} {
        error "spares: $stage: the tie net $name is not dont_touch"
      }
      incr nets
    }
  }
  puts "spares: $stage: $seen cells and $nets tie nets as the floorplan placed and wired them"
}

# how far the flops lie from the nearest cluster's ties
proc report_spare_reach {stage} {
  set centres [lmap inst [instances_named spare_*_tielo] { centre_of $inst }]
  set farthest 0
  set beyond 0
  foreach inst [[block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [centre_of $inst] x y
    set distance [um [tcl::mathfunc::min {*}[lmap centre $centres {
      expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}
    }]]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $::spare_reach} {
      incr beyond
    }
  }
  puts [format "spares: %s: every scan flop within %.1f um of a cluster's ties, %d beyond %.0f um" $stage \
    $farthest $beyond $::spare_reach]
}

# the target registers' flops, keyed by register, each a list in bit order
proc spare_target_flops {} {
  set by_name [dict create]
  foreach inst [[block] getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      dict set by_name [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
    }
  }
  set registers [dict create]
  foreach {register pattern bits} $::spare_targets {
    lassign $bits low high
    set flops {}
    for {set bit $low} {$bit <= $high} {incr bit} {
      if {![dict exists $by_name "$pattern\[$bit\]"]} {
        error "spares: the target $register has no flop $pattern\[$bit\]"
      }
      lappend flops [dict get $by_name "$pattern\[$bit\]"]
    }
    dict set registers $register $flops
  }
  return $registers
}

# each placed cluster's cells, as cell name and origin
proc spare_clusters_placed {} {
  set clusters [dict create]
  foreach inst [instances_named spare_*] {
    if {[regexp {^(spare_\d+)_(.*)$} [$inst getName] -> cluster name]} {
      dict set clusters $cluster $name [$inst getLocation]
    }
  }
  return $clusters
}

# Find a free option for a flop among those it reaches, moving the flops that hold a full option on to
# others where they can go (one augmenting path of a matching in which an option serves up to limit flops).
proc spare_augment {flop reach limit used_name seen_name} {
  upvar 1 $used_name used $seen_name seen
  foreach option [dict get $reach $flop] {
    if {[dict exists $seen $option]} {
      continue
    }
    dict set seen $option 1
    set holders [expr {[dict exists $used $option] ? [dict get $used $option] : {}}]
    if {[llength $holders] < $limit} {
      dict lappend used $option $flop
      return 1
    }
    foreach holder $holders {
      if {[spare_augment $holder $reach $limit used seen]} {
        set rest [lsearch -all -inline -not -exact [dict get $used $option] $holder]
        dict set used $option [linsert $rest end $flop]
        return 1
      }
    }
  }
  return 0
}

# the flops that a largest matching serves
proc spare_match {reach limit} {
  set used [dict create]
  foreach flop [dict keys $reach] {
    set seen [dict create]
    spare_augment $flop $reach $limit used seen
  }
  return [concat {*}[dict values $used]]
}

# whether a cell's origin lies within reach of every point given
proc spare_within {origin points reach} {
  lassign $origin x y
  foreach point $points {
    lassign $point px py
    if {abs($x - $px) + abs($y - $py) > $reach} {
      return 0
    }
  }
  return 1
}

# What the clusters offer a register's flops (origins in database units): the bits of a clear and the
# flops that a buffer can serve, each by a largest matching, the fewest bit forms and buffers within
# reach of any one flop, the clusters within reach and the flops left short.
proc spare_capacity {positions clusters} {
  set reach [dbu $::spare_capacity_reach]
  set bit_reach [dict create]
  set buffer_reach [dict create]
  set near_clusters {}
  set index 0
  foreach position $positions {
    set bits {}
    set buffers {}
    dict for {cluster cells} $clusters {
      set form_index 0
      foreach form $::spare_bit_forms {
        set near 1
        foreach cell $form {
          if {![spare_within [dict get $cells $cell] $position $reach]} {
            set near 0
            break
          }
        }
        if {$near} {
          lappend bits $cluster/$form_index
          lappend near_clusters $cluster
        }
        incr form_index
      }
      if {[spare_within [dict get $cells $::spare_clear_buffer] $position $reach]} {
        lappend buffers $cluster
        lappend near_clusters $cluster
      }
    }
    dict set bit_reach $index $bits
    dict set buffer_reach $index $buffers
    incr index
  }
  set with_bit [spare_match $bit_reach 1]
  set with_buffer [spare_match $buffer_reach $::spare_buffer_loads]
  set short {}
  for {set flop 0} {$flop < [llength $positions]} {incr flop} {
    if {$flop ni $with_bit || $flop ni $with_buffer} {
      lappend short $flop
    }
  }
  return [dict create flops [llength $positions] bits [llength $with_bit] buffered [llength $with_buffer] \
    fewest_forms [tcl::mathfunc::min {*}[lmap {flop options} $bit_reach { llength $options }]] \
    fewest_buffers [tcl::mathfunc::min {*}[lmap {flop options} $buffer_reach { llength $options }]] \
    clusters [llength [lsort -unique $near_clusters]] short $short]
}

# Report each target register's capacity into the log and the stage's folder, from the flops' places in
# the database or from the positions given, keyed by register.
proc report_spare_capacity {stage {positions {}}} {
  set clusters [spare_clusters_placed]
  if {![dict size $clusters]} {
    error "spares: $stage: no clusters to measure"
  }
  if {![dict size $positions]} {
    dict for {register flops} [spare_target_flops] {
      dict set positions $register [lmap inst $flops { list [$inst getLocation] }]
    }
  }
  file mkdir $::build_dir/$stage
  set channel [open $::build_dir/$stage/spare_capacity.txt w]
  puts $channel [format "%-16s %5s %5s %8s %12s %14s %8s" register flops bits buffered fewest_forms fewest_buffers \
    clusters]
  set worst {}
  dict for {register places} $positions {
    set result [spare_capacity $places $clusters]
    set figures [lmap key {flops bits buffered fewest_forms fewest_buffers clusters} { dict get $result $key }]
    lassign $figures flops bits buffered forms buffers near
    puts $channel [format "%-16s %5d %5d %8d %12d %14d %8d" $register {*}$figures]
    puts [format "spares: %s: %s, %d of %d bits, %d buffered, each flop %d forms and %d buffers within reach\
      at least, %d clusters" $stage $register $bits $flops $buffered $forms $buffers $near]
    set rank [list [expr {min($bits, $buffered)}] $forms $buffers]
    if {![llength $worst] || [spare_rank_below $rank [lindex $worst 1]]} {
      set worst [list $register $rank]
    }
  }
  puts $channel "worst: [lindex $worst 0], [lindex $worst 1 0] bits served with a buffer"
  close $channel
  puts "spares: $stage: worst register [lindex $worst 0], [lindex $worst 1 0] bits served with a buffer,\
    [lindex $worst 1 1] forms within reach of its worst flop"
}

# whether one rank list falls below another, element by element
proc spare_rank_below {rank other} {
  foreach value $rank than $other {
    if {$value != $than} {
      return [expr {$value < $than}]
    }
  }
  return 0
}
