pce specification
=================

pce is the channel engine of an eight-channel power analyzer. It is hardened
as one flat block in IHP SG13G2, and its top module, its level and its sign-off
configuration are all named ``pce``. Each sample period the converter front
end sends one 152-bit frame. The block finds the periods of a chosen sync
channel and forms, for every period, the sums, squares, voltage-current
products and a single-bin DFT of all eight channels. Results leave as packets
on a 32-bit link to the fabric, and configuration arrives as packets on a
second link. What the block shows at its ports and registers is in the
interface document (pce interface); this document is the plan behind it.

Release 2.2 adds pce_long, a derivative built from the same sources whose
delay line holds up to 960 frames. The design described here is that of both
parts except where a section names pce_long. A figure measured on a layout is
pce's unless the run given with it is one of pce_long's. Derivative pce_long
lists what differs.

Data flow
---------

Frames enter at the west edge and results leave at the east edge.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - domain
     - job
   * - clock entry
     - pce_clock_entry
     - sources
     - glitch-free mux of clk_wide and clk_prec, test selects to scan_clk
   * - reset
     - pce_reset
     - each
     - reset synchronizers, queue and handshake holds, mode resynchronizer
   * - sample capture
     - pce_capture
     - core
     - frame capture flops at the west edge, frame spacing check
   * - range control
     - pce_range
     - core
     - smp_range within three core cycles of a flag
   * - period detector
     - pce_detector
     - core
     - biquad, hysteresis crossings, period counter, period marks
   * - delay line
     - pce_delay_line
     - core
     - three 512x64 SRAMs (1024x64 in pce_long) that delay accepted frames
       by D frames
   * - phase and sine
     - pce_phase
     - core
     - table index of each delayed sample, 512x32 sine table
   * - lanes and retire
     - pce_lanes, pce_lane
     - core
     - LANES multiply-accumulate lanes, retire registers, drain into the queue
   * - result queue
     - pce_queue
     - core and fabric
     - asynchronous FIFO on two 256x32 two-port SRAMs
   * - packer
     - pce_packer
     - fabric
     - packets from the queue onto the result link
   * - parser
     - pce_parser
     - fabric
     - configuration packets into single writes and reads
   * - configuration
     - pce_config
     - core
     - register file, banks and commit, read responses, restart

SRAMs sit behind pce_sram_1p_512x64 (pce_sram_1p_1024x64 in pce_long),
pce_sram_1p_512x32 and pce_sram_2p_256x32, clock gates behind
pce_clock_gate, and synchronizers behind pce_sync. The shared constants and
the lane schedule are in pce_pkg.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - cycles a frame
     - drives
   * - clk_wide, 120 MHz grade
     - 8.333 ns
     - 0.250 ns
     - 12
     - core tree in WIDE
   * - clk_wide, 144 MHz grade
     - 6.944 ns
     - 0.209 ns
     - 12
     - core tree in WIDE
   * - clk_prec
     - 12.207 ns
     - 0.366 ns
     - 40
     - core tree in PREC
   * - clk_fab
     - 10.000 ns
     - 0.300 ns
     -
     - fabric tree
   * - scan_clk
     - 40.000 ns
     - 1.200 ns
     -
     - both trees in SHIFT

Hold uncertainty is 0.050 ns for every clock, and all four clocks are
mutually asynchronous. The constraints create exactly these four clocks on
their ports and no generated clock. Each mode has its own SDC file, with
clk_wide's period as its one parameter (Speed grades), and case analysis
picks the mux paths.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - core tree
     - fabric tree
   * - WIDE
     - 0
     - 0
     - clk_wide
     - clk_fab
   * - PREC
     - 0
     - 0
     - clk_prec
     - clk_fab
   * - SHIFT
     - 1
     - 1
     - scan_clk
     - scan_clk

Speed grades
~~~~~~~~~~~~

Release 2.1 is release 2.0's function at two speed grades on one layout, so
that a part can be sold at either. The grades differ in clk_wide's period
alone. Its setup uncertainty is 3% of the period, rounded up to the
picosecond, and its hold uncertainty stays 0.050 ns.

.. list-table::
   :header-rows: 1

   * - grade
     - clk_wide
     - setup uncertainty
     - WIDE sample rate
     - smp_* outside the block, WIDE
     - shortest core tree phase
     - WIDE workload power, typical corner
   * - 120 MHz
     - 8.333 ns
     - 0.250 ns
     - 10 MS/s
     - 5.417 ns (65%)
     - 4.17 ns
     - 32.0 mW at most
   * - 144 MHz
     - 6.944 ns
     - 0.209 ns
     - 12 MS/s
     - 4.514 ns (65%)
     - 3.47 ns
     - 38.4 mW at most

clk_prec, clk_fab and scan_clk, the four modes, the ports and their budgets
in PREC and on the links are the same at both grades. The core still takes
12 cycles a frame in WIDE. The clock tree bars are absolute and hold at both
grades: insertion at most 2.7 ns, skew at most 0.6 ns, and WIDE within
100 ps of PREC (Clock trees and scan). The shortest phase at the core tree
is half of clk_wide's period, rounded to 10 ps. The requirement's 4.17 ns is
the 120 MHz grade's bar, which that grade must meet on the same layout, and
3.47 ns is the 144 MHz grade's own bar, not the requirement's figure (design
review H7). Each grade has its own switching record. At 144 MHz clk_wide is
3.472 ns high and 3.472 ns low in the testbench, so the entry may shorten a
phase by up to 6 ps before the record reads it under 3.47 ns, where at
120 MHz it may change a phase by 1 to 2 ps at most (Glitch-free mux). The
handshake's times in that section are those of 120 MHz and scale with
clk_wide's period.

The power goals are measured on the WIDE workload at the typical corner.
The 144 MHz goal is the 120 MHz goal at the same energy a frame, and release
2.0 drew 28.62 mW at 120 MHz (run signoff_7). PREC power stays at most 65% of release
1.1's 25.96 mW at both grades.

pce_long is offered at the 120 MHz grade only. It takes that grade's row of
the table above, except that its WIDE power goal is 32.2 mW (Derivative
pce_long). The 144 MHz grade is not offered for it, so it has no sign-off
configuration, hand-off or switching record at 6.944 ns.

Each grade has its own sign-off configuration, and both read the same
final DEF and GDS:

.. list-table::
   :header-rows: 1

   * - grade
     - configuration
     - limits
     - design file
   * - 120 MHz
     - ``signoff/pce.toml``
     - ``signoff/pce.limits.toml``
     - ``design.json``
   * - 144 MHz
     - ``signoff/pce_fast.toml``
     - ``signoff/pce_fast.limits.toml``
     - ``design_fast.json``
   * - pce_long, 120 MHz
     - ``signoff/pce_long.toml``
     - ``signoff/pce_long.limits.toml``
     - ``design_long.json``

All three configurations include ``signoff/pce_logic.toml``, which holds
the crossings, the allowed latches and the scan ports that the layout
inserts. The two grades of pce also include ``signoff/pce_common.toml``,
which holds pce's files, SRAMs and clock gate runs. ``signoff/pce_long.toml``
does not include it and names pce_long's own files, SRAMs and clock gate
runs. The sign-off runs the testbench, the gate-level runs, the mutants and
the power workload at the period of the first clock in the configuration's
design file, so the 144 MHz configuration names a design file of its own. ``design_fast.json``
is ``design.json`` with clk_wide at 6.944 ns and nothing else changed. It
is generated by ``scripts/grade/fast_design.py`` (``make grade-design``), and
CI fails when the committed file is not current.

The period reaches the constraints as ``PCE_WIDE_PERIOD``. Each mode's SDC
is one source for both grades, and the clocks file reads the period from
the Tcl variable of that name, then from the environment variable, and
takes 8.333 ns if neither is set. Each configuration sets the variable in
every mode (8.333 and 6.944). The one layout of both grades is built under
the 144 MHz constraints, the tighter in every budget, so the make rules
export 6.944 ns for synthesis and the layout stages, and the project's own
checks that depend on the grade take their period as ``CHECK_PERIOD``
instead. pce_long's layout is built and signed off at 8.333 ns. Any other
value than the two grades' periods stops the constraints with an error. The
setup uncertainty, the sample ports' budgets and every bound of one
clk_wide period follow the period. The build folder records the period, so
that a change of it runs synthesis and every layout stage
that reads the constraints again.

A release 2.0 die cannot run at 144 MHz. Its worst WIDE setup slack of
+0.789 ns at the slow corner (run signoff_7) would become
0.789 − 1.389 + 0.041 = −0.56 ns, and its one-cycle SRAM read does not fit
the shorter period (Timing budgets). Release 2.1 is therefore a new
full-layer base, and its ID tells the two apart (Revision).

To meet 144 MHz, release 2.1 reads the delay line and the sine table in two
core cycles at both grades (Delay line, Phase and sine), cuts the phase
step in two register stages, multiplies in the lanes over three stages so
that the accumulate starts from flops (Lane pipeline), and runs the biquad's
product and accumulate in carry-save form (Biquad schedule). The lane
accumulate stays a one-cycle loop, and every locked run keeps its packets.
The timing trial at 144 MHz on release 2.0's RTL (run trial_2_1)
records what limited the grade, and each change answers one of its path
classes.

Glitch-free mux
~~~~~~~~~~~~~~~

The entry is built of matched inverting stages, each a kit cell behind a
wrapper of its own:

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - inputs
     - output
   * - source gates ``u_wide_gate``, ``u_prec_gate``
     - sg13g2_nand2_2
     - the source clock on A, its held enable on B
     - the inverted source while enabled, else 1
   * - source merge ``u_source_merge``
     - sg13g2_nand2_2
     - the WIDE gate on B, the PREC gate on A
     - the running source (``source_clk``)
   * - functional select ``u_core_functional``
     - sg13g2_nand2_2
     - source_clk on B, ``~test_mode`` on A (sg13g2_inv_1)
     - inverted source_clk while test_mode is 0
   * - test select ``u_core_test``
     - sg13g2_nand2_2
     - scan_clk on B, test_mode on A
     - inverted scan_clk while test_mode is 1
   * - core merge ``u_core_merge``
     - sg13g2_nand2_2
     - the functional select on B, the test select on A
     - the core clock
   * - root buffer ``u_core_root``
     - sg13g2_buf_8
     - the core merge
     - the root of the core tree (``clk_core``)
   * - taps ``u_wide_tap``, ``u_prec_tap``
     - sg13g2_buf_2
     - the source clock
     - the clock of that source's synchronizer and latch

Each source's enable comes from a two-flop synchronizer clocked by that
source (``u_wide_sync``, ``u_prec_sync``; kit flip-flops without scan) and
passes into the gate through a latch that is open while the source is low
(sg13g2_dllrq_1, ``u_wide_hold``, ``u_prec_hold``, without reset). The
synchronizer and the latch take the source through a tap buffer beside the
gate, so that each source pin drives only its gate and its tap. The WIDE
side synchronizes ``~(mode_prec & entry_rst_n) & ~prec_enabled`` and the
PREC side ``mode_prec & ~wide_enabled``, where each enabled flag is a
synchronizer's output and ``entry_rst_n`` is ``rst_core_n | rst_fab_n``.
The PREC synchronizer is reset by ``entry_rst_n``; the WIDE synchronizer and
both latches have no reset. A second, plain mux (sg13g2_mux2_2) puts
scan_clk on the fabric tree when test_mode is 1; clk_fab's phases are its
own and are not part of the switching requirement.

