# pce layout settings

# cell and SRAM views, shared with synthesis and the hand-off
source flow/pce/views.tcl
set site CoreSite
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_*}

# design
set design pce
set netlist $::env(PCE_NETLIST)
set build_dir $::env(PCE_BUILD)

# floorplan
# Hold the die at release 1.1's outline, which the chip has reserved for the block.
set die_width 2072.64
set die_height 1292.76

# Keep the core's corner on the tracks and rows: 22 sites of 0.48 um across and 3 rows of 3.78 um up.
set core_margin_x 10.56
set core_margin_y 11.34
set west_band_width 150.0
set east_band_width 100.0
set macro_halo 10.0
set macro_channel 120.0
# The channel between u_delay0 and u_delay1 carries the capture band's write data in and the read data
# out, and at 120 um both its mouths ended a track over after the first global route or the repairs.
set delay_channel 150.0
# Keep cells out from under u_delay1's south-east corner, 25 um west of its east edge and 50 um below its
# south edge. Routes between the channel and the cells under u_delay1 turn there, across the via stacks of
# the TopMetal1 strap at its east edge, and overflowed the pin-access share without this room.
set corner_keepout_west 25.0
set corner_keepout_south 50.0
# Half density east of that corner, from its halo 50 um east and 30 um either side of its south edge. With
# u_delay1 30 um lower the routes round the corner met there, at 100 to 103% of what detailed routing can
# fill (run floor_d).
set corner_half_east 50.0
set corner_half_y 30.0
# Half density over the channel's west mouth at u_delay1's north-west corner: 40 um west of its halo to
# 60 um east of its west edge, and 20 um below to 40 um above its north edge.
set mouth_keepout_west 40.0
set mouth_keepout_east 60.0
set mouth_keepout_south 20.0
set mouth_keepout_north 40.0
set mouth_density 50
# The same half density over the channel's east mouth at u_delay1's north-east corner: 60 um west of its
# east edge to 40 um east of its halo, and 20 um below to 40 um above its north edge. The read data leave
# the channel there, and the edge at the corner overflowed by a track at the first global route.
set east_mouth_keepout_west 60.0
set east_mouth_keepout_east 40.0
set south_pin_window 200.0
set west_band_members {u_capture.* u_range.*}
# SRAMs whose north edge has a channel mouth at each corner, held to half density as above
set mouth_srams {u_delay1.*}
# SRAMs whose south-west corner is cleared and held to half density, mirroring u_delay1's south-east one
set west_corner_srams {}
# channels between SRAMs stacked in a column, as lower and upper SRAM, whose mouths the margin check reads
set sram_channels {delay {u_delay1.* u_delay0.*} queue {u_queue1.* u_queue0.*} delay2 {u_delay2.* u_delay1.*}}

# pins and layers
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set west_pins {smp_*}
set east_pins {pkt_*}
set south_pins {clk_* scan_* rst_* mode_prec test_mode}
set pin_places_file flow/pce/pin_places.tcl

# power grid
set rail_width 0.44
set core_strap_width 1.4
set core_strap_rows 14
set strap_width 1.8
set macro_strap_pitch 25.0
set top_strap_width 2.2
set top_strap_pitch 75.6

# spare cells
set spare_reach 110.0
# Place 100 clusters: 29,212 um2 against the area budget of about 30,000 um2.
set spare_clusters 100
# a cluster's two rows, west to east, as name and master; the ties stand one above the other
set spare_rows {
  {flop_0 sg13g2_sdfrbp_1 inv_0 sg13g2_inv_1 nand2_0 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1
   a21oi sg13g2_a21oi_1 tielo sg13g2_tielo xor2 sg13g2_xor2_1 mux2_0 sg13g2_mux2_1 buf sg13g2_buf_2}
  {flop_1 sg13g2_sdfrbp_1 inv_1 sg13g2_inv_1 nand2_1 sg13g2_nand2_1 nor2_1 sg13g2_nor2_1
   o21ai sg13g2_o21ai_1 tiehi sg13g2_tiehi mux2_1 sg13g2_mux2_1 dlygate sg13g2_dlygate4sd3_1 antenna sg13g2_antennanp}
}
# Tie each input to the value that lets the gate pass its other inputs (high into an AND, low into an OR
# or a select), so that a change may cut only the inputs it uses. Single inputs balance the two ties.
set spare_ties {
  high {inv_0/A nand2_0/A nand2_0/B nand2_1/A nand2_1/B a21oi/A1 a21oi/A2 o21ai/B1 xor2/B mux2_0/A0 mux2_1/A0
        buf/A dlygate/A}
  low {inv_1/A nor2_0/A nor2_0/B nor2_1/A nor2_1/B a21oi/B1 o21ai/A1 o21ai/A2 xor2/A mux2_0/S mux2_0/A1
       mux2_1/S mux2_1/A1 flop_0/D flop_1/D}
}
# pins that the scan stage connects, and the diode's pin, which stays open until a change needs it
set spare_scan_pins {CLK RESET_B SCD SCE Q}
set spare_open_pins {antenna/A}
# Keep clusters this far from the placement keep-outs, where routes already crowd (judged at global route).
set spare_keepout_clearance 40.0

