// Table step divider

module pce_divider
  import pce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [LENGTH_BITS-1:0] divisor,
  output logic                   busy,
  output logic [8:0]             quotient,
  output logic [9:0]             remainder
);

  logic [3:0]             count;
  logic [9:0]             trial;
  logic                   fits;
  logic                   division_load;
  logic                   division_clk;
  logic [8:0]             quotient_next;
  logic [9:0]             remainder_next;

  // try one quotient bit
  assign trial = {remainder[8:0], count == 4'd10};
  assign fits = LENGTH_BITS'(trial) >= divisor;

  // count ten quotient bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= 4'd10;
    end else if (busy) begin
      count <= count - 4'd1;
    end
  end

  assign busy = count != '0;

  // Keep the low nine quotient bits only, since the index wraps at 512.
  assign division_load = start | busy;

  pce_clock_gate u_division_gate (
    .clk(clk),
    .enable(division_load),
    .test_enable(scan_en),
    .gated_clk(division_clk)
  );

  always_comb begin
    quotient_next = quotient;
    remainder_next = remainder;
    if (start) begin
      quotient_next = '0;
      remainder_next = '0;
    end else if (busy) begin
      quotient_next = {quotient[7:0], fits};
      remainder_next = fits ? trial - divisor[9:0] : trial;
    end
  end

  always_ff @(posedge division_clk) begin
    quotient <= quotient_next;
    remainder <= remainder_next;
  end

  division_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    {quotient_next, remainder_next} != {quotient, remainder} |-> division_load);

endmodule
