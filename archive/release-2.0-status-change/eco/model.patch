--- a/model/dtrig_top_model.sv
+++ b/model/dtrig_top_model.sv
@@ -350,6 +350,10 @@
         logic [31:0]  trig_holdoff;
         longint       holdoff_from;
 
+        // STATUS.triggered, and the trig_valid cycle of the trigger that last set it (-1 if unknown)
+        bit           triggered;
+        longint       triggered_cycle;
+
         function new();
             for (int p = 0; p < 8; p++) begin
                 ports[p] = new(p, this);
@@ -378,6 +382,8 @@
             trigger_count = 0;
             trig_holdoff = '0;
             holdoff_from = -1;
+            triggered = 0;
+            triggered_cycle = -1;
         endfunction
 
         function void write_pixel(int port, bit reference, int index, logic [29:0] colour);
@@ -458,6 +464,8 @@
                 result.flags[RESULT_HELD_OFF] = 1;
             end else if (result.trigger) begin
                 trigger_count++;
+                triggered = 1;
+                triggered_cycle = trigger_cycle;
                 if (trigger_cycle >= 0) begin
                     holdoff_from = trigger_cycle;
                 end
@@ -469,14 +477,27 @@
             return {compared[port][15:0], 9'd0, result.flags};
         endfunction
 
-        // Ring access to the top's registers that the model follows
-        function void write_register(logic [15:0] address, logic [31:0] data);
+        // STATUS as read over the ring. Bit 0 is kept on the ring side, which the model does not follow,
+        // so the bench gives it.
+        function logic [31:0] status_word(bit ring_overrun);
+            return {30'd0, triggered, ring_overrun};
+        endfunction
+
+        // Ring access to the top's registers that the model follows. cycle is the core cycle in which
+        // the write takes effect, counted as trigger cycles are, or -1 where the bench cannot place it.
+        // A STATUS write in the cycle of the trigger that set bit 1 leaves it set, so the bench must
+        // decide that trigger first.
+        function void write_register(logic [15:0] address, logic [31:0] data, longint cycle = -1);
             if (address == 16'h004) begin
                 port_enable = data[7:0];
             end else if (address == 16'h008) begin
                 trig_enable = data[7:0];
             end else if (address == 16'h00C) begin
                 trig_error_enable = data[7:0];
+            end else if (address == 16'h018) begin
+                if (data[1] && !(cycle >= 0 && cycle == triggered_cycle)) begin
+                    triggered = 0;
+                end
             end else if (address == 16'h01C) begin
                 trig_holdoff = data;
                 holdoff_from = -1;
