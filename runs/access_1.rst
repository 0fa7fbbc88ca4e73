Spare pin access in the route stage
===================================

Runs access_0, access_1 and access_2 each went from synthesis to the final
layout on the spare placement of commit 798f728. access_0 ran that commit's
flow. access_1 added the keep-out step with own nets moved off Metal2 alone,
and access_2 ran the step as it stands, with own nets moved off Metal2 and
Metal3. Both were then checked by the sign-off's routing, antenna, LVS, slack,
electrical and (for access_2) clock checks (``signoff run --only``, PARTIAL,
all passed).

Cause
-----

A metal-only change holds the wires of every net that it does not change,
and routes only the changed nets. Its router reaches a spare pin by a Via1
from Metal2 at one of the pin's access points, so another net's held Metal2
over that point shuts the spare out. In release 1.4 three of six change runs
stopped on such pins. In run access_0 another net's Metal2 covered a spare's
access point in 213 places, on 195 spares. 136 of these are on output pins
(X, Y, Q, Q_N and one tie's L_HI). A gate's output is open in the base, so the
router takes the track over it as free. 44 of the 213 lie under the spares'
own nets: the scan link between a cluster's two flops, a tie over a pin of
the other tie, or a clock, reset or scan-enable leaf.

A spare is counted usable when every signal pin has an access point and no
net other than the pin's own has Metal2 within 0.1 um of any of them (a
Via1's cut with its least enclosure). The access points are the router's
preferred ones, found with each open pin joined to a net of its own for the
search, as the readiness report finds them.

Fix
---

The route stage keeps the spares' own nets (ties, and the spare flops'
clock, reset, scan-in, scan-enable and Q nets), which are routed with the
rest of the design, and then clears the access points in rounds
(``flow/pce/access.tcl``):

1. Each access point gets a keep-out on the Metal2 track through it, over
   the pin's height, and one on the Metal3 track through it, over the pin's
   width, each a wire wide and long enough for a via's pad.
2. The keep-outs are cut along their tracks round the wires of the own nets,
   the supplies and the clock entry's nets (which keep release 1.1's wires),
   with 0.21 um spacing. Every other net with Metal2 or Metal3 within spacing
   of what is left loses its wire, the cut keep-outs become routing
   obstructions, and the global and detailed routers route those nets again
   incrementally. The obstructions are then lifted.
3. Own nets that still lie over another spare's access point on Metal2 or
   Metal3 move next, in groups. A net never moves with the net of a pin that
   it covers, since a pin whose own net is moving gets no keep-out. This
   repeats, up to round 4, until no point is covered.

The stage then finds the access points again and fails where another net
covers one, where a spare pin has none, where a moved net has no wire, or
where a net breaks the antenna rules. The route stage's log lists the
usable spares by kind. ``make spare-access`` runs the same check on a saved
layout (``ACCESS_ODB``). On access_0's route layout it stops::

    access: spare_89_inv_1/Y is under Metal2 of scan_enable_tree_0_543_out
    access: 1352 of 1547 spares usable
    spare access: FAIL another net covers spare access points in 213 places, 0 spare pins have none

From run access_2's route log::

    access: 4732 spare pins, 9464 keep-outs in 5749 pieces, 236 other nets cross them
    access: round 2, 911 access points under 291 own nets, moved in 3 groups
    access: round 3, 7 access points under 7 own nets, moved in 1 groups
    access: keep-outs routed in 39 s
    access: another net's Metal3 lies over a spare access point in 0 places
    access: 1547 of 1547 spares usable

Results
-------

.. list-table:: Usable spares by kind
   :header-rows: 1

   * - kind
     - cells
     - access_0
     - access_1
     - access_2
   * - a21oi
     - 91
     - 77
     - 91
     - 91
   * - antenna
     - 91
     - 86
     - 91
     - 91
   * - buf
     - 91
     - 79
     - 91
     - 91
   * - dlygate
     - 91
     - 76
     - 91
     - 91
   * - flop
     - 182
     - 131
     - 182
     - 182
   * - inv
     - 182
     - 165
     - 182
     - 182
   * - mux2
     - 91
     - 69
     - 91
     - 91
   * - nand2
     - 182
     - 178
     - 182
     - 182
   * - nor2
     - 182
     - 177
     - 182
     - 182
   * - o21ai
     - 91
     - 62
     - 91
     - 91
   * - tiehi
     - 91
     - 90
     - 91
     - 91
   * - tielo
     - 91
     - 91
     - 91
     - 91
   * - xor2
     - 91
     - 71
     - 91
     - 91
   * - all
     - 1547
     - 1352
     - 1547
     - 1547

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - access_0
     - access_1
     - access_2
   * - places where another net's Metal2 covers an access point
     - 213
     - 0
     - 0
   * - places where another net's Metal3 lies over an access point
     - 1,131
     - 808 (own nets only)
     - 0
   * - spares with another net's Metal2 anywhere over a signal pin
     - 673
     - 533
     - 308
   * - nets routed again (other, own)
     - none
     - 236, 41
     - 236, 291 then 7
   * - router violations at the end
     - 0
     - 0
     - 0
   * - global routing overflow
     - 0
     - 0
     - 0
   * - detailed wire length
     - 2,448,743 um
     - 2,448,371 um
     - 2,448,969 um
   * - vias
     - 310,251
     - 310,645
     - 310,732
   * - route stage, wall time
     - 2 min 54 s
     - not taken
     - 3 min 08 s
   * - keep-out step
     - none
     - 23 s
     - 39 s
   * - final stage, WIDE setup / hold (ns)
     - 0.841 / 0.094
     - 0.842 / 0.094
     - 0.841 / 0.094
   * - final stage, PREC setup / hold (ns)
     - 2.149 / 0.094
     - 2.153 / 0.094
     - 2.158 / 0.094
   * - final stage, SHIFT and CAPTURE setup / hold (ns)
     - 3.552 / 0.085
     - 3.552 / 0.086
     - 3.552 / 0.086

