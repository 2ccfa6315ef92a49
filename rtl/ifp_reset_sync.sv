// Reset synchronizer: asserted at once, released on clk, bypassed in test mode
module ifp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic sync_rst_n
);

  logic clear_n;
  logic released;

  // The clear may come from a scan flop, so in test mode it is taken from the
  // pin too, or a shifted bit would clear the synchronizer's own stages.
  assign clear_n = test_mode ? test_rst_n : rst_n;

  ifp_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk  (clk),
    .rst_n(clear_n),
    .d    (1'b1),
    .q    (released)
  );

  assign sync_rst_n = test_mode ? test_rst_n : released;

endmodule
