// Combining gate of the glitch-free mux
module ifp_clock_or (
  input  logic clk_a,
  input  logic clk_b,
  output logic clk_out
);

  logic clk_a_n;
  logic clk_b_n;

  // A NAND2 of the inverted clocks instead of an OR2, so that rising and
  // falling delays cancel in pairs and the duty cycle is kept.
  sg13g2_inv_1 u_invert_a (
    .Y(clk_a_n),
    .A(clk_a)
  );

  sg13g2_inv_1 u_invert_b (
    .Y(clk_b_n),
    .A(clk_b)
  );

  sg13g2_nand2_1 u_cell (
    .Y(clk_out),
    .A(clk_a_n),
    .B(clk_b_n)
  );

endmodule
