// Reset synchronizer: asserted at once, released on clk, bypassed in test mode
module ifp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic sync_rst_n
);

  logic released;

  ifp_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (released)
  );

  assign sync_rst_n = test_mode ? test_rst_n : released;

endmodule
