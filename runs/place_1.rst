First placement
===============

The first complete netlist (31,966 cells, LANES 4) went through the
floorplan, scan insertion and timing-driven placement with repair. This run
decided that the trial netlist was done: placed timing at the slow corner,
with scan flops, clock gates, 5% derates and the SDC's uncertainty, met every
period with room to spare, so no RTL path needed a change before the clock
trees.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after placement
     - 37,213, of them 8,482 scan flops
   * - die
     - 2073.12 x 1292.76 um (1.604:1)
   * - core
     - 2052.00 x 1270.08 um
   * - utilization
     - 52.01% at the floorplan, 58% after placement

.. list-table:: Worst setup slack, placed, ideal clocks
   :header-rows: 1

   * - mode
     - slack
     - worst path
   * - WIDE
     - +0.953 ns
     - u_sine read into the phase unit's table word, the delay-line reads
       close behind
   * - PREC
     - +2.467 ns
     - smp_valid into the capture flops
   * - SHIFT, CAPTURE
     - +7.582 ns
     - the clock entry's WIDE synchronizer

The SRAM read paths lead in WIDE, as the budget table of the plan expects
(0.94 ns for clock skew and wire). At synthesis the tightest paths had been
the phase unit's remainder into its quotient, the lanes' multiplier first
stage and the accumulate loop, each about 0.1 ns by the synthesis estimate;
placement with repair left all of them behind the SRAM reads. The capture
band along the west edge holds the capture and range flops as a fence; they
sit at its east side, 100 to 150 um from their pins, because their loads lie
east, and smp_valid still has 0.96 ns to spare in WIDE.
