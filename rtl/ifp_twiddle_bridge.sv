// Core half of the twiddle bridge and the select of the twiddle memory port.
// A request arrives from clk_fab as held address, data and direction with a
// toggle, and we take it only while the FFT is idle and the hold is seen in
// clk_core, or else answer with an error. The answer toggle is launched on the
// edge that loads the memory's read register, which then holds the read data.
module ifp_twiddle_bridge (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tw_hold,
  input  logic        fft_idle,

  input  logic        tw_req_toggle,
  input  logic [7:0]  tw_req_addr,
  input  logic [31:0] tw_req_wdata,
  input  logic        tw_req_write,
  output logic        tw_ack_toggle,
  output logic        tw_ack_error,

  input  logic        fft_rd_en,
  input  logic [7:0]  fft_addr,

  output logic        tw_men,
  output logic        tw_wen,
  output logic [7:0]  tw_addr,
  output logic [31:0] tw_wdata
);

  logic        request_toggle;
  logic        request_taken;
  logic        request_new;
  logic        window_open;
  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        refused;
  logic [1:0]  answer_pending;
  logic        request_clk;

  ifp_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (tw_req_toggle),
    .q    (request_toggle)
  );

  assign request_new = request_toggle != request_taken;

  // The FFT starts only after fft_idle has fallen and only while the hold is
  // seen low, so it cannot read in the cycle after a request was taken.
  assign window_open = fft_idle && tw_hold;

  // request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      access        <= 1'b0;
    end else begin
      request_taken <= request_toggle;
      access        <= request_new && window_open;
    end
  end

  ifp_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (request_new),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
      refused      <= 1'b0;
    end else begin
      access_write <= tw_req_write;
      access_addr  <= tw_req_addr;
      access_wdata <= tw_req_wdata;
      refused      <= !window_open;
    end
  end

  // answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_pending <= '0;
      tw_ack_toggle  <= 1'b0;
      tw_ack_error   <= 1'b0;
    end else begin
      answer_pending <= {answer_pending[0], request_new};
      if (answer_pending[1]) begin
        tw_ack_toggle <= !tw_ack_toggle;
        tw_ack_error  <= refused;
      end
    end
  end

  // memory port select
  assign tw_men   = access || fft_rd_en;
  assign tw_wen   = access && access_write;
  assign tw_addr  = access ? access_addr : fft_addr;
  assign tw_wdata = access_wdata;

endmodule
