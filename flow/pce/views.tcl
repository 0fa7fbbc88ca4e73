# pce cell and SRAM views, one list for synthesis, every layout stage and the hand-off
#
# These are the views that the sign-off reads for the kit: the flow platform's
# standard-cell Liberty and LEF, and the kit's SRAM Liberty and LEF. (For the
# 512x64 SRAM the sign-off reads the platform's copy with its capacitance unit
# mended, which is then equal to the kit's file.) Synthesis reads the slow
# corner; the layout repairs setup at the slow corner and hold at the fast one.

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

set cell_libs(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_libs(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_corners(slow) slow_1p08V_125C
set macro_corners(typ) typ_1p20V_25C
set macro_corners(fast) fast_1p32V_m55C

# The long-delay derivative (PCE_VARIANT long) has the 1024-word delay SRAM in place of the 512-word one.
set delay_master RM_IHPSG13_1P_512x64_c2_bm_bist
if {[info exists ::env(PCE_VARIANT)] && $::env(PCE_VARIANT) eq "long"} {
  set delay_master RM_IHPSG13_1P_1024x64_c2_bm_bist
}
set macro_masters [list $delay_master RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist]

# the Liberty files of one corner, cells first, as synthesis wants them
proc corner_liberty {corner} {
  set files [list $::cell_libs($corner)]
  foreach master $::macro_masters {
    lappend files $::sram_dir/lib/${master}_$::macro_corners($corner).lib
  }
  return $files
}

# the LEF files of the cells and SRAMs, technology first
proc view_lefs {} {
  set files [list $::tech_lef $::cell_lef]
  foreach master $::macro_masters {
    lappend files $::sram_dir/lef/$master.lef
  }
  return $files
}

# run as a script, for make: print one corner's Liberty files, or with "lef" the LEF files
if {[info exists ::argv0] && [file tail $::argv0] eq "views.tcl"} {
  set what [lindex $::argv 0]
  puts [join [expr {$what eq "lef" ? [view_lefs] : [corner_liberty $what]}] " "]
}
