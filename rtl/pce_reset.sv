// Resets and holds

module pce_reset (
  input  logic clk_core,
  input  logic clk_fabric,
  input  logic rst_core_n,
  input  logic rst_fab_n,
  input  logic test_mode,
  input  logic clock_prec_selected,
  output logic core_rst_n,
  output logic fab_rst_n,
  output logic core_hold,
  output logic core_peer_hold,
  output logic fab_hold,
  output logic fab_peer_hold,
  output logic core_mode_prec
);

  logic fab_reset_in_core;
  logic core_reset_in_fabric;

  // synchronize each reset in its own domain
  pce_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  pce_reset_sync u_fab_reset_sync (
    .clk(clk_fabric),
    .rst_n(rst_fab_n),
    .test_mode(test_mode),
    .sync_rst_n(fab_rst_n)
  );

  // carry each reset into the other domain
  pce_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_fab_reset_to_core (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .async_in(~fab_rst_n),
    .sync_out(fab_reset_in_core)
  );

  pce_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_core_reset_to_fabric (
    .clk(clk_fabric),
    .rst_n(fab_rst_n),
    .async_in(~core_rst_n),
    .sync_out(core_reset_in_fabric)
  );

  // Register the holds without reset, so that a reset edge reaches the crossing flops a cycle
  // later. Each synchronizer above resets to 1 with its own domain, so it also stands for that
  // domain's reset.
  always_ff @(posedge clk_core) begin
    core_hold <= fab_reset_in_core;
  end

  always_ff @(posedge clk_fabric) begin
    fab_hold <= core_reset_in_fabric;
  end

  // Show each hold to the other domain without a reset of its own. Reset to 1, the core would
  // clear its write pointer before the fabric holds and the fabric would read the jump.
  pce_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_fab_hold_to_core (
    .clk(clk_core),
    .rst_n(1'b1),
    .async_in(fab_hold),
    .sync_out(core_peer_hold)
  );

  pce_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_hold_to_fabric (
    .clk(clk_fabric),
    .rst_n(1'b1),
    .async_in(core_hold),
    .sync_out(fab_peer_hold)
  );

  // The mode follows the clock entry through resets too, so that a core reset causes no false mode change.
  pce_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_mode_to_core (
    .clk(clk_core),
    .rst_n(1'b1),
    .async_in(clock_prec_selected),
    .sync_out(core_mode_prec)
  );

endmodule
