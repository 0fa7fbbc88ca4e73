pce integration notes
=====================

pce is delivered as a hard block for the chip's top level. This page is what
the chip team reads first: the clocks and how the mode pins select them,
the resets, the port timing by mode, the core tree's insertion delay, power
and fill, the spare cells, and the hand-off files with their checks. Figures
name the run that made them, and the project's table of runs (pce runs)
lists the runs with their commits. Release 2.0's figures come from commit efab718 (runs signoff_7 and
handoff_7), where a section gives them. Release 2.1 adds the 144 MHz grade on
a new layout, and its figures are in Release 2.1: the 144 MHz grade (runs
signoff_8, signoff_8f, handoff_8 and handoff_8f). Release 2.2 adds pce_long,
a derivative with a longer delay line on a larger outline, which is
described in pce_long: the long-delay part.

Clocks and modes
----------------

Four clocks enter on the south edge. They are mutually asynchronous, and
each needs its own source.

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
     - drives
   * - clk_wide
     - 120 MHz (8.333 ns)
     - the synthesizer that clocks the converters in wide mode
     - the core in WIDE
   * - clk_prec
     - 81.92 MHz (12.207 ns)
     - the audio-rate reference
     - the core in PREC
   * - clk_fab
     - 100 MHz (10.0 ns)
     - the fabric
     - the packet links, the queue's read side and the configuration
       registers' link side
   * - scan_clk
     - 25 MHz (40 ns)
     - the tester
     - both trees in SHIFT and CAPTURE

Three pins select the mode. Each mode has its own constraints.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - mode_prec
     - core tree
     - fabric tree
   * - WIDE
     - 0
     - 0
     - 0
     - clk_wide
     - clk_fab
   * - PREC
     - 0
     - 0
     - 1
     - clk_prec
     - clk_fab
   * - SHIFT
     - 1
     - 1
     - any
     - scan_clk
     - scan_clk
   * - CAPTURE
     - 1
     - 0
     - any
     - scan_clk
     - scan_clk

