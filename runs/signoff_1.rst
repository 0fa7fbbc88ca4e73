Full sign-off from a clean clone
================================

Run signoff_1: a clone of commit 7c09e73 with an empty build folder, then
``make signoff SIGNOFF_FLAGS=--record`` (synthesis to GDS, the full
sign-off with 10 jobs, the project's own checks and the clock-switch check).
It took 60 minutes, of which the sign-off's DRC took 55. The final DEF of
this build is equal, byte for byte, to that of run route_1, built from the
same scripts in the working folder. The sign-off's figures went into
``runs/signoff.csv``.

The sign-off's summary::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  bench        18 of 18 items passed, 51 s
    PASS  placement    3 of 3 items passed, 54 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  antenna      1 of 1 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 135 s
    PASS  crossings    15 of 15 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  parasitics   3 of 3 items passed, 255 s
    PASS  electrical   37 of 37 items passed, 256 s
    PASS  corners      18 of 18 items passed, 274 s
    PASS  slack        84 of 84 items passed, 291 s
    PASS  macros       15 of 15 items passed, 565 s
    PASS  gatesim      24 of 24 items passed, 630 s
    PASS  clocks       26 of 26 items passed, 645 s
    PASS  constrained  33 of 33 items passed, 645 s
    PASS  exceptions   3 of 3 items passed, 646 s
    PASS  sdc          41 of 41 items passed, 656 s
    PASS  routing      6 of 6 items passed, 760 s
    PASS  power        5 of 5 items passed, 793 s
    PASS  mutants      2 of 2 items passed, 826 s
    PASS  rtl          7 of 7 items passed, 951 s
    PASS  ir           2 of 2 items passed, 995 s
    PASS  lvs          12 of 12 items passed, 1144 s
    PASS  drc          3 of 3 items passed, 3277 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pce: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks on the same build:

- scan shift: 8 chains of 1061, 1061, 1060, 1061, 1061, 1061, 1060 and 1061
  flops, 8,486 of 8,486 scan flops on them, each chain equal to the
  hand-off's chain description, and every pattern shifted intact;
- control outputs: no control output unknown after the resets in WIDE and
  PREC;
- clock trees: core tree insertion 1.307 to 1.814 ns and skew 0.507 ns at the
  slow corner in WIDE, mean insertion of WIDE and PREC 8 ps apart (slow) and
  3 ps (fast);
- layout rules: no TopMetal2 shape;
- clock switch (without delays): 3 seeds, shortest phase 4.17 ns at the mux
  output and the tree root.

Each own check also planted its fault and found it.
