pce verification
================

The block is verified against a reference model that is written from the
interface (pce interface), and by a self-checking top-level testbench that
is written from the same documents, separately from the RTL. The model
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
around a reset or where a run allows packets to be lost. The testbench checks
their framing only and resumes exact comparison at the next packet whose
header equals the next expected header. A region that allows loss lasts to
the end of the run, and c is the number of packets formed in it.

Vectors of earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 left ``tb/vectors`` and ``tests/gating/vectors`` as release 1.3
had them, and its vectors existed only in the build's patched copy of the
sources. Release 2.0 folds the patches into the sources, and release 2.1
changes only the ID, so ``tb/vectors`` now holds release 2.1's vectors, and
the earlier ones are written again from their own commits when you compare
with them.

Every run of release 2.0 stands unchanged in release 2.1. The two releases
hold the same runs under the same names, with every stimulus word and every
expected word equal, except the ID words of read responses (0x50434510 in
release 2.0 and 0x50434520 in release 2.1).

Each run of release 1.3 stays the prefix of the same run in release 1.4 and
in release 2.0. Its stimulus up to END and all of its expected packets are
kept word for word, except the ID word of a read response (0x50434501 in
release 1.3, 0x50434502 in release 1.4 and 0x50434520 in release 2.1). A
sequence of release 1.4 is the appended part of one of its runs: the
commands after release 1.3's END, with the packets that follow release
1.3's packets. Each such sequence must stand in a run of release 2.1, either
in place after the same prefix or moved to another run, with its commands
and packets equal. Two numbers in a moved sequence are compared from the
sequence's own start, because they count from the start of a run. These are
the argument of WAIT_PACKETS, which counts the run's packets, and the
sequence number of a result packet.

``make bench-compare`` extracts release 1.3's vectors (commit 025e766) and
release 1.4's commit (d126adf) into ``build/bench_compare``, checks that
release 1.4's unpatched vectors are release 1.3's, runs release 1.4's own
``make eco-source`` there to write its patched vectors, and compares the
three releases with ``scripts/bench/compare_releases.py``. The rule fails
when a commit is missing. It then reports where each clock gate run stands
inside the bench (``--find``). Last, it extracts release 2.0's vectors
(commit efab718) and compares them run by run with HEAD's (``--same 2.0``),
for the bench and for the clock gate runs. With ``COMPARE_FAULT=1`` the
script flips one stimulus word near the end of the limits run as it reads
it, and the comparison of the three releases then fails, as it must, on the
switching run's moved sequence. With ``COMPARE_FAULT=2.0`` it flips one
expected word near the end of the WIDE workload in the comparison with
release 2.0, which then fails on that run's last packet (run compare_2_1).

Testbench runs
--------------

The testbench has at most twelve runs, each selected by a plusarg
``+test=NAME`` and each with a watchdog. Together they take under 40 seconds
in Verilator. A run ends with BENCH PASS when every expected packet has
arrived intact and no check has failed.

Every result that arrives whole is also checked against the sequence numbers
that came before it, whether or not its expected packet is compared. Its lost
count must equal the number of sequence numbers missing since the last core
reset, saturating at 2047. A fabric reset empties the queue without counting
the packets in it, so the first result after a fabric reset must only lie
between the count before the reset and that count plus the new gap. The run
prints a line such as ``results: 99 received, 8 lost, 99 lost counts
compared`` (link_short at 6.944 ns, run link_short_2_1), where lost is the
number of missing sequence numbers. With ``+lost_at_least=N`` the run fails
unless at least N results were lost, and ``+lost_fault=N`` adds N to every
lost count expected, so that the check can be seen to fail.

Release 1.3's bench has the twelve runs of the design description, and the
four clock gate runs below stand beside it as ``[[extra_bench]]`` runs.
Release 1.4's bench has the same twelve runs under the same names, and no
other run. Eight of them append new sequences after release 1.3's stimulus,
as below. Release 2.0 keeps every run and sequence, except that the switching
run is release 1.3's again (20 switches, no reset command). The sequences
that release 1.4 appended to it switch modes and reset the core, so they
follow the limits run instead, after a fresh start that commits the switching
run's two banks and sets RUN. The limits run already switches to PREC and
resets the core for range_hold. The moved clears take their frames from the
switching run's signal where that run ends, so that they are release 1.4's
sequence word for word.

Release 2.1 keeps every run of release 2.0, and runs them at both grades.
The sign-off gives the bench clk_wide's period from the first clock of the
configuration's design description, so ``signoff/pce.toml`` runs the bench
at 8.333 ns and ``signoff/pce_fast.toml`` at 6.944 ns (``design_fast.json``).
The vectors are the same at both periods. The run builder has written
them with the 120 MHz grade's timing windows, and the runs at 6.944 ns show
that they hold there too. The twelve runs passed at
6.944 ns with the period in each run's first line (run fast_bench_1), and the
four clock gate runs passed at both periods when run alone from the built
bench (run gating_2_1).

.. list-table::
   :header-rows: 1

   * - run
     - appended in release 1.4
   * - workload_wide, workload_prec, resets_both, reset_handshake
     - nothing, so that the throughput figures stay as they are
   * - switching (moved to the end of limits in release 2.0)
     - a SPACING_COUNT write posted just before each of two mode switches,
       with reads before and after and drops after; then commit_running
   * - config
     - read, clear (data 0xFFFFFFFF) and read in WIDE while measuring, and
       drops counted from 0; a clear met by a frame on every core cycle;
       RANGE_HOLD read back at 0xFFFF and 0; then sine_readback
   * - limits
     - in PREC, samples on each side of HYST_HIGH and HYST_LOW; writes to
       the twelve addresses one bit away from SPACING_COUNT (RANGE_HOLD and
       sine word 5 with their own values), each followed by a read of the
       count; read, clear and read with drops; a clear met by a frame on
       every core cycle; then range_hold in WIDE
   * - queue_full
     - the shortest period until the sequence number passes 256; 16 rounds
       of a stalled link in which the last of six results fits the queue
       with no entry to spare, each round 259 entries further on; then
       restart_state
   * - resets_core
     - a clear in flight at a core reset, then drops with RUN at 0 and a
       read, clear and read
   * - resets_fabric
     - a clear whose window ends before the fabric reset reaches the core
       (the count reads 0 after it); a write of RANGE_HOLD and SPACING_COUNT
       cut by a fabric reset while the RANGE_HOLD word is passed to the
       core, so that the SPACING_COUNT word is never taken and the count
       keeps its two drops
   * - fabric_reset_drain
     - a clear in flight at a fabric reset with the count at 0, then drops
   * - test_mode
     - the count driven to 0xFFFF at the ports (below)

Each clock gate run is appended after a core reset, with the bench back in
WIDE, so that it starts from the state of a new run except for the memories,
which it writes before it reads them. Every appended part starts with a read
of ID whose response it waits for, because the run builder's link timing is
too loose to promise by time alone that the reads of a long run have all
been answered (at the end of queue_full five responses were still due when a
reset placed by time alone arrived).

The times below were taken one after the other on a shared machine (load
average about 3). In the function runs of the table under Mutants, which ran
three at a time, rtl_simulation_s came out at 34 to 39 s, so the bench's
budget of 40 s leaves little room on a loaded machine.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3
     - release 1.4
   * - the twelve runs on the RTL in Verilator (``tb/run_bench.py``, runs
       bench_time_base and bench_time_eco)
     - 11.2 s
     - 18.4 s
   * - the sign-off's bench check alone, figure rtl_simulation_s (runs
       bench_alone_base and bench_alone)
     - 17.1 s
     - 28.8 s
   * - gatesim on the synthesized netlist, 12 runs from three random
       starts and from all ones, four threads (run gatesim_final2)
     - not run
     - 130 s, with 235 s of simulation

The run of the count to 0xFFFF costs about 2 s of the 18.4 s and about 6 s
of each netlist start, which these times allow, so it is in. The sign-off's
gatesim on the final netlist needs the changed layout and has not been run.

Clock gate runs
---------------

