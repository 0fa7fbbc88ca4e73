// Range control

module pce_range
  import pce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                capture_valid,
  input  logic [CHANNELS-1:0] capture_flags,
  input  logic [15:0]         range_hold,
  output logic [CHANNELS-1:0] smp_range
);

  logic [15:0] hold_count [CHANNELS];

  // raise and release each bit
  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_count[k] <= '0;
        smp_range[k] <= 1'b0;
      end else if (capture_valid) begin
        if (capture_flags[k]) begin
          hold_count[k] <= range_hold;
          smp_range[k] <= 1'b1;
        end else if (hold_count[k] == '0) begin
          smp_range[k] <= 1'b0;
        end else begin
          hold_count[k] <= hold_count[k] - 16'd1;
        end
      end
    end
  end

endmodule
