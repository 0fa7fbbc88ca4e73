# Setup paths of a saved stage by class, in one mode

source flow/pce/setup.tcl
source flow/lib/stage.tcl
foreach name {GRADE_STAGE GRADE_MODE GRADE_OUT PCE_WIDE_PERIOD SIGNOFF_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grade_paths: $name is not set"
  }
}
set_thread_count $::env(PCE_THREADS)
set mode $::env(GRADE_MODE)
set period $::env(PCE_WIDE_PERIOD)
set out $::env(GRADE_OUT)
file mkdir $out

# Read the stage at the slow corner and one mode's committed constraints alone,
# without the layout's hold margins at the SRAMs. Port budgets count from the
# trees' mean arrival, so the SDC is read as once the trees stand.
open_stage $::env(GRADE_STAGE)
set clock_tree_built 1
source $::env(SIGNOFF_HOME)/sdc.tcl
read_sdc $mode_sdc($mode)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "grade_paths: $::env(GRADE_STAGE) in $mode, clk_wide at $period ns, wires from the global routes"

# paths within 5% of the fastest grade's period count as near, at every grade; the long-delay derivative
# is offered at 120 MHz alone
set fastest_period 6.944
if {[info exists ::env(PCE_VARIANT)] && $::env(PCE_VARIANT) eq "long"} {
  set fastest_period 8.333
}
set near_limit [expr {0.05 * $fastest_period}]

# Classes in the order that claims a path, each with the options that find its
# paths. The clock gates' enables come first, so that a gate's enable is never
# counted with the registers of its unit.
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_slgcp*" *] -filter "lib_pin_name == GATE"]
set classes [list \
  "delay line read" [list -from [get_cells {u_delay0.macro u_delay1.macro u_delay2.macro}]] \
  "sine table read" [list -from [get_cells u_sine.macro]] \
  "word gate enable" [list -to [get_pins -quiet u_config.u_response.g_word*.u_word_gate.u_cell/GATE]] \
  "gate enable" [list -to $gate_enables] \
  "sample input" [list -from [get_ports {smp_valid smp_frame*}]] \
  "range output" [list -to [get_ports smp_range*]] \
  "lane accumulate" [list -to [get_pins -quiet u_lanes.g_lane*.u_lane.g_slot*.ring_value*/D]] \
  "lane multiplier" [list -to [get_pins -quiet u_lanes.g_lane*.u_lane.u_multiplier.*/D]] \
  "biquad" [list -to [get_pins -quiet u_detector.u_biquad.*/D]] \
  "phase" [list -to [get_pins -quiet u_phase.*/D]] \
  "configuration" [list -to [get_pins -quiet u_config.*/D]] \
  "retire" [list -to [get_pins -quiet u_lanes.u_retire.*/D]] \
  "packet input" [list -from [get_ports pkt_*]] \
  "packet output" [list -to [get_ports pkt_*]] \
  "crossing" [list -path_group {{path delay}}] \
  "reset recovery" [list -path_group asynchronous] \
  "entry gating" [list -path_group {{gated clock}}] \
  "other" {} \
]

# a register's clock arrival at its clock pin, late for a launch and early for a capture
proc clock_arrival {pin edge} {
  set text ""
  tee -variable text -quiet [list report_arrival -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return "-"
  }
  return [expr {$edge eq "launch" ? $late : $early}]
}

# the clock pin that launches a path, none for a port
proc launch_pin {start} {
  if {[get_property $start is_port]} {
    return ""
  }
  set pins [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
  if {[llength $pins] < 2} {
    return $pins
  }

  # a two-port SRAM launches from the clock of the port that the path leaves
  set port [string index [get_property $start lib_pin_name] 0]
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] eq "${port}_CLK"} {
      return $pin
    }
  }
  return ""
}

