// Sync channel biquad

module pce_biquad
  import pce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          clear,
  input  logic                          sample_valid,
  input  logic signed [SAMPLE_BITS-1:0] sample,
  input  logic signed [17:0]            b0,
  input  logic signed [17:0]            b1,
  input  logic signed [17:0]            b2,
  input  logic signed [17:0]            a1,
  input  logic signed [17:0]            a2,
  output logic                          result_valid,
  output logic signed [23:0]            result
);

  localparam int ACCUMULATOR_BITS = 44;

  logic [9:1]                         slot;
  logic signed [SAMPLE_BITS-1:0]      x0;
  logic signed [SAMPLE_BITS-1:0]      x1;
  logic signed [SAMPLE_BITS-1:0]      x2;
  logic signed [23:0]                 y1;
  logic signed [23:0]                 y2;
  logic signed [18:0]                 operand_coefficient;
  logic signed [23:0]                 operand_data;
  logic signed [30:0]                 product_high;
  logic signed [31:0]                 product_low;
  logic signed [ACCUMULATOR_BITS-1:0] product_high_term;
  logic signed [ACCUMULATOR_BITS-1:0] product_low_term;
  logic signed [ACCUMULATOR_BITS-1:0] accumulator;
  logic signed [23:0]                 clipped;
  logic                               sample_clk;
  logic                               operand_load;
  logic                               operand_clk;
  logic                               accumulator_load;
  logic                               accumulator_clk;
  logic                               state_load;
  logic                               input_state_clk;
  logic                               output_state_clk;

  // flag each cycle of a sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (clear) begin
      slot <= {8'd0, sample_valid};
    end else begin
      slot <= {slot[8:1], sample_valid};
    end
  end

  // hold the new sample
  pce_clock_gate u_sample_gate (
    .clk(clk),
    .enable(sample_valid),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (sample_valid) begin
      x0 <= sample;
    end
  end

  sample_gate_open : assert property (@(posedge clk)
    sample_valid && sample != x0 |-> sample_valid);

  // Feed the multiplier one term a cycle. The feedback coefficients enter
  // negated, so the accumulator only adds.
  assign operand_load = |slot[5:1];

  pce_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_load),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (slot[1]) begin
      operand_coefficient <= 19'(b0);
      operand_data <= {x0, 6'd0};
    end else if (slot[2]) begin
      operand_coefficient <= 19'(b1);
      operand_data <= {x1, 6'd0};
    end else if (slot[3]) begin
      operand_coefficient <= 19'(b2);
      operand_data <= {x2, 6'd0};
    end else if (slot[4]) begin
      operand_coefficient <= -19'(a1);
      operand_data <= y1;
    end else if (slot[5]) begin
      operand_coefficient <= -19'(a2);
      operand_data <= y2;
    end
  end

  operand_gate_open : assert property (@(posedge clk)
    slot[1] || slot[2] || slot[3] || slot[4] || slot[5] |-> operand_load);

  // Multiply on the free clock. A clear in an operand load cycle also clears
  // slot, so no slot bit marks the products' change in the next cycle.
  always_ff @(posedge clk) begin
    product_high <= operand_coefficient * $signed(operand_data[23:12]);
    product_low <= operand_coefficient * $signed({1'b0, operand_data[11:0]});
  end

  // align the partial products
  assign product_high_term = ACCUMULATOR_BITS'(product_high) <<< 12;
  assign product_low_term = ACCUMULATOR_BITS'(product_low);

  // accumulate from the rounding constant
  assign accumulator_load = slot[2] | (|slot[7:3]);

  pce_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(accumulator_load),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (slot[2]) begin
      accumulator <= ACCUMULATOR_BITS'(1) <<< 15;
    end else if (|slot[7:3]) begin
      accumulator <= accumulator + product_high_term + product_low_term;
    end
  end

  accumulator_gate_open : assert property (@(posedge clk)
    (slot[2] && accumulator != ACCUMULATOR_BITS'(1) <<< 15)
      || (slot[7:3] != '0 && product_high_term + product_low_term != '0)
      |-> accumulator_load);

  // clip to 24 bits
  always_comb begin
    if (accumulator[ACCUMULATOR_BITS-1:39] == '0 || accumulator[ACCUMULATOR_BITS-1:39] == '1) begin
      clipped = accumulator[39:16];
    end else if (accumulator[ACCUMULATOR_BITS-1]) begin
      clipped = 24'sh800000;
    end else begin
      clipped = 24'sh7FFFFF;
    end
  end

  // Shift the filter state. The clear stays in the gate's enable, so that a
  // restart still empties the state.
  assign state_load = clear | slot[8];

  pce_clock_gate u_input_state_gate (
    .clk(clk),
    .enable(state_load),
    .test_enable(scan_en),
    .gated_clk(input_state_clk)
  );

  pce_clock_gate u_output_state_gate (
    .clk(clk),
    .enable(state_load),
    .test_enable(scan_en),
    .gated_clk(output_state_clk)
  );

  always_ff @(posedge input_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      x1 <= '0;
      x2 <= '0;
    end else if (clear) begin
      x1 <= '0;
      x2 <= '0;
    end else if (slot[8]) begin
      x1 <= x0;
      x2 <= x1;
    end
  end

  always_ff @(posedge output_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      y1 <= '0;
      y2 <= '0;
    end else if (clear) begin
      y1 <= '0;
      y2 <= '0;
    end else if (slot[8]) begin
      y1 <= clipped;
      y2 <= y1;
    end
  end

  state_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    (clear && {x1, x2, y1, y2} != '0) || (slot[8] && {x0, x1, clipped, y1} != {x1, x2, y1, y2})
      |-> state_load);

  // present the result
  assign result_valid = slot[9];
  assign result = y1;

endmodule
