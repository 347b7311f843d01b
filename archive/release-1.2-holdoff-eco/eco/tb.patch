--- a/tb/dtrig_top_tb.sv
+++ b/tb/dtrig_top_tb.sv
@@ -17,6 +17,7 @@
     localparam logic [15:0] ARM         = 16'h010;
     localparam logic [15:0] TRIG_COUNT  = 16'h014;
     localparam logic [15:0] TOP_STATUS  = 16'h018;
+    localparam logic [15:0] TRIG_HOLDOFF = 16'h01C;
     localparam logic [15:0] BANK_CTRL   = 16'h200;
     localparam logic [15:0] BANK_DATA0  = 16'h210;
 
@@ -30,6 +31,14 @@
     localparam logic [15:0] WINDOWS = 16'h18;
     localparam logic [15:0] STATUS  = 16'h1C;
 
+    // Holdoff cases
+    localparam int LONG_HOLDOFF = 1_000_000;
+    localparam int LOCK_STEP_HOLDOFF = 20_000;
+    localparam int SWEEP_OLD = 50_000;
+    localparam int SWEEP_NEW = 40_000;
+    localparam int EDGE_COLUMNS = 272;
+    localparam int EDGE_END = 255;
+
     function automatic logic [15:0] port_figure(int port, int offset);
         return 16'(16'h100 + 32 * port + offset);
     endfunction
@@ -75,6 +84,12 @@
         tbase <= tbase + 48'd1;
     end
 
+    longint ring_edges = 0;
+
+    always @(posedge ring_clk) begin
+        ring_edges <= ring_edges + 1;
+    end
+
     for (genvar p = 0; p < 8; p++) begin : g_link
         logic clk = 1'b0;
         dsi_ppi_if bus (.clk(clk));
@@ -205,6 +220,7 @@
     semaphore  ring_lock = new(1);
     longint    ring_request_time;
     longint    ring_response_time;
+    longint    ring_answer_time;
 
     always @(posedge ring_clk) begin
         if (!ring_rst_n) begin
@@ -214,6 +230,9 @@
         end
         if (ring_watch) begin
             if (ring_out_frame) begin
+                if (ring_out_count == 0) begin
+                    ring_answer_time = tbase;
+                end
                 ring_out_shift = {ring_out_shift[47:0], ring_out_data};
                 ring_out_count++;
             end else begin
@@ -362,6 +381,15 @@
     bit     lost_counted = 0;
     bit     result_count_ok = 0;
 
+    // what the last settle saw, -1 for no trigger
+    int     settle_order[$];
+    longint settle_seen[8];
+    longint settle_last_read[8];
+    logic [31:0] settle_result[8];
+
+    // last read to trig_valid, from the run's first trigger
+    longint trigger_delay = -1;
+
     // Test procedures are class methods, which the simulator builds once rather than at every call.
     class bench;
 
@@ -823,28 +851,42 @@
         // Wait for every window end that the model holds, then check figures and triggers.
         // overrun: ports whose last window must carry a bank overrun.
         // measure: take the figures of 1,024-pixel windows into compare_cycles.
+        // The model decides the windows once their figures are in, in the order of their last reads,
+        // so that the holdoff count meets the triggers in the order the engine sent them.
         task automatic settle(logic [7:0] ports, logic [7:0] overrun = 8'h00, bit measure = 0,
                               int extra_cycles = 0);
             decision_t   last[8];
             window_end_t last_marker[8];
+            figures_t    figures[8];
+            trigger_t    taken[8][$];
             int          expected_triggers[8];
             int          windows[8];
+            int          sent[8];
+            bit          last_triggers[8];
+            bit          counted[8];
             bit          waiting;
             int          waited;
+            settle_order.delete();
             for (int p = 0; p < 8; p++) begin
                 expected_triggers[p] = 0;
                 windows[p] = 0;
+                sent[p] = 0;
+                last_triggers[p] = 0;
+                settle_seen[p] = -1;
+                settle_last_read[p] = -1;
                 if (ports[p]) begin
