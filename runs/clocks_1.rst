Clocks on the trees, and the paths that each exception matches
==============================================================

Run clocks_1, on the layout of run duty_7 (built from the tree of commit 6888e8b with the entry's wires of
``flow/pce/entry.tcl`` at 24 and 48 sites) and on release 1.0's final netlist (commit a7679f1) with its own
constraints.

Several clocks per register pin
-------------------------------

``make clocks-per-mode`` runs the timer's check (``check_setup -multiple_clock``) one mode a session on the
synthesized and the final netlist. Release 1.0's constraints gave 8,495 register pins with several clocks
in WIDE, PREC, SHIFT and CAPTURE on its final netlist; the same check on the new entry before its arcs
were disabled gave 8,495 in SHIFT. Now:

.. list-table::
   :header-rows: 1

   * - netlist
     - WIDE
     - PREC
     - SHIFT
     - CAPTURE
   * - synthesized
     - 0
     - 0
     - 0
     - 0
   * - final
     - 0
     - 0
     - 0
     - 0

The check traces clocks through cells whatever the case values, which is why each mode also disables the
arcs that its constants stop. In a session that holds several modes it reads one of them, so the layout's
own sessions, which hold all four, are not where it is judged: the same netlists and constraints are
judged here one mode at a time. The hand-off's chip-side sessions run ``check_setup`` per mode and corner
and fail on any warning (release record).

Exceptions and the endpoints they match
---------------------------------------

``scripts/timing/exception_matches.tcl`` reads each mode's SDC with the exceptions recorded and not applied,
and counts the endpoints that each exception's from and to reach. Release 1.0's column is its final netlist
with its constraints; the new column is run duty_7's final netlist with the current constraints. No
exception matches other paths than before, and none matches no path: the case values of 1.0 already kept
clk_prec's paths off the core registers in the timer's path search; only the several-clocks check, which
ignores them, saw both clocks there.

