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
