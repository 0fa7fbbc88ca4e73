# Spare pin keep-outs

source flow/lib/access.tcl
set access_started [clock milliseconds]
set access_rounds 4

# find the access points and keep-outs of every spare signal pin
set access_points [spare_access_points]
set keepouts {}
foreach iterm [spare_signal_pins] {
  lappend keepouts {*}[pin_keepouts $iterm [dict get $access_points [pin_key $iterm]]]
}

# hold the spares' own nets and the clock entry's, which keeps release 1.1's wires
set access_held [dict create]
foreach iterm [spare_signal_pins] {
  if {[$iterm getNet] ne "NULL"} {
    dict set access_held [$iterm getNet] own
  }
}
foreach name $entry_nets {
  dict set access_held [[block] findNet $name] entry
}
proc held_net {net} {
  return [dict exists $::access_held $net]
}
proc staying_net {net} {
  return [expr {$net ni $::access_moving}]
}

# Move every other net off the keep-outs. A metal-only change holds the wires of every net that it does
# not change, so another net's Metal2 over a spare's access point shuts that spare out.
lassign [keepout_pieces $keepouts held_net] pieces crossing
puts "access: [dict size $access_points] spare pins, [llength $keepouts] keep-outs in [llength $pieces] pieces,\
  [llength $crossing] other nets cross them"
route_round $crossing $pieces
set access_moved $crossing

# Move own nets that lie over another spare's access point on Metal2 or Metal3, such as a tie over a pin
# of the other tie.
# A net never moves in the same group as the net of a pin that it covers, since that pin has no keep-out
# while its own net moves.
for {set round 2} {$round <= $access_rounds} {incr round} {
  set moving {}
  foreach item [covered_access $access_points $access_layers] {
    set net [[block] findNet [lindex $item 1]]
    if {[$net isSpecial] || ([held_net $net] && [dict get $access_held $net] eq "entry")} {
      puts "access: [lindex $item 0] is under [lindex $item 1], which cannot move"
      continue
    }
    lappend moving $item
  }
  if {![llength $moving]} {
    break
  }
  set groups [moving_groups $moving]
  puts "access: round $round, [llength $moving] access points under [llength [concat {*}$groups]] own nets,\
    moved in [llength $groups] groups"
  foreach access_moving $groups {
    lassign [keepout_pieces $keepouts staying_net] pieces crossing
    route_round $access_moving $pieces
    lappend access_moved {*}$access_moving
  }
}
puts "access: keep-outs routed in [expr {([clock milliseconds] - $access_started) / 1000}] s"

# check the moved nets' wires and antennas
set access_unwired {}
foreach net [lsort -unique $access_moved] {
  if {[$net getWire] eq "NULL"} {
    lappend access_unwired [$net getName]
    puts "access: [$net getName] has no wire after its new route"
  }
}
set access_antennas [check_antennas -report_file $build_dir/route/antenna.rpt]
