First full pass, layout of an older netlist
===========================================

The first layout went from the netlist of the first complete RTL through
scan, placement, clock trees and routing to a merged GDS. The sign-off ran
every group but the decks on it, and the decks ran separately.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, WIDE, slow corner
     - +0.914 ns
   * - hold slack, fast corner
     - +0.070 ns
   * - core area
     - 2.606 mm2
   * - utilisation after routing
     - 59.1%
   * - power, workload_wide
     - 46.7 mW
   * - router violations
     - 0

What failed
-----------

::

    FAIL  structure    5 of 6 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
    FAIL  equiv        4 of 6 items passed
            fail registers: 8327 of 8488 registers' next states differ from the synthesised netlist
            note: scan that the synthesised netlist lacks goes in [[inserted]] (signoff help logic)
    FAIL  rtl          3 of 6 items passed
            fail registers: 7804 of 7937 registers' next states differ from the RTL
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for pce

Diagnosis and fix
-----------------

The configuration did not yet declare the scan that the layout inserts, so
every scan flop compared with its scan input live, and the lockup latch was
not listed. ``[[inserted]]`` now holds scan_en at 0 and names the scan ports,
and ``[[allow]]`` lists the lockup latch. A rerun of equiv, rtl and structure
then passed structure and equiv, while rtl still found 362 registers of the
configuration unit different. The layout came from a netlist older than the
configuration unit's last RTL, so the whole flow was run again from the
current RTL (full_pass_1). The record check needs a run with ``--record``,
which full_pass_1 is.
