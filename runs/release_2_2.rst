Release 2.2
===========

Release 2.2 adds pce_long, a long-delay derivative of pce whose delay line
holds up to 960 frames in three 1024x64 SRAMs, for a sync channel whose
low-cutoff biquad needs more than pce's 480 frames of phase delay. It is
built from pce's sources with the define ``PCE_LONG`` (``design_long.json``,
``make ... PCE_VARIANT=long``), on its own outline, at the 120 MHz grade
alone, and reads ID 0x50434C01. Release 2.1 stays the product at both grades:
its layout builds from this tree to the DEF and GDS of
``runs/release_2_1.sha256`` at every landed commit, and ``make signoff``
still signs it off at both grades.

The runs below were made in this order:

1. pce_long's RTL, netlist, vectors and trial placement (runs
   synth_long_2_2, equiv_long_2_2, revision_long_2_2, vec_long_2_2,
   vec_compare_2_2, trial_2_2a to trial_2_2f; ``runs/rtl_2_2.rst``,
   ``runs/vectors_2_2.rst``, ``runs/floorplan_2_2.rst``), with pce's layout
   rebuilt to release 2.1's hashes after each change of the sources or the
   flow (layout_pce_2_2, pce_hash_2_2a to pce_hash_2_2d).
2. ``make final PCE_VARIANT=long`` from synthesis in the development tree
   (build_long_a, 8 threads, 313 s to the DEF), then the groute stage and its
   class table (groute_long_2_2), the mouth margins and the congestion map.
3. ``signoff run signoff/pce_long.toml --record`` (signoff_long_1) and,
   beside it, ``make signoff`` of pce at both grades in a clean clone of
   commit 5c3cbb8 (signoff_9, signoff_9f).
4. Beside them, on build_long_a: the hand-off (handoff_long_1), the own
   checks and clock-switch check (own_long_1, clock_long_1), the switching
   record and drive check (switching_long_1, drive_long_1), ``make
   clocks-per-mode`` (clocks_long_1), ``make gating-slack`` (gating_long_1),
   ``make entry-compare`` (entry_long_2_2), ``make revision-check`` on the
   final netlist (revision_long_final), the readiness report and spare
   capacity (eco_ready_long, capacity_long_2_2), power by class
   (power_class_2_2) and the PREC power run (power_prec_long).
5. A second build from a clean clone of commit a46ed2c (build_long_b) and
   a third from a clean clone of commit 0f30392, where ``make signoff-long
   SIGNOFF_FLAGS=--release`` built the layout and ran the release run and
   the own checks (release_long_2_2, 1,833 s in all).

The release run gave SIGNOFF PASS pce_long with 31 checks passed, the record
check among them (19 of 19 figures within 2% of ``runs/signoff.csv``), and
nothing open. Its lock check had nothing to compare in the clean clone,
which has no locked files beside it; ``signoff lock`` passes in the
development tree. At a release of over 10,000 cells the sign-off leaves the
kit's extra DRC rules out, and run signoff_long_1 ran them and passed. The
own checks and the clock-switch check passed in the same make target.

pce_long against pce at 120 MHz
-------------------------------

pce's figures are release 2.1's layout at 120 MHz (run signoff_9, the same
DEF and GDS as signoff_8); pce_long's are run signoff_long_1. Slack is the
worst over the corners, setup at the slow and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - pce
     - pce_long
   * - setup, WIDE / PREC / SHIFT / CAPTURE (ns)
     - +1.126 / +2.366 / +3.551 / +3.551
     - +1.179 / +1.940 / +3.551 / +3.551
   * - hold, WIDE / PREC / SHIFT / CAPTURE (ns)
     - +0.065 in every mode
     - +0.084 / +0.084 / +0.073 / +0.073
   * - core tree at the slow corner, insertion (ns)
     - 1.257 to 1.727 over 8,841 sinks
     - 1.258 to 1.778 over 8,893 sinks
   * - core tree skew, WIDE minus PREC
     - 0.470 ns, 4 ps
     - 0.520 ns, 5 ps
   * - WIDE power, typical corner
     - 31.606 mW (goal 32.0)
     - 31.861 mW (goal 32.2)
   * - PREC power at clk_prec's period
     - 14.82 mW, 57.1% of 25.96 mW (power_prec_2_1)
     - 15.066 mW, 58.0% (power_prec_long)
   * - static IR drop, VDD / VSS
     - 0.066% / 0.077%
     - 0.062% / 0.068%
   * - synthesized cells
     - 33,568
     - 33,567
   * - placed cells, fill, decap and diodes aside (six SRAMs)
     - 43,039
     - 44,395
   * - standard cell area (sign-off)
     - 901,838 um2
     - 912,703 um2
   * - die, core
     - 2072.64 x 1292.76 um (2.679 mm2), core 2.606 mm2
     - 2352.48 x 1470.42 um (3.459 mm2), core 3.375 mm2
   * - utilization, starting and final (cells, spares and SRAMs over the core)
     - 54.66%, 62%
     - 52.50%, 59%
   * - wire length
     - 2.505 m
     - 2.550 m
   * - spare clusters, spare flops
     - 100, 200
     - 124, 248
   * - farthest flop from a spare flop of its tree, core / fabric
     - 151.7 / 274.6 um
     - 135.5 / 134.9 um
   * - spare capacity within 100 um, picks and targets
     - 11 of 11, 13 of 13
     - 11 of 11, 13 of 13 (capacity_long_2_2)
   * - mutants at the default draw
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20, the same four survivors

