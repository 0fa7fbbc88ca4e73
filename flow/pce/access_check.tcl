# Spare pin access check

# Find the access points again, as a later change will, and list each one that another net covers.
set access_points [spare_access_points]
set access_covered [covered_access $access_points]
foreach item $access_covered {
  lassign $item pin net layer
  puts "access: $pin is under $layer of $net"
}

# count the access points under another net's Metal3, which a via up from the pin would meet
puts "access: another net's Metal3 lies over a spare access point in [llength [covered_access $access_points Metal3]] places"

# list pins with no access point
set access_blind [dict keys [dict filter $access_points value {}]]
foreach pin $access_blind {
  puts "access: $pin has no access point"
}

# count usable spares by kind
report_usable $access_points $access_covered