Duty cycle. Every stage from clk_wide to the tree root inverts, so a rising
edge at the pin takes the falling arc of the source gate and the functional
select and the rising arc of the other two, and a falling edge the opposite
arcs. With one cell in every stage, each stage's unequal rise and fall
cancels against the next one's, pair by pair: the gate against the source
merge (the mux output) and the functional select against the core merge (the
tree root). A NAND2's rise and fall differ more on a sharper input edge, and
the gate alone sees the pin's edge, so the gates take the pin on A, whose
arc is less unequal than B's, and every later stage takes the clock on B.
Load raises a NAND2's fall more than its rise, so the wire behind the source
merge and the one behind the functional select are set by the layout's
spacing to level each pair. The root buffer is a fixed cell, so the last
stage drives the same load in every layout, and the layout fixes all the
stages in a block just above the clock pins on the south edge, each pin under
the stage that it enters (Floorplan). The budget: clk_wide is 4.166 ns high and
4.167 ns low in the testbench and the clock check compares phases at 10 ps,
so the entry may change either phase by 1 to 2 ps at most, at any corner:
the high phase may shrink by at most 1 ps and the low phase by at most 2 ps
(a phase of 4.165 ns reads 4.17 ns at 10 ps only with exact arithmetic; the
simulator keeps whole picoseconds and the record's rounding reads it as
4.16 ns, so there the high phase may grow by 0 or 1 ps and by nothing else).
This budget binds the chain from
the clk_wide pin to the tree root; clk_prec's phases are 6.1 ns and scan_clk's
20 ns, far above 4.17 ns. The stages were chosen from the timer's rise and
fall delays of every size and pin combination at the slow, typical and fast
corners (``scripts/timing/entry_stages.py``) and then set from the routed
layout's delays (``scripts/timing/entry_duty.py``), and the runs duty_1 to
duty_8 record each attempt.

Handshake. A gate changes its output only while its source is low: its
latch passes a new enable only then, and while the source is low the NAND
gives 1 whatever the enable. So no gate ever cuts or adds a pulse of its own
source, and the tree sees whole source phases, or none:

- Steady state: one enable is 1 and the other 0. The closed gate gives 1, so
  the merge passes the running source, inverted twice.
- WIDE to PREC: mode_prec rises at t0. The WIDE synchronizer's output falls
  at a rising edge t1 of clk_wide. The latch is closed during that high
  phase, so the phase ends in full at t1 + 4.166 ns and the gate then stays
  closed. The PREC request rises only after wide_enabled has fallen, and the
  PREC synchronizer's output rises at a rising edge of clk_prec at least one
  clk_prec period after t1; its latch opens at the next falling edge and the
  first PREC pulse starts one more period later. The tree is low from
  t1 + 4.166 ns until at least t1 + 2 x 12.207 ns.
- PREC to WIDE: the same with the roles swapped. The last PREC phase ends
  6.1 ns after prec_enabled falls; the first WIDE pulse starts at least two
  clk_wide periods (16.7 ns) after it.
- Both resets low: the PREC synchronizer is cleared at once, but the PREC
  latch takes the 0 only while clk_prec is low, so a PREC high phase in
  progress ends in full. The WIDE side sees ``prec_enabled`` at 0 and a
  request, and starts as in a switch. If clk_prec is stopped low, the latch
  is open and the gate is already closed; if it is stopped high, the tree
  stays high until clk_prec falls, which lengthens a phase and shortens
  none. After the resets, mode_prec at 1 is an ordinary switch to PREC. A
  reset of one domain alone leaves ``entry_rst_n`` at 1 and the entry
  untouched.
- test_mode: it changes only while scan_clk is held low and the running
  source clock is low, with scan_clk stopped for half its period before a
  change to 0 and started no sooner than 4.17 ns after a change to 1. Both
  select NANDs then give 1 across the change, so the core merge stays low,
  and the next rise comes from the newly selected clock, a full phase after
  the old clock's last fall. The testbench's TEST command does the same.
- Precondition: mode_prec stays stable for at least 1 us after each change
  (pce interface, Mode switch). A reversal sooner could leave both
  synchronizers with a request in flight at once.

The timer checks the glitch-free condition at every gate. The enable enters
the NAND's combinational pin B from the latch, so the timer's clock gating
check on that NAND requires the enable to settle before the source rises and
to hold until after it falls. In WIDE the SDC holds the PREC gate's pin B at
0, and in PREC the WIDE gate's, so that only one source reaches the tree in
each mode in every timer that reads the constraints. The entry's
synchronizer flops and latches stay timed on their own source clocks in both
functional modes. The core learns the running mode through two more flops on
the core tree (``core_mode_prec``), because the entry's flops are clocked
from the pins through the taps, about 1.5 ns ahead of the tree.

The timer's check for register pins reached by several clocks traces clocks
through cells whatever their constants. So each mode's SDC also disables the
arcs that its constants stop: in WIDE clk_prec's arc through the PREC gate,
in PREC clk_wide's through the WIDE gate, in both scan_clk's arcs through the
test select and the fabric mux, and in SHIFT and CAPTURE the functional
clocks' arcs through the functional select and the fabric mux. Each
functional mode then carries one clock on each tree, in every timer session.

Resets and holds
----------------

Each reset asserts asynchronously and is released by a two-flop synchronizer
in its own domain (``core_rst_n``, ``fab_rst_n``). While test_mode is 1 the
synchronizers are bypassed and the pins drive the resets directly.

The result queue and the configuration handshake span both domains and are
emptied by either reset. To keep the domain that keeps running safe, their
crossing flops are never reset asynchronously. Each domain instead has a
registered hold signal, and each side clears its own half synchronously:

.. list-table::
   :header-rows: 1

   * - signal
     - domain
     - definition
   * - core_hold
     - core
     - core reset, or the fabric reset synchronized into the core
   * - fab_hold
     - fabric
     - fabric reset, or the core reset synchronized into the fabric
   * - core_peer_hold
     - core
     - fab_hold synchronized into the core
   * - fab_peer_hold
     - fabric
     - core_hold synchronized into the fabric

A side clears a flop whose value crosses to the other side only while it
holds and sees the other side hold too, so the other side never reads the
jump. The queue's write pointer and the handshake's acknowledge are cleared
while ``core_hold & core_peer_hold``, and the queue's read pointer and the
handshake's request while ``fab_hold & fab_peer_hold``. The peer holds are
synchronized without a reset of their own, because a synchronizer that showed
the peer as holding during its own domain's reset would clear a pointer
before the peer had stopped reading it. Each hold is a flip-flop without reset, so that an
asynchronous reset edge reaches these flops a full cycle later, and the flops
that feed a crossing flop are cleared by the hold, not by the reset. The
minimum reset length of 400 ns covers two synchronizers in each direction,
the clear, and a clock switch in progress (about 100 ns).

Frame schedule
--------------

All core units work from one strobe, ``frame_take``, which marks an accepted
frame in the capture flops. Accepted frames are at least 12 core cycles
apart, so every unit has finished one frame before the next arrives. Cycle 0
is the cycle in which frame_take is 1.

.. list-table::
   :header-rows: 1

   * - cycles
     - unit
     - work
   * - 0
     - delay line
     - writes the frame and the dropped flag at the write pointer
   * - 0 to 11
     - detector
     - runs the biquad on the sync channel, then the hysteresis (Biquad
       schedule)
   * - 1 to 2
     - detector
     - updates the marks for this frame's delayed sample from the last frame's
       crossing and the period counter
   * - 2 to 5
     - delay line
     - reads frame (write pointer − D) in cycle 2, loads it into the flops at
       the SRAM pins at the end of cycle 4 and strobes ``delayed_valid`` in
       cycle 5
   * - 5 to 11 (``delayed_valid`` to ``delayed_valid`` + 6)
     - phase
     - steps the table index, reads the sine table, strobes ``issue_valid``
   * - issue to issue + 12
     - lanes
     - one pair of factors a cycle into each lane's multiplier from the
       issue, one sum a cycle into its ring from issue + 4 (Lane pipeline)
   * - after the last sum
     - retire
     - drains a reported period into the queue, one entry a cycle

The same schedule serves PREC, where frames are 40 cycles apart. Each
interface between units carries a one-cycle strobe, and the values that go
with it hold until the next strobe.

Sample capture and range control
--------------------------------

The capture flops take ``smp_frame`` and the flags whenever smp_valid is 1.
They sit in a band about 150 um wide along the west edge, because the 152-bit
input has under 2.7 ns to reach them in WIDE at 120 MHz, and 2.22 ns at
144 MHz. A frame is accepted when at
least 12 (WIDE) or 40 (PREC) core cycles have passed since the last accepted
frame, and dropped otherwise. The next accepted frame then carries the
``frame_dropped_before`` flag through the delay line, so the packet of the
period that holds it gets the spacing flag.

Range control sets ``smp_range[k]`` one edge after the capture flops hold a
frame with flag k, from the captured flags alone, and counts frames without
the flag to release it. Its output flops sit beside the west pins.

Period detector
---------------

The detector selects the sync channel of each accepted frame and runs the
biquad of the interface (pce interface, Measurement) with one multiplier of a 19-bit
coefficient (the 18-bit coefficient, negated for a1 and a2) by a 24-bit
operand, one product a cycle for five cycles. The result is compared with
the hysteresis thresholds to find the crossing of frame f. That crossing is
applied to the delayed sample of frame f + 1, which is raw frame f + 1 − D.
The detector counts accepted frames since the restart and the samples of
the period in progress, and sets these marks for each accepted frame:

.. list-table::
   :header-rows: 1

   * - mark
     - meaning for this frame's delayed sample
   * - mark_in_period
     - it belongs to a period and is measured
   * - mark_start
     - it is the first sample of a period
   * - mark_report
     - with mark_start, the period that ended at the previous sample is
       reported
   * - mark_timeout, mark_discontinuity, mark_mode
     - header flags of the reported period
   * - mark_closed_length, mark_closed_reference
     - length and reference length of the reported period
   * - mark_reference
     - reference length of the period it belongs to

The marks are registered by cycle 2 of each accepted frame. A restart clears
the filter, the counters and the hysteresis, and the first period after it
starts at raw sample 0, once D frames have been accepted. The rules for
starting, closing and reporting periods are those of the interface (pce
interface, Measurement).

Results resume only after that refill, since no period is measured before D
frames have been written since the restart. At the shortest frame spacing
the refill takes 12 D core cycles in WIDE and 40 D in PREC. In pce_long it
takes up to 960 frames, which is 11,520 WIDE cycles and 38,400 PREC cycles,
twice pce's 5,760 and 19,200 at D = 480.

Biquad schedule
~~~~~~~~~~~~~~~

Cycle t is the cycle in which the capture unit raises frame_take, and edge
t + k is the clock edge at the end of cycle t + k. A chain of slot flags marks
the biquad's cycles, slot k being set in cycle t + k. Its stages are built
without long carry chains, so that the filter keeps its timing at 144 MHz
with one cycle a stage and no multicycle path.

.. list-table::
   :header-rows: 1

   * - edge
     - registers loaded
   * - t
     - x0 takes the sync sample, and slot 1 is set
   * - t + 1 to t + 5
     - the operand registers take (b0, x0), (b1, x1), (b2, x2), (−a1, y1)
       and (−a2, y2), one pair an edge
   * - t + 2 to t + 6
     - the product registers take each product as a sum word and a carry
       word, the Booth rows of the product reduced by carry-save adders
   * - t + 2
     - the accumulator words take the rounding constant 2^15 and 0
   * - t + 3 to t + 7
     - the accumulator words add one product each, in carry-save form
   * - t + 8
     - the low 22 bits of the two words are added, with the carry out
   * - t + 9
     - the high 22 bits are added with that carry
   * - t + 10
     - y1 takes the clipped result, y2 takes y1, x1 takes x0 and x2 takes x1
   * - t + 11
     - result_valid is 1 in cycle t + 11, and the detector's crossing and
       armed flags load at this edge

The next accepted frame is taken in cycle t + 12 at the earliest, and its
step reads the crossing at edge t + 13. The crossing must therefore be
loaded by edge t + 12, and it is loaded at edge t + 11. The assertion
crossing_in_time in pce_detector requires filtered_valid by cycle t + 12
after every frame_take that no restart follows within eleven cycles. The
next frame's x0 loads at edge t + 12 at the earliest, after x1 has taken
frame t's x0 at edge t + 10. The schedule needs accepted frames at least ten
cycles apart, which the detector's spacing assertions check.

Delay line
----------

The delay line writes each accepted frame once, with its dropped flag, into
the 192-bit word at the write pointer of three 512x64 SRAMs. It reads the word
at (write pointer − D) mod 512 two cycles later, so single-port SRAMs serve.
39 bits of each word are spare and written as 0.

