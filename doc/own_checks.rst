pce own checks
==============

The sign-off command judges most targets of the block, but a few targets of
the pce specification are not among its measures. Four scripts in
``scripts/signoff`` measure them on the layout. Each runs from the project's
root through one make target, prints its progress as it goes, and ends with
``PASS`` or ``FAIL``. A script exits with a non-zero code on a miss, and also
when it cannot run, for example when an input file, a report line or a kit
file is missing.

Each target also plants one fault of its own kind in a copy of its input and
requires the check to find it. A pass therefore shows both that the layout
meets the target and that the check can fail.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - what it stands for
   * - ``make scan-shift``
     - ``scan_shift.py`` with ``scan_shift_tb.sv``
     - eight chains that shift, with lengths within 15% of each other
       (pce specification, Clock trees and scan)
   * - ``make control-x``
     - ``control_x.py`` with ``control_x_tb.sv``
     - control outputs that are known after reset from any start state
       (pce interface, Resets)
   * - ``make clock-tree``
     - ``clock_tree.tcl``
     - insertion, skew and the WIDE to PREC match of the trees
       (pce specification, Clock trees and scan)
   * - ``make layout-rules``
     - ``layout_rules.py``
     - a layout without TopMetal2 (pce specification, Floorplan)

``make own-checks`` runs all four in turn, in about a minute, at the grade
that ``CHECK_PERIOD`` names (8.333 by default, or 6.944). Every run writes
its logs and reports into the grade's folder, ``build/own_checks/120`` or
``build/own_checks/144``. The grade sets clk_wide's period in the
constraints that the clock tree check reads and picks the grade's chain
description. The bars of the four checks are the same at both grades, and
``make signoff`` runs them at both.

Inputs
------

The two simulations take the final netlist, ``build/pce/final/pce.v``. Where
the final stage has a DEF but no netlist, the scripts write one from the DEF
into ``final`` under the grade's folder and leave the fill cells out. To check
another netlist, such as that of the clock stage while the layout is under
way, you set ``OWN_NETLIST``, and the script notes that the netlist is not the
final one.

.. code-block:: sh

   make scan-shift OWN_NETLIST=build/pce/clock/pce.v

To check a whole layout folder other than ``build/pce``, you set
``OWN_LAYOUT`` to it. The scripts then read its final netlist, DEF, SPEF and
chain report, and ``PCE_BUILD`` names the same folder for the hand-off's
chain description.

.. code-block:: sh

   make own-checks OWN_LAYOUT=build/other/pce PCE_BUILD=build/other/pce

The clock tree check reads the DEF of the latest stage among final, route,
clock and place, or the stage that you name in ``OWN_STAGE``. It reads the
stage's SPEF where the stage has one, and otherwise estimates the wires from
the placement and says so.

Scan shift
----------

The script traces each chain in the netlist from ``scan_out[i]`` back to a
scan input. It steps through buffers, delay cells and inverters, counts each
scan flop on the way, and passes through the lockup latch. A chain that meets
any other cell, or ends on a net that nothing drives, stops the check. It then
requires that

- chain i runs from ``scan_in[i]`` to ``scan_out[i]``,
- the chains hold exactly one lockup latch,
- every scan flop of the netlist lies on a chain, and so does every spare
  flop (``spare_*``), which is named in the miss,
- the longest chain is at most 15% longer than the shortest, and
- each length equals the one in the flow's chain report,
  ``build/pce/scan/chains.txt``, where that report exists, and
- every chain, flop by flop in shift order, with its input port and lockup
  latch, equals the hand-off's chain description
  ``build/pce/handoff/120/pce_scan_chains.txt`` (``144`` at the 144 MHz
  grade), which the tester reads (a missing description is a check that
  cannot run).

The bench then runs the netlist with the kit's cell and SRAM models in the
four-state simulator, without specify blocks, from an unknown start. It holds
test_mode and scan_en at 1 and both resets inactive, and toggles scan_clk at
its 40 ns period. Each chain gets its own pattern. The pattern is as long as
the longest chain plus 64 bits and holds a walking one, then alternating
bits, then pseudo-random bits. The bench shifts the pattern in and shifts
until all of it has come out. A chain passes when the walking one reaches
``scan_out`` after exactly the chain's traced length, and every bit of the
pattern comes out intact, one chain length after it went in.

