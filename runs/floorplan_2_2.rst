Run trial_2_2f: pce_long's floorplan and trial placement at 120 MHz, through global routing, not released
=========================================================================================================

pce_long is pce with its three delay SRAMs (u_delay0, u_delay1, u_delay2)
replaced by RM_IHPSG13_1P_1024x64_c2_bm_bist, 784.48 x 336.46 um against
the 512-word SRAM's 784.48 x 191.34 um, and is offered at the 120 MHz grade
alone. Its layout is built with ``PCE_VARIANT=long`` under the 120 MHz
constraints, from the same flow as pce. The settings that differ stand in
``flow/pce/setup_long.tcl``, which ``flow/pce/setup.tcl`` reads only for
that variant, so pce's layout does not move.

This record derives the outline, explains the SRAM arrangement, and follows
six trial runs through the route stage's global routes. The last one,
trial_2_2f, is the committed floorplan. It has no overflow at either global
route, every register class at +1.184 ns or more and every clock gate
enable at +2.405 ns or more on the global routes' estimate, the core tree
within its bars, and an estimated WIDE power 0.10 mW above pce's on the
same estimate, all of it the larger SRAMs and the extra spare clusters.

Outline
-------

The outline is a 1.6:1 die at 52% starting utilization, counting standard
cells, spares and SRAMs over the core, with the core's corner on the tracks
and rows (22 sites of 0.48 um across and 3 rows of 3.78 um up, as in pce).
The derivative's die area goal is 3.36 to 3.46 mm2.

.. list-table:: Areas at the floorplan, um2
   :header-rows: 1

   * - part
     - pce (release 2.1)
     - pce_long
   * - standard cells of the netlist, revision cells included
     - 672,402
     - 671,809
   * - spare clusters
     - 29,212 (100 clusters)
     - 36,223 (124 clusters)
   * - SRAMs
     - 722,560
     - 1,064,092
   * - total
     - 1,424,174
     - 1,772,123
   * - core at 52%
     - 2,738,796
     - 3,407,929

The derivative's SRAMs add 3 x 784.48 x 145.12 = 341,531 um2. Its netlist,
synthesized at 8.333 ns, is 593 um2 smaller than pce's at 6.944 ns.

At 52%, a 1.6:1 die on the row and site grid would be
2363.04 x 1477.98 um, 3.49 mm2, which is over the goal. The goal's figures were
derived from release 2.1's trial netlist (53.15% of 2.6056 mm2 with spares,
1.385 mm2), but release 2.1's own netlist with spares measures 1.424 mm2,
54.66% of that core. The floorplan therefore takes the largest 1.6:1 die
inside the goal, and its core starts at 52.50%:

.. list-table:: Outline
   :header-rows: 1

   * - figure
     - pce (release 2.1)
     - pce_long
   * - die
     - 2072.64 x 1292.76 um, 2.679 mm2, 1.603:1
     - 2352.48 x 1470.42 um, 3.459 mm2, 1.600:1
   * - core
     - 2051.52 x 1270.08 um, 4,274 sites by 336 rows, 2.606 mm2
     - 2331.36 x 1447.74 um, 4,857 sites by 383 rows, 3.375 mm2
   * - utilization at the floorplan, spares included
     - 54.66%
     - 52.50%
   * - free rows (row area outside the SRAM halos)
     - 1.790 mm2
     - 2.210 mm2
   * - design area at the global routes, SRAMs included
     - 1,624,295 um2 (62%)
     - 1,976,686 um2 (59%)

Each die edge is the core plus two margins: 2352.48 = 2 x 10.56 + 4,857 x
0.48 and 1470.42 = 2 x 11.34 + 383 x 3.78. The smallest 1.6:1 die on that
grid at 52% or less would be 2363.04 x 1477.98 um (385 rows), 3.493 mm2.

SRAM arrangement
----------------

Data flows west to east as in pce. The capture band along the west edge
writes every delay SRAM, the read data go east to the lanes in the middle,
and the result queue stands in the north-east by the packer and parser. The
three delay SRAMs are the same width as pce's, so they keep pce's column
beside the capture band. Each faces its read flops towards the lanes:

.. list-table:: SRAM places, um
   :header-rows: 1

   * - SRAM
     - orientation, pins
     - lower left
     - upper right
   * - u_delay0
     - R0, pins south
     - 170.40, 1118.88
     - 954.88, 1455.34
   * - u_delay1
     - MX, pins north
     - 170.40, 635.04
     - 954.88, 971.50
   * - u_delay2
     - MX, pins north
     - 170.40, 11.34
     - 954.88, 347.80
   * - u_sine
     - MX, pins north
     - 1175.04, 11.34
     - 1591.68, 202.68
   * - u_queue0
     - R0, pins south
     - 1538.88, 1319.22
     - 2241.71, 1456.19
   * - u_queue1
     - MX, pins north
     - 1538.88, 1031.94
     - 2241.71, 1168.91

u_delay0 and u_delay1 face each other across the delay channel, which
carries the capture band's write data in at its west mouth and the read
data out at its east mouth. u_delay2 faces north into a 287 um bay under
u_delay1 (546 um in pce), which holds its read flops and the delay line's
control. The queue SRAMs face each other across the queue channel.

.. list-table:: Channels between SRAMs of a column
   :header-rows: 1

   * - channel
     - pce
     - pce_long
     - half density at the mouths
   * - delay, u_delay1 to u_delay0
     - 148.86 um
     - 147.38 um
     - both mouths, and east of u_delay1's south-east corner, as in pce
   * - queue, u_queue1 to u_queue0
     - 120.07 um
     - 150.31 um
     - both mouths (new)
   * - bay above u_delay2, to u_delay1
     - 545.76 um
     - 287.24 um
     - none

Release 2.1's lesson, 150 um with half density at the mouths, now holds for
both channels between facing SRAMs. The delay channel is 147.38 um because
u_delay0 and u_delay1 are each put down to the row grid. Pins keep release
2.1's edges and order: ``scripts/layout/pin_spread.py`` scales the west and
east pins' places by the die height (the smp\_ pins 340.62 to 1218.84 um, pce
299.46 to 1071.42; the pkt\_ pins 172.62 to 1274.28 um, pce 151.62 to 1120.14)
and keeps the 21 south pins where they are, since u_delay2 keeps its width
and place and the window between it and u_sine does not move. The clock
entry therefore stands on the same rows at the same places, with no
offset: ``scripts/layout/entry_compare.py`` finds its 5 rows, 17 cells, 18
own nets and 4 clock pins of trial_2_2f's global-route DEF equal to pce's
(the same stage of pce's build). Its wires wait for the routed layout.

Build
-----

Each run is ``make groute PCE_VARIANT=long`` on eight layout threads, from
pce_long's netlist (``make synth PCE_VARIANT=long``: 33,557 cells,
671,494 um2) through the floorplan, scan, placement, clock trees and the
route stage's global routes and repairs, followed by ``make grade-timing``,
``make stage-power``, ``make mouth-margin``, ``make congestion-map`` and
``make placed-picture`` with ``PCE_VARIANT=long``, and the chooser's pick
and capacity on the global-route DEF. trial_2_2f is commit 6c777fc with
pce_long's RTL, design file and sign-off configuration. trial_2_2c was run
stage by stage from trial_2_2b's placement, and trial_2_2d is the same
settings through make from the floorplan on: its global-route DEF equals
trial_2_2c's byte for byte.

The pce baseline (run pce_trial_2_2) is ``make groute``, ``make
grade-timing`` and ``make stage-power`` in ``build/pce`` at the same
commit, so pce's layout at 144 MHz, timed and powered at 120 MHz.

``make stage-power`` runs the WIDE workload of the locked bench on the
stage's netlist in the simulator, four-state with the kit's cell and SRAM
models, writes each net's activity, sets it on every pin of the net, and
reports power at the typical corner on the global routes' wires. It is an
estimate for comparing layouts: on pce it reads 24.70 mW where the routed
layout signs off at 31.61 mW. pce_long's own vectors were not there yet, so
its runs use pce's, and the bench flags the ID words (0x50434C01 against
0x50434520); the run still ends normally, with 19,865 core cycles like
pce's.