Four more runs of the same testbench cover the hazards of clock gates on
registers that load rarely. Their vectors are written by
``tests/gating/vectors.py`` from the model into ``tests/gating/vectors``, in
the format above and with the same header, and ``--check`` compares them with
a fresh generation. You run one with ``+test=NAME
+vectors=tests/gating/vectors``. With an ``[[extra_bench]]`` entry in the
sign-off configuration they run in the coverage and mutant checks, and not in
the bench check, which runs only the twelve runs above. In release 1.4 each
of them is appended to a bench run instead (sine_readback to config,
commit_running to switching, restart_state to queue_full and range_hold to
limits), and the change's sign-off configuration has no ``[[extra_bench]]``
entry, because extra runs do not count at a release. In release 2.0
commit_running follows the limits run. Each clock gate run's commands and
packets stand unchanged inside its bench run, but the runs are not the same.
A clock gate run starts from the testbench's reset of both domains, while its
part of a bench run starts from a core reset, with the fabric, the memories
and the link as the run before left them.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - compared
   * - sine_readback
     - The whole sine table is written and read back in 16 reads of 32 words
       with RUN at 0. A WIDE measurement at 200 kHz then starts, and the table
       is read back again, one read five frames after each period closes, so
       that every read meets the per-sample table reads.
     - Every word of the 32 read responses and every result packet.
   * - commit_running
     - A WIDE measurement runs while the WIDE bank is committed nine times in
       mid-period, with frames paused from 1 us before each COMMIT until its
       read-back returns. The whole bank is retuned first. Then NOMINAL,
       HYST_HIGH, DELAY, SYNC and MIN_PERIOD change one at a time, MAX_PERIOD
       drops to 44, below the 50-sample period, HYST_LOW goes to its most
       negative value, and the retuned bank comes back. A new PREC bank is
       then committed in mid-period, and the run switches to PREC.
     - The result packets after each restart (discontinuity flag, NOMINAL as
       reference length, lengths, timeouts and sums), the WIDE shadow and both
       active banks read back after each COMMIT, the report of the period
       that runs across the PREC commit, and the PREC results after the
       switch.
   * - restart_state
     - A WIDE bank with a two-pole resonator at 200 kHz (pole radius 0.99, B0
       of 100) and a PREC bank that delays the sync channel by two samples
       are committed with RUN at 0. The WIDE filter rings for 300 frames
       before RUN rises, and for 300 frames while it measures before a COMMIT
       of the WIDE bank. After each of these restarts the sync channel is held
       at 0 for 300 frames. The run then switches to PREC after two WIDE sync
       samples of -5000, and the PREC sync channel is held at 0 for four frames
       and at 5000 for three before the 200 kHz signal returns.
     - Every result packet, which shows where the first crossing after each
       restart falls.
   * - range_hold
     - RANGE_HOLD is set to 3 with RUN at 0. Channel 1 is flagged in one
       frame, followed by six frames without a flag. It is then flagged
       again, and once more after two frames, while its bit is still held,
       and a last time with a dropped frame (one cycle after the previous
       frame) among the three that follow.
       RANGE_HOLD then takes the values 5, 1 and 0, and for each the eight
       channels are flagged one frame after another and then all together.
       Every RANGE_HOLD write is read back and followed by 1 us without
       frames.
     - smp_range at every core edge, and the RANGE_HOLD read responses.

HYST_LOW changes no result while the sync channel swings through it, so its
step sets the value below every filter output. Every period then closes at
MAX_PERIOD. The biquad coefficients change only together, in the retune.

smp_range is not in the expected files. The testbench compares it at every
core edge with a range model of its own, which counts the flags of every frame
and follows the RANGE_HOLD writes that it sees on the configuration link. A
bit flagged before the last write has settled (1 us after the link took it,
or 50 ns after the link resumed from the stall for it) is not compared, which
is why range_hold waits 1 us after each write. With a hold of three frames,
smp_range[1] must fall one edge after the fourth frame without the flag. An
inverted bit in the decremented count moves that fall: bit 1 brings it
forward, and every other bit delays it, by more than 8000 frames for bit 13.

In restart_state a cleared filter stays at 0 after each WIDE restart, and
every period closes at MAX_PERIOD (120 samples). A filter that kept y1 and y2
rings through both thresholds for about 300 samples instead, and its periods
close at crossings 50 samples apart. At the switch, x1 and x2 kept from the
two low WIDE samples would arm the detector, so the first PREC sample of 5000
would be a crossing. In the model, a filter that keeps its state over only one
of the three restarts changes the results at each of them. x1 and x2 count
only at the switch, because the WIDE filter has no zeros and the PREC filter
no poles. A kept y2 alone changes the results at the COMMIT but not at the
rise of RUN.

The first two runs were each seen to fail on a fault planted in a copy of
the release 1.1 RTL and run with the testbench as the sign-off's bench check
builds it. restart_state was seen to fail on mutant 105 of the mutant check
with seed 1, and range_hold on mutant 115 of the check with its default draw,
both on the current RTL:

.. list-table::
   :header-rows: 1

   * - fault
     - failing run
     - first miss
   * - The phase unit's table read register loads only on the return of a
       per-sample read.
     - sine_readback
     - Word 1 of the first read response with RUN at 0 was 00000000, where
       00007fff was expected.
   * - The running bank's outputs to the core load only while RUN is 0 or at
       a mode switch, and miss a COMMIT.
     - commit_running
     - Word 2 of the first report after the retune held a reference length
       of 50, where NOMINAL 47 was expected.
   * - The biquad's filter state gate has the restart inverted in its
       enable, so it stays closed in a restart cycle in which the state does
       not shift, and x1, x2, y1 and y2 are not cleared.
     - restart_state
     - The first report after RUN rose had a length of 50 and no timeout
       flag (header 124c0000), where a period of 120 closed at MAX_PERIOD
       (header 164c0000) was expected.
   * - Bit 13 of the decremented hold count of channel 1 is inverted
       (mutant 115).
     - range_hold
     - At 2200 ns smp_range[1] was still 1 after the fourth frame without
       the flag, with a hold of three frames.

In the same copies sine_readback passed on the second fault and
commit_running on the first. Run alone with vectors of its own, the loaded
half of sine_readback also failed on the first fault, with read responses that
held per-sample words (4afb67bd at address 0x1000). Each field step of
commit_running, run alone from the retuned bank, also failed on the second
fault. The twelve runs above catch both faults as well (config, queue_full and
test_mode the first, config and limits the second), because config reads the
table with RUN at 0 and commits a retuned bank while it measures.

Before restart_state was added, mutant 105 survived the mutant check with
seed 1. Replayed on it, the twelve runs above, sine_readback and
commit_running all pass, and in the model a filter that keeps its state
changes no result of the two clock gate runs. Their filters hold no state when
RUN rises, and after commit_running's other restarts the low-pass filter's
start from 0 differs from the kept state for a few samples only, in which no
crossing falls. With restart_state
in the check, seed 1 catches 18 of the 20 control mutants (90 %, one more
proved equivalent). The design's own bench alone, which binds at a release,
catches 85 %, because extra runs do not count there.

Before range_hold was added, mutant 115 survived the check with its default
draw, because no other run flags channel 1. With range_hold in the check, the
default draw catches 19 of the 20 control mutants (95 %, four more proved
equivalent and two set aside) and 27 of the 30 drawn over all modules (90 %).
The design's own bench alone catches 90 % of each.

Two survivors of that draw have no run, because no input sequence that the
interface allows shows them at the ports:

- Mutant 111, the phase unit's table-access return flag without its reset.
  During a core reset the access flag ahead of it is held at 0, and every
  core edge of the reset copies that 0 into the return flag. A core reset
  lasts at least 400 ns with the clocks running, and its synchronizer adds
  two edges after the release, so the flag is 0 when the reset ends. A flag
  still at 1 before the first edge of the reset only opens the table word's
  gate once more. The table word is loaded again before every use, by the
  per-sample read ahead of each issue and by the configuration read ahead of
  its done strobe, so the extra load reaches no output.
- Mutant 14, the enable of the middle delay line SRAM stuck at 1. The SRAM
  then also reads the write pointer's slot in every cycle without a frame.
  Its output changes only after the edge of a read, and the pin flops load
  only at the edge after the frame's own read, where they still take that
  read's data. The next frame's read replaces the extra data before the pin
  flops load again. With the two-cycle read the pin flops load two edges
  after the frame's read, after an extra read of the write pointer's slot,
  and resets_core catches the mutant on its packets (run sram_mut_s).

A run that is not kept put core resets at 154 points, one core cycle apart,
into 32-word reads of the sine table, each followed by two new reads. It
passed on mutants 111 and 14 and without a mutant. Whether a reset fell in
the one cycle in which the return flag is 1 was not traced. No clock gate run
has been through a netlist simulation yet.

Range hold expiry
~~~~~~~~~~~~~~~~~

A flag that arrives while a channel's hold count is 0 must reload the count,
so that ``smp_range`` stays 1 for RANGE_HOLD more frames (pce interface,
Frames and range control). The count is 0 in the first frame after a core
reset and in the frame in which a hold ends, the (RANGE_HOLD + 1)-th frame
after the last flag. range_hold flags no channel in either frame, so the run
range_expiry does. ``tests/cases/range/vectors.py`` writes it from the model
into ``tests/cases/range``, and ``make model-test`` compares it with a fresh
generation (``--check``). It is an ``[[extra_bench]]`` run of
``signoff/pce_common.toml`` and of ``signoff/pce_long.toml``. You run it alone
with ``+test=range_expiry +vectors=tests/cases/range``.

.. list-table::
   :header-rows: 1

   * - step
     - stimulus
   * - after the testbench's reset
     - RANGE_HOLD is read at its reset value of 1024. All eight channels are
       flagged in the first frame, followed by four frames without a flag.
   * - after a core reset
     - RANGE_HOLD is set to 2. All eight channels are flagged in the first
       frame, followed by three frames without a flag.
   * - holds of 1 and 3 frames
     - For each hold, each channel in turn is flagged, flagged again in the
       frame in which that hold ends, and followed by hold + 1 frames
       without a flag. All eight channels are then flagged together and
       again at the end of two holds in a row.

Frames follow every 12 clk_wide cycles with RUN at 0. Every RANGE_HOLD write
is read back and followed by 150 cycles without frames, which is over 1 us at
both grades. The testbench compares ``smp_range`` at every core edge with its
range model, and every word of the five RANGE_HOLD read responses (1024, 2,
1, 3 and 3). The generator follows the interface's range rule over the frames
that it writes. It stops unless every flag of a reload step meets a count of
0 and unless every channel gets a reload, held for at least one frame, in the
first frame after a core reset and at the end of a hold of 1 and of 3. It was
seen to stop on a copy that flagged each channel one frame early, and on one
with holds of 0 and 3, where a reload cannot show. It also builds the run at
6.944 ns and for pce_long, and stops unless every word is the same, so one
pair of files serves both grades and both parts.

The run has 141 frames and ends at 22 us of simulated time, after about 0.2 s
in the simulator, with 20104 ``smp_range`` bits compared (run range_cov).

