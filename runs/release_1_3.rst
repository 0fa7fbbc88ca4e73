Release 1.3
===========

Release 1.3 of pce is commit 025e766. It is a new base that a later change
can alter in metal and via layers alone: 91 clusters of spare cells over the
core, a revision byte that a metal change can raise, clock gates at the
centre of their flops, and a final layout that the repository rebuilds to the
same bytes. Function, ports, modes and outline are those of release 1.2. The
ID register still reads 0x50434501. Everything below ran in one clone of the
release commit with an empty build folder, in this order.

1. ``make signoff SIGNOFF_FLAGS=--record``: synthesis to GDS, the full
   sign-off writing ``runs/signoff.csv``, the project's own checks and the
   clock-switch check (run signoff_5, 52 minutes).
2. ``signoff run signoff/pce.toml --release --out build/release`` (run
   release_1_3, 16 minutes): the release bars, nothing open, the record check against
   the csv that run signoff_5 had just written.
3. ``make handoff`` (run handoff_5) and ``make switching-record`` (run
   switching_4).
4. On the same layout: ``make revision-check`` on the final netlist (run
   revision_2), ``make entry-compare`` against release 1.1's final DEF,
   ``make clocks-per-mode``, ``make gating-slack``, ``signoff run
   signoff/pce_prec_power.toml --only power --out build/power_prec`` (run
   power_prec_1_3), ``make eco-ready`` against release 1.2's layout and
   sign-off run (run eco_ready_1) and ``make picture``.

The second build of the release commit, ``make rebuild-base
BASE_COMMIT=025e766`` from an empty folder in another clone (run
rebuild_1_3), ran beside the first. The trial metal-only change on a copy of
the final layout is recorded in ``runs/eco_trial_1.rst``. The csv, the
switching record, the readiness record and the pictures were committed from
the clone afterwards.

Sign-off, run signoff_5
-----------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  bench        18 of 18 items passed, 47 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  crossings    17 of 17 items passed, 175 s
    PASS  parasitics   3 of 3 items passed, 264 s
    PASS  electrical   37 of 37 items passed, 266 s
    PASS  corners      18 of 18 items passed, 276 s
    PASS  slack        96 of 96 items passed, 304 s
    PASS  macros       15 of 15 items passed, 518 s
    PASS  constrained  33 of 33 items passed, 530 s
    PASS  clocks       26 of 26 items passed, 530 s
    PASS  exceptions   3 of 3 items passed, 530 s
    PASS  sdc          41 of 41 items passed, 532 s
    PASS  gatesim      24 of 24 items passed, 552 s
    PASS  power        5 of 5 items passed, 589 s
    PASS  routing      6 of 6 items passed, 666 s
    PASS  rtl          7 of 7 items passed, 740 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  mutants      2 of 2 items passed, 862 s
    PASS  lvs          12 of 12 items passed, 934 s
    PASS  drc          3 of 3 items passed, 2791 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pce: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks passed. All 8,668 scan flops, the 182 spare flops
among them, shift through eight chains of 1,083 and 1,084 flops, equal to the
hand-off's chain description. No control output is unknown, the layout has
no TopMetal2 shape, and the clock-switch check found every phase at 4.17 ns at
the mux output and the tree root from three seeds. The own clock-tree check
gives:

.. list-table::
   :header-rows: 1

   * - corner
     - core tree, WIDE (8,387 sinks, 167 spare flops among them)
     - skew
     - WIDE minus PREC
   * - slow
     - 1.254 to 1.771 ns
     - 0.517 ns
     - 5 ps
   * - typical
     - 0.788 to 1.126 ns
     - 0.339 ns
     - 3 ps
   * - fast
     - 0.528 to 0.772 ns
     - 0.244 ns
     - 2 ps

Release 1.2 read 1.214 to 1.710 ns and 0.496 ns at the slow corner over 8,220
sinks. The fabric tree has 289 sinks, 15 spare flops among them (0.920 to
1.263 ns at the slow corner).

Release sign-off, run release_1_3
---------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  bench        18 of 18 items passed, 37 s
    PASS  grid         7 of 7 items passed, 97 s
    PASS  antenna      1 of 1 items passed, 103 s
    PASS  placement    3 of 3 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 171 s
    PASS  crossings    17 of 17 items passed, 188 s
    PASS  parasitics   3 of 3 items passed, 252 s
    PASS  electrical   37 of 37 items passed, 255 s
    PASS  corners      18 of 18 items passed, 259 s
    PASS  slack        96 of 96 items passed, 262 s
    PASS  gatesim      24 of 24 items passed, 504 s
    PASS  macros       15 of 15 items passed, 506 s
    PASS  constrained  33 of 33 items passed, 506 s
    PASS  clocks       26 of 26 items passed, 507 s
    PASS  exceptions   3 of 3 items passed, 509 s
    PASS  sdc          41 of 41 items passed, 509 s
    PASS  power        5 of 5 items passed, 623 s
    PASS  routing      6 of 6 items passed, 638 s
    PASS  rtl          7 of 7 items passed, 712 s
    PASS  ir           2 of 2 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 840 s
    PASS  lvs          12 of 12 items passed, 912 s
    PASS  drc          3 of 3 items passed, 975 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pce: 31 passed; not applicable: frozen, levels, faults

