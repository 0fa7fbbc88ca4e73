# Spare check faults

source flow/pce/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

set stage $::env(SPARE_STAGE)
open_stage $stage

# the check must pass on the stage as saved
check_spares $stage

# run the check on a spoiled copy in memory and require it to stop
set missed 0
proc expect_miss {fault} {
  if {[catch {check_spares $::stage} message]} {
    puts "spare faults: $fault: caught ($message)"
  } else {
    puts "spare faults: $fault: MISSED"
    incr ::missed
  }
}

# move a gate by one site
set inst [[block] findInst spare_00_nand2_0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [[[lindex [[block] getRows] 0] getSite] getWidth]}] $y
$inst setPlacementStatus FIRM
expect_miss "spare_00_nand2_0 moved one site east"
$inst setPlacementStatus PLACED
$inst setLocation $x $y
$inst setPlacementStatus FIRM

# resize an inverter
set inst [[block] findInst spare_01_inv_0]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
$inst setDoNotTouch 1
expect_miss "spare_01_inv_0 resized to sg13g2_inv_2"
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_inv_1]
$inst setDoNotTouch 1

# join a spare input to another of its cluster's tie nets, dont_touch lifted and set again
proc retie {name pin net_name} {
  set inst [[block] findInst $name]
  set net [[block] findNet $net_name]
  set old [[$inst findITerm $pin] getNet]
  foreach item [list $inst $net $old] {
    $item setDoNotTouch 0
  }
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $net
  foreach item [list $inst $net $old] {
    $item setDoNotTouch 1
  }
}

# move an input to the other tie
retie spare_02_nor2_0 A spare_02_high
expect_miss "spare_02_nor2_0/A moved to spare_02_high"
retie spare_02_nor2_0 A spare_02_low

# move the second mux's select to the high tie
retie spare_05_mux2_1 S spare_05_high
expect_miss "spare_05_mux2_1/S moved to spare_05_high"
retie spare_05_mux2_1 S spare_05_low

# free a tie net
set net [[block] findNet spare_03_low]
$net setDoNotTouch 0
expect_miss "spare_03_low no longer dont_touch"
$net setDoNotTouch 1

# an instance that takes a spare's name pattern, one cluster past the last
set extra_name spare_[format %02d [llength [instances_named spare_*_tielo]]]_inv_0
set extra [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_inv_1] $extra_name]
if {$extra eq "NULL"} {
  error "spare faults: cannot add $extra_name"
}
expect_miss "an added $extra_name"
odb::dbInst_destroy $extra

# from the scan stage on, a spare flop's scan input cut, and its clock on a net of the other tree
if {$stage ne "floorplan"} {
  set inst [[block] findInst spare_04_flop_1]
  set iterm [$inst findITerm SCD]
  set net [$iterm getNet]
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch 1
  expect_miss "spare_04_flop_1/SCD cut"
  $inst setDoNotTouch 0
  $iterm connect $net

  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  set root [spare_clock_root $clock]
  foreach other [instances_named spare_*_flop_*] {
    if {[spare_clock_root [$other findITerm CLK]] ne $root} {
      $clock disconnect
      $clock connect [[$other findITerm CLK] getNet]
      $inst setDoNotTouch 1
      expect_miss "spare_04_flop_1/CLK moved to the net of [$other getName]"
      $inst setDoNotTouch 0
      $clock disconnect
      $clock connect $net
      break
    }
  }
  $inst setDoNotTouch 1
}

# and the restored copy passes again
check_spares $stage
if {$missed} {
  error "spare faults: $missed planted faults missed"
}
puts "spare faults: every planted fault was caught on the $stage stage"
