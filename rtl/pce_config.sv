// Configuration registers and handshake

module pce_config
  import pce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          core_hold,
  input  logic                          core_peer_hold,
  input  logic                          mode_prec,
  input  logic                          cfg_request,
  input  logic                          cfg_write,
  input  logic [15:0]                   cfg_address,
  input  logic [31:0]                   cfg_data,
  output logic                          cfg_acknowledge,
  input  logic                          status_filled,
  input  logic                          status_in_period,
  input  logic [15:0]                   spacing_count,
  output logic                          spacing_clear,
  output logic signed [17:0]            cfg_b0,
  output logic signed [17:0]            cfg_b1,
  output logic signed [17:0]            cfg_b2,
  output logic signed [17:0]            cfg_a1,
  output logic signed [17:0]            cfg_a2,
  output logic signed [17:0]            cfg_hyst_high,
  output logic signed [17:0]            cfg_hyst_low,
  output logic [DELAY_BITS-1:0]         cfg_delay,
  output logic [LENGTH_BITS-1:0]        cfg_nominal,
  output logic [LENGTH_BITS-1:0]        cfg_min_period,
  output logic [LENGTH_BITS-1:0]        cfg_max_period,
  output logic [2:0]                    cfg_sync,
  output logic [15:0]                   cfg_range_hold,
  output logic                          cfg_run,
  output logic                          restart,
  output logic                          sine_request,
  output logic                          sine_request_write,
  output logic [8:0]                    sine_request_address,
  output logic [31:0]                   sine_request_data,
  input  logic                          sine_done,
  input  logic [31:0]                   sine_done_data,
  output logic                          response_request,
  output logic [4:0]                    response_entries,
  input  logic                          response_grant,
  output logic                          response_write,
  output logic [63:0]                   response_data
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_FETCH,
    STATE_SINE,
    STATE_PREPARE,
    STATE_REQUEST,
    STATE_STREAM,
    STATE_DONE
  } state_t;

  // handshake and request
  logic        request_synced;
  logic        pending;
  logic        capture;
  state_t      state;
  state_t      state_next;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [15:0] access_address;
  logic [4:0]  index;
  logic        index_last;
  logic        entry_last;

  // address decode
  logic        access_sine;
  logic        register_write;
  logic        write_control;
  logic        write_commit;
  logic        write_range_hold;
  logic        write_wide;
  logic        write_prec;
  logic        commit_wide;
  logic        commit_prec;
  logic        fetch_register;
  logic        fetch_sine;
  logic [31:0] register_value;
  logic [31:0] common_value;
  logic [31:0] fetch_data;
  logic [63:0] entry_data;
  logic [63:0] response_data_next;
  logic [7:0]  revision;

  // common registers
  logic        run;
  logic [15:0] range_hold;
  logic        mode_last;
  logic        apply;

  // banks
  logic [31:0]            wide_shadow_data;
  logic [31:0]            wide_active_data;
  logic [31:0]            prec_shadow_data;
  logic [31:0]            prec_active_data;
  logic signed [17:0]     wide_b0;
  logic signed [17:0]     wide_b1;
  logic signed [17:0]     wide_b2;
  logic signed [17:0]     wide_a1;
  logic signed [17:0]     wide_a2;
  logic signed [17:0]     wide_hyst_high;
  logic signed [17:0]     wide_hyst_low;
  logic [DELAY_BITS-1:0]  wide_delay;
  logic [LENGTH_BITS-1:0] wide_nominal;
  logic [LENGTH_BITS-1:0] wide_min_period;
  logic [LENGTH_BITS-1:0] wide_max_period;
  logic [2:0]             wide_sync;
  logic signed [17:0]     prec_b0;
  logic signed [17:0]     prec_b1;
  logic signed [17:0]     prec_b2;
  logic signed [17:0]     prec_a1;
  logic signed [17:0]     prec_a2;
  logic signed [17:0]     prec_hyst_high;
  logic signed [17:0]     prec_hyst_low;
  logic [DELAY_BITS-1:0]  prec_delay;
  logic [LENGTH_BITS-1:0] prec_nominal;
  logic [LENGTH_BITS-1:0] prec_min_period;
  logic [LENGTH_BITS-1:0] prec_max_period;
  logic [2:0]             prec_sync;

  // running bank before the limits
  logic signed [17:0]     running_b0;
  logic signed [17:0]     running_b1;
  logic signed [17:0]     running_b2;
  logic signed [17:0]     running_a1;
  logic signed [17:0]     running_a2;
  logic signed [17:0]     running_hyst_high;
  logic signed [17:0]     running_hyst_low;
  logic [LENGTH_BITS-1:0] running_nominal;
  logic [2:0]             running_sync;
  logic [DELAY_BITS-1:0]  running_delay;
  logic [LENGTH_BITS-1:0] running_min_period;
  logic [LENGTH_BITS-1:0] running_max_period;
  logic [LENGTH_BITS-1:0] min_floor;
  logic [DELAY_BITS-1:0]  delay_limited;
  logic [LENGTH_BITS-1:0] nominal_limited;
  logic [LENGTH_BITS-1:0] min_limited;
  logic [LENGTH_BITS-1:0] max_limited;

  // clock gates
  logic                   entry_enable;
  logic                   entry_clk;
  logic                   running_enable;
  logic                   running_forward_clk;
  logic                   running_feedback_clk;
  logic                   running_detector_clk;
  logic                   running_period_clk;

  // synchronize the request
  pce_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(cfg_request),
    .sync_out(request_synced)
  );

  assign pending = request_synced ^ cfg_acknowledge;
  assign capture = (state == STATE_IDLE) & pending;

  // decode the access
  assign access_sine = (access_address[15:9] == ADDR_SINE[15:9]);
  assign index_last = (index == request_data[4:0]);
  assign entry_last = (index == response_entries);
  assign fetch_register = (state == STATE_FETCH) & ~access_sine;
  assign fetch_sine = (state == STATE_SINE) & sine_done & ~request_write;

  // sequence one request
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (capture) begin
          state_next = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        if (!request_write) begin
          state_next = STATE_FETCH;
        end else if (access_sine) begin
          state_next = STATE_SINE;
        end else begin
          state_next = STATE_DONE;
        end
      end
      STATE_FETCH: begin
        if (access_sine) begin
          state_next = STATE_SINE;
        end else if (index_last) begin
          state_next = STATE_PREPARE;
        end
      end
      STATE_SINE: begin
        if (sine_done) begin
          if (request_write) begin
            state_next = STATE_DONE;
          end else if (index_last) begin
            state_next = STATE_PREPARE;
          end else begin
            state_next = STATE_FETCH;
          end
        end
      end
      STATE_PREPARE: begin
        state_next = STATE_REQUEST;
      end
      STATE_REQUEST: begin
        if (response_grant) begin
          state_next = STATE_STREAM;
        end
      end
      STATE_STREAM: begin
        if (entry_last) begin
          state_next = STATE_DONE;
        end
      end
      STATE_DONE: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // The sequencer feeds the acknowledge toggle, so it is cleared by the hold
  // and has no asynchronous reset.
  always_ff @(posedge clk) begin
    if (core_hold) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Capture the request once its toggle is seen. The fabric holds these
  // fields stable until the acknowledge returns, so they need no synchronizer.
  always_ff @(posedge clk) begin
    if (capture) begin
      request_write <= cfg_write;
      request_address <= cfg_address;
      request_data <= cfg_data;
    end
  end

  // step through the read addresses, then the entries
  always_ff @(posedge clk) begin
    if (capture) begin
      access_address <= cfg_address;
      index <= '0;
    end else if (fetch_register | fetch_sine) begin
      access_address <= access_address + 16'd1;
      index <= index_last ? 5'd0 : index + 5'd1;
    end else if ((state == STATE_PREPARE) | response_write) begin
      index <= index + 5'd1;
    end
  end

  // Toggle the acknowledge only outside a hold. Another unit's reset can
  // upset the sequencer in the cycle before the hold rises, and such a state
  // must not cross.
  always_ff @(posedge clk) begin
    if (core_hold & core_peer_hold) begin
      cfg_acknowledge <= 1'b0;
    end else if ((state == STATE_DONE) & ~core_hold) begin
      cfg_acknowledge <= ~cfg_acknowledge;
    end
  end

  // decode the register writes
  assign register_write = (state == STATE_DECODE) & request_write & ~access_sine & ~core_hold;
  assign write_control = register_write & (request_address == ADDR_CONTROL);
  assign write_commit = register_write & (request_address == ADDR_COMMIT);
  assign write_range_hold = register_write & (request_address == ADDR_RANGE_HOLD);
  assign spacing_clear = register_write & (request_address == ADDR_SPACING_COUNT);
  assign write_wide = register_write & (request_address[15:4] == ADDR_WIDE_SHADOW[15:4]);
  assign write_prec = register_write & (request_address[15:4] == ADDR_PREC_SHADOW[15:4]);
  assign commit_wide = write_commit & request_data[0];
  assign commit_prec = write_commit & request_data[1];

  // write the common registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      range_hold <= 16'd1024;
    end else begin
      if (write_control) begin
        run <= request_data[0];
      end
      if (write_range_hold) begin
        range_hold <= request_data[15:0];
      end
    end
  end

  assign cfg_range_hold = range_hold;

  // keep the WIDE bank
  pce_config_bank #(
    .NOMINAL_RESET(LENGTH_BITS'(50)),
    .MIN_PERIOD_RESET(LENGTH_BITS'(12))
  ) u_wide_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write_wide),
    .commit(commit_wide),
    .offset(access_address[3:0]),
    .write_data(request_data),
    .shadow_read_data(wide_shadow_data),
    .active_read_data(wide_active_data),
    .active_b0(wide_b0),
    .active_b1(wide_b1),
    .active_b2(wide_b2),
    .active_a1(wide_a1),
    .active_a2(wide_a2),
    .active_hyst_high(wide_hyst_high),
    .active_hyst_low(wide_hyst_low),
    .active_delay(wide_delay),
    .active_nominal(wide_nominal),
    .active_min_period(wide_min_period),
    .active_max_period(wide_max_period),
    .active_sync(wide_sync)
  );

  // keep the PREC bank
  pce_config_bank #(
    .NOMINAL_RESET(LENGTH_BITS'(10)),
    .MIN_PERIOD_RESET(LENGTH_BITS'(3))
  ) u_prec_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(write_prec),
    .commit(commit_prec),
    .offset(access_address[3:0]),
    .write_data(request_data),
    .shadow_read_data(prec_shadow_data),
    .active_read_data(prec_active_data),
    .active_b0(prec_b0),
    .active_b1(prec_b1),
    .active_b2(prec_b2),
    .active_a1(prec_a1),
    .active_a2(prec_a2),
    .active_hyst_high(prec_hyst_high),
    .active_hyst_low(prec_hyst_low),
    .active_delay(prec_delay),
    .active_nominal(prec_nominal),
    .active_min_period(prec_min_period),
    .active_max_period(prec_max_period),
    .active_sync(prec_sync)
  );

  // take the revision from its cells
  pce_revision u_revision (
    .revision(revision)
  );

  // read the common registers
  always_comb begin
    case (access_address[3:0])
      ADDR_ID[3:0]: common_value = {BLOCK_ID[31:8], revision};
      ADDR_CONTROL[3:0]: common_value = {31'd0, run};
      ADDR_STATUS[3:0]: common_value = {29'd0, status_in_period, status_filled, mode_prec};
      ADDR_RANGE_HOLD[3:0]: common_value = {16'd0, range_hold};
      ADDR_SPACING_COUNT[3:0]: common_value = {16'd0, spacing_count};
      default: common_value = '0;
    endcase
  end

  // select the register read
  always_comb begin
    case (access_address[15:4])
      12'h000: register_value = common_value;
      ADDR_WIDE_SHADOW[15:4]: register_value = wide_shadow_data;
      ADDR_PREC_SHADOW[15:4]: register_value = prec_shadow_data;
      ADDR_WIDE_ACTIVE[15:4]: register_value = wide_active_data;
      ADDR_PREC_ACTIVE[15:4]: register_value = prec_active_data;
      default: register_value = '0;
    endcase
  end

  // collect the read data
  assign fetch_data = (state == STATE_SINE) ? sine_done_data : register_value;

  pce_config_response u_response (
    .clk(clk),
    .scan_en(scan_en),
    .word_write(fetch_register | fetch_sine),
    .word_index(index),
    .word_data(fetch_data),
    .entry_index(index),
    .count_minus_one(request_data[4:0]),
    .start_address(request_address),
    .entry_data(entry_data)
  );

  // access the sine table through the phase unit
  assign sine_request = (state == STATE_SINE);
  assign sine_request_write = request_write;
  assign sine_request_address = access_address[8:0];
  assign sine_request_data = request_data;

  // Write the response into the queue. Entry 0 waits in response_data from
  // the cycle before the request, so the first entry goes with the grant and
  // the rest follow back to back.
  assign response_request = (state == STATE_REQUEST) | (state == STATE_STREAM);
  assign response_entries = 5'(({1'b0, request_data[4:0]} + 6'd4) >> 1);
  assign response_write = (((state == STATE_REQUEST) & response_grant) | (state == STATE_STREAM)) & ~core_hold;

  assign entry_enable = (state == STATE_PREPARE) | response_write;

  pce_clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_enable),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  // form the next entry
  always_comb begin
    response_data_next = response_data;
    if ((state == STATE_PREPARE) | response_write) begin
      response_data_next = entry_data;
    end
  end

  entry_open : assert property (@(posedge clk)
    response_data_next != response_data |-> entry_enable);

  always_ff @(posedge entry_clk) begin
    response_data <= response_data_next;
  end

  // select the running bank
  always_comb begin
    if (mode_prec) begin
      running_b0 = prec_b0;
      running_b1 = prec_b1;
      running_b2 = prec_b2;
      running_a1 = prec_a1;
      running_a2 = prec_a2;
      running_hyst_high = prec_hyst_high;
      running_hyst_low = prec_hyst_low;
      running_nominal = prec_nominal;
      running_sync = prec_sync;
    end else begin
      running_b0 = wide_b0;
      running_b1 = wide_b1;
      running_b2 = wide_b2;
      running_a1 = wide_a1;
      running_a2 = wide_a2;
      running_hyst_high = wide_hyst_high;
      running_hyst_low = wide_hyst_low;
      running_nominal = wide_nominal;
      running_sync = wide_sync;
    end
  end

  // limit the running bank
  assign running_delay = mode_prec ? prec_delay : wide_delay;
  assign running_min_period = mode_prec ? prec_min_period : wide_min_period;
  assign running_max_period = mode_prec ? prec_max_period : wide_max_period;
  assign min_floor = mode_prec ? LENGTH_BITS'(PREC_MIN_FLOOR) : LENGTH_BITS'(WIDE_MIN_FLOOR);

  always_comb begin
    if (running_delay == 9'd0) begin
      delay_limited = 9'd1;
`ifdef PCE_LONG
    end else if (running_delay > DELAY_BITS'(DELAY_MAX)) begin
      delay_limited = DELAY_BITS'(DELAY_MAX);
`else
    end else if (running_delay > 9'(DELAY_MAX)) begin
      delay_limited = 9'(DELAY_MAX);
`endif
    end else begin
      delay_limited = running_delay;
    end
    if (running_nominal == '0) begin
      nominal_limited = LENGTH_BITS'(1);
    end else begin
      nominal_limited = running_nominal;
    end
    if (running_min_period < min_floor) begin
      min_limited = min_floor;
    end else begin
      min_limited = running_min_period;
    end
    if (running_max_period < min_limited) begin
      max_limited = min_limited;
    end else begin
      max_limited = running_max_period;
    end
  end

  // The running outputs change only with the mode or the running active copy.
  // apply is 1 in the cycle after a commit of the running bank, and mode_last
  // differs from the mode in the first cycle after a switch. A reset of the
  // banks also clears cfg_run, and the gates stay open while cfg_run is 0.
  assign running_enable = apply | (mode_prec != mode_last) | ~cfg_run;

  // drive the running coefficients B0 to B2
  pce_clock_gate u_running_forward_gate (
    .clk(clk),
    .enable(running_enable),
    .test_enable(scan_en),
    .gated_clk(running_forward_clk)
  );

  running_forward_open : assert property (@(posedge clk)
    {running_b0, running_b1, running_b2} != {cfg_b0, cfg_b1, cfg_b2} |-> running_enable);

  always_ff @(posedge running_forward_clk) begin
    cfg_b0 <= running_b0;
    cfg_b1 <= running_b1;
    cfg_b2 <= running_b2;
  end

  // drive the running coefficients A1 and A2
  pce_clock_gate u_running_feedback_gate (
    .clk(clk),
    .enable(running_enable),
    .test_enable(scan_en),
    .gated_clk(running_feedback_clk)
  );

  running_feedback_open : assert property (@(posedge clk)
    {running_a1, running_a2} != {cfg_a1, cfg_a2} |-> running_enable);

  always_ff @(posedge running_feedback_clk) begin
    cfg_a1 <= running_a1;
    cfg_a2 <= running_a2;
  end

  // drive the running thresholds, DELAY and SYNC
  pce_clock_gate u_running_detector_gate (
    .clk(clk),
    .enable(running_enable),
    .test_enable(scan_en),
    .gated_clk(running_detector_clk)
  );

  running_detector_open : assert property (@(posedge clk)
    {running_hyst_high, running_hyst_low, delay_limited, running_sync}
      != {cfg_hyst_high, cfg_hyst_low, cfg_delay, cfg_sync} |-> running_enable);

  always_ff @(posedge running_detector_clk) begin
    cfg_hyst_high <= running_hyst_high;
    cfg_hyst_low <= running_hyst_low;
    cfg_delay <= delay_limited;
    cfg_sync <= running_sync;
  end

  // drive the running periods
  pce_clock_gate u_running_period_gate (
    .clk(clk),
    .enable(running_enable),
    .test_enable(scan_en),
    .gated_clk(running_period_clk)
  );

  running_period_open : assert property (@(posedge clk)
    {nominal_limited, min_limited, max_limited}
      != {cfg_nominal, cfg_min_period, cfg_max_period} |-> running_enable);

  always_ff @(posedge running_period_clk) begin
    cfg_nominal <= nominal_limited;
    cfg_min_period <= min_limited;
    cfg_max_period <= max_limited;
  end

  // Apply a commit of the running bank or a rise of RUN one cycle late, so
  // that restart comes with the outputs that the new active copy drives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply <= 1'b0;
      restart <= 1'b0;
      cfg_run <= 1'b0;
    end else begin
      apply <= (mode_prec ? commit_prec : commit_wide) | (write_control & request_data[0] & ~run);
      restart <= apply | (mode_prec != mode_last);
      cfg_run <= run;
    end
  end

  // Follow the mode through resets too, so that a core reset in PREC shows
  // no mode change.
  always_ff @(posedge clk) begin
    mode_last <= mode_prec;
  end

endmodule
