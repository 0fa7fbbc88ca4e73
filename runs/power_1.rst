Power before clock gating (power_1)
===================================

This is the power of release 1.1's layout (commit c0ceaf8), split by unit, by
class and by register group, for the WIDE and the PREC workload. It decided
which groups get a clock gate (specification, Clock gating), and runs/power_2
repeats it on the gated layout.

The WIDE figures come from the sign-off run signoff_3 (``make signoff``, the
typical corner, test=workload_wide at clk_wide's 8.333 ns). The PREC figures
come from run power_prec_1_1: the same power check on the same layout, run
with ``signoff run signoff/pce_prec_power.toml --only power`` (test=
workload_prec in PREC at clk_prec's 12.207 ns). That configuration file was
written for release 1.2 and was copied into a clone of c0ceaf8 for this run.

::

  PASS  power        5 of 5 items passed, 141 s
  figures: power_mw=25.959
  total: 25.96 mW on the run test=workload_prec, mode PREC, corner typ_1p20V_25C

Method
------

``scripts/power/power_table.py`` reads a run's per-instance power file and
splits it by unit and by class. The clock-pin part of each register comes from
``scripts/power/flop_clock_power.tcl``, which repeats the run's power analysis
with the activity of every register pin but the clock set to 0 and the duty
kept. The data part is the register's total less that part. Clock tree,
combinational and SRAM figures are the power check's own. The class totals add
up to the run's power_mw within 0.001%.

``scripts/power/load_fractions.py`` binds ``tests/power/load_counter.sv`` into
the release 1.1 RTL, runs the locked testbench's two workloads, and counts the
cycles in which each group's load condition holds (core cycles, and fabric
cycles for the packer and queue groups). Groups that loaded every cycle in 1.1
are counted on the condition under which they change. ``scripts/power/
group_power.py`` totals each group's registers and gives the expected saving,
the group's clock-pin power times the share of cycles without a load.

By class
--------

.. list-table::
   :header-rows: 1

   * - class
     - WIDE mW
     - share
     - PREC mW
     - share
   * - clock tree (tree buffers, gates, the clock entry)
     - 12.059
     - 26.0%
     - 7.387
     - 28.5%
   * - flop clock pins
     - 25.353
     - 54.7%
     - 16.115
     - 62.1%
   * - flop data
     - 5.587
     - 12.1%
     - 1.601
     - 6.2%
   * - combinational
     - 2.865
     - 6.2%
     - 0.787
     - 3.0%
   * - SRAMs
     - 0.500
     - 1.1%
     - 0.068
     - 0.3%
   * - total
     - 46.365
     -
     - 25.959
     -

Four fifths of the power follows the clock, not the data.

By unit
-------

.. list-table::
   :header-rows: 1

   * - unit
     - registers and cells
     - WIDE mW
     - of it flop clock pins
     - PREC mW
   * - u_lanes
     - 4,824
     - 13.007
     - 7.689
     - 5.147
   * - u_config
     - 2,190
     - 11.064
     - 11.048
     - 7.680
   * - u_detector
     - 371
     - 1.832
     - 1.609
     - 1.144
   * - u_phase
     - 369
     - 1.692
     - 1.602
     - 1.105
   * - u_capture
     - 177
     - 0.798
     - 0.738
     - 0.513
   * - u_delay_line
     - 174
     - 0.763
     - 0.710
     - 0.484
   * - u_range
     - 136
     - 0.686
     - 0.684
     - 0.468
   * - u_queue
     - 138
     - 0.557
     - 0.542
     - 0.522
   * - u_packer
     - 92
     - 0.392
     - 0.375
     - 0.394
   * - u_parser
     - 71
     - 0.278
     - 0.273
     - 0.302
   * - SRAMs (six)
     - 6
     - 0.500
     -
     - 0.068
   * - clock tree buffers
     - 1,294
     - 11.764
     -
     - 7.206
   * - synthesized logic and repair buffers
     - 27,000
     - 2.865
     -
     - 0.787

The configuration unit draws a quarter of the block's power, nearly all of it
in the clock pins of registers that load once per configuration access. The
lanes split into the accumulator ring (2,016 flops, 7.80 mW in WIDE of which
4.29 mW clock pins, 2.25 mW in PREC), the retire chain (2,016 flops, 0.57 mW,
already gated) and 720 other flops (4.42 mW, 3.24 mW clock pins), mostly the
multiplier's pipeline stages, which load every cycle and have no load
condition. The ring stays a ring in this release, because slot-addressed
accumulators would need about 3,500 more cells than the fixed outline holds.
Its 7.8 mW is the next power step for a release with a larger outline.

By register group
-----------------

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - load condition in 1.1
     - load WIDE
     - load PREC
     - clock pins WIDE mW
     - saving WIDE mW
     - saving PREC mW
   * - configuration shadow banks
     - 402
     - ``write_wide``, ``write_prec``
     - 0.0006
     - 0.0001
     - 2.012
     - 2.011
     - 1.408
   * - configuration active banks
     - 402
     - ``commit_wide``, ``commit_prec``
     - 0.0001
     - 0.0000
     - 2.012
     - 2.012
     - 1.408
   * - read response words
     - 1,024
     - ``word_write`` at the word's index
     - 0.0001
     - 0.0000
     - 5.259
     - 5.259
     - 3.597
   * - read response entry
     - 64
     - ``STATE_PREPARE`` or ``response_write``
     - 0.0002
     - 0.0000
     - 0.329
     - 0.329
     - 0.225
   * - running bank outputs
     - 201
     - every cycle; changes on ``apply``, a mode change or RUN at 0
     - 0.317
     - 0.041
     - 0.981
     - 0.670
     - 0.675
   * - biquad sample
     - 18
     - ``sample_valid``
     - 0.056
     - 0.024
     - 0.072
     - 0.068
     - 0.047
   * - biquad operands
     - 43
     - ``slot[1]`` to ``slot[5]``
     - 0.279
     - 0.120
     - 0.179
     - 0.129
     - 0.112
   * - biquad products
     - 63
     - every cycle; changes after an operand load
     - 0.279
     - 0.120
     - 0.257
     - 0.185
     - 0.153
   * - biquad accumulator
     - 44
     - ``slot[2]`` to ``slot[7]``
     - 0.335
     - 0.144
     - 0.181
     - 0.121
     - 0.100
   * - biquad state
     - 84
     - ``clear`` or ``slot[8]``
     - 0.056
     - 0.024
     - 0.337
     - 0.318
     - 0.218
   * - detector period state
     - 47
     - ``restart``, RUN at 0, or a step when filled
     - 0.373
     - 0.064
     - 0.230
     - 0.144
     - 0.144
   * - detector closed-period header
     - 45
     - a step that closes a period
     - 0.001
     - 0.000
     - 0.224
     - 0.224
     - 0.151
   * - detector fill count
     - 10
     - ``restart`` or a step while not filled
     - 0.0005
     - 0.0010
     - 0.047
     - 0.047
     - 0.034
   * - phase table step
     - 30
     - ``stepping``
     - 0.055
     - 0.023
     - 0.139
     - 0.131
     - 0.091
   * - phase table address and write data
     - 41
     - ``rounding`` or ``request_serve``
     - 0.081
     - 0.027
     - 0.180
     - 0.165
     - 0.132
   * - phase table read word
     - 32
     - every cycle; changes after a table read
     - 0.081
     - 0.027
     - 0.129
     - 0.118
     - 0.083
   * - phase issue registers
     - 232
     - ``table_ready``
     - 0.055
     - 0.023
     - 0.987
     - 0.933
     - 0.642
   * - divider
     - 19
     - ``start`` or ``busy``
     - 0.012
     - 0.000
     - 0.093
     - 0.092
     - 0.066
   * - delay line read flops
     - 153
     - every cycle; changes after a read
     - 0.056
     - 0.024
     - 0.623
     - 0.588
     - 0.404
   * - delay line write pointer
     - 9
     - ``frame_take``
     - 0.056
     - 0.024
     - 0.036
     - 0.034
     - 0.023
   * - range hold counters
     - 128
     - ``capture_valid``
     - 0.056
     - 0.024
     - 0.644
     - 0.608
     - 0.429
   * - packer count
     - 9
     - ``load``
     - 0.092
     - 0.001
     - 0.037
     - 0.034
     - 0.038
   * - packer upper word
     - 32
     - ``load_lower``
     - 0.046
     - 0.001
     - 0.130
     - 0.124
     - 0.137
   * - packer header tag
     - 16
     - ``start``
     - 0.001
     - 0.000
     - 0.065
     - 0.065
     - 0.068
   * - queue read data
     - 64
     - every cycle; changes after a fetch
     - 0.046
     - 0.001
     - 0.263
     - 0.251
     - 0.275
   * - all groups
     - 3,212
     -
     -
     -
     - 15.448
     - 14.661
     - 10.659

The load fractions of the running bank and the detector's period state are
high because their conditions hold while RUN is 0, which is the first 51 us of
the 165 us WIDE workload.

Decision
--------

Every group in the table is gated except the biquad's products, whose change
no registered strobe marks (a restart in an operand-load cycle clears the
slot register). That leaves 3,149 flops and an expected saving of 14.5 mW in
WIDE and 10.5 mW in PREC from the flops' clock pins alone, before the tree
buffers that stop below each gate and the gates' own power. Against the
targets this gives about 31.9 mW in WIDE (goal 32.0 mW) and 15.5 mW in PREC
(59% of 25.96 mW, goal 65%), so the tree's share decides the WIDE margin.

Not covered: the expected savings assume that a gated flop's clock pin draws
nothing while its gate is closed, and leave out the enable logic's own
switching. The load fractions are counted in the RTL at zero delay.

Reproduce
---------

::

  python3 scripts/power/power_table.py RUN --out wide.rst         # RUN: the sign-off run folder
  python3 scripts/power/load_fractions.py --out load_fractions.rst    # on the release 1.1 RTL
  python3 scripts/power/group_power.py wide_flops.tsv --fractions load_fractions.rst --workload 0
