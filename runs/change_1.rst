Run change_1: the metal-only change of release 1.4
==================================================

Release 1.4 makes a write to SPACING_COUNT (address 0x0005) clear the capture
unit's drop count and raises the revision byte to 0x02. The logic comes from
spare cells of release 1.3 alone, wired by the metal-only change stage on a
copy of 1.3's final DEF (SHA-256 992b02b5...2b82bf, as in
``runs/base_1_3.sha256``). No cell is added, removed, moved or resized.

The change file is ``eco/change.toml``, written by
``scripts/layout/choose_spares.py`` from the base DEF and the cells' LEF. Six
runs of the stage were needed: the first three stopped in routing, the fourth
routed a wrong decode, the fifth broke the fanout limit, and the sixth
(change_6) is the one recorded here. The run folders below are those of the
build folder.

The logic to add
----------------

The reference netlist was synthesized by the normal synthesis rule from a
copy of the sources with ``eco/rtl.patch`` applied: 31,753 cells against
1.3's 31,731. ``scripts/layout/netlist_difference.py`` then compared every
register input, output port and macro input of 1.3's synthesized netlist
with the reference (run difference). Registers are matched by name. The
logic in front of them is compared by structure first, then by random
vectors, then exactly by decision diagrams.

.. list-table:: Points of 1.3 against the reference (run difference)
   :header-rows: 1

   * - verdict
     - points
   * - equal by structure
     - 13,851
   * - equal by decision diagram
     - 4,512
   * - different
     - 79
   * - other leaves, no diagram within 50,000 nodes
     - 1
   * - undecided, equal in 1,024 random vectors
     - 440
   * - all
     - 18,883

The 80 points that differ are the D pins of ``u_capture.spacing_count[15:0]``
and bits 0 and 1 of the 32 read response words
(``u_config.u_response.g_word[*].word_value[1:0]``), whose leaves differ only
in the revision cells (``bit0_high/L_HI`` against ``bit0_low/L_LO`` and
``bit1_low/L_LO`` against ``bit1_high/L_HI``). The 440 undecided points are
lane, biquad, phase and packer registers whose cones the diagrams could not
hold; the sign-off's equivalence check below covers them. The script fails
when the count differs from ``--expect``: comparing 1.3's netlist with itself
under ``--expect 80`` gave 0 points and exit 1, and the change of run
change_4 against the reference gave all 16 count bits as different.

For each count bit the script names the reference's cone in the final
netlist. The reference's clear reads the same address and state terms as
1.3's register writes, so the change reuses these nets of 1.3's final
netlist:

.. list-table:: Nets of 1.3 that the change reuses
   :header-rows: 1

   * - net
     - driver in 1.3's final netlist
     - meaning
   * - ``_02027_``
     - NAND2 ``_25091_`` of ``_02024_`` (DECODE state, request_write, no
       core_hold) and ``_01412_`` (not access_sine)
     - register_write, inverted; it also feeds the RANGE_HOLD write
   * - ``_02045_``
     - NAND2 ``_25109_`` of two NOR4 of request_address[15:8]
     - address bits 15:8 not all 0
   * - ``_02034_``
     - NAND3 ``_25098_`` of NOR2(bits 7, 6) and bits 5 and 4 inverted
     - address bits 7:4 not all 0
   * - ``u_config.request_address[3:0]``
     - the request address register
     - address bits 3:0
   * - ``net7011``
     - ``rebuffer7019``, capture_valid behind two inverters and two buffers
     - capture_valid; it already feeds the count's increment
   * - ``_00108_``
     - Q of ``u_capture.spacing_ready$_DFFE_PP1P_``
     - spacing_ready inverted (the register resets to 0 for a ready of 1)
   * - ``_10722_`` to ``_10752_``
     - the D nets of the 16 count registers
     - 1.3's next count (increment and saturation)

The chosen logic
----------------

The clear is decoded next to the configuration unit, in clusters 29 and 30,
from gates of two inputs. The a21oi serves as a NOR2 with A2 on its high tie.

