`timescale 1ns / 1ps

// Metal revision of the build under test
`ifndef IFP_METAL_REVISION
`define IFP_METAL_REVISION 0
`endif

// Self-checking top-level testbench of ifp
module ifp_tb;

  // Register map
  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CTRL       = 16'h0004;
  localparam logic [15:0] REG_STATUS     = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0014;
  localparam logic [15:0] REG_TILE_COUNT = 16'h0018;
  localparam logic [15:0] REG_BAND_START = 16'h001C;
  localparam logic [15:0] REG_TWIDDLE    = 16'h0400;

  localparam logic [27:0] ID_DESIGN          = 28'h1F90_010;
  localparam int          METAL_REVISION     = `IFP_METAL_REVISION;
  localparam logic [31:0] ID_VALUE           = {ID_DESIGN, 4'(METAL_REVISION)};
  localparam logic [31:0] CTRL_RUN           = 32'h1;
  localparam logic [31:0] CTRL_RATE_LOW      = 32'h2;
  localparam logic [31:0] CTRL_TW_HOLD       = 32'h4;
  localparam logic [31:0] CTRL_MASK          = 32'h7;
  localparam logic [31:0] STATUS_TW_OPEN     = 32'h1;
  localparam logic [31:0] STATUS_CORE_RESET  = 32'h2;
  localparam logic [31:0] STATUS_RATE_IS_LOW = 32'h4;
  localparam logic [31:0] STATUS_MASK        = 32'h7;
  localparam logic [31:0] IRQ_DROP           = 32'h1;
  localparam logic [31:0] IRQ_TILE           = 32'h2;
  localparam logic [31:0] IRQ_MASK           = 32'h3;
  localparam logic [31:0] BAND_START_MASK    = 32'h01FF_01FF;
  localparam logic [31:0] COUNT_MASK         = 32'h0000_FFFF;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;

  // Tiles and spectra
  localparam int TILE_BEATS = 1155;
  localparam int PIXEL_BINS = 128;
  localparam int TILE_BINS  = 512;
  localparam int TWIDDLES   = 256;
  localparam int MAX_BEATS  = 32768;
  localparam int MAX_BINS   = 16384;
  localparam int MAX_TILES  = 64;

  localparam int CASE_WORKLOAD  = 0;
  localparam int CASE_TONE      = 1;
  localparam int CASE_MALFORMED = 2;
  localparam int CASES          = 3;

  localparam int FLAW_NONE   = 0;
  localparam int FLAW_FORMAT = 1;
  localparam int FLAW_SHORT  = 2;
  localparam int FLAW_LONG   = 3;

  // A flat tile keeps the case's header and calibration, puts a constant
  // level on each pixel and takes its positions from one of these grids
  localparam int GRID_CASE = 0;
  localparam int GRID_HALF = 1;
  localparam int GRID_LOW  = 2;
  localparam int GRID_HIGH = 3;
  localparam int GRID_STEP = 4;
  localparam int TAPS      = 6;

  localparam logic [63:0] FLAT_LEVELS = {16'h1234, 16'h8000, 16'h7FFF, 16'h0000};

  localparam int SINK_READY  = 0;
  localparam int SINK_HOLD   = 1;
  localparam int SINK_RANDOM = 2;

  // Timing rules
  localparam real FAB_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real RESET_MIN_NS = 300.0;
  localparam int CORE_CYCLE_BUDGET = 2400;
  localparam int TWIDDLE_WAIT_MAX = 12;
  localparam int READY_AFTER_CORE_RESET = 8;
  localparam real PROGRESS_TIMEOUT_NS = 250000.0;

  // A beat first offered this many clk_fab cycles after a reset began is
  // stale: rst_ref_n takes two synchronizer stages and core_hold one more to
  // stop the spectrum FIFO, and we allow two cycles on top.
  localparam int RESET_SEEN_CYCLES = 5;

  // Ports
  logic        clk_ref = 1'b0;
  logic        clk_fab = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_ref_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  logic [63:0] frm_tdata = 64'h0;
  logic        frm_tvalid = 1'b0;
  logic        frm_tlast = 1'b0;
  wire         frm_tready;

  wire  [31:0] spc_tdata;
  wire  [7:0]  spc_tuser;
  wire         spc_tvalid;
  wire         spc_tlast;
  logic        spc_tready = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'h0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = HSIZE_WORD;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = 32'h0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;

  // The block is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  // The bench runs the ports on the clock of the fabric flops, which is
  // clk_scan in test mode
  bit scan_clocking = 1'b0;
  wire bus_clk = scan_clocking ? clk_scan : clk_fab;

  ifp dut (
    .clk_ref       (clk_ref),
    .clk_fab       (clk_fab),
    .clk_scan      (clk_scan),
    .rst_ref_n     (rst_ref_n),
    .rst_fab_n     (rst_fab_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  bit checks_on = 1'b0;

  ifp_tb_protocol protocol (
    .clk_bus       (bus_clk),
    .checks_on     (checks_on),
    .rst_ref_n     (rst_ref_n),
    .rst_fab_n     (rst_fab_n),
    .frm_tready    (frm_tready),
    .spc_tdata     (spc_tdata),
    .spc_tuser     (spc_tuser),
    .spc_tvalid    (spc_tvalid),
    .spc_tlast     (spc_tlast),
    .spc_tready    (spc_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real ref_period_ns = 8.333;
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (test %s, seed %0d, %0.3f ns)", reason, test_name, seed, $realtime);
    failed = 1'b1;
    $finish;
    forever #1000.0;
  endtask

  // Clocks
  longint ref_cycles = 0;

  always @(posedge clk_ref) ref_cycles <= ref_cycles + 1;

  task automatic run_ref_clock();
    real high_ns;
    high_ns = $rtoi(ref_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(ref_period_ns - high_ns) clk_ref = 1'b1;
      #(high_ns) clk_ref = 1'b0;
    end
  endtask

  task automatic run_fab_clock(input real phase_ns);
    #(phase_ns);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  endtask

  task automatic run_scan_clock(input real phase_ns);
    #(phase_ns);
    forever #(SCAN_PERIOD_NS / 2.0) clk_scan = ~clk_scan;
  endtask

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * $urandom_range(1000000) / 1000000.0;
  endfunction

  function automatic bit coin();
    return $urandom_range(1) != 0;
  endfunction

  // Vectors
  logic [64:0] workload_beats  [MAX_BEATS];
  logic [64:0] tone_beats      [MAX_BEATS];
  logic [64:0] malformed_beats [MAX_BEATS];
  logic [40:0] workload_bins   [MAX_BINS];
  logic [40:0] tone_bins       [MAX_BINS];
  logic [40:0] malformed_bins  [MAX_BINS];
  logic [31:0] twiddle [TWIDDLES];
  logic [31:0] twiddle_now [TWIDDLES];

  int          case_beats      [CASES];
  int          case_bins       [CASES];
  int          case_drops      [CASES];
  int          case_tiles      [CASES];
  logic [31:0] case_band_start [CASES];
  int          tile_first      [CASES][MAX_TILES];
  int          tile_length     [CASES][MAX_TILES];
  bit          tile_good       [CASES][MAX_TILES];
  int          tile_bin_first  [CASES][MAX_TILES];

  function automatic string case_name(input int id);
    case (id)
      CASE_WORKLOAD: return "workload";
      CASE_TONE:     return "tone";
      default:       return "malformed";
    endcase
  endfunction

  function automatic logic [64:0] case_beat(input int id, input int index);
    case (id)
      CASE_WORKLOAD: return workload_beats[index];
      CASE_TONE:     return tone_beats[index];
      default:       return malformed_beats[index];
    endcase
  endfunction

  function automatic logic [40:0] case_bin(input int id, input int index);
    case (id)
      CASE_WORKLOAD: return workload_bins[index];
      CASE_TONE:     return tone_bins[index];
      default:       return malformed_bins[index];
    endcase
  endfunction

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    $fclose(fd);
  endtask

  // Unread entries keep this pattern, which catches short vector files
  localparam logic [64:0] BEAT_UNSET = {65{1'b1}};
  localparam logic [40:0] BIN_UNSET = {41{1'b1}};

  task automatic load_case(input int id);
    string folder;
    logic [31:0] counts [8];
    logic [31:0] settings [8];
    logic [64:0] beat;
    logic [40:0] bin;
    int start;
    int good;
    int bad;

    folder = {"tests/cases/", case_name(id)};
    require_file({folder, "/tiles.hex"});
    require_file({folder, "/expected.hex"});
    require_file({folder, "/config.hex"});
    require_file({folder, "/counts.hex"});
    for (int i = 0; i < 8; i++) begin
      counts[i] = '1;
      settings[i] = '1;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      case (id)
        CASE_WORKLOAD: workload_beats[i] = BEAT_UNSET;
        CASE_TONE:     tone_beats[i] = BEAT_UNSET;
        default:       malformed_beats[i] = BEAT_UNSET;
      endcase
    end
    for (int i = 0; i < MAX_BINS; i++) begin
      case (id)
        CASE_WORKLOAD: workload_bins[i] = BIN_UNSET;
        CASE_TONE:     tone_bins[i] = BIN_UNSET;
        default:       malformed_bins[i] = BIN_UNSET;
      endcase
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/config.hex"}, settings);
    case (id)
      CASE_WORKLOAD: begin
        $readmemh({folder, "/tiles.hex"}, workload_beats);
        $readmemh({folder, "/expected.hex"}, workload_bins);
      end
      CASE_TONE: begin
        $readmemh({folder, "/tiles.hex"}, tone_beats);
        $readmemh({folder, "/expected.hex"}, tone_bins);
      end
      default: begin
        $readmemh({folder, "/tiles.hex"}, malformed_beats);
        $readmemh({folder, "/expected.hex"}, malformed_bins);
      end
    endcase
    if (counts[0] == '1 || counts[1] == '1 || counts[2] == '1 || settings[0] == '1)
      fail({folder, ": counts.hex or config.hex is short"});
    case_beats[id] = int'(counts[0]);
    case_bins[id] = int'(counts[1]);
    case_drops[id] = int'(counts[2]);
    case_band_start[id] = settings[0];
    if (case_beats[id] < 1 || case_beats[id] >= MAX_BEATS || case_bins[id] >= MAX_BINS)
      fail($sformatf("%s: %0d beats and %0d bins do not fit the bench", folder, case_beats[id], case_bins[id]));
    if (case_beat(id, case_beats[id] - 1) == BEAT_UNSET || case_beat(id, case_beats[id]) != BEAT_UNSET)
      fail($sformatf("%s: tiles.hex does not hold %0d beats", folder, case_beats[id]));
    if (case_bins[id] > 0 && case_bin(id, case_bins[id] - 1) == BIN_UNSET)
      fail($sformatf("%s: expected.hex does not hold %0d beats", folder, case_bins[id]));
    if (case_bin(id, case_bins[id]) != BIN_UNSET)
      fail($sformatf("%s: expected.hex holds more than %0d beats", folder, case_bins[id]));

    // Tiles end at tlast, and a good one is 1,155 beats with format code 5A
    start = 0;
    good = 0;
    bad = 0;
    case_tiles[id] = 0;
    for (int b = 0; b < case_beats[id]; b++) begin
      beat = case_beat(id, b);
      if (beat[64]) begin
        if (case_tiles[id] == MAX_TILES) fail({folder, ": too many tiles for the bench"});
        tile_first[id][case_tiles[id]] = start;
        tile_length[id][case_tiles[id]] = b + 1 - start;
        beat = case_beat(id, start);
        tile_good[id][case_tiles[id]] = (b + 1 - start == TILE_BEATS) && beat[7:0] == 8'h5A;
        tile_bin_first[id][case_tiles[id]] = good * TILE_BINS;
        if (tile_good[id][case_tiles[id]]) good++;
        else bad++;
        case_tiles[id]++;
        start = b + 1;
      end
    end
    if (start != case_beats[id]) fail({folder, ": the last beat has no tlast"});
    if (good * TILE_BINS != case_bins[id] || bad != case_drops[id])
      fail($sformatf("%s: %0d good and %0d malformed tiles disagree with counts.hex (%0d bins, %0d drops)",
                     folder, good, bad, case_bins[id], case_drops[id]));
    for (int j = 0; j < case_bins[id]; j++) begin
      bin = case_bin(id, j);
      if (bin[40] != (j % PIXEL_BINS == PIXEL_BINS - 1)) fail($sformatf("%s: tlast misplaced at expected beat %0d", folder, j));
    end
    $display("vectors %s: %0d tiles (%0d good), %0d spectrum beats, BAND_START %08h",
             case_name(id), case_tiles[id], good, case_bins[id], case_band_start[id]);
  endtask

  task automatic load_twiddle_file();
    real angle;
    int re;
    int im;
    logic [31:0] word;
    require_file("tests/cases/twiddle.hex");
    for (int k = 0; k < TWIDDLES; k++) twiddle[k] = 32'hxxxx_xxxx;
    $readmemh("tests/cases/twiddle.hex", twiddle);
    // W^k = round(16384 cos(2 pi k / 512)) - i round(16384 sin(2 pi k / 512))
    for (int k = 0; k < TWIDDLES; k++) begin
      angle = 2.0 * 3.14159265358979323846 * k / 512.0;
      re = int'(16384.0 * $cos(angle));
      im = -int'(16384.0 * $sin(angle));
      word = {im[15:0], re[15:0]};
      if (twiddle[k] !== word) fail($sformatf("twiddle.hex entry %0d is %08h, not %08h", k, twiddle[k], word));
    end
  endtask

  // Frame source
  typedef struct {
    int case_id;
    int tile;
    int flaw;
    int length;
    int grid;
  } send_item_t;

  typedef struct {
    logic [40:0] value;
    int case_id;
    int tile;
    int bin;
  } expected_t;

  send_item_t send_queue[$];
  send_item_t frame_item;
  bit frame_busy = 1'b0;
  bit frame_taken = 1'b0;
  int frame_index = 0;
  int frame_accepted = 0;
  bit frame_cut = 1'b0;
  int frame_after_cut = 0;
  bit frame_closed_seen = 1'b0;
  int frame_gap_percent = 0;
  int frame_gap_run = 0;
  int drops_expected = 0;
  longint frames_accepted = 0;

  expected_t expect_queue[$];
  expected_t carry_queue[$];

  function automatic bit item_good(input send_item_t item);
    return item.flaw == FLAW_NONE && tile_good[item.case_id][item.tile];
  endfunction

  // Non-decreasing grids that the case files do not reach: the last output
  // half way up the frame, every output at either clamp, and a jump
  function automatic logic [15:0] grid_position(input int grid, input int k);
    case (grid)
      GRID_HALF: return 16'(64 * k + 3);
      GRID_LOW:  return 16'h0000;
      GRID_HIGH: return 16'hFFFF;
      default:   return k < 256 ? 16'h0001 : 16'hFF80;
    endcase
  endfunction

  function automatic logic [64:0] item_beat(input send_item_t item, input int index);
    logic [64:0] beat;
    int first;
    first = tile_first[item.case_id][item.tile];
    // a long tile repeats frame beats after beat 1154
    if (index >= tile_length[item.case_id][item.tile]) beat = case_beat(item.case_id, first + 643 + index % 512);
    else beat = case_beat(item.case_id, first + index);
    if (item.grid != GRID_CASE && index >= 515 && index < 643) begin
      for (int i = 0; i < 4; i++) beat[16 * i +: 16] = grid_position(item.grid, 4 * (index - 515) + i);
    end
    if (item.grid != GRID_CASE && index >= 643 && index < TILE_BEATS) beat[63:0] = FLAT_LEVELS;
    if (item.flaw == FLAW_FORMAT && index == 0) beat[7:0] = beat[7:0] ^ 8'hFF;
    if (item.flaw == FLAW_SHORT || item.flaw == FLAW_LONG) beat[64] = (index == item.length - 1);
    return beat;
  endfunction

  task automatic send_tile(input int case_id, input int tile, input int flaw = FLAW_NONE, input int length = 0);
    send_item_t item;
    item.case_id = case_id;
    item.tile = tile;
    item.flaw = flaw;
    item.length = (flaw == FLAW_SHORT || flaw == FLAW_LONG) ? length : tile_length[case_id][tile];
    item.grid = GRID_CASE;
    send_queue.push_back(item);
  endtask

  task automatic send_flat_tile(input int case_id, input int tile, input int grid);
    send_item_t item;
    item.case_id = case_id;
    item.tile = tile;
    item.flaw = FLAW_NONE;
    item.length = tile_length[case_id][tile];
    item.grid = grid;
    send_queue.push_back(item);
  endtask

  task automatic send_case(input int case_id);
    for (int t = 0; t < case_tiles[case_id]; t++) send_tile(case_id, t);
  endtask

  // A constant level leaves the resampler unchanged and nonlin subtracts it
  // as the mean, so the FFT sees zeros and each bin is the calibration of
  // nothing: S = sat16((-(O << 8) * G + 2^22) >>> 23).
  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [40:0] flat_bin(input int case_id, input int tile, input int bin);
    logic [64:0] header;
    logic [64:0] calibration;
    longint offset_re;
    longint offset_im;
    longint gain_re;
    longint gain_im;
    longint real_part;
    longint imaginary_part;
    int pixel;
    pixel = bin / PIXEL_BINS;
    header = case_beat(case_id, tile_first[case_id][tile]);
    calibration = case_beat(case_id, tile_first[case_id][tile] + 3 + bin);
    offset_re = -(longint'(signed'(calibration[15:0])) <<< 8);
    offset_im = -(longint'(signed'(calibration[31:16])) <<< 8);
    gain_re = longint'(signed'(calibration[47:32]));
    gain_im = longint'(signed'(calibration[63:48]));
    real_part = (offset_re * gain_re - offset_im * gain_im + (64'sd1 <<< 22)) >>> 23;
    imaginary_part = (offset_re * gain_im + offset_im * gain_re + (64'sd1 <<< 22)) >>> 23;
    return {bin % PIXEL_BINS == PIXEL_BINS - 1, header[19:16], 1'b0, header[8], 2'(pixel),
            sat16(imaginary_part), sat16(real_part)};
  endfunction

  // The flat tiles rest on every phase adding up to exactly 16384 once its
  // rounding residual goes to the largest weight. The residual must stay
  // within 1, as the specification states.
  task automatic check_weights();
    real fraction;
    real weight;
    int rounded;
    int total;
    for (int phase = 0; phase < 32; phase++) begin
      fraction = phase / 32.0;
      total = 0;
      for (int t = 0; t < TAPS; t++) begin
        weight = 16384.0;
        for (int u = 0; u < TAPS; u++) begin
          if (u != t) weight = weight * (fraction - (u - (TAPS - 1) / 2)) / (t - u);
        end
        rounded = weight < 0.0 ? -$rtoi(-weight + 0.5) : $rtoi(weight + 0.5);
        total += rounded;
      end
      if (total < 16383 || total > 16385)
        fail($sformatf("bench: resampler weights of phase %0d leave a residual of %0d", phase, 16384 - total));
    end
  endtask

  task automatic push_expected(input send_item_t item);
    expected_t entry;
    int first;
    first = tile_bin_first[item.case_id][item.tile];
    for (int j = 0; j < TILE_BINS; j++) begin
      if (item.grid != GRID_CASE) entry.value = flat_bin(item.case_id, item.tile, j);
      else entry.value = case_bin(item.case_id, first + j);
      entry.case_id = item.case_id;
      entry.tile = item.tile;
      entry.bin = j;
      expect_queue.push_back(entry);
    end
  endtask

  realtime last_progress = 0.0;

  task automatic frame_accept();
    frames_accepted++;
    last_progress = $realtime;
    // beats taken before the fabric closed the port go down with the core
    if (window_open && !frame_closed_seen) frame_cut = 1'b1;
    else if (frame_cut) frame_after_cut++;
    frame_accepted++;
    frame_index++;
    if (frm_tlast) begin
      // after a core reset the rest of a cut tile reaches ingest as a malformed tile
      if (frame_cut) begin
        if (frame_after_cut > 0) drops_expected++;
      end else if (item_good(frame_item)) begin
        push_expected(frame_item);
      end else begin
        drops_expected++;
      end
      frame_busy = 1'b0;
    end
  endtask

  function automatic bit frame_gap();
    if (frame_gap_percent == 0) return 1'b0;
    if (frame_gap_run > 0) begin
      frame_gap_run--;
      return 1'b1;
    end
    if ($urandom_range(99) < frame_gap_percent) begin
      frame_gap_run = $urandom_range(7);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic drive_frames();
    logic [64:0] beat;
    // a fabric reset resets the frame source too
    if (!rst_fab_n) begin
      frm_tvalid = 1'b0;
      frm_tlast = 1'b0;
      frame_busy = 1'b0;
      frame_taken = 1'b0;
      send_queue.delete();
      return;
    end
    if (!(frm_tvalid && !frame_taken)) begin
      if (!frame_busy && send_queue.size() != 0) begin
        frame_item = send_queue.pop_front();
        frame_busy = 1'b1;
        frame_index = 0;
        frame_accepted = 0;
        frame_cut = 1'b0;
        frame_after_cut = 0;
      end
      if (frame_busy && !frame_gap()) begin
        beat = item_beat(frame_item, frame_index);
        frm_tvalid = 1'b1;
        frm_tdata = beat[63:0];
        frm_tlast = beat[64];
      end else begin
        frm_tvalid = 1'b0;
      end
    end
    frame_taken = frm_tvalid && frm_tready;
    if (frame_taken) frame_accept();
  endtask

  // Spectrum sink and scoreboard
  int sink_mode = SINK_READY;
  longint sink_hold_after = -1;
  bit sink_level = 1'b1;
  int sink_run = 0;
  bit beat_pending = 1'b0;
  longint beats_taken = 0;
  longint beats_checked = 0;
  int aborts_seen = 0;
  bit pixel_open = 1'b0;
  longint pixel_end_cycle[$];
  realtime pixel_end_time[$];

  expected_t last_entry;
  bit reset_seen = 1'b0;
  bit window_open = 1'b0;
  int window_age = 0;
  int resets_seen = 0;
  realtime reset_time = 0.0;

  task automatic watch_resets();
    bit in_reset;
    in_reset = !rst_ref_n || !rst_fab_n;
    if (in_reset && !reset_seen) begin
      reset_seen = 1'b1;
      resets_seen++;
      reset_time = $realtime;
      window_open = 1'b1;
      window_age = 0;
      frame_closed_seen = 1'b0;
      while (expect_queue.size() != 0) carry_queue.push_back(expect_queue.pop_front());
      if (frame_busy && frame_accepted > 0) frame_cut = 1'b1;
    end else begin
      if (!in_reset) reset_seen = 1'b0;
      if (window_open) window_age++;
    end
    if (window_open && !frm_tready) frame_closed_seen = 1'b1;

    // A fabric reset ends the stream without an abort beat
    if (!rst_fab_n) pixel_open = 1'b0;
  endtask

  function automatic string describe(input expected_t entry);
    return $sformatf("%s tile %0d pixel %0d bin %0d", case_name(entry.case_id), entry.tile,
                     entry.bin / PIXEL_BINS, entry.bin % PIXEL_BINS);
  endfunction

  task automatic take_beat(input bit fresh);
    logic [40:0] value;
    expected_t entry;
    value = {spc_tlast, spc_tuser, spc_tdata};
    beats_taken++;
    last_progress = $realtime;

    if (spc_tuser[3]) begin
      if (!window_open) fail($sformatf("abort beat %h with no reset", value));
      if (!pixel_open) fail($sformatf("abort beat %h with no pixel cut by the reset", value));
      aborts_seen++;
      pixel_open = 1'b0;
      carry_queue.delete();
      return;
    end

    if (window_open && fresh && window_age > RESET_SEEN_CYCLES)
      fail($sformatf("stale spectrum beat %h offered %0d clk_fab cycles into a reset", value, window_age));
    if (window_open) begin
      if (carry_queue.size() == 0) fail($sformatf("spectrum beat %h during a reset with no beat in flight", value));
      entry = carry_queue.pop_front();
    end else begin
      if (expect_queue.size() == 0) fail($sformatf("unexpected spectrum beat %h", value));
      entry = expect_queue.pop_front();
    end
    if (value !== entry.value)
      fail($sformatf("spectrum beat %0d (%s): got tlast %b tuser %02h tdata %08h, expected tlast %b tuser %02h tdata %08h",
                     beats_taken - 1, describe(entry), value[40], value[39:32], value[31:0],
                     entry.value[40], entry.value[39:32], entry.value[31:0]));
    beats_checked++;
    last_entry = entry;
    pixel_open = !spc_tlast;
    if (spc_tlast) begin
      pixel_end_cycle.push_back(ref_cycles);
      pixel_end_time.push_back($realtime);
    end
  endtask

  task automatic drive_sink();
    if (sink_hold_after >= 0 && beats_taken >= sink_hold_after) begin
      sink_mode = SINK_HOLD;
      sink_hold_after = -1;
    end
    case (sink_mode)
      SINK_READY: spc_tready = 1'b1;
      SINK_HOLD:  spc_tready = 1'b0;
      default: begin
        if (sink_run == 0) begin
          sink_level = coin();
          sink_run = $urandom_range(1, sink_level ? 24 : 12);
        end
        sink_run--;
        spc_tready = sink_level;
      end
    endcase
    if (spc_tvalid) begin
      if (spc_tready) take_beat(!beat_pending);
      beat_pending = !spc_tready;
    end else begin
      beat_pending = 1'b0;
    end
  endtask

  // CTRL.RUN low for two cycles closes the frame stream
  bit run_on = 1'b0;
  int run_off_cycles = 0;

  // Stimulus is driven and outputs are sampled on the falling edge of the
  // bus clock, halfway between the edges that the design samples on, so
  // nothing races with its registers.
  always @(negedge bus_clk) begin : fabric_side
    if (checks_on) begin
      watch_resets();
      if (!run_on && !window_open) begin
        run_off_cycles++;
        if (run_off_cycles > 2 && frm_tready) fail("frm_tready high while CTRL.RUN is 0");
      end else begin
        run_off_cycles = 0;
      end
      drive_frames();
      drive_sink();
    end
  end

  // AHB-Lite master
  typedef struct {
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
  } ahb_result_t;

  bit ahb_busy = 1'b0;
  event ahb_address_taken;

  task automatic ahb_acquire();
    while (ahb_busy) @(negedge bus_clk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
  endtask

  // Drives an address phase at this falling edge and returns before the
  // rising edge that takes it
  task automatic ahb_address(input logic [15:0] addr, input bit write, input logic [2:0] size, output bit aborted);
    int waits;
    waits = 0;
    aborted = 1'b0;
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    while (!ahb_hready) begin
      @(negedge bus_clk);
      if (!rst_fab_n) begin
        ahb_idle();
        aborted = 1'b1;
        return;
      end
      waits++;
      if (waits > 100) fail($sformatf("AHB address phase at %04h never taken", addr));
    end
    ->ahb_address_taken;
  endtask

  task automatic ahb_data(input bit write, input logic [31:0] wdata, output ahb_result_t result);
    result.data = 32'h0;
    result.error = 1'b0;
    result.aborted = 1'b0;
    result.waits = 0;
    @(negedge bus_clk);
    if (!rst_fab_n) begin
      ahb_idle();
      result.aborted = 1'b1;
      return;
    end
    ahb_idle();
    ahb_hwdata = write ? wdata : 32'hDEAD_BEEF;
    while (!ahb_hreadyout) begin
      result.waits++;
      if (result.waits > 200) fail($sformatf("AHB data phase at %04h held for 200 cycles", ahb_haddr));
      @(negedge bus_clk);
      if (!rst_fab_n) begin
        ahb_idle();
        result.aborted = 1'b1;
        return;
      end
    end
    result.data = ahb_hrdata;
    result.error = ahb_hresp;
  endtask

  // One process serves every request, so the bus code exists once. A
  // request may hold two transfers, the second starting gap cycles after the
  // first ends (0: its address phase overlaps the first one's last data
  // cycle). An immediate request starts at this falling edge and can release
  // rst_fab_n in the same step.
  typedef struct {
    logic [15:0] addr;
    bit write;
    logic [2:0] size;
    logic [31:0] data;
  } ahb_transfer_t;

  ahb_transfer_t ahb_first;
  ahb_transfer_t ahb_second;
  bit ahb_has_second = 1'b0;
  int ahb_gap = 0;
  bit ahb_now = 1'b0;
  bit ahb_release_fab = 1'b0;
  bit ahb_request = 1'b0;
  ahb_result_t ahb_first_result;
  ahb_result_t ahb_second_result;

  task automatic ahb_serve_one(input ahb_transfer_t transfer, output ahb_result_t result);
    bit aborted;
    ahb_address(transfer.addr, transfer.write, transfer.size, aborted);
    if (aborted) begin
      result.aborted = 1'b1;
      return;
    end
    ahb_data(transfer.write, transfer.data, result);
  endtask

  initial begin : ahb_master
    forever begin
      wait (ahb_request);
      if (!ahb_now) @(negedge bus_clk);
      if (ahb_release_fab) begin
        rst_fab_n = 1'b1;
        checks_on = 1'b1;
      end
      ahb_serve_one(ahb_first, ahb_first_result);
      if (ahb_has_second) begin
        repeat (ahb_gap) @(negedge bus_clk);
        ahb_serve_one(ahb_second, ahb_second_result);
      end
      ahb_request = 1'b0;
    end
  end

  // The caller holds the bus
  task automatic ahb_locked(input logic [15:0] addr, input bit write, input logic [2:0] size,
                            input logic [31:0] wdata, output ahb_result_t result, input bit now = 1'b0);
    ahb_first.addr = addr;
    ahb_first.write = write;
    ahb_first.size = size;
    ahb_first.data = wdata;
    ahb_has_second = 1'b0;
    ahb_now = now;
    ahb_release_fab = 1'b0;
    ahb_request = 1'b1;
    wait (!ahb_request);
    result = ahb_first_result;
  endtask

  task automatic ahb_transfer(input logic [15:0] addr, input bit write, input logic [2:0] size,
                              input logic [31:0] wdata, output ahb_result_t result);
    ahb_acquire();
    ahb_locked(addr, write, size, wdata, result);
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_pair(input logic [15:0] addr_a, input bit write_a, input logic [31:0] data_a,
                          input logic [15:0] addr_b, input bit write_b, input logic [31:0] data_b,
                          input int gap, output ahb_result_t first, output ahb_result_t second);
    ahb_acquire();
    ahb_first.addr = addr_a;
    ahb_first.write = write_a;
    ahb_first.size = HSIZE_WORD;
    ahb_first.data = data_a;
    ahb_second.addr = addr_b;
    ahb_second.write = write_b;
    ahb_second.size = HSIZE_WORD;
    ahb_second.data = data_b;
    ahb_has_second = 1'b1;
    ahb_gap = gap;
    ahb_now = 1'b0;
    ahb_release_fab = 1'b0;
    ahb_request = 1'b1;
    wait (!ahb_request);
    first = ahb_first_result;
    second = ahb_second_result;
    ahb_busy = 1'b0;
  endtask

  function automatic string reg_name(input logic [15:0] addr);
    case (addr)
      REG_ID:         return "ID";
      REG_CTRL:       return "CTRL";
      REG_STATUS:     return "STATUS";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_DROP_COUNT: return "DROP_COUNT";
      REG_TILE_COUNT: return "TILE_COUNT";
      REG_BAND_START: return "BAND_START";
      default:        return $sformatf("address %04h", addr);
    endcase
  endfunction

  // Register shadows, reset with rst_fab_n
  logic [31:0] ctrl_value = 32'h0;
  logic [31:0] band_start_value = 32'h0;
  logic [31:0] irq_enable_value = 32'h0;

  task automatic forget_registers();
    ctrl_value = 32'h0;
    band_start_value = 32'h0;
    irq_enable_value = 32'h0;
    run_on = 1'b0;
  endtask

  task automatic note_write(input logic [15:0] addr, input logic [31:0] data);
    case (addr)
      REG_CTRL: begin
        ctrl_value = data & CTRL_MASK;
        run_on = data[0];
      end
      REG_BAND_START: band_start_value = data & BAND_START_MASK;
      REG_IRQ_ENABLE: irq_enable_value = data & IRQ_MASK;
      default: ;
    endcase
  endtask

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string response_name(input bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  task automatic check_okay(input logic [15:0] addr, input bit write, input ahb_result_t result, input int max_waits = 0);
    string what;
    what = $sformatf("%s of %s", access_name(write), reg_name(addr));
    if (result.aborted) fail({what, " was cut by a reset"});
    if (result.error) fail({what, " got ERROR"});
    if (result.waits > max_waits) fail($sformatf("%s took %0d wait states", what, result.waits));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(addr, 1'b0, HSIZE_WORD, 32'h0, result);
    check_okay(addr, 1'b0, result);
    data = result.data;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(addr, 1'b1, HSIZE_WORD, data, result);
    check_okay(addr, 1'b1, result);
    note_write(addr, data);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", reg_name(addr), data, value, mask));
  endtask

  // ID check
  task automatic id_check(input logic [31:0] data, input string when);
    if (data[31:4] !== ID_DESIGN)
      fail($sformatf("ID reads %08h %s, expected %08h: bits 31:4 are not %07h", data, when, ID_VALUE, ID_DESIGN));
    if (data[3:0] !== 4'(METAL_REVISION))
      fail($sformatf("ID reads %08h %s, expected %08h: METAL_REV is %0d, expected metal revision %0d",
                     data, when, ID_VALUE, data[3:0], METAL_REVISION));
  endtask

  task automatic id_expect(input string when);
    logic [31:0] data;
    reg_read(REG_ID, data);
    id_check(data, when);
  endtask

  task automatic expect_error(input logic [15:0] addr, input bit write, input logic [2:0] size);
    ahb_result_t result;
    ahb_transfer(addr, write, size, 32'hFFFF_FFFF, result);
    if (result.aborted) fail("AHB transfer cut by a reset");
    if (!result.error || result.waits != 1)
      fail($sformatf("%s at %04h size %0d got %s after %0d cycles, expected the two-cycle ERROR",
                     access_name(write), addr, size, response_name(result.error), result.waits));
  endtask

  task automatic ctrl_update(input logic [31:0] set, input logic [31:0] clear);
    ahb_result_t result;
    logic [31:0] value;
    ahb_acquire();
    value = (ctrl_value | set) & ~clear;
    ahb_locked(REG_CTRL, 1'b1, HSIZE_WORD, value, result);
    ahb_busy = 1'b0;
    check_okay(REG_CTRL, 1'b1, result);
    note_write(REG_CTRL, value);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_ns, input string what);
    logic [31:0] data;
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      reg_read(REG_STATUS, data);
      if ((data & mask) == value) return;
      if ($realtime > limit) fail($sformatf("%s: STATUS still %08h after %0.0f ns", what, data, timeout_ns));
    end
  endtask

  // Twiddle window
  task automatic tw_access(input int k, input bit write, input logic [31:0] value, output ahb_result_t result,
                           input bit near_reset = 1'b0);
    ahb_transfer(REG_TWIDDLE + 16'(4 * k), write, HSIZE_WORD, value, result);
    if (!near_reset && !result.aborted && result.waits - int'(result.error) > TWIDDLE_WAIT_MAX)
      fail($sformatf("twiddle %0d access held for %0d cycles", k, result.waits));
    if (!result.aborted && !result.error && write) twiddle_now[k] = value;
  endtask

  task automatic tw_check(input int k);
    ahb_result_t result;
    tw_access(k, 1'b0, 32'h0, result);
    if (result.aborted || result.error) fail($sformatf("read of twiddle %0d failed with the window open", k));
    if (result.data !== twiddle_now[k]) fail($sformatf("twiddle %0d reads %08h, expected %08h", k, result.data, twiddle_now[k]));
  endtask

  task automatic open_twiddle_window();
    ctrl_update(CTRL_TW_HOLD, 32'h0);
    wait_status(STATUS_TW_OPEN, STATUS_TW_OPEN, 200000.0, "twiddle window did not open");
  endtask

  task automatic load_twiddles(input bit full_readback);
    ahb_result_t result;
    open_twiddle_window();
    for (int k = 0; k < TWIDDLES; k++) begin
      tw_access(k, 1'b1, twiddle[k], result);
      if (result.aborted || result.error) fail($sformatf("write of twiddle %0d failed with the window open", k));
    end
    if (full_readback) begin
      for (int k = 0; k < TWIDDLES; k++) tw_check(k);
    end else begin
      tw_check(0);
      tw_check(1);
      tw_check(128);
      tw_check(255);
      repeat (4) tw_check($urandom_range(TWIDDLES - 1));
    end
    ctrl_update(32'h0, CTRL_TW_HOLD);
  endtask

  // Waits
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge bus_clk);
  endtask

  task automatic wait_drained(input string what);
    last_progress = $realtime;
    while (send_queue.size() != 0 || frame_busy || expect_queue.size() != 0 || pixel_open) begin
      @(negedge bus_clk);
      if ($realtime - last_progress > PROGRESS_TIMEOUT_NS)
        fail($sformatf("%s: no progress for %0.0f ns with %0d spectrum beats and %0d tiles outstanding",
                       what, PROGRESS_TIMEOUT_NS, expect_queue.size(), send_queue.size() + int'(frame_busy)));
    end
  endtask

  task automatic wait_frames_sent();
    last_progress = $realtime;
    while (send_queue.size() != 0 || frame_busy) begin
      @(negedge bus_clk);
      if ($realtime - last_progress > PROGRESS_TIMEOUT_NS) fail("frame stream stopped");
    end
  endtask

  // Polls STATUS until the core is out of reset, then frm_tready must rise
  // within eight clk_fab cycles (with a cycle for sampling)
  task automatic wait_core_ready(input string what);
    logic [31:0] data;
    realtime limit;
    limit = $realtime + 20000.0;
    forever begin
      reg_read(REG_STATUS, data);
      if (!data[1]) break;
      if ($realtime > limit) fail({what, ": STATUS.CORE_RESET still 1 after 20 us"});
    end
    if (run_on) begin
      for (int i = 0; !frm_tready; i++) begin
        if (i > READY_AFTER_CORE_RESET + 1) fail({what, ": frm_tready low 8 cycles after STATUS.CORE_RESET fell"});
        @(negedge bus_clk);
      end
    end
  endtask

  // A cut pixel must have been ended by its abort beat
  task automatic close_reset_window(input string what);
    sink_mode = SINK_READY;
    wait_cycles(40);
    if (pixel_open)
      fail($sformatf("%s: pixel cut by the reset at %0.3f ns was not ended by an abort beat (last beat taken %s)",
                     what, reset_time, describe(last_entry)));
    carry_queue.delete();
    window_open = 1'b0;
  endtask

  // Resets
  longint ref_release_cycle = 0;

  // Reset at a set point after the next AHB address phase is taken. This
  // runs as a process of its own rather than a fork and join in the test,
  // because Verilator's split functions lose the join's state once line
  // coverage makes a test process long.
  bit inject_armed = 1'b0;
  int inject_cycles = 0;
  real inject_delay_ns = 0.0;
  bit inject_fab = 1'b0;
  realtime inject_time = 0.0;

  task automatic arm_reset(input int cycles, input real delay_ns, input bit fab);
    inject_cycles = cycles;
    inject_delay_ns = delay_ns;
    inject_fab = fab;
    inject_armed = 1'b1;
  endtask

  initial begin : reset_injector
    forever begin
      wait (inject_armed);
      @ahb_address_taken;
      wait_cycles(inject_cycles);
      #(inject_delay_ns);
      rst_ref_n = 1'b0;
      if (inject_fab) rst_fab_n = 1'b0;
      inject_time = $realtime;
      inject_armed = 1'b0;
    end
  end

  task automatic release_ref_reset();
    rst_ref_n = 1'b1;
    ref_release_cycle = ref_cycles + 1;
  endtask

  // rst_fab_n rises at a falling edge of clk_fab, and an AHB access starts
  // in that same cycle
  task automatic release_fab_reset_with(input logic [15:0] addr, input bit write, input logic [31:0] data,
                                        output ahb_result_t result, input bit aligned = 1'b0);
    ahb_acquire();
    if (!aligned) @(negedge bus_clk);
    forget_registers();
    ahb_first.addr = addr;
    ahb_first.write = write;
    ahb_first.size = HSIZE_WORD;
    ahb_first.data = data;
    ahb_has_second = 1'b0;
    ahb_now = 1'b1;
    ahb_release_fab = 1'b1;
    ahb_request = 1'b1;
    wait (!ahb_request);
    result = ahb_first_result;
    ahb_busy = 1'b0;
    if (result.aborted || result.error)
      fail($sformatf("access to %s in the first cycle after rst_fab_n rose failed", reg_name(addr)));
    if (result.waits > 16) fail($sformatf("access in the first cycle after rst_fab_n held %0d cycles", result.waits));
    if (write) note_write(addr, data);
  endtask

  task automatic power_on();
    ahb_result_t result;
    rst_ref_n = 1'b0;
    rst_fab_n = 1'b0;
    #(random_ns(400.0, 500.0));
    release_ref_reset();
    #(random_ns(0.0, 40.0));
    release_fab_reset_with(REG_ID, 1'b0, 32'h0, result);
    id_check(result.data, "in the first cycle after reset");
    wait_core_ready("power-on");
  endtask

  task automatic configure(input int case_id, input logic [31:0] ctrl);
    reg_write(REG_BAND_START, case_band_start[case_id]);
    reg_write(REG_CTRL, ctrl | CTRL_RUN);
  endtask

  task automatic start_up(input int case_id);
    load_case(case_id);
    load_twiddle_file();
    power_on();
    load_twiddles(1'b0);
    configure(case_id, 32'h0);
  endtask

  // Rate switches
  int rate_switches = 0;
  realtime last_switch_time = 0.0;

  task automatic switch_rate();
    logic [31:0] want;
    ctrl_update(ctrl_value[1] ? 32'h0 : CTRL_RATE_LOW, ctrl_value[1] ? CTRL_RATE_LOW : 32'h0);
    want = ctrl_value[1] ? STATUS_RATE_IS_LOW : 32'h0;
    wait_status(STATUS_RATE_IS_LOW, want, 1000.0, "clock switch did not complete");
    rate_switches++;
    last_switch_time = $realtime;
  endtask

  task automatic switch_rates(input int count, input real max_gap_ns);
    for (int i = 0; i < count; i++) begin
      #(random_ns(200.0, max_gap_ns));
      switch_rate();
    end
  endtask

  task automatic set_rate(input bit low);
    if (ctrl_value[1] != low) switch_rate();
  endtask

  // Registers after a run of good tiles
  task automatic check_counts(input int tiles, input int drops);
    reg_expect(REG_TILE_COUNT, COUNT_MASK, tiles);
    reg_expect(REG_DROP_COUNT, COUNT_MASK, drops);
  endtask

  function automatic int random_tile(input int case_id);
    return $urandom_range(case_tiles[case_id] - 1);
  endfunction

  task automatic print_figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // Workload: eight tiles for throughput, idle, two tiles and a long stop,
  // then four tiles under twenty rate switches
  task automatic test_workload();
    longint cycles;
    longint per_pixel;
    int tiles;
    start_up(CASE_WORKLOAD);

    pixel_end_cycle.delete();
    pixel_end_time.delete();
    for (int t = 0; t < 8; t++) send_tile(CASE_WORKLOAD, t % case_tiles[CASE_WORKLOAD]);
    wait_drained("workload, eight tiles");
    if (pixel_end_cycle.size() != 32) fail($sformatf("eight tiles gave %0d pixels", pixel_end_cycle.size()));

    // Full rate throughout, so clk_core cycles are clk_ref cycles. The
    // interval from the end of pixel 7 to the end of pixel 31 is the steady
    // state of six tiles (24 interferograms).
    cycles = pixel_end_cycle[31] - pixel_end_cycle[7];
    per_pixel = (cycles + 12) / 24;
    print_figure("busy_start_ns", longint'(pixel_end_time[7]));
    print_figure("busy_end_ns", longint'(pixel_end_time[31]));
    print_figure("core_cycles_per_interferogram", per_pixel);
    if (per_pixel > longint'(CORE_CYCLE_BUDGET))
      fail($sformatf("%0d core cycles per interferogram, over the budget of %0d", per_pixel, CORE_CYCLE_BUDGET));
    check_counts(8, 0);
    reg_expect(REG_IRQ_STATUS, IRQ_MASK, IRQ_TILE);

    // Idle window with clocks running
    @(negedge bus_clk);
    print_figure("idle_start_ns", longint'($realtime));
    #25000.0;
    print_figure("idle_end_ns", longint'($realtime));

    // Wake from idle: two tiles, then a long stop
    send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    wait_drained("workload, two tiles after idle");
    #20000.0;

    // Twenty rate switches over four tiles
    tiles = 4;
    for (int t = 0; t < tiles; t++) send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    fork
      switch_rates(20, 25000.0);
    join_none
    wait_drained("workload under rate switches");
    if (rate_switches != 20) fail($sformatf("only %0d of 20 rate switches fell within the tiles", rate_switches));
    check_counts(14, 0);
    $display("workload: %0d spectrum beats checked, %0d rate switches, last at %0.0f ns",
             beats_checked, rate_switches, last_switch_time);
  endtask

  // rst_ref_n alone with spc_tready low and a twiddle access in flight
  task automatic test_reset_ref();
    ahb_result_t flight;
    ahb_result_t result;
    int k;
    int touched[$];
    logic [31:0] data;
    realtime hold_ns;
    realtime reset_start;
    int refused;
    start_up(CASE_WORKLOAD);
    reg_write(REG_IRQ_ENABLE, IRQ_DROP);

    // Stop the sink in the middle of a pixel
    for (int t = 0; t < 3; t++) send_tile(CASE_WORKLOAD, t % case_tiles[CASE_WORKLOAD]);
    sink_hold_after = PIXEL_BINS * $urandom_range(1, 2) + $urandom_range(1, PIXEL_BINS - 2);
    while (sink_mode != SINK_HOLD) @(negedge bus_clk);
    open_twiddle_window();

    // Reset while a twiddle read waits for the core
    k = $urandom_range(TWIDDLES - 1);
    hold_ns = random_ns(RESET_MIN_NS, 600.0);
    arm_reset($urandom_range(1, 8), random_ns(0.0, FAB_PERIOD_NS), 1'b0);
    tw_access(k, 1'b0, 32'h0, flight, 1'b1);
    wait (!inject_armed);
    reset_start = inject_time;
    if (flight.aborted) fail("twiddle read cut by rst_ref_n");
    if (!flight.error && flight.data !== twiddle_now[k])
      fail($sformatf("twiddle read in flight at the reset returned %08h, expected %08h", flight.data, twiddle_now[k]));
    $display("reset_ref: twiddle read in flight got %s", response_name(flight.error));
    wait (!rst_ref_n);

    // While the core is in reset
    wait_cycles(8);
    reg_expect(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET);
    tw_access(k, 1'b0, 32'h0, result, 1'b1);
    if (!result.error) fail("twiddle read during rst_ref_n got OKAY");
    k = $urandom_range(TWIDDLES - 1);
    touched.push_back(k);
    tw_access(k, 1'b1, ~twiddle[k], result, 1'b1);
    if (!result.error) fail("twiddle write during rst_ref_n got OKAY");
    reg_expect(REG_CTRL, CTRL_MASK, ctrl_value);
    reg_expect(REG_BAND_START, BAND_START_MASK, band_start_value);
    reg_expect(REG_IRQ_ENABLE, IRQ_MASK, irq_enable_value);
    reg_write(REG_DROP_COUNT, 32'h0);
    drops_expected = 0;
    if (frm_tready) fail("frm_tready high during rst_ref_n");
    while ($realtime < reset_start + hold_ns) @(negedge bus_clk);

    // Release just after a rising edge, with a twiddle write taken on the next one
    #(FAB_PERIOD_NS / 2.0 + random_ns(0.1, 4.0));
    release_ref_reset();
    @(negedge bus_clk);
    k = $urandom_range(TWIDDLES - 1);
    touched.push_back(k);
    ahb_acquire();
    ahb_locked(REG_TWIDDLE + 16'(4 * k), 1'b1, HSIZE_WORD, ~twiddle[k], result, 1'b1);
    ahb_busy = 1'b0;
    if (!result.error) fail("twiddle write in the first cycle after rst_ref_n rose got OKAY");
    reg_expect(REG_BAND_START, BAND_START_MASK, band_start_value);
    wait_core_ready("reset_ref");

    // Held beat, then the abort beat
    wait_cycles($urandom_range(200));
    close_reset_window("reset_ref");
    if (aborts_seen != 1) fail($sformatf("%0d abort beats after one cut pixel", aborts_seen));

    // Twiddles untouched by the refused writes
    wait_status(STATUS_TW_OPEN, STATUS_TW_OPEN, 200000.0, "twiddle window did not reopen after the reset");
    foreach (touched[i]) tw_check(touched[i]);
    tw_check($urandom_range(TWIDDLES - 1));
    ctrl_update(32'h0, CTRL_TW_HOLD);

    // Full traffic again
    wait_frames_sent();
    for (int t = 0; t < 2; t++) send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    wait_drained("reset_ref, traffic after the reset");
    wait_cycles(50);
    reg_expect(REG_DROP_COUNT, COUNT_MASK, drops_expected);
    reg_expect(REG_IRQ_STATUS, IRQ_DROP, drops_expected > 0 ? IRQ_DROP : 32'h0);
    if (irq !== (drops_expected > 0)) fail("irq does not follow IRQ_STATUS.DROP");

    // Twiddle accesses that meet the start of a core reset, with rst_ref_n
    // falling zero to five cycles ahead of the address phase. From four
    // cycles on the fabric side has seen the reset and must refuse.
    refused = 0;
    for (int i = 0; i < 12; i++) begin
      open_twiddle_window();
      k = $urandom_range(TWIDDLES - 1);
      tw_check(k);
      ahb_acquire();
      #(random_ns(0.0, FAB_PERIOD_NS - 0.5));
      rst_ref_n = 1'b0;
      reset_start = $realtime;
      @(negedge bus_clk);
      wait_cycles(i / 2);
      ahb_locked(REG_TWIDDLE + 16'(4 * k), i % 2 == 1, HSIZE_WORD, twiddle[k], result, 1'b1);
      ahb_busy = 1'b0;
      if (result.aborted) fail("twiddle access cut by rst_ref_n");
      refused += int'(result.error);
      if (i / 2 >= 4 && !result.error)
        fail($sformatf("twiddle %s %0d cycles after rst_ref_n fell got OKAY", access_name(i % 2 == 1), i / 2));
      if (!result.error && i % 2 == 0 && result.data !== twiddle_now[k])
        fail($sformatf("twiddle read at the start of a reset returned %08h, expected %08h", result.data, twiddle_now[k]));
      while ($realtime < reset_start + RESET_MIN_NS) @(negedge bus_clk);
      release_ref_reset();
      wait_core_ready("reset_ref, twiddle sweep");
      wait_status(STATUS_TW_OPEN, STATUS_TW_OPEN, 20000.0, "twiddle window did not reopen in the sweep");
      tw_check($urandom_range(TWIDDLES - 1));
      tw_check(k);
      close_reset_window("reset_ref, twiddle sweep");
    end
    wait_status(STATUS_TW_OPEN, STATUS_TW_OPEN, 200000.0, "twiddle window did not reopen after the sweep");
    tw_check(k);
    ctrl_update(32'h0, CTRL_TW_HOLD);
    $display("reset_ref: %0d of 12 twiddle accesses at the start of a reset refused", refused);
    $display("reset_ref: %0d beats checked, %0d abort beat, %0d drops", beats_checked, aborts_seen, drops_expected);
  endtask

  // rst_fab_n alone: mid-output, then mid-ingest
  task automatic test_reset_fab();
    ahb_result_t result;
    start_up(CASE_WORKLOAD);

    // In the middle of a pixel on the spectrum stream
    for (int t = 0; t < 3; t++) send_tile(CASE_WORKLOAD, t % case_tiles[CASE_WORKLOAD]);
    while (beats_taken < PIXEL_BINS + 40) @(negedge bus_clk);
    wait_cycles($urandom_range(80));
    if (coin()) sink_mode = SINK_HOLD;
    #(random_ns(0.0, FAB_PERIOD_NS));
    rst_fab_n = 1'b0;
    #(random_ns(RESET_MIN_NS, 500.0));
    release_fab_reset_with(REG_BAND_START, 1'b1, case_band_start[CASE_WORKLOAD], result);
    reg_expect(REG_BAND_START, BAND_START_MASK, case_band_start[CASE_WORKLOAD]);
    reg_expect(REG_CTRL, CTRL_MASK, 32'h0);
    reg_expect(REG_IRQ_ENABLE, IRQ_MASK, 32'h0);
    reg_expect(REG_IRQ_STATUS, IRQ_MASK, 32'h0);
    check_counts(0, 0);
    wait_cycles($urandom_range(100));
    sink_mode = SINK_READY;
    wait_core_ready("reset_fab");
    reg_write(REG_CTRL, CTRL_RUN);
    close_reset_window("reset_fab");
    for (int t = 0; t < 2; t++) send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    wait_drained("reset_fab, traffic after the first reset");

    // In the middle of a tile on the frame stream, STATUS read first
    send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    while (frame_index < 2) @(negedge bus_clk);
    #(random_ns(100.0, 6000.0));
    rst_fab_n = 1'b0;
    #(random_ns(RESET_MIN_NS, 500.0));
    release_fab_reset_with(REG_STATUS, 1'b0, 32'h0, result);
    if ((result.data & STATUS_MASK) !== STATUS_CORE_RESET)
      fail($sformatf("STATUS reads %08h in the first cycle after rst_fab_n, expected CORE_RESET alone", result.data));
    id_expect("after rst_fab_n alone");
    configure(CASE_WORKLOAD, 32'h0);
    wait_core_ready("reset_fab");
    close_reset_window("reset_fab");
    send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    wait_drained("reset_fab, traffic after the second reset");
    check_counts(1, 0);
    $display("reset_fab: %0d beats checked, %0d abort beats", beats_checked, aborts_seen);
  endtask

  // Both resets together for exactly the minimum length
  task automatic both_resets(input string what);
    ahb_result_t result;
    realtime start;
    start = $realtime;
    rst_ref_n = 1'b0;
    rst_fab_n = 1'b0;
    #(RESET_MIN_NS);
    release_ref_reset();
    do @(negedge bus_clk); while ($realtime < start + RESET_MIN_NS);
    release_fab_reset_with(REG_BAND_START, 1'b1, case_band_start[CASE_WORKLOAD], result, 1'b1);
    reg_expect(REG_CTRL, CTRL_MASK, 32'h0);
    wait_core_ready(what);
  endtask

  task automatic restart_traffic(input string what, input bit low);
    reg_write(REG_CTRL, CTRL_RUN | (low ? CTRL_RATE_LOW : 32'h0));
    close_reset_window(what);
  endtask

  task automatic test_reset_both();
    ahb_result_t result;
    int k;
    bit low;
    start_up(CASE_WORKLOAD);

    // From random states in traffic, half of them while spectra leave, so
    // that the spectrum FIFO holds beats when the resets hit
    for (int i = 0; i < 4; i++) begin
      set_rate(coin());
      sink_mode = SINK_RANDOM;
      for (int t = 0; t < 3; t++) send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
      if (i % 2 == 0) begin
        sink_hold_after = beats_taken + $urandom_range(1, 2 * PIXEL_BINS);
        while (sink_mode != SINK_HOLD) @(negedge bus_clk);
        if (coin()) sink_mode = SINK_RANDOM;
        wait_cycles($urandom_range(60));
      end else begin
        #(random_ns(0.0, 60000.0));
      end
      if (coin()) begin
        ctrl_update(ctrl_value[1] ? 32'h0 : CTRL_RATE_LOW, ctrl_value[1] ? CTRL_RATE_LOW : 32'h0);
        wait_cycles($urandom_range(15));
      end
      #(random_ns(0.0, FAB_PERIOD_NS));
      both_resets("reset_both, random state");
      restart_traffic("reset_both, random state", coin());
    end

    // Swept over the cycles of a BAND_START crossing, with frames crossing too
    for (int i = 0; i < 8; i++) begin
      send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
      #(random_ns(1000.0, 4000.0));
      reg_write(REG_BAND_START, case_band_start[CASE_WORKLOAD]);
      wait_cycles(i);
      #(FAB_PERIOD_NS / 2.0 + (i * 1.25 + random_ns(0.0, 1.0)));
      both_resets("reset_both, BAND_START sweep");
      restart_traffic("reset_both, BAND_START sweep", 1'b0);
    end

    // Swept over the cycles of a twiddle write crossing
    for (int i = 0; i < 4; i++) begin
      open_twiddle_window();
      k = $urandom_range(TWIDDLES - 1);
      arm_reset(i, FAB_PERIOD_NS / 2.0 + random_ns(0.0, FAB_PERIOD_NS), 1'b1);
      tw_access(k, 1'b1, twiddle[k], result, 1'b1);
      wait (!inject_armed);
      wait (!rst_fab_n);
      #(RESET_MIN_NS - 1.0);
      release_ref_reset();
      @(negedge bus_clk);
      release_fab_reset_with(REG_BAND_START, 1'b1, case_band_start[CASE_WORKLOAD], result);
      wait_core_ready("reset_both, twiddle sweep");
      restart_traffic("reset_both, twiddle sweep", 1'b0);
    end

    // Traffic at a random rate, bit-exact and with no stale beat or drop
    low = coin();
    sink_mode = SINK_READY;
    set_rate(low);
    for (int t = 0; t < 2; t++) send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    wait_drained("reset_both, traffic after the resets");
    check_counts(2, 0);
    $display("reset_both: %0d resets, %0d beats checked, %0d abort beats, final rate low %0d",
             resets_seen, beats_checked, aborts_seen, low);
  endtask

  // Register map, interrupts, drops and the TW_HOLD race
  task automatic test_regs();
    logic [31:0] data;
    ahb_result_t first;
    ahb_result_t second;
    ahb_result_t result;
    int k;
    int gap;
    int okay_count;
    int error_count;
    int touched[$];
    int tiles;
    logic [15:0] unmapped [10] = '{16'h0020, 16'h0024, 16'h003C, 16'h0100, 16'h03FC,
                                   16'h0800, 16'h0804, 16'h1000, 16'h8000, 16'hFFFC};

    load_case(CASE_WORKLOAD);
    load_twiddle_file();
    power_on();

    // Reset values
    id_expect("after reset");
    reg_expect(REG_CTRL, CTRL_MASK, 32'h0);
    reg_expect(REG_STATUS, STATUS_MASK, 32'h0);
    reg_expect(REG_IRQ_STATUS, IRQ_MASK, 32'h0);
    reg_expect(REG_IRQ_ENABLE, IRQ_MASK, 32'h0);
    reg_expect(REG_DROP_COUNT, COUNT_MASK, 32'h0);
    reg_expect(REG_TILE_COUNT, COUNT_MASK, 32'h0);
    reg_expect(REG_BAND_START, BAND_START_MASK, 32'h0);
    if (irq !== 1'b0) fail("irq high after reset");

    // ERROR for other sizes, misaligned and unmapped addresses and a closed window
    for (int size = 0; size < 8; size++) begin
      if (size == int'(HSIZE_WORD)) continue;
      expect_error(REG_CTRL, 1'b1, size[2:0]);
      expect_error(REG_BAND_START, 1'b0, size[2:0]);
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(REG_CTRL + 16'(offset), 1'b1, HSIZE_WORD);
      expect_error(REG_ID + 16'(offset), 1'b0, HSIZE_WORD);
      expect_error(REG_TWIDDLE + 16'(offset), 1'b0, HSIZE_WORD);
    end
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 1'b0, HSIZE_WORD);
      expect_error(unmapped[i], 1'b1, HSIZE_WORD);
    end
    expect_error(REG_TWIDDLE, 1'b0, HSIZE_WORD);
    expect_error(REG_TWIDDLE, 1'b1, HSIZE_WORD);
    expect_error(REG_TWIDDLE + 16'h03FC, 1'b0, HSIZE_WORD);
    expect_error(REG_TWIDDLE + 16'h03FC, 1'b1, HSIZE_WORD);
    reg_expect(REG_CTRL, CTRL_MASK, 32'h0);
    reg_expect(REG_BAND_START, BAND_START_MASK, 32'h0);

    // Read-write fields
    reg_write(REG_BAND_START, 32'hFFFF_FFFF);
    reg_expect(REG_BAND_START, BAND_START_MASK, BAND_START_MASK);
    reg_write(REG_BAND_START, 32'h00AA_0155);
    reg_expect(REG_BAND_START, BAND_START_MASK, 32'h00AA_0155);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, IRQ_MASK, IRQ_MASK);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_ENABLE, IRQ_MASK, 32'h0);
    switch_rate();
    reg_expect(REG_CTRL, CTRL_MASK, CTRL_RATE_LOW);
    switch_rate();
    reg_expect(REG_STATUS, STATUS_MASK, 32'h0);
    open_twiddle_window();
    reg_expect(REG_CTRL, CTRL_MASK, CTRL_TW_HOLD);
    ctrl_update(32'h0, CTRL_TW_HOLD);
    reg_expect(REG_STATUS, STATUS_TW_OPEN, 32'h0);

    // Read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_TILE_COUNT, 32'h0000_1234);
    id_expect("after a write of 0");
    reg_expect(REG_STATUS, STATUS_MASK, 32'h0);
    reg_expect(REG_TILE_COUNT, COUNT_MASK, 32'h0);
    if (irq !== 1'b0) fail("irq high with nothing enabled");

    // Twiddles with a full read-back
    load_twiddles(1'b1);
    configure(CASE_WORKLOAD, 32'h0);

    // TILE event, W1C and irq
    reg_write(REG_IRQ_ENABLE, IRQ_TILE);
    send_tile(CASE_WORKLOAD, 0);
    wait_drained("regs, first tile");
    wait_cycles(50);
    reg_expect(REG_IRQ_STATUS, IRQ_MASK, IRQ_TILE);
    reg_expect(REG_TILE_COUNT, COUNT_MASK, 32'd1);
    if (irq !== 1'b1) fail("irq low with IRQ_STATUS.TILE set and enabled");
    reg_write(REG_IRQ_ENABLE, IRQ_DROP);
    wait_cycles(2);
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS.TILE set but not enabled");
    reg_write(REG_IRQ_ENABLE, IRQ_TILE);
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_write(REG_IRQ_STATUS, IRQ_DROP);
    reg_expect(REG_IRQ_STATUS, IRQ_MASK, IRQ_TILE);
    reg_write(REG_IRQ_STATUS, IRQ_TILE);
    reg_expect(REG_IRQ_STATUS, IRQ_MASK, 32'h0);
    wait_cycles(2);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");

    // Malformed tiles: bad format code, early tlast, missing tlast
    reg_write(REG_IRQ_ENABLE, IRQ_DROP);
    drops_expected = 0;
    send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD), FLAW_FORMAT);
    send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD), FLAW_SHORT, $urandom_range(1, TILE_BEATS - 1));
    send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD), FLAW_LONG, TILE_BEATS + $urandom_range(1, 40));
    send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    wait_drained("regs, malformed tiles");
    wait_cycles(50);
    if (drops_expected != 3) fail("bench: three malformed tiles were not all sent");
    reg_expect(REG_DROP_COUNT, COUNT_MASK, 32'd3);
    reg_expect(REG_TILE_COUNT, COUNT_MASK, 32'd2);
    reg_expect(REG_IRQ_STATUS, IRQ_MASK, IRQ_DROP | IRQ_TILE);
    if (irq !== 1'b1) fail("irq low with IRQ_STATUS.DROP set and enabled");
    reg_write(REG_DROP_COUNT, 32'h0000_0055);
    reg_expect(REG_DROP_COUNT, COUNT_MASK, 32'h0);
    reg_expect(REG_IRQ_STATUS, IRQ_DROP, IRQ_DROP);
    reg_write(REG_IRQ_STATUS, IRQ_MASK);
    wait_cycles(2);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS.DROP was cleared");

    // TW_HOLD cleared against a twiddle write, with pixels waiting for the FFT.
    // The write carries the right value, so only a port clash or a stray
    // address can change the spectra.
    tiles = 4;
    for (int t = 0; t < tiles; t++) send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    okay_count = 0;
    error_count = 0;
    for (int i = 0; i < 14; i++) begin
      while (expect_queue.size() == 0) @(negedge bus_clk);
      open_twiddle_window();
      k = $urandom_range(TWIDDLES - 1);
      gap = i < 8 ? 0 : i - 8;
      ctrl_value = ctrl_value & ~CTRL_TW_HOLD;
      if (i % 4 == 3) begin
        ahb_pair(REG_TWIDDLE + 16'(4 * k), 1'b1, twiddle[k], REG_CTRL, 1'b1, ctrl_value, gap, first, second);
        if (first.error) fail($sformatf("twiddle write before clearing TW_HOLD got ERROR (gap %0d)", gap));
        if (second.error) fail("CTRL write after a twiddle write got ERROR");
      end else begin
        ahb_pair(REG_CTRL, 1'b1, ctrl_value, REG_TWIDDLE + 16'(4 * k), 1'b1, twiddle[k], gap, first, second);
        if (first.error) fail("CTRL write clearing TW_HOLD got ERROR");
        if (gap > 0 && !second.error) fail($sformatf("twiddle write %0d cycles after clearing TW_HOLD got OKAY", gap));
        if (second.error) error_count++;
        else okay_count++;
        if (second.waits - int'(second.error) > TWIDDLE_WAIT_MAX)
          fail($sformatf("twiddle write held for %0d cycles", second.waits));
      end
      wait_cycles($urandom_range(40, 400));
    end
    wait_drained("regs, tiles under the TW_HOLD race");
    $display("regs: TW_HOLD race, twiddle write right after the clear got OKAY %0d and ERROR %0d times",
             okay_count, error_count);

    // The same race with wrong values and the FFT idle, then read back
    for (int i = 0; i < 6; i++) begin
      open_twiddle_window();
      k = $urandom_range(TWIDDLES - 1);
      touched.push_back(k);
      ctrl_value = ctrl_value & ~CTRL_TW_HOLD;
      if (i < 2) begin
        ahb_pair(REG_TWIDDLE + 16'(4 * k), 1'b1, ~twiddle[k], REG_CTRL, 1'b1, ctrl_value, i, first, second);
        if (first.error) fail($sformatf("twiddle %0d write with the window open, %0d cycles before clearing TW_HOLD, got ERROR", k, i));
        twiddle_now[k] = ~twiddle[k];
      end else begin
        ahb_pair(REG_CTRL, 1'b1, ctrl_value, REG_TWIDDLE + 16'(4 * k), 1'b1, ~twiddle[k], i - 2, first, second);
        if (i > 2 && !second.error) fail($sformatf("twiddle %0d write %0d cycles after clearing TW_HOLD got OKAY", k, i - 2));
        if (!second.error) twiddle_now[k] = ~twiddle[k];
      end
    end
    open_twiddle_window();
    foreach (touched[i]) tw_check(touched[i]);
    foreach (touched[i]) begin
      tw_access(touched[i], 1'b1, twiddle[touched[i]], result);
      if (result.error) fail("twiddle restore got ERROR");
    end
    foreach (touched[i]) tw_check(touched[i]);
    ctrl_update(32'h0, CTRL_TW_HOLD);
    send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    wait_drained("regs, tile after the twiddle restore");
    check_counts(3 + tiles, 0);
    $display("regs: %0d beats checked", beats_checked);
  endtask

  // Random back-pressure on both streams
  bit pressure_on = 1'b0;

  task automatic vary_sink();
    while (pressure_on) begin
      case ($urandom_range(9))
        0, 1, 2, 3, 4: sink_mode = SINK_RANDOM;
        5, 6, 7:       sink_mode = SINK_HOLD;
        default:       sink_mode = SINK_READY;
      endcase
      #(random_ns(500.0, sink_mode == SINK_HOLD ? 30000.0 : 15000.0));
    end
    sink_mode = SINK_READY;
  endtask

  task automatic test_backpressure();
    load_case(CASE_TONE);
    start_up(CASE_WORKLOAD);
    reg_write(REG_BAND_START, case_band_start[CASE_TONE]);
    frame_gap_percent = 30;
    pressure_on = 1'b1;
    fork
      vary_sink();
    join_none
    send_case(CASE_TONE);
    wait_drained("backpressure, tone");
    reg_write(REG_BAND_START, case_band_start[CASE_WORKLOAD]);
    for (int t = 0; t < 2; t++) send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    wait_drained("backpressure, workload");
    pressure_on = 1'b0;
    check_counts(case_tiles[CASE_TONE] + 2, 0);
    $display("backpressure: %0d beats checked", beats_checked);
  endtask

  task automatic test_malformed();
    start_up(CASE_MALFORMED);
    reg_write(REG_IRQ_ENABLE, IRQ_DROP);
    frame_gap_percent = 10;
    drops_expected = 0;
    send_case(CASE_MALFORMED);
    wait_drained("malformed");
    wait_cycles(50);
    if (drops_expected != case_drops[CASE_MALFORMED]) fail("bench: drop count of the case disagrees");
    check_counts(case_bins[CASE_MALFORMED] / TILE_BINS, case_drops[CASE_MALFORMED]);
    reg_expect(REG_IRQ_STATUS, IRQ_DROP, case_drops[CASE_MALFORMED] > 0 ? IRQ_DROP : 32'h0);
    if (irq !== (case_drops[CASE_MALFORMED] > 0)) fail("irq does not follow IRQ_STATUS.DROP");
    reg_write(REG_IRQ_STATUS, IRQ_MASK);
    wait_cycles(2);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS was cleared");
    $display("malformed: %0d beats checked, %0d tiles dropped", beats_checked, drops_expected);
  endtask

  // rst_ref_n at low rate on both clk_half phases and four points of the
  // clk_ref period. The divider restarts at each release, so the edge count
  // from the release fixes the clk_half phase.
  task automatic test_rate_reset();
    longint target;
    real fraction;
    start_up(CASE_WORKLOAD);
    set_rate(1'b1);
    for (int i = 0; i < 8; i++) begin
      send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
      target = ref_release_cycle + (i % 2);
      while (target < ref_cycles + 600 + $urandom_range(600)) target += 2;
      while (ref_cycles < target) @(posedge clk_ref);
      fraction = 0.1 + 0.25 * (i / 2);
      #(fraction * ref_period_ns);
      rst_ref_n = 1'b0;
      wait_cycles(8);
      reg_expect(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET);
      reg_write(REG_DROP_COUNT, 32'h0);
      drops_expected = 0;
      #(random_ns(RESET_MIN_NS, 400.0));
      reg_expect(REG_STATUS, STATUS_RATE_IS_LOW, 32'h0);
      release_ref_reset();
      wait_core_ready("rate_reset");
      wait_status(STATUS_RATE_IS_LOW, STATUS_RATE_IS_LOW, 2000.0, "low rate not restored after rst_ref_n");
      close_reset_window("rate_reset");
      wait_frames_sent();
      wait_cycles(100);
      reg_expect(REG_DROP_COUNT, COUNT_MASK, drops_expected);
    end
    send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    wait_drained("rate_reset, traffic after the resets");

    // Rate requests turned back within a switch, from each rate, with tiles
    // in flight
    for (int t = 0; t < 2; t++) send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    for (int i = 0; i < 16; i++) begin
      if (i == 8) set_rate(1'b0);
      reverse_rate(i % 8);
      #(random_ns(0.0, 2000.0));
    end
    wait_drained("rate_reset, traffic under turned-back requests");
    $display("rate_reset: %0d resets at low rate, %0d beats checked", resets_seen, beats_checked);
  endtask

  // CTRL.RATE_LOW flipped and restored gap cycles later. A request that
  // reverses a switch in progress settles within 15 clk_ref cycles once it
  // is seen on clk_ref, so 400 ns after the second write the old rate must
  // be back for good.
  task automatic reverse_rate(input int gap);
    ahb_result_t first;
    ahb_result_t second;
    logic [31:0] want;
    want = ctrl_value[1] ? STATUS_RATE_IS_LOW : 32'h0;
    ahb_pair(REG_CTRL, 1'b1, ctrl_value ^ CTRL_RATE_LOW, REG_CTRL, 1'b1, ctrl_value, gap, first, second);
    if (first.error || second.error) fail("CTRL write for a turned-back rate request got ERROR");
    #400.0;
    for (int i = 0; i < 4; i++) reg_expect(REG_STATUS, STATUS_RATE_IS_LOW, want);
  endtask

  // Flat tiles on the bench's own position grids, between tiles of the case,
  // at both rates and under back-pressure
  task automatic test_grids();
    start_up(CASE_WORKLOAD);
    check_weights();
    send_flat_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD), GRID_HALF);
    send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    send_flat_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD), GRID_LOW);
    send_flat_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD), GRID_HIGH);
    wait_drained("grids, full rate");
    set_rate(1'b1);
    sink_mode = SINK_RANDOM;
    frame_gap_percent = 20;
    send_flat_tile(CASE_WORKLOAD, case_tiles[CASE_WORKLOAD] - 1, GRID_STEP);
    send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    send_flat_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD), GRID_HALF);
    wait_drained("grids, low rate");
    sink_mode = SINK_READY;
    check_counts(7, 0);
    $display("grids: %0d beats checked", beats_checked);
  endtask

  // In test mode the port registers run on clk_scan, so no output may move
  // at a falling edge of clk_scan, where the bench changes the inputs. What
  // we see a quarter period after a rising edge must hold a quarter period
  // after the falling edge, unless a reset pin moved in between.
  function automatic logic [77:0] port_outputs();
    return {frm_tready, spc_tdata, spc_tuser, spc_tvalid, spc_tlast, ahb_hreadyout, ahb_hresp, ahb_hrdata, irq};
  endfunction

  longint scan_phases_checked = 0;

  initial begin : scan_phase_check
    logic [77:0] after_rise;
    bit pins_high;
    wait (scan_clocking);
    forever begin
      @(posedge clk_scan);
      #(SCAN_PERIOD_NS / 4.0);
      after_rise = port_outputs();
      pins_high = rst_ref_n && rst_fab_n;
      @(negedge clk_scan);
      #(SCAN_PERIOD_NS / 4.0);
      if (checks_on && pins_high && rst_ref_n && rst_fab_n) begin
        if (port_outputs() !== after_rise)
          fail($sformatf("outputs moved at a falling edge of clk_scan in test mode: %h, then %h",
                         after_rise, port_outputs()));
        scan_phases_checked++;
      end
    end
  end

  // Test mode with scan_en low: every scan flop on clk_scan, resets from
  // their pins
  task automatic test_scan_capture();
    ahb_result_t result;
    realtime start;
    int k;
    load_case(CASE_TONE);
    load_case(CASE_WORKLOAD);
    load_twiddle_file();

    // Both resets held from their pins
    rst_ref_n = 1'b0;
    rst_fab_n = 1'b0;
    start = $realtime;
    repeat (2) @(posedge clk_scan);
    while ($realtime < start + RESET_MIN_NS) begin
      @(negedge bus_clk);
      if (frm_tready !== 1'b0) fail("frm_tready high while both resets are held in test mode");
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("AHB slave not ready while rst_fab_n is held in test mode");
    end

    // Released together, with a STATUS read in the first cycle. With the
    // synchronizers bypassed the register file is out of reset at once, so
    // the read takes no wait state.
    release_ref_reset();
    release_fab_reset_with(REG_STATUS, 1'b0, 32'h0, result, 1'b1);
    if (result.waits != 0)
      fail($sformatf("first access after the reset pins rose in test mode held %0d cycles", result.waits));
    if ((result.data & STATUS_MASK) !== STATUS_CORE_RESET)
      fail($sformatf("STATUS reads %08h in the first cycle after reset in test mode, expected %08h",
                     result.data, STATUS_CORE_RESET));

    // Reset values
    id_expect("after reset in test mode");
    reg_expect(REG_CTRL, CTRL_MASK, 32'h0);
    reg_expect(REG_IRQ_STATUS, IRQ_MASK, 32'h0);
    reg_expect(REG_IRQ_ENABLE, IRQ_MASK, 32'h0);
    check_counts(0, 0);
    reg_expect(REG_BAND_START, BAND_START_MASK, 32'h0);
    if (irq !== 1'b0) fail("irq high after reset in test mode");
    wait_core_ready("test_mode, power-on");
    reg_expect(REG_STATUS, STATUS_MASK, 32'h0);

    // Twiddles and the tone case
    load_twiddles(1'b0);
    configure(CASE_TONE, 32'h0);
    reg_write(REG_IRQ_ENABLE, IRQ_TILE);
    send_case(CASE_TONE);
    wait_drained("test_mode, tone");
    wait_cycles(20);
    check_counts(case_tiles[CASE_TONE], 0);
    reg_expect(REG_IRQ_STATUS, IRQ_MASK, IRQ_TILE);
    if (irq !== 1'b1) fail("irq low with IRQ_STATUS.TILE set and enabled in test mode");
    reg_write(REG_IRQ_STATUS, IRQ_MASK);

    // rst_ref_n alone, straight from its pin. The fabric side sees it on the
    // first rising edge, and frm_tready falls on the next.
    reg_write(REG_BAND_START, case_band_start[CASE_WORKLOAD]);
    @(negedge bus_clk);
    rst_ref_n = 1'b0;
    start = $realtime;
    repeat (2) @(negedge bus_clk);
    if (frm_tready) fail("frm_tready high two clk_scan cycles after rst_ref_n fell in test mode");
    reg_expect(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET);
    reg_expect(REG_CTRL, CTRL_MASK, ctrl_value);
    reg_expect(REG_BAND_START, BAND_START_MASK, band_start_value);
    reg_expect(REG_IRQ_ENABLE, IRQ_MASK, irq_enable_value);
    k = $urandom_range(TWIDDLES - 1);
    tw_access(k, 1'b0, 32'h0, result, 1'b1);
    if (!result.error) fail("twiddle read during rst_ref_n got OKAY in test mode");
    while ($realtime < start + RESET_MIN_NS) begin
      @(negedge bus_clk);
      if (frm_tready) fail("frm_tready high while rst_ref_n is held in test mode");
    end
    release_ref_reset();
    wait_core_ready("test_mode, rst_ref_n");
    close_reset_window("test_mode, rst_ref_n");

    // A workload tile after the core reset
    send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
    wait_drained("test_mode, workload tile");
    reg_expect(REG_DROP_COUNT, COUNT_MASK, 32'h0);
    if (scan_phases_checked < 1000) fail($sformatf("only %0d clk_scan periods compared", scan_phases_checked));
    $display("test_mode: %0d beats checked, %0d clk_scan periods compared", beats_checked, scan_phases_checked);
  endtask

  // Each test is a process of its own, which keeps the simulator's code for
  // any one process small
  int test_id = 0;
  bit test_done = 1'b0;

  initial begin : run_workload
    wait (test_id == 1);
    test_workload();
    test_done = 1'b1;
  end

  initial begin : run_reset_ref
    wait (test_id == 2);
    test_reset_ref();
    test_done = 1'b1;
  end

  initial begin : run_reset_fab
    wait (test_id == 3);
    test_reset_fab();
    test_done = 1'b1;
  end

  initial begin : run_reset_both
    wait (test_id == 4);
    test_reset_both();
    test_done = 1'b1;
  end

  initial begin : run_regs
    wait (test_id == 5);
    test_regs();
    test_done = 1'b1;
  end

  initial begin : run_backpressure
    wait (test_id == 6);
    test_backpressure();
    test_done = 1'b1;
  end

  initial begin : run_malformed
    wait (test_id == 7);
    test_malformed();
    test_done = 1'b1;
  end

  initial begin : run_rate_reset
    wait (test_id == 8);
    test_rate_reset();
    test_done = 1'b1;
  end

  initial begin : run_grids
    wait (test_id == 9);
    test_grids();
    test_done = 1'b1;
  end

  initial begin : run_test_mode
    wait (test_id == 10);
    test_scan_capture();
    test_done = 1'b1;
  end

  // Main
  real watchdog_ns;

  initial begin : main
    real fab_phase_ns;
    real scan_phase_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", ref_period_ns));
    void'($urandom(seed));
    fab_phase_ns = random_ns(0.0, FAB_PERIOD_NS);
    $display("ifp_tb: test %s, seed %0d, clk_ref %0.3f ns, clk_fab phase %0.3f ns", test_name, seed, ref_period_ns, fab_phase_ns);
    $display("ifp_tb: metal revision %0d, ID %08h", METAL_REVISION, ID_VALUE);
    if (METAL_REVISION < 0 || METAL_REVISION > 15)
      fail($sformatf("IFP_METAL_REVISION is %0d, but METAL_REV holds 0 to 15", METAL_REVISION));
    case (test_name)
      "workload":   watchdog_ns = 3.0e6;
      "reset_both": watchdog_ns = 2.0e6;
      "test_mode":  watchdog_ns = 4.0e6;
      default:      watchdog_ns = 1.5e6;
    endcase
    // test_mode is static, so it is set before the first clock edge
    if (test_name == "test_mode") begin
      scan_clocking = 1'b1;
      test_mode = 1'b1;
      scan_phase_ns = random_ns(0.0, SCAN_PERIOD_NS);
      $display("ifp_tb: test mode, clk_scan phase %0.3f ns", scan_phase_ns);
    end
    fork
      run_ref_clock();
      run_fab_clock(fab_phase_ns);
      if (scan_clocking) run_scan_clock(scan_phase_ns);
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test not finished after %0.0f ns", watchdog_ns));
      end
    join_none

    case (test_name)
      "workload":     test_id = 1;
      "reset_ref":    test_id = 2;
      "reset_fab":    test_id = 3;
      "reset_both":   test_id = 4;
      "regs":         test_id = 5;
      "backpressure": test_id = 6;
      "malformed":    test_id = 7;
      "rate_reset":   test_id = 8;
      "grids":        test_id = 9;
      "test_mode":    test_id = 10;
      default:        fail({"unknown test ", test_name});
    endcase
    wait (test_done);

    // Nothing may follow the last expected beat
    wait_cycles(200);
    if (expect_queue.size() != 0 || carry_queue.size() != 0 || pixel_open) fail("spectrum beats outstanding at the end");
    if (!failed) begin
      $display("%s: %0d frame beats sent, %0d spectrum beats checked, %0.0f ns", test_name, frames_accepted,
               beats_checked, $realtime);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
