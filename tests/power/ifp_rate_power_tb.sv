`timescale 1ns / 1ps

// Eight workload tiles at one core rate, with the busy window and the SRAM
// accesses of each macro
module ifp_rate_power_tb;

  // Registers
  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CTRL       = 16'h0004;
  localparam logic [15:0] REG_STATUS     = 16'h0008;
  localparam logic [15:0] REG_BAND_START = 16'h001C;
  localparam logic [15:0] REG_TWIDDLE    = 16'h0400;

  localparam logic [27:0] ID_DESIGN          = 28'h1F90_010;
  localparam logic [31:0] CTRL_RUN           = 32'h1;
  localparam logic [31:0] CTRL_RATE_LOW      = 32'h2;
  localparam logic [31:0] CTRL_TW_HOLD       = 32'h4;
  localparam logic [31:0] STATUS_TW_OPEN     = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET  = 32'h2;
  localparam logic [31:0] STATUS_RATE_IS_LOW = 32'h4;

  // Workload
  localparam int TILES       = 8;
  localparam int TILE_BEATS  = 1155;
  localparam int PIXEL_BINS  = 128;
  localparam int PIXELS      = 4 * TILES;
  localparam int BINS        = PIXELS * PIXEL_BINS;
  localparam int BEATS       = TILES * TILE_BEATS;
  localparam int TWIDDLES    = 256;
  localparam int CHECKED_TWIDDLES [4] = '{0, 1, 128, 255};
  localparam int FIRST_PIXEL = 7;
  localparam int LAST_PIXEL  = 31;

  // A pixel cannot leave faster than the FFT's nine passes, so fewer core
  // cycles than this mean that clk_core is not at the rate we asked for
  localparam int FFT_CYCLES  = 2367;
  localparam int BUDGET      = 2400;

  localparam real FAB_PERIOD_NS = 10.0;
  // clk_ref period of the level under test (+period_ns=), 8.333 ns by default
  real REF_PERIOD_NS = 8.333;
  localparam real STALL_NS      = 250000.0;
  localparam real WATCHDOG_NS   = 4.0e6;

  // SRAM macros and their ports
  localparam int MACROS = 10;
  string macro_names [MACROS] = '{"u_fft0", "u_fft1", "u_fft2", "u_fft3", "u_tw",
                                  "u_ct0", "u_ct1", "u_cal0", "u_cal1", "u_pos"};
  int macro_ports [MACROS] = '{2, 2, 2, 2, 1, 1, 1, 1, 1, 2};

  bind RM_IHPSG13_1P_512x64_c2_bm_bist ifp_sram_access_count u_count_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
  bind RM_IHPSG13_1P_256x32_c2_bm_bist ifp_sram_access_count u_count_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist ifp_sram_access_count u_count_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
  bind RM_IHPSG13_2P_256x32_c2_bm_bist ifp_sram_access_count u_count_b (
    .clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN));
  bind RM_IHPSG13_2P_512x32_c2_bm_bist ifp_sram_access_count u_count_a (
    .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
  bind RM_IHPSG13_2P_512x32_c2_bm_bist ifp_sram_access_count u_count_b (
    .clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN));

  // Ports
  logic        clk_ref = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_ref_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  wire  [7:0]  scan_out;

  logic [63:0] frm_tdata = 64'h0;
  logic        frm_tvalid = 1'b0;
  logic        frm_tlast = 1'b0;
  wire         frm_tready;

  wire  [31:0] spc_tdata;
  wire  [7:0]  spc_tuser;
  wire         spc_tvalid;
  wire         spc_tlast;
  logic        spc_tready = 1'b1;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'h0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;

  ifp dut (
    .clk_ref       (clk_ref),
    .clk_fab       (clk_fab),
    .clk_scan      (1'b0),
    .rst_ref_n     (rst_ref_n),
    .rst_fab_n     (rst_fab_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .frm_tdata     (frm_tdata),
    .frm_tvalid    (frm_tvalid),
    .frm_tlast     (frm_tlast),
    .frm_tready    (frm_tready),
    .spc_tdata     (spc_tdata),
    .spc_tuser     (spc_tuser),
    .spc_tvalid    (spc_tvalid),
    .spc_tlast     (spc_tlast),
    .spc_tready    (spc_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  // Run settings
  string rate = "";
  string folder = "tests/cases/workload";
  string twiddle_file = "tests/cases/twiddle.hex";
  int unsigned seed = 1;
  int flip = -1;
  bit low_rate;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (rate %s, seed %0d, %0.3f ns)", reason, rate, seed, $realtime);
    $error("%s", reason);
    $finish;
    forever #1000.0;
  endtask

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * $urandom_range(1000000) / 1000000.0;
  endfunction

  // Clocks
  longint ref_cycles = 0;

  always @(posedge clk_ref) ref_cycles <= ref_cycles + 1;

  task automatic run_ref_clock();
    real high_ns;
    high_ns = $rtoi(REF_PERIOD_NS * 500.0 + 0.5) / 1000.0;
    forever begin
      #(REF_PERIOD_NS - high_ns) clk_ref = 1'b1;
      #(high_ns) clk_ref = 1'b0;
    end
  endtask

  task automatic run_fab_clock(input real phase_ns);
    #(phase_ns);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  endtask

  // Vectors
  logic [64:0] beats [BEATS + 1];
  logic [40:0] expected [BINS + 1];
  logic [31:0] twiddles [TWIDDLES];
  logic [31:0] settings [8];
  logic [31:0] counts [8];

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    $fclose(fd);
  endtask

  task automatic load_vectors();
    foreach (beats[i]) beats[i] = 'x;
    foreach (expected[i]) expected[i] = 'x;
    foreach (twiddles[i]) twiddles[i] = 'x;
    foreach (settings[i]) settings[i] = 'x;
    foreach (counts[i]) counts[i] = 'x;
    require_file({folder, "/tiles.hex"});
    require_file({folder, "/expected.hex"});
    require_file({folder, "/config.hex"});
    require_file({folder, "/counts.hex"});
    require_file(twiddle_file);
    $readmemh({folder, "/tiles.hex"}, beats);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/config.hex"}, settings);
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh(twiddle_file, twiddles);

    if (counts[0] !== BEATS || counts[1] !== BINS || counts[2] !== 0)
      fail($sformatf("%s/counts.hex gives %0d beats, %0d bins and %0d drops, not %0d, %0d and 0",
                     folder, counts[0], counts[1], counts[2], BEATS, BINS));
    if ($isunknown(beats[BEATS - 1]) || !$isunknown(beats[BEATS]))
      fail($sformatf("%s/tiles.hex does not hold %0d beats", folder, BEATS));
    if ($isunknown(expected[BINS - 1]) || !$isunknown(expected[BINS]))
      fail($sformatf("%s/expected.hex does not hold %0d beats", folder, BINS));
    if ($isunknown(settings[0])) fail($sformatf("%s/config.hex is empty", folder));
    foreach (twiddles[k]) begin
      if ($isunknown(twiddles[k])) fail($sformatf("%s holds no twiddle %0d", twiddle_file, k));
    end
    for (int t = 0; t < TILES; t++) begin
      if (beats[t * TILE_BEATS][7:0] !== 8'h5A || beats[(t + 1) * TILE_BEATS - 1][64] !== 1'b1)
        fail($sformatf("%s/tiles.hex: tile %0d is not a well-formed tile of %0d beats", folder, t, TILE_BEATS));
    end

    // A flipped word checks that the scoreboard catches a wrong beat
    if (flip >= 0) begin
      if (flip >= BINS) fail($sformatf("+flip=%0d is beyond the %0d expected beats", flip, BINS));
      expected[flip][0] = !expected[flip][0];
      $display("ifp_rate_power_tb: expected beat %0d flipped to %011h", flip, expected[flip]);
    end
  endtask

  // AHB-Lite master
  // We drive on the falling edge of clk_fab, halfway between the edges that
  // the block samples on.
  task automatic ahb(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    waits = 0;
    while (!ahb_hreadyout) begin
      @(negedge clk_fab);
      if (++waits > 100) fail($sformatf("AHB address phase at %04h never taken", addr));
    end

    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'hDEAD_BEEF;
    waits = 0;
    while (!ahb_hreadyout) begin
      @(negedge clk_fab);
      if (++waits > 200) fail($sformatf("AHB data phase at %04h held for 200 cycles", addr));
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb(addr, 1'b1, data, unused, error);
    if (error) fail($sformatf("write of %08h to %04h got ERROR", data, addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb(addr, 1'b0, 32'h0, data, error);
    if (error) fail($sformatf("read of %04h got ERROR", addr));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_ns,
                             input string what);
    logic [31:0] data;
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      reg_read(REG_STATUS, data);
      if ((data & mask) === value) return;
      if ($realtime > limit) fail($sformatf("%s: STATUS still %08h after %0.0f ns", what, data, timeout_ns));
    end
  endtask

  // Start-up
  // The resets and the twiddle load follow the top-level testbench. The rate
  // is chosen before the twiddles go in and stays for the whole run.
  logic [31:0] rate_bits;

  task automatic start_up();
    logic [31:0] data;
    rst_ref_n = 1'b0;
    rst_fab_n = 1'b0;
    #(random_ns(400.0, 500.0));
    rst_ref_n = 1'b1;
    #(random_ns(0.0, 40.0));
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    reg_read(REG_ID, data);
    if (data[31:4] !== ID_DESIGN) fail($sformatf("ID reads %08h", data));
    wait_status(STATUS_CORE_RESET, 32'h0, 20000.0, "core reset");

    rate_bits = low_rate ? CTRL_RATE_LOW : 32'h0;
    if (low_rate) begin
      reg_write(REG_CTRL, rate_bits);
      wait_status(STATUS_RATE_IS_LOW, STATUS_RATE_IS_LOW, 2000.0, "switch to the low rate");
    end

    // Twiddles
    reg_write(REG_CTRL, rate_bits | CTRL_TW_HOLD);
    wait_status(STATUS_TW_OPEN, STATUS_TW_OPEN, 200000.0, "twiddle window");
    for (int k = 0; k < TWIDDLES; k++) reg_write(REG_TWIDDLE + 16'(4 * k), twiddles[k]);
    foreach (CHECKED_TWIDDLES[i]) begin
      reg_read(REG_TWIDDLE + 16'(4 * CHECKED_TWIDDLES[i]), data);
      if (data !== twiddles[CHECKED_TWIDDLES[i]])
        fail($sformatf("twiddle %0d reads %08h, not %08h", CHECKED_TWIDDLES[i], data, twiddles[CHECKED_TWIDDLES[i]]));
    end
    reg_write(REG_CTRL, rate_bits);

    // Configuration
    reg_write(REG_BAND_START, settings[0]);
    reg_write(REG_CTRL, rate_bits | CTRL_RUN);
    wait_status(STATUS_RATE_IS_LOW | STATUS_TW_OPEN, low_rate ? STATUS_RATE_IS_LOW : 32'h0, 1000.0,
                "rate before the first tile");
  endtask

  // Frame source
  // A beat is taken on the rising edge after a falling edge that sees tvalid
  // and the registered tready both high. Tiles follow back to back.
  bit streaming = 1'b0;
  bit frame_taken = 1'b0;
  int beats_sent = 0;
  realtime last_progress = 0.0;

  always @(negedge clk_fab) begin
    if (streaming) begin
      if (frame_taken) beats_sent++;
      if (beats_sent < BEATS) begin
        frm_tvalid = 1'b1;
        frm_tdata = beats[beats_sent][63:0];
        frm_tlast = beats[beats_sent][64];
      end else begin
        frm_tvalid = 1'b0;
        frm_tlast = 1'b0;
      end
      frame_taken = frm_tvalid && frm_tready === 1'b1;
      if (frame_taken) last_progress = $realtime;
    end
  end

  // Spectrum sink and scoreboard
  int bins_checked = 0;
  longint pixel_end_cycle [PIXELS];
  realtime pixel_end_time [PIXELS];
  int pixels_done = 0;
  event window_end;

  always @(negedge clk_fab) begin
    if (streaming && spc_tvalid === 1'b1 && spc_tready) begin
      logic [40:0] value;
      value = {spc_tlast, spc_tuser, spc_tdata};
      if (bins_checked >= BINS) fail($sformatf("spectrum beat %011h after the last expected one", value));
      if (value !== expected[bins_checked])
        fail($sformatf("spectrum beat %0d (pixel %0d bin %0d): got %011h, expected %011h", bins_checked,
                       bins_checked / PIXEL_BINS, bins_checked % PIXEL_BINS, value, expected[bins_checked]));
      bins_checked++;
      last_progress = $realtime;
      if (spc_tlast) begin
        pixel_end_cycle[pixels_done] = ref_cycles;
        pixel_end_time[pixels_done] = $realtime;
        if (pixels_done == FIRST_PIXEL) begin
          ifp_sram_access::window_open = 1'b1;
          $display("FIGURE busy_start_ns %0d", longint'($realtime));
        end
        if (pixels_done == LAST_PIXEL) begin
          ifp_sram_access::window_open = 1'b0;
          ifp_sram_access::run_open = 1'b0;
          $display("FIGURE busy_end_ns %0d", longint'($realtime));
          ->window_end;
        end
        pixels_done++;
      end
    end else if (streaming && $isunknown(spc_tvalid)) begin
      fail("spc_tvalid is unknown");
    end
  end

  always @(negedge clk_fab) begin
    if (streaming && $realtime - last_progress > STALL_NS)
      fail($sformatf("no progress for %0.0f ns, %0d frame beats sent and %0d spectrum beats checked",
                     STALL_NS, beats_sent, bins_checked));
  end

  // Results
  task automatic report();
    longint cycles;
    longint per_pixel;
    int pixels;
    int divide;
    int found;
    string name;
    real reads;
    real writes;

    if (bins_checked != BINS) fail($sformatf("%0d of %0d spectrum beats checked", bins_checked, BINS));
    if (beats_sent != BEATS) fail($sformatf("%0d of %0d frame beats taken", beats_sent, BEATS));

    // Core cycles from clk_ref cycles, since the rate stays put
    pixels = LAST_PIXEL - FIRST_PIXEL;
    divide = low_rate ? 2 : 1;
    cycles = (pixel_end_cycle[LAST_PIXEL] - pixel_end_cycle[FIRST_PIXEL]) / divide;
    per_pixel = (cycles + pixels / 2) / pixels;
    $display("FIGURE busy_ns %0d", longint'(pixel_end_time[LAST_PIXEL] - pixel_end_time[FIRST_PIXEL]));
    $display("FIGURE busy_interferograms %0d", pixels);
    $display("FIGURE core_cycles_per_interferogram %0d", per_pixel);
    if (per_pixel > BUDGET) fail($sformatf("%0d core cycles per interferogram, over %0d", per_pixel, BUDGET));
    if (per_pixel < FFT_CYCLES)
      fail($sformatf("%0d core cycles per interferogram, fewer than the FFT needs at this rate", per_pixel));

    // Accesses per macro
    found = 0;
    foreach (ifp_sram_access::ports[key]) found++;
    if (found != MACROS) fail($sformatf("%0d SRAM macros counted, not %0d", found, MACROS));
    $display("sram: accesses in the busy window (%0d interferograms) and from the first frame beat (%0d)",
             pixels, PIXELS);
    $display("sram: %7s %9s %9s %9s %9s %9s %9s", "macro", "reads", "writes", "reads/i", "writes/i",
             "run r/i", "run w/i");
    for (int m = 0; m < MACROS; m++) begin
      name = macro_names[m];
      if (!ifp_sram_access::ports.exists(name)) fail({"no access count for ", name});
      if (ifp_sram_access::ports[name] != macro_ports[m])
        fail($sformatf("%s has %0d ports counted, not %0d", name, ifp_sram_access::ports[name], macro_ports[m]));
      reads = real'(ifp_sram_access::window_reads[name]) / pixels;
      writes = real'(ifp_sram_access::window_writes[name]) / pixels;
      $display("sram: %7s %9d %9d %9.2f %9.2f %9.2f %9.2f", name, ifp_sram_access::window_reads[name],
               ifp_sram_access::window_writes[name], reads, writes,
               real'(ifp_sram_access::run_reads[name]) / PIXELS, real'(ifp_sram_access::run_writes[name]) / PIXELS);
      $display("FIGURE %s_window_reads %0d", name, ifp_sram_access::window_reads[name]);
      $display("FIGURE %s_window_writes %0d", name, ifp_sram_access::window_writes[name]);
    end
  endtask

  // Main
  initial begin : main
    real fab_phase_ns;
    void'($value$plusargs("period_ns=%f", REF_PERIOD_NS));
    void'($value$plusargs("rate=%s", rate));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("flip=%d", flip));
    void'($value$plusargs("cases=%s", folder));
    void'($value$plusargs("twiddles=%s", twiddle_file));
    void'($urandom(seed));
    if (rate != "full" && rate != "low") fail({"+rate must be full or low, not '", rate, "'"});
    low_rate = rate == "low";
    fab_phase_ns = random_ns(0.0, FAB_PERIOD_NS);
    $display("ifp_rate_power_tb: rate %s, seed %0d, clk_ref %0.3f ns, clk_fab phase %0.3f ns, vectors %s", rate,
             seed, REF_PERIOD_NS, fab_phase_ns, folder);

    fork
      run_ref_clock();
      run_fab_clock(fab_phase_ns);
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: %0d of %0d spectrum beats after %0.0f ns", bins_checked, BINS, WATCHDOG_NS));
      end
    join_none

    load_vectors();
    start_up();

    @(negedge clk_fab);
    ifp_sram_access::run_open = 1'b1;
    last_progress = $realtime;
    streaming = 1'b1;

    // The run ends with the window, so that a netlist run's activity covers
    // the window and nothing after it
    @(window_end);
    report();
    $display("ifp_rate_power_tb: %0d frame beats sent, %0d spectrum beats checked, %0.0f ns", beats_sent,
             bins_checked, $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
