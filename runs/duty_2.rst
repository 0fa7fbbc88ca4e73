Clock entry duty cycle, attempt 2: a larger root buffer
=======================================================

Run duty_2. Layouts built from synthesis to GDS with the root buffer sg13g2_buf_16 in place of sg13g2_buf_8, once with the source merge taking clk_wide on pin B (run duty_2b, whose netlist was not kept: figures below from its SDF at the time) and once on pin A (the table below).

What changed
------------

- Root buffer sg13g2_buf_16: the core merge drives about twice the load, so that its fall grows
  more than its rise and makes up the high phase that attempt 1 lost.

Why
---

In attempt 1 the core merge's load set the tree root's balance, and the load is the one thing there that the layout fixes.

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

   SDF of run duty_2, slow corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           B      0.0061    0.0054    0.0502    0.0715
   u_clock_entry.u_source_merge.u_cell        A      0.0001    0.0001    0.0533    0.0657
     mux output (source merge output): high phase -9.6 ps -> 4.1564 ns high, 4.1766 ns low; in whole picoseconds -10 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0001    0.0001    0.0589    0.0776
   u_clock_entry.u_core_merge.u_cell          B      0.0001    0.0001    0.0869    0.1176
     tree root (core merge output): high phase +2.4 ps -> 4.1684 ns high, 4.1646 ns low; in whole picoseconds +2 ps
   u_clock_entry.u_core_root.u_cell           A      0.0002    0.0002    0.1453    0.1621
     root buffer output: high phase +19.2 ps -> 4.1852 ns high, 4.1478 ns low
   SDF of run duty_2, fast corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           B      0.0029    0.0025    0.0222    0.0320
   u_clock_entry.u_source_merge.u_cell        A      0.0001    0.0001    0.0222    0.0291
     mux output (source merge output): high phase -3.3 ps -> 4.1627 ns high, 4.1703 ns low; in whole picoseconds -3 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0001    0.0001    0.0250    0.0335
   u_clock_entry.u_core_merge.u_cell          B      0.0001    0.0001    0.0377    0.0530
     tree root (core merge output): high phase +3.5 ps -> 4.1695 ns high, 4.1635 ns low; in whole picoseconds +3 ps
   u_clock_entry.u_core_root.u_cell           A      0.0003    0.0003    0.0551    0.0626
     root buffer output: high phase +11.0 ps -> 4.1770 ns high, 4.1560 ns low

Result
------

Pin A: slow, the tree root's high phase grows by 2 ps while the mux output's shrinks by 10 ps;
fast, +3 and -3 ps. Pin B (duty_2b): tree root +5.9 ps slow, +5.2 fast; mux output -6.5 and -1.9 ps.
The root buffer moves only the second pair of stages; the first pair, gate and source merge, keeps
its own imbalance. Miss.
