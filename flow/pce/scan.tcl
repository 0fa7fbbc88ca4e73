# pce scan insertion

source flow/pce/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
set_thread_count $::env(PCE_THREADS)

open_stage floorplan

# swap every flop but the clock entry's for its scan twin
set twins [dict create {*}$scan_twins]
set swapped 0
set kept {}
set swaps {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  if {[matches_any $inst $scan_exempt]} {
    lappend kept [$inst getName]
    continue
  }
  lappend swaps $inst
}

# put each in place of its flop
foreach inst $swaps {
  replace_master $inst [dict get $twins [[$inst getMaster] getName]]
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] kept: [join $kept { }]"

# supplies of the scan flops
global_connect

# no plain flop may remain outside the clock entry
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] && [lsearch -exact $kept [$inst getName]] < 0} {
    error "scan: [$inst getName] is a $master without a scan twin"
  }
}

# first placement, for stitching by location
global_placement -density $place_density -skip_io

# the flops that may lend a spare flop their tree, and each tree's resets by use
set neighbours {}
set resets [dict create]
foreach inst [[block] getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq "NULL" || [$root getTypeName] ne "dbInst"} {
    continue
  }
  lassign [centre_of $inst] x y
  lappend neighbours [list $x $y [$root getName]]
  set reset [[$inst findITerm RESET_B] getNet]
  set driver [driver_of $reset]
  if {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"
      && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    dict incr resets "[$root getName] [$reset getName]"
  }
}

# each tree's clock net, and its reset: the net from logic, neither a tie nor a port, that most of its flops use
set tree_clock [dict create]
set tree_reset [dict create]
foreach root [lsort -unique [lmap neighbour $neighbours { lindex $neighbour 2 }]] {
  dict set tree_clock $root [root_net [[block] findInst $root]]
  set most 0
  dict for {key count} $resets {
    lassign $key tree net
    if {$tree eq $root && $count > $most} {
      dict set tree_reset $root [[block] findNet $net]
      set most $count
    }
  }
  if {!$most} {
    error "scan: no flop of the tree at $root has a reset from logic"
  }
}

# Give each cluster's spare flops the tree of the nearest flop, and that tree's reset. Where flops of the
# other tree lie within reach too, the second spare flop takes that tree.
set reach [dbu $spare_reach]
set taken [dict create]
foreach first [instances_named spare_*_flop_0] {
  set prefix [string range [$first getName] 0 end-7]
  lassign [centre_of [[block] findInst ${prefix}_tielo]] cx cy
  set nearest [dict create]
  foreach neighbour $neighbours {
    lassign $neighbour x y root
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {![dict exists $nearest $root] || $distance < [dict get $nearest $root]} {
      dict set nearest $root $distance
    }
  }
  set trees [lsort -real -stride 2 -index 1 $nearest]
  set chosen [list [lindex $trees 0] [lindex $trees 0]]
  if {[llength $trees] > 2 && [lindex $trees 3] <= $reach} {
    lset chosen 1 [lindex $trees 2]
  }
  foreach flop [list ${prefix}_flop_0 ${prefix}_flop_1] root $chosen {
    set inst [[block] findInst $flop]
    $inst setDoNotTouch 0
    [$inst findITerm CLK] connect [dict get $tree_clock $root]
    [$inst findITerm RESET_B] connect [dict get $tree_reset $root]
    dict incr taken $root
  }
}
dict for {root count} $taken {
  puts "scan: $count spare flops on [[dict get $tree_clock $root] getName] of the tree at $root, reset by\
    [[dict get $tree_reset $root] getName]"
}

# sort the scan flops by the tree that clocks them
set fabric {}
set core {}
set roots [dict create]
foreach inst [[block] getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq "NULL" || [$root getTypeName] ne "dbInst"} {
    error "scan: [$inst getName] has no clock mux at the root of its tree"
  }
  if {![dict exists $roots [$root getName]]} {
    # the fabric tree starts at a mux whose A0 comes from clk_fab, the core tree at the entry's last NAND stage
    set a0 [$root findITerm A0]
    if {$a0 ne "NULL" && [source_port [$a0 getNet]] eq $fabric_clock_port} {
      dict set roots [$root getName] fabric
    } elseif {[$root getName] eq $core_tree_root} {
      dict set roots [$root getName] core
    } else {
      error "scan: [$inst getName] is clocked from [$root getName], the root of neither tree"
    }
    puts "scan: tree root [$root getName] is the [dict get $roots [$root getName]] tree"
  }
  if {[dict get $roots [$root getName]] eq "fabric"} {
    lappend fabric $inst
  } else {
    lappend core $inst
  }
}
if {[llength [dict keys $roots]] != 2} {
  error "scan: found [llength [dict keys $roots]] clock trees, not a core and a fabric tree"
}
set total [expr {[llength $fabric] + [llength $core]}]
puts "scan: [llength $fabric] fabric flops, [llength $core] core flops"

