--- a/tb/dtrig_top_tb.sv
+++ b/tb/dtrig_top_tb.sv
@@ -39,6 +39,9 @@
     localparam int EDGE_COLUMNS = 272;
     localparam int EDGE_END = 255;
 
+    // STATUS.triggered cases
+    localparam int IDLE_CLEAR_CYCLES = 8000;
+
     function automatic logic [15:0] port_figure(int port, int offset);
         return 16'(16'h100 + 32 * port + offset);
     endfunction
@@ -1023,6 +1026,29 @@
             end
         endtask
 
+        // STATUS against the model, and the model against what the case sets up
+        task automatic expect_status(bit ring_overrun, bit triggered, string what);
+            check_equal($sformatf("STATUS.triggered in the model, %s", what), model.triggered, triggered);
+            reg_expect(TOP_NODE, TOP_STATUS, model.status_word(ring_overrun), what);
+        endtask
+
+        // A request sent while an earlier one is unanswered is dropped and sets STATUS.ring_overrun
+        task automatic ring_overrun();
+            logic [31:0] data;
+            ring_status_t status;
+            fork
+                ring_access(1'b1, 7, WIN_Y0, 0, data, status);
+                begin
+                    repeat (9) @(posedge ring_clk);
+                    send_raw({8'h80 | 8'(TOP_NODE), ID, 32'h0}, 7);
+                end
+            join
+            if (status != RING_OK) begin
+                fail($sformatf("read of node 7 around an overrun answered %s", status.name()));
+            end
+            repeat (100) @(posedge ring_clk);
+        endtask
+
         task automatic pulse_core_reset(int cycles);
             @(posedge core_clk);
             core_rst_n <= 1'b0;
@@ -1274,11 +1300,38 @@
                 reg_expect(p, WINDOWS, model.ports[p].window_ends, "WINDOWS");
             end
             reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
-            reg_expect(TOP_NODE, TOP_STATUS, 0, "STATUS");
+            status_bits();
             holdoff_edges();
             reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
         endtask
 
+        // STATUS bits 0 and 1 together, with port 1 failing every pixel to set bit 1
+        task automatic status_bits();
+            video_t v;
+            v = video(24, 12, 0, 6, 1);
+            v.vc = 1;
+            expect_status(0, 1, "STATUS after the compares");
+            reg_write(TOP_NODE, TOP_STATUS, 32'h0);
+            expect_status(0, 1, "STATUS after writing 0x0");
+            ring_overrun();
+            expect_status(1, 1, "STATUS with an overrun and a trigger");
+            reg_write(TOP_NODE, TOP_STATUS, 32'h1);
+            expect_status(0, 1, "STATUS after writing 0x1");
+            ring_overrun();
+            reg_write(TOP_NODE, TOP_STATUS, 32'h2);
+            expect_status(1, 0, "STATUS after writing 0x2");
+            build_video(1, v);
+            send_plans(8'h02);
+            settle(8'h02);
+            expect_status(1, 1, "STATUS after a trigger beside an overrun");
+            reg_write(TOP_NODE, TOP_STATUS, 32'h3);
+            expect_status(0, 0, "STATUS after writing 0x3");
+            build_video(1, v);
+            send_plans(8'h02);
+            settle(8'h02);
+            expect_status(0, 1, "STATUS after a trigger");
+        endtask
+
         // Two one-line video windows: A (port 3) ends at column EDGE_END and B (port 4) eight columns
         // later, so B's window end waits through A's compare and B is decided right after A.
         task automatic edge_windows(int a_words, int b_words);
@@ -1366,12 +1419,21 @@
             edge_round(1, 20);
             expect_edges("TRIG_HOLDOFF written 20 in a long holdoff", 1, 0, 0, 1);
 
-            // arm inside the count
+            // arm inside the count, with STATUS.triggered set by A, then cleared before held-off
+            // decisions. Port 1 is armed so that an ARM write carries bit 1, the clearing bit of STATUS.
             edge_round(1, LONG_HOLDOFF);
+            expect_status(0, 1, "STATUS after A's trigger");
+            arm_ports(8'h02);
             arm_ports(8'h10);
             check_figures_clear(8'h10);
+            expect_status(0, 1, "STATUS after arms");
+            reg_write(TOP_NODE, TOP_STATUS, 32'h2);
+            expect_status(0, 0, "STATUS cleared inside the holdoff");
             edge_round(0, 0);
             expect_edges("the round after B's arm", 0, 1, 0, 1);
+            expect_status(0, 0, "STATUS after held-off decisions");
+            arm_ports(8'h02);
+            expect_status(0, 0, "STATUS after an arm with bit 1 clear");
 
             // no trigger, no bit 6
             edge_windows(32, 12);
@@ -1391,9 +1453,11 @@
         endtask
 
         // Frames of A and B sent from a point where every clock has the same phase, with TRIG_HOLDOFF
-        // written launch ring cycles later; times relative to that point, -1 for no trigger
+        // (or the register given) written launch ring cycles later; times relative to that point, -1
+        // for no trigger
         task automatic sweep_step(int launch, output longint start, output longint trigger,
-                                  output longint following, output longint request, output longint answer);
+                                  output longint following, output longint request, output longint answer,
+                                  input logic [15:0] address = TRIG_HOLDOFF, input logic [31:0] data = SWEEP_NEW);
             logic [31:0] ignored;
             ring_status_t status;
             trigger_t taken[$];
@@ -1408,9 +1472,9 @@
                 send_plans(8'h18);
                 begin
                     repeat (launch) @(posedge ring_clk);
-                    ring_access(1'b0, TOP_NODE, TRIG_HOLDOFF, SWEEP_NEW, ignored, status);
+                    ring_access(1'b0, TOP_NODE, address, data, ignored, status);
                     if (status != RING_OK) begin
-                        fail($sformatf("TRIG_HOLDOFF write of the sweep answered %s", status.name()));
+                        fail($sformatf("write to 0x%0h in a sweep step answered %s", address, status.name()));
                     end
                     request = ring_request_time - start;
                     answer = ring_answer_time - start;
@@ -1432,19 +1496,20 @@
 
         // model with the write before A (place 0), between A and B (1) or after B (2)
         task automatic sweep_decide(int place, longint start, longint trigger, longint following,
-                                    int spacing);
+                                    int spacing, logic [15:0] address = TRIG_HOLDOFF,
+                                    logic [31:0] data = SWEEP_NEW, longint write_at = -1);
             decision_t decided[2];
             logic [31:0] result;
             if (place == 0) begin
-                model.write_register(TRIG_HOLDOFF, SWEEP_NEW);
+                model.write_register(address, data, write_at);
             end
             decided[0] = model.compare_next(3, 0, start + trigger);
             if (place == 1) begin
-                model.write_register(TRIG_HOLDOFF, SWEEP_NEW);
+                model.write_register(address, data, write_at);
             end
             decided[1] = model.compare_next(4, 0, start + trigger + spacing);
             if (place == 2) begin
-                model.write_register(TRIG_HOLDOFF, SWEEP_NEW);
+                model.write_register(address, data, write_at);
             end
             check_equal("trigger of B in a sweep step", following >= 0, decided[1].trigger);
             for (int i = 0; i < 2; i++) begin
@@ -1470,6 +1535,7 @@
             int launch;
             int sent_steps;
             int held_after;
+            int edge_words;
             bit found;
 
             // placing the launch
@@ -1500,6 +1566,7 @@
             found = 0;
             sent_steps = 0;
             held_after = 0;
+            edge_words = -1;
             for (int words = CENTRE_WORDS - spacing + 1; words < CENTRE_WORDS + spacing; words++) begin
                 int place;
                 edge_windows(words, 1);
@@ -1515,6 +1582,9 @@
                     found = 1;
                     write_cycle = trigger + spacing - 3;
                 end
+                if (found && trigger == write_cycle) begin
+                    edge_words = words;
+                end
                 if (!found) begin
                     place = 2;
                 end else if (write_cycle < trigger) begin
@@ -1539,6 +1609,31 @@
                 fail("the sweep did not bracket the steps in which B triggers");
             end
             reg_expect(TOP_NODE, TRIG_HOLDOFF, SWEEP_NEW, "TRIG_HOLDOFF after the sweep");
+            if (edge_words < 0) begin
+                fail("no sweep step put A's trigger in the cycle of the write");
+                return;
+            end
+
+            // STATUS clears from the same launch, with A's trigger a cycle before, in and a cycle after
+            // the write's cycle. The write goes the TRIG_HOLDOFF write's way with the same request and
+            // answer times, so it is taken to land in write_cycle too. B is left out of TRIG_EN so that
+            // only A's trigger can set the bit.
+            reg_write(TOP_NODE, TRIG_EN, 32'h08);
+            for (int offset = -1; offset <= 1; offset++) begin
+                edge_windows(edge_words + offset, 1);
+                sweep_step(launch, start, trigger, following, request, answer, TOP_STATUS, 32'h2);
+                if (request != first_request || answer != first_answer) begin
+                    fail($sformatf("STATUS write requested at %0d and answered at %0d, TRIG_HOLDOFF at %0d and %0d",
+                                   request, answer, first_request, first_answer));
+                end
+                check_equal("A's trigger against the STATUS write", trigger - write_cycle, offset);
+                $display("sweep: A's trigger at %0d, STATUS write at %0d", trigger, write_cycle);
+                sweep_decide(trigger > write_cycle ? 0 : 1, start, trigger, following, spacing, TOP_STATUS,
+                             32'h2, start + write_cycle);
+                expect_status(0, offset >= 0,
+                              $sformatf("STATUS with A's trigger %0d cycles after the clearing write", offset));
+            end
+            reg_write(TOP_NODE, TRIG_EN, 32'h18);
         endtask
 
         // Ring protocol: node numbers, missing nodes and registers, malformed packets, overrun
@@ -2438,6 +2533,12 @@
             send_plans(8'h04);
             settle(8'h04);
 
+            // STATUS.triggered cleared long after the last trigger, with every gate closed
+            expect_status(0, 1, "STATUS after the last window's trigger");
+            check_quiet(int'(settle_seen[2] + IDLE_CLEAR_CYCLES - tbase), "before STATUS is cleared");
+            reg_write(TOP_NODE, TOP_STATUS, 32'h2);
+            expect_status(0, 0, "STATUS cleared long after the last trigger");
+
             // the same image again inside tolerance: no trigger, after a long idle
             repeat (2000) @(posedge core_clk);
             planted[0].delete();
@@ -2446,7 +2547,9 @@
             send_plans(8'h01);
             settle(8'h01);
             reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
+            expect_status(0, 0, "STATUS after a compare without trigger");
             held_by_port_enable();
+            expect_status(0, 1, "STATUS after the frames held by PORT_EN");
             overflow_while_stopped();
         endtask
 
@@ -2663,6 +2766,8 @@
             ring_status_t status;
             power_up();
             standard_setup();
+            standard_round(8'hFF);
+            expect_status(0, 1, "STATUS before a core reset");
 
             // core reset in mid-traffic, with accesses while it is held
             for (int p = 0; p < 8; p++) begin
@@ -2773,6 +2878,25 @@
                 check_equal("WIN_W after ring reset", data, 16);
             end
 
+            // ring reset in mid-traffic with both STATUS bits set. The frames are inside tolerance, so
+            // no trigger sets bit 1 again.
+            ring_overrun();
+            expect_status(1, 1, "STATUS before a ring reset");
+            for (int p = 0; p < 8; p++) begin
+                build_video(p, video(16, 6, 0, 61, 0));
+            end
+            fork
+                send_plans(8'hFF);
+                begin
+                    repeat (100) @(posedge core_clk);
+                    pulse_ring_reset(8);
+                    first_access(TOP_NODE, TOP_STATUS, "ring reset");
+                end
+            join
+            settle(8'hFF);
+            check_equal("triggers of a round inside tolerance", settle_triggers(), 0);
+            expect_status(0, 1, "STATUS after a ring reset");
+
             // minimum-length ring resets across one access
             for (int k = 0; k < 36; k += 2) begin
                 int node;