In WIDE and PREC the block's own clock entry picks the core clock: a
synchronizer on each source clock closes that clock's gate and opens the
other's, each gate a NAND2 whose enable passes through a latch only while
its source is low, so that a switch of mode_prec never gives the core tree a
phase shorter than the source's own (pce specification, Glitch-free mux).
The entry's four NAND2 stages from each pin to the tree are matched so that
clk_wide's duty cycle reaches the tree root within a picosecond at the slow
and fast corners (run duty_8, and the switching record's timed runs).
The entry's cells sit fixed in five rows just above the clock pins; keep the
chip's clock wires to clk_wide and clk_prec short and their edges sharp, since
a slow edge at the pin unbalances the first stage. Switching is a pin change,
at any time:

1. Stop presenting frames on the sample interface; frames that arrive while
   the clock switches are ignored.
2. Change mode_prec and hold it for at least 1 us.
3. Present frames again on the new core clock. The core restarts without a
   reset, and results resume with the first full period after the delay
   line has filled; no packet already formed is lost.

Both core clocks must run while mode_prec changes, since each gate closes on
its own clock, except while both resets are low, when mode_prec may change
with clk_prec stopped low. At other times the source clock that the core
does not use may stop low. A reset of both domains brings the core back to
clk_wide through the same handshake, and closes the PREC gate even while
clk_prec is stopped low. test_mode and scan_en are static in use; change
test_mode only while scan_clk is held low and the running source clock is
low, with scan_clk stopped for half its period before a change to 0 and
started no sooner than 4.17 ns after a change to 1, so that neither tree
sees a short phase. The switching run records 20 switches under load (pce
verification, Switching record).

Resets
------

rst_core_n and rst_fab_n are asynchronous and active low; each is released
through a two-flop synchronizer in its own domain. Hold each low for at
least 400 ns with all clocks running, long enough for every clock, pipeline
and handshake that it clears (pce specification, Resets and holds). At
power-up, hold both resets low together for at least 400 ns with all clocks
running. A reset of one domain alone leaves the other running: a core reset
lets the result link finish a packet with zero words and an aborted trailer,
and a fabric reset cuts a packet on the link, so the fabric's bridge must
share rst_fab_n and discard a partial packet. No port accepts a transfer
while the logic behind it is in reset. In SHIFT and CAPTURE the pins drive
the resets directly, timed on scan_clk.

Port timing by mode
-------------------

Budgets are outside the block, at the slow corner, counted from the mean
clock arrival at the block's registers (next section): from the clock pin of
the register nearest that mean, whose late arrival the timer takes for an
input's maximum and an output's minimum delay and whose early arrival for
the other two. The hand-off's SDC files hold them as plain numbers, with
that same arrival added for inputs and taken off for outputs and each number
5 ps tighter (Constraints, under Hand-off).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - mode
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - smp_valid, smp_frame[151:0]; smp_range[7:0]
     - west
     - WIDE
     - clk_wide
     - 5.417, 0 ns (65% of the period)
     - 5.417, 0 ns
   * - the same
     - west
     - PREC
     - clk_prec
     - 7.935, 0 ns (65%)
     - 7.935, 0 ns
   * - pkt_rx_*, pkt_tx_*
     - east
     - WIDE, PREC
     - clk_fab
     - 4.0, 0 ns
     - 4.0, 0 ns
   * - every signal port
     - all
     - SHIFT, CAPTURE
     - scan_clk
     - 20.0, 0 ns (50%)
     - 20.0, 0 ns
   * - rst_core_n, rst_fab_n, mode_prec
     - south
     - WIDE, PREC
     - none
     - bounded at 8.333 ns to their synchronizers, no hold check
     -
   * - scan_in[7:0]; scan_out[7:0]
     - south
     - WIDE, PREC
     - none
     - bounded at 8.333 ns, no hold check
     - bounded at 8.333 ns

Every input is driven by an sg13g2_buf_4 and every clock by an
sg13g2_buf_8; every output drives 10 fF. Each port has a buffer of its own
inside the block. The sample interface's budget makes the front end's
decimator launch on the same core clock source as the block, with an
insertion delay equal to the block's within 100 ps in both WIDE and PREC.

Core tree insertion
-------------------

The front end's budget assumes one clock latency in both modes. The mean
clock arrival at the core tree's registers, midway between the early and the
late arrival (the same figure that the port budgets count from), is this
in run handoff_7 (release 2.0):

.. list-table::
   :header-rows: 1

   * - corner
     - WIDE, clk_wide
     - PREC, clk_prec
     - difference
     - clk_fab (fabric tree)
     - scan_clk, SHIFT
   * - slow
     - 1.672 ns
     - 1.666 ns
     - 6 ps
     - 1.203 ns
     - 1.538 ns
   * - typical
     - 1.040 ns
     - 1.035 ns
     - 4 ps
     - 0.767 ns
     - 0.956 ns
   * - fast
     - 0.687 ns
     - 0.685 ns
     - 3 ps
     - 0.519 ns
     - 0.631 ns

The project's own clock-tree check, on the same layout (run signoff_7),
finds the core tree's 8,391 flop and SRAM clock pins, the flops behind the
151 clock gates and 171 spare flops included, between 1.196 and 1.718 ns at
the slow corner in WIDE, a skew of 0.522 ns within the specification's
0.6 ns, and the mean insertion of WIDE and PREC 5 ps apart at the slow corner
and 2 ps at the fast one, within the specification's 100 ps. Release 1.3 and
1.4 had 8,387 pins between 1.254 and 1.771 ns, a skew of 0.517 ns and a mean
arrival of 1.739 ns at the slow corner in WIDE.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, vertical
across the whole block, 2.2 um wide every 75.6 um. It has no TopMetal2
shape. The static drop was taken with the supplies fed at the points where
the chip's TopMetal2 straps are assumed to cross them: horizontal straps
200 um apart for each net, interleaved (VDD at 50 um plus steps of 200 um
from the block's south edge, VSS at 150 um plus steps of 200 um), which
gives 189 feed points on VDD and 162 on VSS (``signoff/pce_power.toml``,
written from the final layout by ``scripts/power_sources.py``).

.. list-table:: Supply, run signoff_7 (WIDE workload of the testbench, typical corner, 1.20 V)
   :header-rows: 1

   * - rail
     - feed points
     - current
     - worst static drop
   * - VDD
     - 189
     - 23.8 mA (28.6 mW at 1.20 V)
     - 0.80 mV, 0.07%
   * - VSS
     - 162
     - 23.8 mA
     - 0.87 mV, 0.07%

Release 1.2 gates the clocks of the registers that load rarely, so the block
draws 28.6 mW on the WIDE workload in release 2.0 (28.8 mW in releases 1.3
and 1.4), against 46.4 mW in release 1.1, and 13.1 mW on the PREC workload
at clk_prec's period, against 26.0 mW. Of the 28.6 mW, the clock network
takes 7.8 mW, the flops 17.4 mW, the combinational logic 2.8 mW and the six
SRAMs 0.5 mW; leakage is 0.01 mW (run signoff_7). The spare cells take
1.59 mW of it, nearly all in the clock pins of the 200 spare flops and the
tree branches that reach them (run eco_ready_2). The current varies with
the data: with configuration idle, a burst of register writes or table reads opens gates
that are otherwise shut, for a few cycles each. The specification's drop
budget is 3% per rail, so the block leaves nearly all of it to the chip's
own grid; the drop of the chip's TopMetal2 straps comes on top and is the
chip's to budget.

Over the block, the chip's TopMetal2 straps must keep 5 um apart wherever
one of them is wider than 5 um and the two run side by side for over 50 um
(the kit's TM2.bR), power straps and rings included. The block puts nothing
on TopMetal2, so the rule binds only the chip's own straps.

Fill and density
----------------

The block carries no metal or active fill: only filler cells in the rows.
The kit's density rules are checked over the whole chip, so the chip's fill
must bring the block's outline to them. From the kit's density deck:

.. list-table::
   :header-rows: 1

   * - rule
     - layer
     - bound
   * - AFil.g, AFil.g1
     - Activ
     - 35% to 55% of the chip
   * - AFil.g2, AFil.g3
     - Activ
     - 25% to 65% in any 800 x 800 um window
   * - GFil.g
     - GatPoly
     - 15% of the chip at least
   * - M1.j to M5.j, M1.k to M5.k
     - Metal1 to Metal5
     - 35% to 60% of the chip
   * - M1Fil.h to M5Fil.h, M1Fil.k to M5Fil.k
     - Metal1 to Metal5
     - 25% to 75% in any 800 x 800 um window
   * - TM1.c, TM1.d
     - TopMetal1
     - 25% to 70% of the chip
   * - TM2.c, TM2.d
     - TopMetal2
     - 25% to 70% of the chip

The kit's density deck, run on the block's GDS alone (run route_1, whose
layout is that of the sign-off run), finds these densities over the outline:
Activ 33.16%, GatPoly 22.87%, Metal1 28.00%, Metal2 15.39%, Metal3 18.35%, Metal4 15.64%, Metal5 10.83%, TopMetal1 5.73%, TopMetal2 0.00%.
Metal1 to Metal5, TopMetal1 and Activ lie under the chip's minimum, and the
windows over the block miss the 25% of Metal2 to Metal5: the chip's fill
must add those layers inside the outline, in the free tracks between the
block's wires, and TopMetal1 and TopMetal2 over it.

Fill adds capacitance to the block's nets. The margin left for it is the
block's slack on each clock at the corner that binds, measured on the layout
of release 1.0 (run signoff_1):

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - setup, slow corner
     - hold, fast corner
   * - clk_wide
     - WIDE
     - +0.995 ns
     - +0.097 ns
   * - clk_prec
     - PREC
     - +2.256 ns
     - +0.098 ns
   * - clk_fab
     - WIDE, PREC
     - +2.682 ns
     - +0.121 ns
   * - scan_clk
     - SHIFT, CAPTURE
     - +14.773 ns
     - +0.099 ns

On the layout of release 2.0 (run signoff_7) the worst slack of each mode is
+0.789 ns of setup in WIDE and +2.136 ns in PREC at the slow corner, +3.546 ns
in SHIFT and CAPTURE (the entry's own clk_wide path from its synchronizer to
its latch), and +0.086 ns of hold at the fast corner in every mode (release
1.3: +0.867, +2.291, +3.547 and +0.067 ns).

The slow corner's parasitics already count 12% more capacitance than the
nominal extraction. How much a given fill adds was not measured here: fill
inside the outline needs a new extraction and timing run of the block with
it.

Spare cells and revision
------------------------

The block can be changed in metal and via layers alone. Release 2.0 places
100 clusters of spare cells over the core, each with two inverters, two
NAND2, two NOR2, an a21oi, an o21ai, an xor2, two mux2, a buf_2, a delay
cell for hold repair, an antenna diode, two scan flops with reset, a tie-high
and a tie-low (1,800 cells, named ``spare_*``). Three clusters stand at each
of eleven target registers and the rest follow the flops, so that a clear of
a 16-bit register finds its cells within 100 um (pce specification,
Spare cells and revision). Their inputs are tied, their outputs are open,
and each spare flop is clocked, reset and scanned by the tree of the flops
around it, so the netlist, the GDS, the chains and the power figures of the
hand-off already hold them. The chip needs no setting for them; a formal
check of the block against its RTL at the chip level must let them through
as the block's own checks do (unread cells whose only outputs feed other
spares or scan inputs).

The ID register's low byte is the block's revision, set by eight tie-high
and tie-low pairs that a metal change can swap (pce interface, Registers). Its
high nibble counts the full-layer bases and its low nibble the metal
revisions: release 1.3 reads 0x01, release 1.4 0x02 and release 2.0 0x10.

Release 2.0 is a new base, built from all layers. Its function is release
1.4's at every port, and the only difference that software can see is ID,
which reads 0x50434510. Ports, modes, constraints, pin order, outline, SRAM
places and the clock entry are release 1.4's, so the chip takes release 2.0
with the same views and constraints as before; the masks of every layer are
new, and the chains, the clock trees and the cells' places are those of the
new layout. A host that counts drops must still read SPACING_COUNT again
after a fabric reset, since a clear in flight at the reset may or may not
take effect (pce interface, Requests that meet).

A later metal revision of release 2.0 is routed by the metal-only stage of
the flow, which holds every other net's wires, and the sign-off's frozen
check compares the result with release 2.0's final layout (base layers,
pins, pin order, outline). The route stage keeps other nets off the spare
pins' access points, so a change reaches every spare (1,796 of 1,800 usable
by the readiness report, run eco_ready_2). The chip's own masks below Metal1
are then those of release 2.0 for every later metal revision on it.

