pce verification
================

The block is verified against a reference model that is written from the
interface document, and by a self-checking top-level testbench that is
written from the same documents by a different author than the RTL. The model
predicts every result packet and read response bit for bit. It also writes
the stimulus of each testbench run, and the packets it expects, as test
vectors. The testbench drives the vectors, checks every packet against them,
and adds protocol checks and assertions of its own.

Test vectors
------------

Each testbench run ``NAME`` reads two files from ``tb/vectors``, both in the
format of ``$readmemh`` with one 32-bit word per line in hexadecimal.
``NAME.stim`` holds the stimulus as a list of commands, and ``NAME.expect``
holds the packets that the run must produce, in order. The model writes both
(``make vectors``, which runs ``python3 model/vectors.py``), and they are
committed with it. ``python3 model/vectors.py --check`` shows that the
committed files equal a fresh generation.

A command word has the operation in bits 31:24 and an argument in bits 23:0.
Some commands are followed by data words.

.. list-table::
   :header-rows: 1

   * - code
     - command
     - argument
     - data words
     - action
   * - 0x00
     - END
     -
     -
     - end of the stimulus; the run then waits for the expected packets
   * - 0x01
     - FRAME
     - gap
     - 5
     - wait until ``gap`` cycles of the running mode's source clock have passed
       since the last frame (or since the end of the previous command, for the
       first frame after another command), then present one frame for one
       cycle; the data words are frame bits 31:0, 63:32, 95:64, 127:96 and
       151:128 (in bits 23:0)
   * - 0x02
     - PACKET
     - word count N
     - N
     - post a configuration packet; a sender process puts it on the
       configuration link as pkt_rx_ready allows, with pkt_rx_last on word N,
       while the stimulus goes on
   * - 0x03
     - WAIT_LINK
     -
     -
     - wait until every posted configuration packet has been accepted
   * - 0x04
     - WAIT_PACKETS
     - n
     -
     - wait until n packets, read responses included, have been received
       since the start of the run
   * - 0x05
     - MODE
     - 0 or 1
     -
     - set mode_prec; later gaps count cycles of the new mode's clock
   * - 0x06
     - IDLE
     - n
     -
     - wait n cycles of the running mode's source clock
   * - 0x07
     - READY
     - pattern
     -
     - pkt_tx_ready from now on: 0 always 1, 1 random with probability one
       half, 2 always 0, 3 random with probability nine tenths
   * - 0x08
     - RESET
     - bit 0 core, bit 1 fabric, bits 23:8 extra length in ns
     -
     - assert the named resets together for 400 ns plus the extra length,
       then release them and continue at once
   * - 0x09
     - TEST
     - 0 or 1
     -
     - set test_mode, with scan_clk running at 40 ns while it is 1 and
       scan_en at 0; the change waits until no clock tree would see a short
       phase, and later gaps and IDLE counts are cycles of scan_clk

The expected file holds the expected packets one after another, each with
the number of words that its header states. The word 0xFFFFFFFF followed by a
count c marks a region in which up to c packets of any content may arrive,
around a reset. The testbench checks their framing only and resumes exact
comparison at the next packet whose header equals the next expected header.

Testbench runs
--------------

The testbench has at most twelve runs, each selected by a plusarg
``+test=NAME`` and each with a watchdog. Together they take under 40 seconds
in Verilator. A run ends with BENCH PASS when every expected packet has
arrived intact and no check has failed.

Switching record
----------------

The switching run is also recorded switch by switch
(``runs/switching.rst``). A monitor, ``tests/switching/
pce_switching_monitor.sv``, is bound into the testbench and leaves its runs
unchanged. It prints each switch with the phases of both source clocks, the
shortest high and low phase at the glitch-free mux output and at the core
tree root in each switch's window, and every packet on the result link.
``make switching-record`` runs it on the RTL and on the final netlist, both
without delays, and on the final netlist with the routed layout's delays at
the slow and the fast corner; for the timed runs the timer writes the SDF
from the final extraction and the simulator annotates it. The command
judges the cycles, the phases, the packets against the expected packets and
the first report after each switch, writes the record, and fails on any
miss. It was seen to fail on a limit above the real shortest phase, on a
planted packet that never arrives, and on a missing netlist.

With the layout's delays the muxed clock's low phase is shorter than the
4.17 ns of the requirements in every window, the one before the first switch
included: the clock entry's gate, OR and mux cells rise and fall at
different speeds, so a source clock of 50% duty leaves the tree with a low
phase about 70 ps short at the slow corner. The switches themselves cut no
phase shorter than that steady one. The timed runs therefore fail the
literal bar and stay in the record as a listed miss (see the README).

Mutants
-------

The sign-off's mutant check passes its bars. Two mutants survive, both in
paths that only a reset shorter than the specified minimum could reach:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test at the ports shows it
   * - the phase unit's table-access return flag loses its reset
     - a reset of 400 ns with the clock running holds the access request at
       0, so the flag clears at the first edge of the reset
   * - the phase unit's divider count loses its reset
     - the divider finishes within about ten core edges, far inside a reset
       of the minimum length, and the next period start comes later still

A third mutant, the start flag of the last lane stage stuck at 1 in the
drain's trigger, is proved equivalent by the check, because a report bit is
always accompanied by its start bit through the same registers.
