// Clock unit: the clk_half divider, the glitch-free mux that makes clk_core
// and the test clock muxes ahead of both clock trees. Each mux source has a
// latch gate whose enable is registered on that source and rises only after
// the other enable is seen low through a synchronizer. A reset requests
// clk_ref, stops the divider and clears the clk_half side while it is stopped.
module ifp_clock_unit (
  input  logic clk_ref,
  input  logic clk_fab,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic clock_reset,
  input  logic half_request,
  output logic clk_core,
  output logic clk_fab_root,
  output logic rate_is_low
);

  logic divided;
  logic clk_half;
  logic stop_divider;
  logic half_clear_n;
  logic half_request_ref;
  logic half_seen;
  logic enable_ref;
  logic half_request_half;
  logic ref_seen;
  logic enable_half;
  logic gated_ref;
  logic gated_half;
  logic clk_mux;

  // divider
  ifp_clock_divider u_divider (
    .clk    (clk_ref),
    .stop   (stop_divider),
    .divided(divided)
  );

  ifp_clock_buffer u_half_buf (
    .clk_in (divided),
    .clk_out(clk_half)
  );

  // reset sequence
  // The divider stops one cycle after clock_reset rises, and the clk_half
  // registers are cleared one cycle later, while clk_half is held low. They
  // are released one clk_ref cycle before the divider restarts, so their
  // clear never meets a clk_half edge.
  always_ff @(posedge clk_ref) begin
    stop_divider <= clock_reset;
    half_clear_n <= !(clock_reset && stop_divider);
  end

  // clk_ref side
  ifp_sync u_request_ref (
    .clk  (clk_ref),
    .rst_n(1'b1),
    .d    (half_request),
    .q    (half_request_ref)
  );

  ifp_sync u_half_seen (
    .clk  (clk_ref),
    .rst_n(1'b1),
    .d    (enable_half),
    .q    (half_seen)
  );

  always_ff @(posedge clk_ref) begin
    enable_ref <= (!half_request_ref || clock_reset) && !half_seen;
  end

  // clk_half side
  ifp_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_request_half (
    .clk  (clk_half),
    .rst_n(half_clear_n),
    .d    (half_request),
    .q    (half_request_half)
  );

  ifp_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_ref_seen (
    .clk  (clk_half),
    .rst_n(half_clear_n),
    .d    (enable_ref),
    .q    (ref_seen)
  );

  always_ff @(posedge clk_half or negedge half_clear_n) begin
    if (!half_clear_n) begin
      enable_half <= 1'b0;
    end else begin
      enable_half <= half_request_half && !ref_seen;
    end
  end

  assign rate_is_low = enable_half;

  // glitch-free mux
  ifp_clock_latch_gate u_gate_ref (
    .clk      (clk_ref),
    .enable   (enable_ref),
    .gated_clk(gated_ref)
  );

  ifp_clock_latch_gate u_gate_half (
    .clk      (clk_half),
    .enable   (enable_half),
    .gated_clk(gated_half)
  );

  ifp_clock_or u_combine (
    .clk_a  (gated_ref),
    .clk_b  (gated_half),
    .clk_out(clk_mux)
  );

  // test clock muxes
  ifp_clock_mux u_tmux_core (
    .clk_func   (clk_mux),
    .clk_test   (clk_scan),
    .select_test(test_mode),
    .clk_out    (clk_core)
  );

  ifp_clock_mux u_tmux_fab (
    .clk_func   (clk_fab),
    .clk_test   (clk_scan),
    .select_test(test_mode),
    .clk_out    (clk_fab_root)
  );

endmodule
