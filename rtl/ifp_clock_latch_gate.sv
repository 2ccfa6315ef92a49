// Latch-based source gate of the glitch-free mux, no test enable
module ifp_clock_latch_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  sg13g2_lgcp_1 u_cell (
    .GCLK(gated_clk),
    .CLK (clk),
    .GATE(enable)
  );

endmodule
