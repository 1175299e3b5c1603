--- a/rtl/schedule.sv
+++ b/rtl/schedule.sv
@@ -70,6 +70,7 @@
   logic [17:0] timer;
   logic [15:0] extension;
   logic [2:0]  sync_remaining;
+  logic        sync_extend;
   logic        active_table;
   logic [18:0] timer_next;
   logic [18:0] cycle_end;
@@ -273,16 +274,21 @@
 
   assign cycle_timer = timer;
 
-  // Sync output, eight cycles
+  // Sync output, ten cycles
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sync_out <= 1'b0;
       sync_remaining <= '0;
+      sync_extend <= 1'b0;
     end else if (wrap) begin
       sync_out <= 1'b1;
       sync_remaining <= 3'd7;
+      sync_extend <= 1'b1;
     end else if (sync_remaining != 3'd0) begin
       sync_remaining <= sync_remaining - 3'd1;
+    end else if (sync_extend) begin
+      sync_remaining <= 3'd1;
+      sync_extend <= 1'b0;
     end else begin
       sync_out <= 1'b0;
     end
