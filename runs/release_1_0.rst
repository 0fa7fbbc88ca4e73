Release 1.0
===========

Release 1.0 of pce is commit a7679f1. Everything below ran in one clone of
that commit with an empty build folder, in this order.

1. ``make signoff``: synthesis to GDS, the full sign-off, the project's own
   checks and the clock-switch check (run signoff_2, 60 minutes). The
   sign-off applied the record check against ``runs/signoff.csv``, which
   run signoff_1 wrote with ``--record`` from a clean clone of commit
   7c09e73. Between the two commits only records, documents, tests and the
   hand-off's scripts changed, none of them an input of the layout, and the
   final DEF of signoff_2 is equal to that of signoff_1 byte for byte (the
   GDS differs only in its header's date). Every figure of the two reports is
   equal but the simulator's run time.
2. ``signoff run signoff/pce.toml --release --out build/release`` (run
   release_1_0, 16 minutes): the release bars, nothing open.
3. ``make handoff`` (run handoff_2, 3 minutes): every view of the hand-off
   and its checks.

Sign-off, run signoff_2
-----------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  placement    3 of 3 items passed, 40 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  bench        18 of 18 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  crossings    15 of 15 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 237 s
    PASS  electrical   37 of 37 items passed, 248 s
    PASS  slack        84 of 84 items passed, 256 s
    PASS  corners      18 of 18 items passed, 257 s
    PASS  macros       15 of 15 items passed, 286 s
    PASS  constrained  33 of 33 items passed, 549 s
    PASS  clocks       26 of 26 items passed, 549 s
    PASS  exceptions   3 of 3 items passed, 549 s
    PASS  gatesim      24 of 24 items passed, 578 s
    PASS  sdc          41 of 41 items passed, 590 s
    PASS  power        5 of 5 items passed, 751 s
    PASS  routing      6 of 6 items passed, 764 s
    PASS  mutants      2 of 2 items passed, 802 s
    PASS  rtl          7 of 7 items passed, 841 s
    PASS  ir           2 of 2 items passed, 918 s
    PASS  lvs          12 of 12 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 3213 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pce: 31 passed; not applicable: frozen, levels, faults

The own checks on the same build: scan shift through 8 chains of 1061,
1061, 1060, 1061, 1061, 1061, 1060 and 1061 flops, each equal to the
hand-off's chain description; no control output unknown after the resets in
WIDE and PREC; core tree skew 0.507 ns and mean insertion of WIDE and PREC
8 ps apart at the slow corner; no TopMetal2 shape; the clock switch without
delays at 4.17 ns over 3 seeds. Each planted its own fault and found it.

Release sign-off, run release_1_0
---------------------------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  bench        18 of 18 items passed, 29 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  crossings    15 of 15 items passed, 98 s
    PASS  antenna      1 of 1 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  parasitics   3 of 3 items passed, 171 s
    PASS  electrical   37 of 37 items passed, 174 s
    PASS  corners      18 of 18 items passed, 197 s
    PASS  slack        84 of 84 items passed, 200 s
    PASS  constrained  33 of 33 items passed, 352 s
    PASS  exceptions   3 of 3 items passed, 353 s
    PASS  clocks       26 of 26 items passed, 353 s
    PASS  gatesim      24 of 24 items passed, 395 s
    PASS  sdc          41 of 41 items passed, 398 s
    PASS  power        5 of 5 items passed, 465 s
    PASS  macros       15 of 15 items passed, 544 s
    PASS  routing      6 of 6 items passed, 557 s
    PASS  mutants      2 of 2 items passed, 617 s
    PASS  ir           2 of 2 items passed, 690 s
    PASS  rtl          7 of 7 items passed, 766 s
    PASS  lvs          12 of 12 items passed, 862 s
    PASS  drc          3 of 3 items passed, 954 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pce: 31 passed; not applicable: frozen, levels, faults

Hand-off, run handoff_2
-----------------------

``make handoff`` wrote 28 files and passed its checks: the abstract (2073.120
by 1292.760 um, obstructions on Metal1 to Metal5 and TopMetal1, no
TopMetal2, outline equal to the GDS's), the pins and the ports of the seven
timing views (256 of 256), and the chip-side timing of every mode at the
slow and the fast corner from the hand-off folder and the kit alone, with no
unmatched object and no unconstrained endpoint. Its self-tests found the
planted SDC line and the dropped input delays. The figures equal those of
run handoff_1.

.. list-table:: Hand-off timing against the block's own final timing, worst slack in ns
   :header-rows: 1

   * - mode
     - corner
     - setup, hand-off
     - hold, hand-off
     - setup, block on the hand-off's parasitics
     - hold, block on the hand-off's parasitics
     - setup, sign-off
     - hold, sign-off
   * - WIDE
     - slow
     - +0.921
     - +0.317
     - +0.921
     - +0.317
     - +0.995
     - +0.306
   * - WIDE
     - fast
     - +2.024
     - +0.098
     - +1.988
     - +0.098
     - +1.982
     - +0.097
   * - PREC
     - slow
     - +2.351
     - +0.317
     - +2.262
     - +0.317
     - +2.256
     - +0.306
   * - PREC
     - fast
     - +3.265
     - +0.098
     - +3.229
     - +0.098
     - +3.222
     - +0.098
   * - SHIFT
     - slow
     - +5.826
     - +0.287
     - +5.826
     - +0.287
     - +5.832
     - +0.277
   * - SHIFT
     - fast
     - +7.145
     - +0.102
     - +7.145
     - +0.102
     - +7.143
     - +0.099
   * - CAPTURE
     - slow
     - +5.826
     - +0.287
     - +5.826
     - +0.287
     - +5.832
     - +0.277
   * - CAPTURE
     - fast
     - +7.145
     - +0.102
     - +7.145
     - +0.102
     - +7.143
     - +0.099

The sign-off extracts afresh; the hand-off's parasitics are the final
stage's extraction scaled by corner, which reads up to 0.074 ns less setup
slack in WIDE at the slow corner. Where the hand-off reads more slack than
the block on the same parasitics (WIDE fast, PREC slow and PREC fast, by
0.036 to 0.089 ns), the worst path runs from a port, whose plain input
delay counts from the mean clock arrival where the block's counts from one
register's derated arrival (``doc/integration.rst``).
