--- a/tb/gse_tb.sv
+++ b/tb/gse_tb.sv
@@ -28,7 +28,7 @@
   localparam logic [11:0] REG_STATUS         = 12'h040;
   localparam logic [11:0] REG_QUERIES_DONE   = 12'h044;
 
-  localparam logic [31:0] ID_VALUE = 32'h4753_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4753_4502;
 
   // Counter index i is read at 0x044 + 4 i
   localparam int CNT_QUERIES_DONE   = 0;
@@ -1885,6 +1885,15 @@
     $display("case %s: %0d of %0d resets fell while a list waited", name, hits, resets);
   endtask
 
+  // The low byte of ID is the metal revision, the upper bytes name the block
+  task automatic test_revision();
+    logic [31:0] value;
+    next_cfg();
+    read_register(REG_ID, value);
+    if (value[31:8] !== ID_VALUE[31:8]) fail($sformatf("block name in ID reads %h, expected %h", value[31:8], ID_VALUE[31:8]));
+    if (value[7:0] !== ID_VALUE[7:0]) fail($sformatf("revision byte of ID reads %h, expected %h", value[7:0], ID_VALUE[7:0]));
+  endtask
+
   // ==========================================================================
   // Run control
   // ==========================================================================
@@ -1987,10 +1996,15 @@
       "csr": begin
         axil_stall = 1'b1;
         result_stall_percent = 20;
+        // The revision test runs here too, because sign-off takes at most twelve runs.
+        test_revision();
         test_csr();
         test_writes_during_search("small/short");
         test_buffered_status("small/short");
       end
+      "revision": begin
+        test_revision();
+      end
       "core_reset": begin
         request_stall_percent = 10;
         response_gap_percent = 10;
