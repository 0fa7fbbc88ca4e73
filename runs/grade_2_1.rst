Groundwork of release 2.1: ID, grade constraints and the bench at both grades
===============================================================================

Release 2.1 adds a 144 MHz grade to release 2.0's function. Its groundwork
changes one thing in the RTL, the ID, and adds the grade's constraints and
sign-off configuration. The runs below check that nothing else moved, and
that the testbench, the clock gate runs and the mutant check hold at
6.944 ns as they do at 8.333 ns. None of them needs a layout, and the
layout of release 2.1 is still to come. The timing trial at 144 MHz has its
own record (``runs/trial_2_1.rst``).

ID and vectors
--------------

pce_revision's constant is 0x20, and its cell netlist joins bit 5 to the
tie-high cell and bit 4 to the tie-low cell (commit 8312d00). ``make
vectors`` then changed 139 words of ``tb/vectors`` and 5 of
``tests/gating/vectors``, every one of them an ID word of a read response,
and ``make model-test`` passed.

.. list-table:: Revision check on the synthesized netlist of commit 207e86e (run revision_6)
   :header-rows: 1

   * - netlist
     - expected
     - read
     - result
   * - copy with bit 0 moved
     - 0x50434521
     - 0x50434521
     - pass
   * - as it stands
     - 0x50434520
     - 0x50434520
     - pass
   * - as it stands
     - 0x50434510
     - 0x50434520
     - fail, as it must

The release comparison (run compare_2_1, ``make bench-compare`` at commit
cd02cb0) passed its earlier parts against releases 1.3 and 1.4, and found
release 2.0's runs unchanged:

.. code-block:: text

   config               pass  2547 commands and 105 packets equal to release 2.0's, 8 ID words 50434520 for 50434510
   queue_full           pass  6111 commands and 445 packets equal to release 2.0's, 22 ID words 50434520 for 50434510
   reset_handshake      pass  513 commands and 229 packets equal to release 2.0's, 77 ID words 50434520 for 50434510
   switching            pass  1730 commands and 31 packets equal to release 2.0's, 1 ID word 50434520 for 50434510
   12 runs, 0 failed
   commit_running       pass  3290 commands and 75 packets equal to release 2.0's, 1 ID word 50434520 for 50434510
   4 runs, 0 failed

With ``COMPARE_FAULT=2.0`` the comparison with release 2.0 failed, as it
must, and make stopped:

.. code-block:: text

   workload_wide        FAIL  packet 20 differs from release 2.0's: word 74 of 104c0013 is 00000001, was 00000000
   12 runs, 1 failed

With ``COMPARE_FAULT=1`` the comparison of releases 1.3 and 1.4 failed on
the switching run's moved sequence, as before.

Constraints
-----------

Before commit 8c0a1a3 the period stood as a number in three of the
constraints' files. The timer wrote
each mode's constraints, as read from the old and the new files, on
release 2.0's final netlist (run constraints_2_1). At 8.333 ns the four
pairs are equal line for line, but the date line. At 6.944 ns the period,
clk_wide's setup uncertainty (0.209 ns), the sample ports' budgets
(4.5136 ns from 5.4165 ns) and the bounds of one clk_wide period change,
and nothing else. A period of 7.0 ns stops the constraints:

.. code-block:: text

   Error: pce_wide.sdc, 4 pce constraints: PCE_WIDE_PERIOD is '7.0', not one of the grades' periods 8.333 6.944 ns

An early sign-off of the fast configuration on release 2.0's placed DEF,
with the environment variable set to 8.333 (run early_fast_0), read
clk_wide at 6.944 ns in every one of its 16 timer sessions, so the
configuration's own setting wins. Its lock, exceptions, constrained and sdc
checks passed (41 of 41 sdc items).

Testbench at both grades
------------------------

``signoff run signoff/pce_fast.toml --only design,bench`` passed with
design 14 of 14 and bench 18 of 18 (run fast_bench_1). Its clock item reads
"period_ns is 6.944; the runs applied 6.944 ns", and each run's log begins
with the period, for example:

