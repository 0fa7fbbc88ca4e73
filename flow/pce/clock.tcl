# pce clock trees

source flow/pce/setup.tcl
source flow/lib/stage.tcl
source flow/lib/modes.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/pce/repairs.tcl
set_thread_count $::env(PCE_THREADS)

open_stage place {slow fast}
read_modes
estimate_parasitics -placement

# clock gates at the centre of their flops
file mkdir $build_dir/clock
source flow/pce/gates.tcl
estimate_parasitics -placement

# The tree builder stops on a dont_touch flop, so the spare flops are free while the trees are built.
foreach inst [instances_named spare_*_flop_*] {
  $inst setDoNotTouch 0
}

# core and fabric trees, built in the first mode, with the kit's fanout limit at every level
set tree_slew [expr {$clock_tree_slew eq "" ? {} : [list -max_slew $clock_tree_slew]}]
set tree_load [expr {$clock_tree_load_ratio eq "" ? {} : [list -load_ratio $clock_tree_load_ratio]}]
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_sink_cluster \
  -max_skew $clock_tree_skew -apply_ndr none {*}$tree_slew {*}$tree_load
report_cts -out_file $build_dir/clock/cts.rpt
detailed_placement
estimate_parasitics -placement
foreach inst [instances_named spare_*_flop_*] {
  $inst setDoNotTouch 1
}

# port budgets from the trees' mean arrival, then setup and hold with the SRAMs' hold margin
reread_modes
estimate_parasitics -placement
report_modes clock tree
repair_timing -setup
repair_hold_on_branches $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# register clock pins of the core tree, without the clock entry's own flops, and the SRAMs' core-side clock pins
proc core_tree_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match u_clock_entry.* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  foreach inst [instances_of RM_IHPSG13_*] {
    lappend pins [sta::find_pin [$inst getName]/A_CLK]
  }
  return [lsort -unique $pins]
}

# insertion and spread of the core tree in each functional mode, against the specification's limits
foreach {mode clock} {WIDE clk_wide PREC clk_prec} {
  set_mode $mode
  lassign [report_tree clock $mode $clock [core_tree_pins $clock]] first last mean($mode)
  if {$last > $tree_max_insertion || $last - $first > $clock_max_skew} {
    puts "clock: MISS, the core tree in $mode exceeds $tree_max_insertion ns of insertion or $clock_max_skew ns of spread"
  }
}
if {abs($mean(WIDE) - $mean(PREC)) > $tree_mode_spread} {
  puts "clock: MISS, mean insertion differs by over $tree_mode_spread ns between WIDE and PREC"
}
report_clock_skew > $build_dir/clock/skew.rpt

# gates against the centre of the flops behind them, through the tree's buffers
lassign [gate_spread $gates] gate_mean gate_worst worst_gate
puts [format "gates: after the tree, mean %.1f um from the flops' centre, worst %.1f um (%s)" $gate_mean $gate_worst $worst_gate]

report_modes clock
report_design_area
check_spares clock
save_stage clock
