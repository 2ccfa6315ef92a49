// Test clock mux from three NAND2 gates and an inverter
module ifp_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;
  logic func_n;
  logic test_n;

  sg13g2_inv_1 u_invert (
    .Y(select_func),
    .A(select_test)
  );

  sg13g2_nand2_1 u_nand_func (
    .Y(func_n),
    .A(clk_func),
    .B(select_func)
  );

  sg13g2_nand2_1 u_nand_test (
    .Y(test_n),
    .A(clk_test),
    .B(select_test)
  );

  sg13g2_nand2_1 u_cell (
    .Y(clk_out),
    .A(func_n),
    .B(test_n)
  );

endmodule
