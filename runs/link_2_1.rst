Link budget and switching at 144 MHz, runs link_2_1, fast_runs_1 and link_short_2_1
===================================================================================

At the 144 MHz grade clk_wide runs at 6.944 ns, so a frame of 12 core cycles
takes 83.33 ns (12 MS/s). One result packet (76 words) and one read response
of 32 words (34 words) take 110 words of the result link, 1.1 us at 100 MHz.
That is 13.2 frames at this grade against 11 at 120 MHz, so the shortest
period that keeps every packet while a 32-word read runs in every period is
14 samples here, not the 12 of MIN_PERIOD's reset value. At 14 samples a
period lasts 1.167 us and leaves 67 ns of link time. At 12 samples it lasts
1.0 us, and the link falls behind by 0.1 us (five queue entries) a period.
A result then finds no room once the queue holds more than 218 of its 256
entries, which takes about 40 such periods.

The model's run builder now takes clk_wide's period as a parameter
(``Bench(..., wide_period=...)``, 1000/120 ns by default). The runs of this
grade are written by ``tests/cases/fast/vectors.py`` at the period of
design_fast.json's first clock, into ``tests/cases/fast``. ``make vectors``
writes them and ``make model-test`` checks them, and both leave ``tb/vectors``
and ``tests/gating/vectors`` byte for byte as they were.

Runs
----

.. list-table:: Runs of the 144 MHz grade at 6.944 ns, zero delay, seed 1 (run link_2_1)
   :header-rows: 1

   * - run
     - content
     - frames
     - packets (results)
     - lost
     - core cycles
     - simulated
     - wall time
   * - link_floor
     - MIN_PERIOD 14, periods of exactly 14 samples, a 32-word read posted six
       frames into each of 64 periods
     - 1,011
     - 135 (70)
     - 0
     - 20,640
     - 143 us
     - 1.3 s
   * - switching_fast
     - 20 switches between WIDE and PREC, 60 samples a period in WIDE (200
       kHz), no reset after the first release
     - 1,901
     - 31 (30)
     - 0
     - 42,880
     - 370 us
     - 1.8 s

In run link_2_1 link_floor read the sine table (32 words at a time). Those
reads turned out slower than its periods (below, under run link_short_2_1),
so link_floor now reads both shadow banks in every period, as link_short
does. In run fast_runs3 at 6.944 ns it received all 135 packets (65 read
responses and 70 results), with 18,952 core cycles in 132 us, and passes at
8.333 ns and with seed 2 as well. ``signoff/pce.toml --only
design,bench,coverage`` passed on the same files (run runs120b). In link_floor every result carries lost count 0 and the sequence numbers run
from 0 to 69 without a gap. The testbench compares every word of every
packet, so a lost packet would show as a missing sequence number and a
changed word 2. The switching run uses the locked switching run's plan of
stays. Its first switch comes at 60.6 us and its twentieth at 348.6 us, and
the run ends after 42,880 core cycles, under the 100,000 allowed.

Sign-off
--------

Both runs stand in ``signoff/pce_fast.toml`` as an ``[[extra_bench]]``. The
sign-off's bench check runs the design description's twelve runs only, so
``--only design,bench`` does not run them. Run fast_runs_1 therefore added
the coverage check, which runs every bench:

.. code-block:: text

   signoff run signoff/pce_fast.toml --only design,bench,coverage --out build/fast_runs -j 4
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 70 s
   clock/clk_wide pass period_ns is 6.944; the runs applied 6.944 ns
   run link_floor, seed 1, clk_wide period 6.944 ns ... BENCH PASS
   run switching_fast, seed 1, clk_wide period 6.944 ns ... BENCH PASS