It catches a control mutant that survived the mutant check's default draw,
channel 3's flag inverted in the condition of the hold count's next value
(``capture_flags[k] || hold_count != '0``). In the mutant a flag at a count
of 0 does not reload the count, so ``smp_range[3]`` falls at the next frame.

.. list-table::
   :header-rows: 1

   * - RTL
     - configuration
     - run
     - result
   * - mutant
     - pce
     - range_mutant_99
     - range_expiry fails with 20 errors, the first ``smp_range[3] is 0,
       expected 1 (hold 1024 frames)`` at 817 ns, and the other 18 runs pass
   * - mutant, hold steps alone
     - testbench alone
     - range_expiry_only
     - fails at 3850 ns with ``smp_range[3] is 0, expected 1 (hold 1
       frames)``, and passes without the mutant
   * - as committed
     - pce
     - range_cov
     - coverage passes, with all 19 runs
   * - as committed
     - pce_long
     - range_cov_long
     - coverage passes, with all 18 runs
   * - as committed
     - pce_fast
     - range_cov_fast
     - coverage passes, with all 22 runs

The run range_expiry_only is range_expiry without its two reset steps, built in a
scratch copy only, to show that the hold steps catch the mutant on their own.
With range_expiry among the extra runs the mutant check catches it (run ci_39,
18 of 20 control mutants). At a release the check counts the design's own
twelve runs alone, and there it survives (runs release_2_3 and
release_2_3f, 17 of 20).

Runs of the 144 MHz grade
-------------------------

The run builder times a run at clk_wide's period, 1000/120 ns unless the run
names another. ``tests/cases/fast/vectors.py`` builds three runs at the period
of design_fast.json's first clock (6.944 ns) and writes them into
``tests/cases/fast``, with ``--check`` as for the clock gate runs. They stand
in ``signoff/pce_fast.toml`` as an ``[[extra_bench]]``, so the coverage and
mutant checks of that configuration run them, and the bench check does not.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - compared
   * - link_floor
     - MIN_PERIOD 14 and a fundamental of 12 MS/s divided by 14, so that
       every period closes at 14 samples, with a 32-word read of both shadow
       banks posted six frames into each of 64 periods.
     - Every packet, with lost count 0 in every result and no gap in the
       sequence numbers.
   * - link_short
     - MIN_PERIOD 12, periods of exactly 12 samples and a 32-word read of
       both shadow banks posted six frames into each of 100 periods; then
       the link drains and two more periods close.
     - The first 8 periods' packets. Every later packet falls in a region
       that allows loss, and the run needs at least one result lost
       (``+lost_at_least=1``).
   * - switching_fast
     - The switching run's 20 switches between WIDE and PREC, with 60
       samples a period in WIDE (200 kHz at 12 MS/s) and no reset after the
       first release.
     - Every packet.

At this grade a result and a 32-word read response take 13.2 frames of link
time, so at MIN_PERIOD 12 with a read in every period the link falls behind
and results are lost after about 40 periods. The builder cannot say which
result is lost first, so link_short lets packets be lost from its ninth
period on, and the lost count check above counts them. At 6.944 ns it loses
8 of 107 results, the first of them the result numbered 45, and each later
result's lost count equals the gaps before it. At 8.333 ns it loses none and
fails on its floor (run link_short_2_1).

The reads of both runs are of registers, because a 32-word read of the sine
table holds the configuration link for 213 to 263 core cycles on the
frozen RTL (1.51 us or more at 6.944 ns and 1.82 us at 8.333 ns, run
table_read_hold_2_1). That is longer than a period of 12 or 14
samples and longer than the builder's bound on one read, so such reads fall
behind the periods and never load the link enough to lose a result. Note
that the locked runs that post table reads at their shortest period
(queue_full among them) load the link less than their stimulus suggests for
the same reason.

Runs of pce_long
----------------

pce_long is judged by the same testbench, with the twelve runs under pce's
names and vectors of its own in ``tests/cases/long``, which the bench reads
through ``+vectors=tests/cases/long``. Its four clock gate runs stand in
``tests/cases/long/gating``. ``tests/cases/long/vectors.py`` and
``tests/cases/long/gating/vectors.py`` write them from pce's run code with
the part set to pce_long, so every ID read returns 0x50434C01 and DELAY is
the ten-bit field, with D computed from the coefficients up to 960. ``make
vectors`` writes them with pce's, and ``make model-test`` checks them
against a fresh generation and compares them with pce's.
``signoff/pce_long.toml`` runs the bench, the gate-level runs, the mutants
and the power workload at 8.333 ns, the period of the first clock in
``design_long.json``.

Comparison with pce's runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make long-compare`` (``scripts/bench/compare_long.py``) compares every
stimulus command and expected packet of pce_long's runs with pce's run of the
same name, and the clock gate runs likewise. Up to the steps that pce_long
appends, it allows these differences and no other:

.. list-table::
   :header-rows: 1

   * - run
     - difference from pce's run
     - cause
   * - every run, and every clock gate run but range_hold
     - the ID words, 0x50434C01 for 0x50434520 (1 to 77 a run)
     - pce_long's identity and revision
   * - config
     - the write of 0xFFFFFE00 to the WIDE bank's DELAY reads back 0x200,
       where pce reads 0, in the shadow and after the commit in the active
       copy (3 words)
     - the ten-bit field keeps bit 9
   * - reset_handshake
     - the PREC bank of the fabric reset steps holds 0x200 plus each word's
       address, so DELAY reads back 0x227 where pce reads 0x027 (46 words)
     - the same
   * - limits
     - the clamp writes 1023 and then 961 to DELAY, where pce writes 511,
       and each write is followed by 970 quiet frames before its crossings,
       where pce waits 490. The packets between the waits before and after
       the clamp are not compared.
     - the run must reach pce_long's own clamp at 960, with the line filled
       before the crossings

The reset_handshake read-backs were not foreseen when the derivative was
planned, where only the configuration run's read-back was. They follow from
the ten-bit field in the same way, pce's stimulus stays as it is, and the
comparison allows them too.

The clamp's packets are checked by the model and by the testbench on the RTL
alone, not against pce's. pce_long's clamp forms five results, as pce's does,
so the sequence numbers after it are pce's, and every word after the clamp
equals pce's again.

The runs that take steps of their own are listed in ``LONG_APPENDED``
(config, resets_core and resets_fabric). The comparison fails where another
run adds steps after pce's part, or where a listed run adds none. With
``LONG_FAULT=RUN.SUFFIX[:WORD]`` it flips one word of a pce_long run as it
reads it, by default the last but one that pce's file has, and must then
fail. In run vec_compare_2_2 the twelve runs and the four clock gate runs
passed. In run vec_compare_fault_2_2 these inputs were tried:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - ``make long-compare LONG_FAULT=limits.stim``, bit 0 of word 35559
     - fails: ``limits FAIL pce's command 4327 differs from pce_long's
       command 5902``, exit 2 from make
   * - a flipped word of config's and of reset_handshake's expected packets
     - fails, naming the packet and word
   * - ``--appended`` without config, resets_core and resets_fabric
     - each of the three fails, since it adds steps that the list does not
       allow
   * - ``--appended`` with resets_both as well
     - fails, because resets_both adds nothing after pce's part
   * - a flipped word of a result inside the limits run's clamp
     - passes, because the clamp's packets are not compared

pce_long's own steps
~~~~~~~~~~~~~~~~~~~~

A run in an ``[[extra_bench]]`` entry counts for coverage and mutants but is
not judged at a release, and the design check allows twelve runs. pce_long's
own steps are therefore appended to three of its twelve runs, after pce's
part, as release 1.4 appended its own. The workload runs stay pce's, since
they give the power figure and the throughput, and so does the switching
run.

.. list-table::
   :header-rows: 1

   * - run
     - steps
     - D
     - fundamental
     - first full period
   * - resets_core
     - WIDE, commit of the running bank
     - 481
     - 5,140.3 Hz
     - 1,946 samples, +0.018 degrees
   * - resets_core
     - WIDE, commit in mid-period, refill
     - 960
     - 2,542.2 Hz
     - 3,934 samples, +0.032 degrees
   * - resets_core
     - WIDE, DELAY written as 0 and read back as 0
     - 1
     - pulses
     - periods of 20, 15 and 12 samples
   * - resets_fabric
     - WIDE at 200 kHz, then a switch to PREC, refill
     - 481
     - 1,052.7 Hz
     - 1,946 samples, +0.018 degrees
   * - config
     - WIDE at 200 kHz, then a switch to PREC, refill
     - 960
     - 520.6 Hz
     - 3,934 samples, +0.032 degrees

D = 481 lies just above pce's largest D, and D = 960 is pce_long's. The
sync filter is a one-pole low-pass (B0 = 4, A1 = −65532, the other
coefficients 0), with its cutoff at 97 Hz in WIDE and 20 Hz in PREC. A
two-pole Butterworth filter can't be used, because with the biquad's 16
fraction bits it reaches only about 360 samples of phase delay. Each
fundamental is chosen so that the filter's phase delay there is exactly
D − 1 samples, and the model's DELAY calculation then gives D. Each restart
comes where the settled filter output is zero and falling, so the cleared
filter holds no transient and the first full period is aligned as every
later one. It starts within 0.04 degrees of the sync channel's rising zero.
The generator reads the sync channel's phase at each period's first sample
from its DFT sums and stops unless it lies within one sample of the rising
zero (0.185 degrees at 1,946 samples and 0.092 degrees at 3,934).

Every step that the table marks with a refill reads STATUS with the frames
paused, one frame before D frames have been accepted and one frame after. It reads 0x0 and then 0x6 in
WIDE, and 0x1 and then 0x7 in PREC. The first full period is reported 1.5
periods after the restart, with the discontinuity flag and NOMINAL as its
reference. No result is lost in these steps. The run builder's bounds on
lost results stay at their values before the steps (0 in resets_core and
config, 1 in resets_fabric).

Bench and gate-level times
~~~~~~~~~~~~~~~~~~~~~~~~~~

The own steps add 5.33 ms of simulated time and the longer clamp 0.16 ms.
The sign-off's bench check was run with ``--only design,bench -j 4`` on
pce_long's release 2.2 RTL at 8.333 ns. It passed 18 of 18 items, with the
twelve runs at BENCH PASS. The three runs below ran one after the other on a
busy machine (load average 7 to 8).

.. list-table::
   :header-rows: 1

   * - run
     - vectors
     - simulated time
     - the twelve runs (rtl_simulation_s)
     - bench check, four runs at a time
   * - vec_pce_2_2
     - pce's, on pce's configuration
     - 6.00 ms
     - 36.3 s
     - 30.6 s
   * - vec_base_2_2
     - pce_long's, without the own steps
     - 6.16 ms
     - 40.5 s
     - 27.6 s
   * - vec_long_2_2
     - pce_long's, with the own steps
     - 11.49 ms
     - 60.8 s
     - 32.8 s

Two earlier runs of the same vectors took 68.9 s (load average 10) and
56.4 s (load average 7). The config run is the longest, at 16.6 s of the
60.8 s, and the longest steps were put in it so that the four parallel runs
end close together.

The gate-level check (``--only gatesim -j 4``) ran the twelve runs on the
synthesized netlist from three random starts and from all ones:

.. list-table::
   :header-rows: 1

   * - run
     - vectors
     - result
     - simulation, 48 runs
     - check, four threads
   * - vec_gates_base_2_2
     - without the own steps
     - 12 of 12 pass
     - 221 s
     - 130 s
   * - vec_gates_long_2_2
     - with the own steps
     - 12 of 12 pass
     - 424 s
     - 173 s

With these vectors the faults check caught the delay line's three planted
faults in workload_wide, 3 of 3 (run vec_faults_2_2), and the coverage check
gave lines 100% and branches 91.3%, as without the own steps (run
vec_coverage_2_2). The mutant check ran before the own steps were added, at
28 of 30 over all modules and 18 of 20 in control logic, with the same
survivors as pce (run long_mutants_2_2).

The twelve runs take 56 to 69 s of simulator time, against the 40 s that the
sign-off's bench rule asks for, and pce's part alone already takes 40.5 s.
This is an open weakness. The sign-off's bench check passes, because it runs
the twelve in parallel in about 33 s, but it notes that the runs took over
40 s in all, which makes the gate-level and mutant checks slow. The own
steps need at least one refill and 1.5 periods of about four times D in
each of four settings, so no choice of runs brings the sum under 40 s. The
choice only balances the parallel runs.

With the own steps, the sign-off's mutant check catches 28 of 30 and 18 of
20, with pce's survivors, and the gate-level runs pass on the synthesized
and the final netlist (run signoff_long_1).

Restart with NOMINAL 0
----------------------

A NOMINAL of 0 is taken as 1 (pce interface, Registers). The first period
after a restart takes NOMINAL as its reference length, so with NOMINAL at 0
every sample of that period must use table word 0. The run nominal_zero
checks this in WIDE and in PREC, and nominal_zero_long is the same run built
for pce_long, which differs only in the ID words of its read responses.
``tests/cases/nominal/vectors.py`` writes both from the model into
``tests/cases/nominal``, and ``make model-test`` compares them with a fresh
generation (``--check``). nominal_zero is an ``[[extra_bench]]`` run of
``signoff/pce_common.toml``, so the coverage and mutant checks run it at both
of pce's grades, and nominal_zero_long is one of ``signoff/pce_long.toml``.
You run one alone with ``+test=nominal_zero +vectors=tests/cases/nominal``.

.. list-table::
   :header-rows: 1

   * - step
     - stimulus
   * - sine table
     - Word k holds k in bits 31:16 and k + 1000 in bits 15:0, so each sum
       shows which table words its samples used.
   * - banks
     - Both banks hold B0 0x10000 (the pass-through filter), HYST_HIGH 1000,
       HYST_LOW 0x3FC18 (−1000), DELAY 1, NOMINAL 0 and SYNC 7, with the
       other registers at their reset values.
   * - WIDE
     - The WIDE bank is committed and RUN is set. A frame follows every 12
       clk_wide cycles until the first result.
   * - PREC
     - The PREC bank is committed and the run switches to PREC. After
       2.4 us a frame follows every 40 clk_prec cycles until the first
       result.

In every frame channel 7 is a square wave of six samples at +60000 and six
at −60000, starting with the low half so that the detector arms first.
Channel 0 is 32768 at the sixth sample of each period (n = 5) and 0
elsewhere, and the other channels are 0. Every packet is compared. These
words of each result show the reference length and the table word:

.. list-table::
   :header-rows: 1

   * - word
     - content
     - expected
   * - 0
     - header, with the discontinuity flag
     - 0x124C0000 in WIDE, 0x134C0001 in PREC
   * - 1
     - period length
     - 12
   * - 2
     - lost count and reference length
     - 0x00000001
   * - 13
     - v0 times sine, bits 31:0
     - 0x00000000
   * - 15
     - v0 times cosine, bits 31:0
     - 0x000003E8
   * - 71 to 73
     - i3 times sine, both words, and i3 times cosine, bits 31:0
     - 0x00000000

The generator stops unless each first result holds these words, so the
expected file cannot hold a reference length other than 1. With a copy of
the model that used a reference of 0, table word 0 for the first sample and
word 1 for the others, it stopped with ``nominal_zero: word 2 is 00000000,
not 00000001``. It also builds nominal_zero at the 144 MHz grade's 6.944 ns
and stops unless every stimulus and expected word is the same, so one run
serves both grades. A run takes 73 us of simulated time, most of it the
table load, and about 0.2 s in the simulator.

Both runs pass in the coverage checks of pce, pce_fast and pce_long, and
the mutant checks run them too (runs signoff_11, signoff_11f and
signoff_long_2). On an RTL that passed a NOMINAL of 0 to the core, each
first result differed in words 2, 13, 15 and 71 to 74, and both runs failed
with 8 errors (run t_cov_pce).

SRAM reads
----------

The delay line reads its three SRAMs in two cycles (pce specification,
Delay line). Three assertions hold that schedule, and they run in every
testbench run at both grades: ``access_spacing`` in each single-port SRAM
wrapper, and ``read_capture`` and ``frame_spacing`` in the delay line. The
SRAM wrappers' simulated output timing (pce specification, Single-port SRAM
wrappers) makes a read flop that loads one edge early take X in four-state
runs, or a corrupted word in two-state runs, whenever the period is shorter
than the 7.4 ns access (8.4 ns for pce_long's 1024x64).

Each of these checks was seen to fail on a fault planted in a copy of the
RTL, with the runs below, and so were seven clock gate assertions and the
queue's read gate assertion (pce specification, Clock gating). The patches
stand in ``tests/faults``, and ``signoff/pce_fast.toml`` lists every one of
them as a ``[[fault]]``, so that the sign-off's faults check plants each and
requires the testbench to fail at 144 MHz (run f_faults: 19 of 19). The
times of the clock gate faults are from run f_faults.

.. list-table::
   :header-rows: 1

   * - fault
     - planted
     - run, design description
     - failure
   * - delay_read_early
     - The three read gates open one cycle early, so the read flops load
       at the first edge after the read.
     - workload_wide, design_fast.json
     - ``read_capture`` fails at 44,284 ns, at the edge after the first
       read (run sram_faults).
   * - delay_read_early_unchecked
     - The same early load, with ``read_capture`` taken out.
     - workload_wide, design_fast.json
     - The packets fail, from packet 2 on, with inverted words in the
       two-state runs and X in the four-state runs (runs sram_stand_b and
       sram_four_b).
   * - delay_read_after_write
     - The read follows the write in the next cycle.
     - workload_wide, design_fast.json
     - ``access_spacing`` of u_delay0 fails at 44,270 ns, at the edge of
       the first read (run sram_faults).
   * - biquad_sample_clear
     - A restart in a cycle without a sample clears the biquad's held
       sample, and the sample gate's enable stays as it was.
     - switching, design_fast.json
     - ``sample_gate_open`` fails at 61,467 ns.
   * - delay_write_gate_late
     - The write pointer's gate opens on ``waiting``, the cycle after the
       write.
     - workload_wide, design_fast.json
     - ``write_gate_open`` fails at 47,631 ns.
   * - packer_remaining_gate_lower
     - The gate of the packer's word count and half flag opens only when a
       lower word loads (``load_lower`` in place of ``load``).
     - workload_wide, design_fast.json
     - ``remaining_gate_open`` fails at 47,518 ns.
   * - packer_upper_gate_start
     - The upper word's gate opens only at a packet's start (``start`` in
       place of ``load_lower``).
     - workload_wide, design_fast.json
     - ``upper_gate_open`` fails at 47,528 ns.
   * - packer_header_clear
     - A fabric hold clears the header's tag, and the tag gate's enable
       stays as it was.
     - resets_core, design_fast.json
     - ``header_gate_open`` fails at 65,648 ns.
   * - phase_issue_gate_early
     - The third issue gate (``g_issue[2]``) opens on ``table_return``, a
       cycle before the issue.
     - workload_wide, design_fast.json
     - ``g_issue[2].issue_gate_open`` fails at 48,283 ns.
   * - range_hold_gate_flags
     - Each hold gate opens only on a frame that flags a channel of its
       group, so the counts miss their steps down.
     - workload_wide, design_fast.json
     - ``g_channel[3].hold_gate_open`` fails at 48,631 ns.
   * - queue_read_gate_early
     - The queue's read gate opens on the read (``memory_read_enable``) and
       is shut in the cycle after it.
     - workload_wide, design_fast.json
     - ``a_read_gate_open`` fails at 47,508 ns.

Every run that a clock gate fault fails stops on the planted assertion. A
shut gate keeps the register's present value, so biquad_sample_clear and
packer_header_clear change no packet, and only their assertions catch them.
They fail only the runs that restart the core or hold the fabric while the
register holds a value other than 0: biquad_sample_clear seven of the twelve
runs, and packer_header_clear six. range_hold_gate_flags fails channel 0's
assertion in limits and channel 3's in nine more runs. In run f_faults,
phase_request_spacing stops config and queue_full on the table wrapper's
``access_spacing``.

The sign-off's bench check at 144 MHz with delay_read_early_unchecked
planted failed 10 of its 12 runs on their packets. Only workload_prec and
reset_handshake passed (run sram_so_fault_b). At 120 MHz the same fault
passes workload_wide in both simulators (runs sram_fault_b_120 and
sram_four_b), because the word is valid 7.4 ns after the read edge, before
the next edge at 8.333 ns. A load at the first edge is correct in timing at
that grade, so no run at 8.333 ns can tell it from the right schedule.

delay_read_early_unchecked is caught by its packets alone. Any other SRAM
read that loads at the first edge fails the same run at 144 MHz, so the
fault's run says something about the delay line only while every other
single-port SRAM read loads at its second edge.

In pce_long a capture at the first edge is wrong in timing at 120 MHz too,
because the 1024x64 needs 8.34 ns from its clock edge to a read flop (pce
specification, Timing budgets). Its wrapper shows no valid word until
8.4 ns after the read edge, so the runs at 8.333 ns see an early load.
``signoff/pce_long.toml`` lists the same three faults, and its faults check
requires each to fail at 8.333 ns: delay_read_early on ``read_capture``,
delay_read_after_write on ``access_spacing``, and
delay_read_early_unchecked on its packets.

Sine table access and the phase step
------------------------------------

The phase unit reads the sine table over two cycles and steps the table
index over two register stages (pce specification, Phase and sine). Four
assertions beside the table and the step run in every testbench run. Each
was seen to fail on a fault planted by a patch in ``tests/faults``, at
6.944 ns (run phase_faults), and the sign-off's faults check plants them
too (run faults_2_1):

.. list-table::
   :header-rows: 1

   * - assertion
     - states
     - planted fault
     - failing run
   * - table_capture
     - the read word's gate is shut in the cycle after every read of the
       table and open in the next
     - the read word loads at the first edge after a read
     - config
   * - request_spacing
     - a configuration access has no sample access in the cycle before or
       after it
     - a request is held back only in the rounding cycle, as in release 2.0
     - queue_full
   * - step_sums_current
     - at every step within a period the registered sums equal the sums of
       the present quotient, remainder and step values
     - the sums load after a step but not after the divider's changes
     - workload_wide
   * - sum_gate_open
     - the sums' gate is open in the cycle after any of their inputs changes
     - the gate opens on the divider's last change only
     - workload_wide

The SRAM wrapper gives the table's output a simulated hold of 2.0 ns and an
access time of 7.4 ns, with the inverted word in between in the two-state
runs. With the capture assertion taken out, the same early load therefore
fails workload_wide at 6.944 ns (packet 2, word 13: expected 0025d364,
seen ffda2c9b). At 8.333 ns it passes config and workload_wide, because the
word is valid 7.4 ns after the read, so at the 120 MHz grade only the
capture assertion catches an early load.

With release 2.0's serving rule, none of the 2,162 table requests of the
config run came within a cycle of a sample's access (counted by a print in a
copy of the unit), and queue_full brought the first at 76,025 ns. The fault
entry for the spacing uses queue_full for that reason. With request_spacing
taken out as well, the table wrapper's own access-spacing assertion fails
queue_full at 74,497 ns.

