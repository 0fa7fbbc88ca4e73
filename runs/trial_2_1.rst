Run trial_2_1: the 144 MHz grade through global routing, not released
=====================================================================

Release 2.1 adds a second speed grade, with clk_wide at 144 MHz (6.944 ns,
12 MS/s at 12 core cycles a frame) and every other clock, mode, port and
budget as in release 2.0. The RTL is release 2.0's but for the ID register.
This trial builds the block at that grade through the route stage's global
routes and repairs, and times the one database at both grades, so that each
path has its slack at 144 and at 120 MHz. It changes no RTL and closes
nothing. It shows what limits the grade, and which fix each limit calls for.

At 144 MHz the only paths that fail are the SRAM reads, 185 endpoints of the
delay line and the sine table, by up to 0.248 ns. The SRAM's clock-to-output
at the slow corner leaves no room for a one-cycle read at 6.944 ns, wherever
the read flops stand. Every other class meets with at least +0.036 ns on the
global routes' estimate, but seven classes lie within 0.35 ns, and that
estimate read up to 0.16 ns better than the sign-off on release 2.0's own
register paths.

Build
-----

The layout was built in an empty build folder from commit 207e86e's flow,
with ``make PCE_BUILD=build/fast PCE_WIDE_PERIOD=6.944 clock`` (synthesis,
floorplan with release 2.0's spares and regions, scan, placement and clock
trees, 4 min 23 s on 8 threads), and then the global-route stage of commit
b9df6be (``make groute``, 1 min 51 s on 8 threads). ``make grade-trial`` at
commit 2748140 runs the same chain from committed files, then the timing of
the stage at both grades (one mode a session, 4 threads, 15 s in all), the
congestion map, the early sign-off (``-j 4``, 2 min) and the picture. Run
trial_2_1 is that build and its timing, and run trial_2_1_early the early
sign-off.

.. list-table:: Stage figures of run trial_2_1, against release 2.0's layout
   :header-rows: 1

   * - figure
     - trial_2_1, 144 MHz
     - release 2.0 (signoff_7's build)
   * - synthesized cells (without buffers and ties)
     - 31,885 (30,587); synthesis estimated a 0.02 ns miss at 6.944 ns
     - 31,753 (30,091)
   * - utilization, floorplan with spares, placed, clock trees, global routes
     - 53.15%, 59%, 61%, 61%
     - 53.20%, 60% at the clock trees
   * - cells at the global-route stage, SRAMs and spares included
     - 41,827; 861,018 um2 of standard cells
     -
   * - core tree in WIDE, clock stage
     - 8,401 pins, insertion 1.249 to 1.712 ns, spread 0.463 ns
     - 8,391 pins, 1.206 to 1.699 ns, spread 0.493 ns
   * - global routing overflow
     - 1 track at the first global route, 0 after the repairs
     - 0 in all three global routes
   * - flow's own WIDE setup (slow) and TNS, placement
     - -0.540 ns, -66.390 ns
     -
   * - the same, clock trees repaired
     - -0.231 ns, -13.204 ns
     -
   * - the same, global routes repaired
     - -0.248 ns, -13.874 ns
     - +0.915 ns, 0 (route stage at 120 MHz)
   * - flow's own hold, global routes repaired (both corners, with the
       layout's margins)
     - +0.082 ns WIDE and PREC, +0.097 ns SHIFT and CAPTURE
     - +0.093 ns WIDE

The stage prints its own lines::

    groute: global routing overflow 1 tracks, at most 1 on a horizontal and 0 on a vertical gcell edge
    timing groute global WIDE     setup   -0.236 ns  tns    -12.882 ns  hold    0.081 ns
    groute: global routing overflow 0 tracks, at most 0 on a horizontal and 0 on a vertical gcell edge
    timing groute repaired WIDE     setup   -0.248 ns  tns    -13.874 ns  hold    0.082 ns

The route stage stops on any overflow, so at this grade it would stop at its
first global route. The one edge is a horizontal Metal3 gcell edge at (950.4,
964.8) to (957.6, 972.0) um, 16 tracks for 15, at the north-east corner of
u_delay1, the east mouth of the channel between u_delay0 and u_delay1. The
nets on it include ``u_capture.frame_data[127]``, ``read_low[56]``,
``read_middle[34]``, a lane's ``factor_y[3]`` and two clock tree nets. The
floorplan has keep-outs at u_delay1's south-east corner and at the channel's
west mouth, and none at this corner. A half-density area there, as at the
west mouth, is the fix to try. The repairs moved the cells enough to clear
the edge, but the congestion report that the last global route left still
lists it, and the map (``make congestion-map CONGESTION_STAGE=groute``) marks
that one edge and nothing else.

.. figure:: ../doc/pce_trial_2_1_placed.png
   :width: 480
   :alt: placement of the 144 MHz trial, SRAMs in green, west capture band

   Placement of run trial_2_1 (``make grade-trial``).

Against release 2.0's placement (``doc/pce_placed.png``), the logic forms
denser islands with wider empty gaps between them in the middle of the core,
and the channel mouths east of u_delay0 and u_delay1 are filled more densely.
The capture band, the SRAMs and the clock entry stand where they stood.

Timing at both grades
---------------------

``scripts/timing/grade_paths.tcl`` opens the stage's database at the slow
corner, reads one mode's committed SDC alone (the 5% derates, the
uncertainty, the port budgets from the trees' mean arrival, the scan flops
and the clock gates' checks, and none of the layout's hold margins), and
estimates the wires from the stage's global routes. It runs each mode at
6.944 and at 8.333 ns on the same cells and wires. Slack is in ns.

