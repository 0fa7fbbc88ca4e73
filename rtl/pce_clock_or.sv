// Clock OR

module pce_clock_or (
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  sg13g2_or2_2 u_cell (
    .A(clk0),
    .B(clk1),
    .X(clk_out)
  );

endmodule
