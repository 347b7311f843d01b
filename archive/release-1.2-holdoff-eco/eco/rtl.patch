--- a/rtl/top/compare_engine.sv
+++ b/rtl/top/compare_engine.sv
@@ -26,6 +26,7 @@
     // configuration
     input  logic [7:0]        trig_enable,
     input  logic [7:0]        trig_error_enable,
+    input  logic              holdoff_active,
 
     // register access from the ring master
     input  logic              reg_req,
@@ -51,6 +52,7 @@
     logic [7:0][47:0] last_read;
     logic [7:0][10:0] mismatch_count;
     logic [7:0][5:0]  result_flags;
+    logic [7:0]       held_off;
     logic [7:0][15:0] windows_compared;
     logic [31:0]      trigger_count;
 
@@ -284,6 +286,11 @@
     end
 
     // trigger register and compare figures
+    // A decision that would trigger while the holdoff count runs is recorded as held off.
+    logic trigger_taken;
+
+    assign trigger_taken = decision_valid && decision_trigger && !holdoff_active;
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             trig_fire        <= 1'b0;
@@ -293,11 +300,12 @@
             last_read        <= '0;
             mismatch_count   <= '0;
             result_flags     <= '0;
+            held_off         <= '0;
             windows_compared <= '0;
         end else begin
-            trig_fire      <= decision_valid && decision_trigger;
-            trig_fire_port <= (decision_valid && decision_trigger) ? port : 3'd0;
-            if (decision_valid && decision_trigger) begin
+            trig_fire      <= trigger_taken;
+            trig_fire_port <= trigger_taken ? port : 3'd0;
+            if (trigger_taken) begin
                 trigger_count <= trigger_count + 32'd1;
             end
 
@@ -308,6 +316,7 @@
                     last_read[n]        <= '0;
                     mismatch_count[n]   <= '0;
                     result_flags[n]     <= '0;
+                    held_off[n]         <= 1'b0;
                     windows_compared[n] <= '0;
                 end
             end
@@ -315,7 +324,8 @@
                 first_read[port]       <= window_first_read;
                 last_read[port]        <= window_last_read;
                 mismatch_count[port]   <= decision_count;
-                result_flags[port]     <= {decision_flags, decision_trigger};
+                result_flags[port]     <= {decision_flags, decision_trigger && !holdoff_active};
+                held_off[port]         <= decision_trigger && holdoff_active;
                 windows_compared[port] <= (clear[port] ? 16'd0 : windows_compared[port]) + 16'd1;
             end
         end
@@ -343,7 +353,7 @@
                 3'd3: reg_value = last_read[reg_port][31:0];
                 3'd4: reg_value = {16'd0, last_read[reg_port][47:32]};
                 3'd5: reg_value = {21'd0, mismatch_count[reg_port]};
-                3'd6: reg_value = {windows_compared[reg_port], 10'd0, result_flags[reg_port]};
+                3'd6: reg_value = {windows_compared[reg_port], 9'd0, held_off[reg_port], result_flags[reg_port]};
                 default: reg_value = 32'd0;
             endcase
         end
--- a/rtl/top/dtrig_top.sv
+++ b/rtl/top/dtrig_top.sv
@@ -951,6 +951,7 @@
     // compare engine
     logic [7:0]  trig_enable;
     logic [7:0]  trig_error_enable;
+    logic        holdoff_active;
     logic [7:0]  compare_pair_wake;
     logic        compare_wake;
     logic        compare_req;
@@ -983,6 +984,7 @@
         .rd_overrun        (rd_overrun),
         .trig_enable       (trig_enable),
         .trig_error_enable (trig_error_enable),
+        .holdoff_active    (holdoff_active),
         .reg_req           (compare_req),
         .reg_write         (compare_write),
         .reg_word          (compare_word),
@@ -1029,6 +1031,8 @@
         .port_enable       (port_enable),
         .trig_enable       (trig_enable),
         .trig_error_enable (trig_error_enable),
