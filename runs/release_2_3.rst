Release 2.3
===========

Release 2.3 mends the configuration unit of both parts and restates the
RTL's clock gate, read gate and Gray step assertions, and lays pce (both
grades) and pce_long out again from all layers. It replaces releases 2.1
and 2.2, which are withdrawn.

RTL changes
-----------

A NOMINAL of 0 reached the core unlimited. The configuration unit limited
DELAY, MIN_PERIOD and MAX_PERIOD of the running bank but loaded NOMINAL as
written, so a first period after a restart with NOMINAL 0 took a reference
of 0, and the phase unit divided 512 by 0. The runs nominal_zero (pce) and
nominal_zero_long (pce_long) restart with NOMINAL 0 in WIDE and then in PREC
and compare every packet with the model. On the RTL before the mend each
first result differed in words 2, 13, 15 and 71 to 74:

.. list-table::
   :header-rows: 1

   * - word
     - before the mend
     - release 2.3 and the model
   * - 2, reference length
     - 0x00000000
     - 0x00000001
   * - 13, v0 times sine
     - 0x00000001
     - 0x00000000
   * - 15, v0 times cosine
     - 0x000003E9
     - 0x000003E8
   * - 71 to 73, i3 times sine and cosine
     - 0xFFFFFFFE, 0xFFFFFFFF, 0xFFFFFFFE
     - 0, 0, 0

The limiter now takes 1 for a NOMINAL of 0 beside the other limits of the
running bank, so it serves both banks and both parts. The other limits that
the interface states were checked against the RTL and are applied (DELAY,
MIN_PERIOD, MAX_PERIOD, the spacing count and the lost count saturate).

Three assertions failed after a legal power-up. The queue's read gate
assertion required the SRAM's port B output to equal fab_queue_data
whenever no read was fetched, and neither is reset, so after both resets
from a start where they differ it failed at every clk_fab edge until the
first fetch. The two Gray step assertions compared Gray copies without reset
with their own past values. ``make power-up-check`` starts the whole design
from 16 seeded random states, holds both resets for 400 ns and fails on any
assertion after the release. Before the mend ``a_read_gate_open`` failed
500 times after the release at seeds 9, 10 and 12. It now asserts that the
register takes the SRAM's output at the edge after each fetch, and the Gray
step assertions compare each copy with the code of its pointer one edge
earlier.

Seven clock gate assertions could not fail, since they had the form
``E && (next != present) |-> E``, and many others read the strobe that
drives the gate rather than the gate's own enable. Each register behind a
gate now loads a next-value signal formed by its own code, each gate
instance takes a named enable, and the assertion compares the two
(``next != present |-> enable``). A planted fault of each of the seven, and
one of the read gate, stops the testbench on its own assertion, and the
sign-off's faults check plants all 19 faults at 144 MHz.

The restated range unit drew a new control mutant into the mutant check's
default draw (99: channel 3's flag inverted in the hold count's load
condition), which every run passed. It differs only where a flag meets a
hold count of 0, in the first frame after a core reset or in the frame in
which a hold ends. The run range_expiry flags every channel there and
catches it among the extra runs (runs range_mutant_99 and ci_39). A release
counts the design's own twelve runs alone, and there it survives (below).

The sign-off's RTL-against-netlist check then failed at both grades and for
pce_long on the phase unit's table address, whose next value was written
with a ``unique if`` that had no final branch (runs signoff_11a,
signoff_11fa and signoff_long_2a). The address now takes the request's
address whenever the rounded index is not loaded, and the check passes.

pce has 33,528 cells and 671,232 um2 of standard cells at 6.944 ns (release
2.1: 33,558 and 672,102 um2), and pce_long 33,577 cells at 8.333 ns (release
2.2: 33,557). The sign-off's equivalence and RTL checks pass on both netlists.

Layout
------

Both parts are laid out with release 2.1's and release 2.2's floorplans,
with one change for pce_long. On the mended netlist its first global route
after the clock tree overflowed by one track on the Metal2 edge at the
south-west corner of u_queue1's halo (capacity 17, usage 18), where the
lanes' retired values, the retire unit's queue write data and two clock
nets pass north along the SRAM's west edge (run route_long_2_3a). The
floorplan now treats that corner as it treats u_delay1's south-east corner
in both parts: no cells in the rows under it and half density west of it.
Every global route of the route stage then ended with no overflow (runs
route_long_2_3b and layout_long_2_3). pce's floorplan is unchanged.

