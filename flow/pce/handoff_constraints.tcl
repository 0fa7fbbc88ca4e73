# pce standalone constraints of one mode at one corner, for the hand-off
#
# Reads the mode's SDC of the project, with the port budget helper, on the final layout with the corner's
# libraries alone and the parasitics handed off for the corner. Every SDC command that the constraint files
# run is recorded as it runs, with its objects written back by name and the comments above it in its file.
# Port delays that count from a register's clock pin (the port budget helper's reference register, nearest the
# mean clock arrival) get that register's arrival at this corner as a plain number: the late one where the
# block's timer takes the late one, the early one where it takes the early one. The result sources no file.
# Then the block's own worst slack, over all and for each port group, goes to the log for the chip-side check.

source flow/pce/setup.tcl
source flow/lib/stage.tcl
set_thread_count $::env(PCE_THREADS)

set mode $::env(PCE_MODE)
set corner $::env(PCE_CORNER)
set handoff_dir $::env(PCE_HANDOFF)
set written $handoff_dir/constraints/[file rootname [file tail $mode_sdc($mode)]]_$corner.sdc
set generator flow/pce/handoff_constraints.tcl

# the SDC commands that are carried over; any other one stops the run, since it would be lost
set carried {
  create_clock set_clock_uncertainty set_timing_derate set_max_fanout set_case_analysis set_driving_cell
  set_load set_input_delay set_output_delay set_max_delay set_false_path set_disable_timing set_multicycle_path
}
set refused {
  create_generated_clock set_clock_groups set_clock_latency set_clock_transition set_propagated_clock
  set_min_delay set_input_transition set_max_transition
  set_max_capacitance set_sense set_clock_sense set_data_check group_path set_logic_zero set_logic_one
  set_logic_dc set_ideal_network set_min_pulse_width set_clock_gating_check set_drive set_fanout_load
  set_port_fanout_number set_resistance set_operating_conditions set_wire_load_model set_max_area
  set_min_capacitance set_max_dynamic_power set_max_leakage_power
}

# Read the final layout with this corner's libraries alone, so that no cell takes another corner's delays.
puts "handoff constraints $mode $corner: reading the final database"
open_stage final $corner
read_spef -name $corner $handoff_dir/pce_$corner.spef
set_mode $mode
define_scene $mode -mode $mode -liberty $::corner_lib_files($corner) -spef $corner

# Record each carried command when a constraint file runs it, not when the helper does.
set handoff_folder [file normalize [file dirname $mode_sdc($mode)]]
set handoff_records {}

# the file and line of the constraint file's command that called the caller of this, or nothing
proc constraint_line {} {
  set caller [info frame -2]
  if {[dict get $caller type] ne "source"} {
    return {}
  }
  set file [file normalize [dict get $caller file]]
  if {[file dirname $file] ne $::handoff_folder} {
    return {}
  }
  return [list $file [dict get $caller line]]
}

foreach command $carried {
  rename ::$command ::handoff_run_$command
  proc ::$command {args} [format {
    set at [constraint_line]
    if {[llength $at]} {
      lappend ::handoff_records [list %1$s $args {*}$at]
    }
    uplevel 1 [list ::handoff_run_%1$s {*}$args]
  } $command]
}
foreach command $refused {
  if {[info commands ::$command] ne ""} {
    rename ::$command ::handoff_run_$command
    proc ::$command {args} [format {
      if {[llength [constraint_line]]} {
        error "handoff constraints: %1$s is not carried into the standalone constraints"
      }
      uplevel 1 [list ::handoff_run_%1$s {*}$args]
    } $command]
  }
}

# run the project's constraints with port budgets counted from the trees
puts "handoff constraints $mode $corner: reading $mode_sdc($mode)"
set ::clock_tree_built 1
source $::env(SIGNOFF_HOME)/sdc.tcl
source $mode_sdc($mode)
set_propagated_clock [all_clocks]
if {![llength $handoff_records]} {
  error "handoff constraints: $mode_sdc($mode) ran no SDC command"
}

# objects by name; a handle's type is in its name
proc is_handle {word} {
  return [regexp {^_[0-9a-f]+_p_\w+$} $word]
}

proc handle_list {word} {
  if {[catch {llength $word} count] || $count == 0} {
    return 0
  }
  foreach item $word {
    if {![is_handle $item]} {
      return 0
    }
  }
  return 1
}

# a name in braces where it needs them
proc quoted {name} {
  return [expr {[regexp {^[\w./]+$} $name] ? $name : "{$name}"}]
}

# ports by name, whole buses as name[*], or the whole set of inputs or outputs
proc port_words {ports} {
  set names [lsort -unique [lmap port $ports { get_full_name $port }]]
  foreach {query words} {
    {all_inputs -no_clocks} {[all_inputs -no_clocks]}
    {all_outputs} {[all_outputs]}
    {all_inputs} {[all_inputs]}
  } {
    if {$names eq [lsort -unique [lmap port [{*}$query] { get_full_name $port }]]} {
      return $words
    }
  }
  set buses [dict create]
  set words {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    } else {
      lappend words $name
    }
  }
  dict for {base bits} $buses {
    set every [lmap port [get_ports -quiet "${base}\[*\]"] { get_full_name $port }]
    if {[llength $bits] == [llength $every]} {
      lappend words "${base}\[*\]"
    } else {
      foreach bit [lsort -integer $bits] {
        lappend words "${base}\[$bit\]"
      }
    }
  }
  return "\[get_ports [quoted [join $words { }]]\]"
}

