// Divide-by-2 toggle register with a synchronous stop, and the clear of the
// registers on the divided clock while it is stopped
module ifp_clock_divider (
  input  logic clk,
  input  logic reset,
  output logic divided,
  output logic divided_clear_n
);

  logic stopped;
  logic toggled;
  logic clear_next_n;

  // stop
  sg13g2_dfrbpq_1 u_stop (
    .Q      (stopped),
    .CLK    (clk),
    .D      (reset),
    .RESET_B(1'b1)
  );

  // toggle
  sg13g2_nor2_1 u_next (
    .Y(toggled),
    .A(divided),
    .B(stopped)
  );

  sg13g2_dfrbpq_1 u_cell (
    .Q      (divided),
    .CLK    (clk),
    .D      (toggled),
    .RESET_B(1'b1)
  );

  // clear
  // Asserted one cycle after the stop, while the divided clock is held low,
  // and released one cycle before it restarts.
  sg13g2_nand2_1 u_clear_next (
    .Y(clear_next_n),
    .A(reset),
    .B(stopped)
  );

  sg13g2_dfrbpq_1 u_clear (
    .Q      (divided_clear_n),
    .CLK    (clk),
    .D      (clear_next_n),
    .RESET_B(1'b1)
  );

endmodule
