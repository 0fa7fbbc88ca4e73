Release 2.1
===========

Release 2.1 of pce adds a 144 MHz grade (clk_wide at 6.944 ns, 12 MS/s in
WIDE) to release 2.0's function, on one new layout that meets both grades,
so that a part can be sold at either. It is a third full-layer base, and its
ID reads 0x50434520. The RTL froze at commit 2421154, after the changes for
speed below. The layout is built once, under the 144 MHz constraints, from
commit 3264b35's layout inputs, and ``signoff/pce.toml`` (120 MHz) and
``signoff/pce_fast.toml`` (144 MHz) read the same final DEF and GDS. No input
of the layout changed after 3264b35; later commits add the hand-off's
carrying of multicycles, records and documents. Release 2.1 is commit
8fd32db, whose layout and sign-off inputs are those of 586a804, where a clean
clone's ``make signoff`` built and signed off the layout (run rebuild_2_1).

The runs below were made in the development tree on that one layout, in
this order:

1. ``make final`` from synthesis (layout_2_1b, 8 threads), the class table
   at global route (groute_2_1b, ``runs/layout_2_1.rst``).
2. ``signoff run signoff/pce.toml --record`` and ``signoff run
   signoff/pce_fast.toml --record`` side by side (runs signoff_8 and
   signoff_8f), then ``--release`` of each (runs release_2_1 and
   release_2_1f).
3. Beside them, at each grade (``CHECK_PERIOD`` 8.333 and 6.944): the own
   checks, the clock-switch check, the switching record (runs switching_7
   and switching_7f), the drive check (drive_2, drive_2f) and the hand-off
   (handoff_8, handoff_8f); and once: ``make entry-compare``, ``make
   revision-check``, ``make clocks-per-mode``, ``make gating-slack``, the
   PREC power run (power_prec_2_1), ``make spare-capacity`` with both lists,
   and ``make picture``.

What changed since 2.0, and why
-------------------------------

The timing trial at 144 MHz on release 2.0's RTL (run trial_2_1) failed on
the SRAM reads alone, with seven register classes within 0.35 ns on the
global routes' estimate. Each change answers one class:

.. list-table::
   :header-rows: 1

   * - change
     - class and its slack in trial_2_1
     - record
   * - delay line and sine table read in two cycles, a free cycle after
       every SRAM access, capture and access-spacing assertions, multicycle
       of setup 2 and hold 1 in WIDE and PREC, the wrappers' simulated
       output timing
     - delay line read -0.248 ns, sine table read -0.043 ns
     - ``runs/reads_2_1.rst``, ``runs/phase_2_1.rst``
   * - phase step cut in two register stages
     - phase +0.228 ns
     - ``runs/phase_2_1.rst``
   * - three-stage lane multiplier, the table scaling and round-up carry
       registered, the accumulate from flops
     - lane multiplier +0.038 ns, lane accumulate +0.123 ns
     - ``runs/lanes_2_1.rst``
   * - biquad product and accumulate in carry-save form, the crossing
       loaded at edge t+11 and asserted by t+12
     - biquad +0.036 ns
     - ``runs/lanes_2_1.rst``
   * - retire header chosen by drain_begin, off the room check's path
     - retire +0.328 ns
     - ``runs/lanes_2_1.rst``
   * - delay channel at 150 um with half density at its mouths, thirteen
       spare targets with the SRAM-read registers at their pins, hold delay
       on the branches that need it, the mode flop's fanout rebuilt, pin
       places fixed at release 2.0's
     - overflow at the channel's mouths; configuration +0.314 ns, sample
       input +0.235 ns
     - ``runs/floorplan_2_1.rst``
   * - port buffers kept from the placement's repairs
     - the first sign-off's port buffer fault
     - ``runs/layout_2_1.rst``

Every locked run keeps its packets at both grades, and the release
comparison still finds every expected word of release 2.0's runs unchanged
but the ID words (``make bench-compare``).

Sign-off
--------

Run signoff_8 (120 MHz) ends::

    figures: bench_wide_frame_cycles=12 bench_cycles=19865 bench_prec_frame_cycles=40 synth_cells=33568
      die_area_um2=2.6794e+06 core_area_um2=2.6056e+06 cell_area_um2=9.0184e+05 wire_length_um=2.5052e+06
      power_mw=31.606 period_ns=8.333 setup_slack_ns=1.1256 hold_slack_ns=0.065466 timed_endpoints=88843
      exceptions=48 excepted_endpoints=1234 max_delays_ns=70.54 multicycles=3
    SIGNOFF PASS pce: 30 passed; not applicable: frozen, levels, faults, record