Release 2.1: the 144 MHz grade
------------------------------

Every measured figure elsewhere on this page comes from a layout at
120 MHz, release 2.0's unless the section names another. This section gives
release 2.1's, on its one layout at both grades.

Release 2.1 is release 2.0's function at two speed grades on one layout, so
that a part can be sold at either. The grades differ in clk_wide's period
alone. The block's constraints are the same files at both grades, with the
period as their one parameter, ``PCE_WIDE_PERIOD``:

.. list-table::
   :header-rows: 1

   * - grade
     - clk_wide
     - PCE_WIDE_PERIOD
     - setup uncertainty
     - sign-off configuration
   * - 120 MHz
     - 8.333 ns, 10 MS/s in WIDE
     - 8.333 (the default)
     - 0.250 ns
     - ``signoff/pce.toml``
   * - 144 MHz
     - 6.944 ns, 12 MS/s in WIDE
     - 6.944
     - 0.209 ns
     - ``signoff/pce_fast.toml``

The constraints stop with an error on any other period. Both configurations
sign off the same final DEF and GDS. Each grade has a hand-off folder of its
own (Hand-off), whose SDC files and timing views are timed at that grade's
period. The layout, netlist, parasitics, abstract, pin order and scan chains
are the same in both folders. Both hand-offs pass their timing check and
abstract (runs handoff_8 and handoff_8f).

.. list-table:: Release 2.1's layout at both grades
   :header-rows: 1

   * - figure
     - 120 MHz
     - 144 MHz
   * - setup slack, worst of four modes and three corners
     - +1.126 ns
     - +0.656 ns
   * - hold slack, worst
     - +0.065 ns
     - +0.065 ns
   * - WIDE power, typical corner (goal)
     - 31.606 mW (32.0)
     - 37.172 mW (38.4)
   * - static IR drop, worst rail
     - 0.077%
     - 0.092%
   * - core tree insertion, slow, and skew
     - 1.257 to 1.727 ns, 0.470 ns
     - the same tree
   * - shortest clock phase at the core tree (bar)
     - 4.17 ns (4.17 ns)
     - 3.47 ns (3.47 ns)

The figures come from runs signoff_8 and signoff_8f, the own clock tree
check and the switching record of each grade (pce verification, Switching
record).

