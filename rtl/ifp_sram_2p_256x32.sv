// FFT bank, 256 x 32, two ports
module ifp_sram_2p_256x32 #(
  parameter bit READ_A = 1'b1,
  parameter bit READ_B = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic        a_clk;
  logic        b_clk;
  logic        a_ren;
  logic        b_ren;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // one gate per port
  ifp_clock_gate u_gate_a (
    .clk      (clk),
    .enable   (a_men),
    .scan_en  (scan_en),
    .gated_clk(a_clk)
  );

  ifp_clock_gate u_gate_b (
    .clk      (clk),
    .enable   (b_men),
    .scan_en  (scan_en),
    .gated_clk(b_clk)
  );

  assign a_ren = READ_A && !a_wen;
  assign b_ren = READ_B && !b_wen;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (a_clk),
    .A_MEN      (a_men),
    .A_WEN      (a_wen),
    .A_REN      (a_ren),
    .A_ADDR     (a_addr),
    .A_DIN      (a_wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (a_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('0),
    .B_CLK      (b_clk),
    .B_MEN      (b_men),
    .B_WEN      (b_wen),
    .B_REN      (b_ren),
    .B_ADDR     (b_addr),
    .B_DIN      (b_wdata),
    .B_DLY      (1'b1),
    .B_DOUT     (b_dout),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN ('0),
    .B_BIST_BM  ('0)
  );

  // read registers
  // A port that never reads gets no read register.
  if (READ_A) begin : g_read_a
    ifp_sram_read_register #(
      .WIDTH(32)
    ) u_read (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .read   (a_men && a_ren),
      .dout   (a_dout),
      .rdata  (a_rdata)
    );
  end else begin : g_write_a
    assign a_rdata = '0;
  end

  if (READ_B) begin : g_read_b
    ifp_sram_read_register #(
      .WIDTH(32)
    ) u_read (
      .clk    (clk),
      .rst_n  (rst_n),
      .scan_en(scan_en),
      .read   (b_men && b_ren),
      .dout   (b_dout),
      .rdata  (b_rdata)
    );
  end else begin : g_write_b
    assign b_rdata = '0;
  end

endmodule