Run signoff_8f (144 MHz), on the same files::

    figures: bench_wide_frame_cycles=12 bench_cycles=20418 bench_prec_frame_cycles=40 synth_cells=33568
      die_area_um2=2.6794e+06 core_area_um2=2.6056e+06 cell_area_um2=9.0184e+05 wire_length_um=2.5052e+06
      power_mw=37.172 period_ns=6.944 setup_slack_ns=0.65619 hold_slack_ns=0.065466 timed_endpoints=88843
      exceptions=48 excepted_endpoints=1234 max_delays_ns=69.151 multicycles=3
    SIGNOFF PASS pce_fast: 30 passed; not applicable: frozen, levels, faults, record

The worst WIDE setup path at 144 MHz runs from ``u_config.cfg_a2[0]`` to
``u_detector.u_biquad.operand_coefficient[17]``; at 120 MHz the worst
setup path is the sample input (``smp_valid`` to ``u_capture.frame_data``).
Both configurations pass DRC (862 rules), LVS, gate-level runs from four
start states, coverage, crossings and the mutants.

Release runs
------------

``signoff run signoff/pce.toml --release`` (run release_2_1) and ``signoff
run signoff/pce_fast.toml --release`` (run release_2_1f), on the same build
after the recorded runs::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pce: 31 passed; not applicable: frozen, levels, faults

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pce_fast: 31 passed; not applicable: frozen, levels, faults

In a clean clone of commit 586a804 with an empty build folder, ``make
signoff`` (run rebuild_2_1) built the layout from synthesis, with the same
DEF and GDS hashes as the development build (``runs/release_2_1.sha256``),
and signed it off at 120 MHz: ``SIGNOFF PASS pce: 31 passed``. At 144 MHz it gave ``SIGNOFF PASS pce_fast: 32 passed`` with the faults
check (11 of 11), and the own checks and the clock-switch check passed at
both grades. The whole rule took 116 minutes on a loaded machine, and the
make rule ended with status 0.

The planted faults of ``tests/faults`` joined ``signoff/pce_fast.toml`` as
``[[fault]]`` entries after these runs. The sign-off's faults check alone
passes with them, 11 of 11 (run faults_2_1, ``--only faults``), and the full
runs of the clean clone below include it.

Release 2.0 against 2.1
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - release 2.0, 120 MHz
     - release 2.1, 120 MHz
     - release 2.1, 144 MHz
     - runs
   * - setup slack, worst of four modes and three corners
     - 0 ns or more
     - +0.789 ns (WIDE, slow)
     - +1.126 ns
     - +0.656 ns
     - signoff_7, signoff_8, signoff_8f
   * - hold slack, worst
     - 0 ns or more
     - +0.086 ns (fast)
     - +0.065 ns
     - +0.065 ns
     - signoff_7, signoff_8, signoff_8f
   * - WIDE power, typical corner
     - 32.0 mW at 120 MHz, 38.4 mW at 144 MHz
     - 28.618 mW
     - 31.606 mW
     - 37.172 mW
     - signoff_7, signoff_8, signoff_8f
   * - PREC power at clk_prec's period
     - 65% of 1.1's 25.96 mW
     - 13.136 mW, 50.6%
     - 14.82 mW, 57.1%
     - the same (clk_prec is the same at both grades)
     - power_prec_2_0, power_prec_2_1
   * - static IR drop per rail, worst
     - 3%
     - 0.072%
     - 0.077% (0.92 mV)
     - 0.092% (1.10 mV)
     - signoff_7, signoff_8, signoff_8f
   * - core tree insertion, slow corner, WIDE
     - 2.7 ns
     - 1.196 to 1.718 ns (8,391 sinks)
     - 1.257 to 1.727 ns (8,841 sinks)
     - the same tree
     - own clock-tree check
   * - core tree skew, slow
     - 0.6 ns
     - 0.522 ns
     - 0.470 ns
     - the same
     - own clock-tree check
   * - mean insertion, WIDE minus PREC, slow / fast
     - 100 ps
     - 5 / 2 ps
     - 4 / 2 ps
     - the same
     - own clock-tree check
   * - clock-gating slack at the enables, slow, WIDE / PREC, hold
     - 0 ns or more
     - +1.702 / +3.209, +1.097 ns
     - +3.071 / +3.184, +1.047 ns (153 gates)
     - +1.723 / +3.184, +1.047 ns (153 gates)
     - make gating-slack (gating_2_1b at 144 MHz, gating_2_1c at 120 MHz)
   * - switching record
     - 4 of 4, the grade's bar
     - 4 of 4, 4.166 ns
     - 4 of 4, 4.17 ns bar
     - 4 of 4, 3.47 ns bar (the grade's own, not the requirement's)
     - switching_6, switching_7, switching_7f
   * - drive check, limits run, slow corner
     - 0 violations at the timed drive points
     - 0
     - 0
     - 0
     - drive_1, drive_2, drive_2f
   * - synthesized cells
     - ceiling 60,000
     - 31,763
     - 33,568 (+5.7%)
     - the same
     - signoff_7, signoff_8
   * - cell area, die area
     - die 2.66 to 2.70 mm2
     - 2.679 mm2
     - 901,838 um2 of cells, die 2.679 mm2
     - the same
     - signoff_8
   * - utilization of the routed layout
     -
     - 60.56% with spares
     - 62%
     - the same
     - eco_ready_2, layout_2_1b's final log
   * - spares, usable at their access points
     -
     - 1,800 of 1,800
     - 1,800 of 1,800
     - the same
     - route logs
   * - spare capacity within 100 um, the chooser's picks / the layout's targets
     -
     - 9 of 11 / 11 of 11
     - 11 of 11 / 13 of 13, least sequence_number at 52.2 um
     - the same
     - capacity_2, make spare-capacity on the final layout
   * - ID
     - 0x50434520, 0x50434521 with bit 0 moved
     - 0x50434510
     - 0x50434520 on the final netlist, 0x50434521 with bit 0 moved
     - the same
     - revision_7
   * - entry against release 1.1, with wires
     - equal
     - equal
     - equal (17 cells, 18 own nets, rows)
     - the same
     - make entry-compare, entry_2_1b
   * - register pins with several clocks
     - 0 in every mode
     - 0
     - 0
     - 0
     - make clocks-per-mode
   * - mutants, default draw
     - 85% of 30, 70% of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - signoff_7, signoff_8, signoff_8f
   * - mutants, seeds 1, 2 and 3
     - 85% of 30, 70% of 20
     - 26, 28, 28 of 30; 19, 19, 17 of 20
     - 26, 27, 28 of 30; 18, 19, 17 of 20
     - the same
     - mutants_2_0, mutants_2_1s
   * - two clean builds, DEF and GDS
     - equal
     - equal
     - equal (``runs/release_2_1.sha256``)
     - the same files
     - layout_2_1b, rebuild_2_1
   * - trial metal-only change on the base
     - frozen, equiv, rtl, routing, LVS pass; ID of a metal revision
     - pass, 58 nets, 0x50434511
     - pass, DRC too, 60 nets, 0x50434521
     - the same
     - trial_2_0, trial_2_1b

