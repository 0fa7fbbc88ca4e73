// Core clock phases across mode switches

`timescale 1ns/1ps

module pce_clock_tb;

  localparam int SWITCHES = 20;
  localparam real PREC_PERIOD = 12.207;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real RESET_LENGTH = 400.0;
  localparam real SWITCH_SETTLE = 800.0;
  localparam real PREC_HALF = 6.103;
  localparam real SCAN_HALF = 20.0;
  localparam int SCAN_CYCLES = 20;
  // the latest that a tree root may follow scan_clk, layout delays included
  localparam real TREE_LAG = 5.0;

  // ports
  logic clk_wide = 1'b0;
  logic clk_prec = 1'b0;
  logic clk_fab = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n;
  logic rst_fab_n;
  logic mode_prec = 1'b0;
  logic test_mode = 1'b0;
  logic smp_valid = 1'b0;
  logic [151:0] smp_frame = '0;
  wire [7:0] smp_range;
  wire pkt_tx_valid;
  wire [31:0] pkt_tx_data;
  wire pkt_tx_last;
  logic pkt_tx_ready = 1'b1;
  logic pkt_rx_valid = 1'b0;
  logic [31:0] pkt_rx_data = '0;
  logic pkt_rx_last = 1'b0;
  wire pkt_rx_ready;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  pce dut (
    .clk_wide(clk_wide),
    .clk_prec(clk_prec),
    .clk_fab(clk_fab),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .mode_prec(mode_prec),
    .test_mode(test_mode),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .smp_range(smp_range),
    .pkt_tx_valid(pkt_tx_valid),
    .pkt_tx_data(pkt_tx_data),
    .pkt_tx_last(pkt_tx_last),
    .pkt_tx_ready(pkt_tx_ready),
    .pkt_rx_valid(pkt_rx_valid),
    .pkt_rx_data(pkt_rx_data),
    .pkt_rx_last(pkt_rx_last),
    .pkt_rx_ready(pkt_rx_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The glitch-free mux output and the root of the core tree, which a netlist keeps as cell pins.
`ifdef GATE_LEVEL
  wire mux_clock = dut.\u_clock_entry.u_source_merge.u_cell .Y;
  wire tree_clock = dut.\u_clock_entry.u_core_merge.u_cell .Y;
  wire fabric_clock = dut.\u_clock_entry.u_fabric_mux.u_cell .X;