Port budgets change only where they follow clk_wide:

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - 120 MHz grade
     - 144 MHz grade
   * - smp_valid, smp_frame[151:0]; smp_range[7:0]
     - WIDE
     - 5.417, 0 ns outside, 2.67 ns inside
     - 4.514, 0 ns outside, 2.22 ns inside
   * - the same
     - PREC
     - 7.935, 0 ns
     - the same
   * - pkt_rx_*, pkt_tx_*
     - WIDE, PREC
     - 4.0, 0 ns
     - the same
   * - rst_core_n, rst_fab_n, mode_prec, scan_in[7:0], scan_out[7:0]
     - WIDE, PREC
     - bounded at 8.333 ns
     - bounded at 6.944 ns
   * - every signal port
     - SHIFT, CAPTURE
     - 20.0, 0 ns
     - the same

The front end's decimator still launches on the block's core clock source
with an insertion delay within 100 ps of the block's. The core tree's
insertion and skew bars are the same at both grades. The shortest phase
allowed at the core tree is half of clk_wide's period, 3.47 ns at 144 MHz
against 4.17 ns at 120 MHz. The 3.47 ns is the 144 MHz grade's own bar and
not the requirement's figure; the requirement's 4.17 ns is the 120 MHz
grade's bar on the same layout, and each grade has its own switching
record (pce verification, Switching record). The
test_mode sequence keeps its 4.17 ns at both grades.

At 144 MHz, set the WIDE bank's MIN_PERIOD to at least 14 and apply it
before any configuration read. The reset value stays 12, which is safe at
120 MHz only (pce interface, Speed grades).

A read of the sine table needs nothing more at either grade: MIN_PERIOD at
14 or more at 144 MHz, and the reset value of 12 at 120 MHz, keep every
result while a 32-word table read runs in each period (pce specification,
Derived limits). Note that a 32-word table read holds the configuration
link for about 1.5 us at 144 MHz and 1.8 us at 120 MHz (213 to 263 core
cycles, run table_read_hold_2_1), so a write that you post behind it, such as
a COMMIT, takes effect only after its response.

These settings allow one 32-word read in each period. Start the next read
no sooner than MIN_PERIOD frames after the last, because register reads
posted back to back return several responses a period, and results are
then lost at both grades (run table_read_bounds). Table reads do not come
that fast.

Release 2.1 is a third full-layer base and its ID reads 0x50434520, and a
metal revision on it reads 0x5043452x (0x50434521 for the first). Release
2.3 reads the same ID. A release 2.0 part reads 0x50434510 and cannot run at 144 MHz, so software and a
tester must tell the two apart by ID.

Release 2.1 keeps release 2.0's outline, pins, pin order and clock entry.
Inside, u_delay1 stands 30 um further south, so that the channel between
u_delay0 and u_delay1 is 150 um wide, and the spare cells serve thirteen
target registers with 39 of their 100 clusters (pce specification,
Floorplan and Spare cells). Neither change is visible at the block's
boundary.

The WIDE workload's power goal is 38.4 mW at 144 MHz against 32.0 mW at
120 MHz, the same energy a frame. Release 2.1 takes 31.6 mW at 120 MHz and
37.2 mW at 144 MHz on that workload (runs signoff_8 and signoff_8f), more
than release 2.0's 28.6 mW at 120 MHz, with 1,805 more cells (5.7%). The
power has not been broken down by unit.

pce_long: the long-delay part
-----------------------------

pce_long serves a sync channel with a lower fundamental, whose filter delay
exceeds the 480 frames that pce's delay line holds. It holds up to 960
frames in three 1024x64 SRAMs. Its top module is pce, and its ports,
packets, clocks, modes, constraints and port budgets are those of pce at the
120 MHz grade, so the chip connects and constrains it as it does pce. The
outline, pins and SRAM places below come from pce_long's committed floorplan
and its trial placement through global routing (run trial_2_2f). The
release record of 2.2 gives the final layout's timing, power and sign-off
figures (run signoff_long_1): setup +1.179 ns, hold +0.073 ns and WIDE
power 31.861 mW at the typical corner.

These items differ for a chip team:

.. list-table::
   :header-rows: 1

   * - item
     - pce, release 2.1
     - pce_long
   * - die
     - 2072.64 x 1292.76 um, 2.679 mm2
     - 2352.48 x 1470.42 um, 3.459 mm2
   * - pins
     - release 2.0's places
     - release 2.1's edges and order, with the west and east pins spread
       over the taller edges
   * - speed grades
     - 120 and 144 MHz
     - 120 MHz only
   * - ID
     - 0x50434520
     - 0x50434C01
   * - DELAY
     - bits 8:0, up to 480 frames
     - bits 9:0, up to 960 frames
   * - refill after a restart, at most
     - 480 frames
     - 960 frames
   * - WIDE power goal, typical corner
     - 32.0 mW at 120 MHz
     - 32.2 mW
   * - spare clusters
     - 100
     - 124
   * - sign-off configuration
     - ``signoff/pce.toml`` and ``signoff/pce_fast.toml``
     - ``signoff/pce_long.toml``

Outline. Reserve 2352.48 x 1470.42 um for pce_long, wide side east-west,
with the core 10.56 um inside the die on the west and east and 11.34 um on
the south and north, as in pce. The die is the largest 1.6:1 die inside the
derivative's die area goal of 3.36 to 3.46 mm2. Its core starts at 52.53%
utilization with the spare cells rather than at the specification's 52%,
because a 52% die would measure 2363.04 x 1477.98 um (3.49 mm2) and exceed
the goal (pce specification, Outline of pce_long).

Pins. The pins stand on release 2.1's edges and in its order: smp_* on the
west edge, pkt_* on the east edge, and the clocks, resets and scan pins on
the south edge. The west and east pins are spread over the taller edges, the
smp_* pins from 340.62 to 1218.84 um and the pkt_* pins from 172.62 to
1274.28 um above the die's south edge, so a slot laid out for pce does not
take pce_long. The 21 south pins keep pce's places from the die's south-west
corner, because the pin window between u_delay2 and the sine table does not
move. The clock entry above them therefore keeps release 1.1's cells, rows
and wires with no offset. Its cells and rows were found equal to pce's on
the global routes, and its wires can only be compared on the routed layout.
The abstract and the pin order of pce_long's hand-off give the exact
positions.

