# pce metal-only change, spliced layout

source flow/pce/setup.tcl
source flow/lib/stage.tcl
set_thread_count $::env(PCE_THREADS)
set eco_dir $::env(ECO_DIR)

read_views
read_def $eco_dir/spliced.def

# the layout tool's own wiring check, wiring_faults
source $::env(ECO_HOOKS)

# the changed nets, from the routing session's list
set lists [open $eco_dir/nets.txt]
set changed {}
set routed {}
foreach line [split [read $lists] "\n"] {
  if {[regexp {^(routed|pad) (\S+)$} $line -> kind name]} {
    lappend changed $name
    if {$kind eq "routed"} {
      lappend routed $name
    }
  }
}
close $lists

# the router's checker round each changed net, a micron beyond its wires
set margin [dbu 1.0]
set markers 0
foreach net_name $changed {
  set net [[block] findNet $net_name]
  set boxes {}
  if {[$net getWire] ne "NULL"} {
    lappend boxes [[$net getWire] getBBox]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    puts "metal_eco_check: $net_name has no wire"
    continue
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
    [expr {$y1 + $margin}]] -output_file $eco_dir/check_drc.rpt
  set found [[[block] findMarkerCategory DRC] getMarkerCount]
  puts "metal_eco_check: $net_name, [um [expr {$x1 - $x0}]] by [um [expr {$y1 - $y0}]] um, $found markers"
  incr markers $found
}

# antennas on the changed nets
set antennas 0
foreach net_name $changed {
  incr antennas [check_antennas -net $net_name -report_file $eco_dir/check_antenna.rpt]
}

# opens, dead ends and rings of the routed nets; a pad is a dead end by design
set faults [wiring_faults $routed]
foreach fault $faults {
  puts "metal_eco_check: $fault"
}
set wiring [llength $faults]

puts "metal_eco_check: [llength $changed] changed nets, $markers markers, $antennas antenna violations,\
  $wiring wiring faults"
if {$markers || $antennas || $wiring} {
  error "metal_eco_check: the spliced layout breaks the rules"
}

# netlist without fill
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $eco_dir/pce.v