.. list-table::
   :header-rows: 1

   * - net
     - gate
     - function
   * - ``spare_30_nand2_0_y``
     - NAND2 of request_address[2] and [0]
     - bits 2 and 0 not both 1
   * - ``spare_30_nor2_0_y``
     - NOR2 of the above and request_address[1]
     - bits 2:0 are 101
   * - ``spare_29_a21oi_y``
     - NOR2 of ``_02027_`` and ``_02045_``
     - register_write and bits 15:8 zero
   * - ``spare_29_nor2_0_y``
     - NOR2 of ``_02034_`` and request_address[3]
     - bits 7:3 zero
   * - ``spare_29_nand2_0_y``
     - NAND2 of the two above
     - not (write and bits 15:3 zero)
   * - ``spare_30_inv_0_y``
     - inverter of ``spare_30_nor2_0_y``
     - bits 2:0 are not 101
   * - ``spare_29_nor2_1_y``
     - NOR2 of the two above
     - spacing_clear

Four buf_2 stages carry the clear about 1,200 um west along the clusters of
the row at y = 404 um and the next row south (clusters 29, 27, 26 and 09).
Two buf_2 cells then feed the bit clusters, each at most 8 loads: cluster
00's buffer for clusters 00 and 07, cluster 22's for clusters 08, 21 and 22.

Each count bit k loads ``clear ? 0 : old D``, bit 0 loads
``clear ? frame_dropped : old D``:

- mux2: A0 on the old D net, S on the clear, A1 left on its low tie (bits 4,
  8 and 10), or on frame_dropped for bit 0;
- an inverter of the old D net ahead of a NOR2 that takes the clear (bits 1,
  2, 3, 6, 7, 9, 13, 14 and 15);
- an o21ai with A2 and B1 on their ties as the inverter, ahead of an a21oi
  with A2 on its high tie that takes the clear on B1 (bits 5, 11 and 12).

frame_dropped is NAND2 of ``net7011`` and ``_00108_`` in cluster 21, inverted
by that cluster's second NAND2 with B on its high tie. The revision part is the
trial's (``tests/cases/eco_trial.toml``): bit 0 moves to its low cell and bit
1 to its high cell, and each cell left over takes a pad net of its own.

The change holds 87 cuts and 130 makes and uses 43 spare cells, a little
above the plan's 20 to 40 gates. No flop and no dlygate were needed, since
the sign-off found no hold miss, and no diode, since the stage's antenna
check found no violation.

Spares by type, cluster and distance
------------------------------------

Distance is Manhattan from the spare's origin to the origin of the cell it
serves, or to the centre of the decode's sources.

.. list-table::
   :header-rows: 1

   * - spare
     - type
     - cluster
     - distance (um)
     - use
   * - spare_30_nand2_0
     - nand2_1
     - 30
     - 95.4
     - address bits 2 and 0
   * - spare_30_nor2_0
     - nor2_1
     - 30
     - 1.9
     - address bits 2:0 are 101
   * - spare_29_a21oi
     - a21oi_1
     - 29
     - 92.5
     - write, bits 15:8 zero
   * - spare_29_nor2_0
     - nor2_1
     - 29
     - 94.4
     - bits 7:3 zero
   * - spare_29_nand2_0
     - nand2_1
     - 29
     - 2.9
     - not (write and bits 15:3 zero)
   * - spare_30_inv_0
     - inv_1
     - 30
     - 3.4
     - bits 2:0 are not 101
   * - spare_29_nor2_1
     - nor2_1
     - 29
     - 74.3
     - spacing_clear
   * - spare_29_buf, spare_27_buf, spare_26_buf, spare_09_buf
     - buf_2
     - 29, 27, 26, 09
     - 6.2, 46.3, 197.4, 85.7
     - clear trunk, from the points on the line every 350 um
   * - spare_00_buf, spare_22_buf
     - buf_2
     - 00, 22
     - 79.4, 101.2
     - clear to clusters 00 and 07, and to 08, 21 and 22
   * - spare_21_nand2_0, spare_21_nand2_1
     - nand2_1
     - 21
     - 61.8, 65.6
     - frame_dropped
   * - spare_21_mux2, spare_07_mux2, spare_00_mux2, spare_08_mux2
     - mux2_1
     - 21, 07, 00, 08
     - 49.8, 48.4, 118.3, 192.5
     - bits 0, 4, 8, 10
   * - spare_21_inv_0/nor2_0, spare_21_inv_1/nor2_1
     - inv_1, nor2_1
     - 21
     - 69.4, 65.5
     - bits 1, 2
   * - spare_22_inv_0/nor2_0
     - inv_1, nor2_1
     - 22
     - 150.7
     - bit 3
   * - spare_07_inv_1/nor2_1, spare_07_inv_0/nor2_0
     - inv_1, nor2_1
     - 07
     - 104.8, 88.3
     - bits 6, 7
   * - spare_08_inv_0/nor2_0, spare_08_inv_1/nor2_1
     - inv_1, nor2_1
     - 08
     - 220.4, 243.2
     - bits 9, 13
   * - spare_00_inv_1/nor2_1, spare_00_inv_0/nor2_0
     - inv_1, nor2_1
     - 00
     - 28.4, 27.0
     - bits 14, 15
   * - spare_07_o21ai/a21oi, spare_00_o21ai/a21oi, spare_08_o21ai/a21oi
     - o21ai_1, a21oi_1
     - 07, 00, 08
     - 113.3, 98.2, 220.7
     - bits 5, 11, 12

