`timescale 1ns / 1ps

// Twiddle writes over the AHB port cut by core resets at every phase, from both reset pins and at both rates
module ifp_twiddle_reset_tb;

  localparam real REF_HALF_NS   = 4.1665;
  localparam real FAB_HALF_NS   = 5.0;
  localparam real FAB_PERIOD_NS = 10.0;
  localparam real RESET_NS      = 300.0;
  localparam int  ROWS          = 256;
  localparam int  REPORTS       = 10;

  // register map
  localparam logic [15:0] ADDRESS_ID      = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL    = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h0008;
  localparam logic [15:0] ADDRESS_TWIDDLE = 16'h0400;
  localparam logic [27:0] ID_FIXED        = 28'h1F9_0010;

  localparam int CTRL_RATE_LOW      = 1;
  localparam int CTRL_TW_HOLD       = 2;
  localparam int STATUS_TW_OPEN     = 0;
  localparam int STATUS_CORE_RESET  = 1;
  localparam int STATUS_RATE_IS_LOW = 2;

  // Sweep of the reset pin from the request toggle. rst_ref_n reaches
  // core_hold through two clk_fab registers and one more, so a pin that falls
  // up to 3 clk_fab cycles ahead of the toggle still meets the write.
  // rst_fab_n clears the register file at once. The first offsets are 0.1 ns
  // off the clk_fab grid, so that no step lands on a clk_fab edge.
  localparam real REF_LEAD_NS = 30.1;
  localparam real FAB_LEAD_NS = 1.1;

  // The step is fine while the core reset can still come at or before the
  // memory write, and coarse from there to one clk_core cycle past the
  // answer, to keep the run short. The fine part covers at least 3 clk_core
  // cycles after the toggle (less the lead of rst_ref_n) and goes on for one
  // more clk_core cycle after the last reset that met the write. A reset in
  // the coarse part that meets the write fails the sweep.
  localparam real FINE_NS     = 0.25;
  localparam real COARSE_NS   = 3.0;
  localparam int  FINE_CYCLES = 3;

  // The address phase is driven on this falling clk_fab edge from the start of
  // a cut write, so that a rst_ref_n can be placed ahead of the toggle.
  localparam int LAUNCH_CYCLES = 4;

  // limits
  localparam int ANSWER_CYCLES = 40;
  localparam int STATUS_READS  = 200;

  localparam int PIN_REF = 0;
  localparam int PIN_FAB = 1;
  localparam int SETUP   = 4;

  // clocks and pins
  logic clk_ref = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_ref_n = 1'b0;
  logic rst_fab_n = 1'b0;

  always #(REF_HALF_NS) clk_ref = !clk_ref;

  initial begin
    #1.3;
    forever #(FAB_HALF_NS) clk_fab = !clk_fab;
  end

  // AHB master
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  // design
  wire         clk_core;
  wire         clk_fab_root;
  wire         clock_reset;
  wire         half_request;
  wire         rate_is_low;
  wire         fab_rst_n;
  wire         core_hold;
  wire         core_rst_n;
  wire         rate_low;
  wire         tw_hold;
  wire         tw_hold_core;
  wire  [8:0]  k0_band0;
  wire  [8:0]  k0_band1;
  wire         k0_toggle;
  wire         drop_toggle;
  wire         tile_toggle;
  wire         tw_req_toggle;
  wire  [7:0]  tw_req_addr;
  wire  [31:0] tw_req_wdata;
  wire         tw_req_write;
  wire         tw_ack_toggle;
  wire         tw_ack_error;
  wire         tw_men;
  wire         tw_wen;
  wire  [7:0]  tw_addr;
  wire  [31:0] tw_wdata;
  wire  [31:0] tw_rdata;
  logic        fft_idle;

  ifp_clock_unit u_clocks (
    .clk_ref     (clk_ref),
    .clk_fab     (clk_fab),
    .clk_scan    (1'b0),
    .test_mode   (1'b0),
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
    .test_mode   (1'b0),
    .rate_low    (rate_low),
    .clock_reset (clock_reset),
    .half_request(half_request),
    .fab_rst_n   (fab_rst_n),
    .core_hold   (core_hold),
    .core_rst_n  (core_rst_n)
  );

  // One slave on the bus, so its own ahb_hreadyout is ahb_hready.
  ifp_ahb_regs u_ahb (
    .scan_en      (1'b0),
    .clk_fab      (clk_fab_root),
    .rst_fab_pin_n(rst_fab_n),
    .fab_rst_n    (fab_rst_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd3),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .irq          (),
    .core_hold    (core_hold),
    .run          (),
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
    .scan_en      (1'b0),
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .tw_hold      (tw_hold),
    .tw_hold_core (tw_hold_core),
    .k0_toggle    (k0_toggle),
    .k0_band0     (k0_band0),
    .k0_band1     (k0_band1),
    .k0_band0_core(),
    .k0_band1_core(),
    .drop_event   (1'b0),
    .tile_event   (1'b0),
    .drop_toggle  (drop_toggle),
    .tile_toggle  (tile_toggle)
  );

  ifp_twiddle_bridge u_twiddle (
    .scan_en      (1'b0),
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
    .fft_rd_en    (1'b0),
    .fft_addr     (8'd0),
    .tw_men       (tw_men),
    .tw_wen       (tw_wen),
    .tw_addr      (tw_addr),
    .tw_wdata     (tw_wdata)
  );

  ifp_sram_1p_256x32 u_tw (
    .clk    (clk_core),
    .rst_n  (core_rst_n),
    .scan_en(1'b0),
    .men    (tw_men),
    .wen    (tw_wen),
    .addr   (tw_addr),
    .wdata  (tw_wdata),
    .rdata  (tw_rdata)
  );

  // FFT model
  // A stand-in for the FFT, not the unit itself. It never reads the twiddles
  // (fft_rd_en and fft_addr are tied to 0), and fft_idle is a clk_core
  // register that follows tw_hold_core and is cleared by the core reset.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fft_idle <= 1'b0;
    end else begin
      fft_idle <= tw_hold_core;
    end
  end

  // clk_core edges
  realtime core_rise = -1.0;
  realtime core_rise_before = -1.0;
  int      core_edges = 0;

  always @(posedge clk_core) begin
    core_rise_before = core_rise;
    core_rise = $realtime;
    core_edges++;
  end

  // Requests sent
  // A toggle carries a request when the register file is out of reset and
  // core_hold was low ahead of the clk_fab edge. The return of the toggle to
  // 0 in a reset is no request.
  logic    hold_before_edge = 1'b1;
  int      toggles = 0;
  realtime toggle_at = -1.0;
  int      toggle_edges = 0;

  always @(negedge clk_fab_root) hold_before_edge = core_hold;

  always @(tw_req_toggle) begin
    if (fab_rst_n === 1'b1 && !hold_before_edge && clk_fab_root) begin
      toggles++;
      toggle_at    = $realtime;
      toggle_edges = core_edges;
    end
  end

  // bookkeeping per case: index rate * 2 + pin, SETUP outside the sweeps
  int current_case = SETUP;
  bit case_run [5];
  int resets [5];
  int reads [5];
  int not_sent [5];
  int answered_okay [5];
  int answered_error [5];
  int cut_by_reset [5];
  int before_taken [5];
  int in_held_cycle [5];
  int after_written [5];
  int row_kept [5];
  int row_written [5];
  int table_errors [5];
  int macro_faults [5];
  int macro_faults_held [5];
  int faulted_resets [5];
  int capture_faults [5];
  int run_errors = 0;
  int met_write [5];
  int met_write_coarse [5];
  real sweep_first [5];
  real sweep_last [5];
  real fine_last [5];

  // clk_core cycles from the request toggle to the answer, and the resets
  // whose pin fell in each of them
  localparam int MAX_CYCLES = 32;
  int write_cycles [2];
  real write_ns [2];
  int cycle_resets [5][MAX_CYCLES];

  string signal_names [5] = '{"clock gate enable", "men", "wen", "addr", "wdata"};
  int    signal_faults [5];
  string rate_names [2] = '{"full", "low"};
  string pin_names [2] = '{"ref", "fab"};

  function automatic string case_name(input int index);
    if (index == SETUP) return "setup";
    return $sformatf("%s rate, rst_%s_n", rate_names[index / 2], pin_names[index % 2]);
  endfunction

  task automatic run_error(input string what);
    run_errors++;
    if (run_errors <= REPORTS) $display("%.3f ns: %s (%s)", $realtime, what, case_name(current_case));
  endtask

  int table_reports = 0;

  task automatic table_error(input string what);
    table_errors[current_case]++;
    if (++table_reports <= REPORTS) $display("%.3f ns: %s (%s)", $realtime, what, case_name(current_case));
  endtask

  // Twiddle macro pins
  // A change is judged 1 ps later, because a clk_core edge in the same time
  // step may be seen after it.
  typedef struct packed {
    logic        gate_enable;
    logic        men;
    logic        wen;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } macro_pins_t;

  macro_pins_t macro_pins;
  macro_pins_t macro_pins_last;
  bit          watching = 1'b0;
  bit          reset_faulted = 1'b0;
  int          macro_reports = 0;

  assign macro_pins = {u_tw.u_gate.enable, u_tw.men, u_tw.wen, u_tw.addr, u_tw.wdata};

  task automatic judge_pins(input macro_pins_t previous, input macro_pins_t present, input realtime at);
    logic [4:0] changed;
    string      list;
    #0.001;
    if (core_rise == at && !$isunknown(present)) return;
    changed = {previous.gate_enable !== present.gate_enable, previous.men !== present.men,
               previous.wen !== present.wen, previous.addr !== present.addr,
               previous.wdata !== present.wdata};
    macro_faults[current_case]++;
    if (previous.men && previous.wen) macro_faults_held[current_case]++;
    reset_faulted = 1'b1;
    list = "";
    for (int i = 0; i < 5; i++) begin
      if (changed[4 - i]) begin
        signal_faults[i]++;
        list = {list, list == "" ? "" : ", ", signal_names[i]};
      end
    end
    if (++macro_reports <= REPORTS) begin
      $display("%.3f ns: twiddle macro %s changed %.3f ns after a clk_core edge (%s, men %b wen %b addr %02h wdata %08h to men %b wen %b addr %02h wdata %08h)",
               at, list, at - core_rise, case_name(current_case), previous.men, previous.wen, previous.addr,
               previous.wdata, present.men, present.wen, present.addr, present.wdata);
    end
  endtask

  always @(macro_pins) begin
    if (watching && (core_rise != $realtime || $isunknown(macro_pins))) begin
      fork
        automatic macro_pins_t previous = macro_pins_last;
        automatic macro_pins_t present = macro_pins;
        automatic realtime     at = $realtime;
        judge_pins(previous, present, at);
      join_none
    end
    macro_pins_last = macro_pins;
  end

  // Held request at its capture
  // The core half loads the held address, data and direction from the
  // register file on the gated clock of a new request. They must have stood
  // still since the clk_core edge before, or in silicon the capture can take
  // a mix of old and new bits and write it to a row that was never asked for.
  realtime request_changed = -1.0;
  realtime capture_closest = 1.0e9;
  int      capture_reports = 0;

  always @(tw_req_addr or tw_req_wdata or tw_req_write) request_changed = $realtime;

  always @(posedge u_twiddle.request_clk) begin
    automatic realtime edge_before = core_rise == $realtime ? core_rise_before : core_rise;
    if (watching && u_twiddle.window_open && request_changed > edge_before) begin
      capture_faults[current_case]++;
      reset_faulted = 1'b1;
      if ($realtime - request_changed < capture_closest) capture_closest = $realtime - request_changed;
      if (++capture_reports <= REPORTS) begin
        $display("%.3f ns: core half took a held request that changed %.3f ns before this clk_core edge (%s, address %02h, data %08h, write %b)",
                 $realtime, $realtime - request_changed, case_name(current_case), tw_req_addr, tw_req_wdata, tw_req_write);
      end
    end
  end

  // Core reset against the write in flight
  // held_from is the edge at which the core half takes the write, held_to
  // the next one, at which the macro writes.
  bit      tracking = 1'b0;
  realtime held_from = -1.0;
  realtime held_to = -1.0;
  realtime core_reset_at = -1.0;

  always @(posedge clk_core) begin
    if (tracking && held_from < 0.0) begin
      if (core_rst_n && u_twiddle.request_new && u_twiddle.window_open && tw_req_write) held_from = $realtime;
    end else if (tracking && held_to < 0.0) begin
      held_to = $realtime;
    end
  end

  always @(negedge core_rst_n) begin
    if (tracking && core_reset_at < 0.0) core_reset_at = $realtime;
  end

  // Bus transfers
  // One word transfer at a time, driven on falling clk_fab edges and sampled
  // on rising ones. The master is reset with the bus, so a transfer is cut
  // where rst_fab_n falls.
  typedef enum {OKAY, ERROR, CUT} response_t;

  realtime data_phase_end = -1.0;

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  task automatic ahb_access(input logic [15:0] address, input bit write, input logic [31:0] wdata,
                            output response_t response, output logic [31:0] rdata);
    int cycles = 0;
    bit error_first = 1'b0;
    response = CUT;
    rdata    = 'x;

    // address phase
    @(negedge clk_fab);
    if (!rst_fab_n) return;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    do begin
      @(posedge clk_fab);
      if (!rst_fab_n) begin
        bus_idle();
        return;
      end
    end while (!ahb_hreadyout);

    // data phase
    @(negedge clk_fab);
    bus_idle();
    ahb_hwdata = wdata;
    forever begin
      @(posedge clk_fab);
      if (!rst_fab_n) return;
      if (ahb_hreadyout) begin
        response       = ahb_hresp ? ERROR : OKAY;
        rdata          = ahb_hrdata;
        data_phase_end = $realtime;
        if (ahb_hresp && !error_first) run_error($sformatf("ERROR response at %04h without its first cycle", address));
        return;
      end
      error_first = ahb_hresp;
      if (++cycles > ANSWER_CYCLES) begin
        run_error($sformatf("no answer to a transfer at %04h after %0d clk_fab cycles", address, ANSWER_CYCLES));
        response = ERROR;
        return;
      end
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    response_t   response;
    logic [31:0] rdata;
    ahb_access(address, 1'b1, value, response, rdata);
    if (response != OKAY) run_error($sformatf("write of %08h to %04h got %s", value, address, response.name()));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    response_t response;
    ahb_access(address, 1'b0, $urandom, response, value);
    if (response != OKAY) run_error($sformatf("read of %04h got %s", address, response.name()));
  endtask

  // Software sets TW_HOLD and waits for TW_OPEN, with the rate settled and
  // the core out of reset.
  task automatic write_ctrl(input bit low);
    logic [31:0] value;
    value = '0;
    value[CTRL_TW_HOLD] = 1'b1;
    value[CTRL_RATE_LOW] = low;
    write_register(ADDRESS_CTRL, value);
  endtask

  task automatic wait_open(input bit low, input string what);
    logic [31:0] status;
    int          tries = 0;
    forever begin
      read_register(ADDRESS_STATUS, status);
      if (status[STATUS_TW_OPEN] === 1'b1 && status[STATUS_CORE_RESET] === 1'b0 && status[STATUS_RATE_IS_LOW] === low) return;
      if (++tries > STATUS_READS) begin
        run_error($sformatf("%s: STATUS still %08h after %0d reads", what, status, STATUS_READS));
        return;
      end
    end
  endtask

  // expected table
  logic [31:0] expected [ROWS];

  function automatic logic [31:0] twiddle(input int k);
    real angle;
    angle = 2.0 * 3.14159265358979 * k / 512.0;
    return {16'(-$rtoi($floor(16384.0 * $sin(angle) + 0.5))), 16'($rtoi($floor(16384.0 * $cos(angle) + 0.5)))};
  endfunction

  function automatic logic [15:0] twiddle_address(input int row);
    return ADDRESS_TWIDDLE + 16'(4 * row);
  endfunction

  task automatic write_row(input int row, input logic [31:0] value);
    write_register(twiddle_address(row), value);
    expected[row] = value;
  endtask

  task automatic check_table(input int row, input logic [31:0] old_value, input logic [31:0] new_value,
                             input bit must_keep, input bit must_write);
    response_t   response;
    logic [31:0] data;
    for (int r = 0; r < ROWS; r++) begin
      ahb_access(twiddle_address(r), 1'b0, $urandom, response, data);
      reads[current_case]++;
      if (response != OKAY) begin
        table_error($sformatf("read of row %0d after a reset got %s", r, response.name()));
      end else if (r == row) begin
        if (data === new_value && !must_keep) begin
          row_written[current_case]++;
        end else if (data === old_value && !must_write) begin
          row_kept[current_case]++;
        end else begin
          table_error($sformatf("row %0d in flight reads %08h, old %08h, new %08h%s", r, data, old_value, new_value,
                                must_keep ? ", never sent" : must_write ? ", answered OKAY" : ""));
        end
        expected[r] = data;
      end else if (data !== expected[r]) begin
        table_error($sformatf("row %0d reads %08h, expected %08h, while row %0d was written", r, data, expected[r], row));
        expected[r] = data;
      end
    end
  endtask

  // One reset pulse. rst_fab_n is released just after a clk_fab edge, as
  // HRESETn must be, and rst_ref_n at any time.
  int pin_edges = 0;

  task automatic pulse_reset(input int pin, input real delay_ns);
    #(delay_ns);
    if (pin == PIN_REF) rst_ref_n = 1'b0;
    else rst_fab_n = 1'b0;
    pin_edges = core_edges;
    #(RESET_NS + $urandom_range(0, 8333) / 1000.0);
    if (pin == PIN_REF) begin
      rst_ref_n = 1'b1;
    end else begin
      @(posedge clk_fab);
      #0.1;
      rst_fab_n = 1'b1;
    end
  endtask

  // One write to a random row with a reset at offset_ns from its request toggle
  task automatic cut_write(input int pin, input real offset_ns, input bit low, input bit coarse, output bit met);
    int          row;
    logic [31:0] old_value;
    logic [31:0] new_value;
    response_t   response;
    logic [31:0] data;
    realtime     launch_at;
    int          toggles_before;
    bit          sent;

    row       = $urandom_range(0, ROWS - 1);
    old_value = expected[row];
    do new_value = $urandom; while (new_value == old_value);
    repeat ($urandom_range(1, 4)) @(negedge clk_fab);

    tracking       = 1'b1;
    held_from      = -1.0;
    held_to        = -1.0;
    core_reset_at  = -1.0;
    reset_faulted  = 1'b0;
    toggles_before = toggles;
    launch_at      = $realtime + LAUNCH_CYCLES * FAB_PERIOD_NS + FAB_HALF_NS + FAB_PERIOD_NS;
    fork
      pulse_reset(pin, launch_at + offset_ns - $realtime);
      begin
        repeat (LAUNCH_CYCLES - 1) @(negedge clk_fab);
        ahb_access(twiddle_address(row), 1'b1, new_value, response, data);
      end
    join
    tracking = 1'b0;

    sent = toggles != toggles_before;
    if (toggles - toggles_before > 1) run_error($sformatf("%0d request toggles for one write", toggles - toggles_before));
    if (sent && (toggle_at - launch_at > 0.0005 || launch_at - toggle_at > 0.0005))
      run_error($sformatf("request toggled at %.3f ns, planned for %.3f ns", toggle_at, launch_at));
    if (!sent && response == OKAY) run_error("write answered OKAY without a request toggle");

    // back out of reset
    if (pin == PIN_FAB) write_ctrl(low);
    wait_open(low, "after a reset");

    resets[current_case]++;
    if (reset_faulted) faulted_resets[current_case]++;
    if (core_reset_at < 0.0) run_error("the reset did not reach the core");
    if (sent && pin_edges >= toggle_edges && pin_edges - toggle_edges < MAX_CYCLES)
      cycle_resets[current_case][pin_edges - toggle_edges]++;
    case (response)
      OKAY:    answered_okay[current_case]++;
      ERROR:   answered_error[current_case]++;
      default: cut_by_reset[current_case]++;
    endcase
    if (!sent) not_sent[current_case]++;
    else if (held_from < 0.0 || core_reset_at <= held_from) before_taken[current_case]++;
    else if (held_to < 0.0 || core_reset_at <= held_to) in_held_cycle[current_case]++;
    else after_written[current_case]++;
    met = !sent || held_to < 0.0 || core_reset_at <= held_to;
    if (met) begin
      met_write[current_case]++;
      if (coarse) met_write_coarse[current_case]++;
    end

    check_table(row, old_value, new_value, !sent, response == OKAY);
  endtask

  // Longest time from a request toggle to the end of its data phase, in ns
  // and in clk_core cycles
  task automatic answer_time(input int count, output real longest_ns, output int longest_cycles);
    response_t   response;
    logic [31:0] data;
    int          row;
    logic [31:0] value;
    int          toggles_before;
    longest_ns = 0.0;
    longest_cycles = 0;
    for (int i = 0; i < count; i++) begin
      row   = $urandom_range(0, ROWS - 1);
      value = $urandom;
      repeat ($urandom_range(0, 3)) @(negedge clk_fab);
      toggles_before = toggles;
      ahb_access(twiddle_address(row), 1'b1, value, response, data);
      if (response != OKAY || toggles != toggles_before + 1) begin
        run_error($sformatf("write of row %0d got %s with the window open", row, response.name()));
        continue;
      end
      expected[row] = value;
      if (data_phase_end - toggle_at > longest_ns) longest_ns = data_phase_end - toggle_at;
      if (core_edges - toggle_edges > longest_cycles) longest_cycles = core_edges - toggle_edges;
    end
  endtask

  // stimulus
  int unsigned seed = 1;
  string       rate_choice = "both";
  string       pin_choice = "both";

  initial begin
    logic [31:0] id;
    int          failures;
    bit          covered;
    int          cycles_met;
    int          fewest;
    real         lead_ns;
    real         offset_ns;
    real         fine_end_ns;
    real         end_ns;
    real         core_period_ns;
    real         met_last_ns;
    bit          met;
    int          total_reads;
    string       counts;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rate=%s", rate_choice));
    void'($value$plusargs("pin=%s", pin_choice));
    void'($urandom(seed));
    if (!(rate_choice == "both" || rate_choice == "full" || rate_choice == "low")
        || !(pin_choice == "both" || pin_choice == "ref" || pin_choice == "fab")) begin
      $display("TWIDDLE-RESET FAIL: +rate=%s +pin=%s not understood (both, full or low; both, ref or fab)", rate_choice, pin_choice);
      $fatal(1, "bad plusargs");
    end

    // power-up
    #(RESET_NS + 100.0);
    rst_ref_n = 1'b1;
    @(posedge clk_fab);
    #0.1;
    rst_fab_n = 1'b1;
    read_register(ADDRESS_ID, id);
    if (id[31:4] !== ID_FIXED) run_error($sformatf("ID reads %08h", id));
    write_ctrl(1'b0);
    wait_open(1'b0, "power-up");
    watching = 1'b1;

    // load the twiddles
    for (int k = 0; k < ROWS; k++) write_row(k, twiddle(k));

    // sweeps
    for (int low = 0; low < 2; low++) begin
      if (rate_choice != "both" && rate_choice != rate_names[low]) continue;
      current_case = SETUP;
      write_ctrl(low[0]);
      wait_open(low[0], "rate change");
      answer_time(16, write_ns[low], write_cycles[low]);
      $display("twiddle-reset: %s rate, longest answer %.3f ns and %0d clk_core cycles after the request toggle",
               rate_names[low], write_ns[low], write_cycles[low]);

      for (int pin = PIN_REF; pin <= PIN_FAB; pin++) begin
        if (pin_choice != "both" && pin_choice != pin_names[pin]) continue;
        current_case   = low * 2 + pin;
        case_run[current_case] = 1'b1;
        core_period_ns = 2.0 * REF_HALF_NS * (low + 1);
        lead_ns        = pin == PIN_REF ? REF_LEAD_NS : FAB_LEAD_NS;
        fine_end_ns    = FINE_CYCLES * core_period_ns - lead_ns + FAB_LEAD_NS;
        end_ns         = write_ns[low] + core_period_ns;
        sweep_first[current_case] = -lead_ns;
        offset_ns   = -lead_ns;
        met_last_ns = -lead_ns;
        while (offset_ns <= end_ns) begin
          sweep_last[current_case] = offset_ns;
          if (offset_ns <= fine_end_ns || offset_ns <= met_last_ns + core_period_ns) begin
            fine_last[current_case] = offset_ns;
            cut_write(pin, offset_ns, low[0], 1'b0, met);
            if (met) met_last_ns = offset_ns;
            offset_ns += FINE_NS;
          end else begin
            cut_write(pin, offset_ns, low[0], 1'b1, met);
            offset_ns += COARSE_NS;
          end
        end
      end
    end
    current_case = SETUP;
    watching = 1'b0;

    // summary
    failures = run_errors;
    covered = 1'b1;
    total_reads = 0;
    for (int c = 0; c < 5; c++) begin
      failures += table_errors[c] + macro_faults[c] + capture_faults[c];
      total_reads += reads[c];
      if (c == SETUP) begin
        if (macro_faults[c] + capture_faults[c] > 0)
          $display("twiddle-reset: setup, %0d macro pin changes off clk_core edges, %0d changed requests taken", macro_faults[c], capture_faults[c]);
        continue;
      end
      if (!case_run[c]) continue;
      $display("twiddle-reset: %s, %0d resets at offsets %.2f to %.2f ns, in %.2f ns steps up to %.2f ns and %.2f ns steps beyond, %0d reads checked",
               case_name(c), resets[c], sweep_first[c], sweep_last[c], FINE_NS, fine_last[c], COARSE_NS, reads[c]);
      $display("twiddle-reset: %s, write answered OKAY %0d, ERROR %0d, cut by rst_fab_n %0d",
               case_name(c), answered_okay[c], answered_error[c], cut_by_reset[c]);
      $display("twiddle-reset: %s, core reset before the write was taken %0d, in its held cycle %0d, after it %0d, write not sent %0d; row kept %0d, row written %0d",
               case_name(c), before_taken[c], in_held_cycle[c], after_written[c], not_sent[c], row_kept[c], row_written[c]);
      $display("twiddle-reset: %s, %0d resets met the write (not sent, or core reset at or before the write edge), %0d of them in the coarse steps",
               case_name(c), met_write[c], met_write_coarse[c]);
      $display("twiddle-reset: %s, %0d table errors, %0d macro pin changes off clk_core edges (%0d on a held write, %0d resets), %0d changed requests taken",
               case_name(c), table_errors[c], macro_faults[c], macro_faults_held[c], faulted_resets[c], capture_faults[c]);
      cycles_met = 0;
      fewest = resets[c];
      for (int k = 0; k < write_cycles[c / 2] && k < MAX_CYCLES; k++) begin
        if (cycle_resets[c][k] > 0) cycles_met++;
        if (cycle_resets[c][k] < fewest) fewest = cycle_resets[c][k];
      end
      $display("twiddle-reset: %s, reset pin asserted in %0d of the %0d clk_core cycles of the write, at least %0d times in each",
               case_name(c), cycles_met, write_cycles[c / 2], fewest);
      if (resets[c] == 0 || cycles_met < write_cycles[c / 2] || write_cycles[c / 2] == 0 || row_kept[c] == 0 || row_written[c] == 0
          || before_taken[c] == 0 || in_held_cycle[c] == 0 || after_written[c] == 0 || met_write_coarse[c] > 0) begin
        covered = 1'b0;
        $display("twiddle-reset: %s, the sweep did not reach every phase of the write", case_name(c));
      end
    end
    counts = $sformatf("resets full rate rst_ref_n %0d, rst_fab_n %0d, low rate rst_ref_n %0d, rst_fab_n %0d; %0d reads checked",
                       resets[0], resets[1], resets[2], resets[3], total_reads);
    if (capture_faults.sum() > 0)
      $display("twiddle-reset: closest change of a held request before the edge that took it %.3f ns", capture_closest);
    $display("twiddle-reset: macro pin changes by signal: %s %0d, %s %0d, %s %0d, %s %0d, %s %0d",
             signal_names[0], signal_faults[0], signal_names[1], signal_faults[1], signal_names[2], signal_faults[2],
             signal_names[3], signal_faults[3], signal_names[4], signal_faults[4]);

    if (failures == 0 && covered && total_reads > 0) begin
      $display("TWIDDLE-RESET PASS: %s", counts);
    end else begin
      $display("TWIDDLE-RESET FAIL: %0d macro pin changes off clk_core edges, %0d changed requests taken, %0d table errors, %0d other errors%s; %s",
               macro_faults.sum(), capture_faults.sum(), table_errors.sum(), run_errors, covered ? "" : ", sweep incomplete", counts);
      $error("twiddle reset check failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200ms;
    $display("TWIDDLE-RESET FAIL: still running after 200 ms of simulated time");
    $fatal(1, "watchdog");
  end

endmodule
