Run lanes_2_1: the lanes and the biquad at 144 MHz, not released
================================================================

The planted-fault runs below used ``make fault-runs``, the project's runner at the
time. The sign-off's faults check has since taken the same patches over
(``signoff/pce_fast.toml``, run faults_2_1), and the runner left the tree.

Run trial_2_1 left three register classes within 0.13 ns of the 144 MHz
period on the global routes' estimate: the lane multiplier (+0.038 ns), the
lane accumulate (+0.123 ns) and the biquad (+0.036 ns). Detailed routing
needs +0.2 ns in every class there. This record covers the RTL change that
answers them, from commit cff738f to 3e3b0b0, and its runs.

Cause
-----

The lane multiplier's first stage formed two 18x9 partial products, and its
second stage added them, so each stage held a multiplier or a 27-bit adder.
The accumulate started at the product register and reduced the low product
bits to the round-up carry of a DFT product (0.73 ns) before the 56-bit add,
whose top bits stood 920 um away. The biquad formed a 19x12 pair of
products in one cycle behind the operands' clock gate, and added them into
a 44-bit accumulator in the next.

Synthesis builds each adder and multiplier only as fast as its own estimate
needs, so a cut alone gave little. A first version with three 18x6 partial
products and a separate addend stage came out of synthesis with its
partial products 0.11 ns slower than the 18x9 ones, and with the 56-bit add
from flops only 0.05 ns faster than with the reduction in front of it
(report lines below). The change therefore
replaces the long carry chains with structures that have none, or short
ones.

Change
------

Lanes (commit cff738f). The multiplier reduces the nine Booth rows of the
18x18 product to a sum word and a carry word with carry-save adders in its
first stage. The second stage adds the low 18 bits, and the third adds the
high 18 bits (in two 9-bit blocks, the upper one formed both ways) and
registers the table scaling: the shifted addend and the round-up carry, in
place of the raw product. The 56-bit accumulate starts from these flops and
adds in seven 8-bit blocks, each formed with and without a carry in. The
ring turns at taps 4 to 12 instead of 3 to 11, table_scale is taken at tap
s + 2 for the third stage, and start and report reach the head through four
stages. Every packet of every locked run stays the same.

Biquad (commit d47e893). The product leaves the first stage as a sum and a
carry word, the accumulator adds in carry-save form, and its two words are
added in two 22-bit halves in slots 8 and 9. The state shifts in slot 10,
result_valid is slot 11, and the crossing loads at edge t + 11, where cycle
t is the capture unit's frame_take cycle. The edges are in the
specification (Biquad schedule), and crossing_in_time asserts the bound of
edge t + 12.

Retire (commit 3e3b0b0). The header entry is chosen by drain_begin instead
of write_header. A drain without room writes nothing, so the written words
are the same, and the queue's room check leaves the write data's path.

Faults (commit 8018a2d). late_crossing and late_clear, in the verification
document (Biquad schedule and lane clear).

The biquad, traced edge by edge from frame_take in cycle t:

.. list-table::
   :header-rows: 1

   * - edge
     - 2.0
     - 2.1
   * - t
     - x0, slot 1
     - x0, slot 1
   * - t + 1 to t + 5
     - operands
     - operands
   * - t + 2 to t + 6
     - products (19x12 pair)
     - products (sum and carry words)
   * - t + 3 to t + 7
     - accumulate (44-bit add)
     - accumulate (carry-save)
   * - t + 8
     - state (x1, x2, y1, y2)
     - low half added
   * - t + 9
     - crossing loads
     - high half added
   * - t + 10
     -
     - state (x1, x2, y1, y2)
   * - t + 11
     -
     - crossing loads
   * - t + 12
     - the next frame's x0 at the earliest
     - the next frame's x0 at the earliest
   * - t + 13
     - the next frame's step reads the crossing
     - the next frame's step reads the crossing

Synthesis timing
----------------