.. list-table:: Setup at the slow corner, run trial_2_1
   :header-rows: 1

   * - mode
     - WNS 144 MHz
     - TNS 144 MHz
     - failing
     - gate enables 144 MHz
     - WNS 120 MHz
     - TNS 120 MHz
     - gate enables 120 MHz
   * - WIDE
     - -0.248
     - -13.874
     - 185
     - +1.450
     - +0.680
     - 0
     - +2.798
   * - PREC
     - +1.920
     - 0
     - 0
     - +3.809
     - +1.920
     - 0
     - +3.809
   * - SHIFT
     - +2.900
     - 0
     - 0
     - +13.668
     - +3.554
     - 0
     - +13.668
   * - CAPTURE
     - +2.900
     - 0
     - 0
     - +13.668
     - +3.554
     - 0
     - +13.668

The 185 failing endpoints are exactly the 153 used bits of the delay line
and the 32 of the sine table. PREC's worst is the sample input at 65% of
clk_prec's period, which the grade leaves alone. SHIFT and CAPTURE are set by
the clock entry's half-cycle path into its own hold latch on clk_wide
(``u_wide_sync.second`` to ``u_wide_hold``). The clock entry's gating check
stands at +2.752 ns in WIDE (+3.405 ns at 120 MHz).

Paths by class
--------------

The table gives the worst WIDE path of each class at 144 MHz, and the slack
of the same path at 120 MHz. The near count is the endpoints within 5% of
the fast period (under +0.347 ns) at 144 MHz: 244 in all, in nine classes. At
120 MHz no endpoint is that near. Cells are those of the data path. Data is
the time from the launching clock pin to the endpoint, clock-to-output
included, and wire the nets' own delay along it (a long net's load shows in
its driver's delay). Launch and capture are the clock arrivals at the two
registers, late and early.

