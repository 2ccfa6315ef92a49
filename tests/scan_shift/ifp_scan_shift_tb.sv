`timescale 1ns / 1ps

// Scan shift of every chain of the stitched ifp netlist
module ifp_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 64;
  localparam int REPORT_LIMIT = 8;
  localparam int RESET_CYCLES = 4;
  localparam real REF_HALF_NS = 4.1665;
  localparam real FAB_HALF_NS = 5.0;
  localparam real SCAN_HALF_NS = 20.0;

  logic       clk_ref = 1'b0;
  logic       clk_fab = 1'b0;
  logic       clk_scan = 1'b0;
  logic       rst_ref_n = 1'b0;
  logic       rst_fab_n = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire        frm_tready;
  wire [31:0] spc_tdata;
  wire [7:0]  spc_tuser;
  wire        spc_tvalid;
  wire        spc_tlast;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire        irq;

  // Functional inputs rest at zero during shift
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
    .frm_tdata    (64'd0),
    .frm_tvalid   (1'b0),
    .frm_tlast    (1'b0),
    .frm_tready   (frm_tready),
    .spc_tdata    (spc_tdata),
    .spc_tuser    (spc_tuser),
    .spc_tvalid   (spc_tvalid),
    .spc_tlast    (spc_tlast),
    .spc_tready   (1'b1),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (16'd0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .irq          (irq)
  );

  // The functional clocks keep running, so the test clock muxes must hold
  // them off the trees
  always #(REF_HALF_NS) clk_ref = !clk_ref;
  always #(FAB_HALF_NS) clk_fab = !clk_fab;
  always #(SCAN_HALF_NS) clk_scan = !clk_scan;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];

  // Chain lengths and polarities come as plusargs
  function automatic bit read_chains();
    bit complete = 1'b1;
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("scan-shift: no length for chain %0d", chain);
        complete = 1'b0;
      end
      value = 0;
      if (!$value$plusargs($sformatf("scan_inverted_%0d=%%d", chain), value)) begin
        $display("scan-shift: no polarity for chain %0d", chain);
        complete = 1'b0;
      end
      inverted[chain] = value[0];
    end
    return complete;
  endfunction

  // Pseudo-random bits from a 31-bit LFSR, one seed per chain
  function automatic void make_patterns();
    logic [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h1ACE_0001 + 31'(chain * 7919);
      pattern[chain] = {};
      for (int bit_index = 0; bit_index < length[chain] + EXTRA_BITS; bit_index++) begin
        pattern[chain].push_back(state[0]);
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endfunction

  task automatic check_outputs(input int shifts);
    int index;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      index = shifts - length[chain];
      if (index < 0 || index >= pattern[chain].size()) continue;
      expected = pattern[chain][index] ^ inverted[chain];
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= REPORT_LIMIT) begin
          $display("%.1f ns: chain %0d after %0d shifts: scan_out %b, expected %b (bit %0d)",
                   $realtime, chain, shifts, scan_out[chain], expected, index);
        end
      end
    end
  endtask

  int shortest;
  int longest;
  int total_shifts;
  bit passed;

  initial begin
    if (!read_chains()) begin
      $display("SCAN-SHIFT FAIL: chain lengths missing");
      $error("scan-shift: chain lengths missing");
      $finish;
    end
    make_patterns();
    shortest = length[0];
    longest = length[0];
    total_shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shortest = length[chain] < shortest ? length[chain] : shortest;
      longest = length[chain] > longest ? length[chain] : longest;
      if (2 * length[chain] + EXTRA_BITS > total_shifts) begin
        total_shifts = 2 * length[chain] + EXTRA_BITS;
      end
      mismatches[chain] = 0;
    end

    // In test mode the resets come from the pins
    repeat (RESET_CYCLES) @(negedge clk_scan);
    rst_ref_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_scan);

    // Inputs change on the falling edge, outputs are sampled there before
    // the next bit goes in
    for (int shifts = 0; shifts <= total_shifts; shifts++) begin
      @(negedge clk_scan);
      check_outputs(shifts);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shifts < pattern[chain].size() ? pattern[chain][shifts] : 1'b0;
      end
    end

    passed = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits shifted through, %0d mismatches",
               chain, length[chain], pattern[chain].size(), mismatches[chain]);
      if (mismatches[chain] != 0) passed = 1'b0;
    end
    $display("FIGURE scan_chain_length_min %0d", shortest);
    $display("FIGURE scan_chain_length_max %0d", longest);
    if (passed) begin
      $display("SCAN-SHIFT PASS: %0d chains, clk_scan at %.0f ns", CHAINS, 2.0 * SCAN_HALF_NS);
    end else begin
      $display("SCAN-SHIFT FAIL");
      $error("scan-shift: chains lost or changed bits");
    end
    $finish;
  end

endmodule
