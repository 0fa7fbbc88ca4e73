// Configuration hold probe

module pce_config_hold_probe (
  input logic        clk,
  input logic        capture,
  input logic [2:0]  state,
  input logic        request_write,
  input logic [15:0] request_address,
  input logic [31:0] request_data
);

  localparam logic [2:0] STATE_PREPARE = 3'd4;
  localparam logic [2:0] STATE_DONE = 3'd7;

  longint  cycle = 0;
  longint  captured = -1;
  longint  fetched = -1;
  realtime capture_time = 0.0;
  realtime last_capture = -1.0;

  // Print each read's hold of the configuration path, from the core's capture of the request to the
  // acknowledge, in core cycles.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (capture) begin
      captured <= cycle;
      fetched <= -1;
      last_capture <= capture_time;
      capture_time <= $realtime;
    end
    if (state == STATE_PREPARE && captured >= 0)
      fetched <= cycle;
    if (state == STATE_DONE && captured >= 0) begin
      if (!request_write)
        $display("HOLD read %04h x%0d: fetch %0d, hold %0d core cycles, %0.1f ns after the capture before",
                 request_address, int'(request_data[4:0]) + 1, fetched - captured, cycle - captured,
                 last_capture < 0.0 ? 0.0 : capture_time - last_capture);
      captured <= -1;
    end
  end

endmodule

bind pce_config pce_config_hold_probe u_hold_probe (
  .clk(clk),
  .capture(capture),
  .state(state),
  .request_write(request_write),
  .request_address(request_address),
  .request_data(request_data)
);
