Two-cycle reads of the delay line's SRAMs
=========================================

The planted-fault runs below used ``make fault-runs``, the project's runner at the
time. The sign-off's faults check has since taken the same patches over
(``signoff/pce_fast.toml``, run faults_2_1), and the runner left the tree.

The 144 MHz trial (run trial_2_1) failed only on the SRAM reads. The delay
line's 153 read flops missed by up to 0.248 ns and the sine table's 32 by
0.043 ns, because the SRAM's clock-to-output at the slow corner (6.823 ns on
the worst pin) with the flop's setup and the clock uncertainty is 7.37 ns,
more than the 6.944 ns period wherever the flops stand.

The delay line now reads in two cycles at both grades. The frame is written
at the end of its take cycle, the SRAMs are idle in the next cycle, the read
is in the cycle after that, and the read flops load at the second edge after
the read. ``delayed_valid`` follows one cycle after the load, two cycles
later than in release 2.0. ``read_capture`` asserts the load, and
``access_spacing`` in each single-port SRAM wrapper asserts a free cycle
after each access. The release 1.2 gate assertion on the read flops
(``read_gate_open``) is gone, because A_DOUT changes an edge before the
flops load. The frame spacing assertion asks for four cycles between frames
instead of two, against the capture unit's 12.

Because the kit's SRAM model changes A_DOUT at the clock edge, a load at the
first edge after a read took the right word in every run. Both single-port
wrappers now keep the old word for 2.0 ns after the edge and show no valid
word until 7.4 ns, so that such a load fails at 144 MHz. The constraints
give the four single-port SRAMs' reads a multicycle of setup 2 and hold 1
in WIDE and PREC. The sine table's exception is true only once the phase
unit reads the table in two cycles, which is a change of its own.

.. list-table:: Commits
   :header-rows: 1

   * - commit
     - change
   * - 5ed82bc
     - the single-port wrappers' output timing and ``access_spacing``
   * - 405683f
     - the delay line's two-cycle read, ``read_capture`` and the frame
       spacing assertion
   * - 4cfa93b
     - the multicycles in ``constraints/pce_function.tcl``
   * - 97346b8
     - the three planted faults of the delay line

Synthesis at 144 MHz
--------------------

Run sram_1 is synthesis and ``make synth-timing PCE_WIDE_PERIOD=6.944`` at
commit c2ab10e, before the change. Run sram_2 is synthesis of commit 5ed82bc,
whose netlist is byte for byte that of run sram_1, so synthesis drops the
wrappers' delays and comparison. Run sram_3 is the same at commit 4cfa93b.
The SRAM read paths were reported from the synthesized netlist with ideal
clocks, one mode's committed SDC and the slow corner, by a query of the
timer from the SRAMs' A_DOUT to the read flops' D pins:

.. list-table:: Synthesized netlist at 6.944 ns, slow corner, WIDE
   :header-rows: 1

   * - figure
     - sram_1, c2ab10e
     - sram_3, 4cfa93b
   * - cells (without buffers and ties)
     - 31,885 (30,587)
     - 32,057 (30,490)
   * - synthesis's own estimate
     - misses by 0.02 ns, from u_sine.macro/A_DOUT[0]
     - meets with 0.19 ns, the latest path in the biquad
   * - delay line read, setup slack and required time
     - −0.209 ns, 6.530 ns
     - +6.735 ns, 13.474 ns
   * - sine table read, setup slack
     - −0.173 ns
     - +6.771 ns
   * - delay line read, hold slack and required time
     - +6.002 ns, −0.010 ns
     - +6.002 ns, −0.010 ns
   * - the same reads in PREC, setup slack
     - +4.897 ns
     - +17.104 ns

Setup is now judged at the second edge after the read (13.474 ns =
2 × 6.944 − 0.209 − setup) and hold still at the read edge. The worst
slack of ``make synth-timing`` in WIDE is a reset recovery path through the
unbuffered reset net (fanout 1,253) at −12.8 ns in run sram_1 and −31.5 ns in
run sram_3. Synthesis leaves that net to the layout, and it says nothing of
the reads. The cell count moved by 172, of which two are the delay line's
new flops. The rest is synthesis spending the released time elsewhere
(269 more buffers, 97 fewer logic cells).

Layout at 144 MHz
-----------------

