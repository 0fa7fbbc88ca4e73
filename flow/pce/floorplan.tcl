# pce floorplan

source flow/pce/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
set_thread_count $::env(PCE_THREADS)

# read the netlist
read_views
read_verilog $netlist
link_design $design
set_wire_values

# fit whole rows and sites inside the die's margins
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set rows [expr {int(floor(($die_height - 2 * $core_margin_y) / $row_height + 1e-6))}]
set sites [expr {int(floor(($die_width - 2 * $core_margin_x) / $site_width + 1e-6))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, %d rows of %d sites" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows $sites]

# report how full the core is
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# rows, tracks and routing layers
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] \
    [expr {$core_margin_y + $core_height}]]
source flow/lib/tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAMs, capture band, pins, the clock entry's cells and power grid
source flow/pce/macros.tcl
source flow/pce/region.tcl
source flow/pce/entry.tcl
source flow/pce/pins.tcl
source flow/pce/pdn.tcl

# Clear the rows under u_delay1's south-east corner out to its halo. Do it after the pins, which the pin
# placer otherwise moved around the blockage.
set corner [[macro_named u_delay1.*] getBBox]
create_blockage -region [list [expr {[um [$corner xMax]] - $corner_keepout_west}] \
  [expr {[um [$corner yMin]] - $corner_keepout_south}] [expr {[um [$corner xMax]] + $macro_halo}] [um [$corner yMin]]]

# and hold cells to half density east of that corner, where the routes round it meet
create_blockage -region [list [expr {[um [$corner xMax]] + $macro_halo}] [expr {[um [$corner yMin]] - $corner_half_y}] \
  [expr {[um [$corner xMax]] + $macro_halo + $corner_half_east}] [expr {[um [$corner yMin]] + $corner_half_y}]] \
  -max_density $mouth_density

# Treat the south-west corner of each SRAM in west_corner_srams the same way, mirrored, where routes pass
# north along its west edge and turn round the corner.
foreach pattern $west_corner_srams {
  set corner [[macro_named $pattern] getBBox]
  create_blockage -region [list [expr {[um [$corner xMin]] - $macro_halo}] \
    [expr {[um [$corner yMin]] - $corner_keepout_south}] [expr {[um [$corner xMin]] + $corner_keepout_west}] [um [$corner yMin]]]
  create_blockage -region [list [expr {[um [$corner xMin]] - $macro_halo - $corner_half_east}] \
    [expr {[um [$corner yMin]] - $corner_half_y}] [expr {[um [$corner xMin]] - $macro_halo}] \
    [expr {[um [$corner yMin]] + $corner_half_y}]] -max_density $mouth_density
}

# Hold cells to half density at the mouth of the channel above u_delay1, round its north-west corner.
# The capture band's routes into the channel and the delay read flops' routes out of it cross there on
# Metal2, and with the gated netlist they ended two tracks over Metal2's pin-access share. The east mouth,
# round its north-east corner, gets the same, since the read data leave the channel there, and so does
# every other channel whose lower SRAM is in mouth_srams.
foreach pattern $mouth_srams {
  set mouth [[macro_named $pattern] getBBox]
  create_blockage -region [list [expr {[um [$mouth xMin]] - $macro_halo - $mouth_keepout_west}] \
    [expr {[um [$mouth yMax]] - $mouth_keepout_south}] [expr {[um [$mouth xMin]] + $mouth_keepout_east}] \
    [expr {[um [$mouth yMax]] + $mouth_keepout_north}]] -max_density $mouth_density
  create_blockage -region [list [expr {[um [$mouth xMax]] - $east_mouth_keepout_west}] \
    [expr {[um [$mouth yMax]] - $mouth_keepout_south}] \
    [expr {[um [$mouth xMax]] + $macro_halo + $east_mouth_keepout_east}] \
    [expr {[um [$mouth yMax]] + $mouth_keepout_north}]] -max_density $mouth_density
}

# spare clusters and revision cells, fixed around all of the above
source flow/pce/spares.tcl
report_spare_capacity floorplan $target_positions
record_spares floorplan
check_spares floorplan

save_stage floorplan
