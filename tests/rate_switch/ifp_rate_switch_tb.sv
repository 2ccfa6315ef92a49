`timescale 1ns / 1ps

// Random-phase rate switches and resets of the clock unit, with the shortest clk_core pulse
module ifp_rate_switch_tb;

  localparam real FAB_HALF_NS        = 5.0;
  localparam real SCAN_HALF_NS       = 20.0;
  localparam real RESET_MIN_NS       = 300.0;
  localparam real SYNC_CLOCK_TO_Q_NS = 0.35;

  // Every clk_core edge follows a clk_ref rising edge by the unit's own delay
  // at most, which is well under a nanosecond at both corners
  localparam real EDGE_DELAY_NS = 1.0;

  // The clk_ref period and the pulse limit of the level come from the
  // plusargs, and the figures below follow from the period.
  real ref_period_ns  = 8.333;
  real pulse_limit_ns = 4.1;
  real ref_high_ns;
  real ref_low_ns;
  bit  level_read = 1'b0;

  // Outside a reset clk_core stops for at most 10 clk_ref periods in a switch
  real stop_limit_ns;

  // A reset may begin in the middle of a switch, so stops are judged again
  // only this long after it ends
  real reset_settle_ns;

  // A high phase this long can only come from clk_half
  real half_pulse_ns;

  // A high phase longer than that of clk_half, with some room for distortion,
  // means that both source gates were open at once.
  real overlap_limit_ns;

  // One request in this many also starts a reset
  localparam int RESET_ONE_IN = 20;

  logic clk_ref = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_scan = 1'b0;
  logic test_mode = 1'b0;
  logic rst_ref_n = 1'b0;
  logic half_request = 1'b0;
  logic clock_reset;
  wire  clk_core;
  wire  clk_fab_root;
  wire  rate_is_low;

  ifp_clock_unit dut (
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

  // clocks
  // clk_ref starts only once the stimulus has read the level at time 0, so
  // that its first phase is already the level's.
  always begin
    wait (level_read);
    #(ref_low_ns) clk_ref = 1'b1;
    #(ref_high_ns) clk_ref = 1'b0;
  end

  always #(FAB_HALF_NS) clk_fab = !clk_fab;
  always #(SCAN_HALF_NS) clk_scan = !clk_scan;

  // clock reset synchronizer of the reset controller, with a register's delay
  logic [1:0] reset_stages = 2'b00;

  always @(posedge clk_ref) begin
    reset_stages <= {reset_stages[0], rst_ref_n};
  end

  assign #(SYNC_CLOCK_TO_Q_NS) clock_reset = !reset_stages[1];

  // clk_half as the divider must make it: stopped one cycle after
  // clock_reset rises, then toggled on every clk_ref edge
  logic    model_stopped;
  logic    model_half;
  realtime ref_rise = -1.0;
  realtime half_rise = -1.0;

  always @(posedge clk_ref) begin
    ref_rise = $realtime;
    if (model_half === 1'b0 && !model_stopped) half_rise = $realtime;
    model_half    <= !model_half && !model_stopped;
    model_stopped <= clock_reset;
  end

  // pulse measurement at the unit's output
  bit      measuring = 1'b0;
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime min_high = 1.0e9;
  realtime min_low = 1.0e9;
  realtime min_high_at = 0.0;
  realtime min_low_at = 0.0;
  realtime max_stop = 0.0;
  realtime max_stop_at = 0.0;
  realtime max_high = 0.0;
  realtime max_high_at = 0.0;
  realtime first_high = 0.0;
  realtime first_low = 0.0;
  int      unknown_edges = 0;
  int      short_pulses = 0;
  int      stop_faults = 0;
  int      overlaps = 0;
  int      edge_faults = 0;
  int      phase_faults = 0;
  bit      rise_with_half = 1'b0;

  always @(clk_core) begin
    if (measuring) begin
      if (clk_core === 1'b1) begin
        if (last_fall >= 0.0) begin
          if ($realtime - last_fall < min_low) begin
            min_low = $realtime - last_fall;
            min_low_at = last_fall;
          end
          if ($realtime - last_fall < pulse_limit_ns) short_pulses++;
          if (first_low == 0.0) first_low = $realtime - last_fall;
          if ($realtime - last_fall > max_stop) begin
            max_stop = $realtime - last_fall;
            max_stop_at = last_fall;
          end
        end
        if (ref_rise < 0.0 || $realtime - ref_rise > EDGE_DELAY_NS) begin
          edge_faults++;
          if (edge_faults <= 10) $display("%.3f ns: clk_core rose %.3f ns after clk_ref", $realtime, $realtime - ref_rise);
        end
        rise_with_half = half_rise == ref_rise;
        last_rise = $realtime;
      end else if (clk_core === 1'b0) begin
        if (last_rise >= 0.0) begin
          if ($realtime - last_rise < min_high) begin
            min_high = $realtime - last_rise;
            min_high_at = last_rise;
          end
          if ($realtime - last_rise < pulse_limit_ns) short_pulses++;
          if (first_high == 0.0) first_high = $realtime - last_rise;
          if ($realtime - last_rise > max_high) begin
            max_high = $realtime - last_rise;
            max_high_at = last_rise;
          end
          if ($realtime - last_rise > half_pulse_ns && !rise_with_half) begin
            phase_faults++;
            if (phase_faults <= 10) $display("%.3f ns: low-rate pulse of clk_core did not start with clk_half", last_rise);
          end
          if ($realtime - last_rise > overlap_limit_ns) begin
            overlaps++;
            if (overlaps <= 10) $display("%.3f ns: both source gates open, high phase %.3f ns", last_rise, $realtime - last_rise);
          end
        end
        last_fall = $realtime;
      end else begin
        unknown_edges++;
        if (unknown_edges <= 10) $display("%.3f ns: clk_core is %b", $realtime, clk_core);
      end
    end
  end

  // A stop of clk_core is only judged outside resets, because a reset may
  // begin in the middle of a switch.
  realtime reset_quiet_from = 0.0;
  bit      in_reset = 1'b0;

  realtime max_switch_stop = 0.0;

  always @(posedge clk_core) begin
    if (measuring && !in_reset && last_fall >= 0.0 && last_fall > reset_quiet_from) begin
      if ($realtime - last_fall > max_switch_stop) max_switch_stop = $realtime - last_fall;
      if ($realtime - last_fall > stop_limit_ns) begin
        stop_faults++;
        if (stop_faults <= 10) $display("%.3f ns: clk_core stopped for %.3f ns", $realtime, $realtime - last_fall);
      end
    end
  end

  // Clear of the clk_half registers
  // It must be released one clk_ref cycle before the divider restarts, so that
  // it never meets a clk_half edge. The nets are named only in the RTL.
  int clear_faults = 0;
  int clear_releases = 0;

`ifdef CLOCK_UNIT_RTL
  always @(posedge dut.half_clear_n) begin
    clear_releases++;
    #(0.5 * ref_high_ns);
    if (measuring && dut.clk_half !== 1'b0) begin
      clear_faults++;
      if (clear_faults <= 10) $display("%.3f ns: clk_half register clear released with a clk_half edge", $realtime);
    end
  end
`endif

  // switches seen at the unit
  int low_entries = 0;
  int low_exits = 0;

  always @(rate_is_low) begin
    if (measuring && rate_is_low === 1'b1) low_entries++;
    if (measuring && rate_is_low === 1'b0) low_exits++;
  end

  // stimulus
  int switches = 2000;
  int resets = 0;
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
    #(reset_settle_ns);
    reset_quiet_from = $realtime;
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
    ref_period_ns    = period_ps / 1000.0;
    ref_high_ns      = ((period_ps + 1) / 2) / 1000.0;
    ref_low_ns       = (period_ps - (period_ps + 1) / 2) / 1000.0;
    stop_limit_ns    = 10.0 * (ref_high_ns + ref_low_ns);
    reset_settle_ns  = 8 * 2.0 * (ref_high_ns + ref_low_ns);
    half_pulse_ns    = ref_high_ns + 1.0;
    overlap_limit_ns = ref_high_ns + ref_low_ns + 0.25;
    level_read       = 1'b1;

    if (delays == "none") begin
      $display("rate-switch: zero delay, no cell or wire delays are annotated");
    end else begin
      $display("rate-switch: delays of the %s corner annotated", delays);
    end

    // power-up reset from unknown state
    #(random_ns(RESET_MIN_NS, RESET_MIN_NS + ref_period_ns));
    rst_ref_n = 1'b1;
    @(negedge clock_reset);
    repeat (8) @(posedge clk_ref);
    reset_quiet_from = $realtime;
    measuring = 1'b1;

    for (int request = 0; request < switches; request++) begin
      #(request_interval());
      half_request = !half_request;
      if (!in_reset && $urandom_range(0, RESET_ONE_IN - 1) == 0) begin
        resets++;
        fork
          reset_pulse();
        join_none
      end
    end
    wait (!in_reset);
    #(stop_limit_ns);
    measuring = 1'b0;

    $display("requests %0d, resets %0d, low rate entered %0d times and left %0d times",
             switches, resets, low_entries, low_exits);
    $display("full rate before the first switch: high phase %.3f ns, low phase %.3f ns", first_high, first_low);
    $display("shortest high phase %.3f ns at %.3f ns, shortest low phase %.3f ns at %.3f ns",
             min_high, min_high_at, min_low, min_low_at);
    $display("longest high phase %.3f ns at %.3f ns, longest low phase %.3f ns at %.3f ns",
             max_high, max_high_at, max_stop, max_stop_at);
    $display("longest stop outside resets %.3f ns", max_switch_stop);
`ifdef CLOCK_UNIT_RTL
    $display("clk_half register clear released %0d times", clear_releases);
    if (clear_releases <= resets) begin
      clear_faults++;
      $display("the clk_half register clear was released only %0d times in %0d resets", clear_releases, resets);
    end
`else
    $display("clk_half register clear not watched, because its net is named only in the RTL");
`endif
    $display("FIGURE min_clk_core_pulse_ns %.3f", min_high < min_low ? min_high : min_low);
    if (short_pulses == 0 && unknown_edges == 0 && stop_faults == 0 && overlaps == 0
        && edge_faults == 0 && phase_faults == 0 && clear_faults == 0
        && low_entries > switches / 10 && low_exits > switches / 10) begin
      $display("RATE-SWITCH PASS (%s)", delays);
    end else begin
      $display("RATE-SWITCH FAIL (%s): %0d pulses under %g ns, %0d unknown edges, %0d stops, %0d overlaps of the source gates, %0d edges late on clk_ref, %0d low-rate pulses off clk_half, %0d clears at a clk_half edge, %0d switches done",
               delays, short_pulses, pulse_limit_ns, unknown_edges, stop_faults, overlaps, edge_faults, phase_faults, clear_faults,
               low_entries + low_exits);
      $error("rate switch check failed");
    end
    $finish;
  end

endmodule
