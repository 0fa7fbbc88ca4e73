pce interface
=============

pce takes one 152-bit frame from the converter front end each sample period,
measures every channel over each period of a chosen sync channel, and sends
the results as packets on a 32-bit link to the fabric. A second 32-bit link
carries configuration packets in. This page gives everything that is seen at
the ports and in the registers, so that you can verify the block from it.

Two parts are built from the same design. pce_long holds up to 960 frames in
its delay line, where pce holds 480, and is sold at the 120 MHz grade only.
Everything on this page holds for both parts except where pce_long is named
(Parts).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - clk_wide
     - in
     - 1
     -
     - south
     - core clock for WIDE, 120 or 144 MHz by speed grade (120 MHz in
       pce_long)
   * - clk_prec
     - in
     - 1
     -
     - south
     - 81.92 MHz core clock for PREC
   * - clk_fab
     - in
     - 1
     -
     - south
     - 100 MHz fabric clock for both links
   * - scan_clk
     - in
     - 1
     -
     - south
     - 25 MHz tester clock
   * - rst_core_n
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - rst_fab_n
     - in
     - 1
     - asynchronous
     - south
     - fabric reset, active low
   * - mode_prec
     - in
     - 1
     - asynchronous
     - south
     - 0 selects WIDE, 1 selects PREC
   * - test_mode
     - in
     - 1
     - static
     - south
     - 1 puts scan_clk on both clock trees and bypasses the reset synchronizers
   * - smp_valid
     - in
     - 1
     - core
     - west
     - a frame is present
   * - smp_frame
     - in
     - 152
     - core
     - west
     - the frame
   * - smp_range
     - out
     - 8
     - core
     - west
     - range control, one bit per channel
   * - pkt_rx_valid, pkt_rx_data[31:0], pkt_rx_last
     - in
     - 34
     - clk_fab
     - east
     - configuration link words
   * - pkt_rx_ready
     - out
     - 1
     - clk_fab
     - east
     - the block accepts a configuration word
   * - pkt_tx_valid, pkt_tx_data[31:0], pkt_tx_last
     - out
     - 34
     - clk_fab
     - east
     - result link words
   * - pkt_tx_ready
     - in
     - 1
     - clk_fab
     - east
     - the fabric accepts a result word
   * - scan_en
     - in
     - 1
     - scan_clk
     - south
     - scan shift enable
   * - scan_in
     - in
     - 8
     - scan_clk
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - south
     - scan chain outputs

The core clock is clk_wide in WIDE and clk_prec in PREC. Every port of the
sample interface is sampled or launched on the rising edge of the core clock,
and every port of the two links on the rising edge of clk_fab. In functional
operation test_mode and scan_en are 0 and scan_in is ignored.

Speed grades
~~~~~~~~~~~~

The block is sold at two speed grades, which differ in clk_wide alone. Every
other clock, port, register and packet is the same at both.

.. list-table::
   :header-rows: 1

   * - clock
     - 120 MHz grade
     - 144 MHz grade
   * - clk_wide
     - 120 MHz (8.333 ns), 10 MS/s in WIDE
     - 144 MHz (6.944 ns), 12 MS/s in WIDE
   * - clk_prec
     - 81.92 MHz (12.207 ns), 2.048 MS/s in PREC
     - the same
   * - clk_fab
     - 100 MHz (10.0 ns)
     - the same
   * - scan_clk
     - 25 MHz (40 ns)
     - the same

At 144 MHz you must set the WIDE bank's MIN_PERIOD (0x0019) to at least 14
and apply it with COMMIT before you start a configuration read. Its reset
value of 12 suffices at 120 MHz only: a result packet and a 32-word read
response take 1.1 us on the result link, which is 13.2 WIDE frames at
144 MHz, and a shorter period can lose packets while a read runs. The same
setting serves a read of the sine table. At either grade, start at most one
32-word read a period, since register reads posted back to back return
several responses a period and results are then lost (pce specification,
Derived limits). Nothing else is programmed differently.

pce_long is offered at the 120 MHz grade only, with the clocks of the
120 MHz column. The 144 MHz grade is not offered for it.

