Run floor_2_1: release 2.1's floorplan at 144 MHz, through global routing, not released
=======================================================================================

Release 2.0's floorplan is at its capacity in the channel between u_delay0
and u_delay1. At 144 MHz its first global route overflows by one Metal3
track at the channel's east mouth (run trial_2_1), and at 120 MHz the route
stage stops on one vertical track at the west mouth after the repairs (run
flow_2_1a). This floorplan widens the channel, thins the cells at its mouths,
puts the read flops' spare regions at their SRAM pins, serves thirteen spare
targets, and moves hold delay and a long buffer chain off three near
register classes. It keeps release 2.0's outline (2072.64 x 1292.76 um,
2.679 mm2, 1.603:1), pins, pin order, clock entry and RTL.

At 144 MHz on the global routes' estimate, every register class but the two
SRAM reads now has at least +0.231 ns, and every clock gate enable at least
+1.558 ns. Both global routes end with no overflow, and both mouths still
route clean with every layer's pin-access share 0.05 higher, where release
2.0's floorplan overflows at the east mouth without any change.

Build
-----

Run floor_2_1 is ``make grade-trial LAYPNR_THREADS=8
GRADE_BUILD=build/floor_2_1 GRADE_PICTURE=doc/pce_floorplan_2_1_placed.png
CONGESTION_PICTURE=doc/pce_floorplan_2_1_congestion.png`` at commit a165057,
from synthesis at 6.944 ns through the groute stage, its class table at both
grades, the congestion map, the placed picture and the early sign-off (run
floor_2_1_early). Run floor_base is the same command in build/fast at commit
c2ab10e, with release 2.0's floorplan. Its stage lines and class
table equal run trial_2_1's to the last digit, so the tables below name it
trial_2_1. Runs floor_a to floor_h tried the ideas one set at a time, from
working files that were not committed (Lanes, below). Run floor_f was built
from the working files of floor_2_1 with the lanes' code present and no lane
box, on four threads, and its stage lines, class table and spare figures
equal floor_2_1's.

.. list-table:: Stage figures, ns at 144 MHz in WIDE
   :header-rows: 1

   * - figure
     - trial_2_1
     - floor_2_1
   * - utilization at the floorplan with spares, at the global routes
     - 53.15%, 61%
     - 53.15%, 61%
   * - cells at the global-route stage, SRAMs and spares included
     - 41,827
     - 42,402 (102 SRAM input buffers among them)
   * - flow's WIDE setup and TNS, placement
     - -0.540, -66.390
     - -0.388, -64.185
   * - the same, clock trees repaired
     - -0.231, -13.204
     - -0.116, -9.577
   * - the same, first global route
     - -0.236, -12.882
     - -0.207, -8.617
   * - the same, global routes repaired
     - -0.248, -13.874
     - -0.113, -7.787
   * - flow's own hold, global routes repaired
     - +0.082
     - +0.093
   * - overflow, first global route and after the repairs
     - 1 track, 0
     - 0, 0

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

No SRAM changes place otherwise, and the capture band, the west band's
members, the pins and the clock entry stay where release 2.0 has them.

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
   * - first global route (clock stage)
     - 0
     - 0 / 1, 1 track
     - 0 / 0, 0
   * - the same
     - 0.05
     - 0 / 1, 1 track
     - 0 / 0, 1 track elsewhere
   * - the same
     - 0.10
     -
     - 2 / 0, 4 tracks
   * - after the repairs (groute stage)
     - 0
     - 0 / 0, 0
     - 0 / 0, 0
   * - the same
     - 0.05
     - 0 / 1, 1 track
     - 0 / 0, 0
   * - the same
     - 0.10
     -
     - 0 / 0, 2 tracks elsewhere

So both mouths keep at least 5% of every layer's tracks in hand at both
global routes, and 10% after the repairs. The router's own summary of the
tightest area moves off the mouths::

    trial_2_1  Tightest area (964.8, 950.4) (993.6, 979.2) um: 87% of what detailed routing can fill
    floor_2_1  Tightest area (705.6, 691.2) (734.4, 720.0) um: 87% of what detailed routing can fill   (first)
    floor_2_1  Tightest area (216.0, 950.4) (244.8, 979.2) um: 87% of what detailed routing can fill   (repaired)

The congestion map of the groute stage (``doc/pce_floorplan_2_1_congestion.png``)
marks no edge, since neither route overflows. The placed picture
(``doc/pce_floorplan_2_1_placed.png``) shows the wider channel with its
mouths thinner than in release 2.0's placement, the read flops' regions
against the pins at the channel's west end, and more cells under u_delay1.

.. figure:: ../doc/pce_floorplan_2_1_placed.png
   :width: 480
   :alt: placement of run floor_2_1, SRAMs in green, west capture band

   Placement of run floor_2_1.

