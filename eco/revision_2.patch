diff -ru a/rtl/ifp_ahb_regs.sv b/rtl/ifp_ahb_regs.sv
--- a/rtl/ifp_ahb_regs.sv
+++ b/rtl/ifp_ahb_regs.sv
@@ -128,10 +128,10 @@
   // register file
   logic [2:0]  ctrl;
   logic [2:0]  ctrl_next;
-  logic [1:0]  irq_status;
-  logic [1:0]  irq_status_next;
-  logic [1:0]  irq_enable;
-  logic [1:0]  irq_enable_next;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_status_next;
+  logic [2:0]  irq_enable;
+  logic [2:0]  irq_enable_next;
   logic [15:0] drop_count;
   logic [15:0] drop_count_next;
   logic [15:0] tile_count;
@@ -152,6 +152,7 @@
   logic        tile_last;
   logic        tw_ack_seen;
   logic        drop_event;
+  logic        drop_lost;
   logic        tile_event;
 
   logic        k0_pending;
@@ -276,11 +277,13 @@
         INDEX_CTRL:       write_strobe_next[STROBE_CTRL]       = 1'b1;
         INDEX_IRQ_STATUS: write_strobe_next[STROBE_IRQ_STATUS] = 1'b1;
         INDEX_IRQ_ENABLE: write_strobe_next[STROBE_IRQ_ENABLE] = 1'b1;
-        INDEX_DROP_COUNT: write_strobe_next[STROBE_DROP_COUNT] = 1'b1;
         INDEX_BAND_START: write_strobe_next[STROBE_BAND_START] = 1'b1;
         default:          write_strobe_next                    = '0;
       endcase
     end
+    // Metal revision 2: the DROP_COUNT strobe marks a read of DROP_COUNT, which
+    // clears the count, and a write to DROP_COUNT is ignored.
+    write_strobe_next[STROBE_DROP_COUNT] = start_reg && !access_write && access_index[2:0] == INDEX_DROP_COUNT;
   end
 
   // Metal revision: each bit has a TIEHI and a TIELO cell side by side. The