The read takes two cycles at both grades. The read data goes straight into
flops at the SRAM pins, with no logic in front, and they load at the second
edge after the read, because the slow-corner clock-to-output of up to 6.82 ns
with the flops' setup and the clock uncertainty leaves no room in a 6.944 ns
cycle (Timing budgets). No SRAM is accessed in the cycle after one of its
accesses, because the SRAMs' timing views give no minimum cycle time while
the access fills most of the cycle. Counted from the frame's take cycle
(cycle 0), the three SRAMs see this schedule:

.. list-table::
   :header-rows: 1

   * - cycle
     - SRAMs
     - delay line registers
   * - 0
     - write at the write pointer
     - the address takes (write pointer − D), the write pointer steps
   * - 1
     - idle
     - the address holds
   * - 2
     - read at (write pointer − D)
     - the address returns to the write pointer
   * - 3
     - idle
     - the read gates are shut
   * - 4
     - idle
     - the read gates are open, and the read flops load at the end of the
       cycle
   * - 5
     - idle
     - ``delayed_valid`` is 1

The next frame may be written in cycle 4 at the earliest. The capture unit
keeps accepted frames at least 12 core cycles apart in either mode, since it
counts the spacing from each take and a dropped frame starts no count, so
the delay line has eight cycles to spare.

These assertions hold the schedule in every testbench run:

.. list-table::
   :header-rows: 1

   * - assertion
     - unit
     - rule
   * - ``access_spacing``
     - each single-port SRAM wrapper
     - an access of the SRAM in one cycle is followed by none in the next
   * - ``read_capture``
     - delay line
     - every read gate is shut in the cycle after a read and open in the
       cycle after that
   * - ``frame_spacing``
     - delay line
     - no frame is taken in the three cycles after a take

The read flops are where the clock gating rule of an open gate whenever the
next value differs can't hold (Clock gating). A_DOUT changes at the read
edge, one edge before the flops load, so their gate is shut while their next
value differs. ``read_capture`` takes the place of that rule for them.

In pce_long the three SRAMs are 1024x64, and the word is read at
(write pointer − D) mod 1024. The write pointer and the read address are
ten bits wide instead of nine, and so is the detector's count of frames
since the restart, which marks the line filled once it reaches D. The
schedule, the free cycle after every access, the three assertions and the
multicycle of the read (Timing budgets) are those above. The 1024x64's
slow-corner clock-to-output fits the two-cycle read at 120 MHz, but a
capture at the first edge would miss at that grade too, so its wrapper
makes such a capture fail in simulation (Single-port SRAM wrappers).

Single-port SRAM wrappers
-------------------------

pce_sram_1p_512x64, pce_sram_1p_512x32 and pce_long's pce_sram_1p_1024x64
hold each macro idle in test mode and, in simulation only, give read_data
the timing of the SRAM's output. The kit's model changes A_DOUT at the clock
edge with no delay, so a read flop that loads at the first edge after a read
would take the right word in every run without delays. The wrappers
therefore show the read word through two delays of A_DOUT, a short one
(HOLD) and one as long as the access (ACCESS):

.. list-table::
   :header-rows: 1

   * - time after the read edge
     - read_data
   * - below HOLD
     - the old word
   * - from HOLD to ACCESS
     - X in four-state runs, the inverted new word in two-state runs; the
       word itself if the read did not change it
   * - from ACCESS on
     - the new word

.. list-table::
   :header-rows: 1

   * - wrapper
     - HOLD
     - ACCESS
     - a capture at the first edge fails at
   * - pce_sram_1p_512x64, pce_sram_1p_512x32
     - 2.0 ns
     - 7.4 ns
     - 6.944 ns
   * - pce_sram_1p_1024x64 (pce_long)
     - 2.5 ns
     - 8.4 ns
     - 8.333 ns

HOLD lies below the SRAMs' least clock-to-output at the fast corner
(2.30 ns). ACCESS is the slow corner's clock-to-output on the delay line's
worst pin (6.823 ns in run trial_2_1) with the read flop's setup (0.333 ns)
and the 144 MHz setup uncertainty (0.209 ns), 7.37 ns, rounded up. It lies
above the 6.944 ns period, so a capture at the first edge after a read fails
at 144 MHz, and 6.5 ns below two periods, so the capture at the second edge
passes. At 120 MHz a capture at the first edge passes, as timing allows it
there.

pce_sram_1p_1024x64 follows the same rule with the 1024x64's figures and
the grade of pce_long. Its ACCESS is the slow corner's worst clock-to-output
derated by 5%, with the read flop's setup and the 120 MHz setup
uncertainty, 7.41 × 1.05 + 0.31 + 0.25 = 8.34 ns, rounded up to 8.4 ns.
That lies above the 8.333 ns period, so a capture at the first edge after a
read fails pce_long's runs at 120 MHz, as it would fail in silicon, and
8.27 ns below two periods, so the capture at the second edge passes. Its
HOLD of 2.5 ns lies below the fast corner's least clock-to-output of about
2.64 ns.

Synthesis drops the delays and the comparison, and its netlist is
the same as without them (run sram_2). The mutant check reads the RTL
without delays as well. Each wrapper file sets its time unit to 1 ns, so
that the delays do not depend on the files read before it.

Phase and sine
--------------

For sample n of a period with reference length L, the table index is
``round_half_even(n * 512 / L) mod 512``. The phase unit keeps the exact
quotient and remainder of ``n * 512`` by L and steps them by ``512 div L`` and
``512 mod L`` for each sample, with one correction when the remainder passes
L. It then rounds by comparing twice the remainder with L: above L rounds up,
equal rounds to the even quotient. The step values are found at each period
start by a restoring divider that finishes before the period's second sample.
The index therefore never drifts from the exact value.

The step is cut in two register stages. The quotient plus the step quotient,
the same plus one, and the remainder plus the step remainder are registered
ahead of each sample, in the cycle after the quotient, the remainder or the
divider's outputs change. The step cycle then only compares the remainder sum
with L, subtracts L where the sum reaches it, and picks one of the two
quotient sums. The divider's outputs are final 11 cycles after a period's
first step, and the sums load in that cycle, so they are ready for the second
sample, which comes 12 cycles after the first at the earliest.

Each measured sample passes through the unit in these cycles, counted from
the cycle s in which ``delayed_valid`` is 1:

.. list-table::
   :header-rows: 1

   * - cycle
     - strobe
     - work
   * - s
     - stepping
     - quotient and remainder step from the registered sums
   * - s + 1
     - rounding
     - the index is rounded into the table address, and the sums reload
   * - s + 2
     - table_read
     - the sine table is read at the edge that ends this cycle
   * - s + 3
     - table_wait
     - the read word's gate stays shut while the SRAM's output settles
   * - s + 4
     - table_return
     - the read word loads at the edge that ends this cycle
   * - s + 5
     - table_ready
     - the issue registers load
   * - s + 6
     - issue_valid
     - the lanes take the sample

The sine table SRAM is read once per measured sample. Its read word loads at
the second edge after the read, never the first, because the SRAM's access
at the slow corner takes most of a 144 MHz cycle. Configuration reads and
writes of the table come through a request and done handshake with the
configuration unit and return through the same read word. A request served
in cycle x accesses the table in cycle x + 1, its word loads at the end of
x + 3, and ``sine_done`` is 1 in x + 4, for a write as well.

The table is never accessed in the cycle after one of its accesses, because
the SRAM's timing views give no minimum cycle time. A sample accesses the
table in s + 2, so a request may not be served in s, s + 1 or s + 2, and
the unit serves it only in a cycle in which stepping, rounding and
table_read are all 0. A request waits at most three cycles for that. It is
taken once, and the next only after the configuration unit has dropped
``sine_request``, so consecutive configuration accesses are at least six
cycles apart. Read data goes into flops at the SRAM pins.

The rule of Clock gating that a gate is open whenever its register's next
value differs does not hold for the read word, because the SRAM's output
changes a cycle before the word loads. Its gate must be shut in the cycle
after every read and open in the next, and that is what is asserted. The
step sums have no reset, so their gate is asserted open in the cycle after
any of their inputs changes.

Lanes
-----

A schedule table in pce_pkg maps the 36 sums onto the lanes. Lane l owns the
sums ``lane_first(l)`` to ``lane_first(l) + lane_count(l) − 1``: nine each for
four lanes, twelve for three, eight and seven for five, always 36 in all. With
four lanes, lane j owns channel pair j. Each lane has one 18x18 signed
multiplier in three pipeline stages, its 56-bit accumulators and as many
56-bit retire registers, and handles one sum a cycle.

The multiplier's first operand is the sample, and its second is 1 for a plain
sum, the sample itself for a square, the current for the product, and the
table value for a DFT sum. A DFT product is divided by 2^15 and rounded half
to even before the add.

The multiplier reduces the nine Booth rows of the product, and the row of
ones that completes the negated rows, to a sum word and a carry word with
carry-save adders in its first stage. The second stage adds their low 18
bits, and the third adds the high 18 bits with that carry. The third stage
also applies the table scaling. For a DFT sum it registers
the product shifted right by 15 bits and, as a separate bit, the carry that
rounds the quotient half to even. Otherwise it registers the product and a
carry of 0.

A lane's accumulators form a ring that turns one place per sum, so the adder
always works on the ring's head and no slot-select mux sits in the loop. This
saves about 3,500 cells at four lanes, for more clock activity in the
accumulators. The accumulate is a one-cycle loop that starts from flops: the
clear of the ring head, then the 56-bit add of the registered addend with the
registered half-to-even bit as its carry in. The add works in seven blocks of
8 bits, each formed with and without a carry in and chosen by the carry of
the block below. On a sample with issue_start, each slot loads the new
product instead of adding it, and if issue_report is set it moves its old
value into the lane's retire chain in the same cycle. The retire registers
then shift towards the drain. Because the start and report bits travel with
the sample through every slot, a restart that arrives during the nine cycles
of a boundary sample cannot split it. The accumulator and retire registers
are clocked through pce_clock_gate, which uses the kit's gate with a test
enable.

Lane pipeline
~~~~~~~~~~~~~

Cycle I is the cycle in which issue_valid is 1, and tap d is 1 in cycle
I + d. Position s of a lane (0 to 8 with four lanes) goes through these
registers:

.. list-table::
   :header-rows: 1

   * - edge
     - registers loaded for position s
   * - I + s
     - factor_x and factor_y take the factors that tap s selects
   * - I + s + 1
     - partial_sum and partial_carry, the reduced Booth rows
   * - I + s + 2
     - product_low and low_carry, the low half added, with high_sum and
       high_carry passed on; table_scale takes the position's table flag
   * - I + s + 3
     - addend and round_up, the scaled product; start_stage[4] takes the
       start bit
   * - I + s + 4
     - the ring's tail takes the sum, and the ring turns (taps 4 to 12)

A start therefore clears the head for the product of its own sample. For a
reported boundary sample the retire unit's trigger comes in cycle I + 12,
with the last slot's move, and the drain can start in cycle I + 13. The
lanes need issues at least nine cycles apart, which the assertion
lane_spacing checks, and the issue's bundle must hold for those nine cycles
(bundle_held). The pipeline adds latency, not spacing. Issues come once per
accepted frame, so they are at least 12 cycles apart in WIDE, whatever the
number of cycles between frame_take and the issue.

Retire and queue writes
-----------------------

Once the last slot of a reported boundary sample has moved, the retire unit
checks the queue. If it has room for 38 entries and the core does not hold,
it writes the packet, one 64-bit entry a cycle: the header words, the 36 sums
as two words each and the trailer. Otherwise the packet is lost, and the
sequence number and the lost count still advance. If core_hold rises during a
drain, the rest of the packet is abandoned and counted as lost, and writes
resume only with the header of a later packet.

Word w of a packet lies in entry w div 2, in bits 31:0 for an even w and
63:32 for an odd one. A read response of an odd length leaves the upper half
of its last entry unused.

The configuration unit asks for the write port to send a read response. The
retire unit grants it when no drain is in progress or waiting and the queue
has room for the whole response, and keeps it until the response is written.
A drain that becomes due meanwhile waits, at most 17 cycles.

Result queue and packer
-----------------------