Trial runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, first and repaired
     - worst register class
     - worst gate enable
     - core tree, insertion and spread
     - WIDE power
   * - pce_trial_2_2
     - pce at 144 MHz, timed at 120 MHz
     - 0, 0
     - +1.130 (sample input)
     - +3.085
     - 1.253 to 1.677 ns, 0.424 ns
     - 24.702 mW
   * - trial_2_2a
     - the outline and arrangement above, 100 spare clusters
     - 0, 1 track
     - not timed
     - not timed
     - 1.212 to 1.703 ns, 0.491 ns
     - not measured
   * - trial_2_2b
     - 124 spare clusters
     - 0, 0
     - +1.302 (retire)
     - +2.146
     - 1.243 to 1.817 ns, 0.574 ns
     - 25.210 mW
   * - trial_2_2c, trial_2_2d
     - tree leaves aim at 112 ps
     - 0, 0
     - +1.326 (sample input)
     - +2.319
     - 1.194 to 1.719 ns, 0.525 ns
     - 24.620 mW
   * - trial_2_2e
     - read flops held at their pins before the global placement
     - 0, 0
     - +1.096 (sample input)
     - +2.203
     - 1.276 to 1.796 ns, 0.520 ns
     - 25.256 mW
   * - trial_2_2f
     - read flops and their buffers held at their pins after the global
       placement
     - 0, 0
     - +1.184 (reset recovery)
     - +2.405
     - 1.258 to 1.712 ns, 0.454 ns
     - 24.804 mW

Slack is WIDE at the slow corner on the global routes' estimate at
8.333 ns. The tree covers every core-tree sink, flops, gated flops and the
six SRAMs' core-side clock pins, without the clock entry's own flops.
WIDE minus PREC is 7 ps in every run.

Spare reach (trial_2_2a to trial_2_2b). With pce's 100 clusters, the
placement stage reported::

    spares: place: every scan flop within 244.0 um of a cluster's ties, 558 beyond 110 um

against 162.8 um and 215 in pce. The free rows are 2.210 mm2 against
1.790 mm2, so 124 clusters stand as densely as pce's 100 (names take three
digits beyond 100). trial_2_2b reads 152.0 um and 224 beyond 110 um, and
trial_2_2f 150.5 um and 227. The 24 more clusters cost 7,011 um2 and
0.12 mW. trial_2_2a's one overflowing track, a vertical edge at u_queue1's
south-west corner (1526.4, 1029.6) to (1533.6, 1036.8) um with 18 routes
for 17 tracks, did not come back in any later run.

Clock tree (trial_2_2b to trial_2_2c). trial_2_2b's tree drew 9.006 mW
against pce's 8.527 mW. Its leaves aimed at the libraries' 94 ps, and on
the larger die fewer sinks fitted a leaf at that slew: clk_wide took 1,569
buffers (pce 1,424), 1,259 of them leaves with only 815 full ones, and the
tree above the gates grew by 0.3 mW. At 120 MHz the slew can follow the
period, so the leaves now aim at 94 x 8.333 / 6.944 = 112 ps
(``clock_tree_slew``). clk_wide then takes 1,437 buffers, 947 leaves of 8
sinks, and the tree draws 8.439 mW, below pce's. The registers class did
not rise (11.922 against 11.932 mW), and the largest clock slew at a
register is 113 ps at the slow corner. The clock gates stand at their
groups: in trial_2_2f a gate lies 5.6 um from its flops' centre on average
and 77 um at worst, against pce's 7.4 and 107 um (trial_2_2a's worst was
141 um, a biquad gate beside u_delay2).

Read flops (trial_2_2d to trial_2_2f). With two-cycle reads nothing in the
timing pulls the read flops to their SRAM pins, and in trial_2_2d they
stood 84 to 569 um from them on average (``scripts/layout/read_flops.tcl``).
pce's own layout has the same gap (read_high 786 um, table_word 402 um on
average). Held at their pins before the global placement (trial_2_2e), the
201 fixed flops spread the rest of the placement, and the tree above the
gates grew from 368 to 437 buffers and from 5.35 to 5.95 mW. Moved after
the global placement instead, together with the 34 buffers that the
placement had put on their nets (trial_2_2f), they cost the tree 0.16 mW,
and the tree's spread fell to 0.454 ns.

.. list-table:: Read flops from their SRAM pins at the global routes, mean and farthest, um
   :header-rows: 1

   * - register
     - pce
     - trial_2_2d
     - trial_2_2f
   * - read_low (u_delay0)
     - 128.7, 490.9
     - 88.1, 322.9
     - 33.4, 122.2
   * - read_middle (u_delay1)
     - 81.5, 272.3
     - 84.9, 324.3
     - 34.6, 120.0
   * - read_high (u_delay2)
     - 786.1, 947.1
     - 569.1, 795.6
     - 17.6, 23.2
   * - fab_queue_data (u_queue0, u_queue1)
     - 66.9, 153.7
     - 108.2, 317.1
     - 36.5, 142.4
   * - table_word (u_sine)
     - 402.1, 731.5
     - 83.9, 208.3
     - 20.3, 27.7

