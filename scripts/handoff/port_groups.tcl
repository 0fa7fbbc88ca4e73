# pce port groups of a hand-off SDC file, and their worst slacks
#
# Sourced by flow/pce/handoff_constraints.tcl, in the session that times the block under the project's
# constraints, and by scripts/handoff/time_handoff.tcl, in the chip-side session that times the hand-off's
# files alone, so that both time the same groups in the same way. A port group is the ports of one
# set_input_delay or set_output_delay line with -max in the hand-off's SDC; "all" is every path. Its slacks
# are the worst setup and hold slack of the paths from its inputs or to its outputs, in ns, or INF where no
# constrained path is there.

# {label direction ports-words} of each port group of an SDC file, in the order of its lines
proc handoff_port_groups {sdc} {
  set channel [open $sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set groups {}
  set labels {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay\s.*\s-max\s+\S+\s+(\[.*\])\s*$} $line -> direction words]} {
      continue
    }
    set ports [uplevel #0 [list subst $words]]
    set names [lsort [lmap port $ports { get_full_name $port }]]
    if {![llength $names]} {
      error "handoff port groups: $words in $sdc finds no port"
    }
    set every [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
    if {$names eq [lsort [lmap port $every { get_full_name $port }]]} {
      set stem "*"
    } else {
      # the names' common start, as the project's budget tables name the groups
      set stem [lindex $names 0]
      foreach name $names {
        while {![string match "$stem*" $name]} {
          set stem [string range $stem 0 end-1]
        }
      }
      set stem [expr {$stem eq [lindex $names 0] && [llength $names] == 1 ? $stem : "$stem*"}]
    }
    set label "[expr {$direction eq "input" ? "in" : "out"}]:$stem"
    if {$label in $labels} {
      error "handoff port groups: two port groups of $sdc are both $label"
    }
    lappend labels $label
    lappend groups [list $label $direction $words]
  }
  return $groups
}

# the worst slack in ns of the path ends that find_timing_paths gives for one side (max or min), or INF
proc handoff_worst_of {side arguments} {
  set worst INF
  foreach end [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# {label setup hold} of every port group of an SDC file and of all paths, as words with four decimals
proc handoff_group_slacks {sdc} {
  set found {}
  foreach group [handoff_port_groups $sdc] {
    lassign $group label direction words
    set ports [uplevel #0 [list subst $words]]
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks [lmap side {max min} { handoff_worst_of $side [list $where $ports] }]
    lappend found [list $label {*}[lmap slack $slacks { handoff_slack_word $slack }]]
  }
  lappend found [list all [handoff_slack_word [worst_slack -max]] [handoff_slack_word [worst_slack -min]]]
  return $found
}

proc handoff_slack_word {slack} {
  return [expr {$slack eq "INF" || abs($slack) > 1e20 ? "INF" : [format %.4f $slack]}]
}
