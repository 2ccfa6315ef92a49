// Functional model of the kit's clock gate for the proofs: a latch that is
// open while CLK is low, and an AND
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE || SCE;
  end

  assign GCLK = CLK && enable;

endmodule
