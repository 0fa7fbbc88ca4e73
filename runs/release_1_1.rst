Release 1.1
===========

Release 1.1 of pce is commit c0ceaf8. Everything below ran in one clone of
that commit with an empty build folder, in this order.

1. ``make signoff SIGNOFF_FLAGS=--record``: synthesis to GDS, the full
   sign-off writing ``runs/signoff.csv``, the project's own checks and the
   clock-switch check (run signoff_3, 50 minutes).
2. ``signoff run signoff/pce.toml --release --out build/release`` (run
   release_1_1, 16 minutes): the release bars, nothing open, the record
   check against the csv that run signoff_3 had just written.
3. ``make handoff`` (run handoff_3): every view of the hand-off and its
   checks.
4. ``make switching-record`` (run switching_2): the switching run on the RTL
   and the final netlist, with and without the layout's delays.

The final DEF of this clone is byte for byte that of the layout of attempt 8
of the clock entry (``runs/duty_8.rst``), built earlier from a working tree
with the same layout inputs. The csv and the switching record were then
committed from the clone; ``runs/switching.rst`` was written again on the
same layout after its generator's description of the probes was corrected
(commit after c0ceaf8), with the same verdicts and figures.

Sign-off, run signoff_3
-----------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  bench        18 of 18 items passed, 30 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  placement    3 of 3 items passed, 33 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  antenna      1 of 1 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  crossings    17 of 17 items passed, 144 s
    PASS  parasitics   3 of 3 items passed, 221 s
    PASS  electrical   37 of 37 items passed, 236 s
    PASS  corners      18 of 18 items passed, 240 s
    PASS  slack        96 of 96 items passed, 266 s
    PASS  macros       15 of 15 items passed, 444 s
    PASS  exceptions   3 of 3 items passed, 446 s
    PASS  constrained  33 of 33 items passed, 447 s
    PASS  clocks       26 of 26 items passed, 449 s
    PASS  sdc          41 of 41 items passed, 496 s
    PASS  gatesim      24 of 24 items passed, 498 s
    PASS  power        5 of 5 items passed, 558 s
    PASS  routing      6 of 6 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 697 s
    PASS  rtl          7 of 7 items passed, 714 s
    PASS  ir           2 of 2 items passed, 755 s
    PASS  lvs          12 of 12 items passed, 903 s
    PASS  drc          3 of 3 items passed, 2670 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pce: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks (scan shift through all eight chains, unknown
control outputs, clock trees, layout rules) and the clock-switch check
(three seeds on the final netlist) passed after it. The own clock-tree check
gives the core tree at the slow corner in WIDE 8,220 sinks between 1.121 and
1.545 ns, a skew of 0.425 ns, and WIDE against PREC 5 ps apart at slow,
3 ps at typical and 2 ps at fast.

Release sign-off, run release_1_1
---------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  bench        18 of 18 items passed, 20 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 128 s
    PASS  parasitics   3 of 3 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 145 s
    PASS  electrical   37 of 37 items passed, 146 s
    PASS  crossings    17 of 17 items passed, 151 s
    PASS  corners      18 of 18 items passed, 151 s
    PASS  slack        96 of 96 items passed, 155 s
    PASS  macros       15 of 15 items passed, 254 s
    PASS  gatesim      24 of 24 items passed, 290 s
    PASS  clocks       26 of 26 items passed, 370 s
    PASS  power        5 of 5 items passed, 371 s
    PASS  constrained  33 of 33 items passed, 371 s
    PASS  exceptions   3 of 3 items passed, 405 s
    PASS  mutants      2 of 2 items passed, 421 s
    PASS  sdc          41 of 41 items passed, 421 s
    PASS  routing      6 of 6 items passed, 584 s
    PASS  ir           2 of 2 items passed, 640 s
    PASS  rtl          7 of 7 items passed, 691 s
    PASS  lvs          12 of 12 items passed, 878 s
    PASS  drc          3 of 3 items passed, 948 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pce: 31 passed; not applicable: frozen, levels, faults

Slack by mode and corner, release 1.0 against 1.1
--------------------------------------------------

