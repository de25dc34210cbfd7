--- a/rtl/gse_csr.sv
+++ b/rtl/gse_csr.sv
@@ -68,6 +68,7 @@
   localparam logic [9:0] ADDR_WINDOW_CAND    = 10'h016;
   localparam logic [9:0] ADDR_WINDOW_CYCLES  = 10'h017;
   localparam logic [9:0] ADDR_LAYER0_CYCLES  = 10'h018;
+  localparam logic [9:0] ADDR_SCRATCH        = 10'h019;
 
   localparam logic [31:0] BLOCK_ID = 32'h4753_4501;
 
@@ -141,6 +142,7 @@
   logic [2:0]  max_layer_reg;
   logic [31:0] vector_base_reg;
   logic [31:0] list_base_reg [8];
+  logic [31:0] scratch_reg;
   logic [31:0] strobe_mask;
 
   assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
@@ -158,6 +160,7 @@
       entry_id_reg       <= 32'd0;
       max_layer_reg      <= 3'd0;
       vector_base_reg    <= 32'd0;
+      scratch_reg        <= 32'd0;
       for (int l = 0; l < 8; l++)
         list_base_reg[l] <= 32'd0;
     end else if (write_enable) begin
@@ -174,6 +177,7 @@
         ADDR_ENTRY_ID:       entry_id_reg       <= merge(entry_id_reg);
         ADDR_MAX_LAYER:      max_layer_reg      <= write_strobe[0] ? write_data[2:0] : max_layer_reg;
         ADDR_VECTOR_BASE:    vector_base_reg    <= merge(vector_base_reg);
+        ADDR_SCRATCH:        scratch_reg        <= merge(scratch_reg);
         default: begin
           if (write_address[9:3] == ADDR_LIST_BASE_0[9:3])
             list_base_reg[write_address[2:0]] <= merge(list_base_reg[write_address[2:0]]);
@@ -225,6 +229,7 @@
       ADDR_WINDOW_CAND:    read_value = cnt_window_cand;
       ADDR_WINDOW_CYCLES:  read_value = cnt_window_cycles;
       ADDR_LAYER0_CYCLES:  read_value = cnt_layer0_cycles;
+      ADDR_SCRATCH:        read_value = scratch_reg;
       default: begin
         if (read_address[9:3] == ADDR_LIST_BASE_0[9:3])
           read_value = list_base_reg[read_address[2:0]];
