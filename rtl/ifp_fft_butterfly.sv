// Radix-2 butterfly datapath of the FFT.
// We select the two operands from the read registers by bank, form their sum
// and difference, multiply the difference by the twiddle with the four real
// products in one stage and their sums in the next, and round both results by
// the pass exponent. The results leave unregistered, three cycles after the
// read data, for the bank write registers.
module ifp_fft_butterfly (
  input  logic         clk,
  input  logic [127:0] bank_rdata,
  input  logic [3:0]   top_select,
  input  logic [3:0]   bottom_select,
  input  logic [31:0]  twiddle,
  input  logic         shift,
  output logic [31:0]  top_result,
  output logic [31:0]  bottom_result
);

  function automatic logic [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -20'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // Operand select, one-hot by bank
  logic [31:0] top_word;
  logic [31:0] bottom_word;

  always_comb begin
    top_word    = '0;
    bottom_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      top_word    = top_word    | (bank_rdata[32*bank +: 32] & {32{top_select[bank]}});
      bottom_word = bottom_word | (bank_rdata[32*bank +: 32] & {32{bottom_select[bank]}});
    end
  end

  // Sum and difference
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;

  always_ff @(posedge clk) begin
    sum_re  <= 17'(signed'(top_word[15:0]))  + 17'(signed'(bottom_word[15:0]));
    sum_im  <= 17'(signed'(top_word[31:16])) + 17'(signed'(bottom_word[31:16]));
    diff_re <= 17'(signed'(top_word[15:0]))  - 17'(signed'(bottom_word[15:0]));
    diff_im <= 17'(signed'(top_word[31:16])) - 17'(signed'(bottom_word[31:16]));
    w_re    <= twiddle[15:0];
    w_im    <= twiddle[31:16];
  end

  // Products
  logic signed [32:0] prod_rr;
  logic signed [32:0] prod_ii;
  logic signed [32:0] prod_ri;
  logic signed [32:0] prod_ir;
  logic signed [16:0] sum_re_d;
  logic signed [16:0] sum_im_d;

  always_ff @(posedge clk) begin
    prod_rr  <= diff_re * w_re;
    prod_ii  <= diff_im * w_im;
    prod_ri  <= diff_re * w_im;
    prod_ir  <= diff_im * w_re;
    sum_re_d <= sum_re;
    sum_im_d <= sum_im;
  end

  // Sums of products with the rounding constant, and the scaled sum
  logic signed [33:0] round_bias;
  logic signed [19:0] acc_re;
  logic signed [19:0] acc_im;
  logic signed [15:0] half_re;
  logic signed [15:0] half_im;

  assign round_bias = shift ? 34'sd16384 : 34'sd8192;

  // For the sum, ((S << 14) + 2^(13+e)) >>> (14+e) reduces to (S + e) >>> e
  // for e = 0 and 1. It needs no saturation, because e = 0 only when both
  // operands lie within -8192 to 8191, and e = 1 halves a 17-bit sum.
  assign half_re = 16'((sum_re_d + signed'(17'(shift))) >>> shift);
  assign half_im = 16'((sum_im_d + signed'(17'(shift))) >>> shift);

  always_ff @(posedge clk) begin
    acc_re     <= 20'((34'(prod_rr) - 34'(prod_ii) + round_bias) >>> 14);
    acc_im     <= 20'((34'(prod_ri) + 34'(prod_ir) + round_bias) >>> 14);
    top_result <= {half_im, half_re};
  end

  // Final shift and saturation
  logic signed [19:0] scaled_re;
  logic signed [19:0] scaled_im;

  assign scaled_re     = acc_re >>> shift;
  assign scaled_im     = acc_im >>> shift;
  assign bottom_result = {sat16(scaled_im), sat16(scaled_re)};

endmodule
