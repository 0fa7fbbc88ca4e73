Full pass 1, signed off
=======================

The whole flow ran again from the frozen RTL (commit e1d405a, flow of commit
e87ef2c): synthesis, floorplan, scan, placement, clock trees, routing, fill
and the GDS merge, in about four minutes on eight threads. The sign-off then
ran every check on the final layout with ``--record``.

::

    PASS  slack        84 of 84 items passed
    PASS  clocks       26 of 26 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 247 of 27139 compare points rest on 20000 random cycles
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 2980 s
            note: density was not checked
    SIGNOFF PASS pce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack by mode at the slow and fast corners, in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - WIDE
     - +1.104
     - +2.010
     - +0.272
     - +0.051
   * - PREC
     - +2.344
     - +3.250
     - +0.272
     - +0.051
   * - SHIFT
     - +5.751
     - +7.108
     - +0.289
     - +0.076
   * - CAPTURE
     - +5.751
     - +7.108
     - +0.289
     - +0.076

The project's own checks passed on the same layout (``make own-checks``):
core tree insertion 1.407 to 1.913 ns with 0.505 ns of skew in WIDE at the
slow corner, 1.401 to 1.906 ns in PREC, a mean insertion 0.006 ns apart, and
the fabric tree 0.785 to 1.147 ns. All eight chains shifted their pattern
through 1060 or 1061 flops, no control output was unknown after reset, and
the GDS has no TopMetal2 shape. The clock-switch check found no phase of the
muxed clock under 4.17 ns on the final netlist, at the mux output and at the
tree root, in three seeds.

What this run did not check
---------------------------

- The static drop was taken with ideal supplies over all 81 TopMetal1 pin
  shapes of each net (0.07%). It was measured again at the assumed crossings
  of the chip's TopMetal2 straps in run ir_feed_points.
- The DRC ran without the kit's density rules, and the layout has no metal
  fill for them.
- The slow and fast parasitics are one extraction scaled by 1.12 and 0.88,
  because the kit ships only nominal extraction rules.
- 247 compare points of the RTL check rest on random cycles, not on a proof
  (the biquad's accumulator, a restructured multiply).
- The layout's slow and fast cell views come from the flow platform's copy
  of the kit's Liberty files (revision 0.1.3), while the sign-off reads the
  kit's own (0.1.4). The sign-off's figures above are the kit's.
