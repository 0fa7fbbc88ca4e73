pce runs
========

Each row is one run of the flow or of the sign-off that decided something.
Figures are at the slow corner in WIDE unless a column says otherwise, and
hold is the worst over every mode at the fast corner. Overflow is the global
router's last report; detailed routing then closed with no violation. DRC
counts the router's checker and the kit's deck. A
record of each such run, with the reports that decided it, is in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth_lanes
     - e1d405a
     - synthesis, LANES 3, 4, 5
     -
     -
     -
     -
     -
     - 632,484 (cells, LANES 4)
     - lanes.rst
   * - place_1
     - e87ef2c
     - timing-driven placement, first netlist
     - +0.953
     - 0
     -
     -
     -
     - 632,632 (cells at synthesis)
     - place_1.rst
   * - full_pass_0
     - e87ef2c
     - GDS and sign-off, older netlist
     - +0.914
     - 0
     - +0.070
     - not kept
     - 0
     - 818,017
     - full_pass_0.rst
   * - full_pass_1
     - e87ef2c
     - GDS and full sign-off, SIGNOFF PASS
     - +1.104
     - 0
     - +0.051
     - 673 tracks on 272 edges
     - 0
     - 818,138
     - full_pass_1.rst
   * - ir_feed_points
     - e87ef2c
     - power and drop at strap crossings
     -
     -
     -
     -
     -
     -
     - ir_feed_points.rst