``make synth-timing PCE_BUILD=build/fast PCE_WIDE_PERIOD=6.944`` times the
synthesized netlist with ideal clocks and no wires. Its WIDE log is led by
the core reset's unbuffered fan-out of about 1,250 pins (−12.819 ns before,
−31.673 ns after, a sizing difference of that one mux), so the classes were
read in the same session with ``report_checks -to`` on each class's
endpoints. Slack in ns at 6.944 ns, before at commit c2ab10e and after at
3e3b0b0 (built in build/lanes_diag):

.. list-table::
   :header-rows: 1

   * - class and worst endpoint
     - before
     - after
   * - lane multiplier, first stage (partial_low, then partial_sum)
     - +1.246
     - +2.373
   * - lane multiplier, second stage (product, then product_low)
     - +1.029
     - +2.446
   * - lane multiplier, third stage (addend)
     -
     - +1.902
   * - lane accumulate (ring_value)
     - +1.449
     - +1.492
   * - biquad (product_high, then resolved_high)
     - +1.383
     - +1.679
   * - detector crossing
     - +3.464
     - +3.480
   * - retire (sequence_number)
     - +1.962
     - +1.373

The accumulate changed little at synthesis, because the add from flops was
built smaller to the same estimate. The retire path from the queue's read
pointer through the room check to sequence_number is unchanged RTL and
moved with the synthesis of the rest.

The first cut (18x6 partial products, product, addend stage, 56-bit add from
flops) read::

    u_lanes.g_lane[3].u_lane.u_multiplier.partial_middle[23]$_DFF_P_/D    6.527    5.392    1.135 (MET)
    u_lanes.g_lane[3].u_lane.u_multiplier.product[34]$_DFF_P_/D           6.515    5.540    0.974 (MET)
    u_lanes.g_lane[2].u_lane.g_slot[8].ring_value[45]$_DFF_P_/D           6.534    5.039    1.495 (MET)

.. list-table:: Cells and area of the synthesized netlist
   :header-rows: 1

   * - figure
     - before (c2ab10e)
     - after (3e3b0b0)
   * - cells (without buffers and ties)
     - 31,885 (30,587)
     - 33,365 (31,341)
   * - registers
     - 8,492
     - 8,887
   * - standard cell area
     - 632,864 um2
     - 668,284 um2

The change adds 1,480 cells (4.6%), 395 registers and 35,420 um2 (5.6%). About
290 registers are the lanes' multiplier stages and about 115 the biquad's
carry-save words.

Global routes
-------------

Run lanes_trial_a is ``make grade-trial`` on four layout threads at commit
d47e893, with the placement picture written into the build folder instead of
the trial's picture in doc/. It builds build/fast through the global routes
at 6.944 ns on the present floorplan, with 0 tracks of overflow after the
first global route and after the repairs. Worst WIDE path of each class at
144 MHz, slack in ns:

.. list-table::
   :header-rows: 1

   * - class
     - trial_2_1
     - lanes_trial_a
     - worst path in lanes_trial_a (cells, distance)
   * - lane multiplier
     - +0.038
     - +0.507
     - ``g_lane[1].u_lane.u_multiplier.low_carry`` to ``addend[32]`` (22, 693 um)
   * - lane accumulate
     - +0.123
     - +0.412
     - ``u_lanes.start_stage[4]`` to ``g_lane[2].u_lane.g_slot[8].ring_value[45]``
       (29, 1,093 um)
   * - biquad
     - +0.036
     - +0.876
     - ``u_config.cfg_sync[0]`` to ``u_biquad.x0[3]`` (10, 320 um)
   * - retire
     - +0.328
     - +0.138
     - ``u_queue.u_read_pointer_sync.sync_out[8]`` to ``u_retire.queue_write_data[60]``
       (22, 547 um)
   * - sample input
     - +0.235
     - −0.075
     - ``smp_valid`` to ``u_capture.frame_data[11]`` (11)
   * - phase
     - +0.228
     - +0.333
     -
   * - configuration
     - +0.314
     - +0.217
     -
   * - delay line read
     - −0.248
     - −0.305
     - the one-cycle read, as in trial_2_1
   * - gate enable, every gate
     - +1.450
     - +1.244
     -

