# Endpoints that each timing exception of a mode matches
#
# Reads the kit's slow Liberty, a netlist and one mode's SDC. The SDC's
# set_max_delay and set_false_path commands are recorded and not applied, so
# that every path they name stays an ordinary timed path; each recorded
# exception's -from, -through and -to then go to the timer as a path query, and
# the endpoints of the paths found are counted (each endpoint once, the worst
# path to it). A false path for hold alone is counted on hold paths. Writes one
# line per exception: file, line, count and the command as written.
#
# Environment: MATCH_NETLIST, MATCH_SDC, MATCH_OUT, SIGNOFF_HOME (the SDC helper),
# FLOW_HOME and PDK_ROOT (the views).

foreach name {MATCH_NETLIST MATCH_SDC MATCH_OUT SIGNOFF_HOME FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "exception_matches: $name is not set"
  }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(MATCH_NETLIST)
link_design pce

# record the exceptions with the file and line that wrote them
set exceptions {}
set sdc_folder [file normalize [file dirname $::env(MATCH_SDC)]]
foreach command {set_max_delay set_false_path} {
  proc ::$command {args} [format {
    set frame [info frame -1]
    set where "?"
    if {[dict get $frame type] eq "source"} {
      set where "[file tail [dict get $frame file]]:[dict get $frame line]"
    }
    lappend ::exceptions [list %s $args $where]
  } $command]
}
set clock_tree_built 1
source $::env(SIGNOFF_HOME)/sdc.tcl
read_sdc $::env(MATCH_SDC)
set_propagated_clock [all_clocks]
if {![llength $exceptions]} {
  error "exception_matches: $::env(MATCH_SDC) holds no exception"
}

# an argument as names: objects by their names, anything else as written
proc names_of {word} {
  set names {}
  foreach item $word {
    if {[catch {get_full_name $item} name] && [catch {get_name $item} name]} {
      set name $item
    }
    lappend names $name
  }
  return [expr {[llength $names] == 1 ? [lindex $names 0] : "{[join $names { }]}"}]
}

set out [open $::env(MATCH_OUT) w]
puts $out "# file:line | endpoints matched | command"
foreach item $exceptions {
  lassign $item command arguments where
  set query {}
  set delay max
  set skip 0
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -from - -to - -through {
        lappend query $word [lindex $arguments [incr i]]
      }
      -hold {
        set delay min
      }
      -setup - -ignore_clock_latency {
      }
      default {
        # the delay value of set_max_delay
        if {![string is double -strict $word]} {
          error "exception_matches: $where: cannot read $word in $command"
        }
      }
    }
  }
  # the asynchronous inputs have no input delay, so their paths are found as unconstrained ones
  set paths [find_timing_paths {*}$query -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -unconstrained]
  set ends {}
  foreach path $paths {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  puts $out [format "%s | %d | %s %s" $where [dict size $ends] $command [join [lmap word $arguments {names_of $word}] " "]]
}
close $out
puts "exception_matches: [llength $exceptions] exceptions of $::env(MATCH_SDC) written to $::env(MATCH_OUT)"