Run sram_trial is ``make grade-trial`` on four layout threads at commit 4cfa93b
(build folder build/fast, 9 min 40 s). Both global routes end with no
overflow, and the flow's own WIDE setup after the repairs is +0.736 ns
(−0.248 ns in run trial_2_1). Every class meets at both grades:

.. code-block:: text

   mode       setup 6.944       tns  failing   gates   setup 8.333       tns  failing   gates
   WIDE             0.712     0.000        0   1.372         1.157     0.000        0   2.720
   PREC             2.398     0.000        0   3.084         2.398     0.000        0   3.084
   WIDE  delay line read    6.374  9.111  u_delay1.macro/A_DOUT[7] -> u_delay_line.read_middle[7]$_DFF_P_/D
   WIDE  sine table read    6.473  9.210  u_sine.macro/A_DOUT[5] -> u_phase.table_word[5]$_DFF_P_/D
   WIDE  sample input       0.712  1.157  smp_valid -> u_capture.frame_data[127]$_DFFE_PP_/D
   WIDE  lane accumulate    0.807  2.155
   WIDE  configuration      0.808  2.156
   WIDE  phase              0.825  2.173
   WIDE  lane multiplier    0.827  2.175
   WIDE  biquad             0.838  2.186
   WIDE  retire             0.872  2.220

The worst delay line read captures at 13.888 ns::

     1    0.019    0.105    6.813    8.251 ^ u_delay1.macro/A_DOUT[7] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     1    0.053    0.338    0.351    8.603 ^ rebuffer8599/X (sg13g2_buf_1)
                   0.339    0.003    8.606 ^ u_delay_line.read_middle[7]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                           13.888   13.888   clock clk_wide (rise edge)
                           -0.416   14.980   library setup time
                                     6.374   slack (MET)

The other classes gained 0.6 to 0.8 ns against run trial_2_1 as well. That
is a new placement with the reads no longer pulling on it, on the global
routes' estimate, and not a result of those classes' own paths. The sine
table read's slack is only true with the phase unit's two-cycle read.

The early sign-off of that placement passed the lock, constrained,
exceptions and sdc checks at 144 MHz (run sram_trial_early, build folder
build/fast_early) and at 120 MHz (run sram_early_120). The exceptions check
finds a reason for each of the 48 exceptions and a path for each in some
mode, and lists the eight new lines as multicycles that need the project's
proof or assertion.

Testbench runs
--------------

Until the phase unit reads the sine table in two cycles, the table's wrapper
fails runs of this tree. ``access_spacing`` in u_sine fails config and
queue_full at both grades, where a configuration access of the table and a
sample read fall in consecutive cycles (run sram_so_120 and run sram_bench_120).
At 144 MHz the table word also loads at the first edge after each read,
and 10 of the 12 runs stop on the phase unit's ``table_gate_open`` (run
sram_bench_fast). workload_prec and reset_handshake pass. The runs
marked "stand-in" below were therefore made with every file of this tree
but pce_sram_1p_512x32.sv, which was commit c2ab10e's. They show the delay
line and its wrappers alone.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - sram_so_120
     - ``signoff run signoff/pce.toml --only design,bench,coverage``
     - design 14 of 14, bench 16 of 18, config and queue_full fail on
       u_sine's ``access_spacing``; coverage stops on config
   * - sram_so_fast
     - ``signoff run signoff/pce_fast.toml --only design,bench,coverage``
     - design 14 of 14, including the rules on system tasks and tool
       switches in RTL; bench 7 of 18, 10 runs stop on the phase unit's
       ``table_gate_open`` and no run that ends reaches scan_clk; coverage
       stops on workload_wide
   * - sram_bench_120, sram_bench_fast
     - ``tb/run_bench.py`` at 8.333 and 6.944 ns
     - 10 of 12 at 8.333 ns (config and queue_full as above), 2 of 12 at
       6.944 ns
   * - sram_so_120_s, stand-in
     - ``signoff run signoff/pce.toml --only design,bench,coverage``
     - design 14 of 14, bench 18 of 18, coverage 3 of 3: lines 100%,
       branches 91.3%
   * - sram_so_fast_s, stand-in
     - ``signoff run signoff/pce_fast.toml --only design,bench,coverage``
     - design 14 of 14, bench 18 of 18, coverage 3 of 3 with link_floor,
       link_short and switching_fast: lines 100%, branches 91.3%
   * - sram_four_120_s, sram_four_fast_s, stand-in
     - ``tb/run_bench.py --four-state``, twelve runs
     - 12 of 12 at 8.333 ns, 12 of 12 at 6.944 ns