The queue holds 256 entries of 64 bits in two 256x32 two-port SRAMs. Port A
writes in the core domain and port B reads in the fabric domain. The write
and read pointers are nine-bit binary counters with Gray copies that cross
through two-flop synchronizers. Each pointer moves by one entry per write or
read, so each crossing Gray value changes one bit at a time.

The packer reads the header entry, takes the packet's length from it, and
starts the packet only when the synchronized write pointer covers the whole
packet. It then sends the words in order, respecting pkt_tx_ready. If the
fabric side holds because of a core reset while a packet is on the link, it
completes the packet with words of 0 and a trailer with the aborted bit. A
fabric reset clears the packer at once.

Configuration
-------------

The parser splits each packet into single requests to the core: one per
written word, and one per read with its count. A request crosses with a
toggle, and its address, data and write bit stay stable until the
acknowledge toggle returns, so they need no synchronizer. pkt_rx_ready is 0
while a request is in flight and while fab_hold is 1. If fab_hold rises during
a packet because of a core reset, the parser drops the request in flight and
discards the rest of the packet up to pkt_rx_last.

The configuration unit keeps the common registers and two banks of per-mode
registers, each with a shadow and an active copy. It drives the active bank
of the running mode to the core units, with DELAY, NOMINAL, MIN_PERIOD and
MAX_PERIOD already limited as the interface states (pce interface, Registers). It strobes ``restart`` for
a change of core_mode_prec, a COMMIT of the running bank and a write of RUN
from 0 to 1. For a read it asks for the queue's write port, then writes the
header, the data words and the trailer, reading the sine table through the
phase unit.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
     - clock
   * - u_delay0, u_delay1, u_delay2
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - frame delay, 153 of 192 bits
     - core
   * - u_delay0, u_delay1, u_delay2 in pce_long
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - frame delay, 153 of 192 bits
     - core
   * - u_sine
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - sine and cosine table
     - core
   * - u_queue0, u_queue1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - result queue, bits 31:0 and 63:32
     - port A core, port B fabric

BIST inputs are tied off, A_DLY and B_DLY are tied to 1, and every memory
enable is held off while test_mode is 1.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - fabric
     - core
     - configuration request toggle
     - two-flop synchronizer
   * - fabric
     - core
     - configuration address, data and write bit
     - held stable, qualified by the synchronized toggle
   * - core
     - fabric
     - configuration acknowledge toggle
     - two-flop synchronizer
   * - core
     - fabric
     - queue write pointer, Gray
     - two-flop synchronizer
   * - fabric
     - core
     - queue read pointer, Gray
     - two-flop synchronizer
   * - core
     - fabric
     - queue entries
     - SRAM, read only once the write pointer covers them
   * - each
     - the other
     - reset and hold states
     - two-flop synchronizer
   * - pin
     - clk_wide, clk_prec
     - mode_prec
     - the entry's own synchronizers
   * - clock entry
     - core
     - mux state
     - two-flop synchronizer on the core tree

No other signal crosses.

Derived limits
--------------

Maximum period. A full-scale square is 2^34, and a signed 56-bit sum holds
2^55 − 1, so a period may hold at most 2^21 − 1 samples. That is the largest
MAX_PERIOD, 0.21 s in WIDE at 120 MHz and 0.17 s at 144 MHz.

Minimum period. No packet may be lost at the shortest period while a read is
running. One result packet (76 words) and one read response of 32 words (34)
take 1.1 us of link time at 100 MHz, whatever the grade.

.. list-table::
   :header-rows: 1

   * - mode
     - frame
     - frames in 1.1 us
     - shortest period without loss
     - MIN_PERIOD reset value
     - 200 kHz fundamental
   * - WIDE, 120 MHz
     - 100 ns
     - 11
     - 12 samples
     - 12
     - 50 samples
   * - WIDE, 144 MHz
     - 83.33 ns
     - 13.2
     - 14 samples
     - 12
     - 60 samples
   * - PREC
     - 488 ns
     - 2.25
     - 3 samples
     - 3
     - 10.24 samples

The reset value stays 12 at both grades, because the locked testbench reads
it. At 144 MHz, software must therefore program MIN_PERIOD to at least 14
before it starts a read. Two verification runs at 144 MHz check the bound
(pce verification): with MIN_PERIOD at 14 and a read in every period no
packet may be lost, and with MIN_PERIOD at 12 and the same reads packets
must be lost.

A read of the sine table does not change these periods. It fetches each
word through the phase unit in the cycles that the sample's own reads leave
free, and holds the configuration path for 213 to 263 core cycles from the
core's capture of the request to its acknowledge, against 53 for a 32-word
read of registers (run table_read_hold_2_1). The configuration link therefore
takes table reads at most one every 1.51 us at 144 MHz and 1.82 us at
120 MHz, longer than the shortest period of either grade, and the result
link carries less than with register reads. With a 32-word table read
posted into each of 64 periods of exactly the shortest length, the
table_floor run at 144 MHz (MIN_PERIOD 14) and the table_floor_120 run at
120 MHz (MIN_PERIOD 12) lose no result, and every lost count is checked
(runs table_read_fast and table_read_120). The bound above is therefore
that of a register read, and the same MIN_PERIOD serves before either kind
of read. A table read that takes more cycles a word loads the link less.

Shorter periods with table reads alone lost nothing either, down to 12
samples at 144 MHz over 400 periods and 10 samples at 120 MHz over 200
periods (run table_read_shorter). At 12 samples and 144 MHz the link then
carries 99.9% of its capacity on average, and that margin depends on the
table read's cycle count, so MIN_PERIOD is not lowered for table reads.

The bound counts one 32-word read a period. Register reads posted back to
back return a response every 60 or so core cycles, several a period. With
two 32-word register reads in each period, 18 of 71 results were lost at
144 MHz with MIN_PERIOD 14 and 15 of 71 at 120 MHz with MIN_PERIOD 12 (run
table_read_bounds). At the shortest period, software must therefore start
at most one 32-word read a period.

The hardware floors of 6 (WIDE) and 2 (PREC) samples keep the retire
registers safe regardless of the setting. A drain takes 38 cycles and may
wait 17 for a response. With the 13 cycles from a boundary sample's issue to
its last slot (Lane pipeline), that is 68 cycles, under the 72 of six WIDE
frames and the 80 of two PREC frames.
The floors count core cycles, so they hold at both grades.

Delay D. The crossing of filtered sample f starts the period at raw sample
f + 1 − D. For the period to start exactly on the raw sample whose filtered
value makes the crossing, D is the biquad's phase delay at the nominal
fundamental, in samples and rounded, plus one frame for the detector's
latency. The delay line's read latency is inside the frame schedule and adds
nothing. The reference model computes D from the coefficients, and at the
nominal fundamental the alignment is exact. D may be up to 480 in pce and up
to 960 in pce_long.

Sine table. Word k holds ``round_half_even(32768 * sin(2 pi k / 512))`` and
the cosine likewise, clipped to 32767. Only the entries equal to +1 (k = 128
for the sine, k = 0 for the cosine) clip. The reference model forms them from
exact rational bounds and rounds once.

Derivative pce_long
-------------------

A sync channel with a lower fundamental needs a biquad with a lower cutoff,
and the filter's phase delay at the nominal fundamental can then exceed the
480 frames that pce's delay line holds. pce_long is a derivative of pce
whose delay line holds up to 960 frames in three
RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs. It is built from the same sources
with the define ``PCE_LONG``, which its own design file (``design_long.json``)
sets. Its top module is still pce and every instance keeps its name. You
select it with the make variable ``PCE_VARIANT=long``, and its layout is
built in its own folder, ``build/pce_long``. Release 2.1's layout stays
pce's at both grades and does not change with the derivative.

Everything else is release 2.1's function at the 120 MHz grade: the ports,
packets, clocks, modes, constraints and port budgets, the sine table and the
result queue. These items differ:

.. list-table::
   :header-rows: 1

   * - item
     - pce
     - pce_long
   * - delay SRAMs u_delay0, u_delay1, u_delay2
     - 512x64, 0.150 mm2 each
     - 1024x64, 784.48 x 336.46 um, 0.264 mm2 each
   * - their wrapper
     - pce_sram_1p_512x64
     - pce_sram_1p_1024x64
   * - DELAY field and longest D
     - bits 8:0, 480
     - bits 9:0, 960
   * - delay line pointers, detector fill count
     - 9 bits
     - 10 bits
   * - refill after a restart, at most
     - 480 frames
     - 960 frames
   * - ID
     - 0x50434520
     - 0x50434C01
   * - speed grades
     - 120 and 144 MHz
     - 120 MHz
   * - sign-off configuration
     - ``signoff/pce.toml``, ``signoff/pce_fast.toml``
     - ``signoff/pce_long.toml``
   * - die
     - 2072.64 x 1292.76 um, 2.679 mm2
     - 2352.48 x 1470.42 um, 3.459 mm2 (Outline of pce_long)
   * - spare clusters
     - 100
     - 124
   * - WIDE power goal, typical corner
     - 32.0 mW at 120 MHz
     - 32.2 mW

The sections Period detector, Delay line, Single-port SRAM wrappers, Timing
budgets, Revision, Outline of pce_long and Arrangement of pce_long give the
details.

pce_long's layout is built at 8.333 ns and must be signed off at that period
in WIDE, PREC, SHIFT and CAPTURE. ``signoff/pce_long.toml`` includes the
locked ``signoff/pce_long.limits.toml``, and the bars are pce's:

- core tree insertion at most 2.7 ns and skew at most 0.6 ns, with WIDE
  within 100 ps of PREC
- static IR drop at most 3% on each rail
- an overrange flag at its range output within 3 core cycles
- the switching record at 4 of 4 with 4.17 ns on pce_long's own layout,
  with the drive check
- no register pin with more than one clock in any mode
- eight scan chains within 15% of each other in length

The delay line's three planted faults (pce verification, SRAM reads) stand
in ``signoff/pce_long.toml`` as well, and each must fail at 8.333 ns.

Power. On the WIDE workload at the typical corner pce_long may draw at most
32.2 mW. That is release 2.1's goal of 32.0 mW plus the delay SRAMs'
increase as the sign-off's power check counts it. The check books all six
SRAMs at about 0.5 mW in WIDE, about a tenth of what their Liberty energies
give at the frame rate. Release 2.1's delay SRAM figures, scaled by the
Liberty's read and write energy of a frame (202.7 pJ for the 1024x64
against 148.9 pJ for the 512x64), grow by about 0.16 mW. A goal raised by
the Liberty energies instead (about 1.6 mW) would let about 1.4 mW of
growth elsewhere pass unseen. The larger outline lengthens the clock tree.
Its cost is measured at the trial placement and recovered there, and it is
not added to the goal. With its leaves aimed at the libraries' 94 ps, the
tree drew 0.48 mW more than pce's on the global routes' estimate (run
trial_2_2b). pce_long's leaves therefore aim at 112 ps, the same slew
scaled from 6.944 to 8.333 ns, and on the committed floorplan the tree draws
8.594 mW against pce's 8.527 mW on that estimate (runs trial_2_2f and
pce_trial_2_2). PREC power stays at most 65% of release 1.1's 25.96 mW.

Floorplan
---------

pce's die is fixed at release 1.1's outline of 2072.64 x 1292.76 um, wide
side east-west, because the chip has reserved that area for the block. The
core lies 10.56 um inside the die on the west and east and 11.34 um on the south
and north, which puts its corner on the tracks and gives 336 rows of 4274
sites. The die and the core must match these sizes to the database unit.

Utilization at the floorplan counts standard cells, spare cells and SRAMs
over the core. Its target is 52% in both parts, and a figure 0.25 points or
more from it is a miss (52.50%, for example). The window is 0.5 points wide,
more than the 0.27 to 0.31 points that one row more or less moves a 1.6:1
die, so a die on the grid can always meet it. pce starts at 54.63% (run
layout_2_3). Its cells, spares and SRAMs cover 1.423 mm2, and a 52% die for
them would measure about 2.81 mm2 at 1.6:1, outside the die area goal of
2.66 to 2.70 mm2, which was derived from an earlier netlist.
The die therefore keeps release 1.1's outline, and the miss is listed as
open.

pce_long has an outline and SRAM places of its own (Outline of pce_long,
Arrangement of pce_long).
Data flows west to east.

