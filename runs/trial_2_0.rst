Run trial_2_0: a trial metal-only change, not released
======================================================

The trial shows that a change can still be made from the spares after
release 2.0's fold of release 1.4's clear. A write of SPACING_COUNT (the
existing address 0x0005) now also restarts the lanes' packet sequence number
(``u_lanes.u_retire.sequence_number``, 16 bits), and the revision byte moves
from 0x10 to 0x11. The change is drawn by the metal-only stage on a copy of a
final layout, and no cell is added, removed, resized or moved.

The change was drawn on a copy of release 2.0's base, the final layout that
release 2.0's sign-off runs on (DEF SHA-256 59b6a2a5...d7655f, 100 clusters
with two mux2 each). An earlier run of the same change on this tree's layout
of commit 125af08, which still had release 1.3's spare mix, is kept at the
end for comparison.

The register
------------

The register is the 16-bit register where the chooser's capacity is least
(run capacity_1), among those that a clear through the D pins alone can
serve. A register behind a clock gate loads only while its gate is open, and
a register of the fabric clock would take the core's clear across a clock
domain, so both kinds were passed over, and so was the count itself. On
release 2.0's base the free-running core registers of 16 bits are
``request_address`` and ``sequence_number``, with 18 forms within 100 um
each. ``request_address`` feeds the clear's own decode, which leaves
``sequence_number`` (worst 43.7 um). On the earlier layout it was also the
one with the least capacity, 9 forms and a worst distance of 184.6 um.

.. list-table:: The trial's sources
   :header-rows: 1

   * - file
     - contents
   * - ``trial/rtl.patch``
     - ``pce_retire`` loads 0 into the sequence number when
       ``sequence_clear`` is high, which ``pce.sv`` joins to the config
       unit's ``spacing_clear`` through ``pce_lanes``; the revision constant
       and its cells go to 0x11, bit 0 on its high cell
   * - ``trial/model.patch``
     - the model's ID reads 0x50434511, and a SPACING_COUNT write sets the
       sequence to 0
   * - ``trial/change.toml``
     - the change file, written by ``make trial-change``
   * - ``signoff/pce_trial.toml``
     - the trial's sign-off configuration, with a ``[frozen]`` table and the
       goals of no cell added, removed, resized or moved and 58 rerouted nets

The model needed the change too, since the bench compares the ID with the
model's vectors. ``make trial-layout`` applies both patches to a copy and
regenerates the vectors there. The patched bench then passed on the patched
RTL (run trial_bench2, ``--only design,bench``: design 14 of 14, bench 18 of
18). With the RTL patch alone and the old vectors it failed in all 12 runs
(run trial_bench3), each on the ID::

    ERROR [1287.131 ns] config: packet 1 (expected packet 1, header 20220000) word 1: expected 50434510, seen 50434511

All 139 lines that the new vectors change are ID reads, and with the
revision part of the RTL patch alone the bench passed as well (run
trial_bench4, 18 of 18). The bench therefore does not see the sequence clear
itself.

The change
----------

The clear is taken from the base's own ``spacing_clear`` net, which the
chooser found as the source shared by the D cones of all 16 count bits
(``net9918``, the NOR3 behind the inverter that the count reads). The
equivalence check below confirms that it is the clear and that it is active
high. Two trunk buffers carry it to two group buffers of 8 bits each.

.. list-table:: Spares of the change (``make trial-change``)
   :header-rows: 1

   * - spares
     - cluster
     - distance (um)
     - use
   * - spare_32_buf, spare_41_buf
     - 32, 41
     - 107.5, 33.4
     - clear trunk, from points on the line from the source
   * - spare_48_buf, spare_50_buf
     - 48, 50
     - 42.0, 6.7
     - clear to bits 1 and 3 to 9, and to bits 0, 2 and 10 to 15
   * - spare_48_mux2_0, spare_50_mux2_0, spare_51_mux2_0, spare_50_mux2_1,
       spare_51_mux2_1, spare_48_mux2_1
     - 48, 50, 51
     - 8.2, 14.8, 23.8, 20.6, 28.6, 21.1
     - bits 0, 2, 11, 12, 13, 15
   * - inverter and NOR pairs in cluster 48
     - 48
     - 8.0 to 43.7
     - bits 1, 4, 5, 6
   * - inverter and NOR pairs in cluster 50
     - 50
     - 4.3 to 35.8
     - bits 7, 8, 9, 14
   * - inverter and NOR pairs in cluster 51
     - 51
     - 12.3 to 29.3
     - bits 3, 10
   * - ``u_config.u_revision.bit0_high``, ``bit0_low``
     -
     -
     - revision bit 0 to its high cell

