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

  // The output stage has double drive. The single-drive NAND2 falls about
  // 50 ps slower than it rises under the root load at the slow corner, which
  // alone stretched the high phase by most of the distortion budget.
  sg13g2_nand2_2 u_cell (
    .Y(clk_out),
    .A(func_n),
    .B(test_n)
  );

endmodule