# Registers whose 16-bit clear must find every cell within reach of the flop it serves, as name, flop
# pattern and bits. Units without a 16-bit register give the low 16 bits of a wider one.
set spare_targets {
  spacing_count u_capture.spacing_count {0 15}
  frame_data u_capture.frame_data {0 15}
  request_address u_config.request_address {0 15}
  write_address u_parser.write_address {0 15}
  issue_sine u_phase.issue_sine {0 15}
  sequence_number u_lanes.u_retire.sequence_number {0 15}
  header_tag u_packer.header_tag {0 15}
  reference u_detector.reference {0 15}
  hold_count u_range.g_channel[0].hold_count {0 15}
  read_low u_delay_line.read_low {0 15}
  fab_queue_data u_queue.fab_queue_data {0 15}
  read_middle u_delay_line.read_middle {0 15}
  product_sum u_detector.u_biquad.product_sum {0 15}
}
# Reach is the Manhattan distance from a spare cell's origin to the flop's origin. A target register's
# box is at most the span wide and high together, so that a stack of clusters at its centre reaches
# every corner.
set spare_capacity_reach 100.0
set spare_target_span 130.0
set spare_target_side 45.0
# Leave a target's flops at least this many times their area free in their box.
set spare_target_room 2.2
set spare_target_shifts {0 -15 15 -30 30 -45 45}
# Move read_middle's box 30 um east of its SRAM pins' centre. Centred on them, its clusters had to keep
# 40 um from the west mouth's keep-out and reached only 12 of its bits.
set spare_target_offsets {read_middle {30 0}}
set spare_flop_width 18.24
# Keep clusters this far apart, across and along the rows, so that their pins do not crowd one spot.
set spare_gap 10.0
# Forms of one clear bit, D = old and not clear, each within one cluster: a mux2, or an inverter (an inv,
# or a nand2 with one input on its high tie) ahead of a NOR (a nor2, the a21oi with A2 high, the o21ai
# with B1 high). The clear takes a buf for every eight bit loads.
set spare_bit_forms {{mux2_0} {mux2_1} {inv_0 nor2_0} {inv_1 nor2_1} {nand2_0 a21oi} {nand2_1 o21ai}}
set spare_clear_buffer buf
set spare_buffer_loads 8
# The throwaway placement runs on a fixed thread count, so that the clusters' places repeat.
set spare_density_threads 4
set spare_density_bin 20.0
set spare_density_reach 100.0
set spare_site_weight 5.0
set revision_bits 8
set revision_search_radius 150.0
set revision_cells {u_config.u_revision.bit%d_high u_config.u_revision.bit%d_low}

# scan
set scan_chains 8
set scan_balance 0.15
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_exempt {u_clock_entry.*}
set sync_first_stages {*.first_stage*}
set fabric_clock_port clk_fab
set core_tree_root u_clock_entry.u_core_merge.u_cell
set scan_enable_port scan_en
set scan_strip 40.0
set lockup_latch sg13g2_dllrq_1
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# placement
set place_density 0.60
# whether the flops that SRAM outputs load are held at their pins after the global placement
set read_flops_at_pins 0

# clock tree and hold
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_skew 0.6
set clock_tree_skew 0.45
set tree_max_insertion 2.7
set tree_mode_spread 0.1
set clock_sink_cluster 8
# slew that the tree's leaves aim at, in ns; empty takes the libraries' own
set clock_tree_slew {}
# Aim the leaves at 1.1 times that slew (a load ratio of 0.66 against the tree builder's 0.6), 103 ps for the
# libraries' 93.6 ps. At 93.6 ps a leaf could not drive eight spread flops, so the builder split clusters: on
# release 2.3's first placement 447 of 1,243 leaves drove fewer than eight, the tree took 1,592 buffers, and
# WIDE power at 120 MHz read 32.133 mW against the goal of 32.0 (run signoff_11b). At 103 ps 339 of 1,250
# leaves are short, the tree takes 1,532 buffers and the power reads 31.720 mW (run trial_2_3).
set clock_tree_load_ratio 0.66

# Hold margins by class, from the specification's timing budget: 0.05 ns at
# every register and port once the wires are extracted, 0.05 ns more on the
# global routes' estimates, and at the SRAMs' inputs 0.05 ns more on top,
# given as a hold uncertainty of 0.10 ns (the clocks' 0.05 and 0.05 more)
# at their clock pins.
set eco_hold_margin 0.05
set hold_margin 0.1
set sram_hold_uncertainty 0.10
# the buffer that gives an SRAM input its own branch, and the flops whose enable muxes take no hold cells
# behind them
set hold_split_buffer sg13g2_buf_1
set hold_mux_flops {u_capture.frame_data*}
# Setup slack that the repairs on global routes aim for. Detailed routing starts only where every register
# path has +0.2 ns on the global routes' estimate, which read up to 0.16 ns kinder than the sign-off on
# release 2.0's layout; aimed at 0, the repair left paths of long weak nets at +0.07 ns (run floor_c).
set groute_setup_margin 0.2
# flops whose fanout trees are built again before the placement's and global routes' repairs
set rebuilt_fanout_flops {u_reset.u_mode_to_core.sync_out*}

# routing: the share of each layer's tracks that global routing leaves for pin access
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set top_signal_layer Metal5
set eco_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# modes, the first drives the repairs
set modes {WIDE PREC SHIFT CAPTURE}
set mode_sdc(WIDE) $::env(PCE_CONSTRAINTS)/pce_wide.sdc
set mode_sdc(PREC) $::env(PCE_CONSTRAINTS)/pce_prec.sdc
set mode_sdc(SHIFT) $::env(PCE_CONSTRAINTS)/pce_shift.sdc
set mode_sdc(CAPTURE) $::env(PCE_CONSTRAINTS)/pce_capture.sdc

# long-delay derivative
if {[info exists ::env(PCE_VARIANT)] && $::env(PCE_VARIANT) eq "long"} {
  source flow/pce/setup_long.tcl
}