.. code-block:: text

   run workload_wide, seed 1, clk_wide period 6.944 ns
   vectors: 7196 stimulus words, 21 expected packets in 1523 words
   clock phases: wide 1.688 ns, prec 4.558 ns, fabric 7.631 ns

The sign-off's bench check does not run the ``[[extra_bench]]`` runs. The
four clock gate runs were run alone from the built bench at both periods
and each ended with BENCH PASS (run gating_2_1).

.. list-table::
   :header-rows: 1

   * - figure
     - 120 MHz (run bench_2_1)
     - 144 MHz (run fast_bench_1)
   * - bench runs
     - 12 of 12
     - 12 of 12
   * - bench_wide_frame_cycles, bench_prec_frame_cycles
     - 12, 40
     - 12, 40
   * - bench_cycles (WIDE workload)
     - 19,846
     - 19,933
   * - rtl_simulation_s, two runs side by side
     - 46.5 s
     - 47.5 s
   * - clock gate runs, alone (gating_2_1)
     - 4 of 4, 7.0 s
     - 4 of 4, 7.3 s

Both bench checks note that the runs took over 40 s, which the sign-off
lists as a note and not as a failure. They ran side by side on a shared
machine.

Mutants
-------

The mutant check at the default draw (runs mutants_2_1 and mutants_2_1f,
``--only mutants -j 3`` each, side by side, 625 s and 626 s) gave the same
result at both grades, and release 2.0's: 27 of 30 caught over all modules
(bar 26) and 19 of 20 in control logic (bar 14). The survivors are release
2.0's: mutants 14 (the delay line's reading term), 23 and 30 (clock entry
pins) and 111 (request_return without reset).

The check ran again at commit 8d5c9b0 (runs mutants_2_1b and mutants_2_1fb,
``-j 4`` each, side by side, 652 s each), after the testbench gained its
lost count check and the fast configuration its three runs of the grade
(``runs/link_2_1.rst``). The result is the same at both grades, with the
same four survivors.

Layout of HEAD at 120 MHz
-------------------------

``make final`` at commit e22507a (run flow_2_1a, 8 threads, 3 min 48 s
after synthesis) stopped at the route stage. The first global route had no
overflow, and WIDE setup was +0.924 ns on it. After the repairs the second
one overflowed by one track on a vertical gcell edge at (165.6, 964.8) to
(172.8, 972.0) um, 12 tracks used of 11, at u_delay1's north-west corner,
the west mouth of the channel between u_delay0 and u_delay1:

.. code-block:: text

   route: global routing overflow 0 tracks, at most 0 on a horizontal and 0 on a vertical gcell edge
   timing route global WIDE     setup    0.924 ns  tns      0.000 ns  hold    0.057 ns
   route: global routing overflow 1 tracks, at most 0 on a horizontal and 1 on a vertical gcell edge
   Error: route.tcl, 16 route: global routing overflows by 1 tracks; see build/pce/route/congestion.rpt

The synthesized netlist differs from release 2.0's only in the names of the
two revision nets that moved between tie cells, yet the placement differs
enough to reach the edge. The 144 MHz trial's one overflowing edge stands at
the same channel's east mouth (``runs/trial_2_1.rst``). Both mouths of the
delay channel are at their capacity on release 2.0's floorplan, and release
2.1's new layout must leave them more room. HEAD has no routed layout.

What was not run
----------------

No gate-level run, power or layout check ran at 144 MHz, because they
need release 2.1's layout. Coverage was not run here at either grade (CI
runs it at 120 MHz). Mutant seeds 1 to 3 were not drawn.

Own checks at both grades on release 2.0's layout
-------------------------------------------------

