RTL freeze
==========

The RTL is frozen at commit e1d405a, the last commit that changed ``rtl/``.
The layout of the first clean full pass (full_pass_1) was built from it.

.. list-table::
   :header-rows: 1

   * - outline
     - value
   * - die
     - 2073.12 x 1292.76 um, 2.680 mm2, 1.604:1
   * - core
     - 2052.00 x 1270.08 um, 2.606 mm2
   * - utilization at the floorplan
     - 52.0% (cells and macros over the core)
   * - LANES
     - 4

From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message. The coverage and mutant checks
run in CI on every landing.
