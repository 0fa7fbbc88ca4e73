Global routing without overflow
===============================

Runs views_1 (commit c256166), band_0 and route_1 (the flow of commit
865f5c2, run before two later edits that leave the layout as it is: the
route stage's removal of an old congestion report and the LEF list of
``flow/pce/views.tcl``). Each ran from synthesis to the routed layout; route_1 was then
checked by the sign-off's slack, electrical, routing and clock checks
(``signoff run --only slack,electrical,clocks,routing``: PARTIAL, all four
passed).

Where the overflow was
----------------------

Run views_1 ended global routing with 652 tracks of overflow on 247 gcell
edges (644 at the first route). All 154 edges in the router's congestion
report lie in one box, x 137 to 202 um and y 958 to 1094 um: the east edge
of the west band, at the mouth of the channel between u_delay0 and u_delay1
(figure below, red). 127 of them are horizontal. By layer the overflow was
420 tracks on Metal3, 141 on Metal5, 67 on Metal2 and 16 on Metal4. It was
not at the SRAMs' pin edges inside the channel, not in the south pin window,
not at the east port buffers, and not in the Metal5 grid.

.. figure:: congestion_views_1.png

   Run views_1: cell density in grey, SRAMs in green, overflowing gcell
   edges in red (``make congestion-map``, drawn on the route stage's
   placement).

The report names the nets on those edges: smp_frame bits, smp_valid, the
capture flops' outputs, and single-load nets between the capture flops and
gates east of the band. The band held the capture and range flops, but not
the cells that serve them alone: the west ports' input buffers and the
enable muxes in front of the capture flops. The placer put those 10 to 50
um east of the band's edge, where their shared enable comes from, so each
sample bit crossed the band's edge three times (pin to buffer, buffer to
mux, mux back to the flop), all within the 100 um of the channel's mouth.
smp_frame[106], for one, ran from its pin at y 997 um to its buffer at x 199
um and then to its capture flop at x 123 um.

What changed
------------

- Every movable combinational cell whose loads all lie in the band or on a
  west port joins the band: 1,053 cells at the floorplan, and 199 port
  buffers once placement has buffered the ports (``flow/pce/band.tcl``).
  Run band_0 tried a stricter rule first, which also asked that every
  driver of such a cell be in the band; since the capture flops' enable
  comes from outside, no cell qualified (0 at the floorplan, 8 port
  buffers), and the route stage stopped at 657 tracks of overflow.
- The route stage stops with its reason when any global route overflows,
  so detailed routing starts only on a clean global route, and it removes
  an old congestion report first, since the router writes none on a clean
  route. Run band_0 stopped there.
- Channel width, halos, layer adjustments and the grid were left as they
  were, since the overflow had none of them as its cause.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - views_1
     - route_1
   * - global routing overflow, first route
     - 644 tracks on 247 edges
     - 0
   * - global routing overflow, last route before detailed routing
     - 652 tracks on 247 edges
     - 0
   * - global route wire length, first route
     - 3,174,566 um
     - 3,216,188 um
   * - detailed routing markers after the first pass
     - 16,357
     - 15,021
   * - detailed routing markers at the end
     - 0
     - 0
   * - detailed wire length
     - 2,379,467 um
     - 2,427,176 um
   * - vias
     - 298,995
     - 300,628
   * - WIDE setup, slow corner (sign-off)
     - +1.012 ns
     - +0.995 ns
   * - hold, fast corner (sign-off)
     - +0.075 ns
     - +0.097 ns

The band's cells now spread along the whole west edge, and the sample wires
run east in the band's height rather than through the channel's mouth, for
2% more wire. The leading WIDE setup path in route_1 is the queue's read
pointer synchronizer into the retire unit's sequence number (+0.995 ns),
with smp_valid into the capture flops next (+1.015 ns).
