// Sample capture

module pce_capture
  import pce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mode_prec,
  input  logic                  smp_valid,
  input  logic [FRAME_BITS-1:0] smp_frame,
  output logic                  capture_valid,
  output logic [CHANNELS-1:0]   capture_flags,
  output logic                  frame_take,
  output logic [FRAME_BITS-1:0] frame_data,
  output logic                  frame_dropped_before,
  input  logic                  spacing_clear,
  output logic [15:0]           spacing_count
);

  logic       spacing_ready;
  logic [5:0] spacing_wait;
  logic       frame_dropped;

  // capture every frame
  always_ff @(posedge clk) begin
    if (smp_valid) begin
      frame_data <= smp_frame;
    end
  end

  // mark a captured frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= smp_valid;
    end
  end

  assign capture_flags = frame_data[FRAME_BITS-1:CHANNELS*SAMPLE_BITS];

  // accept spaced frames
  assign frame_take = capture_valid & spacing_ready;
  assign frame_dropped = capture_valid & ~spacing_ready;

  // count down the spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_wait <= '0;
      spacing_ready <= 1'b1;
    end else if (frame_take) begin
      spacing_wait <= mode_prec ? 6'(PREC_SPACING - 1) : 6'(WIDE_SPACING - 1);
      spacing_ready <= 1'b0;
    end else if (spacing_wait != '0) begin
      spacing_wait <= spacing_wait - 6'd1;
      spacing_ready <= spacing_wait == 6'd1;
    end
  end

  // flag a drop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_dropped_before <= 1'b0;
    end else if (frame_take) begin
      frame_dropped_before <= 1'b0;
    end else if (frame_dropped) begin
      frame_dropped_before <= 1'b1;
    end
  end

  // Count drops, saturating. A write of the count clears it, and a drop in
  // the same cycle is counted, so that no drop is lost to the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_count <= '0;
    end else if (spacing_clear) begin
      spacing_count <= {15'd0, frame_dropped};
    end else if (frame_dropped && spacing_count != 16'hFFFF) begin
      spacing_count <= spacing_count + 16'd1;
    end
  end

  // assert the count after a clear
  clear_with_drop : assert property (@(posedge clk) disable iff (!rst_n)
    spacing_clear && frame_dropped |=> spacing_count == 16'd1);

  clear_without_drop : assert property (@(posedge clk) disable iff (!rst_n)
    spacing_clear && !frame_dropped |=> spacing_count == 16'd0);

  // assert the frame spacing
  for (genvar k = 1; k < WIDE_SPACING; k++) begin : g_spacing_check
    assert property (@(posedge clk) not (frame_take ##k frame_take));
  end

endmodule
