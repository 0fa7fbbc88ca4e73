// Clock tap of the clock entry

// The entry's synchronizers and latch take their source clock through this
// small buffer beside the gate, so that the pin's own net is a short wire to
// two known loads, and its rise and fall arrive at the gate alike.
module pce_clock_tap (
  input  logic clk,
  output logic clk_out
);

  sg13g2_buf_2 u_cell (
    .A(clk),
    .X(clk_out)
  );

endmodule
