pce_long's bench vectors, release 2.2
=====================================

pce_long runs pce's twelve testbench runs and four clock gate runs with
vectors of its own. The model writes them from pce's run code with the part
set to pce_long, so that every ID read returns 0x50434C01 and DELAY is the
ten-bit field with its clamp at 960 and a delay line of 1024 slots.
``tests/cases/long/vectors.py`` writes the twelve runs into
``tests/cases/long`` and ``tests/cases/long/gating/vectors.py`` the clock
gate runs into ``tests/cases/long/gating``. The locked testbench reads them
through ``+vectors=``. ``make vectors`` writes both folders, and ``make
model-test`` checks them and compares them with pce's (``make
long-compare``).

What the runs hold
------------------

Each run starts with pce's run as the model writes it for pce_long. Where
the ten-bit field changes what the block does, the words differ from pce's:

.. list-table::
   :header-rows: 1

   * - run
     - difference from pce's run
   * - every run, and every clock gate run but range_hold
     - ID words, 0x50434C01 for 0x50434520 (1 to 77 a run)
   * - config
     - the write of 0xFFFFFE00 to the WIDE bank's DELAY reads back 0x200 in
       the shadow and, after the commit, in the active copy (3 words)
   * - reset_handshake
     - the PREC bank of the fabric reset steps holds 0x200 plus each
       word's address, so DELAY reads back 0x227 where pce reads 0x027 (46
       words)
   * - limits
     - the clamp writes 1023 and then 961 in place of pce's 511, each
       followed by 970 quiet frames before its crossings (20, 25 and 20
       samples, then 20 and 22), so that D runs at 960 both times

The reset_handshake difference follows from the ten-bit field as the
configuration run's does, and it is not among the differences that the
design review (J1) lists. pce's stimulus stays as it is, and the
comparison allows the read-back there too.

pce_long's clamp forms five results, as pce's does, so the sequence numbers
after it are pce's. The frame count of the pulses then continues from where
pce's run stands, and every word after the clamp equals pce's.

pce_long's own steps
~~~~~~~~~~~~~~~~~~~~

Three runs end with steps of pce_long's own, after pce's part. The workload
runs stay as pce's, since they give the power figure and the throughput,
and the switching run stays pce's.

.. list-table::
   :header-rows: 1

   * - run
     - steps
     - D
     - fundamental
     - first full period
   * - resets_core
     - WIDE, commit of the running bank
     - 481
     - 5,140.3 Hz
     - 1,946 samples, +0.018 degrees
   * - resets_core
     - WIDE, commit in mid-period, refill
     - 960
     - 2,542.2 Hz
     - 3,934 samples, +0.032 degrees
   * - resets_core
     - WIDE, DELAY written as 0 and read back as 0
     - 1
     - pulses
     - periods of 20, 15 and 12 samples
   * - resets_fabric
     - WIDE at 200 kHz, then a switch to PREC, refill
     - 481
     - 1,052.7 Hz
     - 1,946 samples, +0.018 degrees
   * - config
     - WIDE at 200 kHz, then a switch to PREC, refill
     - 960
     - 520.6 Hz
     - 3,934 samples, +0.032 degrees

The sync filter is a one-pole low-pass, B0 = 4 and A1 = −65532, with a
cutoff of 97 Hz in WIDE and 20 Hz in PREC. A two-pole Butterworth filter
cannot reach these delays in the biquad's 16 fraction bits, because above
about 360 samples of delay its denominator's sum at DC, 65536 + A1 + A2,
falls below one. Each fundamental is solved so that the filter's phase delay
there is exactly D − 1 samples, and the model's DELAY calculation then gives
D. The sync channel carries that fundamental alone, and each restart comes
where the settled filter output is zero and falling. The cleared filter then
holds no transient, so the first full period after the refill is aligned as
every later one. The generator reads the sync channel's phase at each
period's first sample from its DFT sums (the last column) and stops unless
it lies within one sample of the rising zero. One sample is 0.185 degrees at
1,946 samples and 0.092 degrees at 3,934.

Each refill is shown in STATUS, read with the frames paused one frame before
D frames have been accepted and one frame after: 0x0 and then 0x6 in WIDE,
0x1 and then 0x7 in PREC. The first full period is reported 1.5 periods
after the restart, with the discontinuity flag and NOMINAL as its reference.
No step of pce_long's own loses a result: the builder's lost bounds stay at
their value before the steps (0 in resets_core and config, 1 in
resets_fabric).

Comparison, run vec_compare_2_2
-------------------------------

``make long-compare`` compares every stimulus command and expected packet
with pce's. It allows the ID words, a DELAY read-back that adds bit 9 in
config and reset_handshake, the packets between the waits before and after
the limits run's clamp, and the steps after pce's part in the runs of
``LONG_APPENDED``. It fails where a run outside that list adds steps, or a
run in it adds none. Lines of its output, shortened:

.. code-block:: text

   config               pass  pce's 2547 commands and 105 packets, 8 ID words 50434c01 for 50434520, 3 DELAY read-backs with bit 9 set; pce_long's own steps: 6090 commands (36460 stimulus words), 8 packets (3 results), MODE 1, RESET 0
   limits               pass  pce's 5922 commands and 153 packets, 11 ID words ...; clamp: DELAY written 511 in pce and 1023, 961 in pce_long, commands 423 to 1484 against 423 to 3059, packets 19 to 28 (9 results) against 19 to 29 (9 results), the first 4 of them equal
   reset_handshake      pass  pce's 513 commands and 229 packets, 77 ID words ..., 46 DELAY read-backs with bit 9 set
   resets_core          pass  pce's 728 commands and 15 packets, 3 ID words ...; pce_long's own steps: 9223 commands (55249 stimulus words), 12 packets (5 results), MODE 0, RESET 0
   resets_fabric        pass  pce's 767 commands and 17 packets, 4 ID words ...; pce_long's own steps: 3104 commands (18562 stimulus words), 6 packets (3 results), MODE 1, RESET 0
   12 runs, 0 failed
   4 runs, 0 failed