Inside, release 2.1's arrangement is kept with the taller SRAMs. u_delay0
and u_delay1 stand in the north-west beside the west capture band, their
pins facing each other across a channel of 147.38 um. u_delay2 stands on the
south edge with its pins facing north into a bay of 287 um, and the sine
table stands on the south edge east of the pin window. The queue SRAMs are
stacked in the north-east across a channel of 150.31 um, with cells at half
density over its mouths. The delay line's read flops are held at their SRAM
pins. None of this changes what the chip sees at the block's boundary.

Grade. Clock pce_long's clk_wide at 120 MHz (8.333 ns). The 144 MHz grade is
not offered for it, and its hand-off is timed at 120 MHz alone. The reset
value of MIN_PERIOD, 12, serves at that grade, as for pce. The core tree's
bars are pce's, and the front end's decimator must still launch on the
block's core clock source with an insertion delay within 100 ps of the
block's. On the trial placement the core tree's insertion is 1.258 to
1.712 ns on the global routes' estimate, against pce's 1.253 to 1.677 ns at
the same stage (runs trial_2_2f and pce_trial_2_2).

ID. pce_long reads 0x50434C01. Its upper three bytes, 0x50434C, differ from
pce's 0x504345, so software and a tester tell the two parts apart. Its
revision byte, 0x01, marks the first full-layer base of pce_long, and a
metal revision of it counts up from there.

Refill. A restart (a mode switch, a COMMIT of the running bank, or RUN
written from 0 to 1) refills the delay line, and results resume with the
first full period after D accepted frames (pce interface, Restarts). With D
up to 960 this takes up to 96 us in WIDE and 469 us in PREC at the shortest
frame spacing, twice as long as in pce. Software that waits for the first
result after a restart must allow for it. STATUS bit 1 shows when the line
has filled.

Power. The WIDE workload may draw at most 32.2 mW at the typical corner,
and the PREC workload at most 65% of release 1.1's 25.96 mW. The static
drop must stay within 3% on each rail. The supply pins are TopMetal1 straps,
as in pce, and nothing is drawn on TopMetal2. On the trial placement the
stage estimate of WIDE power is 24.80 mW against pce's 24.70 mW on the same
estimate (runs trial_2_2f and pce_trial_2_2). That estimate reads pce at
24.70 mW where pce's routed layout signs off at 31.61 mW, so it serves to
compare the two layouts and not as a sign-off figure.

Spare cells. pce_long places 124 spare clusters of pce's kind, as densely
over its free rows as pce's 100, and its netlist and GDS hold them as pce's
do. On the global routes every flop lies within 135.5 um (core tree) and
134.9 um (fabric tree) of a spare flop of its tree, which misses the aim of
about 110 um, while pce measures 151.7 and 274.6 um at that stage. The
chooser's eleven picks and the thirteen target registers all find their
cells within 100 um (pce specification, Arrangement of pce_long).

Hand-off. ``make handoff PCE_VARIANT=long`` builds pce_long's hand-off from
its final layout into ``build/pce_long/handoff/120``, with the same views as
pce's at 120 MHz (Hand-off): the GDS and the LEF abstract, the final
netlist with scan, the parasitics of the three corners, the standalone
constraints of WIDE, PREC, SHIFT and CAPTURE at every corner, the Liberty
timing views, the pin order, the eight scan chains, the hand-off's timing
and the manifest. The readiness report for metal-only changes, which counts the
usable spares, is made on the same final layout (run eco_ready_long). The
release record of 2.2 compares pce_long with pce at 120 MHz in setup and
hold in every mode, the clock tree, power by class, IR drop, cells, area,
utilization and spares.

Hand-off
--------

``make handoff`` builds every view from a clean checkout into
``build/pce/handoff/120`` from the final layout (a metal-only change's folder
with ``HANDOFF_LAYOUT=build/eco``), checks them, and lists them in ``MANIFEST.txt`` with
their sizes and contents. That is the 120 MHz grade's hand-off. ``make
handoff CHECK_PERIOD=6.944`` builds the 144 MHz grade's from the same final
layout into ``build/pce/handoff/144``, and any other period stops. With
``PCE_VARIANT=long`` it builds pce_long's from pce_long's final layout into
``build/pce_long/handoff/120``, at 120 MHz alone. Every
tool session of the hand-off reads the project's constraints with clk_wide
at the grade's period, each SDC file states the grade in its header, and
the hand-off's timing check fails when an SDC file of the folder creates
clk_wide at another period. The folder ``run`` beside them holds the logs and
is no view. The folder and the kit are all that the chip team needs: no
file of the hand-off sources another file or needs the sign-off's helper.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - pce.gds
     - the merged GDS, with the kit's cells and SRAMs
   * - abstract
     - pce.lef
     - outline, pins on their layers, and obstructions over the whole block
       on Metal1 to Metal5 and TopMetal1; nothing on TopMetal2
   * - netlist
     - pce.v
     - the final netlist with scan
   * - parasitics
     - pce_slow.spef, pce_typ.spef, pce_fast.spef
     - extracted from the final layout
   * - constraints
     - constraints/pce_MODE_CORNER.sdc, for MODE wide, prec, shift and
       capture and CORNER slow, typ and fast
     - one plain SDC for each mode and corner, with the project's comments
       and the port delays as numbers
   * - timing
     - pce_wide_CORNER.lib, pce_prec_CORNER.lib for each corner,
       pce_shift_slow.lib
     - one Liberty cell for each mode and corner, each written in a session
       with that corner's libraries alone
   * - pin order
     - pce_pins.csv
     - each signal pin's direction, edge, layer, position and order along
       its edge
   * - scan chains
     - pce_scan_chains.txt
     - the eight chains in shift order, traced in the final layout (see
       Scan)
   * - timing of the hand-off
     - timing.txt
     - each mode's worst setup and hold slack at the slow and the fast
       corner, timed from this folder alone, beside the block's own timing
   * - manifest
     - MANIFEST.txt
     - each file with its size in bytes and its content

