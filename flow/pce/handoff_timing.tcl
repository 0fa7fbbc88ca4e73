# pce timing view of one corner

source flow/pce/setup.tcl
source flow/lib/stage.tcl
set_thread_count $::env(PCE_THREADS)

set corner $::env(PCE_CORNER)
set handoff_dir $::env(PCE_HANDOFF)

# typical views, which the layout stages do not read
set cell_libs(typ) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_corners(typ) typ_1p20V_25C

# Read this corner's libraries alone. With several loaded, every view gets the slow clock-to-output.
puts "handoff $corner: reading the final database"
open_stage final $corner

# read the parasitics handed off for this corner
puts "handoff $corner: reading pce_$corner.spef"
read_spef $handoff_dir/pce_$corner.spef

# read WIDE with the budgets counted from the trees
puts "handoff $corner: reading $mode_sdc(WIDE)"
set ::clock_tree_built 1
source $::env(SIGNOFF_HOME)/sdc.tcl
read_sdc $mode_sdc(WIDE)
set_propagated_clock [all_clocks]

# Read the parasitics again. The SDC's output loads are timed wrongly until then.
read_spef $handoff_dir/pce_$corner.spef

# report the slack that the view stands for
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "handoff %s: WIDE setup %.3f ns, hold %.3f ns" $corner $setup $hold]

# write the block as one Liberty cell
puts "handoff $corner: writing pce_$corner.lib"
write_timing_model -library_name pce_$corner -cell_name pce $handoff_dir/pce_$corner.lib