Parts
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - pce
     - pce_long
   * - ID
     - 0x50434520
     - 0x50434C01
   * - DELAY field
     - bits 8:0
     - bits 9:0
   * - D, after the limits
     - 1 to 480
     - 1 to 960
   * - speed grades
     - 120 and 144 MHz
     - 120 MHz

Ports, packets, clocks, modes, port timing and every other register are the
same in both parts. The refill of the delay line after a restart can take
twice as long in pce_long (Restarts). Software and a tester tell the parts
apart by the upper three bytes of ID (Registers).

Timing at the ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - outside the block
     - inside the block, at the slow corner
   * - smp_valid, smp_frame in; smp_range out (WIDE, 120 MHz)
     - 5.417 ns each way (65% of 8.333 ns)
     - 2.67 ns
   * - the same (WIDE, 144 MHz)
     - 4.514 ns each way (65% of 6.944 ns)
     - 2.22 ns
   * - the same (PREC)
     - 7.935 ns each way (65% of 12.207 ns)
     - 3.91 ns
   * - pkt_rx_*, pkt_tx_*
     - 4.0 ns each way
     - 5.70 ns
   * - scan_en, scan_in, scan_out (SHIFT)
     - 20.0 ns each way
     - 18.8 ns

Budgets count from the mean clock arrival at the block's registers. Inputs are
driven by sg13g2_buf_4 and clock inputs by sg13g2_buf_8, and each output
drives 10 fF.

Frames and range control
------------------------

A frame is transferred at every rising core clock edge at which smp_valid is
1. Channel k occupies ``smp_frame[18k+17:18k]`` as an 18-bit two's complement
value. Channels 0 to 3 are the voltages v0 to v3, channels 4 to 7 the currents
i0 to i3, so voltage vj and current ij form channel pair j. Bit
``smp_frame[144+k]`` is channel k's overrange flag.

Frames must be spaced by at least 12 core cycles in WIDE and 40 in PREC. A
frame that arrives earlier than that after the last accepted frame is dropped:
it is neither filtered nor measured, and the result packet of the period in
which the next accepted frame falls carries the spacing flag. Frames are
ignored during a core reset, while the core clock is being switched, and in
the first two core cycles after the core reset is released. The first frame
after that is accepted, since a core reset leaves no last accepted frame.

When a frame with flag k set is taken at a rising edge, ``smp_range[k]`` is 1
after the next rising edge, so the front end samples it at the second edge
after the frame, within the three core cycles that the specification allows
(pce specification, Data flow).
Every frame counts here, accepted or dropped. A frame with flag k set reloads
channel k's hold count with RANGE_HOLD. A frame with flag k clear lowers
``smp_range[k]`` if the count is 0 and otherwise decrements the count, so the
bit falls at the (RANGE_HOLD + 1)-th consecutive frame without the flag, one
edge after that frame. During a core reset every bit is 0.

Result link
-----------

The result link carries two kinds of packets, result packets and read
responses, as 32-bit words. A word moves at a rising edge of clk_fab at which
pkt_tx_valid and pkt_tx_ready are both 1. Once pkt_tx_valid is 1, it and
pkt_tx_data and pkt_tx_last hold until the word moves, except at a fabric
reset. pkt_tx_last marks the last word of a packet. Words of a packet can have
idle cycles between them.

Every packet starts with a header word and ends with a trailer word. The
header gives the packet's length in words, which always equals the number of
words up to and including the one with pkt_tx_last.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - result packet
     - read response
   * - 31:28
     - type, 1
     - type, 2
   * - 27
     - spacing flag: a frame of this period was dropped for its spacing
     - 0
   * - 26
     - timeout flag: the period was closed at MAX_PERIOD
     - 0
   * - 25
     - discontinuity flag: the period before this one was not reported
     - 0
   * - 24
     - mode of the period, 0 WIDE, 1 PREC
     - 0
   * - 23:16
     - words in the packet, 76
     - words in the packet, count + 2
   * - 15:0
     - sequence number
     - start address

.. list-table:: Trailer word
   :header-rows: 1

   * - bits
     - both kinds
   * - 31
     - aborted: the core was reset while the packet was on the link
   * - 30:16
     - 0
   * - 15:0
     - bits 15:0 of the header word

