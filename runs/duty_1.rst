Clock entry duty cycle, attempt 1: NAND2 stages chosen from the timer's table
=============================================================================

Run duty_1. Layout of the first NAND2 entry, built from synthesis to GDS from the working tree that became commit bd74bea, with the source merge taking clk_wide on pin A.

What changed
------------

- The clock gate, OR and mux of release 1.0 became four NAND2 stages (sg13g2_nand2_2) from the pin
  to the tree, with enable latches, taps and a fixed sg13g2_buf_8 root buffer.
- ``scripts/timing/entry_stages.py`` timed every combination of sg13g2_nand2_1 or _2 and pin A or B
  in each of the four stages, each loaded by the next stage's pin and 2 fF of wire and the last by
  an sg13g2_buf_8, at the slow, typical and fast corners. Its nearest to zero at every corner was
  _2 on B, _2 on A, _2 on B, _2 on B (worst 0.98 ps), which this layout takes.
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