# the words that find a list of objects again, checked against the objects themselves
proc object_words {handles} {
  set types [lsort -unique [lmap handle $handles { sta::object_type $handle }]]
  if {[llength $types] != 1} {
    error "handoff constraints: a list mixes objects of types [join $types {, }]"
  }
  switch -- $types {
    Port {
      set words [port_words $handles]
      set names [lmap port $handles { get_full_name $port }]
    }
    Pin {
      set names [lmap pin $handles { get_full_name $pin }]
      set words "\[get_pins [quoted [join $names { }]]\]"
    }
    Instance {
      set names [lmap cell $handles { get_full_name $cell }]
      set words "\[get_cells [quoted [join $names { }]]\]"
    }
    Clock {
      set names [lmap clock $handles { get_name $clock }]
      if {[lsort -unique $names] eq [lsort -unique [lmap clock [all_clocks] { get_name $clock }]]} {
        set words {[all_clocks]}
      } else {
        set words "\[get_clocks [quoted [join $names { }]]\]"
      }
    }
    default {
      error "handoff constraints: no way to name objects of type $types"
    }
  }
  set found [uplevel #0 [list subst $words]]
  set again [lmap object $found {
    expr {[sta::object_type $object] eq "Clock" ? [get_name $object] : [get_full_name $object]}
  }]
  if {[lsort -unique $again] ne [lsort -unique $names]} {
    error "handoff constraints: $words finds other objects than the constraints named"
  }
  return $words
}

# a number as the constraints meant it, without the trailing zeros of a computed period
proc number_word {word} {
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [regsub {\.$} [regsub {0+$} [format %.4f $word] ""] ""]
  }
  return $word
}

proc words_of {arguments} {
  set words {}
  foreach word $arguments {
    if {[handle_list $word]} {
      lappend words [object_words $word]
    } elseif {$word eq [current_design]} {
      lappend words {[current_design]}
    } else {
      lappend words [number_word $word]
    }
  }
  return [join $words " "]
}

# the mean clock arrival at a clock's registers, midway between early and late, as the project's budgets name it
proc mean_arrival {clock} {
  global mean
  if {![info exists mean($clock)]} {
    set mean($clock) [mean_clock_arrival $clock]
    if {$mean($clock) <= 0.0} {
      error "handoff constraints: $clock has no mean arrival at the registers"
    }
  }
  return $mean($clock)
}

# The clock's rising edge at a register's clock pin as the timer takes it, early (min) or late (max), with the
# constraints' derates, in ns.
proc reference_arrival {pin clock side} {
  global arrival
  set key [list [get_full_name $pin] $clock $side]
  if {![info exists arrival($key)]} {
    set times {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
    if {![llength $times]} {
      error "handoff constraints: $clock reaches [get_full_name $pin] with no propagated rising edge"
    }
    set arrival($key) [tcl::mathfunc::$side {*}$times]
  }
  return $arrival($key)
}

# Two timers that read the same netlist and parasitics differ by about a picosecond on a long path (0.8 ps in
# SHIFT at the slow corner on the layout of release 1.0), and the port budget helper may pick another register
# near the mean in another timer (0.4 ps later in PREC there). Each port delay moves by this much, in ns, toward
# the tighter check, so that a chip-side timer never reads more slack than the block's own timing.
set timer_margin 0.005

# A port delay that counts from a register's clock pin becomes the budget plus that pin's clock arrival for an
# input and the budget less it for an output. The timer takes the pin's late arrival for an input's -max delay
# and an output's -min delay, and its early arrival for an input's -min delay and an output's -max delay: the
# same arrival goes into the number. The margin then moves it toward the tighter check, up for -max and down for
# -min, and it is rounded on the same side to 0.1 ps. Returns the command as written, the budget, the clock,
# which arrival it took, and plus or less.
proc port_delay_words {command arguments} {
  set kept {}
  set clock ""
  set side ""
  set reference ""
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -reference_pin {
        set reference [lindex $arguments [incr i]]
        continue
      }
      -clock {
        set clock [lindex $arguments [incr i]]
        if {[handle_list $clock]} {
          set clock [get_name $clock]
        }
        lappend kept -clock $clock
        continue
      }
      -max - -min {
        set side [string range $word 1 end]
      }
    }
    lappend kept $word
  }
  if {$reference eq ""} {
    error "handoff constraints: $command [words_of $arguments] does not count from the clock tree"
  }
  if {$side eq ""} {
    error "handoff constraints: $command [words_of $arguments] names neither -max nor -min"
  }
  set objects [lindex $kept end]
  set budget [lindex $kept end-1]
  if {![string is double -strict $budget]} {
    error "handoff constraints: $command [words_of $arguments] has no delay before its ports"
  }
  set input [expr {$command eq "set_input_delay"}]
  set which [expr {($input && $side eq "max") || (!$input && $side eq "min") ? "late" : "early"}]
  set time [reference_arrival $reference $clock [expr {$which eq "late" ? "max" : "min"}]]
  mean_arrival $clock
  set ::references($clock) $reference
  set delay [expr {$input ? $budget + $time : $budget - $time}]
  set delay [expr {$side eq "max" ? ceil(($delay + $::timer_margin) * 1e4) : floor(($delay - $::timer_margin) * 1e4)}]
  set delay [expr {$delay / 1e4}]
  lset kept end-1 [format %.4f $delay]
  return [list "$command [words_of $kept]" $budget $clock $which [expr {$input ? "plus" : "less"}]]
}

