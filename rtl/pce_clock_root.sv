// Root buffer of the core tree

// A fixed cell beside the entry's last stage, so that the stage drives the same
// load in every layout and its rise and fall stay matched to the others'.
module pce_clock_root (
  input  logic clk,
  output logic clk_out
);

  sg13g2_buf_8 u_cell (
    .A(clk),
    .X(clk_out)
  );

endmodule