.. code-block:: text

   make final                     pce, 144 MHz constraints: overflow 0, 1800 of 1800 spares usable
   make final PCE_VARIANT=long    pce_long, 120 MHz:        overflow 0, 2232 of 2232 spares usable

pce's first layout of the mended netlist read 32.133 mW of WIDE power at
120 MHz, over its goal of 32.0 mW (run signoff_11b, every other check
passing). By cell class the clock buffers made 0.393 mW of the rise over
release 2.1's 31.606 mW. The tree builder had split many leaf clusters,
since a leaf aimed at the libraries' 93.6 ps can't drive eight flops that
stand apart:

.. list-table::
   :header-rows: 1

   * - clk_wide tree
     - release 2.1
     - first layout (signoff_11b)
     - release 2.3
   * - leaf slew aim
     - 93.6 ps
     - 93.6 ps
     - 103 ps (load ratio 0.66)
   * - tree buffers, all clocks
     - 1,513
     - 1,592
     - 1,532
   * - leaves of all clocks driving fewer than eight sinks (final DEF)
     - 291 of 1,248
     - 484 of 1,295
     - 339 of 1,250
   * - clock buffer power, typical corner
     - 7.891 mW
     - 8.284 mW
     - 7.914 mW
   * - WIDE power at 120 MHz
     - 31.606 mW
     - 32.133 mW
     - 31.720 mW

The clock stage was run again from the same placement with the leaves at
1.1 times the libraries' slew (run trial_2_3), and that layout is release
2.3's. The flops' clock pins drew 0.005 mW less at the higher slew.

pce: release 2.1 against 2.3
----------------------------

