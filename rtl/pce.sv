// pce channel engine

module pce
  import pce_pkg::*;
(
  // clocks, resets and modes
  input  logic         clk_wide,
  input  logic         clk_prec,
  input  logic         clk_fab,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         mode_prec,
  input  logic         test_mode,

  // sample interface
  input  logic         smp_valid,
  input  logic [151:0] smp_frame,
  output logic [7:0]   smp_range,

  // result link
  output logic         pkt_tx_valid,
  output logic [31:0]  pkt_tx_data,
  output logic         pkt_tx_last,
  input  logic         pkt_tx_ready,

  // configuration link
  input  logic         pkt_rx_valid,
  input  logic [31:0]  pkt_rx_data,
  input  logic         pkt_rx_last,
  output logic         pkt_rx_ready,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks and resets
  logic clk_core;
  logic clk_fabric;
  logic clock_prec_selected;
  logic core_rst_n;
  logic fab_rst_n;
  logic core_hold;
  logic core_peer_hold;
  logic fab_hold;
  logic fab_peer_hold;
  logic core_mode_prec;

  // sample capture
  logic                  capture_valid;
  logic [CHANNELS-1:0]   capture_flags;
  logic                  frame_take;
  logic [FRAME_BITS-1:0] frame_data;
  logic                  frame_dropped_before;
  logic [15:0]           spacing_count;
  logic                  spacing_clear;

  // running bank and control
  logic signed [17:0]     cfg_b0;
  logic signed [17:0]     cfg_b1;
  logic signed [17:0]     cfg_b2;
  logic signed [17:0]     cfg_a1;
  logic signed [17:0]     cfg_a2;
  logic signed [17:0]     cfg_hyst_high;
  logic signed [17:0]     cfg_hyst_low;
  logic [DELAY_BITS-1:0]  cfg_delay;
  logic [LENGTH_BITS-1:0] cfg_nominal;
  logic [LENGTH_BITS-1:0] cfg_min_period;
  logic [LENGTH_BITS-1:0] cfg_max_period;
  logic [2:0]             cfg_sync;
  logic [15:0]            cfg_range_hold;
  logic                   cfg_run;
  logic                   restart;

  // period marks
  logic                   mark_in_period;
  logic                   mark_start;
  logic                   mark_report;
  logic                   mark_timeout;
  logic                   mark_discontinuity;
  logic                   mark_mode;
  logic [LENGTH_BITS-1:0] mark_closed_length;
  logic [LENGTH_BITS-1:0] mark_closed_reference;
  logic [LENGTH_BITS-1:0] mark_reference;
  logic                   status_filled;
  logic                   status_in_period;

  // delayed frames
  logic                    delayed_valid;
  logic [FRAME_BITS:0]     delayed_data;
  logic                    delay0_enable;
  logic                    delay0_write;
  logic [DELAY_BITS-1:0]   delay0_address;
  logic [63:0]             delay0_write_data;
  logic [63:0]             delay0_read_data;
  logic                    delay1_enable;
  logic                    delay1_write;
  logic [DELAY_BITS-1:0]   delay1_address;
  logic [63:0]             delay1_write_data;
  logic [63:0]             delay1_read_data;
  logic                    delay2_enable;
  logic                    delay2_write;
  logic [DELAY_BITS-1:0]   delay2_address;
  logic [63:0]             delay2_write_data;
  logic [63:0]             delay2_read_data;

  // sine table
  logic        sine_enable;
  logic        sine_write;
  logic [8:0]  sine_address;
  logic [31:0] sine_write_data;
  logic [31:0] sine_read_data;
  logic        sine_request;
  logic        sine_request_write;
  logic [8:0]  sine_request_address;
  logic [31:0] sine_request_data;
  logic        sine_done;
  logic [31:0] sine_done_data;

  // samples issued to the lanes
  logic                                issue_valid;
  logic                                issue_start;
  logic                                issue_report;
  logic [CHANNELS*SAMPLE_BITS-1:0]     issue_channels;
  logic [CHANNELS-1:0]                 issue_over;
  logic                                issue_spacing;
  logic signed [TABLE_BITS-1:0]        issue_sine;
  logic signed [TABLE_BITS-1:0]        issue_cosine;
  logic                                issue_timeout;
  logic                                issue_discontinuity;
  logic                                issue_mode;
  logic [LENGTH_BITS-1:0]              issue_closed_length;
  logic [LENGTH_BITS-1:0]              issue_closed_reference;

  // queue writes
  logic        queue_write;
  logic [63:0] queue_write_data;
  logic [8:0]  queue_free;
  logic        response_request;
  logic [4:0]  response_entries;
  logic        response_grant;
  logic        response_write;
  logic [63:0] response_data;

  // queue memories
  logic        queue_write_enable;
  logic [7:0]  queue_write_address;
  logic [63:0] queue_memory_data;
  logic        queue_read_enable;
  logic [7:0]  queue_read_address;
  logic [63:0] queue_read_data;

  // queue to packer
  logic [8:0]  fab_queue_count;
  logic        fab_queue_valid;
  logic [63:0] fab_queue_data;
  logic        fab_queue_take;

  // configuration handshake
  logic        cfg_request;
  logic        cfg_write;
  logic [15:0] cfg_address;
  logic [31:0] cfg_data;
  logic        cfg_acknowledge;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  pce_clock_entry u_clock_entry (
    .clk_wide(clk_wide),
    .clk_prec(clk_prec),
    .clk_fab(clk_fab),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .mode_prec(mode_prec),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .clock_prec_selected(clock_prec_selected)
  );

  pce_reset u_reset (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .test_mode(test_mode),
    .clock_prec_selected(clock_prec_selected),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .core_hold(core_hold),
    .core_peer_hold(core_peer_hold),
    .fab_hold(fab_hold),
    .fab_peer_hold(fab_peer_hold),
    .core_mode_prec(core_mode_prec)
  );

  pce_capture u_capture (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .mode_prec(core_mode_prec),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .capture_valid(capture_valid),
    .capture_flags(capture_flags),
    .frame_take(frame_take),
    .frame_data(frame_data),
    .frame_dropped_before(frame_dropped_before),
    .spacing_clear(spacing_clear),
    .spacing_count(spacing_count)
  );

  pce_range u_range (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .capture_valid(capture_valid),
    .capture_flags(capture_flags),
    .range_hold(cfg_range_hold),
    .smp_range(smp_range)
  );

  pce_detector u_detector (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .restart(restart),
    .run(cfg_run),
    .mode_prec(core_mode_prec),
    .frame_take(frame_take),
    .frame_data(frame_data),
    .cfg_b0(cfg_b0),
    .cfg_b1(cfg_b1),
    .cfg_b2(cfg_b2),
    .cfg_a1(cfg_a1),
    .cfg_a2(cfg_a2),
    .cfg_hyst_high(cfg_hyst_high),
    .cfg_hyst_low(cfg_hyst_low),
    .cfg_delay(cfg_delay),
    .cfg_nominal(cfg_nominal),
    .cfg_min_period(cfg_min_period),
    .cfg_max_period(cfg_max_period),
    .cfg_sync(cfg_sync),
    .mark_in_period(mark_in_period),
    .mark_start(mark_start),
    .mark_report(mark_report),
    .mark_timeout(mark_timeout),
    .mark_discontinuity(mark_discontinuity),
    .mark_mode(mark_mode),
    .mark_closed_length(mark_closed_length),
    .mark_closed_reference(mark_closed_reference),
    .mark_reference(mark_reference),
    .status_filled(status_filled),
    .status_in_period(status_in_period)
  );

  pce_delay_line u_delay_line (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .frame_take(frame_take),
    .frame_data(frame_data),
    .frame_dropped_before(frame_dropped_before),
    .cfg_delay(cfg_delay),
    .delayed_valid(delayed_valid),
    .delayed_data(delayed_data),
    .memory0_enable(delay0_enable),
    .memory0_write(delay0_write),
    .memory0_address(delay0_address),
    .memory0_write_data(delay0_write_data),
    .memory0_read_data(delay0_read_data),
    .memory1_enable(delay1_enable),
    .memory1_write(delay1_write),
    .memory1_address(delay1_address),
    .memory1_write_data(delay1_write_data),
    .memory1_read_data(delay1_read_data),
    .memory2_enable(delay2_enable),
    .memory2_write(delay2_write),
    .memory2_address(delay2_address),
    .memory2_write_data(delay2_write_data),
    .memory2_read_data(delay2_read_data)
  );

  // delay SRAM wrapper of the part
`ifdef PCE_LONG
  `define PCE_DELAY_SRAM pce_sram_1p_1024x64
`else
  `define PCE_DELAY_SRAM pce_sram_1p_512x64
`endif

  `PCE_DELAY_SRAM u_delay0 (
    .clk(clk_core),
    .test_mode(test_mode),
    .enable(delay0_enable),
    .write(delay0_write),
    .address(delay0_address),
    .write_data(delay0_write_data),
    .read_data(delay0_read_data)
  );

  `PCE_DELAY_SRAM u_delay1 (
    .clk(clk_core),
    .test_mode(test_mode),
    .enable(delay1_enable),
    .write(delay1_write),
    .address(delay1_address),
    .write_data(delay1_write_data),
    .read_data(delay1_read_data)
  );

  `PCE_DELAY_SRAM u_delay2 (
    .clk(clk_core),
    .test_mode(test_mode),
    .enable(delay2_enable),
    .write(delay2_write),
    .address(delay2_address),
    .write_data(delay2_write_data),
    .read_data(delay2_read_data)
  );

  pce_phase u_phase (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .delayed_valid(delayed_valid),
    .delayed_data(delayed_data),
    .mark_in_period(mark_in_period),
    .mark_start(mark_start),
    .mark_report(mark_report),
    .mark_timeout(mark_timeout),
    .mark_discontinuity(mark_discontinuity),
    .mark_mode(mark_mode),
    .mark_closed_length(mark_closed_length),
    .mark_closed_reference(mark_closed_reference),
    .mark_reference(mark_reference),
    .sine_request(sine_request),
    .sine_request_write(sine_request_write),
    .sine_request_address(sine_request_address),
    .sine_request_data(sine_request_data),
    .sine_done(sine_done),
    .sine_done_data(sine_done_data),
    .memory_enable(sine_enable),
    .memory_write(sine_write),
    .memory_address(sine_address),
    .memory_write_data(sine_write_data),
    .memory_read_data(sine_read_data),
    .issue_valid(issue_valid),
    .issue_start(issue_start),
    .issue_report(issue_report),
    .issue_channels(issue_channels),
    .issue_over(issue_over),
    .issue_spacing(issue_spacing),
    .issue_sine(issue_sine),
    .issue_cosine(issue_cosine),
    .issue_timeout(issue_timeout),
    .issue_discontinuity(issue_discontinuity),
    .issue_mode(issue_mode),
    .issue_closed_length(issue_closed_length),
    .issue_closed_reference(issue_closed_reference)
  );

  pce_sram_1p_512x32 u_sine (
    .clk(clk_core),
    .test_mode(test_mode),
    .enable(sine_enable),
    .write(sine_write),
    .address(sine_address),
    .write_data(sine_write_data),
    .read_data(sine_read_data)
  );

  pce_lanes u_lanes (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_hold(core_hold),
    .issue_valid(issue_valid),
    .issue_start(issue_start),
    .issue_report(issue_report),
    .issue_channels(issue_channels),
    .issue_over(issue_over),
    .issue_spacing(issue_spacing),
    .issue_sine(issue_sine),
    .issue_cosine(issue_cosine),
    .issue_timeout(issue_timeout),
    .issue_discontinuity(issue_discontinuity),
    .issue_mode(issue_mode),
    .issue_closed_length(issue_closed_length),
    .issue_closed_reference(issue_closed_reference),
    .queue_free(queue_free),
    .queue_write(queue_write),
    .queue_write_data(queue_write_data),
    .response_request(response_request),
    .response_entries(response_entries),
    .response_grant(response_grant),
    .response_write(response_write),
    .response_data(response_data)
  );

  pce_queue u_queue (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .scan_en(scan_en),
    .core_hold(core_hold),
    .core_peer_hold(core_peer_hold),
    .fab_hold(fab_hold),
    .fab_peer_hold(fab_peer_hold),
    .queue_write(queue_write),
    .queue_write_data(queue_write_data),
    .queue_free(queue_free),
    .memory_write_enable(queue_write_enable),
    .memory_write_address(queue_write_address),
    .memory_write_data(queue_memory_data),
    .memory_read_enable(queue_read_enable),
    .memory_read_address(queue_read_address),
    .memory_read_data(queue_read_data),
    .fab_queue_count(fab_queue_count),
    .fab_queue_valid(fab_queue_valid),
    .fab_queue_data(fab_queue_data),
    .fab_queue_take(fab_queue_take)
  );

  pce_sram_2p_256x32 u_queue0 (
    .test_mode(test_mode),
    .write_clk(clk_core),
    .write_enable(queue_write_enable),
    .write_address(queue_write_address),
    .write_data(queue_memory_data[31:0]),
    .read_clk(clk_fabric),
    .read_enable(queue_read_enable),
    .read_address(queue_read_address),
    .read_data(queue_read_data[31:0])
  );

  pce_sram_2p_256x32 u_queue1 (
    .test_mode(test_mode),
    .write_clk(clk_core),
    .write_enable(queue_write_enable),
    .write_address(queue_write_address),
    .write_data(queue_memory_data[63:32]),
    .read_clk(clk_fabric),
    .read_enable(queue_read_enable),
    .read_address(queue_read_address),
    .read_data(queue_read_data[63:32])
  );

  pce_packer u_packer (
    .clk(clk_fabric),
    .rst_n(fab_rst_n),
    .scan_en(scan_en),
    .fab_hold(fab_hold),
    .fab_queue_count(fab_queue_count),
    .fab_queue_valid(fab_queue_valid),
    .fab_queue_data(fab_queue_data),
    .fab_queue_take(fab_queue_take),
    .pkt_tx_valid(pkt_tx_valid),
    .pkt_tx_data(pkt_tx_data),
    .pkt_tx_last(pkt_tx_last),
    .pkt_tx_ready(pkt_tx_ready)
  );

  pce_parser u_parser (
    .clk(clk_fabric),
    .rst_n(fab_rst_n),
    .fab_hold(fab_hold),
    .fab_peer_hold(fab_peer_hold),
    .pkt_rx_valid(pkt_rx_valid),
    .pkt_rx_data(pkt_rx_data),
    .pkt_rx_last(pkt_rx_last),
    .pkt_rx_ready(pkt_rx_ready),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .cfg_acknowledge(cfg_acknowledge)
  );

  pce_config u_config (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_hold(core_hold),
    .core_peer_hold(core_peer_hold),
    .mode_prec(core_mode_prec),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_data(cfg_data),
    .cfg_acknowledge(cfg_acknowledge),
    .status_filled(status_filled),
    .status_in_period(status_in_period),
    .spacing_count(spacing_count),
    .spacing_clear(spacing_clear),
    .cfg_b0(cfg_b0),
    .cfg_b1(cfg_b1),
    .cfg_b2(cfg_b2),
    .cfg_a1(cfg_a1),
    .cfg_a2(cfg_a2),
    .cfg_hyst_high(cfg_hyst_high),
    .cfg_hyst_low(cfg_hyst_low),
    .cfg_delay(cfg_delay),
    .cfg_nominal(cfg_nominal),
    .cfg_min_period(cfg_min_period),
    .cfg_max_period(cfg_max_period),
    .cfg_sync(cfg_sync),
    .cfg_range_hold(cfg_range_hold),
    .cfg_run(cfg_run),
    .restart(restart),
    .sine_request(sine_request),
    .sine_request_write(sine_request_write),
    .sine_request_address(sine_request_address),
    .sine_request_data(sine_request_data),
    .sine_done(sine_done),
    .sine_done_data(sine_done_data),
    .response_request(response_request),
    .response_entries(response_entries),
    .response_grant(response_grant),
    .response_write(response_write),
    .response_data(response_data)
  );

endmodule
