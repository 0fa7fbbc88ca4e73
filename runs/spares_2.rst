Spare clusters of release 2.0
=============================

Runs spares_2a to spares_2f place the spare clusters of release 2.0 on the
folded netlist of commit 798f728, each with ``make route`` on 4 threads,
and spares_2e and spares_2f on to ``make final``. The reference is the same
netlist laid out with the flow of 798f728, which still places release
1.4's grid of 91 clusters (run spares_2_grid). Every run used one
synthesized netlist. spares_2a, spares_2b and spares_2d ran flows between
the commits named below, which were not committed as such.

The clusters of 2.0 have 18 cells, a second mux2 among them (commit
792602d), so that each serves six bits of a register clear. 100 clusters,
the most that two-digit names allow, give 29,212 um2 against the budget of
about 30,000 um2.

What was measured
-----------------

The goal is capacity: for the spacing count and one 16-bit register of each
unit, every cell of a 16-bit clear within 100 um (Manhattan, cell origin to
flop origin) of the flop it serves. The floorplan, the placement and the
final stage now count, for each target, the bits that a largest matching of
flops onto bit forms finds, the flops that a buffer can serve (eight to a
buffer), and the fewest forms and buffers within reach of any one flop, and
write them to ``spare_capacity.txt`` in the stage's folder.

.. list-table:: Placement tries, slow corner, WIDE
   :header-rows: 1

   * - run
     - clusters (targets, rest)
     - worst target at placement (bits of 16)
     - scan flops beyond 110 um of a cluster's ties
     - overflow after global route
     - WIDE setup after global route (ns)
   * - spares_2_grid
     - 91 on the grid
     - 6 (reference)
     - 0 (farthest 108.0 um)
     - 0
     - +0.664
   * - spares_2a
     - 100 (32, 68 by flops)
     - 0 (read_low)
     - 1,412 (386.3 um)
     - 0
     - +0.942
   * - spares_2b
     - 100 (33, 67)
     - stopped in placement
     - \-
     - \-
     - \-
   * - spares_2c
     - 100 (33, 67 by flops)
     - 16 (all targets)
     - 1,626 (428.4 um)
     - 0
     - +0.882
   * - spares_2d
     - 100 (33, 67, site weight 2.5)
     - 16
     - 258 (288.3 um)
     - not routed
     - \-
   * - spares_2e
     - 100 (33, 67, site weight 5)
     - 16
     - 148 (153.3 um)
     - 0
     - +0.865
   * - spares_2f
     - 100 (33, 67, site weight 5)
     - 16
     - 134 (149.6 um)
     - 0
     - +0.917

Cause and fix
-------------

spares_2a placed clusters where an untimed global placement in the floorplan
put the target registers, and the rest by flop density. At the floorplan
every target found 16 bits, but the timing-driven placement moved the
registers by up to 150 um (read_low from x 554 to x 404 um, hold_count from
y 310 to y 191 um, spacing_count from y 431 to y 544 um), so that at the
placement read_low had no cluster within reach::

  spares: place: spacing_count, 4 of 16 bits, 1 buffered, each flop 0 forms and 0 buffers within reach at least, 3 clusters
  spares: place: read_low, 0 of 16 bits, 0 buffered, each flop 0 forms and 0 buffers within reach at least, 0 clusters

Release 1.4's grid did no better by the same measure (worst: reference, 6
bits and 9 buffered).

From spares_2b on, each target's 16 flops are the only members of a
placement region round their untimed places, and the clusters are placed
for a flop anywhere in that region: a bit form counts only where its cells
lie within reach of all four corners. spares_2b made the regions at most
120 um wide and high together and stopped in detailed placement::

  [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize: 52 sites short.

Its fab_queue_data region was four rows high (107.8 x 15.1 um) and the three
clusters at its centre filled most of them. spares_2c makes every region
130 um wide and high together, at least 45 um on a side, shifts it by up to
45 um to where the rows are freest, and stops the floorplan where a region
keeps less than 2.2 times its flops' area free. On the way the floorplan
stopped three times: spacing_count with 1.1 times its flops' area free (the
free rows were counted without the 40 um clearance round the keep-outs,
which ordinary cells may use), request_address with 11 of 16 bits at
140 um (a third cluster beside the first two missed the far corners), and
fab_queue_data with 2.4 times at a room of 2.5. spares_2c was the first
placement to route clean, and was committed (commit 8e45cdf). Its log was
later overwritten by a run in the same folder, so its figures here are as
first read.

