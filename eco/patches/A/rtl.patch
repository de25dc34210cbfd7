--- a/rtl/gse_csr.sv
+++ b/rtl/gse_csr.sv
@@ -69,7 +69,7 @@
   localparam logic [9:0] ADDR_WINDOW_CYCLES  = 10'h017;
   localparam logic [9:0] ADDR_LAYER0_CYCLES  = 10'h018;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4753_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h4753_4502;
 
   // ==========================================================================
   // Write channel