Classes at both grades
----------------------

The worst WIDE path of each class on the global routes' estimate
(``scripts/timing/grade_paths.tcl``), in ns.

.. list-table::
   :header-rows: 1

   * - class
     - trial_2_1, 144 MHz
     - floor_2_1, 144 MHz
     - floor_2_1, 120 MHz
     - floor_2_1's worst path
   * - delay line read
     - -0.248
     - -0.113
     - +1.235
     - ``u_delay1.macro/A_DOUT[0]`` to ``read_middle[0]``
   * - sine table read
     - -0.043
     - +0.045
     - +1.393
     - ``u_sine.macro/A_DOUT[30]`` to ``table_word[30]``
   * - lane multiplier
     - +0.038
     - +0.231
     - +1.579
     - ``g_lane[3].factor_y[1]`` to ``u_multiplier.partial_low[26]``
   * - biquad
     - +0.036
     - +0.349
     - +1.697
     - ``operand_coefficient[6]`` to ``product_high[29]``
   * - lane accumulate
     - +0.123
     - +0.312
     - +1.660
     - ``g_lane[0].u_multiplier.product[11]`` to ``g_slot[8].ring_value[55]``
   * - phase
     - +0.228
     - +0.378
     - +1.726
     - ``u_detector.reference[0]`` to ``u_phase.quotient[8]``
   * - sample input
     - +0.235
     - +0.250
     - +0.695
     - ``smp_valid`` to ``u_capture.frame_data[135]``
   * - configuration
     - +0.314
     - +0.725
     - +2.073
     - ``u_reset.u_mode_to_core.sync_out`` to ``u_config.cfg_max_period[2]``
   * - retire
     - +0.328
     - +0.465
     - +1.813
     - ``u_queue.u_read_pointer_sync.sync_out[6]`` to ``u_retire.queue_write_data[32]``
   * - word gate enable
     - +1.904
     - +1.558
     - +2.906
     - ``access_address[10]`` to ``g_word[27]`` gate
   * - gate enable, every gate
     - +1.450
     - +1.573
     - +2.921
     - ``access_address[10]`` to the PREC bank's forward gate
   * - range output
     - +1.168
     - +1.409
     - +1.854
     -
   * - reset recovery
     - +1.855
     - +1.116
     - +2.464
     -
   * - WNS, TNS, failing endpoints
     - -0.248, -13.874, 185
     - -0.113, -7.787, 153
     - +0.695, 0, 0
     -

The two SRAM reads stay for the two-cycle read, as planned: 153 delay-line
bits fail by up to 0.113 ns, all with no cell between the pin and the flop,
and the sine table now meets by 0.045 ns. Every other register class has
+0.231 ns or more and every gate enable +1.558 ns or more, so the rule for
detailed routing (+0.2 ns and +0.4 ns) is met on this estimate apart from
the reads. The lane multiplier (+0.231) and the sample input (+0.250) are
the nearest. PREC, SHIFT and CAPTURE have +1.936, +2.898 and +2.898 ns.

The three near classes
~~~~~~~~~~~~~~~~~~~~~~

The same three paths on both layouts (the flow's WIDE constraints at
6.944 ns, global routes' estimate):

.. list-table::
   :header-rows: 1

   * - path
     - trial_2_1
     - floor_2_1
     - cause and fix
   * - ``u_reset.u_mode_to_core.sync_out`` to ``u_config.cfg_max_period``
     - +0.314
     - +0.725
     - The flop drives about 415 loads. Setup repair had left them behind
       up to 14 levels of small buffers, eight of them (1.6 ns) on this
       path. The tree is taken out and built again by the repair of slew and
       fanout before the placement's and the global routes' setup repair;
       the path now passes five levels in 0.74 ns. In a session on
       trial_2_1's database (run floor_fanout) the rebuild alone moved the
       path from +0.29 to +0.91 ns on the placement estimate.
   * - ``u_queue.write_pointer[0]`` to ``u_lanes.u_retire.sequence_number[13]``
     - +0.328
     - +1.609
     - 0.84 ns of hold cells sat on the net that feeds u_queue0's A_ADDR[0]
       and the room check. Each SRAM input whose net also feeds logic now
       gets a buffer of its own (102 of them), and the shared nets are held
       while hold is repaired, so that the delay goes on the SRAM's branch.
   * - ``smp_valid`` to ``u_capture.frame_data``
     - +0.235
     - +0.250
     - 0.21 ns of hold buffers sat between the enable mux and the flop, on
       smp_valid's path as well as smp_frame's. The nets from each mux to
       its flop are held while hold is repaired, and smp_frame's hold delay
       now stands ahead of the mux (worst smp_frame path +0.891 ns). The
       repair then gave smp_valid's own hold path 0.53 ns ahead of its
       enable tree (the port buffer became a delay cell and a buffer
       followed it), so this class gains only 0.015 ns.

The retire class's worst path is now the read pointer's synchronizer to the
queue's write data (+0.465 ns, 25 cells of pointer compare and no hold
cell), and the configuration class's worst is the same mode flop to another
bit of cfg_max_period. The setup repair on the global routes aims at +0.2
ns. Without that aim (run floor_c, which also had lane boxes) a
configuration read path ended at +0.073 ns behind two NAND4s driving long
wires, which the repair had left because the path met.

