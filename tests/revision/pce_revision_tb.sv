// Configuration read of ID

`timescale 1ns/1ps

module pce_revision_tb;

  localparam real WIDE_HALF = 4.167;
  localparam real PREC_HALF = 6.104;
  localparam real FABRIC_HALF = 5.0;
  localparam real RESET_LENGTH = 500.0;
  localparam int READY_CYCLES = 200;
  localparam int RESPONSE_CYCLES = 400;
  localparam logic [31:0] READ_ID = 32'h2000_0000;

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

  logic [31:0] expected;
  logic [31:0] words [$];
  int errors = 0;

  function automatic void report_error(input string message);
    errors++;
    $error("revision: %s", message);
  endfunction

  // clocks
  always #(WIDE_HALF) clk_wide = ~clk_wide;
  always #(PREC_HALF) clk_prec = ~clk_prec;
  always #(FABRIC_HALF) clk_fab = ~clk_fab;

  // Collect the words of the result link at the falling edge. The netlist's
  // flops change in the same step as the rising edge, so a word that is valid
  // at the falling edge moves at the next rising edge.
  always @(negedge clk_fab) begin
    if (pkt_tx_valid === 1'b1 && pkt_tx_ready === 1'b1) begin
      words.push_back(pkt_tx_data);
    end
  end

  // give up on a block that never answers
  initial begin : watchdog
    #(RESET_LENGTH + (READY_CYCLES + RESPONSE_CYCLES + 100) * 2 * FABRIC_HALF);
    report_error("watchdog: the run did not end");
    $display("REVISION FAIL");
    $finish;
  end

  initial begin : read_id
    int cycles;

    if (!$value$plusargs("expect=%h", expected)) begin
      $fatal(1, "revision: no +expect=VALUE given");
    end
    $display("revision: reading ID, expecting 0x%08h", expected);

    // Fall from unknown at time 0, so that every asynchronous reset sees an edge.
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    $display("revision: resets released at %0.1f ns", $realtime);

    // wait until the configuration link takes words
    cycles = 0;
    while (pkt_rx_ready !== 1'b1 && cycles < READY_CYCLES) begin
      @(posedge clk_fab);
      cycles++;
    end
    if (pkt_rx_ready !== 1'b1) begin
      report_error($sformatf("pkt_rx_ready is %b after %0d fabric cycles", pkt_rx_ready, cycles));
    end else begin

      // send a read of one word at address 0, between the edges
      @(negedge clk_fab);
      pkt_rx_valid = 1'b1;
      pkt_rx_data = READ_ID;
      pkt_rx_last = 1'b1;
      while (pkt_rx_ready !== 1'b1) begin
        @(negedge clk_fab);
      end
      @(posedge clk_fab);
      $display("revision: read command 0x%08h taken at %0.1f ns", READ_ID, $realtime);
      @(negedge clk_fab);
      pkt_rx_valid = 1'b0;
      pkt_rx_last = 1'b0;

      // wait for the response's three words
      cycles = 0;
      while (words.size() < 3 && cycles < RESPONSE_CYCLES) begin
        @(negedge clk_fab);
        cycles++;
      end
      repeat (20) @(negedge clk_fab);
      check_response();
    end

    if (errors == 0) begin
      $display("REVISION PASS");
    end else begin
      $display("REVISION FAIL");
    end
    $finish;
  end

  // Check the read response: header, the ID word and trailer.
  task automatic check_response();
    if (words.size() != 3) begin
      report_error($sformatf("%0d words arrived on the result link, a read response of one word has 3", words.size()));
      return;
    end
    $display("revision: response %08h %08h %08h", words[0], words[1], words[2]);
    if (words[0] !== 32'h2003_0000) begin
      report_error($sformatf("header %08h, expected 20030000 (read response, 3 words, address 0)", words[0]));
    end
    if (words[2] !== {16'h0000, words[0][15:0]}) begin
      report_error($sformatf("trailer %08h, expected %08h", words[2], {16'h0000, words[0][15:0]}));
    end
    $display("revision: ID read 0x%08h, expected 0x%08h", words[1], expected);
    if (words[1] !== expected) begin
      report_error($sformatf("ID is 0x%08h, expected 0x%08h", words[1], expected));
    end
  endtask

endmodule
