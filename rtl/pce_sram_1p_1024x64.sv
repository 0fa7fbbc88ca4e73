// Delay line memory, 1024 x 64

`timescale 1ns/1ps

module pce_sram_1p_1024x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Simulated output timing in ns. HOLD lies under the fast corner's least
  // clock-to-output of 2.64 ns. ACCESS is the slow corner's 7.41 ns derated
  // by 5%, with the read flop's 0.31 ns setup and the 120 MHz clock
  // uncertainty of 0.25 ns, 8.34 ns rounded up, so that a capture at the
  // first edge after a read fails at 120 MHz and one at the second passes.
  localparam real HOLD = 2.5;
  localparam real ACCESS = 8.4;

  logic        access;
  logic [63:0] macro_data;
  logic [63:0] held;
  logic [63:0] settled;

  // hold the macro idle in test mode
  assign access = enable & ~test_mode;

  RM_IHPSG13_1P_1024x64_c2_bm_bist macro (
    .A_CLK(clk),
    .A_MEN(access),
    .A_WEN(access & write),
    .A_REN(access & ~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(10'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // The kit's model changes A_DOUT at the clock edge, which would let a
  // capture at the first edge after a read pass in simulation. Show the old
  // word until HOLD, no valid word until ACCESS, then the new word. The
  // invalid word is X, or the inverted new word where the simulator has no
  // X. The delays are lost in synthesis, and read_data is then A_DOUT.
  assign #(HOLD) held = macro_data;
  assign #(ACCESS) settled = macro_data;
  assign read_data = held === settled ? settled : ~held ^ {64{1'bx}};

  // assert a free cycle after each access
  access_spacing : assert property (@(posedge clk) access |=> !access);

endmodule
