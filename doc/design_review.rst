pce design review
=================

The plan was reviewed before design work by reading the requirements and the
plan alone, and once more later. Each finding has a failing case, worked
through the plan step by step. The plan was then fixed. The table keeps the
result and names the test or run that covers each fix. Findings R1 to R14 come
from the first review, and S1 to S6 from the second. Findings T1 to T7 come
from a reading of release 1.0's constraints and records, and from the mutant
check of the clock entry that replaced 1.0's. Findings P1 to P5 come from a
reading of the power-recovery plan of release 1.2, for ordinary operation,
limits, resets, mode changes and the budgets. Findings E1 to E5 come from a
reading of the plan of release 1.3, which readies the block for changes in
metal and via layers only. Findings F1 to F4 come from a reading of the plan
of release 1.4, the first such change, with the project's sources and
records. Findings G1 to G5 come from a reading of the plan of release 2.0,
which takes that change into the sources and lays out a new base, with the
project's sources and records. Findings H1 and H2 come from a reading of the
plan of release 2.1, which adds a 144 MHz grade on one new layout, with the
sign-off's rules and release 2.0's records. Findings H3 to H7 come from a
reading of the plan that follows release 2.1's timing trial at 144 MHz.
Findings J1 to J4 come from a reading of the plan of release 2.2, the
long-delay derivative pce_long, with release 2.1's runs and the sign-off's
rules.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The queue's write pointer was published only at packet ends, so it
       jumped 40 entries at once and changed four Gray bits. The fabric could
       sample a mix, read unwritten words and leave both sides counting more
       than 256 entries.
     - Gray pointers move one entry per write or read. The drop decision is
       made before the first write, and the packer starts a packet once the
       synchronized pointer covers its length.
     - An assertion in the queue that each Gray pointer changes at most one
       bit per cycle of its clock, in every testbench run; the clock phases
       are drawn at random in every run.
   * - R2
     - high
     - The configuration toggles were reset on one side only. After one write
       both toggles are 1, a fabric reset drops the request to 0, and the core
       takes it as a new request and writes 0 to address 0. A core reset alone
       replays the last write or sends an unrequested response.
     - Either reset clears both ends of the handshake, each side
       synchronously and only while it sees the other side hold. A request in
       flight at a reset is dropped.
     - Run reset_handshake: each reset alone at many points of a write and a
       read, then a read-back of every register and a check that no response
       arrives that was not asked for.
   * - R3
     - high
     - With 30 of 80 words sent, a fabric reset also resets the packer, so
       pkt_tx_valid falls and the promised padding never happens. Finishing
       instead would take unbounded time under a stalled link.
     - Padding applies only to a core reset alone. A fabric reset cuts the
       packet, and the integration notes say that the fabric's bridge shares
       rst_fab_n.
     - Runs resets_core and resets_fabric, with the link free and stalled;
       the testbench's link monitor checks the framing.
   * - R4
     - medium
     - The minimum period covered only the drain, but a packet needs 8 WIDE
       frames of link time, so 3 of every 8 packets were dropped at a 5-frame
       period. A 512-word read-back held the link for about 40 us.
     - Reads return at most 32 words, written into the queue by the core. The
       minimum period covers one result packet and one read response, 12 WIDE
       frames and 3 PREC frames.
     - Run queue_full: a sustained run at the minimum period with a read-back
       in progress loses no packet.
   * - R5
     - medium
     - With no maximum period, a DC sync channel never crosses and the sums
       wrap with no packet sent.
     - A per-mode MAX_PERIOD of at most 2^21 − 1 samples closes the period
       with a timeout flag.
     - Run limits (a DC sync channel reaches the timeout), and a model test of
       full-scale sums at the maximum length.
   * - R6
     - medium
     - Every lane had nine accumulators, so three lanes held 27 of 36 sums and
       five built 9 unused ones.
     - The schedule table sets each lane's accumulator count, always 36 in
       all.
     - The testbench at the chosen LANES, and a synthesis of the other two
       values that counts 36 accumulators.
   * - R7
     - medium
     - The core read the mode from the clock entry's synchronizers, clocked
       from the pins about 2 ns ahead of the tree, which gave a hold miss of
       about 0.8 ns at the fast corner.
     - The mux state is synchronized again with two flops on the core tree.
       Insertion and skew are measured at the tree's sinks only.
     - The crossings check lists this crossing; the skew script names the
       flops it leaves out.
   * - R8
     - medium
     - Eight chains, each within one tree and within 15% of each other,
       cannot be met with a fabric tree of a few hundred flops.
     - One chain runs from the fabric tree into the core tree through a
       lockup latch.
     - The scan shift simulation through every chain, and the floorplan and
       scan check in CI.
   * - R9
     - medium
     - A table scaled by 32767 against products divided by 2^15 made every
       DFT term 31.9 ppm low, and the index had no tie rule although ties are
       common.
     - Table scaled by 32768 and clipped to 32767; index rounded half to
       even.
     - Model tests of the sine entries (clipped ones too) and of index and
       product ties; run workload_prec with a period of 1024 samples.
   * - R10
     - medium
     - D set to the group delay started accumulation 2 to 3 samples after the
       crossing, and the detector's own latency was left out.
     - D is the filter's phase delay at the nominal fundamental plus the
       detector's latency, computed by the model.
     - Every run compares the sums with the model, which starts each period
       on the crossing sample.
   * - R11
     - medium
     - Writing the running bank moved the read address and ran the biquad on
       mixed coefficients, with no mark in the packet.
     - Banks are written through shadows and applied by COMMIT, which
       restarts and marks the discontinuity.
     - Run config: a retune of the running bank during measurement.
   * - R12
     - medium
     - A switch just after a boundary with a small D let the restarted
       detector's first boundary overwrite retire registers still being
       drained.
     - The first boundary after a restart clears without retiring.
     - Run switching: a switch just after a boundary with a small D.
   * - R13
     - medium
     - clk_wide's own phases are 4.1667 ns, so a pulse check against 4.17 ns
       at 1 ps fails on ordinary pulses, and the point of measurement was
       unstated.
     - Phases are measured at the glitch-free mux output and at the tree
       root, rounded to 10 ps, against 4.17 ns.
     - The clock-switch check, on the RTL and on the final netlist.
   * - R14
     - medium
     - The SRAM read budget was 1.34 ns, but with the kit's 6.50 ns at a real
       slew and 0.31 ns of setup it is 0.94 ns. SRAM inputs need about 1.0 ns
       of hold.
     - Budget table corrected, read flops at the pins, about 700 hold cells
       budgeted.
     - Placed and routed timing reports of the SRAM paths, in runs/.
   * - S1
     - high
     - A fabric reset during a drain reset both queue pointers while retire
       went on writing the rest of the packet, so the packer took an
       accumulator word as a header and could stall the link for good.
     - When the core sees the fabric hold, retire abandons the packet and
       counts it lost; writing resumes only with a later header.
     - Run fabric_reset_drain.
   * - S2
     - medium
     - After a timeout, the first crossing closed a partial period that began
       at the timeout, and the next period's DFT used it as reference length,
       both without a flag.
     - A period that starts after a timeout and ends at a crossing is cleared
       without a report; the next period uses NOMINAL and carries the
       discontinuity flag. Consecutive timeouts are still reported.
     - Run limits, and model tests of the period rules.
   * - S3
     - medium
     - In scan capture both trees run on scan_clk, and core-to-fabric paths
       were timed in no mode, so a good die could fail capture.
     - A fourth mode, CAPTURE (test_mode 1, scan_en 0), in the constraints
       and the sign-off, with the core-fabric paths timed.
     - Sign-off timing in CAPTURE.
   * - S4
     - medium
     - A restart in the nine cycles of a boundary sample split its slots
       between retire and clear, mixing two periods in one packet.
     - The start and report bits travel with each sample through all slots,
       and a restart acts on later samples only.
     - Run switching: a switch inside a boundary sample.
   * - S5
     - medium
     - An asynchronous fabric reset cleared the core end of the handshake
       inside the SRAM's hold window, which could damage a table word, and a
       core reset cleared the read pointer under a running packer.
     - Crossing flops are cleared synchronously from registered hold
       signals, and payload flops have no reset.
     - Runs reset_handshake and resets_* with a read-back of the table and
       registers.
   * - S6
     - medium
     - A core reset inside a configuration packet let the rest of the packet
       write later registers and commit a half-cleared bank.
     - After a core reset the parser discards the rest of the packet up to
       pkt_rx_last.
     - Run reset_handshake: a core reset inside a packet that ends with a
       COMMIT.
   * - T1
     - high
     - With the routed layout's delays the tree root's low phase was 4.095 ns
       at the slow corner and 4.139 ns at the fast one, in every window of the
       switching run: the clock gate, OR and mux of the 1.0 entry rise and
       fall at different speeds, about 70 ps in all at the slow corner.
     - The entry is four NAND2 stages of one cell from each pin to the tree,
       enables through latches open while their source is low, taps and a
       fixed root buffer, fixed in rows above the clock pins; the wires behind
       two stages set each pair's balance (the specification's Glitch-free
       mux, with its duty-cycle budget).
     - The switching record's timed runs at slow and fast, and the attempts
       in runs/duty_*.rst.
   * - T2
     - medium
     - In WIDE the timer warned that 8,495 register pins had several clocks.
       Its check traces clocks through cells whatever the case values, so no
       constant alone could clear it, and the 1.0 entry's case value on a
       clock gate's enable stopped at the gate's latch.
     - Each functional mode holds the other gate's enable at 0 on a NAND2 pin
       and disables the clock arcs that its constants stop; the test modes
       disable the functional clocks' arcs. The same endpoints as in 1.0 are
       matched by every exception.
     - make clocks-per-mode on the synthesized and the final netlist (0 pins
       in every mode), the chip-side check, and runs/clocks_1.rst.
   * - T3
     - medium
     - The timed runs reported and did not act on 1,094 timing-check
       violations at slow and 75,091 at fast; 74,785 were SRAM holds against
       the models' own 1.000 ns limit, because the SDF's conditional checks
       did not match the models.
     - The record's SDF edit gives every SRAM check the model's edges and
       condition with the timer's value; violations become unknowns except at
       the listed synchronizer first stages, and a violation after the
       resets' release fails the run.
     - The switching record's timed runs, which fail on one violation after
       release (seen with one first stage taken off the list).
   * - T4
     - low
     - A setup violation on u_config.u_response.data_words was unexplained.
     - It is the scan data pin of a scan flop, checked by the kit's model
       whatever the scan enable; the data comes from the fabric through the
       chain's lockup latch. scan_en is 0 in the functional modes, so the flop
       takes its functional input; no design change.
     - The scan-enable checker bound in the switching record's runs.
   * - T5
     - medium
     - At the same parasitics the chip-side timing read up to 0.089 ns more
       port slack than the block's own, because the plain SDC counted port
       delays from the mean clock arrival.
     - Each port delay counts from the reference register's late or early
       arrival, as the block's timer does, 5 ps toward the tighter check.
     - make handoff, which fails if any port group reads more slack
       chip-side and plants the mean-arrival numbers as a fault.
   * - T6
     - medium
     - No mode timed scan_en, so the tester had no figure for its settling
       before and after the capture pulse.
     - SHIFT leaves scan_en free and times both its edges on scan_clk to
       every scan enable and clock gate test enable.
     - The sign-off's timing in SHIFT and the hand-off's scan enable figures
       (doc/integration.rst, Scan).
   * - T7
     - medium
     - Two mutants of the new entry survived the bench, which judges results
       at the ports: the PREC enable latch open while clk_prec is high, which
       cuts PREC phases at a switch, and scan_clk inverted into the fabric
       tree's mux.
     - The clock check asks for whole source phases and, in test mode, both
       tree roots in phase with scan_clk.
     - tests/clock, seen to fail on both mutants.
   * - P1
     - high
     - The sine table's read flops, gated on the per-sample read, get no edge
       on a configuration read of the table, which lands in the same flops:
       the response carries the last sample's word, or the reset value with
       RUN at 0.
     - Every gate's enable is every condition under which the 1.1 RTL
       changes the register. The table word's gate opens on the strobe after
       either read (table_return or request_return), with an assertion
       beside it.
     - The locked testbench's config run, with the assertion, which fires
       when request_return is left out. Run sine_readback reads back all 512
       words with RUN at 0 and during a WIDE workload against the model, and
       was seen to fail on the fault.
   * - P2
     - high
     - Enables of "once a frame" or "on write" drop synchronous clears: after
       a WIDE to PREC switch the biquad and detector keep the WIDE state, and
       under rst_fab_n alone the queue's write pointer misses its clear
       during the hold.
     - Restart, RUN and hold clears are part of every enable. Registers
       cleared by the other domain's hold, crossing and synchronizer flops
       stay ungated. An assertion beside each gate.
     - The locked switching, resets and config runs with the assertions (the
       biquad's fires when restart is left out). Runs commit_running (the
       running bank committed in mid-period) and restart_state (restarts
       while the filter holds large state), each seen to fail on its fault.
   * - P3
     - medium
     - A capture gate enabled by smp_valid cannot meet the one-cycle-early
       rule, and a gate on the port takes 0.5 to 0.7 ns of the 2.67 ns
       budget.
     - The capture flops stay ungated, as do the output flops of smp_range
       and pkt_tx_data.
     - Sign-off slack on smp_* in WIDE and PREC (runs/release_1_2.rst), and
       the testbench's range check.
   * - P4
     - medium
     - Slot-addressed accumulators add about 3,500 cells, over what the fixed
       outline holds.
     - The ring stays, and its power is recorded as the next step (7.8 mW in
       WIDE, runs/power_1.rst). The outline is fixed at 1.1's, and
       utilization is reported.
     - The floorplan check, which holds the die to the database unit, and the
       die area goal; 52.11% at the floorplan.
   * - P5
     - medium
     - A new gate on registers without a 1.1 enable makes a mutant (enable
       stuck at 1) that no port shows, while the testbench is locked and
       tests outside it do not count at a release.
     - Gates use the register's own load condition, or a registered strobe
       that the testbench already observes, and the register keeps its own
       condition. The mutant check ran on the gated RTL with four draws
       before layout.
     - ``signoff run --only mutants`` with the default draw and seeds 1 to 3
       (runs/release_1_2.rst): the default draw, seed 2 and seed 3 pass, and
       seed 1 misses the 85% bar, as release 1.1's RTL does with that seed.
   * - E1
     - high
     - The configuration unit reads the ID as a constant in its read case,
       and synthesis passes a kept module's constant outputs on to their
       readers. The revision ties are then folded into the read mux and left
       unread, so a Metal2 change of a pair leaves ID at 0x50434501 while the
       testbench and the checks against the RTL all pass.
     - pce_revision is a black box in synthesis. Its 16-cell netlist is
       linked into the synthesized netlist for layout and equivalence, held
       dont_touch and placed by script (specification, Spare cells and
       revision).
     - ``make revision-check``: a copy of the final netlist with bit 0 moved
       to its low cell reads 0x50434500, and the netlist as it stands reads
       0x50434501 (run revision_2). The trial change reads 0x50434502 (run
       eco_trial_1).
   * - E2
     - medium
     - Spare flops left free for the tree builder are a register held at 0
       whose Q feeds only a scan input. repair_design or repair_timing can
       remove one, which breaks its chain, or size it up, which overlaps its
       fixed cluster, and repair_design merges tie cells.
     - Every spare cell, the ties included, is dont_touch once wired. The
       mark is lifted on the spare flops only to connect them in the scan
       stage and around clock_tree_synthesis.
     - A check at the end of every stage that each spare keeps its name,
       master, place and nets; ``make spare-faults`` plants seven faults in
       a saved stage and the check stops on each (``runs/spares_1.rst``,
       on the layout of run spares_c).
   * - E3
     - medium
     - Spare flops clocked at the floorplan, before any cell is placed, get
       the wrong domain or none near. The queue's fabric read flops lie along
       a 700 um macro edge, up to 700 um from a fabric spare by the east
       pins, and range-control flops beside u_delay1 are 160 to 250 um from a
       cluster outside the west band.
     - Spare flops take the tree of the flops around them after the first
       global placement. Mixed areas get one flop of each tree, and clusters
       also stand in both SRAM channels and inside the west band.
     - The ECO-readiness report: the largest distance from any flop to a
       cluster with a spare flop of its own tree, per tree
       (runs/eco_ready_1.rst).
   * - E4
     - medium
     - Two writes of the same layout by the GDS merge a second apart give
       different hashes, since KLayout writes timestamps by default, and
       placement and global routing can differ from run to run or across
       thread counts. A base rebuilt at a later commit may then not be the
       one taped out, and the next release's frozen check would compare
       against the wrong start.
     - The GDS is written without timestamps, and the flow pins its thread
       counts. ``make rebuild-base`` rebuilds a release commit's final layout
       into a folder of its own and compares its hashes with the recorded
       ones.
     - Two clean builds of the release commit with equal DEF and GDS hashes
       (runs signoff_5 and rebuild_1_3, runs/release_1_3.rst), and release
       1.2's commit rebuilt to its released DEF byte for byte (run
       rebuild_1_2).
   * - E5
     - medium
     - A metal-only change routed by the ordinary ECO route moves neighbours
       and the clock trunks, whatever their wire type or dont_touch. The
       entry's duty margin is about 1 ps, and the frozen check compares the
       tree's cells, places and sinks, not its wires.
     - The metal-only stage routes only the changed nets, with every other
       net held as special wiring, and fails unless every other net's wiring
       is the base's, byte for byte.
     - The trial change on a copy of the final layout: the sign-off's frozen
       check (base layers, pins, pin order, outline), routing, DRC and LVS,
       and ``make entry-compare`` with wires (run eco_trial_1).
   * - F1
     - high
     - The change's sign-off listed Metal1 to Metal5 and Via1 to Via4 under
       the frozen check's layers, as the layers allowed to change. That list
       names layers whose wires must stay as they were, so every net that the
       change draws on Metal1 to Metal4 fails it, and the release run shows
       frozen FAIL. A goal on the revision read fails as well, because the
       sign-off measures no such figure.
     - The frozen check's layers are TopVia1 and TopMetal1, which must not
       change (the DEF draws no TopVia2 or TopMetal2). Base layers, pins, pin
       order and outline are kept, and the change's own goals hold cells
       added, removed, resized and moved at 0 and rerouted nets at the change
       file's count. The revision read stays a project check.
     - The change's release sign-off with frozen PASS and its figures, and
       ``make revision-check`` on the changed netlist reading 0x50434502
       (runs/release_1_4.rst).
   * - F2
     - medium
     - The design check allows at most 12 testbench runs. Keeping every
       release 1.3 run and adding the four runs outside the bench and new
       clear runs makes 16, and the check fails. A saturation test at the
       ports needs about 65,536 drops and 430,000 stimulus words, and the
       gate-level check repeats it eight times.
     - The bench stays at 12 runs. Each release 1.3 run's stimulus and
       expected packets stay the prefix of its patched run, and the new
       sequences and the four extra runs are appended. Saturation is proved
       on the count's next state, and the run to 0xFFFF went in once the
       bench and gate-level times were measured.
     - The change's design and bench checks, ``make eco-source`` with its
       prefix check, the bench and gate-level times before layout, and the
       mutant draws at the default and seeds 1 to 3 (pce verification,
       Spacing count clear and Mutants).
   * - F3
     - medium
     - "A drop in the clear's cycle reads 1" cannot be tested at the ports.
       The write crosses by a two-flop synchronizer and takes effect in
       DECODE, so the testbench cannot name the cycle, and a single drop
       reads 1 either way. The mutant check ignores assertions, so a mutant
       that lets the clear override a same-cycle drop survives.
     - At the ports the clear takes effect at one core edge within the
       write's bound, and every later drop is counted. Inside, assertions
       beside the count and a proof of its next state check the rule, and a
       bench sequence runs frames on every core cycle across a clear. Such a
       mutant is listed as a survivor that only the assertion sees.
     - The assertions in every bench run (both fire on a copy whose clear
       overrides the drop), ``make spacing-proof`` with its failure on the
       bad-count patch, and the sequences in config and limits.
   * - F4
     - medium
     - A SPACING_COUNT write whose request toggled just before rst_fab_n
       falls can reach DECODE before core_hold rises and clear the count,
       while the interface said that a request in flight at a reset is
       dropped. Measurement goes on under a fabric reset alone, so the drops
       counted before it are lost while the host believes them kept.
     - The interface states that such a write may or may not take effect,
       under requests that meet, and that the host reads the count again
       after a fabric reset. The model accepts an ambiguous SPACING_COUNT
       write only while the count is 0.
     - Sequences at the two certain ends in resets_fabric: a clear whose
       window ends before the reset lands, and a write offered after
       pkt_rx_ready falls, which is not taken.
   * - G1
     - high
     - Taking release 1.4's whole patched switching run into the switching
       record fails for more than the drive time. The record expected exactly
       20 switches (that run has 23) and sequence numbers that follow on, and
       the appended clock gate run ends with a fresh start whose core reset
       restarts the sequence number. The record judged from the latest
       release, so the 20 switches and the clear's back-to-back frames would
       fall before it and go unjudged.
     - The switching run holds release 1.3's 20 switches and no reset after
       its first release. The appended sequences with further switches or
       resets move to the limits run. The record takes its switch and packet
       counts from the vectors and judges every violation from the first
       release.
     - The switching record, 4 of 4 on the whole switching run with 20
       switches and 31 packets counted in the vectors (run switching_6,
       ``runs/switching_2_0.rst``), and the move itself (run bench_2_0).
   * - G2
     - high
     - The lock held release 1.1's testbench, its vectors and the bench's
       pending list. Folding the bench patch and regenerating the vectors
       changes the testbench and every stimulus and expected file, so the
       lock check would fail at every landing and the release run could not
       pass.
     - The testbench lock is lifted for release 2.0, a release that changes
       function. The limits stay locked, and release 2.0's testbench is to be
       locked before the speed grade that follows it.
     - ``signoff lock`` and the lock item of runs signoff_7 and release_2_0,
       which hold the limits file alone.
   * - G3
     - high
     - A Metal2 and Metal3 keep-out over every spare's signal pins during the
       base's route also blocks the spares' own nets. Each spare input is a
       load of its cluster's tie nets, and each spare flop's clock, reset,
       scan input and output sit on the trees, resets and chains, all on
       Metal1 pins, so about 1,500 tied pins and 182 flops would lose their
       Via1 access and routing, LVS or the trees would fail.
     - The spares' own nets are routed with the rest and keep their wires.
       Only the other nets are then moved off one Metal2 and one Metal3
       track at each spare pin's access point, and own nets that cover
       another spare's point move after them. A pin is usable when no other
       net's wire lies over its access point.
     - The route stage's access check, 1,800 of 1,800 spares usable on the
       release layout (1,352 of 1,547 before the step, run access_1), with
       routing, antenna and LVS passing in runs signoff_7 and release_2_0.
   * - G4
     - medium
     - A target of one spare of each type within 100 um of every flop was
       already nearly met in release 1.3 (every scan flop within 107 um of
       a cluster), yet release 1.4's 16-bit change reached 190 to 245 um,
       because the three clusters by the count registers ran out. With two
       mux2 a cluster those three would still give 15 of 16 bit sets. The
       readiness report measured a straight line from the flop, and the
       chooser a Manhattan distance between origins.
     - Reach is stated as capacity by the chooser's own measure: every cell
       of a clear or load of a 16-bit register within 100 um of the flop it
       serves, for the spacing count and one 16-bit register of each unit,
       the capture band's included. The trial change is such a case.
     - The chooser on release 2.0's base: 11 of 11 of the layout's target
       registers met, the spacing count within 40 um (run capacity_2), and
       9 of 11 of the registers that the chooser's own rule picks (run
       capacity_1, the delay line's read_middle and the biquad's
       accumulator miss); the trial change with every bit cell within
       44 um (run trial_2_0).
   * - G5
     - medium
     - Holding the spare area at release 1.3's 4.9% while adding a second
       mux2 a cluster (24,932 um2 grows to 26,583 um2) and closing the pitch
       for 100 um reach (about 105 clusters, about 30,700 um2) leaves only the
       cells that release 1.4 did not use to remove: the flops, delay cells,
       diodes and xor2 that release 1.3's sizing basis keeps for hold,
       antenna and state changes, which a base-layers freeze cannot add
       later.
     - Release 1.3's cluster is the floor of the mix, and the spare area
       follows from the reach, about 30,000 um2 (0.2 points of
       utilization), with the die area goal unchanged.
     - 100 clusters, 1,800 cells and 29,212 um2, utilization 52.08% without
       and 53.20% with the spares at the floorplan (run spares_2), spares
       1.586 mW in WIDE (run eco_ready_2), and the die area goal in runs
       signoff_7 and release_2_0 (``runs/release_2_0.rst``).
   * - H1
     - high
     - The sign-off runs the testbench, gate-level runs, mutants and the power
       workload at the period of the first clock in the configuration's design
       file, clk_wide at 8.333 ns. A fast configuration that reuses that file
       never runs the testbench at 6.944 ns and judges the 38.4 mW goal on a
       120 MHz workload (2.0: 28.6 mW), so nothing can fail. With a file of its
       own, a locked run that fails at 6.944 ns and is only listed makes the
       release run, which allows nothing open, impossible.
     - ``signoff/pce_fast.toml`` names ``design_fast.json``, written from
       ``design.json`` with clk_wide at 6.944 ns. A locked run that fails at
       either grade blocks that grade's release, and is listed with its cause
       only while work goes on.
     - The testbench of the fast configuration at 6.944 ns, 18 of 18 runs
       with the period in every log (run fast_bench_1, ``runs/grade_2_1.rst``),
       and its mutants at that period (run mutants_2_1f). Gate-level runs,
       power and the release run of each grade come with release 2.1's layout.
   * - H2
     - high
     - Release 2.1 rebuilds every layer but was to read 0x50434510, as 2.0
       does. A 2.0 die can't run at 144 MHz (its WIDE setup would be
       0.789 − 1.389 + 0.041 = −0.56 ns, and its one-cycle SRAM read needs
       6.56 x 1.05 + 0.31 ns against 6.735 ns), yet software and a tester
       could not tell the dies apart, and a first metal fix on 2.1 would read
       0x50434511, the value of a metal revision of 2.0's base.
     - Release 2.1 reads 0x50434520, the third full-layer base, and a metal
       revision on it 0x5043452x. The ID is the groundwork's only RTL change,
       and the release comparison shows every other expected word of 2.0's
       runs unchanged. The testbench of that state is then locked, before any
       RTL change for speed.
     - make revision-check on the synthesized netlist: 0x50434520, and
       0x50434521 with bit 0 moved (run revision_6); make bench-compare: every
       stimulus and expected word of release 2.0's twelve runs and four clock
       gate runs equal but 144 ID words, and a planted word fails it (run
       compare_2_1). Both in ``runs/grade_2_1.rst``.
   * - H3
     - high
     - The frame is taken in cycle t, written at edge t and read at edge t+1,
       and release 2.0's gate loads read_low at edge t+2. With only a
       multicycle of setup 2 and an access assertion added, timing checks a
       capture at t+3, the access assertion passes (the next access comes at
       t+12), and every RTL and gate-level run passes, because the SRAM's
       model updates A_DOUT at the edge with no delay. In silicon at 144 MHz
       the capture at t+2 misses by about 0.25 ns.
     - The capture itself is asserted (the read gate shut in the cycle after
       a read and open in the next), and the single-port wrappers' simulated
       output holds the old word for 2.0 ns and then shows no valid word (X,
       or the inverted word in two-state runs) until 7.4 ns, so that an early
       capture fails the locked runs at 144 MHz. No SRAM is accessed in the
       cycle after any of its accesses (``access_spacing`` in each wrapper).
     - ``read_capture``, ``table_capture`` and ``access_spacing`` in every
       testbench run, each seen to fail on a planted early capture or
       back-to-back access, and an early capture with the assertion taken out
       failing the locked runs on their packets at 6.944 ns (runs sram_faults,
       sram_so_fault_b, phase_faults, int_faults).
   * - H4
     - high
     - With the biquad's five products on a two-cycle schedule, y1 loads at
       edge t+13 and the crossing is visible from t+15, while the next frame's
       step reads it at t+13, so every WIDE period closes a frame late.
     - No multicycle on the biquad. Its product leaves the first stage in
       carry-save form and the total is added in two halves, so the crossing
       loads at edge t+11, and ``crossing_in_time`` asserts it by t+12.
     - The locked WIDE runs at both grades, and the planted late crossing
       caught by ``crossing_in_time`` (runs lanes_faults, int_faults).
   * - H5
     - medium
     - Release 1.2's rule (a gate open whenever its register's next value
       differs) fires on every frame whose word changes once the read flops
       load at the second edge, since A_DOUT has already changed at the first.
       Opening the gate in both cycles silences it but adds H3's early
       capture.
     - At the ends of the two-cycle reads the capture assertions replace that
       rule (``read_gate_open`` and ``table_gate_open`` are gone).
     - The delay line's and phase unit's capture assertions in every testbench
       run (runs int_fast, int_120, signoff_8, signoff_8f). Gates: 153 at the
       gating check; WIDE power 31.606 and 37.172 mW at the two grades
       (``runs/release_2_1.rst``).
   * - H6
     - medium
     - On release 2.0's layout the word gate read +2.028 ns on the global
       routes' estimate and +1.702 ns at sign-off, so a build whose worst word
       gate reads +0.25 ns at global route passes a +0.2 ns rule and signs off
       near -0.08 ns.
     - Detailed routing starts only at +0.2 ns for every register class and
       +0.4 ns for every clock gate enable at 144 MHz on the global routes'
       estimate.
     - The class table at global route before each detailed route (runs
       groute_2_1a and groute_2_1b, ``runs/layout_2_1.rst``): worst register
       class +0.685 ns and gate enables +1.737 ns at 144 MHz, and sign-off
       setup +0.656 ns.
   * - H7
     - medium
     - At 144 MHz every phase of clk_wide is 3.472 ns, below the requirement's
       4.17 ns, so a 3.47 ns bar would read as the requirement relaxed.
     - The requirement's 4.17 ns is the 120 MHz grade's bar, met by that grade
       on the same layout, and the fast grade is judged at its own half
       period. The specification, the verification notes and the 144 MHz
       switching record say that this bar is the grade's.
     - The switching record and clock-switch check of each grade, which take
       the grade as a parameter (runs gradechk_sw120, gradechk_sw144 and
       gradechk_clock_120/144 on release 2.0's layout), and on release 2.1's
       layout 4 of 4 at each grade (runs switching_7 and switching_7f).
   * - J1
     - high
     - The configuration run writes 0xFFFFFE00 to the WIDE bank's DELAY and
       reads it back. pce's nine-bit field reads 0, pce_long's ten-bit field
       0x200. The limits run's clamp writes 511 before 490 quiet frames, so
       pce runs at 480 and pce_long at 511, and its packets differ. A
       comparison that allows only the ID words fails, and no run of
       pce_long reaches its own clamp at 960.
     - pce_long's runs are written by the model with the ten-bit field. Its
       clamp writes 1023 and 961, each after at least 970 quiet frames. The
       comparison names the read-backs and the clamp as the only other
       differences.
     - ``make long-compare`` (run vec_compare_2_2): every word of the twelve
       runs and four clock gate runs equal to pce's but the ID words, the
       DELAY read-backs that gain bit 9 (the configuration run's 0x200 and
       46 read-backs of 0x227 in reset_handshake, which this finding had
       not listed) and the limits run's clamp; a planted word fails it (run
       vec_compare_fault_2_2). The limits run passes on the RTL and both
       netlists (runs long_bench_2_2, signoff_long_1).
   * - J2
     - high
     - An extra bench counts for coverage and mutants but is not judged at a
       release, and the design check allows twelve runs. D above 480, the
       clamp and the 960-frame refill would never be judged at pce_long's
       release.
     - pce_long's sequences are appended to three of its twelve runs, as
       releases 1.4 and 2.0 did. Bench and gate-level times are recorded
       before layout. The switching run stays pce's.
     - The appended steps in resets_core, resets_fabric and config (D 481
       and 960, DELAY 0, refills, switches to PREC), passing at the bench,
       gate-level and release items (runs vec_long_2_2, signoff_long_1,
       release_long_2_2). Times before layout: 11.49 ms simulated, 56 to
       69 s of runs against the bench rule's 40 s, 424 s at gate level on
       the synthesized netlist (run vec_gates_long_2_2).
   * - J3
     - high
     - A first-edge capture of the 1024x64 needs 7.41 x 1.05 + 0.31 + 0.25 =
       8.34 ns against 8.333 ns, so it fails in silicon at 120 MHz. A wrapper
       that shows the word at the SRAM's own access time (7.27 to 7.41 ns)
       gives the right word at 8.333 ns, the multicycle hides the path from
       timing, and an early capture with its assertion taken out passes
       every run.
     - The wrapper shows no valid word until 8.4 ns after the read edge, and
       holds the old word for 2.5 ns, under the fast corner's least
       clock-to-output. The delay line's three planted faults stand in
       pce_long's configuration and each fails at 8.333 ns.
     - The faults check of pce_long's configuration: delay_read_early,
       delay_read_early_unchecked and delay_read_after_write each fail the
       bench at 8.333 ns (runs long_faults_2_2, signoff_long_1).
   * - J4
     - medium
     - The sign-off's power check books all six SRAMs at about 0.5 mW in
       WIDE, a tenth of what their Liberty energies give at the frame rate,
       so a goal of 33.6 mW (32.0 plus 1.6 mW from the Liberty) would let
       about 1.4 mW of growth elsewhere pass unseen.
     - The goal is 32.2 mW: 32.0 plus the SRAMs' increase as the check counts
       them. The larger clock tree's cost is measured at the trial placement
       and recovered there, not added.
     - The clock tree built for 120 MHz at the trial (runs trial_2_2b and
       trial_2_2c, ``runs/floorplan_2_2.rst``) and pce_long's power by class
       against pce's at 120 MHz in ``runs/release_2_2.rst`` (runs
       signoff_long_1 and signoff_9).
