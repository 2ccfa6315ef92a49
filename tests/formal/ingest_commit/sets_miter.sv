// Ingest on its gated clock with two copies of the buffer-set states. Copy a
// takes the commit pulse as it is, copy b takes it ORed with the take pulse,
// and their outputs must never differ.
module sets_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [63:0] in_data,
  input logic        in_last,
  input logic        set_ready,
  input logic        resampler_busy,
  input logic        resampler_parked,
  input logic        rs_valid,
  input logic        nonlin_busy,
  input logic        nonlin_parked,
  input logic        nl_valid,
  input logic        fft_busy,
  input logic        tw_hold,
  input logic        fft_idle,
  input logic        ul_valid,
  input logic        spectral_busy,
  input logic        ul_rd_en,
  input logic        ul_release,
  input logic        release_valid,
  input logic        release_set,
  input logic        so_valid,
  input logic        so_last,
  input logic [1:0]  so_pixel,
  input logic        stream_out_busy,
  input logic        stream_out_ready,
  input logic        resampler_start
);

  logic ingest_en;
  logic ingest_clk;
  logic ingest_busy;
  logic ingest_waiting;
  logic sets_release_valid;
  logic set_take;
  logic set_commit;
  logic set_drop;
  logic set_idx_a;
  logic set_free_a;
  logic resampler_set_a;
  logic resampler_ready_a;
  logic set_idx_b;
  logic set_free_b;
  logic resampler_set_b;
  logic resampler_ready_b;
  logic commit_b;

  ifp_core_gating u_gating (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (in_valid),
    .ingest_busy        (ingest_busy),
    .ingest_waiting     (ingest_waiting),
    .set_ready          (set_ready),
    .resampler_busy     (resampler_busy),
    .resampler_parked   (resampler_parked),
    .rs_valid           (rs_valid),
    .nonlin_busy        (nonlin_busy),
    .nonlin_parked      (nonlin_parked),
    .nl_valid           (nl_valid),
    .fft_busy           (fft_busy),
    .tw_hold            (tw_hold),
    .fft_idle           (fft_idle),
    .ul_valid           (ul_valid),
    .spectral_busy      (spectral_busy),
    .ul_rd_en           (ul_rd_en),
    .ul_release         (ul_release),
    .release_valid      (release_valid),
    .so_valid           (so_valid),
    .so_last            (so_last),
    .so_pixel           (so_pixel),
    .stream_out_busy    (stream_out_busy),
    .stream_out_ready   (stream_out_ready),
    .ingest_en          (ingest_en),
    .resampler_en       (),
    .nonlin_en          (),
    .fft_en             (),
    .spectral_en        (),
    .stream_out_en      (),
    .nonlin_rs_valid    (),
    .fft_nl_valid       (),
    .spectral_ul_valid  (),
    .fft_ul_rd_en       (),
    .fft_ul_release     (),
    .sets_release_valid (sets_release_valid),
    .stream_out_so_valid(),
    .spectral_so_ready  (),
    .tile_event         ()
  );

  ifp_clock_gate u_cg_ingest (
    .clk      (clk),
    .enable   (ingest_en),
    .scan_en  (1'b0),
    .gated_clk(ingest_clk)
  );

  ifp_ingest u_ingest (
    .clk       (ingest_clk),
    .rst_n     (rst_n),
    .clk_en    (ingest_en),
    .busy      (ingest_busy),
    .waiting   (ingest_waiting),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_last   (in_last),
    .in_ready  (),
    .set_idx   (set_idx_a),
    .set_free  (set_free_a),
    .set_take  (set_take),
    .set_commit(set_commit),
    .set_drop  (set_drop),
    .ct_wr_en  (),
    .ct_wr_set (),
    .ct_addr   (),
    .ct_wdata  (),
    .pos_wr_en (),
    .pos_addr  (),
    .pos_wdata (),
    .cal_wr_en (),
    .cal_wr_set(),
    .cal_addr  (),
    .cal_wdata (),
    .ctx_band  (),
    .ctx_seq   (),
    .ctx_a2    (),
    .ctx_c     (),
    .ctx_mean  (),
    .drop_event()
  );

  ifp_tile_sets u_sets_a (
    .clk                (clk),
    .rst_n              (rst_n),
    .ingest_set         (set_idx_a),
    .ingest_set_free    (set_free_a),
    .ingest_take        (set_take),
    .ingest_commit      (set_commit),
    .ingest_drop        (set_drop),
    .resampler_set      (resampler_set_a),
    .resampler_set_ready(resampler_ready_a),
    .resampler_start    (resampler_start),
    .release_valid      (sets_release_valid),
    .release_set        (release_set)
  );

  ifp_tile_sets u_sets_b (
    .clk                (clk),
    .rst_n              (rst_n),
    .ingest_set         (set_idx_b),
    .ingest_set_free    (set_free_b),
    .ingest_take        (set_take),
    .ingest_commit      (commit_b),
    .ingest_drop        (set_drop),
    .resampler_set      (resampler_set_b),
    .resampler_set_ready(resampler_ready_b),
    .resampler_start    (resampler_start),
    .release_valid      (sets_release_valid),
    .release_set        (release_set)
  );

  // The bad variant gives copy b a commit that the sets do see, so that the
  // proof is seen to fail
`ifdef BAD_COMMIT
  assign commit_b = set_commit || ingest_busy;
`else
  assign commit_b = set_commit || set_take;
`endif

  // start in reset
  logic started = 1'b0;

  always @(posedge clk) started <= 1'b1;

  always @(*) begin
    if (!started) assume (!rst_n);
    assert ({set_idx_a, set_free_a, resampler_set_a, resampler_ready_a}
            == {set_idx_b, set_free_b, resampler_set_b, resampler_ready_b});
    if (started) cover (set_take && ingest_clk);

    // induction strengthening
    assert (u_sets_a.state == u_sets_b.state);
    if (rst_n && set_take) assert (set_free_a);
    if (rst_n && set_take) assert (u_ingest.beat == 11'd1 && !u_ingest.dropping && ingest_en);
  end

endmodule