The larger SRAMs add 0.342 mm2, and the die grows by 0.780 mm2 for them, the
taller pin edges and 24 more spare clusters. pce's worst setup path in WIDE
and PREC is the sample input (smp_valid into the capture band). In
pce_long the sample input has more room, and the worst paths are the lane
accumulate in WIDE (+1.179 ns) and, in PREC, the fabric side's queue read
enable from u_queue's write pointer synchronizer to u_queue1's B_MEN
(+1.940 ns). That path runs on clk_fab, whose 10 ns period is the same in
both modes, and crosses the taller queue column.

Power by class
~~~~~~~~~~~~~~

``scripts/power/power_table.py`` on each sign-off run (power_class_2_2),
WIDE workload, typical corner:

.. list-table::
   :header-rows: 1

   * - class
     - pce (mW)
     - pce_long (mW)
     - difference
   * - clock tree
     - 8.344
     - 8.419
     - +0.075
   * - flop clock pins
     - 13.459
     - 13.702
     - +0.243
   * - flop data
     - 6.109
     - 6.061
     - -0.048
   * - combinational
     - 3.187
     - 3.056
     - -0.131
   * - SRAMs
     - 0.506
     - 0.622
     - +0.116
   * - total
     - 31.606
     - 31.861
     - +0.255

The SRAMs' share grows by 0.116 mW, within the 0.16 mW that the goal
allows for them (design review J4). The clock tree costs 0.075 mW more
after the trial's 120 MHz tree recovered 0.567 mW of the first trial's
(trial_2_2b to trial_2_2c). The flop clock pins grow with the 48 more spare
flops and eight more delay line flops.

Class table before detailed routing
-----------------------------------

Run groute_long_2_2, the development build's groute stage at 120 MHz on the
global routes' estimate, equal to trial_2_2f:

.. code-block:: text

   mode       setup 8.333       tns  failing   gates
   WIDE             1.184     0.000        0   2.405
   PREC             2.113     0.000        0   2.405
   SHIFT            3.551     0.000        0  13.956
   CAPTURE          3.551     0.000        0  13.956

Every register class has +1.184 ns or more (reset recovery) and every clock
gate enable +2.405 ns, against the +0.2 and +0.4 ns that detailed routing
waits for. No global route overflowed, and ``make mouth-margin`` passes at
all six channel mouths with every layer's share 0 and 0.05 higher.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - pce_long
     - run
   * - sign-off with ``--record``
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 passed
     - signoff_long_1
   * - clock-switch check
     - no phase under 4.17 ns
     - 3 seeds pass, shortest phase 4.17 ns
     - clock_long_1
   * - switching record
     - 4 of 4 at 4.17 ns
     - 4 of 4, 31 of 31 packets each (``runs/switching_long.rst``)
     - switching_long_1
   * - drive check
     - pass
     - 0 violations at the timed drive points, 11 at the 1 ns drive
     - drive_long_1
   * - clocks per mode
     - 0
     - 0 in every mode, synthesized and final netlists
     - clocks_long_1
   * - clock-gating slack, slow corner
     - 0 ns or more
     - WIDE +2.076 ns, PREC +2.249 ns, hold +1.037 ns, 153 gates
     - gating_long_1
   * - scan chains
     - eight within 15%
     - 1,147 to 1,148 flops, 0.1%
     - own_long_1
   * - core tree
     - insertion 2.7 ns, skew 0.6 ns, WIDE minus PREC 100 ps
     - 1.778 ns, 0.520 ns, 5 ps
     - own_long_1
   * - clock entry against release 1.1, with wires
     - equal, moved as one piece
     - equal with no offset: 5 rows, 17 cells, 18 own nets
     - entry_long_2_2
   * - ID register on the final netlist
     - 0x50434C01; bit 0 moved reads 0x50434C00
     - both
     - revision_long_final
   * - hand-off views at 120 MHz
     - every view and check passes, port slack no kinder than the block's
     - pass, every port group's chip-side slack at or below the block's
     - handoff_long_1

