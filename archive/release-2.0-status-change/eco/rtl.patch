--- a/rtl/top/ring_master_core.sv
+++ b/rtl/top/ring_master_core.sv
@@ -114,6 +114,7 @@
     logic             bank_go;
     logic [31:0]      local_value;
     logic [31:0]      trig_holdoff;
+    logic             status_triggered;
 
     assign bank_wdata = bank_data;
 
@@ -126,6 +127,7 @@
                 8'h02:   local_value = {24'd0, trig_enable};
                 8'h03:   local_value = {24'd0, trig_error_enable};
                 8'h04:   local_value = {24'd0, sweep_busy};
+                8'h06:   local_value = {30'd0, status_triggered, 1'b0};
                 8'h07:   local_value = trig_holdoff;
                 8'h80:   local_value = {bank_go, 18'd0, bank_write, bank_select, bank_port, bank_addr};
                 8'h84:   local_value = bank_data[0];
@@ -280,6 +282,21 @@
         end
     end
 
+    // STATUS bit 1, set by each trigger sent and cleared by a write of 1. A trigger wins over the clear.
+    logic triggered_clear;
+
+    assign triggered_clear = local_write && legal && (word == 8'h06) && req_wdata[1];
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            status_triggered <= 1'b0;
+        end else if (trig_valid) begin
+            status_triggered <= 1'b1;
+        end else if (triggered_clear) begin
+            status_triggered <= 1'b0;
+        end
+    end
+
     // bank word access
     logic [7:0]   bank_wake;
     logic         bank_waiting;