The mutant check at the default draw caught 28 of 30 over all modules and 18
of 20 in control logic with the phase unit's change and the delay line's
two-cycle read (run phase_mutants). Both survivors take a reset away from a
phase unit flop that the core reset clears through its own logic within a
few edges: ``request_return``, as in release 2.0 (below), and the divider's
``count``, which counts down to 0 within ten edges because no period starts
during a reset. No run that the interface allows shows either, and the reset
check catches both (Mutants, Phase unit resets). The draw took one mutant of
the new logic (``table_wait`` stuck at 1, caught by resets_both) and none in
the step sums.

Biquad schedule and lane clear
------------------------------

Two timing rules of the pipeline (pce specification, Biquad schedule and
Lane pipeline) have checks of their own, and each was seen to fail on a
planted fault.

The assertion crossing_in_time in pce_detector checks in every testbench run
that filtered_valid comes by cycle t + 12 after each frame_take in cycle t,
unless a restart comes in the eleven cycles after it. It looks back with
``$past``, because the simulator takes no cycle range in a sequence. The
biquad loads the crossing at edge t + 11, one edge inside the bound.

A start must clear the ring head for the product of its own sample. No
assertion restates that rule, because the runs compare every sum of every
result. With the clear one product late, the first sum of each lane adds the
start sample's product to the previous period's sum.

