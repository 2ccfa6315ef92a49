// Buffer-set ownership. Each of the two sets (corner-turn buffer, half of POS,
// calibration bank and tile context) moves through FREE, FILLING, READY and
// ACTIVE. Ingest and the resampler take sets in turn, and only the spectral
// stage's release after the last calibration read of a tile frees one. We run
// on the ungated core clock, so a take or release is never lost to a stopped
// unit clock.
module ifp_tile_sets (
  input  logic clk,
  input  logic rst_n,

  output logic ingest_set,
  output logic ingest_set_free,
  input  logic ingest_take,
  input  logic ingest_commit,
  input  logic ingest_drop,

  output logic resampler_set,
  output logic resampler_set_ready,
  input  logic resampler_start,

  input  logic release_valid,
  input  logic release_set
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    FILLING = 2'd1,
    READY   = 2'd2,
    ACTIVE  = 2'd3
  } set_state_t;

  set_state_t [1:0] state;
  logic             commit;
  logic             start;

  assign ingest_set_free     = state[ingest_set] == FREE;
  assign resampler_set_ready = state[resampler_set] == READY;
  assign commit              = ingest_commit && state[ingest_set] == FILLING;
  assign start               = resampler_start && resampler_set_ready;

  // set states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {FREE, FREE};
    end else begin
      for (int s = 0; s < 2; s++) begin
        case (state[s])
          FREE: begin
            if (ingest_take && ingest_set == 1'(s)) begin
              state[s] <= FILLING;
            end
          end
          FILLING: begin
            if (ingest_commit && ingest_set == 1'(s)) begin
              state[s] <= READY;
            end else if (ingest_drop && ingest_set == 1'(s)) begin
              state[s] <= FREE;
            end
          end
          READY: begin
            if (resampler_start && resampler_set == 1'(s)) begin
              state[s] <= ACTIVE;
            end
          end
          default: begin
            if (release_valid && release_set == 1'(s)) begin
              state[s] <= FREE;
            end
          end
        endcase
      end
    end
  end

  // turn pointers
  // A dropped tile leaves ingest on the same set, so the resampler, which
  // follows the same order, never waits on a set that will not be filled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingest_set    <= 1'b0;
      resampler_set <= 1'b0;
    end else begin
      if (commit) begin
        ingest_set <= !ingest_set;
      end
      if (start) begin
        resampler_set <= !resampler_set;
      end
    end
  end

endmodule
