// Kit cell functions for two-state runs

`timescale 1ns/1ps

// The kit's own models build their flops from edge tables that the two-state
// simulator never fires, so two-state runs take these functions instead.

module sg13g2_dfrbp_1 (
  output logic Q,
  output logic Q_N,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);

  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
  end

  assign Q_N = ~Q;

endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable;

  // open while the clock is low
  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_nand2_2 (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = ~(A & B);

endmodule

module sg13g2_inv_1 (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module sg13g2_buf_2 (
  output logic X,
  input  logic A
);

  assign X = A;

endmodule

module sg13g2_buf_8 (
  output logic X,
  input  logic A
);

  assign X = A;

endmodule

module sg13g2_dllrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B
);

  // open while GATE_N is low
  always_latch begin
    if (!RESET_B)
      Q = 1'b0;
    else if (!GATE_N)
      Q = D;
  end

endmodule
