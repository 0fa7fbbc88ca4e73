// Range control

module pce_range
  import pce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                capture_valid,
  input  logic [CHANNELS-1:0] capture_flags,
  input  logic [15:0]         range_hold,
  output logic [CHANNELS-1:0] smp_range
);

  localparam int GATE_CHANNELS = 4;

  logic [CHANNELS/GATE_CHANNELS-1:0] hold_gate_enable;
  logic [CHANNELS/GATE_CHANNELS-1:0] hold_clk;

  // gate the hold counts, four channels a gate
  for (genvar group = 0; group < CHANNELS / GATE_CHANNELS; group++) begin : g_hold
    assign hold_gate_enable[group] = capture_valid;

    pce_clock_gate u_hold_gate (
      .clk(clk),
      .enable(hold_gate_enable[group]),
      .test_enable(scan_en),
      .gated_clk(hold_clk[group])
    );
  end

  // Raise and release each bit. The smp_range flops stay on the free clock,
  // so that the pins keep their clock-to-output timing.
  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
    logic [15:0] hold_count;
    logic [15:0] hold_count_next;

    always_comb begin
      hold_count_next = hold_count;
      if (capture_valid && (capture_flags[k] || hold_count != '0)) begin
        if (capture_flags[k]) begin
          hold_count_next = range_hold;
        end else begin
          hold_count_next = hold_count - 16'd1;
        end
      end
    end

    always_ff @(posedge hold_clk[k / GATE_CHANNELS] or negedge rst_n) begin
      if (!rst_n) begin
        hold_count <= '0;
      end else begin
        hold_count <= hold_count_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        smp_range[k] <= 1'b0;
      end else if (capture_valid) begin
        if (capture_flags[k]) begin
          smp_range[k] <= 1'b1;
        end else if (hold_count == '0) begin
          smp_range[k] <= 1'b0;
        end
      end
    end

    hold_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
      hold_count_next != hold_count |-> hold_gate_enable[k / GATE_CHANNELS]);
  end

endmodule
