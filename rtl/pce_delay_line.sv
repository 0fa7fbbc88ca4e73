// Frame delay line

module pce_delay_line
  import pce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  frame_take,
  input  logic [FRAME_BITS-1:0] frame_data,
  input  logic                  frame_dropped_before,
  input  logic [DELAY_BITS-1:0] cfg_delay,
  output logic                  delayed_valid,
  output logic [FRAME_BITS:0]   delayed_data,
  output logic                  memory0_enable,
  output logic                  memory0_write,
  output logic [DELAY_BITS-1:0] memory0_address,
  output logic [63:0]           memory0_write_data,
  input  logic [63:0]           memory0_read_data,
  output logic                  memory1_enable,
  output logic                  memory1_write,
  output logic [DELAY_BITS-1:0] memory1_address,
  output logic [63:0]           memory1_write_data,
  input  logic [63:0]           memory1_read_data,
  output logic                  memory2_enable,
  output logic                  memory2_write,
  output logic [DELAY_BITS-1:0] memory2_address,
  output logic [63:0]           memory2_write_data,
  input  logic [63:0]           memory2_read_data
);

  localparam int HIGH_BITS = FRAME_BITS + 1 - 128;

  logic [FRAME_BITS:0] word;
  logic [DELAY_BITS-1:0] write_pointer;
  logic [DELAY_BITS-1:0] write_pointer_next;
  logic [DELAY_BITS-1:0] address;
  logic                waiting;
  logic                reading;
  logic                settling;
  logic                returning;
  logic [63:0]         read_low;
  logic [63:0]         read_middle;
  logic [HIGH_BITS-1:0] read_high;
  logic                write_gate_enable;
  logic                write_clk;
  logic                read_low_clk;
  logic                read_middle_clk;
  logic                read_high_clk;

  // append the dropped flag
  assign word = {frame_dropped_before, frame_data};

  // Write the frame in its own cycle and read the delayed one two cycles
  // later. The address flop takes the read address with the write and holds
  // it through the free cycle.
  always_comb begin
    write_pointer_next = write_pointer;
    if (frame_take) begin
      write_pointer_next = write_pointer + 9'd1;
    end
  end

  assign write_gate_enable = frame_take;

  pce_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_gate_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  write_gate_open : assert property (@(posedge clk) disable iff (!rst_n)
    write_pointer_next != write_pointer |-> write_gate_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (frame_take) begin
      address <= write_pointer - cfg_delay;
    end else if (!waiting) begin
      address <= write_pointer;
    end
  end

  // drive the three memories
  assign memory0_enable = frame_take | reading;
  assign memory1_enable = frame_take | reading;
  assign memory2_enable = frame_take | reading;
  assign memory0_write = frame_take;
  assign memory1_write = frame_take;
  assign memory2_write = frame_take;
  assign memory0_address = address;
  assign memory1_address = address;
  assign memory2_address = address;

  // split the word, spare bits 0
  assign memory0_write_data = word[63:0];
  assign memory1_write_data = word[127:64];
  assign memory2_write_data = {{(64 - HIGH_BITS){1'b0}}, word[FRAME_BITS:128]};

  // Load the pin flops at the second edge after the read, because the
  // macros' access takes most of a cycle at 144 MHz. They hold their output
  // from one read to the next, and a write leaves it alone because REN is low.
  pce_clock_gate u_read_low_gate (
    .clk(clk),
    .enable(returning),
    .test_enable(scan_en),
    .gated_clk(read_low_clk)
  );

  pce_clock_gate u_read_middle_gate (
    .clk(clk),
    .enable(returning),
    .test_enable(scan_en),
    .gated_clk(read_middle_clk)
  );

  pce_clock_gate u_read_high_gate (
    .clk(clk),
    .enable(returning),
    .test_enable(scan_en),
    .gated_clk(read_high_clk)
  );

  always_ff @(posedge read_low_clk) begin
    read_low <= memory0_read_data;
  end

  always_ff @(posedge read_middle_clk) begin
    read_middle <= memory1_read_data;
  end

  always_ff @(posedge read_high_clk) begin
    read_high <= memory2_read_data[HIGH_BITS-1:0];
  end

  // Assert the capture at the end of the two-cycle read, where the timing
  // constraints allow the macros two periods: every read gate is shut in the
  // cycle after a read and open in the next. This takes the place of a check
  // that a gate is open whenever its flops' next value differs, which can't
  // hold here, since A_DOUT changes an edge before the flops load.
  read_capture : assert property (@(posedge clk) disable iff (!rst_n)
    (!$past(memory0_enable && !memory0_write)
       || !(u_read_low_gate.enable || u_read_middle_gate.enable || u_read_high_gate.enable))
    && (!$past(memory0_enable && !memory0_write, 2)
       || (u_read_low_gate.enable && u_read_middle_gate.enable && u_read_high_gate.enable)));

  // step the read and strobe the returned frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      reading <= 1'b0;
      settling <= 1'b0;
      returning <= 1'b0;
      delayed_valid <= 1'b0;
    end else begin
      waiting <= frame_take;
      reading <= waiting;
      settling <= reading;
      returning <= settling;
      delayed_valid <= returning;
    end
  end

  assign delayed_data = {read_high, read_middle, read_low};

  // Assert frames at least four cycles apart. The write and the read each
  // leave the next cycle free, so the next write comes at the fourth edge at
  // the earliest.
  for (genvar k = 1; k < 4; k++) begin : g_frame_spacing
    frame_spacing : assert property (@(posedge clk) not (frame_take ##k frame_take));
  end

endmodule