The switching record, the drive check, the clock-switch check and the
hand-off now take the grade as ``CHECK_PERIOD`` (8.333 or 6.944) and write
each grade's results apart (pce verification, Checks at both grades), so
that release 2.1's one layout can be judged at both grades without a
rebuild. Release 2.1 has no layout yet, so each check ran at both grades on
release 2.0's final files, copied into the build folder's final stage: DEF,
netlist (sha256 2ca4a874794e, the netlist of ``runs/switching_2_0.rst``),
extraction, database and GDS. The runs' code is that of commits 583d7fa to
fcf9b95.

Release 2.0's netlist reads ID 0x50434510, while HEAD's vectors expect
0x50434520. The runs on it therefore took release 2.0's vectors (commit
efab718) and, at 144 MHz, a copy of ``tests/cases/fast`` whose one ID word
in each expected file reads 0x50434510. The records' RTL runs took release
2.0's RTL. These copies stand in the build folder only, and each record
lists its ``--vectors`` and ``--design`` options. The hand-off's rules take
the final stage's database as an input, and the copied folder has no
earlier stages, so make ran them with the final files marked old (``-o``).
CHECK_PERIOD is no input of any layout stage, so on a layout built in place
a change of the check's grade rebuilds nothing; that was read from the make
rules and not run.

.. list-table::
   :header-rows: 1

   * - check
     - 120 MHz grade
     - 144 MHz grade
   * - switching record
     - gradechk_sw120: 4 of 4 runs; shortest phase 4.166 ns (4.17 at
       10 ps); 31 of 31 packets, none lost; no timing-check violation after
       the release in either timed run; smp_* driven at 4.343 ns in its
       window of 1.634 to 7.051 ns at the slow corner
     - gradechk_sw144: 4 of 4 runs; shortest phase 3.472 ns, 3.471 ns at
       the tree root at the fast corner (3.47 at 10 ps); 31 of 31 packets,
       none lost; no timing-check violation after the release; smp_* driven
       at 3.891 ns in its window of 1.634 to 6.148 ns
   * - clock-switch check
     - gradechk_clock_120: 3 of 3 seeds, shortest phase 4.17 ns at both
       probes
     - gradechk_clock_144: 3 of 3 seeds, shortest phase 3.47 ns at both
       probes
   * - drive check (limits, slow corner)
     - gradechk_drive_120: passes; smp_* at 4.343 ns in 1.634 to
       7.051 ns; no violation after the release at the drive points or with
       the 1 ns drive
     - gradechk_drive_144: fails; smp_* at 3.891 ns in 1.634 to 6.148 ns;
       at the drive points 5 setup violations after the release, none at
       the 153 capture flops; none with the 1 ns drive
   * - hand-off
     - gradechk_handoff_120: passes; 12 SDC files at 8.333 ns; WIDE setup
       at the slow corner +0.722 ns in the block's timing and +0.723 ns
       chip-side; every port group chip-side at or under the block's
     - gradechk_handoff_144: passes; 12 SDC files at 6.944 ns; WIDE setup
       at the slow corner −0.626 ns in the block's timing and −0.625 ns
       chip-side; every port group chip-side at or under the block's
   * - own checks
     - gradechk_own_120: scan shift, unknowns after reset, clock tree and
       layout rules pass, each with its planted fault found; WIDE core tree
       1.196 to 1.718 ns at the slow corner, skew 0.522 ns
     - gradechk_own_144: the same, with the chains of
       ``handoff/144`` and the same clock tree figures

Release 2.0's layout misses the 144 MHz grade, as expected. On the
hand-off's parasitics its WIDE setup at the slow corner is −0.626 ns
against +0.722 ns at 120 MHz, the period's 1.389 ns less the 0.041 ns by
which the setup uncertainty shrinks. The chip-side report's worst endpoints are a lane accumulate
ring flop (``u_lanes.g_lane[1].u_lane.g_slot[8].ring_value[55]``,
−0.625 ns) and lane 2's multiplier (``partial_low[27]``, −0.588 ns). The
in:smp_* group drops from +0.877 to +0.431 ns chip-side, and SHIFT and
CAPTURE from +3.545 to +2.891 ns at the slow corner, where the worst path in
both is clk_wide's half-period path to the clock entry's WIDE enable latch
(``u_clock_entry.u_wide_hold``). The hand-off's check passes at
144 MHz all the same, because it judges the hand-off against the block's own
timing and not the block's slack, which is the sign-off's to judge.