.. list-table:: Classes in WIDE, run trial_2_1
   :header-rows: 1

   * - class
     - near
     - worst path
     - cells, data, wire
     - launch, capture
     - 144 MHz
     - 120 MHz
     - fix
     - reason
   * - delay line read
     - 153
     - ``u_delay0.macro/A_DOUT[2]`` to ``u_delay_line.read_low[2]``
     - 2, 6.972, 0.010
     - 1.364, 1.626
     - -0.248
     - +1.100
     - two-cycle read: the read flops load one cycle later, with a multicycle
       of setup 2 and hold 1 from the SRAMs' outputs, and an assertion that
       no read follows a read in the next cycle; and the read_low spare
       target region at its SRAM pins
     - the SRAM's clock-to-output is 6.823 ns, and with setup and
       uncertainty 7.37 ns, so the bits at their pins still fail by 0.04 to
       0.09 ns; the 16 worst bits stand 280 to 450 um from their pins, in
       the region that holds read_low[15:0] for the spares
   * - sine table read
     - 32
     - ``u_sine.macro/A_DOUT[12]`` to ``u_phase.table_word[12]``
     - 0, 6.767, 0.000
     - 1.359, 1.573
     - -0.043
     - +1.305
     - the same two-cycle read
     - with no cell and no wire delay it fails by 0.043 ns
   * - lane multiplier
     - 28
     - ``g_lane[0].u_lane.factor_y[11]`` to ``u_multiplier.partial_high[25]``
     - 26, 6.301, 0.006
     - 1.776, 1.603
     - +0.038
     - +1.386
     - a third multiplier stage, or a faster multiplier structure in
       synthesis
     - the second stage (to ``product``) is near too, so moving the cut
       between the two stages gains nothing
   * - lane accumulate
     - 9
     - ``g_lane[0].u_lane.u_multiplier.product[9]`` to
       ``g_slot[8].ring_value[55]``
     - 31, 6.114, 0.025
     - 1.799, 1.612
     - +0.123
     - +1.471
     - register the round-up bit and the shifted addend in the multiplier's
       last stage; keep each lane's ring by its adder
     - the round-up carry costs 0.73 ns before the add starts, and the
       carry crosses 920 um to the ring's top bits at the east edge
   * - sample input
     - 8
     - ``smp_valid`` to ``u_capture.frame_data[39]``
     - 10, 1.571, 0.007
     - port, 1.614
     - +0.235
     - +0.680
     - hold delay on the smp_frame branch ahead of the enable mux, and a
       shallower enable tree
     - 0.21 ns of hold buffers sit after the mux, on the enable's path too,
       and smp_valid's enable tree takes 0.99 ns
   * - biquad
     - 5
     - ``u_biquad.operand_coefficient[5]`` to ``u_biquad.product_high[29]``
     - 29, 6.252, 0.008
     - 1.748, 1.593
     - +0.036
     - +1.384
     - a multicycle of 2 from the operand registers to the product, with a
       proof that the operands hold for two cycles before the product is
       used, or a second multiplier stage
     - the 18x24 product takes one cycle, and the operands launch 0.155 ns
       late behind their clock gate
   * - phase
     - 4
     - ``u_phase.u_divider.remainder[0]`` to ``u_phase.quotient[8]``
     - 32, 6.039, 0.004
     - 1.788, 1.529
     - +0.228
     - +1.576
     - a multicycle of 2 on the index step, with an assertion that the step
       never comes in two consecutive cycles
     - the step, its correction and the rounding compare form one 32-cell
       path, and the step comes once a sample
   * - configuration
     - 3
     - ``u_reset.u_mode_to_core.sync_out`` to ``u_config.cfg_max_period[11]``
     - 30, 5.995, 0.008
     - 1.670, 1.582
     - +0.314
     - +1.662
     - a copy of the mode flop for the banks' select
     - eight buffers of that one flop's fanout take 1.6 ns before the
       limit's compare
   * - retire
     - 2
     - ``u_queue.write_pointer[0]`` to
       ``u_lanes.u_retire.sequence_number[13]``
     - 26, 5.899, 0.056
     - 1.777, 1.544
     - +0.328
     - +1.676
     - hold delay on the SRAM's address branch alone
     - 0.84 ns of hold cells sit on the net that feeds both u_queue0's
       A_ADDR[0] and the room check
   * - word gate enable
     - 0
     - ``u_config.access_address[9]`` to ``u_response.g_word[4]`` gate
     - 15, 3.994, 0.017
     - 1.724, 1.082
     - +1.904
     - +3.252
     - none needed here; keep the words' gates near the address decode
     - release 2.0's layout reads +0.680 on the same estimate, 705 um away
   * - gate enable, every gate
     - 0
     - ``u_lanes.start_stage[3]`` to ``g_lane[3].g_slot[7]`` retire gate
     - 13, 4.158, 0.060
     - 1.688, 0.769
     - +1.450
     - +2.798
     - none needed
     - the gate's clock comes 0.92 ns ahead of the launching flop's
   * - range output
     - 0
     - ``u_range.smp_range[6]`` to ``smp_range[6]``
     - 2, 0.981, 0.004
     - 1.666, port
     - +1.168
     - +1.613
     - none needed
     - 0.98 ns of the 2.22 ns inside, 0.29 ns of it a hold buffer

The other classes stand further off at 144 MHz: reset recovery +1.855 ns,
crossings +3.305 ns, packet input +3.315 ns and output +4.464 ns, and the rest
+1.333 ns.

SRAM reads
~~~~~~~~~~

