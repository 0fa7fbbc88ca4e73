# The worst hold paths of each mode at the fast corner, by class
#
# Reads the final layout's DEF, the fast corner's cell and SRAM Liberty and the
# parasitics that the sign-off extracted for that corner, and lists the 20 worst
# hold paths of one mode with the class of each: SRAM input, reset removal,
# scan shift, port, crossing or register to register. The classes decide the
# hold margins of the specification's timing budget.
#
# Environment: HOLD_MODE, HOLD_DEF (layout), HOLD_SPEF (fast corner parasitics),
# HOLD_OUT (folder for the tables), SIGNOFF_HOME (the SDC helper). One mode a
# session, since a port's delay with a reference pin can't be read twice.

source flow/pce/views.tcl
set path_count 20
# paths read to find the worst of every class, not only of the 20
set class_count 500
set mode $::env(HOLD_MODE)
set out $::env(HOLD_OUT)
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach liberty [corner_liberty fast] {
  read_liberty $liberty
}
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)

# the class of a path, from its two ends
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  if {[get_property $end is_port] || [get_property $start is_port]} {
    return port
  }
  set end_cell [get_cells -of_objects $end]
  set end_ref [get_property $end_cell ref_name]
  if {[string match RM_IHPSG13_* $end_ref]} {
    return "SRAM input"
  }
  set end_pin [get_property $end lib_pin_name]
  if {$end_pin eq "RESET_B"} {
    return "reset removal"
  }
  if {$end_pin eq "SCD"} {
    return "scan shift"
  }
  set start_clock [get_property [get_property $path startpoint_clock] full_name]
  set end_clock [get_property [get_property $path endpoint_clock] full_name]
  if {$start_clock ne $end_clock} {
    return crossing
  }
  return "register to register"
}

set summary [open $out/$mode.hold_classes.txt w]
set ::clock_tree_built 1
source $::env(SIGNOFF_HOME)/sdc.tcl
read_sdc constraints/pce_[string tolower $mode].sdc
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)
set paths [find_timing_paths -path_delay min -group_path_count $class_count -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path $paths {
  lappend rows [list [get_property $path slack] [path_class $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set rows [lsort -real -index 0 $rows]
if {[llength $rows] == 0} {
  error "hold_paths: no hold path found in $mode"
}
set table [open $out/$mode.hold_paths.txt w]
puts $table [format "%9s  %-22s %s" slack_ns class "startpoint -> endpoint"]
foreach row [lrange $rows 0 [expr {$path_count - 1}]] {
  puts $table [format "%9.3f  %-22s %s -> %s" {*}$row]
}
close $table

# per class: paths among the 20 worst, and the worst path of the class among all read
set worst [dict create]
set index 0
foreach row $rows {
  lassign $row slack class start end
  if {![dict exists $worst $class]} {
    dict set worst $class [list 0 $slack "$start -> $end"]
  }
  if {$index < $path_count} {
    dict set worst $class [lreplace [dict get $worst $class] 0 0 [expr {[lindex [dict get $worst $class] 0] + 1}]]
  }
  incr index
}
dict for {class entry} $worst {
  puts $summary [format "%-8s %-22s %3d %9.3f  %s" $mode $class {*}$entry]
}
puts "hold_paths: $mode, [llength $rows] paths, worst [format %.3f [lindex $rows 0 0]] ns"
close $summary
