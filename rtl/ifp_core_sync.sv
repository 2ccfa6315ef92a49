// Control crossings between clk_fab and the core
module ifp_core_sync (
  input  logic       scan_en,
  input  logic       clk,
  input  logic       rst_n,

  input  logic       tw_hold,
  output logic       tw_hold_core,

  input  logic       k0_toggle,
  input  logic [8:0] k0_band0,
  input  logic [8:0] k0_band1,
  output logic [8:0] k0_band0_core,
  output logic [8:0] k0_band1_core,

  input  logic       drop_event,
  input  logic       tile_event,
  output logic       drop_toggle,
  output logic       tile_toggle
);

  logic k0_seen;
  logic k0_taken;
  logic k0_clk;

  // twiddle hold
  ifp_sync u_hold_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (tw_hold),
    .q    (tw_hold_core)
  );

  // BAND_START copy
  // The fabric side sends the copy again after every core reset, so the copy
  // here is reset with the core.
  ifp_sync u_k0_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (k0_toggle),
    .q    (k0_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k0_taken <= 1'b0;
    end else begin
      k0_taken <= k0_seen;
    end
  end

  ifp_clock_gate u_k0_gate (
    .clk      (clk),
    .enable   (k0_seen != k0_taken),
    .scan_en  (scan_en),
    .gated_clk(k0_clk)
  );

  always_ff @(posedge k0_clk or negedge rst_n) begin
    if (!rst_n) begin
      k0_band0_core <= '0;
      k0_band1_core <= '0;
    end else begin
      k0_band0_core <= k0_band0;
      k0_band1_core <= k0_band1;
    end
  end

  // event toggles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_toggle <= 1'b0;
      tile_toggle <= 1'b0;
    end else begin
      if (drop_event) begin
        drop_toggle <= !drop_toggle;
      end
      if (tile_event) begin
        tile_toggle <= !tile_toggle;
      end
    end
  end

endmodule
