// Period detector

module pce_detector
  import pce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   restart,
  input  logic                   run,
  input  logic                   mode_prec,
  input  logic                   frame_take,
  input  logic [FRAME_BITS-1:0]  frame_data,
  input  logic signed [17:0]     cfg_b0,
  input  logic signed [17:0]     cfg_b1,
  input  logic signed [17:0]     cfg_b2,
  input  logic signed [17:0]     cfg_a1,
  input  logic signed [17:0]     cfg_a2,
  input  logic signed [17:0]     cfg_hyst_high,
  input  logic signed [17:0]     cfg_hyst_low,
  input  logic [DELAY_BITS-1:0]  cfg_delay,
  input  logic [LENGTH_BITS-1:0] cfg_nominal,
  input  logic [LENGTH_BITS-1:0] cfg_min_period,
  input  logic [LENGTH_BITS-1:0] cfg_max_period,
  input  logic [2:0]             cfg_sync,
  output logic                   mark_in_period,
  output logic                   mark_start,
  output logic                   mark_report,
  output logic                   mark_timeout,
  output logic                   mark_discontinuity,
  output logic                   mark_mode,
  output logic [LENGTH_BITS-1:0] mark_closed_length,
  output logic [LENGTH_BITS-1:0] mark_closed_reference,
  output logic [LENGTH_BITS-1:0] mark_reference,
  output logic                   status_filled,
  output logic                   status_in_period
);

  logic signed [SAMPLE_BITS-1:0] sync_sample;
  logic                          filtered_valid;
  logic signed [23:0]            filtered;
  logic signed [17:0]            filtered_units;
  logic                          armed;
  logic                          crossing;
  logic                          step;
  logic [DELAY_BITS-1:0]         fill_count;
  logic                          filled;
  logic                          in_period;
  logic [LENGTH_BITS-1:0]        length;
  logic                          reached_min;
  logic                          reached_max;
  logic                          from_crossing;
  logic                          from_timeout;
  logic                          after_unreported;
  logic                          period_mode;
  logic [LENGTH_BITS-1:0]        reference;
  logic                          close_crossing;
  logic                          close_timeout;
  logic                          report;
  logic                          fill_load;
  logic                          fill_clk;
  logic                          period_load;
  logic                          period_clk;
  logic                          header_load;
  logic                          header_clk;
  logic                          period_clear;
  logic                          period_turn;

  // next values
  logic [DELAY_BITS-1:0]         fill_count_next;
  logic                          filled_next;
  logic                          in_period_next;
  logic [LENGTH_BITS-1:0]        length_next;
  logic                          from_crossing_next;
  logic                          from_timeout_next;
  logic                          after_unreported_next;
  logic                          period_mode_next;
  logic [LENGTH_BITS-1:0]        reference_next;
  logic                          mark_timeout_next;
  logic                          mark_discontinuity_next;
  logic                          mark_mode_next;
  logic [LENGTH_BITS-1:0]        mark_closed_length_next;
  logic [LENGTH_BITS-1:0]        mark_closed_reference_next;

  // select the sync channel
  assign sync_sample = frame_data[cfg_sync*SAMPLE_BITS +: SAMPLE_BITS];

  pce_biquad u_biquad (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(restart),
    .sample_valid(frame_take),
    .sample(sync_sample),
    .b0(cfg_b0),
    .b1(cfg_b1),
    .b2(cfg_b2),
    .a1(cfg_a1),
    .a2(cfg_a2),
    .result_valid(filtered_valid),
    .result(filtered)
  );

  // Compare in sample units, since y >= 64 * t exactly when floor(y / 64) >= t.
  assign filtered_units = filtered[23:6];

  // A sample below the low threshold arms only the later samples, so one
  // sample never arms and crosses at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      crossing <= 1'b0;
    end else if (restart) begin
      armed <= 1'b0;
      crossing <= 1'b0;
    end else if (filtered_valid) begin
      if (armed && filtered_units >= cfg_hyst_high) begin
        armed <= 1'b0;
        crossing <= 1'b1;
      end else begin
        crossing <= 1'b0;
        if (filtered_units < cfg_hyst_low) begin
          armed <= 1'b1;
        end
      end
    end
  end

  // The next frame's step reads the crossing at edge t + 13 at the earliest,
  // where t is the frame_take cycle, so filtered_valid must come by cycle
  // t + 12. A restart in between clears the frame's schedule.
  crossing_in_time : assert property (@(posedge clk) disable iff (!rst_n || restart)
    $past(frame_take, 12)
      && !($past(restart, 1) || $past(restart, 2) || $past(restart, 3) || $past(restart, 4)
           || $past(restart, 5) || $past(restart, 6) || $past(restart, 7) || $past(restart, 8)
           || $past(restart, 9) || $past(restart, 10) || $past(restart, 11))
      |-> filtered_valid || $past(filtered_valid, 1) || $past(filtered_valid, 2) || $past(filtered_valid, 3)
          || $past(filtered_valid, 4) || $past(filtered_valid, 5) || $past(filtered_valid, 6)
          || $past(filtered_valid, 7) || $past(filtered_valid, 8) || $past(filtered_valid, 9)
          || $past(filtered_valid, 10) || $past(filtered_valid, 11));

  // time the period step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
    end else begin
      step <= frame_take;
    end
  end

  // count frames until filled
  assign fill_load = restart | (step & ~filled);

  pce_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_load),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_comb begin
    fill_count_next = fill_count;
    filled_next = filled;
    if (restart || (step && !filled)) begin
      if (restart) begin
        fill_count_next = '0;
        filled_next = 1'b0;
      end else begin
        fill_count_next = fill_count + 9'd1;
        filled_next = fill_count + 9'd1 >= cfg_delay;
      end
    end
  end

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      filled <= 1'b0;
    end else begin
      fill_count <= fill_count_next;
      filled <= filled_next;
    end
  end

  fill_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    {fill_count_next, filled_next} != {fill_count, filled} |-> fill_load);

  // compare the length early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reached_min <= 1'b0;
      reached_max <= 1'b0;
    end else begin
      reached_min <= length >= cfg_min_period;
      reached_max <= length >= cfg_max_period;
    end
  end

  // A used crossing closes the period even at MAX_PERIOD samples, so a period
  // that ends at a crossing is never a timeout.
  assign close_crossing = crossing & reached_min;
  assign close_timeout = reached_max & ~close_crossing;
  assign report = from_crossing | (from_timeout & close_timeout);

  // track the period
  assign period_load = restart | ~run | (step & filled);

  pce_clock_gate u_period_gate (
    .clk(clk),
    .enable(period_load),
    .test_enable(scan_en),
    .gated_clk(period_clk)
  );

  // A turn is a step that starts or closes a period.
  assign period_clear = restart | ~run;
  assign period_turn = (close_crossing | close_timeout | ~in_period) & (step & filled & ~period_clear);

  // start, count or clear the period
  always_comb begin
    in_period_next = in_period;
    length_next = length;
    if (period_clear || (step && filled)) begin
      if (period_clear) begin
        in_period_next = 1'b0;
        length_next = '0;
      end else begin
        in_period_next = 1'b1;
        if (!in_period) begin
          length_next = LENGTH_BITS'(1);
        end else if (close_crossing || close_timeout) begin
          length_next = LENGTH_BITS'(1);
        end else begin
          length_next = length + LENGTH_BITS'(1);
        end
      end
    end
  end

  // note how the period began
  always_comb begin
    from_crossing_next = from_crossing;
    from_timeout_next = from_timeout;
    if (period_clear || period_turn) begin
      from_crossing_next = !period_clear && (in_period && close_crossing);
      from_timeout_next = !period_clear && (in_period && close_timeout);
    end
  end

  // keep the new period's discontinuity, mode and reference
  always_comb begin
    after_unreported_next = after_unreported;
    period_mode_next = period_mode;
    reference_next = reference;
    if (period_turn) begin
      after_unreported_next = !in_period || !report;
      period_mode_next = mode_prec;
      reference_next = in_period ? (report ? length : cfg_nominal) : cfg_nominal;
    end
  end

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_period <= 1'b0;
      length <= '0;
      from_crossing <= 1'b0;
      from_timeout <= 1'b0;
      after_unreported <= 1'b0;
      period_mode <= 1'b0;
      reference <= '0;
    end else begin
      in_period <= in_period_next;
      length <= length_next;
      from_crossing <= from_crossing_next;
      from_timeout <= from_timeout_next;
      after_unreported <= after_unreported_next;
      period_mode <= period_mode_next;
      reference <= reference_next;
    end
  end

  period_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    {in_period_next, length_next, from_crossing_next, from_timeout_next, after_unreported_next,
     period_mode_next, reference_next}
      != {in_period, length, from_crossing, from_timeout, after_unreported, period_mode, reference}
      |-> period_load);

  // A restart in the step cycle does not clear these marks, because their
  // frame arrived before the restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_in_period <= 1'b0;
      mark_start <= 1'b0;
      mark_report <= 1'b0;
    end else if (step) begin
      if (!run || !filled) begin
        mark_in_period <= 1'b0;
        mark_start <= 1'b0;
        mark_report <= 1'b0;
      end else if (!in_period) begin
        mark_in_period <= 1'b1;
        mark_start <= 1'b1;
        mark_report <= 1'b0;
      end else begin
        mark_in_period <= 1'b1;
        mark_start <= close_crossing | close_timeout;
        mark_report <= (close_crossing | close_timeout) & report;
      end
    end
  end

  // keep the closed period's header
  assign header_load = step & in_period & (close_crossing | close_timeout);

  pce_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_load),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_comb begin
    mark_timeout_next = mark_timeout;
    mark_discontinuity_next = mark_discontinuity;
    mark_mode_next = mark_mode;
    mark_closed_length_next = mark_closed_length;
    mark_closed_reference_next = mark_closed_reference;
    if (step && in_period && (close_crossing || close_timeout)) begin
      mark_timeout_next = close_timeout;
      mark_discontinuity_next = after_unreported;
      mark_mode_next = period_mode;
      mark_closed_length_next = length;
      mark_closed_reference_next = reference;
    end
  end

  always_ff @(posedge header_clk) begin
    mark_timeout <= mark_timeout_next;
    mark_discontinuity <= mark_discontinuity_next;
    mark_mode <= mark_mode_next;
    mark_closed_length <= mark_closed_length_next;
    mark_closed_reference <= mark_closed_reference_next;
  end

  header_gate_open : assert property (@(posedge clk)
    {mark_timeout_next, mark_discontinuity_next, mark_mode_next, mark_closed_length_next,
     mark_closed_reference_next}
      != {mark_timeout, mark_discontinuity, mark_mode, mark_closed_length, mark_closed_reference}
      |-> header_load);

  // report the running state
  assign mark_reference = reference;
  assign status_filled = filled;
  assign status_in_period = in_period;

  // assert the biquad spacing
  for (genvar k = 1; k < 10; k++) begin : g_spacing_check
    assert property (@(posedge clk) not (frame_take ##k frame_take));
  end

endmodule
