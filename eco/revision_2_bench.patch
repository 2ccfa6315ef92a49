diff -ru a/tb/ifp_tb.sv b/tb/ifp_tb.sv
--- a/tb/ifp_tb.sv
+++ b/tb/ifp_tb.sv
@@ -32,9 +32,12 @@
   localparam logic [31:0] STATUS_MASK        = 32'h7;
   localparam logic [31:0] IRQ_DROP           = 32'h1;
   localparam logic [31:0] IRQ_TILE           = 32'h2;
-  localparam logic [31:0] IRQ_MASK           = 32'h3;
+  localparam logic [31:0] IRQ_DROP_LOST      = 32'h4;
+  localparam logic [31:0] IRQ_MASK           = 32'h7;
   localparam logic [31:0] BAND_START_MASK    = 32'h01FF_01FF;
   localparam logic [31:0] COUNT_MASK         = 32'h0000_FFFF;
+  localparam int          COUNT_FULL         = 65535;
+  localparam logic [31:0] ID_REVISION_2      = 32'h1F90_0102;
 
   localparam logic [1:0] HTRANS_IDLE   = 2'b00;
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
@@ -223,6 +226,23 @@
     forever #(SCAN_PERIOD_NS / 2.0) clk_scan = ~clk_scan;
   endtask
 
