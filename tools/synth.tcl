# pce synthesis

# arguments: output folder, then the RTL files in design order
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir

set_thread_count 4

# the views that every layout stage and the sign-off read: slow corner,
# standard cells first for the units, then the SRAMs that the part's design
# file names
source flow/pce/views.tcl
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
  set macro_masters $::env(SYNTH_MACROS)
}
foreach liberty [corner_liberty slow] {
  read_liberty $liberty
}

# wires and cell sizes
read_lef -tech $tech_lef
read_lef $cell_lef

# Keep clock gates, latches, scan flops, delay cells and tri-states out of the logic.
# The cells that the RTL instantiates stay.
set_dont_use {
  sg13g2_lgcp_* sg13g2_slgcp_*
  sg13g2_dlh* sg13g2_dll*
  sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
}

# registers as written, in their own polarity, and no inferred clock gates
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

# defines of the part's design file
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend defines -define $name
  }
}

# Keep the revision wrapper a black box. Synthesis passes the constant outputs
# of a kept module on to their readers, and the ID read would then ignore a
# metal change of its cells.
read_rtl -top pce -blackbox pce_revision {*}$defines $rtl_files
read_sdc -read_dir $::env(SIGNOFF_HOME) constraints/pce_wide.sdc

synthesize -stages [file join $out_dir stages]

# netlist with the revision black box, and reports
write_netlist [file join $out_dir pce.unlinked.v]
report_results > [file join $out_dir results.rpt]
report_cell_usage > [file join $out_dir cells.rpt]
report_estimate -path_count 4 > [file join $out_dir estimate.rpt]
report_checks -path_count 40 -group_path_count 10 > [file join $out_dir paths.rpt]

# cell counts with and without buffers and ties
set total 0
set buffers 0
set ties 0
set boxes 0
set macro_area 0.0
set cell_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]

  # A black box has no Liberty cell and so no area. Its cells are linked in
  # after synthesis and are not counted here.
  if {[get_property $cell area] eq ""} {
    incr boxes
    continue
  }
  incr total
  if {[string match sg13g2_buf_* $name]} {
    incr buffers
  } elseif {[string match sg13g2_tie* $name]} {
    incr ties
  }
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
  }
}
set summary [open [file join $out_dir summary.txt] w]
puts $summary [format "cells                      %8d" $total]
puts $summary [format "buffers                    %8d" $buffers]
puts $summary [format "ties                       %8d" $ties]
puts $summary [format "logic cells, no buffers or ties %4d" [expr {$total - $buffers - $ties}]]
puts $summary [format "black boxes                %8d" $boxes]
puts $summary [format "standard cell area (um2)   %10.1f" $cell_area]
puts $summary [format "macro area (um2)           %10.1f" $macro_area]
close $summary
