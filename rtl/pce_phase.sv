// Phase and sine table

module pce_phase
  import pce_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                delayed_valid,
  input  logic [FRAME_BITS:0]                 delayed_data,
  input  logic                                mark_in_period,
  input  logic                                mark_start,
  input  logic                                mark_report,
  input  logic                                mark_timeout,
  input  logic                                mark_discontinuity,
  input  logic                                mark_mode,
  input  logic [LENGTH_BITS-1:0]              mark_closed_length,
  input  logic [LENGTH_BITS-1:0]              mark_closed_reference,
  input  logic [LENGTH_BITS-1:0]              mark_reference,
  input  logic                                sine_request,
  input  logic                                sine_request_write,
  input  logic [8:0]                          sine_request_address,
  input  logic [31:0]                         sine_request_data,
  output logic                                sine_done,
  output logic [31:0]                         sine_done_data,
  output logic                                memory_enable,
  output logic                                memory_write,
  output logic [8:0]                          memory_address,
  output logic [31:0]                         memory_write_data,
  input  logic [31:0]                         memory_read_data,
  output logic                                issue_valid,
  output logic                                issue_start,
  output logic                                issue_report,
  output logic [CHANNELS*SAMPLE_BITS-1:0]     issue_channels,
  output logic [CHANNELS-1:0]                 issue_over,
  output logic                                issue_spacing,
  output logic signed [TABLE_BITS-1:0]        issue_sine,
  output logic signed [TABLE_BITS-1:0]        issue_cosine,
  output logic                                issue_timeout,
  output logic                                issue_discontinuity,
  output logic                                issue_mode,
  output logic [LENGTH_BITS-1:0]              issue_closed_length,
  output logic [LENGTH_BITS-1:0]              issue_closed_reference
);

  logic                   stepping;
  logic                   period_start;
  logic                   divider_busy;
  logic [8:0]             step_quotient;
  logic [9:0]             step_remainder;
  logic [8:0]             quotient;
  logic [LENGTH_BITS-1:0] remainder;
  logic [LENGTH_BITS:0]   reference;
  logic [8:0]             quotient_added;
  logic [8:0]             quotient_carried;
  logic [LENGTH_BITS:0]   remainder_added;
  logic                   divider_moved;
  logic                   sum_load;
  logic                   sum_clk;
  logic [8:0]             quotient_sum;
  logic [8:0]             quotient_carry;
  logic [LENGTH_BITS:0]   remainder_sum;
  logic [LENGTH_BITS:0]   remainder_less;
  logic                   remainder_wraps;
  logic [LENGTH_BITS:0]   remainder_twice;
  logic                   round_up;
  logic                   rounding;
  logic                   table_read;
  logic                   table_wait;
  logic                   table_return;
  logic                   table_ready;
  logic                   request_taken;
  logic                   request_serve;
  logic                   request_access;
  logic                   request_wait;
  logic                   request_return;
  logic [31:0]            table_word;
  logic                   step_clk;
  logic                   memory_load;
  logic                   memory_clk;
  logic                   table_load;
  logic                   table_clk;
  logic [3:0]             issue_clk;

  // next values
  logic [8:0]                      quotient_next;
  logic [LENGTH_BITS-1:0]          remainder_next;
  logic [8:0]                      memory_address_next;
  logic [31:0]                     memory_write_data_next;
  logic [CHANNELS*SAMPLE_BITS-1:0] issue_channels_next;
  logic [CHANNELS-1:0]             issue_over_next;
  logic                            issue_spacing_next;
  logic signed [TABLE_BITS-1:0]    issue_sine_next;
  logic signed [TABLE_BITS-1:0]    issue_cosine_next;
  logic                            issue_start_next;
  logic                            issue_report_next;
  logic                            issue_timeout_next;
  logic                            issue_discontinuity_next;
  logic                            issue_mode_next;
  logic [LENGTH_BITS-1:0]          issue_closed_length_next;
  logic [LENGTH_BITS-1:0]          issue_closed_reference_next;

  // gate enables, and the issue gates' register changes
  logic                            step_gate_enable;
  logic [3:0]                      issue_gate_enable;
  logic [3:0]                      issue_changed;

  // step measured samples only
  assign stepping = delayed_valid & mark_in_period;
  assign period_start = stepping & mark_start;

  // divide 512 at each start
  pce_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(period_start),
    .divisor(mark_reference),
    .busy(divider_busy),
    .quotient(step_quotient),
    .remainder(step_remainder)
  );

  // Add the step ahead of the next sample, in the cycle after the quotient,
  // the remainder or the step values change, so that the step cycle itself
  // only compares with the reference and picks. At the 12-cycle frame
  // spacing the divider's last change lands one cycle before the second
  // sample of a period, which leaves exactly that cycle for this add.
  assign quotient_added = quotient + step_quotient;
  assign quotient_carried = quotient_added + 9'd1;
  assign remainder_added = {1'b0, remainder} + (LENGTH_BITS + 1)'(step_remainder);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_moved <= 1'b0;
    end else begin
      divider_moved <= divider_busy;
    end
  end

  assign sum_load = rounding | divider_moved;

  pce_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_load),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (sum_load) begin
      quotient_sum <= quotient_added;
      quotient_carry <= quotient_carried;
      remainder_sum <= remainder_added;
    end
  end

  // These flops hold no reset, so the gate is checked against a change of
  // the sums' inputs rather than against the flops themselves.
  sum_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    !$stable({quotient, remainder, step_quotient, step_remainder}) |-> sum_load);

  // assert the sums current at each step
  step_sums_current : assert property (@(posedge clk) disable iff (!rst_n)
    stepping && !mark_start
      |-> {quotient_sum, quotient_carry, remainder_sum} == {quotient_added, quotient_carried, remainder_added});

  // step quotient and remainder
  assign reference = {1'b0, mark_reference};
  assign remainder_less = remainder_sum - reference;
  assign remainder_wraps = remainder_sum >= reference;

  always_comb begin
    quotient_next = quotient;
    remainder_next = remainder;
    if (stepping) begin
      if (period_start) begin
        quotient_next = '0;
        remainder_next = '0;
      end else begin
        quotient_next = remainder_wraps ? quotient_carry : quotient_sum;
        remainder_next = remainder_wraps ? remainder_less[LENGTH_BITS-1:0] : remainder_sum[LENGTH_BITS-1:0];
      end
    end
  end

  assign step_gate_enable = stepping;

  pce_clock_gate u_step_gate (
    .clk(clk),
    .enable(step_gate_enable),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    quotient <= quotient_next;
    remainder <= remainder_next;
  end

  step_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    {quotient_next, remainder_next} != {quotient, remainder} |-> step_gate_enable);

  // round half to even
  assign remainder_twice = {remainder, 1'b0};
  assign round_up = remainder_twice > reference || (remainder_twice == reference && quotient[0]);

  // advance the sample pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounding <= 1'b0;
      table_read <= 1'b0;
      table_wait <= 1'b0;
      table_return <= 1'b0;
      table_ready <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      rounding <= stepping;
      table_read <= rounding;
      table_wait <= table_read;
      table_return <= table_wait;
      table_ready <= table_return;
      issue_valid <= table_ready;
    end
  end

  // Serve a request only where its access, one cycle later, keeps a free
  // cycle on each side of the sample's access, which comes two cycles after
  // stepping. The macro has no minimum cycle time in its timing views while
  // a read takes most of the 144 MHz period. Take a request once, and the
  // next only after the requester has dropped this one.
  assign request_serve = sine_request & ~request_taken & ~stepping & ~rounding & ~table_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      request_access <= 1'b0;
      request_wait <= 1'b0;
      request_return <= 1'b0;
      sine_done <= 1'b0;
    end else begin
      request_taken <= sine_request & (request_taken | request_serve);
      request_access <= request_serve;
      request_wait <= request_access;
      request_return <= request_wait;
      sine_done <= request_return;
    end
  end

  // assert a free cycle around each sample access
  request_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    request_access |-> !($past(table_read) || table_read || rounding));

  // drive the table port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= rounding | request_serve;
      memory_write <= request_serve & sine_request_write;
    end
  end

  assign memory_load = rounding | request_serve;

  pce_clock_gate u_memory_gate (
    .clk(clk),
    .enable(memory_load),
    .test_enable(scan_en),
    .gated_clk(memory_clk)
  );

  // load the rounded index or a request, which never coincide
  always_comb begin
    if (rounding || request_serve) begin
      if (rounding) begin
        memory_address_next = quotient + 9'(round_up);
      end else begin
        memory_address_next = sine_request_address;
      end
    end else begin
      memory_address_next = memory_address;
    end
    memory_write_data_next = memory_write_data;
    if (request_serve) begin
      memory_write_data_next = sine_request_data;
    end
  end

  always_ff @(posedge memory_clk) begin
    memory_address <= memory_address_next;
    memory_write_data <= memory_write_data_next;
  end

  memory_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    {memory_address_next, memory_write_data_next} != {memory_address, memory_write_data} |-> memory_load);

  // Register the read data at the second edge after a read, never the first.
  // The macro holds its output until the next read, and a write leaves it
  // alone because REN is low. A configuration read returns through these
  // flops as well.
  assign table_load = table_return | request_return;

  pce_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_load),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_word <= memory_read_data;
  end

  // The read word ends a two-cycle path, so its gate stays shut in the cycle
  // after a read although the macro's output has changed by then. The capture
  // check takes the place of the rule that a gate is open whenever its
  // register's next value differs.
  table_capture : assert property (@(posedge clk) disable iff (!rst_n)
    table_load ? !$past(memory_enable && !memory_write) : !$past(memory_enable && !memory_write, 2));

  assign sine_done_data = table_word;

  // issue the sample through four gates
  always_comb begin
    issue_channels_next = issue_channels;
    issue_over_next = issue_over;
    issue_spacing_next = issue_spacing;
    issue_sine_next = issue_sine;
    issue_cosine_next = issue_cosine;
    issue_start_next = issue_start;
    issue_report_next = issue_report;
    issue_timeout_next = issue_timeout;
    issue_discontinuity_next = issue_discontinuity;
    issue_mode_next = issue_mode;
    issue_closed_length_next = issue_closed_length;
    issue_closed_reference_next = issue_closed_reference;
    if (table_ready) begin
      issue_channels_next = delayed_data[CHANNELS*SAMPLE_BITS-1:0];
      issue_over_next = delayed_data[FRAME_BITS-1:CHANNELS*SAMPLE_BITS];
      issue_spacing_next = delayed_data[FRAME_BITS];
      issue_sine_next = table_word[31:16];
      issue_cosine_next = table_word[15:0];
      issue_start_next = mark_start;
      issue_report_next = mark_report;
      issue_timeout_next = mark_timeout;
      issue_discontinuity_next = mark_discontinuity;
      issue_mode_next = mark_mode;
      issue_closed_length_next = mark_closed_length;
      issue_closed_reference_next = mark_closed_reference;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_issue
    logic [2*SAMPLE_BITS-1:0] channels;

    assign issue_gate_enable[part] = table_ready;

    pce_clock_gate u_issue_gate (
      .clk(clk),
      .enable(issue_gate_enable[part]),
      .test_enable(scan_en),
      .gated_clk(issue_clk[part])
    );

    always_ff @(posedge issue_clk[part]) begin
      channels <= issue_channels_next[part*2*SAMPLE_BITS +: 2*SAMPLE_BITS];
    end

    assign issue_channels[part*2*SAMPLE_BITS +: 2*SAMPLE_BITS] = channels;

    issue_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
      issue_changed[part] |-> issue_gate_enable[part]);
  end

  always_ff @(posedge issue_clk[0]) begin
    issue_sine <= issue_sine_next;
    issue_over <= issue_over_next;
  end

  always_ff @(posedge issue_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      issue_start <= 1'b0;
      issue_report <= 1'b0;
    end else begin
      issue_start <= issue_start_next;
      issue_report <= issue_report_next;
    end
  end

  always_ff @(posedge issue_clk[1]) begin
    issue_cosine <= issue_cosine_next;
    issue_spacing <= issue_spacing_next;
  end

  always_ff @(posedge issue_clk[2]) begin
    issue_closed_length <= issue_closed_length_next;
  end

  always_ff @(posedge issue_clk[3]) begin
    issue_closed_reference <= issue_closed_reference_next;
    issue_timeout <= issue_timeout_next;
    issue_discontinuity <= issue_discontinuity_next;
    issue_mode <= issue_mode_next;
  end

  // compare each issue gate's registers with their next values
  assign issue_changed[0] = {issue_channels_next[0 +: 2*SAMPLE_BITS], issue_sine_next, issue_over_next}
                            != {issue_channels[0 +: 2*SAMPLE_BITS], issue_sine, issue_over};
  assign issue_changed[1] = {issue_channels_next[2*SAMPLE_BITS +: 2*SAMPLE_BITS], issue_start_next,
                             issue_report_next, issue_cosine_next, issue_spacing_next}
                            != {issue_channels[2*SAMPLE_BITS +: 2*SAMPLE_BITS], issue_start, issue_report,
                                issue_cosine, issue_spacing};
  assign issue_changed[2] = {issue_channels_next[4*SAMPLE_BITS +: 2*SAMPLE_BITS], issue_closed_length_next}
                            != {issue_channels[4*SAMPLE_BITS +: 2*SAMPLE_BITS], issue_closed_length};
  assign issue_changed[3] = {issue_channels_next[6*SAMPLE_BITS +: 2*SAMPLE_BITS], issue_closed_reference_next,
                             issue_timeout_next, issue_discontinuity_next, issue_mode_next}
                            != {issue_channels[6*SAMPLE_BITS +: 2*SAMPLE_BITS], issue_closed_reference,
                                issue_timeout, issue_discontinuity, issue_mode};

  // assert the step values ready
  assert property (@(posedge clk) stepping && !mark_start |-> !divider_busy);

  // assert one sample at a time
  assert property (@(posedge clk) delayed_valid |-> !(rounding || table_read || table_wait || table_return || table_ready));

  // assert stable marks until issue
  assert property (@(posedge clk) rounding || table_read || table_wait || table_return || table_ready |->
    $stable({mark_start, mark_report, mark_timeout, mark_discontinuity, mark_mode}));

  assert property (@(posedge clk) rounding || table_read || table_wait || table_return || table_ready |->
    $stable({mark_closed_length, mark_closed_reference, mark_reference}));

  // assert the issue spacing
  for (genvar k = 1; k < WIDE_SPACING; k++) begin : g_spacing_check
    assert property (@(posedge clk) not (issue_valid ##k issue_valid));
  end

endmodule
