Spare cell clusters
===================

Runs spares_a, spares_a2, spares_b and spares_c, each from the floorplan to
the GDS with ``make final`` on 8 threads (about 4 minutes each). spares_a ran
on release 1.2's netlist, before the revision cells reached the RTL, with the
flow of commit f613eda before two edits that leave that netlist's layout as
it is: the drawing of the revision pads and a rewrite of the scan stage's
lookup of each tree's clock and reset. The other three ran on the netlist with the sixteen
revision cells: spares_a2 and spares_b with the flow of f613eda, spares_c
with that of 197b1f0, which only moves the report of the flops' reach from
the scan stage to the placement and gives the same layout as spares_b.
Release 1.2's own run (signoff_4's flow) is the reference. spares_d ran the
flow of 8914ae8, which adds only the floorplan's report of utilization with
the spares, and spares_e that of 7bfbc1a, which only tidies the floorplan
script. Both wrote a final DEF equal to spares_c's.

What was added
--------------

The floorplan places 91 clusters of 17 cells (specification, Spare cells and
revision): 74 on the grid, 8 in the west band and 9 on the centre lines of
the two SRAM channels. They hold 1,547 cells and 24,932 um2, and the eight revision pairs stand
side by side in one row near the core's centre, with a Via1 and a Metal2 pad
on each of their eight unused pins::

  spares: channel between u_delay1.macro and u_delay0.macro, 118.6 um high, 5 grid columns
  spares: channel between u_queue1.macro and u_queue0.macro, 120.1 um high, 4 grid columns
  spares: 16 revision cells at 1020.96 642.60
  spares: 8 tie pins without loads have a Via1 and a Metal2 pad
  spares: 91 clusters, 1563 cells, 25047.8 um2; every fourth row's sites lie within 109.1 um of a cluster, 0 of 11407 beyond 110 um
  spares: place: every scan flop within 107.3 um of a cluster's ties, 0 beyond 110 um

The scan stage gave 167 spare flops to the core tree and 15 to the fabric
tree. 78 clusters are core-only, 2 (spare_79, spare_90) fabric-only and 11
have one flop of each tree::

  scan: 167 spare flops on _00477_ of the tree at u_clock_entry.u_core_merge.u_cell, reset by _01855_
  scan: 15 spare flops on _00473_ of the tree at u_clock_entry.u_fabric_mux.u_cell, reset by _19983_
  scan: chain lengths 1084 1083 1084 1083 1084 1083 1084 1083

Hot spots
---------

Three clusters sit by the known hot spots when nothing keeps them away:
spare_49 under u_delay1's south-east keep-out (its top edge 3 um below it),
the channel cluster at x 212 um on the channel's centre line just above the
half-density area at the mouth, and the band cluster beside it. spares_a2
placed them there (clearance 0). spares_b kept every cluster 40 um clear of
both keep-outs, which moved those three by 27 to 38 um (to y 680.40, 1050.84
and 1050.84 um) and nothing else. Both global routes ended without overflow
in all three global routes of the route stage, as did spares_a, so neither
place is at fault. spares_b is kept: it leaves the keep-outs their room at
no cost in reach (109.1 um either way), and its tree and slack came out
better, though by amounts within the run-to-run spread of the placer.

.. list-table:: Trials and the release, slow corner, WIDE
   :header-rows: 1

   * - run
     - clearance
     - global routing overflow (three routes)
     - usage at the first route
     - setup after global route (ns)
     - final setup / hold (ns)
     - core tree insertion (ns)
     - spread (ns)
     - mean WIDE - PREC (ns)
   * - release 1.2
     - no spares
     - 0, 0, 0
     - 21.41%
     - +1.092
     - +1.036 / +0.091
     - 1.216 to 1.671, 8,220 pins
     - 0.455
     - 0.007
   * - spares_a (1.2 netlist)
     - 0 um
     - 0, 0, 0
     - 21.42%
     - +0.955
     - +0.975 / +0.089
     - 1.216 to 1.751, 8,389 pins
     - 0.534
     - 0.007
   * - spares_a2
     - 0 um
     - 0, 0, 0
     - 21.89%
     - +0.669
     - +0.802 / +0.080
     - 1.218 to 1.715, 8,386 pins
     - 0.497
     - 0.007
   * - spares_b, spares_c
     - 40 um
     - 0, 0, 0
     - 21.71%
     - +0.699
     - +0.903 / +0.095
     - 1.240 to 1.621, 8,387 pins
     - 0.381
     - 0.007

Hold is the worst over all modes at the fast corner as the final stage
reports it. The detailed router ended with 0 violations in every run, and
the clock entry compared equal to release 1.1's (``make entry-compare``,
PASS on spares_a and spares_b). Utilization at the floorplan is 52.08%
before the spares and 53.04% with them (spares_d, and the floorplan check
on spares_c); the final design area is 1,580,129 um2
(857,569 um2 of cells). The outline is 2072.64 x 1292.76 um as before.

