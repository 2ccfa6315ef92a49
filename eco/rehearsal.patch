diff -ru x/rtl/ifp_ahb_regs.sv y/rtl/ifp_ahb_regs.sv
--- a/rtl/ifp_ahb_regs.sv	2026-12-23 21:51:17.900194581 +0000
+++ b/rtl/ifp_ahb_regs.sv	2026-12-23 21:51:17.909182768 +0000
@@ -152,6 +152,8 @@
   logic        tile_last;
   logic        tw_ack_seen;
   logic        drop_event;
+  logic        drop_saturated;
+  logic        drop_saturated_next;
   logic        tile_event;
 
   logic        k0_pending;
@@ -376,6 +378,11 @@
     end
   end
 
+  // A drop that DROP_COUNT cannot count sets DROP_SATURATED, which holds irq
+  // with the DROP enable until the clearing write.
+  assign drop_saturated_next = !write_strobe[STROBE_DROP_COUNT]
+                               && (drop_saturated || (drop_event && drop_count == 16'hFFFF));
+
   assign tile_count_next = tile_count + {15'd0, tile_event};
 
   assign band_start_next = write_strobe[STROBE_BAND_START] ? {ahb_hwdata[24:16], ahb_hwdata[8:0]} : band_start;
@@ -386,11 +393,13 @@
       irq_status <= '0;
       irq_enable <= '0;
       irq        <= 1'b0;
+      drop_saturated <= 1'b0;
     end else begin
       ctrl       <= ctrl_next;
       irq_status <= irq_status_next;
       irq_enable <= irq_enable_next;
-      irq        <= |(irq_status_next & irq_enable_next);
+      irq        <= |(irq_status_next & irq_enable_next) || (drop_saturated_next && irq_enable_next[0]);
+      drop_saturated <= drop_saturated_next;
     end
   end
 
