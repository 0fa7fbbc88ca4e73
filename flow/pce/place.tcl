# pce placement

source flow/pce/setup.tcl
source flow/lib/stage.tcl
source flow/lib/modes.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/pce/repairs.tcl
set_thread_count $::env(PCE_THREADS)

open_stage scan
read_modes

# a buffer at every port, which the repairs keep; those of the west ports join the band
buffer_ports -inputs -outputs

# Keep the port buffers out of the repairs' reach. The timing-driven placement's own repairs took out the
# buffers of pkt_rx_data[28], pkt_rx_data[29] and pkt_rx_valid, which left those ports on logic.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "place: $port_buffers port buffers kept from the repairs"
source flow/pce/band.tcl
set west_ports {}
foreach pattern $west_pins {
  foreach port [get_ports $pattern] {
    lappend west_ports [get_full_name $port]
  }
}
puts "place: [band_absorb $west_ports] port buffers join the west band"

# timing-driven global placement, and the read flops held at their SRAM pins where the settings ask for it
global_placement -timing_driven -density $place_density
if {$read_flops_at_pins} {
  source flow/pce/read_flops.tcl
}
estimate_parasitics -placement

# slew, load and fanout
repair_design
report_modes place design

# legal rows, then setup with the wires to come
detailed_placement
estimate_parasitics -placement
repair_timing -setup
clear_fanout_trees
repair_design
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

report_modes place
report_design_area
report_spare_reach place
report_spare_capacity place
check_spares place
save_stage place
