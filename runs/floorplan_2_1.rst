Run floor_2_1b: release 2.1's floorplan at 144 MHz, through global routing, not released
========================================================================================

Release 2.0's floorplan is at its capacity in the channel between u_delay0
and u_delay1. At 144 MHz its first global route overflows by one Metal3
track at the channel's east mouth (run trial_2_1), and at 120 MHz the route
stage stops on one vertical track at the west mouth after the repairs (run
flow_2_1a). This floorplan widens the channel, thins the cells at its mouths,
puts the read flops' spare regions at their SRAM pins, serves thirteen spare
targets, and moves hold delay and a long buffer chain off three near
register classes. It keeps release 2.0's outline (2072.64 x 1292.76 um,
2.679 mm2, 1.603:1), the place of every pin, the clock entry and the RTL.

At 144 MHz on the global routes' estimate, every register class but the two
SRAM reads now has at least +0.206 ns, and every clock gate enable at least
+0.684 ns. Both global routes end with no overflow, and both mouths still
route clean with every layer's pin-access share 0.10 higher, where release
2.0's floorplan overflows at the east mouth without any change.

Build
-----

Run floor_2_1b is ``make grade-trial GRADE_BUILD=build/floor_2_1b`` on eight
layout threads at commit 2ae27fd, from synthesis at 6.944 ns
through the groute stage, its class table at both grades, the congestion
map, the placed picture and the early sign-off (run floor_2_1b_early). The
pictures in ``doc/`` were then drawn from it by ``make placed-picture`` and
``make congestion-map`` with ``PLACED_PICTURE`` and ``CONGESTION_PICTURE``
naming them. Run floor_2_1 is the same at commit 0709815, before the pins
were fixed: the pin placer, which follows the cells, had moved 247 of the
252 signal pins that the clock entry does not fix, and changed the pin order
on all three edges. Its figures are given beside floor_2_1b's where they
show an effect of the floorplan alone.

Run floor_base is the same command in build/fast at commit c2ab10e, with
release 2.0's floorplan. Its stage lines and class table equal run
trial_2_1's to the last digit, so the tables below name it trial_2_1, and
its scan stage is the source of the pin list. Runs floor_a to floor_h tried
the ideas one set at a time, from working files that were not committed
(Lanes, below); floor_f equals floor_2_1.

.. list-table:: Stage figures, ns at 144 MHz in WIDE
   :header-rows: 1

   * - figure
     - trial_2_1
     - floor_2_1b
   * - utilization at the floorplan with spares, at the global routes
     - 53.15%, 61%
     - 53.15%, 61%
   * - cells at the global-route stage, SRAMs and spares included
     - 41,827
     - 41,714 (73 SRAM input buffers among them)
   * - flow's WIDE setup and TNS, placement
     - -0.540, -66.390
     - -0.392, -64.314
   * - the same, clock trees repaired
     - -0.231, -13.204
     - -0.191, -18.244
   * - the same, first global route
     - -0.236, -12.882
     - -0.218, -19.263
   * - the same, global routes repaired
     - -0.248, -13.874
     - -0.220, -19.266
   * - flow's own hold, global routes repaired
     - +0.082
     - +0.098
   * - overflow, first global route and after the repairs
     - 1 track, 0
     - 0, 0

The WNS and TNS are the delay line's reads alone, 153 endpoints with no
cell between the SRAM pin and the flop.

Moves and their reasons
-----------------------

