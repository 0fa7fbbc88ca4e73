Release 2.1 layout
==================

Release 2.1's layout is built once, under the 144 MHz constraints, from the
RTL of commit 2421154 (the RTL freeze) with the floorplan of run
floor_2_1b. Both grades' sign-off configurations read its final DEF and
GDS. This record covers the build from the integrated sources to the final
layout, the class table at global route that each detailed route waited on,
and the one fault that the first full sign-off found.

Global route at 144 MHz
-----------------------

Detailed routing starts only when every register class at global route has
at least +0.2 ns at 144 MHz and every clock gate enable at least +0.4 ns
(design review H6). ``make groute`` and ``make grade-timing
GRADE_STAGE=groute`` in ``build/pce`` give the table below, WIDE at the slow
corner on the global routes' estimate. The SRAM reads have two periods.

.. list-table:: Worst WIDE slack by class, ns
   :header-rows: 1

   * - class
     - trial_2_1 (release 2.0's RTL and floorplan)
     - groute_2_1a (296afa2)
     - groute_2_1b (3264b35)
     - groute_2_1b at 120 MHz
   * - delay line read
     - -0.248
     - +6.283
     - +6.375
     - +9.112
   * - sine table read
     - -0.043
     - +6.455
     - +6.436
     - +9.173
   * - lane multiplier
     - +0.038
     - +1.281
     - +1.061
     - +2.409
   * - biquad
     - +0.036
     - +1.037
     - +0.786
     - +2.134
   * - lane accumulate
     - +0.123
     - +1.028
     - +0.817
     - +2.165
   * - phase
     - +0.228
     - +1.377
     - +1.198
     - +2.546
   * - sample input
     - +0.235
     - +0.964
     - +0.685
     - +1.130
   * - configuration
     - +0.314
     - +1.212
     - +0.925
     - +2.273
   * - retire
     - +0.328
     - +0.906
     - +0.997
     - +2.345
   * - word gate enable
     - +1.904
     - +1.720
     - +1.997
     - +3.345
   * - every gate enable
     - +1.450
     - +1.441
     - +1.737
     - +3.085

Both builds have no overflow after the global routes' repairs, and the
first routes of both leave the delay channel's mouths clean. The slack at
144 MHz is well above the estimate's error on release 2.0 (0.16 ns on
register paths and 0.33 ns on the word gate), so detailed routing went on.
groute_2_1a was read before its detailed route. The table of groute_2_1b was
read after its detailed route had run, from the same floorplan and flow but
for the kept port buffers below, and it meets the rule as well.

In build groute_2_1a the spare target of the detector changed: the
three-stage biquad has no accumulator register, and the chooser's own rule
now picks ``u_detector.u_biquad.product_sum`` for the unit, so that register
became the thirteenth target (commit 296afa2). At the global-route stage
``make spare-capacity`` met 11 of 11 of the chooser's picks and 13 of 13
targets within 100 um, the least ``u_lanes.u_retire.sequence_number`` with 18
bit forms and its worst bit 51.7 um away.

Port buffers
------------

The first full sign-off of layout_2_1a (commit 244d833, both grades) failed
one item, electrical's port buffers::

    FAIL  electrical   36 of 37 items passed, 475 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: pkt_rx_data[28], pkt_rx_data[29], pkt_rx_valid

Every other check that ran passed, among them slack in all four modes and
three corners at both grades. A probe of the placement stage printed the
loads of those ports after each command. ``buffer_ports`` gave each port its
buffer, and the timing-driven global placement's own repairs took three of
them out, so the inverter and gates behind them moved onto the port nets.
The placement stage now marks every port buffer so that the repairs keep it
(commit 3264b35). Layout_2_1b, built from that commit, has a buffer at every
port, and the flow's own timing at its end reads:

.. code-block:: text

   timing final WIDE     setup    0.694 ns  tns      0.000 ns  hold    0.087 ns
   timing final PREC     setup    2.380 ns  tns      0.000 ns  hold    0.087 ns
   timing final SHIFT    setup    2.898 ns  tns      0.000 ns  hold    0.087 ns
   timing final CAPTURE  setup    2.898 ns  tns      0.000 ns  hold    0.087 ns

The same build, run again in the same folder from the floorplan on, gave the
same final timing.

What was not checked here
-------------------------

- Layout_2_1a's sign-off was stopped during its DRC once the port
  buffers had failed, so its DRC and the checks after it were not read.
- The flow's repairs on the routed design are not steered by the branch rules
  of the earlier repairs, so they could put hold cells on a shared net or
  after a capture mux. On this layout they changed nothing (run
  eco_cells_2_1): the routed design met setup (+0.698 ns) and hold
  (+0.079 ns) on the repair's own extraction, and the final DEF lists the
  same 43,034 cells by name and master as the global-route stage's DEF,
  fill, decap and antenna diodes aside. Every hold cell of the layout
  therefore comes from the steered repair at global route.
