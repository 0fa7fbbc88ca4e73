Clock entry duty cycle, attempt 5: a wire behind the source merge and the functional select
===========================================================================================

Run duty_5. Layout built from synthesis to GDS with 24 sites (11.5 um) between the source merge and the functional select and 24 between the functional select and the core merge.

What changed
------------

- The source merge and the functional select each drive a longer wire: more load raises a NAND2's
  fall more than its rise (3.6 against 2.2 ns/pF in the slow Liberty at these slews).

Why
---

The source merge had to gain about 1 ps on the gate; the same wire behind the functional select keeps the second pair level.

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

   SDF of run duty_5, slow corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           A      0.0060    0.0054    0.0438    0.0616
   u_clock_entry.u_source_merge.u_cell        B      0.0001    0.0001    0.0618    0.0811
     mux output (source merge output): high phase +0.9 ps -> 4.1669 ns high, 4.1661 ns low; in whole picoseconds +0 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0001    0.0001    0.0631    0.0814
   u_clock_entry.u_core_merge.u_cell          B      0.0001    0.0001    0.0680    0.0877
     tree root (core merge output): high phase +2.3 ps -> 4.1683 ns high, 4.1647 ns low; in whole picoseconds +2 ps
   u_clock_entry.u_core_root.u_cell           A      0.0001    0.0001    0.1677    0.1740
     root buffer output: high phase +8.6 ps -> 4.1746 ns high, 4.1584 ns low
   SDF of run duty_5, fast corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           A      0.0028    0.0026    0.0197    0.0279
   u_clock_entry.u_source_merge.u_cell        B      0.0001    0.0001    0.0262    0.0349
     mux output (source merge output): high phase +0.3 ps -> 4.1663 ns high, 4.1667 ns low; in whole picoseconds +1 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0001    0.0001    0.0264    0.0349
   u_clock_entry.u_core_merge.u_cell          B      0.0001    0.0001    0.0284    0.0384
     tree root (core merge output): high phase +1.8 ps -> 4.1678 ns high, 4.1652 ns low; in whole picoseconds +2 ps
   u_clock_entry.u_core_root.u_cell           A      0.0001    0.0001    0.0613    0.0640
     root buffer output: high phase +4.5 ps -> 4.1705 ns high, 4.1625 ns low

Result
------

Slow: mux output 0 ps, tree root +2 ps; fast: +1 and +2 ps. The first pair is now level, but the
slower edges into the functional select tipped the second pair by a picosecond. Miss by 1 ps at the
tree root.
