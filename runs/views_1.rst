One set of timing views
=======================

Run views_1, commit c256166: synthesis through the final layout, then the
sign-off's slack, electrical and clock checks (``signoff run --only
slack,electrical,clocks``: PARTIAL, all three passed).

What changed
------------

The sign-off's timing sessions read the flow platform's standard-cell
Liberty (revision 0.1.3) and the kit's SRAM Liberty. (For the 512x64 SRAM
they read the platform's copy with its capacitance unit mended, which is then
equal in content to the kit's file.) The layout stages read the same files.
Synthesis alone read other views: the kit's standard-cell Liberty of
revision 0.1.4 and the kit's LEF. The two revisions differ in footprints,
conditions and capacitance ranges. Since commit c256166 one list,
``flow/pce/views.tcl``, gives synthesis, the equivalence job, every layout
stage and the hand-off their cell and SRAM views, at the slow, typical and
fast corners.

Before is run full_pass_1 (layout of commit e87ef2c), after is run views_1.

.. list-table:: Size
   :header-rows: 1

   * - figure
     - full_pass_1
     - views_1
   * - cells after synthesis
     - 31,914
     - 31,797
   * - without buffers and ties
     - 30,378
     - 30,093
   * - standard-cell area after synthesis
     - 632,484 um2
     - 632,324 um2

.. list-table:: Worst slack by mode and corner (ns), the sign-off's extraction
   :header-rows: 1

   * - mode
     - corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - WIDE
     - slow
     - +1.104
     - +1.012
     - +0.272
     - +0.221
   * - WIDE
     - typ
     - +1.678
     - +1.675
     - +0.152
     - +0.154
   * - WIDE
     - fast
     - +2.009
     - +2.003
     - +0.051
     - +0.075
   * - PREC
     - slow
     - +2.344
     - +2.312
     - +0.272
     - +0.221
   * - PREC
     - typ
     - +2.919
     - +2.916
     - +0.152
     - +0.154
   * - PREC
     - fast
     - +3.250
     - +3.244
     - +0.051
     - +0.075
   * - SHIFT
     - slow
     - +5.751
     - +5.774
     - +0.289
     - +0.315
   * - SHIFT
     - typ
     - +6.637
     - +6.648
     - +0.167
     - +0.182
   * - SHIFT
     - fast
     - +7.108
     - +7.114
     - +0.076
     - +0.090
   * - CAPTURE
     - slow
     - +5.751
     - +5.774
     - +0.289
     - +0.315
   * - CAPTURE
     - typ
     - +6.637
     - +6.648
     - +0.167
     - +0.182
   * - CAPTURE
     - fast
     - +7.108
     - +7.114
     - +0.076
     - +0.090

Worst paths that moved
----------------------

- WIDE setup, slow corner: before, smp_valid into the capture flops
  (u_capture.frame_data[120], +1.104 ns); after, the biquad's coefficient
  operand into its product (u_detector.u_biquad.operand_coefficient[2] to
  product_low[30], +1.012 ns), with the lanes' multipliers close behind
  (+1.061 ns). The port path to the capture flops no longer leads.
- PREC setup, slow corner: smp_valid into the capture flops leads in both,
  +2.344 ns before and +2.312 ns after.
- Hold, fast corner: the capture flops into u_delay1's data inputs lead in
  both, +0.051 ns before and +0.075 ns after (u_capture.frame_data[106] to
  u_delay1.macro/A_DIN[42]).

The changes stay within 0.1 ns, as the two revisions' tables are close; the
leading setup path now comes from the logic that synthesis maps, not from a
port.
