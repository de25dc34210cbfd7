--- a/rtl/gse_csr.sv
+++ b/rtl/gse_csr.sv
@@ -203,6 +203,10 @@
   logic        read_held;
   logic [9:0]  read_address;
   logic [31:0] read_value;
+  logic        write_address_writable;
+  logic        write_ignored;
+
+  assign write_address_writable = write_address >= ADDR_CONTROL && write_address <= ADDR_LIST_BASE_0 + 10'd7;
 
   // Counters come straight from the core domain, which is synchronous.
   always_comb begin
@@ -216,7 +220,7 @@
       ADDR_ENTRY_ID:       read_value = entry_id_reg;
       ADDR_MAX_LAYER:      read_value = {29'd0, max_layer_reg};
       ADDR_VECTOR_BASE:    read_value = vector_base_reg;
-      ADDR_STATUS:         read_value = {18'd0, stat_queries_buffered, 7'd0, stat_busy};
+      ADDR_STATUS:         read_value = {15'd0, write_ignored, 2'd0, stat_queries_buffered, 7'd0, stat_busy};
       ADDR_QUERIES_DONE:   read_value = cnt_queries_done;
       ADDR_EXPANSIONS:     read_value = cnt_expansions;
       ADDR_CANDIDATES:     read_value = cnt_candidates;
@@ -257,6 +261,17 @@
     end
   end
 
+  // A write dropped in the cycle of a STATUS read sets the bit after that
+  // read, so the next read still reports it.
+  always_ff @(posedge clk) begin
+    if (rst)
+      write_ignored <= 1'b0;
+    else if (write_enable && !write_address_writable)
+      write_ignored <= 1'b1;
+    else if (read_held && read_address == ADDR_STATUS)
+      write_ignored <= 1'b0;
+  end
+
   assign s_axil_arready = arready_q && !rst;
   assign s_axil_rvalid  = rvalid_q && !rst;
   assign s_axil_rresp   = 2'b00;
