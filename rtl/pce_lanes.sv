// Lanes and retire

module pce_lanes
  import pce_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            core_hold,
  input  logic                            issue_valid,
  input  logic                            issue_start,
  input  logic                            issue_report,
  input  logic [CHANNELS*SAMPLE_BITS-1:0] issue_channels,
  input  logic [CHANNELS-1:0]             issue_over,
  input  logic                            issue_spacing,
  input  logic signed [TABLE_BITS-1:0]    issue_sine,
  input  logic signed [TABLE_BITS-1:0]    issue_cosine,
  input  logic                            issue_timeout,
  input  logic                            issue_discontinuity,
  input  logic                            issue_mode,
  input  logic [LENGTH_BITS-1:0]          issue_closed_length,
  input  logic [LENGTH_BITS-1:0]          issue_closed_reference,
  input  logic [8:0]                      queue_free,
  output logic                            queue_write,
  output logic [63:0]                     queue_write_data,
  input  logic                            response_request,
  input  logic [4:0]                      response_entries,
  output logic                            response_grant,
  input  logic                            response_write,
  input  logic [63:0]                     response_data
);

  // Sums reach the ring head HEAD cycles after their operands are selected:
  // the factors, the partial products, the product, then the scaled addend.
  localparam int HEAD = 4;
  localparam int TAPS = max_lane_count() + HEAD;
  localparam int SELECT_TAPS = max_lane_count();

  logic [LANES-1:0]    read_lane;
  logic [SUM_BITS-1:0] lane_read_data [LANES];
  logic [SUM_BITS-1:0] read_data;
  logic                retire_done;

  // delay the issue strobe into schedule taps, tap d by d cycles
  logic [TAPS-1:1] tap_delay;
  logic [TAPS-1:0] tap;

  assign tap = {tap_delay, issue_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_delay <= '0;
    end else begin
      tap_delay <= tap[TAPS-2:0];
    end
  end

  // carry start and report to the ring heads
  logic [HEAD:1] start_stage;
  logic [HEAD:1] report_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_stage <= '0;
      report_stage <= '0;
    end else begin
      start_stage <= {start_stage[HEAD-1:1], issue_start};
      report_stage <= {report_stage[HEAD-1:1], issue_report};
    end
  end

  // finish retiring with lane 0, which has the most sums
  assign retire_done = tap[TAPS-1] & start_stage[HEAD] & report_stage[HEAD];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pce_lane #(
      .LANE(l),
      .HEAD(HEAD),
      .TAPS(TAPS)
    ) u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .tap(tap),
      .head_start(start_stage[HEAD]),
      .head_report(report_stage[HEAD]),
      .issue_channels(issue_channels),
      .issue_sine(issue_sine),
      .issue_cosine(issue_cosine),
      .read_shift(read_lane[l]),
      .read_data(lane_read_data[l])
    );
  end

  // read the head of the lane being drained
  always_comb begin
    read_data = '0;
    for (int l = 0; l < LANES; l++) begin
      read_data |= lane_read_data[l] & {SUM_BITS{read_lane[l]}};
    end
  end

  pce_retire u_retire (
    .clk(clk),
    .rst_n(rst_n),
    .core_hold(core_hold),
    .issue_valid(issue_valid),
    .issue_start(issue_start),
    .issue_report(issue_report),
    .issue_over(issue_over),
    .issue_spacing(issue_spacing),
    .issue_timeout(issue_timeout),
    .issue_discontinuity(issue_discontinuity),
    .issue_mode(issue_mode),
    .issue_closed_length(issue_closed_length),
    .issue_closed_reference(issue_closed_reference),
    .retire_done(retire_done),
    .read_lane(read_lane),
    .read_data(read_data),
    .queue_free(queue_free),
    .queue_write(queue_write),
    .queue_write_data(queue_write_data),
    .response_request(response_request),
    .response_entries(response_entries),
    .response_grant(response_grant),
    .response_write(response_write),
    .response_data(response_data)
  );

  // check the schedule rules
  lane_spacing : assert property (@(posedge clk)
    issue_valid |-> tap[SELECT_TAPS-1:1] == '0);

  bundle_held : assert property (@(posedge clk)
    (tap[SELECT_TAPS-1:1] != '0) && !issue_valid |-> $stable({issue_channels, issue_sine, issue_cosine, issue_start, issue_report}));

endmodule
