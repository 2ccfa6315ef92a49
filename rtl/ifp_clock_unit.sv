// Clock unit: the clk_half divider, the glitch-free mux that makes clk_core
// and the test clock muxes ahead of both clock trees. The clk_ref side alone
// decides which source runs. It grants clk_half only after its own gate has
// closed, and it opens that gate again only once a withdrawn grant has had
// time to pass the clk_half synchronizer and come back as half_seen. A reset
// requests clk_ref, stops the divider and clears the clk_half side meanwhile.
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

  // A withdrawn grant reaches enable_half within 4 clk_ref cycles (two
  // clk_half edges, of which the first may miss it) and half_seen 2 cycles
  // later. enable_ref may therefore rise on the 7th edge after the withdrawal,
  // when grant_half and its last 6 values are all low.
  localparam int RELEASE_CYCLES = 6;

  logic                      divided;
  logic                      clk_half;
  logic                      half_clear_n;
  logic                      half_request_ref;
  logic                      half_seen;
  logic                      want_half;
  logic                      keep_grant;
  logic                      grant_half;
  logic [RELEASE_CYCLES-1:0] grant_history;
  logic                      enable_ref;
  logic                      enable_half;
  logic                      gated_ref;
  logic                      gated_half;
  logic                      clk_mux;

  // divider
  ifp_clock_divider u_divider (
    .clk            (clk_ref),
    .reset          (clock_reset),
    .divided        (divided),
    .divided_clear_n(half_clear_n)
  );

  ifp_clock_buffer u_half_buf (
    .clk_in (divided),
    .clk_out(clk_half)
  );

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

  assign want_half = half_request_ref && !clock_reset;

  // A grant is kept for a whole round trip and until clk_half is seen
  // running, so requests that turn back in the middle of a switch cannot
  // chain several stops of clk_core.
  assign keep_grant = grant_half && !(half_seen && &grant_history) && !clock_reset;

  always_ff @(posedge clk_ref) begin
    grant_half    <= (want_half && !enable_ref) || keep_grant;
    enable_ref    <= !want_half && !grant_half && (enable_ref || (grant_history == '0 && !half_seen));
    grant_history <= {grant_history[RELEASE_CYCLES-2:0], grant_half};
  end

  // clk_half side
  ifp_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_request_half (
    .clk  (clk_half),
    .rst_n(half_clear_n),
    .d    (grant_half),
    .q    (enable_half)
  );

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
