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

# one line a signal pin of each spare cell
set out [open $::env(ECO_ACCESS) w]
set pins 0
set without 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set points [llength [$iterm getPrefAccessPoints]]
    puts $out "pin [$inst getName] [[$iterm getMTerm] getName] $points"
    incr pins
    incr without [expr {$points == 0}]
  }
}
puts $out end
close $out
puts "spare_access: $pins spare pins, $without without an access point"
