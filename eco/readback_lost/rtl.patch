--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -46,7 +46,7 @@
   localparam logic [1:0]  OP_READ = 2'b01;
   localparam logic [1:0]  OP_FILL = 2'b10;
   localparam logic [1:0]  OP_BIST = 2'b11;
-  localparam logic [15:0] VERSION = 16'h0A51;
+  localparam logic [15:0] VERSION = 16'h0A52;
   localparam logic [7:0]  LATENCY_MIN = 8'd4;
 
   logic        cmd_valid;
@@ -68,6 +68,9 @@
   logic        table_go;
   logic        fill_go;
   logic        reg_read_go;
+  logic        read_lost;
+  logic        lost_set;
+  logic        lost_clear;
 
   logic        fill_sel;
   logic [7:0]  fill_index;
@@ -153,7 +156,7 @@
     else if (packet_addr == 12'h002)
       read_value = {8'h00, ped_step};
     else if (packet_addr == 12'h003)
-      read_value = {6'd0, bist_status};
+      read_value = {5'd0, read_lost, bist_status};
     for (int l = 0; l < 4; l++) begin
       for (int t = 0; t < FIR_TAPS; t++) begin
         if (coef_hit && coef_lane == 2'(l) && coef_tap == 3'(t))
@@ -170,6 +173,21 @@
   assign reg_read_go = cmd_valid && !is_table && (packet_op == OP_READ) && queue_room;
   assign bist_start = cmd_valid && (packet_op == OP_BIST);
 
+  // Read-back lost flag
+  // A table read held off by a fill or BIST leaves no record by rule, so it
+  // does not set the flag either.
+  assign lost_set = cmd_valid && (packet_op == OP_READ) && !queue_room && (!is_table || !table_lock);
+  assign lost_clear = reg_read_go && (packet_addr == 12'h003);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      read_lost <= 1'b0;
+    else if (lost_set)
+      read_lost <= 1'b1;
+    else if (lost_clear)
+      read_lost <= 1'b0;
+  end
+
   // Table requests, held through phase 2 only
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