The only uncovered branch of the delay line is the write pointer's hold
(``else if (frame_take)`` behind its clock gate), as in release 2.0.

Planted faults
--------------

.. list-table::
   :header-rows: 1

   * - run
     - fault, grade
     - result
   * - sram_faults
     - ``make fault-runs`` of the three faults of the delay line, 6.944 ns
     - delay_read_early CAUGHT (``read_capture``), delay_read_after_write
       CAUGHT (``u_delay0.access_spacing``), delay_read_early_unchecked
       MISSED: workload_wide stops first on the phase unit's
       ``table_gate_open``, before any packet is compared
   * - sram_stand_b, stand-in
     - delay_read_early_unchecked, workload_wide, two-state
     - fails at 6.944 ns, from packet 2 on (20 errors, ``expected 124c0000,
       seen 1a4c0000``); passes at 8.333 ns
   * - sram_four_b, stand-in
     - the same, four-state
     - fails at 6.944 ns (``seen 1X4c0000``, ``xx000032``); passes at
       8.333 ns
   * - sram_so_fault_b, stand-in
     - the same, ``signoff run signoff/pce_fast.toml --only design,bench``
     - bench 8 of 18: 10 of the 12 runs fail on their packets,
       workload_prec and reset_handshake pass
   * - sram_fault_b_120
     - delay_read_early_unchecked with design.json
     - MISSED, every run passed, as expected at 8.333 ns

Without their ``timescale`` lines, the wrappers took 1 ns from the file
read before them (``tb/cell_models.sv``) in the two-state build, and the
stand-in with delay_read_early_unchecked failed the same way (run
sram_unit). The lines keep the unit whatever the order of the files.

The phase unit's ``table_gate_open`` fails in this tree at 6.944 ns because
the table's wrapper now shows the invalid word after the read edge, which
is the gate rule's conflict that the delay line's ``read_capture`` resolves.

Mutants
-------

Run sram_mut_s is ``signoff run signoff/pce.toml --only
design,bench,mutants`` on the stand-in, with the default draw (7 min 24 s).
It caught 28 of 30 over all modules and 18 of 20 in control logic (bars 26
and 14), against 27 and 19 for release 2.0. No mutant survives in the delay
line or the SRAM wrappers. Mutant 14, the middle SRAM's enable stuck at 1,
survived release 2.0 and is now caught by resets_core on its packets: the
extra read of the write pointer's slot falls between the frame's read and
the load. The survivors are 23 and 30 in the clock entry, 104 (the
divider's count without its reset) and 111 (the phase unit's
request_return without its reset). The stand-in's table wrapper is release
2.0's, so the draw in the merged tree may differ.

What was not checked or failed
------------------------------

- This tree fails config and queue_full at 120 MHz and 10 of the 12 runs
  at 144 MHz until the phase unit's two-cycle table read is in. The
  stand-in runs show the delay line without that change, not the merged
  tree.
- delay_read_early_unchecked misses in this tree (above), and is caught
  only in the stand-in.
- The read flops' place is no longer held by timing. In run sram_trial the
  worst read flop is 563 um (Manhattan) from its SRAM's origin behind a
  buf_1, and the specification's rule that the read flops stand at their
  pins now rests on the floorplan alone.
- Hold of the read paths was read on the synthesized netlist only (run
  sram_3). The layout's hold was taken from the stage's totals (+0.100 ns in
  every mode after the repairs), not by path.
- Slack in run sram_trial is the global routes' estimate. No detailed
  route, extraction or sign-off timing was run.
- The early sign-off's figure ``multicycles`` reads 3 at both grades, and
  what it counts was not traced.
- Gate-level runs were not made. Their netlists hold no wrapper model, so
  an early capture passes there at every period, and only the RTL runs and
  the timing with its multicycle see it.
- The equivalence check of run sram_eq (``make equivalence`` on run
  sram_3's netlist, 21 s) proved the netlist equal to the RTL, which
  includes the wrappers' model as synthesis reads it. It says nothing of the
  simulated timing itself.
