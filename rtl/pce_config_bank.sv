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

  // next values
  logic signed [17:0]     shadow_b0_next;
  logic signed [17:0]     shadow_b1_next;
  logic signed [17:0]     shadow_b2_next;
  logic signed [17:0]     shadow_a1_next;
  logic signed [17:0]     shadow_a2_next;
  logic signed [17:0]     shadow_hyst_high_next;
  logic signed [17:0]     shadow_hyst_low_next;
  logic [DELAY_BITS-1:0]  shadow_delay_next;
  logic [LENGTH_BITS-1:0] shadow_nominal_next;
  logic [LENGTH_BITS-1:0] shadow_min_period_next;
  logic [LENGTH_BITS-1:0] shadow_max_period_next;
  logic [2:0]             shadow_sync_next;
  logic signed [17:0]     active_b0_next;
  logic signed [17:0]     active_b1_next;
  logic signed [17:0]     active_b2_next;
  logic signed [17:0]     active_a1_next;
  logic signed [17:0]     active_a2_next;
  logic signed [17:0]     active_hyst_high_next;
  logic signed [17:0]     active_hyst_low_next;
  logic [DELAY_BITS-1:0]  active_delay_next;
  logic [LENGTH_BITS-1:0] active_nominal_next;
  logic [LENGTH_BITS-1:0] active_min_period_next;
  logic [LENGTH_BITS-1:0] active_max_period_next;
  logic [2:0]             active_sync_next;

  // clock gates
  logic                   shadow_enable;
  logic                   active_enable;
  logic                   shadow_forward_enable;
  logic                   shadow_feedback_enable;
  logic                   shadow_detector_enable;
  logic                   shadow_period_enable;
  logic                   active_forward_enable;
  logic                   active_feedback_enable;
  logic                   active_detector_enable;
  logic                   active_period_enable;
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
  always_comb begin
    shadow_b0_next = shadow_b0;
    shadow_b1_next = shadow_b1;
    shadow_b2_next = shadow_b2;
    if (write && offset == 4'(BANK_B0)) begin
      shadow_b0_next = write_data[17:0];
    end
    if (write && offset == 4'(BANK_B1)) begin
      shadow_b1_next = write_data[17:0];
    end
    if (write && offset == 4'(BANK_B2)) begin
      shadow_b2_next = write_data[17:0];
    end
  end

  assign shadow_forward_enable = shadow_enable;

  pce_clock_gate u_shadow_forward_gate (
    .clk(clk),
    .enable(shadow_forward_enable),
    .test_enable(scan_en),
    .gated_clk(shadow_forward_clk)
  );

  shadow_forward_open : assert property (@(posedge clk) disable iff (!rst_n)
    {shadow_b0_next, shadow_b1_next, shadow_b2_next} != {shadow_b0, shadow_b1, shadow_b2}
      |-> shadow_forward_enable);

  always_ff @(posedge shadow_forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_b0 <= '0;
      shadow_b1 <= '0;
      shadow_b2 <= '0;
    end else begin
      shadow_b0 <= shadow_b0_next;
      shadow_b1 <= shadow_b1_next;
      shadow_b2 <= shadow_b2_next;
    end
  end

  // write the shadow, A1 and A2
  always_comb begin
    shadow_a1_next = shadow_a1;
    shadow_a2_next = shadow_a2;
    if (write && offset == 4'(BANK_A1)) begin
      shadow_a1_next = write_data[17:0];
    end
    if (write && offset == 4'(BANK_A2)) begin
      shadow_a2_next = write_data[17:0];
    end
  end

  assign shadow_feedback_enable = shadow_enable;

  pce_clock_gate u_shadow_feedback_gate (
    .clk(clk),
    .enable(shadow_feedback_enable),
    .test_enable(scan_en),
    .gated_clk(shadow_feedback_clk)
  );

  shadow_feedback_open : assert property (@(posedge clk) disable iff (!rst_n)
    {shadow_a1_next, shadow_a2_next} != {shadow_a1, shadow_a2} |-> shadow_feedback_enable);

  always_ff @(posedge shadow_feedback_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_a1 <= '0;
      shadow_a2 <= '0;
    end else begin
      shadow_a1 <= shadow_a1_next;
      shadow_a2 <= shadow_a2_next;
    end
  end

  // write the shadow, thresholds, DELAY and SYNC
  always_comb begin
    shadow_hyst_high_next = shadow_hyst_high;
    shadow_hyst_low_next = shadow_hyst_low;
    shadow_delay_next = shadow_delay;
    shadow_sync_next = shadow_sync;
    if (write && offset == 4'(BANK_HYST_HIGH)) begin
      shadow_hyst_high_next = write_data[17:0];
    end
    if (write && offset == 4'(BANK_HYST_LOW)) begin
      shadow_hyst_low_next = write_data[17:0];
    end
    if (write && offset == 4'(BANK_DELAY)) begin
`ifdef PCE_LONG
      shadow_delay_next = write_data[DELAY_BITS-1:0];
`else
      shadow_delay_next = write_data[8:0];
`endif
    end
    if (write && offset == 4'(BANK_SYNC)) begin
      shadow_sync_next = write_data[2:0];
    end
  end

  assign shadow_detector_enable = shadow_enable;

  pce_clock_gate u_shadow_detector_gate (
    .clk(clk),
    .enable(shadow_detector_enable),
    .test_enable(scan_en),
    .gated_clk(shadow_detector_clk)
  );

  shadow_detector_open : assert property (@(posedge clk) disable iff (!rst_n)
    {shadow_hyst_high_next, shadow_hyst_low_next, shadow_delay_next, shadow_sync_next}
      != {shadow_hyst_high, shadow_hyst_low, shadow_delay, shadow_sync} |-> shadow_detector_enable);

  always_ff @(posedge shadow_detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_hyst_high <= '0;
      shadow_hyst_low <= '0;
      shadow_delay <= 9'd1;
      shadow_sync <= '0;
    end else begin
      shadow_hyst_high <= shadow_hyst_high_next;
      shadow_hyst_low <= shadow_hyst_low_next;
      shadow_delay <= shadow_delay_next;
      shadow_sync <= shadow_sync_next;
    end
  end

  // write the shadow, periods
  always_comb begin
    shadow_nominal_next = shadow_nominal;
    shadow_min_period_next = shadow_min_period;
    shadow_max_period_next = shadow_max_period;
    if (write && offset == 4'(BANK_NOMINAL)) begin
      shadow_nominal_next = write_data[LENGTH_BITS-1:0];
    end
    if (write && offset == 4'(BANK_MIN_PERIOD)) begin
      shadow_min_period_next = write_data[LENGTH_BITS-1:0];
    end
    if (write && offset == 4'(BANK_MAX_PERIOD)) begin
      shadow_max_period_next = write_data[LENGTH_BITS-1:0];
    end
  end

  assign shadow_period_enable = shadow_enable;

  pce_clock_gate u_shadow_period_gate (
    .clk(clk),
    .enable(shadow_period_enable),
    .test_enable(scan_en),
    .gated_clk(shadow_period_clk)
  );

  shadow_period_open : assert property (@(posedge clk) disable iff (!rst_n)
    {shadow_nominal_next, shadow_min_period_next, shadow_max_period_next}
      != {shadow_nominal, shadow_min_period, shadow_max_period} |-> shadow_period_enable);

  always_ff @(posedge shadow_period_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_nominal <= NOMINAL_RESET;
      shadow_min_period <= MIN_PERIOD_RESET;
      shadow_max_period <= '1;
    end else begin
      shadow_nominal <= shadow_nominal_next;
      shadow_min_period <= shadow_min_period_next;
      shadow_max_period <= shadow_max_period_next;
    end
  end

  // commit B0 to B2
  always_comb begin
    active_b0_next = active_b0;
    active_b1_next = active_b1;
    active_b2_next = active_b2;
    if (commit) begin
      active_b0_next = shadow_b0;
      active_b1_next = shadow_b1;
      active_b2_next = shadow_b2;
    end
  end

  assign active_forward_enable = active_enable;

  pce_clock_gate u_active_forward_gate (
    .clk(clk),
    .enable(active_forward_enable),
    .test_enable(scan_en),
    .gated_clk(active_forward_clk)
  );

  active_forward_open : assert property (@(posedge clk) disable iff (!rst_n)
    {active_b0_next, active_b1_next, active_b2_next} != {active_b0, active_b1, active_b2}
      |-> active_forward_enable);

  always_ff @(posedge active_forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_b0 <= '0;
      active_b1 <= '0;
      active_b2 <= '0;
    end else begin
      active_b0 <= active_b0_next;
      active_b1 <= active_b1_next;
      active_b2 <= active_b2_next;
    end
  end

  // commit A1 and A2
  always_comb begin
    active_a1_next = active_a1;
    active_a2_next = active_a2;
    if (commit) begin
      active_a1_next = shadow_a1;
      active_a2_next = shadow_a2;
    end
  end

  assign active_feedback_enable = active_enable;

  pce_clock_gate u_active_feedback_gate (
    .clk(clk),
    .enable(active_feedback_enable),
    .test_enable(scan_en),
    .gated_clk(active_feedback_clk)
  );

  active_feedback_open : assert property (@(posedge clk) disable iff (!rst_n)
    {active_a1_next, active_a2_next} != {active_a1, active_a2} |-> active_feedback_enable);

  always_ff @(posedge active_feedback_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_a1 <= '0;
      active_a2 <= '0;
    end else begin
      active_a1 <= active_a1_next;
      active_a2 <= active_a2_next;
    end
  end

  // commit the thresholds, DELAY and SYNC
  always_comb begin
    active_hyst_high_next = active_hyst_high;
    active_hyst_low_next = active_hyst_low;
    active_delay_next = active_delay;
    active_sync_next = active_sync;
    if (commit) begin
      active_hyst_high_next = shadow_hyst_high;
      active_hyst_low_next = shadow_hyst_low;
      active_delay_next = shadow_delay;
      active_sync_next = shadow_sync;
    end
  end

  assign active_detector_enable = active_enable;

  pce_clock_gate u_active_detector_gate (
    .clk(clk),
    .enable(active_detector_enable),
    .test_enable(scan_en),
    .gated_clk(active_detector_clk)
  );

  active_detector_open : assert property (@(posedge clk) disable iff (!rst_n)
    {active_hyst_high_next, active_hyst_low_next, active_delay_next, active_sync_next}
      != {active_hyst_high, active_hyst_low, active_delay, active_sync} |-> active_detector_enable);

  always_ff @(posedge active_detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_hyst_high <= '0;
      active_hyst_low <= '0;
      active_delay <= 9'd1;
      active_sync <= '0;
    end else begin
      active_hyst_high <= active_hyst_high_next;
      active_hyst_low <= active_hyst_low_next;
      active_delay <= active_delay_next;
      active_sync <= active_sync_next;
    end
  end

  // commit the periods
  always_comb begin
    active_nominal_next = active_nominal;
    active_min_period_next = active_min_period;
    active_max_period_next = active_max_period;
    if (commit) begin
      active_nominal_next = shadow_nominal;
      active_min_period_next = shadow_min_period;
      active_max_period_next = shadow_max_period;
    end
  end

  assign active_period_enable = active_enable;

  pce_clock_gate u_active_period_gate (
    .clk(clk),
    .enable(active_period_enable),
    .test_enable(scan_en),
    .gated_clk(active_period_clk)
  );

  active_period_open : assert property (@(posedge clk) disable iff (!rst_n)
    {active_nominal_next, active_min_period_next, active_max_period_next}
      != {active_nominal, active_min_period, active_max_period} |-> active_period_enable);

  always_ff @(posedge active_period_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_nominal <= NOMINAL_RESET;
      active_min_period <= MIN_PERIOD_RESET;
      active_max_period <= '1;
    end else begin
      active_nominal <= active_nominal_next;
      active_min_period <= active_min_period_next;
      active_max_period <= active_max_period_next;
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
