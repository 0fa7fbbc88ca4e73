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
  localparam int HALF_BITS = 22;
  localparam int BLOCK_BITS = 11;

  logic [11:1]                        slot;
  logic signed [SAMPLE_BITS-1:0]      x0;
  logic signed [SAMPLE_BITS-1:0]      x1;
  logic signed [SAMPLE_BITS-1:0]      x2;
  logic signed [23:0]                 y1;
  logic signed [23:0]                 y2;
  logic signed [18:0]                 operand_coefficient;
  logic signed [23:0]                 operand_data;
  logic [ACCUMULATOR_BITS-1:0]        rows_sum;
  logic [ACCUMULATOR_BITS-1:0]        rows_carry;
  logic [ACCUMULATOR_BITS-1:0]        product_sum;
  logic [ACCUMULATOR_BITS-1:0]        product_carry;
  logic [ACCUMULATOR_BITS-1:0]        merged_sum;
  logic [ACCUMULATOR_BITS-1:0]        merged_carry;
  logic [ACCUMULATOR_BITS-1:0]        accumulator_sum;
  logic [ACCUMULATOR_BITS-1:0]        accumulator_carry;
  logic [HALF_BITS:0]                 resolved_low;
  logic [HALF_BITS-1:0]               resolved_high;
  logic signed [ACCUMULATOR_BITS-1:0] accumulator;
  logic signed [23:0]                 clipped;
  logic                               sample_clk;
  logic                               operand_load;
  logic                               operand_clk;
  logic                               accumulator_load;
  logic                               accumulator_clk;
  logic                               resolve_load;
  logic                               resolve_clk;
  logic                               state_load;
  logic                               input_state_clk;
  logic                               output_state_clk;

  // next values
  logic signed [SAMPLE_BITS-1:0]      x0_next;
  logic signed [SAMPLE_BITS-1:0]      x1_next;
  logic signed [SAMPLE_BITS-1:0]      x2_next;
  logic signed [23:0]                 y1_next;
  logic signed [23:0]                 y2_next;
  logic signed [18:0]                 operand_coefficient_next;
  logic signed [23:0]                 operand_data_next;
  logic [ACCUMULATOR_BITS-1:0]        accumulator_sum_next;
  logic [ACCUMULATOR_BITS-1:0]        accumulator_carry_next;
  logic [HALF_BITS:0]                 resolved_low_next;
  logic [HALF_BITS-1:0]               resolved_high_next;

  // gate enables
  logic                               sample_gate_enable;
  logic                               input_state_gate_enable;
  logic                               output_state_gate_enable;

  // flag each cycle of a sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (clear) begin
      slot <= {10'd0, sample_valid};
    end else begin
      slot <= {slot[10:1], sample_valid};
    end
  end

  // hold the new sample
  always_comb begin
    x0_next = x0;
    if (sample_valid) begin
      x0_next = sample;
    end
  end

  assign sample_gate_enable = sample_valid;

  pce_clock_gate u_sample_gate (
    .clk(clk),
    .enable(sample_gate_enable),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    x0 <= x0_next;
  end

  sample_gate_open : assert property (@(posedge clk)
    x0_next != x0 |-> sample_gate_enable);

  // Feed the multiplier one term a cycle. The feedback coefficients enter
  // negated, so the accumulator only adds.
  assign operand_load = |slot[5:1];

  pce_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_load),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_comb begin
    operand_coefficient_next = operand_coefficient;
    operand_data_next = operand_data;
    if (slot[1]) begin
      operand_coefficient_next = 19'(b0);
      operand_data_next = {x0, 6'd0};
    end else if (slot[2]) begin
      operand_coefficient_next = 19'(b1);
      operand_data_next = {x1, 6'd0};
    end else if (slot[3]) begin
      operand_coefficient_next = 19'(b2);
      operand_data_next = {x2, 6'd0};
    end else if (slot[4]) begin
      operand_coefficient_next = -19'(a1);
      operand_data_next = y1;
    end else if (slot[5]) begin
      operand_coefficient_next = -19'(a2);
      operand_data_next = y2;
    end
  end

  always_ff @(posedge operand_clk) begin
    operand_coefficient <= operand_coefficient_next;
    operand_data <= operand_data_next;
  end

  operand_gate_open : assert property (@(posedge clk)
    {operand_coefficient_next, operand_data_next} != {operand_coefficient, operand_data} |-> operand_load);

  // Multiply on the free clock into a sum and a carry word, whose total is the
  // product. A clear in an operand load cycle also clears slot, so no slot bit
  // marks the products' change in the next cycle.
  pce_product_rows #(
    .MULTIPLICAND_BITS(24),
    .MULTIPLIER_BITS(19),
    .PRODUCT_BITS(ACCUMULATOR_BITS)
  ) u_rows (
    .multiplicand(operand_data),
    .multiplier(operand_coefficient),
    .sum(rows_sum),
    .carry(rows_carry)
  );

  always_ff @(posedge clk) begin
    product_sum <= rows_sum;
    product_carry <= rows_carry;
  end

  // Accumulate in carry-save form from the rounding constant, so that no carry
  // runs through the loop.
  always_comb begin
    logic [ACCUMULATOR_BITS-1:0] first_sum;
    logic [ACCUMULATOR_BITS-1:0] first_carry;

    first_sum = accumulator_sum ^ accumulator_carry ^ product_sum;
    first_carry = ((accumulator_sum & accumulator_carry) | (accumulator_sum & product_sum)
                   | (accumulator_carry & product_sum)) << 1;
    merged_sum = first_sum ^ first_carry ^ product_carry;
    merged_carry = ((first_sum & first_carry) | (first_sum & product_carry) | (first_carry & product_carry)) << 1;
  end

  assign accumulator_load = slot[2] | (|slot[7:3]);

  pce_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(accumulator_load),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_comb begin
    accumulator_sum_next = accumulator_sum;
    accumulator_carry_next = accumulator_carry;
    if (slot[2]) begin
      accumulator_sum_next = ACCUMULATOR_BITS'(1) << 15;
      accumulator_carry_next = '0;
    end else if (|slot[7:3]) begin
      accumulator_sum_next = merged_sum;
      accumulator_carry_next = merged_carry;
    end
  end

  always_ff @(posedge accumulator_clk) begin
    accumulator_sum <= accumulator_sum_next;
    accumulator_carry <= accumulator_carry_next;
  end

  accumulator_gate_open : assert property (@(posedge clk)
    {accumulator_sum_next, accumulator_carry_next} != {accumulator_sum, accumulator_carry}
      |-> accumulator_load);

  // add the two words, the low half first
  assign resolve_load = slot[8] | slot[9];

  pce_clock_gate u_resolve_gate (
    .clk(clk),
    .enable(resolve_load),
    .test_enable(scan_en),
    .gated_clk(resolve_clk)
  );

  // add a half in two blocks, the upper one both ways
  function automatic logic [HALF_BITS:0] add_half(
    input logic [HALF_BITS-1:0] a,
    input logic [HALF_BITS-1:0] b,
    input logic                 carry_in
  );
    logic [BLOCK_BITS:0]           lower;
    logic [HALF_BITS-BLOCK_BITS:0] upper_plain;
    logic [HALF_BITS-BLOCK_BITS:0] upper_carried;

    lower = {1'b0, a[BLOCK_BITS-1:0]} + {1'b0, b[BLOCK_BITS-1:0]} + (BLOCK_BITS + 1)'(carry_in);
    upper_plain = {1'b0, a[HALF_BITS-1:BLOCK_BITS]} + {1'b0, b[HALF_BITS-1:BLOCK_BITS]};
    upper_carried = {1'b0, a[HALF_BITS-1:BLOCK_BITS]} + {1'b0, b[HALF_BITS-1:BLOCK_BITS]} + (HALF_BITS - BLOCK_BITS + 1)'(1);
    return {lower[BLOCK_BITS] ? upper_carried : upper_plain, lower[BLOCK_BITS-1:0]};
  endfunction

  logic [HALF_BITS:0] high_total;

  assign high_total = add_half(accumulator_sum[ACCUMULATOR_BITS-1:HALF_BITS],
                               accumulator_carry[ACCUMULATOR_BITS-1:HALF_BITS], resolved_low[HALF_BITS]);

  always_comb begin
    resolved_low_next = resolved_low;
    resolved_high_next = resolved_high;
    if (slot[8]) begin
      resolved_low_next = add_half(accumulator_sum[HALF_BITS-1:0], accumulator_carry[HALF_BITS-1:0], 1'b0);
    end
    if (slot[9]) begin
      resolved_high_next = high_total[HALF_BITS-1:0];
    end
  end

  always_ff @(posedge resolve_clk) begin
    resolved_low <= resolved_low_next;
    resolved_high <= resolved_high_next;
  end

  resolve_gate_open : assert property (@(posedge clk)
    {resolved_low_next, resolved_high_next} != {resolved_low, resolved_high} |-> resolve_load);

  assign accumulator = {resolved_high, resolved_low[HALF_BITS-1:0]};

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
  assign state_load = clear | slot[10];
  assign input_state_gate_enable = state_load;
  assign output_state_gate_enable = state_load;

  pce_clock_gate u_input_state_gate (
    .clk(clk),
    .enable(input_state_gate_enable),
    .test_enable(scan_en),
    .gated_clk(input_state_clk)
  );

  pce_clock_gate u_output_state_gate (
    .clk(clk),
    .enable(output_state_gate_enable),
    .test_enable(scan_en),
    .gated_clk(output_state_clk)
  );

  always_comb begin
    x1_next = x1;
    x2_next = x2;
    y1_next = y1;
    y2_next = y2;
    if (clear) begin
      x1_next = '0;
      x2_next = '0;
      y1_next = '0;
      y2_next = '0;
    end else if (slot[10]) begin
      x1_next = x0;
      x2_next = x1;
      y1_next = clipped;
      y2_next = y1;
    end
  end

  always_ff @(posedge input_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      x1 <= '0;
      x2 <= '0;
    end else begin
      x1 <= x1_next;
      x2 <= x2_next;
    end
  end

  always_ff @(posedge output_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      y1 <= '0;
      y2 <= '0;
    end else begin
      y1 <= y1_next;
      y2 <= y2_next;
    end
  end

  // assert each state gate open for its own registers
  state_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    ({x1_next, x2_next} != {x1, x2} -> input_state_gate_enable)
      && ({y1_next, y2_next} != {y1, y2} -> output_state_gate_enable));

  // present the result
  assign result_valid = slot[11];
  assign result = y1;

endmodule
