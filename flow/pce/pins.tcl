# Pin placement

# names of the ports that match glob patterns
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# samples west, links east, clocks, resets, modes and scan south between u_delay2 and u_sine
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:*
set_io_pin_constraint -pin_names [port_names $south_pins] \
  -region [format "bottom:%.2f-%.2f" $south_window_x0 $south_window_x1]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20
