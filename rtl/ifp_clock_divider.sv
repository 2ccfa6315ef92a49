// Divide-by-2 toggle register with a synchronous stop
module ifp_clock_divider (
  input  logic clk,
  input  logic stop,
  output logic divided
);

  logic toggled;

  sg13g2_nor2_1 u_next (
    .Y(toggled),
    .A(divided),
    .B(stop)
  );

  sg13g2_dfrbpq_1 u_cell (
    .Q      (divided),
    .CLK    (clk),
    .D      (toggled),
    .RESET_B(1'b1)
  );

endmodule