# comment lines above a command in its paragraph that no earlier command took
proc comments_above {file line} {
  global source_lines taken
  if {![info exists source_lines($file)]} {
    set channel [open $file]
    set source_lines($file) [split [read $channel] "\n"]
    close $channel
  }
  set found {}
  for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
    set text [string trim [lindex $source_lines($file) $at]]
    if {$text eq ""} {
      break
    }
    if {[string index $text 0] eq "#" && ![info exists taken($file,$at)]} {
      set taken($file,$at) 1
      set found [linsert $found 0 $text]
    }
  }
  return $found
}

# the body: each command with its comments
set body {}
set budgets {}
foreach item $handoff_records {
  lassign $item command arguments file line
  set comments [comments_above $file $line]
  if {[llength $comments] && [llength $body]} {
    lappend body ""
  }
  lappend body {*}$comments
  if {$command in {set_input_delay set_output_delay}} {
    lassign [port_delay_words $command $arguments] text budget clock which sign
    set budget [regsub {\.$} [regsub {0+$} [format %.6f $budget] ""] ""]
    lappend body "# $budget ns outside the block, $sign the $which arrival of $clock at its reference register"
    lappend body $text
  } else {
    lappend body "$command [words_of $arguments]"
  }
}
lappend body "" "# The block's clock trees are built, and its port delays count their arrival."
lappend body "set_propagated_clock \[all_clocks\]"

# the header: what the file is, and how the port delays were made
set wide_period [number_word [get_property [get_clocks clk_wide] period]]
set header [list \
  "# pce constraints, $mode mode, $corner corner, standalone for chip integration" \
  "# Speed grade: clk_wide at $wide_period ns. Each grade has a hand-off folder of its own." \
  "#" \
  "# Generated by $generator from constraints/[file tail $mode_sdc($mode)] and the files that it" \
  "# sources, in a timer session on the final layout with the parasitics of this hand-off. Do not edit." \
  "# The comments are those of the project's constraints. This file sources no other file." \
  "#" \
  "# Port delays are plain numbers from the clock's edge at its port, for the $corner corner:" \
  "# [file tail $::cell_libs($corner)] and the SRAMs at $::macro_corners($corner), with pce_$corner.spef." \
  "# The project's constraints count each budget outside the block from the clock pin of one register, the" \
  "# reference register below, whose arrival lies nearest the mean clock arrival at the block's registers." \
  "# The block's timer takes that pin's late arrival, with the late derate, for an input's -max delay and an" \
  "# output's -min delay, and its early arrival, with the early derate, for an input's -min delay and an" \
  "# output's -max delay. This file adds the same arrival to each input delay and takes it from each output" \
  "# delay, then moves each delay by [format %g [expr {$timer_margin * 1000}]] ps toward the tighter check (up for -max, down for -min)," \
  "# for the arithmetic of two timers, which differ by about 1 ps on the same path, and rounds it to 0.1 ps" \
  "# on the same side. So each port path is timed here a little tighter than in the block's own timing, and an" \
  "# output path tighter still: it gets no clock reconvergence credit, which the block's timer gives for the" \
  "# clock path that the launching and the reference register share. Each corner has a file of its own, since" \
  "# the arrivals differ by corner; the mean arrival, which is no part of the numbers, is listed too." \
  "#" \
  "# clock arrival at the reference register's clock pin, ns:"]
foreach clock [lsort [array names references]] {
  set pin $references($clock)
  lappend header [format "#   %-9s early %.4f  late %.4f  (mean at the registers %.4f)  %s" $clock \
    [reference_arrival $pin $clock min] [reference_arrival $pin $clock max] $mean($clock) [get_full_name $pin]]
}
lappend header ""

file mkdir [file dirname $written]
set channel [open $written w]
puts $channel [join [concat $header $body] "\n"]
close $channel
puts "handoff constraints $mode $corner: wrote [llength $handoff_records] commands to $written"

# the block's own timing under the project's constraints, for comparison with the hand-off's check: over all,
# and for each port group of the file just written
puts [format "handoff constraints %s %s: block timing setup %.3f ns hold %.3f ns" $mode $corner \
  [worst_slack -max] [worst_slack -min]]
source scripts/handoff/port_groups.tcl
foreach group [handoff_group_slacks $written] {
  lassign $group label setup hold
  puts "handoff constraints $mode $corner: block group $label setup $setup hold $hold"
}