Findings against 1.3's spare mix:

- A cluster holds one mux2, so 12 of the 16 bits take two cells. With the
  NOR2, the a21oi and the inverters a cluster serves four bits.
- Only clusters 00, 07 and 21 lie in the west band near the count registers
  (x = 87 to 143 um, y = 110 to 397 um). Bits 9, 10, 12 and 13 went to
  cluster 08 at x = 244 um, 190 to 245 um from their registers, and bit 3
  to cluster 22.
- The stage holds every other net's wires, and 893 of the 1,547 spare cells
  have another net's Metal2 over them. A spare whose pin has no Metal2 track
  free of that wire cannot be reached once the pin leaves its tie, or, for an
  output, at all. Runs change_1 to change_3 stopped on four such pins (see
  below), and the script now passes over every spare with a signal pin
  without a free track. ``spare_25_buf`` is passed over by name, since its
  new wire ended within Metal1 spacing of the cluster's tie wire.

Stage runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cause and fix
   * - change_1
     - stopped, 3 violations after all three routing attempts
     - shorts of ``spare_21_low`` with net2140 and of ``spare_29_inv_0_y``
       with net672, each a held Metal2 wire over an o21ai whose A2 lost its
       shared access when A1 left the tie, and a Metal1 spacing violation at
       ``spare_25_buf``; those three were passed over
   * - change_2
     - stopped, 1 violation
     - ``spare_11_buf/X`` shorted with the held Metal2 of
       ``u_config.u_prec_bank.shadow_b0[12]``; passed over
   * - change_3
     - stopped, 1 violation
     - ``spare_24_buf/X`` shorted with net6145's held Metal2; the script then
       checked every signal pin for a free Metal2 track
   * - change_4
     - routed; the equivalence check failed on all 16 count registers
     - the decode's a21oi (``A1 & A2 | B1`` inverted) gave
       ``not (a2 and not a1) and a0`` instead of ``a2 and not a1 and a0``;
       the decode became NAND2 and NOR2 (run logic, points.txt)
   * - change_5
     - routed; equiv and rtl pass; fanout 12 on ``spare_07_buf/X``
     - the bit clusters are grouped under buffers of at most 8 loads (run
       timing5)
   * - change_6
     - routed by mending; every check below
     -

Stage figures
-------------

From ``figures.txt`` of run change_6:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - nets routed, with pads, removed
     - 87, 2, 2
   * - wire of the changed nets before and after
     - 3,765 um and 10,233 um (6,468 um added)
   * - vias before and after
     - 548 and 853 (305 added)
   * - wiring parts kept
     - 915 of 1,239
   * - layers drawn anew
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   * - held nets
     - 40,311 (716,857 shapes as special wiring)
   * - routing, whole stage
     - 6.3 s, 42 s on four threads

