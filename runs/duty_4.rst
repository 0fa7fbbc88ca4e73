Clock entry duty cycle, attempt 4: the gate takes the pin on A
==============================================================

Run duty_4. Layout built from synthesis to GDS with the source gates taking their clock on pin A (``pce_clock_source_gate``), every other stage on B.

What changed
------------

- The two source gates take the pin clock on pin A, whose rise and fall differ less than pin B's
  at the same load (as the source merge showed in attempt 1).

Why
---

To bring the gate's inequality down to the merge's, so that the first pair cancels.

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

   SDF of run duty_4, slow corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           A      0.0060    0.0054    0.0437    0.0615
   u_clock_entry.u_source_merge.u_cell        B      0.0001    0.0001    0.0592    0.0772
     mux output (source merge output): high phase -0.4 ps -> 4.1656 ns high, 4.1674 ns low; in whole picoseconds -1 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0001    0.0001    0.0598    0.0778
   u_clock_entry.u_core_merge.u_cell          B      0.0001    0.0001    0.0666    0.0867
     tree root (core merge output): high phase +1.7 ps -> 4.1677 ns high, 4.1653 ns low; in whole picoseconds +1 ps
   u_clock_entry.u_core_root.u_cell           A      0.0001    0.0001    0.1358    0.1470
     root buffer output: high phase +12.9 ps -> 4.1789 ns high, 4.1541 ns low
   SDF of run duty_4, fast corner
   stage                                      pin wire rise wire fall cell rise cell fall  (ns)
   u_clock_entry.u_wide_gate.u_cell           A      0.0028    0.0026    0.0197    0.0279
   u_clock_entry.u_source_merge.u_cell        B      0.0001    0.0001    0.0251    0.0333
     mux output (source merge output): high phase -0.2 ps -> 4.1658 ns high, 4.1672 ns low; in whole picoseconds +0 ps
   u_clock_entry.u_core_functional.u_cell     B      0.0001    0.0001    0.0253    0.0337
   u_clock_entry.u_core_merge.u_cell          B      0.0001    0.0001    0.0281    0.0382
     tree root (core merge output): high phase +1.5 ps -> 4.1675 ns high, 4.1655 ns low; in whole picoseconds +1 ps
   u_clock_entry.u_core_root.u_cell           A      0.0001    0.0001    0.0556    0.0599
     root buffer output: high phase +5.8 ps -> 4.1718 ns high, 4.1612 ns low

Result
------

Slow: mux output -1 ps, tree root +1 ps; fast: 0 and +1 ps. At the slow corner the gate's fall now
exceeds its rise by 17.8 ps and the merge's by 18.0 ps, so the first pair is level but for the pin
wire's 0.6 ps, which the rounding to whole picoseconds makes one. Miss by 1 ps at the mux output,
slow corner.
