// Clock NAND stage of the clock entry

// Every stage is the same cell and takes the clock on pin B, so that each
// stage's unequal rise and fall cancels against the next one's.
module pce_clock_nand (
  input  logic clk,
  input  logic other,
  output logic clk_n
);

  sg13g2_nand2_2 u_cell (
    .A(other),
    .B(clk),
    .Y(clk_n)
  );

endmodule