What failed on the way
----------------------

- The stage check first compared a spare flop's reset, scan enable and scan
  input by net name. The placement's repairs buffer those nets and move the
  dont_touch flop's pin onto a buffer's output (``spare_00_flop_0/RESET_B is
  on net6518, not _01858_``), build the scan enable tree again from
  inverter pairs, and rename a port's net when they buffer it. The check now
  follows each net back through buffers, inverter pairs and delay cells to
  the pin that drives it and compares that.
- The first choice of reset took the net that most neighbours use. Most
  flops have no reset, and their RESET_B shares one tie-high net, and the
  reset synchronizers' flops take the raw port. The scan stage now takes,
  for each tree, the reset net from logic (neither a tie nor a port) that
  most of its flops use: the synchronized core reset behind its test bypass,
  and the fabric one.
- A spare flop at the head or tail of a chain left scan_in[0] and one
  scan_out port without their buffers, since the repairs do not buffer a
  net that reaches a dont_touch pin. No chain now starts or ends on a spare
  flop.
- The revision pins' pads, first drawn as special wiring, made the
  placement check of blocked layers fail on 14 cells: the eight padded
  revision cells and six of the clock entry's cells. The pads are
  now ordinary wire of their nets, a Via1_YY on the Metal2 track in the
  pin's tallest Metal1 shape and a 0.2 x 0.72 um Metal2 rectangle on it,
  and they reach the final DEF unchanged.

Tie wires
---------

The router drew the 182 tie nets of spares_b on three layers, not on Metal2
alone: 316 um of Metal1, 2,691 um of Metal2 and 4,227 um of Metal3, with
2,178 Via1 and 1,453 Via2, and every tie net has some Metal3. Metal2 runs
north-south here, so the router takes the east-west runs between a cluster's
cells to Metal3. OpenROAD has no setting that keeps one net to a range of
layers, so this stays open: a change that frees an input may have to cut a
Metal3 run or a Via2 as well as Metal2.

Checks
------

- ``make spare-faults`` on spares_c's final database: the check stops on a
  gate moved one site, an inverter resized, an input moved to the other
  tie, a tie net no longer dont_touch, an added instance named
  ``spare_99_inv_0``, a spare flop's scan input cut and its clock moved to
  the other tree, and passes again once each is undone.
- ``make layout-ci`` passes, with the floorplan and scan checks and their
  self-tests.
- ``make equivalence EQ_NETLIST=build/pce/scan/pce.v EQ_SCAN=1`` proves the
  scan netlist equal to the RTL with no entry for the spares: 8,826 stores
  against the reference's 8,643 (the 182 spare flops and the lockup latch,
  which reach no compared output with scan_en at 0), and the 91 diodes let
  off as cells that only load a net.
- The sign-off's checks on spares_c's final layout, in two partial runs on
  two cores (``signoff run --only structure,equiv,rtl,electrical``, then
  ``--only slack,clocks,crossings,placement,routing,antenna``, each
  PARTIAL), all passed with no entry for the spares: structure 7 of 7,
  equiv 6 of 6, rtl 7 of 7 (245 of 27,139 points rest on random cycles, in
  the biquad), electrical 37 of 37, slack 96 of 96, clocks 26 of 26,
  crossings 17 of 17, placement 3 of 3, routing 6 of 6 and antenna 1 of 1.
  The tie nets' 12 and 13 loads pass the fanout limit of 8, since the timer
  does not count a constant net's fanout.
- The project's own clock-tree check (``make clock-tree OWN_STAGE=final``,
  on the flow's extraction) passes: the core tree reaches 8,387 sinks at the
  slow corner in 1.269 to 1.688 ns in WIDE, a skew of 0.419 ns, and its mean
  insertion in WIDE and PREC differs by 0.004 ns.

.. list-table:: Sign-off slack, worst over the modes
   :header-rows: 1

   * - figure
     - release 1.2 (signoff_4)
     - spares_c
   * - setup, WIDE, slow corner
     - +0.969 ns
     - +0.873 ns
   * - hold, fast corner
     - +0.075 ns
     - +0.064 ns

The spare flops' own power was estimated without vectors, with OpenROAD's
``sta`` at the typical corner on spares_c's final netlist and the flow's
extraction, in WIDE with the timer's default activity: 0.72 mW for the 182
flops, 0.69 mW of it inside the cells (their clock pins, as D and Q stand
still). The tree's buffers that drive them are not in that figure.

Not checked: the rest of the sign-off (DRC and LVS by the kit's decks
among it, so the revision pads are judged only by the router's own
checker), the sign-off's power on the workload, the scan-shift check,
which reads the hand-off's chain description, and the hand-off views with
the spares in them.
