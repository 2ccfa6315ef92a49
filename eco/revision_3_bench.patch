diff -ru a/tb/ifp_tb.sv b/tb/ifp_tb.sv
--- a/tb/ifp_tb.sv
+++ b/tb/ifp_tb.sv
@@ -37,7 +37,7 @@
   localparam logic [31:0] BAND_START_MASK    = 32'h01FF_01FF;
   localparam logic [31:0] COUNT_MASK         = 32'h0000_FFFF;
   localparam int          COUNT_FULL         = 65535;
-  localparam logic [31:0] ID_REVISION_2      = 32'h1F90_0102;
+  localparam logic [31:0] ID_REVISION_3      = 32'h1F90_0103;
 
   localparam logic [1:0] HTRANS_IDLE   = 2'b00;
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
@@ -2666,8 +2666,8 @@
     reg_expect(REG_IRQ_STATUS, IRQ_MASK, IRQ_DROP | IRQ_TILE);
 
     reg_read(REG_ID, data);
-    if (ID_VALUE !== ID_REVISION_2 || data !== ID_REVISION_2)
-      fail($sformatf("ID reads %08h with IFP_METAL_REVISION %0d, expected %08h", data, METAL_REVISION, ID_REVISION_2));
+    if (ID_VALUE !== ID_REVISION_3 || data !== ID_REVISION_3)
+      fail($sformatf("ID reads %08h with IFP_METAL_REVISION %0d, expected %08h", data, METAL_REVISION, ID_REVISION_3));
     $display("drop_accounting: DROP_COUNT filled %0d times, %0d drops sent, %0d beats checked", saturations, drops_expected,
              beats_checked);
   endtask
