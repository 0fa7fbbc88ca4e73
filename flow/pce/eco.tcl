# Routed timing repair

# repair setup, hold and limits on extracted wires, then route and extract again; rounds that lose are undone
repair_routed_timing -rounds $eco_rounds -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/IHP_rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer Metal1 -top_routing_layer $top_signal_layer]
check_antennas -report_file $build_dir/route/antenna.rpt
