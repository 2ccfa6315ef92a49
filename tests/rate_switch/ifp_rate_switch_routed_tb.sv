`timescale 1ns / 1ps

// Random-phase rate switches and resets on the routed block, with the shortest
// clk_core pulse at each probed pin
module ifp_rate_switch_routed_tb;

  localparam real FAB_HALF_NS  = 5.0;
  localparam real RESET_MIN_NS = 300.0;

  // The clk_ref period and the pulse limit of the level come from the
  // plusargs, and the figures below follow from the period.
  real ref_period_ns  = 8.333;
  real pulse_limit_ns = 4.1;
  real ref_high_ns;
  real ref_low_ns;
  bit  level_read = 1'b0;

  // A high phase at the source longer than the midpoint between those of
  // clk_ref and clk_half is one of clk_half
  real half_phase_ns;

  // One request in this many also starts a reset
  localparam int RESET_ONE_IN = 20;

  logic clk_ref = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_ref_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rate_request = 1'b0;

  // The ports stay idle and scan is off. The bench drives the rate request
  // net of the clock unit itself and holds every clock gate open.
  ifp dut (
    .frm_tdata    ('0),
    .frm_tvalid   (1'b0),
    .frm_tlast    (1'b0),
    .frm_tready   (),
    .spc_tdata    (),
    .spc_tuser    (),
    .spc_tvalid   (),
    .spc_tlast    (),
    .spc_tready   (1'b1),
    .ahb_hsel     (1'b0),
    .ahb_haddr    ('0),
    .ahb_htrans   ('0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    ('0),
    .ahb_hburst   ('0),
    .ahb_hprot    ('0),
    .ahb_hwdata   ('0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(),
    .ahb_hresp    (),
    .ahb_hrdata   (),
    .irq          (),
    .clk_ref      (clk_ref),
    .clk_fab      (clk_fab),
    .clk_scan     (1'b0),
    .rst_ref_n    (rst_ref_n),
    .rst_fab_n    (rst_fab_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // clocks
  // clk_ref starts only once the stimulus has read the level at time 0, so
  // that its first phase is already the level's.
  always begin
    wait (level_read);
    #(ref_low_ns) clk_ref = 1'b1;
    #(ref_high_ns) clk_ref = 1'b0;
  end

  always #(FAB_HALF_NS) clk_fab = !clk_fab;

  // probes
  logic measuring = 1'b0;
  logic report = 1'b0;

`include "probes.svh"

  // rate changes seen at the source
  realtime source_rise = -1.0;
  bit      source_low_rate = 1'b0;
  int      low_entries = 0;
  int      low_exits = 0;

  always @(`RATE_SWITCH_SOURCE) begin
    if (`RATE_SWITCH_SOURCE === 1'b1) begin
      source_rise = $realtime;
    end else if (`RATE_SWITCH_SOURCE === 1'b0 && measuring && source_rise >= 0.0) begin
      if (!source_low_rate && $realtime - source_rise > half_phase_ns) begin
        source_low_rate = 1'b1;
        low_entries++;
      end else if (source_low_rate && $realtime - source_rise < half_phase_ns) begin
        source_low_rate = 1'b0;
        low_exits++;
      end
    end
  end

  // stimulus
  int    switches = 2000;
  int    resets = 0;
  bit    in_reset = 1'b0;
  string delays = "none";

  function automatic real random_ns(input real low_ns, input real high_ns);
    return low_ns + (high_ns - low_ns) * $urandom_range(0, 1000000) / 1000000.0;
  endfunction

  // Request intervals mix aborted switches, switches that just complete and
  // long steady stretches.
  function automatic real request_interval();
    int pick = $urandom_range(0, 9);
    if (pick < 3) return random_ns(0.001, 40.0);
    if (pick < 7) return random_ns(40.0, 200.0);
    return random_ns(200.0, 1000.0);
  endfunction

  task automatic reset_pulse();
    in_reset = 1'b1;
    #(random_ns(0.001, ref_period_ns));
    rst_ref_n = 1'b0;
    #(random_ns(RESET_MIN_NS, 2.0 * RESET_MIN_NS));
    rst_ref_n = 1'b1;
    in_reset = 1'b0;
  endtask

  initial begin
    int period_ps;

    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("delays=%s", delays));

    // level
    // The high phase is half the period rounded up to the picosecond, and the
    // low phase the rest (4.167 and 4.166 ns at 8.333 ns).
    void'($value$plusargs("ref_period_ns=%f", ref_period_ns));
    void'($value$plusargs("pulse_limit_ns=%f", pulse_limit_ns));
    period_ps = $rtoi(ref_period_ns * 1000.0 + 0.5);
    if (period_ps < 2 || pulse_limit_ns <= 0.0) begin
      $fatal(1, "rate-switch: no usable clk_ref period (%g ns) or pulse limit (%g ns)", ref_period_ns, pulse_limit_ns);
    end
    ref_period_ns = period_ps / 1000.0;
    ref_high_ns   = ((period_ps + 1) / 2) / 1000.0;
    ref_low_ns    = (period_ps - (period_ps + 1) / 2) / 1000.0;
    half_phase_ns = (ref_high_ns + ref_period_ns) / 2.0;
    level_read    = 1'b1;

    $display("rate-switch: routed netlist, delays of the %s corner", delays);

    // power-up reset from unknown state
    #(random_ns(RESET_MIN_NS, RESET_MIN_NS + ref_period_ns));
    rst_fab_n = 1'b1;
    rst_ref_n = 1'b1;
    repeat (16) @(posedge clk_ref);
    measuring = 1'b1;
    $display("measuring from %.3f ns", $realtime);

    for (int request = 0; request < switches; request++) begin
      #(request_interval());
      rate_request = !rate_request;
      if (!in_reset && $urandom_range(0, RESET_ONE_IN - 1) == 0) begin
        resets++;
        fork
          reset_pulse();
        join_none
      end
    end
    wait (!in_reset);
    repeat (16) @(posedge clk_ref);
    measuring = 1'b0;
    report = 1'b1;
    #1;

    $display("requests %0d, resets %0d, low rate entered %0d times and left %0d times at the source",
             switches, resets, low_entries, low_exits);
    if (low_entries > switches / 10 && low_exits > switches / 10) begin
      $display("RATE-SWITCH SWITCHES DONE (%s)", delays);
    end else begin
      $display("RATE-SWITCH FAIL (%s): only %0d switches seen at the source", delays, low_entries + low_exits);
      $error("too few rate switches");
    end
    $finish;
  end

endmodule
