# pce abstract view

source flow/pce/setup.tcl
source flow/lib/stage.tcl
set_thread_count $::env(PCE_THREADS)

set handoff_dir $::env(PCE_HANDOFF)

# read the final database
puts "handoff abstract: reading the final database"
open_stage final slow

# Write outline, pins and obstructions. Each layer that the block uses is blocked over the whole block but
# at its pins, so that the chip's router takes no gap between the block's own shapes.
puts "handoff abstract: writing $design.lef"
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