The farthest flops of read_low, read_middle and fab_queue_data are the 16
bits of each that a spare target's region holds near the middle of the pins.

Power by class
--------------

.. list-table:: WIDE power at 120 MHz, typical corner, global routes' estimate, mW
   :header-rows: 1

   * - class
     - pce_trial_2_2
     - trial_2_2b
     - trial_2_2c
     - trial_2_2f
   * - clock tree (tree buffers, clock gates, clock entry)
     - 8.527
     - 9.006
     - 8.439
     - 8.594
   * - registers
     - 11.988
     - 11.932
     - 11.922
     - 11.933
   * - combinational
     - 3.160
     - 3.001
     - 2.988
     - 3.009
   * - SRAMs
     - 0.505
     - 0.625
     - 0.625
     - 0.622
   * - spares
     - 0.522
     - 0.647
     - 0.646
     - 0.646
   * - total
     - 24.702
     - 25.210
     - 24.620
     - 24.804

The larger outline cost the tree 0.48 mW at first (trial_2_2b), and the
tree built for 120 MHz takes that back. trial_2_2f stands 0.10 mW above
pce: +0.12 mW in the SRAMs, which the power goal of 32.2 mW allows for,
+0.12 mW in the spares, +0.07 mW in the tree, and 0.21 mW less in the
registers and logic. Scaled by the estimate's ratio on pce (31.61 / 24.70),
that is about 31.7 mW at sign-off, against 32.2 mW. This is an estimate
only: the sign-off's power check of the routed layout decides.

Classes
-------

.. list-table:: Worst WIDE slack by class at 8.333 ns, slow corner, global routes' estimate, ns
   :header-rows: 1

   * - class
     - pce_trial_2_2
     - trial_2_2f
     - trial_2_2f's worst path
   * - delay line read (two cycles)
     - +9.112
     - +8.473
     - ``u_delay2.macro/A_DOUT[20]`` to ``read_high[20]``
   * - sine table read (two cycles)
     - +9.173
     - +9.464
     - ``u_sine.macro/A_DOUT`` to ``table_word``
   * - sample input
     - +1.130
     - +1.314
     - ``smp_valid`` to ``u_capture.frame_data``
   * - range output
     - +1.804
     - +1.625
     - ``u_range.smp_range[1]`` to ``smp_range[1]``
   * - lane accumulate
     - +2.165
     - +1.222
     - ``u_lanes.start_stage`` to a lane's ``ring_value``
   * - lane multiplier
     - +2.409
     - +2.252
     -
   * - biquad
     - +2.134
     - +1.705
     -
   * - phase
     - +2.546
     - +1.787
     -
   * - configuration
     - +2.273
     - +1.341
     - ``access_address`` to a response word
   * - retire
     - +2.345
     - +1.234
     - the read pointer's synchronizer to ``sequence_number``
   * - reset recovery
     - +2.902
     - +1.184
     - ``u_core_reset_sync.second_stage`` to a spare flop's reset
   * - gate enable, every gate
     - +3.085
     - +2.405
     - the write pointer's synchronizer to the packer's gate
   * - word gate enable
     - +3.345
     - +2.593
     - ``u_config.index`` to a word gate

pce's layout is repaired at 6.944 ns, so it has more room at 8.333 ns than
pce_long, whose repairs aim at +0.2 ns at 8.333 ns. Every register class of
trial_2_2f has +1.184 ns or more and every gate enable +2.405 ns or more,
well over the +0.2 ns and +0.4 ns that detailed routing waits for. PREC,
SHIFT and CAPTURE have +2.113, +3.551 and +3.551 ns.

Channel mouths
--------------

``make mouth-margin`` now reads every channel between two SRAMs of a
column (``sram_channels``): the delay channel, the queue channel and the
bay above u_delay2, each with a window 30 um either side of the lower
SRAM's west and east edges. It fails where any of the six windows
overflows.

