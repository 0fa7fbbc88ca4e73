Release 1.2
===========

Release 1.2 of pce is commit 9b066e0. It adds clock gates to the registers
that load rarely, with no change of function, ports, modes or outline.
Everything below ran in one clone of that commit with an empty build folder,
in this order.

1. ``make signoff SIGNOFF_FLAGS=--record``: synthesis to GDS, the full
   sign-off writing ``runs/signoff.csv``, the project's own checks and the
   clock-switch check (run signoff_4, 50 minutes).
2. ``signoff run signoff/pce.toml --release --out build/release`` (run
   release_1_2, 17 minutes): the release bars, nothing open, the record
   check against the csv that run signoff_4 had just written.
3. ``make handoff`` (run handoff_4): every view of the hand-off and its
   checks.
4. ``make switching-record`` (run switching_3): the switching run on the RTL
   and the final netlist, with and without the layout's delays.

Then, in the same clone and on the same layout: ``signoff run
signoff/pce_prec_power.toml --only power --out build/power_prec`` (run
power_prec_1_2), ``make gating-slack``, ``make clocks-per-mode``, ``make
entry-compare`` against release 1.1's final DEF, and the power tables of
``runs/power_2.rst``. The csv and the switching record were then committed
from the clone.

Sign-off, run signoff_4
-----------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  bench        18 of 18 items passed, 36 s
    PASS  placement    3 of 3 items passed, 45 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  antenna      1 of 1 items passed, 78 s
    PASS  crossings    17 of 17 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  parasitics   3 of 3 items passed, 217 s
    PASS  electrical   37 of 37 items passed, 219 s
    PASS  corners      18 of 18 items passed, 244 s
    PASS  slack        96 of 96 items passed, 245 s
    PASS  gatesim      24 of 24 items passed, 463 s
    PASS  macros       15 of 15 items passed, 497 s
    PASS  clocks       26 of 26 items passed, 529 s
    PASS  constrained  33 of 33 items passed, 529 s
    PASS  exceptions   3 of 3 items passed, 531 s
    PASS  power        5 of 5 items passed, 532 s
    PASS  sdc          41 of 41 items passed, 565 s
    PASS  routing      6 of 6 items passed, 608 s
    PASS  rtl          7 of 7 items passed, 671 s
    PASS  ir           2 of 2 items passed, 746 s
    PASS  mutants      2 of 2 items passed, 838 s
    PASS  lvs          12 of 12 items passed, 904 s
    PASS  drc          3 of 3 items passed, 2672 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pce: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks passed: all 8,486 scan flops shift through the
eight chains of 1,060 and 1,061 flops, equal to the hand-off's chain
description; no control output is unknown; the layout has no TopMetal2
shape; and the clock-switch check found every phase at 4.17 ns at the mux
output and the tree root from three seeds. The own clock-tree check gives:

.. list-table::
   :header-rows: 1

   * - corner
     - core tree, WIDE (8,220 sinks)
     - skew
     - WIDE minus PREC
   * - slow
     - 1.214 to 1.710 ns
     - 0.496 ns
     - 5 ps
   * - typical
     - 0.761 to 1.078 ns
     - 0.317 ns
     - 3 ps
   * - fast
     - 0.511 to 0.728 ns
     - 0.217 ns
     - 2 ps

Release 1.1 read 1.121 to 1.545 ns and 0.425 ns at the slow corner. The
gates add one cell above their flops, and the tree builder balances the
gated branches against the free ones within the specification's 0.6 ns.

Release sign-off, run release_1_2
---------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  bench        18 of 18 items passed, 37 s
    PASS  placement    3 of 3 items passed, 37 s
    PASS  structure    7 of 7 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 84 s
    PASS  grid         7 of 7 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  crossings    17 of 17 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 197 s
    PASS  macros       15 of 15 items passed, 205 s
    PASS  electrical   37 of 37 items passed, 207 s
    PASS  corners      18 of 18 items passed, 228 s
    PASS  slack        96 of 96 items passed, 235 s
    PASS  gatesim      24 of 24 items passed, 397 s
    PASS  clocks       26 of 26 items passed, 417 s
    PASS  constrained  33 of 33 items passed, 418 s
    PASS  exceptions   3 of 3 items passed, 459 s
    PASS  sdc          41 of 41 items passed, 469 s
    PASS  power        5 of 5 items passed, 565 s
    PASS  routing      6 of 6 items passed, 642 s
    PASS  rtl          7 of 7 items passed, 722 s
    PASS  mutants      2 of 2 items passed, 750 s
    PASS  ir           2 of 2 items passed, 777 s
    PASS  lvs          12 of 12 items passed, 949 s
    PASS  drc          3 of 3 items passed, 1019 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pce: 31 passed; not applicable: frozen, levels, faults

Slack by mode and corner, release 1.1 against 1.2
-------------------------------------------------