rtl_simulation_s of the twelve runs was 25.9 s on the shared machine, and
coverage stayed at 100% of lines and 91.2% of branches. Seeds 2, 3 and 4 of
both runs, run directly on the built testbench, also pass.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - link_floor's expected lost count raised by one in the result with
       header 0x104C0009 (word 2 0x0000000E to 0x0020000E)
     - the testbench fails with ``word 2: expected 0020000e, seen 0000000e``
       and BENCH FAIL, and the coverage check of ``signoff/pce_fast.toml``
       fails on that run
   * - the same file given to ``tests/cases/fast/vectors.py --check``
     - ``link_floor.expect DIFFERS``, exit status 1
   * - tests/model/test_grade.py's refusal test run at the 120 MHz period
     - the test fails, because the builder then builds the run

At 120 MHz
----------

Driven with ``+period_ns=8.333``, link_floor and switching_fast both pass
(135 and 31 packets, 20,556 and 42,770 core cycles). Their packets depend on
samples alone, and neither run loses a packet at either grade. The locked
queue_full run holds 24 periods of 12 samples with a read in each and passes
at 6.944 ns in fast_runs_1, which fits the arithmetic above, because about 40
such periods are needed before a result finds no room.

Not built or not checked
------------------------

In run link_2_1 the run at MIN_PERIOD 12 with lost packets was not built,
because the builder refused every form of it that was tried. Sustained from an idle link, it stops
after 13 periods on an undecided packet order, or after 19 periods (reads
three frames into the period) with queue room undecided between 72 and 220
entries. The builder takes the packer's gap between packets afresh for each
packet (0 to 40 ns), so while the link stays busy the window of each packet's
end grows by 40 ns a packet. It also counts a packet that has partly left the
queue as wholly present or wholly gone. Near the point of loss the queue fills
by only five entries a period, so several closings fall between the two
counts. A stalled link that fills the queue before the sustained stretch did
not help either. None of 1,232 forms (2 to 6 stalled periods, 0 to 4 of them
with reads, 1 to 8 periods after the release, reads 3 to 9 frames into the
period) decided a loss after the release. tests/model/test_grade.py holds
the refusal. An exact prediction needs a link model with one packer gap for
the whole run and a room check that counts the entries already read.

The testbench printed each packet's sequence number but not its lost count.
The mutant and gate-level checks were not run on the new runs, and the
switching run's timed record waits for the layout of this grade.

Lost packets at MIN_PERIOD 12 (run link_short_2_1)
--------------------------------------------------

The run with lost packets is now built without predicting which packets are
lost. The run builder has a loss stretch (``Bench.allow_loss()``). From the
point where a run opens it to the end of the run, every result and read
response goes into one skip region of the expected file, whose allowance is
the number of packets formed there. The builder checks that each of them
leaves after every packet it still compares, and it bounds their link times
as if every one were kept. The run must then idle past that bound before it
ends. The lost count of each result is checked by the testbench instead. It
compares every result's lost count with the sequence numbers missing since
the core reset, in every run, and prints the count.

link_short is link_floor's setup at MIN_PERIOD 12, with periods of exactly
12 samples and a 32-word read in each of 100 periods. The first 8 periods
are compared word for word, and the stretch opens at the ninth, well before
the first loss and before the builder loses the order of packets (13
periods). After the last read, the link drains and two more periods close,
so that the last result shows every loss before it. The run stands in
``signoff/pce_fast.toml`` with ``+lost_at_least=1``.

.. code-block:: text

   building link_short
     MIN_PERIOD 12 with a 32-word read in every period, packets lost: 1311 frames, 21 packets (12 results),
     0 to 84 lost, 0 mode switches, 8622 stimulus words, about 32763 core cycles in 228 us, built in 0.2 s
     loss stretch: 95 results and 92 read responses in a skip region, 11 results certainly kept

The model bounds the loss between 0 and 84 results. It decides no loss, and
a lower bound from link time alone would be 0 as well. The packer's gap of up
to 40 ns a packet adds up to 7.5 us over the 187 packets of the stretch, more
than the 4.8 us by which the link falls short once the queue has filled.