- A band about 150 um wide along the west edge holds the capture flops, range
  control and the smp_range output flops, next to their pins, and with them
  every cell whose loads all lie in the band or on a west port: the enable
  muxes in front of the capture flops, the gates and buffers on their
  controls, and the buffers of the west ports. Left outside the band, those
  cells sat east of it, so that each sample bit crossed the band's edge three
  times at the mouth of the channel between u_delay0 and u_delay1, and global
  routing overflowed there.
- Macro pins lie on the bottom edge on Metal2. u_delay0 (R0, pins south) faces
  u_delay1 (MX, pins north) across a channel of about 150 um, and u_queue0
  and u_queue1 likewise across about 120 um. u_delay2 and u_sine (MX) face
  north from the south edge. No macro is rotated. The delay channel carries
  the capture band's write data in at its west mouth and the read data out
  at its east mouth, and at 120 um each mouth overflowed global routing by
  a track at one grade or the other (runs trial_2_1 and flow_2_1a), so
  release 2.1 moves u_delay1 30 um south.
- Cells stand at half density over both mouths of the delay channel: from
  40 um west of u_delay1's halo to 60 um east of its west edge, and from
  60 um west of its east edge to 40 um east of its halo, each from 20 um
  below to 40 um above its north edge. They stand at half density too in a
  50 x 60 um area east of u_delay1's halo, centred on its south edge, where
  the routes round its south-east corner meet.
- No cell is placed in a 35 x 50 um area under u_delay1's south-east corner,
  which extends the macro's halo there. The routes between the channel
  above u_delay1 and the cells below it turn round that corner, across the
  via stacks of the TopMetal1 strap at its east edge, and in release 1.1 they
  ended three tracks over the share of Metal3 and Metal5 that global routing
  keeps for pin access. With the keep-out, global routing ends with no
  overflow.
- The lanes fill the middle, between the delay read flops and the queue. The
  packer and the parser sit by the east pins.
- The clock entry, resets and scan pins sit on the south edge between
  u_delay2 and u_sine. The entry's stages, taps, latches, synchronizers and
  root buffer are fixed in five rows 80 um into that pin window, and the
  pins clk_prec, clk_wide and scan_clk sit on the Metal2 track under the pin
  of the stage that each enters (Glitch-free mux).
- Every other signal pin keeps the place that it has on release 2.0's
  floorplan, from a list that the floorplan reads (``flow/pce/pin_places.tcl``,
  written from run floor_base's scan stage), so that the pin order stays
  release 2.0's. The pin placer follows the cells, and on release 2.1's
  floorplan it had moved 247 of these 252 pins (run floor_2_1).
- Spare cell clusters are fixed over the whole core, in the channels and in
  the west band, and the revision pairs near the core's centre (Spare cells
  and revision).
- Signals use Metal1 to Metal5. The grid has Metal1 rails, Metal5 horizontal
  straps that also cross the SRAMs' Metal4 supply pins, and TopMetal1
  vertical straps that are the block's supply pins. The layout has no
  TopMetal2 shape.

Outline of pce_long
~~~~~~~~~~~~~~~~~~~

pce_long's die is a 1.6:1 rectangle, wide side east-west, with the core's
corner on the tracks and rows as in pce: 10.56 um of margin on the west and
east, 11.34 um on the south and north, sites of 0.48 um and rows of 3.78 um.
The rule for its size is 52% starting utilization, counting standard cells,
spare cells and SRAMs over the core, inside a die area goal of 3.36 to
3.46 mm2.

The goal was set before pce_long's netlist existed, from release 2.1's trial
netlist:

.. list-table::
   :header-rows: 1

   * - step
     - area
   * - release 2.1's trial netlist with spares, 53.15% of its 2.6056 mm2 core
     - 1.385 mm2
   * - three 1024x64 SRAMs in place of three 512x64, 3 × (0.264 − 0.150)
     - +0.342 mm2
   * - core at 52%, 1.727 / 0.52
     - 3.32 mm2
   * - 1.6:1 die with pce's margins
     - about 3.41 mm2, 2,335 x 1,460 um

The rows, the sites and pce_long's own netlist move that figure by about 1%,
which gives the goal of 3.36 to 3.46 mm2.

At the floorplan pce_long holds more than that derivation assumed (run
trial_2_2f):

.. list-table:: Areas at the floorplan, um2
   :header-rows: 1

   * - part
     - pce (release 2.1)
     - pce_long
   * - standard cells of the netlist, revision cells included
     - 672,402
     - 671,809
   * - spare cells
     - 29,212 (100 clusters)
     - 36,223 (124 clusters)
   * - SRAMs
     - 722,560
     - 1,064,092
   * - total
     - 1,424,174
     - 1,772,123

The SRAMs grow by 3 x 784.48 x 145.12 = 341,531 um2, as planned, and
pce_long's netlist at 8.333 ns is 593 um2 smaller than pce's at 6.944 ns. The
difference lies in the base: release 2.1's own netlist with spares measures
1.424 mm2, 54.66% of its core, where the goal was derived from 1.385 mm2. At
52%, pce_long's core would need 3.408 mm2. The smallest 1.6:1 die on the grid
that gives it has 385 rows and measures 2363.04 x 1477.98 um, 3.49 mm2,
which lies above the goal.

pce_long therefore keeps the die area goal and takes the largest 1.6:1 die
inside it, whose core starts at 52.53% with release 2.3's netlist (run
layout_long_2_3). This is a deviation from the 52%
rule, taken because a die at 52% would exceed the die area goal. The trial
placement on this outline ends global routing with no overflow, and every
register class has +1.184 ns or more at 8.333 ns, against the +0.2 ns that
detailed routing waits for (run trial_2_2f).

.. list-table:: Outline
   :header-rows: 1

   * - figure
     - pce
     - pce_long
   * - die
     - 2072.64 x 1292.76 um, 2.679 mm2, 1.603:1
     - 2352.48 x 1470.42 um, 3.459 mm2, 1.600:1
   * - core
     - 2051.52 x 1270.08 um, 2.606 mm2
     - 2331.36 x 1447.74 um, 3.375 mm2
   * - sites by rows
     - 4,274 by 336
     - 4,857 by 383
   * - utilization at the floorplan, spares included (release 2.3)
     - 54.63%
     - 52.53%
   * - free rows, outside the SRAM halos
     - 1.790 mm2
     - 2.210 mm2

Each die edge is the core plus two margins: 2352.48 = 2 x 10.56 + 4,857 x
0.48 um and 1470.42 = 2 x 11.34 + 383 x 3.78 um.

Arrangement of pce_long
~~~~~~~~~~~~~~~~~~~~~~~

pce_long keeps release 2.1's arrangement with the taller SRAMs. Data flows
west to east as in pce. The capture band along the west edge writes every
delay SRAM, the read data go east to the lanes in the middle, and the result
queue stands in the north-east by the packer and parser. The 1024x64 is as
wide as the 512x64, so the delay SRAMs keep pce's column beside the capture
band, and each faces its read flops towards the lanes.

.. list-table:: SRAM places, um
   :header-rows: 1

   * - SRAM
     - orientation, pins
     - lower left
     - upper right
   * - u_delay0
     - R0, pins south
     - 170.40, 1118.88
     - 954.88, 1455.34
   * - u_delay1
     - MX, pins north
     - 170.40, 635.04
     - 954.88, 971.50
   * - u_delay2
     - MX, pins north
     - 170.40, 11.34
     - 954.88, 347.80
   * - u_sine
     - MX, pins north
     - 1175.04, 11.34
     - 1591.68, 202.68
   * - u_queue0
     - R0, pins south
     - 1538.88, 1319.22
     - 2241.71, 1456.19
   * - u_queue1
     - MX, pins north
     - 1538.88, 1031.94
     - 2241.71, 1168.91

- u_delay0 and u_delay1 stand in the north-west beside the capture band,
  their pins facing each other across the delay channel. The channel is
  147.38 um wide, which is 150 um with both SRAMs put down to the row grid.
  It carries the write data in at its west mouth and the read data out at
  its east mouth, and cells stand at half density over both mouths and east
  of u_delay1's south-east corner, as in pce.
- u_delay2 stands on the south edge with its pins facing north into a bay of
  287 um under u_delay1 (546 um in pce), which holds its read flops and the
  delay line's control.
- u_sine stands on the south edge east of the pin window, as in pce.
- u_queue0 and u_queue1 are stacked in the north-east, their pins facing
  each other across a channel of 150.31 um (120.07 um in pce), with cells at
  half density over both of its mouths. Release 2.1's rule of 150 um with
  half density at the mouths now holds for both channels between facing
  SRAMs.

The mouth check reads every channel between two SRAMs of a column (the
delay channel, the queue channel and the bay above u_delay2) and fails where
a mouth overflows at either global route. On the committed floorplan none
does (run trial_2_2f).

Nothing in the timing of a two-cycle read pulls the read flops to their SRAM
pins, so the layout holds them there. After the global placement, every
flop that an SRAM output loads, with any buffer on its net, moves to the
first row outside the SRAM's halo at its pin and is fixed. pce does not hold
them. The 201 held flops stand 18 to 37 um from their pins on average, where
the placement alone left them 84 to 569 um away (runs trial_2_2f and
trial_2_2d). Held before the global placement instead, they spread the rest
of the placement, and the tree above the clock gates took 69 more buffers
and 0.6 mW (run trial_2_2e).

Pins keep release 2.1's edges and order. The west and east pins are spread
over the taller edges in proportion to the die height: the smp_* pins run
from 340.62 to 1218.84 um (pce 299.46 to 1071.42 um) and the pkt_* pins from
172.62 to 1274.28 um (pce 151.62 to 1120.14 um). u_delay2 keeps its width
and place and u_sine its place, so the south pin window between them does
not move, and the 21 south pins keep pce's places. The clock entry therefore
keeps release 1.1's cells, rows and wires with no offset. On the global
routes of run trial_2_2f its 5 rows, 17 cells, 18 own nets and 4 clock pins
equal pce's. Its wires can only be compared on the routed layout.

The free rows are 2.210 mm2 against pce's 1.790 mm2, so pce_long places 124
spare clusters, as densely over the rows as pce's 100, and names them with
three digits beyond 100. With 100 clusters, 558 scan flops stood over 110 um
from a cluster's ties at placement (run trial_2_2a), and with 124 it is 227
(pce 215). read_low's and read_middle's target regions both lie 30 um east
of their pins' centre. The aim is every flop within about 110 um of a spare
flop of its tree, and pce_long does not meet it. On the global routes every
flop lies within 135.5 um of a spare flop of the core tree and 134.9 um of
one of the fabric tree, against pce's 151.7 and 274.6 um at the same stage
(runs trial_2_2f and pce_trial_2_2). The chooser's eleven picks and the
thirteen target registers all find their cells within 100 um.

Every figure in this section was measured at the floorplan or on the global
routes of the committed floorplan. The final layout's figures will be given
by pce_long's release record.

Clock gating
------------

Most registers load once a frame or less (one core cycle in 12 in WIDE, one
in 40 in PREC), yet in release 1.1 all but the lanes' accumulator ring and
retire chain were clocked every cycle. Their clock pins took 25.4 mW of the
46.4 mW of the WIDE workload (run power_1). Every register group in the table
below is now clocked through its own pce_clock_gate (sg13g2_slgcp_1), whose
test enable is scan_en, so that every gated flop shifts in SHIFT and each
enable is tested in CAPTURE.

A gate's enable is every condition under which the release 1.1 RTL changes
the register: its loads, its synchronous clears (restart on a mode switch, a
commit or RUN rising, and the clears of a hold) and configuration accesses,
such as a read of the sine table, which lands in the same read flops as the
per-sample read. The enable is the register's own load condition, and the
register keeps that condition in its own code too. A register that loaded
every cycle in 1.1 is gated on a registered strobe that the unit already
uses: the SRAM read flops on the strobe that follows the read, because the
SRAMs hold their output from one read to the next and a write leaves it
alone. No control signal was added that only power depends on. A register
group forms its next value in a signal of its own, by its whole update rule,
and loads that signal. Beside each gate an assertion states that the enable
that the gate receives is 1 whenever that next value differs from the present
one, and it runs in every testbench run. Where one strobe serves several
gates, each gate is checked against its own registers. Registers at the end
of a two-cycle SRAM read are the exception, because their next value differs
for a cycle before they may load. A capture assertion stands in for the rule
there (Delay line). The queue's read data has one as well, because neither it
nor the SRAM's port B output is reset: at the end of each cycle in which
``fetching`` is 1 it must take the SRAM's output. The phase unit's step
sums have no reset either and are checked against their inputs instead
(Phase and sine).

