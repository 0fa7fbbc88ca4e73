Clock entry duty cycle, attempt 8: shorter wires from attempts 5 to 7
=====================================================================

Run duty_8. Layout built from synthesis to GDS with 17 sites (8.2 um) behind the source merge and 32 sites (15.4 um) behind the functional select, the settings of ``flow/pce/entry.tcl`` that the release takes. A second layout with 36 sites behind the functional select (run duty_8b) was built beside it.

What changed
------------

- The wire behind the source merge set between attempts 4 (2 sites, -0.4 ps) and 5 (24 sites,
  +0.9 ps) by their exact sums at the slow corner; the one behind the functional select between
  attempts 5 and 7 (24 and 48 sites), nearer the shorter one.

Why
---

Attempts 4 to 7 gave each wire's effect on each probe at both corners, to about half a picosecond.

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

   SDF of run duty_8, slow corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           A      0.0060    0.0054    0.0438    0.0616
   u_clock_entry.u_source_merge.u_cell        B      0.0001    0.0001    0.0610    0.0799
     mux output (source merge output): high phase +0.5 ps -> 4.1665 ns high, 4.1665 ns low; in whole picoseconds +0 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0001    0.0001    0.0635    0.0825
   u_clock_entry.u_core_merge.u_cell          B      0.0001    0.0001    0.0686    0.0880
     tree root (core merge output): high phase +0.9 ps -> 4.1669 ns high, 4.1661 ns low; in whole picoseconds +0 ps
   u_clock_entry.u_core_root.u_cell           A      0.0001    0.0001    0.1587    0.1664
     root buffer output: high phase +8.6 ps -> 4.1746 ns high, 4.1584 ns low
   SDF of run duty_8, fast corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           A      0.0028    0.0026    0.0197    0.0279
   u_clock_entry.u_source_merge.u_cell        B      0.0001    0.0001    0.0258    0.0344
     mux output (source merge output): high phase +0.2 ps -> 4.1662 ns high, 4.1668 ns low; in whole picoseconds +0 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0001    0.0001    0.0266    0.0355
   u_clock_entry.u_core_merge.u_cell          B      0.0002    0.0001    0.0286    0.0385
     tree root (core merge output): high phase +1.3 ps -> 4.1673 ns high, 4.1657 ns low; in whole picoseconds +1 ps
   u_clock_entry.u_core_root.u_cell           A      0.0001    0.0001    0.0607    0.0637
     root buffer output: high phase +4.3 ps -> 4.1703 ns high, 4.1627 ns low

Result
------

Slow: mux output 0 ps, tree root 0 ps; fast: 0 and +1 ps, in whole picoseconds: every phase at both
probes and both corners is 4.166 ns or more. Duty_8b (36 sites) gave slow 0 and +2 ps, fast +1 and
+2 ps: the sums move by a picosecond or two between layouts that differ by a few sites, so the figure
holds for this layout and is checked again by the timed runs of every release. Met; the timed runs
of the switching record decide.
