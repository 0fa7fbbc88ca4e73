// Control outputs from an unknown start

`timescale 1ns/1ps

module control_x_tb;

  localparam real WIDE_HALF = 4.1665;
  localparam real PREC_HALF = 6.1035;
  localparam real FABRIC_HALF = 5.0;
  localparam real SCAN_HALF = 20.0;
  localparam int RESET_NS = 400;
  localparam int SETTLE_NS = 200;
  localparam int RUN_NS = 5000;
  localparam int CONTROLS = 11;

  logic clk_wide = 1'b0;
  logic clk_prec = 1'b0;
  logic clk_fab = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic mode_prec = 1'b0;
  logic smp_valid = 1'b0;
  logic [151:0] smp_frame = '0;
  logic pkt_rx_valid = 1'b0;
  logic [31:0] pkt_rx_data = '0;
  logic pkt_rx_last = 1'b0;
  wire  [7:0] smp_range;
  wire  pkt_rx_ready;
  wire  pkt_tx_valid;
  wire  [31:0] pkt_tx_data;
  wire  pkt_tx_last;
  wire  [7:0] scan_out;

  pce dut (
    .clk_wide(clk_wide),
    .clk_prec(clk_prec),
    .clk_fab(clk_fab),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .mode_prec(mode_prec),
    .test_mode(1'b0),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .smp_range(smp_range),
    .pkt_rx_valid(pkt_rx_valid),
    .pkt_rx_data(pkt_rx_data),
    .pkt_rx_last(pkt_rx_last),
    .pkt_rx_ready(pkt_rx_ready),
    .pkt_tx_valid(pkt_tx_valid),
    .pkt_tx_data(pkt_tx_data),
    .pkt_tx_last(pkt_tx_last),
    .pkt_tx_ready(1'b1),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(WIDE_HALF) clk_wide = ~clk_wide;
  always #(PREC_HALF) clk_prec = ~clk_prec;
  always #(FABRIC_HALF) clk_fab = ~clk_fab;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  wire core_source = mode_prec ? clk_prec : clk_wide;
  wire [CONTROLS-1:0] controls = {pkt_tx_valid, pkt_tx_last, pkt_rx_ready, smp_range};

  function automatic string control_name(int i);
    case (i)
      10: return "pkt_tx_valid";
      9: return "pkt_tx_last";
      8: return "pkt_rx_ready";
      default: return $sformatf("smp_range[%0d]", i);
    endcase
  endfunction

  bit checking = 1'b0;
  real first_known [CONTROLS];
  int unknown [CONTROLS];
  real first_unknown [CONTROLS];
  int samples = 0;
  int words_taken = 0;
  int words_sent = 0;
  int unknown_words = 0;

  initial
    for (int i = 0; i < CONTROLS; i++) begin
      first_known[i] = -1.0;
      first_unknown[i] = -1.0;
      unknown[i] = 0;
    end

  // note when each output first shows 0 or 1
  always @(controls)
    for (int i = 0; i < CONTROLS; i++)
      if (first_known[i] < 0 && !$isunknown(controls[i]))
        first_known[i] = $realtime;

  // sample the link outputs on the fabric clock and range control on the core source
  always @(negedge clk_fab)
    if (checking) begin
      samples++;
      for (int i = 8; i < CONTROLS; i++)
        if ($isunknown(controls[i])) begin
          if (unknown[i] == 0)
            first_unknown[i] = $realtime;
          unknown[i]++;
        end
    end

  always @(negedge core_source)
    if (checking)
      for (int i = 0; i < 8; i++)
        if ($isunknown(controls[i])) begin
          if (unknown[i] == 0)
            first_unknown[i] = $realtime;
          unknown[i]++;
        end

  always @(posedge clk_fab)
    if (pkt_tx_valid === 1'b1) begin
      words_taken++;
      if ($isunknown(pkt_tx_data))
        unknown_words++;
    end

  // send one configuration word and wait until the block takes it
  task automatic send(input logic [31:0] word, input bit last);
    @(negedge clk_fab);
    pkt_rx_valid = 1'b1;
    pkt_rx_data = word;
    pkt_rx_last = last;
    for (int wait_cycles = 0; wait_cycles < 100; wait_cycles++) begin
      @(posedge clk_fab);
      if (pkt_rx_ready === 1'b1) begin
        words_sent++;
        break;
      end
    end
    @(negedge clk_fab);
    pkt_rx_valid = 1'b0;
    pkt_rx_last = 1'b0;
  endtask

  // frames every 12 core cycles in WIDE and 40 in PREC, with a rising and falling overrange flag
  initial begin
    int frame;
    frame = 0;
    #(RESET_NS + 50);
    forever begin
      repeat (mode_prec ? 39 : 11) @(negedge core_source);
      for (int k = 0; k < 8; k++)
        smp_frame[18 * k +: 18] = 18'((frame * (k + 3) * 1111) % 131072 - 65536);
      smp_frame[151:144] = 8'((frame % 16 < 3) ? (8'h01 << (frame % 8)) : 8'h00);
      smp_valid = 1'b1;
      @(negedge core_source);
      smp_valid = 1'b0;
      frame++;
    end
  end

  initial begin
    int misses;
    misses = 0;
    mode_prec = $test$plusargs("prec");
    $display("control_x: %s, both resets low for %0d ns from an unknown start", mode_prec ? "PREC" : "WIDE",
             RESET_NS);
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    $display("control_x: resets released at %0d ns, checking from %0d ns on", $time, RESET_NS + SETTLE_NS);
    #(SETTLE_NS);
    checking = 1'b1;

    // read ID, start the measurement, read four sine table words that were never written
    send(32'h2000_0000, 1'b1);
    send(32'h1000_0001, 1'b0);
    send(32'h0000_0001, 1'b1);
    send(32'h2003_1000, 1'b1);
    $display("control_x: %0d configuration words taken by %0d ns", words_sent, $time);
    while ($time < RESET_NS + SETTLE_NS + RUN_NS)
      @(negedge clk_fab);
    checking = 1'b0;

    $display("control_x: %0d fabric cycles sampled, %0d result words left the block", samples, words_taken);
    $display("control_x: %0d of them carried unknown data bits, which this check does not judge", unknown_words);
    for (int i = CONTROLS - 1; i >= 0; i--) begin
      if (unknown[i] == 0)
        $display("control_x: %-14s known from %0.1f ns, never unknown after %0d ns", control_name(i),
                 first_known[i], RESET_NS + SETTLE_NS);
      else begin
        misses++;
        $display("control_x: %-14s MISS, unknown at %0d samples, the first at %0.1f ns", control_name(i),
                 unknown[i], first_unknown[i]);
      end
    end
    if (misses == 0)
      $display("control_x: BENCH PASS");
    else
      $display("control_x: BENCH FAIL, %0d outputs", misses);
    $finish;
  end

endmodule