Both faults were planted at 6.944 ns with design_fast.json (run
lanes_faults), and the sign-off's faults check plants them too (run
faults_2_1):

.. list-table::
   :header-rows: 1

   * - fault
     - change
     - run
     - fails with
   * - late_crossing
     - result_valid two slots later, so that the crossing loads at edge
       t + 13
     - workload_wide
     - crossing_in_time
   * - late_clear
     - the head's clear taken from a flop one cycle behind head_start
     - workload_wide
     - word 3 of the first result (lane 0's first sum) differs

Both were caught in run lanes_faults. With late_clear, 11 of the 12 runs
fail, all but reset_handshake. With result_valid one slot later instead, so
that the crossing loads at edge t + 12, all 12 runs pass and the assertion
holds (run lanes_one_more), as the bound allows.

Spacing count clear
-------------------

A write of SPACING_COUNT clears the count, since release 1.4 and, from
release 2.0, in the sources themselves. Three checks cover the clear, because
the testbench cannot place the clear's core edge from the ports. The copies
of the RTL named below were copies of release 1.4's patched RTL, which is
release 2.0's RTL but for the revision.

The reference model predicts every read of the count. Its run builder takes
the clear to land 2 to 6 core cycles after the write's word is accepted, one
cycle wider on each side than the interface's bound (pce interface,
Registers), and a frame to be
captured between one core cycle before and three after its FRAME command. A
dropped frame that may fall in a clear's window leaves the count unknown, and
the builder refuses to read it until another clear lands away from every
frame. A SPACING_COUNT write in flight at a fabric reset is allowed only
while the count is 0, where the write changes nothing whether it lands or
not. Both refusals were seen on purpose-built runs: a read after frames on
every core cycle across a clear stopped the builder with ModelError, and a
clear in flight at a fabric reset with the count at 3 stopped it with
Ambiguous.

The testbench keeps a count model of its own. It counts the drops at the
ports from the frames that it drives, takes each clear's window (two to six
core edges) from the SPACING_COUNT words that the link accepts, and lets a
read sample the count at any core edge from two after its command word until
its response arrives. Every read response that holds SPACING_COUNT must lie
between the count with the clear at the first edge of its window and the
count with the clear at the last. A reset that meets a pending read of the
count stops these comparisons for the rest of the run, because its response
can no longer be paired. No run of release 1.4 does that, and every run that
reads the count compares each read. With the decoder's spacing_clear held at
0 in a copy of the patched RTL, this count model failed limits and
resets_fabric, first with "SPACING_COUNT read 12, the drops at the ports give
0 to 0".

The rule that a drop at the clear's edge is counted is seen only inside the
block. config (WIDE) and limits (PREC) post a clear, wait until the link has
taken it, and then present a frame on every core cycle until well past the
clear, so that a dropped frame falls on the clear's edge. The assertions
clear_with_drop and clear_without_drop beside the count check that edge, and
Verilator builds the bench with assertions on. With the clear made to
override the drop in a copy of the patched RTL, both runs stopped on
clear_with_drop. A second clear away from any frame then makes the count
known again.

A proof covers the next state of the count from every present count, which
no simulation reaches. ``make spacing-proof`` copies the capture unit from
rtl/, and SymbiYosys checks it under a small harness
(``tests/spacing/spacing_count_proof.sv``) whose registers start free. The
harness keeps the count, the clear and the drop of the step before, and
asserts the next-state table (pce specification, Spacing count clear) at
every step after a step out
of reset: a clear gives the drop of its cycle (0 or 1), a drop below 0xFFFF
adds one, and otherwise the count holds. The drop is taken at the unit's
ports, as a captured frame that is not accepted. Five cover statements show
that the proof's start reaches each case named in the specification: a clear
with and without a drop at 0 and at 0xFFFF, and a drop at 0xFFFF without a
clear. The proof takes about a second and runs in CI. With
``PROOF_FAULT=1`` the rule applies ``tests/spacing/bad_count.patch`` to the
copy, in which a clear drops the frame of its own cycle, and the proof then
fails on clear_next. The unit's own assertions are left to the simulations,
because the proof's reader takes no concurrent assertion.

test_mode ends by driving the count to 0xFFFF at the ports. With RUN at 0 it
presents a frame on every core cycle until 65,534 frames have been dropped
(71,596 frames and 430,204 stimulus words in all), reads 0xFFFE, reads 0xFFFF
after one more drop and again after eleven more, clears the count from
0xFFFF and counts two drops. The sequence adds about 2 s to the bench in
Verilator and about 600 us of simulated time, which the times under
Testbench runs allow.

