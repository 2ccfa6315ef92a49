`timescale 1ns / 1ps

// Busy flag of the nonlinearity unit, which holds its clock gate open, against the samples in flight
module ifp_nonlin_idle_tb;

  localparam real HALF_PERIOD_NS = 4.1665;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          rs_valid = 1'b0;
  logic [15:0]   rs_data = '0;
  logic          rs_last = 1'b0;
  logic [1:0]    rs_pixel = '0;
  logic          rs_set = 1'b0;
  logic          nl_ready = 1'b0;
  logic [127:0]  ctx_a2 = '0;
  logic [127:0]  ctx_mean = '0;
  wire           rs_ready;
  wire           nl_valid;
  wire           busy;

  always #(HALF_PERIOD_NS) clk = !clk;

  ifp_nonlin dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .clk_en  (1'b1),
    .busy    (busy),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_data (rs_data),
    .rs_last (rs_last),
    .rs_pixel(rs_pixel),
    .rs_set  (rs_set),
    .ctx_a2  (ctx_a2),
    .ctx_mean(ctx_mean),
    .nl_valid(nl_valid),
    .nl_ready(nl_ready),
    .nl_data (),
    .nl_last (),
    .nl_pixel(),
    .nl_set  ()
  );

  // Samples in flight, and busy exactly while there are any
  int errors = 0;
  int in_flight = 0;
  int samples = 0;
  int idle_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (busy !== (in_flight != 0)) begin
        errors++;
        if (errors <= 10) $display("%.3f ns: busy %b with %0d samples in flight", $realtime, busy, in_flight);
      end
      if (in_flight == 0) idle_cycles++;
      in_flight += int'(rs_valid && rs_ready) - int'(nl_valid && nl_ready);
      samples += int'(rs_valid && rs_ready);
    end
  end

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Bursts with a stalling sink, then a drain
    for (int cycle = 0; cycle < 5000; cycle++) begin
      @(negedge clk);
      if (!rs_valid || rs_ready) begin
        rs_valid = (cycle % 200) < 120 && $urandom_range(0, 2) != 0;
        rs_data  = $urandom;
        rs_pixel = $urandom;
        rs_set   = $urandom;
      end
      nl_ready = (cycle % 200) >= 150 || $urandom_range(0, 1) != 0;
    end
    @(negedge clk);
    rs_valid = 1'b0;
    nl_ready = 1'b1;
    repeat (10) @(negedge clk);

    $display("nonlin-idle: %0d samples, %0d cycles with none in flight", samples, idle_cycles);
    if (errors == 0 && samples > 1000 && idle_cycles > 100 && !busy) begin
      $display("NONLIN-IDLE PASS");
    end else begin
      $display("NONLIN-IDLE FAIL: %0d errors", errors);
      $error("nonlin idle check failed");
    end
    $finish;
  end

endmodule