The reads take both shadow banks (addresses 0x0010 to 0x002F), not the sine
table. A first build with link_floor's table reads lost nothing at 6.944 ns.
The configuration link took a 32-word read of the table only every 1,330 to
1,670 ns at 6.944 ns and every 1,590 to 2,010 ns at 8.333 ns (about 190 core
cycles), so the reads fell behind the periods of 1.0 us and the result link
never ran short. That turn is also longer than the builder's bound of 40 to
1,000 ns for one read. In link_floor the same reads are taken one every
1,330 ns or more, against periods of 1,167 ns, so link_floor shows the floor
of 14 samples with fewer reads than one a period. The 24 periods of the
locked queue_full run with table reads behave the same way at 6.944 ns (reads
1,300 to 1,670 ns apart). A copy of link_floor with
reads of the banks, built outside the repository, took one read in every
period (1,160 to 1,170 ns apart) and lost nothing at 6.944 ns. That copy is
now link_floor itself (run fast_runs3).

.. list-table:: link_short on the built testbench, zero delay (run link_short_2_1)
   :header-rows: 1

   * - clk_wide
     - seed
     - packets received (in the skip region)
     - results received
     - results lost
     - verdict
     - simulated
     - wall time
   * - 6.944 ns
     - 1 to 4
     - 200 (179 of 187 allowed)
     - 99 of 107
     - 8
     - BENCH PASS
     - 177 us
     - 0.8 to 1.2 s
   * - 8.333 ns
     - 1
     - 208 (187 of 187 allowed)
     - 107 of 107
     - 0
     - BENCH FAIL on the floor
     - 212 us
     - 1.2 s

At 6.944 ns the missing sequence numbers are 45, 53, 60, 68, 76, 83, 91 and
98, one every seven or eight periods once the queue is full, and each later
result's lost count equals the gaps before it:

.. code-block:: text

   packets: 200 received, 21 compared, 179 in reset regions, 0 aborted, 0 cut by a fabric reset
   results: 99 received, 8 lost, 99 lost counts compared
   BENCH PASS

At 8.333 ns the link keeps up and the floor fails the run, as it must:

.. code-block:: text

   ERROR [212051.932 ns] link_short: 0 results lost, the run needs at least 1
   results: 107 received, 0 lost, 107 lost counts compared
   BENCH FAIL (1 errors)

The lost count check passes in every other run at both periods. It compares
every result's count but those that follow a fabric reset, because the reset
empties the queue without counting those packets. For them it checks only
that the count lies between the one before and that one plus the gap.

.. list-table:: Lost counts in the other runs, the same at 6.944 and 8.333 ns (run link_short_2_1)
   :header-rows: 1

   * - run
     - results received
     - lost
     - counts compared
   * - queue_full
     - 367
     - 4
     - 367
   * - resets_fabric
     - 9
     - 4
     - 6
   * - fabric_reset_drain
     - 10
     - 4
     - 6
   * - link_floor, switching_fast, the other ten runs and the four clock gate
       runs
     - 0 to 80 each
     - 0
     - all

Both configurations' checks pass at commit 45daa96:

.. code-block:: text

   signoff run signoff/pce_fast.toml --only design,bench,coverage --out build/fast_runs2 -j 4
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 120 s

   signoff run signoff/pce.toml --only design,bench,coverage --out build/runs120 -j 4
   PASS  design       14 of 14 items passed, 3 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  bench        18 of 18 items passed, 99 s

Coverage stayed at 100% of lines and 91.2% of branches. The bench check
noted that the twelve runs took 47 s (fast_runs2) and 50 s (runs120), over
the 40 s that keeps the gate-level and mutant checks quick. Run one after
another on an idle machine at 8.333 ns, the twelve runs took 28 s with this
testbench and 32 s with the one before it, so the time came from the load
of the parallel checks.

