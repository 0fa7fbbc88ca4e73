// Spacing count next-state proof

module spacing_count_proof (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  mode_prec,
  input logic                  smp_valid,
  input logic [151:0]          smp_frame,
  input logic                  spacing_clear
);

  logic                  capture_valid;
  logic [7:0]            capture_flags;
  logic                  frame_take;
  logic [151:0]          frame_data;
  logic                  frame_dropped_before;
  logic [15:0]           spacing_count;
  logic                  dropped;

  pce_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .mode_prec(mode_prec),
    .smp_valid(smp_valid),
    .smp_frame(smp_frame),
    .capture_valid(capture_valid),
    .capture_flags(capture_flags),
    .frame_take(frame_take),
    .frame_data(frame_data),
    .frame_dropped_before(frame_dropped_before),
    .spacing_clear(spacing_clear),
    .spacing_count(spacing_count)
  );

  // a captured frame that is not taken is dropped
  assign dropped = capture_valid & ~frame_take;

  // keep the step before
  logic        stepped = 1'b0;
  logic [15:0] count_before;
  logic        clear_before;
  logic        dropped_before;

  always_ff @(posedge clk) begin
    stepped <= rst_n;
    count_before <= spacing_count;
    clear_before <= spacing_clear;
    dropped_before <= dropped;
  end

  // The registers start free, so each check holds from every present count.
  always_comb begin
    if (stepped && rst_n) begin
      if (clear_before) begin
        clear_next : assert (spacing_count == {15'd0, dropped_before});
      end else if (dropped_before && count_before != 16'hFFFF) begin
        drop_next : assert (spacing_count == count_before + 16'd1);
      end else begin
        hold_next : assert (spacing_count == count_before);
      end
    end
  end

  // reach each case of the table
  always_comb begin
    if (stepped && rst_n) begin
      clear_at_zero : cover (clear_before && !dropped_before && count_before == 16'd0);
      clear_drop_at_zero : cover (clear_before && dropped_before && count_before == 16'd0);
      clear_at_full : cover (clear_before && !dropped_before && count_before == 16'hFFFF);
      clear_drop_at_full : cover (clear_before && dropped_before && count_before == 16'hFFFF);
      drop_at_full : cover (!clear_before && dropped_before && count_before == 16'hFFFF);
    end
  end

endmodule