-                    while (model.pending[p].size() > 0) begin
-                        last_marker[p] = model.pending[p][0];
-                        last[p] = model.compare_next(p, overrun[p] && model.pending[p].size() == 1);
-                        windows[p]++;
-                        expected_triggers[p] += last[p].trigger;
+                    windows[p] = model.pending[p].size();
+                    foreach (model.pending[p][i]) begin
+                        decision_t d;
+                        d = model.decide(p, model.pending[p][i], overrun[p] && i == windows[p] - 1);
+                        expected_triggers[p] += d.trigger;
+                        last_triggers[p] = d.trigger;
+                        last_marker[p] = model.pending[p][i];
                     end
                 end
             end
 
-            // triggers arrive with no ring access to wake anything
+            // triggers arrive with no ring access to wake anything; a held-off one never comes
             waited = 0;
             waiting = 1;
             while (waiting && waited < 3000 + extra_cycles) begin
@@ -860,13 +902,60 @@
             repeat (30) @(posedge core_clk);
 
             for (int p = 0; p < 8; p++) begin
+                if (windows[p] == 0) begin
+                    continue;
+                end
+                wait_result_count(p, model.compared[p] + windows[p]);
+                counted[p] = result_count_ok;
+                read_figures(p, figures[p]);
+                take_triggers(p, taken[p]);
+                settle_order.push_back(p);
+                settle_last_read[p] = figures[p].last_read;
+                settle_result[p] = figures[p].result;
+                if (taken[p].size() > 0) begin
+                    settle_seen[p] = taken[p][$].seen;
+                    if (last_triggers[p] && trigger_delay < 0) begin
+                        trigger_delay = taken[p][$].seen - figures[p].last_read;
+                    end
+                end
+            end
+            settle_order.sort() with (figures[item].last_read);
+
+            // decisions in the engine's order
+            foreach (settle_order[k]) begin
+                int p;
+                longint due;
+                p = settle_order[k];
+                if (windows[p] > 1 && model.trig_holdoff != 0) begin
+                    fail($sformatf("%0d windows of port %0d in one settle under a holdoff", windows[p], p));
+                end
+                for (int i = 0; i < windows[p] - 1; i++) begin
+                    decision_t d;
+                    d = model.compare_next(p, 0);
+                    sent[p] += d.trigger;
+                end
+                if (last_triggers[p] && settle_seen[p] >= 0) begin
+                    due = settle_seen[p];
+                    if (model.trig_holdoff != 0 && due - figures[p].last_read != trigger_delay) begin
+                        fail($sformatf("port %0d trigger %0d cycles after its last read, %0d before",
+                                       p, due - figures[p].last_read, trigger_delay));
+                    end
+                end else begin
+                    if (trigger_delay < 0 && model.holdoff_from >= 0) begin
+                        fail($sformatf("no trigger delay known to place port %0d under the holdoff", p));
+                    end
+                    due = figures[p].last_read + trigger_delay;
+                end
+                last[p] = model.compare_next(p, overrun[p], due);
+                sent[p] += last[p].trigger;
+            end
+
+            for (int p = 0; p < 8; p++) begin
                 figures_t f;
-                trigger_t taken[$];
                 if (windows[p] == 0) begin
                     continue;
                 end