.. list-table::
   :header-rows: 1

   * - move
     - reason
   * - u_delay1 30 um south: the delay channel is 150 um wide (``delay_channel``);
       the queue channel stays 120 um
     - The channel carries the capture band's write data in at its west mouth
       and the read data out at its east mouth. At 120 um the east mouth
       overflowed at the first global route at 144 MHz and the west mouth
       after the repairs at 120 MHz. The 30 um add about 71 tracks of each
       of Metal3 and Metal5 at each mouth.
   * - half density over the east mouth, 60 um west of u_delay1's east edge to
       40 um east of its halo, 20 um below to 40 um above its north edge
     - The overflowing edge lay at u_delay1's north-east corner, (950.4,
       964.8) to (957.6, 972.0) um, where release 2.0 had no keep-out. The
       west mouth already had the same half density.
   * - half density over 50 x 60 um east of u_delay1's halo, centred on its
       south edge
     - With u_delay1 lower and no other change (run floor_d), the routes
       round its south-east corner met there at 100 to 103% of what
       detailed routing can fill, the tightest area of the die. With the
       half density the tightest areas read 87%, away from that corner.
   * - the spare regions of registers loaded straight from an SRAM (read_low,
       read_middle, fab_queue_data) centred on their SRAM pins
     - The read flops must stand at their pins. Release 2.0's region held
       read_low[15:0] 280 to 450 um east of them, and its worst bit read
       -0.248 ns.
   * - read_middle's region 30 um east of its pins' centre
     - Centred on the pins, its clusters keep 40 um from the west mouth's
       keep-out, and the nearest free places served only 12 of its 16 bits,
       so the floorplan stopped.
   * - thirteen spare targets: release 2.0's eleven, read_middle[15:0] and
       u_detector.u_biquad.accumulator[15:0] (39 clusters at targets, 61 by
       density)
     - The chooser's own rule picks those two for the delay line and the
       detector, and release 2.0's layout met only 9 of its 11 picks.

   * - every signal pin at its place on release 2.0's floorplan, read from
       ``flow/pce/pin_places.tcl`` (written by ``scripts/layout/pin_places.py``
       from floor_base's scan stage), and no second pin placement in the
       scan stage
     - The chip keeps release 2.0's pin order. On floor_2_1's placement the
       pin placer had moved 247 of 252 pins.

No SRAM changes place otherwise, and the capture band, the west band's
members and the clock entry stay where release 2.0 has them. floor_2_1b's
DEF has all 258 pins, the supplies included, equal to floor_base's.

Channel mouths
--------------

``make mouth-margin`` routes a saved stage again as the flow does, with
every layer's pin-access share raised by ``MOUTH_CUT`` over the whole die,
and fails where an edge overflows within 30 um of either SRAM edge at a
mouth, between 20 um inside u_delay1 and 20 um inside u_delay0. At 0 it
repeats the stage's own route: on the clock stage the first global route,
and on the groute stage the one after the repairs. A cut over the mouth
windows alone was tried first and overflowed at the windows' own edges,
whatever its size, so it measures nothing.

.. list-table:: Overflowing edges at the west / east mouth, and over the die
   :header-rows: 1

   * - route
     - shares raised by
     - trial_2_1
     - floor_2_1
     - floor_2_1b
   * - first global route (clock stage)
     - 0
     - 0 / 1, 1 track
     - 0 / 0, 0
     - 0 / 0, 0
   * - the same
     - 0.05
     - 0 / 1, 1 track
     - 0 / 0, 1 track elsewhere
     - 0 / 0, 0
   * - the same
     - 0.10
     -
     - 2 / 0, 4 tracks
     - 0 / 0, 0
   * - after the repairs (groute stage)
     - 0
     - 0 / 0, 0
     - 0 / 0, 0
     - 0 / 0, 0
   * - the same
     - 0.05
     - 0 / 1, 1 track
     - 0 / 0, 0
     - 0 / 0, 0
   * - the same
     - 0.10
     -
     - 0 / 0, 2 tracks elsewhere
     - 0 / 0, 1 track elsewhere

On floor_2_1b both mouths keep at least 10% of every layer's tracks in hand
at both global routes, and floor_2_1, with the pins placed for its own
cells, kept 5% at the first. The router's own summary of the tightest area
moves off the mouths::

    trial_2_1   Tightest area (964.8, 950.4) (993.6, 979.2) um: 87% of what detailed routing can fill
    floor_2_1b  Tightest area (979.2, 878.4) (1008.0, 907.2) um: 89% of what detailed routing can fill   (first)
    floor_2_1b  Tightest area (979.2, 878.4) (1008.0, 907.2) um: 88% of what detailed routing can fill   (repaired)

That area lies east of u_delay1's east edge, 13 um below the east mouth's
window. The congestion map of floor_2_1b's groute stage
(``doc/pce_floorplan_2_1_congestion.png``) marks no edge, since neither
route overflows. The placed picture (``doc/pce_floorplan_2_1_placed.png``)
shows the wider channel with its mouths thinner than in release 2.0's
placement, the read flops' regions against the pins at the channel's west
end, and more cells under u_delay1.

.. figure:: ../doc/pce_floorplan_2_1_placed.png
   :width: 480
   :alt: placement of run floor_2_1b, SRAMs in green, west capture band

   Placement of run floor_2_1b.

Classes at both grades
----------------------

The worst WIDE path of each class on the global routes' estimate
(``scripts/timing/grade_paths.tcl``), in ns.

.. list-table::
   :header-rows: 1

   * - class
     - trial_2_1, 144 MHz
     - floor_2_1, 144 MHz
     - floor_2_1b, 144 MHz
     - floor_2_1b, 120 MHz
     - floor_2_1b's worst path
   * - delay line read
     - -0.248
     - -0.113
     - -0.220
     - +1.128
     - ``u_delay0.macro/A_DOUT[14]`` to ``read_low[14]``
   * - sine table read
     - -0.043
     - +0.045
     - +0.065
     - +1.413
     - ``u_sine.macro/A_DOUT[20]`` to ``table_word[20]``
   * - lane multiplier
     - +0.038
     - +0.231
     - +0.206
     - +1.554
     - ``g_lane[0].factor_x[2]`` to ``u_multiplier.partial_high[25]``
   * - sample input
     - +0.235
     - +0.250
     - +0.207
     - +0.652
     - ``smp_valid`` to ``u_capture.frame_data[111]``
   * - biquad
     - +0.036
     - +0.349
     - +0.224
     - +1.572
     - ``operand_coefficient[10]`` to ``product_high[29]``
   * - lane accumulate
     - +0.123
     - +0.312
     - +0.251
     - +1.599
     - ``u_lanes.start_stage[3]`` to ``g_lane[3].g_slot[8].ring_value[48]``
   * - phase
     - +0.228
     - +0.378
     - +0.297
     - +1.645
     - ``u_phase.remainder[1]`` to ``u_phase.remainder[14]``
   * - retire
     - +0.328
     - +0.465
     - +0.370
     - +1.718
     - ``u_queue.u_read_pointer_sync.sync_out[3]`` to ``u_retire.queue_write_data[37]``
   * - configuration
     - +0.314
     - +0.725
     - +0.486
     - +1.834
     - ``access_address[1]`` to ``g_word[10].word_value[13]``
   * - gate enable, every gate
     - +1.450
     - +1.573
     - +0.684
     - +2.032
     - ``u_lanes.tap_delay[8]`` to ``g_lane[2].g_slot[7]`` retire gate
   * - word gate enable
     - +1.904
     - +1.558
     - +1.706
     - +3.054
     - ``u_config.index[1]`` to ``g_word[18]`` gate
   * - range output
     - +1.168
     - +1.409
     - +1.465
     - +1.910
     -
   * - reset recovery
     - +1.855
     - +1.116
     - +2.005
     - +3.353
     -
   * - WNS, TNS, failing endpoints
     - -0.248, -13.874, 185
     - -0.113, -7.787, 153
     - -0.220, -19.266, 153
     - +0.652, 0, 0
     -

The two SRAM reads stay for the two-cycle read, as planned: on floor_2_1b
the 153 delay-line bits fail by up to 0.220 ns, every one with no cell
between the pin and the flop, so the clock arrivals alone set them, and the
sine table meets by 0.065 ns. Every other register class has +0.206 ns or
more and every gate enable +0.684 ns or more, so the rule for detailed
routing (+0.2 ns for register classes and +0.4 ns for gate enables) is met
on this estimate apart from the reads, but the lane multiplier (+0.206) and
the sample input (+0.207) meet it by less than 0.01 ns. PREC, SHIFT and
CAPTURE have +1.893, +2.899 and +2.899 ns. Against floor_2_1 the fixed pins
cost 0.02 to 0.24 ns in the register classes, 0.11 ns on the delay line's
reads and 0.89 ns at the worst gate enable, since the pins no longer follow
the cells and the placement and trees moved with them.

The three near classes
~~~~~~~~~~~~~~~~~~~~~~

The same three paths on the three layouts (the flow's WIDE constraints at
6.944 ns, global routes' estimate):

.. list-table::
   :header-rows: 1

   * - path
     - trial_2_1
     - floor_2_1
     - floor_2_1b
     - cause and fix
   * - ``u_reset.u_mode_to_core.sync_out`` to ``u_config.cfg_max_period``
     - +0.314
     - +0.725
     - +1.372
     - The flop drives about 415 loads. Setup repair had left them behind
       up to 14 levels of small buffers, eight of them (1.6 ns) on this
       path. The tree is taken out and built again by the repair of slew and
       fanout before the placement's and the global routes' setup repair;
       on floor_2_1 the path passes five levels in 0.74 ns. In a session on
       trial_2_1's database (run floor_fanout) the rebuild alone moved the
       path from +0.29 to +0.91 ns on the placement estimate.
   * - ``u_queue.write_pointer[0]`` to ``u_lanes.u_retire.sequence_number[13]``
     - +0.328
     - +1.609
     - +0.647
     - 0.84 ns of hold cells sat on the net that feeds u_queue0's A_ADDR[0]
       and the room check. Each SRAM input whose net also feeds logic now
       gets a buffer of its own (73 on floor_2_1b), and the shared nets are
       held while hold is repaired, so that the delay goes on the SRAM's
       branch.
   * - ``smp_valid`` to ``u_capture.frame_data``
     - +0.235
     - +0.250
     - +0.207
     - 0.21 ns of hold buffers sat between the enable mux and the flop, on
       smp_valid's path as well as smp_frame's. The nets from each mux to
       its flop are held while hold is repaired, and smp_frame's hold delay
       now stands ahead of the mux (worst smp_frame path +0.989 ns on
       floor_2_1b). On floor_2_1b the path has no hold cell, and its 0.96 ns
       go to smp_valid's enable tree of small buffers. On floor_2_1 the
       repair instead gave smp_valid's own hold path 0.53 ns ahead of the
       tree (the port buffer became a delay cell).

The configuration class's worst path on floor_2_1b is a response word's
load from the access address (+0.486 ns), and the retire class's the read
pointer's synchronizer to the queue's write data (+0.370 ns, 25 cells of
pointer compare and no hold cell). The setup repair on the global routes
aims at +0.2 ns. Without that aim (run floor_c, which also had lane boxes)
a configuration read path ended at +0.073 ns behind two NAND4s driving long
wires, which the repair had left because the path met.

Each fix is in the flow and changes no function: the netlist gains buffers
and delay cells only, and the capture flops, SRAM inputs and mode flop keep
their logic. The sample input needs more than the flow gives it: smp_valid
fans out to the 152 enable muxes through a tree of buf_1 and buf_2 cells
that the setup repair leaves at the slack it aims for.

Spare capacity
--------------

``make spare-registers`` on floor_2_1b's global-route DEF picks the same
eleven registers as ``scripts/layout/capacity_registers.toml`` (only the
flop spans in the reasons differ), and ``make spare-capacity`` meets them
all; with ``CAPACITY_REGISTERS=scripts/layout/capacity_targets.toml`` the
thirteen targets are met::

    choose_spares: 11 of 11 registers met within 100 um
    choose_spares: 13 of 13 registers met within 100 um
    choose_spares: least capacity: u_capture.frame_data (18 forms, worst 48.4 um)
    choose_spares: u_delay_line.read_low: met, worst 52.2 um for the bits and 54.6 um for 2 buffers, 35 bit forms within 100 um
    choose_spares: u_delay_line.read_middle: met, worst 52.2 um for the bits and 65.5 um for 2 buffers, 36 bit forms within 100 um
    choose_spares: u_detector.u_biquad.accumulator: met, worst 43.4 um for the bits and 41.1 um for 2 buffers, 18 bit forms within 100 um

floor_2_1 met both lists as well. On trial_2_1's global-route DEF the same
thirteen give 11 of 13 (read_middle at 255.7 um, the accumulator at 107.0
um). The floorplan places 39 clusters at the targets and 61 by density, and
1,349 of 8,486 flops have no cluster within 100 um (1,023 in trial_2_1,
1,120 in release 2.0's trial spares_3b). The spare-capacity row leaves
``signoff/pending``, and ``signoff lock`` passes.

``scripts/layout/read_flops.tcl`` measures each flop that an SRAM output
loads, through buffers, from the pin (groute stage):

.. list-table:: Farthest and mean flop from its SRAM pin, um
   :header-rows: 1

   * - register
     - trial_2_1
     - floor_2_1b
   * - read_low
     - 487.7, 122.3
     - 75.2, 30.1
   * - read_middle
     - 75.9, 26.8
     - 102.6, 35.1
   * - read_high
     - 33.1, 24.1
     - 29.6, 22.9
   * - table_word
     - 38.3, 23.5
     - 29.4, 23.8
   * - fab_queue_data
     - 633.6, 272.0
     - 253.8, 84.9

read_middle's farthest flops are the low bits held in the spare region 30 um
east of their pins' centre. fab_queue_data is the queue's read on the
fabric side, 64 flops behind two SRAMs, and its region now lies at its pins.

Lanes
-----

Each lane's multiplier, adder and ring were to stand together, since the
trial's round-up carry crossed 920 um to ring flops at the east edge. The
flow's means for that is a placement region, which the placer treats as a
fence: other cells keep out. Four sets of lane regions were tried, each
lane's cells and every cell that serves them alone as members:

.. list-table::
   :header-rows: 1

   * - run
     - members, boxes
     - result
   * - floor_a
     - the whole lane with its retire chain, four 440 x 290 um boxes two by
       two in the middle, 58% full
     - first global route 5,042 tracks over, worst 133% beside u_queue1's
       east end, where the packer, parser and queue logic crowded; stopped
   * - floor_b
     - without the retire chain, 280 x 270 um, 66% full
     - 63 tracks first, 61 after the repairs, worst 118% inside lane 0's box
   * - floor_c
     - multiplier, adder, operand registers and the ring's head and tail
       slots, 230 x 220 um at x 1,010 um, 59% full
     - 7 tracks first, 5 after, at u_delay1's south-east corner; lane
       accumulate +0.505 ns, but configuration +0.073 and retire +0.145
   * - floor_e, floor_g
     - as floor_c, 70 um further east, with the corner's half density
     - the floorplan stopped: no spare box for sequence_number clear of the
       lane and target boxes
   * - floor_h
     - as floor_e, the spare boxes allowed to shift 270 um
     - 5 tracks first, 2 after, at 99% between u_delay1's corner and lane 0;
       TNS -19.549 ns, lane multiplier +0.147, gate enables +0.488
   * - floor_i
     - no region: floor_c's members seeded in four 265 um squares, two by
       two at x 1,401 to 1,941 um and y 291 to 831 um, held while the rest
       was placed, then spread by a second global placement with every cell
       free
     - the spread took the lanes back out, 1,126 to 1,266 um wide; 20
       tracks first, 19 after, at u_queue1's south-west corner; worst
       class +0.652 (configuration), lane accumulate +0.693, gate enables
       +1.083
   * - floor_j
     - as floor_i, without the second spread: the repairs and the legalizer
       move the lanes from their seeds like any other cell
     - 95% of each lane's members within 166 um of its centre, but no lane
       inside 300 um; 22 tracks first, 24 after, in the lanes' block and at
       u_queue1's two south corners; worst class +0.564 (retire), lane
       accumulate +0.881, gate enables +1.200

No lane region is in the committed flow. Without one, the lane accumulate
class has +0.251 ns on floor_2_1b, and on floor_2_1 its worst path still ran
1,324 um from lane 0's product to its ring's tail. Holding each lane together needs room
that this floorplan does not have between u_delay1's south-east corner and
the queue, or a softer hold than a fence. The planned registered round-up
carry and addend take the 0.73 ns reduction out of that loop, which leaves
the distance, not the logic, to the layout.

Soft hold
~~~~~~~~~

Runs floor_i and floor_j tried the softer hold on release 2.1's RTL, with
no region at all. After the timing-driven global placement, each lane's
multiplier, operand registers, adder and the ring's head and tail slots,
with the cells that serve them alone, were moved into a square of their
own at the placement density. The squares stand two by two nearest the
multipliers' centre, 50 um clear of every SRAM and out of every region, and
each lane keeps its members' order from the placement. The lanes were then
held while an incremental global placement put the other cells round them.
Other cells may share the squares wherever density allows. Each run is
``make grade-trial`` on eight layout threads in a copy of the baseline's
build folder, from the placement stage on. The baseline (run floor_base_2_1,
build/fast at commit d47f0ee) equals groute_2_1b: worst class +0.685 ns,
lane accumulate +0.817, gate enables +1.737, no overflow.

``scripts/layout/lane_boxes.py`` measures the lanes on a DEF. A lane is held
when its members fit a 300 x 300 um box. By default it counts every ring
slot, ``--ends`` the head and tail slots alone, and ``--no-repeaters``
leaves out buffers and delay cells. The members of a whole lane cover
66,000 um2, which needs a square of 332 um at the placement density of
0.60, so a whole lane cannot fit 300 um without a denser placement. With
the head and tail slots alone they cover 40,800 um2, a square of 261 um.
This was the set that the runs held.

.. list-table:: Lane boxes at the global-route stage, head and tail slots, um
   :header-rows: 1

   * - lane
     - floor_base_2_1
     - floor_i
     - floor_j
     - floor_j without repeaters
   * - 0
     - 1,342 x 302
     - 1,126 x 680
     - 1,116 x 435
     - 421 x 287
   * - 1
     - 1,369 x 401
     - 1,266 x 465
     - 1,219 x 446
     - 316 x 314
   * - 2
     - 1,308 x 752
     - 1,160 x 597
     - 980 x 696
     - 572 x 299
   * - 3
     - 1,285 x 643
     - 1,162 x 646
     - 723 x 408
     - 318 x 291
   * - 95% of members within
     - 642 to 890
     - 447 to 644
     - 158 to 166
     - 159 to 162

The placement stage's log shows the squares hold while the rest is placed
(floor_j), and what floor_i's second spread made of them::

    floor_j  lane_hold: seeded lane 0, 2402 cells, box 265 x 264 um at (1403, 564), farthest 185 um
    floor_j  lane_hold: rest placed lane 0, 2402 cells, box 265 x 264 um at (1403, 564), farthest 185 um
    floor_i  lane_hold: spread lane 0, 2371 cells, box 1140 x 487 um at (878, 559), farthest 809 um
    floor_i  lane_hold: spread lane 3, 2390 cells, box 1571 x 661 um at (482, 47), farthest 1082 um

The incremental placement runs some 560 iterations from the seeds, as long
as a placement from scratch, and the lanes' own nets do not hold them
against it. floor_j keeps the bulk of every lane in its square, but the
setup repair puts buffers on the issue registers' branches into each lane
(on floor_j's placement ``rebuffer9282``, 871 um from lane 0's centre,
drives two of its operand gates), and these stand at the source. Even without them, the legalizer and
the repairs push lanes 0 and 2 to 421 and 572 um, and lanes 1 and 3 miss
by 16 and 18 um.

Both runs overflow the global routes::

    floor_i  groute: global routing overflow 19 tracks, at most 2 on a horizontal and 3 on a vertical gcell edge
    floor_i  Tightest area (964.8, 777.6) (993.6, 806.4) um: 101% of what detailed routing can fill
    floor_j  groute: global routing overflow 24 tracks, at most 3 on a horizontal and 3 on a vertical gcell edge
    floor_j  Tightest area (1641.6, 446.4) (1670.4, 475.2) um: 94% of what detailed routing can fill

In both, most edges that overflow lie at u_queue1's south-west corner
(x 1,181 to 1,260 um, y 820 to 893 um), among lane 1's ring nets and the
retire unit's queue write data. floor_i has one more at the delay channel's
east mouth. floor_j adds four at u_queue1's south-east corner and five
inside the lanes' block, which the lanes fill at the placement density with
their own cells. The block lies right below u_queue1, where the baseline
has the lanes' rings and the retire unit, and neither run left room for the
routes that round u_queue1's corners.

.. list-table:: Classes at global route, 144 MHz, ns
   :header-rows: 1

   * - class
     - floor_base_2_1
     - floor_i
     - floor_j
   * - lane accumulate
     - +0.817
     - +0.693
     - +0.881
   * - lane multiplier
     - +1.061
     - +0.889
     - +0.760
   * - sample input
     - +0.685
     - +0.764
     - +0.664
   * - configuration
     - +0.925
     - +0.652
     - +0.688
   * - retire
     - +0.997
     - +0.714
     - +0.564
   * - gate enable, every gate
     - +1.737
     - +1.083
     - +1.200
   * - worst register class
     - +0.685
     - +0.652
     - +0.564

Every register class keeps +0.2 ns and every gate enable +0.4 ns in both
runs, and floor_j's worst lane accumulate path runs 347 um, against 1,024
um in the baseline. Neither run passes, because both overflow after the
repairs and no lane of either fits 300 um. The soft hold is therefore not
in the flow, and the item stays open. What limits it is room: the lanes'
own cells fill their squares at the placement density, and the free field
of that size nearest the multipliers lies right below u_queue1, where the
routes round its corners. A hold of the head and tail slots within 300 um would need
the lanes' block moved off that corner, or the placement density lowered
inside it, and repeaters on the issue bus kept at the lane end.

Early sign-off and clock entry
------------------------------

``make grade-trial`` ends with ``signoff run signoff/pce_fast.toml --early
build/floor_2_1b/place/pce.def --out build/floor_2_1b_early -j 4`` (run
floor_2_1b_early)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  constrained  33 of 33 items passed, 131 s
    PASS  sdc          41 of 41 items passed, 132 s
    PASS  exceptions   3 of 3 items passed, 132 s
    SIGNOFF PARTIAL pce_fast (not signed off): 4 passed; not applicable: placement

``scripts/layout/entry_compare.py`` finds the clock entry's 5 rows, 17
cells and 18 own nets of floor_2_1b's global-route DEF equal to trial_2_1's.
``scripts/check_floorplan.py --self-test`` passes on floor_2_1b at the scan
and place stages and fails on trial_2_1, whose delay channel is 118.6 um,
not about 150.

What was not checked
--------------------

- No detailed routing: ``make entry-compare`` against release 1.1's final
  DEF with wires, the route stage's spare access count, extraction and
  sign-off slack all wait for the routed layout. Every slack above is the
  global routes' estimate at the slow corner, and the lane multiplier and
  the sample input meet the +0.2 ns rule by under 0.01 ns.
- The pin list is floor_base's scan stage, release 2.0's floorplan on
  release 2.1's netlist. It was not compared with release 2.0's own hand-off
  pin list, which is not in the repository.
- Hold was taken from the stage's own reports (+0.098 ns with the layout's
  margins), not read by class, and the typical and fast corners' setup,
  power and IR drop were not run.
- The routed repair (``flow/pce/eco.tcl``) is not steered like the repairs
  before it, and may put hold cells back on a shared net or after a capture
  mux.
- The spare capacity was read on the global-route DEF, before the route
  stage's access check; the final layout's figures come with it.
- The locked runs, the mutants and the planted faults were not run, since
  no RTL, testbench or constraint changed.
- The 120 MHz grade was timed on the 144 MHz layout only; ``make final`` at
  120 MHz was not run again on this floorplan.
- Runs floor_i and floor_j are not committed states either: their seeding
  script and the placement stage's switch for it stayed in working files.
  Neither was routed in detail, and the early sign-off of each passed its
  four items (lock, constrained, sdc and exceptions). Before floor_j, floor_i's
  congestion report, class table and placement log were read, and its
  pictures only afterwards. The 120 MHz columns of their class tables were
  not read into this record.
- Runs floor_a to floor_h are not committed states. floor_a was stopped in
  its global-route repairs once its first route had overflowed.
