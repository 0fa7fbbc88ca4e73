Hold at the fast corner, by class
=================================

The 20 worst hold paths of each mode at the fast corner, on the sign-off's
own fast-corner extraction, with the class of each path
(``make hold-paths``, ``scripts/timing/hold_paths.tcl``). Runs full_pass_1
(layout of commit e87ef2c), views_1 (commit c256166) and route_1 (the flow
of commit 865f5c2). Crossings between clocks have no hold check (false path
for hold, bounded for setup) and none appears.

What decided the margins
------------------------

In full_pass_1, 19 of the 20 worst paths in WIDE and PREC were SRAM inputs,
the capture flops into u_delay1's data inputs, at +0.051 to +0.07 ns. The
repair on the global routes gave every path 0.10 ns, and the repair on
extracted wires 0.05 ns. The SRAM inputs are long wires from the capture
band into the channel between the delay SRAMs, and they lost more than the
register paths between the estimate and the extraction; the second repair
then left them where they landed, above its 0.05 ns. In views_1 they were
still 15 of the 20, at +0.075 ns. Register, scan-shift and port paths kept
+0.08 to +0.10 ns, and the worst reset removal had +0.27 ns or more.

The specification's timing budget (Hold margins) now gives SRAM inputs
0.10 ns and every other class 0.05 ns, and the layout's repairs take the
SRAMs' share as a hold uncertainty of 0.10 ns at the SRAMs' clock pins. In
route_1 the SRAM inputs are 2 of the 20 worst at +0.099 ns, and the list is
led by register, scan-shift and port paths at +0.097 to +0.101 ns, which the
repair on the global routes left at its 0.10 ns.

.. list-table:: WIDE: paths among the 20 worst, and the worst slack of each class (ns)
   :header-rows: 1

   * - class
     - full_pass_1
     - views_1
     - route_1
   * - SRAM input
     - 19 of 20, +0.051
     - 15 of 20, +0.075
     - 2 of 20, +0.099
   * - register to register
     - 1 of 20, +0.076
     - 0 of 20, +0.102
     - 8 of 20, +0.101
   * - scan shift
     - 0 of 20, +0.081
     - 0 of 20, +0.100
     - 9 of 20, +0.099
   * - port
     - 0 of 20, +0.084
     - 5 of 20, +0.091
     - 1 of 20, +0.097
   * - reset removal
     - 0 of 20, +0.348
     - 0 of 20, +0.273
     - 0 of 20, +0.316

.. list-table:: PREC: paths among the 20 worst, and the worst slack of each class (ns)
   :header-rows: 1

   * - class
     - full_pass_1
     - views_1
     - route_1
   * - SRAM input
     - 19 of 20, +0.051
     - 15 of 20, +0.075
     - 2 of 20, +0.099
   * - register to register
     - 1 of 20, +0.076
     - 0 of 20, +0.102
     - 8 of 20, +0.101
   * - scan shift
     - 0 of 20, +0.081
     - 0 of 20, +0.100
     - 9 of 20, +0.099
   * - port
     - 0 of 20, +0.085
     - 5 of 20, +0.092
     - 1 of 20, +0.098
   * - reset removal
     - 0 of 20, +0.348
     - 0 of 20, +0.273
     - 0 of 20, +0.316

.. list-table:: SHIFT: paths among the 20 worst, and the worst slack of each class (ns)
   :header-rows: 1

   * - class
     - full_pass_1
     - views_1
     - route_1
   * - register to register
     - 15 of 20, +0.076
     - 7 of 20, +0.102
     - 11 of 20, +0.099
   * - scan shift
     - 5 of 20, +0.081
     - 3 of 20, +0.100
     - 9 of 20, +0.099
   * - port
     - 0 of 20, +0.095
     - 10 of 20, +0.090
     - 0 of 20, +0.107

.. list-table:: CAPTURE: paths among the 20 worst, and the worst slack of each class (ns)
   :header-rows: 1

   * - class
     - full_pass_1
     - views_1
     - route_1
   * - register to register
     - 15 of 20, +0.076
     - 7 of 20, +0.102
     - 11 of 20, +0.099
   * - scan shift
     - 5 of 20, +0.081
     - 3 of 20, +0.100
     - 9 of 20, +0.099
   * - port
     - 0 of 20, +0.095
     - 10 of 20, +0.090
     - 0 of 20, +0.107

The worst path of each class in route_1, WIDE: port smp_frame[151] into
u_capture.frame_data[151] (+0.097 ns); SRAM input u_capture.frame_data[19]
into u_delay0's A_DIN[19] (+0.099 ns); scan shift within lane 0's retire
registers (+0.099 ns); register to register within lane 0's retire
registers (+0.101 ns); reset removal u_reset's core synchronizer into
u_phase.request_access (+0.316 ns).