Worst setup and hold of every mode and corner, from the report of run
signoff_3 (release 1.1) and of run signoff_4, in ns.

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - WIDE
     - +1.073 / +0.969
     - +1.714 / +1.661
     - +2.048 / +2.025
     - +0.323 / +0.280
     - +0.181 / +0.151
     - +0.095 / +0.075
   * - PREC
     - +2.287 / +1.854
     - +2.954 / +2.901
     - +3.289 / +3.265
     - +0.323 / +0.280
     - +0.181 / +0.151
     - +0.095 / +0.075
   * - SHIFT
     - +3.550 / +3.550
     - +3.686 / +3.686
     - +3.765 / +3.765
     - +0.323 / +0.218
     - +0.181 / +0.151
     - +0.095 / +0.075
   * - CAPTURE
     - +3.550 / +3.550
     - +3.686 / +3.686
     - +3.765 / +3.765
     - +0.323 / +0.218
     - +0.181 / +0.151
     - +0.095 / +0.075

The sign-off counts 494 endpoints under exceptions against 486 in 1.1. The
eight new ones are the inputs of two antenna diodes on scan_in nets, which
the two exceptions from the scan_in pins reach in WIDE and PREC
(``scripts/timing/exception_matches.tcl``, 10 endpoints each against 8);
every other exception matches the endpoints it matched in 1.1.

Clock-gating slack
------------------

``make gating-slack`` times every gate's enable to the gate's own clock pin,
one mode a session, at the slow corner on the final netlist and the
sign-off's slow extraction. All 151 gates have a timed enable.

.. list-table::
   :header-rows: 1

   * - mode
     - setup
     - at
     - hold
     - at
   * - WIDE
     - +1.656 ns
     - u_config.u_response.g_word[3].u_word_gate
     - +1.010 ns
     - u_queue.u_read_gate
   * - PREC
     - +2.589 ns
     - u_packer.u_remaining_gate
     - +1.010 ns
     - u_queue.u_read_gate

The lanes' 72 gates read +2.169 ns of setup in WIDE on release 1.1's layout.
The worst new enable is a response word's decode, which the sequencer's
state and the sine table's done strobe feed.

Power
-----

.. list-table::
   :header-rows: 1

   * - workload
     - release 1.1
     - release 1.2
     - target
   * - WIDE (signoff_4)
     - 46.365 mW
     - 27.331 mW
     - 32.0 mW at most
   * - PREC (power_prec_1_2)
     - 25.959 mW
     - 12.218 mW, 47.1%
     - 65% at most

The tables by unit, class and register group, before and after, are in
``runs/power_1.rst`` and ``runs/power_2.rst``. Static drop at that power:
0.73 mV (0.06%) on VDD and 1.02 mV (0.08%) on VSS.

Mutants
-------

The sign-off's mutant check ran on the gated RTL before layout with four
draws, each in a folder of its own, and in the release runs with the default
draw. The release bars count the locked testbench alone.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules (bar 85%)
     - control logic (bar 70%)
     - release 1.1's RTL, same draw
   * - default (signoff_4 and release_1_2)
     - 27 of 30, 90%
     - 18 of 20, 90%
     - 28 of 30, 18 of 20 (signoff_3)
   * - seed 1
     - 24 of 30, 80%: misses the bar
     - 17 of 20, 85% (18 of 20 with the run restart_state, which does not
       count at a release)
     - 22 of 30, 73%: misses the bar
   * - seed 2
     - 27 of 30, 90%
     - 19 of 20, 95%
     - 28 of 30, 19 of 20
   * - seed 3
     - 28 of 30, 93%
     - 17 of 20, 85%
     - not run

Survivors of the default draw: two in the clock entry that the clock-switch
check catches (as in 1.1); a bit of channel 1's range hold decrement, which
the run range_hold catches outside the locked testbench; request_return
without its reset; and the middle delay SRAM's enable stuck on. The last
two change no port under any input sequence the interface allows
(``doc/verification.rst``). Of seed 1's survivors, the biquad state gate's
enable with clear inverted is new; the run restart_state catches it outside
the locked testbench. The other seed-1 survivors are in code that 1.1 has
too.

Hand-off, run handoff_4
-----------------------

Every view was built and every check passed. Chip-side port slack is no
kinder than the block's own in any group, mode and corner: inputs read 5 to
13 ps less and outputs 5 to 71 ps less. No register pin has several clocks
in any mode chip-side, nor on the synthesized and final netlists (``make
clocks-per-mode``: 0 in WIDE, PREC, SHIFT and CAPTURE on both). scan_en must
be stable 2.56 ns before the capture edge and may change 0.85 ns after the
last shift edge (slow corner; ``doc/integration.rst``, Scan).

