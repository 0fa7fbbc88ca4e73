# pce timing view of one mode at one corner

source flow/pce/setup.tcl
source flow/lib/stage.tcl
set_thread_count $::env(PCE_THREADS)

set mode $::env(PCE_MODE)
set corner $::env(PCE_CORNER)
set handoff_dir $::env(PCE_HANDOFF)
set sdc $::env(PCE_VIEW_SDC)
set view [string tolower pce_${mode}_$corner]

# Read this corner's libraries alone. With several loaded, every view gets the slow clock-to-output.
puts "handoff $view: reading the final database"
open_stage final $corner

# the parasitics handed off for this corner
puts "handoff $view: reading pce_$corner.spef"
read_spef $handoff_dir/pce_$corner.spef

# The standalone constraints of the mode and corner, without port drivers, since the model would count a
# clock port's driver into every arc. They propagate the clocks through the trees.
puts "handoff $view: reading $sdc"
read_sdc $sdc

# Read the parasitics again. The SDC's output loads are timed wrongly until then.
read_spef $handoff_dir/pce_$corner.spef

# the slack that the view stands for
puts [format "handoff %s: setup %.3f ns, hold %.3f ns" $view [worst_slack -max] [worst_slack -min]]

# write the block as one Liberty cell
puts "handoff $view: writing $view.lib"
write_timing_model -library_name $view -cell_name pce $handoff_dir/$view.lib
