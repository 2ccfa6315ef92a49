// Stangeria-IFP top level
//
// The metal revision in bits 3:0 of ID is set by the define IFP_METAL_REVISION
// (0 for the base layers, 1 for the first metal-only change), which the design
// description of each revision gives.
`ifndef IFP_METAL_REVISION
`define IFP_METAL_REVISION 0
`endif
module ifp #(
  parameter int TAPS = 6,
  parameter logic [3:0] METAL_REVISION = 4'(`IFP_METAL_REVISION)
) (
  input  logic [63:0] frm_tdata,
  input  logic        frm_tvalid,
  input  logic        frm_tlast,
  output logic        frm_tready,

  output logic [31:0] spc_tdata,
  output logic [7:0]  spc_tuser,
  output logic        spc_tvalid,
  output logic        spc_tlast,
  input  logic        spc_tready,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        clk_ref,
  input  logic        clk_fab,
  input  logic        clk_scan,
  input  logic        rst_ref_n,
  input  logic        rst_fab_n,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic clk_core;
  logic clk_fab_root;
  logic clock_reset;
  logic half_request;
  logic rate_is_low;
  logic fab_rst_n;
  logic core_hold;
  logic core_rst_n;

  // unit clocks
  logic ingest_clk;
  logic resampler_clk;
  logic nonlin_clk;
  logic fft_clk;
  logic spectral_clk;
  logic stream_out_clk;
  logic ingest_en;
  logic resampler_en;
  logic nonlin_en;
  logic fft_en;
  logic spectral_en;
  logic stream_out_en;

  // register file
  logic        run;
  logic        rate_low;
  logic        tw_hold;
  logic [8:0]  k0_band0;
  logic [8:0]  k0_band1;
  logic        k0_toggle;
  logic        drop_toggle;
  logic        tile_toggle;
  logic        tw_req_toggle;
  logic [7:0]  tw_req_addr;
  logic [31:0] tw_req_wdata;
  logic        tw_req_write;
  logic        tw_ack_toggle;
  logic        tw_ack_error;

  // core copies
  logic       tw_hold_core;
  logic [8:0] k0_band0_core;
  logic [8:0] k0_band1_core;

  // frame input
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_ready;

  // ingest
  logic         ingest_busy;
  logic         ingest_waiting;
  logic         ingest_set;
  logic         ingest_set_free;
  logic         set_take;
  logic         set_commit;
  logic         set_drop;
  logic         drop_event;
  logic         ct_wr_en;
  logic         ct_wr_set;
  logic [8:0]   ct_wr_addr;
  logic [63:0]  ct_wdata;
  logic         pos_wr_en;
  logic [8:0]   pos_wr_addr;
  logic [31:0]  pos_wdata;
  logic         cal_wr_en;
  logic         cal_wr_set;
  logic [8:0]   cal_wr_addr;
  logic [63:0]  cal_wdata;
  logic [1:0]   ctx_band;
  logic [31:0]  ctx_seq;
  logic [127:0] ctx_a2;
  logic [127:0] ctx_c;
  logic [127:0] ctx_mean;

  // resampler
  logic        resampler_busy;
  logic        resampler_parked;
  logic        resampler_set;
  logic        resampler_set_ready;
  logic        set_start;
  logic        ct_rd_en;
  logic        ct_rd_set;
  logic [8:0]  ct_rd_addr;
  logic [63:0] ct0_rdata;
  logic [63:0] ct1_rdata;
  logic        pos_rd_en;
  logic [8:0]  pos_rd_addr;
  logic [31:0] pos_rdata;
  logic        rs_valid;
  logic        rs_ready;
  logic [15:0] rs_data;
  logic        rs_last;
  logic [1:0]  rs_pixel;
  logic        rs_set;

  // nonlin
  logic        nonlin_busy;
  logic        nonlin_parked;
  logic        nonlin_rs_valid;
  logic        nl_valid;
  logic        fft_nl_valid;
  logic        nl_ready;
  logic [15:0] nl_data;
  logic        nl_last;
  logic [1:0]  nl_pixel;
  logic        nl_set;

  // fft
  logic         fft_busy;
  logic         fft_idle;
  logic [3:0]   bank_a_men;
  logic [31:0]  bank_a_addr;
  logic [127:0] bank_a_rdata;
  logic [3:0]   bank_b_men;
  logic [31:0]  bank_b_addr;
  logic [127:0] bank_b_wdata;
  logic         fft_tw_rd_en;
  logic [7:0]   fft_tw_addr;
  logic [31:0]  tw_rdata;
  logic         ul_valid;
  logic         spectral_ul_valid;
  logic         ul_set;
  logic [1:0]   ul_pixel;
  logic [3:0]   ul_exp;
  logic         ul_rd_en;
  logic         fft_ul_rd_en;
  logic [8:0]   ul_bin;
  logic [31:0]  ul_rdata;
  logic         ul_release;
  logic         fft_ul_release;

  // spectral
  logic        spectral_busy;
  logic        cal_rd_en;
  logic        cal_rd_set;
  logic [8:0]  cal_rd_addr;
  logic [63:0] cal0_rdata;
  logic [63:0] cal1_rdata;
  logic        release_valid;
  logic        release_set;
  logic        sets_release_valid;
  logic        so_valid;
  logic        stream_out_so_valid;
  logic        so_ready;
  logic        spectral_so_ready;
  logic [31:0] so_data;
  logic [7:0]  so_user;
  logic        so_last;
  logic        stream_out_busy;
  logic        tile_event;

  // memory ports
  logic        ct0_men;
  logic        ct0_wen;
  logic [8:0]  ct0_addr;
  logic [63:0] ct0_wdata;
  logic        ct1_men;
  logic        ct1_wen;
  logic [8:0]  ct1_addr;
  logic [63:0] ct1_wdata;
  logic        cal0_men;
  logic        cal0_wen;
  logic [8:0]  cal0_addr;
  logic [63:0] cal0_wdata;
  logic        cal1_men;
  logic        cal1_wen;
  logic [8:0]  cal1_addr;
  logic [63:0] cal1_wdata;
  logic        tw_men;
  logic        tw_wen;
  logic [7:0]  tw_addr;
  logic [31:0] tw_wdata;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // clocks and resets
  ifp_clock_unit u_clocks (
    .clk_ref     (clk_ref),
    .clk_fab     (clk_fab),
    .clk_scan    (clk_scan),
    .test_mode   (test_mode),
    .clock_reset (clock_reset),
    .half_request(half_request),
    .clk_core    (clk_core),
    .clk_fab_root(clk_fab_root),
    .rate_is_low (rate_is_low)
  );

  ifp_reset_ctrl u_resets (
    .clk_ref     (clk_ref),
    .clk_fab     (clk_fab_root),
    .clk_core    (clk_core),
    .rst_ref_n   (rst_ref_n),
    .rst_fab_n   (rst_fab_n),
    .test_mode   (test_mode),
    .rate_low    (rate_low),
    .clock_reset (clock_reset),
    .half_request(half_request),
    .fab_rst_n   (fab_rst_n),
    .core_hold   (core_hold),
    .core_rst_n  (core_rst_n)
  );

  // register file
  ifp_ahb_regs #(
    .METAL_REVISION(METAL_REVISION)
  ) u_ahb (
    .scan_en      (scan_en),
    .clk_fab      (clk_fab_root),
    .rst_fab_pin_n(rst_fab_n),
    .fab_rst_n    (fab_rst_n),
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
    .irq          (irq),
    .core_hold    (core_hold),
    .run          (run),
    .rate_low     (rate_low),
    .tw_hold      (tw_hold),
    .k0_band0     (k0_band0),
    .k0_band1     (k0_band1),
    .k0_toggle    (k0_toggle),
    .fft_idle     (fft_idle),
    .rate_is_low  (rate_is_low),
    .drop_toggle  (drop_toggle),
    .tile_toggle  (tile_toggle),
    .tw_req_toggle(tw_req_toggle),
    .tw_req_addr  (tw_req_addr),
    .tw_req_wdata (tw_req_wdata),
    .tw_req_write (tw_req_write),
    .tw_ack_toggle(tw_ack_toggle),
    .tw_ack_rdata (tw_rdata),
    .tw_ack_error (tw_ack_error)
  );

  ifp_core_sync u_core_sync (
    .scan_en      (scan_en),
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .tw_hold      (tw_hold),
    .tw_hold_core (tw_hold_core),
    .k0_toggle    (k0_toggle),
    .k0_band0     (k0_band0),
    .k0_band1     (k0_band1),
    .k0_band0_core(k0_band0_core),
    .k0_band1_core(k0_band1_core),
    .drop_event   (drop_event),
    .tile_event   (tile_event),
    .drop_toggle  (drop_toggle),
    .tile_toggle  (tile_toggle)
  );

  // unit clock gates
  ifp_core_gating u_gating (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .in_valid           (in_valid),
    .ingest_busy        (ingest_busy),
    .ingest_waiting     (ingest_waiting),
    .set_ready          (resampler_set_ready),
    .resampler_busy     (resampler_busy),
    .resampler_parked   (resampler_parked),
    .rs_valid           (rs_valid),
    .nonlin_busy        (nonlin_busy),
    .nonlin_parked      (nonlin_parked),
    .nl_valid           (nl_valid),
    .fft_busy           (fft_busy),
    .tw_hold            (tw_hold_core),
    .fft_idle           (fft_idle),
    .ul_valid           (ul_valid),
    .spectral_busy      (spectral_busy),
    .ul_rd_en           (ul_rd_en),
    .ul_release         (ul_release),
    .release_valid      (release_valid),
    .so_valid           (so_valid),
    .so_last            (so_last),
    .so_pixel           (so_user[1:0]),
    .stream_out_busy    (stream_out_busy),
    .stream_out_ready   (so_ready),
    .ingest_en          (ingest_en),
    .resampler_en       (resampler_en),
    .nonlin_en          (nonlin_en),
    .fft_en             (fft_en),
    .spectral_en        (spectral_en),
    .stream_out_en      (stream_out_en),
    .nonlin_rs_valid    (nonlin_rs_valid),
    .fft_nl_valid       (fft_nl_valid),
    .spectral_ul_valid  (spectral_ul_valid),
    .fft_ul_rd_en       (fft_ul_rd_en),
    .fft_ul_release     (fft_ul_release),
    .sets_release_valid (sets_release_valid),
    .stream_out_so_valid(stream_out_so_valid),
    .spectral_so_ready  (spectral_so_ready),
    .tile_event         (tile_event)
  );

  ifp_clock_gate u_cg_ingest (
    .clk      (clk_core),
    .enable   (ingest_en),
    .scan_en  (scan_en),
    .gated_clk(ingest_clk)
  );

  ifp_clock_gate u_cg_resampler (
    .clk      (clk_core),
    .enable   (resampler_en),
    .scan_en  (scan_en),
    .gated_clk(resampler_clk)
  );

  ifp_clock_gate u_cg_nonlin (
    .clk      (clk_core),
    .enable   (nonlin_en),
    .scan_en  (scan_en),
    .gated_clk(nonlin_clk)
  );

  ifp_clock_gate u_cg_fft (
    .clk      (clk_core),
    .enable   (fft_en),
    .scan_en  (scan_en),
    .gated_clk(fft_clk)
  );

  ifp_clock_gate u_cg_spectral (
    .clk      (clk_core),
    .enable   (spectral_en),
    .scan_en  (scan_en),
    .gated_clk(spectral_clk)
  );

  ifp_clock_gate u_cg_stream_out (
    .clk      (clk_core),
    .enable   (stream_out_en),
    .scan_en  (scan_en),
    .gated_clk(stream_out_clk)
  );

  // frame stream
  ifp_stream_in u_stream_in (
    .scan_en   (scan_en),
    .clk_fab   (clk_fab_root),
    .fab_rst_n (fab_rst_n),
    .core_hold (core_hold),
    .run       (run),
    .frm_tdata (frm_tdata),
    .frm_tvalid(frm_tvalid),
    .frm_tlast (frm_tlast),
    .frm_tready(frm_tready),
    .clk_core  (clk_core),
    .core_rst_n(core_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_last   (in_last),
    .in_ready  (in_ready)
  );

  ifp_ingest u_ingest (
    .clk       (ingest_clk),
    .rst_n     (core_rst_n),
    .clk_en    (ingest_en),
    .busy      (ingest_busy),
    .waiting   (ingest_waiting),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_last   (in_last),
    .in_ready  (in_ready),
    .set_idx   (ingest_set),
    .set_free  (ingest_set_free),
    .set_take  (set_take),
    .set_commit(set_commit),
    .set_drop  (set_drop),
    .ct_wr_en  (ct_wr_en),
    .ct_wr_set (ct_wr_set),
    .ct_addr   (ct_wr_addr),
    .ct_wdata  (ct_wdata),
    .pos_wr_en (pos_wr_en),
    .pos_addr  (pos_wr_addr),
    .pos_wdata (pos_wdata),
    .cal_wr_en (cal_wr_en),
    .cal_wr_set(cal_wr_set),
    .cal_addr  (cal_wr_addr),
    .cal_wdata (cal_wdata),
    .ctx_band  (ctx_band),
    .ctx_seq   (ctx_seq),
    .ctx_a2    (ctx_a2),
    .ctx_c     (ctx_c),
    .ctx_mean  (ctx_mean),
    .drop_event(drop_event)
  );

  ifp_tile_sets u_sets (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .ingest_set         (ingest_set),
    .ingest_set_free    (ingest_set_free),
    .ingest_take        (set_take),
    .ingest_commit      (set_commit),
    .ingest_drop        (set_drop),
    .resampler_set      (resampler_set),
    .resampler_set_ready(resampler_set_ready),
    .resampler_start    (set_start),
    .release_valid      (sets_release_valid),
    .release_set        (release_set)
  );

  // corner-turn buffers
  ifp_shared_port #(
    .ADDR_WIDTH(9),
    .DATA_WIDTH(64),
    .SET       (1'b0)
  ) u_ct0_port (
    .write_en     (ct_wr_en),
    .write_set    (ct_wr_set),
    .writer_clk_en(ingest_en),
    .write_addr   (ct_wr_addr),
    .write_data   (ct_wdata),
    .read_en      (ct_rd_en),
    .read_set     (ct_rd_set),
    .reader_clk_en(resampler_en),
    .read_addr    (ct_rd_addr),
    .men          (ct0_men),
    .wen          (ct0_wen),
    .addr         (ct0_addr),
    .wdata        (ct0_wdata)
  );

  ifp_shared_port #(
    .ADDR_WIDTH(9),
    .DATA_WIDTH(64),
    .SET       (1'b1)
  ) u_ct1_port (
    .write_en     (ct_wr_en),
    .write_set    (ct_wr_set),
    .writer_clk_en(ingest_en),
    .write_addr   (ct_wr_addr),
    .write_data   (ct_wdata),
    .read_en      (ct_rd_en),
    .read_set     (ct_rd_set),
    .reader_clk_en(resampler_en),
    .read_addr    (ct_rd_addr),
    .men          (ct1_men),
    .wen          (ct1_wen),
    .addr         (ct1_addr),
    .wdata        (ct1_wdata)
  );

  ifp_sram_1p_512x64 u_ct0 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .men    (ct0_men),
    .wen    (ct0_wen),
    .addr   (ct0_addr),
    .wdata  (ct0_wdata),
    .rdata  (ct0_rdata)
  );

  ifp_sram_1p_512x64 u_ct1 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .men    (ct1_men),
    .wen    (ct1_wen),
    .addr   (ct1_addr),
    .wdata  (ct1_wdata),
    .rdata  (ct1_rdata)
  );

  // positions: port A written by ingest, port B read by the resampler
  ifp_sram_2p_512x32 #(
    .READ_A(1'b0),
    .READ_B(1'b1)
  ) u_pos (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .a_men  (pos_wr_en),
    .a_wen  (1'b1),
    .a_addr (pos_wr_addr),
    .a_wdata(pos_wdata),
    .a_rdata(),
    .b_men  (pos_rd_en),
    .b_wen  (1'b0),
    .b_addr (pos_rd_addr),
    .b_wdata('0),
    .b_rdata(pos_rdata)
  );

  ifp_resampler #(
    .TAPS(TAPS)
  ) u_resampler (
    .clk      (resampler_clk),
    .rst_n    (core_rst_n),
    .clk_en   (resampler_en),
    .busy     (resampler_busy),
    .parked   (resampler_parked),
    .set_idx  (resampler_set),
    .set_ready(resampler_set_ready),
    .set_start(set_start),
    .ct_rd_en (ct_rd_en),
    .ct_rd_set(ct_rd_set),
    .ct_addr  (ct_rd_addr),
    .ct0_rdata(ct0_rdata),
    .ct1_rdata(ct1_rdata),
    .pos_rd_en(pos_rd_en),
    .pos_addr (pos_rd_addr),
    .pos_rdata(pos_rdata),
    .rs_valid (rs_valid),
    .rs_ready (rs_ready),
    .rs_data  (rs_data),
    .rs_last  (rs_last),
    .rs_pixel (rs_pixel),
    .rs_set   (rs_set)
  );

  ifp_nonlin u_nonlin (
    .clk     (nonlin_clk),
    .rst_n   (core_rst_n),
    .clk_en  (nonlin_en),
    .busy    (nonlin_busy),
    .parked  (nonlin_parked),
    .rs_valid(nonlin_rs_valid),
    .rs_ready(rs_ready),
    .rs_data (rs_data),
    .rs_last (rs_last),
    .rs_pixel(rs_pixel),
    .rs_set  (rs_set),
    .ctx_a2  (ctx_a2),
    .ctx_mean(ctx_mean),
    .nl_valid(nl_valid),
    .nl_ready(nl_ready),
    .nl_data (nl_data),
    .nl_last (nl_last),
    .nl_pixel(nl_pixel),
    .nl_set  (nl_set)
  );

  // FFT and its banks: port A reads, port B writes
  ifp_fft u_fft (
    .clk         (fft_clk),
    .rst_n       (core_rst_n),
    .clk_en      (fft_en),
    .busy        (fft_busy),
    .nl_valid    (fft_nl_valid),
    .nl_ready    (nl_ready),
    .nl_data     (nl_data),
    .nl_last     (nl_last),
    .nl_pixel    (nl_pixel),
    .nl_set      (nl_set),
    .bank_a_men  (bank_a_men),
    .bank_a_addr (bank_a_addr),
    .bank_a_rdata(bank_a_rdata),
    .bank_b_men  (bank_b_men),
    .bank_b_addr (bank_b_addr),
    .bank_b_wdata(bank_b_wdata),
    .tw_rd_en    (fft_tw_rd_en),
    .tw_addr     (fft_tw_addr),
    .tw_rdata    (tw_rdata),
    .ul_valid    (ul_valid),
    .ul_set      (ul_set),
    .ul_pixel    (ul_pixel),
    .ul_exp      (ul_exp),
    .ul_rd_en    (fft_ul_rd_en),
    .ul_bin      (ul_bin),
    .ul_rdata    (ul_rdata),
    .ul_release  (fft_ul_release),
    .tw_hold     (tw_hold_core),
    .fft_idle    (fft_idle)
  );

  ifp_sram_2p_256x32 #(
    .READ_A(1'b1),
    .READ_B(1'b0)
  ) u_fft0 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .a_men  (bank_a_men[0]),
    .a_wen  (1'b0),
    .a_addr (bank_a_addr[7:0]),
    .a_wdata('0),
    .a_rdata(bank_a_rdata[31:0]),
    .b_men  (bank_b_men[0]),
    .b_wen  (1'b1),
    .b_addr (bank_b_addr[7:0]),
    .b_wdata(bank_b_wdata[31:0]),
    .b_rdata()
  );

  ifp_sram_2p_256x32 #(
    .READ_A(1'b1),
    .READ_B(1'b0)
  ) u_fft1 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .a_men  (bank_a_men[1]),
    .a_wen  (1'b0),
    .a_addr (bank_a_addr[15:8]),
    .a_wdata('0),
    .a_rdata(bank_a_rdata[63:32]),
    .b_men  (bank_b_men[1]),
    .b_wen  (1'b1),
    .b_addr (bank_b_addr[15:8]),
    .b_wdata(bank_b_wdata[63:32]),
    .b_rdata()
  );

  ifp_sram_2p_256x32 #(
    .READ_A(1'b1),
    .READ_B(1'b0)
  ) u_fft2 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .a_men  (bank_a_men[2]),
    .a_wen  (1'b0),
    .a_addr (bank_a_addr[23:16]),
    .a_wdata('0),
    .a_rdata(bank_a_rdata[95:64]),
    .b_men  (bank_b_men[2]),
    .b_wen  (1'b1),
    .b_addr (bank_b_addr[23:16]),
    .b_wdata(bank_b_wdata[95:64]),
    .b_rdata()
  );

  ifp_sram_2p_256x32 #(
    .READ_A(1'b1),
    .READ_B(1'b0)
  ) u_fft3 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .a_men  (bank_a_men[3]),
    .a_wen  (1'b0),
    .a_addr (bank_a_addr[31:24]),
    .a_wdata('0),
    .a_rdata(bank_a_rdata[127:96]),
    .b_men  (bank_b_men[3]),
    .b_wen  (1'b1),
    .b_addr (bank_b_addr[31:24]),
    .b_wdata(bank_b_wdata[127:96]),
    .b_rdata()
  );

  // twiddles
  ifp_twiddle_bridge u_twiddle (
    .scan_en      (scan_en),
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .tw_hold      (tw_hold_core),
    .fft_idle     (fft_idle),
    .tw_req_toggle(tw_req_toggle),
    .tw_req_addr  (tw_req_addr),
    .tw_req_wdata (tw_req_wdata),
    .tw_req_write (tw_req_write),
    .tw_ack_toggle(tw_ack_toggle),
    .tw_ack_error (tw_ack_error),
    .fft_rd_en    (fft_tw_rd_en),
    .fft_addr     (fft_tw_addr),
    .tw_men       (tw_men),
    .tw_wen       (tw_wen),
    .tw_addr      (tw_addr),
    .tw_wdata     (tw_wdata)
  );

  ifp_sram_1p_256x32 u_tw (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .men    (tw_men),
    .wen    (tw_wen),
    .addr   (tw_addr),
    .wdata  (tw_wdata),
    .rdata  (tw_rdata)
  );

  ifp_spectral u_spectral (
    .clk          (spectral_clk),
    .rst_n        (core_rst_n),
    .clk_en       (spectral_en),
    .busy         (spectral_busy),
    .ul_valid     (spectral_ul_valid),
    .ul_set       (ul_set),
    .ul_pixel     (ul_pixel),
    .ul_exp       (ul_exp),
    .ul_rd_en     (ul_rd_en),
    .ul_bin       (ul_bin),
    .ul_rdata     (ul_rdata),
    .ul_release   (ul_release),
    .ctx_band     (ctx_band),
    .ctx_seq      (ctx_seq),
    .ctx_c        (ctx_c),
    .k0_band0     (k0_band0_core),
    .k0_band1     (k0_band1_core),
    .cal_rd_en    (cal_rd_en),
    .cal_rd_set   (cal_rd_set),
    .cal_addr     (cal_rd_addr),
    .cal0_rdata   (cal0_rdata),
    .cal1_rdata   (cal1_rdata),
    .release_valid(release_valid),
    .release_set  (release_set),
    .so_valid     (so_valid),
    .so_ready     (spectral_so_ready),
    .so_data      (so_data),
    .so_user      (so_user),
    .so_last      (so_last)
  );

  // calibration banks
  ifp_shared_port #(
    .ADDR_WIDTH(9),
    .DATA_WIDTH(64),
    .SET       (1'b0)
  ) u_cal0_port (
    .write_en     (cal_wr_en),
    .write_set    (cal_wr_set),
    .writer_clk_en(ingest_en),
    .write_addr   (cal_wr_addr),
    .write_data   (cal_wdata),
    .read_en      (cal_rd_en),
    .read_set     (cal_rd_set),
    .reader_clk_en(spectral_en),
    .read_addr    (cal_rd_addr),
    .men          (cal0_men),
    .wen          (cal0_wen),
    .addr         (cal0_addr),
    .wdata        (cal0_wdata)
  );

  ifp_shared_port #(
    .ADDR_WIDTH(9),
    .DATA_WIDTH(64),
    .SET       (1'b1)
  ) u_cal1_port (
    .write_en     (cal_wr_en),
    .write_set    (cal_wr_set),
    .writer_clk_en(ingest_en),
    .write_addr   (cal_wr_addr),
    .write_data   (cal_wdata),
    .read_en      (cal_rd_en),
    .read_set     (cal_rd_set),
    .reader_clk_en(spectral_en),
    .read_addr    (cal_rd_addr),
    .men          (cal1_men),
    .wen          (cal1_wen),
    .addr         (cal1_addr),
    .wdata        (cal1_wdata)
  );

  ifp_sram_1p_512x64 u_cal0 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .men    (cal0_men),
    .wen    (cal0_wen),
    .addr   (cal0_addr),
    .wdata  (cal0_wdata),
    .rdata  (cal0_rdata)
  );

  ifp_sram_1p_512x64 u_cal1 (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .scan_en(scan_en),
    .men    (cal1_men),
    .wen    (cal1_wen),
    .addr   (cal1_addr),
    .wdata  (cal1_wdata),
    .rdata  (cal1_rdata)
  );

  // spectrum stream
  ifp_stream_out u_stream_out (
    .scan_en   (scan_en),
    .clk_core  (stream_out_clk),
    .clk_core_free(clk_core),
    .core_rst_n(core_rst_n),
    .so_valid  (stream_out_so_valid),
    .so_ready  (so_ready),
    .so_data   (so_data),
    .so_user   (so_user),
    .so_last   (so_last),
    .busy      (stream_out_busy),
    .clk_fab   (clk_fab_root),
    .fab_rst_n (fab_rst_n),
    .core_hold (core_hold),
    .spc_tdata (spc_tdata),
    .spc_tuser (spc_tuser),
    .spc_tvalid(spc_tvalid),
    .spc_tlast (spc_tlast),
    .spc_tready(spc_tready)
  );

endmodule