Slack is the worst over the corners, setup at the slow and hold at the fast
corner. Release 2.1's figures are runs signoff_8 and signoff_8f.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 at 120 MHz
     - 2.3 at 120 MHz
     - 2.1 at 144 MHz
     - 2.3 at 144 MHz
   * - setup, worst of four modes, WIDE (ns)
     - +1.126
     - +1.010
     - +0.656
     - +0.458
   * - hold, worst (ns)
     - +0.065
     - +0.056
     - +0.065
     - +0.056
   * - WIDE power, typical corner (mW)
     - 31.606
     - 31.720
     - 37.172
     - 37.300
   * - static IR drop
     - 0.077%
     - 0.085%
     - 0.092%
     - 0.097%
   * - gating slack WIDE / PREC / hold (ns)
     - +3.071 / +3.184 / +1.047
     - +2.885 / +2.887 / +1.062
     - +1.723 / +3.184 / +1.047
     - +1.537 / +2.887 / +1.062

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.3
   * - synthesized cells (sign-off's count)
     - 33,568
     - 33,537
   * - placed cells, fill, decap and diodes aside
     - 43,039
     - 43,011
   * - standard cell area (sign-off)
     - 901,838 um2
     - 900,665 um2
   * - utilization, starting and final
     - 54.66%, 62%
     - 54.63%, 62%
   * - wire length
     - 2.505 m
     - 2.473 m
   * - core tree at the slow corner
     - 1.257 to 1.727 ns, skew 0.470 ns
     - 1.236 to 1.740 ns, skew 0.504 ns
   * - PREC power at clk_prec's period
     - 14.82 mW, 57.1%
     - 14.808 mW, 57.0%
   * - mutants at the default draw
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20 by the design's own runs (18 of 20 with the extra runs)

pce_long: release 2.2 against 2.3
---------------------------------

Release 2.2's figures are run signoff_long_1, release 2.3's signoff_long_2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - setup, WIDE / PREC / SHIFT and CAPTURE (ns)
     - +1.179 / +1.940 / +3.551
     - +1.137 / +2.184 / +3.552
   * - hold (ns)
     - +0.073
     - +0.065
   * - WIDE power, typical corner
     - 31.861 mW
     - 31.636 mW
   * - PREC power at clk_prec's period
     - 15.066 mW, 58.0%
     - 14.901 mW, 57.4%
   * - static IR drop
     - 0.068%
     - 0.075%
   * - core tree at the slow corner
     - 1.258 to 1.778 ns, skew 0.520 ns
     - 1.197 to 1.749 ns, skew 0.551 ns
   * - gating slack WIDE / PREC / hold (ns)
     - +2.076 / +2.249 / +1.037
     - +1.976 / +2.849 / +1.109
   * - synthesized cells, placed cells
     - 33,567, 44,395
     - 33,586, 43,695
   * - standard cell area, starting utilization
     - 912,703 um2, 52.50%
     - 909,394 um2, 52.53%
   * - wire length
     - 2.550 m
     - 2.544 m
   * - mutants at the default draw
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20, the same survivors

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - pce, 120 and 144 MHz
     - pce_long
     - runs
   * - scan shift, control X, clock tree, layout rules
     - pass; chains of 1,140 and 1,141 flops
     - pass; 1,147 and 1,148
     - own_2_3, own_2_3f, own_long_2
   * - clock-switch check, three seeds
     - pass at each grade
     - pass
     - clock_2_3, clock_2_3f, clock_long_2
   * - clocks per mode
     - 0, synthesized and final
     - 0
     - clocks_2_3, clocks_long_2
   * - switching record
     - 4 of 4 at 4.17 and at 3.47 ns
     - 4 of 4 at 4.17 ns
     - switching_8, switching_8f, switching_long_2
   * - drive check
     - pass at each grade, 0 violations at the timed drive and at the 1 ns drive
     - fails: 3 timing-check violations after a core reset (below)
     - drive_3, drive_3f, drive_long_2
   * - hand-off views
     - pass at each grade
     - pass
     - handoff_9, handoff_9f, handoff_long_2
   * - clock entry against release 1.1, with wires
     - equal: 5 rows, 17 cells, 18 own nets, clock pins
     - equal
     - entry_2_3, entry_long_2_3 (against rebuild_1_1_b)
   * - ID on the final netlist, and with bit 0 moved
     - 0x50434520, 0x50434521
     - 0x50434C01, 0x50434C00
     - revision_2_3
   * - spares
     - 1,800 of 1,800 usable; 13 of 13 targets within 100 um
     - 2,232 of 2,232 usable; 13 of 13 targets within 100 um
     - layout_2_3, layout_long_2_3, capacity_2_3, capacity_long_2_3
   * - floorplan check, utilization
     - 54.63%, open under ``pce-outline``
     - 52.53%, open under ``long-outline``
     - layout_2_3, layout_long_2_3

The drive check runs the limits run at the slow corner with the timed
drive points and counts every timing-check violation after the first
release. For pce_long it found three setup violations on configuration
flops (u_config.u_prec_bank.shadow_b1[0], shadow_a2[0] and active_a2[0],
short by 44 to 73 ps) 5.3 ns after a core reset asserted at 524,126 ns.
These flops are cleared by that reset, whose assertion is asynchronous, so
they hold 0 while their D inputs settle; the testbench passed. The kit's
flop models check setup without regard to the reset pin, and release 2.2's
layout had no check at that edge. The check was left as it is, and the item
is open.

Clean builds and release runs
-----------------------------

``runs/release_2_3.sha256`` holds pce's DEF and GDS and
``runs/release_2_3_long.sha256`` pce_long's. The development
build and a clean clone of 6305d5c, which built both layouts from empty,
gave the same four files (run build_2_3b). In that clone, after the
commits of records, tests and documents up to 0479176 (no input of a
layout changed), the three release runs and the own checks ran side by
side: SIGNOFF PASS pce with ``--release``, 31 passed (run release_2_3,
1,409 s), SIGNOFF PASS pce_fast, 32 passed with the faults check, 19 of 19
(release_2_3f, 1,586 s), and SIGNOFF PASS pce_long, 32 passed (release_long_2_3,
1,694 s), each with the record check (19 of 19 figures within 2% of
``runs/signoff.csv``) and nothing open. The own checks and the clock-switch
check passed at each grade. The mutant checks there count the design's own
runs alone: pce reads 28 of 30 and 17 of 20, with survivor 99, which the
extra run range_expiry catches in CI's run (ci_39, 18 of 20).

What failed or went unchecked
-----------------------------

- pce_long's drive check fails on the three violations above.
- The mutant check with range_expiry in the bench ran only in the release
  runs.
- The sign-off's extra DRC rules are left out at a release of over 10,000
  cells; the ``--record`` runs ran them and passed.
- ``make rebuild-2.1`` and the other rebuild targets were not run in this
  work. Release 2.1's and 2.2's layouts are withdrawn and their hashes stay
  in ``runs/release_2_1.sha256`` and ``runs/release_2_2.sha256``.