The delay line's worst read, from run trial_2_1's full report at 144 MHz::

                   0.158    0.027    1.364 ^ u_delay0.macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
     1    0.014    0.091    6.823    8.187 ^ u_delay0.macro/A_DOUT[2] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     1    0.021    0.042    0.063    8.250 v rebuffer6679/Y (sg13g2_inv_4)
     1    0.081    0.075    0.077    8.326 ^ rebuffer6680/Y (sg13g2_inv_8)
                   0.077    0.009    8.336 ^ u_delay_line.read_low[2]$_DFF_P_/D (sg13g2_sdfrbpq_2)
                   0.045    0.000    8.570 ^ u_delay_line.read_low[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                           -0.209    8.361   clock uncertainty
                            0.059    8.420   clock reconvergence pessimism
                           -0.333    8.088   library setup time
                                    -0.248   slack (VIOLATED)

The read flops' clock, behind ``u_read_low_gate``, already comes 0.262 ns
after the SRAM's. The 16 flops of read_low[15:0] stand in the spare target
region at (627.8, 997.9) to (691.2, 1066.0) um, 280 to 450 um east of their
SRAM pins at u_delay0's west end, and read -0.207 to -0.248 ns. The other
137 bits read -0.04 to -0.09 ns. Release 2.0's layout has the same region,
and there its worst read at 144 MHz is ``read_middle[62]``, 360 um from its
pin. The specification puts the read flops at the pins with no logic in
front, and these do not stand there.

A two-cycle read fits the frame schedule, where the delay line reads in
cycles 1 to 3 and the phase unit reads the sine table once in cycles 3 to
8, out of 12. It needs the RTL to load the read flops on the second cycle
after the read, so it is not made here. The SRAMs hold their output from one
read to the next, and a write leaves it alone, so the multicycle holds as
long as no read follows a read in the next cycle. An assertion beside each
SRAM can state that, and every bench run then checks it.

Lane accumulate
~~~~~~~~~~~~~~~

The worst path starts at the round-up carry of a DFT product:
``round_up = table_head & product[14] & (product[15] | |product[13:0])``.
From ``product[9]``, a NOR4 and a NAND4 reduce the low bits, and an AND3
with ``product[14]`` and ``table_head`` gives the carry into the 56-bit add::

     3    0.021    0.135    0.433    2.232 v u_lanes.g_lane[0].u_lane.u_multiplier.product[9]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1    0.003    0.193    0.269    2.501 ^ _35498_/Y (sg13g2_nor4_1)
     1    0.005    0.167    0.238    2.740 v _35501_/Y (sg13g2_nand4_1)
     2    0.011    0.055    0.221    2.960 v _35502_/X (sg13g2_and3_2)
     ...
     1    0.004    0.093    0.150    5.930 v _35801_/Y (sg13g2_a21oi_1)
     1    0.087    0.135    0.232    6.161 v rebuffer8200/X (sg13g2_buf_4)
                   0.137    0.015    6.177 v _35802_/B (sg13g2_xnor2_1)
     ...
     1    0.004    0.117    0.216    7.913 v _35899_/X (sg13g2_xor2_1)
                   0.080    0.004    8.556 ^ u_lanes.g_lane[0].u_lane.g_slot[8].ring_value[55]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                     0.123   slack (MET)

The carry then runs through 19 carry cells (2.96 to 5.93 ns) between x =
1,060 and 1,150 um, and a BUF4 carries it 510 um east towards the top sum
bits, whose ring flops stand at the east edge (x = 1,985 um), while the same
lane's ring bit 0 and its multiplier stand near x = 1,050 um. The table shift select
(``table_head``, registered one stage ahead) reaches the path only through
the AND3. The ring tail's clock, behind ``u_ring_gate``, comes 0.19 ns
before the product register's. Release 2.0's worst WIDE path at sign-off is
the same loop in lane 1 (``product[4]`` to ``ring_value[55]``, +0.790 ns at
120 MHz, run signoff_7). Registering ``round_up`` and the shifted addend with
the product takes the reduction out of the loop, and the add keeps its
carry-in from a flop.

Sample input and range output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 144 MHz the sample inputs have 2.22 ns inside the block (6.944 − 4.514 −
0.209), counted from the mean arrival at the registers::

                   0.092    0.001    1.715 ^ u_config.u_response.g_word[24].word_value[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                            4.514    6.229 v input external delay
     5    0.025    0.053    0.131    6.368 v input199/X (sg13g2_buf_4)
     8    0.035    0.124    0.238    7.358 ^ rebuffer6636/X (sg13g2_buf_2)
     1    0.005    0.162    0.149    7.508 v _34594_/Y (sg13g2_a22oi_1)
     1    0.004    0.063    0.091    7.598 ^ _34595_/Y (sg13g2_inv_1)
     1    0.003    0.035    0.111    7.710 ^ hold17956/X (sg13g2_buf_1)
     1    0.003    0.036    0.097    7.807 ^ hold25677/X (sg13g2_buf_1)
                   0.103    0.003    8.558 ^ u_capture.frame_data[39]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                     0.235   slack (MET)

The capture flop's clock comes 0.101 ns before the mean. The range outputs
keep +1.168 ns: the flop's clock at 1.666 ns, 0.437 ns to Q, the output
buffer and a hold buffer of 0.29 ns, against the mean's early arrival at
1.551 ns.

Clock gating
~~~~~~~~~~~~

Release 2.0's word gate had +1.702 ns at 120 MHz at sign-off (``make
gating-slack``, ``g_word[8]`` from ``access_address[14]``), which would leave
about +0.31 ns at 144 MHz. In this layout the worst word gate reads +1.904
ns, and every gate +1.450 ns. Placement at 144 MHz put the launching
``access_address`` flop 217 um from the gate, where release 2.0 had 705 um. On
release 2.0's own route database, timed by the same script (run
base20_grade), the word gate reads +0.680 ns at 144 MHz and +2.028 ns at 120
MHz, which is 0.33 ns more than that layout's sign-off.

