pce integration notes
=====================

pce is delivered as a hard block for the chip's top level. This page lists
what you need to place it, connect it and time it at the top.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/pce/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - layout
     - pce.gds
     - the merged GDS, with the kit's cells and SRAMs
   * - abstract
     - pce.lef
     - outline, pins on their layers, obstructions
   * - timing
     - pce_slow.lib, pce_typ.lib, pce_fast.lib
     - one Liberty view for each corner, written in a session of its own
   * - netlist
     - pce.v
     - the final netlist with scan
   * - parasitics
     - pce_slow.spef, pce_fast.spef
     - extracted from the final layout
   * - constraints
     - pce_wide.sdc, pce_prec.sdc, pce_shift.sdc, pce_capture.sdc
     - one file for each mode, with the shared files they source
   * - pin order
     - pce_pins.csv
     - each pin's edge, layer, position and order along its edge

Placement and power
-------------------

The block's west edge faces the converter front end, its east edge the
fabric bridge, and its south edge the clock and reset sources. It uses Metal1
to Metal5 for signals. Its supply pins are the TopMetal1 straps, and the
layout has no TopMetal2 shape, so you can run TopMetal2 straps across it. The
static drop inside the block was taken at the points where TopMetal2 straps
would cross the TopMetal1 straps, and the block's share of the drop budget is
the specification's 3% per rail.

Clocks and modes
----------------

Drive clk_wide, clk_prec, clk_fab and scan_clk from the south edge. They are
mutually asynchronous. The block contains its own glitch-free mux for the
core clock, so you switch modes with mode_prec alone, at any time, and you
must hold it for at least 1 us after each change. The front end is expected
to pause its frames around a switch. Read the four SDC files as the block's
modes. WIDE and PREC are the functional modes, SHIFT is scan shift, and
CAPTURE is scan capture.

The sample interface launches and captures on the core clock at the block's
pins. Its budget outside the block is 65% of the core clock's period in each
direction, counted from the mean clock arrival at the block's registers. The
front end's decimator must therefore launch on the same core clock source as
the block, and its insertion delay is assumed equal to the block's, within
100 ps in both WIDE and PREC.

Resets
------

rst_core_n and rst_fab_n are asynchronous and active low. Hold each low for
at least 400 ns with all clocks running. The fabric's bridge must share
rst_fab_n and discard a partial packet, because a fabric reset cuts a packet
on the result link. A core reset alone lets the link finish a packet with
zero words and an aborted trailer.

Scan
----

scan_in[7:0] and scan_out[7:0] are eight chains, shifted with test_mode and
scan_en at 1 on scan_clk. One chain starts in the fabric domain and crosses
into the core domain through a lockup latch. The chain order is in the run
records of the final build.
