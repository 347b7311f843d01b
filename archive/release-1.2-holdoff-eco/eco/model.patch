--- a/model/dtrig_top_model.sv
+++ b/model/dtrig_top_model.sv
@@ -13,7 +13,7 @@
     // Decision of one compared window
     typedef struct {
         int unsigned mismatch;
-        logic [5:0]  flags;
+        logic [6:0]  flags;
         bit          trigger;
     } decision_t;
 
@@ -23,6 +23,7 @@
     localparam int RESULT_ERROR     = 3;
     localparam int RESULT_OVERFLOW  = 4;
     localparam int RESULT_OVERRUN   = 5;
+    localparam int RESULT_HELD_OFF  = 6;
 
     function automatic logic [31:0] slot_value(logic [29:0] colour);
         return {2'b01, colour};
@@ -345,6 +346,10 @@
         int unsigned  compared[8];
         int unsigned  trigger_count;
 
+        // trigger holdoff
+        logic [31:0]  trig_holdoff;
+        longint       holdoff_from;
+
         function new();
             for (int p = 0; p < 8; p++) begin
                 ports[p] = new(p, this);
@@ -371,6 +376,8 @@
             trig_error_enable = '0;
             port_enable = '0;
             trigger_count = 0;
+            trig_holdoff = '0;
+            holdoff_from = -1;
         endfunction
 
         function void write_pixel(int port, bit reference, int index, logic [29:0] colour);
@@ -430,21 +437,36 @@
             return result;
         endfunction
 
-        // Take the oldest pending window end of a port and decide it
-        function decision_t compare_next(int port, bit bank_overrun);
+        // Times are trig_valid cycles as the bench counts them. holdoff_from is the cycle of the
+        // trigger that loaded the count, or -1 once a write or a core reset has cleared it.
+        function bit held_off(longint trigger_cycle);
+            return holdoff_from >= 0 && trigger_cycle - holdoff_from <= longint'(trig_holdoff) + 2;
+        endfunction
+
+        // Take the oldest pending window end of a port and decide it. trigger_cycle is the cycle in
+        // which its trigger would assert trig_valid; without one (-1) the holdoff is left out, which
+        // is exact only while TRIG_HOLDOFF is 0.
+        function decision_t compare_next(int port, bit bank_overrun, longint trigger_cycle = -1);
             window_end_t marker;
             decision_t result;
             marker = pending[port].pop_front();
             result = decide(port, marker, bank_overrun);
             compared[port]++;
-            if (result.trigger) begin
+            if (result.trigger && trigger_cycle >= 0 && held_off(trigger_cycle)) begin
+                result.trigger = 0;
+                result.flags[RESULT_TRIGGERED] = 0;
+                result.flags[RESULT_HELD_OFF] = 1;
+            end else if (result.trigger) begin
                 trigger_count++;
+                if (trigger_cycle >= 0) begin
+                    holdoff_from = trigger_cycle;
+                end
             end
             return result;
         endfunction
 
         function logic [31:0] result_word(int port, decision_t result);
-            return {compared[port][15:0], 10'd0, result.flags};
+            return {compared[port][15:0], 9'd0, result.flags};
         endfunction
 
         // Ring access to the top's registers that the model follows
@@ -455,6 +477,9 @@
                 trig_enable = data[7:0];
             end else if (address == 16'h00C) begin
                 trig_error_enable = data[7:0];
+            end else if (address == 16'h01C) begin
+                trig_holdoff = data;
+                holdoff_from = -1;
             end else if (address >= 16'h100 && address < 16'h200 && address[4:0] == 5'h00) begin
                 tolerance[address[7:5]] = data[29:0];
             end
