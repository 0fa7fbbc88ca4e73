Static drop at the chip's strap crossings
=========================================

The first full sign-off fed each supply over all of its TopMetal1 pin
shapes, which shows little. The grid is meant to be fed where the chip's
TopMetal2 straps cross the block's TopMetal1 straps. The chip's straps are
assumed horizontal, 200 um apart for each net and interleaved (VDD at
50 um + 200 um steps, VSS at 150 um + 200 um steps). scripts/power_sources.py
writes those crossings from the final DEF, 189 points for VDD and 162 for
VSS, into signoff/pce_power.toml, and the sign-off's rebuilt check holds that
file to the one built from the layout.

::

    PASS  rebuilt      1 of 1 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 189 points of power.sources; VSS at the 162 points of power.sources

.. list-table::
   :header-rows: 1

   * - feed
     - worst drop
   * - every TopMetal1 pin shape (full_pass_1)
     - 0.89 mV, 0.074%
   * - strap crossings (this run)
     - 1.08 mV, 0.090%

Both are far inside the specification's 3% per rail, at 46.7 mW in the WIDE
workload. The drop of the chip's own TopMetal2 grid comes on top and is the
chip's to budget.
