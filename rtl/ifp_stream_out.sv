// Spectrum stream master. Bins from the spectral stage cross to clk_fab in an
// 8-deep asynchronous FIFO and leave through the spc_* output register, which
// holds an offered beat until spc_tready takes it, also through a core reset.
// When core_hold rises inside a pixel, the fabric half is cleared and we end
// the pixel with one abort beat after the beat already offered has been taken.
// A fabric reset is the stream's own reset and withdraws spc_tvalid.
module ifp_stream_out (
  input  logic        scan_en,

  input  logic        clk_core,
  input  logic        clk_core_free,
  input  logic        core_rst_n,
  input  logic        so_valid,
  output logic        so_ready,
  input  logic [31:0] so_data,
  input  logic [7:0]  so_user,
  input  logic        so_last,
  output logic        busy,

  input  logic        clk_fab,
  input  logic        fab_rst_n,
  input  logic        core_hold,
  output logic [31:0] spc_tdata,
  output logic [7:0]  spc_tuser,
  output logic        spc_tvalid,
  output logic        spc_tlast,
  input  logic        spc_tready
);

  localparam int DEPTH      = 8;
  localparam int LEVEL_BITS = $clog2(DEPTH) + 1;
  localparam logic [LEVEL_BITS-1:0] FULL = LEVEL_BITS'(DEPTH);
  localparam int ABORT_BIT  = 3;

  logic [LEVEL_BITS-1:0]  level;

  logic                   fifo_valid;
  logic                   fifo_pop;
  logic [40:0]            fifo_data;

  logic                   output_free;
  logic                   pixel_open;
  logic                   cut_pending;
  logic                   cut_due;
  logic                   send_abort;
  logic                   output_clk;

  // core side
  assign so_ready = level < FULL;
  assign busy     = level != 0;

  ifp_async_fifo #(
    .WIDTH(41),
    .DEPTH(DEPTH)
  ) u_fifo (
    .scan_en (scan_en),
    .wr_clk  (clk_core_free),
    .wr_sync_clk(clk_core),
    .wr_rst_n(core_rst_n),
    .wr_clear(1'b0),
    .wr_push (so_valid && so_ready),
    .wr_data ({so_last, so_user, so_data}),
    .wr_level(level),
    .rd_clk  (clk_fab),
    .rd_rst_n(fab_rst_n),
    .rd_clear(core_hold),
    .rd_pop  (fifo_pop),
    .rd_valid(fifo_valid),
    .rd_data (fifo_data)
  );

  // abort of a cut pixel
  // The cut is remembered in cut_pending, because spc_tready may stay low
  // until after core_hold has fallen and new bins are waiting in the FIFO.
  assign output_free = !spc_tvalid || spc_tready;
  assign cut_due     = pixel_open && (core_hold || cut_pending);
  assign send_abort  = cut_due && output_free;
  assign fifo_pop    = fifo_valid && output_free && !cut_due;

  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      pixel_open  <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      cut_pending <= cut_due && !output_free;
      if (send_abort) begin
        pixel_open <= 1'b0;
      end else if (fifo_pop) begin
        pixel_open <= !fifo_data[40];
      end
    end
  end

  // output register
  always_ff @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      spc_tvalid <= 1'b0;
    end else if (send_abort || fifo_pop) begin
      spc_tvalid <= 1'b1;
    end else if (output_free) begin
      spc_tvalid <= 1'b0;
    end
  end

  ifp_clock_gate u_output_gate (
    .clk      (clk_fab),
    .enable   (send_abort || fifo_pop),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      spc_tlast <= 1'b0;
      spc_tuser <= '0;
      spc_tdata <= '0;
    end else if (send_abort) begin
      spc_tlast            <= 1'b1;
      spc_tuser[ABORT_BIT] <= 1'b1;
      spc_tdata            <= '0;
    end else begin
      spc_tlast <= fifo_data[40];
      spc_tuser <= fifo_data[39:32];
      spc_tdata <= fifo_data[31:0];
    end
  end

endmodule
