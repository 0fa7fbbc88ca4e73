# Capture band

# keep the capture flops, range control and smp_range flops beside the west pins
set band [odb::dbRegion_create [block] west_band]
odb::dbBox_create $band [dbu $core_x0] [dbu $core_y0] [dbu [expr {$core_x0 + $west_band_width}]] [dbu $core_y1]
$band setRegionType INCLUSIVE
set band_group [odb::dbGroup_create $band west_band]
set band_count 0
foreach pattern $west_band_members {
  foreach inst [instances_named $pattern] {
    $band_group addInst $inst
    incr band_count
  }
}
if {$band_count == 0} {
  error "region: no instance matches $west_band_members"
}
puts "region: $band_count instances in the west band"

# and the cells that serve them alone
source flow/pce/band.tcl
set west_ports {}
foreach bterm [[block] getBTerms] {
  foreach pattern $west_pins {
    if {[string match $pattern [$bterm getName]]} {
      lappend west_ports [$bterm getName]
    }
  }
}
puts "region: [band_absorb $west_ports] cells that serve the band alone join it"