The bank gates also open while the core reset is asserted. The banks keep
their asynchronous reset, but a simulation that starts with the reset already
low sees no falling edge, and the banks then take their reset values only at
a clock edge, as they did in 1.1. In silicon this term changes nothing.

A group gets a gate where at least about 8 flops share the condition and the
condition holds in under half the cycles of the WIDE workload. A gate drives
at most 64 flops, and a larger group has several gates with the same enable,
so that the tree below each gate stays shallow. These stay ungated:

- the capture flops, because smp_valid arrives 5.42 ns into the WIDE cycle
  and a gate on the port would take 0.5 to 0.7 ns of its 2.67 ns budget
  (4.51 ns and 2.22 ns at 144 MHz);
- the output flops of smp_range and pkt_tx_data, whose clock-to-output the
  port budgets hold;
- the registers that a hold or a reset of the other domain clears
  synchronously (the queue's pointers), crossing and synchronizer flops
  (including the destinations of the configuration request), the reset
  synchronizers and the clock entry;
- control registers of fewer than 8 flops, and the biquad's slot register,
  which shifts every cycle;
- the biquad's product registers: a restart in an operand-load cycle clears
  the slot register, so that no registered strobe marks their change in the
  cycle after;
- the lanes' accumulator ring, which stays a ring (Lanes).

The load fractions count the cycles in which the condition holds in the
locked workloads (core cycles, fabric cycles for the packer and queue). The
expected saving is the group's clock-pin power in release 1.1 times the share
of cycles without a load. It leaves out the tree buffers below each gate,
which stop too, and the gates' own power.

.. list-table::
   :header-rows: 1

   * - unit
     - register group
     - gates
     - flops
     - enable
     - load WIDE
     - load PREC
     - saving WIDE mW
     - saving PREC mW
   * - configuration
     - shadow bank, per mode
     - 4 + 4
     - 402
     - ``write | ~rst_n``
     - 0.0006
     - 0.0001
     - 2.011
     - 1.408
   * - configuration
     - active bank, per mode
     - 4 + 4
     - 402
     - ``commit | ~rst_n``
     - 0.0001
     - 0.0000
     - 2.012
     - 1.408
   * - configuration
     - read response words
     - 32
     - 1024
     - ``word_write & (word_index == k)``
     - 0.0001
     - 0.0000
     - 5.259
     - 3.597
   * - configuration
     - read response entry (response_data)
     - 1
     - 64
     - ``(state == STATE_PREPARE) | response_write``
     - 0.0002
     - 0.0000
     - 0.329
     - 0.225
   * - configuration
     - running bank (cfg_* outputs and limits)
     - 4
     - 201
     - ``apply | (mode_prec != mode_last) | ~cfg_run``
     - 0.317
     - 0.041
     - 0.670
     - 0.675
   * - detector
     - biquad sample x0
     - 1
     - 18
     - ``sample_valid``
     - 0.056
     - 0.024
     - 0.068
     - 0.047
   * - detector
     - biquad operands
     - 1
     - 43
     - ``|slot[5:1]``
     - 0.279
     - 0.120
     - 0.129
     - 0.112
   * - detector
     - biquad accumulator
     - 1
     - 44
     - ``slot[2] | (|slot[7:3])``
     - 0.335
     - 0.144
     - 0.121
     - 0.100
   * - detector
     - biquad state x1, x2 and y1, y2
     - 2
     - 84
     - ``clear | slot[10]``
     - 0.056
     - 0.024
     - 0.318
     - 0.218
   * - detector
     - fill count
     - 1
     - 10
     - ``restart | (step & ~filled)``
     - 0.0005
     - 0.0010
     - 0.047
     - 0.034
   * - detector
     - period state
     - 1
     - 47
     - ``restart | ~run | (step & filled)``
     - 0.373
     - 0.064
     - 0.144
     - 0.144
   * - detector
     - closed-period header
     - 1
     - 45
     - ``step & in_period & (close_crossing | close_timeout)``
     - 0.001
     - 0.000
     - 0.224
     - 0.151
   * - phase
     - table step (quotient, remainder)
     - 1
     - 30
     - ``stepping``
     - 0.055
     - 0.023
     - 0.131
     - 0.091
   * - phase
     - table address and write data
     - 1
     - 41
     - ``rounding | request_serve``
     - 0.081
     - 0.027
     - 0.165
     - 0.132
   * - phase
     - table read word
     - 1
     - 32
     - ``table_return | request_return``
     - 0.081
     - 0.027
     - 0.118
     - 0.083
   * - phase
     - issue registers
     - 4
     - 232
     - ``table_ready``
     - 0.055
     - 0.023
     - 0.933
     - 0.642
   * - phase
     - divider quotient and remainder
     - 1
     - 19
     - ``start | busy``
     - 0.012
     - 0.000
     - 0.092
     - 0.066
   * - delay line
     - read flops
     - 3
     - 153
     - ``returning``
     - 0.056
     - 0.024
     - 0.588
     - 0.404
   * - delay line
     - write pointer
     - 1
     - 9
     - ``frame_take``
     - 0.056
     - 0.024
     - 0.034
     - 0.023
   * - range
     - hold counters
     - 2
     - 128
     - ``capture_valid``
     - 0.056
     - 0.024
     - 0.608
     - 0.429
   * - packer
     - remaining count
     - 1
     - 9
     - ``load``
     - 0.092
     - 0.001
     - 0.034
     - 0.038
   * - packer
     - upper word
     - 1
     - 32
     - ``load_lower``
     - 0.046
     - 0.001
     - 0.124
     - 0.137
   * - packer
     - header tag
     - 1
     - 16
     - ``start``
     - 0.001
     - 0.000
     - 0.065
     - 0.068
   * - queue
     - read data (fab_queue_data)
     - 1
     - 64
     - ``fetching``
     - 0.046
     - 0.001
     - 0.251
     - 0.275

The 79 gates drive 3,149 flops, and the expected saving is about 14.5 mW in
WIDE and 10.5 mW in PREC before the tree's share. Release 2.1 adds an 80th
gate in the phase unit, for the 40 flops of the step sums, with the enable
``rounding | divider_moved``, where divider_moved is the divider's busy flag
one cycle late. Its load fraction and saving have not been measured. The load
fractions of the running bank and the detector's period state are high because
their enables hold while RUN is 0, for the first 51 us of the workload.

Every gate is a node of the core tree, or of the fabric tree for the queue's
read data, and the tree builder buffers its output to its flops. Placement
puts each gate near the centre of its group, and the insertion and skew
limits of the core tree count the gated flops like every other sink. The
enable path is timed by the clock-gating check at each gate's own clock pin,
which the tree reaches earlier than the flops behind it.

Clock trees and scan
--------------------

The core tree drives about 8,200 flops and the core-side clock pins of all
six SRAMs. Insertion is at most 2.7 ns and skew at most 0.6 ns at the tree's
flop and SRAM clock pins, and insertion in WIDE is within 100 ps of insertion
in PREC. The entry's own synchronizer flops sit before the tree and are not
counted. The fabric tree drives the fabric flops and the queue's port B. IHP
cells have a fanout limit of 8, on clock nets too.

Every flop except the entry's synchronizers is a scan flop, in eight chains
whose lengths are within 15% of each other. One chain starts in the fabric
tree and continues into the core tree through a lockup latch, and every other
chain stays within one tree. No chain ends on a synchronizer's first stage.
scan_en has its own buffer tree.

Spare cells and revision
------------------------

Spare cells
~~~~~~~~~~~

The layout carries spare cells so that a later change of logic can be made
in the metal layers alone. They are sized so that a clear or a load of a
16-bit register finds every cell it needs within 100 um of the flop that
each cell serves, for the spacing count and for one register of each unit,
two for the delay line and the detector.
Distance is Manhattan, from the spare cell's origin to the flop's origin.

Release 1.3's cluster stays as the floor of the mix: its two flops, delay
cell, diode and xor2 keep a change of up to 16 flops anywhere, with its own
hold and antenna repairs, possible without a new cell, and release 2.0 adds
the second mux2 that release 1.4's change ran short of.

The spare cells stand in clusters of 18 cells on two abutting rows, the
flops at the west end and the two tie cells one above the other. Cluster k
(two digits) names its cells ``spare_<kk>_<cell>`` and its tie nets
``spare_<kk>_high`` and ``spare_<kk>_low``. No other instance name may
match ``spare_*``.

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - inputs
   * - inv_0, inv_1
     - sg13g2_inv_1
     - inv_0 high, inv_1 low
   * - nand2_0, nand2_1
     - sg13g2_nand2_1
     - high
   * - nor2_0, nor2_1
     - sg13g2_nor2_1
     - low
   * - a21oi
     - sg13g2_a21oi_1
     - A1 and A2 high, B1 low
   * - o21ai
     - sg13g2_o21ai_1
     - A1 and A2 low, B1 high
   * - xor2
     - sg13g2_xor2_1
     - A low, B high
   * - mux2_0, mux2_1
     - sg13g2_mux2_1
     - A0 high, A1 and S low
   * - buf
     - sg13g2_buf_2
     - high
   * - dlygate
     - sg13g2_dlygate4sd3_1
     - high
   * - antenna
     - sg13g2_antennanp
     - open
   * - flop_0, flop_1
     - sg13g2_sdfrbp_1
     - D low; clock, reset and scan from the scan stage
   * - tiehi, tielo
     - sg13g2_tiehi, sg13g2_tielo
     - drive spare_<kk>_high and spare_<kk>_low

The first row holds flop_0, inv_0, nand2_0, nor2_0, a21oi, tielo, xor2,
mux2_0 and buf, and the second flop_1, inv_1, nand2_1, nor2_1, o21ai,
tiehi, mux2_1, dlygate and antenna. A cluster is 38.88 um wide and holds
292.1 um2 of cells.

Every input takes the value that lets its gate pass the others (high into an
AND, low into an OR or a mux select), so that a change cuts only the inputs
that it uses: a NAND2 with one input cut is an inverter, and the a21oi with
A1 cut is a NOR2. The tie-high drives 13 inputs and the tie-low 15, about
48 fF of input capacitance at the slow corner. Outputs have no net. The
diode's pin stays open, because a reverse-biased diode needs no level and a
change then joins it to a net without cutting a wire first.

A bit of a clear is D = old and not clear. A cluster gives six such bits:

.. list-table::
   :header-rows: 1

   * - form
     - cells
     - pins used
   * - mux
     - mux2_0, or mux2_1
     - A0 old, S clear, X to D; A1 stays low
   * - inverter and NOR
     - inv_0 and nor2_0, or inv_1 and nor2_1
     - inverter A old; NOR A inverted, B clear
   * - NAND and a21oi
     - nand2_0 and a21oi
     - nand2 A old, B high; a21oi A1 inverted, B1 clear, A2 high
   * - NAND and o21ai
     - nand2_1 and o21ai
     - nand2 A old, B high; o21ai A1 inverted, A2 clear, B1 high

The clear itself needs a buf for every eight bit loads, so a 16-bit clear
takes three clusters within reach: 18 bits and three buffers. The second
mux2 is the cheapest bit (one cell and 18.1 um2), and it is what takes a
cluster from five bits to six. The xor2 is a spare inverter (B high) beyond
the four NOR forms. A load of a register takes the same forms, with the new
value on the mux's A1.

Placement
~~~~~~~~~

The floorplan places 100 clusters by script, after the SRAMs, the capture
band, the clock entry, the pins, the power grid and the keep-outs, and fixes
them, so that the placer works round them. 100 is the most that two-digit
names allow, and pce_long's 124 clusters take three digits beyond 100
(Arrangement of pce_long). The places come from the flops:

#. The floorplan places the design once (global placement on four threads,
   so that it repeats), reads where the flops lie, and takes that placement
   off again.
