# Metal-only change: laypnr's own steps

# Route the changed nets. laypnr's detailed_route cures antenna violations at its end and may add cells for
# that; -bridge_antennas keeps it to metal bridges, and -no_timing keeps repeaters out too.
proc route_changed {} {
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::top_signal_layer -no_timing -bridge_antennas \
    -output_drc $::eco_dir/drc.rpt
}

# the faults that check_wiring finds by metal alone on the named nets: opens, dead ends, rings and joints
proc wiring_faults {names} {
  set text ""
  tee -variable text -quiet {check_wiring -verbose}
  set plain [lmap name $names { string map {\\ {}} $name }]
  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\S+\s+(\S+)\s} $line -> name] && [string map {\\ {}} $name] in $plain} {
      lappend faults [string trim $line]
    }
  }
  return $faults
}