Release 2.1 unchanged
---------------------

- pce's layout, built with ``make final`` after each change of the sources,
  the flow or the make rules, gave DEF d083a320… and GDS b23b079d…
  (``runs/release_2_1.sha256``) every time: runs layout_pce_2_2,
  pce_hash_2_2a to pce_hash_2_2d, signoff_9 (commit 5c3cbb8) and pce_hash_2_2e
  (a clean clone of commit 6e68c7c).
- ``make signoff`` in a clean clone of commit 5c3cbb8, after pce_long's RTL
  and the sign-off configurations' split: SIGNOFF PASS pce (30 passed) and
  pce_fast (31 passed with the faults check), the own checks and the
  clock-switch check at both grades (runs signoff_9 and signoff_9f). No input
  of pce's layout or sign-off changed after it but the export of the part
  variable and the GDS merge's list of SRAMs, which pce's build does not
  read. ``make signoff`` in a clean clone of bb38819 built the same DEF and
  GDS and gave SIGNOFF PASS pce (30 passed) and pce_fast (31 passed), with the own checks and the clock-switch check passing at both grades (runs signoff_10 and
  signoff_10f).
- pce's netlist is byte-identical before and after pce_long's RTL, and its
  mutant draw and verdicts are the same (runs synth_pce_2_2,
  mutants_base_2_2, mutants_pce_2_2).
- ``make rebuild-2.1``, ``rebuild-2.0``, ``rebuild-1.3`` and ``rebuild-1.4``
  at commit 9869543 gave each release's recorded hashes (run
  rebuild_releases_2_2, 272, 264, 227 and 333 s).
- ``signoff lock`` passes, and ``make bench-compare`` passes in CI.

Clean builds
------------

``runs/release_2_2.sha256`` holds pce_long's DEF and GDS. build_long_a (the
development tree), build_long_b (a clean clone of a46ed2c) and the release
run's build (a clean clone of 0f30392) gave the same two files:

.. code-block:: text

   bc99f81bfded27dba2a48a5606c003ccd3323fa7c410d9c18929444ee32f12a0  pce.def
   e93f701bf70f025d5e5935d8a6d7f2d0d4409c5fd1549711bfd8979ef4037dbc  pce.gds

From 0f30392 to the release commit only records, documents and the
readiness report's picture path changed; no input of pce_long's layout or
sign-off.

Closure and mutants
-------------------

The route stage's own scripted repair (``flow/pce/eco.tcl``) ran as in
release 2.1, and the sign-off then found no setup, hold, slew or
capacitance violation at any corner, so no further change of the routed
layout was needed. The mutant check's survivors are pce's: the two clock
entry mutants of the whole draw (24 and 31) and the two control mutants
that release 2.1 lists as ``mutants-control`` (the divider's count and
request_return never reset, numbered 105 and 111 in pce_long's draw and 104
and 110 in pce's). No new survivor came with pce_long's RTL or runs.

What failed or went unchecked
-----------------------------

- pce_long's die starts at 52.50% utilization, not 52%, since a 52% die
  would lie above the locked die area goal (``signoff/pending`` row
  ``long-outline``).
- The twelve runs take 56 to 69 s of simulator time together, above the 40 s
  that the sign-off's bench rule asks for; the bench check passes.
- The limits run's clamp packets are checked by the model and the bench,
  not by the comparison with pce's runs.
- Spare flops reach every flop within 135.5 um, not the 110 um aim; pce
  reaches 151.7 and 274.6 um.
- The early capture of a delay line read now fails pce_long's runs at
  8.333 ns through the wrapper's output model; gate-level runs still use the
  kit's SRAM model and cannot see it.
