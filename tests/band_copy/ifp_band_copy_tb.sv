`timescale 1ns / 1ps

// BAND_START copy that the register file sends to the core, under random writes and core resets
module ifp_band_copy_tb;

  localparam real FAB_HALF_NS = 5.0;
  localparam logic [15:0] REG_BAND_START = 16'h001C;

  // The core takes a copy within three clk_half periods, and a clock switch
  // can stop clk_core for 10 clk_ref periods on top, so a copy must stay put
  // for 133.3 ns, or 14 clk_fab cycles.
  localparam int HOLD_CYCLES = 14;

  // The latest write must be sent within a hold and a few cycles more, not
  // counting cycles with the core held in reset
  localparam int SEND_CYCLES = 40;

  logic        clk_fab = 1'b0;
  logic        rst_n = 1'b0;
  logic        core_hold = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [8:0]  k0_band0;
  wire  [8:0]  k0_band1;
  wire         k0_toggle;

  always #(FAB_HALF_NS) clk_fab = !clk_fab;

  ifp_ahb_regs dut (
    .scan_en      (1'b0),
    .clk_fab      (clk_fab),
    .rst_fab_pin_n(rst_n),
    .fab_rst_n    (rst_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .irq          (),
    .core_hold    (core_hold),
    .run          (),
    .rate_low     (),
    .tw_hold      (),
    .k0_band0     (k0_band0),
    .k0_band1     (k0_band1),
    .k0_toggle    (k0_toggle),
    .fft_idle     (1'b0),
    .rate_is_low  (1'b0),
    .drop_toggle  (1'b0),
    .tile_toggle  (1'b0),
    .tw_req_toggle(),
    .tw_req_addr  (),
    .tw_req_wdata (),
    .tw_req_write (),
    .tw_ack_toggle(1'b0),
    .tw_ack_rdata ('0),
    .tw_ack_error (1'b0)
  );

  // Copy checks on clk_fab
  int          errors = 0;
  int          flips = 0;
  int          quiet = 0;
  int          since_flip = 0;
  int          since_write = -1;
  logic [17:0] written = '0;
  logic        last_toggle = 1'b0;
  logic [17:0] last_copy = '0;

  task automatic error(input string what);
    errors++;
    if (errors <= 10) $display("%.3f ns: %s", $realtime, what);
  endtask

  always @(posedge clk_fab) begin
    #1.0;
    if (rst_n && !core_hold) begin
      quiet++;
      since_flip++;
      if (k0_toggle !== last_toggle) begin
        flips++;
        if (quiet > 1 && since_flip < HOLD_CYCLES)
          error($sformatf("BAND_START copy sent again %0d clk_fab cycles after the last one", since_flip));
        since_flip = 0;
      end else if ({k0_band1, k0_band0} !== last_copy) begin
        error("BAND_START copy changed without a toggle");
      end
      if ({k0_band1, k0_band0} === written) since_write = -1;
      if (since_write >= 0) begin
        since_write++;
        if (since_write > SEND_CYCLES) begin
          error($sformatf("BAND_START %05h not sent %0d cycles after its write", written, SEND_CYCLES));
          since_write = -1;
        end
      end
    end else begin
      quiet = 0;
      since_flip = HOLD_CYCLES;
    end
    last_toggle = k0_toggle;
    last_copy = {k0_band1, k0_band0};
  end

  // One AHB write of BAND_START
  task automatic write_band(input logic [31:0] value);
    @(negedge clk_fab);
    ahb_hsel   = 1'b1;
    ahb_haddr  = REG_BAND_START;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge clk_fab);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = value;
    written    = {value[24:16], value[8:0]};
    since_write = 0;
  endtask

  int writes = 0;
  int holds = 0;
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (4) @(negedge clk_fab);
    rst_n = 1'b1;
    repeat (3) @(negedge clk_fab);
    core_hold = 1'b0;

    // Writes back to back, a few cycles apart and far apart, with core resets
    for (int i = 0; i < 400; i++) begin
      write_band({7'd0, 9'($urandom), 7'd0, 9'($urandom)});
      writes++;
      case ($urandom_range(0, 3))
        0: ;
        1: repeat ($urandom_range(1, 10)) @(negedge clk_fab);
        2: repeat ($urandom_range(10, 60)) @(negedge clk_fab);
        default: begin
          if ($urandom_range(0, 3) == 0) begin
            holds++;
            core_hold = 1'b1;
            repeat ($urandom_range(1, 20)) @(negedge clk_fab);
            core_hold = 1'b0;
          end
        end
      endcase
    end
    repeat (SEND_CYCLES + 5) @(negedge clk_fab);

    $display("band-copy: %0d writes, %0d core holds, %0d copies sent", writes, holds, flips);
    if (errors == 0 && flips > 20 && holds > 5) begin
      $display("BAND-COPY PASS");
    end else begin
      $display("BAND-COPY FAIL: %0d errors", errors);
      $error("band copy check failed");
    end
    $finish;
  end

endmodule
