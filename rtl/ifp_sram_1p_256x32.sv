// Twiddle memory, 256 x 32, one port
module ifp_sram_1p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        macro_clk;
  logic [31:0] dout;

  ifp_clock_gate u_gate (
    .clk      (clk),
    .enable   (men),
    .scan_en  (scan_en),
    .gated_clk(macro_clk)
  );

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK      (macro_clk),
    .A_MEN      (men),
    .A_WEN      (wen),
    .A_REN      (!wen),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0)
  );

  // read register
  ifp_sram_read_register #(
    .WIDTH(32)
  ) u_read (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .read   (men && !wen),
    .dout   (dout),
    .rdata  (rdata)
  );

endmodule
