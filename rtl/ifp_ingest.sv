// Tile parser. We count the 1,155 beats of a tile, take the next buffer set at
// a good header and write the calibration, position and frame beats into that
// set's CAL bank, POS half and corner-turn buffer, keeping band, sequence
// number, a2, c and the pixel means in two tile contexts. A malformed tile is
// dropped up to its tlast and its set is handed back.
module ifp_ingest (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clk_en,
  output logic          busy,
  output logic          waiting,

  input  logic          in_valid,
  input  logic [63:0]   in_data,
  input  logic          in_last,
  output logic          in_ready,

  input  logic          set_idx,
  input  logic          set_free,
  output logic          set_take,
  output logic          set_commit,
  output logic          set_drop,

  output logic          ct_wr_en,
  output logic          ct_wr_set,
  output logic [8:0]    ct_addr,
  output logic [63:0]   ct_wdata,

  output logic          pos_wr_en,
  output logic [8:0]    pos_addr,
  output logic [31:0]   pos_wdata,

  output logic          cal_wr_en,
  output logic          cal_wr_set,
  output logic [8:0]    cal_addr,
  output logic [63:0]   cal_wdata,

  output logic [1:0]    ctx_band,
  output logic [31:0]   ctx_seq,
  output logic [127:0]  ctx_a2,
  output logic [127:0]  ctx_c,
  output logic [127:0]  ctx_mean,

  output logic          drop_event
);

  localparam logic [7:0]  FORMAT_CODE = 8'h5A;
  localparam logic [10:0] BEAT_A2     = 11'd1;
  localparam logic [10:0] BEAT_C      = 11'd2;
  localparam logic [10:0] BEAT_CAL    = 11'd3;
  localparam logic [10:0] BEAT_POS    = 11'd515;
  localparam logic [10:0] BEAT_FRAME  = 11'd643;
  localparam logic [10:0] BEAT_LAST   = 11'd1154;

  logic [10:0]            beat;
  logic                   dropping;
  logic                   tile_set;
  logic                   pos_second;
  logic                   take_pulse;
  logic                   commit_pulse;
  logic                   drop_pulse;
  logic                   drop_event_pulse;
  logic [3:0][24:0]       sums;
  logic [3:0][24:0]       sums_next;

  logic                   ct_wr_en_q;
  logic                   ct_wr_set_q;
  logic [8:0]             ct_addr_q;
  logic [63:0]            ct_wdata_q;
  logic                   pos_wr_en_q;
  logic [8:0]             pos_addr_q;
  logic [31:0]            pos_wdata_q;
  logic                   cal_wr_en_q;
  logic                   cal_wr_set_q;
  logic [8:0]             cal_addr_q;
  logic [63:0]            cal_wdata_q;

  logic [1:0]             band_q;
  logic [1:0][15:0]       seq_q;
  logic [1:0][63:0]       a2_q;
  logic [1:0][63:0]       c_q;
  logic [1:0][63:0]       mean_q;

  // Beat decode
  logic        header_beat;
  logic        header_good;
  logic        in_cal;
  logic        in_pos;
  logic        in_frame;
  logic        last_expected;
  logic        hold;
  logic        accept;
  logic [8:0]  cal_index;
  logic [6:0]  pos_index;
  logic [8:0]  frame_index;

  assign header_beat   = !dropping && beat == '0;
  assign header_good   = in_data[7:0] == FORMAT_CODE && !in_last;
  assign in_cal        = !dropping && beat >= BEAT_CAL && beat < BEAT_POS;
  assign in_pos        = !dropping && beat >= BEAT_POS && beat < BEAT_FRAME;
  assign in_frame      = !dropping && beat >= BEAT_FRAME;
  assign last_expected = beat == BEAT_LAST;

  assign cal_index   = 9'(beat - BEAT_CAL);
  assign pos_index   = 7'(beat - BEAT_POS);
  assign frame_index = 9'(beat - BEAT_FRAME);

  // A good header waits for a free set. The first half of a position beat
  // holds the beat for the second POS write.
  assign hold     = in_valid && ((header_beat && header_good && !set_free)
                              || (in_pos && !pos_second));
  assign accept   = in_valid && !hold;
  assign waiting  = header_beat && header_good && !set_free;
  assign in_ready = !hold && clk_en;

  // Beat counter and tile state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat             <= '0;
      dropping         <= 1'b0;
      tile_set         <= 1'b0;
      take_pulse       <= 1'b0;
      commit_pulse     <= 1'b0;
      drop_pulse       <= 1'b0;
      drop_event_pulse <= 1'b0;
    end else begin
      take_pulse       <= 1'b0;
      commit_pulse     <= 1'b0;
      drop_pulse       <= 1'b0;
      drop_event_pulse <= 1'b0;
      if (accept) begin
        if (dropping) begin
          dropping <= !in_last;
        end else if (header_beat) begin
          if (header_good) begin
            take_pulse <= 1'b1;
            tile_set   <= set_idx;
            beat       <= BEAT_A2;
          end else begin
            drop_event_pulse <= 1'b1;
            dropping         <= !in_last;
          end
        end else if (in_last != last_expected) begin
          drop_pulse       <= 1'b1;
          drop_event_pulse <= 1'b1;
          dropping         <= !in_last;
          beat             <= '0;
        end else if (last_expected) begin
          commit_pulse <= 1'b1;
          beat         <= '0;
        end else begin
          beat <= beat + 11'd1;
        end
      end
    end
  end

  // Position beat halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_second <= 1'b0;
    end else if (in_valid && in_pos) begin
      pos_second <= !pos_second;
    end
  end

  // Frame sums
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      sums_next[p] = sums[p] + {{9{in_data[16*p+15]}}, in_data[16*p +: 16]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
    end else if (accept && header_beat) begin
      sums <= '0;
    end else if (accept && in_frame) begin
      sums <= sums_next;
    end
  end

  // Tile contexts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_q <= '0;
      seq_q  <= '0;
      a2_q   <= '0;
      c_q    <= '0;
      mean_q <= '0;
    end else if (accept) begin
      if (header_beat && header_good) begin
        band_q[set_idx] <= in_data[8];
        seq_q[set_idx]  <= in_data[31:16];
      end
      if (!dropping && beat == BEAT_A2) begin
        a2_q[tile_set] <= in_data;
      end
      if (!dropping && beat == BEAT_C) begin
        c_q[tile_set] <= in_data;
      end
      if (in_frame && last_expected && in_last) begin
        for (int p = 0; p < 4; p++) begin
          mean_q[tile_set][16*p +: 16] <= sums_next[p][24:9];
        end
      end
    end
  end

  // Memory write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_wr_en_q   <= 1'b0;
      ct_wr_set_q  <= 1'b0;
      ct_addr_q    <= '0;
      ct_wdata_q   <= '0;
      pos_wr_en_q  <= 1'b0;
      pos_addr_q   <= '0;
      pos_wdata_q  <= '0;
      cal_wr_en_q  <= 1'b0;
      cal_wr_set_q <= 1'b0;
      cal_addr_q   <= '0;
      cal_wdata_q  <= '0;
    end else begin
      ct_wr_en_q  <= accept && in_frame;
      pos_wr_en_q <= in_valid && in_pos;
      cal_wr_en_q <= accept && in_cal;
      if (accept && in_frame) begin
        ct_wr_set_q <= tile_set;
        ct_addr_q   <= frame_index;
        ct_wdata_q  <= in_data;
      end
      if (in_valid && in_pos) begin
        pos_addr_q  <= {tile_set, pos_index, pos_second};
        pos_wdata_q <= pos_second ? in_data[63:32] : in_data[31:0];
      end
      if (accept && in_cal) begin
        cal_wr_set_q <= tile_set;
        cal_addr_q   <= cal_index;
        cal_wdata_q  <= in_data;
      end
    end
  end

  // Outputs
  assign set_take   = take_pulse;
  assign set_commit = commit_pulse;
  assign set_drop   = drop_pulse;
  assign drop_event = drop_event_pulse;

  assign ct_wr_en   = ct_wr_en_q;
  assign ct_wr_set  = ct_wr_set_q;
  assign ct_addr    = ct_addr_q;
  assign ct_wdata   = ct_wdata_q;
  assign pos_wr_en  = pos_wr_en_q;
  assign pos_addr   = pos_addr_q;
  assign pos_wdata  = pos_wdata_q;
  assign cal_wr_en  = cal_wr_en_q;
  assign cal_wr_set = cal_wr_set_q;
  assign cal_addr   = cal_addr_q;
  assign cal_wdata  = cal_wdata_q;

  assign ctx_band = band_q;
  assign ctx_seq  = seq_q;
  assign ctx_a2   = a2_q;
  assign ctx_c    = c_q;
  assign ctx_mean = mean_q;

  // A take comes with a nonzero beat, a commit with the last frame write and
  // a set drop with the drop event, so these terms keep the clock on until
  // every pulse and write has been cleared.
  assign busy = beat != '0
             || dropping
             || drop_event_pulse
             || ct_wr_en_q
             || pos_wr_en_q
             || cal_wr_en_q;

endmodule