Release 2.0's layout at both grades
-----------------------------------

Run base20_grade timed release 2.0's route-stage database (its global
routes' estimate) with the same script in WIDE. At 144 MHz it fails in
seven classes, and the trial's repairs at the grade remove all misses but
the SRAM reads.

.. list-table:: WIDE at the slow corner, release 2.0's layout (base20_grade) and the trial (trial_2_1), ns
   :header-rows: 1

   * - class
     - 2.0 at 144 MHz
     - 2.0 at 120 MHz
     - 2.0 sign-off at 120 MHz (signoff_7)
     - trial at 144 MHz
   * - WNS, TNS, failing endpoints
     - -0.429, -60.988, 372
     - +0.890, 0, 0
     - +0.790
     - -0.248, -13.874, 185
   * - delay line read
     - -0.363
     - +0.985
     -
     - -0.248
   * - sine table read
     - -0.089
     - +1.259
     -
     - -0.043
   * - lane multiplier
     - -0.429
     - +0.919
     - +0.838
     - +0.038
   * - lane accumulate
     - -0.402
     - +0.946
     - +0.790
     - +0.123
   * - biquad
     - -0.383
     - +0.965
     -
     - +0.036
   * - phase
     - -0.357
     - +0.991
     -
     - +0.228
   * - retire
     - -0.342
     - +1.006
     -
     - +0.328
   * - configuration
     - -0.288
     - +1.060
     -
     - +0.314
   * - sample input
     - +0.445
     - +0.890
     - +0.896
     - +0.235
   * - word gate enable
     - +0.680
     - +2.028
     - +1.702
     - +1.904

On release 2.0's layout the estimate reads 0.157 ns better than the
sign-off on the lane accumulate, 0.081 ns on the multiplier and 0.326 ns on
the word gate, and 0.006 ns worse on the sample input. The trial's +0.036 to
+0.123 ns on the multiplier, the biquad and the lane accumulate may
therefore be lost once the routes are extracted.

Early sign-off
--------------

``signoff run signoff/pce_fast.toml --early build/fast/place/pce.def --out
build/fast_early -j 4`` on the placed design (run trial_2_1_early)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  constrained  33 of 33 items passed, 112 s
    PASS  exceptions   3 of 3 items passed, 113 s
    PASS  sdc          41 of 41 items passed, 114 s
    SIGNOFF PARTIAL pce_fast (not signed off): 4 passed; not applicable: placement; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

The constraints at 6.944 ns pass every check that an early run makes. The
verdict is PARTIAL, as every early run's is.

What was not checked
--------------------

- No detailed routing, extraction or sign-off slack at 144 MHz. Every slack
  above is on the global routes' estimate, whose error against the sign-off
  on release 2.0's layout is given above.
- Setup was timed at the slow corner alone. Hold was taken from the stage's
  own reports with the layout's margins, not read by class, and the script's
  hold figure (+0.286 ns) is at the slow corner. The typical and fast
  corners' setup, power and IR drop were not run at the grade.
- None of the fixes was made. The two-cycle reads, the registered round-up
  and the multicycles need RTL changes, and each multicycle would need its
  proof or assertion.
- The route stage at 120 MHz was not rebuilt after its global routes moved
  into ``flow/pce/global_route.tcl``. The stage's commands, with the file
  sourced in place, were compared line by line with commit 207e86e's, and
  only the stage's name and the overflow switch differ.
- The overflowing edge was located by a scratch session that repeated the
  stage's first global route, with the same settings and thread count, and
  found the same single edge.
- ``duplicates`` lists four pairs, each the opening lines that the new stage
  script shares with the route, clock, final and place stages' scripts
  (views, stage procedures and the thread count), which every stage script
  has. Against the route stage the run goes on over the lines that open the
  clock stage's database and source the shared global-route file, which
  both stages need.