+  // Bus clock edges. An edge number names the rising edge after which a
+  // register changed, and a change seen at a falling edge is dated to the
+  // rising edge before it.
+  longint fab_edges = 0;
+  longint frame_accept_edge = -1;
+  longint irq_rise_edge = -1;
+  longint irq_fall_edge = -1;
+  bit irq_seen_high = 1'b0;
+
+  always @(posedge bus_clk) fab_edges <= fab_edges + 1;
+
+  always @(negedge bus_clk) begin
+    if (irq === 1'b1 && !irq_seen_high) irq_rise_edge = fab_edges;
+    if (irq !== 1'b1 && irq_seen_high) irq_fall_edge = fab_edges;
+    irq_seen_high = irq === 1'b1;
+  end
+
   function automatic real random_ns(input real low, input real high);
     return low + (high - low) * $urandom_range(1000000) / 1000000.0;
   endfunction
@@ -562,6 +582,7 @@
 
   task automatic frame_accept();
     frames_accepted++;
+    frame_accept_edge = fab_edges + 1;
     last_progress = $realtime;
     // beats taken before the fabric closed the port go down with the core
     if (window_open && !frame_closed_seen) frame_cut = 1'b1;
@@ -764,10 +785,12 @@
     bit error;
     bit aborted;
     int waits;
+    longint taken_edge;
   } ahb_result_t;
 
   bit ahb_busy = 1'b0;
   event ahb_address_taken;
+  longint ahb_taken_edge = 0;
 
   task automatic ahb_acquire();
     while (ahb_busy) @(negedge bus_clk);
@@ -802,6 +825,7 @@
       waits++;
       if (waits > 100) fail($sformatf("AHB address phase at %04h never taken", addr));
     end
+    ahb_taken_edge = fab_edges + 1;
     ->ahb_address_taken;
   endtask
 
@@ -854,6 +878,11 @@
   ahb_result_t ahb_first_result;
   ahb_result_t ahb_second_result;
 
+  // A train repeats the second transfer this many more times, back to back
+  int ahb_repeats = 0;
+  ahb_result_t ahb_repeat_result;
+  ahb_result_t ahb_repeat_results[$];
+
   task automatic ahb_serve_one(input ahb_transfer_t transfer, output ahb_result_t result);
     bit aborted;
     ahb_address(transfer.addr, transfer.write, transfer.size, aborted);
@@ -862,6 +891,7 @@
       return;
     end
     ahb_data(transfer.write, transfer.data, result);
+    result.taken_edge = ahb_taken_edge;
   endtask
 
   initial begin : ahb_master
@@ -876,6 +906,11 @@
       if (ahb_has_second) begin
         repeat (ahb_gap) @(negedge bus_clk);
         ahb_serve_one(ahb_second, ahb_second_result);
+        ahb_repeat_results.delete();
+        for (int i = 0; i < ahb_repeats && !ahb_second_result.aborted; i++) begin
+          ahb_serve_one(ahb_second, ahb_repeat_result);
+          ahb_repeat_results.push_back(ahb_repeat_result);
+        end
       end
       ahb_request = 1'b0;
     end
@@ -917,6 +952,7 @@
     ahb_second.data = data_b;
     ahb_has_second = 1'b1;
     ahb_gap = gap;
+    ahb_repeats = 0;
     ahb_now = 1'b0;
     ahb_release_fab = 1'b0;
     ahb_request = 1'b1;
@@ -926,6 +962,30 @@
     ahb_busy = 1'b0;
   endtask
 
+  // Reads of one register with an address phase in every cycle, each in the
+  // data phase of the read before
+  task automatic ahb_read_train(input logic [15:0] addr, input int reads, output ahb_result_t results[$]);
+    ahb_acquire();
+    ahb_first.addr = addr;
+    ahb_first.write = 1'b0;
+    ahb_first.size = HSIZE_WORD;
+    ahb_first.data = 32'h0;
+    ahb_second = ahb_first;
+    ahb_has_second = 1'b1;
+    ahb_gap = 0;
+    ahb_repeats = reads - 2;
+    ahb_now = 1'b0;
+    ahb_release_fab = 1'b0;
+    ahb_request = 1'b1;
+    wait (!ahb_request);
+    ahb_repeats = 0;
+    ahb_busy = 1'b0;
+    results.delete();
+    results.push_back(ahb_first_result);
+    results.push_back(ahb_second_result);
+    foreach (ahb_repeat_results[i]) results.push_back(ahb_repeat_results[i]);
+  endtask
+
   function automatic string reg_name(input logic [15:0] addr);
     case (addr)
       REG_ID:         return "ID";
@@ -1363,7 +1423,7 @@
     reg_expect(REG_CTRL, CTRL_MASK, ctrl_value);
     reg_expect(REG_BAND_START, BAND_START_MASK, band_start_value);
     reg_expect(REG_IRQ_ENABLE, IRQ_MASK, irq_enable_value);
-    reg_write(REG_DROP_COUNT, 32'h0);
+    reg_read(REG_DROP_COUNT, data);
     drops_expected = 0;
     if (frm_tready) fail("frm_tready high during rst_ref_n");
     while ($realtime < reset_start + hold_ns) @(negedge bus_clk);
@@ -1645,9 +1705,11 @@
     reg_write(REG_ID, 32'h0);
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     reg_write(REG_TILE_COUNT, 32'h0000_1234);
+    reg_write(REG_DROP_COUNT, 32'h0000_FFFF);
     id_expect("after a write of 0");
     reg_expect(REG_STATUS, STATUS_MASK, 32'h0);
     reg_expect(REG_TILE_COUNT, COUNT_MASK, 32'h0);
+    reg_expect(REG_DROP_COUNT, COUNT_MASK, 32'h0);
     if (irq !== 1'b0) fail("irq high with nothing enabled");
 
     // Twiddles with a full read-back
@@ -1684,11 +1746,11 @@
     wait_drained("regs, malformed tiles");
     wait_cycles(50);
     if (drops_expected != 3) fail("bench: three malformed tiles were not all sent");
+    reg_write(REG_DROP_COUNT, 32'h0000_0055);
     reg_expect(REG_DROP_COUNT, COUNT_MASK, 32'd3);
     reg_expect(REG_TILE_COUNT, COUNT_MASK, 32'd2);
     reg_expect(REG_IRQ_STATUS, IRQ_MASK, IRQ_DROP | IRQ_TILE);
     if (irq !== 1'b1) fail("irq low with IRQ_STATUS.DROP set and enabled");
-    reg_write(REG_DROP_COUNT, 32'h0000_0055);
     reg_expect(REG_DROP_COUNT, COUNT_MASK, 32'h0);
     reg_expect(REG_IRQ_STATUS, IRQ_DROP, IRQ_DROP);
     reg_write(REG_IRQ_STATUS, IRQ_MASK);
@@ -1815,6 +1877,7 @@
   task automatic test_rate_reset();
     longint target;
     real fraction;
+    logic [31:0] data;
     start_up(CASE_WORKLOAD);
     set_rate(1'b1);
     for (int i = 0; i < 8; i++) begin
@@ -1827,7 +1890,7 @@
       rst_ref_n = 1'b0;
       wait_cycles(8);
       reg_expect(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET);
-      reg_write(REG_DROP_COUNT, 32'h0);
+      reg_read(REG_DROP_COUNT, data);
       drops_expected = 0;
       #(random_ns(RESET_MIN_NS, 400.0));
       reg_expect(REG_STATUS, STATUS_RATE_IS_LOW, 32'h0);
@@ -2007,6 +2070,608 @@
     $display("test_mode: %0d beats checked, %0d clk_scan periods compared", beats_checked, scan_phases_checked);
   endtask
 
+  // Drop accounting
+
+  // Measured at the start of the run: the edges from a register change to
+  // irq, from the address phase of an IRQ_STATUS write to its bit clearing,
+  // and from a one-beat tile being taken to irq rising on its drop
+  int irq_lag = -1;
+  int clear_delay = -1;
+  int drop_latency = -1;
+
+  // clk_ref edges and the time of the last clk_fab edge, for the phase of a
+  // future edge
+  realtime ref_rise_time = 0.0;
+  realtime fab_edge_time = 0.0;
+
+  always @(posedge clk_ref) ref_rise_time = $realtime;
+  always @(posedge bus_clk) fab_edge_time <= $realtime;
+
+  // Returns 1 ns after the given rising edge, so that what the caller
+  // drives now reaches the design at the next falling edge
+  task automatic wait_edge(input longint number);
+    if (number <= fab_edges) fail($sformatf("bench: clk_fab edge %0d has passed, now at %0d", number, fab_edges));
+    while (fab_edges < number) begin
+      @(posedge bus_clk);
+      #1.0;
+    end
+  endtask
+
+  task automatic send_drops(input int count);
+    for (int i = 0; i < count; i++) send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD), FLAW_SHORT, 1);
+  endtask
+
+  // Long enough for the last beat in the frame FIFO to be dropped at low rate
+  // and for its event to cross
+  task automatic settle_drops();
+    wait_frames_sent();
+    wait_cycles(80);
+  endtask
+
+  task automatic count_expect(input string what, input int expected);
+    logic [31:0] data;
+    reg_read(REG_DROP_COUNT, data);
+    if ((data & COUNT_MASK) !== expected)
+      fail($sformatf("%s: DROP_COUNT reads %0d, expected %0d", what, data & COUNT_MASK, expected));
+  endtask
+
+  // One-beat tile taken on a set edge, from a process of its own so that a
+  // bus transfer can be timed against it
+  bit drop_armed = 1'b0;
+  longint drop_edge = 0;
+
+  initial begin : drop_scheduler
+    forever begin
+      wait (drop_armed);
+      wait_edge(drop_edge - 1);
+      send_tile(CASE_WORKLOAD, 0, FLAW_SHORT, 1);
+      drop_armed = 1'b0;
+    end
+  end
+
+  // With IRQ_ENABLE.DROP alone, irq rises on the edge of the next drop plus
+  // irq_lag. The clear also takes the other status bits in mask.
+  task automatic arm_drop_marker(input logic [31:0] mask = IRQ_DROP);
+    if (irq_enable_value != IRQ_DROP) reg_write(REG_IRQ_ENABLE, IRQ_DROP);
+    reg_write(REG_IRQ_STATUS, mask | IRQ_DROP);
+    wait_cycles(4);
+    if (irq !== 1'b0) fail("irq high with IRQ_STATUS.DROP cleared and only DROP enabled");
+    irq_rise_edge = -1;
+  endtask
+
+  function automatic ahb_transfer_t transfer_of(input logic [15:0] addr, input bit write, input logic [31:0] data);
+    ahb_transfer_t transfer;
+    transfer.addr = addr;
+    transfer.write = write;
+    transfer.size = HSIZE_WORD;
+    transfer.data = data;
+    return transfer;
+  endfunction
+
+  // A one-beat tile taken on accept_edge, against one transfer or two with
+  // gap cycles between them, the first address phase ending on
+  // address_edge. Returns the edge on which the drop reached IRQ_STATUS.
+  task automatic timed_drop(input longint accept_edge, input longint address_edge, input ahb_transfer_t first_transfer,
+                            input bit pair, input ahb_transfer_t second_transfer, input int gap,
+                            output ahb_result_t first, output ahb_result_t second, output longint drop_at);
+    drop_edge = accept_edge;
+    drop_armed = 1'b1;
+    wait_edge(address_edge - 1);
+    if (pair) begin
+      ahb_pair(first_transfer.addr, first_transfer.write, first_transfer.data,
+               second_transfer.addr, second_transfer.write, second_transfer.data, gap, first, second);
+      check_okay(second_transfer.addr, second_transfer.write, second);
+    end else begin
+      ahb_transfer(first_transfer.addr, first_transfer.write, HSIZE_WORD, first_transfer.data, first);
+    end
+    check_okay(first_transfer.addr, first_transfer.write, first);
+    if (first.taken_edge != address_edge)
+      fail($sformatf("bench: address phase planned for edge %0d ended on edge %0d", address_edge, first.taken_edge));
+    for (int i = 0; irq_rise_edge < 0; i++) begin
+      if (i > 200) fail("no drop seen on irq 200 cycles after a one-beat tile");
+      @(negedge bus_clk);
+    end
+    if (drop_armed || frame_accept_edge != accept_edge)
+      fail($sformatf("bench: one-beat tile planned for edge %0d was taken on edge %0d", accept_edge, frame_accept_edge));
+    drop_at = irq_rise_edge - irq_lag;
+    wait_cycles(4);
+  endtask
+
+  // irq against register writes, which take effect on the edge that ends
+  // their data phase, then the latency of a drop
+  task automatic measure_drop_timing();
+    ahb_result_t result;
+    ahb_result_t unused;
+    longint drop_at;
+    int latency;
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    reg_write(REG_IRQ_STATUS, IRQ_MASK);
+    send_drops(1);
+    settle_drops();
+    count_expect("timing, one drop", 1);
+    reg_expect(REG_IRQ_STATUS, IRQ_MASK, IRQ_DROP);
+    if (irq !== 1'b0) fail("irq high with IRQ_STATUS.DROP set and nothing enabled");
+
+    irq_rise_edge = -1;
+    ahb_transfer(REG_IRQ_ENABLE, 1'b1, HSIZE_WORD, IRQ_DROP, result);
+    check_okay(REG_IRQ_ENABLE, 1'b1, result);
+    note_write(REG_IRQ_ENABLE, IRQ_DROP);
+    wait_cycles(8);
+    if (irq_rise_edge < 0) fail("irq did not rise when IRQ_ENABLE.DROP was set over a set IRQ_STATUS.DROP");
+    irq_lag = int'(irq_rise_edge - result.taken_edge - 1);
+    if (irq_lag < 0 || irq_lag > 3) fail($sformatf("irq rose %0d cycles after the IRQ_ENABLE write", irq_lag));
+
+    irq_fall_edge = -1;
+    ahb_transfer(REG_IRQ_STATUS, 1'b1, HSIZE_WORD, IRQ_DROP, result);
+    check_okay(REG_IRQ_STATUS, 1'b1, result);
+    wait_cycles(8);
+    if (irq_fall_edge < 0) fail("irq did not fall when IRQ_STATUS.DROP was cleared");
+    clear_delay = int'(irq_fall_edge - irq_lag - result.taken_edge);
+    if (clear_delay < 1 || clear_delay > 3) fail($sformatf("IRQ_STATUS cleared %0d edges after the address phase", clear_delay));
+
+    for (int i = 0; i < 6; i++) begin
+      arm_drop_marker();
+      timed_drop(fab_edges + 4, fab_edges + 5, transfer_of(REG_TILE_COUNT, 1'b0, 32'h0), 1'b0,
+                 transfer_of(REG_TILE_COUNT, 1'b0, 32'h0), 0, result, unused, drop_at);
+      latency = int'(irq_rise_edge - frame_accept_edge);
+      if (drop_latency < 0 || latency < drop_latency) drop_latency = latency;
+      wait_cycles($urandom_range(7));
+    end
+    count_expect("timing, six drops", 6);
+    $display("drop_accounting: irq %0d cycles after its register, IRQ_STATUS cleared %0d edges after the address phase, drop on irq %0d or more cycles after its beat",
+             irq_lag, clear_delay, drop_latency);
+  endtask
+
+  // One-beat tiles back to back at full rate, with writes and refused reads
+  // of DROP_COUNT
+  task automatic drops_back_to_back();
+    set_rate(1'b0);
+    count_expect("back to back, before", 0);
+    send_drops(200);
+    settle_drops();
+    reg_write(REG_DROP_COUNT, 32'h0);
+    reg_write(REG_DROP_COUNT, 32'hFFFF_FFFF);
+    expect_error(REG_DROP_COUNT, 1'b0, 3'd0);
+    expect_error(REG_DROP_COUNT + 16'd2, 1'b0, HSIZE_WORD);
+    count_expect("200 one-beat tiles back to back at full rate, after two writes and two ERROR reads", 200);
+    count_expect("read after the clearing read", 0);
+    reg_write(REG_DROP_COUNT, 32'h0000_1234);
+    count_expect("write to a cleared DROP_COUNT", 0);
+  endtask
+
+  // One-beat tiles at one rate until the frame FIFO is full, then a switch
+  // with the FIFO still full and the tiles going on at the other rate
+  task automatic drops_across_switch(input bit from_low);
+    int count;
+    realtime limit;
+    set_rate(from_low);
+    count_expect("rate switch, before", 0);
+    count = 600;
+    send_drops(count);
+    limit = $realtime + 5000.0;
+    while (frm_tready) begin
+      @(negedge bus_clk);
+      if ($realtime > limit)
+        fail($sformatf("frame FIFO not full 5 us into a stream of one-beat tiles at %s rate", from_low ? "low" : "full"));
+    end
+    wait_cycles($urandom_range(4));
+    switch_rate();
+    if (send_queue.size() < 100) fail("bench: the rate switch outlasted the one-beat tiles");
+    settle_drops();
+    count_expect($sformatf("%0d one-beat tiles across a switch from %s rate with the frame FIFO full", count,
+                         from_low ? "low" : "full"), count);
+  endtask
+
+  // A read or a write of DROP_COUNT, then a read gap cycles later, with a
+  // drop planned at offset target from the first address phase and
+  // preload drops counted before. Returns the offset that the drop took.
+  task automatic drop_between(input bit first_write, input int gap, input int target, input int preload,
+                              output int offset);
+    ahb_result_t first;
+    ahb_result_t second;
+    logic [31:0] last;
+    logic [31:0] wdata;
+    longint accept;
+    longint address;
+    longint drop_at;
+    int first_count;
+    int second_count;
+    int last_count;
+    int expect_first;
+    int expect_second;
+    int expect_last;
+    bit after_second;
+    if (preload > 0) begin
+      send_drops(preload);
+      settle_drops();
+    end
+    arm_drop_marker();
+    accept = fab_edges + 4;
+    address = accept + drop_latency - irq_lag - target;
+    while (address < fab_edges + 3) begin
+      accept++;
+      address++;
+    end
+    wdata = coin() ? 32'h0 : $urandom;
+    timed_drop(accept, address, transfer_of(REG_DROP_COUNT, first_write, wdata), 1'b1,
+               transfer_of(REG_DROP_COUNT, 1'b0, 32'h0), gap, first, second, drop_at);
+    wait_cycles(20);
+    reg_read(REG_DROP_COUNT, last);
+
+    // A read returns the drops up to and including its own address phase
+    offset = int'(drop_at - first.taken_edge);
+    after_second = drop_at > second.taken_edge;
+    expect_first = first_write ? 0 : preload + int'(offset <= 0);
+    expect_second = (first_write ? preload + int'(offset <= 0) : 0) + int'(offset > 0 && !after_second);
+    expect_last = int'(after_second);
+    first_count = first_write ? 0 : int'(first.data & COUNT_MASK);
+    second_count = int'(second.data & COUNT_MASK);
+    last_count = int'(last & COUNT_MASK);
+    if (first_count != expect_first || second_count != expect_second || last_count != expect_last)
+      fail($sformatf("drop %0d edges after the address phase of a DROP_COUNT %s (%0d counted before, next read %0d edges later): reads gave %s%0d then %0d, expected %s%0d then %0d",
+                     offset, access_name(first_write), preload, second.taken_edge - first.taken_edge,
+                     first_write ? "" : $sformatf("%0d, ", first_count), second_count, last_count,
+                     first_write ? "" : $sformatf("%0d, ", expect_first), expect_second, expect_last));
+  endtask
+
+  // Every offset from the cycle before the first address phase to the cycle
+  // after the second, for two reads back to back, two reads four cycles
+  // apart, and a write followed by a read
+  task automatic sweep_offsets();
+    int gaps [3] = '{0, 3, 2};
+    bit writes [3] = '{1'b0, 1'b0, 1'b1};
+    int hits [3][12];
+    int offset;
+    int span;
+    int missing;
+    string list;
+    for (int m = 0; m < 3; m++) begin
+      for (int i = 0; i < 12; i++) hits[m][i] = 0;
+    end
+    for (int pass = 0; pass < 8; pass++) begin
+      for (int mode = 0; mode < 3; mode++) begin
+        span = gaps[mode] + 1;
+        for (int target = -2; target <= span + 2; target++) begin
+          drop_between(writes[mode], gaps[mode], target, $urandom_range(2), offset);
+          if (offset >= -2 && offset < 10) hits[mode][offset + 2]++;
+        end
+      end
+      missing = 0;
+      list = "";
+      for (int mode = 0; mode < 3; mode++) begin
+        for (int o = -1; o <= gaps[mode] + 2; o++) begin
+          if (hits[mode][o + 2] == 0) begin
+            missing++;
+            list = {list, $sformatf(" %s gap %0d offset %0d", access_name(writes[mode]), gaps[mode], o)};
+          end
+        end
+      end
+      if (missing == 0 && pass > 0) begin
+        for (int mode = 0; mode < 3; mode++) begin
+          list = "";
+          for (int o = -1; o <= gaps[mode] + 2; o++) list = {list, $sformatf(" %0d", hits[mode][o + 2])};
+          $display("drop_accounting: %s then read %0d edges later, drops at offsets -1 to %0d:%s", access_name(writes[mode]),
+                   gaps[mode] + 1, gaps[mode] + 2, list);
+        end
+        return;
+      end
+    end
+    fail({"offset sweep did not reach:", list});
+  endtask
+
+  // Back-to-back reads, every cycle an address phase, under a stream of drops
+  task automatic drops_under_reads(input int drops, input int reads);
+    ahb_result_t results[$];
+    longint total;
+    logic [31:0] last;
+    count_expect("read train, before", 0);
+    send_drops(drops);
+    ahb_read_train(REG_DROP_COUNT, reads, results);
+    if (results.size() != reads) fail($sformatf("bench: read train gave %0d of %0d reads", results.size(), reads));
+    total = 0;
+    foreach (results[i]) begin
+      check_okay(REG_DROP_COUNT, 1'b0, results[i]);
+      if (results[i].taken_edge != results[0].taken_edge + i) fail("bench: read train not back to back");
+      total += results[i].data & COUNT_MASK;
+    end
+    settle_drops();
+    reg_read(REG_DROP_COUNT, last);
+    total += last & COUNT_MASK;
+    if (total != drops)
+      fail($sformatf("%0d drops under %0d back-to-back reads of DROP_COUNT: the reads sum to %0d", drops, reads, total));
+  endtask
+
+  // Cycle-exact drops. A drop's latency depends on the order in which
+  // clk_fab and clk_ref edges meet on its way into the core and back. If
+  // every clk_fab edge for the next 60 cycles stays 0.25 ns or more from
+  // every clk_ref edge, two beats taken at the same clk_ref phase see the
+  // same order and take the same latency. At 8.333 ns the clocks drift by
+  // 2 ps every 50 ns, so we search forward for such an edge.
+  function automatic real ref_distance(input real t);
+    real u;
+    real high_ns;
+    real to_rise;
+    real to_fall;
+    high_ns = $rtoi(ref_period_ns * 500.0 + 0.5) / 1000.0;
+    u = t - ref_rise_time;
+    u = u - ref_period_ns * $floor(u / ref_period_ns);
+    to_rise = u < ref_period_ns - u ? u : ref_period_ns - u;
+    to_fall = u > high_ns ? u - high_ns : high_ns - u;
+    return to_rise < to_fall ? to_rise : to_fall;
+  endfunction
+
+  function automatic real edge_time(input longint number);
+    return fab_edge_time + FAB_PERIOD_NS * (number - fab_edges);
+  endfunction
+
+  function automatic real edge_phase(input longint number);
+    real u;
+    u = edge_time(number) - ref_rise_time;
+    return u - ref_period_ns * $floor(u / ref_period_ns);
+  endfunction
+
+  function automatic bit edge_clear(input longint number);
+    real t;
+    t = edge_time(number);
+    for (int j = 0; j < 60; j++) begin
+      if (ref_distance(t + FAB_PERIOD_NS * j) < 0.25) return 1'b0;
+      if (ref_distance(t + FAB_PERIOD_NS * (j + 0.5)) < 0.25) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic longint clear_edge_like(input longint from, input real phase, input bit any_phase);
+    real difference;
+    for (longint candidate = from; candidate < from + 20000; candidate++) begin
+      difference = edge_phase(candidate) - phase;
+      if (difference < 0.0) difference = -difference;
+      if (difference > ref_period_ns / 2.0) difference = ref_period_ns - difference;
+      if (edge_clear(candidate) && (any_phase || difference < 0.05)) return candidate;
+    end
+    return -1;
+  endfunction
+
+  // A drop at an exact offset from a transfer's address phase (from the
+  // edge where a write takes effect, for a write). A first drop on a clear
+  // edge, against a read of TILE_COUNT where the transfer will be, gives the
+  // latency, and the second, on an edge of the same phase, meets the
+  // transfer. The clear of the marker before the second also takes mask.
+  // Returns the offset that the second drop took. The drop is dated by
+  // IRQ_STATUS.DROP, which we take to be set on the same edge as DROP_LOST.
+  task automatic exact_drop(input ahb_transfer_t transfer, input int target, input logic [31:0] mask,
+                            output ahb_result_t result, output int offset);
+    ahb_result_t unused;
+    longint accept;
+    longint drop_at;
+    int latency;
+    int effect;
+    real phase;
+    effect = transfer.write ? clear_delay : 0;
+    arm_drop_marker();
+    accept = clear_edge_like(fab_edges + 4, 0.0, 1'b1);
+    if (accept < 0) fail("bench: no clk_fab edge clear of clk_ref in 20,000 cycles");
+    phase = edge_phase(accept);
+    timed_drop(accept, accept + drop_latency - irq_lag - target - effect, transfer_of(REG_TILE_COUNT, 1'b0, 32'h0),
+               1'b0, transfer_of(REG_TILE_COUNT, 1'b0, 32'h0), 0, result, unused, drop_at);
+    latency = int'(irq_rise_edge - accept);
+
+    arm_drop_marker(mask);
+    accept = clear_edge_like(fab_edges + 4, phase, 1'b0);
+    if (accept < 0) fail("bench: no clk_fab edge of the calibrated phase in 20,000 cycles");
+    timed_drop(accept, accept + latency - irq_lag - target - effect, transfer, 1'b0, transfer, 0, result, unused, drop_at);
+    offset = int'(drop_at - result.taken_edge - effect);
+  endtask
+
+  // Fill DROP_COUNT with exactly 65,535 one-beat tiles at full rate
+  task automatic saturate(input string what);
+    longint start;
+    realtime first_time;
+    realtime last_time;
+    real cycles;
+    set_rate(1'b0);
+    start = frames_accepted;
+    send_drops(COUNT_FULL);
+    while (frames_accepted < start + 1000) @(negedge bus_clk);
+    first_time = $realtime;
+    while (frames_accepted < start + 65000) @(negedge bus_clk);
+    last_time = $realtime;
+    settle_drops();
+    cycles = (last_time - first_time) / ref_period_ns;
+    $display("drop_accounting: %s, %0.3f clk_core cycles a one-beat tile at full rate", what, cycles / 64000.0);
+    if (cycles < 2.0 * 64000.0 - 20.0)
+      fail($sformatf("ingest took 64,000 one-beat tiles in %0.0f clk_core cycles, less than two a tile", cycles));
+  endtask
+
+  task automatic test_drop_accounting();
+    logic [31:0] data;
+    ahb_result_t result;
+    int offset;
+    int hits [3];
+    realtime start;
+    int saturations;
+    start_up(CASE_WORKLOAD);
+
+    drops_back_to_back();
+    drops_across_switch(1'b1);
+    drops_across_switch(1'b0);
+    set_rate(1'b0);
+    measure_drop_timing();
+    sweep_offsets();
+    for (int i = 0; i < 4; i++) drops_under_reads(12 + 3 * i, 48 + i);
+    reg_expect(REG_IRQ_STATUS, IRQ_DROP_LOST, 32'h0);
+
+    // Up to the saturated count, which sets no DROP_LOST
+    count_expect("before the saturation", 0);
+    reg_write(REG_IRQ_STATUS, IRQ_MASK);
+    saturate("65,535 drops");
+    saturations = 1;
+    reg_expect(REG_IRQ_STATUS, IRQ_MASK, IRQ_DROP);
+
+    // A drop at 0xFFFF
+    send_drops(1);
+    settle_drops();
+    reg_expect(REG_IRQ_STATUS, IRQ_MASK, IRQ_DROP | IRQ_DROP_LOST);
+
+    // irq with and without IRQ_ENABLE.DROP_LOST
+    reg_write(REG_IRQ_STATUS, IRQ_DROP | IRQ_TILE);
+    reg_expect(REG_IRQ_STATUS, IRQ_MASK, IRQ_DROP_LOST);
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP | IRQ_TILE);
+    wait_cycles(2);
+    if (irq !== 1'b0) fail("irq high with DROP_LOST set and IRQ_ENABLE bit 2 clear");
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP_LOST);
+    wait_cycles(2);
+    if (irq !== 1'b1) fail("irq low with DROP_LOST set and enabled");
+    reg_expect(REG_IRQ_ENABLE, IRQ_MASK, IRQ_DROP_LOST);
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    wait_cycles(2);
+    if (irq !== 1'b0) fail("irq high with nothing enabled");
+    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    wait_cycles(2);
+    if (irq !== 1'b1) fail("irq low with DROP_LOST set and every bit enabled");
+
+    // Write 1 to clear
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP_LOST);
+    reg_write(REG_IRQ_STATUS, 32'h0);
+    reg_write(REG_IRQ_STATUS, ~IRQ_DROP_LOST);
+    reg_expect(REG_IRQ_STATUS, IRQ_MASK, IRQ_DROP_LOST);
+    if (irq !== 1'b1) fail("irq low after writes to IRQ_STATUS that leave DROP_LOST alone");
+    reg_write(REG_IRQ_STATUS, IRQ_DROP_LOST);
+    reg_expect(REG_IRQ_STATUS, IRQ_MASK, 32'h0);
+    wait_cycles(2);
+    if (irq !== 1'b0) fail("irq high after IRQ_STATUS.DROP_LOST was cleared");
+
+    // A drop at 0xFFFF in the cycle before, of and after a clearing write.
+    // DROP_LOST is set before each, by the first drop of exact_drop.
+    foreach (hits[i]) hits[i] = 0;
+    for (int trial = 0; hits[0] == 0 || hits[1] == 0 || hits[2] == 0; trial++) begin
+      if (trial == 30) fail($sformatf("drops met the clear of DROP_LOST at offsets -1, 0, +1 only %0d, %0d and %0d times in 30 trials",
+                                      hits[0], hits[1], hits[2]));
+      exact_drop(transfer_of(REG_IRQ_STATUS, 1'b1, IRQ_DROP_LOST), trial % 3 - 1, IRQ_DROP, result, offset);
+      reg_read(REG_IRQ_STATUS, data);
+      if (offset >= -1 && offset <= 1) hits[offset + 1]++;
+      if (data[2] !== (offset >= 0))
+        fail($sformatf("drop at 0xFFFF %0d edges after the clearing write of DROP_LOST took effect: DROP_LOST reads %b, expected %b",
+                       offset, data[2], offset >= 0));
+    end
+    $display("drop_accounting: drops met the clear of DROP_LOST at offsets -1, 0, +1 %0d, %0d and %0d times",
+             hits[0], hits[1], hits[2]);
+
+    // The register file survives rst_ref_n, DROP_LOST and IRQ_ENABLE included
+    if (!data[2]) begin
+      send_drops(1);
+      settle_drops();
+    end
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP_LOST);
+    reg_expect(REG_IRQ_STATUS, IRQ_DROP_LOST, IRQ_DROP_LOST);
+    wait_cycles(2);
+    if (irq !== 1'b1) fail("irq low with DROP_LOST set and enabled before rst_ref_n");
+    #(random_ns(1.0, FAB_PERIOD_NS - 1.0));
+    rst_ref_n = 1'b0;
+    start = $realtime;
+    wait_cycles(8);
+    reg_expect(REG_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET);
+    while ($realtime < start + RESET_MIN_NS) @(negedge bus_clk);
+    release_ref_reset();
+    wait_core_ready("drop_accounting, rst_ref_n");
+    close_reset_window("drop_accounting, rst_ref_n");
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[2] !== 1'b1) fail($sformatf("IRQ_STATUS reads %08h after rst_ref_n, DROP_LOST lost", data));
+    reg_expect(REG_IRQ_ENABLE, IRQ_MASK, IRQ_DROP_LOST);
+    if (irq !== 1'b1) fail("irq low after rst_ref_n with DROP_LOST set and enabled");
+    $display("drop_accounting: IRQ_STATUS %08h after rst_ref_n", data);
+
+    // DROP_COUNT survives rst_ref_n with the register file, so one drop must
+    // find it still full; else we report it and fill it again
+    reg_write(REG_IRQ_STATUS, IRQ_DROP_LOST);
+    send_drops(1);
+    settle_drops();
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[2]) begin
+      $display("drop_accounting: DROP_COUNT still 0xFFFF after rst_ref_n");
+    end else begin
+      reg_read(REG_DROP_COUNT, data);
+      fail($sformatf("DROP_COUNT %0d after rst_ref_n and one drop, not kept at 0xFFFF", data & COUNT_MASK));
+      saturate("65,535 more drops");
+      saturations++;
+    end
+
+    // The drop that finds 0xFFFF in the address phase of a read of it
+    exact_drop(transfer_of(REG_DROP_COUNT, 1'b0, 32'h0), 0, IRQ_DROP_LOST, result, offset);
+    if (offset != 0)
+      fail($sformatf("bench: the drop planned for the address phase of the saturated read came %0d edges after it", offset));
+    if ((result.data & COUNT_MASK) !== COUNT_MASK)
+      fail($sformatf("read of DROP_COUNT at 0xFFFF in the cycle of a drop returned %08h", result.data));
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[2] !== 1'b1) fail("read of DROP_COUNT at 0xFFFF in the cycle of a drop left DROP_LOST clear");
+    count_expect("read after the saturated read", 0);
+    $display("drop_accounting: read of DROP_COUNT at 0xFFFF in the cycle of a drop returned %04h and set DROP_LOST",
+             result.data & COUNT_MASK);
+
+    // A drop one edge after the saturated read
+    reg_write(REG_IRQ_STATUS, IRQ_DROP_LOST);
+    saturate("65,535 drops again");
+    saturations++;
+    reg_expect(REG_IRQ_STATUS, IRQ_DROP_LOST, 32'h0);
+    exact_drop(transfer_of(REG_DROP_COUNT, 1'b0, 32'h0), 1, IRQ_DROP_LOST, result, offset);
+    if (offset != 1)
+      fail($sformatf("bench: the drop planned for the edge after the saturated read came %0d edges after it", offset));
+    if ((result.data & COUNT_MASK) !== COUNT_MASK)
+      fail($sformatf("read of DROP_COUNT at 0xFFFF with a drop one edge later returned %08h", result.data));
+    wait_cycles(8);
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[2] !== 1'b0) fail("a drop one edge after a read of DROP_COUNT at 0xFFFF set DROP_LOST");
+    count_expect("read after the saturated read with a drop one edge later", 1);
+    $display("drop_accounting: read of DROP_COUNT at 0xFFFF with a drop one edge later returned %04h, the drop counted as 1",
+             result.data & COUNT_MASK);
+
+    // A drop one edge before the saturated read
+    saturate("65,535 drops a third time");
+    saturations++;
+    reg_expect(REG_IRQ_STATUS, IRQ_DROP_LOST, 32'h0);
+    exact_drop(transfer_of(REG_DROP_COUNT, 1'b0, 32'h0), -1, IRQ_DROP_LOST, result, offset);
+    if (offset != -1)
+      fail($sformatf("bench: the drop planned for the edge before the saturated read came %0d edges after it", offset));
+    if ((result.data & COUNT_MASK) !== COUNT_MASK)
+      fail($sformatf("read of DROP_COUNT at 0xFFFF with a drop one edge earlier returned %08h", result.data));
+    wait_cycles(8);
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[2] !== 1'b1) fail("a drop one edge before a read of DROP_COUNT at 0xFFFF left DROP_LOST clear");
+    count_expect("read after the saturated read with a drop one edge earlier", 0);
+    $display("drop_accounting: read of DROP_COUNT at 0xFFFF with a drop one edge earlier returned %04h and DROP_LOST set",
+             result.data & COUNT_MASK);
+
+    // rst_fab_n clears DROP_LOST, with an IRQ_STATUS read in its first cycle
+    reg_write(REG_IRQ_ENABLE, IRQ_DROP_LOST);
+    wait_cycles(2);
+    if (irq !== 1'b1) fail("irq low with DROP_LOST set and enabled before rst_fab_n");
+    #(random_ns(1.0, FAB_PERIOD_NS - 1.0));
+    rst_fab_n = 1'b0;
+    #(random_ns(RESET_MIN_NS, 400.0));
+    release_fab_reset_with(REG_IRQ_STATUS, 1'b0, 32'h0, result);
+    if ((result.data & IRQ_MASK) !== 32'h0)
+      fail($sformatf("IRQ_STATUS reads %08h in the first cycle after rst_fab_n", result.data));
+    reg_expect(REG_IRQ_ENABLE, IRQ_MASK, 32'h0);
+    if (irq !== 1'b0) fail("irq high after rst_fab_n");
+    count_expect("after rst_fab_n", 0);
+    configure(CASE_WORKLOAD, 32'h0);
+    wait_core_ready("drop_accounting, rst_fab_n");
+    close_reset_window("drop_accounting, rst_fab_n");
+
+    // Normal traffic again
+    send_tile(CASE_WORKLOAD, random_tile(CASE_WORKLOAD));
+    send_drops(1);
+    wait_drained("drop_accounting, tiles after rst_fab_n");
+    wait_cycles(50);
+    check_counts(1, 1);
+    reg_expect(REG_IRQ_STATUS, IRQ_MASK, IRQ_DROP | IRQ_TILE);
+
+    reg_read(REG_ID, data);
+    if (ID_VALUE !== ID_REVISION_2 || data !== ID_REVISION_2)
+      fail($sformatf("ID reads %08h with IFP_METAL_REVISION %0d, expected %08h", data, METAL_REVISION, ID_REVISION_2));
+    $display("drop_accounting: DROP_COUNT filled %0d times, %0d drops sent, %0d beats checked", saturations, drops_expected,
+             beats_checked);
+  endtask
+
   // Each test is a process of its own, which keeps the simulator's code for
   // any one process small
   int test_id = 0;
@@ -2072,6 +2737,12 @@
     test_done = 1'b1;
   end
 
+  initial begin : run_drop_accounting
+    wait (test_id == 11);
+    test_drop_accounting();
+    test_done = 1'b1;
+  end
+
   // Main
   real watchdog_ns;
 
@@ -2091,6 +2762,7 @@
       "workload":   watchdog_ns = 3.0e6;
       "reset_both": watchdog_ns = 2.0e6;
       "test_mode":  watchdog_ns = 4.0e6;
+      "drop_accounting": watchdog_ns = 6.0e6;
       default:      watchdog_ns = 1.5e6;
     endcase
     // test_mode is static, so it is set before the first clock edge
@@ -2121,6 +2793,7 @@
       "rate_reset":   test_id = 8;
       "grids":        test_id = 9;
       "test_mode":    test_id = 10;
+      "drop_accounting": test_id = 11;
       default:        fail({"unknown test ", test_name});
     endcase
     wait (test_done);
