# pce changed layout, database and timing

source flow/pce/setup.tcl
source flow/lib/stage.tcl
source flow/lib/modes.tcl
set_thread_count $::env(PCE_THREADS)

# read the changed DEF as the final stage's database
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_corner_libs {slow fast}
read_def $build_dir/final/pce.def
set_wire_values
set_dont_use $dont_use_cells
write_db $build_dir/final/pce.odb
puts "eco_final: wrote $build_dir/final/pce.odb"

# extract as the final stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final/pce.spef
read_spef -name extracted $build_dir/final/pce.spef
set repair_margins 0
read_modes 1 extracted

# every mode's worst paths at the slow and the fast corner
report_modes final
report_clock_skew > $build_dir/final/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final/limits.rpt
