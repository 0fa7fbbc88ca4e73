// Signed 18x18 multiplier

module pce_multiplier (
  input  logic               clk,
  input  logic signed [17:0] multiplicand,
  input  logic signed [17:0] multiplier,
  output logic signed [35:0] product
);

  logic signed [27:0] partial_low;
  logic signed [26:0] partial_high;
  logic signed [35:0] shifted_high;
  logic signed [35:0] extended_low;

  // register both halves of the multiplier
  always_ff @(posedge clk) begin
    partial_low <= multiplicand * $signed({1'b0, multiplier[8:0]});
    partial_high <= multiplicand * $signed(multiplier[17:9]);
  end

  // add the halves
  assign shifted_high = {partial_high, 9'd0};
  assign extended_low = {{8{partial_low[27]}}, partial_low};

  always_ff @(posedge clk) begin
    product <= shifted_high + extended_low;
  end

endmodule
