Runs spares_3a and spares_3b: the spare targets against the chooser's own register picks
========================================================================================

Release 2.0's layout holds three spare clusters at each of eleven target
registers (``spare_targets`` in ``flow/pce/setup.tcl``). The chooser's own
rule for one register of each unit (``make spare-registers``) picks other
registers for two units: the biquad's accumulator for the detector, where
the layout targets the period reference, and read_middle for the delay line,
where it targets read_low. On release 2.0's final layout those two miss
(run capacity_1: read_middle[15:0] at 300 um, accumulator[15:0] at 129 um),
while all eleven targets are met (run capacity_2). These two tries ask
whether the misses come from the target list or from the number of
clusters. Both ran ``make route`` from synthesis in a clone of commit
2444a42 with one edit of ``spare_targets`` that was not committed, and the
chooser's capacity (``scripts/layout/choose_spares.py capacity``) read the
route stage's DEF. Neither layout is released.

.. list-table::
   :header-rows: 1

   * - run
     - targets
     - chooser's picks met
     - layout's targets met
     - flops with no cluster within 100 um
     - overflow
     - WIDE setup, global route / repaired (ns)
     - usable spares
   * - release 2.0 (signoff_7)
     - the eleven of the specification
     - 9 of 11
     - 11 of 11
     - 1,043 of 8,486
     - 0
     - +0.917 / +0.915
     - 1,800 of 1,800
   * - spares_3a
     - reference and read_low replaced by accumulator and read_middle
     - 11 of 11
     - 9 of 11 (read_low at 242 um, reference missed)
     - 1,084
     - 0
     - +0.922 / +0.899
     - 1,800 of 1,800
   * - spares_3b
     - the eleven and accumulator and read_middle, 13 in all (39
       clusters at targets, 61 by density)
     - 11 of 11
     - 11 of 11
     - 1,120
     - 0
     - +0.839 / +0.932
     - 1,800 of 1,800

Capacity follows the target list: a stack of three clusters serves the
register that it was placed for, and the density clusters between them are
too sparse for a 16-bit clear elsewhere. With thirteen targets both lists are
met, for 77 more flops without a cluster within 100 um than the release, no
overflow, and WIDE setup after the route stage's repair at +0.932 ns against
the release's +0.915 ns (+0.839 against +0.917 ns at global route, before
the repair). From the log of spares_3b::

    spares: 39 clusters for the targets, 61 by density, 1120 of 8486 flops with none within 100 um
    spares: floorplan: read_middle, 16 of 16 bits, 16 buffered, each flop 18 forms and 2 buffers within reach at least, 3 clusters
    route: global routing overflow 0 tracks, at most 0 on a horizontal and 0 on a vertical gcell edge
    access: 1800 of 1800 spares usable
    choose_spares: 11 of 11 registers met within 100 um, wrote build/cap_capacity_registers.json

spares_3b is the fix for the next base, with thirteen targets in
``spare_targets``. It was judged at the route stage alone: no final stage,
sign-off, hand-off or switching record ran on it, and release 2.0 keeps its
eleven targets and its signed-off layout.
