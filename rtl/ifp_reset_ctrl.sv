// Reset controller. The fabric reset is synchronized on clk_fab. rst_ref_n
// stops the clock unit through its own clk_ref synchronizer and reaches the
// core through a handshake on clk_fab: we raise core_hold, then core_reset_req,
// which asserts the core reset at once, and drop core_hold only when the core
// is seen out of reset again. In test mode every reset comes from its pin.
module ifp_reset_ctrl (
  input  logic clk_ref,
  input  logic clk_fab,
  input  logic clk_core,
  input  logic rst_ref_n,
  input  logic rst_fab_n,
  input  logic test_mode,
  input  logic rate_low,
  output logic clock_reset,
  output logic half_request,
  output logic fab_rst_n,
  output logic core_hold,
  output logic core_rst_n
);

  logic ref_released_clock;
  logic ref_released_sync;
  logic ref_released;
  logic core_running;
  logic core_reset_req;
  logic core_release_n;

  // clock unit reset
  // Released and asserted on clk_ref edges, because it drives the divider and
  // the mux enables through their data inputs.
  ifp_sync u_clock_reset (
    .clk  (clk_ref),
    .rst_n(1'b1),
    .d    (rst_ref_n),
    .q    (ref_released_clock)
  );

  assign clock_reset = !ref_released_clock;

  // fabric reset
  ifp_reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_n     (rst_fab_n),
    .test_mode (test_mode),
    .test_rst_n(rst_fab_n),
    .sync_rst_n(fab_rst_n)
  );

  // core reset seen on clk_fab
  ifp_sync u_ref_to_fab (
    .clk  (clk_fab),
    .rst_n(fab_rst_n),
    .d    (rst_ref_n),
    .q    (ref_released_sync)
  );

  assign ref_released = test_mode ? rst_ref_n : ref_released_sync;

  ifp_sync u_core_to_fab (
    .clk  (clk_fab),
    .rst_n(fab_rst_n),
    .d    (core_rst_n),
    .q    (core_running)
  );

  // core reset handshake
  // The request rises one cycle after core_hold and stays up until the core is
  // seen in reset, so a short rst_ref_n pulse still resets the core. core_hold
  // stays up until the core is seen running again.
  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      core_hold      <= 1'b1;
      core_reset_req <= 1'b1;
      half_request   <= 1'b0;
    end else begin
      core_hold      <= !ref_released || core_reset_req || !core_running;
      core_reset_req <= (core_hold && !ref_released) || (core_reset_req && core_running);
      half_request   <= rate_low && !core_reset_req;
    end
  end

  // core reset
  assign core_release_n = !core_reset_req;

  ifp_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (core_release_n),
    .test_mode (test_mode),
    .test_rst_n(rst_ref_n),
    .sync_rst_n(core_rst_n)
  );

endmodule
