Clock entry duty cycle, attempt 7: separate wires for the two pairs
===================================================================

Run duty_7. Layout built from synthesis to GDS with 24 sites behind the source merge and 48 behind the functional select.

What changed
------------

- The two wires are set apart: the first pair takes its wire from attempt 5, the second pair a
  longer one to bring the tree root down.

Why
---

Attempts 5 and 6 gave each wire's effect on each probe at both corners.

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

   SDF of run duty_7, slow corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           A      0.0060    0.0054    0.0438    0.0616
   u_clock_entry.u_source_merge.u_cell        B      0.0001    0.0001    0.0616    0.0808
     mux output (source merge output): high phase +0.8 ps -> 4.1668 ns high, 4.1662 ns low; in whole picoseconds +0 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0001    0.0001    0.0662    0.0862
   u_clock_entry.u_core_merge.u_cell          B      0.0002    0.0002    0.0710    0.0895
     tree root (core merge output): high phase -0.7 ps -> 4.1653 ns high, 4.1677 ns low; in whole picoseconds -1 ps
   u_clock_entry.u_core_root.u_cell           A      0.0001    0.0001    0.1368    0.1482
     root buffer output: high phase +10.7 ps -> 4.1767 ns high, 4.1563 ns low
   SDF of run duty_7, fast corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           A      0.0028    0.0026    0.0197    0.0279
   u_clock_entry.u_source_merge.u_cell        B      0.0001    0.0001    0.0261    0.0348
     mux output (source merge output): high phase +0.3 ps -> 4.1663 ns high, 4.1667 ns low; in whole picoseconds +1 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0001    0.0001    0.0276    0.0369
   u_clock_entry.u_core_merge.u_cell          B      0.0002    0.0002    0.0293    0.0388
     tree root (core merge output): high phase +0.5 ps -> 4.1665 ns high, 4.1665 ns low; in whole picoseconds +2 ps
   u_clock_entry.u_core_root.u_cell           A      0.0001    0.0001    0.0556    0.0599
     root buffer output: high phase +4.8 ps -> 4.1708 ns high, 4.1622 ns low

Result
------

Slow: mux output 0 ps, tree root -1 ps; fast: +1 and +2 ps. The exact sums are within a
picosecond of zero at every probe (+0.8, -0.7, +0.3, +0.5 ps), and the rounding of each delay to a
whole picosecond moves the sum by up to two. Miss by 1 ps.
