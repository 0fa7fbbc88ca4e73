// pce top-level testbench

`timescale 1ns/1ps

module pce_tb;

  // vector commands
  localparam logic [7:0] COMMAND_END = 8'h00;
  localparam logic [7:0] COMMAND_FRAME = 8'h01;
  localparam logic [7:0] COMMAND_PACKET = 8'h02;
  localparam logic [7:0] COMMAND_WAIT_LINK = 8'h03;
  localparam logic [7:0] COMMAND_WAIT_PACKETS = 8'h04;
  localparam logic [7:0] COMMAND_MODE = 8'h05;
  localparam logic [7:0] COMMAND_IDLE = 8'h06;
  localparam logic [7:0] COMMAND_READY = 8'h07;
  localparam logic [7:0] COMMAND_RESET = 8'h08;
  localparam logic [7:0] COMMAND_TEST = 8'h09;

  // vector files
  localparam int STIMULUS_WORDS = 1 << 20;
  localparam int EXPECT_WORDS = 1 << 18;
  localparam logic [31:0] STIMULUS_FILL = 32'hFFFF_FFFF;
  localparam logic [31:0] SKIP_MARK = 32'hFFFF_FFFF;

  // clocks and drive
  localparam real PREC_PERIOD = 12.207;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real CLEAN_MARGIN = 0.5;
  localparam real DRIVE_DELAY = 1.0;
  localparam real SAMPLE_MARGIN = 0.5;
  localparam real RESET_LENGTH = 400.0;
  localparam real SWITCH_WINDOW = 1000.0;
  localparam real QUIET_TIME = 2000.0;

  // packets
  localparam int RESULT_WORDS = 76;
  localparam int MAX_READ_WORDS = 34;
  localparam int EXPECT_PACKETS = 1 << 15;
  localparam int LOST_LIMIT = 2047;

  // range control
  // A RANGE_HOLD write counts once the link has stalled for it and resumed, plus a margin; frames
  // within six core edges of a core reset release may or may not be taken.
  localparam int RANGE_HOLD_RESET = 1024;
  localparam logic [15:0] RANGE_HOLD_ADDRESS = 16'h0004;
  localparam real RANGE_HOLD_LIMIT = 1000.0;
  localparam real RANGE_HOLD_MARGIN = 50.0;
  localparam int CORE_SETTLE_EDGES = 6;

  // The fabric sees its own reset through a hold flop and the core reset through a synchronizer as
  // well, so pkt_rx_ready may stay 1 for that many fabric edges after a reset falls.
  localparam int FABRIC_RESET_EDGES = 2;
  localparam int CORE_RESET_EDGES = 6;
  localparam int RELEASE_EDGES = 2;

  // spacing count
  // A write of SPACING_COUNT clears the count at one core edge three to five core cycles after its word is
  // taken; the window below is one edge wider on each side. A read may sample the count at any edge from
  // two after its command word until its response arrives.
  localparam logic [15:0] SPACING_COUNT_ADDRESS = 16'h0005;
  localparam int COUNT_FIRST_EDGE = 2;
  localparam int COUNT_LAST_EDGE = 6;
  localparam int COUNT_LIMIT = 'hFFFF;
  localparam int WIDE_SPACING = 12;
  localparam int PREC_SPACING = 40;
  localparam int LONG_AGO = 1 << 20;

  localparam int ERROR_LIMIT = 20;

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

  // the link runs on the fabric tree's clock
  wire link_clock = test_mode ? scan_clk : clk_fab;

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

  // run state
  string test_name;
  string vector_folder;
  int seed;
  real wide_period;
  real wide_drive;
  real prec_drive;
  real fabric_drive;
  logic [31:0] random_state;
  int errors = 0;
  logic started = 1'b0;
  logic finished = 1'b0;
  logic core_mode = 1'b0;
  real switch_end = 0.0;
  real last_drive_time = -1.0;
  logic last_drive_mode = 1'b0;
  logic last_drive_test = 1'b0;
  longint core_cycles = 0;

  // scan clock and the next rising edges of the functional clocks
  logic scan_running = 1'b0;
  logic scan_idle = 1'b1;
  real wide_rise_due = 0.0;
  real prec_rise_due = 0.0;
  real fabric_rise_due = 0.0;

  // vectors
  logic [31:0] stimulus [0:STIMULUS_WORDS-1];
  logic [31:0] expected [0:EXPECT_WORDS-1];
  int stimulus_length;
  int expected_length;
  int expected_packets;

  // reset episodes
  real core_reset_end = -1.0e9;
  logic core_reset_active = 1'b1;
  int fabric_resets = 0;
  real core_reset_start = 0.0;
  real fabric_reset_start = 0.0;

  // configuration sender
  logic [31:0] posted_data [$];
  logic posted_last [$];
  int posted_words = 0;
  int accepted_words = 0;
  logic sending = 1'b0;
  int config_word_index = 0;
  logic [31:0] config_command;
  logic config_discarding = 1'b0;

  // range hold tracking
  int range_hold = RANGE_HOLD_RESET;
  logic range_hold_known = 1'b1;
  real range_hold_settle = -1.0;
  logic range_hold_pending = 1'b0;
  logic range_hold_stalled = 1'b0;

  // range model
  logic [7:0] range_bit = '0;
  logic [7:0] range_known = '1;
  int range_count [8];
  logic [7:0] range_lag1_bit = '0;
  logic [7:0] range_lag1_known = '1;
  logic [7:0] range_lag2_bit = '0;
  logic [7:0] range_lag2_known = '1;
  int core_edges_since_reset = 0;
  int range_checks = 0;

  // count model: the count lies between count_low and count_high, and count_kept is its value if a clear
  // in flight at a fabric reset does not land
  int count_low = 0;
  int count_high = 0;
  int count_kept = 0;
  logic count_known = 1'b1;
  int frame_age = LONG_AGO;
  logic frame_age_exact = 1'b1;
  logic clear_pending = 1'b0;
  logic clear_certain = 1'b1;
  logic clear_clean = 1'b1;
  longint clear_first;
  longint clear_last;
  longint count_read_first [$];
  int count_read_low [$];
  int count_read_high [$];
  logic count_read_known [$];
  logic count_reads_off = 1'b0;
  int count_checks = 0;

  // receiver
  int packets_received = 0;
  int packets_compared = 0;
  int packets_skipped = 0;
  int packets_cut = 0;
  int packets_aborted = 0;
  logic receiving = 1'b0;
  logic header_waiting = 1'b0;
  logic [31:0] packet_words [0:RESULT_WORDS-1];
  int packet_length = 0;
  real packet_start = 0.0;
  int ready_pattern = 0;
  int expected_start [0:EXPECT_PACKETS-1];
  int expected_skip [0:EXPECT_PACKETS];
  logic expected_taken [0:EXPECT_PACKETS-1];
  int next_expected = 0;
  int skip_region_at = -1;
  logic skip_active = 1'b0;
  int skip_allowance = 0;
  int skip_used = 0;

  // Result sequence: every result since the core reset that numbering_start names is checked against the
  // sequence numbers missing before it. A fabric reset empties the queue without counting, so the first
  // result after one may count fewer losses than are missing.
  int results_received = 0;
  int results_lost = 0;
  int lost_checks = 0;
  int lost_floor = 0;
  int lost_fault = 0;
  logic [15:0] next_sequence = '0;
  int lost_due = 0;
  real numbering_start = 0.0;
  real last_result_start = 0.0;

  // result arrivals for the throughput figure
  real result_time [$];
  int result_length [$];
  logic result_mode [$];

  // Count a failed check and stop the run once the limit is reached.
  task automatic report_error(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR [%0.3f ns] %s: %s", $realtime, test_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  // Draw the next number of a seeded xorshift sequence.
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Split a period into whole picoseconds for the high and low phases.
  function automatic real high_phase(input real period);
    int period_ps;
    period_ps = $rtoi(period * 1000.0 + 0.5);
    return (period_ps / 2) / 1000.0;
  endfunction

  function automatic real low_phase(input real period);
    int period_ps;
    period_ps = $rtoi(period * 1000.0 + 0.5);
    return (period_ps - period_ps / 2) / 1000.0;
  endfunction

  function automatic real start_phase(input real period);
    int period_ps;
    period_ps = $rtoi(period * 1000.0 + 0.5);
    return (next_random() % period_ps) / 1000.0;
  endfunction

  function automatic real core_period(input logic mode);
    return mode ? PREC_PERIOD : wide_period;
  endfunction

  // Drive point of smp_* after the running clock's edge; scan runs keep the default.
  function automatic real core_drive();
    if (test_mode)
      return DRIVE_DELAY;
    return core_mode ? prec_drive : wide_drive;
  endfunction

  // Wait for the next rising edge of the core tree's clock and step past it.
  task automatic next_core_cycle();
    if (test_mode)
      @(posedge scan_clk);
    else if (core_mode)
      @(posedge clk_prec);
    else
      @(posedge clk_wide);
    #(core_drive());
    last_drive_time = $realtime;
    last_drive_mode = core_mode;
    last_drive_test = test_mode;
  endtask

  task automatic align_to_core_clock();
    if (last_drive_time != $realtime || last_drive_mode != core_mode || last_drive_test != test_mode)
      next_core_cycle();
  endtask

  // Wait until the running source clock and clk_fab are low and neither rises soon, so that
  // moving test_mode gives no rising edge on either tree.
  task automatic wait_clean_clocks();
    real source_due;
    forever begin
      source_due = core_mode ? prec_rise_due : wide_rise_due;
      if (clk_fab === 1'b0 && (core_mode ? clk_prec : clk_wide) === 1'b0 && scan_clk === 1'b0
          && source_due - $realtime > CLEAN_MARGIN && fabric_rise_due - $realtime > CLEAN_MARGIN)
        break;
      #(CLEAN_MARGIN / 2.0);
    end
  endtask

  // clocks, reset and stimulus
  initial begin : run
    real wide_start;
    real prec_start;
    real fabric_start;
    real latest_start;
    real wide_high;
    real wide_low;
    real prec_high;
    real prec_low;
    real fabric_high;
    real fabric_low;

    // Fall from unknown at time 0, so that every asynchronous reset sees an edge.
    rst_core_n <= 1'b0;
    rst_fab_n <= 1'b0;
    for (int k = 0; k < 8; k++)
      range_count[k] = 0;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      report_error("no +test=NAME given");
      finish_run();
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", wide_period))
      wide_period = 8.333;
    if (!$value$plusargs("vectors=%s", vector_folder))
      vector_folder = "tb/vectors";

    // A loss run fails unless at least lost_at_least results were lost. lost_fault adds to every lost count
    // expected, so that the check can be seen to fail.
    if (!$value$plusargs("lost_at_least=%d", lost_floor))
      lost_floor = 0;
    if (!$value$plusargs("lost_fault=%d", lost_fault))
      lost_fault = 0;

    // Timed runs move each input after its clock's arrival at the registers; the default suits runs without delays.
    if (!$value$plusargs("wide_drive_ns=%f", wide_drive))
      wide_drive = DRIVE_DELAY;
    if (!$value$plusargs("prec_drive_ns=%f", prec_drive))
      prec_drive = DRIVE_DELAY;
    if (!$value$plusargs("fabric_drive_ns=%f", fabric_drive))
      fabric_drive = DRIVE_DELAY;
    check_drive("wide_drive_ns", wide_drive, wide_period);
    check_drive("prec_drive_ns", prec_drive, PREC_PERIOD);
    check_drive("fabric_drive_ns", fabric_drive, FABRIC_PERIOD);
    if (wide_drive != DRIVE_DELAY || prec_drive != DRIVE_DELAY || fabric_drive != DRIVE_DELAY)
      $display("drive: smp_* %0.3f ns after clk_wide, %0.3f ns after clk_prec, pkt_* %0.3f ns after clk_fab",
               wide_drive, prec_drive, fabric_drive);
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 32'h1;
    $display("run %s, seed %0d, clk_wide period %0.3f ns", test_name, seed, wide_period);

    load_vectors();

    // Start the clocks at random phases, leaving scan_clk idle until a run enters test mode.
    wide_high = high_phase(wide_period);
    wide_low = low_phase(wide_period);
    prec_high = high_phase(PREC_PERIOD);
    prec_low = low_phase(PREC_PERIOD);
    fabric_high = high_phase(FABRIC_PERIOD);
    fabric_low = low_phase(FABRIC_PERIOD);
    wide_start = start_phase(wide_period);
    prec_start = start_phase(PREC_PERIOD);
    fabric_start = start_phase(FABRIC_PERIOD);
    $display("clock phases: wide %0.3f ns, prec %0.3f ns, fabric %0.3f ns", wide_start, prec_start, fabric_start);
    fork
      begin : wide_clock
        #(wide_start);
        forever begin
          clk_wide = 1'b1;
          #(wide_high);
          clk_wide = 1'b0;
          wide_rise_due = $realtime + wide_low;
          #(wide_low);
        end
      end
      begin : prec_clock
        #(prec_start);
        forever begin
          clk_prec = 1'b1;
          #(prec_high);
          clk_prec = 1'b0;
          prec_rise_due = $realtime + prec_low;
          #(prec_low);
        end
      end
      begin : fabric_clock
        #(fabric_start);
        forever begin
          clk_fab = 1'b1;
          #(fabric_high);
          clk_fab = 1'b0;
          fabric_rise_due = $realtime + fabric_low;
          #(fabric_low);
        end
      end
      begin : test_clock
        forever begin
          scan_idle = 1'b1;
          wait (scan_running);
          scan_idle = 1'b0;
          #(SCAN_PERIOD / 2.0);
          scan_clk = 1'b1;
          #(SCAN_PERIOD / 2.0);
          scan_clk = 1'b0;
        end
      end
      watchdog();
      send_configuration();
      receive_results();
    join_none

    // Hold both resets for the minimum length once every clock runs.
    latest_start = wide_start;
    if (prec_start > latest_start)
      latest_start = prec_start;
    if (fabric_start > latest_start)
      latest_start = fabric_start;
    fabric_resets = 1;
    #(latest_start + RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    core_reset_active = 1'b0;
    core_reset_end = $realtime;
    started = 1'b1;
    $display("[%t] resets released", $realtime);

    interpret();
    finish_wait();
    finish_run();
  end

  // Refuse a drive that would pass the point where the testbench samples the outputs.
  task automatic check_drive(input string name, input real drive, input real period);
    if (drive < 0.0 || drive > period - SAMPLE_MARGIN) begin
      report_error($sformatf("+%s=%0.3f lies outside 0 to %0.3f ns", name, drive, period - SAMPLE_MARGIN));
      finish_run();
    end
  endtask

  // Read both vector files and find their lengths.
  task automatic load_vectors();
    string stimulus_file;
    string expect_file;
    int file;
    int index;
    int length;
    int skip;

    stimulus_file = {vector_folder, "/", test_name, ".stim"};
    expect_file = {vector_folder, "/", test_name, ".expect"};
    file = $fopen(stimulus_file, "r");
    if (file == 0) begin
      report_error({"cannot open ", stimulus_file});
      finish_run();
    end
    $fclose(file);
    file = $fopen(expect_file, "r");
    if (file == 0) begin
      report_error({"cannot open ", expect_file});
      finish_run();
    end
    $fclose(file);

    // Fill both memories first, because a short file leaves the rest untouched.
    for (int i = 0; i < STIMULUS_WORDS; i++)
      stimulus[i] = STIMULUS_FILL;
    for (int i = 0; i < EXPECT_WORDS; i++)
      expected[i] = '0;
    $readmemh(stimulus_file, stimulus);
    $readmemh(expect_file, expected);

    // Walk the stimulus to its END.
    index = 0;
    stimulus_length = -1;
    while (stimulus_length < 0 && index < STIMULUS_WORDS) begin
      case (stimulus[index][31:24])
        COMMAND_END:
          stimulus_length = index + 1;
        COMMAND_FRAME:
          index += 6;
        COMMAND_PACKET:
          index += 1 + int'(stimulus[index][23:0]);
        COMMAND_WAIT_LINK, COMMAND_WAIT_PACKETS, COMMAND_MODE, COMMAND_IDLE, COMMAND_READY, COMMAND_RESET, COMMAND_TEST:
          index += 1;
        default: begin
          report_error($sformatf("stimulus word %0d holds unknown command %h", index, stimulus[index]));
          finish_run();
        end
      endcase
    end
    if (stimulus_length < 0) begin
      report_error("stimulus has no END within its memory");
      finish_run();
    end

    // Index the expected packets. A header word is never 0, so the first 0 at a packet boundary ends the file.
    index = 0;
    expected_packets = 0;
    skip = 0;
    while (index < EXPECT_WORDS && expected[index] != 0) begin
      if (expected[index] == SKIP_MARK) begin
        skip += int'(expected[index + 1]);
        index += 2;
      end else begin
        length = int'(expected[index][23:16]);
        if (length < 2 || expected_packets >= EXPECT_PACKETS) begin
          report_error($sformatf("expected word %0d is not a header or one too many: %h", index, expected[index]));
          finish_run();
        end
        expected_start[expected_packets] = index;
        expected_skip[expected_packets] = skip;
        expected_taken[expected_packets] = 1'b0;
        skip = 0;
        index += length;
        expected_packets++;
      end
    end
    if (index >= EXPECT_WORDS) begin
      report_error("expected packets overflow their memory");
      finish_run();
    end
    expected_skip[expected_packets] = skip;
    expected_length = index;
    $display("vectors: %0d stimulus words, %0d expected packets in %0d words", stimulus_length, expected_packets, expected_length);
    advance_expected();
  endtask

  // Stop the run after a time derived from the stimulus.
  task automatic watchdog();
    real limit;
    real period;
    real mode_period;
    int index;
    int count;

    limit = 0.0;
    period = wide_period;
    mode_period = wide_period;
    index = 0;
    while (index < stimulus_length) begin
      case (stimulus[index][31:24])
        COMMAND_FRAME: begin
          count = stimulus[index][23:0];
          limit += (count + 1) * period;
          index += 6;
        end
        COMMAND_PACKET: begin
          count = int'(stimulus[index][23:0]);
          limit += 200.0 * count;
          index += 1 + count;
        end
        COMMAND_MODE: begin
          mode_period = stimulus[index][0] ? PREC_PERIOD : wide_period;
          if (period != SCAN_PERIOD)
            period = mode_period;
          limit += SWITCH_WINDOW;
          index += 1;
        end
        COMMAND_TEST: begin
          period = stimulus[index][0] ? SCAN_PERIOD : mode_period;
          limit += SWITCH_WINDOW;
          index += 1;
        end
        COMMAND_IDLE: begin
          count = stimulus[index][23:0];
          limit += (count + 1) * period;
          index += 1;
        end
        COMMAND_RESET: begin
          count = stimulus[index][23:8];
          limit += RESET_LENGTH + count;
          index += 1;
        end
        default:
          index += 1;
      endcase
    end
    limit += 4.0 * FABRIC_PERIOD * expected_length;
    limit = 3.0 * limit + 20000.0 + QUIET_TIME;
    $display("watchdog set to %0.1f us", limit / 1000.0);
    #(limit);
    report_error($sformatf("watchdog expired after %0.1f us, %0d of %0d expected packets compared", limit / 1000.0, packets_compared, expected_packets));
    finish_run();
  endtask

  // Print the verdict and end the simulation.
  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("packets: %0d received, %0d compared, %0d in reset regions, %0d aborted, %0d cut by a fabric reset", packets_received, packets_compared, packets_skipped, packets_aborted, packets_cut);
      $display("results: %0d received, %0d lost, %0d lost counts compared", results_received, results_lost, lost_checks);
      $display("core cycles: %0d, range bits compared: %0d, count reads compared: %0d", core_cycles, range_checks, count_checks);
      if (next_expected < expected_packets)
        $display("next expected packet %0d, header %h, has not arrived", next_expected + 1, expected[expected_start[next_expected]]);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endtask

  // stimulus interpreter
  task automatic interpret();
    int index;
    logic [7:0] command;
    logic [23:0] argument;
    int gap;
    int count;
    real reset_time;
    int extra;

    index = 0;
    while (index < stimulus_length) begin
      command = stimulus[index][31:24];
      argument = stimulus[index][23:0];
      case (command)
        COMMAND_END: begin
          $display("[%t] END", $realtime);
          index = stimulus_length;
        end

        COMMAND_FRAME: begin
          gap = int'(argument);
          if (gap < 1)
            gap = 1;
          align_to_core_clock();
          repeat (gap - 1)
            next_core_cycle();
          smp_frame[31:0] = stimulus[index + 1];
          smp_frame[63:32] = stimulus[index + 2];
          smp_frame[95:64] = stimulus[index + 3];
          smp_frame[127:96] = stimulus[index + 4];
          smp_frame[151:128] = stimulus[index + 5][23:0];
          smp_valid = 1'b1;
          next_core_cycle();
          smp_valid = 1'b0;
          index += 6;
        end

        COMMAND_PACKET: begin
          count = int'(argument);
          if (count < 1)
            report_error($sformatf("PACKET at stimulus word %0d has no words", index));
          for (int i = 1; i <= count; i++) begin
            posted_data.push_back(stimulus[index + i]);
            posted_last.push_back(i == count);
          end
          posted_words += count;
          index += 1 + count;
        end

        COMMAND_WAIT_LINK: begin
          $display("[%t] WAIT_LINK", $realtime);
          while (accepted_words < posted_words)
            @(posedge link_clock);
          index += 1;
        end

        COMMAND_WAIT_PACKETS: begin
          $display("[%t] WAIT_PACKETS %0d", $realtime, argument);
          while (packets_received < int'(argument))
            @(posedge link_clock);
          index += 1;
        end

        COMMAND_MODE: begin
          $display("[%t] MODE %s", $realtime, argument[0] ? "PREC" : "WIDE");
          mode_prec = argument[0];
          if (core_mode != argument[0])
            switch_end = $realtime + SWITCH_WINDOW;
          core_mode = argument[0];
          index += 1;
        end

        COMMAND_IDLE: begin
          align_to_core_clock();
          repeat (int'(argument))
            next_core_cycle();
          index += 1;
        end

        COMMAND_READY: begin
          $display("[%t] READY pattern %0d", $realtime, argument);
          if (argument > 3)
            report_error($sformatf("READY pattern %0d is not defined", argument));
          ready_pattern = int'(argument);
          index += 1;
        end

        COMMAND_RESET: begin
          $display("[%t] RESET core %0d fabric %0d for %0d ns", $realtime, argument[0], argument[1], 400 + int'(argument[23:8]));
          if (argument[0]) begin
            rst_core_n = 1'b0;
            start_core_reset();
          end
          if (argument[1]) begin
            rst_fab_n = 1'b0;
            fabric_resets++;
            fabric_reset_start = $realtime;
          end
          extra = argument[23:8];
          reset_time = RESET_LENGTH + extra;
          #(reset_time);
          rst_core_n = 1'b1;
          rst_fab_n = 1'b1;
          if (argument[0]) begin
            core_reset_active = 1'b0;
            core_reset_end = $realtime;
          end
          index += 1;
        end

        COMMAND_TEST: begin
          $display("[%t] TEST %0d", $realtime, argument[0]);
          if (argument > 1)
            report_error($sformatf("TEST %0d is not defined", argument));
          if (argument[0] != test_mode) begin
            if (!argument[0]) begin
              scan_running = 1'b0;
              wait (scan_idle);
            end
            wait_clean_clocks();
            test_mode = argument[0];
            scan_running = argument[0];
            switch_end = $realtime + SWITCH_WINDOW;
          end
          index += 1;
        end

        default: begin
          report_error($sformatf("unknown command %h at stimulus word %0d", stimulus[index], index));
          index = stimulus_length;
        end
      endcase
    end
  endtask

  // Note a core reset for the range model and the trailer check.
  task automatic start_core_reset();
    core_reset_active = 1'b1;
    core_reset_start = $realtime;
    range_hold = RANGE_HOLD_RESET;
    range_hold_known = 1'b1;
    range_hold_settle = -1.0;
    range_hold_pending = 1'b0;
    if (config_word_index != 0)
      config_discarding = 1'b1;
  endtask

  // Wait for every expected packet, then for a quiet link.
  task automatic finish_wait();
    while (next_expected < expected_packets)
      @(posedge link_clock);
    #(QUIET_TIME);
    if (receiving)
      report_error($sformatf("a packet of %0d words is still incomplete at the end", packet_length));
    if (accepted_words < posted_words)
      report_error($sformatf("%0d configuration words were never accepted", posted_words - accepted_words));
    if (results_lost < lost_floor)
      report_error($sformatf("%0d results lost, the run needs at least %0d", results_lost, lost_floor));
    report_figures();
  endtask

  // configuration link sender
  task automatic send_configuration();
    forever begin
      @(posedge link_clock);
      #(fabric_drive);
      if (posted_data.size() > 0 && rst_fab_n == 1'b1) begin
        pkt_rx_valid = 1'b1;
        pkt_rx_data = posted_data[0];
        pkt_rx_last = posted_last[0];
      end else begin
        pkt_rx_valid = 1'b0;
        pkt_rx_data = '0;
        pkt_rx_last = 1'b0;
      end
      #(FABRIC_PERIOD - fabric_drive - SAMPLE_MARGIN);

      // The write has reached the core once the link stalls for it and then takes words again.
      if (range_hold_pending) begin
        if (pkt_rx_ready === 1'b0)
          range_hold_stalled = 1'b1;
        else if (range_hold_stalled) begin
          range_hold_pending = 1'b0;
          if ($realtime + RANGE_HOLD_MARGIN < range_hold_settle)
            range_hold_settle = $realtime + RANGE_HOLD_MARGIN;
        end
      end

      // take the word that moved
      if (pkt_rx_valid === 1'b1 && pkt_rx_ready === 1'b1) begin
        note_configuration_word(pkt_rx_data, pkt_rx_last);
        accepted_words++;
        sending = ~pkt_rx_last;
        void'(posted_data.pop_front());
        void'(posted_last.pop_front());
      end

      // A fabric reset also resets the host's bridge, which drops the rest of a packet it had started.
      if (rst_fab_n == 1'b0) begin
        config_word_index = 0;
        config_discarding = 1'b0;
      end

      if (rst_fab_n == 1'b0)
        count_fabric_reset();

      // A RANGE_HOLD write still in flight at a fabric reset may or may not have landed.
      if (rst_fab_n == 1'b0 && range_hold_pending) begin
        range_hold_pending = 1'b0;
        range_hold_known = 1'b0;
      end
      if (rst_fab_n == 1'b0 && sending) begin
        while (posted_data.size() > 0 && posted_last[0] == 1'b0) begin
          void'(posted_data.pop_front());
          void'(posted_last.pop_front());
          accepted_words++;
        end
        if (posted_data.size() > 0) begin
          void'(posted_data.pop_front());
          void'(posted_last.pop_front());
          accepted_words++;
        end
        sending = 1'b0;
        $display("[%t] fabric reset dropped the rest of a configuration packet", $realtime);
      end
    end
  endtask

  // Follow writes to RANGE_HOLD as the parser sees them.
  task automatic note_configuration_word(input logic [31:0] word, input logic last);
    logic [15:0] address;

    if (config_discarding) begin
      if (last)
        config_discarding = 1'b0;
    end else if (config_word_index == 0) begin
      config_command = word;
      if (word[31:28] == 4'd2 && word[15:0] <= SPACING_COUNT_ADDRESS
          && int'(word[15:0]) + int'(word[20:16]) >= int'(SPACING_COUNT_ADDRESS))
        count_read_taken();
    end else if (config_command[31:28] == 4'd1) begin
      address = config_command[15:0] + 16'(config_word_index - 1);
      if (address == SPACING_COUNT_ADDRESS)
        count_clear_taken();
      if (address == RANGE_HOLD_ADDRESS) begin
        range_hold = int'(word[15:0]);
        range_hold_known = 1'b1;
        range_hold_settle = $realtime + RANGE_HOLD_LIMIT;
        range_hold_pending = 1'b1;
        range_hold_stalled = 1'b0;
      end
    end
    config_word_index = last || config_discarding ? 0 : config_word_index + 1;
  endtask

  // result link receiver
  task automatic receive_results();
    logic previous_valid;
    logic previous_ready;
    logic [31:0] previous_data;
    logic previous_last;
    int previous_fabric_resets;
    int fabric_low_edges;
    int core_low_edges;
    int edges_since_reset;
    logic [31:0] draw;

    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_data = '0;
    previous_last = 1'b0;
    previous_fabric_resets = 0;
    fabric_low_edges = 0;
    core_low_edges = 0;
    edges_since_reset = 0;
    forever begin
      @(posedge link_clock);

      // draw pkt_tx_ready for the next edge
      #(fabric_drive);
      draw = next_random();
      case (ready_pattern)
        0: pkt_tx_ready = 1'b1;
        1: pkt_tx_ready = draw[16];
        2: pkt_tx_ready = 1'b0;
        default: pkt_tx_ready = (draw[31:8] % 10) != 0;
      endcase
      #(FABRIC_PERIOD - fabric_drive - SAMPLE_MARGIN);

      // count reset edges at the link
      fabric_low_edges = rst_fab_n ? 0 : fabric_low_edges + 1;
      core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
      if (!rst_fab_n || !rst_core_n)
        edges_since_reset = 0;
      else
        edges_since_reset++;

      if (started) begin
        // control outputs known
        assert (!$isunknown(pkt_tx_valid) && !$isunknown(pkt_tx_last) && !$isunknown(pkt_rx_ready))
        else
          report_error($sformatf("link control output unknown: pkt_tx_valid %b pkt_tx_last %b pkt_rx_ready %b", pkt_tx_valid, pkt_tx_last, pkt_rx_ready));

        // ready low through either reset
        if ((fabric_low_edges >= FABRIC_RESET_EDGES) || (core_low_edges >= CORE_RESET_EDGES) || (edges_since_reset >= 1 && edges_since_reset <= RELEASE_EDGES))
          assert (pkt_rx_ready === 1'b0)
          else
            report_error($sformatf("pkt_rx_ready is 1 during or right after a reset (fabric low %0d edges, core low %0d edges, %0d edges since release)", fabric_low_edges, core_low_edges, edges_since_reset));
      end

      if (!rst_fab_n) begin
        if (started)
          assert (pkt_tx_valid === 1'b0)
          else
            report_error("pkt_tx_valid is 1 during a fabric reset");
        if (receiving) begin
          packets_cut++;
          $display("[%t] fabric reset cut a packet after %0d words", $realtime, packet_length);
        end
        receiving = 1'b0;
        header_waiting = 1'b0;
        packet_length = 0;
        previous_valid = 1'b0;
        previous_fabric_resets = fabric_resets;
      end else if (started) begin
        // hold while stalled
        if (previous_valid && !previous_ready && previous_fabric_resets == fabric_resets)
          assert (pkt_tx_valid === 1'b1 && pkt_tx_data === previous_data && pkt_tx_last === previous_last)
          else
            report_error($sformatf("result word changed while stalled: valid %b data %h last %b, was data %h last %b", pkt_tx_valid, pkt_tx_data, pkt_tx_last, previous_data, previous_last));

        if (pkt_tx_valid === 1'b1 && !receiving && !header_waiting) begin
          packet_start = $realtime;
          header_waiting = 1'b1;
        end
        if (pkt_tx_valid === 1'b1 && pkt_tx_ready === 1'b1)
          take_word(pkt_tx_data, pkt_tx_last === 1'b1);
        previous_valid = pkt_tx_valid === 1'b1;
        previous_ready = pkt_tx_ready;
        previous_data = pkt_tx_data;
        previous_last = pkt_tx_last;
        previous_fabric_resets = fabric_resets;
      end
    end
  endtask

  // A fabric reset lowers pkt_tx_valid at once.
  always @(negedge rst_fab_n) begin
    if (started) begin
      #(SAMPLE_MARGIN);
      if (!rst_fab_n)
        assert (pkt_tx_valid === 1'b0)
        else
          report_error("pkt_tx_valid did not fall at once with the fabric reset");
    end
  end

  // Collect one result link word and close the packet at pkt_tx_last.
  task automatic take_word(input logic [31:0] word, input logic last);
    int stated;

    if (!receiving) begin
      receiving = 1'b1;
      header_waiting = 1'b0;
      packet_length = 0;
    end
    if (packet_length < RESULT_WORDS)
      packet_words[packet_length] = word;
    packet_length++;
    if (last) begin
      receiving = 1'b0;
      close_packet();
      packet_length = 0;
    end else begin
      stated = int'(packet_words[0][23:16]);
      if (packet_length == stated)
        report_error($sformatf("packet with header %h has no pkt_tx_last on its word %0d", packet_words[0], stated - 1));
    end
  endtask

  // Check framing, print the packet and compare it.
  task automatic close_packet();
    logic [31:0] header;
    logic [31:0] trailer;
    int stated;
    logic aborted;
    string flags;

    header = packet_words[0];
    stated = int'(header[23:16]);
    trailer = packet_length <= RESULT_WORDS ? packet_words[packet_length - 1] : 32'h0;
    aborted = trailer[31];
    packets_received++;

    // print the arrival
    flags = "";
    if (header[31:28] == 4'd1) begin
      if (header[27])
        flags = {flags, " spacing"};
      if (header[26])
        flags = {flags, " timeout"};
      if (header[25])
        flags = {flags, " discontinuity"};
      if (header[24])
        flags = {flags, " prec"};
    end
    if (aborted)
      flags = {flags, " aborted"};
    if (header[31:28] == 4'd1)
      $display("[%t] packet %0d: result seq %0d words %0d%s", $realtime, packets_received, header[15:0], packet_length, flags);
    else if (header[31:28] == 4'd2)
      $display("[%t] packet %0d: read response addr 0x%04h words %0d%s", $realtime, packets_received, header[15:0], packet_length, flags);
    else
      $display("[%t] packet %0d: unknown type %0d words %0d", $realtime, packets_received, header[31:28], packet_length);

    // framing
    if (packet_length != stated)
      report_error($sformatf("packet %0d: header %h states %0d words, pkt_tx_last came on word %0d", packets_received, header, stated, packet_length));
    if (packet_length < 2)
      report_error($sformatf("packet %0d: %0d words leave no room for a trailer", packets_received, packet_length));
    if (header[31:28] == 4'd1 && stated != RESULT_WORDS)
      report_error($sformatf("packet %0d: result header %h states %0d words", packets_received, header, stated));
    if (header[31:28] == 4'd2 && (header[27:24] != 0 || stated < 3 || stated > MAX_READ_WORDS))
      report_error($sformatf("packet %0d: read response header %h is malformed", packets_received, header));
    if (header[31:28] != 4'd1 && header[31:28] != 4'd2)
      report_error($sformatf("packet %0d: header %h has an unknown type", packets_received, header));
    if (trailer[15:0] != header[15:0] || trailer[30:16] != 0)
      report_error($sformatf("packet %0d: trailer %h does not match header %h", packets_received, trailer, header));

    // Only a core reset during the packet may abort it; the fabric learns of the reset a few cycles late.
    if (aborted) begin
      packets_aborted++;
      if (!(core_reset_active || core_reset_end >= packet_start - 100.0))
        report_error($sformatf("packet %0d: aborted trailer %h without a core reset", packets_received, trailer));
    end

    if (header[31:28] == 4'd2 && !aborted && packet_length == stated && header[15:0] <= SPACING_COUNT_ADDRESS
        && int'(header[15:0]) + stated - 2 > int'(SPACING_COUNT_ADDRESS))
      count_response(packet_words[1 + int'(SPACING_COUNT_ADDRESS - header[15:0])]);

    if (header[31:28] == 4'd1 && !aborted && packet_length == RESULT_WORDS) begin
      result_time.push_back(packet_start);
      result_length.push_back(int'(packet_words[1][20:0]));
      result_mode.push_back(header[24]);
      check_sequence(header[15:0], int'(packet_words[2][31:21]));
    end

    compare_packet();
  endtask

  // Check a result's lost count against the sequence numbers missing before it.
  task automatic check_sequence(input logic [15:0] number, input int lost);
    int missing;
    int fewest;

    // A result that starts after a core reset is numbered from 0 again.
    if (core_reset_start > numbering_start && packet_start > core_reset_start) begin
      numbering_start = core_reset_start;
      last_result_start = core_reset_start;
      next_sequence = '0;
      lost_due = 0;
    end

    missing = int'(number - next_sequence);
    results_received++;
    results_lost += missing;
    fewest = lost_due + lost_fault;
    lost_due += missing;
    if (lost_due > LOST_LIMIT)
      lost_due = LOST_LIMIT;
    if (fabric_reset_start > last_result_start) begin
      if (lost < fewest || lost > lost_due + lost_fault)
        report_error($sformatf("result seq %0d: lost count %0d, expected %0d to %0d after a fabric reset", number, lost, fewest, lost_due + lost_fault));
      lost_due = lost;
    end else begin
      lost_checks++;
      if (lost != lost_due + lost_fault)
        report_error($sformatf("result seq %0d: lost count %0d, expected %0d from the sequence numbers missing since the core reset", number, lost, lost_due + lost_fault));
    end
    next_sequence = number + 16'd1;
    last_result_start = packet_start;
  endtask

  // Open the reset region in front of the next expected packet once every packet before it has arrived.
  task automatic advance_expected();
    while (next_expected < expected_packets && expected_taken[next_expected])
      next_expected++;
    if (expected_skip[next_expected] > 0 && skip_region_at != next_expected) begin
      skip_region_at = next_expected;
      skip_active = 1'b1;
      skip_allowance = expected_skip[next_expected];
      skip_used = 0;
    end
  endtask

  // Find the first outstanding expected packet of the same type before the next reset region.
  // Read responses and result packets are matched as two streams, because when a read is formed
  // against the closing periods depends on link timing that the interface leaves open.
  function automatic int find_expected(input logic [3:0] packet_type);
    for (int i = next_expected; i < expected_packets; i++) begin
      if (i > next_expected && expected_skip[i] > 0)
        return -1;
      if (!expected_taken[i] && expected[expected_start[i]][31:28] == packet_type)
        return i;
    end
    return -1;
  endfunction

  // Compare the packet with its expected packet, or let a reset region absorb it.
  task automatic compare_packet();
    int match;
    int start;
    int length;
    int mismatches;
    logic [31:0] want;
    logic [31:0] seen;

    match = find_expected(packet_words[0][31:28]);
    if (skip_active) begin
      if (match >= 0 && packet_words[0] == expected[expected_start[match]]) begin
        skip_active = 1'b0;
      end else begin
        skip_used++;
        packets_skipped++;
        if (skip_used > skip_allowance)
          report_error($sformatf("packet %0d: %0d packets in a reset region that allows %0d", packets_received, skip_used, skip_allowance));
        return;
      end
    end

    if (next_expected >= expected_packets) begin
      report_error($sformatf("packet %0d with header %h arrived after every expected packet", packets_received, packet_words[0]));
      return;
    end
    if (match < 0)
      match = next_expected;

    start = expected_start[match];
    length = int'(expected[start][23:16]);
    mismatches = 0;
    if (packet_length != length)
      report_error($sformatf("packet %0d (expected packet %0d): %0d words, expected %0d", packets_received, match + 1, packet_length, length));
    for (int i = 0; i < length && i < packet_length && i < RESULT_WORDS; i++) begin
      want = expected[start + i];
      seen = packet_words[i];
      if (seen !== want) begin
        mismatches++;
        if (mismatches <= 4)
          report_error($sformatf("packet %0d (expected packet %0d, header %h) word %0d: expected %h, seen %h", packets_received, match + 1, expected[start], i, want, seen));
      end
    end
    if (mismatches > 4)
      $display("packet %0d: %0d words differ in all", packets_received, mismatches);
    packets_compared++;
    expected_taken[match] = 1'b1;
    advance_expected();
  endtask

  // Print the throughput figures of the workload runs.
  task automatic report_figures();
    int count;
    longint frames;
    real cycles;
    real per_frame;
    string figure;

    if (test_name == "workload_wide" || test_name == "workload_prec") begin
      if (test_name == "workload_wide")
        figure = "wide_frame_cycles";
      else
        figure = "prec_frame_cycles";
      count = result_time.size();
      if (count < 2) begin
        report_error($sformatf("%0d result packets leave no throughput to measure", count));
      end else begin
        // Each result packet marks the start of the next period, so the frames between arrivals are the later periods' lengths.
        frames = 0;
        for (int i = 1; i < count; i++) begin
          frames += result_length[i];
          if (result_mode[i] != result_mode[0])
            report_error("the workload's result packets span both modes");
        end
        cycles = (result_time[count - 1] - result_time[0]) / core_period(result_mode[0]);
        if (frames == 0) begin
          report_error("the workload's periods hold no frames");
        end else begin
          per_frame = cycles / frames;
          $display("throughput: %0.1f core cycles for %0d frames in %0d periods", cycles, frames, count - 1);
          $display("FIGURE %s %0.2f", figure, per_frame);
        end
      end
      if (test_name == "workload_wide")
        $display("FIGURE cycles %0d", core_cycles);
    end
  endtask

  // Sample the core side just before each edge of the running source clock, where the design samples it too.
  always @(posedge clk_wide) begin
    #(wide_period - SAMPLE_MARGIN);
    if (!core_mode && !test_mode)
      core_edge();
  end

  always @(posedge clk_prec) begin
    #(PREC_PERIOD - SAMPLE_MARGIN);
    if (core_mode && !test_mode)
      core_edge();
  end

  always @(posedge scan_clk) begin
    #(SCAN_PERIOD - SAMPLE_MARGIN);
    if (test_mode)
      core_edge();
  end

  // Check smp_range against the range model at each core edge and feed it the frame taken there.
  task automatic core_edge();
    logic settled;
    logic switching;

    core_cycles++;
    if (!started)
      return;

    assert (!$isunknown(smp_range))
    else
      report_error($sformatf("smp_range unknown: %b", smp_range));

    if (!rst_core_n) begin
      assert (smp_range === 8'h00)
      else
        report_error($sformatf("smp_range %b during a core reset", smp_range));
      range_bit = '0;
      range_known = '1;
      range_lag1_bit = '0;
      range_lag1_known = '1;
      range_lag2_bit = '0;
      range_lag2_known = '1;
      for (int k = 0; k < 8; k++)
        range_count[k] = 0;
      core_edges_since_reset = 0;
      count_core_reset();
      return;
    end

    if (core_edges_since_reset < CORE_SETTLE_EDGES)
      core_edges_since_reset++;
    switching = $realtime < switch_end;

    // The output seen at this edge reflects the frames up to two edges ago.
    if (!switching)
      for (int k = 0; k < 8; k++)
        if (range_lag2_known[k]) begin
          range_checks++;
          assert (smp_range[k] === range_lag2_bit[k])
          else
            report_error($sformatf("smp_range[%0d] is %b, expected %b (hold %0d frames)", k, smp_range[k], range_lag2_bit[k], range_hold));
        end
    range_lag2_bit = range_lag1_bit;
    range_lag2_known = range_lag1_known;

    // Frames right after a reset, during a switch or near a RANGE_HOLD write may or may not count.
    if (smp_valid === 1'b1) begin
      settled = core_edges_since_reset >= CORE_SETTLE_EDGES && !switching;
      for (int k = 0; k < 8; k++) begin
        if (smp_frame[144 + k]) begin
          range_bit[k] = 1'b1;
          range_count[k] = range_hold;
          range_known[k] = settled && range_hold_known && $realtime >= range_hold_settle;
        end else if (!settled) begin
          if (range_bit[k])
            range_known[k] = 1'b0;
        end else if (range_count[k] == 0) begin
          range_bit[k] = 1'b0;
        end else begin
          range_count[k]--;
        end
      end
    end
    range_lag1_bit = range_bit;
    range_lag1_known = range_known;

    count_edge(core_edges_since_reset >= CORE_SETTLE_EDGES && !switching, switching);
  endtask

  // Note a SPACING_COUNT write as the parser takes it.
  task automatic count_clear_taken();
    if (clear_pending) begin
      count_known = 1'b0;
      clear_clean = 1'b0;
    end
    clear_pending = 1'b1;
    clear_certain = 1'b1;
    clear_first = core_cycles + COUNT_FIRST_EDGE;
    clear_last = core_cycles + COUNT_LAST_EDGE;
  endtask

  // Note a read that includes SPACING_COUNT as the parser takes it.
  task automatic count_read_taken();
    count_read_first.push_back(core_cycles + COUNT_FIRST_EDGE);
    count_read_low.push_back(COUNT_LIMIT);
    count_read_high.push_back(0);
    count_read_known.push_back(count_known);
  endtask

  // Stop comparing count reads once a reset may have dropped one, because its response can no longer be paired.
  task automatic count_reads_lost();
    if (count_read_first.size() > 0 && !count_reads_off) begin
      count_reads_off = 1'b1;
      $display("[%t] a reset met a read of SPACING_COUNT; later count reads are not checked", $realtime);
    end
  endtask

  task automatic count_core_reset();
    count_reads_lost();
    count_low = 0;
    count_high = 0;
    count_kept = 0;
    count_known = 1'b1;
    frame_age = LONG_AGO;
    frame_age_exact = 1'b1;
    clear_pending = 1'b0;
  endtask

  // A clear in flight at a fabric reset may or may not land before the core holds.
  task automatic count_fabric_reset();
    count_reads_lost();
    if (clear_pending) begin
      clear_certain = 1'b0;
      count_high = count_kept;
      if (clear_last < core_cycles + COUNT_LAST_EDGE)
        clear_last = core_cycles + COUNT_LAST_EDGE;
    end
  endtask

  // Widen the pending reads by the count before and after an edge.
  task automatic count_sample_reads();
    for (int i = 0; i < count_read_first.size(); i++)
      if (core_cycles >= count_read_first[i]) begin
        if (count_low < count_read_low[i])
          count_read_low[i] = count_low;
        if (count_high > count_read_high[i])
          count_read_high[i] = count_high;
        count_read_known[i] = count_read_known[i] && count_known;
      end
  endtask

  // Follow the count over one core edge: a clear in its window, then the frame taken at the edge.
  task automatic count_edge(input logic settled, input logic switching);
    int spacing;
    logic dropped;
    logic uncertain;

    count_sample_reads();

    // A clear that a switch stops lands once the core clock runs again.
    if (clear_pending && switching && clear_last < core_cycles + COUNT_LAST_EDGE)
      clear_last = core_cycles + COUNT_LAST_EDGE;

    // clear window
    if (clear_pending && core_cycles == clear_first && clear_certain)
      count_high = 0;
    if (clear_pending && core_cycles >= clear_last) begin
      count_low = 0;
      if (clear_certain) begin
        count_kept = count_high;
        count_known = count_known || clear_clean;
      end
      clear_pending = 1'b0;
      clear_clean = 1'b1;
    end

    // frame at this edge
    spacing = core_mode ? PREC_SPACING : WIDE_SPACING;
    if (frame_age < LONG_AGO)
      frame_age++;
    if (smp_valid === 1'b1) begin
      dropped = frame_age < spacing;
      uncertain = dropped && !(settled && frame_age_exact);
      if (uncertain) begin
        count_known = 1'b0;
        clear_clean = 1'b0;
      end else if (dropped) begin
        if (count_low < COUNT_LIMIT)
          count_low++;
        if (count_high < COUNT_LIMIT)
          count_high++;
        if (count_kept < COUNT_LIMIT)
          count_kept++;
      end
      if (!dropped || uncertain) begin
        frame_age = 0;
        frame_age_exact = settled && !uncertain;
      end
    end

    count_sample_reads();
  endtask

  // Compare a read of SPACING_COUNT with the count model.
  task automatic count_response(input logic [31:0] value);
    int low;
    int high;
    logic known;

    if (count_reads_off)
      return;
    if (count_read_first.size() == 0) begin
      report_error($sformatf("read response with SPACING_COUNT %h and no read of it pending", value));
      return;
    end
    low = count_read_low.pop_front();
    high = count_read_high.pop_front();
    known = count_read_known.pop_front();
    void'(count_read_first.pop_front());
    if (!known)
      return;
    count_checks++;
    if (value > 32'(high) || value < 32'(low))
      report_error($sformatf("SPACING_COUNT read %0d, the drops at the ports give %0d to %0d", value, low, high));
  endtask

endmodule
