Clock entry duty cycle, attempt 3: the clock on pin B in every stage
====================================================================

Run duty_3. Layout built from synthesis to GDS with every stage taking the clock on pin B and the sg13g2_buf_8 root buffer.

What changed
------------

- Source merge with clk_wide on pin B again, root buffer sg13g2_buf_8.

Why
---

One cell and one pin in every stage is the structure whose arcs cancel in pairs, when each stage sees the same edges.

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

   SDF of run duty_3, slow corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           B      0.0061    0.0054    0.0501    0.0708
   u_clock_entry.u_source_merge.u_cell        B      0.0001    0.0001    0.0610    0.0754
     mux output (source merge output): high phase -7.0 ps -> 4.1590 ns high, 4.1740 ns low; in whole picoseconds -8 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0001    0.0001    0.0593    0.0781
   u_clock_entry.u_core_merge.u_cell          B      0.0001    0.0001    0.0663    0.0865
     tree root (core merge output): high phase -5.6 ps -> 4.1604 ns high, 4.1726 ns low; in whole picoseconds -6 ps
   u_clock_entry.u_core_root.u_cell           A      0.0001    0.0001    0.1561    0.1639
     root buffer output: high phase +2.2 ps -> 4.1682 ns high, 4.1648 ns low
   SDF of run duty_3, fast corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           B      0.0029    0.0026    0.0224    0.0316
   u_clock_entry.u_source_merge.u_cell        B      0.0001    0.0001    0.0255    0.0328
     mux output (source merge output): high phase -2.2 ps -> 4.1638 ns high, 4.1692 ns low; in whole picoseconds -3 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0001    0.0001    0.0252    0.0337
   u_clock_entry.u_core_merge.u_cell          B      0.0001    0.0001    0.0280    0.0381
     tree root (core merge output): high phase -0.6 ps -> 4.1654 ns high, 4.1676 ns low; in whole picoseconds -2 ps
   u_clock_entry.u_core_root.u_cell           A      0.0001    0.0001    0.0591    0.0624
     root buffer output: high phase +2.7 ps -> 4.1687 ns high, 4.1643 ns low

Result
------

Slow: mux output -8 ps, tree root -6 ps; fast: -3 and -2 ps. The gate sees the pin's sharp edge,
the source merge the gate's slower one, and a NAND2's rise and fall differ more on a sharp input: the
gate's fall exceeds its rise by 20.7 ps, the merge's only by 14.4 ps. Miss.
