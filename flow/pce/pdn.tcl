# Power grid

# supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails, Metal5 straps across, TopMetal1 straps up as the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Centre each Metal5 strap in a row, between two rails, and keep it narrow. Wider straps, or straps on
# the rails, leave the rails' via stacks up to TopMetal1 no room (PDN-0179); the offset is the centre line.
set core_strap_pitch [expr {$core_strap_rows * $row_height}]
set core_strap_offset [expr {($core_strap_rows / 2 - 1) * $row_height + $row_height / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch \
  -offset $core_strap_offset -spacing [expr {$row_height - $core_strap_width}]
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: denser Metal5 straps across each macro cross its Metal4 supply pins and meet TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply shape must reach the block's pins
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
