// Source gate of the clock entry

// The same cell as the other NAND stages, with the source clock on pin A:
// the pin clock's arc through A is less unequal in rise and fall than through
// B, and so matches the source merge's arc behind it (runs/duty_4.rst).
module pce_clock_source_gate (
  input  logic clk,
  input  logic enable,
  output logic clk_n
);

  sg13g2_nand2_2 u_cell (
    .A(clk),
    .B(enable),
    .Y(clk_n)
  );

endmodule