The other seven runs and the four clock gate runs pass with ID words alone.

.. list-table:: Bad inputs (run vec_compare_fault_2_2)
   :header-rows: 1

   * - input
     - result
   * - ``make long-compare LONG_FAULT=limits.stim``, bit 0 of word 35559
     - ``limits FAIL pce's command 4327 differs from pce_long's command
       5902``, exit 2 from make
   * - ``--flip config.expect:1000``
     - ``packet 26 (104c0008) word 31 is fff2b3cb in pce_long, fff2b3ca in
       pce``
   * - ``--flip reset_handshake.expect``, bit 0 of word 6597
     - ``packet 258 (20120040) word 16 is 00000001 in pce_long, 00000000 in
       pce``
   * - ``--appended`` without config, resets_core and resets_fabric
     - each of the three fails with ``but this run takes no steps of its
       own``
   * - ``--appended`` with resets_both as well
     - ``resets_both FAIL pce_long adds nothing after pce's part``
   * - ``--flip limits.expect:1539``, a word of a result inside the clamp
     - passes, because the clamp's packets are free in the comparison

The clamp's packets are checked by the model and by the bench on the RTL,
not against pce's.

Bench, run vec_long_2_2
-----------------------

The vectors as this record commits them ran on pce_long's release 2.2 RTL
in a scratch copy, with ``signoff run signoff/pce_long.toml --only
design,bench -j 4``: design 14 of 14, bench 18 of 18, all twelve runs BENCH
PASS at 8.333 ns, 12 and 40 core cycles a frame. The three runs below ran
back to back on a machine busy with other work (load average 7 to 8).

.. list-table::
   :header-rows: 1

   * - run
     - vectors
     - simulated time
     - rtl_simulation_s
     - bench check
   * - vec_pce_2_2
     - pce's tb/vectors on pce's configuration
     - 6.00 ms
     - 36.3 s
     - 30.6 s
   * - vec_base_2_2
     - pce_long's runs before its own steps were added
     - 6.16 ms
     - 40.5 s
     - 27.6 s
   * - vec_long_2_2
     - pce_long's runs with its own steps
     - 11.49 ms
     - 60.8 s
     - 32.8 s

.. list-table:: Runs of vec_long_2_2
   :header-rows: 1

   * - run
     - simulated time (us)
     - time (s)
   * - config
     - 3,322
     - 16.6
   * - workload_prec
     - 1,719
     - 7.8
   * - resets_fabric
     - 1,608
     - 8.5
   * - resets_core
     - 1,095
     - 6.3
   * - limits
     - 938
     - 5.0
   * - queue_full
     - 879
     - 4.7
   * - test_mode
     - 684
     - 4.9
   * - reset_handshake
     - 431
     - 2.6
   * - switching
     - 379
     - 1.9
   * - workload_wide
     - 166
     - 0.9
   * - fabric_reset_drain
     - 140
     - 0.7
   * - resets_both
     - 127
     - 0.9

The own steps add 5.33 ms of simulated time and the longer clamp 0.16 ms.
The bench check notes ``the runs took 61 s in all; over 40 s makes gatesim
and mutants slow``. Two earlier runs of the same vectors read 68.9 s (bench
check 37.6 s) at a load average of 10 and 56.4 s (28.7 s) at 7. The longest
steps join config, the fourth run, so that the four parallel runs end close
together. A first placement put them in resets_both and fabric_reset_drain,
late in the list, and its bench check took 41.4 s for 62.0 s of runs, at a
load that was not noted.

The sign-off's faults check with these vectors (run vec_faults_2_2) catches
the delay line's three planted faults in workload_wide, 3 of 3, and the
coverage check (run vec_coverage_2_2) gives lines 100% and branches 91.3%,
as without the own steps.

Gate level, runs vec_gates_long_2_2 and vec_gates_base_2_2
----------------------------------------------------------

``make synth PCE_VARIANT=long`` wrote pce_long's netlist in the scratch
copy, and ``signoff run signoff/pce_long.toml --only gatesim -j 4`` ran the
twelve runs on it from three random starts and from all ones. The final
netlist's item fails, since there is no layout yet (``error final/build:
files.def: there is no file build/pce_long/final/pce.def``).

.. list-table::
   :header-rows: 1

   * - run
     - vectors
     - synthesized netlist
     - simulation, 48 runs
     - check, four threads
   * - vec_gates_base_2_2
     - without the own steps
     - 12 of 12 pass
     - 221 s
     - 130 s
   * - vec_gates_long_2_2
     - with the own steps
     - 12 of 12 pass
     - 424 s
     - 173 s

In vec_gates_long_2_2 config takes 26 to 28 s from each start, resets_fabric
14 to 15 s and resets_core 10 to 11 s.

Open
----

- The twelve runs take 56 to 69 s in all, over the bench's 40 s, and
  pce's part alone already takes 40.5 s. The own steps need at least one
  refill and 1.5 periods of about four times D in each of four settings, so
  no choice of runs brings the sum under 40 s. The choice only balances the
  parallel runs.
- gatesim on the final netlist waits for pce_long's layout.
- The mutant check was not run with the own steps, and the switching record
  and the timed runs were not run on pce_long.
