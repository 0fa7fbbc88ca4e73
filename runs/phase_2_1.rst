Phase unit at 144 MHz, run phase_2_1
====================================

The planted-fault runs below used ``make fault-runs``, the project's runner at the
time. The sign-off's faults check has since taken the same patches over
(``signoff/pce_fast.toml``, run faults_2_1), and the runner left the tree.

Run trial_2_1 placed release 2.0's RTL at 6.944 ns and timed it on the
global routes' estimate. Two of its classes belong to the phase unit. The
sine table's read into ``u_phase.table_word`` fails by 0.043 ns with no
cell and no wire in the path, because the SRAM's clock-to-output at the slow
corner fills the cycle. The index step, from ``u_phase.u_divider.remainder[0]``
to ``u_phase.quotient[8]`` through 32 cells, meets by +0.228 ns, while
detailed routing may start only when every register class has +0.2 ns there,
and that estimate read up to 0.16 ns kinder than sign-off on release 2.0.

Change
------

The read word now loads at the second edge after each read of the table,
for the sample's reads and for configuration reads and writes, so that the
read can be timed over two periods. A sample steps in cycle s, reads the
table in s + 2, waits in s + 3 and loads the word at the end of s + 4, and
``issue_valid`` comes one cycle later than in release 2.0. A configuration
request is served only in a cycle in which no sample steps, rounds or reads
the table, so that no access of the table follows another in the next cycle.
The capture assertion ``table_capture`` replaces the read word's gate rule of
release 1.2, and ``request_spacing`` checks every configuration access
against the sample's.

The index step had two choices. A multicycle of two would hold at the
12-cycle frame spacing, since the unit's quotient and remainder, the
divider's outputs and the detector's reference length all stop changing at
least one cycle before each step. Its exception would have to name
startpoints in two units and leave out the step strobes (delayed_valid and
the marks), which change at every sample, and its assertion would have to
follow the detector's timing, which the delay line's two-cycle read moves. A
cut needs no exception, keeps the issue cycle and leaves every path of the
unit timed in one cycle, so it was taken, although it gains less, because
the compare with the reference stays in the step cycle. The quotient plus
the step, the same plus one and the remainder plus the step are registered
in the cycle after any of their inputs changes (40 flops behind one clock
gate), and the step cycle only compares with the reference and picks. ``step_sums_current`` asserts that the sums are current
at every step within a period, and ``sum_gate_open`` that their gate opens
after every change of their inputs.

Timing at synthesis
-------------------

``make synth-timing PCE_BUILD=build/fast PCE_WIDE_PERIOD=6.944`` times the
synthesized netlist at the slow corner with ideal clocks and no wires, so its
slack is larger than the layout's. The phase paths were read with
``report_checks`` to the unit's flops on the same netlist and constraints.
Runs phase_synth_0 and phase_synth_1 use this branch's constraints, where the
table read has one period. Runs phase_synth_base and phase_synth_integ add
the constraints' multicycle of two on every single-port SRAM read, which is
not on this branch, and phase_synth_integ also has the delay line's
two-cycle read. phase_synth_base is release 2.0's phase unit under that
multicycle, for timing only, since its read word still loads at the first
edge.

.. list-table:: WIDE setup slack at 6.944 ns, slow corner, synthesized netlist (ns)
   :header-rows: 1

   * - path
     - phase_synth_0, release 2.0's unit
     - phase_synth_1, this branch
     - phase_synth_base, 2.0's unit, SRAM multicycle
     - phase_synth_integ, this branch, SRAM multicycle
   * - sine table read, ``u_sine.macro/A_DOUT`` to ``table_word``
     - -0.173
     - -0.173
     - +6.771
     - +6.771
   * - index step, to ``quotient`` and ``remainder``
     - +1.101 (``remainder[1]`` to ``quotient[7]``, 34 cells)
     - +1.566 (``u_detector.reference[0]`` to ``quotient[0]``, 29 cells)
     - +1.473 (``remainder[0]`` to ``quotient[8]``, 34 cells)
     - +2.016 (``u_detector.reference[1]`` to ``quotient[3]``, 29 cells)
   * - step sums, to ``remainder_sum``
     -
     - +1.754
     -
     - +2.122
   * - rounding, to ``memory_address``
     - +1.921
     - +2.048
     - +2.005
     - +2.539
   * - synthesized cells
     - 31,885
     - 32,075
     - 31,979
     - 32,143

The cut gains 0.47 to 0.54 ns on the phase class at synthesis. What remains
is the 22-bit compare of the remainder sum with the reference, which
synthesis builds as a ripple of about 20 cells::

     0.000 ^ u_detector.reference[1]$_DFFE_PP0P_/CLK (sg13g2_dfrbpq_2)
     ...
     4.497 ^ u_phase.quotient[3]$_DFFE_PP_/D (sg13g2_dfrbpq_1)
     2.016   slack (MET)

The worst asynchronous recovery check of every run above reads about -12.8
or -31.6 ns. It is the core reset's single unbuffered net of about 1,255
loads at synthesis, whose driver synthesis sizes differently from run to run,
and the layout buffers it.

Placement and global route
--------------------------

