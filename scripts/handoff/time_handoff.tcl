# Timing of one mode at one corner from the hand-off folder alone, as the chip team reads it
#
# Run by scripts/handoff/check_timing.py in the open static timer, one session per mode and corner. It reads
# the kit's Liberty of the corner, the hand-off's netlist, parasitics and standalone SDC, and prints each
# unconstrained endpoint, the worst slacks and those of each port group (scripts/handoff/port_groups.tcl) on
# lines that start with "handoff timing:". The worst paths go
# to a report of their own, so that the caller can fail the run on any other line of the log, such as a
# warning that an SDC object is not found.

source flow/pce/views.tcl

set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set paths $::env(HANDOFF_PATHS)

foreach file [corner_liberty $corner] {
  read_liberty $file
}
read_verilog $handoff_dir/pce.v
link_design pce
read_spef $handoff_dir/pce_$corner.spef
puts "handoff timing: reading $sdc"
read_sdc $sdc

# the objects that one check of check_setup lists, without its summary line
proc setup_check_listing {option summary} {
  sta::redirect_string_begin
  check_setup -verbose $option
  set report [sta::redirect_string_end]
  set names {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match $summary $name]} {
      lappend names $name
    }
  }
  return $names
}

# Each endpoint without a constraint. A scan data pin whose scan enable the mode holds at 0 is idle, as the
# layout's checks and the sign-off take it, and is listed apart.
foreach name [setup_check_listing -unconstrained_endpoints "Warning: There are *unconstrained endpoints*"] {
  if {[regexp {^(.*)/SCD$} $name -> instance]} {
    set enable [get_pins -quiet [string map {[ \\[ ] \\]} $instance]/SCE]
    if {[llength $enable] == 1 && [sta::pin_sim_logic_value $enable] eq "0"} {
      puts "handoff timing: idle $name"
      continue
    }
  }
  puts "handoff timing: unconstrained $name"
}

# Each register pin that more than one clock reaches: each mode carries one clock on each tree.
foreach name [setup_check_listing -multiple_clock "Warning: There are *multiple clocks*"] {
  puts "handoff timing: several clocks $name"
}

puts [format "handoff timing: %s %s setup %.3f hold %.3f" $mode $corner [worst_slack -max] [worst_slack -min]]

# the worst slacks of each port group of the SDC and of all paths, as the constraints' generator takes the
# block's own under the project's constraints
source scripts/handoff/port_groups.tcl
foreach group [handoff_group_slacks $sdc] {
  lassign $group label setup hold
  puts "handoff timing: $mode $corner group $label setup $setup hold $hold"
}
report_checks -path_delay max -digits 3 -format end -group_path_count 5 > $paths
report_checks -path_delay min -digits 3 -format end -group_path_count 5 >> $paths
