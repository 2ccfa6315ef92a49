// Polyphase resampler. For each pixel of a ready set we stream the corner-turn
// words 0 to 511 and the positions through two small FIFOs, and slide a window
// of TAPS samples forward until it starts at the position's index, so that each
// word is read once. The window and the phase's coefficients then go down a
// multiply, sum and saturate pipeline that stalls as a whole on rs_ready.
module ifp_resampler #(
  parameter int TAPS = 6
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clk_en,
  output logic          busy,
  output logic          parked,

  input  logic          set_idx,
  input  logic          set_ready,
  output logic          set_start,

  output logic          ct_rd_en,
  output logic          ct_rd_set,
  output logic [8:0]    ct_addr,
  input  logic [63:0]   ct0_rdata,
  input  logic [63:0]   ct1_rdata,

  output logic          pos_rd_en,
  output logic [8:0]    pos_addr,
  input  logic [31:0]   pos_rdata,

  output logic          rs_valid,
  input  logic          rs_ready,
  output logic [15:0]   rs_data,
  output logic          rs_last,
  output logic [1:0]    rs_pixel,
  output logic          rs_set
);

  localparam int OFFSET        = (TAPS - 1) / 2;
  localparam int DEPTH         = 4;
  // Every coefficient lies within +-2^14, so a product fits in 30 bits, and
  // the magnitudes of a phase add up to less than 2^15, so the rounded sum
  // fits in 31. The table's generator checks both bounds.
  localparam int PRODUCT_WIDTH = 30;
  localparam int SUM_WIDTH     = 31;

  // Window base bounds. A shift brings in sample base - OFFSET + TAPS, which
  // is below x[0] before BASE_FIRST_X0 and above x[511] after BASE_LAST_X.
  localparam logic signed [9:0] BASE_START    = 10'(-TAPS);
  localparam logic signed [9:0] BASE_FIRST_X0 = 10'(OFFSET - TAPS);
  localparam logic signed [9:0] BASE_LAST_X   = 10'(511 + OFFSET - TAPS);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  state_t      state;
  logic        tile_set;
  logic [1:0]  pixel;

  // Read requests and their two cycles in flight
  logic        ct_request;
  logic        ct_flight;
  logic        ct_arrive;
  logic [8:0]  ct_addr_q;
  logic [9:0]  ct_next;
  logic [2:0]  ct_claimed;
  logic        pos_request;
  logic        pos_flight;
  logic        pos_arrive;
  logic [8:0]  pos_addr_q;
  logic [8:0]  pos_next;
  logic [2:0]  pos_claimed;

  // Sample and position FIFOs
  logic [DEPTH-1:0][15:0]  sample_fifo;
  logic [1:0]              sample_head;
  logic [1:0]              sample_tail;
  logic [2:0]              sample_count;
  logic [DEPTH-1:0][27:0]  pos_fifo;
  logic [1:0]              pos_head;
  logic [1:0]              pos_tail;
  logic [2:0]              pos_count;

  // Window
  logic signed [9:0]       base;
  logic [8:0]              k;
  logic [TAPS-1:0][15:0]   window;

  // Multiply-add pipeline
  logic                               advance;
  logic                               mul_valid;
  logic [TAPS-1:0][15:0]              mul_samples;
  logic [4:0]                         mul_phase;
  logic                               mul_last;
  logic [1:0]                         mul_pixel;
  logic                               mul_set;
  logic                               product_valid;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] products;
  logic                               product_last;
  logic [1:0]                         product_pixel;
  logic                               product_set;
  logic                               sum_valid;
  logic [SUM_WIDTH-15:0]              sum;
  logic                               sum_last;
  logic [1:0]                         sum_pixel;
  logic                               sum_set;
  logic                               out_valid;
  logic [15:0]                        out_data;
  logic                               out_last;
  logic [1:0]                         out_pixel;
  logic                               out_set;

  // Set and pixel sequence
  logic start;
  logic drained;
  logic last_emit;

  assign start     = state == IDLE && set_ready;
  assign set_start = start && clk_en;
  assign drained   = !ct_request && !ct_flight && !ct_arrive
                  && !pos_request && !pos_flight && !pos_arrive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      tile_set <= 1'b0;
      pixel    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state    <= RUN;
            tile_set <= set_idx;
            pixel    <= '0;
          end
        end
        RUN: begin
          if (last_emit) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (drained) begin
            state <= pixel == 2'd3 ? IDLE : RUN;
            pixel <= pixel + 2'd1;
          end
        end
      endcase
    end
  end

  // Align decision
  logic [27:0]           pos_word;
  logic [15:2]           position;
  logic [8:0]            index;
  logic signed [9:0]     target;
  logic [4:0]            phase;
  logic                  have_position;
  logic                  behind;
  logic                  shift_from_fifo;
  logic                  shift_ready;
  logic                  shift;
  logic                  emit;
  logic                  sample_pop;
  logic                  pos_pop;
  logic [15:0]           shift_in;
  logic [TAPS-1:0][15:0] window_next;

  assign pos_word      = pos_fifo[pos_head];
  assign position      = k[0] ? pos_word[27:14] : pos_word[13:0];
  assign index         = position[15:7];
  assign target        = {1'b0, index};
  assign phase         = position[6:2];
  assign have_position = state == RUN && pos_count != '0;
  assign behind        = base < target;

  // Below x[0] the first sample enters without leaving the FIFO, and above
  // x[511] the newest window sample is repeated, which clamps both ends.
  assign shift_from_fifo = base >= BASE_FIRST_X0 && base <= BASE_LAST_X;
  assign shift_ready     = base > BASE_LAST_X || sample_count != '0;
  assign shift_in        = base > BASE_LAST_X ? window[TAPS-1] : sample_fifo[sample_head];

  assign shift      = advance && have_position && behind && shift_ready;
  assign emit       = advance && have_position && (!behind || (shift && base + 10'sd1 == target));
  assign last_emit  = emit && k == 9'd511;
  assign sample_pop = shift && shift_from_fifo;
  assign pos_pop    = emit && k[0];

  always_comb begin
    window_next = window;
    if (shift) begin
      window_next = {shift_in, window[TAPS-1:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base   <= BASE_START;
      k      <= '0;
      window <= '0;
    end else if (state == DRAIN) begin
      base <= BASE_START;
      k    <= '0;
    end else begin
      window <= window_next;
      if (shift) begin
        base <= base + 10'sd1;
      end
      if (emit) begin
        k <= k + 9'd1;
      end
    end
  end

  // Corner-turn reads
  logic ct_issue;

  assign ct_issue = state == RUN && !ct_next[9] && (ct_claimed != 3'(DEPTH) || sample_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_request <= 1'b0;
      ct_flight  <= 1'b0;
      ct_arrive  <= 1'b0;
      ct_addr_q  <= '0;
      ct_next    <= '0;
      ct_claimed <= '0;
    end else begin
      ct_request <= ct_issue;
      ct_flight  <= ct_request;
      ct_arrive  <= ct_flight;
      if (ct_issue) begin
        ct_addr_q <= ct_next[8:0];
      end
      if (state == DRAIN) begin
        ct_next    <= '0;
        ct_claimed <= '0;
      end else begin
        ct_next    <= ct_next + 10'(ct_issue);
        ct_claimed <= ct_claimed + 3'(ct_issue) - 3'(sample_pop);
      end
    end
  end

  // Sample FIFO, the pixel's field of the arriving word
  logic [63:0] ct_word;

  assign ct_word = tile_set ? ct1_rdata : ct0_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_fifo  <= '0;
      sample_head  <= '0;
      sample_tail  <= '0;
      sample_count <= '0;
    end else if (state == DRAIN) begin
      sample_head  <= '0;
      sample_tail  <= '0;
      sample_count <= '0;
    end else begin
      if (ct_arrive) begin
        sample_fifo[sample_tail] <= ct_word[16*pixel +: 16];
        sample_tail              <= sample_tail + 2'd1;
      end
      if (sample_pop) begin
        sample_head <= sample_head + 2'd1;
      end
      sample_count <= sample_count + 3'(ct_arrive) - 3'(sample_pop);
    end
  end

  // Position reads, two positions a word
  logic pos_issue;

  assign pos_issue = state == RUN && !pos_next[8] && pos_claimed != 3'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_request <= 1'b0;
      pos_flight  <= 1'b0;
      pos_arrive  <= 1'b0;
      pos_addr_q  <= '0;
      pos_next    <= '0;
      pos_claimed <= '0;
    end else begin
      pos_request <= pos_issue;
      pos_flight  <= pos_request;
      pos_arrive  <= pos_flight;
      if (pos_issue) begin
        pos_addr_q <= {tile_set, pos_next[7:0]};
      end
      if (state == DRAIN) begin
        pos_next    <= '0;
        pos_claimed <= '0;
      end else begin
        pos_next    <= pos_next + 9'(pos_issue);
        pos_claimed <= pos_claimed + 3'(pos_issue) - 3'(pos_pop);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_fifo  <= '0;
      pos_head  <= '0;
      pos_tail  <= '0;
      pos_count <= '0;
    end else if (state == DRAIN) begin
      pos_head  <= '0;
      pos_tail  <= '0;
      pos_count <= '0;
    end else begin
      if (pos_arrive) begin
        pos_fifo[pos_tail] <= {pos_rdata[31:18], pos_rdata[15:2]};
        pos_tail           <= pos_tail + 2'd1;
      end
      if (pos_pop) begin
        pos_head <= pos_head + 2'd1;
      end
      pos_count <= pos_count + 3'(pos_arrive) - 3'(pos_pop);
    end
  end

  // Multiply-add pipeline
  assign advance = !out_valid || rs_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid   <= 1'b0;
      mul_samples <= '0;
      mul_phase   <= '0;
      mul_last    <= 1'b0;
      mul_pixel   <= '0;
      mul_set     <= 1'b0;
    end else if (advance) begin
      mul_valid <= emit;
      if (emit) begin
        mul_samples <= window_next;
        mul_phase   <= phase;
        mul_last    <= k == 9'd511;
        mul_pixel   <= pixel;
        mul_set     <= tile_set;
      end
    end
  end

  logic [TAPS-1:0][15:0]              mul_coeffs;
  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] products_next;

  // We register the phase, not its coefficients, so the table sits ahead of
  // the multiply. That saves 16 registers a tap, and the stage has time to spare.
  ifp_resampler_coeffs #(
    .TAPS(TAPS)
  ) u_coeffs (
    .phase       (mul_phase),
    .coefficients(mul_coeffs)
  );

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic signed [15:0]              sample;
    logic signed [15:0]              coefficient;
    logic signed [PRODUCT_WIDTH-1:0] product;

    assign sample      = mul_samples[t];
    assign coefficient = mul_coeffs[t];
    assign product     = sample * coefficient;

    assign products_next[t] = product;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      products      <= '0;
      product_last  <= 1'b0;
      product_pixel <= '0;
      product_set   <= 1'b0;
    end else if (advance) begin
      product_valid <= mul_valid;
      if (mul_valid) begin
        products      <= products_next;
        product_last  <= mul_last;
        product_pixel <= mul_pixel;
        product_set   <= mul_set;
      end
    end
  end

  // Sum with the rounding constant, keeping the bits above 2^14
  logic signed [SUM_WIDTH-1:0] sum_next;

  always_comb begin
    sum_next = SUM_WIDTH'(8192);
    for (int t = 0; t < TAPS; t++) begin
      sum_next = sum_next + {{(SUM_WIDTH - PRODUCT_WIDTH){products[t][PRODUCT_WIDTH-1]}}, products[t]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum       <= '0;
      sum_last  <= 1'b0;
      sum_pixel <= '0;
      sum_set   <= 1'b0;
    end else if (advance) begin
      sum_valid <= product_valid;
      if (product_valid) begin
        sum       <= sum_next[SUM_WIDTH-1:14];
        sum_last  <= product_last;
        sum_pixel <= product_pixel;
        sum_set   <= product_set;
      end
    end
  end

  // Saturate to 16 bits
  logic        sum_fits;
  logic [15:0] saturated;

  assign sum_fits  = sum[SUM_WIDTH-15:15] == '0 || sum[SUM_WIDTH-15:15] == '1;
  assign saturated = sum_fits ? sum[15:0] : {sum[SUM_WIDTH-15], {15{!sum[SUM_WIDTH-15]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      out_last  <= 1'b0;
      out_pixel <= '0;
      out_set   <= 1'b0;
    end else if (advance) begin
      out_valid <= sum_valid;
      if (sum_valid) begin
        out_data  <= saturated;
        out_last  <= sum_last;
        out_pixel <= sum_pixel;
        out_set   <= sum_set;
      end
    end
  end

  // Outputs
  assign ct_rd_en  = ct_request;
  assign ct_rd_set = tile_set;
  assign ct_addr   = ct_addr_q;
  assign pos_rd_en = pos_request;
  assign pos_addr  = pos_addr_q;

  assign rs_valid = out_valid;
  assign rs_data  = out_data;
  assign rs_last  = out_last;
  assign rs_pixel = out_pixel;
  assign rs_set   = out_set;

  assign busy = state != IDLE
             || mul_valid
             || product_valid
             || sum_valid
             || out_valid;

  // Stalled on rs_ready with both FIFOs claimed full and no read in flight.
  // Nothing changes on the next edge, so the gate may close until rs_ready
  // rises.
  assign parked = state == RUN
               && out_valid && !rs_ready
               && !ct_issue && !ct_request && !ct_flight && !ct_arrive
               && !pos_issue && !pos_request && !pos_flight && !pos_arrive;

endmodule