The change holds 64 cuts and 94 makes on 58 nets and uses 30 spare cells.
Every bit cell and group buffer lies within 43.7 um of the flop or group it
serves, so the plan's 100 um is met. The trunk's first buffer lies 107.5 um
from its point on the line, which serves no flop. No spare had to be passed
over. The stage mended every net at its first attempt::

    metal_eco: 0 nets routed from scratch, 56 mended
    metal_eco: routed 56 nets in 6.972 s
    metal_eco: self-test pass, 4 of 4 planted faults found
    metal_eco: hold check pass: cells, pins and all outside the nets equal, 40447 nets (supplies included) equal byte for byte, 57 changed, 1 removed
    metal_eco_check: 57 changed nets, 0 markers, 0 antenna violations, 0 wiring faults
    metal_eco: nets routed 56, with pads 1, removed 1; wire added 1643.98 um, vias added 184
    metal_eco: wiring parts of the changed nets kept 328 of 605; layers drawn anew: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

Sign-off
--------

``make trial-signoff`` ran ``signoff run signoff/pce_trial.toml --only
frozen,equiv,rtl,routing,lvs`` on the change (run trial20_signoff), and DRC
ran on its own afterwards (run trial20_signoff_drc).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - frozen
     - PASS, 6 of 6 items; cells added, removed, resized and moved all 0,
       nets rerouted 58
   * - equiv
     - PASS, 6 of 6 items
   * - rtl
     - PASS, 7 of 7 items
   * - routing
     - PASS, 6 of 6 items, 0 router violations
   * - lvs
     - PASS, 12 of 12 items
   * - drc
     - PASS, 3 of 3 items; density was not checked, and the SRAMs are black
       boxes

The equivalence and rtl checks compare with scan_en held at 0 and leave out
scan_out. As in release 1.4, the rtl check notes that some compare points in
the biquad rest on 20,000 random cycles rather than a proof.
``make revision-check`` on the changed netlist read ``ID read 0x50434511,
expected 0x50434511`` (``REVISION PASS``).

Timing
------

The slack is the sign-off's own slack item on the trial configuration, with
its own extraction of the changed layout (``make trial-slack``, run
trial20_signoff_slack, 96 of 96 items), against the same item on the base
(run base20_signoff), in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup base
     - setup trial
     - hold base
     - hold trial
   * - WIDE
     - slow
     - +0.789
     - +0.789
     - +0.283
     - +0.270
   * - WIDE
     - typical
     - +1.581
     - +1.585
     - +0.167
     - +0.158
   * - WIDE
     - fast
     - +1.976
     - +1.978
     - +0.086
     - +0.084
   * - PREC
     - slow
     - +2.136
     - +2.142
     - +0.283
     - +0.270
   * - PREC
     - typical
     - +2.822
     - +2.825
     - +0.167
     - +0.158
   * - PREC
     - fast
     - +3.216
     - +3.218
     - +0.086
     - +0.084
   * - SHIFT
     - slow
     - +3.546
     - +3.546
     - +0.279
     - +0.270
   * - SHIFT
     - typical
     - +3.683
     - +3.683
     - +0.166
     - +0.158
   * - SHIFT
     - fast
     - +3.764
     - +3.764
     - +0.086
     - +0.084
   * - CAPTURE
     - slow
     - +3.546
     - +3.546
     - +0.279
     - +0.270
   * - CAPTURE
     - typical
     - +3.683
     - +3.683
     - +0.166
     - +0.158
   * - CAPTURE
     - fast
     - +3.764
     - +3.764
     - +0.086
     - +0.084

