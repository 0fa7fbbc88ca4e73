// Per-mode register bank

module pce_config_bank
  import pce_pkg::*;
#(
  parameter logic [LENGTH_BITS-1:0] NOMINAL_RESET = '0,
  parameter logic [LENGTH_BITS-1:0] MIN_PERIOD_RESET = '0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          write,
  input  logic                          commit,
  input  logic [3:0]                    offset,
  input  logic [31:0]                   write_data,
  output logic [31:0]                   shadow_read_data,
  output logic [31:0]                   active_read_data,
  output logic signed [17:0]            active_b0,
  output logic signed [17:0]            active_b1,
  output logic signed [17:0]            active_b2,
  output logic signed [17:0]            active_a1,
  output logic signed [17:0]            active_a2,
  output logic signed [17:0]            active_hyst_high,
  output logic signed [17:0]            active_hyst_low,
  output logic [DELAY_BITS-1:0]         active_delay,
  output logic [LENGTH_BITS-1:0]        active_nominal,
  output logic [LENGTH_BITS-1:0]        active_min_period,
  output logic [LENGTH_BITS-1:0]        active_max_period,
  output logic [2:0]                    active_sync
);

  logic signed [17:0]     shadow_b0;
  logic signed [17:0]     shadow_b1;
  logic signed [17:0]     shadow_b2;
  logic signed [17:0]     shadow_a1;
  logic signed [17:0]     shadow_a2;
  logic signed [17:0]     shadow_hyst_high;
  logic signed [17:0]     shadow_hyst_low;
  logic [DELAY_BITS-1:0]  shadow_delay;
  logic [LENGTH_BITS-1:0] shadow_nominal;
  logic [LENGTH_BITS-1:0] shadow_min_period;
  logic [LENGTH_BITS-1:0] shadow_max_period;
  logic [2:0]             shadow_sync;

  logic                   shadow_enable;
  logic                   active_enable;
  logic                   shadow_forward_clk;
  logic                   shadow_feedback_clk;
  logic                   shadow_detector_clk;
  logic                   shadow_period_clk;
  logic                   active_forward_clk;
  logic                   active_feedback_clk;
  logic                   active_detector_clk;
  logic                   active_period_clk;

  // Keep the gates open while rst_n is low. A reset that is low from power-up
  // has no falling edge in a two-state simulation, so these flops take their
  // reset values only at a clock edge, as they did ungated.
  assign shadow_enable = write | ~rst_n;
  assign active_enable = commit | ~rst_n;

  // write the shadow, B0 to B2
  pce_clock_gate u_shadow_forward_gate (
    .clk(clk),
    .enable(shadow_enable),
    .test_enable(scan_en),
    .gated_clk(shadow_forward_clk)
  );

  shadow_forward_open : assert property (@(posedge clk)
    !rst_n || write && offset inside {4'(BANK_B0), 4'(BANK_B1), 4'(BANK_B2)} |-> shadow_enable);

  always_ff @(posedge shadow_forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_b0 <= '0;
      shadow_b1 <= '0;
      shadow_b2 <= '0;
    end else if (write) begin
      case (offset)
        4'(BANK_B0): shadow_b0 <= write_data[17:0];
        4'(BANK_B1): shadow_b1 <= write_data[17:0];
        4'(BANK_B2): shadow_b2 <= write_data[17:0];
        default: ;
      endcase
    end
  end

  // write the shadow, A1 and A2
  pce_clock_gate u_shadow_feedback_gate (
    .clk(clk),
    .enable(shadow_enable),
    .test_enable(scan_en),
    .gated_clk(shadow_feedback_clk)
  );

  shadow_feedback_open : assert property (@(posedge clk)
    !rst_n || write && offset inside {4'(BANK_A1), 4'(BANK_A2)} |-> shadow_enable);

  always_ff @(posedge shadow_feedback_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_a1 <= '0;
      shadow_a2 <= '0;
    end else if (write) begin
      case (offset)
        4'(BANK_A1): shadow_a1 <= write_data[17:0];
        4'(BANK_A2): shadow_a2 <= write_data[17:0];
        default: ;
      endcase
    end
  end

  // write the shadow, thresholds, DELAY and SYNC
  pce_clock_gate u_shadow_detector_gate (
    .clk(clk),
    .enable(shadow_enable),
    .test_enable(scan_en),
    .gated_clk(shadow_detector_clk)
  );

  shadow_detector_open : assert property (@(posedge clk)
    !rst_n || write && offset inside {4'(BANK_HYST_HIGH), 4'(BANK_HYST_LOW), 4'(BANK_DELAY), 4'(BANK_SYNC)}
      |-> shadow_enable);

  always_ff @(posedge shadow_detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_hyst_high <= '0;
      shadow_hyst_low <= '0;
      shadow_delay <= 9'd1;
      shadow_sync <= '0;
    end else if (write) begin
      case (offset)
        4'(BANK_HYST_HIGH): shadow_hyst_high <= write_data[17:0];
        4'(BANK_HYST_LOW): shadow_hyst_low <= write_data[17:0];
`ifdef PCE_LONG
        4'(BANK_DELAY): shadow_delay <= write_data[DELAY_BITS-1:0];
`else
        4'(BANK_DELAY): shadow_delay <= write_data[8:0];
`endif
        4'(BANK_SYNC): shadow_sync <= write_data[2:0];
        default: ;
      endcase
    end
  end

  // write the shadow, periods
  pce_clock_gate u_shadow_period_gate (
    .clk(clk),
    .enable(shadow_enable),
    .test_enable(scan_en),
    .gated_clk(shadow_period_clk)
  );

  shadow_period_open : assert property (@(posedge clk)
    !rst_n || write && offset inside {4'(BANK_NOMINAL), 4'(BANK_MIN_PERIOD), 4'(BANK_MAX_PERIOD)}
      |-> shadow_enable);

  always_ff @(posedge shadow_period_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_nominal <= NOMINAL_RESET;
      shadow_min_period <= MIN_PERIOD_RESET;
      shadow_max_period <= '1;
    end else if (write) begin
      case (offset)
        4'(BANK_NOMINAL): shadow_nominal <= write_data[LENGTH_BITS-1:0];
        4'(BANK_MIN_PERIOD): shadow_min_period <= write_data[LENGTH_BITS-1:0];
        4'(BANK_MAX_PERIOD): shadow_max_period <= write_data[LENGTH_BITS-1:0];
        default: ;
      endcase
    end
  end

  // commit B0 to B2
  pce_clock_gate u_active_forward_gate (
    .clk(clk),
    .enable(active_enable),
    .test_enable(scan_en),
    .gated_clk(active_forward_clk)
  );

  active_forward_open : assert property (@(posedge clk)
    !rst_n || commit && {shadow_b0, shadow_b1, shadow_b2} != {active_b0, active_b1, active_b2}
      |-> active_enable);

  always_ff @(posedge active_forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_b0 <= '0;
      active_b1 <= '0;
      active_b2 <= '0;
    end else if (commit) begin
      active_b0 <= shadow_b0;
      active_b1 <= shadow_b1;
      active_b2 <= shadow_b2;
    end
  end

  // commit A1 and A2
  pce_clock_gate u_active_feedback_gate (
    .clk(clk),
    .enable(active_enable),
    .test_enable(scan_en),
    .gated_clk(active_feedback_clk)
  );

  active_feedback_open : assert property (@(posedge clk)
    !rst_n || commit && {shadow_a1, shadow_a2} != {active_a1, active_a2} |-> active_enable);

  always_ff @(posedge active_feedback_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_a1 <= '0;
      active_a2 <= '0;
    end else if (commit) begin
      active_a1 <= shadow_a1;
      active_a2 <= shadow_a2;
    end
  end

  // commit the thresholds, DELAY and SYNC
  pce_clock_gate u_active_detector_gate (
    .clk(clk),
    .enable(active_enable),
    .test_enable(scan_en),
    .gated_clk(active_detector_clk)
  );

  active_detector_open : assert property (@(posedge clk)
    !rst_n || commit && {shadow_hyst_high, shadow_hyst_low, shadow_delay, shadow_sync}
      != {active_hyst_high, active_hyst_low, active_delay, active_sync} |-> active_enable);

  always_ff @(posedge active_detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_hyst_high <= '0;
      active_hyst_low <= '0;
      active_delay <= 9'd1;
      active_sync <= '0;
    end else if (commit) begin
      active_hyst_high <= shadow_hyst_high;
      active_hyst_low <= shadow_hyst_low;
      active_delay <= shadow_delay;
      active_sync <= shadow_sync;
    end
  end

  // commit the periods
  pce_clock_gate u_active_period_gate (
    .clk(clk),
    .enable(active_enable),
    .test_enable(scan_en),
    .gated_clk(active_period_clk)
  );

  active_period_open : assert property (@(posedge clk)
    !rst_n || commit && {shadow_nominal, shadow_min_period, shadow_max_period}
      != {active_nominal, active_min_period, active_max_period} |-> active_enable);

  always_ff @(posedge active_period_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_nominal <= NOMINAL_RESET;
      active_min_period <= MIN_PERIOD_RESET;
      active_max_period <= '1;
    end else if (commit) begin
      active_nominal <= shadow_nominal;
      active_min_period <= shadow_min_period;
      active_max_period <= shadow_max_period;
    end
  end

  // read the shadow
  always_comb begin
    case (offset)
      4'(BANK_B0): shadow_read_data = {14'd0, shadow_b0};
      4'(BANK_B1): shadow_read_data = {14'd0, shadow_b1};
      4'(BANK_B2): shadow_read_data = {14'd0, shadow_b2};
      4'(BANK_A1): shadow_read_data = {14'd0, shadow_a1};
      4'(BANK_A2): shadow_read_data = {14'd0, shadow_a2};
      4'(BANK_HYST_HIGH): shadow_read_data = {14'd0, shadow_hyst_high};
      4'(BANK_HYST_LOW): shadow_read_data = {14'd0, shadow_hyst_low};
`ifdef PCE_LONG
      4'(BANK_DELAY): shadow_read_data = 32'(shadow_delay);
`else
      4'(BANK_DELAY): shadow_read_data = {23'd0, shadow_delay};
`endif
      4'(BANK_NOMINAL): shadow_read_data = 32'(shadow_nominal);
      4'(BANK_MIN_PERIOD): shadow_read_data = 32'(shadow_min_period);
      4'(BANK_MAX_PERIOD): shadow_read_data = 32'(shadow_max_period);
      4'(BANK_SYNC): shadow_read_data = {29'd0, shadow_sync};
      default: shadow_read_data = '0;
    endcase
  end

  // read the active copy
  always_comb begin
    case (offset)
      4'(BANK_B0): active_read_data = {14'd0, active_b0};
      4'(BANK_B1): active_read_data = {14'd0, active_b1};
      4'(BANK_B2): active_read_data = {14'd0, active_b2};
      4'(BANK_A1): active_read_data = {14'd0, active_a1};
      4'(BANK_A2): active_read_data = {14'd0, active_a2};
      4'(BANK_HYST_HIGH): active_read_data = {14'd0, active_hyst_high};
      4'(BANK_HYST_LOW): active_read_data = {14'd0, active_hyst_low};
`ifdef PCE_LONG
      4'(BANK_DELAY): active_read_data = 32'(active_delay);
`else
      4'(BANK_DELAY): active_read_data = {23'd0, active_delay};
`endif
      4'(BANK_NOMINAL): active_read_data = 32'(active_nominal);
      4'(BANK_MIN_PERIOD): active_read_data = 32'(active_min_period);
      4'(BANK_MAX_PERIOD): active_read_data = 32'(active_max_period);
      4'(BANK_SYNC): active_read_data = {29'd0, active_sync};
      default: active_read_data = '0;
    endcase
  end

endmodule
