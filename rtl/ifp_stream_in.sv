// Frame stream slave. Beats go into an 8-deep asynchronous FIFO and come out on
// the core clock through an output register to ingest. frm_tready is a
// register, so we decide it one cycle ahead from the FIFO level, counting the
// beat that may be taken in the current cycle. The fabric half of the FIFO is
// cleared while core_hold is high, so no old beat survives a core reset.
module ifp_stream_in (
  input  logic        scan_en,

  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        core_hold,
  input  logic        run,

  input  logic [63:0] frm_tdata,
  input  logic        frm_tvalid,
  input  logic        frm_tlast,
  output logic        frm_tready,

  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        in_valid,
  output logic [63:0] in_data,
  output logic        in_last,
  input  logic        in_ready
);

  localparam int DEPTH = 8;
  localparam int LEVEL_BITS = $clog2(DEPTH) + 1;
  localparam logic [LEVEL_BITS-1:0] FULL = LEVEL_BITS'(DEPTH);

  logic                     push;
  logic [LEVEL_BITS-1:0]    level;
  logic                     room_now;
  logic                     room_after_push;

  logic                     fifo_valid;
  logic                     fifo_pop;
  logic [64:0]              fifo_data;
  logic                     output_clk;

  // fabric side
  assign push            = frm_tvalid && frm_tready;
  assign room_now        = level < FULL;
  assign room_after_push = level < FULL - 1'b1;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      frm_tready <= 1'b0;
    end else begin
      frm_tready <= run && !core_hold && (push ? room_after_push : room_now);
    end
  end

  ifp_async_fifo #(
    .WIDTH(65),
    .DEPTH(DEPTH)
  ) u_fifo (
    .scan_en (scan_en),
    .wr_clk  (clk_fab),
    .wr_sync_clk(clk_fab),
    .wr_rst_n(fab_rst_n),
    .wr_clear(core_hold),
    .wr_push (push),
    .wr_data ({frm_tlast, frm_tdata}),
    .wr_level(level),
    .rd_clk  (clk_core),
    .rd_rst_n(core_rst_n),
    .rd_clear(1'b0),
    .rd_pop  (fifo_pop),
    .rd_valid(fifo_valid),
    .rd_data (fifo_data)
  );

  // core side output register
  assign fifo_pop = fifo_valid && (!in_valid || in_ready);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else if (!in_valid || in_ready) begin
      in_valid <= fifo_valid;
    end
  end

  ifp_clock_gate u_output_gate (
    .clk      (clk_core),
    .enable   (fifo_pop),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_last <= 1'b0;
      in_data <= '0;
    end else begin
      in_last <= fifo_data[64];
      in_data <= fifo_data[63:0];
    end
  end

endmodule