Setup moves by at most 5 ps and WIDE setup at the slow corner stays at
+0.789 ns, on a path outside the change. Hold falls by up to 13 ps on the
same scan paths as in the base, such as::

    hold/WIDE/slow_1p08V_125C 0.26967 ns (at least 0), u_lanes.g_lane[3].u_lane.g_slot[6].ring_value[33]$_DFF_P_/Q to u_lanes.g_lane[3].u_lane.g_slot[3].ring_value[32]$_DFF_P_/SCD

These paths hold no cell of the change. Why their hold moved was not traced.
The new wires' coupling in the new extraction is the likely cause. Every
slack stays positive.

Earlier run on release 1.3's spare mix
--------------------------------------

Before release 2.0's base existed, the same change ran on this tree's layout
of commit 125af08, with one mux2 in each of 91 clusters. Only 9 forms lay
within 100 um of the register, so 16 of its 32 cells lay farther, up to
184.6 um, and its group buffers lay 95.8 and 179.3 um from their groups. It
held 66 cuts and 98 makes on 64 nets.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cause and fix
   * - first
     - stopped after all three routing attempts, 2 violations
     - Metal1 spacing of ``spare_26_high`` and ``spare_43_high`` where each
       tie's Via1 to the next cell's input lies beside the buffer of its
       cluster; the two buffers were passed over (``TRIAL_AVOID``)
   * - second
     - routed by mending, 62 nets, 5,542 um of wire added
     - frozen, equiv, rtl, routing and lvs passed (run trial_signoff), and
       DRC passed 3 of 3 items (run trial_signoff_drc)

Its slack against that layout's own (run pce_slack), in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup base
     - setup trial
     - hold base
     - hold trial
   * - WIDE
     - slow
     - +0.833
     - +0.583
     - +0.297
     - +0.297
   * - WIDE
     - typical
     - +1.638
     - +1.638
     - +0.170
     - +0.171
   * - WIDE
     - fast
     - +1.998
     - +1.998
     - +0.081
     - +0.080
   * - PREC
     - slow
     - +2.237
     - +2.237
     - +0.297
     - +0.297
   * - PREC
     - typical
     - +2.878
     - +2.878
     - +0.170
     - +0.171
   * - PREC
     - fast
     - +3.238
     - +3.238
     - +0.081
     - +0.080
   * - SHIFT
     - slow
     - +3.551
     - +3.551
     - +0.276
     - +0.276
   * - SHIFT
     - typical
     - +3.686
     - +3.686
     - +0.163
     - +0.163
   * - SHIFT
     - fast
     - +3.765
     - +3.765
     - +0.081
     - +0.080
   * - CAPTURE
     - slow
     - +3.551
     - +3.551
     - +0.276
     - +0.276
   * - CAPTURE
     - typical
     - +3.686
     - +3.686
     - +0.163
     - +0.163
   * - CAPTURE
     - fast
     - +3.765
     - +3.765
     - +0.081
     - +0.080

WIDE setup at the slow corner fell by 250 ps there, on the change's own
path::

    setup/WIDE/slow_1p08V_125C 0.58281 ns (at least 0), u_reset.core_hold$_DFF_P_/Q to u_lanes.u_retire.sequence_number[14]$_DFF_PP0_/D

Bit 14 had gone to the mux2 of cluster 30, 161.5 um away, so its old D net
ran there and back.

What is open
------------

- The trial's sign-off ran the checks that the plan names. Power, the
  electrical checks and the switching record were not run on the change.
- The chooser's own pin-access rule sees Metal2 over a pin, not a tie's Via1
  beside it, which stopped the earlier run at two buffers.
- The bench does not exercise the sequence clear (runs trial_bench2 to
  trial_bench4), and no assertion or proof of it was written. The change's
  netlist is held to the patched RTL by the equivalence and rtl checks
  alone.
