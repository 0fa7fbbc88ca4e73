Spare cells and revision
------------------------

Spare cells
~~~~~~~~~~~

The layout carries spare cells so that a later change of logic can be made
in the metal layers alone. They are sized so that a clear or a load of a
16-bit register finds every cell it needs within 100 um of the flop that
each cell serves, for the spacing count and for one register of each unit.
Distance is Manhattan, from the spare cell's origin to the flop's origin.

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
names allow. The places come from the flops:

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
     - u_delay_line.read_low[15:0]
   * - queue
     - u_queue.fab_queue_data[15:0]

The detector, delay line and queue have no register of exactly 16 bits, so
the low 16 bits of a wider one stand for them.

No cluster lies in the clock entry's five rows across the core, in an SRAM's
halo or within 40 um of a keep-out (the area under u_delay1's south-east
corner and the half-density area at the channel mouth), where routes
already crowd. Clusters keep at least 10 um apart side by side and three
rows apart one above the other, so that their pins do not crowd one spot.

The layout holds 100 clusters (33 at the targets), 1,800 cells and
29,212 um2 of spares, against 1,547 cells and 24,932 um2 in release 1.3.
Utilization of the core, SRAMs included, is 52.08% without the spares and
53.20% with them at the floorplan, and 59.4% and 60.6% in the final layout
(run spares_2f). The floorplan, the placement and the final stage each
report every target's bits and buffers within reach in the stage's
``spare_capacity.txt``. In the final layout every target finds 16 of 16
bits and a buffer for each, with at least 18 bit forms and three buffers
within reach of every flop (run spares_2f). After placement every scan flop
lies within 150 um of a cluster's ties, and 134 of 8,486 lie beyond 110 um.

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

Revision
~~~~~~~~

The revision cells stand as in release 1.3: eight pairs of a tie-high and
a tie-low, side by side in one row, placed by script at the free place
nearest the core's centre within 150 um (at 1020.96, 642.60 um in run
spares_2f), fixed and dont_touch, with a Via1 and a Metal2 pad on each
unused pin. Release 2.0 reads 0x10 there (ID 0x50434510).