The self-test ties the scan enable of one flop to 0 in a copy of the
netlist, and requires the bench to report its chain broken. The flop is the
middle one of the spare flops on the chains, or the middle flop of chain 4
where the chains hold no spare flop, so that a spare flop is shown to shift
like the rest. It also swaps two neighbouring flops in a copy of the chain
description and requires a difference.

Control outputs after reset
---------------------------

The bench starts the netlist with every register and SRAM word unknown. All
four clocks run from time 0, and both resets stay low for 400 ns, which is
the specification's minimum reset length. After the release the bench reads
the ID register, sets RUN, and reads four words of the sine table, which was
never written. It sends a frame every 12 core cycles in WIDE and every 40 in
PREC, with overrange flags that rise and fall. Each run lasts 5 us, once with
mode_prec at 0 and once at 1.

From 200 ns after the release on, which covers the reset synchronizers and the
holds, the bench samples pkt_tx_valid, pkt_tx_last and pkt_rx_ready at every
falling edge of clk_fab, and smp_range at every falling edge of the running
core clock. Any sample that is not 0 or 1 is a miss. The bench also prints
when each output first became known, and how many result words carried
unknown data bits. That count is expected from the unwritten sine table, and
the check does not judge data.

The self-test leaves the input of the buffer that drives pkt_rx_ready open in
a copy of the netlist, and requires a miss in both modes.

Clock trees
-----------

The script reads the stage's DEF with the kit's technology, cell and SRAM
views, and the Liberty files of the standard cells and SRAMs at the slow,
fast and typical corners. It reads the WIDE, PREC and SHIFT constraints with
propagated clocks, one scene for each mode and corner.

The sinks of each tree are the edge-triggered clock pins that clk_wide
(core tree) or clk_fab (fabric tree) reaches in WIDE at the slow corner. They
are the flops and the SRAMs' clock pins, with the queue's port A on the core
tree and port B on the fabric tree. The script leaves out the four
synchronizer flops of the clock entry, which sit before the tree, and the
lockup latch, which serves SHIFT alone, and names both in the report.

The insertion of a sink is the midpoint of its early and late arrival at the
rising edge, so the 5% derates of the constraints drop out. The clock ports
keep the constraints' driving cell. For each mode, corner and tree the script
reports the least, greatest and mean insertion and the skew, which is the
greatest less the least. In SHIFT, scan_clk drives both trees.

.. list-table::
   :header-rows: 1

   * - limit
     - value
     - judged at
   * - insertion, greatest over the sinks
     - 2.7 ns
     - slow corner, WIDE and PREC, each tree
   * - skew
     - 0.6 ns
     - slow corner, WIDE and PREC, each tree
   * - mean insertion in WIDE less that in PREC
     - 0.1 ns either way
     - slow corner, each tree

The fast and typical corners and SHIFT are reported and not judged. The
script also fails when the trees do not reach six core-side and two
fabric-side SRAM clock pins, when a clock pin lies on neither tree, or when
a clock misses one of its tree's sinks in another mode. Spare flops are
sinks like every other flop. The script reports how many of them each tree
reaches, and names a miss for any spare flop that neither tree reaches.

The flow names the lockup latch's output net like the latch itself. The
timer then reads that net's inner SPEF nodes as pins of the latch and drops
them. The script names every such net, and fails if one of them is a clock
net.

The self-test times a further copy of WIDE in which the leaf buffer in front
of one core flop is twenty times slower, and requires a miss. It is set up
before the first timing, because derates given after it were seen to change
no arrival.

Layout rules
------------

The script reads the merged layout, ``build/pce/final/pce.gds``, and counts
the shapes on every datatype of GDS layer 134, TopMetal2, through the whole
hierarchy under pce. Any shape is a miss, because a layout without TopMetal2
cannot break the kit's TM2.bR rule. The script reports the first five
shapes with their cells and places.

The outline is not checked here, because ``scripts/check_floorplan.py``
already holds the die at 2072.64 x 1292.76 um and the core inside its
margins, to the database unit (``make layout-ci``). The script confirms that
this check is still in place, and fails when it is not.

The self-test adds a box on layer 134, datatype 22, to a standard cell deep
in the hierarchy, and requires it to be found.

Spare cells
-----------

Release 1.3 adds clusters of spare cells to the layout, each cell named
``spare_*``, and sixteen revision cells ``u_config.u_revision.*``. The checks
tell a spare cell by its name, and read its kind (inverter, scan flop, tie and
so on) from its master. A cell with another name is judged as before. The
table gives what each check requires of the spares.

