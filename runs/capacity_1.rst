Run capacity_1: spare capacity for a register clear
==================================================

The spare chooser (``scripts/layout/choose_spares.py``) now serves any
register, not the spacing count alone. Its capacity mode asks, for each
register of a list, whether a 16-bit clear finds every cell it needs within
100 um of the flop that the cell serves. Each bit needs a mux2 with A0 on the
old D net and S on the clear, or an inverter form ahead of a NOR form. Two
buf_2 cells carry the clear to at most 8 bits each. Distance is Manhattan
from the cell's origin to the flop's origin, and for a buffer to the centre
of the flops of its group. A spare counts only when every signal pin has a
Metal2 track over it that no other net's Metal2 crosses, as in release 1.4.

Run the check with ``make spare-capacity`` (``CAPACITY_LAYOUT`` names the
layout), and write the list again with ``make spare-registers``.

The register list
-----------------

The list is ``scripts/layout/capacity_registers.toml``, written by the
chooser's ``pick`` mode. It holds the spacing count, and then for every unit
one register of exactly 16 bits, the most compact by flop span if there are
several, else the unit's widest register with its 16 lowest bits. The clock
entry is left out because its cells and wires must stay as in release 1.1,
and the reset unit because its flops are single-bit synchronizers and holds.

.. list-table:: Registers of the capacity check, picked on release 2.0's base
   :header-rows: 1

   * - unit
     - register
     - reason
   * - capture
     - ``u_capture.spacing_count``
     - the count that release 1.4's change clears
   * - capture
     - ``u_capture.frame_data[15:0]``
     - no 16-bit register, the widest (152 bits); it lies in the capture band
   * - config
     - ``u_config.request_address``
     - 16 bits, the most compact of 3 (79 um of flop span)
   * - delay line
     - ``u_delay_line.read_middle[15:0]``
     - no 16-bit register, the widest (64 bits)
   * - detector
     - ``u_detector.u_biquad.accumulator[15:0]``
     - no 16-bit register, the widest (44 bits)
   * - lanes
     - ``u_lanes.u_retire.sequence_number``
     - the unit's only 16-bit register
   * - packer
     - ``u_packer.header_tag``
     - the unit's only 16-bit register
   * - parser
     - ``u_parser.write_address``
     - 16 bits, the most compact of 2 (85 um)
   * - phase
     - ``u_phase.issue_sine``
     - 16 bits, the most compact of 2 (77 um)
   * - queue
     - ``u_queue.fab_queue_data[15:0]``
     - no 16-bit register, the widest (64 bits)
   * - range
     - ``u_range.g_channel[0].hold_count``
     - 16 bits, the most compact of 8 (103 um)

The most compact register depends on the placement. On this tree's earlier
layout the rule picked ``access_address``, ``cfg_address``,
``issue_cosine`` and ``g_channel[1].hold_count`` for the config, parser,
phase and range units instead.

Capacity on release 2.0's base
------------------------------

The base is the final layout that release 2.0's sign-off runs on (DEF
SHA-256 59b6a2a5...d7655f), with the new spare mix of 100 clusters with two mux2 each and
the route stage's keep-off over the spare pins::

    choose_spares: 1200 spare gates, 1200 with every signal pin reachable
    choose_spares: 9 of 11 registers met within 100 um, wrote build/base20/capacity.json
    choose_spares: least capacity: u_delay_line.read_middle (6 forms, worst 300.2 um)

