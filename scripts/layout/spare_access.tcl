# Access points of the spare cells' pins

foreach name {ECO_ODB ECO_ACCESS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "spare_access: FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(ECO_ODB)]} {
  puts "spare_access: FAIL cannot read $::env(ECO_ODB)"
  exit 1
}
read_db $::env(ECO_ODB)

# The router finds access points only for pins on a net, so each open spare pin gets a net of its own in this
# session, which also lifts the cells' dont_touch. The database is not written back.
set opened 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm connect [odb::dbNet_create [ord::get_db_block] access_[incr opened]]
    }
  }
}
puts "spare_access: $opened open spare pins joined to nets of their own"

# The command fails where a pin has no access point, which the report must still list.
puts "spare_access: finding the access points of every pin"
if {[catch {pin_access} message]} {
  puts "spare_access: pin access ended with: $message"
}

# One line a signal pin of each spare cell, with its access points in database units on the die. The router
# keeps each point relative to the lower left corner of the cell as it is placed, turned already, so it is
# moved by that corner and must then lie in the pin's box.
set out [open $::env(ECO_ACCESS) w]
set pins 0
set without 0
set astray 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] corner_x corner_y
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set points {}
    foreach point [$iterm getPrefAccessPoints] {
      lassign [$point getPoint] x y
      set x [expr {$corner_x + $x}]
      set y [expr {$corner_y + $y}]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        incr astray
      }
      lappend points $x $y [[$point getLayer] getName]
    }
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [expr {[llength $points] / 3}] $points"
    incr pins
    incr without [expr {$points eq {}}]
  }
}
puts $out end
close $out
puts "spare_access: $pins spare pins, $without without an access point"
if {$astray > 0} {
  puts "spare_access: FAIL $astray access points lie outside their pin's box"
  exit 1
}