The corners are these.

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - parasitics
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - extraction, capacitance times 1.12
   * - typ
     - typ_1p20V_25C
     - typ_1p20V_25C
     - extraction
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - extraction, capacitance times 0.88

The standard cells are the flow platform's Liberty and the SRAMs the kit's,
as the layout and the sign-off read them. The kit gives one set of
extraction rules, so the three parasitics files hold the final stage's
extraction. As in the sign-off, the slow file counts 12% more capacitance and
the fast file 12% less, through the SPEF's ``C_UNIT`` of 1.12 and 0.88 pF.
Resistance stays nominal at every corner.

Constraints
~~~~~~~~~~~

Each SDC file of the hand-off is generated by
``flow/pce/handoff_constraints.tcl``. It runs the project's SDC of the mode,
with the files that it sources and the sign-off's port budget helper, in a
timer session on the final layout with that corner's libraries and
parasitics, records every SDC command as the constraint files run it, and
writes it back with its objects by name and the comments above it. A
command that it cannot carry stops the build.

The project counts each port budget outside the block from the mean clock
arrival at the block's registers, through the sign-off's helper: it names the
clock pin of the register nearest that mean (the reference register), and
the block's timer counts each port delay from that pin, with its late
arrival for an input's ``-max`` and an output's ``-min`` delay and its early
arrival for an input's ``-min`` and an output's ``-max`` delay, each with the
5% derate. The hand-off's files hold that same arrival as a number, added to
each input delay and taken from each output delay, so that a port path
starts or ends at the same time as in the block's timing. Each number then
moves 5 ps toward the tighter check (up for ``-max``, down for ``-min``) and
is rounded on that side to 0.1 ps: two timers on the same netlist and
parasitics differ by up to about 1 ps on a long path, and the helper may
pick another register of nearly the same arrival in another timer. Each
file's header names the reference register of each clock with its early and
late arrival, and the mean arrival, which no number uses any more. The
arrivals differ by corner (for clk_wide 1.689 and 1.867 ns at the slow corner
and 0.699 and 0.772 ns at the fast one on the layout of release 1.0), and a
plain number cannot follow them, so each corner has a file of its own. Each
file ends with ``set_propagated_clock [all_clocks]``, since the trees are
built.

So the chip's timer reads each port group's slack 5 ps under the block's own
or less, never more, and ``make handoff`` fails if it reads more
(Timing the hand-off). An output path reads less by as much again as the
clock reconvergence credit that the block's timer gives for the stretch of
tree that the launching register shares with the reference register, which
a plain number cannot carry: 0.079 ns for smp_range at the slow corner on
the layout of release 1.0, where the chip's timer reads that group 0.084 ns
under the block's own.

Timing views
~~~~~~~~~~~~

Each timing view models one mode with propagated clocks on its corner's
parasitics, from the hand-off's SDC of that mode and corner without its
``set_driving_cell`` lines, so that no port driver is counted into the arcs.
Scan test has one view, SHIFT at the slow corner, where shift setup is
decided. CAPTURE and SHIFT at the other corners have no view; the hand-off's
SDC files of those modes time them on the netlist and parasitics.

Exceptions in the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing views hold the port checks, clock-to-output arcs and clock pins
of the block as one Liberty cell. The timer that writes them leaves out every
exception with a ``-to`` or ``-through`` point and says so. A
hold false path from a port is held, as a port without hold arcs. A bound
from a port that ignores clock latency cannot be held: the view gives that
port a setup arc to the clock of the register that it reaches, counted from
the clock's edge at its pin, and so through the block's clock tree.
Exceptions between two of the block's clocks bound paths between its own
registers, which a view of one cell does not hold; the block's timing covers
them, so they make the view neither tighter nor looser.

.. list-table:: Exceptions of the project's constraints in the timing views
   :header-rows: 1

   * - views
     - exception
     - in the view
     - view against the block
   * - WIDE, PREC
     - ``set_false_path -hold -from`` rst_core_n, rst_fab_n, mode_prec
     - held: the pins have no hold arcs
     - equal
   * - WIDE, PREC
     - ``set_max_delay -ignore_clock_latency -from`` rst_core_n, rst_fab_n,
       mode_prec, 8.333 ns
     - left out; the pins have setup arcs to the clocks of their
       synchronizers (clk_wide, clk_prec, clk_fab)
     - looser: timed against a clock edge at the pin, the arc grants the
       tree's insertion (about 1.8 ns for the core tree at the slow corner)
       on top of the block's bound; with no input delay on a clock the chip
       does not time these pins at all. Keep the bound of one clk_wide period
       from the pin at the top level.
   * - WIDE, PREC
     - ``set_false_path -hold -from scan_in[*]``
     - held: the pins have no hold arcs
     - equal
   * - WIDE, PREC
     - ``set_max_delay -ignore_clock_latency -from scan_in[*]``, 8.333 ns
     - left out; each scan_in has a setup arc to its first flop's clock
       (clk_fab for scan_in[0], the core clock for the others)
     - looser, as for the resets
   * - WIDE, PREC
     - ``set_max_delay -ignore_clock_latency -to scan_out[*]``, 8.333 ns
     - left out; each scan_out has a clock-to-output arc from the core clock
     - tighter if the chip gives scan_out an output delay in WIDE or PREC,
       since the arc counts the tree and the chip then times a full
       synchronous path; looser if it gives none, since scan_out is then
       untimed in the functional modes
   * - WIDE, PREC
     - ``set_max_delay`` and ``set_false_path -hold`` between the core clock
       and clk_fab, each way
     - left out: paths between the block's registers
     - neither; the block's timing covers them
   * - WIDE, PREC
     - ``set_max_delay`` and ``set_false_path -hold`` between clk_wide and
       clk_prec, each way
     - left out: paths inside the clock entry
     - neither; the block's timing covers them
   * - SHIFT
     - ``set_max_delay -ignore_clock_latency -from [get_clocks scan_clk]
       -to [get_clocks {clk_wide clk_prec}]``, 40 ns, and its
       ``set_false_path -hold``
     - left out; rst_core_n and mode_prec, timed on scan_clk, get setup and
       hold arcs to clk_wide and clk_prec, the clocks of the entry's
       synchronizers
     - tighter: the chip sees a hold check that the block waives, and a
       setup check against a clk_wide or clk_prec edge instead of a bound of
       one scan_clk period
   * - SHIFT
     - ``set_max_delay`` and ``set_false_path -hold`` from clk_prec to
       scan_clk, and between clk_wide and clk_prec
     - left out: paths inside the clock entry and its two flops on scan_clk
     - neither; the block's timing covers them