Slack by mode and corner, release 1.2 against 1.3
-------------------------------------------------

Worst setup and hold of every mode and corner, from the report of run
signoff_4 (release 1.2) and of run signoff_5, in ns
(``scripts/slack_table.py``).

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
     - +0.969 / +0.867
     - +1.661 / +1.653
     - +2.025 / +2.000
     - +0.280 / +0.270
     - +0.151 / +0.150
     - +0.075 / +0.067
   * - PREC
     - +1.854 / +2.291
     - +2.901 / +2.893
     - +3.265 / +3.240
     - +0.280 / +0.270
     - +0.151 / +0.150
     - +0.075 / +0.067
   * - SHIFT
     - +3.550 / +3.547
     - +3.686 / +3.684
     - +3.765 / +3.764
     - +0.218 / +0.270
     - +0.151 / +0.150
     - +0.075 / +0.067
   * - CAPTURE
     - +3.550 / +3.547
     - +3.686 / +3.684
     - +3.765 / +3.764
     - +0.218 / +0.270
     - +0.151 / +0.150
     - +0.075 / +0.067

WIDE setup at the slow corner lost 0.10 ns and fast hold 8 ps. The spare
clusters take 4.9% of the cell area as fixed blocks that the placer works
round, and detailed wire grew from 2.414 m to 2.460 m. The worst WIDE path
now runs from a lane's table_head register to its accumulator ring (in 1.2,
from the queue's write pointer to the retire unit's sequence number), and
the worst hold path joins two slots of lane 0's ring. PREC setup at the slow
corner rose 0.44 ns: its worst path in 1.2 was the fabric side's
synchronized write pointer into u_queue0's read enable, which this layout
times with more slack, and in 1.3 it is smp_valid into the capture flops.

Clock-gating slack
------------------

``make gating-slack``, slow corner, the final netlist and the sign-off's slow
extraction, all 151 gates timed:

.. list-table::
   :header-rows: 1

   * - mode
     - setup
     - at
     - hold
     - at
   * - WIDE
     - +2.138 ns (1.2: +1.656)
     - u_config.u_prec_bank.u_active_period_gate
     - +1.112 ns (1.2: +1.010)
     - u_queue.u_read_gate
   * - PREC
     - +3.584 ns (1.2: +2.589)
     - u_packer.u_remaining_gate
     - +1.112 ns
     - u_queue.u_read_gate

Clock gates
-----------

Before the tree is built, the clock stage moves each of the 151 gates to the
centre of the flops behind it, lets the detailed placer find it a site there
and holds it there through the repairs. After the tree the gates lie on
average 6.4 um from the centre of their flops through the tree's buffers,
and the worst, the lanes' retire gate of lane 1 slot 8, 80.3 um (release
1.2: 28 um on average, 363 um at worst, for a phase issue gate). The clock
stage prints both figures and writes each gate's distance to its
``gates.txt``.

Power
-----

.. list-table::
   :header-rows: 1

   * - workload
     - release 1.2
     - release 1.3
     - target
   * - WIDE (signoff_5)
     - 27.331 mW
     - 28.808 mW
     - 32.0 mW at most
   * - PREC (power_prec_1_3)
     - 12.218 mW
     - 13.157 mW, 50.7% of 1.1's 25.959 mW
     - 65% at most

The spares draw 1.549 mW in WIDE (run eco_ready_1): 0.924 mW in the clock
pins of the 182 spare flops, 0.015 mW in the other spare cells and 0.610 mW
as their share of the 155 tree cells above them. The plan's estimate of
about 0.8 mW counted the flops' clock pins alone, at release 1.2's 4.8 uW a
flop; each spare flop's clock pin draws 5.1 uW here, and the tree that
reaches them costs two thirds as much again. Static drop at 28.8 mW: 0.77 mV
(0.06%) on VDD and 0.80 mV (0.07%) on VSS.

Mutants
-------

The sign-off's mutant check ran on the RTL with the revision wrapper before
layout, counted as at a release (the runs outside the locked testbench left
out), with four draws each in a folder of its own (runs mutants_default
and mutants_1 to mutants_3), and in the release runs with the default
draw. Every figure equals release 1.2's, and no mutant fell in the new code.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules (bar 85%)
     - control logic (bar 70%)
   * - default (signoff_5 and release_1_3)
     - 27 of 30, 90%
     - 18 of 20, 90%
   * - seed 1
     - 24 of 30, 80%: misses the bar, as in 1.2
     - 17 of 20, 85%
   * - seed 2
     - 27 of 30, 90%
     - 19 of 20, 95%
   * - seed 3
     - 28 of 30, 93%
     - 17 of 20, 85%

