Release 2.0
===========

Release 2.0 of pce is commit efab718. It is a new base, built from all
layers: release 1.4's function with the spacing count's clear in the RTL, the
model and the testbench, ID 0x50434510, and spare cells laid out for the
changes that release 1.4 found hard. Outline, pin order, SRAM places, capture
band, clock entry rows and constraints are release 1.4's, and the clock
entry's cells and wires are release 1.1's.

Everything below ran in one clone of the release commit with an empty build
folder, in this order, with the checks on the final layout beside the
sign-off:

1. ``make signoff SIGNOFF_FLAGS=--record`` (run signoff_7): synthesis to
   GDS, the full sign-off writing its rows of ``runs/signoff.csv``, then the
   own checks and the clock-switch check (59 minutes).
2. ``signoff run signoff/pce.toml --release --out build/release`` (run
   release_2_0), then ``make gating-slack`` on the sign-off's extraction.
3. Beside them: ``make handoff`` (run handoff_7), ``make switching-record``
   (run switching_6), ``make switching-drive-check`` (run drive_1), ``make
   clocks-per-mode``, ``make entry-compare`` against release 1.1's final DEF,
   ``make revision-check`` on the final netlist as it stands and with bit 0
   moved (run revision_5), the PREC power run (run power_prec_2_0) and
   ``make picture``.

In the development tree, from the same commit or with the same function
files: ``make rebuild-base BASE_COMMIT=efab718`` from empty (run
rebuild_2_0), ``make rebuild-1.3`` and ``make rebuild-1.4`` (runs
rebuild_1_3b and rebuild_1_4b, at commit b10278a), the mutant draws at seeds
1 to 3 (run mutants_2_0), the chooser's capacity on the final layout (runs
capacity_1 and capacity_2), the readiness report (run eco_ready_2) and the
trial change (run trial_2_0). Later commits add the trial, the chooser's
general form, the readiness report and these records, and change no input of
the layout or of the sign-off.

Sign-off, run signoff_7
-----------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  bench        18 of 18 items passed, 68 s
    PASS  placement    3 of 3 items passed, 70 s
    PASS  grid         7 of 7 items passed, 121 s
    PASS  antenna      1 of 1 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  crossings    17 of 17 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  parasitics   3 of 3 items passed, 330 s
    PASS  electrical   37 of 37 items passed, 331 s
    PASS  slack        96 of 96 items passed, 338 s
    PASS  corners      18 of 18 items passed, 338 s
    PASS  constrained  33 of 33 items passed, 558 s
    PASS  clocks       26 of 26 items passed, 559 s
    PASS  exceptions   3 of 3 items passed, 594 s
    PASS  gatesim      24 of 24 items passed, 611 s
    PASS  sdc          41 of 41 items passed, 622 s
    PASS  power        5 of 5 items passed, 696 s
    PASS  macros       15 of 15 items passed, 717 s
    PASS  routing      6 of 6 items passed, 726 s
    PASS  rtl          7 of 7 items passed, 842 s
    PASS  ir           2 of 2 items passed, 952 s
    PASS  mutants      2 of 2 items passed, 1082 s
    PASS  lvs          12 of 12 items passed, 1142 s
    PASS  drc          3 of 3 items passed, 3171 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_wide_frame_cycles=12 bench_cycles=19846
      bench_prec_frame_cycles=40 synth_cells=31763 die_area_um2=2.6794e+06
      core_area_um2=2.6056e+06 cell_area_um2=8.5545e+05
      wire_length_um=2.4621e+06 power_mw=28.618 period_ns=8.333
      setup_slack_ns=0.78946 hold_slack_ns=0.086472 timed_endpoints=84913
      exceptions=40 excepted_endpoints=494 max_delays_ns=70.54
    SIGNOFF PASS pce: 30 passed; not applicable: frozen, levels, faults, record

