# Pin placement

# Put every signal pin where release 2.0's floorplan has it, so that the chip keeps the block's pin order.
# The pin placer follows the cells, and on release 2.1's floorplan it moved 247 of the 252 pins that the
# clock entry does not fix (run floor_2_1). The long-delay derivative's list spreads the same order over
# its taller die.
source $pin_places_file
set placed 0
foreach {name layer x y width height} $pin_places {
  if {[[block] findBTerm $name] eq "NULL"} {
    error "pins: $name is no port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
  incr placed
}

# every signal port must have a place now
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]]} {
    error "pins: [$bterm getName] has no place in the pin list"
  }
}
puts "pins: $placed pins at the places of [file tail $pin_places_file]"