``make grade-trial`` on four threads built the layout from synthesis
through the global-route stage at 6.944 ns with release 2.0's floorplan
(run phase_grade, 8 min 34 s). Its RTL is this branch at 2421154 with the
delay line's two-cycle read and the constraints' multicycle of two on the
single-port SRAM reads, which are not on this branch. Every global route
ended with no overflow, and the stage's own WIDE setup was +0.493 ns after
the repairs. Every clock gate enable had +1.554 ns. The class table, on the
global routes' estimate at the slow corner:

.. list-table:: WIDE setup slack by class, global routes' estimate (ns)
   :header-rows: 1

   * - class
     - trial_2_1, 144 MHz
     - phase_grade, 144 MHz
     - phase_grade, 120 MHz
   * - sine table read
     - -0.043
     - +6.489
     - +9.226
   * - phase
     - +0.228 (32 cells)
     - +1.129 (29 cells)
     - +2.477
   * - lane multiplier, biquad, lane accumulate
     - +0.038, +0.036, +0.123
     - +0.565, +0.618, +0.574
     -
   * - configuration, retire, sample input
     - +0.314, +0.328, +0.235
     - +0.493, +0.750, +0.623
     -

The phase class's worst path now runs from the detector's reference length
through the compare to the quotient, 288 um apart::

     2.357 ^ u_detector.reference[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
     7.030 ^ u_phase.quotient[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
     8.596 ^ u_phase.quotient[8]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
    -0.209    8.387   clock uncertainty
    -0.350    8.159   library setup time
              1.129   slack (MET)

The classes that this change does not touch gained 0.18 to 0.58 ns as well,
so the placement differs from the trial's, most likely because the SRAM
reads no longer lead the placer's timing. Of the phase class's 0.90 ns gain,
about 0.5 ns is the cut's, as at synthesis, and the rest is the placement's.
The early sign-off of the placed design passed constrained, exceptions and
sdc, with lock not applicable in the separate clone that built it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - phase_fast
     - 4249efe
     - ``signoff/pce_fast.toml --only design,bench,coverage``: design 14 of
       14, bench 18 of 18, coverage 3 of 3, lines 100.0%, branches 91.1%
   * - phase_120
     - 4249efe
     - ``signoff/pce.toml`` likewise: 14 of 14, 18 of 18, 3 of 3, lines
       100.0%, branches 91.1%
   * - phase_faults_1
     - 4249efe
     - ``make fault-runs`` at 6.944 ns: phase_early_capture,
       phase_request_spacing, phase_stale_sums and phase_sum_gate caught
   * - phase_bench_wrapper
     - 4249efe with the wrappers of 5ed82bc
     - the twelve runs at 6.944 ns with the wrappers' output model and
       access spacing: 1 of 12 pass, the other 11 stop on
       ``u_delay0.access_spacing``, because that tree's delay line still
       reads in the cycle after its write
   * - phase_fast_integ, phase_120_integ
     - 5f22c3e with the delay line's two-cycle read
     - both configurations pass design, bench and coverage, lines 100.0%,
       branches 91.2% at both grades
   * - phase_faults
     - bbd5e10 with the delay line's two-cycle read
     - ``make fault-runs`` at 6.944 ns: the six faults of the phase unit
       caught, phase_early_capture_unchecked with ``expected 0025d364, seen
       ffda2c9b`` in workload_wide and phase_request_spacing_unchecked by
       ``u_sine.access_spacing`` at 74,497 ns in queue_full; the early
       capture without its assertion passes config and workload_wide at
       8.333 ns
   * - phase_mutants
     - 5f22c3e with the delay line's two-cycle read
     - ``signoff/pce.toml --only design,bench,mutants`` at the default
       draw: 28 of 30 over all modules and 18 of 20 in control logic (bars
       26 and 14, release 2.0 27 and 19); two survivors in the phase unit,
       below

Two control mutants of run phase_mutants survive in the phase unit, and
both take a reset away from a flop that the core reset clears through its
own logic. ``u_phase.request_return`` without its reset copies the reset
``request_wait``, as the same mutant of release 2.0 copied the access flag
(pce verification, Mutants). ``u_phase.u_divider.count`` without its reset
counts down to 0 within 15 edges, because the divider is busy while the
count is not 0 and no period starts during the reset. A core reset lasts at
least 400 ns with the clocks running, so neither changes a port, and no run
that the interface allows can show them. Neither is new logic of this
change. Of the new logic the draw took only ``table_wait`` stuck at 1, which
resets_both caught, and no mutant fell in the step sums or their gate.

What was not checked
--------------------

- phase_grade is one placement of the integrated RTL, not of this branch
  alone, and no detailed route, extraction or sign-off slack was run. The
  +0.2 ns rule for detailed routing is met by every register class of
  phase_grade, which says nothing yet about the new floorplan.
- The reference length comes from the detector, so the phase class's worst
  wire depends on where placement puts the two units.
- The fault phase_early_capture_unchecked is caught only with the delay
  line's two-cycle read in place. On this branch alone every run stops
  earlier on the delay line's access spacing.
- The step sums' load fraction and power saving were not measured.
- The four-state runs and the netlist simulations were not run.