Worst setup and hold of every mode and corner in the sign-off's report of
run signoff_2 (release 1.0) and of run signoff_3, from
``scripts/slack_table.py``. Setup in WIDE and PREC moves up by 0.03 to
0.09 ns; hold moves by a few picoseconds. In SHIFT and CAPTURE the worst
setup path is now the clock entry's own: clk_wide's path from the WIDE
synchronizer's second stage to the enable latch, timed in every mode since
the entry runs on clk_wide there too (3.550 ns, slow corner); in 1.0 it was
the synchronizer to the clock gate's enable (5.832 ns).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
     - setup change
     - hold change
   * - CAPTURE
     - fast_1p32V_m40C
     - +7.143
     - +3.765
     - +0.099
     - +0.095
     - -3.378
     - -0.004
   * - CAPTURE
     - slow_1p08V_125C
     - +5.832
     - +3.550
     - +0.277
     - +0.323
     - -2.282
     - +0.046
   * - CAPTURE
     - typ_1p20V_25C
     - +6.686
     - +3.686
     - +0.164
     - +0.181
     - -3.000
     - +0.017
   * - PREC
     - fast_1p32V_m40C
     - +3.222
     - +3.289
     - +0.098
     - +0.095
     - +0.067
     - -0.003
   * - PREC
     - slow_1p08V_125C
     - +2.256
     - +2.287
     - +0.306
     - +0.323
     - +0.031
     - +0.017
   * - PREC
     - typ_1p20V_25C
     - +2.868
     - +2.954
     - +0.181
     - +0.181
     - +0.086
     - +0.001
   * - SHIFT
     - fast_1p32V_m40C
     - +7.143
     - +3.765
     - +0.099
     - +0.095
     - -3.378
     - -0.004
   * - SHIFT
     - slow_1p08V_125C
     - +5.832
     - +3.550
     - +0.277
     - +0.323
     - -2.282
     - +0.046
   * - SHIFT
     - typ_1p20V_25C
     - +6.686
     - +3.686
     - +0.164
     - +0.181
     - -3.000
     - +0.017
   * - WIDE
     - fast_1p32V_m40C
     - +1.982
     - +2.049
     - +0.097
     - +0.095
     - +0.067
     - -0.002
   * - WIDE
     - slow_1p08V_125C
     - +0.995
     - +1.073
     - +0.306
     - +0.323
     - +0.077
     - +0.017
   * - WIDE
     - typ_1p20V_25C
     - +1.628
     - +1.714
     - +0.181
     - +0.181
     - +0.086
     - +0.001

Hand-off, run handoff_3
-----------------------

``make handoff`` built every file that its manifest describes and passed every
check: the abstract against the GDS, the pin order, the chain description
(8 chains of 1060 or 1061 flops, the lockup latch in chain 0), and the
chip-side timing of every mode at slow and fast, with the four planted
faults each found. No port group reads more slack chip-side than in the
block's own timing; the table of ``timing.txt``:

