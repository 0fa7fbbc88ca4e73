// Per-switch monitor of the testbench's switching run
//
// Bound into the top-level testbench, so that the run, its vectors and its
// checks stay as they are. It watches the ports and two probes of the clock
// entry, and prints one line for each mode switch, each switch window, each
// result link packet and the run's end, which the switching record parses.
// It does not judge the run; the testbench does, and so does the record.

`timescale 1ns/1ps

module pce_switching_monitor #(
  parameter real WIDE_PERIOD = 8.333,
  parameter real PREC_PERIOD = 12.207,
  parameter real FABRIC_PERIOD = 10.0,
  // The testbench moves pkt_tx_ready at its link drive point, 1 to about 4 ns after each clk_fab edge, so a word
  // is looked at just before the next edge.
  parameter real LINK_SAMPLE = 9.5,
  parameter int PACKET_WORDS = 76
) (
  input logic clk_wide,
  input logic clk_prec,
  input logic clk_fab,
  input logic rst_core_n,
  input logic mode_prec,
  input logic test_mode,
  input logic mux_clock,
  input logic tree_clock,
  input logic pkt_tx_valid,
  input logic pkt_tx_ready,
  input logic pkt_tx_last,
  input logic [31:0] pkt_tx_data
);

  // Longer than any phase, so that the first phase of a window sets each minimum.
  localparam real NEVER = 1.0e9;

  // run state
  logic released = 1'b0;
  int switches = 0;
  longint tree_cycles = 0;
  longint tree_cycles_at_release = 0;
  int unknown_edges = 0;

  // source clock edges
  real wide_rise = -1.0;
  real wide_period = WIDE_PERIOD;
  real prec_rise = -1.0;
  real prec_period = PREC_PERIOD;

  // phases in the current window, for each probe
  real mux_edge = -1.0;
  real mux_min_high = NEVER;
  real mux_min_low = NEVER;
  real mux_max_low = 0.0;
  int mux_phases = 0;
  real tree_edge = -1.0;
  real tree_min_high = NEVER;
  real tree_min_low = NEVER;
  real tree_max_low = 0.0;
  int tree_phases = 0;
  real tree_rise = -1.0;
  real tree_period = 0.0;
  real window_start = 0.0;

  // result link
  logic [31:0] packet [PACKET_WORDS];
  int packet_length = 0;
  int packets = 0;
  real packet_start = 0.0;
  longint packet_cycle = 0;

  always @(posedge rst_core_n) begin
    if (!released) begin
      released = 1'b1;
      tree_cycles_at_release = tree_cycles;
      window_start = $realtime;
      mux_phases = 0;
      tree_phases = 0;
      mux_min_high = NEVER;
      mux_min_low = NEVER;
      mux_max_low = 0.0;
      tree_min_high = NEVER;
      tree_min_low = NEVER;
      tree_max_low = 0.0;
      $display("SWITCHING release time %0.3f cycle %0d", $realtime, tree_cycles);
    end
  end

  always @(posedge clk_wide) begin
    if (wide_rise >= 0.0)
      wide_period = $realtime - wide_rise;
    wide_rise = $realtime;
  end

  always @(posedge clk_prec) begin
    if (prec_rise >= 0.0)
      prec_period = $realtime - prec_rise;
    prec_rise = $realtime;
  end

  // Where each source clock stands in its period when mode_prec moves: 0 at its rising edge.
  function automatic real phase_of(input real rise, input real period);
    if (rise < 0.0)
      return -1.0;
    return ($realtime - rise) / period;
  endfunction

  always @(mode_prec) begin
    if (released) begin
      close_window();
      switches++;
      $display("SWITCHING switch %0d to %s time %0.3f cycle %0d wide_phase %0.4f prec_phase %0.4f wide_period %0.3f prec_period %0.3f packets %0d",
               switches, mode_prec === 1'b1 ? "PREC" : "WIDE", $realtime, tree_cycles - tree_cycles_at_release,
               phase_of(wide_rise, wide_period), phase_of(prec_rise, prec_period), wide_period, prec_period, packets);
    end
  end

  // Print the phases of the window that ends now; window k runs from switch k to switch k + 1.
  function automatic void close_window();
    $display("SWITCHING window %0d from %0.3f to %0.3f mux %0d %0.3f %0.3f %0.3f tree %0d %0.3f %0.3f %0.3f tree_period %0.3f",
             switches, window_start, $realtime,
             mux_phases, mux_min_high, mux_min_low, mux_max_low,
             tree_phases, tree_min_high, tree_min_low, tree_max_low, tree_period);
    window_start = $realtime;
    mux_phases = 0;
    mux_min_high = NEVER;
    mux_min_low = NEVER;
    mux_max_low = 0.0;
    tree_phases = 0;
    tree_min_high = NEVER;
    tree_min_low = NEVER;
    tree_max_low = 0.0;
  endfunction

  // phases at the mux output
  always @(mux_clock) begin
    real phase;

    if (mux_clock !== 1'b0 && mux_clock !== 1'b1) begin
      if (released) begin
        unknown_edges++;
        $display("SWITCHING unknown mux output %b at %0.3f", mux_clock, $realtime);
      end
      mux_edge = -1.0;
    end else begin
      if (released && mux_edge >= 0.0) begin
        phase = $realtime - mux_edge;
        if (mux_clock === 1'b1) begin
          if (phase < mux_min_low)
            mux_min_low = phase;
          if (phase > mux_max_low)
            mux_max_low = phase;
        end else if (phase < mux_min_high) begin
          mux_min_high = phase;
        end
        mux_phases++;
      end
      mux_edge = $realtime;
    end
  end

  // phases at the core tree root, and the core cycles counted there
  always @(tree_clock) begin
    real phase;

    if (tree_clock !== 1'b0 && tree_clock !== 1'b1) begin
      if (released) begin
        unknown_edges++;
        $display("SWITCHING unknown tree root %b at %0.3f", tree_clock, $realtime);
      end
      tree_edge = -1.0;
    end else begin
      if (tree_clock === 1'b1) begin
        tree_cycles++;
        if (tree_rise >= 0.0)
          tree_period = $realtime - tree_rise;
        tree_rise = $realtime;
      end
      if (released && tree_edge >= 0.0) begin
        phase = $realtime - tree_edge;
        if (tree_clock === 1'b1) begin
          if (phase < tree_min_low)
            tree_min_low = phase;
          if (phase > tree_max_low)
            tree_max_low = phase;
        end else if (phase < tree_min_high) begin
          tree_min_high = phase;
        end
        tree_phases++;
      end
      tree_edge = $realtime;
    end
  end

  // result link words, taken where the design takes them
  always @(posedge clk_fab) begin
    #(LINK_SAMPLE);
    if (test_mode !== 1'b0)
      $display("SWITCHING test_mode is %b at %0.3f, which this record does not cover", test_mode, $realtime);
    if (released && pkt_tx_valid === 1'b1 && pkt_tx_ready === 1'b1)
      take_word();
  end

  task automatic take_word();
    string words;

    if (packet_length == 0) begin
      packet_start = $realtime;
      packet_cycle = tree_cycles - tree_cycles_at_release;
    end
    if (packet_length < PACKET_WORDS)
      packet[packet_length] = pkt_tx_data;
    packet_length++;
    if (pkt_tx_last === 1'b1) begin
      packets++;
      words = "";
      for (int i = 0; i < packet_length && i < PACKET_WORDS; i++)
        words = {words, $sformatf(" %08h", packet[i])};
      $display("SWITCHING packet %0d start %0.3f cycle %0d end %0.3f length %0d words%s",
               packets, packet_start, packet_cycle, $realtime, packet_length, words);
      packet_length = 0;
    end
  endtask

  final begin
    if (released)
      close_window();
    $display("SWITCHING end time %0.3f cycles %0d since_release %0d switches %0d packets %0d unknown_edges %0d partial_words %0d",
             $realtime, tree_cycles, tree_cycles - tree_cycles_at_release, switches, packets, unknown_edges, packet_length);
  end

endmodule

// The probes: the glitch-free mux output (the source merge, which joins the two gated clocks) and the
// core tree root (the core merge, the test select's last stage, in front of the tree's root buffer), by
// hierarchical name in the RTL and by cell output pin in a netlist.
bind pce_tb pce_switching_monitor switching_monitor (
  .clk_wide(clk_wide),
  .clk_prec(clk_prec),
  .clk_fab(clk_fab),
  .rst_core_n(rst_core_n),
  .mode_prec(mode_prec),
  .test_mode(test_mode),
`ifdef GATE_LEVEL
  .mux_clock(dut.\u_clock_entry.u_source_merge.u_cell .Y),
  .tree_clock(dut.\u_clock_entry.u_core_merge.u_cell .Y),
`else
  .mux_clock(dut.u_clock_entry.source_clk),
  .tree_clock(dut.clk_core),
`endif
  .pkt_tx_valid(pkt_tx_valid),
  .pkt_tx_ready(pkt_tx_ready),
  .pkt_tx_last(pkt_tx_last),
  .pkt_tx_data(pkt_tx_data)
);