`else
  wire mux_clock = dut.u_clock_entry.source_clk;
  wire tree_clock = dut.clk_core;
  wire fabric_clock = dut.u_clock_entry.clk_fabric;
`endif

  int seed;
  real min_phase;
  real wide_period;
  real wide_high;
  real wide_low;
  logic [31:0] random_state;
  int errors = 0;
  logic measuring = 1'b0;

  // phase statistics per probe
  real mux_last_edge = -1.0;
  real mux_min_high = 1.0e9;
  real mux_min_low = 1.0e9;
  int mux_phases = 0;
  real tree_last_edge = -1.0;
  real tree_min_high = 1.0e9;
  real tree_min_low = 1.0e9;
  int tree_phases = 0;
  real tree_last_rise = -1.0;
  real tree_period = 0.0;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real start_phase(input real period);
    int period_ps;
    period_ps = $rtoi(period * 1000.0 + 0.5);
    return (next_random() % period_ps) / 1000.0;
  endfunction

  // Round a phase to 10 ps.
  function automatic real rounded(input real phase);
    return $floor(phase * 100.0 + 0.5) / 100.0;
  endfunction

  function automatic void report_error(input string message);
    errors++;
    $display("ERROR [%0.3f ns] %s", $realtime, message);
  endfunction

  // clocks
  initial begin : clocks
    real wide_start;
    real prec_start;
    real fabric_start;
    int period_ps;

    // Fall from unknown at time 0, so that every asynchronous reset sees an edge.
    rst_core_n <= 1'b0;
    rst_fab_n <= 1'b0;

    // Take the grade's clk_wide, split into whole picoseconds as the testbench splits it, and by default its
    // bar, half the period at 10 ps.
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("wide_period_ns=%f", wide_period))
      wide_period = 8.333;
    period_ps = $rtoi(wide_period * 1000.0 + 0.5);
    wide_high = (period_ps / 2) / 1000.0;
    wide_low = (period_ps - period_ps / 2) / 1000.0;
    if (!$value$plusargs("min_phase_ns=%f", min_phase))
      min_phase = rounded(wide_period / 2.0);
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
    wide_start = start_phase(wide_period);
    prec_start = start_phase(PREC_PERIOD);
    fabric_start = start_phase(FABRIC_PERIOD);
    $display("seed %0d, clk_wide %0.3f ns (%0.3f high, %0.3f low), shortest phase allowed %0.2f ns, phases wide %0.3f prec %0.3f fabric %0.3f ns",
             seed, wide_period, wide_high, wide_low, min_phase, wide_start, prec_start, fabric_start);
    fork
      begin
        #(wide_start);
        forever begin
          clk_wide = 1'b1;
          #(wide_high);
          clk_wide = 1'b0;
          #(wide_low);
        end
      end
      begin
        #(prec_start);
        forever begin
          clk_prec = 1'b1;
          #6.103;
          clk_prec = 1'b0;
          #6.104;
        end
      end
      begin
        #(fabric_start);
        forever begin
          clk_fab = 1'b1;
          #5.0;
          clk_fab = 1'b0;
          #5.0;
        end
      end
    join_none
  end

  // reset, then 20 switches at random spacing of 1 to 2 us
  initial begin : switches
    real spacing;
    real expected_period;

    #(PREC_PERIOD + RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    #(SWITCH_SETTLE);
    measuring = 1'b1;
    check_period(wide_period, 0);

    for (int i = 1; i <= SWITCHES; i++) begin
      spacing = 1000.0 + (next_random() % 1000);
      mode_prec = ~mode_prec;
      $display("[%0.3f ns] switch %0d to %0d (1 is PREC)", $realtime, i, mode_prec);
      #(spacing);
      expected_period = mode_prec ? PREC_PERIOD : wide_period;
      check_period(expected_period, i);
    end

    enter_test_mode();
    $display("mux output: %0d phases, shortest high %0.2f ns, shortest low %0.2f ns", mux_phases, mux_min_high, mux_min_low);
    $display("tree root: %0d phases, shortest high %0.2f ns, shortest low %0.2f ns", tree_phases, tree_min_high, tree_min_low);
    if (mux_phases == 0 || tree_phases == 0)
      report_error("no clock phase was measured");
    if (errors == 0)
      $display("CLOCK PASS");
    else
      $display("CLOCK FAIL (%0d errors)", errors);
    $finish;
  end

  // Enter test mode as the specification's Glitch-free mux asks: with scan_clk stopped low and the
  // running source low, and scan_clk started 4.17 ns or more later. Then both tree roots must follow
  // scan_clk itself, not its inverse, for every cycle.
  task automatic enter_test_mode();
    @(negedge clk_wide);
    #0.5;
    test_mode = 1'b1;
    $display("[%0.3f ns] test_mode 1", $realtime);
    #(SCAN_HALF);
    repeat (SCAN_CYCLES) begin
      scan_clk = 1'b1;
      #(TREE_LAG);
      if (tree_clock !== 1'b1 || fabric_clock !== 1'b1)
        report_error($sformatf("in test mode, %0.1f ns after scan_clk rose, the core tree root is %b and the fabric tree root %b",
                               TREE_LAG, tree_clock, fabric_clock));
      #(SCAN_HALF - TREE_LAG);
      scan_clk = 1'b0;
      #(TREE_LAG);
      if (tree_clock !== 1'b0 || fabric_clock !== 1'b0)
        report_error($sformatf("in test mode, %0.1f ns after scan_clk fell, the core tree root is %b and the fabric tree root %b",
                               TREE_LAG, tree_clock, fabric_clock));
      #(SCAN_HALF - TREE_LAG);
    end
  endtask

  // Check that the core clock runs from the selected source once a switch has settled.
  task automatic check_period(input real expected_period, input int switch_number);
    if (rounded(tree_period) != rounded(expected_period))
      report_error($sformatf("after switch %0d the core clock period is %0.3f ns, expected %0.3f ns", switch_number, tree_period, expected_period));
  endtask

  // phase measurement at the mux output
  always @(mux_clock) begin
    real phase;

    if (measuring && mux_last_edge >= 0.0) begin
      phase = measure(mux_clock, $realtime - mux_last_edge, "mux output");
      if (mux_clock === 1'b1 && phase < mux_min_low)
        mux_min_low = phase;
      if (mux_clock === 1'b0 && phase < mux_min_high)
        mux_min_high = phase;
      mux_phases++;
    end
    if (mux_clock === 1'b0 || mux_clock === 1'b1)
      mux_last_edge = $realtime;
    else if (measuring)
      report_error($sformatf("mux output is %b", mux_clock));
  end

  // phase measurement at the tree root
  always @(tree_clock) begin
    real phase;

    if (measuring && tree_last_edge >= 0.0) begin
      phase = measure(tree_clock, $realtime - tree_last_edge, "tree root");
      if (tree_clock === 1'b1 && phase < tree_min_low)
        tree_min_low = phase;
      if (tree_clock === 1'b0 && phase < tree_min_high)
        tree_min_high = phase;
      tree_phases++;
    end
    if (tree_clock === 1'b1) begin
      if (tree_last_rise >= 0.0)
        tree_period = $realtime - tree_last_rise;
      tree_last_rise = $realtime;
    end
    if (tree_clock === 1'b0 || tree_clock === 1'b1)
      tree_last_edge = $realtime;
    else if (measuring)
      report_error($sformatf("tree root is %b", tree_clock));
  end

  // Round the phase that this edge ends and check it; a rising edge ends a low phase.
  function automatic real measure(input logic level, input real phase, input string probe);
    real value;
    string kind;

    value = rounded(phase);
    if (level === 1'b1)
      kind = "low";
    else
      kind = "high";
    if (value < min_phase)
      report_error($sformatf("%s %s phase of %0.2f ns ending here is under %0.2f ns", probe, kind, value, min_phase));
    // A gate passes whole source phases or none, so a phase shorter than clk_prec's own is one of
    // clk_wide's; anything else was cut by a gate (the specification's Glitch-free mux, Handshake).
    if (value >= min_phase && value < rounded(PREC_HALF) && value != rounded(level === 1'b1 ? wide_low : wide_high))
      report_error($sformatf("%s %s phase of %0.2f ns ending here is neither a whole clk_wide phase nor as long as clk_prec's",
                             probe, kind, value));
    return value;
  endfunction

endmodule