.. list-table::
   :header-rows: 1

   * - check
     - spare cells
   * - floorplan and scan (``scripts/check_floorplan.py``, ``make layout-ci``)
     - Every spare cell is fixed, inside the core, on its row's sites and in
       the row's orientation, outside every SRAM's halo, the placement
       blockages and the clock entry's rows, on no other fixed cell, and no
       member of the west band's group. The only other fixed cells are the
       SRAMs, the clock entry's cells and the revision cells. Spare flops
       are scan flops and go through the chain rules like every other.
   * - scan shift
     - Every spare flop lies on a chain and shifts the pattern intact.
   * - control outputs
     - No rule of its own. The spare cells' outputs drive no port, and the
       netlist reader skips their open pins.
   * - clock trees
     - Every spare flop is a sink of the core or the fabric tree.
   * - equivalence (``make equivalence``)
     - The copy of the netlist that the proof reads leaves out every spare
       cell and every net that only spare cells use. A scan input that a
       spare flop drove takes the net that drove that flop, so the chains
       skip the spares. The copy is not made, and the rule fails, when a
       spare-named cell is of no spare kind, or when a spare cell drives
       anything other than another spare cell or a scan input (a scan data
       pin, the lockup latch, or a buffer on the way to ``scan_out``).

Each change was seen to fail on a bad input, once by hand where the
self-test does not cover it.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - floorplan and scan
     - the self-test, on every run: a fixed inverter at a free place on the
       rows is planted as ``eco_inv_0``, then as ``spare_99_inv_0`` in
       u_delay1's halo and in the clock entry's rows
     - each is a fault, and the same inverter as ``spare_99_inv_0`` at the
       free place is none
   * - floorplan and scan
     - the self-test run with the fixed-cell rule switched off in a copy of
       the script
     - ``self-test missed a fixed cell with no spare name``, FAIL
   * - scan shift
     - a copy of a final netlist with 84 spare flops, in which one spare
       flop is taken off its chain and its neighbours are joined
     - ``1 spare flops lie on no chain, such as spare_10_flop_0``, FAIL
   * - scan shift
     - the self-test on that layout: the scan enable of ``spare_15_flop_1``
       tied to 0
     - chain 3 broken in the bench, found
   * - clock trees
     - a copy of that layout's DEF in which one spare flop's clock pin is
       on no net
     - ``1 spare flops are sinks of neither tree``, FAIL
   * - equivalence
     - copies of a scan netlist with spares in which a design NAND2 reads a
       spare tie, a design NOR2 reads a spare flop's output, and a design
       AND2 is renamed ``spare_90_*``
     - the copy stops with ``spare cell spare_05_tiehi drives _23813_/A
       ...``, ``spare cell spare_07_flop_0 drives _23821_/B ...`` and
       ``would drop spare_90_23806_, a sg13g2_and2_1, which no spare
       cluster holds``

These runs read a test layout of release 1.2's flow with 42 clusters of 17
spare cells (84 spare flops, 66 on the core tree and 18 on the fabric
tree) placed at the floorplan by a script outside the project. On it every
check passed: the floorplan and scan check at the scan and the final stage,
the scan shift with chains of 1,071 and 1,072 flops, the control outputs in
WIDE and PREC, the clock trees (core tree skew 0.468 ns at the slow corner
in WIDE) and equivalence of the scan netlist, with 714 cells and 168 nets
dropped and 35 scan inputs moved.

On a layout of the spare-cell flow before its integration (91 clusters,
1,547 cells, 182 spare flops), every check passed as well: the floorplan and
scan check at the scan and the final stage, the scan shift with chains of
1,083 and 1,084 flops and all 182 spare flops on them, the control outputs,
and the clock trees with 167 spare flops on the core tree and 15 on the
fabric tree (core tree skew 0.419 ns at the slow corner in WIDE). Its
equivalence copy dropped all 1,547 cells, but the proof itself was not run
on that netlist, whose RTL holds the revision cells that this check of the
RTL does not.

ECO readiness
-------------

``make eco-ready`` writes ``runs/eco_ready_1.rst`` and the picture
``doc/pce_spares.png`` from the routed final layout. It is a record, not a
check with a limit, and it judges only the reach against its target. You
name release 1.2's final layout and sign-off run, which the power section
compares against.

.. code-block:: sh

   make eco-ready ECO_REFERENCE_LAYOUT=DIR ECO_REFERENCE_SIGNOFF=DIR

