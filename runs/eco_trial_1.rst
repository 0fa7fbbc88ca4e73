Run eco_trial_1: a metal-only trial change on release 1.3
=========================================================

This run tries the metal-only change stage (``make metal-eco``,
``doc/metal_eco.rst``) on a copy of release 1.3's final layout, with the kind
of change that release 1.4 will make: the revision byte raised to 0x02 and one
spare gate wired into a register's fan-in. It is a trial. Nothing of it is
released, and release 1.3's layout is left as it was.

The stage was first run on release 1.2's final layout with a stand-in change,
since 1.2 has no spare cells, and then on a layout of the spare-cell flow
built before the release, whose figures the sections on the change, the
stage and the held nets give. The result that counts is the run on the
release's own final layout, the DEF of run signoff_5 (section "On the release
layout"), with the stage of commit 43301f4, in a clone of the release commit
with that stage added. The stage at the head of the repository (commit
d1bbc1d, which takes the layout tool's own steps from hooks) wrote the same
DEF, GDS and netlist from that base, byte for byte.

Base before the release
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - base
     - a final DEF of the spare-cell flow built before the release (the
       flow of the release without the gates moved to their flops' centre)
   * - SHA-256 of the base DEF
     - 0e068670b89f873df7d55bf552695c546eadfbd52141aabcdab8aaa9231d2a80
   * - components, nets
     - 124,848 and 40,305
   * - spare clusters
     - 91, with ``spare_26`` at (826.08, 404.46) um among them
   * - revision cells
     - eight pairs in one row at y = 642.60 um, bit 0 on its tie-high cell,
       bits 1 to 7 on their tie-low cells (ID low byte 0x01), each unused cell
       with a Via1 and Metal2 pad on a net of its own

The stage copies the base into its result folder as ``base.def`` and reads
only that copy. The sign-off's frozen check compares the result with the same
copy.

The change
----------

The change file is ``tests/cases/eco_trial.toml``: seven cuts and eight makes.

.. list-table::
   :header-rows: 1

   * - part
     - edit
   * - revision bit 0 to 0
     - ``_00241_`` moves from ``bit0_high/L_HI`` to ``bit0_low/L_LO``; the pad
       net of ``bit0_low`` is removed; ``bit0_high`` gets the new net
       ``u_config.u_revision.bit0_spare_high`` with a pad copied from
       ``bit1_high``
   * - revision bit 1 to 1
     - ``_00242_`` moves from ``bit1_low/L_LO`` to ``bit1_high/L_HI``; the pad
       net of ``bit1_high`` is removed; ``bit1_low`` gets the new net
       ``u_config.u_revision.bit1_spare_low`` with a pad copied from
       ``bit0_low``
   * - spare gate
     - ``spare_26_xor2`` goes in front of the D pin of
       ``u_config.u_wide_bank.active_max_period[17]``, 4.7 um from it: A takes
       the register's old D net ``_09136_``, B moves from ``spare_26_high`` to
       ``spare_26_low``, and X drives the new net ``spare_26_xor2_x`` to the
       register's D pin

With B held low the xor2 passes its A input, so by the gate's function the
register loads the same value as in release 1.3 and no port changes (no
equivalence check was run on it). The register's D path gains one
gate: at the slow corner in WIDE its setup slack goes from 3.42 to 3.25 ns,
timed on 1.3's extraction, in which the new net and the changed nets keep
their old parasitics. The change therefore shows the edits that a real fix
needs, a spare input taken off its tie, a tie moved and a register pin moved
to a spare's output, without changing what the block does.

Stage figures
-------------

From ``figures.txt`` of the result folder:

.. list-table::
   :header-rows: 1

   * - net
     - wire before (um)
     - wire after (um)
     - vias before
     - vias after
     - wiring parts kept
   * - ``_00241_`` (revision bit 0)
     - 436.44
     - 440.25
     - 10
     - 12
     - 17 of 19
   * - ``_00242_`` (revision bit 1)
     - 558.48
     - 557.40
     - 10
     - 10
     - 23 of 27
   * - ``spare_26_low``
     - 46.58
     - 45.62
     - 19
     - 20
     - 41 of 49
   * - ``spare_26_high``
     - 31.46
     - 31.46
     - 21
     - 20
     - 39 of 40
   * - ``_09136_``
     - 31.44
     - 35.16
     - 4
     - 4
     - 3 of 7
   * - ``spare_26_xor2_x`` (new)
     - 0
     - 3.19
     - 0
     - 2
     -
   * - two pad nets, removed
     - 0
     - 0
     - 2
     - 0
     -
   * - two pad nets, new
     - 0
     - 0
     - 0
     - 2
     -
   * - all changed nets
     - 1,104.40
     - 1,113.08
     - 66
     - 70
     - 123 of 144

Six nets were routed, two new nets took pads and two nets were removed: 8.68 um
of wire and 4 vias added. Every routed net was mended on the first attempt,
so the change drew anew only on Metal1, Via1, Metal2, Via2 and Metal3. The
routing session held 40,298 nets (710,457 shapes) as special wiring and took
8.5 s, and the whole stage, with the splice, the check session and the GDS
merge, took 38 s.

::

    metal_eco: held 40298 nets, 710457 shapes as special wiring
    metal_eco: routing 6 nets: _00241_ _00242_ spare_26_low spare_26_high _09136_ spare_26_xor2_x
    metal_eco: 0 nets routed from scratch, 6 mended
    metal_eco: self-test pass, 4 of 4 planted faults found
    metal_eco: hold check pass: cells, pins and all outside the nets equal, 40300 nets (supplies included) equal byte for byte, 8 changed, 2 removed
    metal_eco_check: 8 changed nets, 0 markers, 0 antenna violations, 0 wiring faults
    metal_eco: wiring parts of the changed nets kept 123 of 144; layers drawn anew: Metal1 Via1 Metal2 Via2 Metal3

A second run of the stage wrote a DEF and a netlist equal to the first, byte
for byte. An earlier version of the stage, which routed every changed net
from scratch, drew the same change on all nine layers from Metal1 to Metal5
and kept 41 of the 144 parts.

Held nets
---------

The stage's hold check compared the result with the base statement by
statement: every line outside the net sections (cells, fill, placements, pins,
rows, tracks) was equal, and all 40,300 other net statements, the clock trunks
and the clock entry's own nets among them, were equal byte for byte. Each of
the ten changed nets connects exactly the base's pins with the edits applied.
The sign-off's frozen check counts the same ten nets as rerouted, and no cell
added, removed, resized or moved.

The sign-off's closing notes (ECOs) warn that the ordinary ECO route moves
neighbours and clock trunks, whatever their wire type or dont_touch. On this
change it did not: the same edits routed by the plain recipe of those notes
(incremental global route, the touched nets' wires destroyed, detailed
route), once without and once with the four modes' timing, changed no other
net's statement either. The trial therefore does not show that hazard. The
stage holds the other nets by construction and checks that it did, so it does
not depend on the router leaving them alone.

Sign-off and other checks before the release
--------------------------------------------

``signoff/pce_eco_trial.toml``, each check run on its own:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - run folder
     - figures
   * - frozen (base_layers, pins, pin_order, outline)
     - PASS, 4 of 4 items
     - trial_frozen
     - nets_rerouted 10, cells added, removed, resized and moved 0
   * - routing
     - PASS, 6 of 6 items
     - trial_routing
     - wire length 2,449,500 um
   * - drc
     - PASS, 3 of 3 items, in 45 minutes
     - trial_drc
     - 862 rules of the kit's deck with the extra rules, no marker; the GDS
       equal to the DEF in wires and cells
   * - lvs
     - PASS, 12 of 12 items, in 12 minutes
     - trial_lvs
     - the kit's SRAMs as black boxes
   * - antenna, not asked of the trial
     - PASS, 1 of 1 items
     - trial_antenna
     - check_antennas on the whole block

``make entry-compare ENTRY_REFERENCE=build/eco_trial/base.def
ENTRY_LAYOUT=build/eco_trial/pce.def`` passed: rows, cells, own nets (18),
clock pins and other cells equal, and no count of other nets' wires inside the
entry's rows differs.

``make revision-check REVISION_NETLIST=build/eco_trial/pce.v REVISION_FLIP=
REVISION_EXPECT=0x50434502`` read the ID on the trial's netlist:

::

    revision: response 20030000 50434502 00000000
    revision: ID read 0x50434502, expected 0x50434502
    REVISION PASS

On the base's netlist the same check read 0x50434501, and on the trial's
netlist with 0x50434501 expected it failed.

On the release layout
---------------------

Release 1.3's final DEF (run signoff_5, SHA-256
992b02b5d9947d53b38665abbc7565493c95507ae6eb96afa7e33015f25b82bf, 125,632
components and 40,357 nets, equal to ``runs/base_1_3.sha256``) has the same
revision nets, the same spare cluster 26 and the same ``_09136_``, so the
same change file applies to it. The stage mended all six nets there too and
kept 129 of 147 wiring parts. It drew anew on Metal1 to Metal4 with Via1 to
Via3, since the new net ``spare_26_xor2_x`` took six vias there against two
on the first base. Each check ran with ``signoff/pce_eco_trial.toml`` and an
``--out`` of its own.

::

    metal_eco: held 40350 nets, 717949 shapes as special wiring
    metal_eco: 0 nets routed from scratch, 6 mended
    metal_eco: self-test pass, 4 of 4 planted faults found
    metal_eco: hold check pass: cells, pins and all outside the nets equal, 40352 nets (supplies included) equal byte for byte, 8 changed, 2 removed
    metal_eco_check: 8 changed nets, 0 markers, 0 antenna violations, 0 wiring faults
    metal_eco: nets routed 6, with pads 2, removed 2; wire added 5.30 um, vias added 14

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run folder
   * - stage, hold check
     - pass, 40,350 nets held, 5.30 um of wire and 14 vias added, 36 s
     - eco_trial
   * - frozen (base_layers, pins, pin_order, outline)
     - PASS, 4 of 4 items: base layers, pins, pin order and outline with 0
       changes; cells added, removed, resized and moved 0, nets rerouted 10
     - trial_frozen
   * - routing
     - PASS, 6 of 6 items, wire length 2,460,200 um
     - trial_routing
   * - drc
     - PASS, 3 of 3 items, in 42 minutes: 862 rules of the kit's deck, no
       marker (density rules not run); the GDS equal to the DEF in wires and
       cells
     - trial_drc
   * - lvs
     - PASS, 12 of 12 items, in 12 minutes (the kit's SRAMs as black boxes)
     - trial_lvs
   * - ``make entry-compare`` against the base
     - PASS: rows, cells, own nets (18), clock pins and other cells equal, and
       no count of other nets' wires inside the entry's rows differs
     -
   * - ``make entry-compare`` against release 1.1's final DEF
     - PASS, as for the release layout itself
     -
   * - ``make revision-check REVISION_FLIP= REVISION_EXPECT=0x50434502`` on
       the trial's netlist
     - ID read 0x50434502, REVISION PASS
     -

Stand-in on release 1.2
-----------------------

Release 1.2's final DEF (SHA-256 20a6ce17...b155176c) took the change of
``tests/cases/eco_standin.toml``: the SRAM byte-mask pin ``A_BM[19]`` of
``u_delay0.macro`` moved from its own tie-high cell to the neighbouring one,
and the antenna diode ``ANTENNA_4`` moved from
``u_lanes.u_retire.queue_write_data[38]`` to the output net of a lane register
nearby. Mending stopped the router: the old tie net's wire still covered the
SRAM pin, which then had no access point (DRT-0073). The two nets that had
lost a pin were routed from scratch and the other two mended, which passed.
The queue net, routed anew, broke the antenna rules once, and the router
bridged the violation with a jumper to a higher layer, adding no cell.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - nets routed, held
     - 4 (2 from scratch, 2 mended), and 39,615 nets (693,854 shapes)
   * - wire and vias of the routed nets
     - 1,075.59 to 1,073.41 um, 26 to 31 vias
   * - routing session, whole stage
     - 14.2 s, 43 s
   * - hold check
     - pass, 39,617 statements equal
   * - frozen, run standin_frozen
     - PASS, nets_rerouted 4
   * - routing, run standin_routing
     - PASS, 6 of 6 items
   * - lvs, run standin_lvs
     - PASS, 12 of 12 items, in 11 minutes
   * - entry-compare against the base
     - PASS

The stage's own checks were each seen to fail once:

- The hold check plants four faults in a copy of the result at every run (a
  moved wire, a lost connection, a moved cell, a moved pin) and requires each
  to be found.
- The check session was given the stand-in's result with the lane
  register's net moved 0.96 um east: it found 24 markers of the router's
  checker and 25 wiring faults, and the stage stopped.
- It was given the trial's result with a 2.4 um Metal3 stub added to
  ``_09136_``: the router's checker found nothing there, the wiring check
  found ``DeadEnd _09136_ Metal3 (839.04, 404.04)``, and the stage stopped.

What failed or was not checked
------------------------------

- No check of the trial failed.
- Slack and electrical limits of the sign-off were not run on the trial,
  and neither were equivalence or the gate-level benches. The setup figure
  above is from the base's extraction.
- The spare antenna diodes were not needed, so the stage's path that wires
  one to a net that still breaks the rules after the router's bridges has
  not run on a real layout.
- All revision cells stand in one orientation, so a pad was never copied
  between mirrored cells.
- The revision bits' nets were mended on Metal1 to Metal3 with Via1 and
  Via2. The specification's Revision section describes a change of Metal2
  alone; the router does not keep to that, and the stage does not ask it to.
- The third attempt, every changed net routed from scratch after a failed
  second attempt, has not been needed. Routing from scratch ran in an
  earlier version of the stage, on both layouts.
- The net names ``_00241_``, ``_00242_`` and ``_09136_`` come from
  synthesis, so a base synthesized again needs the change file read again
  from it.
- The revision bits' nets on the release layout were mended on Metal1 to
  Metal4.
- The stage's check session runs the router's checker only over each changed
  net's area; the sign-off's routing and drc checks cover the whole block.
- DRC ran without the kit's density rules, as at every release.