::

    # Port groups: the worst slack of the paths from a group's inputs or to its outputs, chip-side
    # from the hand-off's SDC and in the block's own timing, and chip-side less block (a group
    # passes at 0 or less); 'all' is every path, listed and not judged.
    mode     corner group               setup     block     diff      hold     block     diff
    WIDE     slow   in:smp_*           1.1175     1.126  -0.0085    0.3691    0.3772  -0.0081
    WIDE     slow   out:smp_range*     1.7762    1.8515  -0.0753    0.3146      0.39  -0.0754
    WIDE     slow   in:pkt_*           2.4357    2.4902  -0.0545    0.5158    0.5208  -0.0050
    WIDE     slow   out:pkt_*          3.9614    4.0276  -0.0662    0.3435    0.4097  -0.0662
    WIDE     slow   all                1.0155    1.0151  +0.0004    0.3146    0.3308  -0.0162
    WIDE     fast   in:smp_*           2.0533    2.0596  -0.0063    0.1229    0.1285  -0.0056
    WIDE     fast   out:smp_range*     2.3241     2.357  -0.0329    0.0842    0.1182  -0.0340
    WIDE     fast   in:pkt_*           4.3962    4.4163  -0.0201    0.1488    0.1539  -0.0051
    WIDE     fast   out:pkt_*          5.0538    5.0862  -0.0324    0.0982     0.146  -0.0478
    WIDE     fast   all                2.0533    2.0596  -0.0063    0.0842    0.0962  -0.0120
    PREC     slow   in:smp_*           2.3599    2.3668  -0.0069    0.3681    0.3782  -0.0101
    PREC     slow   out:smp_range*     3.0151    3.0914  -0.0763    0.3172      0.39  -0.0728
    PREC     slow   in:pkt_*           2.4357    2.4902  -0.0545    0.5158    0.5208  -0.0050
    PREC     slow   out:pkt_*          3.9614    4.0276  -0.0662    0.3435    0.4097  -0.0662
    PREC     slow   all                2.2095    2.2587  -0.0492    0.3172    0.3308  -0.0136
    PREC     fast   in:smp_*           3.2941    3.2999  -0.0058    0.1227    0.1289  -0.0062
    PREC     fast   out:smp_range*     3.5638     3.597  -0.0332    0.0852    0.1182  -0.0330
    PREC     fast   in:pkt_*           4.3962    4.4163  -0.0201    0.1488    0.1539  -0.0051
    PREC     fast   out:pkt_*          5.0538    5.0862  -0.0324    0.0982     0.146  -0.0478
    PREC     fast   all                3.2941    3.2999  -0.0058    0.0852    0.0962  -0.0110
    SHIFT    slow   in:*              12.5607   12.5657  -0.0050    0.3689    0.3789  -0.0100
    SHIFT    slow   out:*              16.291   16.3312  -0.0402      0.32     0.325  -0.0050
    SHIFT    slow   all                3.5483    3.5482  +0.0001      0.32     0.325  -0.0050
    SHIFT    fast   in:*              16.3811   16.3864  -0.0053      0.11    0.1165  -0.0065
    SHIFT    fast   out:*             17.8847   17.9035  -0.0188    0.0906    0.1171  -0.0265
    SHIFT    fast   all                 3.765     3.765  +0.0000    0.0906     0.108  -0.0174
    CAPTURE  slow   in:*              12.5607   12.5657  -0.0050    0.3689    0.3789  -0.0100
    CAPTURE  slow   out:*              16.291   16.3312  -0.0402      0.32     0.325  -0.0050
    CAPTURE  slow   all                3.5483    3.5482  +0.0001      0.32     0.325  -0.0050
    CAPTURE  fast   in:*              16.3811   16.3864  -0.0053      0.11    0.1165  -0.0065
    CAPTURE  fast   out:*             17.8847   17.9035  -0.0188    0.0906    0.1171  -0.0265
    CAPTURE  fast   all                 3.765     3.765  +0.0000    0.0906     0.108  -0.0174

scan_en at the scan enable pins (``run/scan_enable_slow.txt``): stable
3.146 ns (rise) and 2.935 ns (fall) before the next scan_clk edge at the port,
changing no sooner than 0.575 and 0.653 ns after it, at the slow corner;
1.191 / 1.045 and 0.259 / 0.285 ns at the fast corner.

Switching record, run switching_2
---------------------------------

All four runs pass: RTL and final netlist without delays, and the final
netlist with the layout's delays at the slow and the fast corner. The
shortest phase over both probes is 4.166 ns in every run (4.17 ns at 10 ps);
31 of 31 packets arrive, none lost, each first report after a switch the
first full period; the timed runs show no timing-check violation after the
resets' release (419 before it at slow, 61 at fast, not judged). Before the
first switch, the slow corner gives 4.166 / 4.167 ns high and low at both
probes, and the fast corner 4.166 / 4.167 ns at the mux output and
4.167 / 4.166 ns at the tree root. Details per switch: ``runs/switching.rst``.

CI
--

``.ci/run`` from a fresh clone of c0ceaf8 with an empty HOME passed in
6 minutes 20 seconds.