.. list-table:: Checks seen to fail (run link_short_2_1)
   :header-rows: 1

   * - bad input
     - result
   * - ``+lost_fault=1`` on link_short at 6.944 ns
     - ``result seq 0: lost count 0, expected 1 from the sequence numbers
       missing since the core reset`` and BENCH FAIL after 20 errors
   * - link_short at 8.333 ns with ``+lost_at_least=1``
     - ``0 results lost, the run needs at least 1`` and BENCH FAIL
   * - a copy of signoff/pce_fast.toml with ``+lost_at_least=9``
     - the coverage check fails on link_short, ``BENCH FAIL (1 errors)``
   * - the builder without its check at the end of a stretch, and without
       its refusal of a reset in one
     - two tests of tests/model/test_grade.py fail

What the builder leaves undecided, and what was not checked: which results
are lost, and the lost count of every result from the ninth period on, are
not predicted; only the testbench's own count checks them. The model's upper
bound (84) is far above the count (8), and it was not compared by the
testbench. The 187 packets of the stretch are checked for framing only, so a
wrong sum or read word there would pass. The stretch assumes that a read
waits for room no longer than the builder's bound on one read, which the
table reads above exceed. Its reads are of registers, which were taken
1,000 ns apart, as posted, so their turn stayed under a period. A run cannot
leave a stretch, so a core reset after losses is not
run. The mutant and gate-level checks were not run on link_short.

Sine-table reads at the shortest period (runs table_read_hold, table_read_fast, table_read_120, table_read_shorter, table_read_bounds)
--------------------------------------------------------------------------------------------------------------------------------------

The shortest safe period counts one result packet and one 32-word read
response in each period, 110 words or 1.1 us of the result link. A 32-word
read of registers holds the configuration path for 53 core cycles, so such
reads can come once a period, and the floor is 14 samples at 144 MHz and 12
at 120 MHz. A read of the sine table takes each word through the phase
unit, which serves the request in a cycle that the sample's own read leaves
free and returns the word three cycles later. That is five or six cycles a
word, about 190 cycles in all with the response. The configuration link
then takes table reads about once every 1.3 us at 144 MHz and 1.55 us at
120 MHz, longer than the shortest period of either grade (1.167 us and
1.2 us). The prediction was therefore that a table read loads the link less
than a register read and leaves both floors as they are: at most 76 + 34 x
1.167 / 1.30 = 106.5 words a period at 144 MHz (91% of the link) and 76 + 34
x 1.2 / 1.55 = 102.3 words at 120 MHz (85%), against 110 words with
register reads.

Hold time of a table read
~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/cases/fast/hold_times.py`` builds the testbench with a probe bound
into the configuration unit (``tests/cases/fast/hold_probe.sv``). The probe
prints, for each read, the core cycles from the capture of the request to
the start of the response and to the acknowledge. On commit ace9043:

.. code-block:: text

   python3 tests/cases/fast/hold_times.py --build build/table_read_hold "+test=table_floor +vectors=tests/cases/fast" ...
   run +test=table_floor +vectors=tests/cases/fast at 6.944 ns ...
     table reads: 64 of 32 words, fetch 162 to 167, hold 181 to 235 (mean 191.5) core cycles, 1298 to 1674 ns apart
   run +test=link_floor +vectors=tests/cases/fast at 6.944 ns ...
     register reads: 65 of 1/32 words, fetch 3 to 34, hold 7 to 53 (mean 52.3) core cycles, 1160 to 9076 ns apart
   run +test=table_floor_120 +vectors=tests/cases/fast at 8.333 ns ...
     table reads: 64 of 32 words, fetch 162 to 167, hold 181 to 235 (mean 195.2) core cycles, 1550 to 2008 ns apart

The hold is the same in core cycles at both grades. The fetch of 32 words
takes 162 to 167 cycles, and the rest is the wait for the queue's write port
and the 17 entries of the response. These are the figures of the RTL with
one-cycle SRAM reads. The runs below do not depend on them.

The same probe on the frozen RTL of release 2.1 (run table_read_hold_2_1,
the RTL of commit 2421154, tree at d47f0ee), where a table word loads at the
second edge after its read and a request is served only with a free cycle
either side of the sample's access:

.. code-block:: text

   run +test=table_floor +vectors=tests/cases/fast at 6.944 ns ...
     table reads: 64 of 32 words, fetch 194 to 197, hold 213 to 239 (mean 216.9) core cycles, 1514 to 1701 ns apart
     BENCH PASS
   run +test=link_floor +vectors=tests/cases/fast at 6.944 ns ...
     register reads: 65 of 1/32 words, fetch 3 to 34, hold 7 to 53 (mean 52.3) core cycles, 1160 to 9062 ns apart
     BENCH PASS
   run +test=table_floor_120 +vectors=tests/cases/fast at 8.333 ns ...
     table reads: 64 of 32 words, fetch 194 to 197, hold 213 to 263 (mean 217.5) core cycles, 1817 to 2242 ns apart
     BENCH PASS

The two-cycle read adds one cycle a word to the fetch (194 to 197 cycles for
32 words) and 22 to 25 cycles to the mean hold. Table reads now come 1.51 us
or more apart at 144 MHz and 1.82 us at 120 MHz, further apart than on the
earlier RTL, so they load the result link still less than register reads.
Register reads are unchanged. Both table runs pass with every lost count
checked, as in runs table_read_fast and table_read_120.

Runs
~~~~

``Bench(..., table_reads=True)`` adds 2 to 16 core cycles a word to the turn
and the response of every read that lies wholly in the sine table. The
locked runs keep the builder's former timing, and ``make model-test``
passes with every locked vector file unchanged. The builder still cannot
say how the queued table reads interleave with the results, so every packet
from the first read on goes into a loss stretch. ``close_loss()`` ends the
stretch once the link has certainly drained, on the claim that it lost
nothing. The two results after it are compared word for word, and their
lost count then shows any result lost in the stretch.

table_floor (144 MHz) and table_floor_120 (120 MHz) set MIN_PERIOD and the
fundamental so that every period closes at exactly the grade's floor, and
post a 32-word read of the sine table six frames into each of 64 periods,
walking through the table. The reads queue up on the configuration link, so
it takes them back to back throughout.

.. list-table:: Table reads at each grade's floor, commit ace9043
   :header-rows: 1

   * - run
     - clk_wide
     - MIN_PERIOD
     - packets received (in the skip region)
     - results received
     - lost
     - lost counts compared
     - simulated
   * - table_floor
     - 6.944 ns
     - 14
     - 136 (129)
     - 71 of 71
     - 0
     - 71
     - 355 us
   * - table_floor_120
     - 8.333 ns
     - 12
     - 136 (129)
     - 71 of 71
     - 0
     - 71
     - 410 us

Both pass in their grade's sign-off configuration, with the other extra
runs:

.. code-block:: text

   signoff run signoff/pce_fast.toml --only design,bench,coverage --out build/table_read_fast -j 4
   PASS  design       14 of 14 items passed, 3 s
   PASS  coverage     3 of 3 items passed, 82 s
   PASS  bench        18 of 18 items passed, 87 s
   run table_floor, seed 1, clk_wide period 6.944 ns ... BENCH PASS

   signoff run signoff/pce.toml --only design,bench,coverage --out build/table_read_120 -j 4
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        18 of 18 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 79 s
   run table_floor_120, seed 1, clk_wide period 8.333 ns ... BENCH PASS

Coverage stayed at 100% of lines and 91.2% of branches at both grades.

Shorter periods
~~~~~~~~~~~~~~~

The same runs at shorter periods, built by a script outside the repository
from the committed generator and run on the probe's testbench (run
table_read_shorter), lost nothing either:

.. list-table::
   :header-rows: 1

   * - clk_wide
     - period
     - periods
     - results lost
     - table reads apart
   * - 6.944 ns
     - 13 samples (1.083 us)
     - 200
     - 0 of 207
     - 1,299 to 1,680 ns, mean 1,400 ns
   * - 6.944 ns
     - 12 samples (1.0 us)
     - 400
     - 0 of 407
     - 1,299 to 1,680 ns, mean 1,421 ns
   * - 8.333 ns
     - 11 samples (1.1 us)
     - 200
     - 0 of 207
     - 1,550 to 1,775 ns, mean 1,617 ns
   * - 8.333 ns
     - 10 samples (1.0 us)
     - 200
     - 0 of 207
     - 1,550 to 2,000 ns, mean 1,772 ns

At 12 samples and 144 MHz the mean spacing gives 76 + 34 / 1.421 = 99.9
words a microsecond, the link's whole capacity. A read waits for queue room
before it sends, so reads slow down as the queue fills, which may be why
nothing was lost. That margin depends on the table read's cycle count, and
the floors stay those of register reads.

More than one read a period
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floor counts one read a period. Register reads posted two to a period
came 410 ns (59 core cycles) apart at 144 MHz, and with the same setup as
table_floor but two 32-word reads of the shadow banks in each period
(run table_read_bounds):

.. code-block:: text

   double_reads at 6.944 ns, MIN_PERIOD 14
   ERROR [188957.131 ns] double_reads: packet 181 (expected packet 6, header 104c0045) word 2: expected 0000000e, seen 0240000e
   results: 53 received, 18 lost, 53 lost counts compared
   double_reads_120 at 8.333 ns, MIN_PERIOD 12
   results: 56 received, 15 lost, 56 lost counts compared

The specification's Derived limits and the integration notes now say that
at most one 32-word read may start a period.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - ``+lost_fault=1`` on table_floor at 6.944 ns and on table_floor_120
       at 8.333 ns (run table_read_faults)
     - ``result seq 0: lost count 0, expected 1 from the sequence numbers
       missing since the core reset`` and BENCH FAIL after 20 errors, at
       both
   * - a copy of signoff/pce.toml with ``+lost_fault=1`` on
       table_floor_120 (run table_read_fault120)
     - the coverage check fails, ``BENCH FAIL (20 errors)``, SIGNOFF FAIL
   * - the closing claim on a run that loses: the same setup at 12 samples
       and 144 MHz with reads of the shadow banks (run table_read_shorter)
     - 8 of 107 results lost in the stretch, and both results after it
       fail with ``word 2: expected 0000000c, seen 0100000c``
   * - table_floor built without ``table_reads``, so that the builder
       bounds each table read at 1,000 ns (run table_read_bounds)
     - a read response arrives after the stretch is closed, ``34 words,
       expected 76`` and BENCH FAIL
   * - the builder without the fetch in a read's turn, and without its
       check that the link has drained before a stretch closes
     - tests of tests/model/test_table_reads.py fail

A period one sample shorter is no bad input for these runs, since table
reads at 13 (144 MHz) and 11 (120 MHz) samples lose nothing (above).

What was not checked
~~~~~~~~~~~~~~~~~~~~

The 129 packets of each stretch are checked for framing and lost counts,
not their words, so a wrong table word or sum in them would pass. The
table's read-back is compared word for word by queue_full and the clock
gate run sine_readback. A table read slower than 16 cycles a word would
outrun the builder's bound, and the run would then fail as in the last
check above, not pass. The hold figures are those of one-cycle
SRAM reads; the two-cycle read to come changes them, and the runs and the
hold probe should be run again on that RTL. The shorter-period and
two-read runs are not in the sign-off, and their vectors are not kept.

Both runs also pass with seeds 2, 3 and 4 (runs table_read_seeds and
table_read_seeds120) and in the four-state simulator at their grade (runs
table_read_4state and table_read_4state120). With the new runs among the
extra runs, the mutants check passes at both grades with 27 of 30 and 19 of
20 caught, as before (runs table_read_mut and table_read_mut120). Its
survivors are the four of the earlier runs, among them mutant 111 (the
phase unit's request_return without reset), which sits on the path of a
table read. The table runs hold no reset, so they do not reach it. The
gate-level runs were not run on the new runs.
