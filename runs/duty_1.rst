Clock entry duty cycle, attempt 1: NAND2 stages chosen from the timer's table
=============================================================================

Run duty_1. Layout of the first NAND2 entry, built from synthesis to GDS from the working tree that became commit bd74bea, with the source merge taking clk_wide on pin A.

What changed
------------

- The clock gate, OR and mux of release 1.0 became four NAND2 stages (sg13g2_nand2_2) from the pin
  to the tree, with enable latches, taps and a fixed sg13g2_buf_8 root buffer.
- ``scripts/timing/entry_stages.py`` timed every combination of sg13g2_nand2_1 or _2 and pin A or B
  in each of the four stages, each loaded by the next stage's pin and 2 fF of wire and the last by
  an sg13g2_buf_8, at the slow, typical and fast corners (excerpt below). Eight combinations stay
  within 1 ps of zero at every corner; this layout takes the one nearest the middle of the budget's
  window (high phase -1 to +2 ps, as the budget was first read): _2 on B, _2 on A, _2 on B, _2 on B,
  at -0.1, +1.0 and +0.8 ps (all on B: -0.6, +0.7 and +0.8 ps).
- The stages sit in fixed rows above the clock pins, and each clock pin on the track under the pin
  that it enters. A first layout with the pins where the pin placer put them had 17 ps of wire from
  clk_wide to the gate, whose rise and fall differed by 1.7 ps; the taps and the placed pins cut
  that wire to 6 ps (0.6 ps apart).

Why
---

The table's choice, on the shortest wires the rows allow.

Delays and phases
-----------------

The table is the output of ``scripts/timing/entry_duty.py`` on the routed
netlist and the SDF that the timer wrote from its extraction with the WIDE
constraints (``make switching-sdf``), at the slow corner (1.08 V, 125 C) and
the fast one (1.32 V, -40 C). Delays in ns; the phases follow from clk_wide's
4.166 ns high and 4.167 ns low in the testbench. "In whole picoseconds" is the
change that the timed simulation shows, since it keeps every delay in whole
picoseconds; a phase passes at 10 ps when it is 4.166 ns or more, so the high
phase may grow by 0 or 1 ps and by nothing else.

::

   SDF of run duty_1, slow corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           B      0.0061    0.0054    0.0504    0.0719
   u_clock_entry.u_source_merge.u_cell        A      0.0001    0.0001    0.0536    0.0658
     mux output (source merge output): high phase -10.0 ps -> 4.1560 ns high, 4.1770 ns low; in whole picoseconds -11 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0001    0.0001    0.0585    0.0769
   u_clock_entry.u_core_merge.u_cell          B      0.0000    0.0000    0.0657    0.0861
     tree root (core merge output): high phase -8.0 ps -> 4.1580 ns high, 4.1750 ns low; in whole picoseconds -9 ps
   u_clock_entry.u_core_root.u_cell           A      0.0001    0.0001    0.1623    0.1693
     root buffer output: high phase -1.0 ps -> 4.1650 ns high, 4.1680 ns low
   SDF of run duty_1, fast corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           B      0.0029    0.0025    0.0223    0.0322
   u_clock_entry.u_source_merge.u_cell        A      0.0001    0.0001    0.0222    0.0291
     mux output (source merge output): high phase -3.4 ps -> 4.1626 ns high, 4.1704 ns low; in whole picoseconds -3 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0001    0.0001    0.0248    0.0332
   u_clock_entry.u_core_merge.u_cell          B      0.0000    0.0000    0.0279    0.0380
     tree root (core merge output): high phase -1.7 ps -> 4.1643 ns high, 4.1687 ns low; in whole picoseconds -1 ps
   u_clock_entry.u_core_root.u_cell           A      0.0001    0.0001    0.0596    0.0626
     root buffer output: high phase +1.3 ps -> 4.1673 ns high, 4.1657 ns low

Result
------

Slow: the mux output's high phase shrinks by 11 ps and the tree root's by 9 ps; fast: by 3 and 1 ps.
The table's loads (2 fF of wire a stage, an ideal pin edge) were not the layout's (0.1 to 0.2 fF,
and the pin's edge from its driving cell), and pin A of the source merge is less unequal than its
pin B there, which the table did not show. Miss.

The timer's table
-----------------

Excerpt of ``scripts/timing/entry_stages.py --out DIR --root-cell sg13g2_buf_8`` (2 fF of wire a
stage, 10 fF more on the pin, driven by sg13g2_buf_8 as the SDC drives the clock pins): the two
rows named above, then each stage's delay, output edge and output slew at every corner.

::

   # wire 2.0 fF a stage, port load 10.0 fF, root sg13g2_buf_8
   # distortion = fall path - rise path (ps): the high phase at the tree root grows by it
   x2B x2A x2B x2B  slow   -0.1  typ   +1.0  fast   +0.8  worst   1.0
   x2B x2B x2B x2B  slow   -0.6  typ   +0.7  fast   +0.8  worst   0.8
   ## x2B x2A x2B x2B (worst 0.98 ps)
      slow pin rise: gate   77.4 ps v slew  55.1  source merge   56.1 ps ^ slew  44.4  functional select   82.2 ps v slew  56.1  core merge   70.7 ps ^ slew  56.8
      slow pin fall: gate   54.3 ps ^ slew  44.7  source merge   72.4 ps v slew  58.4  functional select   65.5 ps ^ slew  49.4  core merge   94.2 ps v slew  69.0
      typ  pin rise: gate   48.4 ps v slew  34.3  source merge   35.0 ps ^ slew  29.1  functional select   51.1 ps v slew  35.1  core merge   44.5 ps ^ slew  37.9
      typ  pin fall: gate   35.0 ps ^ slew  29.2  source merge   45.2 ps v slew  36.6  functional select   40.8 ps ^ slew  32.8  core merge   58.9 ps v slew  43.8
      fast pin rise: gate   34.1 ps v slew  25.0  source merge   23.4 ps ^ slew  19.9  functional select   35.3 ps v slew  25.5  core merge   29.8 ps ^ slew  26.2
      fast pin fall: gate   23.6 ps ^ slew  19.8  source merge   31.6 ps v slew  26.5  functional select   27.1 ps ^ slew  22.7  core merge   40.9 ps v slew  32.3
   ## x2B x2B x2B x2B (worst 0.78 ps)
      slow pin rise: gate   77.3 ps v slew  55.1  source merge   64.0 ps ^ slew  48.8  functional select   84.1 ps v slew  56.5  core merge   70.9 ps ^ slew  56.9
      slow pin fall: gate   54.6 ps ^ slew  45.1  source merge   82.5 ps v slew  56.2  functional select   64.5 ps ^ slew  49.0  core merge   94.0 ps v slew  69.0
      typ  pin rise: gate   48.3 ps v slew  34.2  source merge   40.0 ps ^ slew  32.3  functional select   52.1 ps v slew  35.5  core merge   44.6 ps ^ slew  38.0
      typ  pin fall: gate   35.4 ps ^ slew  29.8  source merge   51.3 ps v slew  35.2  functional select   40.3 ps ^ slew  32.5  core merge   58.8 ps v slew  43.8
      fast pin rise: gate   34.0 ps v slew  24.9  source merge   26.7 ps ^ slew  22.4  functional select   35.9 ps v slew  25.8  core merge   29.8 ps ^ slew  26.2
      fast pin fall: gate   24.0 ps ^ slew  20.3  source merge   35.4 ps v slew  25.6  functional select   26.9 ps ^ slew  22.5  core merge   40.9 ps v slew  32.3
