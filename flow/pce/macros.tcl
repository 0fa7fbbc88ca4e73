# Macro placement

# core box in microns
set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# put a point on the row and site grid, down and to the left
proc snap_x {x} {
  global core_x0 site_width
  return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
}

proc snap_y {y} {
  global core_y0 row_height
  return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
}

# find the one macro of an instance pattern
proc macro_named {pattern} {
  set found {}
  foreach inst [instances_named $pattern] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# place a macro by its lower-left corner and fix it
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap_x $x] [snap_y $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-20s %-3s at %8.2f %8.2f to %8.2f %8.2f" [$inst getName] $orientation \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# the six SRAMs by instance
set delay0 [macro_named u_delay0.*]
set delay1 [macro_named u_delay1.*]
set delay2 [macro_named u_delay2.*]
set sine [macro_named u_sine.*]
set queue0 [macro_named u_queue0.*]
set queue1 [macro_named u_queue1.*]

# delay line in the north-west, beside the capture band, pins facing across the channel
set delay_x [expr {$core_x0 + $west_band_width + $macro_halo}]
set delay0_y [expr {$core_y1 - [macro_height $delay0]}]
put_macro $delay0 $delay_x $delay0_y R0
set delay1_y [expr {$delay0_y - $delay_channel - [macro_height $delay1]}]
put_macro $delay1 $delay_x $delay1_y MX

# queue in the north-east, clear of the packer and parser by the east pins
set queue_x [expr {$core_x1 - $east_band_width - [macro_width $queue0]}]
set queue0_y [expr {$core_y1 - [macro_height $queue0]}]
put_macro $queue0 $queue_x $queue0_y R0
set queue1_y [expr {$queue0_y - $macro_channel - [macro_height $queue1]}]
put_macro $queue1 $queue_x $queue1_y MX

# third delay SRAM and sine table on the south edge, facing north, with the pin window between them
put_macro $delay2 $delay_x $core_y0 MX
set south_window_x0 [expr {$delay_x + [macro_width $delay2] + $macro_halo}]
set south_window_x1 [expr {$south_window_x0 + $south_pin_window}]
put_macro $sine [expr {$south_window_x1 + $macro_halo}] $core_y0 MX

# keep rows clear of the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