``ECO_LAYOUT`` (default ``build/pce/final``) and ``ECO_SIGNOFF`` (default
``build/signoff/pce``, after a full sign-off) name the layout and its own
sign-off run. The router's pin access runs on the layout's database first
(``scripts/layout/spare_access.tcl``), and ``scripts/layout/eco_ready.py``
reads the rest.

.. list-table::
   :header-rows: 1

   * - section
     - what it holds
   * - spare cells
     - each cluster's place, the tree of its spare flops and its cells by
       kind, and the cells by master
   * - reach
     - for the core and the fabric tree, the largest straight-line distance
       from a flop to the box of a cluster with a spare flop of the same
       tree, and the flop that sets it, against about 110 um
   * - free tracks
     - the Metal2 and Metal3 tracks in each cluster's box grown by 10 um,
       free over the whole window and by length, where every routed shape
       of another net blocks a track that it comes within minimum spacing of
   * - access points
     - the spare pins with at least one access point, and the others by
       name
   * - ties
     - each tie's fanout, whether a Via1 lands on its pin (by the router or
       drawn), and whether a Metal2 wire leaves that via
   * - power in WIDE
     - the spare flops' clock-pin power, all spare cells' power, and the
       spares' share of the tree cells above them, beside the whole block's,
       the tree's and the clock pins' power in release 1.2

The router stores access points only for pins on a net. On the test layout
with 42 clusters, 630 open spare pins (every open output and the antenna
pins) first showed none, so the script joins each open spare pin to a net of
its own for its run. All 2,184 spare pins then had access points.

The script fails, and writes neither file, on a missing input, a line that it
cannot read, or a section that it cannot fill. It was seen to fail on a copy
of the test layout's DEF without ``spare_05_xor2_0`` (``the access report
lists spare_05_xor2_0, which the DEF holds as no spare cell``) and on an
access report cut after 1,500 lines (``does not end with its end line``).

Results
-------

These are the results on the final stage of the current layout, with its
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - Pass. The chains hold 1,060 or 1,061 flops, 8,482 in all, with the
       lockup latch on chain 0, and every pattern came out intact.
   * - control outputs
     - Pass in WIDE and PREC. 4 of the 9 result words carried unknown data,
       all from the unwritten sine table.
   * - clock trees
     - Pass, with the figures below.
   * - layout rules
     - Pass. The layout has no TopMetal2 shape.

.. list-table:: Clock trees at the slow corner
   :header-rows: 1

   * - mode
     - tree
     - sinks
     - least
     - greatest
     - mean
     - skew
   * - WIDE
     - core
     - 8,216
     - 1.393 ns
     - 1.927 ns
     - 1.760 ns
     - 0.534 ns
   * - PREC
     - core
     - 8,216
     - 1.373 ns
     - 1.907 ns
     - 1.741 ns
     - 0.534 ns
   * - WIDE, PREC
     - fabric
     - 274
     - 0.791 ns
     - 1.138 ns
     - 1.113 ns
     - 0.347 ns
   * - SHIFT
     - core
     - 8,216
     - 1.129 ns
     - 1.663 ns
     - 1.497 ns
     - 0.534 ns
   * - SHIFT
     - fabric
     - 274
     - 1.165 ns
     - 1.512 ns
     - 1.487 ns
     - 0.347 ns

The mean core insertion in WIDE is 0.020 ns above that in PREC at the slow
corner. At the fast corner the core tree's insertion is 0.619 to 0.858 ns
in WIDE, with a skew of 0.239 ns.

Limits
------

- The simulations run without delays, so they show neither hold races along
  a chain nor glitches. Shift timing is for the sign-off's timing in SHIFT.
- The control check drives the configuration link and frames only as far as
  listed above. It sees no result packet, since the biquad's coefficients
  keep their reset value of 0 and no period closes.
- The clock tree figures leave out the lockup latch and the clock entry's
  synchronizer flops, as stated above.
- The own checks take a spare cell by its name alone. They do not check
  what a cluster holds, how its inputs are tied, or which tree clocks a
  spare flop against the flops around it.
- The ECO readiness record counts tracks on Metal2 and Metal3 only, leaves
  cell pins and SRAM obstructions out of the blocking shapes, and extends
  every routed wire by half its width at both ends. Its power section
  shares a tree cell's power by the count of sinks below it, not by their
  load.