The bench took 44 s in the sign-off, over the bench's 40 s, which the
sign-off notes and does not fail ("the runs took 44 s in all; over 40 s
makes gatesim and mutants slow"). The own checks passed: the scan shift
through the eight chains (1085 or 1086 flops each, 8,686 in all, the 200
spare flops among them), no unknown control output after reset, the clock
trees and the layout rules; so did the clock-switch check.

Release sign-off, run release_2_0
---------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  bench        18 of 18 items passed, 44 s
    PASS  placement    3 of 3 items passed, 47 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  crossings    17 of 17 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 220 s
    PASS  electrical   37 of 37 items passed, 225 s
    PASS  corners      18 of 18 items passed, 234 s
    PASS  slack        96 of 96 items passed, 235 s
    PASS  constrained  33 of 33 items passed, 533 s
    PASS  clocks       26 of 26 items passed, 547 s
    PASS  exceptions   3 of 3 items passed, 548 s
    PASS  gatesim      24 of 24 items passed, 548 s
    PASS  macros       15 of 15 items passed, 586 s
    PASS  sdc          41 of 41 items passed, 589 s
    PASS  power        5 of 5 items passed, 664 s
    PASS  routing      6 of 6 items passed, 759 s
    PASS  rtl          7 of 7 items passed, 839 s
    PASS  ir           2 of 2 items passed, 932 s
    PASS  mutants      2 of 2 items passed, 951 s
    PASS  lvs          12 of 12 items passed, 1086 s
    PASS  drc          3 of 3 items passed, 1172 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_wide_frame_cycles=12 bench_cycles=19846
      bench_prec_frame_cycles=40 synth_cells=31763 die_area_um2=2.6794e+06
      core_area_um2=2.6056e+06 cell_area_um2=8.5545e+05
      wire_length_um=2.4621e+06 power_mw=28.618 period_ns=8.333
      setup_slack_ns=0.78946 hold_slack_ns=0.086472 timed_endpoints=84913
      exceptions=40 excepted_endpoints=494 max_delays_ns=70.54
    SIGNOFF PASS pce: 31 passed; not applicable: frozen, levels, faults
    exit 0

Slack by mode and corner, release 1.4 against 2.0
-------------------------------------------------

Worst setup and hold of every mode and corner, from the reports of run
signoff_6 (release 1.4's change) and run signoff_7
(``scripts/slack_table.py``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup 1.4
     - setup 2.0
     - hold 1.4
     - hold 2.0
     - setup change
     - hold change
   * - CAPTURE
     - fast_1p32V_m40C
     - +3.764
     - +3.764
     - +0.067
     - +0.086
     - -0.000
     - +0.020
   * - CAPTURE
     - slow_1p08V_125C
     - +3.547
     - +3.546
     - +0.270
     - +0.279
     - -0.001
     - +0.009
   * - CAPTURE
     - typ_1p20V_25C
     - +3.684
     - +3.683
     - +0.150
     - +0.166
     - -0.001
     - +0.016
   * - PREC
     - fast_1p32V_m40C
     - +3.240
     - +3.216
     - +0.067
     - +0.086
     - -0.024
     - +0.020
   * - PREC
     - slow_1p08V_125C
     - +2.290
     - +2.136
     - +0.270
     - +0.283
     - -0.154
     - +0.012
   * - PREC
     - typ_1p20V_25C
     - +2.893
     - +2.822
     - +0.150
     - +0.167
     - -0.071
     - +0.017
   * - SHIFT
     - fast_1p32V_m40C
     - +3.764
     - +3.764
     - +0.067
     - +0.086
     - -0.000
     - +0.020
   * - SHIFT
     - slow_1p08V_125C
     - +3.547
     - +3.546
     - +0.270
     - +0.279
     - -0.001
     - +0.009
   * - SHIFT
     - typ_1p20V_25C
     - +3.684
     - +3.683
     - +0.150
     - +0.166
     - -0.001
     - +0.016
   * - WIDE
     - fast_1p32V_m40C
     - +2.000
     - +1.976
     - +0.067
     - +0.086
     - -0.024
     - +0.020
   * - WIDE
     - slow_1p08V_125C
     - +0.864
     - +0.789
     - +0.270
     - +0.283
     - -0.075
     - +0.012
   * - WIDE
     - typ_1p20V_25C
     - +1.653
     - +1.581
     - +0.150
     - +0.167
     - -0.071
     - +0.017

WIDE setup at the slow corner is 75 ps below release 1.4's. The worst path
is the lane accumulate loop, from u_lanes.g_lane[1]'s multiplier product to
its accumulator ring (``u_lanes.g_lane[1].u_lane.g_slot[8].ring_value[55]``).
Release 1.4's worst path ended at the same ring bit of lane 3, from its
table head. The new placement, with the spare clusters and the target
registers' regions, lengthens the loop; the cause was not traced further. Hold at the fast corner rose by
19 ps.

Clock-gating slack
------------------

``make gating-slack`` on the sign-off's slow extraction, every gate timed:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.0
   * - setup, WIDE
     - +2.005 ns
     - +1.702 ns
   * - setup, PREC
     - +3.584 ns
     - +3.209 ns
   * - hold
     - +1.112 ns
     - +1.097 ns

The worst WIDE gate is now the read response word gate
``u_config.u_response.g_word[8].u_word_gate``. Its enable is the decode of
the read address: from ``u_config.access_address[14]`` at (1338, 310) um
through an inverter, a NAND4, a NAND3B with a 0.48 ns slew and an AND3 to
the word select, then east to the gate at (1888, 155) um, beside the
packer, through five repair buffers and an inverter in a row (1.66 ns of
the path's 5.59 ns). The gate's clock arrives 0.63 ns before the launching
flop's (1.105 against 1.733 ns), since a gate sits higher on the tree than
the flops that it feeds. So the distance from the configuration unit to the
word gates beside the packer sets the figure. Release 1.4's worst gate, the
PREC bank's active period gate, now reads +2.726 ns, and the worst word gate
read +2.450 ns in release 1.4. From the log::

    Startpoint: u_config.access_address[14]$_DFFE_PP_
    Endpoint: u_config.u_response.g_word[8].u_word_gate.u_cell
      1.733 ^ u_config.access_address[14]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
      3.045 v _24797_/Y (sg13g2_nand3b_1)
      5.490 ^ remap9834/Y (sg13g2_nand2_1)
      6.863 v rebuffer4053/Y (sg13g2_inv_1)
      7.326 v u_config.u_response.g_word[8].u_word_gate.u_cell/GATE (sg13g2_slgcp_1)
      9.438 ^ u_config.u_response.g_word[8].u_word_gate.u_cell/CLK
      9.028   data required time
      1.702   slack (MET)

Kept figures, release 1.4 against 2.0
-------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.4
     - release 2.0
     - run
   * - sign-off
     - SIGNOFF PASS, release run with nothing open
     - PASS 30, release PASS 31
     - PASS 30, release PASS 31
     - signoff_7, release_2_0
   * - setup, worst mode and corner
     - 0 ns or more
     - +0.864 ns
     - +0.789 ns
     - signoff_7
   * - hold, worst mode and corner
     - 0 ns or more
     - +0.067 ns
     - +0.086 ns
     - signoff_7
   * - WIDE power, typical corner
     - 32.0 mW
     - 28.811 mW
     - 28.618 mW
     - signoff_7
   * - PREC power at clk_prec's period
     - 65% of 25.96 mW
     - 13.159 mW, 50.7%
     - 13.136 mW, 50.6%
     - power_prec_2_0
   * - static IR drop
     - 3%
     - 0.066%
     - 0.072% (0.87 mV)
     - signoff_7
   * - core tree insertion, slow corner, WIDE
     - 2.7 ns
     - 1.254 to 1.771 ns
     - 1.196 to 1.718 ns (8,391 sinks)
     - own clock-tree check, signoff_7
   * - core tree skew
     - 0.6 ns
     - 0.517 ns
     - 0.522 ns
     - own clock-tree check, signoff_7
   * - mean insertion, WIDE minus PREC, slow / fast
     - 100 ps
     - 5 / 2 ps
     - 5 / 2 ps
     - own clock-tree check, signoff_7
   * - overrange to range output
     - 3 core cycles
     - met
     - met: the bench compares smp_range with its range model at every core
       edge in every run, on the RTL (18 of 18) and the final netlist (24 of
       24)
     - signoff_7
   * - switching record
     - 4 of 4, no phase under 4.17 ns
     - 4 of 4 on release 1.3's part of the patched run
     - 4 of 4 on the whole switching run, 4.166 ns (4.17 at 10 ps)
     - switching_6
   * - entry against release 1.1, with wires
     - equal
     - equal
     - equal
     - release clone
   * - register pins with several clocks
     - 0 in every mode
     - 0
     - 0 on the synthesized and the final netlist
     - release clone
   * - hand-off port slack against the block's
     - no kinder
     - inputs 4 to 12 ps less, outputs 5 to 101 ps less
     - inputs 4 to 16 ps less, outputs 5 to 91 ps less
     - handoff_7
   * - scan chains
     - 8, shifted through
     - 8 of 1083 or 1084
     - 8 of 1085 or 1086
     - own scan-shift check, signoff_7
   * - synthesized cells
     - ceiling 60,000
     - 31,763 (reference)
     - 31,763
     - signoff_7
   * - die area
     - 2.66 to 2.70 mm2
     - 2.679 mm2
     - 2.679 mm2
     - signoff_7
   * - mutants, default draw
     - 85% of 30, 70% of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - signoff_7, release_2_0
   * - mutants, seeds 1, 2 and 3
     - 85% of 30, 70% of 20
     - 26, 28, 28 of 30; 19, 19, 17 of 20
     - 26, 28, 28 of 30; 19, 19, 17 of 20
     - mutants_2_0
   * - two clean builds, DEF and GDS
     - equal
     - equal
     - equal
     - signoff_7, rebuild_2_0

Spares
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 and 1.4
     - release 2.0
     - run
   * - clusters, cells
     - 91, 1,547
     - 100, 1,800 (two mux2 each)
     - spares_2, signoff_7
   * - spare area
     - 24,932 um2
     - 29,212 um2
     - spares_2
   * - utilization at the floorplan, without / with spares
     - 52.08% / 53.04%
     - 52.08% / 53.20%
     - spares_2
   * - utilization of the routed layout, without / with spares
     -
     - 59.44% / 60.56%
     - eco_ready_2
   * - spares' WIDE power
     - 1.549 mW
     - 1.586 mW
     - eco_ready_2
   * - usable spares, at their access points
     - 654 of 1,547 (1.4's measure)
     - 1,800 of 1,800 by the route stage's check, 1,796 of 1,800 by the
       readiness report
     - route log of signoff_7, eco_ready_2
   * - capacity, the layout's 11 target registers
     - 6 to 15 bits of 16 within 100 um (1.4's grid)
     - 11 of 11 met, least request_address at 52.2 um
     - capacity_2
   * - capacity, the chooser's own picks
     - 0 of 11 (1.3's mix, run capacity_1 on the earlier layout)
     - 9 of 11: read_middle[15:0] at 300 um and the biquad accumulator at
       129 um miss
     - capacity_1

The route stage's access check on the release layout, from its log::

    access: mux2      200 of  200 usable
    access: 1800 of 1800 spares usable

The readiness report counts 4 spares fewer than the route stage (an a21oi,
an o21ai, a NAND2 and a flop), because it asks for Metal2 spacing round a
minimum-width wire at the access point, where the route stage asks for
0.1 um round it (a Via1's enclosure); on four pins a design net's Metal2
lies within the wider margin (``runs/eco_ready_2.rst``). The capacity runs
differ only in their register lists. ``scripts/layout/capacity_targets.toml``
holds the layout's target registers, three clusters at each, so every one
of them is met; the chooser's own rule picks, for the delay line and the
detector, registers that the layout did not target (``read_middle`` between
the delay SRAMs, where no cluster stands within 100 um, and the biquad's
accumulator), and those two miss. Two placements judged at the route stage
after the release (``runs/spares_3.rst``, not released) show that capacity
follows the target list, and that thirteen targets meet both lists.

Trial change, run trial_2_0
---------------------------

On a copy of release 2.0's base (DEF 59b6a2a5...), not released: a write of
SPACING_COUNT also restarts the lanes' packet sequence number, and the
revision reads 0x11 (``runs/trial_2_0.rst``). The chooser wrote 64 cuts, 94
makes and 58 nets from 30 spares, every bit cell and group buffer within
43.7 um of its flop, and the metal-only stage mended all 56 routed nets at
its first attempt. The trial configuration passed frozen (0 cells added,
removed, resized or moved, 58 nets rerouted), equiv (6 of 6), rtl (7 of 7),
routing (6 of 6), lvs (12 of 12) and drc (3 of 3), and ``make
revision-check`` read 0x50434511. Its worst slack moved by at most 6 ps of
setup and 13 ps of hold in any mode and corner, the table in the run's
record.

Two builds
----------

.. list-table::
   :header-rows: 1

   * - build
     - final DEF, SHA-256
     - final GDS, SHA-256
   * - signoff_7 (release clone)
     - 59b6a2a5b080db978cbe9d08cfa4c98410222950e0a783dd83c94f1bc6d7655f
     - 12f0f4b74ce1e9b1993fc92a56bd4b68ba091d03b48890c81705537db6222642
   * - rebuild_2_0 (``make rebuild-base``)
     - 59b6a2a5b080db978cbe9d08cfa4c98410222950e0a783dd83c94f1bc6d7655f
     - 12f0f4b74ce1e9b1993fc92a56bd4b68ba091d03b48890c81705537db6222642

``runs/release_2_0.sha256`` holds them. ``make rebuild-1.3`` and ``make
rebuild-1.4`` rebuilt commits 025e766 and d126adf from empty, each in a
folder of its own, to ``runs/base_1_3.sha256`` (992b02b5... and
394bf7a1...) and ``runs/release_1_4.sha256`` (81c7cdee... and 63632a14...).

Revision, run revision_5
------------------------

``make revision-check`` on the final netlist read 0x50434510 as it stands
and 0x50434511 with bit 0 moved to its high cell. On the synthesized
netlist the check read the same, and failed with 0x50434502 expected (run
revision_4).

Mutants
-------

The release run counts the twelve runs alone. The seeds ran with a copy of
the configuration without its ``[[extra_bench]]`` entry, as the release
does; with that entry seeds 2 and 3 gave the same counts.

.. list-table::
   :header-rows: 1

   * - draw
     - run
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - default
     - signoff_7, release_2_0
     - 27 of 30
     - 19 of 20
   * - seed 1
     - mutants_2_0
     - 26 of 30
     - 19 of 20
   * - seed 2
     - mutants_2_0
     - 28 of 30
     - 19 of 20
   * - seed 3
     - mutants_2_0
     - 28 of 30
     - 17 of 20

Bench and gate-level times
--------------------------

The twelve runs took 44 s in the sign-off's bench check of run signoff_7
(release 1.4: 34.7 s in run signoff_6), with the handoff and the mutant
draws beside it; ``runs/bench_2_0.rst`` gives 31.5 to 47.8 s by machine
load. The gate-level check passed 24 of 24 and ended 611 s into the run.

Hand-off, run handoff_7
-----------------------

``make handoff`` wrote every view from the final layout into
``build/pce/handoff`` and every check passed. Chip-side port slack is no
kinder than the block's own in any group, mode and corner: inputs read 4 to
16 ps less and outputs 5 to 91 ps less. scan_en must be stable 2.58 ns
before the capture edge and may change 1.01 ns after the last shift edge
(slow corner).

::

    mode     corner    setup     hold   block_setup   block_hold   idle_scd
    WIDE     slow      0.723    0.284         0.722        0.284          8
    WIDE     fast      1.968    0.089         1.974        0.092          8
    PREC     slow      2.119    0.284         2.124        0.284          8
    PREC     fast      3.208    0.090         3.214        0.092          8
    SHIFT    slow      3.545    0.254         3.545        0.259          0
    SHIFT    fast      3.764    0.092         3.764        0.092          0

Switching record, run switching_6
---------------------------------

All four runs pass on the whole switching run, 20 switches and 31 packets
counted in its vectors, with no reset after the first release
(``runs/switching_2_0.rst``): 31 of 31 packets, each first report the first
full period, 39,151 to 39,166 core cycles, and a shortest phase of 4.166 ns
(4.17 at 10 ps) at the mux output and the tree root in every window. The
timed runs drive smp_* and pkt_* at the drive points from the timer's
arrival report of their corner (slow: clk_wide 4.343 ns, clk_prec 5.597 ns,
clk_fab 3.175 ns; fast: 3.420, 4.678 and 2.536 ns) and show no
timing-check violation after the resets' first release (178 and 59 before
it, not judged).

Drive check, run drive_1
------------------------

``make switching-drive-check`` ran the limits run, which now holds release
1.4's clears posted ahead of a switch and its clear in a burst of frames on
consecutive core cycles, at the slow corner with the record's SDF and timing
checks::

    wide_drive_ns: mean arrival 1.634 ns of clk_wide at 153 flops, window 1.634 to 7.051 ns, drive 4.343 ns
    timed drive: testbench passed, 0 violations after the first release, 0 of them at the 153 capture flops, 344 s
    pin drive: testbench passed, 0 violations after the first release, 0 of them at the 153 capture flops, 255 s

At the drive points the sequences pass with no violation, against the 52
capture-flop violations of release 1.4's run switching_5a. On this layout
the old drive, 1 ns after the pin's edge, passes as well: the capture flops'
clock arrives at 1.634 ns here, and on the layout of commit 798f728 the old
drive gave 47 violations at the capture flops (``doc/verification.rst``,
Switching record).

Power, IR and clock entry
-------------------------

WIDE power is 28.618 mW against the goal of 32.0 mW in run signoff_7, and
the PREC workload draws 13.136 mW, 50.6% of release 1.1's 25.96 mW (run
power_prec_2_0). Static IR drop is 0.072% (0.87 mV) at worst. ``make
entry-compare`` against release 1.1's final DEF passes: the 17 cells at the
same places, the 18 own nets with the same connections and wires, the clock
pins at the same places, and no other cell in the entry's rows.

Not run or not judged
---------------------

- Density rules and fill, as in earlier releases.
- The trial change's power, electrical checks and switching record; its
  bench does not exercise the sequence clear (``runs/trial_2_0.rst``).
- The rtl check rests 244 biquad points on random cycles, as in earlier
  releases.