# the figures of one path: slack, ends, cells, delay from the launch (clock-to-output included), wire, clock
# arrivals and distance
proc path_row {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set points [get_property $path points]
  set arrivals [lmap point $points { get_property $point arrival }]
  set cells 0.0
  for {set index 2} {$index < [llength $arrivals] - 1} {incr index 2} {
    set cells [expr {$cells + [lindex $arrivals $index] - [lindex $arrivals $index-1]}]
  }
  set wire [expr {[lindex $arrivals end] - [lindex $arrivals 0] - $cells}]
  set launch [launch_pin $start]
  set launch [expr {$launch eq "" ? "-" : [clock_arrival $launch launch]}]
  # A bound that leaves clock latency out times the path from 0 at the launching clock pin.
  set origin 0.0
  if {[get_property $start is_port]} {
    set origin [lindex $arrivals 0]
  } elseif {[string is double -strict $launch] && $launch <= [lindex $arrivals 0]} {
    set origin $launch
  }
  set capture [get_property $path endpoint_clock_pin]
  set distance -
  if {![get_property $start is_port] && ![get_property $end is_port]} {
    lassign [[[block] findInst [get_full_name [get_cells -of_objects $start]]] getLocation] x1 y1
    lassign [[[block] findInst [get_full_name [get_cells -of_objects $end]]] getLocation] x2 y2
    set distance [format %.0f [um [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]]
  }
  return [list [format %.3f [get_property $path slack]] [get_full_name $start] [get_full_name $end] \
    [expr {([llength $points] - 2) / 2}] [format %.3f [expr {[lindex $arrivals end] - $origin}]] [format %.3f $wire] \
    $launch [expr {$capture eq "" ? "-" : [clock_arrival $capture capture]}] $distance]
}

# the worst path of each class and its near paths; a class claims every endpoint that it reaches, and later
# classes leave them out
set columns {slack start end cells data_ns wire_ns launch_ns capture_ns distance_um}
set claimed [dict create]
set table [open $out/$mode.classes.txt w]
puts $table [join [list mode period class near {*}$columns] "\t"]
set near_table [open $out/$mode.near.txt w]
puts $near_table [join [list class {*}$columns] "\t"]
file delete $out/$mode.paths.rpt
foreach {class options} $classes {
  if {[lsearch -exact $options {}] >= 0} {
    error "grade_paths: the class $class names no pin of the netlist"
  }
  set worst ""
  set near 0
  foreach path [find_timing_paths -path_delay max {*}$options -group_path_count 100000 -endpoint_path_count 1 \
      -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $claimed $end]} {
      continue
    }
    dict set claimed $end $class
    if {$worst eq ""} {
      set worst $path
    }
    if {[get_property $path slack] < $near_limit} {
      puts $near_table [join [list $class {*}[path_row $path]] "\t"]
      incr near
    }
  }
  if {$worst eq ""} {
    puts "grade_paths: $class, no path in $mode"
    continue
  }
  puts $table [join [list $mode $period $class $near {*}[path_row $worst]] "\t"]
  puts "grade_paths: $class, worst [format %.3f [get_property $worst slack]] ns, $near near"

  # the worst path in full, with both clock paths
  set start [get_property $worst startpoint]
  set from [expr {[get_property $start is_port] ? $start : [get_cells -of_objects $start]}]
  set channel [open $out/$mode.paths.rpt a]
  puts $channel "class: $class"
  close $channel
  report_checks -path_delay max -from $from -to [get_property $worst endpoint] -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 >> $out/$mode.paths.rpt
}
close $table
close $near_table

# totals of the mode
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
set failing [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
set gating [get_property [lindex [find_timing_paths -path_delay max -to $gate_enables -sort_by_slack] 0] slack]
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $near_limit -sort_by_slack \
  -format end -digits 3 > $out/$mode.end.rpt
set summary [format "grade %s period %s setup %.3f tns %.3f failing %d hold %.3f gates %.3f" \
  $mode $period $setup $tns $failing $hold $gating]
set channel [open $out/$mode.summary.txt w]
puts $channel $summary
close $channel
puts $summary