-                wait_result_count(p, model.compared[p]);
-                read_figures(p, f);
+                f = figures[p];
                 check_equal($sformatf("MISMATCH of port %0d", p), f.mismatch, last[p].mismatch);
                 check_equal($sformatf("RESULT of port %0d", p), f.result, model.result_word(p, last[p]));
                 if (f.last_read < f.first_read
@@ -885,17 +974,15 @@
                     end
                 end
                 if (lost_counted) begin
-                    lost_pixels += int'(last_marker[p].pixels) - (result_count_ok ? f.mismatch : 0);
+                    lost_pixels += int'(last_marker[p].pixels) - (counted[p] ? f.mismatch : 0);
                 end
-                take_triggers(p, taken);
-                if (taken.size() != expected_triggers[p]) begin
-                    fail($sformatf("port %0d gave %0d triggers, expected %0d", p, taken.size(),
-                                   expected_triggers[p]));
+                if (taken[p].size() != sent[p]) begin
+                    fail($sformatf("port %0d gave %0d triggers, expected %0d", p, taken[p].size(), sent[p]));
                 end
-                if (last[p].trigger && taken.size() > 0) begin
+                if (last[p].trigger && taken[p].size() > 0) begin
                     trigger_t t;
                     longint latency;
-                    t = taken[$];
+                    t = taken[p][$];
                     latency = t.seen - 1 - f.last_read;
                     if (latency > max_trigger_latency) begin
                         max_trigger_latency = int'(latency);
@@ -1188,6 +1275,270 @@
             end
             reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
             reg_expect(TOP_NODE, TOP_STATUS, 0, "STATUS");
+            holdoff_edges();
+            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
+        endtask
+
+        // Two one-line video windows: A (port 3) ends at column EDGE_END and B (port 4) eight columns
+        // later, so B's window end waits through A's compare and B is decided right after A.
+        task automatic edge_windows(int a_words, int b_words);
+            reg_write(3, WIN_X0, EDGE_END + 1 - 4 * a_words);
+            reg_write(3, WIN_W, 4 * a_words);
+            reg_write(4, WIN_X0, EDGE_END + 9 - 4 * b_words);
+            reg_write(4, WIN_W, 4 * b_words);
+        endtask
+
+        function automatic void build_edge_frames(bit b_fails = 1);
+            build_video(3, video(EDGE_COLUMNS, 1, 0, 13, 1));
+            build_video(4, video(EDGE_COLUMNS, 1, 0, 14, b_fails));
+        endfunction
+
+        // one frame on A and B
+        task automatic edge_round(bit write, logic [31:0] holdoff, bit b_fails = 1);
+            if (write) begin
+                reg_write(TOP_NODE, TRIG_HOLDOFF, holdoff);
+            end
+            build_edge_frames(b_fails);
+            send_plans(8'h18);
+            settle(8'h18);
+        endtask
+
+        // A and B in the last round
+        task automatic expect_edges(string what, bit a_sent, bit a_held, bit b_sent, bit b_held);
+            check_equal($sformatf("trigger of A, %s", what), settle_seen[3] >= 0, a_sent);
+            check_equal($sformatf("RESULT bit 0 of A, %s", what), settle_result[3][0], a_sent);
+            check_equal($sformatf("RESULT bit 6 of A, %s", what), settle_result[3][6], a_held);
+            check_equal($sformatf("trigger of B, %s", what), settle_seen[4] >= 0, b_sent);
+            check_equal($sformatf("RESULT bit 0 of B, %s", what), settle_result[4][0], b_sent);
+            check_equal($sformatf("RESULT bit 6 of B, %s", what), settle_result[4][6], b_held);
+        endtask
+
+        task automatic holdoff_edges();
+            int b_words[3] = '{1, 2, 12};
+            int spacing[3];
+            for (int p = 3; p < 5; p++) begin
+                drivers[p].random_alignment = 0;
+                drivers[p].skew = '{0, 0, 0, 0};
+                drivers[p].offset = '{0, 0, 0, 0};
+            end
+            reg_write(TOP_NODE, TRIG_EN, 32'h18);
+            configure_port(3, 0, 0, EDGE_END + 1 - 256, 0, 256, 1);
+            configure_port(4, 0, 0, EDGE_END + 9 - 48, 0, 48, 1);
+            arm_ports(8'h18);
+            set_capture(3);
+            set_capture(4);
+            build_video(3, video(EDGE_COLUMNS, 1, 0, 13));
+            build_video(4, video(EDGE_COLUMNS, 1, 0, 14));
+            send_plans(8'h18);
+            wait_capture_done(8'h18);
+
+            // last held and first free cycles
+            foreach (b_words[i]) begin
+                edge_windows(32, b_words[i]);
+                edge_round(1, 0);
+                expect_edges("TRIG_HOLDOFF 0", 1, 0, 1, 0);
+                check_equal("port decided first", settle_order[0], 3);
+                spacing[i] = int'(settle_seen[4] - settle_seen[3]);
+                $display("B's trigger %0d cycles after A's with %0d words", spacing[i], b_words[i]);
+                if (spacing[i] < 10) begin
+                    fail($sformatf("two triggers %0d cycles apart", spacing[i]));
+                end
+                edge_round(1, spacing[i] - 2);
+                expect_edges($sformatf("TRIG_HOLDOFF %0d, the last held cycle", spacing[i] - 2), 1, 0, 0, 1);
+                edge_round(1, spacing[i] - 3);
+                expect_edges($sformatf("TRIG_HOLDOFF %0d, the first free cycle", spacing[i] - 3), 1, 0, 1, 0);
+                if (spacing[i] - 2 != 8 && spacing[i] - 3 != 8) begin
+                    edge_round(1, 8);
+                    expect_edges("TRIG_HOLDOFF 8", 1, 0, spacing[i] > 10, spacing[i] <= 10);
+                end
+            end
+            edge_windows(32, 1);
+            edge_round(1, 1);
+            expect_edges("TRIG_HOLDOFF 1", 1, 0, 1, 0);
+
+            // long holdoff cut short
+            edge_round(1, LONG_HOLDOFF);
+            expect_edges("a long holdoff", 1, 0, 0, 1);
+            edge_round(1, 0);
+            expect_edges("TRIG_HOLDOFF written 0 in a long holdoff", 1, 0, 1, 0);
+            edge_round(1, LONG_HOLDOFF);
+            expect_edges("a long holdoff", 1, 0, 0, 1);
+            edge_round(1, 20);
+            expect_edges("TRIG_HOLDOFF written 20 in a long holdoff", 1, 0, 0, 1);
+
+            // arm inside the count
+            edge_round(1, LONG_HOLDOFF);
+            arm_ports(8'h10);
+            check_figures_clear(8'h10);
+            edge_round(0, 0);
+            expect_edges("the round after B's arm", 0, 1, 0, 1);
+
+            // no trigger, no bit 6
+            edge_windows(32, 12);
+            edge_round(0, 0, 0);
+            expect_edges("B inside tolerance", 0, 1, 0, 0);
+            reg_write(TOP_NODE, TRIG_EN, 32'h08);
+            edge_round(0, 0);
+            expect_edges("B out of TRIG_EN", 0, 1, 0, 0);
+            check_equal("RESULT bit 1 of B out of TRIG_EN", settle_result[4][1], 1);
+            reg_write(TOP_NODE, TRIG_EN, 32'h18);
+
+            write_sweep(spacing[0]);
+            reg_write(TOP_NODE, TRIG_HOLDOFF, 0);
+            for (int p = 3; p < 5; p++) begin
+                drivers[p].random_alignment = 1;
+            end
+        endtask
+
+        // Frames of A and B sent from a point where every clock has the same phase, with TRIG_HOLDOFF
+        // written launch ring cycles later; times relative to that point, -1 for no trigger
+        task automatic sweep_step(int launch, output longint start, output longint trigger,
+                                  output longint following, output longint request, output longint answer);
+            logic [31:0] ignored;
+            ring_status_t status;
+            trigger_t taken[$];
+            reg_write(TOP_NODE, TRIG_HOLDOFF, SWEEP_OLD);
+            build_edge_frames();
+            repeat (200) @(posedge core_clk);
+            do begin
+                @(posedge ring_clk);
+            end while (ring_edges % 5 != 0);
+            start = tbase;
+            fork
+                send_plans(8'h18);
+                begin
+                    repeat (launch) @(posedge ring_clk);
+                    ring_access(1'b0, TOP_NODE, TRIG_HOLDOFF, SWEEP_NEW, ignored, status);
+                    if (status != RING_OK) begin
+                        fail($sformatf("TRIG_HOLDOFF write of the sweep answered %s", status.name()));
+                    end
+                    request = ring_request_time - start;
+                    answer = ring_answer_time - start;
+                end
+            join
+            repeat (400) @(posedge core_clk);
+            wait_result_count(3, model.compared[3] + 1);
+            wait_result_count(4, model.compared[4] + 1);
+            take_triggers(3, taken);
+            check_equal("triggers of A in a sweep step", taken.size(), 1);
+            trigger = (taken.size() > 0) ? taken[0].seen - start : -1;
+            taken.delete();
+            take_triggers(4, taken);
+            if (taken.size() > 1) begin
+                fail($sformatf("%0d triggers of B in a sweep step", taken.size()));
+            end
+            following = (taken.size() > 0) ? taken[0].seen - start : -1;
+        endtask
+
+        // model with the write before A (place 0), between A and B (1) or after B (2)
+        task automatic sweep_decide(int place, longint start, longint trigger, longint following,
+                                    int spacing);
+            decision_t decided[2];
+            logic [31:0] result;
+            if (place == 0) begin
+                model.write_register(TRIG_HOLDOFF, SWEEP_NEW);
+            end
+            decided[0] = model.compare_next(3, 0, start + trigger);
+            if (place == 1) begin
+                model.write_register(TRIG_HOLDOFF, SWEEP_NEW);
+            end
+            decided[1] = model.compare_next(4, 0, start + trigger + spacing);
+            if (place == 2) begin
+                model.write_register(TRIG_HOLDOFF, SWEEP_NEW);
+            end
+            check_equal("trigger of B in a sweep step", following >= 0, decided[1].trigger);
+            for (int i = 0; i < 2; i++) begin
+                reg_read(TOP_NODE, port_figure(3 + i, 24), result);
+                check_equal($sformatf("RESULT of port %0d in a sweep step", 3 + i), result,
+                            model.result_word(3 + i, decided[i]));
+            end
+        endtask
+
+        // A ring write of TRIG_HOLDOFF across A's trigger. Its cycle cannot be seen, so the launch is
+        // held and A's trigger moves a cycle a step: the first step in which B triggers puts the write
+        // just before B's decision, and from there the model places it cycle by cycle.
+        task automatic write_sweep(int spacing);
+            localparam int CENTRE_WORDS = 40;
+            longint start;
+            longint trigger;
+            longint following;
+            longint request;
+            longint answer;
+            longint first_request;
+            longint first_answer;
+            longint write_cycle;
+            int launch;
+            int sent_steps;
+            int held_after;
+            bit found;
+
+            // placing the launch
+            edge_windows(CENTRE_WORDS, 1);
+            sweep_step(0, start, trigger, following, request, answer);
+            if (answer >= trigger) begin
+                fail("sweep write at launch 0 is answered after A's trigger");
+            end
+            sweep_decide(0, start, trigger, following, spacing);
+            launch = int'((trigger + spacing + 4 - 33 - request) / 5.6) + 1;
+
+            // coarse: a ring cycle earlier a step
+            found = 0;
+            for (int step = 0; step < 16 && launch >= 0 && !found; step++) begin
+                sweep_step(launch, start, trigger, following, request, answer);
+                found = following >= 0;
+                sweep_decide(found ? 1 : 2, start, trigger, following, spacing);
+                if (!found) begin
+                    launch--;
+                end
+            end
+            if (!found) begin
+                fail("no sweep write cleared the count between A's trigger and B's decision");
+                return;
+            end
+
+            // fine: A a word longer a step
+            found = 0;
+            sent_steps = 0;
+            held_after = 0;
+            for (int words = CENTRE_WORDS - spacing + 1; words < CENTRE_WORDS + spacing; words++) begin
+                int place;
+                edge_windows(words, 1);
+                sweep_step(launch, start, trigger, following, request, answer);
+                if (words == CENTRE_WORDS - spacing + 1) begin
+                    first_request = request;
+                    first_answer = answer;
+                end else if (request != first_request || answer != first_answer) begin
+                    fail($sformatf("sweep write requested at %0d and answered at %0d, first at %0d and %0d",
+                                   request, answer, first_request, first_answer));
+                end
+                if (!found && following >= 0) begin
+                    found = 1;
+                    write_cycle = trigger + spacing - 3;
+                end
+                if (!found) begin
+                    place = 2;
+                end else if (write_cycle < trigger) begin
+                    place = 0;
+                end else if (write_cycle <= trigger + spacing - 3) begin
+                    place = 1;
+                end else begin
+                    place = 2;
+                end
+                $display("sweep: A %0d words, trigger at %0d, B at %0d, write %0d to %0d, placed %0d",
+                         words, trigger, following, request, answer, place);
+                if (following >= 0) begin
+                    sent_steps++;
+                    check_equal("B's trigger after A's in a sweep step", following - trigger, spacing);
+                end else if (found) begin
+                    held_after++;
+                end
+                sweep_decide(place, start, trigger, following, spacing);
+            end
+            $display("sweep: B triggered in %0d steps", sent_steps);
+            if (!found || held_after == 0) begin
+                fail("the sweep did not bracket the steps in which B triggers");
+            end
+            reg_expect(TOP_NODE, TRIG_HOLDOFF, SWEEP_NEW, "TRIG_HOLDOFF after the sweep");
         endtask
 
         // Ring protocol: node numbers, missing nodes and registers, malformed packets, overrun
@@ -1205,6 +1556,7 @@
         task automatic test_ring();
             logic [31:0] data;
             ring_status_t status;
+            logic [31:0] holdoff_patterns[4] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0};
             power_up();
 
             // every node keeps its own registers
@@ -1243,7 +1595,12 @@
                 reg_expect(TOP_NODE, port_figure(p, 20), 0, "MISMATCH");
                 reg_write(TOP_NODE, port_figure(p, 0), 0);
             end
-            reg_expect(TOP_NODE, 16'h01C, 0, "missing top register");
+            reg_expect(TOP_NODE, TRIG_HOLDOFF, 0, "TRIG_HOLDOFF after reset");
+            foreach (holdoff_patterns[i]) begin
+                reg_write(TOP_NODE, TRIG_HOLDOFF, holdoff_patterns[i]);
+                reg_expect(TOP_NODE, TRIG_HOLDOFF, holdoff_patterns[i], "TRIG_HOLDOFF");
+            end
+            reg_expect(TOP_NODE, 16'h020, 0, "missing top register");
             reg_expect(TOP_NODE, 16'h300, 0, "missing top register");
             reg_write(TOP_NODE, 16'h300, 32'h77);
             reg_expect(TOP_NODE, 16'h300, 0, "missing top register after a write");
@@ -1369,9 +1726,112 @@
                 expect_order(-1, 8);
                 settle(8'hFF);
             end
+            lock_step();
             reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
         endtask
 
+        function automatic int settle_triggers();
+            int count;
+            count = 0;
+            foreach (settle_seen[p]) begin
+                count += (settle_seen[p] >= 0);
+            end
+            return count;
+        endfunction
+
+        // failing frame on every port
+        task automatic lock_step_frame(longint start_at);
+            for (int p = 0; p < 8; p++) begin
+                build_video(p, video(40, 36, 0, 31, 1));
+            end
+            if (start_at >= 0) begin
+                if (tbase > start_at) begin
+                    fail("lock-step frame cannot start in time");
+                end
+                while (tbase < start_at) begin
+                    @(posedge core_clk);
+                end
+            end
+            send_plans(8'hFF);
+            settle(8'hFF);
+            check_equal("ports decided in a lock-step frame", settle_order.size(), 8);
+            for (int i = 1; i < settle_order.size(); i++) begin
+                check_equal($sformatf("port decided %0d after port %0d", i, settle_order[0]), settle_order[i],
+                            (settle_order[0] + i) % 8);
+            end
+        endtask
+
+        // Eight ports failing in lock step
+        task automatic lock_step();
+            longint last_trigger;
+            longint held_span;
+            longint lead;
+            longint start_at;
+            int sent;
+            reg_write(TOP_NODE, TRIG_HOLDOFF, LOCK_STEP_HOLDOFF);
+            start_at = -1;
+            for (int frame = 0; frame < 2; frame++) begin
+                int unsigned count_before;
+                int first;
+                count_before = model.trigger_count;
+                lock_step_frame(start_at);
+                first = settle_order[0];
+                foreach (settle_order[i]) begin
+                    int p;
+                    p = settle_order[i];
+                    check_equal($sformatf("trigger of lock-step port %0d", p), settle_seen[p] >= 0, i == 0);
+                    check_equal($sformatf("RESULT bit 0 of lock-step port %0d", p), settle_result[p][0],
+                                i == 0);
+                    check_equal($sformatf("RESULT bit 6 of lock-step port %0d", p), settle_result[p][6],
+                                i != 0);
+                end
+                reg_expect(TOP_NODE, TRIG_COUNT, count_before + 1, "TRIG_COUNT after a lock-step frame");
+
+                // The second frame is due just after the first trigger's holdoff, before the end of
+                // one that the held decisions would have loaded; the third across the second's end.
+                if (frame == 1 && settle_seen[first] - last_trigger > LOCK_STEP_HOLDOFF + 2 + held_span) begin
+                    fail($sformatf("second lock-step trigger %0d cycles after the first, too late to tell",
+                                   settle_seen[first] - last_trigger));
+                end
+                last_trigger = settle_seen[first];
+                held_span = settle_last_read[settle_order[7]] - settle_last_read[first];
+                lead = last_trigger - frame_start[first];
+                start_at = last_trigger + LOCK_STEP_HOLDOFF + 2 - lead
+                           + (frame == 0 ? held_span / 2 + 1 : -held_span / 2);
+            end
+
+            // frame across the count's end
+            lock_step_frame(start_at);
+            sent = -1;
+            foreach (settle_order[i]) begin
+                if (settle_seen[settle_order[i]] >= 0) begin
+                    sent = i;
+                    break;
+                end
+            end
+            check_equal("triggers of a lock-step frame across the end of the count", settle_triggers(), 1);
+            if (sent < 1) begin
+                fail("lock-step frame did not meet the end of the count");
+            end else begin
+                $display("lock-step frame across the end of the count: %0d held, then port %0d, %0d cycles on",
+                         sent, settle_order[sent], settle_seen[settle_order[sent]] - last_trigger);
+                foreach (settle_order[i]) begin
+                    int p;
+                    p = settle_order[i];
+                    check_equal($sformatf("RESULT bit 0 of lock-step port %0d", p), settle_result[p][0],
+                                i == sent);
+                    check_equal($sformatf("RESULT bit 6 of lock-step port %0d", p), settle_result[p][6],
+                                i != sent);
+                end
+            end
+
+            // write of 0 inside the count
+            reg_write(TOP_NODE, TRIG_HOLDOFF, 0);
+            lock_step_frame(-1);
+            check_equal("triggers of a lock-step frame after TRIG_HOLDOFF is written 0",
+                        settle_triggers(), 8);
+        endtask
+
         // Requests that meet on one bank
         task automatic arm_raw(logic [7:0] ports, output longint requested, output longint answered);
             logic [31:0] ignored;
@@ -2034,6 +2494,7 @@
             reg_expect(TOP_NODE, TRIG_EN, 0, "TRIG_EN after core reset");
             reg_expect(TOP_NODE, TRIG_ERR_EN, 0, "TRIG_ERR_EN after core reset");
             reg_expect(TOP_NODE, TRIG_COUNT, 0, "TRIG_COUNT after core reset");
+            reg_expect(TOP_NODE, TRIG_HOLDOFF, 0, "TRIG_HOLDOFF after core reset");
             reg_expect(TOP_NODE, TOP_STATUS, 0, "STATUS after core reset");
             for (int p = 0; p < 8; p++) begin
                 reg_read_settled(p, CTRL, data);
@@ -2106,6 +2567,17 @@
             standard_setup();
             standard_round(8'hFF);
 
+            // core reset inside the holdoff
+            reg_write(TOP_NODE, TRIG_HOLDOFF, LONG_HOLDOFF);
+            standard_round(8'hFF);
+            check_equal("triggers of a round under a long holdoff", settle_triggers(), 1);
+            pulse_core_reset(16);
+            repeat (200) @(posedge core_clk);
+            check_core_reset_values();
+            standard_setup();
+            standard_round(8'hFF);
+            check_equal("triggers of the first round after a core reset", settle_triggers(), 8);
+
             // minimum-length core resets across a ring access to a port
             for (int k = 0; k < 24; k += 2) begin
                 int node;
@@ -2220,6 +2692,21 @@
                 reg_write(p, WIN_Y0, 1);
             end
             standard_round(8'hFF);
+
+            // ring reset inside the holdoff
+            reg_write(TOP_NODE, TRIG_HOLDOFF, LONG_HOLDOFF);
+            standard_round(8'hFF);
+            check_equal("triggers of a round under a long holdoff", settle_triggers(), 1);
+            pulse_ring_reset(8);
+            first_access(TOP_NODE, TRIG_HOLDOFF, "a ring reset");
+            reg_read_settled(TOP_NODE, TRIG_HOLDOFF, data);
+            check_equal("TRIG_HOLDOFF after a ring reset", data, LONG_HOLDOFF);
+            standard_round(8'hFF);
+            check_equal("triggers of a round after a ring reset in the holdoff", settle_triggers(), 0);
+            reg_write(TOP_NODE, TRIG_HOLDOFF, 0);
+            standard_round(8'hFF);
+            check_equal("triggers of a round after TRIG_HOLDOFF is written 0", settle_triggers(), 8);
+            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
         endtask
 
         // Link reset of one port in mid-burst; the first burst after it may be taken or dropped whole
@@ -2496,6 +2983,11 @@
 
     initial begin
         void'($value$plusargs("test=%s", test_name));
+        // The write sweep needs the ring clock locked to the core clock (28 core cycles to 5 ring
+        // cycles), so that a write launched at the same point always takes effect in the same cycle.
+        if (test_name == "compare") begin
+            ring_period_ns = core_period_ns * 5.6;
+        end
         model = new();
         for (int p = 0; p < 8; p++) begin
             lnk_running[p] = (test_name != "r5" || p != 7);
