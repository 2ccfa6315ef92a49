diff -ru a/rtl/ifp_ahb_regs.sv b/rtl/ifp_ahb_regs.sv
--- a/rtl/ifp_ahb_regs.sv
+++ b/rtl/ifp_ahb_regs.sv
@@ -524,7 +524,11 @@
 
   // twiddle request
   // The request toggle rests at 0 while core_hold is high, as the core half
-  // does after its reset, so no request is left half done.
+  // does after its reset, so no request is left half done. The held address,
+  // direction and data have no reset: a fabric reset must not change them
+  // while the core takes a request. A toggle change that a reset makes is
+  // launched with core_reset_req, and the core reset ends that request before
+  // the memory is written.
   assign tw_data_load = phase == PHASE_TW_SEND && !core_hold;
 
   always_ff @(posedge clk_fab or negedge fab_rst_n) begin
@@ -544,14 +548,9 @@
     .gated_clk(tw_address_clk)
   );
 
-  always_ff @(posedge tw_address_clk or negedge fab_rst_n) begin
-    if (!fab_rst_n) begin
-      tw_req_addr  <= '0;
-      tw_req_write <= 1'b0;
-    end else begin
-      tw_req_addr  <= access_index;
-      tw_req_write <= access_write;
-    end
+  always_ff @(posedge tw_address_clk) begin
+    tw_req_addr  <= access_index;
+    tw_req_write <= access_write;
   end
 
   ifp_clock_gate u_tw_data_gate (
@@ -561,12 +560,8 @@
     .gated_clk(tw_data_clk)
   );
 
-  always_ff @(posedge tw_data_clk or negedge fab_rst_n) begin
-    if (!fab_rst_n) begin
-      tw_req_wdata <= '0;
-    end else begin
-      tw_req_wdata <= ahb_hwdata;
-    end
+  always_ff @(posedge tw_data_clk) begin
+    tw_req_wdata <= ahb_hwdata;
   end
 
   // core copy of BAND_START
diff -ru a/rtl/ifp_reset_ctrl.sv b/rtl/ifp_reset_ctrl.sv
--- a/rtl/ifp_reset_ctrl.sv
+++ b/rtl/ifp_reset_ctrl.sv
@@ -1,8 +1,11 @@
 // Reset controller. The fabric reset is synchronized on clk_fab. rst_ref_n
 // stops the clock unit through its own clk_ref synchronizer and reaches the
 // core through a handshake on clk_fab: we raise core_hold, then core_reset_req,
-// which asserts the core reset at once, and drop core_hold only when the core
-// is seen out of reset again. In test mode every reset comes from its pin.
+// which the core reset takes on clk_core like a synchronizer, and drop
+// core_hold only when the core is seen out of reset again. The core reset is
+// thus asserted and released on clk_core edges alone, and no memory input
+// that a core register drives changes between them. In test mode every reset
+// comes from its pin.
 module ifp_reset_ctrl (
   input  logic clk_ref,
   input  logic clk_fab,
@@ -80,9 +83,14 @@
   end
 
   // core reset
+  // Asserted on the second clk_core edge after core_reset_req rises (later
+  // while a rate switch stops clk_core) and released on the second after it
+  // falls.
   assign core_release_n = !core_reset_req;
 
-  ifp_reset_sync u_core_reset (
+  ifp_reset_sync #(
+    .SYNC_ASSERT(1'b1)
+  ) u_core_reset (
     .clk       (clk_core),
     .rst_n     (core_release_n),
     .test_mode (test_mode),
diff -ru a/rtl/ifp_reset_sync.sv b/rtl/ifp_reset_sync.sv
--- a/rtl/ifp_reset_sync.sv
+++ b/rtl/ifp_reset_sync.sv
@@ -1,5 +1,9 @@
-// Reset synchronizer: asserted at once, released on clk, bypassed in test mode
-module ifp_reset_sync (
+// Reset synchronizer, bypassed in test mode. It is released on clk and
+// asserted at once, or with SYNC_ASSERT also asserted on clk, so that no
+// register behind it changes between two clk edges.
+module ifp_reset_sync #(
+  parameter bit SYNC_ASSERT = 1'b0
+) (
   input  logic clk,
   input  logic rst_n,
   input  logic test_mode,
@@ -14,13 +18,15 @@
   // pin too, or a shifted bit would clear the synchronizer's own stages.
   assign clear_n = test_mode ? test_rst_n : rst_n;
 
+  // With SYNC_ASSERT the clear is sampled like the data of a synchronizer
+  // and the stages have no clear of their own.
   ifp_sync #(
     .WIDTH      (1),
     .RESET_VALUE(1'b0)
   ) u_sync (
     .clk  (clk),
-    .rst_n(clear_n),
-    .d    (1'b1),
+    .rst_n(SYNC_ASSERT ? 1'b1 : clear_n),
+    .d    (SYNC_ASSERT ? clear_n : 1'b1),
     .q    (released)
   );
 
diff -ru a/rtl/ifp_twiddle_bridge.sv b/rtl/ifp_twiddle_bridge.sv
--- a/rtl/ifp_twiddle_bridge.sv
+++ b/rtl/ifp_twiddle_bridge.sv
@@ -70,17 +70,19 @@
     .gated_clk(request_clk)
   );
 
+  // The access registers are used only with access and have no reset, so a
+  // reset moves the memory's inputs through access alone.
+  always_ff @(posedge request_clk) begin
+    access_write <= tw_req_write;
+    access_addr  <= tw_req_addr;
+    access_wdata <= tw_req_wdata;
+  end
+
   always_ff @(posedge request_clk or negedge rst_n) begin
     if (!rst_n) begin
-      access_write <= 1'b0;
-      access_addr  <= '0;
-      access_wdata <= '0;
-      refused      <= 1'b0;
+      refused <= 1'b0;
     end else begin
-      access_write <= tw_req_write;
-      access_addr  <= tw_req_addr;
-      access_wdata <= tw_req_wdata;
-      refused      <= !window_open;
+      refused <= !window_open;
     end
   end
 