The default draw's survivors are release 1.2's: two in the clock entry that
the clock-switch check catches, the range hold decrement that the run
range_hold catches outside the locked testbench, request_return without its
reset and an SRAM enable stuck on.

Two builds
----------

.. list-table::
   :header-rows: 1

   * - build
     - final DEF, SHA-256
     - final GDS, SHA-256
   * - signoff_5 (release clone)
     - 992b02b5d9947d53b38665abbc7565493c95507ae6eb96afa7e33015f25b82bf
     - 394bf7a14fbea5a58cce941159d7a63ae2fd675925abc3237d70b8c790b3d08e
   * - rebuild_1_3 (``make rebuild-base``)
     - 992b02b5d9947d53b38665abbc7565493c95507ae6eb96afa7e33015f25b82bf
     - 394bf7a14fbea5a58cce941159d7a63ae2fd675925abc3237d70b8c790b3d08e

``runs/base_1_3.sha256``, written by ``make rebuild-base``, holds these
hashes; ``make rebuild-base BASE_COMMIT=025e766
BASE_HASHES=runs/base_1_3.sha256`` fails unless a rebuild gives them: a
third build of the commit, given a copy of the file with one digit changed,
wrote the same two hashes again and failed on the comparison (run
rebuild_1_3_check). Both
builds ran at the thread counts that the flow pins (synthesis 4, layout 8)
on a loaded machine. Release 1.2's commit, rebuilt the same way (run
rebuild_1_2), gave its released final DEF byte for byte; its GDS differs,
since 1.2's merge still wrote timestamps. Two merges of one DEF a few seconds
apart differ from byte 22 with timestamps and are equal without them.

Revision
--------

``make revision-check`` on the final netlist (run revision_2):

.. list-table::
   :header-rows: 1

   * - netlist
     - expected
     - read
     - result
   * - copy with bit 0 moved to its low cell
     - 0x50434500
     - 0x50434500
     - pass
   * - as it stands
     - 0x50434501
     - 0x50434501
     - pass
   * - as it stands
     - 0x50434500
     - 0x50434501
     - fails, as it must

Hand-off, run handoff_5
-----------------------

Every view was built and every check passed. Chip-side port slack is no
kinder than the block's own in any group, mode and corner: inputs read 4 to
12 ps less and outputs 5 to 101 ps less. No register pin has several clocks
in any mode, on the synthesized and the final netlists (``make
clocks-per-mode``: 0 in WIDE, PREC, SHIFT and CAPTURE on both). scan_en must
be stable 2.07 ns before the capture edge and may change 1.00 ns after the
last shift edge (slow corner; ``doc/integration.rst``, Scan).

::

    mode     corner    setup     hold   block_setup   block_hold   idle_scd
    WIDE     slow      0.793    0.278         0.793        0.294          8
    WIDE     fast      1.997    0.062         2.004        0.089          8
    PREC     slow      2.291    0.280         2.298        0.294          8
    PREC     fast      3.238    0.063         3.244        0.089          8
    SHIFT    slow      3.546    0.266         3.546        0.272          0
    SHIFT    fast      3.764    0.068         3.764        0.089          0

Switching record, run switching_4
---------------------------------

All four runs pass: 20 switches, 31 of 31 packets, each first report the
first full period, 39,151 to 39,162 core cycles, and a shortest phase of
4.166 ns (4.17 at 10 ps) at the mux output and the tree root in every
window. The timed runs at the slow and the fast corner show no timing-check
violation after the resets' release (148 and 50 before it, not judged). The
timer wrote no parasitics for 1,381 drivers, the spare gates' and revision
cells' outputs, which drive no net.

Clock entry
-----------

``make entry-compare`` against release 1.1's final DEF passes: the 17 cells
at the same places and orientations, the 18 own nets with the same
connections and wires, the clock pins at the same places, and no other cell
in the entry's rows. No spare cluster stands in the entry's rows.

Layout
------

Utilization at the floorplan is 53.04% of the fixed 2072.64 x 1292.76 um
outline with the spare clusters, 52.08% without them (52.11% in 1.2), and
the die area goal holds at 2.679 mm2. All three global routes end with no
overflow, the pin-access share included. 31,741 cells in the synthesized
netlist by the sign-off's count, and 1,547 spare cells added by the layout;
detailed wire 2.460 m, 0 router violations. ``runs/spares_1.rst`` records
the spare clusters' trials and ``runs/eco_ready_1.rst`` their readiness.

Not run or not judged
---------------------

- Density rules and fill, as in 1.1 and 1.2.
- The mutant bars at seeds 1 to 3 are not release bars; seed 1 misses the
  first bar as in 1.2.
- The router drew the spare ties on Metal1 to Metal3 (``runs/spares_1.rst``),
  not on Metal2 alone.
