# Timer session that writes the SDF of a routed pce netlist at one corner
#
# Reads the kit's Liberty of the corner, the netlist, its extracted SPEF and a
# mode's SDC, then writes the delays that the simulator annotates for the
# clock-switch runs, and the clock arrival at the registers that take the
# sample and link inputs, from which the timed runs set their drive points.
# One corner a session, because the timer keeps one set of parasitics for
# each. Settings come from the environment:
#   SDF_NETLIST   routed netlist of pce
#   SDF_SPEF      its extraction
#   SDF_CORNER    slow or fast
#   SDF_SDC       the mode's SDC, from constraints/
#   SDF_OUT       the SDF to write, or empty for the arrival report alone
#   SDF_ARRIVALS  the arrival report to write
#   PCE_WIDE_PERIOD  clk_wide's period of the grade, which the constraints read

foreach name {SDF_NETLIST SDF_SPEF SDF_CORNER SDF_SDC SDF_ARRIVALS PCE_WIDE_PERIOD PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_sdf: $name is not set"
  }
}

# The SRAMs' fast corner is characterised at -55 C, the cells' at -40 C.
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $::env(SDF_CORNER)]} {
  error "write_sdf: corner $::env(SDF_CORNER) is neither slow nor fast"
}
lassign [dict get $corners $::env(SDF_CORNER)] cell_library sram_corner

set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_library.lib]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
if {[info exists ::env(PCE_VARIANT)] && $::env(PCE_VARIANT) eq "long"} {
  set macros [lreplace $macros 0 0 RM_IHPSG13_1P_1024x64_c2_bm_bist]
}
foreach macro $macros {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach path [concat $libraries [list $::env(SDF_NETLIST) $::env(SDF_SPEF) $::env(SDF_SDC)]] {
  if {![file isfile $path]} {
    error "write_sdf: missing $path"
  }
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(SDF_NETLIST)
link_design pce
read_spef $::env(SDF_SPEF)
read_sdc $::env(SDF_SDC)

# A net that the extraction does not hold would be timed without wires.
report_parasitic_annotation

# The SDC's case analysis holds one gate's enable at 0, yet both gates keep their delays and checks in
# the SDF; the record's script looks for them.
if {[info exists ::env(SDF_OUT)] && $::env(SDF_OUT) ne ""} {
  write_sdf -divider . -digits 4 -no_timestamp $::env(SDF_OUT)
  puts "wrote $::env(SDF_OUT) at the $::env(SDF_CORNER) corner"
}

# Report the clock arrival at each flop that an interface's inputs reach. SRAMs and clock gates are
# left out, because their clocks come from the macro tree or ahead of the gated leaves.
set interfaces {
  sample {smp_valid smp_frame*}
  link {pkt_rx_valid pkt_rx_data* pkt_rx_last pkt_tx_ready}
}
set clock_pins [all_registers -clock_pins -edge_triggered]
set report [open $::env(SDF_ARRIVALS) w]
puts $report [format "corner %s sdc %s clk_wide %.3f" $::env(SDF_CORNER) [file tail $::env(SDF_SDC)] \
  [get_property [get_clocks clk_wide] period]]
dict for {interface ports} $interfaces {
  set taken {}
  foreach pin [get_fanout -from [get_ports $ports] -endpoints_only -flat] {
    dict set taken [get_full_name [$pin instance]] 1
  }
  set flops {}
  foreach pin $clock_pins {
    set cell [$pin instance]
    if {![dict exists $taken [get_full_name $cell]] || ![string match sg13g2_* [get_property $cell ref_name]]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    lappend flops $pin
  }
  puts $report "interface $interface ports $ports endpoints [dict size $taken] flops [llength $flops]"
  foreach pin $flops {
    puts $report "arrival $interface [get_full_name $pin]"
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    puts $report [string trim $text]
  }
}
puts $report "end of report"
close $report
puts "wrote $::env(SDF_ARRIVALS) at the $::env(SDF_CORNER) corner"
