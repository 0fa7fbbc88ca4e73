Power after clock gating (power_2)
==================================

This repeats runs/power_1 on the gated layout of release 1.2, built from a
clean clone of commit 9b066e0 with an empty build folder. The WIDE figures
come from that clone's sign-off run signoff_4 (``make signoff
SIGNOFF_FLAGS=--record``), the PREC figures from run power_prec_1_2
(``signoff run signoff/pce_prec_power.toml --only power``) on the same layout.
The tables are made by the same scripts as in power_1.

::

  PASS  power        5 of 5 items passed            (signoff_4)
  figures: power_mw=27.331
  PASS  power        5 of 5 items passed, 176 s     (power_prec_1_2)
  figures: power_mw=12.218

Against the targets
-------------------

.. list-table::
   :header-rows: 1

   * - workload
     - release 1.1
     - release 1.2
     - change
     - target
   * - WIDE (power_mw, typical corner)
     - 46.365 mW
     - 27.331 mW
     - −19.03 mW, −41%
     - 32.0 mW at most: met
   * - PREC (same check, PREC at 12.207 ns)
     - 25.959 mW
     - 12.218 mW
     - −13.74 mW, −53%
     - 65% of 1.1 (16.87 mW) at most: 47.1%, met

By class
--------

.. list-table::
   :header-rows: 1

   * - class
     - WIDE 1.1
     - WIDE 1.2
     - PREC 1.1
     - PREC 1.2
   * - clock tree (tree buffers, gates, the clock entry)
     - 12.059
     - 7.617
     - 7.387
     - 4.185
   * - flop clock pins
     - 25.353
     - 10.882
     - 16.115
     - 5.612
   * - flop data
     - 5.587
     - 5.537
     - 1.601
     - 1.583
   * - combinational
     - 2.865
     - 2.794
     - 0.787
     - 0.769
   * - SRAMs
     - 0.500
     - 0.502
     - 0.068
     - 0.069
   * - total (mW)
     - 46.365
     - 27.331
     - 25.959
     - 12.218

The flops' clock pins gave 14.5 mW in WIDE, as power_1 expected, and the
tree gave another 4.4 mW: the buffers below each gate stop with it, and the
tree's buffers went from 1,294 (11.76 mW) to 1,514 (7.16 mW), more cells but
most of them quiet. The 151 gates (72 of the lanes, 79 new) draw 0.38 mW,
against 0.21 mW for the 72 of release 1.1. Data, combinational and SRAM power stay within 0.07 mW of 1.1's, since the
function did not change.

By unit
-------

.. list-table::
   :header-rows: 1

   * - unit
     - WIDE 1.1 mW
     - WIDE 1.2 mW
     - PREC 1.1 mW
     - PREC 1.2 mW
   * - u_lanes
     - 13.007
     - 12.929
     - 5.147
     - 5.126
   * - u_config
     - 11.064
     - 0.888
     - 7.680
     - 0.434
   * - u_detector
     - 1.832
     - 0.817
     - 1.144
     - 0.355
   * - u_phase
     - 1.692
     - 0.280
     - 1.105
     - 0.105
   * - u_capture
     - 0.798
     - 0.802
     - 0.513
     - 0.516
   * - u_delay_line
     - 0.763
     - 0.156
     - 0.484
     - 0.064
   * - u_range
     - 0.686
     - 0.083
     - 0.468
     - 0.042
   * - u_queue
     - 0.557
     - 0.310
     - 0.522
     - 0.249
   * - u_packer
     - 0.392
     - 0.176
     - 0.394
     - 0.155
   * - u_parser
     - 0.278
     - 0.279
     - 0.302
     - 0.303
   * - clock tree buffers
     - 11.764
     - 7.162
     - 7.206
     - 3.904

The lanes are now almost half the block in WIDE. Their accumulator ring
(7.8 mW in 1.1) stays a ring in this release.

By register group
-----------------

