pce runs
========

Each row is one run of the flow or of the sign-off that decided something.
Figures are at the slow corner in WIDE unless a column says otherwise, and
hold is the worst over every mode at the fast corner. Overflow is the global
router's last report; detailed routing then closed with no violation. DRC
counts the router's checker and the kit's deck. A
record of each such run, with the reports that decided it, is in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth_lanes
     - e1d405a
     - synthesis, LANES 3, 4, 5
     -
     -
     -
     -
     -
     - 632,484 (cells, LANES 4)
     - lanes.rst
   * - place_1
     - e87ef2c
     - timing-driven placement, first netlist
     - +0.953
     - 0
     -
     -
     -
     - 632,632 (cells at synthesis)
     - place_1.rst
   * - full_pass_0
     - e87ef2c
     - GDS and sign-off, older netlist
     - +0.914
     - 0
     - +0.070
     - not kept
     - 0
     - 818,017
     - full_pass_0.rst
   * - full_pass_1
     - e87ef2c
     - GDS and full sign-off, SIGNOFF PASS
     - +1.104
     - 0
     - +0.051
     - 673 tracks on 272 edges
     - 0
     - 818,138
     - full_pass_1.rst
   * - ir_feed_points
     - e87ef2c
     - power and drop at strap crossings
     -
     -
     -
     -
     -
     -
     - ir_feed_points.rst
   * - views_1
     - c256166
     - GDS, sign-off slack, electrical and clocks; synthesis on the layout's views
     - +1.012
     - 0
     - +0.075
     - 652 tracks on 247 edges
     - 0 (router)
     - 815,755
     - views_1.rst, route_1.rst, hold_1.rst
   * - band_0
     - none: an earlier band rule, not committed
     - stopped at global routing
     -
     -
     -
     - 657 tracks
     -
     -
     - route_1.rst
   * - route_1
     - 865f5c2
     - GDS, sign-off slack, electrical, clocks and routing
     - +0.995
     - 0
     - +0.097
     - 0
     - 0 (router)
     - 823,604
     - route_1.rst, hold_1.rst
   * - signoff_1
     - 7c09e73
     - clean clone, synthesis to GDS, full sign-off with --record, own
       checks: SIGNOFF PASS
     - +0.995
     - 0
     - +0.097
     - 0
     - 0
     - 823,603
     - signoff_1.rst, signoff.csv
   * - handoff_1
     - 85944a8
     - make handoff on the layout of signoff_1: every view, the abstract,
       pin and chip-side timing checks
     - +0.921 (hand-off parasitics)
     - 0
     - +0.098
     -
     -
     -
     - doc/integration.rst
   * - signoff_2
     - a7679f1
     - clean clone, synthesis to GDS, full sign-off with the record check,
       own checks: SIGNOFF PASS, figures equal to signoff_1
     - +0.995
     - 0
     - +0.097
     - 0
     - 0
     - 823,603
     - release_1_0.rst
   * - release_1_0
     - a7679f1
     - the release sign-off in the same clone: SIGNOFF PASS
     - +0.995
     - 0
     - +0.097
     - 0
     - 0
     - 823,603
     - release_1_0.rst
   * - handoff_2
     - a7679f1
     - make handoff in the same clone, every check passing
     - +0.921 (hand-off parasitics)
     - 0
     - +0.098
     -
     -
     -
     - release_1_0.rst
   * - duty_1 to duty_8
     - working trees between 6888e8b and c0ceaf8
     - GDS of each attempt at the clock entry; SDF and timed runs of the entry
     - +1.08 to +1.12 (flow's own)
     - 0
     - +0.098 to +0.105 (flow's own)
     - 0 to 4 tracks over the pin-access share
     - 0 (router)
     -
     - duty_1.rst to duty_8.rst
   * - clocks_1
     - layout of duty_7
     - several clocks per mode, exception matches
     -
     -
     -
     -
     -
     -
     - clocks_1.rst
   * - signoff_3
     - c0ceaf8
     - clean clone, synthesis to GDS, full sign-off with --record, own checks and clock-switch check: SIGNOFF PASS
     - +1.073
     - 0
     - +0.095
     - 3 tracks over the pin-access share, none over the tracks
     - 0
     - 821,491
     - release_1_1.rst, signoff.csv
   * - release_1_1
     - c0ceaf8
     - the release sign-off in the same clone
     - +1.073
     - 0
     - +0.095
     -
     - 0
     - 821,491
     - release_1_1.rst
   * - handoff_3
     - c0ceaf8
     - make handoff in the same clone
     - +1.015 (hand-off parasitics)
     - 0
     - +0.084
     -
     -
     -
     - release_1_1.rst
   * - switching_2
     - c0ceaf8
     - make switching-record in the same clone
     -
     -
     -
     -
     -
     -
     - release_1_1.rst, switching.rst
   * - power_prec_1_1
     - c0ceaf8
     - the power check on the PREC workload, release 1.1's layout (25.96 mW)
     -
     -
     -
     -
     -
     -
     - power_1.rst
   * - gate_trials
     - 8502459 and working trees after it
     - the gated netlist through routing: two Metal2 tracks over the pin-access share at u_delay1's north-west corner, then trials of a keep-out there, and of the clock entry's wires (switching record at 1 ps: 4.164 to 4.165 ns)
     - +1.036
     - 0
     - +0.091
     - 2 tracks over the share, then none
     - 0
     -
     - release_1_2.rst
   * - signoff_4
     - 9b066e0
     - clean clone, synthesis to GDS, full sign-off with --record, own checks and clock-switch check: SIGNOFF PASS, 27.33 mW
     - +0.969
     - 0
     - +0.075
     - none, the pin-access share included
     - 0
     - 825,046
     - release_1_2.rst, power_2.rst, signoff.csv
   * - release_1_2
     - 9b066e0
     - the release sign-off in the same clone
     - +0.969
     - 0
     - +0.075
     -
     - 0
     - 825,046
     - release_1_2.rst
   * - handoff_4
     - 9b066e0
     - make handoff in the same clone
     - +0.891 (hand-off parasitics)
     - 0
     - +0.087
     -
     -
     -
     - release_1_2.rst
   * - switching_3
     - 9b066e0
     - make switching-record in the same clone, timed runs at 100 fs
     -
     -
     -
     -
     -
     -
     - release_1_2.rst, switching.rst
   * - power_prec_1_2
     - 9b066e0
     - the power check on the PREC workload in the same clone (12.22 mW)
     -
     -
     -
     -
     -
     -
     - power_2.rst
   * - spares_a
     - f613eda
     - GDS, release 1.2's netlist, spare clusters against the keep-outs
     - +0.975
     - 0
     - +0.089
     - 0
     - 0 (router)
     - 852,356
     - spares_1.rst
   * - spares_a2
     - f613eda
     - GDS, spare clusters against the keep-outs
     - +0.802
     - 0
     - +0.080
     - 0
     - 0 (router)
     - 856,232
     - spares_1.rst
   * - spares_c
     - 197b1f0
     - GDS, spare clusters 40 um clear of the keep-outs (spares_b is the same
       layout from f613eda)
     - +0.903
     - 0
     - +0.095
     - 0
     - 0 (router)
     - 857,569
     - spares_1.rst
   * - mutants_default, mutants_1 to mutants_3
     - d91de6f
     - the sign-off's mutant check on the RTL with the revision wrapper, counted as at a release, default draw and seeds 1 to 3: 27/30 and 18/20, 24/30 and 17/20, 27/30 and 19/20, 28/30 and 17/20
     -
     -
     -
     -
     -
     -
     - release_1_3.rst
   * - revision_1
     - b6adc30
     - make revision-check on the synthesized netlist: a copy with bit 0 moved reads 0x50434500, bits 0 and 1 moved 0x50434502, the netlist as it stands 0x50434501
     -
     -
     -
     -
     -
     -
     - doc/verification.rst
   * - rebuild_1_2
     - 9b066e0
     - make rebuild-base of release 1.2's commit from an empty folder: the final DEF equals the released one byte for byte
     -
     -
     -
     -
     -
     -
     - release_1_3.rst
   * - signoff_5
     - 025e766
     - clean clone, synthesis to GDS with the spare cells, full sign-off with --record, own checks and clock-switch check: SIGNOFF PASS, 28.81 mW
     - +0.867
     - 0
     - +0.067
     - none, the pin-access share included
     - 0
     - 854,087
     - release_1_3.rst, signoff.csv
   * - release_1_3
     - 025e766
     - the release sign-off in the same clone
     - +0.867
     - 0
     - +0.067
     -
     - 0
     - 854,087
     - release_1_3.rst
   * - rebuild_1_3
     - 025e766
     - make rebuild-base in another clone: final DEF and GDS equal to signoff_5's
     -
     -
     -
     -
     -
     -
     - release_1_3.rst, base_1_3.sha256
   * - rebuild_1_3_check
     - 025e766
     - make rebuild-base with a hash file changed in one digit: the same DEF and GDS hashes again, and the rule fails on the comparison
     -
     -
     -
     -
     -
     -
     - release_1_3.rst
   * - handoff_5
     - 025e766
     - make handoff in the release clone
     - +0.793 (hand-off parasitics)
     - 0
     - +0.062
     -
     -
     -
     - release_1_3.rst
   * - switching_4
     - 025e766
     - make switching-record in the release clone
     -
     -
     -
     -
     -
     -
     - release_1_3.rst, switching.rst
   * - power_prec_1_3
     - 025e766
     - the power check on the PREC workload in the release clone (13.16 mW)
     -
     -
     -
     -
     -
     -
     - release_1_3.rst
   * - revision_2
     - 025e766
     - make revision-check on the final netlist, bit 0 moved and as it stands
     -
     -
     -
     -
     -
     -
     - release_1_3.rst
   * - eco_ready_1
     - 025e766
     - make eco-ready on the release layout and signoff_5's power check, against release 1.2's: 96.4 um reach on the core tree, all 4,732 spare pins with access points, all 182 ties with a Via1, spares 1.549 mW
     -
     -
     -
     -
     -
     -
     - eco_ready_1.rst
   * - eco_trial_1
     - 025e766 with the stage of 43301f4 (d1bbc1d gives the same result)
     - the metal-only stage on a copy of signoff_5's final layout: revision 0x02 and a spare xor2 before a register; frozen, routing, DRC and LVS checks each in a run of its own
     -
     -
     -
     -
     - 0
     -
     - eco_trial_1.rst
   * - change_1
     - 281c0a5 (the change file); the stage as at e7cd061
     - six runs of the metal-only stage with the change file on a copy of release 1.3's final layout; the sixth routed 87 nets by mending, equiv, rtl, frozen, timing, routing, antenna, DRC and LVS pass each in a run of its own
     - +0.864
     - 0
     - +0.067
     -
     - 0
     - 854,087
     - change_1.rst
   * - signoff_6a
     - 6a95047
     - clean clone, base and change built, make signoff with --record: SIGNOFF PASS for the base and the change, own checks and clock-switch check pass on both
     - +0.864
     - 0
     - +0.067
     - none
     - 0
     - 854,087
     - release_1_4.rst
   * - release_1_4a
     - 6a95047
     - the change's release sign-off in that clone: SIGNOFF PASS, 31 passed
     - +0.864
     - 0
     - +0.067
     -
     - 0
     - 854,087
     - release_1_4.rst
   * - switching_5a
     - 6a95047
     - the switching record on the whole patched switching run: 0 of 4, 23 switches for 20, and 52 setup violations at the capture flops in the slow timed run
     -
     -
     -
     -
     -
     -
     - release_1_4.rst
   * - signoff_6
     - d126adf
     - clean clone, base and change built, make signoff with --record: SIGNOFF PASS for the base (30) and the change (30), own checks and clock-switch check pass on both layouts; 28.81 mW
     - +0.864
     - 0
     - +0.067
     - none, the pin-access share included
     - 0
     - 854,087
     - release_1_4.rst, signoff.csv
   * - release_1_4
     - d126adf
     - the change's release sign-off in the same clone
     - +0.864
     - 0
     - +0.067
     -
     - 0
     - 854,087
     - release_1_4.rst
   * - rebuild_1_4
     - d126adf
     - make rebuild-release from empty: base equal to runs/base_1_3.sha256, changed DEF and GDS equal to signoff_6's
     -
     -
     -
     -
     -
     -
     - release_1_4.rst, release_1_4.sha256
   * - handoff_6
     - d126adf
     - make handoff from the changed layout
     - +0.790 (hand-off parasitics)
     - 0
     - +0.063
     -
     -
     -
     - release_1_4.rst
   * - switching_5
     - d126adf
     - make eco-switching: release 1.3's part of the patched switching run on the changed layout, 4 of 4
     -
     -
     -
     -
     -
     -
     - release_1_4.rst, switching_1_4.rst
   * - power_prec_1_4
     - d126adf
     - the power check on the PREC workload of the patched bench (13.16 mW)
     -
     -
     -
     -
     -
     -
     - release_1_4.rst
   * - revision_3
     - d126adf
     - make revision-check on the changed final netlist (0x50434502) and the base's (0x50434501)
     -
     -
     -
     -
     -
     -
     - release_1_4.rst
   * - masks_1
     - d126adf
     - make masks and make masks-fault: nine metal and via layers differ, and a planted Activ square fails the comparison
     -
     -
     -
     -
     -
     -
     - release_1_4.rst
   * - mutants_1_4
     - d126adf
     - the change's mutant check at seeds 1, 2 and 3: 26, 28 and 28 of 30, 19, 19 and 17 of 20
     -
     -
     -
     -
     -
     -
     - release_1_4.rst
   * - bench_2_0
     - 4c951e1
     - the switching run back to release 1.3's 20 switches, the moved sequences in limits, make bench-compare and its fault runs; bench 18 of 18, coverage and mutants pass
     -
     -
     -
     -
     -
     -
     - bench_2_0.rst
   * - spares_2a to spares_2f
     - 0517ecf
     - spare clusters by flop density and target regions, two mux2 a cluster; kept 2f: 100 clusters, 1,800 cells, every target 16 of 16 bits within 100 um; route, final
     - +0.862
     - 0
     - +0.091
     - 0
     - 0
     - 29,212 (spares)
     - spares_2.rst
   * - access_0 to access_4
     - 2a54ae7
     - route stage keeps other nets off the spares' access points: 1,352 of 1,547 usable before, 1,547 of 1,547 after; on the new placement 1,461 then 1,800 of 1,800
     - +0.941
     - 0
     - +0.091
     - 0
     - 0
     -
     - access_1.rst
   * - capacity_1
     - e108f46
     - the chooser's own register picks on release 2.0's base: 9 of 11 met within 100 um (read_middle and the biquad accumulator miss)
     -
     -
     -
     -
     -
     -
     - capacity_1.rst
   * - capacity_2
     - 791f1bd
     - the chooser on the layout's target registers, release 2.0's final layout: 11 of 11 met, least request_address at 52.2 um
     -
     -
     -
     -
     -
     -
     - release_2_0.rst
   * - eco_ready_2
     - dca6738
     - readiness report on release 2.0's base: 1,796 of 1,800 usable, spares 1.586 mW in WIDE, utilization 59.44% / 60.56% routed
     -
     -
     -
     -
     -
     -
     - eco_ready_2.rst
   * - trial_2_0
     - 9e38039
     - trial change on a copy of release 2.0's base: frozen, equiv, rtl, routing, lvs and drc pass; 30 spares within 43.7 um; ID 0x50434511
     - +0.789
     - 0
     - +0.084
     -
     - 0
     -
     - trial_2_0.rst
   * - signoff_7
     - efab718
     - clean clone, make signoff with --record: SIGNOFF PASS pce (30), own checks and clock-switch check pass; 28.62 mW
     - +0.789
     - 0
     - +0.086
     - none
     - 0
     - 855,453
     - release_2_0.rst, signoff.csv
   * - release_2_0
     - efab718
     - signoff run --release on the same build: SIGNOFF PASS pce, 31 passed with the record check, nothing open (20 min)
     - +0.789
     - 0
     - +0.086
     - none
     - 0
     - 855,453
     - release_2_0.rst
   * - handoff_7
     - efab718
     - make handoff from the final layout: every view and check passes; port groups inputs 4 to 16 ps, outputs 5 to 91 ps less chip-side
     -
     -
     -
     -
     -
     -
     - release_2_0.rst
   * - switching_6
     - efab718
     - make switching-record on the whole switching run: 4 of 4, 20 switches and 31 packets from the vectors, 4.166 ns
     -
     -
     -
     -
     -
     -
     - switching_2_0.rst
   * - drive_1
     - efab718
     - make switching-drive-check on the limits run, slow corner: 0 violations at the drive points and with the 1 ns drive
     -
     -
     -
     -
     -
     -
     - release_2_0.rst
   * - revision_4, revision_5
     - 125af08, efab718
     - make revision-check: 0x50434510 as it stands and 0x50434511 with bit 0 moved, on the synthesized and the final netlist
     -
     -
     -
     -
     -
     -
     - release_2_0.rst
   * - power_prec_2_0
     - efab718
     - PREC workload power on the final layout: 13.136 mW, 50.6% of release 1.1's
     -
     -
     -
     -
     -
     -
     - release_2_0.rst
   * - mutants_2_0
     - 2a54ae7
     - mutant draws at seeds 1, 2 and 3: 26, 28 and 28 of 30, 19, 19 and 17 of 20
     -
     -
     -
     -
     -
     -
     - release_2_0.rst
   * - rebuild_2_0
     - efab718
     - make rebuild-base from empty: final DEF and GDS equal to signoff_7's
     -
     -
     -
     -
     -
     -
     - release_2_0.rst, release_2_0.sha256
   * - rebuild_1_3b, rebuild_1_4b
     - b10278a
     - make rebuild-1.3 and make rebuild-1.4 from empty: equal to runs/base_1_3.sha256 and runs/release_1_4.sha256
     -
     -
     -
     -
     -
     -
     - release_2_0.rst
   * - spares_3a, spares_3b
     - 2444a42
     - spare targets retargeted to the chooser's picks (3a: 11 of 11 of those, 9 of 11 of the layout's) and extended to 13 (3b: both lists 11 of 11); route stage, not released
     - +0.932
     - 0
     - +0.098
     - 0
     - 0
     - 29,212 (spares)
     - spares_3.rst
   * - revision_6, compare_2_1
     - cd02cb0
     - ID 0x50434520: revision check on the synthesized netlist (0x50434520, 0x50434521 with bit 0 moved, 0x50434510 fails); release 2.0's runs unchanged but 144 ID words, planted word fails
     -
     -
     -
     -
     -
     -
     - grade_2_1.rst
   * - constraints_2_1, early_fast_0
     - 8c0a1a3
     - constraints with the period as parameter: equal to the former ones at 8.333 ns; fast configuration's early sign-off on release 2.0's placed DEF passes lock, exceptions, constrained and sdc at 6.944 ns
     -
     -
     -
     -
     -
     -
     - grade_2_1.rst
   * - bench_2_1, fast_bench_1, gating_2_1
     - 207e86e
     - bench 12 of 12 at 8.333 and at 6.944 ns, clock gate runs 4 of 4 at both
     -
     -
     -
     -
     -
     -
     - grade_2_1.rst
   * - mutants_2_1, mutants_2_1f
     - 207e86e
     - mutants at the default draw, 120 and 144 MHz configurations: 27 of 30 and 19 of 20 at both
     -
     -
     -
     -
     -
     -
     - grade_2_1.rst
   * - link_2_1
     - 08b3126
     - runs of the 144 MHz grade from the model at 6.944 ns: link_floor (MIN_PERIOD 14, a 32-word read in each of 64 periods, 70 results, 0 lost) and switching_fast (20 switches, 31 packets, 42,880 core cycles); the MIN_PERIOD 12 run with lost packets refused by the run builder
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - fast_runs_1
     - 08b3126
     - signoff/pce_fast.toml --only design,bench,coverage: design 14 of 14, bench 18 of 18, coverage 3 of 3 with link_floor and switching_fast passing at 6.944 ns
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - trial_2_1
     - 2748140
     - the 144 MHz grade (clk_wide 6.944 ns) through the global routes and
       their repairs, timed there at both grades by class; not released
     - -0.248 (144 MHz, the SRAM reads), +0.680 (120 MHz), global routes'
       estimate
     - -13.874 (144 MHz), 0 (120 MHz)
     - +0.082 (the flow's own, with its margins)
     - 1 track at the first global route, 0 after the repairs
     -
     - 861,018 (cells at the global routes)
     - trial_2_1.rst
   * - trial_2_1_early
     - 2748140
     - early sign-off of trial_2_1's placed design with signoff/pce_fast.toml:
       lock, constrained, sdc and exceptions pass, SIGNOFF PARTIAL
     -
     -
     -
     -
     -
     -
     - trial_2_1.rst
   * - base20_grade
     - 2748140 (the script), efab718 (the layout)
     - release 2.0's route-stage database timed in WIDE at both grades on its
       global routes' estimate
     - -0.429 (144 MHz), +0.890 (120 MHz)
     - -60.988 (144 MHz), 0 (120 MHz)
     -
     -
     -
     -
     - trial_2_1.rst
   * - flow_2_1a
     - e22507a
     - make final at 120 MHz on HEAD: stops at the route stage, one vertical track over at the delay channel's west mouth after the repairs
     - +0.924 (first global route)
     - 0
     - +0.057
     - 1 track after the repairs
     -
     -
     - grade_2_1.rst
   * - link_short_2_1
     - 45daa96
     - link_short (MIN_PERIOD 12, a 32-word read of the shadow banks in each of 100 periods, packets after the eighth period in a loss stretch): 99 of 107 results received and 8 lost at 6.944 ns, every lost count equal to the gaps before it; 0 lost at 8.333 ns, where +lost_at_least=1 fails it; the lost count check passes in every run at both periods
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - fast_runs2
     - 45daa96
     - signoff/pce_fast.toml --only design,bench,coverage: design 14 of 14, bench 18 of 18, coverage 3 of 3 with link_short passing at 6.944 ns
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - runs120
     - 45daa96
     - signoff/pce.toml --only design,bench,coverage: design 14 of 14, bench 18 of 18, coverage 3 of 3
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - fast_runs3
     - 11cc2d6
     - link_floor reads both shadow banks in every period: signoff/pce_fast.toml and signoff/pce.toml --only design,bench,coverage pass; link_floor 70 results, 0 lost; link_short 99 received, 8 lost
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - runs120b
     - 11cc2d6
     - signoff/pce.toml --only design,bench,coverage with the lost count check and link_floor's register reads: design 14 of 14, bench 18 of 18, coverage 3 of 3
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - mutants_2_1b, mutants_2_1fb
     - 8d5c9b0
     - mutants at the default draw with the lost count check and the fast grade's runs, 120 and 144 MHz configurations: 27 of 30 and 19 of 20 at both
     -
     -
     -
     -
     -
     -
     - grade_2_1.rst
   * - lanes_trial_a
     - d47e893
     - the lanes' three-stage multiplier, the accumulate from flops and the biquad's carry-save schedule through the global routes at 6.944 ns on the present floorplan (make grade-trial); lane multiplier +0.507, lane accumulate +0.412, biquad +0.876, retire +0.138, sample input −0.075 at 144 MHz
     - −0.305 (144 MHz, the delay line read), +0.370 (120 MHz), global routes' estimate
     - −21.918 (144 MHz), 0 (120 MHz)
     - +0.096 (the flow's own, with its margins)
     - 0 tracks at the first global route and after the repairs
     -
     - 863,007 (movable cells at the global routes)
     - lanes_2_1.rst
   * - lanes_trial_b
     - 3e3b0b0 with a per-lane start flop, dropped since
     - make grade-trial stopped in the floorplan: no box for the fab_queue_data spare target clear of the other targets' boxes
     -
     -
     -
     -
     -
     -
     - lanes_2_1.rst
   * - lanes_fast, lanes_120
     - 3e3b0b0
     - signoff/pce_fast.toml and signoff/pce.toml --only design,bench,coverage with the lanes' and biquad's pipeline: design 14 of 14, bench 18 of 18, coverage 3 of 3 at both grades
     -
     -
     -
     -
     -
     -
     - lanes_2_1.rst
   * - lanes_faults, lanes_one_more
     - 3e3b0b0
     - planted faults late_crossing (crossing_in_time) and late_clear (11 of 12 runs fail) caught; one more biquad slot passes all 12 runs
     -
     -
     -
     -
     -
     -
     - lanes_2_1.rst
   * - lanes_mut
     - 3e3b0b0
     - mutants at the default draw, 120 MHz configuration: 27 of 30 and 19 of 20, survivors 14, 24, 31 and 109, none in the lanes, retire or detector
     -
     -
     -
     -
     -
     -
     - lanes_2_1.rst
   * - lanes_bench_fast, lanes_bench_120, lanes_faults2
     - 9b10f6b
     - the twelve runs at 6.944 and 8.333 ns (12 of 12 each) and both planted faults caught, after the biquad's high-half total became a named word
     -
     -
     -
     -
     -
     -
     - lanes_2_1.rst
   * - table_read_hold
     - ace9043
     - testbench with a probe in the configuration unit: a 32-word sine-table read holds the configuration path 181 to 235 core cycles (fetch 162 to 167), a 32-word register read 53, at 6.944 and 8.333 ns; table reads 1,298 to 1,674 ns apart at 6.944 ns and 1,550 to 2,008 ns at 8.333 ns
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - table_read_fast
     - ace9043
     - signoff/pce_fast.toml --only design,bench,coverage: design 14 of 14, bench 18 of 18, coverage 3 of 3 with table_floor (MIN_PERIOD 14, a 32-word table read in each of 64 periods) passing at 6.944 ns, 71 results, 0 lost
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - table_read_120
     - ace9043
     - signoff/pce.toml --only design,bench,coverage: design 14 of 14, bench 18 of 18, coverage 3 of 3 with table_floor_120 (MIN_PERIOD 12, a 32-word table read in each of 64 periods) passing at 8.333 ns, 71 results, 0 lost
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - table_read_shorter
     - ace9043
     - table reads at shorter periods, not in the sign-off: 0 lost at 13 and 12 samples (400 periods) at 6.944 ns and at 11 and 10 samples at 8.333 ns; shadow-bank reads at 12 samples at 6.944 ns lose 8 of 107 and fail the closed stretch's lost count
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - table_read_bounds
     - ace9043
     - two 32-word register reads a period: 18 of 71 results lost at MIN_PERIOD 14 and 6.944 ns, 15 of 71 at MIN_PERIOD 12 and 8.333 ns; table_floor built with a read's former bound fails
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - table_read_faults, table_read_fault120
     - ace9043
     - +lost_fault=1 fails table_floor at 6.944 ns and table_floor_120 at 8.333 ns, and the coverage check of a copy of signoff/pce.toml with it
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - table_read_mut, table_read_mut120
     - 36c8ad2
     - mutants at the default draw with table_floor and table_floor_120 among the extra runs, 144 and 120 MHz configurations: 27 of 30 and 19 of 20 at both
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - table_read_4state, table_read_4state120, table_read_seeds, table_read_seeds120
     - 36c8ad2
     - table_floor at 6.944 ns and table_floor_120 at 8.333 ns pass in the four-state simulator and with seeds 2 to 4, 0 lost
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - gradechk_sw120, gradechk_sw144
     - fcf9b95
     - switching record of each grade on release 2.0's layout: 4 of 4 at 120 MHz (bar 4.17 ns, shortest phase 4.166 ns) and 4 of 4 at 144 MHz (bar 3.47 ns, shortest 3.471 ns); gradechk_sw144_bar and gradechk_sw144_req fail at 3.48 and 4.17 ns
     -
     -
     -
     -
     -
     -
     - grade_2_1.rst
   * - gradechk_clock_120, gradechk_clock_144
     - fcf9b95
     - clock-switch check on release 2.0's netlist: 3 of 3 seeds at each grade, shortest phase 4.17 and 3.47 ns; gradechk_clock_144_bar fails at 3.48 ns
     -
     -
     -
     -
     -
     -
     - grade_2_1.rst
   * - gradechk_drive_120, gradechk_drive_144
     - fcf9b95
     - drive check, limits at the slow corner on release 2.0's layout: passes at 120 MHz; fails at 144 MHz with 5 setup violations at configuration registers and none at the 153 capture flops; gradechk_drive_period fails on an arrival report of the other period
     -
     -
     -
     -
     -
     -
     - grade_2_1.rst
   * - gradechk_handoff_120, gradechk_handoff_144
     - fcf9b95
     - hand-off of each grade on release 2.0's layout: both pass, 12 SDC files each at the grade's period; WNS at 120 and 144 MHz
     - +0.722, −0.626
     -
     -
     -
     -
     -
     - grade_2_1.rst
   * - gradechk_own_120, gradechk_own_144
     - fcf9b95
     - own checks of each grade on release 2.0's layout: scan shift, unknowns after reset, clock tree and layout rules pass at both
     -
     -
     -
     -
     -
     -
     - grade_2_1.rst
   * - sram_1
     - c2ab10e
     - synthesis at 6.944 ns before the two-cycle read: SRAM reads −0.209 ns (delay line) and −0.173 ns (sine table), ideal clocks
     -
     -
     -
     -
     -
     - 31,885 cells
     - reads_2_1.rst
   * - sram_2
     - 5ed82bc
     - synthesis at 6.944 ns of the wrappers' simulated output timing: netlist byte for byte that of sram_1
     -
     -
     -
     -
     -
     - 31,885 cells
     - reads_2_1.rst
   * - sram_3
     - 4cfa93b
     - synthesis at 6.944 ns with the two-cycle read and the multicycles: SRAM reads +6.735 and +6.771 ns at the second edge, hold +6.002 ns at the read edge; equivalence proved (sram_eq)
     -
     -
     -
     -
     -
     - 32,057 cells
     - reads_2_1.rst
   * - sram_trial
     - 4cfa93b
     - make grade-trial: global routes at 6.944 ns, every class meets at both grades, delay line read +6.374 ns; early sign-off PASS at 144 MHz (sram_trial_early) and 120 MHz (sram_early_120) in lock, constrained, exceptions, sdc
     - +0.712 (144 MHz), +1.157 (120 MHz), global routes' estimate
     - 0
     - +0.100 (the flow's own, with its margins)
     - 0 at both global routes
     -
     -
     - reads_2_1.rst
   * - sram_so_120, sram_bench_fast
     - 4cfa93b
     - signoff/pce.toml --only design,bench,coverage: bench 16 of 18, config and queue_full fail on u_sine's access_spacing until the phase unit's two-cycle table read; tb/run_bench.py at 6.944 ns 2 of 12, the rest stop on table_gate_open
     -
     -
     -
     -
     -
     -
     - reads_2_1.rst
   * - sram_so_fast_s, sram_so_120_s, sram_mut_s
     - 4cfa93b, table wrapper of c2ab10e
     - stand-in for the delay line alone: both configurations --only design,bench,coverage pass (bench 18 of 18, coverage lines 100%, branches 91.3%), four-state 12 of 12 at both grades; mutants 28 of 30 and 18 of 20, none surviving in the delay line or the wrappers
     -
     -
     -
     -
     -
     -
     - reads_2_1.rst
   * - sram_faults, sram_so_fault_b
     - 97346b8
     - planted faults at 6.944 ns: delay_read_early and delay_read_after_write caught, delay_read_early_unchecked missed in this tree and caught in the stand-in (sign-off bench 8 of 18); passes at 8.333 ns (sram_fault_b_120)
     -
     -
     -
     -
     -
     -
     - reads_2_1.rst
   * - phase_synth_0, phase_synth_1
     - c2ab10e, 4249efe
     - synthesis timing at 6.944 ns before and after the phase unit's two-cycle table read and step cut, table read at one period
     - -0.173 (sine table read, both); phase step +1.101 before, +1.566 after
     -
     -
     -
     -
     - 632,864 and 637,376 (cells at synthesis)
     - phase_2_1.rst
   * - phase_synth_base, phase_synth_integ
     - c2ab10e and 5f22c3e, each with the SRAM reads' multicycle; the second with the delay line's two-cycle read
     - the same with two periods on the single-port SRAM reads
     - sine table read +6.771 (both); phase step +1.473 before, +2.016 after
     -
     -
     -
     -
     -
     - phase_2_1.rst
   * - phase_fast, phase_120
     - 4249efe
     - signoff/pce_fast.toml and signoff/pce.toml --only design,bench,coverage: 14 of 14, 18 of 18, 3 of 3 at both grades, branches 91.1%
     -
     -
     -
     -
     -
     -
     - phase_2_1.rst
   * - phase_fast_integ, phase_120_integ
     - 5f22c3e with the delay line's two-cycle read
     - the same configurations with the wrappers' output model and both two-cycle reads: pass at both grades, branches 91.2%
     -
     -
     -
     -
     -
     -
     - phase_2_1.rst
   * - phase_faults_1, phase_faults
     - 4249efe; bbd5e10 with the delay line's two-cycle read
     - planted faults of the phase unit at 6.944 ns: 4 of 4, then 6 of 6 with the wrappers' output model and access spacing
     -
     -
     -
     -
     -
     -
     - phase_2_1.rst
   * - phase_mutants
     - 5f22c3e with the delay line's two-cycle read
     - mutants at the default draw, 120 MHz configuration: 28 of 30 and 18 of 20; survivors the reset of u_phase.request_return and of the divider's count
     -
     -
     -
     -
     -
     -
     - phase_2_1.rst
   * - phase_grade
     - 2421154 with the delay line's two-cycle read and the SRAM reads' multicycle
     - make grade-trial: the 144 MHz grade through the global routes and their repairs with release 2.0's floorplan, timed by class; sine table read +6.489, phase +1.129 at 144 MHz
     - +0.493 (144 MHz), +1.068 (120 MHz), global routes' estimate
     - 0
     - +0.098 (the flow's own, with its margins)
     - 0
     -
     -
     - phase_2_1.rst
   * - floor_base
     - c2ab10e
     - make grade-trial on release 2.0's floorplan, repeated before the floorplan work: every stage line and class figure equal to trial_2_1's
     - -0.248 (144 MHz, the SRAM reads)
     - -13.874
     - +0.082
     - 1 track at the first global route (east mouth), 0 after the repairs
     -
     -
     - floorplan_2_1.rst
   * - floor_a to floor_h
     - (working files)
     - tries of the floorplan and flow, one set of ideas each: lane regions in four forms (overflow of 2 to 5,042 tracks, or the floorplan stopped on a spare box), the channel and mouths without lanes (floor_d, 0 overflow, 100 to 103% at u_delay1's south-east corner), and floor_f, equal to floor_2_1
     -
     -
     -
     -
     -
     -
     - floorplan_2_1.rst
   * - floor_2_1
     - 0709815
     - release 2.1's floorplan at 144 MHz through the global routes and their repairs, before the pins were fixed (the pin placer moved 247 of 252 pins): delay channel 150 um, half density at both mouths and east of u_delay1's south-east corner, thirteen spare targets (11 of 11 chooser's picks and 13 of 13 targets within 100 um), read flops' regions at their SRAM pins, hold delay on its own branches, mode flop's fanout rebuilt; register classes +0.231 or more but the SRAM reads
     - -0.113 (144 MHz, the delay line reads), +0.695 (120 MHz), global routes' estimate
     - -7.787 (144 MHz), 0 (120 MHz)
     - +0.093 (the flow's own, with its margins)
     - 0 at both global routes
     -
     - 865,743 (cells at the global routes)
     - floorplan_2_1.rst
   * - floor_2_1b
     - 2ae27fd
     - floor_2_1 with every signal pin at its place on release 2.0's floorplan: every register class but the SRAM reads +0.206 or more (lane multiplier +0.206, sample input +0.207), gate enables +0.684 or more; both delay-channel mouths route clean with every pin-access share 0.10 higher, where release 2.0's floorplan overflows at the east mouth; 11 of 11 chooser's picks and 13 of 13 targets within 100 um
     - -0.220 (144 MHz, the delay line reads), +0.652 (120 MHz), global routes' estimate
     - -19.266 (144 MHz), 0 (120 MHz)
     - +0.098 (the flow's own, with its margins)
     - 0 at both global routes
     -
     - 860,267 (cells at the global routes)
     - floorplan_2_1.rst
   * - floor_2_1b_early
     - 2ae27fd
     - early sign-off of floor_2_1b's placed design with signoff/pce_fast.toml: lock, constrained, sdc and exceptions pass, SIGNOFF PARTIAL
     -
     -
     -
     -
     -
     -
     - floorplan_2_1.rst
   * - floor_fanout
     - (working files), trial_2_1's database
     - the mode flop's fanout tree taken out and built again in a session on trial_2_1's global-route database: u_reset.u_mode_to_core.sync_out to cfg_max_period[11] from +0.29 to +0.91 ns on the placement estimate
     -
     -
     -
     -
     -
     -
     - floorplan_2_1.rst
   * - reset_check, reset_check_4s
     - 25c0b4c
     - make reset-check at 8.333 ns, two-state and four-state: 27 core resets in the middle of the phase unit's work, 1406 register checks, RESET PASS
     -
     -
     -
     -
     -
     -
     - reset_2_1.rst
   * - reset_faults, reset_faults_4s
     - 25c0b4c
     - the check on mutants 104 and 110 as patches: both caught, the count at 20 of 27 resets and request_return at 6
     -
     -
     -
     -
     -
     -
     - reset_2_1.rst
   * - reset_mutants
     - 25c0b4c
     - mutants at the default draw, 120 MHz configuration: 28 of 30 and 18 of 20 as in int_mut_pce; 104 and 110 still survive, since the check counts the testbench's runs alone
     -
     -
     -
     -
     -
     -
     - reset_2_1.rst
   * - int_fast, int_120
     - 2421154
     - the integrated RTL (delay line, phase, lanes and biquad changes): signoff/pce_fast.toml and signoff/pce.toml --only design,bench,coverage, design 14 of 14, bench 18 of 18, coverage 3 of 3
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - int_faults
     - 2421154
     - the eleven planted faults on the integrated RTL with the project's former runner: 11 of 11 caught, each with its expected message
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - int_mut_pce, int_mut_pce_fast
     - 2421154
     - mutants at the default draw on the integrated RTL, both grades: 28 of 30 and 18 of 20, survivors 24, 31, 104 and 110
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - rebuilds_2_1
     - 1631217
     - make rebuild-2.0, rebuild-1.3 and rebuild-1.4 from empty: each equal to its recorded hashes
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - groute_2_1a
     - 296afa2
     - make groute and grade-timing at 6.944 ns on the integrated RTL and release 2.1's floorplan: worst register class +0.906, gate enables +1.441, spares 11 of 11 and 13 of 13
     - +0.906 (global routes' estimate)
     - 0
     -
     - 0 after the repairs
     -
     -
     - layout_2_1.rst
   * - layout_2_1a, signoff_8a
     - 244d833
     - make final under the 144 MHz constraints, then both grades' sign-off: electrical fails on three ports without a buffer, every other check read passes; stopped during DRC
     - +0.835 (flow's own)
     - 0
     - +0.088 (flow's own)
     - 0
     -
     -
     - layout_2_1.rst
   * - layout_2_1b, groute_2_1b
     - 3264b35
     - port buffers kept: make final, and the class table at global route (worst class +0.685, gate enables +1.737)
     - +0.694 (flow's own)
     - 0
     - +0.087 (flow's own)
     - 0
     -
     -
     - layout_2_1.rst
   * - signoff_8, signoff_8f
     - 3264b35
     - full sign-off with --record of the one layout: SIGNOFF PASS pce (120 MHz) and pce_fast (144 MHz), 30 passed each; 31.606 and 37.172 mW
     - +1.126 (120 MHz), +0.656 (144 MHz)
     - 0
     - +0.065
     - none
     - 0
     - 901,838 (cells)
     - release_2_1.rst, signoff.csv
   * - release_2_1, release_2_1f
     - 5dcfca5
     - signoff run --release of each grade on the same build: SIGNOFF PASS, 31 passed with the record check, nothing open
     - +1.126, +0.656
     - 0
     - +0.065
     - none
     - 0
     - 901,838 (cells)
     - release_2_1.rst
   * - switching_7, switching_7f
     - 3264b35
     - make switching-record at 8.333 and 6.944 ns on the one layout: 4 of 4 each, bars 4.17 and 3.47 ns, 31 of 31 packets
     -
     -
     -
     -
     -
     -
     - switching.rst, switching_fast.rst
   * - drive_2, drive_2f
     - 3264b35
     - make switching-drive-check at both grades: 0 violations at the timed drive points; the 1 ns drive fails as recorded
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - handoff_8, handoff_8f
     - 51f8310
     - make handoff at both grades, with multicycles carried: timing check, abstract and self-tests pass
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - own_2_1, clock_2_1
     - 3264b35
     - own checks and the clock-switch check at both grades: pass; core tree 1.257 to 1.727 ns, skew 0.470 ns, WIDE minus PREC 4 ps
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - revision_7
     - 3264b35
     - make revision-check on the final netlist: 0x50434520 as it stands, 0x50434521 with bit 0 moved
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - gating_2_1b
     - 3264b35
     - make gating-slack at 144 MHz: WIDE +1.723, PREC +3.184, hold +1.047 ns, 153 gates
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - power_prec_2_1
     - 26bb218
     - PREC workload power on the final layout: 14.82 mW, 57.1% of release 1.1's
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - faults_2_1
     - c3c347c
     - signoff/pce_fast.toml --only faults: the eleven [[fault]] patches each fail the testbench, 11 of 11
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - rebuild_2_1
     - 586a804
     - make signoff in a clean clone: the build's final DEF and GDS equal the development build's (runs/release_2_1.sha256); SIGNOFF PASS pce (31 passed) and pce_fast (32 passed, faults 11 of 11), own checks and clock-switch check at both grades pass
     -
     -
     -
     -
     -
     -
     - release_2_1.rst, release_2_1.sha256
   * - trial_2_1b
     - c360fa0
     - trial change on release 2.1's base: change file from the inverter after the clear decode; frozen, equiv, rtl, routing, LVS and DRC pass, revision 0x50434521
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - mutants_2_1s
     - 586a804
     - mutant draws at seeds 1, 2 and 3 at both grades: 26, 27 and 28 of 30; 18, 19 and 17 of 20, the same at 120 and 144 MHz
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - table_read_hold_2_1
     - d47f0ee
     - the configuration unit's probe on the frozen RTL: a 32-word sine-table read holds the configuration path 213 to 239 core cycles at 6.944 ns and 213 to 263 at 8.333 ns (fetch 194 to 197), table reads 1,514 to 1,701 ns and 1,817 to 2,242 ns apart; register reads 7 to 53 cycles as before; every run BENCH PASS
     -
     -
     -
     -
     -
     -
     - link_2_1.rst
   * - gating_2_1c
     - d47f0ee
     - make gating-slack CHECK_PERIOD=8.333 on release 2.1's layout and the pce sign-off's slow extraction: WIDE +3.071 ns, PREC +3.184 ns, hold +1.047 ns, 153 gates
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - reset_check_2_1
     - d47f0ee
     - make reset-check at 8.333 and 6.944 ns: RESET PASS at each (27 resets; 1,406 and 1,672 register checks); count_never_reset.patch and request_return_never_reset.patch caught at each
     -
     -
     -
     -
     -
     -
     - reset_2_1.rst
   * - load_fractions_2_1
     - f0ad19d
     - scripts/power/load_fractions.py with the load counter on release 2.1's registers: workload_wide and workload_prec BENCH PASS; biquad operands 0.279 / 0.119, accumulator 0.334 / 0.143, resolve 0.111 / 0.048 of core cycles
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - rebuild_1_1
     - 6605ca4
     - make rebuild-base BASE_COMMIT=c0ceaf8: release 1.1's final layout from empty, DEF 14d5c6c3..., equal to an earlier build of that commit; its GDS differs only in 363 header date records
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - entry_2_1b
     - 6605ca4
     - make entry-compare against rebuild_1_1's final DEF: rows, 17 cells, 18 own nets with wires and clock pins pass
     -
     -
     -
     -
     -
     -
     - release_2_1.rst
   * - floor_base_2_1
     - d47f0ee
     - make grade-trial at 144 MHz on eight layout threads, the baseline of the lanes' soft hold: equals groute_2_1b (worst class +0.685, lane accumulate +0.817, gate enables +1.737); no lane within 300 um (1,308 to 1,462 um wide by scripts/layout/lane_boxes.py); early sign-off's four items pass
     - +0.702 (flow's own, global routes repaired)
     - 0
     - +0.097 (flow's own, with its margins)
     - 0 at both global routes
     -
     - 1,624,295 (design, SRAMs included)
     - floorplan_2_1.rst
   * - floor_i
     - (working files), on d47f0ee
     - lanes' soft hold: each lane's multiplier, operands, adder and ring head and tail slots seeded in a 265 um square and held while the rest was placed, then spread by a second global placement; the spread took the lanes back out to 1,126 to 1,266 um; worst class +0.652, lane accumulate +0.693, gate enables +1.083; early sign-off's four items pass; not passed
     - +0.652 (flow's own, global routes repaired)
     - 0
     - +0.050 (flow's own, with its margins)
     - 20 tracks first, 19 after the repairs, at u_queue1's south-west corner
     -
     - 1,626,961 (design, SRAMs included)
     - floorplan_2_1.rst
   * - floor_j
     - (working files), on d47f0ee
     - floor_i without the second spread: 95% of each lane's members within 166 um of its centre, but no lane within 300 um (316 to 572 um without the repairs' buffers, 723 to 1,219 um with them); worst class +0.564, lane accumulate +0.881, gate enables +1.200; early sign-off's four items pass; not passed
     - +0.564 (flow's own, global routes repaired)
     - 0
     - +0.051 (flow's own, with its margins)
     - 22 tracks first, 24 after the repairs, at u_queue1's south corners and in the lanes' block
     -
     - 1,631,783 (design, SRAMs included)
     - floorplan_2_1.rst
   * - eco_cells_2_1
     - 2d300b9
     - the final DEF's cells against the global-route stage's DEF of the same build, by instance name and master, fill, decap and antenna diodes left out: 43,034 and 43,034, no difference, so the routed repair changed no cell; its own extraction read setup +0.698 ns and hold +0.079 ns before it
     -
     -
     -
     -
     -
     -
     - layout_2_1.rst
   * - synth_pce_2_2
     - (release 2.2 RTL), on dcce1e1
     - synthesis of pce at 6.944 ns before and after pce_long's RTL and rules: the netlist is byte-identical (4435de9e...)
     -
     -
     -
     -
     -
     - 672,102 (cells)
     - rtl_2_2.rst
   * - synth_long_2_2
     - (release 2.2 RTL), on dcce1e1
     - make synth PCE_VARIANT=long at 8.333 ns: 33,557 cells, 2,165 buffers, 8,940 registers, one black box; the delay read over its two cycles +8.575 ns with ideal clocks
     -
     -
     -
     -
     -
     - 671,494 (cells), 1,064,092 (SRAMs)
     - rtl_2_2.rst
   * - equiv_long_2_2
     - (release 2.2 RTL), on dcce1e1
     - make equivalence PCE_VARIANT=long: EQUIVALENT, six SRAM boxes at their pins; a copy with revision bit 0 moved NOT-EQUIVALENT
     -
     -
     -
     -
     -
     -
     - rtl_2_2.rst
   * - revision_long_2_2
     - (release 2.2 RTL), on dcce1e1
     - make revision-check PCE_VARIANT=long: the netlist as it stands reads 0x50434C01, with bit 0 moved 0x50434C00
     -
     -
     -
     -
     -
     -
     - rtl_2_2.rst
   * - smoke_long_2_2
     - (release 2.2 RTL), on dcce1e1
     - pce's twelve bench runs on pce_long's RTL at 8.333 ns: every run fails on the ID words, and config and limits on the DELAY read-back and clamp as well; the workload runs' result packets match
     -
     -
     -
     -
     -
     -
     - rtl_2_2.rst
   * - mutants_base_2_2, mutants_pce_2_2
     - dcce1e1, and (release 2.2 RTL) on dcce1e1
     - the sign-off's mutant check on pce before and after pce_long's RTL: the same draw and verdicts, 28 of 30 and 18 of 20
     -
     -
     -
     -
     -
     -
     - rtl_2_2.rst
   * - layout_pce_2_2
     - (release 2.2 RTL), on dcce1e1
     - make final PCE_WIDE_PERIOD=6.944 from synthesis to GDS on eight layout threads, after pce_long's RTL and rules: DEF and GDS equal to runs/release_2_1.sha256
     -
     -
     -
     -
     -
     -
     - rtl_2_2.rst
   * - faults_smoke_2_2
     - (release 2.2 RTL), on dcce1e1
     - the delay line's three planted faults on pce_long's RTL with pce's workload vectors at 8.333 ns: each fails WIDE beyond the ID word (read_capture, result packets, access_spacing)
     -
     -
     -
     -
     -
     -
     - rtl_2_2.rst
   * - long_bench_2_2, long_faults_2_2, long_mutants_2_2
     - (release 2.2 RTL) with the model's vectors, on dcce1e1
     - pce_long's sign-off at 8.333 ns, design to mutants: twelve runs pass, the three delay line faults caught, lines 100% and branches 91.3%, mutants 28 of 30 and 18 of 20
     -
     -
     -
     -
     -
     -
     - rtl_2_2.rst
   * - vec_compare_2_2, vec_compare_fault_2_2
     - (release 2.2 vectors), on dcce1e1
     - make long-compare: pce_long's twelve runs and four clock gate runs equal to pce's but for ID words, DELAY read-backs with bit 9 (config 3, reset_handshake 46), the limits run's clamp and the own steps of config, resets_core and resets_fabric; fails on a flipped word (LONG_FAULT=limits.stim)
     -
     -
     -
     -
     -
     -
     - vectors_2_2.rst
   * - vec_pce_2_2, vec_base_2_2, vec_long_2_2
     - (release 2.2 vectors and RTL), on dcce1e1
     - signoff/pce_long.toml --only design,bench at 8.333 ns: 18 of 18, twelve runs pass; 11.49 ms simulated, 60.8 s of runs (over the bench's 40 s), against 6.16 ms and 40.5 s without the own steps and 6.00 ms and 36.3 s for pce
     -
     -
     -
     -
     -
     -
     - vectors_2_2.rst
   * - vec_gates_base_2_2, vec_gates_long_2_2
     - (release 2.2 vectors and RTL), on dcce1e1
     - gatesim on the synthesized pce_long netlist, four starts a run: 12 of 12 pass, 424 s of simulation and 173 s on four threads (221 s and 130 s without the own steps); the final netlist's item fails with no layout
     -
     -
     -
     -
     -
     -
     - vectors_2_2.rst
   * - vec_faults_2_2, vec_coverage_2_2
     - (release 2.2 vectors and RTL), on dcce1e1
     - faults 3 of 3 caught in workload_wide; lines 100% and branches 91.3%
     -
     -
     -
     -
     -
     -
     - vectors_2_2.rst
