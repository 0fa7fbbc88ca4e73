// Clock entry

// The glitch-free mux and the test select are matched NAND2 stages, as the
// specification's Glitch-free mux section describes: four stages from each source
// pin to the tree, in one cell.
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
  logic wide_held;
  logic prec_held;
  logic wide_gated_n;
  logic prec_gated_n;
  logic source_clk;
  logic functional_select;
  logic core_functional_n;
  logic core_test_n;
  logic core_entry_clk;
  logic wide_tap_clk;
  logic prec_tap_clk;

  // Reset the entry only while both domains reset, so that a reset of one domain keeps the core clock.
  assign entry_rst_n = rst_core_n | rst_fab_n;

  // Request each side once the other has stopped. A reset of both requests WIDE through the same
  // handshake, so that the core clock keeps running and no phase is cut short.
  assign wide_request = ~(mode_prec & entry_rst_n) & ~prec_enabled;
  assign prec_request = mode_prec & ~wide_enabled;

  // The synchronizers and latches take each source through a tap, so the pin drives only the gate and the tap.
  pce_clock_tap u_wide_tap (
    .clk(clk_wide),
    .clk_out(wide_tap_clk)
  );

  pce_clock_tap u_prec_tap (
    .clk(clk_prec),
    .clk_out(prec_tap_clk)
  );

  // The reset stops PREC at its next low phase, and WIDE starts only after its own synchronizer has seen that.
  pce_entry_sync u_wide_sync (
    .clk(wide_tap_clk),
    .rst_n(1'b1),
    .async_in(wide_request),
    .sync_out(wide_enabled)
  );

  pce_entry_sync u_prec_sync (
    .clk(prec_tap_clk),
    .rst_n(entry_rst_n),
    .async_in(prec_request),
    .sync_out(prec_enabled)
  );

  // Each enable passes into its gate only while that source is low.
  pce_clock_enable_latch u_wide_hold (
    .clk(wide_tap_clk),
    .enable(wide_enabled),
    .held_enable(wide_held)
  );

  pce_clock_enable_latch u_prec_hold (
    .clk(prec_tap_clk),
    .enable(prec_enabled),
    .held_enable(prec_held)
  );

  // Gate each source: the output is the inverted source while enabled and stays high while not.
  pce_clock_source_gate u_wide_gate (
    .clk(clk_wide),
    .enable(wide_held),
    .clk_n(wide_gated_n)
  );

  pce_clock_source_gate u_prec_gate (
    .clk(clk_prec),
    .enable(prec_held),
    .clk_n(prec_gated_n)
  );

  // Merge the stopped and the running source; clk_wide, whose phases bind, takes pin B as in every stage.
  pce_clock_nand u_source_merge (
    .clk(wide_gated_n),
    .other(prec_gated_n),
    .clk_n(source_clk)
  );

  // Test select: scan_clk onto the core tree while test_mode is 1.
  pce_clock_select_inverter u_test_select (
    .select(test_mode),
    .select_n(functional_select)
  );

  pce_clock_nand u_core_functional (
    .clk(source_clk),
    .other(functional_select),
    .clk_n(core_functional_n)
  );

  pce_clock_nand u_core_test (
    .clk(scan_clk),
    .other(test_mode),
    .clk_n(core_test_n)
  );

  pce_clock_nand u_core_merge (
    .clk(core_functional_n),
    .other(core_test_n),
    .clk_n(core_entry_clk)
  );

  pce_clock_root u_core_root (
    .clk(core_entry_clk),
    .clk_out(clk_core)
  );

  // The fabric tree takes scan_clk in test through a plain mux; its phases are clk_fab's own.
  pce_clock_mux u_fabric_mux (
    .clk0(clk_fab),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(clk_fabric)
  );

  assign clock_prec_selected = prec_enabled;

endmodule
