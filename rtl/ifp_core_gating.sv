// Unit clock-gate enables and the handshakes between gated units. Each enable
// is a register on the ungated core clock, set by the unit's own pending work
// or by input waiting for it, and every gate is open while the core is in
// reset. A valid or pulse that leaves one gated unit for another counts only
// together with its sender's enable, so a value left standing behind a closed
// gate is never taken twice.
module ifp_core_gating (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       in_valid,
  input  logic       ingest_busy,
  input  logic       ingest_waiting,
  input  logic       set_ready,
  input  logic       resampler_busy,
  input  logic       resampler_parked,
  input  logic       rs_valid,
  input  logic       nonlin_busy,
  input  logic       nonlin_parked,
  input  logic       nl_valid,
  input  logic       fft_busy,
  input  logic       tw_hold,
  input  logic       fft_idle,
  input  logic       ul_valid,
  input  logic       spectral_busy,
  input  logic       ul_rd_en,
  input  logic       ul_release,
  input  logic       release_valid,
  input  logic       so_valid,
  input  logic       so_last,
  input  logic [1:0] so_pixel,
  input  logic       stream_out_busy,
  input  logic       stream_out_ready,

  output logic       ingest_en,
  output logic       resampler_en,
  output logic       nonlin_en,
  output logic       fft_en,
  output logic       spectral_en,
  output logic       stream_out_en,

  output logic       nonlin_rs_valid,
  output logic       fft_nl_valid,
  output logic       spectral_ul_valid,
  output logic       fft_ul_rd_en,
  output logic       fft_ul_release,
  output logic       sets_release_valid,
  output logic       stream_out_so_valid,
  output logic       spectral_so_ready,
  output logic       tile_event
);

  // handshakes between gated units
  assign nonlin_rs_valid     = rs_valid && resampler_en;
  assign fft_nl_valid        = nl_valid && nonlin_en;
  assign spectral_ul_valid   = ul_valid && fft_en;
  assign fft_ul_rd_en        = ul_rd_en && spectral_en;
  assign fft_ul_release      = ul_release && spectral_en;
  assign sets_release_valid  = release_valid && spectral_en;
  assign stream_out_so_valid = so_valid && spectral_en && stream_out_en;
  assign spectral_so_ready   = stream_out_ready && stream_out_en;

  // last bin of pixel 3 handed to the spectrum FIFO
  assign tile_event = stream_out_so_valid && stream_out_ready && so_last && so_pixel == 2'd3;

  // Gate enables. A unit that waits with nothing to change (ingest for a free
  // set, resampler and nonlin stalled downstream) lets its gate close, and
  // the wait's end opens it again one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingest_en     <= 1'b1;
      resampler_en  <= 1'b1;
      nonlin_en     <= 1'b1;
      fft_en        <= 1'b1;
      spectral_en   <= 1'b1;
      stream_out_en <= 1'b1;
    end else begin
      ingest_en     <= (in_valid && !ingest_waiting) || ingest_busy || sets_release_valid;
      resampler_en  <= !resampler_parked && (set_ready || resampler_busy || rs_valid);
      nonlin_en     <= !nonlin_parked && (rs_valid || nonlin_busy || nl_valid);
      fft_en        <= nl_valid || fft_busy || fft_ul_release || (tw_hold != fft_idle);
      spectral_en   <= ul_valid || spectral_busy || so_valid;
      stream_out_en <= so_valid || stream_out_busy;
    end
  end

endmodule
