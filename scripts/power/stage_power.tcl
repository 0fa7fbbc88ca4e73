# Power of a saved stage by class

source flow/pce/setup.tcl
source flow/lib/stage.tcl
foreach name {POWER_STAGE POWER_NETS POWER_OUT PCE_WIDE_PERIOD SIGNOFF_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "stage_power: $name is not set"
  }
}
set_thread_count $::env(PCE_THREADS)
set stage $::env(POWER_STAGE)
set out $::env(POWER_OUT)
file mkdir $out

# Read the stage at the typical corner in WIDE, with the trees as built and the wires of its global routes.
open_stage $stage typ
set clock_tree_built 1
source $::env(SIGNOFF_HOME)/sdc.tcl
read_sdc $mode_sdc(WIDE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "stage_power: $stage in WIDE at the typical corner, clk_wide at $::env(PCE_WIDE_PERIOD) ns"

# Annotate every pin of each simulated net with the net's transitions and time at 1. A net that the
# netlist lacks is counted, and more than one in a hundred stops the run.
set handle [open $::env(POWER_NETS)]
set annotated 0
set missing 0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name density duty
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    incr missing
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  incr annotated
}
close $handle
puts "stage_power: $annotated nets annotated, $missing of the simulation's nets not in the netlist"
if {$missing * 100 > $annotated} {
  error "stage_power: over 1% of the simulated nets are missing from the netlist"
}

# classes, each instance in the first that takes it
set classes {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[string match spare_* $name]} {
    set class spares
  } elseif {[string match RM_IHPSG13_* $master]} {
    set class SRAMs
  } elseif {[string match u_clock_entry.* $name] || [string match clkbuf_* $name]
            || [string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
    set class "clock tree"
  } elseif {[get_property [get_lib_cells -of_objects $inst] is_sequential]} {
    set class registers
  } else {
    set class combinational
  }
  dict lappend classes $class $inst
}

# each class's total from the instance report
set table [open $out/classes.txt w]
puts $table "class\tinstances\tpower_mw"
set total 0.0
foreach class {"clock tree" registers combinational SRAMs spares} {
  set insts [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]
  set power 0.0
  if {[llength $insts]} {
    set text ""
    tee -variable text -quiet [list report_power -instances $insts -format json -digits 6]
    foreach {- value} [regexp -all -inline {"total": ([-+0-9.eE]+)} $text] {
      set power [expr {$power + $value}]
    }
  }
  set total [expr {$total + $power}]
  puts $table [format "%s\t%d\t%.3f" $class [llength $insts] [expr {1e3 * $power}]]
  puts [format "stage_power: %-14s %6d instances %8.3f mW" $class [llength $insts] [expr {1e3 * $power}]]
}
puts $table [format "total\t%d\t%.3f" [llength [get_cells *]] [expr {1e3 * $total}]]
close $table
puts [format "stage_power: total %.3f mW" [expr {1e3 * $total}]]

# the timer's own groups, for comparison
report_power > $out/groups.txt
