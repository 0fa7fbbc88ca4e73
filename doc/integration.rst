pce integration notes
=====================

pce is delivered as a hard block for the chip's top level. This page lists
what you need to place it, connect it and time it at the top.

Views
-----

``make handoff`` builds every view from a clean checkout into
``build/pce/handoff``. Once the final stage stands it takes about half a
minute, and it checks the views before it lists them in ``MANIFEST.txt``
with their sizes. The folder ``run`` beside them holds the logs and is no
view.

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
     - pce_slow.spef, pce_typ.spef, pce_fast.spef
     - extracted from the final layout
   * - constraints
     - constraints/pce_wide.sdc, pce_prec.sdc, pce_shift.sdc,
       pce_capture.sdc
     - one file for each mode, with the shared files they source
   * - pin order
     - pce_pins.csv
     - each signal pin's direction, edge, layer, position and order along
       its edge
   * - manifest
     - MANIFEST.txt
     - each file with its size in bytes

The corners are these.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
   * - typ
     - typ_1p20V_25C
     - typ_1p20V_25C
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C

Each timing view models WIDE, with propagated clocks, on its corner's
parasitics, and from the WIDE constraints without their ``set_driving_cell``
lines, so that no port driver is counted into the arcs. The model leaves out
the exceptions with a -to or -through point, such as the bound on scan_out,
so it may be tighter than the block's own timing there. In the sessions that write the
views, WIDE keeps 1.09 ns of setup slack at the slow corner and 0.06 ns of
hold slack at the fast corner.

The kit gives one set of extraction rules, so the three parasitics files
hold the final stage's extraction. As in the sign-off, the slow file counts
12% more capacitance and the fast file 12% less, through the SPEF's
``C_UNIT`` of 1.12 and 0.88 pF. Resistance stays nominal at every corner.

The constraints source ``pce_clocks.tcl``, ``pce_ports.tcl``,
``pce_function.tcl`` and ``pce_test.tcl`` from their own folder, and
``pce_ports.tcl`` sources signoff's port budget helper from
``$SIGNOFF_HOME``. The build reads each mode from the copy that it hands
off.

The pin order counts from 1 from the south-west corner: up the west and east
edges, and across the south edge from west to east. Positions are the pin's
centre in um from the block's lower left corner. The supply pins VDD and VSS
are TopMetal1 straps across the whole block and are left out of the pin
order.

The build fails on a view that is missing or empty, a signal pin off its
edge or layer, a supply pin other than TopMetal1, a TopMetal2 shape in the
abstract, or a timing view without every port of the netlist. The pin check
plants one fault of each kind on every run and fails if it does not find it.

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
