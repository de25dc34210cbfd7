--- a/tb/gse_tb.sv
+++ b/tb/gse_tb.sv
@@ -29,6 +29,7 @@
   localparam logic [11:0] REG_QUERIES_DONE   = 12'h044;
 
   localparam logic [31:0] ID_VALUE = 32'h4753_4501;
+  localparam logic [31:0] WRITE_IGNORED = 32'h0001_0000;
 
   // Counter index i is read at 0x044 + 4 i
   localparam int CNT_QUERIES_DONE   = 0;
@@ -1446,7 +1447,7 @@
     write_register(REG_ID, ~ID_VALUE);
     expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
     for (int i = 0; i < 9; i++) write_register(12'(REG_STATUS + 4 * i), random32());
-    check_idle_status();
+    expect_register(REG_STATUS, 32'hFFFF_FFFF, WRITE_IGNORED, "STATUS after read-only writes");
     check_zero_counters();
     for (int i = 0; i < 6; i++) begin
       logic [11:0] address;
@@ -1885,6 +1886,64 @@
     $display("case %s: %0d of %0d resets fell while a list waited", name, hits, resets);
   endtask
 
+  // A write to a read-only or unmapped offset sets WRITE_IGNORED in STATUS,
+  // and a read of STATUS returns the bit and clears it.
+  task automatic test_write_ignored();
+    logic [31:0] first, second;
+    bit          write_done, read_done;
+    int          in_first = 0;
+
+    next_cfg();
+    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
+    write_register(REG_EF, 32'd16);
+    axil_write(REG_EF, 32'd0, 4'h0, 1'b0, write_done);
+    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after writes to EF");
+
+    // Read-only offset
+    write_register(REG_ID, ~ID_VALUE);
+    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write to ID");
+    expect_register(REG_STATUS, 32'hFFFF_FFFF, WRITE_IGNORED, "STATUS after a write to ID");
+    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS read again after a write to ID");
+
+    // Unmapped offset
+    write_register(12'h064, random32());
+    expect_register(12'h064, 32'hFFFF_FFFF, 32'h0, "unmapped offset after a write");
+    expect_register(REG_EF, 32'hFFFF_FFFF, 32'd16, "EF after a write to an unmapped offset");
+    expect_register(REG_STATUS, 32'hFFFF_FFFF, WRITE_IGNORED, "STATUS after a write to an unmapped offset");
+    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS read again after a write to an unmapped offset");
+
+    // A core reset keeps the bit
+    write_register(REG_QUERIES_DONE, random32());
+    pulse_reset(1'b1, 1'b0, 0, 0, 1'b0);
+    repeat (4) next_core();
+    read_register(REG_STATUS, first);
+    if (first[16] !== 1'b1) fail($sformatf("STATUS reads %h after a dropped write and a core reset", first));
+
+    // A cfg reset clears it
+    write_register(REG_QUERIES_DONE, random32());
+    pulse_reset(1'b0, 1'b1, 0, 0, 1'b0);
+    next_cfg();
+    next_cfg();
+    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a cfg reset");
+
+    // A dropped write beside a read of STATUS shows in exactly one of that
+    // read and the next. The read starts up to two cycles after the write.
+    for (int round = 0; round < 16; round++) begin
+      fork
+        axil_write(12'h800, random32(), 4'hF, 1'b0, write_done);
+        begin
+          repeat (random_range(0, 2)) next_cfg();
+          axil_read(REG_STATUS, first, read_done);
+        end
+      join
+      read_register(REG_STATUS, second);
+      if (!write_done || !read_done || (first ^ second) !== WRITE_IGNORED)
+        fail($sformatf("STATUS reads %h and then %h after a write to 800 beside the first read", first, second));
+      if (first == WRITE_IGNORED) in_first++;
+    end
+    $display("write_ignored: the bit showed in the first of the two reads %0d of 16 times", in_first);
+  endtask
+
   // ==========================================================================
   // Run control
   // ==========================================================================
@@ -1987,10 +2046,16 @@
       "csr": begin
         axil_stall = 1'b1;
         result_stall_percent = 20;
+        // The write_ignored test runs here too, because sign-off takes at most twelve runs.
+        test_write_ignored();
         test_csr();
         test_writes_during_search("small/short");
         test_buffered_status("small/short");
       end
+      "write_ignored": begin
+        axil_stall = 1'b1;
+        test_write_ignored();
+      end
       "core_reset": begin
         request_stall_percent = 10;
         response_gap_percent = 10;