The hand-off of each grade passed its timing check, abstract and self-tests
(runs handoff_8 and handoff_8f). The entry was first compared with release
1.1's route-stage DEF, since that release's final DEF was not kept in this
tree's builds. ``make rebuild-base BASE_COMMIT=c0ceaf8`` then rebuilt release
1.1's final layout from empty (run rebuild_1_1), and ``make entry-compare``
against its final DEF passes with wires (run entry_2_1b): the same 17
cells, 18 own nets, rows and clock pins. No hashes of release 1.1 were
recorded. The rebuilt DEF equals that of an earlier build of the commit on
this machine, and the GDS differs from it only in the date fields of its
library and structure headers (363 records), which differ between builds
of that release.

Load fractions of the gating groups
-----------------------------------

Release 1.2 chose its clock gates from the load fractions that
``scripts/power/load_fractions.py`` counts with ``tests/power/load_counter.sv``
bound into the testbench. The counter named registers of earlier releases
(the biquad's ``product_high``, ``product_low`` and ``accumulator``, and the
range unit's ``hold_count`` before it moved into a loop per channel), so it
no longer built. It now names release 2.1's registers, with the biquad's
resolve stage as a group of its own, and the conditions of the
accumulator, the resolve stage and the filter state taken from their gate
enables in the RTL. On the frozen RTL (run load_fractions_2_1, commit
f0ad19d) both workloads pass, and the biquad's groups read:

.. list-table:: Biquad groups, fraction of core cycles
   :header-rows: 1

   * - group
     - flops
     - counted on
     - workload_wide
     - workload_prec
   * - biquad_operands
     - 43
     - load
     - 0.279
     - 0.119
   * - biquad_products
     - 88
     - change
     - 0.279
     - 0.119
   * - biquad_accumulator
     - 88
     - load
     - 0.334
     - 0.143
   * - biquad_resolve
     - 45
     - load
     - 0.111
     - 0.048
   * - biquad_filter_state
     - 84
     - load
     - 0.056
     - 0.024

The products are loaded at every edge in release 2.1 (no gate), and are
counted when their inputs change. No gating group was changed from these
figures.

What is open
------------

The README's list, Open in release 2.1, is this release's: it names each
target that release 2.1 still misses and each weakness that its runs
showed.
