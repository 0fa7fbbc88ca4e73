Clock entry duty cycle, attempt 6: longer wires, and the first timed simulation
===============================================================================

Run duty_6. Layout built from synthesis to GDS with 48 sites between the source merge and the functional select and 48 between the functional select and the core merge; the switching record's timed runs were made on it.

What changed
------------

- Both wires doubled, from the exact sums of attempt 5 with the smallest of each SDF triple.

Why
---

The timed simulation of this layout showed that the simulator takes the largest value of each SDF
triple, and that the timer's triples differ at the stages behind the gates (0.0820 against 0.0864 ns
for the source merge's fall, slow corner): the timer merges the slower edge from the enable latch
into the gate's output slew. ``entry_duty.py`` takes the largest value since.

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

   SDF of run duty_6, slow corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           A      0.0061    0.0055    0.0439    0.0617
   u_clock_entry.u_source_merge.u_cell        B      0.0001    0.0001    0.0652    0.0864
     mux output (source merge output): high phase +2.8 ps -> 4.1688 ns high, 4.1642 ns low; in whole picoseconds +3 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0002    0.0002    0.0697    0.0892
   u_clock_entry.u_core_merge.u_cell          B      0.0002    0.0002    0.0721    0.0901
     tree root (core merge output): high phase +1.3 ps -> 4.1673 ns high, 4.1657 ns low; in whole picoseconds +2 ps
   u_clock_entry.u_core_root.u_cell           A      0.0001    0.0001    0.1418    0.1524
     root buffer output: high phase +11.9 ps -> 4.1779 ns high, 4.1551 ns low
   SDF of run duty_6, fast corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           A      0.0028    0.0026    0.0198    0.0280
   u_clock_entry.u_source_merge.u_cell        B      0.0001    0.0001    0.0275    0.0370
     mux output (source merge output): high phase +1.1 ps -> 4.1671 ns high, 4.1659 ns low; in whole picoseconds +1 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0002    0.0002    0.0286    0.0379
   u_clock_entry.u_core_merge.u_cell          B      0.0002    0.0002    0.0295    0.0390
     tree root (core merge output): high phase +1.3 ps -> 4.1673 ns high, 4.1657 ns low; in whole picoseconds +1 ps
   u_clock_entry.u_core_root.u_cell           A      0.0001    0.0001    0.0569    0.0609
     root buffer output: high phase +5.3 ps -> 4.1713 ns high, 4.1617 ns low

Result
------

Timed simulation, slow: mux output 4.169 / 4.164 ns high / low, tree root 4.168 / 4.165 ns; fast:
4.167 / 4.166 ns at both. From the SDF: slow +3 and +2 ps, fast +1 and +1 ps, as simulated. Miss at
the slow corner.