The drive check at 144 MHz fails on this layout, as a check of a layout
that misses the grade should. At the drive points the limits run passed its
testbench, but five configuration registers missed their setup check by 10
to 82 ps at one instant, 315,149.5 ns into the run:

.. code-block:: text

   timed drive: testbench passed, 5 violations after the first release, 0 of them at the 153 capture flops, 263 s
     elsewhere: u_config.cfg_b0[5]$_DFF_P_ (sg13g2_sdfrbpq_1) $setup at 315149.483 ns, limit 0.369 ns, short by 56.5 ps
     elsewhere: u_config.u_prec_bank.shadow_b1[0]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1) $setup at 315149.550 ns, limit 0.360 ns, short by 81.5 ps
     elsewhere: u_config.u_wide_bank.active_a2[15]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1) $setup at 315149.500 ns, limit 0.361 ns, short by 10.0 ps
   pin drive: testbench passed, 0 violations after the first release, 0 of them at the 153 capture flops, 226 s
   drive check FAIL: build/gradechk_drive_144/limits_drive_check.txt

The capture flops met their checks at the grade's drive points, so the
sample budget of 4.514 ns holds on this layout. The run with the 1 ns drive
saw no violation, because the instant at which the configuration writes
land moves with the link's drive. Which path the five registers end on was
not traced. The record's timed runs at 144 MHz pass on the same layout, with
no timing-check violation after the release. A timed run only sees the
transitions that its stimulus makes on the paths that it exercises, so
neither run is a timing sign-off, and the static figures above stand.

Each changed check was seen to fail on a bad input:

.. code-block:: text

   gradechk_sw144_bar (--min-phase 3.48, RTL run):
     mux high phase 3.472 ns under 3.48 ns in every window
   gradechk_sw144_req (--min-phase 4.17, the requirement's figure at 144 MHz, RTL run):
     tree low phase 3.472 ns under 4.17 ns in every window
   gradechk_drive_period (the slow arrival report of gradechk_sw144 read at 8.333 ns):
     drive points FAIL: ...arrivals_slow_wide.txt: the session timed clk_wide at 6.944 ns, not at the grade's 8.333 ns
   gradechk_clock_144_bar (--min-phase 3.48, one seed):
     ERROR [1213.416 ns] mux output high phase of 3.47 ns ending here is under 3.48 ns
   gradechk_handoff_120 and gradechk_handoff_144, self-test:
     plant: clk_wide's period is 6.944 ns, not the grade's 8.333 ns
     plant: clk_wide's period is 8.333 ns, not the grade's 6.944 ns
   gradechk_handoff_period (gradechk_handoff_144's folder checked at 8.333 ns, WIDE at the slow corner):
     handoff timing: FAIL pce_wide_slow.sdc: clk_wide's period is 6.944 ns, not the grade's 8.333 ns
     handoff timing: FAIL, 12 faults

gradechk_sw144_req shows why the 144 MHz grade has a bar of its own: at the
requirement's 4.17 ns every phase of clk_wide fails, so 3.47 ns is that
grade's bar and not the requirement's figure (design review H7), and the
requirement's 4.17 ns stays the 120 MHz grade's.

The copied folder has no scan stage, so the scan shift check compared the
chain lengths with the netlist alone and noted that the flow's chain report
was missing.

Not run: the full ``make signoff`` rule with its loop over both grades, and
the locked runs, since no file of the RTL, the testbench or the sign-off
configuration changed (``signoff lock`` passes, 0 of 29 locked files
changed). No record was written into ``runs/switching.rst`` or
``runs/switching_fast.rst``, because both belong to release 2.1's layout.
