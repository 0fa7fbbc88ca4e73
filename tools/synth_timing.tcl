# pce timing of the synthesized netlist in every mode

set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set netlist $::env(PCE_NETLIST)
set out_dir [file join [file dirname $netlist] timing]

# slow corner views
read_liberty [file join $kit sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
  set macros $::env(SYNTH_MACROS)
}
foreach macro $macros {
  read_liberty [file join $kit sg13g2_sram lib ${macro}_slow_1p08V_125C.lib]
}
read_verilog $netlist
link_design pce

# one mode's constraints behind the port budget helper
set mode $::env(PCE_MODE)
source [file join $::env(SIGNOFF_HOME) sdc.tcl]
read_sdc [file join constraints pce_[string tolower $mode].sdc]

# worst paths of each group and the totals
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts [format "timing %-8s setup %8.3f ns  tns %10.3f ns  hold %8.3f ns" $mode $setup $tns $hold]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout} -digits 3 \
  > [file join $out_dir $mode.setup.rpt]
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 3 \
  > [file join $out_dir $mode.ends.rpt]
report_checks -path_delay min -group_path_count 5 -digits 3 > [file join $out_dir $mode.hold.rpt]