@@ -306,8 +309,8 @@
       INDEX_ID:         read_value = {ID_FIXED, metal_revision};
       INDEX_CTRL:       read_value = {29'd0, ctrl_next};
       INDEX_STATUS:     read_value = {29'd0, rate_is_low_seen, core_hold, tw_open_next};
-      INDEX_IRQ_STATUS: read_value = {30'd0, irq_status_next};
-      INDEX_IRQ_ENABLE: read_value = {30'd0, irq_enable_next};
+      INDEX_IRQ_STATUS: read_value = {29'd0, irq_status_next};
+      INDEX_IRQ_ENABLE: read_value = {29'd0, irq_enable_next};
       INDEX_DROP_COUNT: read_value = {16'd0, drop_count_next};
       INDEX_TILE_COUNT: read_value = {16'd0, tile_count_next};
       INDEX_BAND_START: read_value = {7'd0, band_start_next[17:9], 7'd0, band_start_next[8:0]};
@@ -330,8 +333,9 @@
   end
 
   // read data
-  // No register read has a side effect, so we load the read data at the start
-  // of every access, writes and errors included. The gate enable then needs
+  // A read of DROP_COUNT clears it through its own strobe, which decodes the
+  // access, so we still load the read data at the start of every access,
+  // writes and errors included. The gate enable then needs
   // the request alone and not the address decode, which comes late from the bus.
   assign load_read = take_live || take_held || (phase == PHASE_TW_WAIT && tw_answered);
 
@@ -354,23 +358,30 @@
 
   // register file
   assign ctrl_next       = write_strobe[STROBE_CTRL] ? ahb_hwdata[2:0] : ctrl;
-  assign irq_enable_next = write_strobe[STROBE_IRQ_ENABLE] ? ahb_hwdata[1:0] : irq_enable;
+  assign irq_enable_next = write_strobe[STROBE_IRQ_ENABLE] ? ahb_hwdata[2:0] : irq_enable;
   assign tw_open_next    = ctrl_next[2] && ctrl[2] && tw_wait == '0 && fft_idle_seen && !core_hold;
 
+  // A drop that finds DROP_COUNT at 0xFFFF sets DROP_LOST. In the cycle after
+  // a read of DROP_COUNT the count stands at 0, whatever the register holds.
+  assign drop_lost = drop_event && !write_strobe[STROBE_DROP_COUNT] && drop_count == 16'hFFFF;
+
   // An event in the same cycle as a clearing write keeps its bit set.
   always_comb begin
     irq_status_next = irq_status;
     if (write_strobe[STROBE_IRQ_STATUS]) begin
-      irq_status_next = irq_status & ~ahb_hwdata[1:0];
+      irq_status_next = irq_status & ~ahb_hwdata[2:0];
     end
-    irq_status_next = irq_status_next | {tile_event, drop_event};
+    irq_status_next = irq_status_next | {drop_lost, tile_event, drop_event};
   end
 
-  // A clearing write in the same cycle as a drop wins and the drop is not counted.
+  // Metal revision 2: a read of DROP_COUNT returns the count with the drop of
+  // its own cycle, and the count restarts from 0 on the same edge. The
+  // register clears on the next edge, with the drop of that cycle counted, so
+  // that a read in that cycle already sees the restarted count.
   always_comb begin
     drop_count_next = drop_count;
     if (write_strobe[STROBE_DROP_COUNT]) begin
-      drop_count_next = '0;
+      drop_count_next = {15'd0, drop_event};
     end else if (drop_event && drop_count != 16'hFFFF) begin
       drop_count_next = drop_count + 1'b1;
     end
diff -ru a/rtl/ifp_ingest.sv b/rtl/ifp_ingest.sv
--- a/rtl/ifp_ingest.sv
+++ b/rtl/ifp_ingest.sv
@@ -88,6 +88,7 @@
   logic        in_pos;
   logic        in_frame;
   logic        last_expected;
+  logic        valid;
   logic        hold;
   logic        accept;
   logic [8:0]  cal_index;
@@ -107,11 +108,15 @@
 
   // A good header waits for a free set. The first half of a position beat
   // holds the beat for the second POS write.
-  assign hold     = in_valid && ((header_beat && header_good && !set_free)
-                              || (in_pos && !pos_second));
-  assign accept   = in_valid && !hold;
+  // Metal revision 2: no beat is taken in the cycle after a drop, so that two
+  // drop events are at least two core cycles apart and the register file's
+  // crossing carries each one.
+  assign valid    = in_valid && !drop_event_pulse;
+  assign hold     = valid && ((header_beat && header_good && !set_free)
+                           || (in_pos && !pos_second));
+  assign accept   = valid && !hold;
   assign waiting  = header_beat && header_good && !set_free;
-  assign in_ready = !hold && clk_en;
+  assign in_ready = !hold && clk_en && !drop_event_pulse;
 
   // Beat counter and tile state
   always_ff @(posedge clk or negedge rst_n) begin
@@ -159,7 +164,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pos_second <= 1'b0;
-    end else if (in_valid && in_pos) begin
+    end else if (valid && in_pos) begin
       pos_second <= !pos_second;
     end
   end
@@ -224,14 +229,14 @@
       cal_wdata_q  <= '0;
     end else begin
       ct_wr_en_q  <= accept && in_frame;
-      pos_wr_en_q <= in_valid && in_pos;
+      pos_wr_en_q <= valid && in_pos;
       cal_wr_en_q <= accept && in_cal;
       if (accept && in_frame) begin
         ct_wr_set_q <= tile_set;
         ct_addr_q   <= frame_index;
         ct_wdata_q  <= in_data;
       end
-      if (in_valid && in_pos) begin
+      if (valid && in_pos) begin
         pos_addr_q  <= {tile_set, pos_index, pos_second};
         pos_wdata_q <= pos_second ? in_data[63:32] : in_data[31:0];
       end
