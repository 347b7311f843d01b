// Self-checking testbench of the port partition
`timescale 1ns/1fs

module dtrig_port_tb;

    import dsi_pkg::*;
    import dtrig_port_model::*;

    // clocks
    realtime core_half = 0.44445;
    realtime lnk_half = 0.8889;
    realtime ring_half = 2.5;
    bit      core_running = 1;
    bit      lnk_running = 1;
    bit      ring_running = 1;
    logic    core_clk_free = 0;
    logic    lnk_clk = 0;
    logic    ring_clk = 0;

    initial forever begin
        #(core_half);
        core_clk_free = core_running ? !core_clk_free : 1'b0;
    end

    initial forever begin
        #(lnk_half);
        lnk_clk = lnk_running ? !lnk_clk : 1'b0;
    end

    initial forever begin
        #(ring_half);
        ring_clk = ring_running ? !ring_clk : 1'b0;
    end

    // regional gate of the partition, as the clock controller builds it
    bit   gating = 0;
    logic gate_enable = 1;
    logic gate_open = 1;
    logic core_clk;

    always_latch begin
        if (!core_clk_free) begin
            gate_open = gate_enable;
        end
    end

    assign core_clk = core_clk_free & gate_open;

    // resets and ring inputs
    // The test steps drive these from class methods. Verilator 5.046 does not schedule the logic
    // behind a module variable that only a class method writes, so they are public, which has that
    // logic evaluated again at the start of every time step.
    logic       core_rst_n /*verilator public_flat_rw*/ = 0;
    logic       lnk_rst_n /*verilator public_flat_rw*/ = 0;
    logic       ring_rst_n /*verilator public_flat_rw*/ = 0;
    logic [7:0] ring_in_data /*verilator public_flat_rw*/ = 0;
    logic       ring_in_frame /*verilator public_flat_rw*/ = 0;

    // partition
    logic         wr_valid;
    logic [1:0]   wr_kind;
    logic [7:0]   wr_addr;
    logic [119:0] wr_data;
    logic [3:0]   wr_mask;
    logic         wr_wake;
    logic         wr_credit = 0;
    logic         evt_ecc_err;
    logic         evt_crc_err;
    logic         lnk_active;
    logic         ring_pending;
    logic         core_idle;
    logic [7:0]   ring_out_data;
    logic         ring_out_frame;
    logic         scan_en = 0;
    logic         test_mode = 0;
    logic [3:0]   scan_in = 0;
    logic [3:0]   scan_out;

    dsi_ppi_if ppi (lnk_clk);

    dtrig_port dut (
        .lnk_clk        (lnk_clk),
        .lnk_rst_n      (lnk_rst_n),
        .ppi_rx_data    (ppi.rx_data),
        .ppi_rx_valid   (ppi.rx_valid),
        .ppi_rx_active  (ppi.rx_active),
        .wr_valid       (wr_valid),
        .wr_kind        (wr_kind),
        .wr_addr        (wr_addr),
        .wr_data        (wr_data),
        .wr_mask        (wr_mask),
        .wr_wake        (wr_wake),
        .wr_credit      (wr_credit),
        .evt_ecc_err    (evt_ecc_err),
        .evt_crc_err    (evt_crc_err),
        .lnk_active     (lnk_active),
        .ring_pending   (ring_pending),
        .core_idle      (core_idle),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    port_model   model = new();
    port_checker scoreboard = new(model);
    ppi_driver   driver;
    string       test_name = "video";

    function automatic void fail(string message);
        scoreboard.fail(message);
    endfunction

    // write channel, bank pair queue and credits

    int     credits = 4;
    longint words_sent = 0;
    longint credits_returned = 0;
    longint credits_returned_before = 0;
    bit     partial_queue[$];
    int     credit_timers[$];
    int     credits_owed = 0;
    int     service_left = 0;
    longint hold_from_word = -1;
    int     hold_length = 0;
    int     hold_left = 0;
    bit     wake_before = 0;
    int     reset_cycles = 0;
    int     ecc_events = 0;
    int     crc_events = 0;
    longint core_cycle = 0;
    longint gated_cycles = 0;
    int     quiet_cycles = 0;

    // partition edges seen through the gate
    bit core_monitor_on = 0;
    bit ring_monitor_on = 0;

    task automatic partition_edge();
        if (!core_rst_n) begin
            core_monitor_on = 1;
        end
        if (!core_monitor_on) begin
            return;
        end
        if (!core_rst_n) begin
            reset_cycles++;
        end else begin
            reset_cycles = 0;
        end
        if (reset_cycles > 5) begin
            if (wr_valid || evt_ecc_err || evt_crc_err) begin
                fail("write or event while the core side is in reset");
            end
            if (core_idle) begin
                fail("core_idle high while the core side is in reset");
            end
        end
        if (core_idle === 1'b1) begin
            if (wr_valid || wr_wake || evt_ecc_err || evt_crc_err) begin
                fail("core_idle high with a valid or pulse output high");
            end
            if (words_sent != credits_returned_before) begin
                fail($sformatf("core_idle high with %0d credits away", words_sent - credits_returned_before));
            end
        end
        if (wr_valid === 1'b1) begin
            if (!wake_before) begin
                fail("wr_valid without wr_wake in the cycle before");
            end
            if (credits == 0) begin
                fail("write channel word sent without a credit");
            end else begin
                credits--;
            end
            words_sent++;
            partial_queue.push_back(wr_kind != KIND_END && wr_mask != 4'hF);
            scoreboard.word(wr_kind, wr_addr, wr_data, wr_mask);
        end
        credits_returned_before = credits_returned;
        if (wr_credit) begin
            credits++;
            credits_returned++;
        end
        wake_before = wr_wake === 1'b1;
        if (evt_ecc_err === 1'b1) begin
            ecc_events++;
        end
        if (evt_crc_err === 1'b1) begin
            crc_events++;
        end
    endtask

    // The bank pair takes a full word per cycle and a partial word per two cycles, and frees the
    // word's queue slot when it starts on it; the credit follows one to three cycles later. A test
    // can hold wr_credit low for hold_length cycles once hold_from_word words have been sent.
    task automatic bank_pair_step();
        if (!core_rst_n) begin
            partial_queue.delete();
            credit_timers.delete();
            credits_owed = 0;
            service_left = 0;
            hold_from_word = -1;
            hold_left = 0;
            credits = 4;
            words_sent = 0;
            credits_returned = 0;
            credits_returned_before = 0;
            wr_credit <= 0;
            return;
        end
        if (service_left > 0) begin
            service_left--;
        end
        if (service_left == 0 && partial_queue.size() > 0) begin
            service_left = partial_queue.pop_front() ? 2 : 1;
            credit_timers.push_back($urandom_range(1, 3));
        end
        for (int i = credit_timers.size() - 1; i >= 0; i--) begin
            credit_timers[i]--;
            if (credit_timers[i] <= 0) begin
                credits_owed++;
                credit_timers.delete(i);
            end
        end
        if (hold_from_word >= 0 && words_sent >= hold_from_word) begin
            hold_from_word = -1;
            hold_left = hold_length;
        end
        if (hold_left > 0) begin
            hold_left--;
            wr_credit <= 0;
        end else if (credits_owed > 0) begin
            wr_credit <= 1;
            credits_owed--;
        end else begin
            wr_credit <= 0;
        end
    endtask

    // gate enable, registered one cycle ahead
    // With strict_gate the gate keeps no hold after a wake, so lnk_active, ring_pending and
    // core_idle alone must keep the partition clocked while it holds work.
    bit   strict_gate = 0;
    logic lnk_active_meta = 0;
    logic lnk_active_sync = 0;
    logic ring_pending_meta = 0;
    logic ring_pending_sync = 0;
    int   wake_hold = 0;
    int   reset_hold = 0;

    task automatic gate_step();
        bit wake;
        wake = lnk_active_sync || ring_pending_sync || credits < 4 || credits_owed > 0;
        if (!core_rst_n) begin
            reset_hold = 32;
        end else if (reset_hold > 0) begin
            reset_hold--;
        end
        if (wake) begin
            wake_hold = 8;
        end else if (wake_hold > 0) begin
            wake_hold--;
        end
        gate_enable <= !gating || !core_rst_n || reset_hold > 0 || wake || (wake_hold > 0 && !strict_gate)
                       || core_idle !== 1'b1;
    endtask

    // Once a burst has been sent, the first cycle with lnk_active low and core_idle high must find
    // every window the model has ended on the write channel, and core_idle must then stay high
    // until lnk_active or ring_pending rises again. lnk_active is taken at the pin, not
    // synchronized, so a word that the link side holds without raising it shows up here even when
    // the core side happens to see it in time.
    bit     delivery_check = 0;
    bit     delivery_watch = 0;
    bit     delivery_settled = 0;
    int     delivery_checks = 0;

    task automatic delivery_step();
        if (!core_rst_n || ring_pending !== 1'b0) begin
            delivery_settled = 0;
        end else if (delivery_settled && lnk_active !== 1'b0) begin
            fail("lnk_active rose again after a burst with no new traffic");
            delivery_settled = 0;
        end else if (delivery_settled && core_idle !== 1'b1) begin
            fail("core_idle fell after lnk_active, with no new traffic: the link side held a word without lnk_active");
            delivery_settled = 0;
        end
        if (delivery_watch && core_rst_n && lnk_active === 1'b0 && core_idle === 1'b1) begin
            delivery_watch = 0;
            delivery_settled = 1;
            delivery_checks++;
            scoreboard.checkpoint("lnk_active low and core_idle high after a burst");
        end
    endtask

    always @(posedge core_clk_free) begin
        core_cycle++;
        if (gate_open) begin
            partition_edge();
        end else begin
            gated_cycles++;
        end
        delivery_step();
        if (wr_valid === 1'b1 || (driver != null && driver.busy)) begin
            quiet_cycles = 0;
        end else begin
            quiet_cycles++;
        end
        bank_pair_step();
        gate_step();
        lnk_active_meta <= lnk_active;
        lnk_active_sync <= lnk_active_meta;
        ring_pending_meta <= ring_pending;
        ring_pending_sync <= ring_pending_meta;
    end

    // ring monitor

    longint      ring_cycle = 0;
    logic [55:0] ring_buffer = 0;
    int          ring_length = 0;
    int          ring_ignore = 0;
    logic [55:0] ring_received[$];
    longint      ring_received_cycle[$];
    longint      ring_first_cycle = 0;

    always @(posedge ring_clk) begin
        ring_cycle++;
        if (!ring_rst_n) begin
            ring_length = 0;
            ring_ignore = 4;
            ring_monitor_on = 1;
        end else if (!ring_monitor_on) begin
            ring_length = 0;
        end else if (ring_out_frame === 1'b1) begin
            if (ring_length == 0) begin
                ring_first_cycle = ring_cycle;
            end
            ring_buffer = {ring_buffer[47:0], ring_out_data};
            ring_length++;
        end else begin
            if (ring_length == 7) begin
                ring_received.push_back(ring_buffer);
                ring_received_cycle.push_back(ring_first_cycle);
            end else if (ring_length > 0 && ring_ignore == 0) begin
                fail($sformatf("ring_out packet of %0d bytes", ring_length));
            end
            ring_length = 0;
            if (ring_ignore > 0) begin
                ring_ignore--;
            end
        end
    end

    // test steps
    // These are class methods because Verilator copies a module task into every call site, which
    // made the build take many minutes, while it builds each class task once.
    class bench_steps;

        // ring driver

        task ring_send(logic [55:0] packet, int length, output longint first_cycle);
            for (int i = 0; i < length; i++) begin
                @(negedge ring_clk);
                ring_in_data = (i < 7) ? packet[55 - 8 * i -: 8] : 8'h5A;
                ring_in_frame = 1;
                if (i == 0) begin
                    first_cycle = ring_cycle + 1;
                end
            end
            @(negedge ring_clk);
            ring_in_data = 0;
            ring_in_frame = 0;
        endtask

        task ring_wait_packet(int timeout, output bit found, output logic [55:0] packet, output longint cycle);
            found = 0;
            packet = 0;
            cycle = 0;
            for (int i = 0; i < timeout; i++) begin
                if (ring_received.size() > 0) begin
                    found = 1;
                    packet = ring_received.pop_front();
                    cycle = ring_received_cycle.pop_front();
                    return;
                end
                @(posedge ring_clk);
            end
        endtask

        // One access to this port (hop count 0). A missing response is reported when required.
        task ring_access(bit read, int address, logic [31:0] data, output bit error, output logic [31:0] value,
                         input int timeout = 400, input bit must_answer = 1, output bit answered);
            logic [55:0] request;
            logic [55:0] response;
            longint first;
            longint cycle;
            bit found;
            request = {read, 3'b000, 4'h0, 16'(address), data};
            ring_send(request, 7, first);
            ring_wait_packet(timeout, found, response, cycle);
            answered = found;
            error = 1;
            value = 0;
            if (!found) begin
                if (must_answer) begin
                    fail($sformatf("no ring response to %s of %h", read ? "read" : "write", address));
                end
                return;
            end
            if (response[54] !== 1'b1 || response[55] !== read || response[52] !== 1'b0 || response[47:32] !== 16'(address)) begin
                fail($sformatf("ring response %h to request %h", response, request));
            end
            error = response[53];
            value = response[31:0];
            if (!read && !error && value !== data) begin
                fail($sformatf("write response carries %h, written %h", value, data));
            end
            repeat ($urandom_range(1, 3)) @(negedge ring_clk);
        endtask

        task write_reg(int address, logic [31:0] data);
            bit error;
            bit answered;
            logic [31:0] value;
            ring_access(0, address, data, error, value, 400, 1, answered);
            if (answered && error) begin
                fail($sformatf("ring write of %h answered with error", address));
            end
            model.reg_write(address, data);
        endtask

        task read_reg(int address, output logic [31:0] value);
            bit error;
            bit answered;
            ring_access(1, address, 0, error, value, 400, 1, answered);
            if (answered && error) begin
                fail($sformatf("ring read of %h answered with error", address));
            end
        endtask

        // after a reset: retry while the port answers with error
        task access_retry(bit read, int address, logic [31:0] data, output logic [31:0] value);
            bit error;
            bit answered;
            for (int attempt = 0; attempt < 60; attempt++) begin
                ring_access(read, address, data, error, value, 400, 1, answered);
                if (answered && !error) begin
                    return;
                end
                repeat (10) @(posedge ring_clk);
            end
            fail($sformatf("ring access to %h still refused after 60 attempts", address));
        endtask

        task write_reg_retry(int address, logic [31:0] data);
            logic [31:0] value;
            access_retry(0, address, data, value);
            model.reg_write(address, data);
        endtask

        task check_reg(int address, logic [31:0] mask = 32'hFFFF_FFFF);
            logic [31:0] value;
            logic [31:0] expected;
            read_reg(address, value);
            expected = model.reg_read(address);
            if ((value & mask) !== (expected & mask)) begin
                fail($sformatf("register %h reads %h, expected %h", address, value & mask, expected & mask));
            end
        endtask

        task set_window(int x0, int y0, int width, int height);
            write_reg(REG_WIN_X0, x0);
            write_reg(REG_WIN_Y0, y0);
            write_reg(REG_WIN_W, width);
            write_reg(REG_WIN_H, height);
        endtask

        // STATUS bit 0 after a reset
        task wait_realigned();
            logic [31:0] value;
            for (int attempt = 0; attempt < 60; attempt++) begin
                access_retry(1, REG_STATUS, 0, value);
                if (value[0]) begin
                    return;
                end
                repeat (20) @(posedge ring_clk);
            end
            fail("STATUS never shows the link FIFO realigned");
        endtask

        // link traffic

        task send_bursts(bytes_t bursts[$], int lp_cycles = 12, bit to_model = 1);
            foreach (bursts[i]) begin
                delivery_watch = 0;
                delivery_settled = 0;
                if (to_model) begin
                    model.burst(bursts[i]);
                end
                driver.send(bursts[i]);
                delivery_watch = delivery_check && to_model;
                driver.idle(lp_cycles);
            end
        endtask

        task send_burst(bytes_t burst, int lp_cycles = 12);
            bytes_t bursts[$];
            bursts.push_back(burst);
            send_bursts(bursts, lp_cycles);
        endtask

        task send_frame(video_frame frame, int lp_cycles = 12);
            bytes_t bursts[$];
            frame.build(bursts);
            send_bursts(bursts, lp_cycles);
        endtask

        // A burst whose last bytes are followed by cycles with rx_valid low before rx_active falls,
        // as the PPI allows. The driver never ends a burst this way, so the lanes are driven here.
        task send_burst_tail(bytes_t burst, int tail);
            bytes_t raw[4];
            int length;
            delivery_watch = 0;
            delivery_settled = 0;
            model.burst(burst);
            while (burst.size() % 4 != 0) begin
                burst.push_back(8'h00);
            end
            driver.draw_alignment();
            length = 0;
            for (int lane = 0; lane < 4; lane++) begin
                bytes_t lane_bytes;
                for (int i = lane; i < burst.size(); i += 4) begin
                    lane_bytes.push_back(burst[i]);
                end
                raw[lane] = driver.lane_stream(lane_bytes, lane);
                length = raw[lane].size() > length ? raw[lane].size() : length;
            end
            driver.busy = 1;
            @(negedge lnk_clk);
            driver.vif.rx_active = 4'hF;
            driver.vif.rx_valid = '0;
            driver.vif.rx_data = '0;
            for (int i = 0; i < length + tail; i++) begin
                @(negedge lnk_clk);
                for (int lane = 0; lane < 4; lane++) begin
                    driver.vif.rx_valid[lane] = i < raw[lane].size();
                    driver.vif.rx_data[8 * lane +: 8] = (i < raw[lane].size()) ? raw[lane][i] : 8'h00;
                end
            end
            @(negedge lnk_clk);
            driver.vif.rx_active = '0;
            driver.vif.rx_valid = '0;
            driver.busy = 0;
            delivery_watch = delivery_check;
            driver.idle(4);
        endtask

        // no link traffic, no write for 300 cycles and every credit home
        task wait_quiet(int limit = 40000);
            int waited;
            waited = 0;
            while (quiet_cycles < 300 || credits != 4 || (lnk_running && lnk_active === 1'b1)) begin
                @(posedge core_clk_free);
                if (++waited > limit) begin
                    fail("the port did not go quiet");
                    return;
                end
            end
        endtask

        task checkpoint(string where);
            wait_quiet();
            scoreboard.checkpoint(where);
            if (ecc_events != model.ecc_events) begin
                fail($sformatf("%s: %0d evt_ecc_err pulses, expected %0d", where, ecc_events, model.ecc_events));
                ecc_events = model.ecc_events;
            end
            if (crc_events != model.crc_events) begin
                fail($sformatf("%s: %0d evt_crc_err pulses, expected %0d", where, crc_events, model.crc_events));
                crc_events = model.crc_events;
            end
        endtask

        task check_counters();
            check_reg(REG_ERRORS);
            check_reg(REG_WINDOWS);
            check_reg(REG_STATUS);
            check_reg(REG_CTRL);
        endtask

        function pixels_t row(int seed, int first_x, int y, int count);
            pixels_t pixels;
            for (int i = 0; i < count; i++) begin
                pixels.push_back(test_pixel(seed, first_x + i, y));
            end
            return pixels;
        endfunction

        // pixels of a rectangle in write order
        function pixels_t rectangle(int seed, int sc, int ec, int sp, int ep);
            pixels_t pixels;
            for (int y = sp; y <= ep; y++) begin
                for (int x = sc; x <= ec; x++) begin
                    pixels.push_back(test_pixel(seed, x, y));
                end
            end
            return pixels;
        endfunction

        function pixels_t slice(pixels_t pixels, int first, int count);
            pixels_t part;
            for (int i = first; i < first + count && i < pixels.size(); i++) begin
                part.push_back(pixels[i]);
            end
            return part;
        endfunction

        // window contents of a frame, for traffic that a reset may cut
        function void frame_window(video_frame frame, int x0, int y0, int width, int height, ref pixel_t pixels[int]);
            pixels.delete();
            for (int y = y0; y < y0 + height && y < frame.height; y++) begin
                for (int x = x0; x < x0 + width && x < frame.width; x++) begin
                    pixels[(y - y0) * width + (x - x0)] = frame.sent_pixel(x, y);
                end
            end
        endfunction

        // resets

        task pulse_core_reset(int cycles);
            @(negedge core_clk_free);
            core_rst_n = 0;
            repeat (cycles) @(negedge core_clk_free);
            core_rst_n = 1;
        endtask

        task pulse_lnk_reset(int cycles);
            @(negedge lnk_clk);
            lnk_rst_n = 0;
            repeat (cycles) @(negedge lnk_clk);
            lnk_rst_n = 1;
        endtask

        task pulse_ring_reset(int cycles);
            @(negedge ring_clk);
            ring_rst_n = 0;
            repeat (cycles) @(negedge ring_clk);
            ring_rst_n = 1;
        endtask

        // The first-cycle access after a ring reset is checked in the resets run alone.
        task settle_ring();
            repeat (4) @(posedge ring_clk);
        endtask

        task power_up();
            core_rst_n = 0;
            lnk_rst_n = 0;
            ring_rst_n = 0;
            repeat (40) @(negedge core_clk_free);
            fork
                begin
                    @(negedge lnk_clk);
                    lnk_rst_n = 1;
                end
                begin
                    @(negedge ring_clk);
                    ring_rst_n = 1;
                end
                begin
                    @(negedge core_clk_free);
                    core_rst_n = 1;
                end
            join
            model.core_reset();
            settle_ring();
            wait_realigned();
        endtask

        // the bench's view after a core reset
        task after_core_reset();
            model.core_reset();
            ecc_events = 0;
            crc_events = 0;
            model.ecc_events = 0;
            model.crc_events = 0;
        endtask

        // Lossy traffic around a reset: the window's pixel values are still checked. The stretch ends
        // with a VSE, once the FIFO is realigned, so that no window stays open.
        task end_lossy_stretch();
            logic [31:0] value;
            wait_realigned();
            driver.send(short_packet(model.vc, DT_VSE));
            driver.idle(12);
            wait_quiet();
            scoreboard.end_tolerant();
            ecc_events = 0;
            crc_events = 0;
            model.ecc_events = 0;
            model.crc_events = 0;
            access_retry(1, REG_WINDOWS, 0, value);
            model.windows_sent = value[15:0];
            access_retry(0, REG_ERRORS, 0, value);
            model.reg_write(REG_ERRORS, 0);
        endtask

        // a small frame that must arrive exactly
        task probe_frame(int seed, string where);
            video_frame frame;
            frame = new();
            frame.width = 12;
            frame.height = 3;
            frame.seed = seed;
            frame.blank_bytes = 0;
            set_window(2, 0, 8, 3);
            send_frame(frame, 6);
            checkpoint(where);
        endtask

        //--------------------------------------------------------------------------------------------
        // video mode

        task test_video();
            video_frame frame;
            bytes_t bursts[$];
            bytes_t burst;
            driver.gap_percent = 10;
            driver.junk_when_invalid = 1;

            // aligned window, RGB888
            set_window(4, 2, 16, 6);
            frame = new();
            frame.width = 40;
            frame.height = 10;
            frame.seed = 11;
            send_frame(frame);
            checkpoint("RGB888 frame");

            // unaligned window, RGB101010 in three packets per line with odd word counts
            set_window(3, 1, 7, 5);
            frame = new();
            frame.width = 41;
            frame.height = 8;
            frame.seed = 12;
            frame.rgb101010 = 1;
            frame.packets_per_line = 3;
            frame.blank_bytes = 7;
            frame.null_bytes = 5;
            send_frame(frame);
            checkpoint("RGB101010 frame");

            // RGB888 packets with odd word counts and leftover bytes
            set_window(0, 0, 9, 2);
            bursts = {};
            burst = short_packet(0, DT_VSS);
            burst = {burst, short_packet(0, DT_HSS), pixel_packet(0, row(13, 0, 0, 5), 0)};
            burst = {burst, long_packet(0, DT_RGB888, {pack888(row(13, 5, 0, 4)), 8'hA5, 8'h5A})};
            burst = {burst, short_packet(0, DT_HSS), long_packet(0, DT_RGB101010, {pack101010(row(13, 0, 1, 9)), 8'h33})};
            burst = {burst, filler(0, DT_RGB888, 0), filler(0, DT_BLANK, 0), filler(0, DT_NULL, 1, -1)};
            burst = {burst, short_packet(0, DT_VSE), eotp(0)};
            send_burst(burst);
            checkpoint("odd word counts");

            // one-pixel windows at the first and the last pixel of a frame
            frame = new();
            frame.width = 9;
            frame.height = 3;
            frame.seed = 14;
            set_window(0, 0, 1, 1);
            send_frame(frame);
            set_window(8, 2, 1, 1);
            frame.seed = 15;
            frame.rgb101010 = 1;
            send_frame(frame);
            checkpoint("one-pixel windows");

            // 1,024 pixels, the whole frame in one burst
            set_window(0, 0, 64, 16);
            frame = new();
            frame.width = 64;
            frame.height = 16;
            frame.seed = 16;
            frame.one_burst = 1;
            frame.with_eotp = 0;
            send_frame(frame);
            checkpoint("1,024-pixel window");

            // one line of 1,024 at the bottom edge
            set_window(0, 1, 1024, 1);
            frame = new();
            frame.width = 1024;
            frame.height = 2;
            frame.seed = 17;
            frame.rgb101010 = 1;
            frame.packets_per_line = 2;
            send_frame(frame);
            checkpoint("1,024 x 1 window");

            // window over the right edge: short count at VSE
            set_window(36, 2, 8, 3);
            frame = new();
            frame.width = 40;
            frame.height = 6;
            frame.seed = 18;
            send_frame(frame);
            checkpoint("window over the frame edge");

            // a line missing inside the window
            set_window(0, 0, 12, 6);
            frame = new();
            frame.width = 12;
            frame.height = 6;
            frame.seed = 19;
            frame.missing_line = 3;
            send_frame(frame);
            checkpoint("missing line");

            // windows that take nothing
            set_window(0, 0, 0, 5);
            frame.missing_line = -1;
            send_frame(frame);
            set_window(0, 0, 33, 32);
            send_frame(frame);
            checkpoint("empty and oversized windows");

            // capture
            set_window(2, 1, 8, 2);
            write_reg(REG_CTRL, 32'h2);
            check_reg(REG_STATUS);
            frame.seed = 20;
            send_frame(frame);
            checkpoint("capture window");
            check_reg(REG_CTRL);
            check_reg(REG_STATUS);
            frame.seed = 21;
            send_frame(frame);
            checkpoint("window after a capture");

            // window registers change between lines: the open frame keeps its window
            set_window(1, 1, 6, 3);
            frame.seed = 22;
            bursts = {};
            frame.build(bursts);
            send_bursts(slice_bursts(bursts, 0, 3));
            set_window(0, 0, 4, 4);
            send_bursts(slice_bursts(bursts, 3, bursts.size() - 3));
            checkpoint("window change inside a frame");

            // unknown data types, other virtual channels, EoTp with bytes after it
            set_window(0, 0, 10, 3);
            noise_frame(0, 23);
            checkpoint("unknown types and other channels");
            write_reg(REG_CTRL, 32'h8);
            set_window(1, 0, 8, 3);
            noise_frame(2, 24);
            checkpoint("virtual channel 2");
            check_counters();
        endtask

        function bytes_t noise(int vc_other);
            bytes_t bytes;
            bytes = {short_packet(0, 8'h02), short_packet(0, 8'h22, 8'h21, 8'h01), short_packet(0, 8'h37, 8'h10, 8'h00)};
            bytes = {bytes, long_packet(0, 8'h29, {short_packet(0, DT_VSS), short_packet(0, DT_HSS)})};
            bytes = {bytes, long_packet(0, 8'h1E, pack888(row(99, 0, 0, 3)))};
            bytes = {bytes, short_packet(vc_other, DT_VSS), short_packet(vc_other, DT_HSS)};
            bytes = {bytes, pixel_packet(vc_other, row(98, 0, 0, 4), 0), short_packet(vc_other, DT_VSE)};
            return bytes;
        endfunction

        task noise_frame(int vc, int seed);
            bytes_t burst;
            int other;
            other = vc == 0 ? 1 : 0;
            burst = short_packet(vc, DT_VSS);
            for (int y = 0; y < 3; y++) begin
                burst = {burst, noise(other), short_packet(vc, DT_HSS), noise(other)};
                burst = {burst, pixel_packet(vc, row(seed, 0, y, 6), 0), noise(other)};
                burst = {burst, pixel_packet(vc, row(seed, 6, y, 6), 1), short_packet(vc, DT_HSE)};
            end
            burst = {burst, short_packet(vc, DT_VSE), eotp(vc), short_packet(vc, DT_VSS), short_packet(vc, DT_HSS)};
            burst = {burst, pixel_packet(vc, row(seed + 1, 0, 0, 12), 0)};
            send_burst(burst);
        endtask

        //--------------------------------------------------------------------------------------------
        // command mode

        task enter_command_mode(bit rgb101010);
            write_reg(REG_CTRL, {27'b0, rgb101010, 4'b0001});
            send_burst(short_packet(model.vc, DT_VSS));
        endtask

        // one DCS update: column and page ranges, then 0x2C with the pixels in the given pieces
        task update(int seed, int sc, int ec, int sp, int ep, int pieces = 1, bit separate_bursts = 0, int extra = 0);
            pixels_t pixels;
            bytes_t burst;
            int first;
            bit rgb101010;
            rgb101010 = model.cmd_format;
            pixels = rectangle(seed, sc, ec, sp, ep);
            for (int i = 0; i < extra; i++) begin
                pixels.push_back(test_pixel(seed + 1, i, 0));
            end
            burst = {dcs_column(model.vc, sc, ec), dcs_page(model.vc, sp, ep)};
            first = 0;
            for (int piece = 0; piece < pieces; piece++) begin
                int count;
                count = (piece == pieces - 1) ? pixels.size() - first : pixels.size() / pieces;
                burst = {burst, dcs_memory_write(model.vc, piece > 0, slice(pixels, first, count), rgb101010)};
                first += count;
                if (separate_bursts && piece < pieces - 1) begin
                    send_burst(burst);
                    burst = {};
                end
            end
            send_burst(burst);
        endtask

        task test_command();
            bytes_t burst;
            pixels_t pixels;
            video_frame frame;
            driver.gap_percent = 5;
            enter_command_mode(0);
            set_window(8, 4, 12, 8);

            // full rectangle, RGB888 from CTRL
            update(31, 8, 19, 4, 11);
            checkpoint("full update");

            // split update: 0x2C then two 0x3C, in separate bursts
            update(32, 8, 19, 4, 11, 3, 1);
            checkpoint("split update");

            // partial update inside the window, then one larger than the window
            update(33, 10, 13, 6, 7);
            update(34, 4, 23, 2, 13);
            checkpoint("partial and oversized updates");

            // an update that touches no window pixel ends nothing
            update(35, 30, 33, 0, 1);
            checkpoint("update outside the window");

            // pixel format from a DCS short write, then a long write, then the ring
            send_burst(dcs_format(model.vc, 1, 0));
            check_reg(REG_CTRL);
            update(36, 8, 19, 4, 11, 2);
            send_burst(dcs_format(model.vc, 0, 1));
            check_reg(REG_CTRL);
            update(37, 8, 19, 6, 11, 2, 1);
            write_reg(REG_CTRL, 32'h11);
            update(38, 9, 18, 4, 9);
            checkpoint("pixel formats");
            check_reg(REG_CTRL);

            // wrap to the rectangle start: the second pass is a new window
            write_reg(REG_CTRL, 32'h01);
            update(39, 8, 11, 4, 5, 1, 0, 4);
            pixels = row(40, 0, 0, 4);
            send_burst(dcs_memory_write(model.vc, 1, pixels, 0));
            checkpoint("wrap");

            // odd word counts, leftover bytes, and commands to ignore
            burst = {dcs_column(model.vc, 8, 12), dcs_page(model.vc, 4, 4)};
            burst = {burst, long_packet(model.vc, DT_DCS_LONG, {DCS_WRITE_START, pack888(row(41, 8, 4, 4)), 8'h77, 8'h01})};
            burst = {burst, long_packet(model.vc, DT_DCS_LONG, {8'h51, 8'hFF}), short_packet(model.vc, DT_DCS_SHORT0, 8'h29)};
            burst = {burst, short_packet(model.vc, DT_DCS_SHORT1, 8'h51, 8'h0D), short_packet(model.vc, 8'h23, 8'h3A, 8'h0D)};
            burst = {burst, long_packet(model.vc, DT_DCS_LONG, {DCS_WRITE_CONT, pack888(row(41, 12, 4, 1))})};
            send_burst(burst);
            checkpoint("odd word counts and ignored commands");
            check_reg(REG_CTRL);

            // capture in command mode
            write_reg(REG_CTRL, 32'h03);
            check_reg(REG_STATUS);
            update(42, 8, 19, 4, 11, 2);
            checkpoint("command-mode capture");
            check_reg(REG_CTRL);
            check_reg(REG_STATUS);

            // a one-pixel window at the rectangle end
            set_window(15, 9, 1, 1);
            update(43, 12, 15, 8, 9);
            checkpoint("one-pixel window");

            // RGB101010 window of 1,024 pixels in two updates
            write_reg(REG_CTRL, 32'h11);
            set_window(0, 0, 32, 32);
            update(44, 0, 31, 0, 15, 3);
            update(45, 0, 31, 16, 31, 2);
            checkpoint("two half-window updates");

            // VSS with command mode kept: the window registers reload, and pixel packets, HSS and
            // a 0x3C write nothing until the next 0x2C places the position again
            set_window(2, 1, 8, 4);
            burst = {short_packet(model.vc, DT_VSS), short_packet(model.vc, DT_HSS)};
            for (int y = 0; y < 6; y++) begin
                burst = {burst, short_packet(model.vc, DT_HSS), pixel_packet(model.vc, row(50 + y, 0, y, 12), y % 2)};
            end
            burst = {burst, dcs_memory_write(model.vc, 1, row(56, 0, 0, 8), 1), short_packet(model.vc, DT_VSE)};
            send_burst(burst);
            checkpoint("VSS in command mode");
            check_counters();
            update(57, 2, 9, 1, 4);
            checkpoint("update after a VSS in command mode");

            // one-pixel rectangle: each pixel ends a window, so the ends follow one another
            write_reg(REG_CTRL, 32'h01);
            update(58, 5, 5, 3, 3, 1, 0, 9);
            checkpoint("one-pixel rectangle");
            write_reg(REG_CTRL, 32'h11);

            // back to video from the ring: a 0x3C still writes in command mode until the next VSS
            pixels = rectangle(46, 4, 11, 2, 3);
            burst = {dcs_column(model.vc, 4, 11), dcs_page(model.vc, 2, 3)};
            burst = {burst, dcs_memory_write(model.vc, 0, slice(pixels, 0, 8), 1)};
            send_burst(burst);
            write_reg(REG_CTRL, 32'h10);
            set_window(3, 1, 12, 4);
            send_burst(dcs_memory_write(model.vc, 1, slice(pixels, 8, 8), 1));
            frame = new();
            frame.width = 16;
            frame.height = 5;
            frame.seed = 47;
            send_frame(frame);
            checkpoint("back to video at the next VSS");
            check_reg(REG_CTRL);

            // A command window dropped by the switch to video mode. The three pixels that wrap
            // into a new window (indices 8 to 10) wait in the combiner when the VSS comes, and
            // must reach the bank before the 10-pixel video window, which ends inside their word.
            write_reg(REG_CTRL, 32'h01);
            set_window(8, 4, 12, 8);
            update(60, 16, 19, 4, 5, 1, 0, 3);
            write_reg(REG_CTRL, 32'h00);
            set_window(8, 4, 10, 1);
            frame = new();
            frame.width = 20;
            frame.height = 6;
            frame.seed = 61;
            send_frame(frame);
            checkpoint("command window dropped by VSS");
            check_counters();

            // Command mode from the ring with a host that never sends VSS. The rectangle and the
            // format come while video mode is still in force, and the first 0x2C switches.
            write_reg(REG_CTRL, 32'h01);
            set_window(0, 0, 16, 8);
            send_burst({dcs_column(model.vc, 2, 9), dcs_page(model.vc, 1, 4), dcs_format(model.vc, 1)});
            check_reg(REG_CTRL);
            pixels = rectangle(48, 2, 9, 1, 4);
            send_burst(dcs_memory_write(model.vc, 0, slice(pixels, 0, 12), 1));
            send_burst(dcs_memory_write(model.vc, 1, slice(pixels, 12, 20), 1));
            checkpoint("command mode from the ring without VSS");
            update(49, 0, 15, 0, 7, 2, 1);
            checkpoint("second update without VSS");
            check_counters();
        endtask

        //--------------------------------------------------------------------------------------------
        // header and payload errors

        task test_errors();
            bytes_t burst;
            bytes_t bursts[$];
            video_frame frame;
            driver.gap_percent = 5;
            set_window(0, 0, 16, 4);

            // single-bit header errors are corrected
            burst = flip_bit(short_packet(0, DT_VSS), 5);
            for (int y = 0; y < 6; y++) begin
                burst = {burst, flip_bit(short_packet(0, DT_HSS), $urandom_range(0, 23))};
                burst = {burst, flip_bit(pixel_packet(0, row(51, 0, y, 16), y % 2), $urandom_range(0, 23))};
            end
            burst = {burst, flip_bit(short_packet(0, DT_VSE), 23)};
            send_burst(burst);
            checkpoint("corrected headers");
            check_reg(REG_ERRORS);

            // a double error drops the rest of the burst; the next VSS ends the window short
            frame = new();
            frame.width = 16;
            frame.height = 6;
            frame.seed = 52;
            frame.one_burst = 1;
            burst = short_packet(0, DT_VSS);
            for (int y = 0; y < 6; y++) begin
                if (y == 2) begin
                    burst = {burst, short_packet(0, DT_HSS), flip_bit(flip_bit(pixel_packet(0, row(52, 0, y, 16), 0), 3), 17)};
                end else begin
                    burst = {burst, frame.line(y)};
                end
            end
            burst = {burst, short_packet(0, DT_VSE)};
            send_burst(burst);
            frame.seed = 53;
            send_frame(frame);
            checkpoint("uncorrectable header");
            check_reg(REG_ERRORS);

            // CRC error in a pixel packet: event and window flag, pixels kept
            burst = short_packet(0, DT_VSS);
            for (int y = 0; y < 5; y++) begin
                burst = {burst, short_packet(0, DT_HSS), filler(0, DT_BLANK, 9)};
                if (y == 1) begin
                    burst = {burst, corrupt_crc(pixel_packet(0, row(54, 0, y, 16), 0))};
                    burst = {burst, corrupt_crc(filler(0, DT_NULL, 6)), corrupt_crc(filler(0, DT_BLANK, 3))};
                end else begin
                    burst = {burst, pixel_packet(0, row(54, 0, y, 16), 0)};
                end
            end
            send_burst(burst);
            frame.seed = 55;
            send_frame(frame);
            checkpoint("CRC error");
            check_reg(REG_ERRORS);

            // errors outside a window
            set_window(0, 0, 0, 0);
            burst = {short_packet(0, DT_VSS), short_packet(0, DT_HSS), corrupt_crc(pixel_packet(0, row(56, 0, 0, 3), 0))};
            burst = {burst, flip_bit(flip_bit(short_packet(0, DT_HSE), 0), 9), short_packet(0, DT_HSS)};
            send_burst(burst);
            checkpoint("errors without a window");
            check_reg(REG_ERRORS);
            write_reg(REG_ERRORS, 32'h1234);
            check_reg(REG_ERRORS);

            // counters saturate at 255
            for (int i = 0; i < 6; i++) begin
                burst = {};
                for (int k = 0; k < 45; k++) begin
                    burst = {burst, flip_bit(short_packet(0, DT_HSE), (k + i) % 24)};
                    burst = {burst, corrupt_crc(pixel_packet(0, row(57, k, i, 1), 0))};
                end
                send_burst(burst, 4);
            end
            checkpoint("saturation");
            check_reg(REG_ERRORS);
            write_reg(REG_ERRORS, 0);
            check_reg(REG_ERRORS);

            // normal traffic afterwards
            set_window(0, 0, 16, 4);
            frame.one_burst = 0;
            frame.seed = 58;
            send_frame(frame);
            checkpoint("frame after errors");
            check_counters();
        endtask

        //--------------------------------------------------------------------------------------------
        // gated core clock: window at the last pixel of a burst, then LP

        task expect_gate_closed(string where);
            longint start_count;
            start_count = gated_cycles;
            repeat (400) @(posedge core_clk_free);
            if (gated_cycles - start_count < 200) begin
                fail($sformatf("%s: the partition gate did not close (core_idle stays low)", where));
            end
        endtask

        task test_gating();
            video_frame frame;
            bytes_t bursts[$];
            logic [31:0] value;
            gating = 1;
            strict_gate = 1;
            delivery_check = 1;
            driver.gap_percent = 0;
            expect_gate_closed("after power-up");

            // video: the window ends at the last pixel of a line burst; VSE comes much later
            set_window(36, 5, 4, 1);
            frame = new();
            frame.width = 40;
            frame.height = 6;
            frame.seed = 61;
            frame.with_eotp = 0;
            frame.hse = 0;
            bursts = {};
            frame.build(bursts);
            send_bursts(slice_bursts(bursts, 0, bursts.size() - 1), 4);
            expect_gate_closed("after the window's last burst");
            checkpoint("window at the end of a burst");
            send_bursts(slice_bursts(bursts, bursts.size() - 1, 1), 4);
            checkpoint("VSE after LP");

            // one pixel at the very end of a burst in RGB101010
            set_window(39, 0, 1, 1);
            frame.rgb101010 = 1;
            frame.height = 1;
            frame.vse = 0;
            frame.seed = 62;
            send_frame(frame, 4);
            expect_gate_closed("after a one-pixel window");
            checkpoint("one pixel at the end of a burst");

            // Bursts of one word reach an idle core side, so only lnk_active keeps the clock
            // running until the core side sees the word.
            set_window(0, 0, 4, 4);
            frame = new();
            frame.width = 4;
            frame.height = 2;
            frame.seed = 68;
            frame.blank_bytes = 0;
            frame.with_eotp = 0;
            frame.hse = 0;
            frame.vse = 0;
            send_frame(frame, 4);
            expect_gate_closed("after half a window");
            send_burst(short_packet(model.vc, DT_VSE), 4);
            expect_gate_closed("after a VSE alone");
            checkpoint("window ended by a VSE alone");
            frame.seed = 69;
            send_frame(frame, 4);
            expect_gate_closed("after half a window");
            send_burst(short_packet(model.vc, DT_VSS), 4);
            expect_gate_closed("after a VSS alone");
            send_burst(short_packet(model.vc, DT_VSE), 4);
            expect_gate_closed("after a VSE alone");
            checkpoint("windows ended by a VSS and a VSE alone");

            // The core side goes idle in the rx_valid gap at the end of each burst, so the burst's
            // end reaches the FIFO on its own.
            frame.seed = 70;
            bursts = {};
            frame.build(bursts);
            foreach (bursts[i]) begin
                send_burst_tail(bursts[i], 40);
                expect_gate_closed("after a burst with an idle tail");
            end
            send_burst_tail(short_packet(model.vc, DT_VSE), 40);
            expect_gate_closed("after a VSE with an idle tail");
            checkpoint("bursts with an idle tail");

            // command mode: the update ends the window in the burst's last bytes
            enter_command_mode(0);
            set_window(0, 0, 8, 8);
            for (int i = 0; i < 4; i++) begin
                update(63 + i, 2 * i, 2 * i + 1, 0, 7);
                expect_gate_closed("after a command-mode update");
            end
            checkpoint("command-mode updates with a gated clock");

            // long rx_valid gaps let the core side go idle inside a burst
            driver.gap_percent = 70;
            for (int i = 0; i < 8; i++) begin
                update(70 + i, i, i, 0, 7);
                expect_gate_closed("after an update with long gaps");
            end
            driver.gap_percent = 0;
            checkpoint("command-mode updates with long gaps");
            send_burst_tail({dcs_column(model.vc, 0, 7), dcs_page(model.vc, 0, 7),
                             dcs_memory_write(model.vc, 0, rectangle(78, 0, 7, 0, 7), 0)}, 40);
            expect_gate_closed("after an update with an idle tail");
            checkpoint("command-mode update with an idle tail");

            // a ring access wakes a stopped partition
            read_reg(REG_WINDOWS, value);
            if (value != model.windows_sent) begin
                fail($sformatf("WINDOWS reads %0d through a stopped gate, expected %0d", value, model.windows_sent));
            end
            expect_gate_closed("after a ring access");

            // core reset with the gate closed: the gate opens, the port restarts
            pulse_core_reset(16);
            after_core_reset();
            wait_realigned();
            probe_frame(67, "frame after a core reset with gating");
            expect_gate_closed("after the last frame");
            if (delivery_checks < 20) begin
                fail($sformatf("only %0d bursts were followed by lnk_active low and core_idle high", delivery_checks));
            end
            $display("delivery checks %0d", delivery_checks);
            gating = 0;
            strict_gate = 0;
            delivery_check = 0;
        endtask

        //--------------------------------------------------------------------------------------------
        // R3: narrow command-mode updates at full link rate

        task test_r3();
            window_result last;
            logic [31:0] value;
            bytes_t burst;
            driver.gap_percent = 0;
            enter_command_mode(0);
            set_window(0, 0, 4, 256);

            // one column down the window: 256 partial words with no loss
            update(71, 1, 1, 0, 255);
            checkpoint("one column");
            check_reg(REG_ERRORS);

            // small cursors
            for (int i = 0; i < 6; i++) begin
                update(72 + i, i % 3, i % 3 + 1, 40 * i, 40 * i + 1);
            end
            update(78, 0, 3, 250, 255);
            checkpoint("cursors");

            // two columns in one burst: the second overflows the FIFO
            burst = {dcs_column(model.vc, 2, 2), dcs_page(model.vc, 0, 255)};
            burst = {burst, dcs_memory_write(model.vc, 0, rectangle(79, 2, 2, 0, 255), 0)};
            burst = {burst, dcs_column(model.vc, 3, 3), dcs_memory_write(model.vc, 0, rectangle(80, 3, 3, 0, 255), 0)};
            send_burst(burst);
            foreach (model.done[i]) begin
                model.done[i].lossy = 1;
            end

            // the last pixel again, in a burst of its own, ends the cut window
            burst = {dcs_column(model.vc, 3, 3), dcs_page(model.vc, 255, 255)};
            burst = {burst, dcs_memory_write(model.vc, 0, rectangle(80, 3, 3, 255, 255), 0)};
            driver.send(burst);
            driver.idle(12);
            checkpoint("two columns");
            read_reg(REG_ERRORS, value);
            if (value[31:24] == 0) begin
                fail("two columns in one burst: no FIFO overflow counted");
            end
            model.overflows = value[31:24];
            write_reg(REG_ERRORS, 0);

            // recovery
            update(81, 0, 0, 0, 255);
            checkpoint("column after an overflow");

            // The bank pair holds its credits back from the start of each column, so that the
            // pipeline stalls once the port's four credits and its queue of two are used. From
            // the ninth pixel on each pixel evicts a word, so the stall comes at about the 14th
            // pixel, and the column length moves the window end around it.
            hold_length = 120;
            for (int offset = 0; offset < 16; offset++) begin
                hold_from_word = words_sent + offset % 2;
                update(82 + offset, offset % 4, offset % 4, 8 * offset, 8 * offset + 10 + offset / 2);
                wait_quiet();
                hold_from_word = -1;
            end
            checkpoint("window ends during a credit stall");
            check_counters();
        endtask

        //--------------------------------------------------------------------------------------------
        // R4: full frames in one HS burst through blanking, link 200 ppm slow, gated core clock

        task test_r4();
            video_frame frame;
            gating = 1;
            driver.gap_percent = 0;
            expect_gate_closed("before the first frame");
            set_window(100, 4, 64, 16);
            frame = new();
            frame.width = 400;
            frame.height = 20;
            frame.seed = 91;
            frame.one_burst = 1;
            frame.blank_bytes = 60;
            frame.null_bytes = 24;
            send_frame(frame);
            checkpoint("RGB888 frame in one burst");
            expect_gate_closed("between frames");
            set_window(3, 0, 250, 4);
            frame.width = 256;
            frame.height = 6;
            frame.rgb101010 = 1;
            frame.seed = 92;
            send_frame(frame);
            checkpoint("RGB101010 frame in one burst");
            check_counters();
            gating = 0;
        endtask

        //--------------------------------------------------------------------------------------------
        // R5: no link clock from power-up; link reset with the link clock stopped

        task expect_silence(int cycles, string where);
            longint start_count;
            start_count = words_sent;
            repeat (cycles) @(posedge core_clk_free);
            if (words_sent != start_count || ecc_events != 0 || crc_events != 0) begin
                fail($sformatf("%s: the port sent %0d words and %0d events", where, words_sent - start_count, ecc_events + crc_events));
            end
        endtask

        task test_r5();
            video_frame frame;
            pixel_t pixels[int];
            bytes_t bursts[$];
            logic [31:0] value;

            // power-up without a link clock
            lnk_running = 0;
            core_rst_n = 0;
            ring_rst_n = 0;
            lnk_rst_n = 0;
            ppi.rx_data = 32'hB8B8_B8B8;
            ppi.rx_valid = 4'hF;
            ppi.rx_active = 4'hF;
            repeat (40) @(negedge core_clk_free);
            core_rst_n = 1;
            ring_rst_n = 1;
            settle_ring();
            access_retry(0, REG_WIN_W, 16, value);
            model.reg_write(REG_WIN_W, 16);
            write_reg(REG_WIN_H, 4);
            expect_silence(3000, "no link clock");
            read_reg(REG_STATUS, value);
            if (value[0]) begin
                fail("STATUS shows the FIFO realigned with no link clock");
            end

            // the clock starts, with the link reset held for 8 cycles
            ppi.rx_data = 0;
            ppi.rx_valid = 0;
            ppi.rx_active = 0;
            lnk_running = 1;
            repeat (8) @(negedge lnk_clk);
            lnk_rst_n = 1;
            wait_realigned();
            probe_frame(101, "first frame after the link clock starts");

            // link clock stopped in mid-burst, link reset asserted while it is stopped
            frame = new();
            frame.width = 12;
            frame.height = 3;
            frame.seed = 102;
            frame.one_burst = 1;
            frame_window(frame, 2, 0, 8, 3, pixels);
            scoreboard.begin_tolerant(pixels, 24);
            bursts = {};
            frame.build(bursts);
            fork
                driver.send(bursts[0]);
                begin
                    repeat (10) @(negedge lnk_clk);
                    lnk_running = 0;
                end
            join_any
            #20;
            lnk_rst_n = 0;
            expect_silence(1500, "link clock stopped");

            // core reset alone while the link clock is stopped: the port stays empty
            pulse_core_reset(16);
            after_core_reset();
            access_retry(0, REG_WIN_W, 8, value);
            model.reg_write(REG_WIN_W, 8);
            write_reg(REG_WIN_H, 3);
            write_reg(REG_WIN_X0, 2);
            expect_silence(2000, "core reset with the link clock stopped");
            read_reg(REG_STATUS, value);
            if (value[0]) begin
                fail("STATUS shows the FIFO realigned while the link clock is stopped");
            end

            // the link clock restarts under reset
            driver.abort = 1;
            lnk_running = 1;
            repeat (8) @(negedge lnk_clk);
            lnk_rst_n = 1;
            while (driver.busy) begin
                @(negedge lnk_clk);
            end
            end_lossy_stretch();
            probe_frame(103, "frame after the link clock restarts");

            // link clock stopped between bursts and restarted without a reset
            lnk_running = 0;
            #500;
            lnk_running = 1;
            probe_frame(104, "frame after a link clock pause");
            check_counters();
        endtask

        //--------------------------------------------------------------------------------------------
        // each reset alone in mid-traffic, and an access in the first cycle after it

        task lossy_frame_with_reset(int which, int delay, int length, int seed);
            video_frame frame;
            pixel_t pixels[int];
            bytes_t bursts[$];
            frame = new();
            frame.width = 24;
            frame.height = 8;
            frame.seed = seed;
            frame.one_burst = 1;
            frame.blank_bytes = 20;
            frame_window(frame, model.x0, model.y0, model.w, model.h, pixels);
            scoreboard.begin_tolerant(pixels, model.w * model.h);
            bursts = {};
            frame.build(bursts);
            fork
                driver.send(bursts[0]);
                begin
                    repeat (delay) @(negedge lnk_clk);
                    case (which)
                        0: pulse_core_reset(length);
                        default: pulse_lnk_reset(length);
                    endcase
                    // traffic in the first cycle after the reset
                    driver.abort = 1;
                    while (driver.busy) begin
                        @(negedge lnk_clk);
                    end
                    driver.send(bursts[0]);
                end
            join
        endtask

        task test_resets();
            video_frame frame;
            logic [31:0] value;
            logic [55:0] request;
            longint first;
            bit error;
            bit answered;

            // from a random start, each reset alone at its minimum length
            core_rst_n = 1;
            lnk_rst_n = 1;
            ring_rst_n = 1;
            repeat (20) @(negedge core_clk_free);
            pulse_core_reset(16);
            repeat (30) @(negedge core_clk_free);
            pulse_lnk_reset(8);
            repeat (10) @(negedge lnk_clk);
            pulse_ring_reset(8);
            ring_received.delete();
            ring_received_cycle.delete();
            after_core_reset();
            settle_ring();
            wait_realigned();
            write_reg_retry(REG_ERRORS, 0);
            access_retry(1, REG_WINDOWS, 0, value);
            model.windows_sent = value[15:0];
            probe_frame(111, "after single resets from a random start");
            check_counters();

            // core reset in mid-frame, link traffic in the first cycle after it
            set_window(4, 1, 12, 5);
            lossy_frame_with_reset(0, 40, 16, 112);
            after_core_reset();
            end_lossy_stretch();
            probe_frame(113, "after a core reset");

            // ring access in the first cycle after a core reset
            pulse_core_reset(16);
            after_core_reset();
            ring_access(0, REG_WIN_X0, 5, error, value, 400, 1, answered);
            if (!error) begin
                model.reg_write(REG_WIN_X0, 5);
            end
            check_reg(REG_WIN_X0);
            wait_realigned();
            probe_frame(114, "ring access right after a core reset");

            // link reset in mid-frame, traffic in the first link cycle after it
            set_window(4, 1, 12, 5);
            lossy_frame_with_reset(1, 60, 8, 115);
            end_lossy_stretch();
            probe_frame(116, "after a link reset");

            // ring reset in mid-frame: link traffic is not affected; access right after it
            set_window(4, 1, 12, 5);
            frame = new();
            frame.width = 24;
            frame.height = 8;
            frame.seed = 117;
            frame.one_burst = 1;
            fork
                send_frame(frame);
                begin
                    repeat (60) @(negedge lnk_clk);
                    request = {8'h00, 16'(REG_WIN_Y0), 32'h7};
                    fork
                        ring_send(request, 7, first);
                        begin
                            repeat (3) @(negedge ring_clk);
                            pulse_ring_reset(8);
                        end
                    join
                    ring_received.delete();
                    ring_received_cycle.delete();
                    ring_access(1, REG_WIN_Y0, 0, error, value, 400, 1, answered);
                    if (!error && value != model.y0 && value != 7) begin
                        fail($sformatf("WIN_Y0 reads %h after a ring reset, expected %h or 7", value, model.y0));
                    end
                end
            join
            access_retry(0, REG_WIN_Y0, 1, value);
            model.reg_write(REG_WIN_Y0, 1);
            checkpoint("frame across a ring reset");

            // ring reset while a ring access waits for a stopped core clock
            wait (ring_pending === 1'b0);
            @(negedge core_clk_free);
            core_running = 0;
            request = {8'h00, 16'(REG_WIN_X0), 32'h55};
            ring_send(request, 7, first);
            repeat (6) @(posedge ring_clk);
            if (ring_pending !== 1'b1) begin
                fail("ring_pending low while a request waits for the core side");
            end
            pulse_ring_reset(8);
            ring_received.delete();
            ring_received_cycle.delete();
            repeat (4) @(posedge ring_clk);
            if (ring_pending !== 1'b1) begin
                fail("ring_pending low after a ring reset with the core clock stopped");
            end
            ring_access(1, REG_WIN_Y0, 0, error, value, 60, 1, answered);
            if (answered && !error) begin
                fail("a request start_count the ring crossing is realigned was answered without error");
            end
            repeat (40) @(posedge ring_clk);
            if (ring_received.size() != 0) begin
                fail("a response appeared for a request dropped by the ring reset");
            end
            core_running = 1;
            for (int i = 0; i < 400 && ring_pending !== 1'b0; i++) begin
                @(posedge ring_clk);
            end
            if (ring_pending !== 1'b0) begin
                fail("ring_pending stays high after the core clock restarts");
            end
            access_retry(1, REG_WIN_X0, 0, value);
            if (value != model.x0 && value != 32'h55) begin
                fail($sformatf("WIN_X0 reads %h, expected %h or 55", value, model.x0));
            end
            model.reg_write(REG_WIN_X0, value);
            if (ring_received.size() != 0) begin
                fail("an extra ring response appeared after the core clock restarted");
                ring_received.delete();
                ring_received_cycle.delete();
            end
            probe_frame(118, "after the ring reset with the core clock stopped");
            check_counters();
        endtask

        //--------------------------------------------------------------------------------------------
        // minimum-length resets together from a random start, and in each cycle of a crossing

        task test_reset_sweep();
            logic [31:0] value;
            logic [55:0] request;
            longint first;
            logic [55:0] response;
            longint cycle;
            bit found;

            // every reset at its minimum length, together, from a random start
            core_rst_n = 1;
            lnk_rst_n = 1;
            ring_rst_n = 1;
            repeat (10) @(negedge core_clk_free);
            fork
                pulse_core_reset(16);
                pulse_lnk_reset(8);
                pulse_ring_reset(8);
            join
            ring_received.delete();
            ring_received_cycle.delete();
            after_core_reset();
            settle_ring();
            wait_realigned();
            probe_frame(121, "after minimum resets together");

            // core reset at each core cycle of a ring write
            for (int offset = 0; offset < 24; offset++) begin
                request = {8'h00, 16'(REG_WIN_X0), 32'(offset + 100)};
                ring_send(request, 7, first);
                repeat (offset) @(negedge core_clk_free);
                pulse_core_reset(16);
                ring_wait_packet(400, found, response, cycle);
                if (!found) begin
                    fail($sformatf("no ring response after a core reset %0d cycles into a write", offset));
                end
                after_core_reset();
                access_retry(1, REG_WIN_X0, 0, value);
                if (value != 0) begin
                    fail($sformatf("WIN_X0 reads %h after a core reset %0d cycles into its write", value, offset));
                end
                if (offset % 6 == 5) begin
                    wait_realigned();
                    probe_frame(122 + offset, $sformatf("core reset %0d cycles into a ring write", offset));
                end
            end

            // ring reset at each ring cycle of a ring write
            wait_realigned();
            for (int offset = 0; offset < 16; offset++) begin
                access_retry(0, REG_WIN_Y0, 0, value);
                request = {8'h00, 16'(REG_WIN_Y0), 32'(offset + 1)};
                fork
                    ring_send(request, 7, first);
                    begin
                        repeat (offset) @(negedge ring_clk);
                        pulse_ring_reset(8);
                    end
                join
                ring_received.delete();
                ring_received_cycle.delete();
                settle_ring();
                access_retry(1, REG_WIN_Y0, 0, value);
                if (value != 0 && value != offset + 1) begin
                    fail($sformatf("WIN_Y0 reads %h after a ring reset %0d cycles into a write", value, offset));
                end
                model.reg_write(REG_WIN_Y0, value);
            end
            write_reg_retry(REG_WIN_Y0, 0);
            probe_frame(150, "after the ring reset sweep");

            // link reset at each link cycle of a burst
            for (int offset = 0; offset < 24; offset += 2) begin
                set_window(2, 0, 8, 3);
                lossy_frame_with_reset(1, offset, 8, 160 + offset);
                end_lossy_stretch();
            end
            probe_frame(190, "after the link reset sweep");

            // core reset at several points of a burst
            for (int offset = 0; offset < 40; offset += 5) begin
                set_window(2, 0, 8, 3);
                lossy_frame_with_reset(0, offset, 16, 200 + offset);
                after_core_reset();
                end_lossy_stretch();
            end
            probe_frame(250, "after the core reset sweep");

            // all three together in mid-traffic
            for (int i = 0; i < 3; i++) begin
                video_frame frame;
                pixel_t pixels[int];
                bytes_t bursts[$];
                set_window(2, 0, 8, 3);
                frame = new();
                frame.width = 24;
                frame.height = 8;
                frame.seed = 260 + i;
                frame.one_burst = 1;
                frame_window(frame, 2, 0, 8, 3, pixels);
                scoreboard.begin_tolerant(pixels, 24);
                bursts = {};
                frame.build(bursts);
                fork
                    driver.send(bursts[0]);
                    begin
                        repeat (20 + 7 * i) @(negedge lnk_clk);
                        fork
                            pulse_core_reset(16);
                            pulse_lnk_reset(8);
                            pulse_ring_reset(8);
                        join
                        driver.abort = 1;
                    end
                join
                ring_received.delete();
                ring_received_cycle.delete();
                after_core_reset();
                settle_ring();
                end_lossy_stretch();
            end
            probe_frame(270, "after resets together in mid-traffic");
        endtask

        //--------------------------------------------------------------------------------------------
        // ring protocol and registers

        task test_ring();
            logic [55:0] packet;
            logic [55:0] received;
            longint first;
            longint cycle;
            bit found;
            bit error;
            bit answered;
            logic [31:0] value;
            int addresses[$];
            video_frame frame;

            // requests for other ports pass with the hop count decremented, responses unchanged
            for (int hop = 1; hop < 16; hop++) begin
                packet = {1'b0, 3'b000, 4'(hop), 16'(REG_CTRL), 32'hFFFF_FFFF};
                if (hop % 3 == 0) begin
                    packet[55] = 1'b1;
                end
                ring_send(packet, 7, first);
                ring_wait_packet(20, found, received, cycle);
                packet[51:48] = hop - 1;
                if (!found || received !== packet || cycle != first + 1) begin
                    fail($sformatf("request with hop count %0d passed as %h at +%0d, expected %h at +1", hop, received, cycle - first, packet));
                end
            end
            for (int i = 0; i < 6; i++) begin
                packet = {1'b1, 1'b1, 1'(i % 2), 1'b0, 4'(i * 3), 16'(REG_CTRL), 32'(i * 32'h1111_1111)};
                ring_send(packet, 7, first);
                ring_wait_packet(20, found, received, cycle);
                if (!found || received !== packet || cycle != first + 1) begin
                    fail($sformatf("response %h passed as %h at +%0d", packet, received, cycle - first));
                end
            end
            check_reg(REG_CTRL);

            // packets of 6 and 8 bytes are dropped
            ring_send({8'h00, 16'(REG_WIN_X0), 32'h1234}, 6, first);
            ring_send({8'h00, 16'(REG_WIN_X0), 32'h1234}, 8, first);
            repeat (100) @(posedge ring_clk);
            if (ring_received.size() != 0) begin
                fail("a malformed request was answered");
                ring_received.delete();
                ring_received_cycle.delete();
            end
            check_reg(REG_WIN_X0);

            // read-write fields, read-only registers, registers that do not exist
            write_reg(REG_CTRL, 32'hFFFF_FFE0);
            check_reg(REG_CTRL);
            write_reg(REG_CTRL, 32'h0000_001C);
            check_reg(REG_CTRL);
            write_reg(REG_WIN_X0, 32'hFFFF_FFFF);
            write_reg(REG_WIN_Y0, 32'hA5A5_5A5A);
            write_reg(REG_WIN_W, 32'hFFFF_FFFF);
            write_reg(REG_WIN_H, 32'h0000_0F0F);
            check_reg(REG_WIN_X0);
            check_reg(REG_WIN_Y0);
            check_reg(REG_WIN_W);
            check_reg(REG_WIN_H);
            write_reg(REG_WINDOWS, 32'hFFFF_FFFF);
            write_reg(REG_STATUS, 32'hFFFF_FFFF);
            check_reg(REG_WINDOWS);
            check_reg(REG_STATUS);
            addresses = '{'h20, 'h24, 'h3C, 'h40, 'h80, 'h100, 'h1000, 'h8000, 'h8004, 'hFFFC};
            foreach (addresses[i]) begin
                write_reg(addresses[i], 32'hFFFF_FFFF);
                check_reg(addresses[i]);
            end
            check_reg(REG_CTRL);
            check_reg(REG_WIN_X0);
            write_reg(REG_CTRL, 0);

            // accesses during a frame
            set_window(0, 1, 16, 4);
            frame = new();
            frame.width = 20;
            frame.height = 6;
            frame.seed = 131;
            fork
                send_frame(frame);
                for (int i = 0; i < 8; i++) begin
                    check_reg(REG_WIN_W);
                    check_reg(REG_CTRL);
                end
            join
            checkpoint("frame with ring accesses");
            check_counters();
        endtask

        //--------------------------------------------------------------------------------------------
        // sustained workload at full link rate

        task test_workload();
            video_frame frame;
            longint lost;
            driver.gap_percent = 0;

            // video: 6 core cycles a full word, bursts of several thousand core cycles
            set_window(64, 0, 128, 8);
            frame = new();
            frame.width = 512;
            frame.height = 8;
            frame.one_burst = 1;
            frame.blank_bytes = 32;
            for (int i = 0; i < 3; i++) begin
                frame.seed = 300 + i;
                frame.rgb101010 = i == 2;
                send_frame(frame, 20);
            end
            checkpoint("video workload");

            // command mode: two passes of a 32 x 32 window per burst, full words
            enter_command_mode(0);
            set_window(0, 0, 32, 32);
            update(310, 0, 31, 0, 31, 1, 0, 1024);
            write_reg(REG_CTRL, 32'h11);
            update(311, 0, 31, 0, 31, 1, 0, 1024);
            checkpoint("command-mode workload, full words");

            // partial words at the bank's service rate: two pixels per word of a 4 x 256 window
            write_reg(REG_CTRL, 32'h01);
            set_window(0, 0, 4, 256);
            update(312, 0, 1, 0, 255, 1, 0, 1024);
            checkpoint("command-mode workload, partial words");
            check_counters();

            lost = scoreboard.pixels_expected - scoreboard.pixels_found;
            $display("FIGURE lost_pixels %0d", lost);
            if (lost != 0) begin
                fail($sformatf("%0d window pixels lost", lost));
            end
        endtask

        function burst_list_t slice_bursts(bytes_t bursts[$], int first, int count);
            burst_list_t part;
            for (int i = first; i < first + count && i < bursts.size(); i++) begin
                part.push_back(bursts[i]);
            end
            return part;
        endfunction

    endclass

    // The steps object is made here and not in the initial block, because creating it there would
    // take a value from that thread's random generator and shift every later draw.
    bench_steps steps = new();

    //--------------------------------------------------------------------------------------------

    real period_ns;
    int  timeout_us;

    initial begin
        driver = new(ppi);
        period_ns = 0.8889;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        core_half = period_ns / 2.0;
        lnk_half = period_ns;
        if (test_name == "r4") begin
            lnk_half = period_ns * 1.0002;
        end
        timeout_us = 400;
        void'($value$plusargs("timeout_us=%d", timeout_us));
        $display("test %s, core period %0.4f ns", test_name, period_ns);

        if (test_name != "r5" && test_name != "resets" && test_name != "reset_sweep") begin
            steps.power_up();
        end
        case (test_name)
            "video": steps.test_video();
            "command": steps.test_command();
            "errors": steps.test_errors();
            "gating": steps.test_gating();
            "r3": steps.test_r3();
            "r4": steps.test_r4();
            "r5": steps.test_r5();
            "resets": steps.test_resets();
            "reset_sweep": steps.test_reset_sweep();
            "ring": steps.test_ring();
            "workload": steps.test_workload();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        steps.checkpoint("end of test");
        if (scoreboard.windows_checked == 0) begin
            fail("no window was checked");
        end
        $display("windows checked %0d, pixels %0d, core cycles %0d", scoreboard.windows_checked, scoreboard.pixels_found, core_cycle);
        if (scoreboard.errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", scoreboard.errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #1;
        #(timeout_us * 1000.0);
        $display("BENCH FAIL: watchdog after %0d us in test %s", timeout_us, test_name);
        $finish;
    end

endmodule
