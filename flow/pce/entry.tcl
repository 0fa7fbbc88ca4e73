# Clock entry placement
#
# The entry's NAND stages cancel each other's unequal rise and fall only if
# each drives the same short wire, so they sit in a fixed block of rows just
# above the source clocks' pins on the south edge, in the order the clock
# passes them, with the root buffer of the core tree at the end. Each cell is
# found by name, placed on the rows and fixed; the enable latches and the
# synchronizer flops sit in the rows above. No repair may resize or buffer
# the stages or the nets between them.

# rows above the pins, from the bottom: each entry is an instance and a gap in sites before it
set entry_rows {
  {u_clock_entry.u_prec_gate.u_cell 0 u_clock_entry.u_wide_gate.u_cell 4
   u_clock_entry.u_source_merge.u_cell 2 u_clock_entry.u_core_functional.u_cell $entry_merge_wire_sites
   u_clock_entry.u_core_merge.u_cell $entry_select_wire_sites u_clock_entry.u_core_root.u_cell 2}
  {u_clock_entry.u_prec_tap.u_cell 0 u_clock_entry.u_wide_tap.u_cell 4
   u_clock_entry.u_test_select.u_cell 2 u_clock_entry.u_core_test.u_cell 2}
  {u_clock_entry.u_prec_hold.u_cell 0 u_clock_entry.u_wide_hold.u_cell 2}
  {u_clock_entry.u_prec_sync.first 0 u_clock_entry.u_prec_sync.second 2}
  {u_clock_entry.u_wide_sync.first 0 u_clock_entry.u_wide_sync.second 2}
}
# each source clock's pin sits under the pin of the stage that it enters
set entry_pins {
  clk_prec u_clock_entry.u_prec_gate.u_cell A
  clk_wide u_clock_entry.u_wide_gate.u_cell A
  scan_clk u_clock_entry.u_core_test.u_cell B
}
# the pins' nets, which reach only their gate and tap
set entry_kept_ports {clk_wide clk_prec}
# sites between the source merge and the functional select, and between that and the core merge: the
# wire that each of those two stages drives, which sets its rise against its fall (runs/duty_*.rst)
set entry_merge_wire_sites 17
set entry_select_wire_sites 32
# the block's left edge, inside the south pin window
set entry_offset 80.0

# the outputs whose nets keep their single wire: the stages, the test select and the latches
set entry_kept_outputs {
  u_clock_entry.u_wide_gate.u_cell/Y u_clock_entry.u_prec_gate.u_cell/Y
  u_clock_entry.u_source_merge.u_cell/Y u_clock_entry.u_core_functional.u_cell/Y
  u_clock_entry.u_core_test.u_cell/Y u_clock_entry.u_core_merge.u_cell/Y
  u_clock_entry.u_test_select.u_cell/Y u_clock_entry.u_wide_hold.u_cell/Q
  u_clock_entry.u_prec_hold.u_cell/Q
}

set entry_x0 [snap_x [expr {$south_window_x0 + $entry_offset}]]

# width of one row of the block, gaps included
proc entry_row_width {row} {
  set width 0.0
  foreach {name gap} $row {
    set width [expr {$width + $gap * $::site_width + [um [[[[block] findInst $name] getMaster] getWidth]]}]
  }
  return $width
}

set row_index 0
foreach row [subst $entry_rows] {
  set x $entry_x0
  set y [expr {$core_y0 + $row_index * $row_height}]
  # rows alternate their orientation, the first one upright
  set orient [expr {$row_index % 2 ? "MX" : "R0"}]
  foreach {name gap} $row {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      error "entry: no instance $name"
    }
    set x [expr {$x + $gap * $site_width}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
  }
  incr row_index
}
foreach name $entry_kept_outputs {
  lassign [split $name /] inst_name pin_name
  set iterm [[[block] findInst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "entry: no net on $name"
  }
  [$iterm getNet] setDoNotTouch 1
}
foreach name $entry_kept_ports {
  [[block] findNet $name] setDoNotTouch 1
}
# the pins, on the vertical pin layer's track nearest each stage's pin; the pin placer keeps them
set track_pitch [um [[[[ord::get_db] getTech] findLayer $pin_layer_vertical] getPitchX]]
foreach {port name pin} $entry_pins {
  set inst [[block] findInst $name]
  set box [[$inst findITerm $pin] getBBox]
  set x [expr {round([um [expr {([$box xMin] + [$box xMax]) / 2}]] / $track_pitch) * $track_pitch}]
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x 0.36] -pin_size {0.2 0.72}
  puts [format "entry: pin %s at x %.2f um" $port $x]
}

# The fabric tree's mux and clk_fab's pin are fixed where the placer put them in release 1.1, east of
# the block, so that the entry and the pin window stay as that layout had them.
set entry_fabric_mux u_clock_entry.u_fabric_mux.u_cell
set entry_fabric_mux_sites 46
set entry_fabric_pin_offset 56.64
set entry_right [expr {$entry_x0 + [entry_row_width [lindex [subst $entry_rows] 0]]}]
set inst [[block] findInst $entry_fabric_mux]
$inst setOrient MX
$inst setLocation [dbu [expr {$entry_right + $entry_fabric_mux_sites * $site_width}]] [dbu [expr {$core_y0 + $row_height}]]
$inst setPlacementStatus FIRM
place_pin -pin_name clk_fab -layer $pin_layer_vertical -location [list [expr {$entry_right + $entry_fabric_pin_offset}] 0.36] \
  -pin_size {0.2 0.72}

# Keep every other cell out of the block's rows: block the gaps between its cells and the rest of each row.
set row_index 0
foreach row [subst $entry_rows] {
  set x $entry_x0
  set y [expr {$core_y0 + $row_index * $row_height}]
  foreach {name gap} $row {
    if {$gap > 0} {
      create_blockage -region [list $x $y [expr {$x + $gap * $site_width}] [expr {$y + $row_height}]]
    }
    set x [expr {$x + $gap * $site_width + [um [[[[block] findInst $name] getMaster] getWidth]]}]
  }
  if {$x < $entry_right - 1e-6} {
    create_blockage -region [list $x $y $entry_right [expr {$y + $row_height}]]
  }
  incr row_index
}
puts [format "entry: %d rows fixed from x %.2f to %.2f um, %d nets kept" [llength $entry_rows] $entry_x0 $entry_right \
  [expr {[llength $entry_kept_outputs] + [llength $entry_kept_ports]}]]
