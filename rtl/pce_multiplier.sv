// Signed multipliers

// Booth rows of a signed product, reduced to a sum and a carry word whose total
// is the product modulo 2^PRODUCT_BITS. The reduction has no carry chain, so
// its depth does not depend on how synthesis builds adders.
module pce_product_rows #(
  parameter int MULTIPLICAND_BITS = 18,
  parameter int MULTIPLIER_BITS = 18,
  parameter int PRODUCT_BITS = MULTIPLICAND_BITS + MULTIPLIER_BITS
) (
  input  logic signed [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic signed [MULTIPLIER_BITS-1:0]   multiplier,
  output logic [PRODUCT_BITS-1:0]             sum,
  output logic [PRODUCT_BITS-1:0]             carry
);

  localparam int DIGITS = (MULTIPLIER_BITS + 1) / 2;
  localparam int ROWS = DIGITS + 1;
  localparam int WORDS = 3 * ROWS - 4;

  function automatic logic [2*PRODUCT_BITS-1:0] reduce(
    input logic [MULTIPLICAND_BITS-1:0] x,
    input logic [MULTIPLIER_BITS-1:0]   y
  );
    logic [2*DIGITS:0]       digits;
    logic [PRODUCT_BITS-1:0] extended;
    logic [PRODUCT_BITS-1:0] magnitude;
    logic [PRODUCT_BITS-1:0] correction;
    logic [PRODUCT_BITS-1:0] word [WORDS];
    logic                    one;
    logic                    two;
    logic                    negative;

    // form one row per radix-4 digit, and the negated rows' +1 in a last row
    digits = {{(2 * DIGITS - MULTIPLIER_BITS){y[MULTIPLIER_BITS-1]}}, y, 1'b0};
    extended = {{(PRODUCT_BITS - MULTIPLICAND_BITS){x[MULTIPLICAND_BITS-1]}}, x};
    correction = '0;
    for (int i = 0; i < DIGITS; i++) begin
      one = digits[2*i+1] ^ digits[2*i];
      two = (digits[2*i+2] & ~digits[2*i+1] & ~digits[2*i]) | (~digits[2*i+2] & digits[2*i+1] & digits[2*i]);
      negative = digits[2*i+2] & ~(digits[2*i+1] & digits[2*i]);
      magnitude = (extended & {PRODUCT_BITS{one}}) | ((extended << 1) & {PRODUCT_BITS{two}});
      word[i] = (negative ? ~magnitude : magnitude) << (2 * i);
      correction[2*i] = negative;
    end
    word[DIGITS] = correction;

    // reduce three words to two, oldest first, until two are left
    for (int k = 0; k < ROWS - 2; k++) begin
      word[ROWS+2*k] = word[3*k] ^ word[3*k+1] ^ word[3*k+2];
      word[ROWS+2*k+1] = ((word[3*k] & word[3*k+1]) | (word[3*k] & word[3*k+2]) | (word[3*k+1] & word[3*k+2])) << 1;
    end
    return {word[WORDS-2], word[WORDS-1]};
  endfunction

  assign {sum, carry} = reduce(multiplicand, multiplier);

endmodule

// Lane multiplier, 18x18 in three stages. A table product leaves divided by
// 2^15, with the round-half-to-even carry beside it.
module pce_multiplier (
  input  logic               clk,
  input  logic signed [17:0] multiplicand,
  input  logic signed [17:0] multiplier,
  input  logic               scale,
  output logic signed [35:0] addend,
  output logic               round_up
);

  logic [35:0] rows_sum;
  logic [35:0] rows_carry;
  logic [35:0] partial_sum;
  logic [35:0] partial_carry;
  logic [17:0] product_low;
  logic        low_carry;
  logic [17:0] high_sum;
  logic [17:0] high_carry;
  logic [35:0] product;

  pce_product_rows #(
    .MULTIPLICAND_BITS(18),
    .MULTIPLIER_BITS(18)
  ) u_rows (
    .multiplicand(multiplicand),
    .multiplier(multiplier),
    .sum(rows_sum),
    .carry(rows_carry)
  );

  // stage 1: the reduced rows
  always_ff @(posedge clk) begin
    partial_sum <= rows_sum;
    partial_carry <= rows_carry;
  end

  // stage 2: add the low half
  always_ff @(posedge clk) begin
    {low_carry, product_low} <= {1'b0, partial_sum[17:0]} + {1'b0, partial_carry[17:0]};
    high_sum <= partial_sum[35:18];
    high_carry <= partial_carry[35:18];
  end

  // stage 3: add the high half, its upper part both ways, then scale
  logic [9:0] upper_plain;
  logic [9:0] upper_carried;
  logic [9:0] lower;

  assign lower = {1'b0, high_sum[8:0]} + {1'b0, high_carry[8:0]} + 10'(low_carry);
  assign upper_plain = {1'b0, high_sum[17:9]} + {1'b0, high_carry[17:9]};
  assign upper_carried = {1'b0, high_sum[17:9]} + {1'b0, high_carry[17:9]} + 10'd1;
  assign product = {lower[9] ? upper_carried[8:0] : upper_plain[8:0], lower[8:0], product_low};

  always_ff @(posedge clk) begin
    addend <= scale ? $signed(product) >>> 15 : $signed(product);
    round_up <= scale & product_low[14] & (product_low[15] | (|product_low[13:0]));
  end

endmodule
