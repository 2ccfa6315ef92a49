`timescale 1ns / 1ps

// Read registers of an FFT bank wrapper and a corner-turn wrapper under random traffic and resets
module ifp_sram_read_tb;

  localparam real HALF_PERIOD_NS = 4.1665;
  localparam int  FFT_WORDS = 256;
  localparam int  CT_WORDS = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_PERIOD_NS) clk = !clk;

  // FFT bank as in the core: port A reads, port B writes
  logic        fft_a_men = 1'b0;
  logic [7:0]  fft_a_addr = '0;
  wire  [31:0] fft_a_rdata;
  logic        fft_b_men = 1'b0;
  logic [7:0]  fft_b_addr = '0;
  logic [31:0] fft_b_wdata = '0;

  ifp_sram_2p_256x32 #(
    .READ_A(1'b1),
    .READ_B(1'b0)
  ) fft (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(1'b0),
    .a_men  (fft_a_men),
    .a_wen  (1'b0),
    .a_addr (fft_a_addr),
    .a_wdata('0),
    .a_rdata(fft_a_rdata),
    .b_men  (fft_b_men),
    .b_wen  (1'b1),
    .b_addr (fft_b_addr),
    .b_wdata(fft_b_wdata),
    .b_rdata()
  );

  // Corner-turn buffer, one port for writes and reads
  logic        ct_men = 1'b0;
  logic        ct_wen = 1'b0;
  logic [8:0]  ct_addr = '0;
  logic [63:0] ct_wdata = '0;
  wire  [63:0] ct_rdata;

  ifp_sram_1p_512x64 ct (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(1'b0),
    .men    (ct_men),
    .wen    (ct_wen),
    .addr   (ct_addr),
    .wdata  (ct_wdata),
    .rdata  (ct_rdata)
  );

  // Reference memories and read pipelines
  logic [31:0] fft_memory [FFT_WORDS];
  logic [63:0] ct_memory [CT_WORDS];

  bit          fft_read_taken = 1'b0;
  bit          fft_read_due = 1'b0;
  logic [31:0] fft_taken_word;
  logic [31:0] fft_expected = '0;
  bit          ct_read_taken = 1'b0;
  bit          ct_read_due = 1'b0;
  logic [63:0] ct_taken_word;
  logic [63:0] ct_expected = '0;

  int errors = 0;
  int fft_reads = 0;
  int ct_reads = 0;
  int ct_writes = 0;
  int fft_loads = 0;
  int ct_loads = 0;
  int resets = 0;

  task automatic error(input string what);
    errors++;
    if (errors <= 10) $display("%.3f ns: %s", $realtime, what);
  endtask

  // The macro takes a read at edge 1 and the register loads at edge 2. A
  // write on port B lands at its edge, so a read of the same word at that
  // edge is not checked.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_read_taken <= 1'b0;
      fft_read_due   <= 1'b0;
      fft_expected   <= '0;
      ct_read_taken  <= 1'b0;
      ct_read_due    <= 1'b0;
      ct_expected    <= '0;
    end else begin
      fft_read_taken <= fft_a_men;
      fft_read_due   <= fft_read_taken;
      if (fft_a_men) fft_taken_word <= (fft_b_men && fft_b_addr == fft_a_addr) ? 'x : fft_memory[fft_a_addr];
      if (fft_read_taken) fft_expected <= fft_taken_word;
      if (fft_b_men) fft_memory[fft_b_addr] <= fft_b_wdata;

      ct_read_taken <= ct_men && !ct_wen;
      ct_read_due   <= ct_read_taken;
      if (ct_men && !ct_wen) ct_taken_word <= ct_memory[ct_addr];
      if (ct_read_taken) ct_expected <= ct_taken_word;
      if (ct_men && ct_wen) ct_memory[ct_addr] <= ct_wdata;
    end
  end

  // Read data and its hold between reads, from reset on
  always @(negedge clk) begin
    if (rst_n) begin
      if (!$isunknown(fft_expected) && fft_a_rdata !== fft_expected)
        error($sformatf("FFT bank read data %08h, expected %08h", fft_a_rdata, fft_expected));
      if (ct_rdata !== ct_expected)
        error($sformatf("corner-turn read data %016h, expected %016h", ct_rdata, ct_expected));
    end
  end

  // A read register's clock must run only at the second edge after a read.
  // Reloading an unchanged macro output hides nothing from the data check
  // above, so the gated clock itself is watched.
  always @(posedge fft.g_read_a.u_read.load_clk) begin
    fft_loads++;
    if (rst_n && !fft_read_taken) error("FFT bank read register clocked without a read");
  end

  always @(posedge ct.u_read.load_clk) begin
    ct_loads++;
    if (rst_n && !ct_read_taken) error("corner-turn read register clocked without a read");
  end

  // Stimulus, changed at falling edges
  int cycles = 20000;
  int unsigned seed = 1;

  task automatic random_cycle();
    fft_a_men   = $urandom_range(0, 2) == 0;
    fft_a_addr  = $urandom_range(0, FFT_WORDS - 1);
    fft_b_men   = $urandom_range(0, 3) == 0;
    fft_b_addr  = $urandom_range(0, FFT_WORDS - 1);
    fft_b_wdata = $urandom;
    ct_men      = $urandom_range(0, 1) == 0;
    ct_wen      = $urandom_range(0, 1) == 0;
    ct_addr     = $urandom_range(0, CT_WORDS - 1);
    ct_wdata    = {$urandom, $urandom};
    if (fft_a_men) fft_reads++;
    if (ct_men && !ct_wen) ct_reads++;
    if (ct_men && ct_wen) ct_writes++;
  endtask

  task automatic idle_ports();
    fft_a_men = 1'b0;
    fft_b_men = 1'b0;
    ct_men    = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // fill both memories, so that every read has a known word
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < CT_WORDS; i++) begin
      @(negedge clk);
      fft_b_men   = i < FFT_WORDS;
      fft_b_addr  = i[7:0];
      fft_b_wdata = $urandom;
      ct_men      = 1'b1;
      ct_wen      = 1'b1;
      ct_addr     = i[8:0];
      ct_wdata    = {$urandom, $urandom};
    end
    @(negedge clk);
    idle_ports();

    // Random traffic. A reset now and then leaves the macro outputs holding
    // the last word read, which the registers must not take up again.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if ($urandom_range(0, 499) == 0) begin
        resets++;
        idle_ports();
        #(HALF_PERIOD_NS / 2.0) rst_n = 1'b0;
        repeat ($urandom_range(1, 4)) @(negedge clk);
        rst_n = 1'b1;
        repeat ($urandom_range(0, 20)) @(negedge clk);
      end else if ($urandom_range(0, 9) == 0) begin
        idle_ports();
      end else begin
        random_cycle();
      end
    end
    @(negedge clk);
    idle_ports();
    repeat (4) @(negedge clk);

    $display("sram-read: %0d cycles, %0d resets, FFT bank %0d reads and %0d loads, corner-turn %0d reads, %0d writes and %0d loads",
             cycles, resets, fft_reads, fft_loads, ct_reads, ct_writes, ct_loads);
    if (errors == 0 && resets > 10 && fft_reads > cycles / 4 && ct_writes > cycles / 8 && fft_loads > 0 && ct_loads > 0) begin
      $display("SRAM-READ PASS");
    end else begin
      $display("SRAM-READ FAIL: %0d errors", errors);
      $error("sram read check failed");
    end
    $finish;
  end

endmodule
