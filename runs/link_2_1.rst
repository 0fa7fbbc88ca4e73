Link budget and switching at 144 MHz, runs link_2_1 and fast_runs_1
===================================================================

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

In link_floor every result carries lost count 0 and the sequence numbers run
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

The run at MIN_PERIOD 12 with lost packets is not built, because the builder
refuses every form of it that was tried. Sustained from an idle link, it stops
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

The testbench prints each packet's sequence number but not its lost count.
With no loss run there was no count to print, and the testbench was left as
it is. The mutant and gate-level checks were not run on the new runs, and
the switching run's timed record waits for the layout of this grade.