Switching record
----------------

The switching run is also recorded switch by switch, once for each grade on
the same layout. The 120 MHz grade's record (Switching run of the 120 MHz
grade, per switch) takes the testbench's run switching at 8.333 ns, and the
144 MHz grade's record (Switching run of the 144 MHz grade, per switch)
takes that grade's run switching_fast at 6.944 ns (Runs of the 144 MHz
grade). A monitor, ``tests/switching/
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
planted packet that never arrives, and on a missing netlist. The switch and
packet counts come from the run's vectors, which must hold at least the
requirement's 20 switches and no reset or test mode after the first release.
The record fails otherwise, as it did on release 1.4's switching run with
its fresh start.

The grade is a parameter of the check and not of the layout.
``CHECK_PERIOD`` (8.333 by default, or 6.944) picks the run, its vectors,
the design description, the bar, the record and the folder of runs and logs
(``build/switching/120`` or ``build/switching/144``), so one final layout is
recorded at both grades without a rebuild. Each record judges the phases at
its grade's shortest phase, half of clk_wide's period rounded to 10 ps:
4.17 ns at 120 MHz and 3.47 ns at 144 MHz. The 4.17 ns is the requirement's
figure and the 120 MHz grade's bar. The 3.47 ns is the 144 MHz grade's own
bar and not the requirement's figure, because every phase of clk_wide at
144 MHz is 3.472 ns, and the record says so in its opening lines
(pce specification, Speed grades). The core period after each switch must be
the grade's.

The timed runs' timing checks decide. Between the timer and the simulator a
generated edit of the SDF (``tests/switching/sdf_edit.py``) gives every SRAM
check the edges and condition of the SRAM's simulation model with the value
the timer wrote, checked against the kit's Liberty table, and sets to 0 the
limits of the synchronizers' first stages and of the scan flops' scan data
pins, which the functional runs leave idle. The first stages are those that
the specification lists (pce specification, Crossings), named in
``tests/switching/sync_first_stages.txt`` and each checked against the
netlist. The simulator turns every other violation into
an unknown, and a timed run fails on any violation after the resets' first
release; the violations before it, while cells leave their unknown start,
are counted and not judged. It was seen to fail with one first stage taken
off the list. A bound checker (``tests/switching/pce_scan_enable_checker.sv``)
asserts that scan_en is 0 whenever test_mode is 0, which is what leaves the
scan data pins idle.

The timed runs drive the inputs as the constraints allow. The timer's
session of each corner also reports the clock arrival at every flop that
smp_* or pkt_* reach, once with the WIDE and once with the PREC constraints,
both at the grade's clk_wide period, and ``tests/switching/drive_points.py``
puts each drive at the middle of its window after the mean of those
arrivals: 65% of the core period for smp_* (5.417 ns at 120 MHz and
4.514 ns at 144 MHz in WIDE, 7.935 ns in PREC) and 4.0 ns for pkt_*. The middle keeps as much margin to the setup end as to
the hold end. The testbench takes the drive points as ``+wide_drive_ns``,
``+prec_drive_ns`` and ``+fabric_drive_ns``. Without them it drives 1 ns
after each clock edge at the pins, as in the runs without delays and the
sign-off's bench. After a mode switch the first drive follows the new
clock's first edge, and the vectors present no frame within 2 us after a
switch. The script fails on a missing report, on one cut short or of
another corner or clk_wide period, on an unparsed arrival and on a drive
outside its window.

The record reads the simulator's timing-check report in steps of 100 fs,
the precision of the timed runs. Up to release 1.3 it read them as
picoseconds, which printed times, limits and shortfalls ten times too large
and judged every violation after the first 41 ns rather than after the
release; no judged run had a violation after 41 ns, so the earlier records
stand.

For release 1.4, ``make eco-switching`` ran the record on the changed
layout with the patched testbench and the patched copy's design
description. Its vectors were release 1.3's part of the patched switching
run, 20 switches and 31 packets, with ID as the change read it, cut from the
regenerated vectors by a script that first checked that the part was the
base's run word for word. The whole patched run had 23 switches, and its
clear sequences put frames on consecutive core cycles. The testbench drove
them 1 ns after the pin's clock edge, ahead of the capture flops' clock, so
in the slow timed run the capture flops' setup checks failed on the new
frame (52 violations, each short by 18 to 110 ps, run switching_5a).

Release 2.0 moves those sequences into the limits run.
``make switching-drive-check`` runs a testbench run (``limits`` unless
SWITCHING_DRIVE_TEST names another, with the vectors of ``tb/vectors``) at
the slow corner and the grade's period with the record's SDF and timing
checks, once at the drive points and once with the 1 ns drive, and counts
the violations after the first release and those at the capture flops. It
fails unless the run at the drive points passes with none. Its runs go to
the grade's folder under ``build/switching``.

The phases of each window are compared at 10 ps. The simulator keeps whole
picoseconds, so a phase of 4.165 ns reads 4.16 ns: with clk_wide 4.166 ns
high and 4.167 ns low, the entry may lengthen the high phase by 0 or 1 ps
and no more. ``scripts/timing/entry_duty.py`` gives the same sums from the
SDF before any simulation, stage by stage (runs duty_1 to duty_8).

Clock-switch check
------------------

``tests/clock/run_clock_check.py`` runs its own bench
(``tests/clock/pce_clock_tb.sv``) on the RTL or a netlist without delays,
three seeds: 20 switches at random spacing of 1 to 2 us from random clock
phases, then test mode entered as the specification asks (pce
specification, Glitch-free mux). ``--period``
gives clk_wide's period of the grade (8.333 by default, or 6.944), which the
bench splits into whole picoseconds as the testbench does: 4.166 ns high and
4.167 ns low at 120 MHz, 3.472 ns high and low at 144 MHz. It measures every
phase at the mux output and the tree root and fails on a phase under the
grade's bar (4.17 or 3.47 ns), on a phase shorter than clk_prec's that is
not a whole clk_wide phase (a gate that cut a pulse), on a wrong core period
after a switch, and, in test mode, on either tree root out of phase with
scan_clk. Each grade's logs go to ``build/bench/clock/120`` or
``build/bench/clock/144``. ``make signoff`` runs it on the final netlist at
both grades. It was seen to fail on the two entry mutants that the bench
lets survive (below).

Power-up check
--------------

Both resets, held low together for 400 ns with every clock running, must
leave the block in a defined state from any power-up state (pce interface,
Resets). ``make power-up-check`` tests this from random start states and
fails on any assertion that fires after the release. Its testbench,
``tests/power_up/pce_power_up_tb.sv``, holds rst_core_n and rst_fab_n low
from time 0 with clk_wide, clk_prec, clk_fab and scan_clk running. It
releases both at 405 ns, 400 ns after the last clock's first edge, and then
leaves both links idle for 5 us, with mode_prec, test_mode and smp_valid at
0. The simulator runs pce in two states from a start drawn from a seed, so
every register, memory word and SRAM output starts from a random value. The
bench itself runs in four states (``make sim-start``, see
``tools/README.rst``).

The bench checks these points:

- At time 0 the queue SRAM's port B output (``u_queue.memory_read_data``)
  and the register ``u_queue.fab_queue_data`` are known and differ. A run
  that starts with them equal cannot show a fault of the queue's read gate.
- At every clk_fab edge from 50 ns on, pkt_tx_valid and smp_range are 0,
  because with RUN at 0 and no read or frame no packet may leave.
- pkt_rx_ready is 0 at those edges until the release, and 1 at the end.

The runner, ``tests/power_up/run_power_up_check.py``, runs seeds 1 to 16 at
the clk_wide period of ``--period`` with the design description of
``--design``. It reads the simulator's error reports and sorts each failed
assertion by the release time that the bench prints. A run passes when its
last line is POWER-UP PASS, no assertion fails at or after the release, and
the simulator reports nothing else. Assertions that fail before the release
are listed but not judged, because the registers hold their drawn values
until the resets act. The check also fails unless at least one start still
has the read data and the register apart at the release. A clk_fab edge
before the fabric reset holds the queue can fetch a word and load the
register, and that happens at 13 of the 16 seeds. Seeds 9, 10 and 12 keep
them apart.

``make power-up-check`` runs the check at each grade's period (8.333 and
6.944 ns, or 8.333 ns alone with ``PCE_VARIANT=long``) and then the bad
inputs of ``tests/power_up/faults.toml``, each of which must fail with its
expected text. It takes about 40 s and is part of ``make ci``.

.. list-table::
   :header-rows: 1

   * - bad input
     - change
     - expected failure
   * - ``read_gate_on_difference.patch``
     - The queue's read gate assertion in the form that requires a fetch
       whenever the read data and the register differ.
     - ``u_queue.a_read_gate_open`` fails after the release at seeds 9, 10
       and 12.
   * - a start of zeros
     - The read data and the register start equal.
     - The bench fails at time 0.
   * - seeds 1 to 8 alone
     - No start keeps the read data and the register apart through the
       resets.
     - The runner fails on the release states.

The check passes at both periods and for pce_long, and each bad input
fails with its expected text (runs power_up_3 and power_up_long_3).
The assertions that fail before the release do so at the first edges of
their clock, by 16.968 ns at 8.333 ns and by 14.188 ns at 6.944 ns.

Checks at both grades
---------------------