#. Each target register gets a placement region round its flops' places,
   as wide and high together as 130 um, at least 45 um on a side, shifted
   by up to 45 um to where the rows are freest and clear of the other
   targets' regions, and inside the capture band for the band's registers.
   Its 16 flops are the region's members, with the buffers that the repairs
   add to them. The band's region is cut round its three targets' regions,
   because the placement check fails a cell that stands in two regions.
#. A register that an SRAM output loads directly (read_low, read_middle and
   fab_queue_data) takes its region round the SRAM pins of its 16 bits, not
   round the throwaway places, because its flops must stand at those pins
   (Delay line). The untimed placement had put read_low[15:0] 280 to 450 um
   east of its pins. read_middle's region lies 30 um east of its pins'
   centre, since centred there its clusters, which keep 40 um from the
   channel's west mouth, reached only 12 of its bits.
#. Clusters go at the region's centre until 16 bit forms and two buffers
   lie within reach of all four corners of the region, and so of any flop
   placed in it. Three clusters do it for every target. The floorplan stops
   when a target falls short, or when its region keeps less than 2.2 times
   its flops' area of free rows.
#. The other clusters follow the flop density, with the free rows as a
   floor. Each flop weighs 1 and a sample of the free rows, every 20 um
   along every fifth row, weighs 5, each divided by (1 + n)^3 with n the
   clusters within 100 um of it. Each cluster goes to the 20 um bin whose
   neighbourhood weighs most.

The regions are needed because the timing-driven placement moves a register
by up to 150 um from where an untimed placement put it, which no cluster
place can follow (run spares_2a). The free rows weigh in for the same
reason: placed by the untimed flop density alone, the clusters left 1,626
scan flops more than 110 um from a cluster's ties (run spares_2c).

.. list-table:: Target registers
   :header-rows: 1

   * - unit
     - register (16 bits)
   * - capture
     - u_capture.spacing_count, u_capture.frame_data[15:0]
   * - config
     - u_config.request_address
   * - parser
     - u_parser.write_address
   * - phase
     - u_phase.issue_sine
   * - lanes
     - u_lanes.u_retire.sequence_number
   * - packer
     - u_packer.header_tag
   * - detector
     - u_detector.reference[15:0]
   * - range
     - u_range.g_channel[0].hold_count
   * - delay line
     - u_delay_line.read_low[15:0], u_delay_line.read_middle[15:0]
   * - queue
     - u_queue.fab_queue_data[15:0]
   * - detector (biquad)
     - u_detector.u_biquad.accumulator[15:0]

The detector, delay line and queue have no register of exactly 16 bits, so
the low 16 bits of a wider one stand for them. read_middle and the biquad's
accumulator are the registers that the chooser's own rule picks for the
delay line and the detector (``make spare-registers``), so both the
chooser's picks and the layout's eleven earlier targets are met.

No cluster lies in the clock entry's five rows across the core, in an SRAM's
halo or within 40 um of a keep-out (the area under u_delay1's south-east
corner and the half-density area at the channel mouth), where routes
already crowd. Clusters keep at least 10 um apart side by side and three
rows apart one above the other, so that their pins do not crowd one spot.

The layout holds 100 clusters (39 at the targets, 33 in release 2.0), 1,800
cells and 29,212 um2 of spares, against 1,547 cells and 24,932 um2 in
release 1.3.
Utilization of the core, SRAMs included, is 52.08% without the spares and
53.20% with them at the floorplan, and 59.4% and 60.6% in the final layout
(run spares_2f). The floorplan, the placement and the final stage each
report every target's bits and buffers within reach in the stage's
``spare_capacity.txt``. In the final layout every target finds 16 of 16
bits and a buffer for each, with at least 18 bit forms and three buffers
within reach of every flop (run spares_2f). After placement every scan flop
lies within 150 um of a cluster's ties, and 134 of 8,486 lie beyond 110 um.
With the thirteen targets of release 2.1, every target and every register of
the chooser's own list finds its 16 bits and two buffers within 100 um at
the global-route stage, the least of them frame_data[15:0] with 18 bit
forms and its worst bit 48.4 um away, and 1,349 of 8,486 flops have no
cluster within 100 um at the floorplan (run floor_2_1b).

The scan stage gives each spare flop a clock tree after the first global
placement. flop_0 takes the tree of the nearest flop, and flop_1 takes the
other tree where one of its flops lies within 110 um of the cluster, or the
same tree otherwise. A spare flop joins its tree at the net that the tree's
root drives and takes the reset from logic that most flops of the tree use.
Its scan enable is scan_en, and it is stitched into the eight chains by
location like every other flop, but no chain starts or ends on a spare
flop, because a port whose net reaches a dont_touch flop cannot be
buffered.

Every spare cell and tie net is dont_touch once it is wired, so that the
repairs neither remove, resize nor merge it. The scan stage lifts the mark on
the spare flops to connect them, and the clock stage lifts it while the
trees are built, because the tree builder stops on a dont_touch flop.

Each layout stage ends with a check, before it saves its database, that every
spare and revision cell keeps its name, master, place, orientation and
placement state, that its pins keep the nets of the floorplan's record, that
each tie net keeps its pins and that all are still dont_touch. A spare
flop's CLK, RESET_B, SCD, SCE and Q are checked against the scan stage's
record instead. Each must stay connected to a net that the same pin drives,
through any buffers, inverter pairs or delay cells that the repairs add, and
CLK to a net of the same tree. The stage stops at the first difference.

A later change may use any spare cell. You cut the wire from the tie to each
input that the change uses and join that input to its new net, connect the
output, and leave the other inputs on their ties. A spare flop needs only
its D and Q. The delay cell serves hold repair, the diode an antenna repair,
and the tie pins a constant.

Pin access
~~~~~~~~~~

A metal-only change holds the wires of every net that it does not change,
so it can reach a spare pin only where no other net's wire lies over the
pin's access points (the router's preferred point of each pin, reached by a
Via1 from Metal2). In release 1.4, 893 of 1,547 spares had another net's
Metal2 over a signal pin, and three of six change runs stopped on such pins.
A keep-out over the pins during the whole route would block the spares' own
nets too, since every spare input is a load of its cluster's tie nets and
every spare flop sits on a clock, reset and scan net.

The route stage therefore routes every net, the spares' own nets (ties, and
the spare flops' clock, reset, scan-in, scan-enable and Q nets) among them,
and then clears the access points in rounds:

#. Each access point gets a keep-out on the Metal2 track through it, over
   the pin's height, and one on the Metal3 track through it, over the pin's
   width, each a wire wide and long enough for a via's pad.
#. The keep-outs are cut round the own nets' wires, the supplies and the
   clock entry's nets, with 0.21 um spacing. Every other net within spacing
   of what is left loses its wire, the keep-outs become routing
   obstructions, the nets are routed again incrementally, and the
   obstructions are lifted.
#. Own nets that still lie over another spare's access point move next, in
   groups, until no point is covered.

The stage then finds the access points again and fails where another net
covers one, where a spare pin has none, where a moved net has no wire or
where a net breaks the antenna rules. A spare is usable when every signal
pin has an access point and no net other than the pin's own has Metal2
within 0.1 um of it or Metal3 over it. The route stage's log lists the
usable spares by kind, and ``make spare-access`` repeats the check on a
saved layout (run access_1). The keep-outs clear one track of each layer at
the access point, over the pin, so a change's wire may still have to turn or
climb within that track.

Revision
~~~~~~~~

The low byte of the ID register is the block's revision, and the three bytes
above it are the part's identity, the constant 0x504345 for pce and 0x50434C
for pce_long, so that software and a tester can tell the two parts apart.
The revision's high nibble counts the full-layer bases of that part and its
low nibble the metal revisions made on that base.

.. list-table::
   :header-rows: 1

   * - release
     - base
     - revision
     - ID
   * - 1.3
     - first base, all layers
     - 0x01
     - 0x50434501
   * - 1.4
     - release 1.3's, metal change (section Spacing count clear)
     - 0x02
     - 0x50434502
   * - 2.0
     - second base, all layers
     - 0x10
     - 0x50434510
   * - 2.1
     - third base, all layers
     - 0x20
     - 0x50434520
   * - metal revisions of 2.1
     - release 2.1's, metal change
     - 0x21 for the first, up to 0x2F
     - 0x50434521 for the first
   * - 2.2, pce_long
     - first base of pce_long, all layers
     - 0x01
     - 0x50434C01
   * - 2.3
     - release 2.1's base laid out again, all layers
     - 0x20
     - 0x50434520
   * - 2.3, pce_long
     - pce_long's first base laid out again, all layers
     - 0x01
     - 0x50434C01

Release 2.1 needs a base of its own because a release 2.0 die cannot run at
144 MHz (Speed grades), so software and a tester must be able to tell the
two apart by ID. pce_long is the first full-layer base of its own identity,
so its revision is 0x01 by the same rule that gave release 1.3 its 0x01.

Release 2.3 lays both parts out again with the configuration unit's NOMINAL
limiter and keeps their revisions, because the locked testbench reads
0x50434520 in every run. Releases 2.1 and 2.2 are withdrawn, since their
layouts pass a NOMINAL of 0 to the core and their dies could not be told
from release 2.3's by ID.

The revision comes from eight revision cells, so that a later revision of the
block can be told from its ID after a change of metal and vias alone. The
cells stand in the module pce_revision, which the configuration unit
instantiates as u_revision and reads in the ID case of its register read.

Each bit is a pair of cells side by side, a tie-high (sg13g2_tiehi, pin L_HI)
and a tie-low (sg13g2_tielo, pin L_LO), and the bit's net is joined to one of
them. The other cell drives a spare net of its own. The table gives release
2.1's base. In release 2.0's base bit 4 was the one joined to its high cell,
and in pce_long's base bit 0 is joined to its high cell and every other bit
to its low cell.

.. list-table::
   :header-rows: 1

   * - bit
     - cells
     - joined to
     - spare net
   * - 5
     - bit5_high, bit5_low
     - bit5_high
     - bit5_spare_low
   * - 0 to 4, 6, 7
     - bitN_high, bitN_low
     - bitN_low
     - bitN_spare_high

Both pins of every pair have a Via1 and a Metal2 pad, so that either cell can
take the bit. To set another revision, you move each bit that changes from
one cell to the other with the metal-only stage (pce metal-only changes). The
stage routes the moved nets on the layers that the router picks, not on Metal2
alone: release 1.3's trial change drew them on Metal1 to Metal4 (run
eco_trial_1), and release 1.4's change drew its nets on Metal1 to Metal5 (run
change_1). The layout keeps the sixteen cells as they are (dont_touch) and
places the eight pairs side by side in one row, by script, at the free place
nearest the core's centre within 150 um, with a Via1 and a Metal2 pad on
each unused pin.

Synthesis reads pce_revision as a black box and then links the cell netlist
``rtl/cells/pce_revision.v`` in its place, under flat names such as
``u_config.u_revision.bit0_high``. The synthesized netlist that the layout,
the equivalence check and the sign-off read therefore holds the cells. A
module that is merely kept would not do, because synthesis passes the
constant outputs of a kept module on to their readers. The ID read would then
fold the ties' values and leave the cells unread, and a metal change of a
pair would leave ID unchanged while the testbench, the equivalence check and
the sign-off's checks against the RTL all pass. With the black box, each
revision bit is read by one gate of the read mux and reaches the same bit of
all 32 read response words.

In the RTL, pce_revision is the constant 8'h20 (8'h01 in pce_long), and the
cell netlist must give the same value. The testbench simulates the constant,
and the equivalence check proves the netlist's cells equal to it. A
gate-level configuration read of ID checks the cells themselves (pce
verification, Revision check). A copy of the netlist with bit 0 moved from
its low to its high cell must read 0x50434521, and the netlist as it stands
must read 0x50434520. pce_long's netlist as it stands must read 0x50434C01,
and a copy with bit 0 moved to its low cell 0x50434C00.

No input can toggle the revision, whose value only a metal change sets. The
sign-off's coverage check counts no line or branch in pce_revision, whose
only statement is a continuous assignment, so the module needs no coverage
exclusion. An exclusion would match nothing, and the check fails such an
exclusion (run function_1).