Clock-pin power of each group's flops, against the saving that power_1
expected from the load fractions.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - WIDE 1.1 mW
     - WIDE 1.2 mW
     - saved
     - expected
     - PREC 1.1 mW
     - PREC 1.2 mW
   * - configuration shadow banks
     - 402
     - 2.012
     - 0.006
     - 2.006
     - 2.011
     - 1.408
     - 0.001
   * - configuration active banks
     - 402
     - 2.012
     - 0.005
     - 2.007
     - 2.012
     - 1.408
     - 0.001
   * - read response words
     - 1,024
     - 5.259
     - 0.001
     - 5.258
     - 5.259
     - 3.597
     - 0.001
   * - read response entry
     - 64
     - 0.329
     - 0.000
     - 0.329
     - 0.329
     - 0.225
     - 0.000
   * - running bank outputs
     - 201
     - 0.981
     - 0.312
     - 0.669
     - 0.670
     - 0.703
     - 0.029
   * - biquad sample
     - 18
     - 0.072
     - 0.004
     - 0.068
     - 0.068
     - 0.048
     - 0.001
   * - biquad operands
     - 43
     - 0.179
     - 0.050
     - 0.129
     - 0.129
     - 0.127
     - 0.015
   * - biquad products (not gated)
     - 63
     - 0.257
     - 0.257
     - 0.000
     - 0
     - 0.174
     - 0.174
   * - biquad accumulator
     - 44
     - 0.181
     - 0.061
     - 0.120
     - 0.121
     - 0.117
     - 0.017
   * - biquad state
     - 84
     - 0.337
     - 0.019
     - 0.318
     - 0.318
     - 0.223
     - 0.005
   * - detector period state
     - 47
     - 0.230
     - 0.086
     - 0.144
     - 0.144
     - 0.153
     - 0.010
   * - detector closed-period header
     - 45
     - 0.224
     - 0.000
     - 0.224
     - 0.224
     - 0.151
     - 0.000
   * - detector fill count
     - 10
     - 0.047
     - 0.000
     - 0.047
     - 0.047
     - 0.034
     - 0.000
   * - phase table step
     - 30
     - 0.139
     - 0.008
     - 0.131
     - 0.131
     - 0.093
     - 0.002
   * - phase table address and write data
     - 41
     - 0.180
     - 0.015
     - 0.165
     - 0.165
     - 0.135
     - 0.004
   * - phase table read word
     - 32
     - 0.129
     - 0.010
     - 0.119
     - 0.118
     - 0.085
     - 0.002
   * - phase issue registers
     - 232
     - 0.987
     - 0.055
     - 0.932
     - 0.933
     - 0.657
     - 0.015
   * - divider
     - 19
     - 0.093
     - 0.001
     - 0.092
     - 0.092
     - 0.066
     - 0.000
   * - delay line read flops
     - 153
     - 0.623
     - 0.035
     - 0.588
     - 0.588
     - 0.414
     - 0.010
   * - delay line write pointer
     - 9
     - 0.036
     - 0.002
     - 0.034
     - 0.034
     - 0.024
     - 0.001
   * - range hold counters
     - 128
     - 0.644
     - 0.036
     - 0.608
     - 0.608
     - 0.440
     - 0.011
   * - packer count
     - 9
     - 0.037
     - 0.003
     - 0.034
     - 0.034
     - 0.038
     - 0.000
   * - packer upper word
     - 32
     - 0.130
     - 0.006
     - 0.124
     - 0.124
     - 0.137
     - 0.000
   * - packer header tag
     - 16
     - 0.065
     - 0.000
     - 0.065
     - 0.065
     - 0.068
     - 0.000
   * - queue read data
     - 64
     - 0.263
     - 0.012
     - 0.251
     - 0.251
     - 0.275
     - 0.000
   * - all groups
     - 3,212
     - 15.448
     - 0.984
     - 14.464
     - 14.476
     - 10.801
     - 0.299

Each group saved what its load fraction predicted, within 1 uW. A gated
flop's clock pin draws power only in the cycles its gate is open, so the
group's remaining power is its 1.1 power times its load fraction.

Not covered: the activity comes from a run without cell delays, so glitch
power is left out, as the sign-off's note says; the load fractions are
those of the locked workloads, whose first 51 us have RUN at 0.

Reproduce
---------

::

  python3 scripts/power/power_table.py build/signoff/pce --out wide.rst
  python3 scripts/power/power_table.py build/power_prec --out prec.rst
  python3 scripts/power/group_power.py wide_flops.tsv --out groups_wide.rst
