// Power-up reset check

`timescale 1ns/1ps

module pce_power_up_tb;

  // clocks
  localparam real PREC_PERIOD = 12.207;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real WIDE_START = 0.3;
  localparam real PREC_START = 1.7;
  localparam real FABRIC_START = 4.1;
  localparam real SCAN_START = 2.9;

  // resets and the idle time after them
  localparam real CLOCKS_RUNNING = 5.0;
  localparam real RESET_LENGTH = 400.0;
  localparam real SETTLE = 50.0;
  localparam real IDLE_TIME = 5000.0;

  localparam int ERROR_LIMIT = 20;

  // ports
  logic clk_wide = 1'b0;
  logic clk_prec = 1'b0;
  logic clk_fab = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  wire [7:0] smp_range;
  wire pkt_tx_valid;
  wire [31:0] pkt_tx_data;
  wire pkt_tx_last;
  wire pkt_rx_ready;
  wire [7:0] scan_out;

  pce dut (
    .clk_wide(clk_wide),
    .clk_prec(clk_prec),
    .clk_fab(clk_fab),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .mode_prec(1'b0),
    .test_mode(1'b0),
    .smp_valid(1'b0),
    .smp_frame(152'd0),
    .smp_range(smp_range),
    .pkt_tx_valid(pkt_tx_valid),
    .pkt_tx_data(pkt_tx_data),
    .pkt_tx_last(pkt_tx_last),
    .pkt_tx_ready(1'b1),
    .pkt_rx_valid(1'b0),
    .pkt_rx_data(32'd0),
    .pkt_rx_last(1'b0),
    .pkt_rx_ready(pkt_rx_ready),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  real wide_period;
  int errors = 0;
  int checks = 0;
  logic released = 1'b0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("POWER-UP FAIL at %0.3f ns: %s", $realtime, text);
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", wide_period))
      wide_period = 8.333;
    #(WIDE_START);
    forever begin
      clk_wide = 1'b1;
      #(wide_period / 2.0);
      clk_wide = 1'b0;
      #(wide_period / 2.0);
    end
  end

  initial begin
    #(PREC_START);
    forever begin
      clk_prec = 1'b1;
      #(PREC_PERIOD / 2.0);
      clk_prec = 1'b0;
      #(PREC_PERIOD / 2.0);
    end
  end

  initial begin
    #(FABRIC_START);
    forever begin
      clk_fab = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      clk_fab = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  initial begin
    #(SCAN_START);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  // Check the ports at every fabric edge once the resets have acted. With RUN at 0, no read and no frame,
  // no packet may leave and smp_range stays 0.
  always @(posedge clk_fab) begin
    if ($realtime > SETTLE) begin
      checks++;
      if (pkt_tx_valid !== 1'b0)
        report_error($sformatf("pkt_tx_valid is %b", pkt_tx_valid));
      if (smp_range !== 8'h00)
        report_error($sformatf("smp_range is %b", smp_range));
      if (!released && pkt_rx_ready !== 1'b0)
        report_error($sformatf("pkt_rx_ready is %b during the resets", pkt_rx_ready));
    end
  end

  // start state, resets and idle links
  initial begin : run
    logic [63:0] read_data;
    logic [63:0] register;

    if (!$value$plusargs("period_ns=%f", wide_period))
      wide_period = 8.333;
    $display("power-up run, clk_wide period %0.3f ns", wide_period);

    // The run proves nothing unless the queue's SRAM output and its read register start apart.
    read_data = dut.u_queue.memory_read_data;
    register = dut.u_queue.fab_queue_data;
    $display("start: queue read data %h, queue register %h", read_data, register);
    if ($isunknown(read_data) || $isunknown(register))
      report_error("the start state is unknown, not drawn");
    else if (read_data === register)
      report_error("the queue's read data and register start equal");

    // hold both resets once every clock runs
    #(CLOCKS_RUNNING + RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    released = 1'b1;
    read_data = dut.u_queue.memory_read_data;
    register = dut.u_queue.fab_queue_data;
    $display("resets released at %0.3f ns, simulator time %0t", $realtime, $realtime);
    $display("release: queue read data %h, queue register %h, %s", read_data, register,
             read_data === register ? "equal" : "apart");

    #(IDLE_TIME);
    if (pkt_rx_ready !== 1'b1)
      report_error($sformatf("pkt_rx_ready is %b %0.1f us after the resets", pkt_rx_ready, IDLE_TIME / 1000.0));
    $display("ports checked at %0d fabric edges, %0d errors", checks, errors);
    if (errors == 0)
      $display("POWER-UP PASS");
    else
      $display("POWER-UP FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
