// Clock entry synchronizer

module pce_entry_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;
  logic first_stage_n;
  logic second_stage_n;

  sg13g2_dfrbp_1 first (
    .CLK(clk),
    .RESET_B(rst_n),
    .D(async_in),
    .Q(first_stage),
    .Q_N(first_stage_n)
  );

  sg13g2_dfrbp_1 second (
    .CLK(clk),
    .RESET_B(rst_n),
    .D(first_stage),
    .Q(sync_out),
    .Q_N(second_stage_n)
  );

endmodule
