// Load counts of the candidate gating groups

`timescale 1ns/1ps

module pce_load_counter (
  input logic clk_core,
  input logic clk_fabric
);

  localparam int GROUPS = 26;
  localparam int CORE_GROUPS = 22;

  typedef enum int {
    SHADOW_BANKS,
    ACTIVE_BANKS,
    RESPONSE_WORDS,
    RESPONSE_DATA,
    RUNNING_BANK,
    BIQUAD_X0,
    OPERANDS,
    PRODUCTS,
    ACCUMULATOR,
    RESOLVE,
    FILTER_STATE,
    PERIOD_STATE,
    CLOSED_HEADER,
    PHASE_QUOTIENT,
    MEMORY_ADDRESS,
    TABLE_WORD,
    ISSUE_REGISTERS,
    DIVIDER,
    DELAY_READ,
    RANGE,
    FILL_COUNT,
    WRITE_POINTER,
    PACKER_COUNT,
    PACKER_UPPER,
    PACKER_HEADER,
    QUEUE_READ
  } group_t;

  string   names [GROUPS];
  string   kinds [GROUPS];
  int      flops [GROUPS];
  longint  hits [GROUPS];
  longint  core_cycles = 0;
  longint  fabric_cycles = 0;
  logic [GROUPS-1:0] condition;

  // name the groups and size them from the RTL
  initial begin
    names[SHADOW_BANKS] = "config_shadow_banks";
    flops[SHADOW_BANKS] = 2 * ($bits(u_config.u_wide_bank.shadow_b0) + $bits(u_config.u_wide_bank.shadow_b1)
      + $bits(u_config.u_wide_bank.shadow_b2) + $bits(u_config.u_wide_bank.shadow_a1)
      + $bits(u_config.u_wide_bank.shadow_a2) + $bits(u_config.u_wide_bank.shadow_hyst_high)
      + $bits(u_config.u_wide_bank.shadow_hyst_low) + $bits(u_config.u_wide_bank.shadow_delay)
      + $bits(u_config.u_wide_bank.shadow_nominal) + $bits(u_config.u_wide_bank.shadow_min_period)
      + $bits(u_config.u_wide_bank.shadow_max_period) + $bits(u_config.u_wide_bank.shadow_sync));

    names[ACTIVE_BANKS] = "config_active_banks";
    flops[ACTIVE_BANKS] = 2 * ($bits(u_config.u_wide_bank.active_b0) + $bits(u_config.u_wide_bank.active_b1)
      + $bits(u_config.u_wide_bank.active_b2) + $bits(u_config.u_wide_bank.active_a1)
      + $bits(u_config.u_wide_bank.active_a2) + $bits(u_config.u_wide_bank.active_hyst_high)
      + $bits(u_config.u_wide_bank.active_hyst_low) + $bits(u_config.u_wide_bank.active_delay)
      + $bits(u_config.u_wide_bank.active_nominal) + $bits(u_config.u_wide_bank.active_min_period)
      + $bits(u_config.u_wide_bank.active_max_period) + $bits(u_config.u_wide_bank.active_sync));

    names[RESPONSE_WORDS] = "response_words";
    flops[RESPONSE_WORDS] = $bits(u_config.u_response.data_words);

    names[RESPONSE_DATA] = "response_data";
    flops[RESPONSE_DATA] = $bits(u_config.response_data);

    names[RUNNING_BANK] = "running_bank_outputs";
    flops[RUNNING_BANK] = $bits(u_config.cfg_b0) + $bits(u_config.cfg_b1) + $bits(u_config.cfg_b2)
      + $bits(u_config.cfg_a1) + $bits(u_config.cfg_a2) + $bits(u_config.cfg_hyst_high)
      + $bits(u_config.cfg_hyst_low) + $bits(u_config.cfg_nominal) + $bits(u_config.cfg_sync)
      + $bits(u_config.cfg_delay) + $bits(u_config.cfg_min_period) + $bits(u_config.cfg_max_period);

    names[BIQUAD_X0] = "biquad_x0";
    flops[BIQUAD_X0] = $bits(u_detector.u_biquad.x0);

    names[OPERANDS] = "biquad_operands";
    flops[OPERANDS] = $bits(u_detector.u_biquad.operand_coefficient) + $bits(u_detector.u_biquad.operand_data);

    names[PRODUCTS] = "biquad_products";
    flops[PRODUCTS] = $bits(u_detector.u_biquad.product_sum) + $bits(u_detector.u_biquad.product_carry);

    names[ACCUMULATOR] = "biquad_accumulator";
    flops[ACCUMULATOR] = $bits(u_detector.u_biquad.accumulator_sum) + $bits(u_detector.u_biquad.accumulator_carry);

    names[RESOLVE] = "biquad_resolve";
    flops[RESOLVE] = $bits(u_detector.u_biquad.resolved_low) + $bits(u_detector.u_biquad.resolved_high);

    names[FILTER_STATE] = "biquad_filter_state";
    flops[FILTER_STATE] = $bits(u_detector.u_biquad.x1) + $bits(u_detector.u_biquad.x2)
      + $bits(u_detector.u_biquad.y1) + $bits(u_detector.u_biquad.y2);

    names[PERIOD_STATE] = "detector_period_state";
    flops[PERIOD_STATE] = $bits(u_detector.in_period) + $bits(u_detector.length) + $bits(u_detector.from_crossing)
      + $bits(u_detector.from_timeout) + $bits(u_detector.after_unreported) + $bits(u_detector.period_mode)
      + $bits(u_detector.reference);

    names[CLOSED_HEADER] = "detector_closed_header";
    flops[CLOSED_HEADER] = $bits(u_detector.mark_timeout) + $bits(u_detector.mark_discontinuity)
      + $bits(u_detector.mark_mode) + $bits(u_detector.mark_closed_length)
      + $bits(u_detector.mark_closed_reference);

    names[PHASE_QUOTIENT] = "phase_quotient";
    flops[PHASE_QUOTIENT] = $bits(u_phase.quotient) + $bits(u_phase.remainder);

    names[MEMORY_ADDRESS] = "phase_memory_address";
    flops[MEMORY_ADDRESS] = $bits(u_phase.memory_address) + $bits(u_phase.memory_write_data);

    names[TABLE_WORD] = "phase_table_word";
    flops[TABLE_WORD] = $bits(u_phase.table_word);

    names[ISSUE_REGISTERS] = "phase_issue_registers";
    flops[ISSUE_REGISTERS] = $bits(u_phase.issue_start) + $bits(u_phase.issue_report)
      + $bits(u_phase.issue_channels) + $bits(u_phase.issue_over) + $bits(u_phase.issue_spacing)
      + $bits(u_phase.issue_sine) + $bits(u_phase.issue_cosine) + $bits(u_phase.issue_timeout)
      + $bits(u_phase.issue_discontinuity) + $bits(u_phase.issue_mode) + $bits(u_phase.issue_closed_length)
      + $bits(u_phase.issue_closed_reference);

    names[DIVIDER] = "phase_divider";
    flops[DIVIDER] = $bits(u_phase.u_divider.count) + $bits(u_phase.u_divider.quotient)
      + $bits(u_phase.u_divider.remainder);

    names[DELAY_READ] = "delay_read_flops";
    flops[DELAY_READ] = $bits(u_delay_line.read_low) + $bits(u_delay_line.read_middle)
      + $bits(u_delay_line.read_high);

    names[RANGE] = "range";
    flops[RANGE] = pce_pkg::CHANNELS * $bits(u_range.g_channel[0].hold_count) + $bits(u_range.smp_range);

    names[FILL_COUNT] = "detector_fill";
    flops[FILL_COUNT] = $bits(u_detector.fill_count) + $bits(u_detector.filled);

    names[WRITE_POINTER] = "delay_write_pointer";
    flops[WRITE_POINTER] = $bits(u_delay_line.write_pointer);

    names[PACKER_COUNT] = "packer_count";
    flops[PACKER_COUNT] = $bits(u_packer.remaining) + $bits(u_packer.upper_next);

    names[PACKER_UPPER] = "packer_upper_word";
    flops[PACKER_UPPER] = $bits(u_packer.upper_word);

    names[PACKER_HEADER] = "packer_header_tag";
    flops[PACKER_HEADER] = $bits(u_packer.header_tag);

    names[QUEUE_READ] = "queue_read_data";
    flops[QUEUE_READ] = $bits(u_queue.fab_queue_data);

    // Groups that load every cycle in 1.1 are counted on their change condition.
    foreach (kinds[group]) kinds[group] = "load";
    kinds[RUNNING_BANK] = "change";
    kinds[PRODUCTS] = "change";
    kinds[TABLE_WORD] = "change";
    kinds[DELAY_READ] = "change";
    kinds[QUEUE_READ] = "change";
    foreach (hits[group]) hits[group] = 0;
  end

  // form each group's condition
  assign condition[SHADOW_BANKS] = u_config.write_wide | u_config.write_prec;
  assign condition[ACTIVE_BANKS] = u_config.commit_wide | u_config.commit_prec;
  assign condition[RESPONSE_WORDS] = u_config.u_response.word_write;
  assign condition[RESPONSE_DATA] = (u_config.state == u_config.STATE_PREPARE) | u_config.response_write;
  assign condition[RUNNING_BANK] = u_config.apply | (u_config.mode_prec != u_config.mode_last) | ~u_config.cfg_run;
  assign condition[BIQUAD_X0] = u_detector.u_biquad.sample_valid;
  assign condition[OPERANDS] = |u_detector.u_biquad.slot[5:1];
  assign condition[PRODUCTS] = |u_detector.u_biquad.slot[6:2];
  assign condition[ACCUMULATOR] = u_detector.u_biquad.accumulator_load;
  assign condition[RESOLVE] = u_detector.u_biquad.resolve_load;
  assign condition[FILTER_STATE] = u_detector.u_biquad.state_load;
  assign condition[PERIOD_STATE] = u_detector.restart | ~u_detector.run | (u_detector.step & u_detector.filled);
  assign condition[CLOSED_HEADER] = u_detector.step & u_detector.in_period
    & (u_detector.close_crossing | u_detector.close_timeout);
  assign condition[PHASE_QUOTIENT] = u_phase.stepping;
  assign condition[MEMORY_ADDRESS] = u_phase.rounding | u_phase.request_serve;
  assign condition[TABLE_WORD] = u_phase.table_return | u_phase.request_return;
  assign condition[ISSUE_REGISTERS] = u_phase.table_ready;
  assign condition[DIVIDER] = u_phase.u_divider.start | u_phase.u_divider.busy;
  assign condition[DELAY_READ] = u_delay_line.returning;
  assign condition[RANGE] = u_range.capture_valid;
  assign condition[FILL_COUNT] = u_detector.restart | (u_detector.step & ~u_detector.filled);
  assign condition[WRITE_POINTER] = u_delay_line.frame_take;
  assign condition[PACKER_COUNT] = u_packer.load;
  assign condition[PACKER_UPPER] = u_packer.load_lower;
  assign condition[PACKER_HEADER] = u_packer.start;
  assign condition[QUEUE_READ] = u_queue.fetching;

  // count at each core edge, before the edge's own updates
  always @(posedge clk_core) begin
    core_cycles++;
    for (int group = 0; group < CORE_GROUPS; group++) begin
      if (condition[group])
        hits[group]++;
    end
  end

  // count the packer and queue groups at each fabric edge
  always @(posedge clk_fabric) begin
    fabric_cycles++;
    for (int group = CORE_GROUPS; group < GROUPS; group++) begin
      if (condition[group])
        hits[group]++;
    end
  end

  // report each group
  final begin
    $display("LOAD core_cycles %0d", core_cycles);
    $display("LOAD fabric_cycles %0d", fabric_cycles);
    for (int group = 0; group < GROUPS; group++) begin
      longint cycles;
      cycles = (group < CORE_GROUPS) ? core_cycles : fabric_cycles;
      $display("LOAD %s flops %0d %s %0d fraction %.6f", names[group], flops[group], kinds[group], hits[group],
               cycles ? real'(hits[group]) / real'(cycles) : 0.0);
    end
  end

endmodule

bind pce pce_load_counter u_load_counter (.clk_core(clk_core), .clk_fabric(clk_fabric));