::

    handoff timing: WIDE slow: setup 0.891 ns, hold 0.291 ns, block 0.891 and 0.306 ns, 5 groups, 8 idle scan data pins, 0 faults
    handoff timing: WIDE fast: setup 2.010 ns, hold 0.087 ns, block 2.016 and 0.097 ns, 5 groups, 8 idle scan data pins, 0 faults
    handoff timing: PREC slow: setup 1.802 ns, hold 0.293 ns, block 1.802 and 0.306 ns, 5 groups, 8 idle scan data pins, 0 faults
    handoff timing: PREC fast: setup 3.251 ns, hold 0.087 ns, block 3.256 and 0.097 ns, 5 groups, 8 idle scan data pins, 0 faults
    handoff timing: SHIFT slow: setup 3.549 ns, hold 0.208 ns, block 3.549 and 0.216 ns, 3 groups, 0 idle scan data pins, 0 faults
    handoff timing: PASS

Switching record, run switching_3
---------------------------------

All four runs pass: 20 switches, 31 of 31 packets, each first report the
first full period, 39,151 to 39,163 core cycles, and a shortest phase of
4.166 ns (4.17 at 10 ps) at the mux output and the tree root in every
window. The timed runs at the slow and the fast corner show no timing-check
violation after the resets' release (244 and 78 before it, not judged).
They simulate at 100 fs: on layouts of this netlist with the entry's wires
redrawn as in 1.1, the 1 ps simulation read 4.164 to 4.165 ns at one corner,
because each of the entry's stage delays is rounded to a whole picosecond
there (``runs/switching.rst``).

Clock entry
-----------

``make entry-compare`` against release 1.1's final DEF passes: the 17 cells
at the same places and orientations, the 18 own nets with the same
connections and wires (14 of them routed, redrawn by the route stage from
1.1's wires), the clock pins at the same places, and no other cell in the
entry's rows (1.1 had two scan_clk tree buffers and a hold buffer there).
The fabric tree's mux is fixed now, where 1.1's placer had put it.

Layout
------

Utilization at the floorplan is 52.11% of the fixed 2072.64 x 1292.76 um
outline (52.0% in 1.1), and the die area goal holds at 2.679 mm2. All three
global routes end with no overflow, the pin-access share included (1.1: 3
tracks over the share at u_delay1's south-east corner). 31,829 cells by the
sign-off's count, 151 of them clock gates. Detailed wire 2.414 m (2.432 m in
1.1), 0 router violations.

After the clock stage each gate lies on average 28 um (Manhattan) from the
centre of the flops behind it, through its buffers (10.7 um for the lanes'
72 gates in 1.1). The flow places the gates as ordinary cells, and no step
moves a gate to its group's centre: the worst is
u_phase.g_issue[2].u_issue_gate, 363 um
from the centre of its 57 flops, which spread along the lanes that read
them. The tree's insertion and skew limits hold with it, but the branch
below that gate is longer than it needs to be. Measured with a scratch
script on the clock-stage database, not kept.

Trials before the release
-------------------------

These ran on the gated netlist from working trees between commits 8502459
and 4b76a55 (row gate_trials of runs/README.rst); their folders were not
kept.

- The first route of the gated netlist, with 1.1's floorplan rules and the
  keep-out at u_delay1's south-east corner, ended two Metal2 tracks over the
  pin-access share at the corner's opposite, the mouth of the channel above
  u_delay1 at its north-west corner, where the capture band's routes into
  the channel and the delay read flops' routes out of it cross. A hard
  keep-out of 20 x 40 um at the band's edge and half density over 100 x 60
  um at the mouth each gave no overflow in all three global routes; the
  second kept 0.19 ns more setup slack after repair (+0.616 against
  +0.427 ns at global route) and was taken.
- The clock entry's duty cycle, timed at the testbench's 1 ps: with the
  router's own wires and the entry's rows kept clear, the slow corner read
  4.165 ns at both probes; with the rows open as in 1.1 (seven other cells
  came into them), the fast corner read 4.164 ns at the tree root; with
  1.1's wires redrawn, the slow corner read 4.165 and 4.164 ns. The timer's
  stage delays (``scripts/timing/entry_duty.py``) gave 4.1660 to 4.1674 ns
  high phases in each case: the whole-picosecond rounding of each stage moved
  the sums by up to 2 ps. At 100 fs the redrawn layout reads 4.166 ns at
  both corners and probes.
- A full sign-off of the first trial layout failed DRC on NW.b (NWell
  space) in seven places inside the entry's rows, whose gaps the keep-outs
  had left without fill. The final stage now removes the keep-outs before
  it places fill, and the release layout passes.

Not run or not judged
---------------------

- Density rules and fill, as in 1.1.
- The mutant bars at seeds 1 to 3 are not release bars; seed 1 misses the
  first bar as 1.1's RTL does.
- No timed run resets the core between an SRAM read and its return, where
  the read flops' gate assertions would fire.