spares_2c placed the other 67 clusters by the untimed flop density alone,
and the real placement put many flops elsewhere: 1,626 scan flops ended
beyond 110 um of a cluster's ties, where the grid left none. spares_2d and
spares_2e also weigh a sample of the free rows every 20 um along every fifth
row, at 2.5 and 5 flops a sample, and spares_2e was committed (commit
1db63e7).

The sign-off's placement check then failed on spares_2e's final layout::

  fail legal: check_placement: region placement (67): hold11857, hold11899 and 65 more

The check fails a cell that stands in two regions. The band's three targets
(spacing_count, frame_data and hold_count) had left the band's group but
stood inside the band's region, with the hold and rebuffer cells that the
repairs had added to their groups, and the fab_queue_data and header_tag
regions overlapped. spares_2f (commit 0517ecf) skips the shifts of
a target's box that overlap another's, and makes the band's region again in
ten boxes round its targets' boxes, with the same 1,346 members. It is the
kept placement.

The placement repeats: floorplans of commit 0517ecf on 2 and on 4 threads
wrote the same DEF and the same record of every spare cell as spares_2f
(SHA-256 2a597c47... for ``spares.txt`` and c4d4c2cc... for the DEF), as
those of commit 1db63e7 did for spares_2e.

The kept placement, spares_2f
-----------------------------

::

  spares: 8486 flops placed once for their density, then taken off
  spares: spacing_count held in 44.6 x 86.9 um at 115.7 351.5, placed in 31.7 x 100.3 um
  spares: the band's region in 10 boxes round its targets, 1346 members
  spares: spacing_count: 16 bits and 16 buffered anywhere in its box, 2.7 times its flops' area free, 3 clusters in all
  spares: 33 clusters for the targets, 67 by density, 1043 of 8486 flops with none within 100 um
  spares: 100 clusters, 1800 cells, 29211.8 um2, utilization 53.20% with them
  spares: place: every scan flop within 149.6 um of a cluster's ties, 134 beyond 110 um
  route: global routing overflow 0 tracks, at most 0 on a horizontal and 0 on a vertical gcell edge
  timing final WIDE     setup    0.862 ns  tns      0.000 ns  hold    0.091 ns

.. list-table:: Capacity of the final layout (spares_2f)
   :header-rows: 1

   * - register
     - bits of 16
     - buffered of 16
     - fewest forms at a flop
     - fewest buffers at a flop
     - clusters within reach
   * - spacing_count
     - 16
     - 16
     - 18
     - 3
     - 3
   * - frame_data[15:0]
     - 16
     - 16
     - 18
     - 3
     - 3
   * - request_address
     - 16
     - 16
     - 18
     - 3
     - 3
   * - write_address
     - 16
     - 16
     - 18
     - 3
     - 3
   * - issue_sine
     - 16
     - 16
     - 18
     - 3
     - 4
   * - sequence_number
     - 16
     - 16
     - 18
     - 3
     - 3
   * - header_tag
     - 16
     - 16
     - 18
     - 4
     - 6
   * - reference[15:0]
     - 16
     - 16
     - 18
     - 3
     - 3
   * - g_channel[0].hold_count
     - 16
     - 16
     - 18
     - 3
     - 3
   * - read_low[15:0]
     - 16
     - 16
     - 18
     - 3
     - 3
   * - fab_queue_data[15:0]
     - 16
     - 16
     - 18
     - 3
     - 5

Every target finds its 16 bits and a buffer for each with 18 forms and 3
buffers within reach of its worst flop at least, and the report names
spacing_count the worst by its order. Release 1.4's layout needed clusters
190 to 245 um away for bits 9 to 13 of the spacing count. Here every bit
has three clusters within reach.

