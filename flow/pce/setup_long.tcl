# pce_long layout settings

# floorplan
# A 1.6:1 die at the top of the derivative's die area goal. At 52% starting utilization the die would be
# 3.49 mm2, over the goal's 3.46 mm2, so the core starts at 52.5% (runs/floorplan_2_2.rst).
set die_width 2352.48
set die_height 1470.42
# The queue's channel is as wide as the delay line's, with the same half density at its mouths.
set macro_channel 150.0
set mouth_srams {u_delay1.* u_queue1.*}
# Clear the rows under u_queue1's south-west corner and hold cells to half density west of it, as under
# u_delay1's south-east corner. The lanes' and the retire unit's routes pass north along its west edge, and
# the Metal2 edge at the corner of its halo overflowed by a track at the first global route otherwise.
set west_corner_srams {u_queue1.*}

# pins, in release 2.1's order on each edge, spread over the taller west and east edges; the south pins
# keep their places in the window between u_delay2 and u_sine, which stays where it is
set pin_places_file flow/pce/pin_places_long.tcl

# spare cells
# Place 124 clusters, as densely as release 2.1's 100 over the rows: the free rows cover 2.210 mm2 against
# 1.790 mm2. With 100, 558 scan flops stood over 110 um from a cluster's ties at placement (215 in pce).
set spare_clusters 124
# Move read_low's box 30 um east of its pins' centre too. Centred on them, the free rows between the west
# mouth's keep-out and u_delay0's halo served 12 of its 16 bits on this die's row grid.
set spare_target_offsets {read_middle {30 0} read_low {30 0}}

# placement
set read_flops_at_pins 1

# clock tree and hold
# Let the tree's leaves aim at 112 ps, the libraries' 94 ps scaled from 6.944 to 8.333 ns. At 94 ps the
# larger die's tree took 1,569 buffers for clk_wide against release 2.1's 1,424, and drew 0.48 mW more.
set clock_tree_slew 0.112
set clock_tree_load_ratio {}
