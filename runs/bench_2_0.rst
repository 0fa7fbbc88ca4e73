Bench runs of release 2.0, runs bench_2_0 and bench_compare
============================================================

Release 1.4 appended two sequences to the switching run. The first posts a
SPACING_COUNT clear just ahead of each of two mode switches. The second is
commit_running after a fresh start, which resets the core. The switching run
then had 23 switches and a core reset, while the switching record of
requirement 8 is release 1.3's run of 20 switches with no reset after the
first release. Release 2.0 moves both sequences to the end of the limits
run, which already switches to PREC and resets the core before range_hold.
A fresh start there commits the switching run's two banks and sets RUN, so
that the count starts from 0. The moved clears take their frames from the
switching run's signal where that run ends, so that they stay release 1.4's
sequence word for word. No other run changes.

.. list-table:: Commands and packets of the two runs that changed
   :header-rows: 1

   * - run
     - release 1.3
     - release 1.4
     - release 2.0
   * - switching: MODE, RESET, packets
     - 20, 0, 31
     - 23, 1, 114
     - 20, 0, 31
   * - limits: MODE, RESET, packets
     - 1, 0, 42
     - 2, 1, 68
     - 5, 3, 153

The testbench counts 39,196 core cycles in the switching run and 90,586 in
the limits run, against 89,183 and 39,836 at commit 798f728, which held
release 1.4's runs folded.

Bench check
-----------

``signoff run signoff/pce.toml --only design,bench -j 4`` passes (design 14
of 14, bench 18 of 18, all twelve runs BENCH PASS). The four clock gate runs
of ``[[extra_bench]]`` are not among the bench check's items. They run in the
coverage and mutant checks only. The machine was shared and loaded while the
times below were taken, so they differ by several seconds from run to run.
The simulated time of the twelve runs is a steadier measure, and it grows by
6 us (switching 806 to 379 us, limits 346 to 779 us).

.. list-table:: Figure rtl_simulation_s of the bench check
   :header-rows: 1

   * - commit
     - load average
     - rtl_simulation_s
   * - 798f728 (before the move)
     - 0.1
     - 31.5 s
   * - 798f728 (before the move)
     - 17
     - 44.9 s
   * - after the move
     - 15
     - 43.3 s
   * - after the move
     - 17
     - 47.8 s

Coverage (``--only coverage``) passes with lines at 100% and branches at
91.2%. The mutant check (``--only mutants -j 4``, default draw) passes with
27 of 30 caught over all modules and 19 of 20 in control logic. The
survivors are u_delay_line.reading stuck at 1, the clock inputs of
u_prec_hold and u_core_test inverted, and u_phase.request_return never
reset. The check was not run on commit 798f728, so this run gives no
comparison with the runs before the move.

Release comparison
------------------

``make bench-compare`` printed the following for the bench runs (run
bench_compare). Each line is shortened after the run's name.

.. code-block:: text

   config              pass  1.3 prefix of 1.4 and of HEAD (1399 commands, 44 packets); appended part (6993 stimulus words, 61 packets) in place; HEAD adds 0 commands and 0 packets, MODE 0, RESET 1 in all
   fabric_reset_drain  pass  1.3 prefix of 1.4 and of HEAD (784 commands, 11 packets); appended part (49 stimulus words, 4 packets) in place; ... MODE 0, RESET 5 in all
   limits              pass  1.3 prefix of 1.4 and of HEAD (2322 commands, 42 packets); appended part (1113 stimulus words, 26 packets) in place; HEAD adds 3353 commands and 85 packets, MODE 5, RESET 3 in all
   queue_full          pass  1.3 prefix of 1.4 and of HEAD (588 commands, 64 packets); appended part (32767 stimulus words, 381 packets) in place; ... MODE 1, RESET 1 in all
   reset_handshake     pass  1.3 prefix of 1.4 and of HEAD (512 commands, 229 packets); nothing appended; ... MODE 0, RESET 60 in all
   resets_both         pass  1.3 prefix of 1.4 and of HEAD (694 commands, 10 packets); nothing appended; ... MODE 0, RESET 2 in all
   resets_core         pass  1.3 prefix of 1.4 and of HEAD (694 commands, 10 packets); appended part (112 stimulus words, 5 packets) in place; ... MODE 0, RESET 3 in all
   resets_fabric       pass  1.3 prefix of 1.4 and of HEAD (739 commands, 13 packets); appended part (81 stimulus words, 4 packets) in place; ... MODE 0, RESET 5 in all
   switching           pass  1.3 prefix of 1.4 and of HEAD (1729 commands, 31 packets); appended part (20116 stimulus words, 83 packets) moved to limits at command 2579 of 5922, packets from 70, sequence numbers +0; HEAD adds 0 commands and 0 packets, MODE 20, RESET 0 in all
   test_mode           pass  1.3 prefix of 1.4 and of HEAD (125 commands, 9 packets); appended part (429099 stimulus words, 8 packets) in place; ... MODE 0, RESET 1 in all
   workload_prec       pass  1.3 prefix of 1.4 and of HEAD (3376 commands, 4 packets); nothing appended; ... MODE 1, RESET 0 in all
   workload_wide       pass  1.3 prefix of 1.4 and of HEAD (1122 commands, 21 packets); nothing appended; ... MODE 0, RESET 0 in all
   12 runs, 0 failed

The four clock gate runs pass the same comparison with nothing appended in
any release. Each of them also stands inside a bench run, commands and
packets equal:

.. code-block:: text

   commit_running       pass  3289 commands and 75 packets equal to limits's commands 2632 to 5920 of 5922
   range_hold           pass  95 commands and 5 packets equal to limits's commands 2473 to 2567 of 5922
   restart_state        pass  1594 commands and 18 packets equal to queue_full's commands 4516 to 6109 of 6111
   sine_readback        pass  1071 commands and 52 packets equal to config's commands 1475 to 2545 of 2547

The extra runs are therefore not exact duplicates. A clock gate run starts
from the testbench's reset of both domains, and its part of a bench run
starts from a core reset with the fabric, the memories and the link as the
run before left them. They are kept.

Fault runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make bench-compare COMPARE_FAULT=1`` (bit 0 of the last data word of
       limits flipped as read)
     - fails: "switching FAIL appended part (20116 stimulus words, 83
       packets) in no HEAD run: at most its first 3341 of 3342 commands, in
       limits from command 2579"
   * - flipped stimulus word of switching (``--flip switching.stim``)
     - fails: "HEAD's stimulus command 1728 differs from release 1.3's"
   * - flipped expected word of config (``--flip config.expect``)
     - fails: "packet 60 differs from release 1.4's: word 74 of 104c0012 is
       00000001, was 00000000"
   * - HEAD's ID given as 0x50434511
     - every run fails on "ID word 50434510 where 50434511 belongs"
   * - ``COMPARE_CHANGE`` naming a missing commit
     - git archive stops the rule ("not a valid object name")
   * - a copy of tb/vectors with one line not hexadecimal
     - stops with "line 5 is not one 32-bit word", exit 1
   * - ``make spacing-proof PROOF_FAULT=1``
     - fails on the assertion clear_next, while the cover task passes

Not checked here
----------------

The timed runs and the switching record were not run on the new vectors.
The switching run's vectors are release 1.3's run again, ID aside. Gatesim
was not run.