+        .trig_valid        (trig_valid),
+        .holdoff_active    (holdoff_active),
         .compare_wake      (compare_wake),
         .compare_req       (compare_req),
         .compare_write     (compare_write),
--- a/rtl/top/ring_master.sv
+++ b/rtl/top/ring_master.sv
@@ -26,6 +26,10 @@
     output logic [7:0]         trig_enable,
     output logic [7:0]         trig_error_enable,
 
+    // trigger holdoff
+    input  logic               trig_valid,
+    output logic               holdoff_active,
+
     // compare engine registers
     output logic               compare_wake,
     output logic               compare_req,
@@ -316,6 +320,8 @@
         .port_enable       (port_enable),
         .trig_enable       (trig_enable),
         .trig_error_enable (trig_error_enable),
+        .trig_valid        (trig_valid),
+        .holdoff_active    (holdoff_active),
         .compare_wake      (compare_wake),
         .compare_req       (compare_req),
         .compare_write     (compare_write),
--- a/rtl/top/ring_master_core.sv
+++ b/rtl/top/ring_master_core.sv
@@ -22,6 +22,10 @@
     output logic [7:0]         trig_enable,
     output logic [7:0]         trig_error_enable,
 
+    // trigger holdoff
+    input  logic               trig_valid,
+    output logic               holdoff_active,
+
     // compare engine registers
     output logic               compare_wake,
     output logic               compare_req,
@@ -109,6 +113,7 @@
     logic [2:0]       bank_port;
     logic             bank_go;
     logic [31:0]      local_value;
+    logic [31:0]      trig_holdoff;
 
     assign bank_wdata = bank_data;
 
@@ -121,6 +126,7 @@
                 8'h02:   local_value = {24'd0, trig_enable};
                 8'h03:   local_value = {24'd0, trig_error_enable};
                 8'h04:   local_value = {24'd0, sweep_busy};
+                8'h07:   local_value = trig_holdoff;
                 8'h80:   local_value = {bank_go, 18'd0, bank_write, bank_select, bank_port, bank_addr};
                 8'h84:   local_value = bank_data[0];
                 8'h85:   local_value = bank_data[1];
@@ -229,16 +235,51 @@
             port_enable       <= '0;
             trig_enable       <= '0;
             trig_error_enable <= '0;
+            trig_holdoff      <= '0;
         end else if (local_write && legal) begin
             case (word)
                 8'h01:   port_enable       <= req_wdata[7:0];
                 8'h02:   trig_enable       <= req_wdata[7:0];
                 8'h03:   trig_error_enable <= req_wdata[7:0];
+                8'h07:   trig_holdoff      <= req_wdata;
                 default: ;
             endcase
         end
     end
 
+    // trigger holdoff
+    // The count runs on the ungated clock, because the compare engine's gate closes once its
+    // output register has fired. The flag is registered from the count's next value, so it
+    // reads exactly "count not zero" in every cycle. A write to TRIG_HOLDOFF clears a running
+    // count and wins over a trigger in the same cycle.
+    logic        holdoff_write;
+    logic [31:0] holdoff_count;
+    logic [31:0] holdoff_next;
+
+    assign holdoff_write = local_write && legal && (word == 8'h07);
+
+    always_comb begin
+        if (holdoff_write) begin
+            holdoff_next = 32'd0;
+        end else if (trig_valid) begin
+            holdoff_next = trig_holdoff;
+        end else if (holdoff_count != 32'd0) begin
+            holdoff_next = holdoff_count - 32'd1;
+        end else begin
+            holdoff_next = 32'd0;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            holdoff_count  <= '0;
+            holdoff_active <= 1'b0;
+        end else begin
+            holdoff_count  <= holdoff_next;
+            holdoff_active <= (holdoff_next != 32'd0);
+        end
+    end
+
     // bank word access
     logic [7:0]   bank_wake;
     logic         bank_waiting;
