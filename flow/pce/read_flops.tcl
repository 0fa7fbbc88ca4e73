# Read flops at their SRAM pins

# Put each flop that an SRAM output loads, straight or through the buffers that the placement put on its
# net, into the first row outside the SRAM's halo at its pin, with those buffers, and hold the flop there
# once legal. The two-cycle reads leave the timing-driven placer nothing that pulls these flops to their
# pins: on pce_long's first placement they stood 85 to 569 um from them on average. Held before the global
# placement instead, they spread the rest of the cells, and the tree above the clock gates took 69 more
# buffers and 0.6 mW more. Flops that a spare target's region holds stay with their region.
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set read_flops {}
set read_pins [dict create]
set read_buffers 0
foreach sram [instances_of RM_IHPSG13_*] {
  set box [$sram getBBox]
  set pins_up [expr {[$sram getOrient] eq "MX"}]
  set y [expr {$pins_up ? [$box yMax] + [dbu $macro_halo] : [$box yMin] - [dbu $macro_halo] - $row_height}]
  foreach iterm [$sram getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {![$load isInputSignal] || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
          continue
        }
        set buffer [regexp {^sg13g2_(buf|inv)_} [$master getName]]
        if {!$buffer && ![$master isSequential]} {
          continue
        }
        $inst setLocation [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}] $y
        if {$buffer} {
          incr read_buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } else {
          lappend read_flops $inst
          dict set read_pins $inst $pin
        }
      }
    }
  }
}
if {![llength $read_flops]} {
  error "read_flops: no flop loaded from an SRAM output"
}

# legal sites nearest the pins, then hold them
detailed_placement
foreach inst $read_flops {
  $inst setPlacementStatus FIRM
}
set farthest 0.0
foreach inst $read_flops {
  set box [$inst getBBox]
  set pin [dict get $read_pins $inst]
  set distance [um [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2)
    + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "read_flops: %d flops held at their SRAM pins, farthest %.1f um, %d buffers on their nets moved with them" \
  [llength $read_flops] $farthest $read_buffers]
