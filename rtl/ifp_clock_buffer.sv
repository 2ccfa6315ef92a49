// Clock buffer on which a generated clock is defined
module ifp_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_1 u_cell (
    .X(clk_out),
    .A(clk_in)
  );

endmodule