.. list-table:: Overflowing edges in the six mouth windows
   :header-rows: 1

   * - route
     - shares raised by
     - trial_2_2b
     - trial_2_2d
     - trial_2_2f
   * - first global route (clock stage)
     - 0, 0.05
     - 0, 0
     - 0, 0
     - 0, 0
   * - the same
     - 0.10
     - not run
     - 2 (delay channel's west mouth)
     - 0
   * - after the repairs (groute stage)
     - 0, 0.05, 0.10
     - 0, 0, 0
     - 0, 0, 1 (delay channel's west mouth)
     - 0, 0, 0

trial_2_2b at 0.25 fails at the delay channel's west mouth (26 edges) and
at both mouths of the bay, so the check sees an overflow where there is
one. trial_2_2d's edges at 0.10 stood at u_delay0's south-west corner, on
the capture band's reset and scan-enable nets and two clock leaves, and
trial_2_2f has none. On pce's own layout (pce_trial_2_2) the six windows
stay clean at the default 0.05 on both global routes. The router's tightest area in trial_2_2f is 79% of
what detailed routing can fill, and the congestion map
(``doc/pce_long_congestion.png``) marks no edge, since neither global route
overflows.

.. figure:: ../doc/pce_long_placed.png
   :width: 480
   :alt: placement of run trial_2_2f, SRAMs in green, west capture band, pins on three edges

   Placement of run trial_2_2f (``make placed-picture PCE_VARIANT=long``).

Spares
------

``make spare-registers`` on trial_2_2f's global-route DEF picks the same
eleven registers as pce's list, and ``make spare-capacity`` meets them and
the thirteen targets::

    choose_spares: 11 of 11 registers met within 100 um
    choose_spares: 13 of 13 registers met within 100 um
    choose_spares: least capacity: u_detector.u_biquad.product_sum (18 forms, worst 51.7 um)

By the readiness report's measure (``scripts/layout/eco_ready.py``, a
flop's distance to the nearest cluster holding a spare flop of its tree),
read on the global-route DEFs:

.. list-table:: Farthest flop from a spare flop of its tree, um
   :header-rows: 1

   * - tree
     - pce_trial_2_2
     - trial_2_2f
   * - core
     - 151.7 (100 clusters)
     - 135.5, ``read_low[36]`` (123 clusters)
   * - fabric
     - 274.6, ``u_reset.fab_hold`` (19 clusters)
     - 134.9, ``fab_queue_data[32]`` (22 clusters)

Neither layout holds every flop within 110 um, and pce_long is nearer than
pce on both trees.

Early sign-off and floorplan check
----------------------------------

``signoff run signoff/pce_long.toml --early build/pce_long/place/pce.def``
on trial_2_2f's placement::

    PASS  constrained  33 of 33 items passed, 123 s
    PASS  sdc          41 of 41 items passed, 123 s
    PASS  exceptions   3 of 3 items passed, 122 s
    SIGNOFF PARTIAL pce_long (not signed off): 3 passed; not applicable: lock, placement

The lock item had no lock folder beside the build tree in which it ran. ``python3
scripts/check_floorplan.py --variant long --stage place --self-test``
passes: outline inside the goal at 1.6:1, macros, channels, fixed cells
(the held read flops among them), band, pins, layers and eight chains of
1,147 and 1,148 flops.

pce's layout
------------

pce's final DEF and GDS keep release 2.1's hashes (``runs/release_2_1.sha256``)
with this work's flow: ``make final`` in ``build/pce`` on eight threads
(run pce_hash_2_2a with the variant's hooks, run pce_hash_2_2b with the
spare names and the tree setting, run pce_hash_2_2c at commit 6c777fc, and
run pce_hash_2_2d at commit 1174a1f, the last change of the flow's files).

What was not checked
--------------------

- No detailed routing: the entry's wires, the route stage's spare access,
  extraction, sign-off slack, IR drop and the readiness report on a routed
  layout all wait for it. Every slack here is the global routes' estimate.
- Power is the stage estimate above, on pce's vectors. It leaves out the
  routed wires, the routed repair and the sign-off's own activity.
- The die sits at 52.50% starting utilization, not 52%, because the die
  area goal does not allow a 52% die with release 2.1's real netlist.
- Hold was read from the flow's own reports (+0.099 ns with its margins),
  not by class.
- Typical and fast corners were not timed, and PREC power was not measured.
- trial_2_2a's classes and power were not measured, since its settings
  changed before it was timed.
- ``duplicates`` lists three pairs in this work: the generated pin list
  against pce's and its own two edges (data), and the stage power script's
  opening lines against the class table script's (the stage scripts'
  common preamble).