WIDE at 120 MHz reads +0.370 ns (sample input). The three classes of this
change have +0.41 ns or more. The accumulate's worst path now starts at the
shared start stage, whose clear runs through 0.76 ns of inverters to the
lanes::

     1    0.011    0.082    0.393    2.082 v u_lanes.start_stage[4]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     4    0.038    0.078    0.093    2.175 ^ rebuffer10927/Y (sg13g2_inv_4)
     6    0.041    0.122    0.140    2.318 v rebuffer8678/Y (sg13g2_inv_2)
     4    0.035    0.134    0.157    2.477 ^ _35624_/Y (sg13g2_inv_2)
     2    0.067    0.346    0.361    2.839 v _35677_/Y (sg13g2_inv_1)
     ...
                                     0.412   slack (MET)

Every near path of the retire class (8 endpoints within 0.347 ns) ran from
the read pointer through the room check into queue_write_data, which commit
3e3b0b0 takes out of that path. The sample input and configuration paths are
not in this change's units and moved with the placement.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - lanes_fast
     - ``signoff run signoff/pce_fast.toml --only design,bench,coverage``
       at 3e3b0b0
     - design 14 of 14, bench 18 of 18, coverage 3 of 3 (lines 100.0%,
       branches 91.3%), SIGNOFF PARTIAL as --only gives
   * - lanes_120
     - ``signoff run signoff/pce.toml --only design,bench,coverage`` at
       3e3b0b0
     - design 14 of 14, bench 18 of 18, coverage 3 of 3 (lines 100.0%,
       branches 91.3%), SIGNOFF PARTIAL as --only gives
   * - lanes_faults
     - ``scripts/bench/fault_runs.py`` (``make fault-runs``) on late_crossing
       and late_clear, and late_clear on all twelve runs
     - both caught; late_clear fails 11 of the 12 runs
   * - lanes_one_more
     - the twelve runs with result_valid one slot later (crossing at edge
       t + 12), a patch kept out of the fault list
     - 12 of 12 pass, crossing_in_time holds
   * - lanes_mut
     - ``signoff run signoff/pce.toml --only design,bench,mutants`` at
       3e3b0b0
     - 27 of 30 and 19 of 20 at the default draw, as release 2.0; survivors
       14, 24, 31 and 109, none in the lanes, the retire unit or the
       detector, where all 12 drawn mutants were caught
   * - lanes_trial_a
     - ``make grade-trial`` at d47e893, with its early sign-off of the
       placed design (``signoff/pce_fast.toml --early``, folder fast_early)
     - the table above; lock, constrained, exceptions and sdc pass, SIGNOFF
       PARTIAL as an early run gives
   * - lanes_trial_b
     - ``make grade-trial`` with a per-lane flop for the start bit (dropped
       since) and the retire change
     - stopped in the floorplan: the spare targets' search found no box for
       fab_queue_data clear of the other targets' boxes

Runs lanes_fast and lanes_120 ran before the late_clear patch was written
again for the lane's final comment lines, on the RTL and testbench that
3e3b0b0 holds. Commit 9b10f6b then names the biquad's high-half total as a
word of its own, with no change of function. On it the twelve runs pass at
6.944 ns (lanes_bench_fast) and 8.333 ns (lanes_bench_120), both faults are
caught again (lanes_faults2), and synthesis gives the same 33,365 cells.

What is open
------------

The retire change (3e3b0b0) has no global-route figure. Run lanes_trial_b
stopped in the floorplan before placement, and a floorplan-only build of
3e3b0b0 in build/lanes_diag passed that step. A per-lane flop for the start
bit would take the 0.76 ns of the shared stage's fan-out out of the
accumulate. The same floorplan step failed on it in two builds, so it was
dropped, and it can return once the floorplan's spare targets are found in
another way.

The sample input class reads −0.075 ns in lanes_trial_a, against +0.235 ns
in trial_2_1, with 5.6% more cell area in the same floorplan. The delay line
read still fails until its two-cycle read lands.

Synthesis lands every adder near its own estimate, so the figures of this
record hold for this synthesis. A change of its goal or of the estimate's
figures moves them.
