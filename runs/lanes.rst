LANES at the first synthesis
============================

The plan sets LANES after the first synthesis, within 3 to 5, to come
nearest 30,000 cells. The same RTL was synthesized at the slow corner with
each value, with only the constant in pce_pkg changed in a copy.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cells without buffers and ties
     - accumulators
     - retire registers
   * - 3
     - 29,790
     - 28,203
     - 36
     - 36
   * - 4
     - 31,914
     - 30,378
     - 36
     - 36
   * - 5
     - 34,180
     - 32,544
     - 36
     - 36

Four lanes come nearest 30,000 (378 cells over, against 1,797 under with
three), so LANES stays at 4. Each value builds exactly 36 accumulators and
36 retire registers, which covers the review finding on the schedule table.
One step of LANES moves about 2,200 cells, as the plan expected. The counts
were read from the synthesis summary and from the register names of each
netlist (``ring_value`` and ``retired_value`` of every lane slot).
