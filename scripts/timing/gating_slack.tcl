# Clock-gating slack, in one mode

# The enable of every clock gate is timed to the gate's own clock pin, which the
# tree reaches earlier than the flops behind it. This runs one mode a session at
# the slow corner on the final netlist and the sign-off's slow extraction, lists
# each gate's worst setup and hold slack at its enable pin, and ends with
# "gating MODE setup S hold H gates N". It exits with an error if a gate has no
# timed enable path or a slack is negative.
#
# Environment: GATING_NETLIST, GATING_SPEF, GATING_MODE (WIDE or PREC),
# GATING_CORNER (slow or fast), GATING_OUT, SIGNOFF_HOME (the SDC helper),
# FLOW_HOME and PDK_ROOT (the views).

foreach name {GATING_NETLIST GATING_SPEF GATING_MODE GATING_CORNER GATING_OUT SIGNOFF_HOME FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "gating_slack: $name is not set"
  }
}
source flow/pce/views.tcl

# read the corner, the netlist and its extraction
foreach liberty [corner_liberty $::env(GATING_CORNER)] {
  read_liberty $liberty
}
read_verilog $::env(GATING_NETLIST)
link_design pce
read_spef $::env(GATING_SPEF)
set mode $::env(GATING_MODE)
set clock_tree_built 1
source $::env(SIGNOFF_HOME)/sdc.tcl
read_sdc constraints/pce_[string tolower $mode].sdc
set_propagated_clock [all_clocks]
puts "gating: $mode at the $::env(GATING_CORNER) corner, $::env(GATING_NETLIST)"

# time each gate's enable pin
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
if {[llength $gates] == 0} {
  error "gating_slack: the netlist has no clock gate"
}
set channel [open $::env(GATING_OUT) w]
puts $channel "gate\tsetup_ns\thold_ns"
set worst_setup 1e9
set worst_hold 1e9
set untimed {}
foreach gate $gates {
  set name [get_full_name $gate]
  set pin [get_pins $name/GATE]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
    lappend untimed $name
    continue
  }
  puts $channel [format "%s\t%.3f\t%.3f" $name $setup $hold]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
puts $channel [format "gating %s setup %.3f hold %.3f gates %d" $mode $worst_setup $worst_hold [llength $gates]]
close $channel

# show the worst enable path
report_checks -path_delay max -to [get_pins -of_objects $gates -filter "name == GATE"] -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 3
puts [format "gating %s setup %.3f hold %.3f gates %d" $mode $worst_setup $worst_hold [llength $gates]]
if {[llength $untimed] > 0} {
  error "gating_slack: [llength $untimed] gates have no timed enable, first [lindex $untimed 0]"
}
if {$worst_setup < 0 || $worst_hold < 0} {
  error "gating_slack: negative slack at a gate's enable in $mode"
}
