// Phase unit reset check

`timescale 1ns/1ps

module pce_reset_tb;

  // clocks and drive
  localparam real PREC_PERIOD = 12.207;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 1.0;
  localparam real READY_SAMPLE = 8.5;
  localparam real CHECK_DELAY = 0.5;
  localparam real RESET_LENGTH = 400.0;
  localparam real TARGET_LIMIT = 40000.0;
  localparam real RUN_LIMIT = 5.0e6;

  // configuration link
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_COMMIT = 16'h0002;
  localparam logic [15:0] ADDR_WIDE_SHADOW = 16'h0010;
  localparam logic [15:0] SINE_BASE = 16'h1000;
  localparam int TABLE_WORDS = 512;
  localparam int LOAD_WORDS = 64;
  localparam int ACCESS_WORDS = 32;

  // WIDE bank: pass-through filter, thresholds, DELAY, NOMINAL, MIN_PERIOD, MAX_PERIOD and SYNC
  localparam int BANK_WORDS = 12;
  localparam logic [31:0] WIDE_BANK [BANK_WORDS] = '{
    32'd65536, 32'd0, 32'd0, 32'd0, 32'd0, 32'd1000, -32'sd1000, 32'd8, 32'd20, 32'd6, 32'h001F_FFFF, 32'd0
  };

  // frames
  localparam int FRAME_GAP = 12;
  localparam int PULSE_INTERVAL = 20;
  localparam int SYNC_LEVEL = 5000;

  // registers that the core reset clears
  localparam int FLAGS = 16;
  localparam int COUNT_FIRST = 10;
  localparam int TARGETS = COUNT_FIRST + FLAGS + 1;

  localparam int ERROR_LIMIT = 20;

  // ports
  logic clk_wide = 1'b0;
  logic clk_prec = 1'b0;
  logic clk_fab = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n;
  logic rst_fab_n;
  logic smp_valid = 1'b0;
  logic [151:0] smp_frame = '0;
  wire [7:0] smp_range;
  wire pkt_tx_valid;
  wire [31:0] pkt_tx_data;
  wire pkt_tx_last;
  logic pkt_rx_valid = 1'b0;
  logic [31:0] pkt_rx_data = '0;
  logic pkt_rx_last = 1'b0;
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
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .smp_range(smp_range),
    .pkt_tx_valid(pkt_tx_valid),
    .pkt_tx_data(pkt_tx_data),
    .pkt_tx_last(pkt_tx_last),
    .pkt_tx_ready(1'b1),
    .pkt_rx_valid(pkt_rx_valid),
    .pkt_rx_data(pkt_rx_data),
    .pkt_rx_last(pkt_rx_last),
    .pkt_rx_ready(pkt_rx_ready),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  real wide_period;
  int errors = 0;
  int checks = 0;
  int packet_left = 0;
  logic packet_open = 1'b0;
  int frames_sent = 0;
  logic [FLAGS-1:0] flags_armed = '0;
  logic [COUNT_FIRST:1] counts_armed = '0;

  string flag_names [FLAGS] = '{
    "u_phase.divider_moved", "u_phase.rounding", "u_phase.table_read", "u_phase.table_wait",
    "u_phase.table_return", "u_phase.table_ready", "u_phase.issue_valid", "u_phase.request_taken",
    "u_phase.request_access", "u_phase.request_wait", "u_phase.request_return", "u_phase.sine_done",
    "u_phase.memory_enable", "u_phase.memory_write", "u_phase.issue_start", "u_phase.issue_report"
  };

  // every flag resets to 0
  function automatic logic [FLAGS-1:0] flag_values();
    logic [FLAGS-1:0] values;
    values[0] = dut.u_phase.divider_moved;
    values[1] = dut.u_phase.rounding;
    values[2] = dut.u_phase.table_read;
    values[3] = dut.u_phase.table_wait;
    values[4] = dut.u_phase.table_return;
    values[5] = dut.u_phase.table_ready;
    values[6] = dut.u_phase.issue_valid;
    values[7] = dut.u_phase.request_taken;
    values[8] = dut.u_phase.request_access;
    values[9] = dut.u_phase.request_wait;
    values[10] = dut.u_phase.request_return;
    values[11] = dut.u_phase.sine_done;
    values[12] = dut.u_phase.memory_enable;
    values[13] = dut.u_phase.memory_write;
    values[14] = dut.u_phase.issue_start;
    values[15] = dut.u_phase.issue_report;
    return values;
  endfunction

  function automatic logic [3:0] count_value();
    return dut.u_phase.u_divider.count;
  endfunction

  function automatic string target_name(input int target);
    if (target < COUNT_FIRST)
      return $sformatf("u_phase.u_divider.count at %0d", COUNT_FIRST - target);
    if (target < COUNT_FIRST + FLAGS)
      return $sformatf("%s at 1", flag_names[target - COUNT_FIRST]);
    return "a divider run and a table request together";
  endfunction

  // The request flags are listed without sine_done, which stays 1 for a cycle after a request has ended.
  function automatic logic target_reached(input int target);
    logic [FLAGS-1:0] values;
    values = flag_values();
    if (target < COUNT_FIRST)
      return count_value() == 4'(COUNT_FIRST - target);
    if (target < COUNT_FIRST + FLAGS)
      return values[target - COUNT_FIRST] === 1'b1;
    return count_value() != 4'd0 && (values[7] || values[8] || values[9] || values[10]);
  endfunction

  task automatic report_error(input string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("RESET FAIL at %0.3f ns: %s", $realtime, text);
  endtask

  // compare every register with its reset value
  task automatic check_registers(input string moment);
    logic [FLAGS-1:0] values;
    logic [3:0] count;
    values = flag_values();
    count = count_value();
    checks++;
    if (count !== 4'd0)
      report_error($sformatf("u_phase.u_divider.count is %0d %s, reset value 0", count, moment));
    for (int k = 0; k < FLAGS; k++)
      if (values[k] !== 1'b0)
        report_error($sformatf("%s is %b %s, reset value 0", flag_names[k], values[k], moment));
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", wide_period))
      wide_period = 8.333;
    #0.3;
    forever begin
      clk_wide = 1'b1;
      #(wide_period / 2.0);
      clk_wide = 1'b0;
      #(wide_period / 2.0);
    end
  end

  initial begin
    #1.7;
    forever begin
      clk_prec = 1'b1;
      #(PREC_PERIOD / 2.0);
      clk_prec = 1'b0;
      #(PREC_PERIOD / 2.0);
    end
  end

  initial begin
    #4.1;
    forever begin
      clk_fab = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      clk_fab = 1'b0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  // Put one word on the link and wait until it is taken. Ready is read just before the edge,
  // because the link's flops change it at that edge.
  task automatic send_word(input logic [31:0] word, input logic last);
    logic ready;
    @(posedge clk_fab);
    #(DRIVE_DELAY);
    pkt_rx_valid = 1'b1;
    pkt_rx_data = word;
    pkt_rx_last = last;
    forever begin
      #(READY_SAMPLE - DRIVE_DELAY);
      ready = pkt_rx_ready;
      @(posedge clk_fab);
      if (ready === 1'b1)
        break;
      #(DRIVE_DELAY);
    end
    #(DRIVE_DELAY);
    pkt_rx_valid = 1'b0;
    pkt_rx_last = 1'b0;
  endtask

  task automatic send_packet(input logic [31:0] words [$]);
    packet_left = words.size();
    packet_open = 1'b0;
    foreach (words[k]) begin
      send_word(words[k], k == words.size() - 1);
      packet_left--;
      packet_open = 1'b1;
    end
    packet_open = 1'b0;
  endtask

  // A packet cut by a core reset is finished with filler words, which the parser discards up to
  // pkt_rx_last, so that the next packet starts clean.
  task automatic finish_cut_packet();
    if (packet_open && packet_left > 0) begin
      $display("  finishing a cut packet with %0d filler words", packet_left);
      for (int k = packet_left; k > 0; k--)
        send_word(32'h0, k == 1);
    end
    packet_left = 0;
    packet_open = 1'b0;
  endtask

  function automatic logic [31:0] table_word(input int index);
    return {16'(index * 64), 16'(16'h7FFF - index * 64)};
  endfunction

  task automatic write_table(input int first, input int count);
    logic [31:0] words [$];
    words.push_back({OP_WRITE, 12'h000, SINE_BASE + 16'(first)});
    for (int k = first; k < first + count; k++)
      words.push_back(table_word(k));
    send_packet(words);
  endtask

  task automatic read_table(input int first, input int count);
    logic [31:0] words [$];
    words.push_back({OP_READ, 4'(0), 8'(count - 1), SINE_BASE + 16'(first)});
    send_packet(words);
  endtask

  // commit the WIDE bank and set RUN
  task automatic start_measurement();
    logic [31:0] words [$];
    words.push_back({OP_WRITE, 12'h000, ADDR_WIDE_SHADOW});
    foreach (WIDE_BANK[k])
      words.push_back(WIDE_BANK[k]);
    send_packet(words);
    words = '{{OP_WRITE, 12'h000, ADDR_COMMIT}, 32'd1};
    send_packet(words);
    words = '{{OP_WRITE, 12'h000, ADDR_CONTROL}, 32'd1};
    send_packet(words);
  endtask

  // sync channel low with one high sample every PULSE_INTERVAL frames
  task automatic send_frames();
    int index;
    logic signed [17:0] samples [8];
    index = 0;
    forever begin
      repeat (FRAME_GAP - 1)
        @(posedge clk_wide);
      @(posedge clk_wide);
      #(DRIVE_DELAY);
      samples[0] = (index % PULSE_INTERVAL == PULSE_INTERVAL - 1) ? 18'(SYNC_LEVEL) : -18'(SYNC_LEVEL);
      for (int channel = 1; channel < 8; channel++)
        samples[channel] = 18'(channel * 100 + index % 37);
      smp_frame = '0;
      for (int channel = 0; channel < 8; channel++)
        smp_frame[18 * channel +: 18] = samples[channel];
      smp_valid = 1'b1;
      @(posedge clk_wide);
      #(DRIVE_DELAY);
      smp_valid = 1'b0;
      index++;
      frames_sent++;
    end
  endtask

  // read and rewrite part of the table, so that requests of both kinds keep coming
  task automatic access_table();
    int first;
    first = 0;
    forever begin
      read_table(first, ACCESS_WORDS);
      write_table(first, ACCESS_WORDS);
      first = (first + ACCESS_WORDS) % TABLE_WORDS;
    end
  endtask

  // measure and access the table until the target is reached, then assert the core reset there
  task automatic reset_at(input int target);
    logic reached;
    logic [FLAGS-1:0] flags_before;
    logic [3:0] count_before;
    real start;
    real hold;
    int edges;
    start = $realtime;
    reached = 1'b0;
    fork
      begin : measurement
        start_measurement();
        fork
          send_frames();
          access_table();
        join
      end
      begin : watch
        while ($realtime - start < TARGET_LIMIT) begin
          @(posedge clk_wide);
          #(2.0);
          if (dut.core_rst_n === 1'b1 && target_reached(target)) begin
            reached = 1'b1;
            break;
          end
        end
      end
    join_any
    disable fork;
    smp_valid = 1'b0;
    pkt_rx_valid = 1'b0;
    pkt_rx_last = 1'b0;
    if (!reached)
      report_error($sformatf("%s not reached in %0.0f ns", target_name(target), TARGET_LIMIT));

    // assert the reset in the middle of a core cycle
    flags_before = flag_values();
    count_before = count_value();
    flags_armed |= flags_before;
    if (count_before >= 4'd1 && count_before <= 4'(COUNT_FIRST))
      counts_armed[count_before] = 1'b1;
    rst_core_n = 1'b0;
    #(CHECK_DELAY);
    check_registers("at the assertion");

    // check at every clk_wide edge of the reset
    hold = RESET_LENGTH + 1.0 + (target * 7) % 23;
    edges = 0;
    fork
      #(hold - CHECK_DELAY);
      forever begin
        @(posedge clk_wide);
        #(CHECK_DELAY);
        check_registers("during the reset");
        edges++;
      end
    join_any
    disable fork;

    // release and check at the synchronizer's release
    rst_core_n = 1'b1;
    fork
      forever begin
        @(posedge clk_wide);
        #(CHECK_DELAY);
        if (dut.core_rst_n !== 1'b0)
          break;
        check_registers("before the release reached the core");
      end
      begin
        @(posedge dut.core_rst_n);
        #(CHECK_DELAY / 2.0);
        check_registers("at the release");
      end
    join
    $display("reset %0d of %0d at %0.3f ns: %s, count %0d, flags %b, %0d edges in reset, %0d checks, %0d errors",
             target + 1, TARGETS, $realtime, target_name(target), count_before, flags_before, edges, checks, errors);
    finish_cut_packet();
  endtask

  initial begin : run
    rst_core_n <= 1'b0;
    rst_fab_n <= 1'b0;
    #(RESET_LENGTH + 100.0);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    $display("registers: %0d", FLAGS + 1);
    $display("register u_phase.u_divider.count");
    foreach (flag_names[k])
      $display("register %s", flag_names[k]);

    // load the table once, which no reset changes
    wait (dut.core_rst_n === 1'b1 && dut.fab_rst_n === 1'b1);
    for (int first = 0; first < TABLE_WORDS; first += LOAD_WORDS)
      write_table(first, LOAD_WORDS);
    $display("table loaded at %0.3f ns", $realtime);

    for (int target = 0; target < TARGETS; target++)
      reset_at(target);

    // every register must have been away from its reset value at some assertion
    for (int k = 0; k < FLAGS; k++)
      if (!flags_armed[k])
        report_error($sformatf("%s was never 1 when the reset came", flag_names[k]));
    for (int value = 1; value <= COUNT_FIRST; value++)
      if (!counts_armed[value])
        report_error($sformatf("u_phase.u_divider.count was never %0d when the reset came", value));
    $display("%0d resets, %0d register checks, %0d frames, %0d errors", TARGETS, checks, frames_sent, errors);
    if (errors == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(RUN_LIMIT);
    $display("RESET FAIL: watchdog at %0.0f ns", RUN_LIMIT);
    $finish;
  end

endmodule
