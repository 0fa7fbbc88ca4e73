// Retire and queue writes

module pce_retire
  import pce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_hold,
  input  logic                   issue_valid,
  input  logic                   issue_start,
  input  logic                   issue_report,
  input  logic [CHANNELS-1:0]    issue_over,
  input  logic                   issue_spacing,
  input  logic                   issue_timeout,
  input  logic                   issue_discontinuity,
  input  logic                   issue_mode,
  input  logic [LENGTH_BITS-1:0] issue_closed_length,
  input  logic [LENGTH_BITS-1:0] issue_closed_reference,
  input  logic                   retire_done,
  output logic [LANES-1:0]       read_lane,
  input  logic [SUM_BITS-1:0]    read_data,
  input  logic [8:0]             queue_free,
  output logic                   queue_write,
  output logic [63:0]            queue_write_data,
  input  logic                   response_request,
  input  logic [4:0]             response_entries,
  output logic                   response_grant,
  input  logic                   response_write,
  input  logic [63:0]            response_data
);

  localparam int UPPER_BITS = SUM_BITS - 32;
  localparam int LOST_BITS = 32 - LENGTH_BITS;
  localparam logic [LOST_BITS-1:0] LOST_MAX = '1;

  logic report_issued;

  assign report_issued = issue_valid & issue_start & issue_report;

  // collect the flags of the period in progress
  logic [CHANNELS-1:0] period_over;
  logic                period_spacing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_over <= '0;
      period_spacing <= 1'b0;
    end else if (issue_valid && issue_start) begin
      period_over <= issue_over;
      period_spacing <= issue_spacing;
    end else if (issue_valid) begin
      period_over <= period_over | issue_over;
      period_spacing <= period_spacing | issue_spacing;
    end
  end

  // freeze the header of the reported period
  logic [CHANNELS-1:0]    header_over;
  logic                   header_spacing;
  logic                   header_timeout;
  logic                   header_discontinuity;
  logic                   header_mode;
  logic [LENGTH_BITS-1:0] header_length;
  logic [LENGTH_BITS-1:0] header_reference;

  always_ff @(posedge clk) begin
    if (report_issued) begin
      header_over <= period_over;
      header_spacing <= period_spacing;
      header_timeout <= issue_timeout;
      header_discontinuity <= issue_discontinuity;
      header_mode <= issue_mode;
      header_length <= issue_closed_length;
      header_reference <= issue_closed_reference;
    end
  end

  // track the drain
  logic        pending;
  logic        due;
  logic        draining;
  logic [5:0]  index;
  logic        quiet;
  logic        room;
  logic        drain_begin;
  logic        write_header;
  logic        drain_last;
  logic        packet_writing;
  logic        trailer_writing;
  logic        abandon;
  logic        packet_lost;
  logic        packet_done;
  logic [15:0] sequence_number;
  logic [LOST_BITS-1:0] lost;

  // Decide only when no write is on its way, because the free count lags the write strobe by one cycle.
  assign quiet = ~queue_write;
  assign room = ~core_hold & (queue_free >= 9'(RESULT_ENTRIES));
  assign drain_begin = due & ~response_grant & quiet;
  assign write_header = drain_begin & room;
  assign drain_last = draining & (index == 6'(SUMS));

  // The queue drops a write while the core holds, so a hold in any cycle up to the trailer's write loses the packet.
  assign abandon = core_hold & (draining | packet_writing);
  assign packet_lost = (drain_begin & ~room) | abandon;
  assign packet_done = packet_lost | trailer_writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      due <= 1'b0;
    end else begin
      pending <= (pending | report_issued) & ~drain_begin;
      due <= (due | retire_done) & ~drain_begin;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      index <= '0;
    end else if (write_header) begin
      draining <= 1'b1;
      index <= '0;
    end else if (draining) begin
      draining <= ~core_hold & ~drain_last;
      index <= index + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_writing <= 1'b0;
      trailer_writing <= 1'b0;
    end else begin
      packet_writing <= ~core_hold & (write_header | draining);
      trailer_writing <= ~core_hold & drain_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
      lost <= '0;
    end else begin
      sequence_number <= sequence_number + 16'(packet_done);
      lost <= lost + LOST_BITS'(packet_lost && lost != LOST_MAX);
    end
  end

  // read and shift the lane that holds the sum at index
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_lane[l] = draining && index >= 6'(lane_first(l)) && index < 6'(lane_first(l) + lane_count(l));
    end
  end

  // form the packet words
  logic [31:0]           word0;
  logic [31:0]           word1;
  logic [31:0]           word2;
  logic [31:0]           trailer;
  logic [UPPER_BITS-1:0] upper;
  logic [31:0]           upper_extended;

  assign word0 = {TYPE_RESULT, header_spacing, header_timeout, header_discontinuity, header_mode, 8'(RESULT_WORDS), sequence_number};
  assign word1 = {header_over, 3'd0, header_length};
  assign word2 = {lost, header_reference};
  assign trailer = {16'd0, sequence_number};

  // keep the upper half of each sum for the next entry
  always_ff @(posedge clk) begin
    upper <= read_data[SUM_BITS-1:32];
  end

  assign upper_extended = {{(32 - UPPER_BITS){upper[UPPER_BITS-1]}}, upper};

  // Write one entry a cycle. The header is chosen by drain_begin alone, because
  // a drain that finds no room writes nothing, and the room check then stays
  // out of the data path.
  logic [63:0] entry;

  always_comb begin
    if (drain_begin) begin
      entry = {word1, word0};
    end else if (draining && index == '0) begin
      entry = {read_data[31:0], word2};
    end else if (drain_last) begin
      entry = {trailer, upper_extended};
    end else if (draining) begin
      entry = {read_data[31:0], upper_extended};
    end else begin
      entry = response_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
    end else begin
      queue_write <= ~core_hold & (write_header | draining | (response_grant & response_write));
    end
  end

  always_ff @(posedge clk) begin
    queue_write_data <= entry;
  end

  // grant the port to a read response that fits
  logic grant_allowed;

  assign grant_allowed = ~pending & ~draining & ~core_hold & quiet & (queue_free >= {4'd0, response_entries});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_grant <= 1'b0;
    end else if (response_grant) begin
      response_grant <= response_request;
    end else begin
      response_grant <= response_request & grant_allowed;
    end
  end

  // check the drain rules
  report_free : assert property (@(posedge clk)
    report_issued |-> !pending && !draining);

  retire_after_report : assert property (@(posedge clk)
    retire_done |-> pending && !due);

  write_without_hold : assert property (@(posedge clk)
    queue_write |-> !$past(core_hold));

  response_size : assert property (@(posedge clk)
    response_request |-> response_entries != '0 && response_entries <= 5'((READ_MAX_WORDS + 2 + 1) / 2));

  port_shared : assert property (@(posedge clk)
    !(response_grant && draining));

endmodule