Release 2.1 builds one layout and signs it off at both grades. The project's
own checks that depend on clk_wide take the grade as the make variable
``CHECK_PERIOD`` (8.333 by default, or 6.944), pass that period to every
tool session that reads the constraints, and write each grade's results
apart, so that the same final files are judged at both grades without a
rebuild. Any other value stops make.

.. list-table::
   :header-rows: 1

   * - check
     - 120 MHz grade (8.333 ns)
     - 144 MHz grade (6.944 ns)
   * - switching record
     - run switching, bar 4.17 ns
     - run switching_fast, bar 3.47 ns
   * - drive check
     - limits, smp_* window 5.417 ns in WIDE, ``build/switching/120``
     - limits, smp_* window 4.514 ns in WIDE, ``build/switching/144``
   * - clock-switch check
     - clk_wide 4.166 / 4.167 ns, bar 4.17 ns
     - clk_wide 3.472 / 3.472 ns, bar 3.47 ns
   * - hand-off
     - ``build/pce/handoff/120``
     - ``build/pce/handoff/144``
   * - own checks
     - ``build/own_checks/120``
     - ``build/own_checks/144``

``make signoff`` runs the own checks and the clock-switch check at both
grades. The hand-off's SDC files carry clk_wide at the grade's period, and
its timing check fails when any of them holds another period. The own
checks read the grade's chain description and constraints. Their own bars
(clock tree insertion and skew, the scan shift, unknowns after reset and the
layout rules) do not depend on the grade.

On release 2.0's layout, the switching record and the clock-switch check
failed at 144 MHz on a bar of 3.48 ns, above the measured 3.472 ns (runs
gradechk_sw144_bar and gradechk_clock_144_bar), and the record failed there
on the requirement's 4.17 ns in every window (run gradechk_sw144_req). The
drive points failed on an arrival report timed at the other grade's period
(run gradechk_drive_period), and the hand-off's timing check failed on the
144 MHz folder read at 8.333 ns, once for each of its 12 SDC files (run
gradechk_handoff_period).

pce_long is offered at 120 MHz alone, so its checks are those of the
120 MHz column, run on its own layout with ``PCE_VARIANT=long``, and any
other ``CHECK_PERIOD`` stops make. ``make signoff PCE_VARIANT=long`` (also
``make signoff-long``) signs off pce_long's final layout with
``signoff/pce_long.toml``, compares the feed points that the layout writes
with ``signoff/pce_long_power.toml``, and runs the own checks (into
``build/own_checks_long/120``) and the clock-switch check at 8.333 ns.
``make switching-record PCE_VARIANT=long`` takes the switching run from
pce_long's vectors with ``design_long.json`` and writes a record of its own,
with its runs and logs in ``build/switching/long``. Its hand-off folder is
``build/pce_long/handoff/120``. ``signoff/pce_long_power.toml`` holds the
feed points that pce_long's final layout writes. Release 2.2's record gives
the results of each check on pce_long's layout (runs signoff_long_1,
own_long_1, clock_long_1, switching_long_1, drive_long_1 and
handoff_long_1).

Revision check
--------------

``make revision-check`` reads ID through the configuration link on a
gate-level netlist and compares the word with the value that you expect. Its
bench, ``tests/revision/pce_revision_tb.sv``, is written from the interface
(pce interface, Configuration link and Registers). It runs the three functional clocks in WIDE, holds both resets for
500 ns, waits for pkt_rx_ready, sends a read of one word at address 0
(command 0x20000000 with pkt_rx_last), and takes the read response from the
result link. The netlist runs from an all-X start with the kit's cell and
SRAM models, in four states and without specify blocks. The check fails
unless the response is header 0x20030000, the ID word and trailer
0x00000000, with the ID word equal to the expected value. It also fails on a
missing response, on a netlist without the revision cells, and on a run that
ends in any other way.

By default the check copies the synthesized netlist with bit 0 moved to the
other cell of its pair, as a metal change would, and expects 0x50434521,
release 2.1's base with bit 0 set. These make variables select another
case:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - meaning
   * - REVISION_NETLIST
     - ``build/pce/synth/pce.v``
     - the netlist under test, such as ``build/pce/final/pce.v``
   * - REVISION_FLIP
     - 0
     - the revision bits whose net moves to the other cell of their pair;
       empty for the netlist as it stands
   * - REVISION_EXPECT
     - 0x50434521
     - the ID value that the read must return

A metal change that raises the revision from 0x20 to 0x23 moves bits 0 and
1, for example:

.. code-block:: sh

   make revision-check REVISION_FLIP="0 1" REVISION_EXPECT=0x50434523

In pce_long's base bit 0 is joined to its high cell, so the default case
does not apply to it. You check pce_long's netlist as it stands with:

.. code-block:: sh

   make revision-check PCE_VARIANT=long REVISION_FLIP= REVISION_EXPECT=0x50434C01

On pce_long's synthesized netlist the check read (run revision_long_2_2):

.. list-table::
   :header-rows: 1

   * - netlist
     - expected
     - read
     - result
   * - as it stands
     - 0x50434C01
     - 0x50434C01
     - pass
   * - copy with bit 0 moved
     - 0x50434C01
     - 0x50434C00
     - fail, as it must
   * - copy with bit 0 moved
     - 0x50434C00
     - 0x50434C00
     - pass

In release 2.1 the check read, on the synthesized netlist of commit 207e86e
(run revision_6):

.. list-table::
   :header-rows: 1

   * - netlist
     - expected
     - read
     - result
   * - copy with bit 0 moved
     - 0x50434521
     - 0x50434521
     - pass
   * - as it stands
     - 0x50434520
     - 0x50434520
     - pass
   * - as it stands
     - 0x50434510
     - 0x50434520
     - fail, as it must

In release 2.0 the check read, on the synthesized netlist of commit 125af08
(run revision_4):

.. list-table::
   :header-rows: 1

   * - netlist
     - expected
     - read
     - result
   * - copy with bit 0 moved
     - 0x50434511
     - 0x50434511
     - pass
   * - as it stands
     - 0x50434510
     - 0x50434510
     - pass
   * - as it stands
     - 0x50434502
     - 0x50434510
     - fail, as it must

Release 1.3's checks on the synthesized netlist of commit b6adc30 (run
revision_1) each took about a second:

.. list-table::
   :header-rows: 1

   * - netlist
     - expected
     - read
     - result
   * - copy with bit 0 moved
     - 0x50434500
     - 0x50434500
     - pass
   * - as it stands
     - 0x50434500
     - 0x50434501
     - fail, as it must
   * - as it stands
     - 0x50434501
     - 0x50434501
     - pass
   * - copy with bits 0 and 1 moved
     - 0x50434502
     - 0x50434502
     - pass

On the netlist of release 1.2, whose read mux holds the ID as a constant, the
check fails before the simulation because it finds no revision cell to move.
The equivalence check found the copy with bit 0 moved not equivalent to the
RTL (exit code 1), so it compares the cells too. The check has not run on a
routed netlist yet, because the layout has not been built from this netlist
and does not yet place the pairs or draw their pads.

Mutants
-------

The sign-off's mutant check passes its bars with its default draw, in run
signoff_4 at 27 of 30 over all modules and 18 of 20 in control logic. Five
mutants survive the bench:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test at the ports shows it
   * - the phase unit's table-access return flag (request_return) loses its
       reset
     - a reset of 400 ns with the clock running holds the access request at
       0, so the flag clears at the first edge of the reset
   * - the middle delay SRAM's enable stuck at 1
     - the SRAM also reads in idle cycles, but the read flops load only on
       the strobe after the frame's own read, so only power changes
   * - a bit of channel 1's range hold decrement inverted
     - no locked run flags channel 1; the run range_hold catches it, but a
       release counts the locked testbench alone
   * - the PREC enable latch of the clock entry opens while clk_prec is
       high
     - it cuts PREC phases at a switch; the bench judges results at the
       ports, and none of them changed. The clock-switch
       check fails on it (a phase that is not a whole source phase).
   * - scan_clk inverted into the fabric tree's mux
     - in test mode the fabric tree then runs on the falling edge of a 40 ns
       scan_clk, which the bench's link timing tolerates. The clock-switch
       check fails on it (fabric tree root out of phase with scan_clk).

With other draws (``--seed``) the bars held at seeds 2 and 3 and missed the
first bar at seed 1 (24 of 30), as release 1.1's RTL does at that seed (22
of 30); the record of release 1.2 (run release_1_2) has the table. A gate's enable stuck open
on the SRAM read flops changes nothing at the ports either, since the SRAMs
hold their output; no draw has picked it at a release so far.

A third mutant, the start flag of the last lane stage stuck at 1 in the
drain's trigger, is proved equivalent by the check, because a report bit is
always accompanied by its start bit through the same registers.

With the revision wrapper in the RTL (commit d91de6f) the check ran again as
at a release, with the locked testbench alone, on the default draw and seeds
1 to 3. The sign-off does not take ``--release`` together with ``--only``, so
these runs read a copy of the sign-off configuration without the
``[[extra_bench]]`` runs. Every draw caught as many mutants as on the RTL of
release 1.2, the default draw with the same five survivors as above, and no
draw picked a mutant in pce_revision or in the ID case of the read.

.. list-table::
   :header-rows: 1

   * - draw
     - run
     - all modules (bar 85%)
     - control logic (bar 70%)
     - release 1.2's RTL
   * - default
     - mutants_default
     - 27 of 30, 90%
     - 18 of 20, 90%
     - 27 of 30, 18 of 20
   * - seed 1
     - mutants_1
     - 24 of 30, 80%: misses the bar
     - 17 of 20, 85%
     - 24 of 30, 17 of 20
   * - seed 2
     - mutants_2
     - 27 of 30, 90%
     - 19 of 20, 95%
     - 27 of 30, 19 of 20
   * - seed 3
     - mutants_3
     - 28 of 30, 93%
     - 17 of 20, 85%
     - 28 of 30, 17 of 20