.. list-table:: Capacity per register, release 2.0's base
   :header-rows: 1

   * - register
     - flop span (um)
     - forms within 100 um
     - worst bit (um)
     - worst buffer (um)
     - bits on two cells
     - clock
     - verdict
   * - spacing_count
     - 111
     - 18
     - 39.5
     - 38.4
     - 10
     - free
     - met
   * - frame_data
     - 104
     - 18
     - 46.6
     - 40.6
     - 10
     - free
     - met
   * - request_address
     - 79
     - 18
     - 52.2
     - 63.2
     - 11
     - free
     - met
   * - read_middle
     - 104
     - 6
     - 300.2
     - 307.7
     - 9
     - gated
     - not met
   * - accumulator
     - 185
     - 18
     - 129.0
     - 95.1
     - 10
     - gated
     - not met
   * - sequence_number
     - 97
     - 18
     - 43.7
     - 42.0
     - 10
     - free
     - met
   * - header_tag
     - 100
     - 36
     - 41.2
     - 46.2
     - 6
     - gated
     - met
   * - write_address
     - 85
     - 18
     - 40.1
     - 46.6
     - 10
     - free (fabric)
     - met
   * - issue_sine
     - 77
     - 24
     - 39.6
     - 37.2
     - 10
     - gated
     - met
   * - fab_queue_data
     - 98
     - 30
     - 51.2
     - 52.8
     - 10
     - gated
     - met
   * - hold_count
     - 103
     - 18
     - 39.2
     - 27.5
     - 10
     - gated
     - met

Two registers are not met. The 16 low bits of the delay line's
``read_middle`` lie between the delay SRAMs, where only 6 forms are within
100 um, so the nearest cells for the rest are 300 um away. The biquad's
accumulator spans 185 um, and its farthest bits lie 129 um from a free form.
The spacing count, which took cells up to 245 um away in release 1.4, now
finds every cell within 40 um.

Capacity on release 1.3's spare mix
-----------------------------------

Before the new spares, the check ran on this tree's own layout (``make final``, commit 125af08),
which still has release 1.3's spare mix of 91 clusters with one mux2 each::

    choose_spares: 1001 spare gates, 908 with every signal pin reachable
    choose_spares: 0 of 11 registers met within 100 um
    choose_spares: least capacity: u_range.g_channel[1].hold_count (4 forms, worst 203.3 um)

That run used the list as the rule picked it on that layout.

.. list-table:: Capacity per register, layout of commit 125af08
   :header-rows: 1

   * - register
     - flop span (um)
     - forms within 100 um
     - worst bit (um)
     - worst buffer (um)
     - bits on two cells
     - clock
   * - spacing_count
     - 172
     - 13
     - 146.0
     - 113.9
     - 13
     - free
   * - frame_data
     - 275
     - 12
     - 203.5
     - 67.9
     - 14
     - free
   * - access_address
     - 132
     - 9
     - 181.3
     - 86.4
     - 11
     - free
   * - read_middle
     - 246
     - 10
     - 258.3
     - 128.3
     - 14
     - gated
   * - accumulator
     - 162
     - 10
     - 180.6
     - 214.1
     - 11
     - gated
   * - sequence_number
     - 148
     - 9
     - 184.6
     - 66.7
     - 12
     - free
   * - header_tag
     - 128
     - 8
     - 243.9
     - 76.4
     - 13
     - gated
   * - cfg_address
     - 128
     - 5
     - 219.2
     - 137.0
     - 11
     - free (fabric)
   * - issue_cosine
     - 282
     - 14
     - 154.1
     - 106.6
     - 12
     - gated
   * - fab_queue_data
     - 110
     - 7
     - 240.1
     - 99.8
     - 13
     - gated
   * - hold_count
     - 164
     - 4
     - 203.3
     - 176.1
     - 13
     - gated

No register is met. Every register needs at least 16 forms, and with one
mux2 and a few inverter and NOR pairs in a cluster no flop has that many
within 100 um. The worst distance is the one that the least-worst assignment
reaches, so it is the best that this layout allows.

A gated register loads only on the cycles of its clock gate, so a clear
through its D pins alone acts only on those cycles. The clock column gives
the gate above the register's flops.

What is weak
------------

- The forms are counted cluster by cluster, and a pair must lie in one
  cluster. A pair spread over two clusters is not offered.
- The decode and the trunk from the clear's source are not part of the
  check, since they depend on where the clear comes from.
- The pin-access rule is the chooser's own Metal2 test. It does not see a
  tie's Via1 next to a pin, which stopped a trial change on the earlier
  layout at two buffers (run trial_2_0).
- A clear through the D pins of a gated register acts only on its gate's
  cycles. The check counts cells alone and does not add the gate's enable.