Timing the hand-off
~~~~~~~~~~~~~~~~~~~

The build ends by timing the hand-off as the chip team will:
``scripts/handoff/check_timing.py`` starts the open static timer (OpenROAD's
``sta``) once for each mode at the slow and the fast corner, with the kit's
Liberty of the corner, ``pce.v``, the corner's SPEF and the hand-off's SDC.
It fails on any line of the timer's log that it does not know, which takes
in every warning and error, such as an SDC object that is not found, and on
any unconstrained endpoint. A scan data pin whose scan_en the mode holds at 0
is idle and passes, as in the layout's checks and the sign-off; WIDE and PREC
have eight such pins. Each run also plants an SDC line that names no port and
a copy without the smp_valid input delays, and fails unless it finds both.
It writes the worst slacks to ``timing.txt`` beside the block's own slacks,
which the constraints' generator takes under the project's constraints on the
same parasitics.

.. list-table:: Hand-off timing of run handoff_3 (release 1.1), worst slack in ns
   :header-rows: 1

   * - mode
     - corner
     - setup, hand-off
     - hold, hand-off
     - setup, block
     - hold, block
   * - WIDE
     - slow
     - +1.015
     - +0.315
     - +1.015
     - +0.331
   * - WIDE
     - fast
     - +2.053
     - +0.084
     - +2.060
     - +0.096
   * - PREC
     - slow
     - +2.210
     - +0.317
     - +2.259
     - +0.331
   * - PREC
     - fast
     - +3.294
     - +0.085
     - +3.300
     - +0.096
   * - SHIFT
     - slow
     - +3.548
     - +0.320
     - +3.548
     - +0.325
   * - SHIFT
     - fast
     - +3.765
     - +0.091
     - +3.765
     - +0.108
   * - CAPTURE
     - slow
     - +3.548
     - +0.320
     - +3.548
     - +0.325
   * - CAPTURE
     - fast
     - +3.765
     - +0.091
     - +3.765
     - +0.108

