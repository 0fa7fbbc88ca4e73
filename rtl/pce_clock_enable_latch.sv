// Enable latch of a clock entry gate

// Open while the source clock is low, so that the gate's enable changes only
// while its NAND output is held high. It has no reset: a reset that cleared it
// during a high phase would cut that phase short.
module pce_clock_enable_latch (
  input  logic clk,
  input  logic enable,
  output logic held_enable
);

  sg13g2_dllrq_1 u_cell (
    .D(enable),
    .GATE_N(clk),
    .RESET_B(1'b1),
    .Q(held_enable)
  );

endmodule