.. list-table:: Figures of spares_2f
   :header-rows: 1

   * - figure
     - spares_2f
     - spares_2_grid (1.4's grid)
   * - clusters, cells, spare area
     - 100, 1,800, 29,212 um2
     - 91, 1,547, 24,932 um2
   * - utilization at the floorplan, without and with spares
     - 52.08%, 53.20%
     - 52.08%, 53.04%
   * - final design area, without and with spares
     - 1,548,802 um2 (59.4%), 1,578,014 um2 (60.6%)
     - not run to the final stage
   * - spare flops on the core and fabric trees
     - 171 and 29
     - 182 in all
   * - global routing overflow, three routes
     - 0, 0, 0
     - 0
   * - WIDE setup after global route, after repair
     - +0.917 ns, +0.915 ns
     - +0.664 ns, +0.877 ns
   * - final setup WIDE, hold (flow's timing)
     - +0.862 ns, +0.091 ns
     - \-
   * - detailed router violations
     - 0
     - 0
   * - core tree, WIDE, clock stage
     - 8,391 pins, 1.206 to 1.699 ns, spread 0.493 ns
     - \-

Utilization is of the core (2,605,594 um2), SRAMs included. Mean insertion
in WIDE and PREC differs by 0.007 ns at the clock stage. The scan chains
hold 1,085 or 1,086 flops each.

Stage times of spares_2f on 4 threads, from each stage log's first and
last write: the floorplan 4 s (its throwaway placement about 2 s), the
scan stage 3 s, the placement 47 s, the clock stage 2 min 12 s, the route
stage 1 min 56 s and the final stage 24 s. ``make final`` from the
floorplan to the GDS took 5 min 40 s. The same stages of spares_2e, run
beside another layout, took 12 s for the floorplan, 3 min 4 s from the
floorplan to the placement, 3 min 4 s for the clock stage and 2 min 29 s for
the route stage.

Checks
------

- ``make spare-faults`` on spares_2f's final database: the check stops on a
  gate moved one site, an inverter resized, nor2_0's input and mux2_1's
  select moved to the high tie, a tie net no longer dont_touch, an added
  ``spare_100_inv_0``, a spare flop's scan input cut and its clock moved to
  the other tree, and passes once each is undone.
- The floorplan check (``scripts/check_floorplan.py --self-test``) passes
  on the scan and place stages of spares_2f, with 1,800 spare cells in 100
  clusters and eight chains of 1,085 or 1,086 flops.
- The sign-off's placement check on spares_2f's final layout passes 3 of 3
  items (``signoff run --only placement,electrical,slack -j 4``, PARTIAL),
  where it failed on spares_2e, and its electrical and slack checks pass 37
  of 37 and 96 of 96, with no entry for the spares. Setup in WIDE at the
  slow corner is +0.788 ns and hold +0.087 ns, the worst over the modes at
  the fast corner. The tie nets' 13 and 15 loads pass. The die area is
  2.679 mm2.
- On spares_2e the sign-off's electrical and slack checks passed 37 of 37
  and 96 of 96 items (setup +0.838 ns in WIDE at the slow corner, hold
  +0.078 ns at the fast corner; release 1.3's spares_c: +0.873 ns and
  +0.064 ns), and its routing and antenna checks 6 of 6 and 1 of 1. Its
  clocks check was stopped unfinished after 11 minutes to make room for
  spares_2f.
- The project's own clock-tree check (``make clock-tree OWN_STAGE=final``,
  on the flow's extraction) passes on spares_2f: 171 spare flops on the
  core tree and 29 on the fabric tree, the core tree's 8,391 sinks at 1.196
  to 1.716 ns in WIDE at the slow corner (skew 0.520 ns), and mean
  insertion in WIDE and PREC 0.005 ns apart.
- The floorplan stops when a target falls short. With 20 clusters it
  stopped with ``spares: header_tag finds 12 of 16 bits and 16 buffered
  within reach of its box``.

Not checked
-----------

- The spare chooser's own capacity run on this layout, which decides the
  release figure, and the readiness report with its usable pins by type.
- The spares' WIDE power, which the readiness report takes from a sign-off
  power run.
- Whether the 176 target flops held in regions cost timing beyond the
  run-to-run spread: WIDE setup after global route was +0.942 ns without
  regions (spares_2a), +0.865 ns and +0.917 ns with them (spares_2e and
  spares_2f), and +0.664 ns on the grid.
- Sites away from flops: every fourth row's free sites lie within 210.6 um
  of a cluster in spares_2f, against 109.1 um on the grid, so a change far
  from any flop may find its cells farther than on release 1.4.
- The rest of the sign-off on spares_2f, among it clocks, routing, DRC,
  LVS, power and the scan-shift check, which reads the hand-off's chain
  description.
