// pce shared constants

package pce_pkg;

  // sizing
  localparam int LANES = 4;
  localparam int CHANNELS = 8;
  localparam int PAIRS = 4;
  localparam int SAMPLE_BITS = 18;
  localparam int FRAME_BITS = 152;
  localparam int SUM_BITS = 56;
  localparam int LENGTH_BITS = 21;
  localparam int TABLE_BITS = 16;
  localparam int KINDS = 9;
  localparam int SUMS = PAIRS * KINDS;

  // frame spacing in core cycles
  localparam int WIDE_SPACING = 12;
  localparam int PREC_SPACING = 40;

  // period floors in samples
  localparam int WIDE_MIN_FLOOR = 6;
  localparam int PREC_MIN_FLOOR = 2;

  // delay line depth in frames, and the width of DELAY and its pointers
`ifdef PCE_LONG
  localparam int DELAY_MAX = 960;
  localparam int DELAY_BITS = 10;
`else
  localparam int DELAY_MAX = 480;
  localparam int DELAY_BITS = 9;
`endif

  // packets
  localparam int RESULT_WORDS = 76;
  localparam int RESULT_ENTRIES = 38;
  localparam int READ_MAX_WORDS = 32;
  localparam logic [3:0] TYPE_RESULT = 4'd1;
  localparam logic [3:0] TYPE_READ = 4'd2;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam int QUEUE_ENTRIES = 256;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_COMMIT = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_RANGE_HOLD = 16'h0004;
  localparam logic [15:0] ADDR_SPACING_COUNT = 16'h0005;
  localparam logic [15:0] ADDR_WIDE_SHADOW = 16'h0010;
  localparam logic [15:0] ADDR_PREC_SHADOW = 16'h0020;
  localparam logic [15:0] ADDR_WIDE_ACTIVE = 16'h0030;
  localparam logic [15:0] ADDR_PREC_ACTIVE = 16'h0040;
  localparam logic [15:0] ADDR_SINE = 16'h1000;
`ifdef PCE_LONG
  localparam logic [31:0] BLOCK_ID = 32'h5043_4C01;
`else
  localparam logic [31:0] BLOCK_ID = 32'h5043_4501;
`endif

  // bank offsets
  localparam int BANK_B0 = 0;
  localparam int BANK_B1 = 1;
  localparam int BANK_B2 = 2;
  localparam int BANK_A1 = 3;
  localparam int BANK_A2 = 4;
  localparam int BANK_HYST_HIGH = 5;
  localparam int BANK_HYST_LOW = 6;
  localparam int BANK_DELAY = 7;
  localparam int BANK_NOMINAL = 8;
  localparam int BANK_MIN_PERIOD = 9;
  localparam int BANK_MAX_PERIOD = 10;
  localparam int BANK_SYNC = 11;
  localparam int BANK_WORDS = 12;

  // sum kinds within a channel pair
  localparam int KIND_SUM_V = 0;
  localparam int KIND_SUM_I = 1;
  localparam int KIND_SQUARE_V = 2;
  localparam int KIND_SQUARE_I = 3;
  localparam int KIND_PRODUCT = 4;
  localparam int KIND_V_SINE = 5;
  localparam int KIND_V_COSINE = 6;
  localparam int KIND_I_SINE = 7;
  localparam int KIND_I_COSINE = 8;

  // schedule: lane l owns the sums lane_first(l) to lane_first(l) + lane_count(l) - 1
  function automatic int lane_count(int lane);
    int base;
    int extra;
    base = SUMS / LANES;
    extra = SUMS % LANES;
    return (lane < extra) ? base + 1 : base;
  endfunction

  function automatic int lane_first(int lane);
    int first;
    first = 0;
    for (int index = 0; index < lane; index++) begin
      first += lane_count(index);
    end
    return first;
  endfunction

  function automatic int max_lane_count();
    return lane_count(0);
  endfunction

endpackage