The final stage's setup is at the slow corner and its hold the worse of the
slow and fast corners. The route stage's timing repair reports the same
figures in all three runs (setup 0.841 ns, hold 0.071 ns), since the
keep-out step follows it. The final stage's clock skew report is the same in
access_0 and access_2. The wall times were taken from the stage's files on a
machine shared with other layout runs, so they differ by more than the step
itself; the step's own time is from its log line.

.. list-table:: Sign-off checks on the final layouts
   :header-rows: 1

   * - check
     - access_1
     - access_2
   * - routing
     - pass, 6 of 6 items
     - pass, 6 of 6 items
   * - antenna
     - pass
     - pass
   * - lvs
     - pass, 12 of 12 items
     - pass, 12 of 12 items
   * - slack
     - pass, 96 of 96 items
     - pass, 96 of 96 items
   * - electrical
     - pass, 37 of 37 items
     - pass, 37 of 37 items
   * - clocks
     - not run
     - pass, 26 of 26 items
   * - setup / hold slack (ns)
     - 0.831 / 0.080
     - 0.831 / 0.080

The other sign-off checks were not run on these layouts.

New spare placement
-------------------

Runs access_3 and access_4 repeated access_0 and access_2 on the new spare
placement (100 clusters of 18 cells, with two mux2 each, 1,800 spares in all)
from synthesis to the final layout, access_3 without the keep-out step and
access_4 with it. The two route stages ran one after the other on the same
machine load, so their wall times compare.

.. list-table:: New spare placement
   :header-rows: 1

   * - figure
     - access_3
     - access_4
   * - usable spares
     - 1,461 of 1,800
     - 1,800 of 1,800
   * - places where another net's Metal2 covers an access point
     - 395 (270 on output pins)
     - 0
   * - places where another net's Metal3 lies over an access point
     - 1,349
     - 0
   * - spares with another net's Metal2 anywhere over a signal pin
     - 950
     - 492
   * - nets routed again (other, own)
     - none
     - 322, 319 then 7
   * - router violations at the end, overflow
     - 0, 0
     - 0, 0
   * - detailed wire length
     - 2,467,218 um
     - 2,467,270 um
   * - vias
     - 314,585
     - 315,306
   * - route stage, wall time
     - 1 min 55 s
     - 2 min 24 s (keep-out step 29 s)
   * - final stage, WIDE setup / hold (ns)
     - 0.929 / 0.091
     - 0.941 / 0.091
   * - final stage, PREC setup / hold (ns)
     - 2.239 / 0.091
     - 2.239 / 0.091
   * - final stage, SHIFT and CAPTURE setup / hold (ns)
     - 3.548 / 0.091
     - 3.548 / 0.093

.. list-table:: Usable spares by kind on the new placement
   :header-rows: 1

   * - kind
     - cells
     - access_3
     - access_4
   * - a21oi
     - 100
     - 82
     - 100
   * - antenna
     - 100
     - 91
     - 100
   * - buf
     - 100
     - 89
     - 100
   * - dlygate
     - 100
     - 92
     - 100
   * - flop
     - 200
     - 134
     - 200
   * - inv
     - 200
     - 149
     - 200
   * - mux2
     - 200
     - 145
     - 200
   * - nand2
     - 200
     - 196
     - 200
   * - nor2
     - 200
     - 179
     - 200
   * - o21ai
     - 100
     - 33
     - 100
   * - tiehi
     - 100
     - 99
     - 100
   * - tielo
     - 100
     - 100
     - 100
   * - xor2
     - 100
     - 72
     - 100

From run access_4's route log::

    access: 5600 spare pins, 11200 keep-outs in 6694 pieces, 322 other nets cross them
    access: round 2, 1097 access points under 319 own nets, moved in 3 groups
    access: round 3, 7 access points under 7 own nets, moved in 1 groups
    access: keep-outs routed in 29 s
    access: 1800 of 1800 spares usable

The sign-off's checks were not run on access_3 or access_4.

Open
----

- The keep-outs clear one Metal2 and one Metal3 track at each access point,
  over the pin. Other nets may still run over other parts of a pin (308
  spares in access_2), and beyond the pin's height a change's wire must turn
  or go up within the kept track. Whether a change can leave every pin is
  shown only by a trial change on this base, which was not run here.
- The access points are the router's preferred ones, one for each pin. A
  change whose router picks another point of the pin is not covered by the
  check.
- The keep-out step follows the routed timing repair, so the nets that it
  moves are timed only by the final stage and the sign-off, not repaired.
- The sign-off's checks ran on access_1 and access_2 alone. The kit's DRC
  deck was started on access_2 and stopped unfinished after 45 minutes, so
  no layout of this record has passed it. The router's own checker and the
  sign-off's routing check found no violation.