Each port group's chip-side slack, setup and hold, is at most the block's own
in every mode and at both corners; ``timing.txt`` lists each group beside the
block's with the difference. The input groups read 5 to 9 ps less than the
block (the 5 ps that each number moves toward the tighter check, and the two
timers' own rounding), except in:pkt_* at the slow corner, 54 ps less, where
the two timers compute different data slews at the SRAM inputs. The output
groups read 19 to 76 ps less at setup and 27 to 75 ps less at hold, since a
plain number cannot carry the block's clock reconvergence credit. The worst
path over all, listed and not judged, differs by at most 0.4 ps where the
chip's timer reads more (WIDE and SHIFT, slow corner, paths between the
block's registers). The chip-side worst hold in WIDE and PREC at the fast
corner is 0.084 ns, from outputs without that credit, against the block's
0.096 ns.

The chip-side sessions also run the timer's several-clocks check, and no
register pin has more than one clock in any mode and corner. Each run plants
four faults and fails unless it finds each: an SDC line that names no port, a
copy without the smp_valid input delays, the port delays counted from the
mean arrival as release 1.0 wrote them, and WIDE with the PREC gate's clock
arc left enabled (8,220 pins with several clocks). Since release 2.1 the
check also reads clk_wide's period in every SDC file of the folder, fails
unless each file holds the grade's, and plants the other grade's period in
a copy, on which it must fail.

The block's columns time the project's constraints on the hand-off's
parasitics, the final stage's extraction scaled by corner. The sign-off
extracts afresh and reads +1.073 ns of setup in WIDE at the slow corner
where the hand-off's parasitics give +1.015 ns; the hand-off is the more
pessimistic of the two.

The abstract
~~~~~~~~~~~~

The build fails on a view that is missing or empty, a file in the folder that
the manifest does not describe, a signal pin off its edge or layer, a supply
pin other than TopMetal1, a timing view without every port of the netlist, a
TopMetal2 or TopVia2 shape in the abstract or the GDS, a spot of Metal1 to
Metal5 or TopMetal1 that the abstract neither blocks nor holds a pin of that
layer within 2 um of, and an abstract outline other than the GDS's top cell
and its placement boundary (``scripts/handoff/check_abstract.py``, with
KLayout's module). Each check plants one fault of each kind on every run and
fails if it does not find it. The abstract written before, with obstructions
grown from the block's shapes, left between 0.08 and 1.6 mm2 open on each of
these layers; the abstract now blocks each layer that the block uses over the
whole block.

Pin order
~~~~~~~~~

``pce_pins.csv`` gives each signal pin's direction, edge, layer, position
and order along its edge. The order counts from 1 from the south-west
corner: up the west and east edges, and across the south edge from west to
east. Positions are the pin's centre in um from the block's lower left
corner. The supply pins VDD and VSS are the TopMetal1 straps and are left
out of the pin order.

Scan
----

scan_in[7:0] and scan_out[7:0] are eight chains, shifted with test_mode and
scan_en at 1 on scan_clk. One chain starts in the fabric tree and crosses
into the core tree through a lockup latch. ``pce_scan_chains.txt`` describes
the chains as the final layout has them. It is generated by
``flow/pce/handoff_scan.tcl``, which traces each chain in the final database
from scan_out back to scan_in, and the project's scan-shift check compares
the chains that it traces in the final netlist with this file.

The file is plain text, one item a line; lines that start with ``#`` are
comments.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``mode SHIFT test_mode 1 scan_en 1``
     - the values of the two test pins in a test mode, one line each:
       test_mode read from the project's SHIFT and CAPTURE constraints, and
       scan_en from CAPTURE's; SHIFT leaves scan_en free so that it is timed,
       and its level there is the one that sets every scan enable pin to 1,
       traced through the scan enable tree of the final layout
   * - ``chain N scan_in[N] scan_out[N] length L``
     - the start of chain N, its input and output ports and its number of
       flops
   * - ``segment K tree T clock C``
     - the start of the chain's K-th run of flops between lockup latches,
       counting from 0 at scan_in; T is ``fabric`` or ``core``, the tree
       that clocks the run, and C the clock that the timer finds at its
       first flop in SHIFT
   * - ``flop NAME PIN``
     - one scan flop, in shift order from the scan_in side: NAME is its
       instance in pce.v and PIN the output (Q or Q_N) that feeds the next
       element. The flops capture on the rising edge of scan_clk.
   * - ``lockup NAME CELL tree T clock C``
     - a lockup latch between two segments, its cell (sg13g2_dllrq_1,
       transparent while its clock is low) and the tree of that clock
   * - ``inverter NAME CELL``
     - an inverter on the chain between two elements, which inverts the
       shifted data; buffers are left out
   * - ``end chain N``
     - the end of chain N, at scan_out[N]

In run handoff_7 (release 2.0) the chains hold 1085 or 1086 flops, 8,686 in
all, the 200 spare flops among them (pce specification, Spare cells
and revision): a spare flop shifts like any other, and no chain starts or
ends on one. Chain 0 starts with the 301 flops of the fabric tree, passes
the lockup latch scan_lockup_0 and ends with 785 flops of the core tree; every other chain lies in the core tree. In SHIFT test_mode and
scan_en are 1, in CAPTURE test_mode is 1 and scan_en 0; mode_prec is free in
both, since test_mode puts scan_clk on both trees.

Scan enable timing
~~~~~~~~~~~~~~~~~~

scan_en changes twice in each pattern: it falls after the last shift edge,
before the capture pulse, and rises after the capture pulse, before the
first shift edge. CAPTURE holds it at 0, and SHIFT times it: there it has no
case value and takes the input delays of every port on scan_clk, so that
both its rise and its fall are timed to the 8,686 flops' scan enables
and the 151 clock gates' test enables (SCE), at setup against the next
scan_clk edge and at hold against the edge before it. The block's own
timing, the layout's repairs and the hand-off's SHIFT files time it so; the
sign-off's SHIFT slack on the layout of release 2.0 is +3.546 ns of setup
(the entry's own clk_wide path) and +0.086 ns of hold over all paths.

What this asks of the tester is measured from the hand-off folder alone
(``scripts/handoff/scan_enable.tcl``, which ``make handoff`` runs into
``run/scan_enable_slow.txt`` and ``run/scan_enable_fast.txt``): the open
static timer, the hand-off's netlist and parasitics and its SHIFT file of
the corner, with scan_en counted from the scan_clk edge at its port and the
clock's uncertainty taken off. Times are from the scan_clk edge at the port,
with the constraints' 5% derates.

.. list-table:: scan_en at the scan enable pins, run handoff_7 (release 2.0), ns
   :header-rows: 1

   * - corner
     - scan_en at the flops' SCE
     - scan_en at the gates' SCE
     - scan_clk at those flops
     - stable before the next edge, rise / fall
     - may change after the edge, rise / fall
   * - slow
     - 0.366 to 3.695
     - 0.548 to 3.056
     - 1.347 to 1.732
     - 2.578 / 2.428
     - 0.964 / 1.012
   * - fast
     - 0.158 to 1.369
     - 0.219 to 1.166
     - 0.543 to 0.709
     - 0.968 / 0.878
     - 0.398 / 0.416

So scan_en must be stable at the port 2.58 ns before the capture pulse's
scan_clk edge (and before the first shift edge after it), and it may change
no sooner than 1.01 ns after the last shift edge (and after the capture
edge), the larger of its rise and fall; the slow corner binds both. These
figures leave out the tester's own allowance, which the constraints keep on
top as 1.2 ns of uncertainty for setup and 0.05 ns for hold. The budget of
every test input is stricter than both: stable at most 20 ns after the
reference register's clock arrival, and not changing before its early
arrival. Both figures come from the scan enables of
u_delay_line.read_middle[26] (setup) and of
u_config.u_wide_bank.shadow_nominal[16] (hold). Release 1.3 asked for
2.07 ns and 1.00 ns (run handoff_5), release 1.2 for 2.56 ns and 0.85 ns
(run handoff_4), release 1.1 for 3.15 ns and 0.58 ns (run handoff_3). On
release 1.0's layout, where no mode timed scan_en, its tree reached 9.35 ns
after the edge at the slow corner; the repairs now time it and keep it to
3.70 ns.

The layout's timing sessions read SHIFT, so the repairs of this layout
timed scan_en's tree too; its arrival spread is 0.37 to 3.70 ns at the slow
corner, against 0.36 to 3.10 ns on release 1.3's layout, 0.45 to 3.59 ns on
release 1.2's and 0.48 to 4.08 ns on release 1.1's.
