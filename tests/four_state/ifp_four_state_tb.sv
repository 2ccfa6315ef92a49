`timescale 1ns / 1ps

// Four-state reset check of ifp: no control output may be unknown after reset
module ifp_four_state_tb;

  localparam real REF_HALF_NS  = 4.1665;
  localparam real FAB_HALF_NS  = 5.0;
  localparam real SCAN_HALF_NS = 20.0;
  localparam real RESET_MIN_NS = 300.0;

  // clk_fab cycles
  localparam int RESET_CYCLES        = int'(RESET_MIN_NS / (2.0 * FAB_HALF_NS));
  localparam int RESET_SETTLE_CYCLES = 10;
  localparam int CHECK_CYCLES        = 400;
  localparam int ACCESS_WAIT_MAX     = 40;
  localparam int BEATS               = 12;

  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CTRL       = 16'h0004;
  localparam logic [15:0] REG_STATUS     = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0014;
  localparam logic [15:0] REG_TWIDDLE    = 16'h0400;
`ifndef IFP_METAL_REVISION
  `define IFP_METAL_REVISION 0
`endif
  localparam logic [31:0] ID_VALUE      = 32'h1F90_0100 | 32'(`IFP_METAL_REVISION);
  localparam logic [31:0] CTRL_RUN      = 32'h1;
  localparam logic [31:0] CTRL_RATE_LOW = 32'h2;
  localparam logic [1:0]  HTRANS_IDLE   = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
  localparam logic [7:0]  FORMAT_CODE   = 8'h5A;

  // Ports, unknown until driven
  logic        clk_ref;
  logic        clk_fab;
  logic        clk_scan;
  logic        rst_ref_n;
  logic        rst_fab_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  logic [63:0] frm_tdata;
  logic        frm_tvalid;
  logic        frm_tlast;
  wire         frm_tready;

  wire  [31:0] spc_tdata;
  wire  [7:0]  spc_tuser;
  wire         spc_tvalid;
  wire         spc_tlast;
  logic        spc_tready;

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;

  // The block is the only slave once the bus is up
  logic bus_up = 1'b0;
  assign ahb_hready = bus_up ? ahb_hreadyout : 1'bx;

  ifp dut (
    .clk_ref      (clk_ref),
    .clk_fab      (clk_fab),
    .clk_scan     (clk_scan),
    .rst_ref_n    (rst_ref_n),
    .rst_fab_n    (rst_fab_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .frm_tdata    (frm_tdata),
    .frm_tvalid   (frm_tvalid),
    .frm_tlast    (frm_tlast),
    .frm_tready   (frm_tready),
    .spc_tdata    (spc_tdata),
    .spc_tuser    (spc_tuser),
    .spc_tvalid   (spc_tvalid),
    .spc_tlast    (spc_tlast),
    .spc_tready   (spc_tready),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .irq          (irq)
  );

  // clocks from random phases
  initial begin
    #(0.001 * $urandom_range(1, 8333));
    clk_ref = 1'b0;
    forever #(REF_HALF_NS) clk_ref = !clk_ref;
  end

  initial begin
    #2.0;
    clk_fab = 1'b0;
    forever #(FAB_HALF_NS) clk_fab = !clk_fab;
  end

  initial begin
    #(0.001 * $urandom_range(1, 40000));
    clk_scan = 1'b0;
    forever #(SCAN_HALF_NS) clk_scan = !clk_scan;
  end

  // output checks
  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;

  task automatic report_unknown(input string name, input logic [31:0] value);
    unknown_samples++;
    if (unknown_samples <= 20) begin
      $display("%.3f ns: %s is unknown (%b)", $realtime, name, value);
    end
  endtask

  always @(negedge clk_fab) begin
    if (checking) begin
      samples++;
      if ($isunknown(frm_tready)) report_unknown("frm_tready", 32'(frm_tready));
      if ($isunknown(spc_tvalid)) report_unknown("spc_tvalid", 32'(spc_tvalid));
      if ($isunknown(spc_tlast)) report_unknown("spc_tlast", 32'(spc_tlast));
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", 32'(ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", 32'(ahb_hresp));
      if ($isunknown(irq)) report_unknown("irq", 32'(irq));
`ifndef FOUR_STATE_ROUTED
      // In a routed netlist each chain ends on a functional flop, some of
      // which have no reset, so there the scan outputs are left out.
      if ($isunknown(scan_out)) report_unknown("scan_out", 32'(scan_out));
`endif
      if (spc_tvalid === 1'b1 && $isunknown(spc_tdata)) report_unknown("spc_tdata", spc_tdata);
      if (spc_tvalid === 1'b1 && $isunknown(spc_tuser)) report_unknown("spc_tuser", 32'(spc_tuser));
    end
  end

  // bus helpers, driven on the falling edge of clk_fab
  int bench_errors = 0;

  task automatic bench_error(input string text);
    bench_errors++;
    $display("%.3f ns: %s", $realtime, text);
  endtask

  // Address and control are unknown outside a transfer, so that the check also
  // catches logic that reads them without the transfer's qualifiers.
  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    ahb_hburst = 'x;
    ahb_hprot  = 'x;
  endtask

  task automatic ahb_access(input logic write, input logic [15:0] address,
                            input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    logic taken;

    // address phase
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot  = 4'b0011;
    waited = 0;
    do begin
      taken = ahb_hready;
      @(negedge clk_fab);
      waited++;
    end while (taken !== 1'b1 && waited < ACCESS_WAIT_MAX);

    // data phase
    bus_idle();
    if (write) begin
      ahb_hwdata = write_data;
    end
    while (ahb_hreadyout !== 1'b1 && waited < ACCESS_WAIT_MAX) begin
      @(negedge clk_fab);
      waited++;
    end
    if (waited >= ACCESS_WAIT_MAX) begin
      bench_error($sformatf("access to 0x%04h did not complete", address));
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    if (!write && error === 1'b0 && $isunknown(read_data)) begin
      report_unknown("ahb_hrdata", read_data);
    end
    @(negedge clk_fab);
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) bench_error($sformatf("write to 0x%04h answered %b", address, error));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    ahb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0) bench_error($sformatf("read of 0x%04h answered %b", address, error));
  endtask

  task automatic send_beat(input logic [63:0] data, input logic last);
    int waited = 0;
    logic taken;
    frm_tvalid = 1'b1;
    frm_tdata  = data;
    frm_tlast  = last;
    do begin
      taken = frm_tready;
      @(negedge clk_fab);
      waited++;
    end while (taken !== 1'b1 && waited < ACCESS_WAIT_MAX);
    if (taken !== 1'b1) bench_error("frame beat not taken");
    frm_tvalid = 1'b0;
    frm_tdata  = 'x;
    frm_tlast  = 1'bx;
  endtask

  // sequence
  initial begin
    real ref_offset;
    logic [31:0] value;
    logic error;

    // both resets together, rst_ref_n at a random phase of clk_ref
    @(negedge clk_fab);
    @(negedge clk_fab);
    ref_offset = 0.001 * $urandom_range(0, 8332);
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    frm_tvalid = 1'b0;
    spc_tready = 1'b1;
    bus_up     = 1'b1;
    bus_idle();
    rst_fab_n  = 1'b0;
    fork
      begin
        #(ref_offset) rst_ref_n = 1'b0;
        #(RESET_MIN_NS) rst_ref_n = 1'b1;
      end
    join_none
    $display("resets asserted at %.3f ns, rst_ref_n %.3f ns later, both for %.0f ns",
             $realtime, ref_offset, RESET_MIN_NS);

    // Outputs are checked from ten clk_fab cycles into the reset on, to give
    // the clock unit's synchronizers time to leave the unknown start.
    repeat (RESET_SETTLE_CYCLES) @(negedge clk_fab);
    checking = 1'b1;
    repeat (RESET_CYCLES - RESET_SETTLE_CYCLES) @(negedge clk_fab);

    // rst_fab_n is released on a clk_fab falling edge, and a read of ID
    // starts in the same cycle.
    rst_fab_n = 1'b1;
    ahb_read(REG_ID, value);
    if (value !== ID_VALUE) bench_error($sformatf("ID read 0x%08h", value));

    // Every interrupt and count bit is read once after reset, so that a
    // register left out of the reset shows on ahb_hrdata.
    ahb_read(REG_IRQ_STATUS, value);
    ahb_read(REG_IRQ_ENABLE, value);
    ahb_read(REG_DROP_COUNT, value);

    // registers, a few frame beats and a switch to the low rate and back
    ahb_write(REG_IRQ_ENABLE, 32'h3);
    ahb_write(REG_CTRL, CTRL_RUN);
    ahb_read(REG_STATUS, value);
    send_beat({32'h0, 16'h0001, 7'h0, 1'b0, FORMAT_CODE}, 1'b0);
    for (int beat = 1; beat < BEATS; beat++) begin
      send_beat({4{16'(beat)}}, 1'b0);
    end
    ahb_write(REG_CTRL, CTRL_RUN | CTRL_RATE_LOW);
    repeat (100) @(negedge clk_fab);
    ahb_read(REG_STATUS, value);
    if (value[2] !== 1'b1) bench_error($sformatf("STATUS 0x%08h, the low rate was not reached", value));
    ahb_access(1'b0, REG_TWIDDLE, '0, value, error);
    if (error !== 1'b1) bench_error("twiddle access with the window closed was not refused");
    ahb_write(REG_CTRL, CTRL_RUN);
    repeat (100) @(negedge clk_fab);
    ahb_read(REG_STATUS, value);
    if (value[2] !== 1'b0) bench_error($sformatf("STATUS 0x%08h, the full rate was not reached", value));

    while (samples < RESET_CYCLES - RESET_SETTLE_CYCLES + CHECK_CYCLES) begin
      @(negedge clk_fab);
    end
    checking = 1'b0;

    if (unknown_samples == 0 && bench_errors == 0) begin
      $display("FOUR-STATE PASS: %0d samples, no control output unknown", samples);
    end else begin
      $display("FOUR-STATE FAIL: %0d unknown values in %0d samples, %0d bench errors",
               unknown_samples, samples, bench_errors);
      $error("four-state check failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("FOUR-STATE FAIL: watchdog expired");
    $error("watchdog");
    $finish;
  end

endmodule