# cut serpentine orders into chains: the fabric flops head chain 0, the core flops fill the rest
set strip [dbu $scan_strip]
set fabric_order [serpentine $fabric $strip]
set core_order [serpentine $core $strip]
set target [expr {double($total) / $scan_chains}]
set fabric_chains [expr {int(floor([llength $fabric] / $target))}]
set chains {}
set at 0
for {set i 0} {$i < $fabric_chains} {incr i} {
  set end [expr {round(($i + 1) * $target) - 1}]
  lappend chains [lrange $fabric_order $at $end]
  set at [expr {$end + 1}]
}
set mixed [lrange $fabric_order $at end]
set at 0
for {set i $fabric_chains} {$i < $scan_chains} {incr i} {
  set size [expr {round(($i + 1) * $target) - round($i * $target)}]
  if {$i == $fabric_chains} {
    set size [expr {$size - [llength $mixed]}]
  }
  set end [expr {$i == $scan_chains - 1 ? [llength $core_order] - 1 : $at + $size - 1}]
  lappend chains [lrange $core_order $at $end]
  set at [expr {$end + 1}]
}
set lockup_chain $fabric_chains

# End no chain on a synchronizer's first stage or a spare flop, and start none on a spare flop. The
# repairs cannot buffer a scan port whose net reaches a dont_touch flop.
for {set i 0} {$i < $scan_chains} {incr i} {
  set chain [lindex $chains $i]
  set last [expr {[llength $chain] - 1}]
  set k $last
  while {$k > 0 && [matches_any [lindex $chain $k] [concat $sync_first_stages spare_*]]} {
    incr k -1
  }
  if {$k != $last} {
    set tail [lindex $chain $k]
    set chain [lreplace $chain $k $k]
    lappend chain $tail
    lset chains $i $chain
  }
}

# bring a chain's first flop that is not a spare to its head
proc spare_head_moved {chain} {
  set k 0
  while {$k < [llength $chain] - 1 && [string match spare_* [[lindex $chain $k] getName]]} {
    incr k
  }
  return [concat [list [lindex $chain $k]] [lreplace $chain $k $k]]
}
for {set i 0} {$i < $scan_chains} {incr i} {
  if {$i != $lockup_chain || ![llength $mixed]} {
    lset chains $i [spare_head_moved [lindex $chains $i]]
  }
}
if {[llength $mixed]} {
  set mixed [spare_head_moved $mixed]
}

# tie for the lockup latch's reset
set tie_pin [output_of [new_inst sg13g2_tiehi scan_lockup_tie 0 0]]
set tie_net [new_net scan_lockup_high]
$tie_pin connect $tie_net

# stitch each chain from scan_in[i] to scan_out[i]
set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
file mkdir $build_dir/scan
set report [open $build_dir/scan/chains.txt w]
for {set i 0} {$i < $scan_chains} {incr i} {
  set chain [lindex $chains $i]
  set net [[[block] findBTerm "scan_in\[$i\]"] getNet]
  if {$i == $lockup_chain} {
    set chain [concat $mixed $chain]
  }
  puts $report "chain $i length [llength $chain]"
  set previous ""
  foreach inst $chain {
    if {$i == $lockup_chain && $previous ne "" && [lsearch -exact $mixed $previous] >= 0
        && [lsearch -exact $mixed $inst] < 0} {

      # hold the fabric's last bit for half a cycle of its own clock before the core tree takes it
      lassign [centre_of $inst] x y
      set latch [new_inst $lockup_latch scan_lockup_$i $x $y]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      set net [new_net scan_lockup_out_$i]
      [$latch findITerm Q] connect $net
      [$tie_pin getInst] setLocation $x $y
      puts $report "  lockup [$latch getName]"
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [net_of_output [$inst findITerm Q] [$inst getName]_q]
    puts $report "  [$inst getName]"
    set previous $inst
  }
  set port_net [free_output_port [[block] findBTerm "scan_out\[$i\]"]]
  set port [[block] findBTerm "scan_out\[$i\]"]
  $port disconnect
  if {[$port_net getITermCount] == 0 && [$port_net getBTermCount] == 0} {
    odb::dbNet_destroy $port_net
  }
  $port connect $net
  puts [format "scan: chain %d holds %d flops, from scan_in\[%d\] to scan_out\[%d\]" \
    $i [llength $chain] $i $i]
}
close $report

# chain lengths within the allowed spread
set lengths [lmap chain $chains { llength $chain }]
lset lengths $lockup_chain [expr {[lindex $lengths $lockup_chain] + [llength $mixed]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: chain lengths $lengths"
if {$longest > (1.0 + $scan_balance) * $shortest} {
  error "scan: chains of $shortest to $longest flops differ by over [expr {100 * $scan_balance}]%"
}

# scan enable tree
buffer_tree $scan_enable_port $scan_enable_buffer $scan_enable_fanout scan_enable_tree

# supplies of the new cells
global_connect

# keep the spare flops from here on, with their scan and clock pins as this stage left them
foreach inst [instances_named spare_*_flop_*] {
  $inst setDoNotTouch 1
}
record_spares scan
check_spares scan

save_stage scan
