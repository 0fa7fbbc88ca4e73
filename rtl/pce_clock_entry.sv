// Clock entry

module pce_clock_entry (
  input  logic clk_wide,
  input  logic clk_prec,
  input  logic clk_fab,
  input  logic scan_clk,
  input  logic rst_core_n,
  input  logic rst_fab_n,
  input  logic mode_prec,
  input  logic test_mode,
  output logic clk_core,
  output logic clk_fabric,
  output logic clock_prec_selected
);

  logic entry_rst_n;
  logic wide_request;
  logic prec_request;
  logic wide_enabled;
  logic prec_enabled;
  logic wide_gated_clk;
  logic prec_gated_clk;
  logic source_clk;

  // Reset the entry only while both domains reset, so that a reset of one domain keeps the core clock.
  assign entry_rst_n = rst_core_n | rst_fab_n;

  // Request each side once the other has stopped. A reset of both requests WIDE through the same
  // handshake, so that the core clock keeps running and no phase is cut short.
  assign wide_request = ~(mode_prec & entry_rst_n) & ~prec_enabled;
  assign prec_request = mode_prec & ~wide_enabled;

  // The reset stops PREC at once, and WIDE starts only after its own synchronizer has seen that.
  pce_entry_sync u_wide_sync (
    .clk(clk_wide),
    .rst_n(1'b1),
    .async_in(wide_request),
    .sync_out(wide_enabled)
  );

  pce_entry_sync u_prec_sync (
    .clk(clk_prec),
    .rst_n(entry_rst_n),
    .async_in(prec_request),
    .sync_out(prec_enabled)
  );

  // gate each source
  pce_clock_enable_gate u_wide_gate (
    .clk(clk_wide),
    .enable(wide_enabled),
    .gated_clk(wide_gated_clk)
  );

  pce_clock_enable_gate u_prec_gate (
    .clk(clk_prec),
    .enable(prec_enabled),
    .gated_clk(prec_gated_clk)
  );

  // merge the stopped and the running source
  pce_clock_or u_source_or (
    .clk0(wide_gated_clk),
    .clk1(prec_gated_clk),
    .clk_out(source_clk)
  );

  // test clock onto both trees
  pce_clock_mux u_core_mux (
    .clk0(source_clk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(clk_core)
  );

  pce_clock_mux u_fabric_mux (
    .clk0(clk_fab),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(clk_fabric)
  );

  assign clock_prec_selected = prec_enabled;

endmodule