Spacing count clear
-------------------

SPACING_COUNT counts frames dropped for their spacing and saturates at
0xFFFF. A write of SPACING_COUNT, of any data, clears the count, so that
software can count drops over an interval. Release 1.3 ignored the write, so
a saturated count stayed at 0xFFFF until a core reset. Release 1.4 added the
clear to release 1.3's base in metal and via layers alone, with ports, modes,
constraints, outline, pin order, scan chains, clock trees, the clock entry
and the place of every cell as in release 1.3. From release 2.0 the clear is
part of the RTL, the reference model and the testbench, and the layout is
built with it from all layers. The logic below holds for both, and the
subsections after it describe release 1.4's change as it was made.

Logic
~~~~~

The configuration unit decodes the write in DECODE like the other register
writes, and drives ``spacing_clear`` to the capture unit for that one cycle:

.. code-block:: systemverilog

   spacing_clear = register_write & (request_address == ADDR_SPACING_COUNT);

The count's next state in the capture unit is then:

.. list-table::
   :header-rows: 1

   * - spacing_clear
     - frame dropped
     - count
     - next count
   * - 1
     - 0
     - any
     - 0
   * - 1
     - 1
     - any
     - 1
   * - 0
     - 1
     - below 0xFFFF
     - count + 1
   * - 0
     - 1
     - 0xFFFF
     - 0xFFFF
   * - 0
     - 0
     - any
     - count

A drop in the cycle of the clear is counted, so no drop is lost to a clear.
The testbench cannot place that cycle from the ports, because the write
crosses from clk_fab by the request synchronizer. An assertion beside the
count checks both clear rows in every simulation, and a proof of the count's
next state covers the table at 0 and at 0xFFFF (pce verification, Spacing
count clear). The count's flops are not clock-gated, so no gate enable
changes.

At the ports, a clear takes effect at one core clock edge after the write's
word is taken, within the bound that the interface gives for a register
write (pce interface, Registers), and every frame dropped after that edge is counted. A write
to any other address leaves the count alone. A write in flight when rst_fab_n
falls may or may not take effect, because the request can reach DECODE before
core_hold rises (two synchronizer stages and the hold flop). The interface
lists that case (pce interface, Requests that meet).

Release 1.4's change on the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.4, the RTL, testbench, model and layout scripts of release 1.3
stayed as they were, so that its build still made release 1.3's layout. The
change was kept beside them (commit d126adf, which make rebuild-1.4 builds):

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eco/rtl.patch``
     - the clear in pce_config and pce_capture, the assertions, and the
       revision cells at 0x02
   * - ``eco/model.patch``, ``eco/tb.patch``
     - the reference model and the testbench for the clear
   * - ``eco/change.toml``
     - the cuts and makes on release 1.3's final netlist, from spare cells
       only, generated by script

That build applied the patches to a copy of the sources, synthesized the
patched RTL with the normal synthesis script as the reference netlist, and
applied the change file to a copy of the base layout with the metal-only
stage. The stage stopped unless the rebuilt base's DEF and GDS hashes equalled
release 1.3's recorded ones. The change's own sign-off configuration proved
the changed netlist equal to the reference and the patched RTL, ran the
patched testbench on it, and compared the layout with the base under the same
limits.

The logic was wired from release 1.3's spare cells of the clusters nearest to
the pins that each gate serves, each spare used once, 43 in all (run
change_1):

.. list-table::
   :header-rows: 1

   * - part
     - spares
     - clusters
   * - decode of the write
     - three NOR2, two NAND2, an inverter and an a21oi as a NOR2
     - 29 and 30, beside the configuration unit
   * - spacing_clear to the west band
     - four buf_2 in a chain, then two buf_2 of at most eight loads each
     - 29, 27, 26 and 09, then 00 and 22
   * - frame_dropped
     - two NAND2
     - 21
   * - bits 0, 4, 8 and 10
     - a mux2 each (A1 on frame_dropped for bit 0, on the low tie otherwise)
     - 21, 07, 00 and 08
   * - bits 1, 2, 3, 6, 7, 9, 13, 14 and 15
     - an inverter of the old next count and a NOR2 with the clear
     - 21, 22, 07, 08 and 00
   * - bits 5, 11 and 12
     - an o21ai as inverter and an a21oi with the clear
     - 07, 00 and 08

The decode reused three nets of release 1.3's netlist: register_write
inverted, address bits 15:8 not all 0, and bits 7:4 not all 0. The change
file listed each cut and make, and the run record of the change lists the
spares by type, cluster and distance. Bits 9 to 13 came from clusters 190 to
245 um away, because the three clusters beside the count had run out of
gates. Release 2.0's spares are laid out for that case (section Spare cells).

Masks
~~~~~

A metal-only change may alter the masks of Metal1 to Metal5 and Via1 to
Via4. Every other layer of the GDS, the wells, implants, Activ, GatPoly,
Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2 among them, must equal
the base's. A layer-by-layer comparison of the two GDS files lists the
layers that differ and fails on any layer outside that set. Release 1.4's
change differs on all nine of Metal1 to Metal5 and Via1 to Via4, since the
router drew its nets on every routing layer (run masks_1).

Timing budgets
--------------

The budgets are those inside the block at the slow corner in WIDE. Only the
paths on clk_wide differ between the grades.

.. list-table::
   :header-rows: 1

   * - path
     - 120 MHz grade
     - 144 MHz grade
   * - smp_frame pin to capture flop, wire and input cell included
     - 8.333 − 5.417 − 0.250 = 2.67 ns
     - 6.944 − 4.514 − 0.209 = 2.22 ns
   * - range flop to smp_range pin, clock-to-output included
     - 2.67 ns
     - 2.22 ns
   * - delay line and sine table read into their flops
     - two cycles: 2 × 8.333 − 0.250 − 7.20 (6.56 derated 5%, and 0.31
       setup) = 9.22 ns for clock skew and wire
     - two cycles: 2 × 6.944 − 0.209 − 7.20 = 6.48 ns; a single cycle
       would miss, since 7.20 ns exceeds 6.944 − 0.209 = 6.735 ns
   * - pce_long's delay line read into its flops
     - two cycles: 2 × 8.333 − 0.250 − 8.09 (7.41 derated 5%, and 0.31
       setup) = 8.33 ns for clock skew and wire; a single cycle would miss,
       since 8.09 ns exceeds 8.333 − 0.250 = 8.083 ns
     - not offered
   * - SRAM input hold
     - about 1.0 ns on A_DIN and A_ADDR, about 700 hold cells
     - the same
   * - lane accumulate loop
     - one cycle from flops: clear, then the 56-bit add in carry-selected
       8-bit blocks
     - the same
   * - packet pins to their flops
     - 10.0 − 4.0 − 0.300 = 5.70 ns each way
     - the same

The SRAMs' clock-to-output at the slow corner is this:

.. list-table::
   :header-rows: 1

   * - SRAM
     - port
     - clock-to-output, slow corner
   * - 512x64 single-port (delay line)
     - A
     - 6.42 to 6.56 ns
   * - 1024x64 single-port (pce_long's delay line)
     - A
     - 7.27 to 7.41 ns
   * - 512x32 single-port (sine table)
     - A
     - 6.38 to 6.52 ns
   * - 256x32 two-port (queue)
     - B, read on clk_fab
     - 5.25 to 5.39 ns

The four single-port SRAM reads have a multicycle of setup 2 and hold 1 in
WIDE and PREC, from each SRAM's clock pin to the D pins of its read flops:
u_delay0, u_delay1 and u_delay2 to read_low, read_middle and read_high, and
u_sine to table_word. Setup is judged at the second edge after the read, and
hold at the read edge. The exception rests on the assertions that run in
every testbench run: ``access_spacing`` in each wrapper, ``read_capture`` in
the delay line (Delay line), and the phase unit's capture assertion for
table_word. pce_long keeps the instance names, so the same exception covers
its 1024x64 SRAMs.

The queue's read port is timed on clk_fab and fits at both grades. The
sample port paths had +0.722 ns of slack at 120 MHz on release 2.0's layout
(run handoff_7, WIDE at the slow corner). At 144 MHz their budget is 0.45 ns
shorter, so the same paths would keep about +0.28 ns.

Simulation with delays drives the ports as these budgets allow. Each smp_*
input changes no earlier than the core clock's mean arrival at the capture
registers and no later than 65% of the running period after it, and each
pkt_rx_* input within 4.0 ns after clk_fab's mean arrival at the registers
that take it. The arrival is read from the timer's report of the final
layout at the corner of the run, never taken as a constant, and the
testbench drives at the middle of each window (pce verification, Switching
record). Runs without delays keep the drive 1 ns after each clock edge at
the pins.

Hold margins. Every hold check carries the clocks' hold uncertainty of
50 ps. On top of it the layout's repairs keep a margin that depends on the
class of the path, read from the 20 worst hold paths of each mode at the
fast corner on the sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - class
     - margin
     - why
   * - SRAM inputs (A_DIN, A_ADDR, A_BM, A_MEN, A_WEN, A_REN; B_* of the queue)
     - 0.10 ns
     - The SRAM's hold time is one value of the kit's model for the whole
       macro, its clock pin sits at the end of a long tree branch whose
       fast-corner delay the extraction sets to within about 12%, and these
       paths are the many short ones from the capture flops and the queue's
       pointers. They led the hold list in WIDE and PREC (15 to 19 of the 20
       worst) while their margin was 0.05 ns, and ended at +0.051 ns.
   * - register to register, scan shift, reset removal
     - 0.05 ns
     - The flow's extraction and the sign-off's agree within about 25 ps at
       the fast corner; 0.05 ns covers that and the repair's own rounding.
   * - ports (smp_frame, pkt_rx_*)
     - 0.05 ns
     - The input hold budget is the SDC's minimum delay of 0 ns; the margin
       covers the same extraction difference.
   * - crossings between clocks
     - none
     - They have no hold check (false path for hold, bounded by a maximum
       delay for setup).

The repairs before extraction, on the global routes, add 0.05 ns more for
the estimate. The SRAMs' margin reaches the repairs as a hold uncertainty of
0.10 ns at the SRAMs' clock pins in the layout's sessions, which replaces the
clocks' 50 ps there; the committed constraints keep 50 ps everywhere.

Hold delay goes on the branch that needs it. An SRAM input whose net also
feeds logic gets a buffer of its own before hold is repaired, and the net
ahead of that buffer is held while the repair runs, so the SRAM's margin is
not paid on the other loads' setup paths. On release 2.0's floorplan at
144 MHz, 0.84 ns of hold cells sat on the queue's write pointer ahead of
both u_queue0's A_ADDR[0] and the retire unit's room check (run trial_2_1).
The nets from each capture flop's enable mux to its D pin are held the same
way, so that smp_frame's hold delay stands ahead of the mux and not on
smp_valid's path through the enable tree. smp_valid's own hold path can
still take delay ahead of its tree where the tree alone is too fast.

Setup repair on the global routes aims at +0.2 ns, the slack that every
register path needs there at 144 MHz before detailed routing starts, since
on release 2.0's layout that estimate read up to 0.16 ns kinder than the
sign-off (run base20_grade). The mode flop's fanout tree
(u_reset.u_mode_to_core.sync_out, about 415 loads) is taken out and built
again before the placement's and the global routes' repairs, because setup
repair had left it behind up to 14 levels of small buffers.

Cell ceiling. The plan is about 30,000 cells, and the size check counts the
synthesized netlist, whose count follows the synthesis settings nearly as
much as the design. Here the buffers that synthesis leaves in are 1,704
(31,797 cells with them, 30,093 without), keeping every register as written
costs about 5%, a lane more or less moves the count by about 2,200 (7%), and
a change of mapping script was seen to multiply an IHP netlist's count by
1.3. Together, 1.06 x 1.05 x 1.07 x 1.3 is about 1.5: settings alone move the
count by about half. A ceiling at 1.5 times the plan (45,000) would leave no
room for a design that grows while a setting is tried, so the size check's
ceiling is twice the plan, 60,000, and the project's status (pce, Status)
compares the synthesized count with the plan's 30,000.
