// Multiply-accumulate lane

module pce_lane
  import pce_pkg::*;
#(
  parameter int LANE = 0,
  parameter int HEAD = 4,
  parameter int TAPS = max_lane_count() + HEAD
) (
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic [TAPS-1:0]                    tap,
  input  logic                               head_start,
  input  logic                               head_report,
  input  logic [CHANNELS*SAMPLE_BITS-1:0]    issue_channels,
  input  logic signed [TABLE_BITS-1:0]       issue_sine,
  input  logic signed [TABLE_BITS-1:0]       issue_cosine,
  input  logic                               read_shift,
  output logic [SUM_BITS-1:0]                read_data
);

  localparam int COUNT = lane_count(LANE);
  localparam int FIRST = lane_first(LANE);
  localparam int PRODUCT_BITS = 2 * SAMPLE_BITS;
  localparam int SOURCE_ONE = CHANNELS;
  localparam int SOURCE_SINE = CHANNELS + 1;
  localparam int SOURCE_COSINE = CHANNELS + 2;
  localparam int SOURCES = CHANNELS + 3;

  // pick the channel of the first factor
  function automatic int x_channel(int index);
    int pair;
    int kind;
    pair = index / KINDS;
    kind = index % KINDS;
    case (kind)
      KIND_SUM_I, KIND_SQUARE_I, KIND_I_SINE, KIND_I_COSINE: return PAIRS + pair;
      default: return pair;
    endcase
  endfunction

  // pick the source of the second factor
  function automatic int y_source(int index);
    int pair;
    int kind;
    pair = index / KINDS;
    kind = index % KINDS;
    case (kind)
      KIND_SUM_V, KIND_SUM_I: return SOURCE_ONE;
      KIND_SQUARE_V: return pair;
      KIND_SQUARE_I, KIND_PRODUCT: return PAIRS + pair;
      KIND_V_SINE, KIND_I_SINE: return SOURCE_SINE;
      default: return SOURCE_COSINE;
    endcase
  endfunction

  function automatic bit table_sum(int index);
    return (index % KINDS) >= KIND_V_SINE;
  endfunction

  // list the positions of each source
  function automatic logic [COUNT-1:0] x_positions(int channel);
    logic [COUNT-1:0] positions;
    for (int s = 0; s < COUNT; s++) begin
      positions[s] = x_channel(FIRST + s) == channel;
    end
    return positions;
  endfunction

  function automatic logic [COUNT-1:0] y_positions(int source);
    logic [COUNT-1:0] positions;
    for (int s = 0; s < COUNT; s++) begin
      positions[s] = y_source(FIRST + s) == source;
    end
    return positions;
  endfunction

  function automatic logic [COUNT-1:0] table_positions();
    logic [COUNT-1:0] positions;
    for (int s = 0; s < COUNT; s++) begin
      positions[s] = table_sum(FIRST + s);
    end
    return positions;
  endfunction

  // select the factors of position s at tap s
  logic [CHANNELS-1:0]                x_select;
  logic [SOURCES-1:0]                 y_select;
  logic signed [SAMPLE_BITS-1:0]      sine_extended;
  logic signed [SAMPLE_BITS-1:0]      cosine_extended;
  logic signed [SAMPLE_BITS-1:0]      operand_x;
  logic signed [SAMPLE_BITS-1:0]      operand_y;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      x_select[c] = |(tap[COUNT-1:0] & x_positions(c));
    end
    for (int source = 0; source < SOURCES; source++) begin
      y_select[source] = |(tap[COUNT-1:0] & y_positions(source));
    end
  end

  assign sine_extended = {{(SAMPLE_BITS - TABLE_BITS){issue_sine[TABLE_BITS-1]}}, issue_sine};
  assign cosine_extended = {{(SAMPLE_BITS - TABLE_BITS){issue_cosine[TABLE_BITS-1]}}, issue_cosine};

  always_comb begin
    operand_x = '0;
    operand_y = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      operand_x |= issue_channels[c*SAMPLE_BITS +: SAMPLE_BITS] & {SAMPLE_BITS{x_select[c]}};
      operand_y |= issue_channels[c*SAMPLE_BITS +: SAMPLE_BITS] & {SAMPLE_BITS{y_select[c]}};
    end
    operand_y |= {{(SAMPLE_BITS - 1){1'b0}}, y_select[SOURCE_ONE]};
    operand_y |= sine_extended & {SAMPLE_BITS{y_select[SOURCE_SINE]}};
    operand_y |= cosine_extended & {SAMPLE_BITS{y_select[SOURCE_COSINE]}};
  end

  logic signed [SAMPLE_BITS-1:0] factor_x;
  logic signed [SAMPLE_BITS-1:0] factor_y;

  always_ff @(posedge clk) begin
    factor_x <= operand_x;
    factor_y <= operand_y;
  end

  // The slots form a ring that turns once per sample, so slot s is at the head at tap s + HEAD.
  logic                ring_turn;
  logic                retire_shift;
  logic [SUM_BITS-1:0] ring [COUNT];
  logic [SUM_BITS-1:0] retired [COUNT];

  assign ring_turn = |tap[COUNT+HEAD-1:HEAD];
  assign retire_shift = (ring_turn & head_start & head_report) | read_shift;

  // mark table sums for the multiplier's last stage
  logic table_scale;

  always_ff @(posedge clk) begin
    table_scale <= |(tap[COUNT+HEAD-3:HEAD-2] & table_positions());
  end

  // multiply and scale in three stages
  logic signed [PRODUCT_BITS-1:0] addend;
  logic                           round_up;

  pce_multiplier u_multiplier (
    .clk(clk),
    .multiplicand(factor_x),
    .multiplier(factor_y),
    .scale(table_scale),
    .addend(addend),
    .round_up(round_up)
  );

  // accumulate at the head, or load on a start
  localparam int BLOCK_BITS = 8;
  localparam int BLOCKS = SUM_BITS / BLOCK_BITS;

  logic [SUM_BITS-1:0] addend_extended;
  logic [SUM_BITS-1:0] head_kept;
  logic [SUM_BITS-1:0] sum;
  logic [BLOCK_BITS:0] block_plain [BLOCKS];
  logic [BLOCK_BITS:0] block_carried [BLOCKS];
  logic [BLOCKS:0]     block_carry;

  assign addend_extended = {{(SUM_BITS - PRODUCT_BITS){addend[PRODUCT_BITS-1]}}, addend};
  assign head_kept = ring[0] & {SUM_BITS{~head_start}};

  // Add in blocks of 8 bits, each with and without a carry in, and pick by the
  // carry of the block below, so that no carry runs through all 56 bits.
  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    assign block_plain[b] = {1'b0, head_kept[b*BLOCK_BITS +: BLOCK_BITS]} + {1'b0, addend_extended[b*BLOCK_BITS +: BLOCK_BITS]};
    assign block_carried[b] = {1'b0, head_kept[b*BLOCK_BITS +: BLOCK_BITS]} + {1'b0, addend_extended[b*BLOCK_BITS +: BLOCK_BITS]}
                              + (BLOCK_BITS + 1)'(1);
    assign {block_carry[b+1], sum[b*BLOCK_BITS +: BLOCK_BITS]} = block_carry[b] ? block_carried[b] : block_plain[b];
  end

  assign block_carry[0] = round_up;

  // The retire chain takes the head's old value on a report, and shifts towards the drain.
  for (genvar s = 0; s < COUNT; s++) begin : g_slot
    logic                ring_clk;
    logic                retire_clk;
    logic [SUM_BITS-1:0] ring_value;
    logic [SUM_BITS-1:0] retired_value;

    pce_clock_gate u_ring_gate (
      .clk(clk),
      .enable(ring_turn),
      .test_enable(scan_en),
      .gated_clk(ring_clk)
    );

    pce_clock_gate u_retire_gate (
      .clk(clk),
      .enable(retire_shift),
      .test_enable(scan_en),
      .gated_clk(retire_clk)
    );

    if (s == COUNT - 1) begin : g_tail
      always_ff @(posedge ring_clk) begin
        ring_value <= sum;
      end

      always_ff @(posedge retire_clk) begin
        retired_value <= ring[0];
      end
    end else begin : g_inner
      always_ff @(posedge ring_clk) begin
        ring_value <= ring[s + 1];
      end

      always_ff @(posedge retire_clk) begin
        retired_value <= retired[s + 1];
      end
    end

    assign ring[s] = ring_value;
    assign retired[s] = retired_value;
  end

  assign read_data = retired[0];

endmodule
