// The spectral stage resamples each pixel's spectrum onto its wavenumber axis and
// calibrates it, stepping u = (k0 + j) * c over bins j = 0 to 127 and reading X[k] and
// X[k+1] through the FFT unload port. Each bin is interpolated, shifted by the FFT
// exponent, offset and multiplied by its complex gain, with the real and imaginary parts
// taking turns through one datapath. Memory reads cannot be stalled, so we issue a bin
// only when the output queue has room for every bin in flight.
module ifp_spectral (
  input  logic         clk,
  input  logic         rst_n,
  // Nothing here is taken from another unit by handshake, so the enable goes unused.
  input  logic         clk_en,
  output logic         busy,

  input  logic         ul_valid,
  input  logic         ul_set,
  input  logic [1:0]   ul_pixel,
  input  logic [3:0]   ul_exp,
  output logic         ul_rd_en,
  output logic [8:0]   ul_bin,
  input  logic [31:0]  ul_rdata,
  output logic         ul_release,

  input  logic [1:0]   ctx_band,
  input  logic [31:0]  ctx_seq,
  input  logic [127:0] ctx_c,
  input  logic [8:0]   k0_band0,
  input  logic [8:0]   k0_band1,

  output logic         cal_rd_en,
  output logic         cal_rd_set,
  output logic [8:0]   cal_addr,
  input  logic [63:0]  cal0_rdata,
  input  logic [63:0]  cal1_rdata,

  output logic         release_valid,
  output logic         release_set,

  output logic         so_valid,
  input  logic         so_ready,
  output logic [31:0]  so_data,
  output logic [7:0]   so_user,
  output logic         so_last
);

  // A bin reaches the queue 11 cycles after its first read. Six entries let a bin issue
  // every other cycle while the stream takes every beat.
  localparam int QUEUE_DEPTH = 6;
  localparam int LAST_STAGE = 10;
  localparam logic signed [42:0] ROUNDING = 43'sd1 <<< 22;

  logic         scaling;
  logic         issuing;
  logic         start;
  logic         issue;
  logic         second_read;
  logic [6:0]   bin_count;
  logic [6:0]   cal_bin;
  logic         bin_done;

  logic         pixel_set;
  logic [1:0]   pixel_index;
  logic [3:0]   pixel_exponent;
  logic         pixel_band;
  logic [3:0]   pixel_sequence;
  logic [15:0]  factor;
  logic [8:0]   start_bin;
  logic [25:0]  position;
  logic [25:0]  position_addend;
  logic [25:0]  position_base;

  logic [10:0]  raw_bin;
  logic         beyond_end;
  logic [8:0]   first_bin;
  logic [6:0]   fraction;

  logic [2:0]   pending;
  logic         pop;
  logic         room;

  logic [LAST_STAGE:0] stage_live;
  logic [LAST_STAGE:0] stage_final;
  logic [6:0]   issue_fraction;
  logic [6:0]   hold_fraction;
  logic [6:0]   use_fraction;

  logic [31:0]  word_first;
  logic [31:0]  word_low;
  logic [31:0]  word_high;

  logic               imaginary_slope;
  logic signed [15:0] low_part;
  logic signed [15:0] high_part;
  logic signed [16:0] step;
  logic signed [23:0] slope;
  logic signed [15:0] base;

  logic signed [15:0] interpolated;
  logic signed [24:0] value;

  logic               imaginary_offset;
  logic [63:0]        calibration;
  logic signed [15:0] offset;
  logic signed [25:0] corrected;
  logic [31:0]        gain;

  logic               imaginary_product;
  logic signed [15:0] gain_a;
  logic signed [15:0] gain_b;
  logic signed [41:0] product_a;
  logic signed [41:0] product_b;
  logic signed [42:0] total_a;
  logic signed [42:0] total_b;
  logic [15:0]        result_re;
  logic [15:0]        result_im;

  logic [31:0]  queue_data [QUEUE_DEPTH];
  logic         queue_last [QUEUE_DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   queued;
  logic         push;

  // Pixel start and bin issue
  assign pop = so_valid && so_ready;
  assign room = pending != 3'(QUEUE_DEPTH) || pop;
  assign start = !scaling && !issuing && ul_valid && pending == 3'd0;
  assign issue = issuing && !second_read && room;
  assign bin_done = second_read && bin_count == 7'd127;
  assign busy = scaling || issuing || pending != 3'd0;

  // Bin index and fraction, clamped
  assign raw_bin = position[25:15];
  assign beyond_end = raw_bin > 11'd510;
  assign first_bin = beyond_end ? 9'd510 : raw_bin[8:0];
  assign fraction = beyond_end ? 7'd127 : position[14:8];

  // k0 * c is formed by shift and add over the nine bits of k0, and each bin adds c.
  assign position_base = scaling ? {position[24:0], 1'b0} : position;
  assign position_addend = scaling && !start_bin[8] ? 26'd0 : {10'd0, factor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaling <= 1'b0;
      issuing <= 1'b0;
      second_read <= 1'b0;
      bin_count <= '0;
      pixel_set <= 1'b0;
    end else begin
      second_read <= issue;
      if (start) begin
        scaling <= 1'b1;
        pixel_set <= ul_set;
      end
      if (scaling) begin
        bin_count <= bin_count + 7'd1;
        if (bin_count == 7'd8) begin
          scaling <= 1'b0;
          issuing <= 1'b1;
          bin_count <= '0;
        end
      end
      if (second_read) begin
        bin_count <= bin_count + 7'd1;
      end
      if (bin_done) begin
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pixel_index <= ul_pixel;
      pixel_exponent <= ul_exp;
      pixel_band <= ctx_band[ul_set];
      pixel_sequence <= ctx_seq[{ul_set, 4'd0} +: 4];
      factor <= ctx_c[{ul_set, ul_pixel, 4'd0} +: 16];
      start_bin <= ctx_band[ul_set] ? k0_band1 : k0_band0;
      position <= '0;
    end else if (scaling || second_read) begin
      position <= position_base + position_addend;
    end
    if (scaling) begin
      start_bin <= {start_bin[7:0], 1'b0};
    end
  end

  // Memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_rd_en <= 1'b0;
      cal_rd_en <= 1'b0;
      cal_bin <= '0;
    end else begin
      ul_rd_en <= issue || second_read;
      cal_rd_en <= stage_live[3];
      if (cal_rd_en) begin
        cal_bin <= cal_bin + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ul_bin <= first_bin;
    end else if (second_read) begin
      ul_bin <= ul_bin + 9'd1;
    end
  end

  assign cal_addr = {pixel_index, cal_bin};
  assign cal_rd_set = pixel_set;
  assign release_set = pixel_set;

  // Bins issued and not yet taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (issue && !pop) begin
      pending <= pending + 3'd1;
    end else if (pop && !issue) begin
      pending <= pending - 3'd1;
    end
  end

  // Stage tags. stage_live[i] is high i cycles after the first read of a bin. The pair is
  // released while the last word of the pixel is on ul_rdata, and the set while the last
  // calibration word of the tile is on its read port, so neither memory is read after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_live <= '0;
      stage_final <= '0;
      ul_release <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      stage_live <= {stage_live[LAST_STAGE-1:0], issue};
      stage_final <= {stage_final[LAST_STAGE-1:0], issue && bin_count == 7'd127};
      ul_release <= stage_live[2] && stage_final[2];
      release_valid <= stage_live[5] && stage_final[5] && pixel_index == 2'd3;
    end
  end

  // Fraction pipeline
  always_ff @(posedge clk) begin
    if (issue) begin
      issue_fraction <= fraction;
    end
    if (stage_live[1]) begin
      hold_fraction <= issue_fraction;
    end
    if (stage_live[3]) begin
      use_fraction <= hold_fraction;
    end
  end

  // Read words X[k] and X[k+1]
  always_ff @(posedge clk) begin
    if (stage_live[2]) begin
      word_first <= ul_rdata;
    end
    if (stage_live[3]) begin
      word_low <= word_first;
      word_high <= ul_rdata;
    end
  end

  // Interpolation, real part first
  assign imaginary_slope = stage_live[5];
  assign low_part = imaginary_slope ? word_low[31:16] : word_low[15:0];
  assign high_part = imaginary_slope ? word_high[31:16] : word_high[15:0];
  assign step = high_part - low_part;

  always_ff @(posedge clk) begin
    slope <= step * $signed({1'b0, use_fraction}) + 24'sd64;
    base <= low_part;
  end

  // Exponent. The interpolated value lies between X[k] and X[k+1], so 16 bits hold it.
  assign interpolated = base + 16'(slope >>> 7);

  always_ff @(posedge clk) begin
    value <= 25'(interpolated) <<< pixel_exponent;
  end

  // Offset
  assign imaginary_offset = stage_live[7];
  assign calibration = pixel_set ? cal1_rdata : cal0_rdata;
  assign offset = imaginary_offset ? calibration[31:16] : calibration[15:0];

  always_ff @(posedge clk) begin
    corrected <= value - (26'(offset) <<< 8);
    if (stage_live[6]) begin
      gain <= calibration[63:32];
    end
  end

  // Gain. The real part of the difference meets both gain parts first, then the imaginary
  // part, and the two products of each output part are summed across the two cycles. The
  // rounding constant is loaded with the first product.
  assign imaginary_product = stage_live[8];
  assign gain_a = imaginary_product ? gain[31:16] : gain[15:0];
  assign gain_b = imaginary_product ? gain[15:0] : gain[31:16];

  always_ff @(posedge clk) begin
    product_a <= corrected * gain_a;
    product_b <= corrected * gain_b;
    if (stage_live[9]) begin
      total_a <= total_a - product_a;
      total_b <= total_b + product_b;
    end else begin
      total_a <= ROUNDING + product_a;
      total_b <= ROUNDING + product_b;
    end
  end

  // Rounding and saturation
  function automatic logic [15:0] limit(input logic signed [19:0] wide);
    if (wide > 20'sd32767) begin
      return 16'h7fff;
    end
    if (wide < -20'sd32768) begin
      return 16'h8000;
    end
    return wide[15:0];
  endfunction

  assign result_re = limit(total_a[42:23]);
  assign result_im = limit(total_b[42:23]);

  // Output queue
  assign push = stage_live[LAST_STAGE];

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[write_pointer] <= {result_im, result_re};
      queue_last[write_pointer] <= stage_final[LAST_STAGE];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 3'(QUEUE_DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 3'(QUEUE_DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      if (push && !pop) begin
        queued <= queued + 3'd1;
      end else if (pop && !push) begin
        queued <= queued - 3'd1;
      end
    end
  end

  assign so_valid = queued != 3'd0;

  // Pointers never reach 6 or 7, which read entry 0.
  always_comb begin
    case (read_pointer)
      3'd1: so_data = queue_data[1];
      3'd2: so_data = queue_data[2];
      3'd3: so_data = queue_data[3];
      3'd4: so_data = queue_data[4];
      3'd5: so_data = queue_data[5];
      default: so_data = queue_data[0];
    endcase
  end

  always_comb begin
    case (read_pointer)
      3'd1: so_last = queue_last[1];
      3'd2: so_last = queue_last[2];
      3'd3: so_last = queue_last[3];
      3'd4: so_last = queue_last[4];
      3'd5: so_last = queue_last[5];
      default: so_last = queue_last[0];
    endcase
  end

  // The abort flag is only ever set on the fabric side.
  assign so_user = {pixel_sequence, 1'b0, pixel_band, pixel_index};

endmodule