::

    metal_eco: 0 nets routed from scratch, 87 mended
    metal_eco: self-test pass, 4 of 4 planted faults found
    metal_eco: hold check pass: cells, pins and all outside the nets equal, 40313 nets (supplies included) equal byte for byte, 89 changed, 2 removed
    metal_eco_check: 89 changed nets, 0 markers, 0 antenna violations, 0 wiring faults

The longest new nets are the clear's trunk (297, 146, 603 and 609 um) and
the two group nets (197 and 337 um). The old D nets grew from 3 to 18 um to
up to 245 um where their bit went to cluster 08. A change of the revision
alone draws on Metal1 to Metal4 (run eco_trial_1); this change needs all five
routing layers for the trunk, so it renews every mask from Metal1 to Metal5.

Equivalence
-----------

A scratch sign-off configuration (a copy of the sign-off's own, with the
reference netlist as the synthesized one, the changed DEF and GDS, and a
design file that lists the patched RTL) ran ``--only equiv,rtl``.

.. list-table::
   :header-rows: 1

   * - check
     - run change_6 (run logic6)
     - run change_4 (run logic)
   * - equiv
     - PASS, 6 of 6 items
     - FAIL, 16 of 8,492 registers differ (spacing_count[15:0])
   * - rtl
     - PASS, 7 of 7 items
     - not finished (stopped after equiv failed)

The rtl check passed too (7 of 7 items), with the sign-off's note that 244
of 27,139 compare points, all in the biquad (such as
``u_detector.u_biquad.accumulator[43]``), rest on 20,000 random cycles
rather than a proof. Both checks compare with scan_en held at 0 and leave
out scan_out. The equivalence check failed once on a bad input of its own
kind, run change_4 above.

``make revision-check`` on the netlist of run change_6 read ID 0x50434502
(``REVISION PASS``), and ``make entry-compare`` with the stage's copy of the
base as reference found the clock entry's cells, pins and wires equal
(``entry_compare: PASS``).

Timing
------

The sign-off's timing group ran on the changed layout with its own
extraction (run timing6): parasitics, corners, slack (96 of 96 items),
electrical (37 of 37), clocks, sdc, constrained and exceptions all passed.
The worst slack of each mode and corner is release 1.3's within 3 ps, from
``scripts/slack_table.py`` on the two reports (1.3 from run signoff_5), in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup 1.3
     - setup 1.4
     - hold 1.3
     - hold 1.4
   * - WIDE
     - slow
     - +0.867
     - +0.864
     - +0.270
     - +0.270
   * - WIDE
     - typical
     - +1.653
     - +1.653
     - +0.150
     - +0.150
   * - WIDE
     - fast
     - +2.000
     - +2.000
     - +0.067
     - +0.067
   * - PREC
     - slow
     - +2.291
     - +2.290
     - +0.270
     - +0.270
   * - PREC
     - typical
     - +2.893
     - +2.893
     - +0.150
     - +0.150
   * - PREC
     - fast
     - +3.240
     - +3.240
     - +0.067
     - +0.067
   * - SHIFT
     - slow
     - +3.547
     - +3.547
     - +0.270
     - +0.270
   * - SHIFT
     - typical
     - +3.684
     - +3.684
     - +0.150
     - +0.150
   * - SHIFT
     - fast
     - +3.764
     - +3.764
     - +0.067
     - +0.067
   * - CAPTURE
     - slow
     - +3.547
     - +3.547
     - +0.270
     - +0.270
   * - CAPTURE
     - typical
     - +3.684
     - +3.684
     - +0.150
     - +0.150
   * - CAPTURE
     - fast
     - +3.764
     - +3.764
     - +0.067
     - +0.067

WIDE setup at the slow corner is 3 ps lower than in 1.3. Its worst path
was not traced, so it is not known whether the change's wires or the new
extraction moved it. The count's own paths were timed by the timer on the
same extractions, in WIDE, against 1.3's netlist and extraction:

.. list-table::
   :header-rows: 1

   * - paths to spacing_count[15:0]/D
     - 1.3
     - 1.4
   * - worst setup, slow corner
     - +3.22 ns (bit 15)
     - +2.16 ns (bit 13)
   * - worst hold, fast corner
     - +0.33 ns (bit 6)
     - +0.41 ns (bit 0)

The clear's path from ``u_reset.core_hold`` through the decode, the six
buffers and bit 10's mux2 arrives at 6.04 ns with +3.39 ns of slack at the
slow corner. On it the slew reaches 0.299 ns (``spare_26_buf/X``, 0.092 pF
of load) and the group buffer ``spare_22_buf`` drives 8 pins, the kit's
limit; the other buffer drives 8 as well. In run timing5 the single south
buffer drove 12 pins, and the electrical check failed in all twelve mode
and corner items (``fail fanout/WIDE/slow_1p08V_125C: 1 pins over; worst
spare_07_buf/X 12 (at most 8)``).

Layout checks
-------------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - run
     - figures
   * - frozen (base_layers, pins, pin_order, outline, layers TopVia1 and
       TopMetal1), start the stage's copy of the base
     - PASS, 6 of 6 items
     - frozen6
     - cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
       nets_rerouted 91
   * - routing
     - PASS, 6 of 6 items
     - routing6
     - wire length 2,466,700 um (2,449,500 um in the trial)
   * - antenna
     - PASS, 1 of 1 item
     - routing6
     - no violation; no spare diode was needed
   * - drc, lvs
     - PASS, drc 3 of 3 items in 47 minutes, lvs 12 of 12 items
     - decks6
     -

The 91 rerouted nets are the stage's 87 routed nets, its 2 pad nets and the
2 nets it removed. The DEF has no TopVia2 or TopMetal2, so the frozen layers
are TopVia1 and TopMetal1 alone. The sign-off's routing check notes that the
router's checker skips some LEF58_ENCLOSURE rules of the LEF.

What failed and what went unchecked
-----------------------------------

Failed on the way, and fixed by another spare or another decode as above:
the routing of runs change_1, change_2 and change_3, the equivalence check
of run change_4 and the fanout of run change_5.

Checks written for this change, each seen to fail on a bad input:

- ``netlist_difference.py --expect`` fails where the count of differing
  points is not the one given: 1.3's netlist against itself with
  ``--expect 80`` ended in ``FAIL 0 points differ, not 80`` and exit 1.
- ``choose_spares.py`` stops where a spare input is not on its cluster's
  tie: a copy of the base DEF with ``spare_29_a21oi A1`` taken off
  ``spare_29_high`` ended in ``FAIL spare_29_a21oi/A1 is on None, not on its
  cluster's tie`` and exit 1.

Not run or not checked:

- The sign-off's function group (bench, gatesim, coverage, mutants) was not
  run on the patched RTL or the changed netlist. The testbench's clear
  assertions in the RTL patch ran in no simulation here, and no simulation
  of a SPACING_COUNT write on the changed netlist was made; the change rests
  on the equivalence and rtl checks.
- The switching record, the clock-gating slack, hold-paths and the power
  and IR checks were not run on the changed layout.
- The netlist difference left 440 points undecided (lanes, biquad, phase
  and packer registers), equal in 1,024 random vectors only. Its
  ``--expect`` counts the points that differ and lists the undecided ones
  without failing on them. It names
  reference gates in the final netlist by structure alone, so terms that the
  reference rebuilt (the count's increment) show as new gates.
- The chooser's distances run between cell origins, not pins. Its free-track
  test looks only at vertical Metal2 wires over a pin; it does not see a
  pin reached only through Metal1, nor the Metal1 spacing case of
  ``spare_25_buf``, which it avoids by name.
- The bit placement is greedy: bits 9, 10, 12 and 13 sit 190 to 245 um from
  their registers in cluster 08, and trunk stage 3 stands 197 um off its
  ideal point in cluster 26.
- 43 spare cells exceed the plan's 20 to 40 gates by three.
- The 3 ps of WIDE setup at the slow corner were not traced to a path.
- DRC ran without the kit's density rules, and DRC and LVS took the three
  SRAMs as black boxes (run decks6).
