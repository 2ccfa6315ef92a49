// SRAM read register at the macro pins
module ifp_sram_read_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read,
  input  logic [WIDTH-1:0] dout,
  output logic [WIDTH-1:0] rdata
);

  logic read_taken;

  // Loaded at the second edge after a read request and held until the next
  // read, on the ungated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
      rdata      <= '0;
    end else begin
      read_taken <= read;
      if (read_taken) begin
        rdata <= dout;
      end
    end
  end

endmodule