Each fix is in the flow and changes no function: the netlist gains buffers
and delay cells only, and the capture flops, SRAM inputs and mode flop keep
their logic.

Spare capacity
--------------

``make spare-registers`` on floor_2_1's global-route DEF picks the same
eleven registers as ``scripts/layout/capacity_registers.toml`` (only the
flop spans in the reasons differ), and ``make spare-capacity`` meets them
all; with ``CAPACITY_REGISTERS=scripts/layout/capacity_targets.toml`` the
thirteen targets are met::

    choose_spares: 11 of 11 registers met within 100 um
    choose_spares: 13 of 13 registers met within 100 um
    choose_spares: least capacity: u_detector.u_biquad.accumulator (18 forms, worst 52.2 um)
    choose_spares: u_delay_line.read_low: met, worst 50.3 um for the bits and 57.6 um for 2 buffers, 36 bit forms within 100 um
    choose_spares: u_delay_line.read_middle: met, worst 52.2 um for the bits and 65.0 um for 2 buffers, 36 bit forms within 100 um

On trial_2_1's global-route DEF the same thirteen give 11 of 13
(read_middle at 255.7 um, the accumulator at 107.0 um). The floorplan
places 39 clusters at the targets and 61 by density, and 1,282 of 8,486
flops have no cluster within 100 um (1,023 in trial_2_1, 1,120 in release
2.0's trial spares_3b). The spare-capacity row leaves ``signoff/pending``,
and ``signoff lock`` passes.

``scripts/layout/read_flops.tcl`` measures each flop that an SRAM output
loads, through buffers, from the pin (groute stage):

.. list-table:: Farthest and mean flop from its SRAM pin, um
   :header-rows: 1

   * - register
     - trial_2_1
     - floor_2_1
   * - read_low
     - 487.7, 122.3
     - 82.2, 30.1
   * - read_middle
     - 75.9, 26.8
     - 102.6, 34.1
   * - read_high
     - 33.1, 24.1
     - 30.0, 22.3
   * - table_word
     - 38.3, 23.5
     - 52.9, 25.8
   * - fab_queue_data
     - 633.6, 272.0
     - 560.7, 151.8

fab_queue_data is the queue's read on the fabric side, 64 flops behind two
SRAMs; its region now lies at its pins, but its other 48 bits still spread
up to 561 um.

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

No lane region is in the committed flow. Without one, floor_2_1's lane
accumulate has +0.312 ns, but its worst path still runs 1,324 um from
lane 0's product to its ring's tail. Holding each lane together needs room
that this floorplan does not have between u_delay1's south-east corner and
the queue, or a softer hold than a fence. The planned registered round-up
carry and addend take the 0.73 ns reduction out of that loop, which leaves
the distance, not the logic, to the layout.

Early sign-off and clock entry
------------------------------

``signoff run signoff/pce_fast.toml --early build/floor_2_1/place/pce.def
--out build/floor_2_1_early -j 4`` (run floor_2_1_early)::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  constrained  33 of 33 items passed, 123 s
    PASS  exceptions   3 of 3 items passed, 123 s
    PASS  sdc          41 of 41 items passed, 124 s

``scripts/layout/entry_compare.py`` finds the clock entry's 5 rows, 17
cells and 18 own nets of floor_2_1's global-route DEF equal to trial_2_1's.
``scripts/check_floorplan.py --stage place --self-test`` passes on
floor_2_1 and fails on trial_2_1, whose delay channel is 118.6 um, not about
150.

What was not checked
--------------------

- No detailed routing: ``make entry-compare`` against release 1.1's final
  DEF with wires, the route stage's spare access count, extraction and
  sign-off slack all wait for the routed layout. Every slack above is the
  global routes' estimate at the slow corner.
- Hold was taken from the stage's own reports (+0.093 ns with the layout's
  margins), not read by class, and the typical and fast corners' setup,
  power and IR drop were not run.
- The spare capacity was read on the global-route DEF, before the route
  stage's access check; the final layout's figures come with it.
- The locked runs, the mutants and the planted faults were not run, since
  no RTL, testbench or constraint changed.
- The 120 MHz grade was timed on the 144 MHz layout only; ``make final`` at
  120 MHz was not run again on this floorplan.
- Runs floor_a to floor_h are not committed states. floor_a was stopped in
  its global-route repairs once its first route had overflowed.
