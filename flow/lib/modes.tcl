# Timing modes

# whether the sessions time with the repairs' margins; the final reports time as the sign-off does
set repair_margins 1

# read every mode's constraints behind signoff's SDC helper, and time each mode at every corner read,
# on extracted parasitics if they are named; the slow corner's scene carries the mode's name
proc read_modes {{trees 0} {parasitics ""}} {
  set ::clock_tree_built $trees
  source $::env(SIGNOFF_HOME)/sdc.tcl
  foreach mode $::modes {
    read_sdc -mode $mode $::mode_sdc($mode)
  }
  if {$::repair_margins} {
    sram_hold_margin
  }
  foreach mode $::modes {
    foreach corner $::corners {
      set spef [expr {$parasitics eq "" ? {} : [list -spef $parasitics]}]
      define_scene [scene_name $mode $corner] -mode $mode -liberty $::corner_lib_files($corner) {*}$spef
    }
  }
  if {$trees} {
    propagate_clocks
  }
  set_mode [lindex $::modes 0]
}

# The SRAMs' inputs get a larger hold margin than the registers' (the
# specification's timing budget). The layout's sessions give it to their repairs
# as a hold uncertainty at the SRAMs' clock pins, which replaces the clocks' own
# there; the committed constraints, which the sign-off reads, keep the clocks'.
proc sram_hold_margin {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach name {A_CLK B_CLK} {
      set pin [get_pins -quiet [get_full_name $cell]/$name]
      if {[llength $pin]} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] != 8} {
    error "sram_hold_margin: found [llength $pins] SRAM clock pins, not the 8 of six SRAMs"
  }
  foreach mode $::modes {
    set_mode $mode
    set_clock_uncertainty -hold $::sram_hold_uncertainty $pins
  }
}

# time every mode's clocks through the trees
proc propagate_clocks {} {
  foreach mode $::modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# read the constraints again once the trees stand, so that port budgets count from their mean arrival
proc reread_modes {} {
  set ::clock_tree_built 1
  foreach mode $::modes {
    read_sdc -mode $mode $::mode_sdc($mode)
  }
  if {$::repair_margins} {
    sram_hold_margin
  }
  propagate_clocks
  set_mode [lindex $::modes 0]
}

# the scene of a mode at a corner
proc scene_name {mode corner} {
  return [expr {$corner eq "slow" ? $mode : "${mode}_$corner"}]
}

# report the worst paths and totals of each mode into a stage's folder
proc report_modes {stage {step ""}} {
  set folder [file join $::build_dir $stage timing $step]
  file mkdir $folder
  foreach mode $::modes {
    set_mode $mode
    set setup [worst_slack -max -scene $mode]
    set hold [tcl::mathfunc::min {*}[lmap corner $::corners {
      worst_slack -min -scene [scene_name $mode $corner]
    }]]
    set tns [total_negative_slack -max -scene $mode]
    puts [format "timing %s %-8s setup %8.3f ns  tns %10.3f ns  hold %8.3f ns" \
      [string trim "$stage $step"] $mode $setup $tns $hold]
    report_checks -scenes $mode -path_delay max -group_path_count 50 -sort_by_slack -format end \
      -digits 3 > $folder/$mode.setup.rpt
    report_checks -scenes $mode -path_delay max -group_path_count 5 -sort_by_slack \
      -fields {slew cap fanout} -digits 3 >> $folder/$mode.setup.rpt
    set hold_scenes [lmap corner $::corners { scene_name $mode $corner }]
    report_checks -scenes $hold_scenes -path_delay min -group_path_count 50 -sort_by_slack -format end \
      -digits 3 > $folder/$mode.hold.rpt
    report_checks -scenes $hold_scenes -path_delay min -group_path_count 5 -sort_by_slack \
      -digits 3 >> $folder/$mode.hold.rpt
    check_setup -verbose -unconstrained_endpoints > $folder/$mode.unconstrained.rpt
  }
  set_mode [lindex $::modes 0]
}

# insertion and spread of a clock at the register and SRAM clock pins of one tree, midway between the early
# and late arrivals, so that the derates count once; writes the pins into the stage's folder
proc report_tree {stage mode clock pins} {
  set_mode $mode
  set head "($clock ^) r "
  set times {}
  foreach pin $pins {
    set text ""
    tee -variable text -quiet [list report_arrival -scene $mode -digits 4 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    lappend times [list [expr {($early + $late) / 2}] [get_full_name $pin]]
  }
  if {![llength $times]} {
    error "report_tree: $clock reaches none of the given pins in $mode"
  }
  set times [lsort -real -index 0 $times]
  set first [lindex $times 0 0]
  set last [lindex $times end 0]
  set sum 0.0
  foreach item $times {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set folder [file join $::build_dir $stage timing]
  file mkdir $folder
  set channel [open $folder/$mode.$clock.tree.rpt w]
  foreach item $times {
    puts $channel [format "%8.4f %s" {*}$item]
  }
  close $channel
  puts [format "tree %s %s %s: %d pins, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $stage $mode \
    $clock [llength $times] $first $last [expr {$sum / [llength $times]}] [expr {$last - $first}]]
  set_mode [lindex $::modes 0]
  return [list $first $last [expr {$sum / [llength $times]}]]
}
