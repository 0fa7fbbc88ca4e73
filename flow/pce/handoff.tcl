# pce abstract view

source flow/pce/setup.tcl
source flow/lib/stage.tcl
set_thread_count $::env(PCE_THREADS)

set handoff_dir $::env(PCE_HANDOFF)

# read the final database
puts "handoff abstract: reading the final database"
open_stage final slow

# write outline, pins and obstructions
puts "handoff abstract: writing $design.lef"
write_abstract_lef $handoff_dir/$design.lef

# read each mode as handed off, which shows that the folder holds every file that a mode sources
source $::env(SIGNOFF_HOME)/sdc.tcl
foreach mode $modes {
  set sdc $handoff_dir/constraints/[file tail $mode_sdc($mode)]
  puts "handoff abstract: reading $sdc"
  read_sdc -mode $mode $sdc
}
