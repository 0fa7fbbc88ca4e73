# pce floorplan

source flow/pce/setup.tcl
source flow/lib/stage.tcl
set_thread_count $::env(PCE_THREADS)

# read the netlist
read_views
read_verilog $netlist
link_design $design
set_wire_values

# sum the cell and macro area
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
set core_goal [expr {($cell_area + $macro_area) / $target_utilization}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core goal %.1f um2 at %.0f%%" \
  $cell_area $macro_area $core_goal [expr {100 * $target_utilization}]]

# solve the die height so that a 1.6:1 die holds the core goal inside its margins
set a $die_aspect
set b [expr {-2.0 * ($core_margin_x + $a * $core_margin_y)}]
set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_goal}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# snap the core to whole rows and sites
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_master [$lib findSite $site]
  }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set rows [expr {round(($die_height - 2 * $core_margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round(($core_goal / $core_height) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, %d rows of %d sites" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows $sites]
puts [format "floorplan: utilization %.2f%%" \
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

save_stage floorplan