Release 1.4
~~~~~~~~~~~

The sign-off of release 1.4 counts the twelve runs alone, with the clock gate
runs appended to them. Its function checks were run on the patched copy with
a configuration equal to ``signoff/pce.toml`` less its ``[[extra_bench]]``
entry, started from the copy's root, because the sign-off takes every path
relative to the folder that it runs from. The design description's paths then
lead into the patched sources, and the bench reads the regenerated vectors.

With the clear's sequences and the clock gate runs appended, seed 1 still
missed the first bar at 24 of 30 (run final_1). Three of its survivors
(mutants 0, 20 and 92) and one of seed 2 (mutant 2) had a test at the ports,
so config, queue_full and limits gained the RANGE_HOLD read-back, the long
run of periods with the filled queue, and the threshold samples of the runs
table above. The read-back, the filled queue and the threshold samples were
each first seen to fail on a hand-made copy of their fault: RANGE_HOLD's read
bit 12 held at 0, bit 2 of the synchronized queue read pointer held at 0 (the
run hangs), and HYST_HIGH's bit 3 held at 0. Mutant 92 holds bit 6 of the
sequence number at 0, which every result header after sequence number 63
shows. With the final patches every draw meets both bars:

.. list-table::
   :header-rows: 1

   * - draw
     - run
     - all modules (bar 85%)
     - control logic (bar 70%)
     - before the last tests
   * - default
     - final2_default
     - 27 of 30, 90%
     - 19 of 20, 95%
     - 27 of 30, 19 of 20
   * - seed 1
     - final2_1
     - 26 of 30, 87%
     - 19 of 20, 95%
     - 24 of 30, 18 of 20
   * - seed 2
     - final2_2
     - 28 of 30, 93%
     - 19 of 20, 95%
     - 27 of 30, 19 of 20
   * - seed 3
     - final2_3
     - 28 of 30, 93%
     - 17 of 20, 85%
     - 28 of 30, 17 of 20

In the final runs mutants 0 and 92 are caught by config and queue_full, 20
hangs queue_full, and 2 is caught by limits. No draw picked a mutant in the
clear's own logic or in the revision. The remaining survivors are listed
below. The clock entry's mutants leave the results at the ports as they are,
and the clock-switch check, which measures the clock phases, was not run on
them.

.. list-table::
   :header-rows: 1

   * - mutant (draw)
     - change
     - why no test at the ports shows it
   * - 14 (default)
     - the middle delay SRAM's enable stuck at 1
     - as in release 1.3 (above)
   * - 111 (default), 96 (seed 2)
     - the phase unit's request_return, or sine_done, loses its reset
     - a reset of 400 ns with the clock running clears the flag at the first
       edge, as for request_return above
   * - 23, 30 (default), 25 (seed 2)
     - the PREC enable latch's gate inverted, and scan_clk inverted into the
       fabric and core test muxes
     - as in release 1.3 (above); they change clock phases or test mode
       alone
   * - 16 (seed 1), 23 (seed 3)
     - the WIDE synchronizer's first stage on the falling edge
     - the switch's handshake moves by half a cycle, and every result stays
       the same
   * - 24 (seed 1), 27 (seed 3), 108 (seed 3)
     - the clock entry's reset never asserted, or asserted during a core
       reset alone
     - the entry differs only across a reset in PREC. A run with a core
       reset in PREC and frames flagged from five core cycles after the
       release passed on mutant 108, so it was not kept
   * - 7 (seed 1)
     - bit 18 of the reported period length stuck at 0
     - a period of 2^18 samples lasts 26 ms of simulated time in WIDE
   * - 15 (seed 1)
     - bit 0 of the read length inverted in the bound of the high words
     - the high words of a read response sit at odd positions, so the bound
       moves only across even positions and no response changes; the proof
       did not decide in its time
   * - 95 (seed 1)
     - the retire's header registers load in every cycle
     - by reasoning, not traced: the values that they follow change only
       at the next report or restart, after the header has been written
   * - 9 (seed 2)
     - the packer waits for pkt_tx_ready before it shows a packet
     - the words and their order stay the same, and the interface does not
       require pkt_tx_valid to rise while pkt_tx_ready is 0
   * - 94 (seed 3)
     - the capture flag loses its reset
     - it follows smp_valid at every edge, and frames during a reset and just
       after it may or may not be taken
   * - 110 (seed 3)
     - the core hold's first stage into the fabric stuck at 1
     - the fabric then clears its halves of the queue and the handshake
       without waiting for the core's hold; why no reset run shows it was
       not traced

Release 2.0
~~~~~~~~~~~

Release 2.0's sources hold the clear and the appended sequences, with the
switching run's appended part moved to the end of limits. The release run
counts the twelve runs alone, and the seeds ran with a copy of the
configuration without its ``[[extra_bench]]`` entry, as the release does
(runs signoff_7, release_2_0 and mutants_2_0). Every draw meets both bars:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - survivors
   * - default
     - 27 of 30
     - 19 of 20
     - 14, 23, 30 and 111
   * - seed 1
     - 26 of 30
     - 19 of 20
     - 7, 15, 16, 24 and 95
   * - seed 2
     - 28 of 30
     - 19 of 20
     - 9, 25 and 96
   * - seed 3
     - 28 of 30
     - 17 of 20
     - 23, 27, 94, 108 and 110

Release 2.1's lanes and biquad
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the lanes' three-stage multiplier, the accumulate from flops and the
biquad's carry-save schedule (commit 3e3b0b0), the default draw catches 27
of 30 and 19 of 20, as on release 2.0 (run lanes_mut). The draw moved with
the new text. The survivors are 14 (the middle delay SRAM's enable), 24 and
31 (the PREC enable latch's gate, and scan_clk into the fabric tree's mux,
release 2.0's 23 and 30) and 109 (the phase unit's request_return, release
2.0's 111). The 12 mutants drawn in the lanes, the multiplier, the retire
unit and the detector were all caught.

Phase unit resets
~~~~~~~~~~~~~~~~~

With the phase unit's two-cycle table read the default draw catches 28 of
30 and 18 of 20 (run int_mut_pce). Its two control survivors each take the
asynchronous reset away from a flop of the phase unit:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run at the ports shows it
   * - 104
     - ``u_phase.u_divider.count`` is never reset
     - no period starts during a core reset, so the count keeps counting
       down and is 0 within ten core edges
   * - 110
     - ``u_phase.request_return`` is never reset
     - it copies ``request_wait``, which the reset holds at 0, so it is 0
       after the first core edge of the reset

A core reset lasts at least 400 ns with the clocks running, so both flops
hold their reset value well before the release and every result stays the
same. A shorter reset shows nothing at the ports either: the first step
after any core reset is a period start, which reloads the divider, and the
table word is loaded again before any use. ``make reset-check`` therefore
checks the registers themselves. Its
testbench, ``tests/reset/pce_reset_tb.sv``, drives pce's ports in WIDE. It
loads the sine table, commits a bank with the pass-through filter and a
crossing every 20 frames, so that the divider runs at every period start,
and keeps reading and rewriting 32 table words at a time. It reads the
phase unit's registers by hierarchical reference and asserts rst_core_n
2 ns after a core edge as soon as the unit reaches a target state. There
are 27 targets, one reset each: the divider's count at each value from 10
to 1, each flag of the unit at 1, and a divider run with a table request in
flight. At every reset, each register that the unit and its divider reset
must hold its reset value of 0 at three points: 0.5 ns after the assertion,
0.5 ns after every clk_wide edge of the reset, and when the synchronizer
releases ``core_rst_n``. The reset lasts 401 to 423 ns.

The check fails when a register differs from its reset value, when a target
is not reached within 40 us, or when a register was never away from its
reset value at an assertion, so that its reset was not exercised. The
runner, ``tests/reset/run_reset_check.py``, takes the list of reset
registers from the RTL's asynchronous reset branches and fails when the
testbench checks another list or when the RTL shows none. It also fails on
a failed build and on a run whose last line is not RESET PASS. With
``--patch`` it runs a patched copy of ``rtl/``, and with ``--faults`` every
patch of ``tests/reset/faults.toml``, each of which must fail with its
expected message. Each patch removes only the asynchronous reset of one
flop and keeps its next-state logic, as the mutant does.

.. list-table:: make reset-check at 8.333 ns (runs reset_check and reset_faults)
   :header-rows: 1

   * - RTL
     - result
   * - as committed
     - RESET PASS, 27 resets and 1406 register checks
   * - mutant 104 (``count_never_reset.patch``)
     - RESET FAIL at 20 of the 27 resets, first ``u_phase.u_divider.count
       is 10 at the assertion``
   * - mutant 110 (``request_return_never_reset.patch``)
     - RESET FAIL at the 6 resets that came while the flag was 1,
       ``u_phase.request_return is 1 at the assertion``

The four-state simulator gives the same three results (runs reset_check_4s
and reset_faults_4s). You run that with ``make reset-check
RESET_FLAGS=--four-state``. ``make reset-check`` runs at 8.333 ns and then
at 6.944 ns, where the same 27 targets are reached and the unpatched RTL
passes with 1,672 register checks, and both patches fail again (run
reset_check_2_1). It is part of ``make ci``.

The sign-off's mutant check runs the testbench's runs at the ports, and a
bench that reads registers inside the design cannot be one of them. It
therefore still lists mutants 104 and 110 as survivors and catches 28 of 30
and 18 of 20 (run reset_mutants). Its proof of each mutant ends undecided
(run signoff_8).
