// SRAM read register at the macro pins, loaded through its own clock gate
module ifp_sram_read_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read,
  input  logic [WIDTH-1:0] dout,
  output logic [WIDTH-1:0] rdata
);

  logic read_taken;
  logic load_clk;

  // read pending, on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read;
    end
  end

  // The register loads at the second edge after a read and holds otherwise.
  // We gate its clock instead of feeding back its output, so that the macro
  // output pins drive the flops directly.
  ifp_clock_gate u_gate (
    .clk      (clk),
    .enable   (read_taken),
    .scan_en  (scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

endmodule
