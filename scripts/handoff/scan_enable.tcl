# How scan_en settles at the scan enable pins, for the tester, from the hand-off folder alone
#
# Run by tools/handoff.mk in the open static timer, one session per corner. It reads the kit's Liberty of the
# corner, the hand-off's netlist and parasitics and its SHIFT constraints of the corner, where scan_en is free
# and timed on scan_clk. Then it counts scan_en from the scan_clk edge at its port (input delay 0, no
# reference register) and takes the uncertainty off scan_clk, so that the slacks give the block's own need at
# the port: scan_en must be stable (T - worst setup slack) before a scan_clk edge at the port, T being the
# period, and may change (- worst hold slack) after the edge before it, or earlier where that is negative.
# Each change, rise into shift and fall into capture, is taken apart. It also gives the spread of scan_en's
# arrival at the pins that it reaches: the flops' scan enables and the lane clock gates' test enables (SCE),
# and the clock's arrival at their clock pins. Results go to the file HANDOFF_SCAN_ENABLE, one item a line.

source flow/pce/views.tcl

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set sdc $handoff_dir/constraints/pce_shift_$corner.sdc
set written $::env(HANDOFF_SCAN_ENABLE)

foreach file [corner_liberty $corner] {
  read_liberty $file
}
read_verilog $handoff_dir/pce.v
link_design pce
read_spef $handoff_dir/pce_$corner.spef
read_sdc $sdc

set port [get_ports scan_en]
if {[sta::pin_sim_logic_value [lindex [get_pins -quiet -of_objects [get_nets scan_en]] 0]] in {0 1}} {
  error "scan enable: $sdc holds scan_en constant, so it is not timed"
}
set clock [get_clocks scan_clk]
set period [get_property $clock period]
set_input_delay 0 -clock scan_clk $port
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
# arrivals on both sides, before they are read pin by pin
worst_slack -max
worst_slack -min

# the latest (max) or earliest (min) arrival of a rise or a fall of scan_clk or scan_en at a pin, in ns
proc arrival_at {pin edge side clock} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "* scan_clk *" [$path tag]] && ($clock == [string match "*(clock *" [$path tag]])} {
        lappend found [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return [expr {[llength $found] ? [tcl::mathfunc::$side {*}$found] : ""}]
}

# a pin of a pin's cell by its name in the cell
proc pin_beside {pin name} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[string match "*/$name" [get_full_name $other]]} {
      return $other
    }
  }
  return ""
}

# the pins that scan_en reaches: scan enables of the flops and test enables of the clock gates
set flops {}
set gates {}
foreach pin [get_pins -quiet */SCE] {
  if {[arrival_at $pin rise max 0] eq ""} {
    continue
  }
  if {[pin_beside $pin SCD] ne ""} {
    lappend flops $pin
  } else {
    lappend gates $pin
  }
}
if {![llength $flops]} {
  error "scan enable: scan_en reaches no flop's scan enable"
}

set lines [list \
  "# pce scan_en at the scan enable pins, $corner corner, from the hand-off's netlist, pce_$corner.spef and" \
  "# constraints/pce_shift_$corner.sdc, with scan_en counted from the scan_clk edge at its port and no" \
  "# clock uncertainty. Written by scripts/handoff/scan_enable.tcl. Times in ns." \
  "corner $corner" \
  "period $period"]

# spread of scan_en's arrival and of scan_clk's at the pins' cells
foreach {kind pins} [list flops $flops gates $gates] {
  if {![llength $pins]} {
    lappend lines "$kind 0"
    continue
  }
  set early {}
  set late {}
  set clock_early {}
  set clock_late {}
  foreach pin $pins {
    foreach edge {rise fall} {
      lappend early [arrival_at $pin $edge min 0]
      lappend late [arrival_at $pin $edge max 0]
    }
    set clock_pin [pin_beside $pin CLK]
    lappend clock_early [arrival_at $clock_pin rise min 1]
    lappend clock_late [arrival_at $clock_pin rise max 1]
  }
  lappend lines [format "%s %d scan_en_arrival %.3f %.3f scan_clk_arrival %.3f %.3f" $kind [llength $pins] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$clock_early] [tcl::mathfunc::max {*}$clock_late]]
}

# each change of scan_en: stable before the next edge, and changing after the edge before it
foreach {change from} {rise -rise_from fall -fall_from} {
  set ends {}
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths $from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [[$end path] pin]]]
      }
    }
    if {$worst eq ""} {
      error "scan enable: no $side path from a $change of scan_en"
    }
    lappend ends {*}$worst
  }
  lassign $ends setup setup_pin hold hold_pin
  lappend lines [format "%s stable_before_edge %.3f at %s may_change_after_edge %.3f at %s" $change \
    [expr {$period - $setup}] $setup_pin [expr {-$hold}] $hold_pin]
}

set channel [open $written w]
puts $channel [join $lines "\n"]
close $channel
puts "scan enable $corner: [llength $flops] flops and [llength $gates] clock gates, wrote $written"
