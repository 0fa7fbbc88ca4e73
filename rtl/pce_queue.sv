// Result queue

module pce_queue (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        scan_en,
  input  logic        core_hold,
  input  logic        core_peer_hold,
  input  logic        fab_hold,
  input  logic        fab_peer_hold,
  input  logic        queue_write,
  input  logic [63:0] queue_write_data,
  output logic [8:0]  queue_free,
  output logic        memory_write_enable,
  output logic [7:0]  memory_write_address,
  output logic [63:0] memory_write_data,
  output logic        memory_read_enable,
  output logic [7:0]  memory_read_address,
  input  logic [63:0] memory_read_data,
  output logic [8:0]  fab_queue_count,
  output logic        fab_queue_valid,
  output logic [63:0] fab_queue_data,
  input  logic        fab_queue_take
);

  function automatic logic [8:0] gray_to_binary(logic [8:0] gray);
    logic [8:0] binary;
    for (int i = 0; i < 9; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // core side
  logic       write_clear;
  logic       write_accept;
  logic [8:0] write_pointer;
  logic [8:0] write_pointer_next;
  logic [8:0] write_gray;
  logic [8:0] read_gray_seen;
  logic [8:0] read_pointer_seen;

  // fabric side
  logic       entry_waiting;
  logic       next_entry_waiting;
  logic       fetching;
  logic [8:0] read_pointer;
  logic [8:0] read_pointer_step;
  logic [8:0] read_pointer_next;
  logic [8:0] read_gray;
  logic [8:0] write_gray_seen;
  logic [8:0] write_pointer_seen;
  logic       read_clear;
  logic       read_clk;

  // write at the write pointer unless the core holds
  assign write_clear = core_hold & core_peer_hold;
  assign write_accept = queue_write & ~core_hold;
  assign memory_write_enable = write_accept;
  assign memory_write_address = write_pointer[7:0];
  assign memory_write_data = queue_write_data;

  // Clear the pointer only while both sides hold, so that the fabric never samples the jump.
  always_comb begin
    if (write_clear) begin
      write_pointer_next = '0;
    end else begin
      write_pointer_next = write_pointer + {8'd0, write_accept};
    end
  end

  always_ff @(posedge clk_core) begin
    write_pointer <= write_pointer_next;
    write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
  end

  pce_sync #(
    .WIDTH(9),
    .RESET_VALUE(9'd0)
  ) u_read_pointer_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .async_in(read_gray),
    .sync_out(read_gray_seen)
  );

  // free entries, 256 - (write pointer - read pointer)
  assign read_pointer_seen = gray_to_binary(read_gray_seen);
  assign queue_free = {~read_pointer_seen[8], read_pointer_seen[7:0]} - write_pointer;

  pce_sync #(
    .WIDTH(9),
    .RESET_VALUE(9'd0)
  ) u_write_pointer_sync (
    .clk(clk_fabric),
    .rst_n(1'b1),
    .async_in(write_gray),
    .sync_out(write_gray_seen)
  );

  // entries written and not yet taken
  assign write_pointer_seen = gray_to_binary(write_gray_seen);
  assign fab_queue_count = write_pointer_seen - read_pointer;

  // Fetch the entry at the read pointer, or the one after it on a take, because the read data
  // holds only one entry.
  assign read_pointer_step = read_pointer + 9'd1;
  assign entry_waiting = write_pointer_seen != read_pointer;
  assign next_entry_waiting = write_pointer_seen != read_pointer_step;

  always_comb begin
    if (fab_queue_take) begin
      memory_read_enable = ~fab_hold & next_entry_waiting;
      memory_read_address = read_pointer_step[7:0];
    end else begin
      memory_read_enable = ~fab_hold & ~fab_queue_valid & ~fetching & entry_waiting;
      memory_read_address = read_pointer[7:0];
    end
  end

  // Treat the queue as empty while the fabric holds, and clear the pointer only once the core
  // holds too, so that the core never samples the jump.
  assign read_clear = fab_hold & fab_peer_hold;

  always_comb begin
    if (read_clear) begin
      read_pointer_next = '0;
    end else if (fab_queue_take & ~fab_hold) begin
      read_pointer_next = read_pointer_step;
    end else begin
      read_pointer_next = read_pointer;
    end
  end

  always_ff @(posedge clk_fabric) begin
    read_pointer <= read_pointer_next;
    read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    fetching <= memory_read_enable;
    fab_queue_valid <= ~fab_hold & (fetching | (fab_queue_valid & ~fab_queue_take));
  end

  // Take the read data only in the cycle after a read, because the macro's
  // port B output holds from one read to the next.
  pce_clock_gate u_read_gate (
    .clk(clk_fabric),
    .enable(fetching),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    fab_queue_data <= memory_read_data;
  end

  // Neither the read data nor the macro's output is reset, so assert the
  // load after each fetch rather than their equality.
  a_read_gate_open : assert property (@(posedge clk_fabric)
    fetching |=> fab_queue_data === $past(memory_read_data));

  // Compare each Gray copy with the code of its pointer one edge earlier,
  // since the two need not agree at power-up. Skip a clear, where a pointer
  // may jump by design.
  a_write_gray_step : assert property (
    @(posedge clk_core) !write_clear |=> $countones(write_gray ^ $past(write_pointer ^ (write_pointer >> 1))) <= 1
  );

  a_read_gray_step : assert property (
    @(posedge clk_fabric) !read_clear |=> $countones(read_gray ^ $past(read_pointer ^ (read_pointer >> 1))) <= 1
  );

  a_write_with_room : assert property (
    @(posedge clk_core) queue_write && !core_hold |-> queue_free != 9'd0
  );

  a_take_when_valid : assert property (
    @(posedge clk_fabric) fab_queue_take && !fab_hold |-> fab_queue_valid
  );

endmodule
