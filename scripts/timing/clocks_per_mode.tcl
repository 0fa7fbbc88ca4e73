# Register pins that several clocks reach, in one mode
#
# The timer's check traces clocks through cells whatever the constants of case
# analysis, and in a session that holds several modes it reads one of them, so
# this runs one mode a session: the slow views, a netlist and the mode's SDC.
# Writes the pins it finds and a last line "clocks MODE N"; exits with an
# error if N is not 0, or if the check's text can't be read.
#
# Environment: CLOCKS_NETLIST, CLOCKS_MODE (WIDE, PREC, SHIFT or CAPTURE),
# CLOCKS_OUT, SIGNOFF_HOME (the SDC helper), FLOW_HOME and PDK_ROOT (the views).

foreach name {CLOCKS_NETLIST CLOCKS_MODE CLOCKS_OUT SIGNOFF_HOME FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clocks_per_mode: $name is not set"
  }
}
source flow/pce/views.tcl
foreach liberty [corner_liberty slow] {
  read_liberty $liberty
}
read_verilog $::env(CLOCKS_NETLIST)
link_design pce
set mode $::env(CLOCKS_MODE)
set clock_tree_built 1
source $::env(SIGNOFF_HOME)/sdc.tcl
read_sdc constraints/pce_[string tolower $mode].sdc
set_propagated_clock [all_clocks]

set text ""
sta::redirect_string_begin
check_setup -verbose -multiple_clock
set text [sta::redirect_string_end]
set count 0
if {[regexp {There (?:are|is) (\d+) register/latch pins? with multiple clocks} $text -> count]} {
} elseif {[string trim $text] ne ""} {
  error "clocks_per_mode: cannot read the check: [string range $text 0 200]"
}
set channel [open $::env(CLOCKS_OUT) w]
puts -nonewline $channel $text
puts $channel "clocks $mode $count"
close $channel
puts "clocks $mode $count register pins with several clocks in $::env(CLOCKS_NETLIST)"
if {$count != 0} {
  error "clocks_per_mode: $count register pins have several clocks in $mode"
}
