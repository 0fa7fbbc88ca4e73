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

  pce_clock_gate u_step_gate (
    .clk(clk),
    .enable(stepping),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (period_start) begin
      quotient <= '0;
      remainder <= '0;
    end else if (stepping) begin
      quotient <= remainder_wraps ? quotient_carry : quotient_sum;
      remainder <= remainder_wraps ? remainder_less[LENGTH_BITS-1:0] : remainder_sum[LENGTH_BITS-1:0];
    end
  end

  step_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    (period_start && {quotient, remainder} != '0) || stepping |-> stepping);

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

  always_ff @(posedge memory_clk) begin
    if (rounding) begin
      memory_address <= quotient + 9'(round_up);
    end else if (request_serve) begin
      memory_address <= sine_request_address;
      memory_write_data <= sine_request_data;
    end
  end

  memory_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    (rounding && memory_address != quotient + 9'(round_up))
      || (request_serve && {memory_address, memory_write_data} != {sine_request_address, sine_request_data})
      |-> memory_load);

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
  for (genvar part = 0; part < 4; part++) begin : g_issue
    logic [2*SAMPLE_BITS-1:0] channels;

    pce_clock_gate u_issue_gate (
      .clk(clk),
      .enable(table_ready),
      .test_enable(scan_en),
      .gated_clk(issue_clk[part])
    );

    always_ff @(posedge issue_clk[part]) begin
      if (table_ready) begin
        channels <= delayed_data[part*2*SAMPLE_BITS +: 2*SAMPLE_BITS];
      end
    end

    assign issue_channels[part*2*SAMPLE_BITS +: 2*SAMPLE_BITS] = channels;
  end

  always_ff @(posedge issue_clk[0]) begin
    if (table_ready) begin
      issue_sine <= table_word[31:16];
      issue_over <= delayed_data[FRAME_BITS-1:CHANNELS*SAMPLE_BITS];
    end
  end

  always_ff @(posedge issue_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      issue_start <= 1'b0;
      issue_report <= 1'b0;
    end else if (table_ready) begin
      issue_start <= mark_start;
      issue_report <= mark_report;
    end
  end

  always_ff @(posedge issue_clk[1]) begin
    if (table_ready) begin
      issue_cosine <= table_word[15:0];
      issue_spacing <= delayed_data[FRAME_BITS];
    end
  end

  always_ff @(posedge issue_clk[2]) begin
    if (table_ready) begin
      issue_closed_length <= mark_closed_length;
    end
  end

  always_ff @(posedge issue_clk[3]) begin
    if (table_ready) begin
      issue_closed_reference <= mark_closed_reference;
      issue_timeout <= mark_timeout;
      issue_discontinuity <= mark_discontinuity;
      issue_mode <= mark_mode;
    end
  end

  issue_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    table_ready
      && {delayed_data, table_word, mark_start, mark_report, mark_timeout, mark_discontinuity, mark_mode,
          mark_closed_length, mark_closed_reference}
         != {issue_spacing, issue_over, issue_channels, issue_sine, issue_cosine, issue_start, issue_report,
             issue_timeout, issue_discontinuity, issue_mode, issue_closed_length, issue_closed_reference}
      |-> table_ready);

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