Result packet
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0
     - 31:0
     - header
   * - 1
     - 31:24
     - overrange flags of the period's measured samples, bit 24 + k for
       channel k
   * - 1
     - 23:21
     - 0
   * - 1
     - 20:0
     - period length in samples
   * - 2
     - 31:21
     - packets lost since the core reset, saturating at 2047
   * - 2
     - 20:0
     - reference length used for the sine table index
   * - 3 + 2a
     - 31:0
     - accumulator a, bits 31:0
   * - 4 + 2a
     - 31:0
     - accumulator a, bits 55:32 sign-extended to 32 bits
   * - 75
     - 31:0
     - trailer

The 36 accumulators are numbered a = 9j + s for channel pair j (0 to 3) and
sum kind s:

.. list-table::
   :header-rows: 1

   * - s
     - sum over the period
   * - 0
     - vj
   * - 1
     - ij
   * - 2
     - vj squared
   * - 3
     - ij squared
   * - 4
     - vj times ij
   * - 5
     - vj times sine, rounded
   * - 6
     - vj times cosine, rounded
   * - 7
     - ij times sine, rounded
   * - 8
     - ij times cosine, rounded

Each sum is a signed 56-bit value. Sums 0 to 4 are exact. For sums 5 to 8 each
product of a sample x and a table value t is divided by 2^15 and rounded once,
half to even, before it is added. The table value for sample n of a period
(n = 0 for the period's first sample) comes from table word
``round_half_even(n * 512 / L) mod 512``, where L is the period's reference
length. Table word k holds ``round_half_even(32768 * sin(2 pi k / 512))`` in
bits 31:16 and the cosine likewise in bits 15:0, each clipped to 32767, as the
host writes them (Sine table, below). The reference length is the length of
the previous period if that period was reported, and NOMINAL otherwise. A
reported period whose packet is lost counts as reported, here and for the
discontinuity flag.

The sequence number counts every period that is reported or lost, from 0 after
a core reset, and wraps at 65536. A packet is lost when the queue cannot take
it whole at the moment its period closes, or when a reset of either domain
stops it from entering the queue. The host sees a loss as a gap in the
sequence numbers, and word 2 counts them. Results still in the queue when
rst_fab_n falls are discarded without being counted, so they show only as a
gap.

Read response
~~~~~~~~~~~~~

A read response holds the header, ``count`` data words read from consecutive
addresses starting at the address in its header, and the trailer. A read
response never splits a result packet, and packets leave in the order in which
they were formed. When a read and a period close at the same time, which goes
first is free.

Cut and aborted packets
~~~~~~~~~~~~~~~~~~~~~~~

A fabric reset lowers pkt_tx_valid at once and cuts a packet on the link. The
fabric's bridge shares rst_fab_n and discards a partial packet.

A core reset alone does not stop the link. A packet already on the link when
the core enters reset is completed to the length stated in its header with
words of 0, and its trailer has the aborted bit set. Words that the packer
drives from the sixth clk_fab edge after rst_core_n falls are 0 up to that
trailer. Earlier words can still carry the packet's data, and a packet whose
entry was whole in the queue can start at the fourth or fifth edge, since the
fabric side sees the core reset through a synchronizer. It is completed in
the same way. Packets in the queue that had not started by then are
discarded.

Configuration link
------------------

A word moves at a rising edge of clk_fab at which pkt_rx_valid and
pkt_rx_ready are both 1. pkt_rx_last marks the last word of a packet. The
first word of each packet is a command.

.. list-table:: Command word
   :header-rows: 1

   * - bits
     - content
   * - 31:28
     - operation: 1 write, 2 read, any other value is ignored
   * - 27:21
     - 0
   * - 20:16
     - for a read, count − 1 (1 to 32 words)
   * - 15:0
     - start address

A write packet carries data words after the command. Each data word is written
to the next address, starting at the start address, until pkt_rx_last.
Addresses of a write or a read wrap from 0xFFFF to 0x0000. A read
packet is the command alone. Words that follow a read command, or any command
with another operation, are accepted and ignored up to pkt_rx_last. Each write
word and each read takes effect in the order received. pkt_rx_ready is 0 while
a write or read is passed to the core, so the link stalls for about 80 ns per
word.

A write to an address that holds no writable register, and a read of an
address that holds no register, are accepted. The write is ignored and the
read returns 0.

Registers
---------

Registers are 32 bits wide at word addresses. Unused bits read 0 and are
ignored on a write. The per-mode registers exist in two banks, one for WIDE at
0x0010 and one for PREC at 0x0020. A write goes to a shadow copy, and a write
to COMMIT copies a bank's shadow into its active copy. The core always runs
with the active bank of the running mode. The active copies can be read at
0x0030 (WIDE) and 0x0040 (PREC).

.. list-table:: Common registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ID
     - read
     - 0x50434520 (pce), 0x50434C01 (pce_long)
     - bits 31:8 the part's identity, 0x504345 for pce and 0x50434C for
       pce_long; bits 7:0 the revision
   * - 0x0001
     - CONTROL
     - read, write
     - 0
     - bit 0 RUN: measurement runs while 1
   * - 0x0002
     - COMMIT
     - write
     -
     - bit 0 applies the WIDE bank, bit 1 the PREC bank; reads 0
   * - 0x0003
     - STATUS
     - read
     -
     - bit 0 running mode (1 PREC). Bit 1, delay line filled, is 1 once D
       frames have been accepted since the last restart or core reset,
       whatever RUN. Bit 2, a period is in progress, is 1 from the
       (D + 1)-th frame accepted after a restart. Bit 0 can show the new mode
       for two core cycles before the switch's restart clears bits 1 and 2.
   * - 0x0004
     - RANGE_HOLD
     - read, write
     - 1024
     - bits 15:0, frames without a flag before smp_range falls
   * - 0x0005
     - SPACING_COUNT
     - read, write
     - 0
     - bits 15:0, frames dropped for their spacing, saturating at 0xFFFF; a
       write of any data clears the count
   * - 0x1000 to 0x11FF
     - SINE
     - read, write
     - undefined
     - sine table word k at 0x1000 + k

The revision in the low byte of ID is 0x20 in pce and 0x01 in pce_long.
Its high nibble counts the full-layer bases of the part and its
low nibble the metal revisions on that base:

.. list-table::
   :header-rows: 1

   * - release
     - ID
     - speed grades
   * - 1.3, 1.4
     - 0x50434501, 0x50434502
     - 120 MHz
   * - 2.0
     - 0x50434510
     - 120 MHz
   * - 2.1, withdrawn
     - 0x50434520
     - 120 and 144 MHz
   * - 2.2, pce_long, withdrawn
     - 0x50434C01
     - 120 MHz
   * - 2.3
     - 0x50434520
     - 120 and 144 MHz
   * - 2.3, pce_long
     - 0x50434C01
     - 120 MHz
   * - metal revisions of 2.3
     - 0x50434521 for the first
     - 120 and 144 MHz

A release 2.0 part cannot run at 144 MHz, and its ID tells it apart from a
release 2.3 part. Release 1.3 ignores a write of SPACING_COUNT. Releases
before 2.3 do not limit NOMINAL, so write it as 1 or more for them. Every
other register and port behaves in release 2.3 as in release 2.0, and in
release 2.0 as in release 1.4. pce_long behaves as release 2.3 at 120 MHz
except for ID and DELAY (Parts). The revision is set in metal, so a later
revision of the block reads another value there with the same identity
above it.

A write of SPACING_COUNT clears the count at one core clock edge, three to
five core cycles after its word is taken (under 62 ns in PREC), or once the
core clock runs again if a mode switch has stopped it. Every frame dropped
after that edge is counted, and a frame dropped at that edge is counted too,
so the count then reads 1. Software can therefore read the count, write it,
and later read the drops since the write. A write to any other address leaves
the count alone.

.. list-table:: Per-mode registers, at the bank's base plus the offset
   :header-rows: 1

   * - offset
     - name
     - bits
     - reset, WIDE bank
     - reset, PREC bank
     - content
   * - 0x0
     - B0
     - 17:0 signed
     - 0
     - 0
     - biquad coefficient, 16 fraction bits
   * - 0x1
     - B1
     - 17:0 signed
     - 0
     - 0
     - biquad coefficient
   * - 0x2
     - B2
     - 17:0 signed
     - 0
     - 0
     - biquad coefficient
   * - 0x3
     - A1
     - 17:0 signed
     - 0
     - 0
     - biquad feedback coefficient
   * - 0x4
     - A2
     - 17:0 signed
     - 0
     - 0
     - biquad feedback coefficient
   * - 0x5
     - HYST_HIGH
     - 17:0 signed
     - 0
     - 0
     - upper threshold, in sample units
   * - 0x6
     - HYST_LOW
     - 17:0 signed
     - 0
     - 0
     - lower threshold, in sample units
   * - 0x7
     - DELAY
     - 8:0 (9:0 in pce_long)
     - 1
     - 1
     - D, delay of the raw frames, 1 to 480 (1 to 960 in pce_long)
   * - 0x8
     - NOMINAL
     - 20:0
     - 50
     - 10
     - reference length for the first period, in samples
   * - 0x9
     - MIN_PERIOD
     - 20:0
     - 12
     - 3
     - shortest period, in samples
   * - 0xA
     - MAX_PERIOD
     - 20:0
     - 2097151
     - 2097151
     - longest period, in samples
   * - 0xB
     - SYNC
     - 2:0
     - 0
     - 0
     - sync channel, 0 to 7

A read of a bank's shadow returns what was last written there, and a read of
an active copy returns what the last COMMIT copied into it, both as written
to the register's bits. DELAY therefore reads back bit 9 in pce_long and not
in pce: a write of 0xFFFFFE00 reads back 0 in pce and 0x200 in pce_long, and
a write of 0x227 reads back 0x027 in pce and 0x227 in pce_long. The limits below apply where the core
uses the values. A DELAY of 0 is taken as 1. One above 480 is taken as 480
in pce, and one above 960 as 960 in pce_long. A MIN_PERIOD below 6 in WIDE
or below 2 in PREC is taken as that floor, which leaves the core time to write one packet
into the queue before the next period closes. A MAX_PERIOD below the effective
minimum is taken as that minimum, and a NOMINAL of 0 is taken as 1.

Measurement
-----------

While RUN is 1 the core filters the sync channel of each accepted frame with
the biquad of the running bank::

    acc = 64 * (B0 * x[n] + B1 * x[n-1] + B2 * x[n-2]) - A1 * y[n-1] - A2 * y[n-2]
    y[n] = clip24(floor((acc + 2^15) / 2^16))

x is the 18-bit sample and y a 24-bit two's complement value with 6 fraction
bits, clipped to the range −2^23 to 2^23 − 1. The filter state is 0 after each
restart. The detector is armed while y[n] < 64 * HYST_LOW and sees a crossing
at the first sample n with y[n] ≥ 64 * HYST_HIGH while armed. Every crossing
disarms it. Sample n is tested against the armed state that the samples
before it left, and a sample that crosses does not arm the detector, even
below 64 * HYST_LOW.

The accepted frames are delayed by D frames before they are measured. A
crossing seen at filtered sample f starts a period with raw sample f + 1 − D,
so D is the filter's delay at the nominal fundamental, in samples, plus one.
The delay line is filled once D frames have been accepted since the restart.
A crossing is used only when the delay line is filled and the period in
progress holds at least the effective MIN_PERIOD samples. Otherwise it is
ignored and still disarms the detector. A period that reaches MAX_PERIOD
samples is closed, and the next one starts with the following sample. When a
used crossing starts a period at that same sample, the crossing wins: the
period closes as a normal one, without the timeout flag, and the next period
starts at a crossing.

A period starts at a restart (once the delay line is filled), at a used
crossing, or after a period closed at MAX_PERIOD. When a period closes, it is
reported if it started at a crossing, or if it started after a MAX_PERIOD
close and is itself closed at MAX_PERIOD. A period that started at a restart,
or that started after a MAX_PERIOD close and ends at a crossing, is cleared
without a report, and the period after it carries the discontinuity flag and
uses NOMINAL as its reference length.

Restarts
~~~~~~~~

A restart closes the period in progress without a report, clears the filter
and the detector, and starts to fill the delay line again. It happens when:

- the running mode changes (see Mode switch);
- COMMIT applies the bank of the running mode;
- RUN is written from 0 to 1.

While RUN is 0 no period is in progress and no result packet is formed. A
COMMIT of the other mode's bank takes effect at the next switch. Packets
already formed are all sent.

After a restart the delay line is filled once D frames have been accepted,
and results resume with the first full period after that. At the shortest
frame spacing the refill takes 12 D core cycles in WIDE and 40 D in PREC,
so at the largest D:

.. list-table::
   :header-rows: 1

   * - part
     - largest D
     - refill in WIDE
     - refill in PREC
   * - pce
     - 480
     - 5,760 cycles, 48 us at 120 MHz and 40 us at 144 MHz
     - 19,200 cycles, 234 us
   * - pce_long
     - 960
     - 11,520 cycles, 96 us
     - 38,400 cycles, 469 us

Mode switch
-----------

``mode_prec`` may change at any time. The block stops the core clock low for a
few cycles of each source clock and restarts it on the other source. No high
or low phase of the muxed clock is shorter than half of clk_wide's period,
rounded to 10 ps: 4.17 ns at 120 MHz and 3.47 ns at 144 MHz. The core is not reset
by a switch. It sees the new mode within about three cycles of the new clock
and restarts, and results resume with the first full period after the delay
line has filled (Restarts). mode_prec must stay stable for at least 1 us after each
change. Frames presented while the clock is being switched are ignored; the
front end is expected to pause around a switch.

Sine table
----------

The host writes the table through SINE before measurement. Its content is
undefined after power-up and is not changed by either reset. A table write
during measurement changes the products of the samples whose table read comes
after it; which sample that is depends on the link timing, so the order is
free.

Resets
------

Both resets assert asynchronously and are released through a two-flop
synchronizer in their own domain. Each must be held low for at least 400 ns
with all clocks running, which covers the synchronizers, the handshake between
the domains and a clock switch in progress. At power-up, hold both resets low
together for at least 400 ns with all clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - rst_core_n alone
     - registers, detector, delay line, lanes, sequence number, lost count,
       the queue and the configuration handshake
     - sine table; the packer completes a packet on the link as aborted
   * - rst_fab_n alone
     - configuration parser, packer, the queue and the configuration handshake
     - registers, sine table and measurement
   * - both
     - all of the above
     - sine table

pkt_rx_ready falls one fabric cycle after rst_fab_n falls, and within four
fabric cycles after rst_core_n falls, once the fabric side has seen the core
reset. It stays 0 until both domains have left reset. Words taken in those
few cycles belong to a packet that is then discarded. A configuration write or read that was in flight at either reset
is dropped, and the host repeats it. A write in flight at a fabric reset
alone can still reach the core before the core sees the reset and take
effect; repeating it is harmless for every register except SPACING_COUNT
(Requests that meet). After a core reset alone, the parser discards the rest of a
configuration packet it had started, up to pkt_rx_last. During a fabric reset
periods still close; their packets, and the packet being written into the
queue, are lost and counted.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table write while samples are measured
     - free: each sample uses the word as it stands at its read
   * - COMMIT of the running bank during a period
     - restart; the period is not reported
   * - COMMIT of the other bank
     - no effect until the next switch
   * - read response and a closing period
     - free order between packets; neither is split
   * - configuration word during a reset or before both domains leave it
     - not accepted (pkt_rx_ready is 0)
   * - configuration word during a mode switch
     - accepted; it takes effect once the core clock runs again
   * - frame during a core reset or a switch
     - ignored
   * - queue without room for a whole result packet
     - the packet is lost and counted
   * - queue without room for a read response
     - the read waits for room; the link stays stalled
   * - SPACING_COUNT write and a dropped frame at the same core edge
     - the drop is counted: the count reads 1
   * - SPACING_COUNT write in flight when rst_fab_n falls
     - may or may not clear the count, since the request can reach the core
       before the core sees the fabric reset; read the count again after a
       fabric reset