.. list-table::
   :header-rows: 1

   * - mode
     - exception
     - endpoints, 1.0
     - endpoints, now
   * - WIDE
     - ``set_max_delay -ignore_clock_latency -from {rst_core_n rst_fab_n mode_prec} 8.333`` (pce_function.tcl:26)
     - 10
     - 10
   * - WIDE
     - ``set_false_path -hold -from {rst_core_n rst_fab_n mode_prec}`` (pce_function.tcl:28)
     - 10
     - 10
   * - WIDE
     - ``set_max_delay -ignore_clock_latency -from clk_wide -to clk_fab 8.333`` (pce_function.tcl:33)
     - 12
     - 12
   * - WIDE
     - ``set_max_delay -ignore_clock_latency -from clk_fab -to clk_wide 10.0`` (pce_function.tcl:35)
     - 78
     - 78
   * - WIDE
     - ``set_false_path -hold -from clk_wide -to clk_fab`` (pce_function.tcl:37)
     - 12
     - 12
   * - WIDE
     - ``set_false_path -hold -from clk_fab -to clk_wide`` (pce_function.tcl:39)
     - 78
     - 78
   * - WIDE
     - ``set_max_delay -ignore_clock_latency -from clk_wide -to clk_prec 8.333`` (pce_function.tcl:43)
     - 1
     - 1
   * - WIDE
     - ``set_max_delay -ignore_clock_latency -from clk_prec -to clk_wide 12.207`` (pce_function.tcl:45)
     - 2
     - 2
   * - WIDE
     - ``set_false_path -hold -from clk_wide -to clk_prec`` (pce_function.tcl:47)
     - 1
     - 1
   * - WIDE
     - ``set_false_path -hold -from clk_prec -to clk_wide`` (pce_function.tcl:49)
     - 2
     - 2
   * - WIDE
     - ``set_max_delay -ignore_clock_latency -from scan_in[*] 8.333`` (pce_function.tcl:58)
     - 9
     - 9
   * - WIDE
     - ``set_false_path -hold -from scan_in[*]`` (pce_function.tcl:60)
     - 9
     - 9
   * - WIDE
     - ``set_max_delay -ignore_clock_latency -to scan_out[*] 8.333`` (pce_function.tcl:62)
     - 8
     - 8
   * - PREC
     - ``set_max_delay -ignore_clock_latency -from {rst_core_n rst_fab_n mode_prec} 8.333`` (pce_function.tcl:26)
     - 10
     - 10
   * - PREC
     - ``set_false_path -hold -from {rst_core_n rst_fab_n mode_prec}`` (pce_function.tcl:28)
     - 10
     - 10
   * - PREC
     - ``set_max_delay -ignore_clock_latency -from clk_prec -to clk_fab 12.207`` (pce_function.tcl:33)
     - 12
     - 12
   * - PREC
     - ``set_max_delay -ignore_clock_latency -from clk_fab -to clk_prec 10.0`` (pce_function.tcl:35)
     - 78
     - 78
   * - PREC
     - ``set_false_path -hold -from clk_prec -to clk_fab`` (pce_function.tcl:37)
     - 12
     - 12
   * - PREC
     - ``set_false_path -hold -from clk_fab -to clk_prec`` (pce_function.tcl:39)
     - 78
     - 78
   * - PREC
     - ``set_max_delay -ignore_clock_latency -from clk_wide -to clk_prec 8.333`` (pce_function.tcl:43)
     - 1
     - 1
   * - PREC
     - ``set_max_delay -ignore_clock_latency -from clk_prec -to clk_wide 12.207`` (pce_function.tcl:45)
     - 1
     - 1
   * - PREC
     - ``set_false_path -hold -from clk_wide -to clk_prec`` (pce_function.tcl:47)
     - 1
     - 1
   * - PREC
     - ``set_false_path -hold -from clk_prec -to clk_wide`` (pce_function.tcl:49)
     - 1
     - 1
   * - PREC
     - ``set_max_delay -ignore_clock_latency -from scan_in[*] 8.333`` (pce_function.tcl:58)
     - 9
     - 9
   * - PREC
     - ``set_false_path -hold -from scan_in[*]`` (pce_function.tcl:60)
     - 9
     - 9
   * - PREC
     - ``set_max_delay -ignore_clock_latency -to scan_out[*] 8.333`` (pce_function.tcl:62)
     - 8
     - 8
   * - SHIFT
     - ``set_max_delay -ignore_clock_latency -from scan_clk -to {clk_wide clk_prec} 40.0`` (pce_test.tcl:19)
     - 4
     - 4
   * - SHIFT
     - ``set_false_path -hold -from scan_clk -to {clk_wide clk_prec}`` (pce_test.tcl:21)
     - 4
     - 4
   * - SHIFT
     - ``set_max_delay -ignore_clock_latency -from clk_prec -to scan_clk 12.207`` (pce_test.tcl:23)
     - 1
     - 1
   * - SHIFT
     - ``set_false_path -hold -from clk_prec -to scan_clk`` (pce_test.tcl:25)
     - 1
     - 1
   * - SHIFT
     - ``set_max_delay -ignore_clock_latency -from clk_wide -to clk_prec 8.333`` (pce_test.tcl:27)
     - 1
     - 1
   * - SHIFT
     - ``set_max_delay -ignore_clock_latency -from clk_prec -to clk_wide 12.207`` (pce_test.tcl:29)
     - 1
     - 1
   * - SHIFT
     - ``set_false_path -hold -from clk_wide -to clk_prec`` (pce_test.tcl:31)
     - 1
     - 1
   * - SHIFT
     - ``set_false_path -hold -from clk_prec -to clk_wide`` (pce_test.tcl:33)
     - 1
     - 1
   * - CAPTURE
     - ``set_max_delay -ignore_clock_latency -from scan_clk -to {clk_wide clk_prec} 40.0`` (pce_test.tcl:19)
     - 4
     - 4
   * - CAPTURE
     - ``set_false_path -hold -from scan_clk -to {clk_wide clk_prec}`` (pce_test.tcl:21)
     - 4
     - 4
   * - CAPTURE
     - ``set_max_delay -ignore_clock_latency -from clk_prec -to scan_clk 12.207`` (pce_test.tcl:23)
     - 1
     - 1
   * - CAPTURE
     - ``set_false_path -hold -from clk_prec -to scan_clk`` (pce_test.tcl:25)
     - 1
     - 1
   * - CAPTURE
     - ``set_max_delay -ignore_clock_latency -from clk_wide -to clk_prec 8.333`` (pce_test.tcl:27)
     - 1
     - 1
   * - CAPTURE
     - ``set_max_delay -ignore_clock_latency -from clk_prec -to clk_wide 12.207`` (pce_test.tcl:29)
     - 1
     - 1
   * - CAPTURE
     - ``set_false_path -hold -from clk_wide -to clk_prec`` (pce_test.tcl:31)
     - 1
     - 1
   * - CAPTURE
     - ``set_false_path -hold -from clk_prec -to clk_wide`` (pce_test.tcl:33)
     - 1
     - 1
