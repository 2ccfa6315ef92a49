// We correct each resampled sample for the detector's quadratic nonlinearity, scaled by
// the pixel mean, with a2 and the mean taken from the tile context of the sample's set and
// pixel. The four stages are the difference and sum, the first product, the second
// product and the saturated result. They advance together, so a stalled FFT holds the
// whole pipeline and no sample is lost.
module ifp_nonlin (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_en,
  output logic         busy,
  output logic         parked,

  input  logic         rs_valid,
  output logic         rs_ready,
  input  logic [15:0]  rs_data,
  input  logic         rs_last,
  input  logic [1:0]   rs_pixel,
  input  logic         rs_set,

  input  logic [127:0] ctx_a2,
  input  logic [127:0] ctx_mean,

  output logic         nl_valid,
  input  logic         nl_ready,
  output logic [15:0]  nl_data,
  output logic         nl_last,
  output logic [1:0]   nl_pixel,
  output logic         nl_set
);

  logic advance;

  logic signed [15:0] sample;
  logic signed [15:0] mean;
  logic signed [15:0] coefficient;
  logic signed [16:0] difference;
  logic signed [16:0] sum;

  logic               stage1_valid;
  logic signed [16:0] stage1_difference;
  logic signed [16:0] stage1_sum;
  logic signed [15:0] stage1_coefficient;
  logic               stage1_last;
  logic [1:0]         stage1_pixel;
  logic               stage1_set;

  logic signed [33:0] quadratic;

  logic               stage2_valid;
  logic signed [16:0] stage2_difference;
  logic signed [18:0] stage2_quotient;
  logic signed [15:0] stage2_coefficient;
  logic               stage2_last;
  logic [1:0]         stage2_pixel;
  logic               stage2_set;

  logic signed [34:0] scaled;

  logic               stage3_valid;
  logic signed [16:0] stage3_difference;
  logic signed [19:0] stage3_correction;
  logic               stage3_last;
  logic [1:0]         stage3_pixel;
  logic               stage3_set;

  logic signed [20:0] corrected;
  logic [15:0]        limited;

  // Handshake
  assign advance = !nl_valid || nl_ready;
  assign rs_ready = clk_en && advance;
  assign busy = stage1_valid || stage2_valid || stage3_valid || nl_valid;
  assign parked = !advance;

  // Context select
  assign sample = rs_data;
  assign mean = ctx_mean[{rs_set, rs_pixel, 4'd0} +: 16];
  assign coefficient = ctx_a2[{rs_set, rs_pixel, 4'd0} +: 16];

  // Difference and sum
  assign difference = sample - mean;
  assign sum = sample + mean;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_difference <= difference;
      stage1_sum <= sum;
      stage1_coefficient <= coefficient;
      stage1_last <= rs_last;
      stage1_pixel <= rs_pixel;
      stage1_set <= rs_set;
    end
  end

  // First product
  assign quadratic = stage1_difference * stage1_sum;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage2_difference <= stage1_difference;
      stage2_quotient <= quadratic[33:15];
      stage2_coefficient <= stage1_coefficient;
      stage2_last <= stage1_last;
      stage2_pixel <= stage1_pixel;
      stage2_set <= stage1_set;
    end
  end

  // Second product
  assign scaled = stage2_coefficient * stage2_quotient;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage3_difference <= stage2_difference;
      stage3_correction <= scaled[34:15];
      stage3_last <= stage2_last;
      stage3_pixel <= stage2_pixel;
      stage3_set <= stage2_set;
    end
  end

  // Correction and saturation
  assign corrected = 21'(stage3_difference) - 21'(stage3_correction);

  always_comb begin
    if (corrected > 21'sd32767) begin
      limited = 16'h7fff;
    end else if (corrected < -21'sd32768) begin
      limited = 16'h8000;
    end else begin
      limited = corrected[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      nl_data <= limited;
      nl_last <= stage3_last;
      nl_pixel <= stage3_pixel;
      nl_set <= stage3_set;
    end
  end

  // Stage valid flags. The clock only runs while clk_en is high, so an offered sample is
  // taken whenever the pipeline advances.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      nl_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= rs_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      nl_valid <= stage3_valid;
    end
  end

endmodule
