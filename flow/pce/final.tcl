# pce fill, final database and timing

source flow/pce/setup.tcl
source flow/lib/stage.tcl
source flow/lib/modes.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
set_thread_count $::env(PCE_THREADS)

open_stage route {slow fast}

# The placement keep-outs of the floorplan have done their work; fill goes into every free site.
foreach blockage [[block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# fill cells only: the kit's decap cells break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# save before extraction, which drops the router's patches
report_spare_capacity final
check_spares final
save_stage final

# extracted wires for every mode and corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final/pce.spef
read_spef -name extracted $build_dir/final/pce.spef
set repair_margins 0
read_modes 1 extracted

report_modes final
report_clock_skew > $build_dir/final/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final/limits.rpt
report_design_area
