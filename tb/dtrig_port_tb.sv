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
    bit     credits_at_once = 0;
    longint hold_from_word = -1;
    int     hold_length = 0;
    int     hold_left = 0;
    longint hold_end_cycle = 0;
    bit     record_words = 0;
    longint word_cycles[$];
    bit     wake_before = 0;
    int     reset_cycles = 0;
    int     ecc_events = 0;
    int     crc_events = 0;
    longint core_cycle = 0;
    longint gated_cycles = 0;
    int     quiet_cycles = 0;

    // partition edges seen through the gate
    // From a random start nothing is judged until a core reset of at least 16 cycles has been
    // released. From then on the checks stay on, through every later reset.
    bit core_monitor_on = 0;
    bit ring_monitor_on = 0;
    int first_reset_cycles = 0;

    task automatic monitor_start();
        if (core_monitor_on) begin
            return;
        end
        if (!core_rst_n) begin
            first_reset_cycles++;
        end else if (first_reset_cycles >= 16) begin
            core_monitor_on = 1;
        end else begin
            first_reset_cycles = 0;
        end
    endtask

    task automatic partition_edge();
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
            if (record_words) begin
                word_cycles.push_back(core_cycle);
            end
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
    // can hold wr_credit low for hold_length cycles once hold_from_word words have been sent, and
    // with credits_at_once every word's credit comes back in the next cycle.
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
        if (credits_at_once) begin
            credits_owed += partial_queue.size();
            partial_queue.delete();
        end else if (service_left == 0 && partial_queue.size() > 0) begin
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
            if (hold_left == 0) begin
                hold_end_cycle = core_cycle;
            end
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
        monitor_start();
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
        // with a 0x2C, once the FIFO is realigned, so that no window stays open: in video mode it
        // ends the window and opens none.
        task end_lossy_stretch();
            logic [31:0] value;
            wait_realigned();
            driver.send(long_packet(model.vc, DT_DCS_LONG, {DCS_WRITE_START}));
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

            // RGB888 packets of five pixels with long rx_valid gaps. Each packet has an odd length,
            // so the framer often finds one byte queued and takes it alone, at any byte of a pixel.
            set_window(0, 0, 45, 3);
            frame = new();
            frame.width = 45;
            frame.height = 3;
            frame.seed = 26;
            frame.packets_per_line = 9;
            frame.blank_bytes = 7;
            driver.gap_percent = 40;
            send_frame(frame);
            driver.gap_percent = 10;
            checkpoint("short RGB888 packets with long gaps");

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

            // window over the right edge: short count at the next VSS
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

            // capture, with CTRL and STATUS read while the window is open
            set_window(2, 1, 8, 2);
            write_reg(REG_CTRL, 32'h2);
            check_reg(REG_STATUS);
            frame.seed = 20;
            bursts = {};
            frame.build(bursts);
            send_bursts(slice_bursts(bursts, 0, 3));
            wait_quiet();
            check_reg(REG_CTRL);
            check_reg(REG_STATUS);
            send_bursts(slice_bursts(bursts, 3, bursts.size() - 3));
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
            test_lane_lead();
            capture_ended_by_loads();
        endtask

        function bytes_t noise(int vc_other);
            bytes_t bytes;
            bytes = {short_packet(0, 8'h02), short_packet(0, 8'h22, 8'h21, 8'h01), short_packet(0, 8'h37, 8'h10, 8'h00)};
            bytes = {bytes, long_packet(0, 8'h29, {short_packet(0, DT_VSS), short_packet(0, DT_HSS)})};
            bytes = {bytes, long_packet(0, 8'h1E, pack888(row(99, 0, 0, 3)))};
            bytes = {bytes, short_packet(vc_other, DT_VSS), short_packet(vc_other, DT_HSS), eotp(vc_other)};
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

            // A second 0x2C restarts one column from its first row while the combiner holds a
            // partial word for each of the window's eight rows, so its first pixel joins the oldest
            // entry of a full table. The rectangle's last row lies below the window.
            burst = {dcs_column(model.vc, 10, 10), dcs_page(model.vc, 4, 12)};
            burst = {burst, dcs_memory_write(model.vc, 0, rectangle(42, 10, 10, 4, 11), 0)};
            burst = {burst, dcs_memory_write(model.vc, 0, rectangle(43, 10, 10, 4, 12), 0)};
            send_burst(burst);
            checkpoint("column written again through a full combiner");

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

            // 0x3A long writes behind null packets of odd length, so that the framer takes the
            // command byte alone and the parameter in the next cycle. Parameters 0x66 and 0x0E
            // differ in bit 3 from the low CRC byte that follows them.
            for (int length = 1; length < 8; length += 2) begin
                byte unsigned parameter_byte;
                parameter_byte = (length % 4 == 1) ? 8'h0E : 8'h66;
                send_burst({filler(model.vc, DT_NULL, length),
                            long_packet(model.vc, DT_DCS_LONG, {DCS_PIXEL_FORMAT, parameter_byte})});
                check_reg(REG_CTRL);
            end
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
            closed_window_at_switch();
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
            corrected_header_in_stall();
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
            send_burst(short_packet(model.vc, DT_VSS), 4);
            expect_gate_closed("after a VSS alone");
            checkpoint("window ended by a VSS alone");
            frame.seed = 69;
            send_frame(frame, 4);
            expect_gate_closed("after half a window");
            send_burst(short_packet(model.vc, DT_VSS), 4);
            expect_gate_closed("after a VSS alone");
            send_burst(short_packet(model.vc, DT_VSE), 4);
            expect_gate_closed("after a VSE alone");
            checkpoint("window ended by a VSS alone, then a VSE alone");

            // The core side goes idle in the rx_valid gap at the end of each burst, so the burst's
            // end reaches the FIFO on its own.
            frame.seed = 70;
            bursts = {};
            frame.build(bursts);
            foreach (bursts[i]) begin
                send_burst_tail(bursts[i], 40);
                expect_gate_closed("after a burst with an idle tail");
            end
            send_burst_tail(short_packet(model.vc, DT_VSS), 40);
            expect_gate_closed("after a VSS with an idle tail");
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
            credit_stall_release();
            test_full_rate();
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
            test_lane_arming();

            read_across_core_reset();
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

            // A register's address with one more bit set is a missing register. A write there, of
            // the register's value inverted, must change nothing.
            for (int address = REG_CTRL; address <= REG_STATUS; address += 4) begin
                for (int b = 5; b < 16; b++) begin
                    write_reg(address | (1 << b), ~model.reg_read(address));
                    check_reg(address | (1 << b));
                end
                check_reg(address);
            end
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
        // lane lead and lane arming

        // One burst at bit offset 0 with each lane driven on its own. Lane L raises rx_active start[L]
        // cycles after the first lane and sends zeros[L] bytes of HS-zero before its sync byte, and
        // hold_lane keeps rx_valid low for hold_cycles cycles after its hold_after-th packet byte, or
        // with cut set ends its burst there.
        task send_lanes(bytes_t burst, int start[4], int zeros[4], int hold_lane = 0, int hold_after = 0,
                        int hold_cycles = 0, bit cut = 0);
            int slots[4][$];
            int last;
            delivery_watch = 0;
            delivery_settled = 0;
            model.burst(burst);
            while (burst.size() % 4 != 0) begin
                burst.push_back(8'h00);
            end

            // a byte per slot, -1 for a slot with rx_valid low
            last = 0;
            for (int lane = 0; lane < 4; lane++) begin
                slots[lane] = {};
                repeat (zeros[lane]) begin
                    slots[lane].push_back(0);
                end
                slots[lane].push_back(8'hB8);
                for (int i = lane; i < burst.size(); i += 4) begin
                    if (lane == hold_lane && i / 4 == hold_after) begin
                        if (cut) begin
                            break;
                        end
                        repeat (hold_cycles) begin
                            slots[lane].push_back(-1);
                        end
                    end
                    slots[lane].push_back(burst[i]);
                end
                if (start[lane] + slots[lane].size() > last) begin
                    last = start[lane] + slots[lane].size();
                end
            end

            driver.busy = 1;
            for (int cycle = 0; cycle < last; cycle++) begin
                @(negedge lnk_clk);
                for (int lane = 0; lane < 4; lane++) begin
                    int index;
                    bit valid;
                    index = cycle - start[lane];
                    valid = index >= 0 && index < slots[lane].size() && slots[lane][index] >= 0;
                    driver.vif.rx_active[lane] = index >= 0 && index < slots[lane].size();
                    driver.vif.rx_valid[lane] = valid;
                    driver.vif.rx_data[8 * lane +: 8] = valid ? 8'(slots[lane][index]) : 8'h00;
                end
            end
            @(negedge lnk_clk);
            driver.vif.rx_active = '0;
            driver.vif.rx_valid = '0;
            driver.vif.rx_data = '0;
            driver.busy = 0;
            delivery_watch = delivery_check;
            driver.idle(12);
        endtask

        task expect_link_idle(string where);
            for (int i = 0; i < 2000 && lnk_active !== 1'b0; i++) begin
                @(posedge core_clk_free);
            end
            if (lnk_active !== 1'b0) begin
                fail($sformatf("%s: lnk_active still high 2,000 core cycles after the burst", where));
            end
        endtask

        // Each lane in turn falls behind the other three after its 8th packet byte, by 1 to 15 bytes and then
        // by the full 16, and a clean burst follows. Each burst carries one line of 64 pixels into a 64 x 16
        // window.
        task test_lane_lead();
            int leads[$] = '{1, 8, 14, 15, 16, 16, 16, 16};
            int start[4] = '{0, 0, 0, 0};
            int zeros[4] = '{1, 1, 1, 1};
            bytes_t burst;
            write_reg(REG_CTRL, 0);
            set_window(0, 0, 64, 16);
            foreach (leads[i]) begin
                for (int clean = 0; clean < 2; clean++) begin
                    string where;
                    int seed;
                    seed = 400 + 2 * i + clean;
                    where = $sformatf("lane %0d behind by %0d bytes", i % 4, leads[i]);
                    if (clean) begin
                        where = {where, ", clean burst after it"};
                    end
                    burst = {short_packet(0, DT_VSS), short_packet(0, DT_HSS), pixel_packet(0, row(seed, 0, 0, 64), 0),
                             short_packet(0, DT_VSE)};
                    send_lanes(burst, start, zeros, i % 4, 8, clean ? 0 : leads[i]);
                    expect_link_idle(where);
                    checkpoint(where);
                end
            end

            // Lane 3 ends its burst after the VSE, 12 bytes short of the others, and a clean burst
            // follows. Only a blanking packet is cut, and the bytes left over must not reach the next
            // burst.
            for (int clean = 0; clean < 2; clean++) begin
                string where;
                where = "burst cut short on lane 3";
                if (clean) begin
                    where = {"clean burst after a ", where};
                end
                burst = {short_packet(0, DT_VSS), short_packet(0, DT_HSS), pixel_packet(0, row(410 + clean, 0, 0, 62), 0),
                         short_packet(0, DT_VSE), filler(0, DT_BLANK, 42)};
                send_lanes(burst, start, zeros, 3, 51, 0, !clean);
                expect_link_idle(where);
                checkpoint(where);
            end
            check_counters();
        endtask

        // A burst of an HSE and a blanking packet whose lanes rise on either side of the end of a FIFO
        // clear must be taken or ignored on every lane, and the next frame must arrive whole. The clear
        // follows a link reset (which = 0) or a core reset (which = 1). Lanes 1 and 3 rise first + 1
        // link cycles after its release and lanes 0 and 2 apart cycles later, with as many fewer bytes
        // of HS-zero, so that every lane finds its sync byte in the same byte clock.
        task staggered_burst(int which, int first, int apart, int seed);
            int start[4];
            int zeros[4];
            video_frame frame;
            string where;
            where = $sformatf("lanes %0d cycles apart, %0d cycles after a %s reset", apart, first, which ? "core" : "link");
            start = '{apart, 0, apart, 0};
            zeros = '{1, apart + 1, 1, apart + 1};
            if (which == 0) begin
                pulse_lnk_reset(8);
            end else begin
                @(negedge lnk_clk);
                core_rst_n = 0;
                repeat (16) @(negedge core_clk_free);
                @(negedge lnk_clk);
                core_rst_n = 1;
                after_core_reset();
            end
            repeat (first) @(negedge lnk_clk);
            send_lanes({short_packet(0, DT_HSE), filler(0, DT_BLANK, 6)}, start, zeros);
            expect_link_idle(where);
            if (which == 1) begin
                wait_realigned();
                set_window(0, 0, 16, 1);
            end
            frame = new();
            frame.width = 16;
            frame.height = 1;
            frame.seed = seed;
            frame.one_burst = 1;
            frame.blank_bytes = 0;
            frame.hse = 0;
            frame.with_eotp = 0;
            send_frame(frame);
            checkpoint(where);
            check_reg(REG_ERRORS);
        endtask

        task test_lane_arming();
            int leads[$] = '{8, 10, 12};
            write_reg(REG_CTRL, 0);
            set_window(0, 0, 16, 1);
            foreach (leads[i]) begin
                staggered_burst(0, 0, leads[i], 420 + i);
            end
            for (int first = 0; first < 16; first++) begin
                staggered_burst(0, first, 1, 430 + first);
            end
            for (int first = 0; first < 24; first++) begin
                staggered_burst(1, first, 1, 450 + first);
            end
            check_counters();
        endtask

        //--------------------------------------------------------------------------------------------
        // full-rate window ends and loads

        // One burst at the full link rate. Since the link and the core take 16 bits a cycle alike, a
        // port that keeps up holds little more than the last packet once rx_active has fallen.
        task send_full_rate(bytes_t burst, string where);
            logic [31:0] value;
            int drain;
            delivery_watch = 0;
            delivery_settled = 0;
            model.burst(burst);
            driver.send(burst);
            drain = 0;
            while ((core_idle !== 1'b1 || lnk_active !== 1'b0) && drain < 4000) begin
                @(posedge core_clk_free);
                drain++;
            end
            if (drain > 40) begin
                fail($sformatf("%s: the port took %0d cycles after the burst to finish", where, drain));
            end
            driver.idle(12);
            checkpoint(where);
            read_reg(REG_ERRORS, value);
            if (value[31:24] != 0) begin
                fail($sformatf("%s: %0d FIFO overflows", where, value[31:24]));
                write_reg(REG_ERRORS, 0);
            end
            check_reg(REG_WINDOWS);
        endtask

        task test_full_rate();
            int packets[3] = '{410, 216, 75};
            int pixels[3] = '{1, 4, 16};
            driver.gap_percent = 0;
            write_reg(REG_CTRL, 32'h01);

            // a 4 x 1 window ended by every 0x3C, one full word and one window end each
            set_window(0, 0, 4, 1);
            update(200, 0, 3, 0, 0);
            checkpoint("first 4 x 1 window");
            send_full_rate(memory_write_run(model.vc, 1, 216, 4, 201), "216 window ends at the full rate");

            // an 8 x 1 window ended by every 0x3C at columns 2 to 5 or 1 to 4: two partial words
            // and one window end each, flushed while the CRC and the next header go by
            set_window(0, 0, 8, 1);
            for (int first = 2; first > 0; first--) begin
                update(230 + first, first, first + 3, 0, 0);
                checkpoint($sformatf("first 8 x 1 window at columns %0d to %0d", first, first + 3));
                send_full_rate(memory_write_run(model.vc, 1, 216, 4, 232 + first),
                               $sformatf("216 window ends of two partial words at columns %0d to %0d", first,
                                         first + 3));
            end

            // back-to-back 0x2C, each loading the window, then one pixel at (63, 15) ends it
            set_window(0, 0, 64, 16);
            for (int i = 0; i < 3; i++) begin
                send_full_rate({dcs_column(model.vc, 0, 63), dcs_page(model.vc, 0, 15),
                                memory_write_run(model.vc, 0, packets[i], pixels[i], 210 + i, 1)},
                               $sformatf("%0d loads of %0d pixels at the full rate", packets[i], pixels[i]));
                update(220 + i, 63, 63, 15, 15);
                checkpoint($sformatf("window after %0d loads", packets[i]));
            end

            // one long 0x2C through an 8 x 1 window
            set_window(0, 0, 8, 1);
            for (int first = 0; first < 3; first++) begin
                long_update_at_full_rate(first, 0);
                long_update_at_full_rate(first, 1);
            end

            six_line_windows();

            // windows of two pixels, each ending while the last one's flush still waits
            set_window(0, 0, 8, 1);
            update(238, 1, 2, 0, 0);
            checkpoint("first two-pixel window");
            driver.gap_percent = 60;
            send_burst(memory_write_run(model.vc, 0, 1, 200, 239));
            driver.idle(12);
            checkpoint("100 two-pixel windows");
            driver.gap_percent = 0;
            check_counters();
        endtask

        // One 0x2C of 1,364 pixels at the full rate through columns first to first + 3 of an 8 x 1
        // window. The position wraps after every fourth pixel, so a window ends every 6 cycles, 341
        // in all, and unless the columns start at 0 each leaves two partial words in the combiner
        // while the next window's pixels come in. Every window has pixels of its own, so that a
        // pixel merged into the wrong window shows.
        task long_update_at_full_rate(int first, bit at_once);
            pixels_t pixels;
            logic [31:0] count_before;
            logic [31:0] count_after;
            int expected;
            int errors;
            string where;
            where = $sformatf("one 0x2C through columns %0d to %0d, credits at the pair's rate", first,
                              first + 3);
            if (at_once) begin
                where = $sformatf("one 0x2C through columns %0d to %0d, credits at once", first, first + 3);
            end
            update(240 + first, first, first + 3, 0, 0);
            checkpoint($sformatf("first window of %s", where));
            for (int window = 0; window < 341; window++) begin
                pixels = {pixels, row(250 + window, first, 0, 4)};
            end
            read_reg(REG_WINDOWS, count_before);
            expected = model.windows_sent + 341;
            errors = scoreboard.errors;
            credits_at_once = at_once;
            send_full_rate(dcs_memory_write(model.vc, 0, pixels, 0), where);
            credits_at_once = 0;
            if (model.windows_sent != expected) begin
                fail($sformatf("%s: the model ended %0d windows", where, model.windows_sent - expected + 341));
            end
            read_reg(REG_WINDOWS, count_after);
            $display("%s: %0d of 341 window ends", where, 16'(count_after - count_before));

            // After a miss the port is left with a window that the model does not know, so a core
            // reset clears both before the next case.
            if (scoreboard.errors != errors) begin
                pulse_core_reset(16);
                after_core_reset();
                scoreboard.end_tolerant();
                wait_realigned();
                write_reg(REG_CTRL, 32'h01);
                set_window(0, 0, 8, 1);
            end
        endtask

        // Windows of six lines at columns 0 to 4 of an 8 x 6 window, each leaving six full and six
        // partial words: the next window's first word fills up while the flush waits for credits,
        // and the backlog must not grow with the burst.
        task six_line_windows();
            set_window(0, 0, 8, 6);
            update(236, 0, 4, 0, 5);
            checkpoint("first 8 x 6 window at columns 0 to 4");
            send_full_rate(memory_write_run(model.vc, 0, 1, 900, 237),
                           "one 0x2C of 30 windows with six full and six partial words each");
        endtask

        // the long 0x2C cases for builds at other combiner sizes
        task test_flush_entries();
            driver.gap_percent = 0;
            write_reg(REG_CTRL, 32'h01);
            set_window(0, 0, 8, 1);
            long_update_at_full_rate(1, 0);
            long_update_at_full_rate(1, 1);
            six_line_windows();
            check_counters();
        endtask

        //--------------------------------------------------------------------------------------------
        // window ends and capture at loads

        // Capture windows ended short by a load: by the next VSS, and by a 0x2C that switches to
        // command mode while the capture bit still reads 1. The window each load opens is compared.
        task capture_ended_by_loads();
            video_frame frame;
            set_window(0, 0, 8, 4);
            write_reg(REG_CTRL, 32'h02);
            frame = new();
            frame.width = 8;
            frame.height = 2;
            frame.vse = 0;
            frame.seed = 80;
            send_frame(frame);
            frame.height = 4;
            frame.vse = 1;
            frame.seed = 81;
            send_frame(frame);
            checkpoint("capture ended by the next VSS");
            check_reg(REG_CTRL);

            write_reg(REG_CTRL, 32'h02);
            frame.height = 2;
            frame.vse = 0;
            frame.seed = 82;
            send_frame(frame);
            write_reg(REG_CTRL, 32'h03);
            update(83, 0, 7, 0, 3);
            checkpoint("capture ended by a 0x2C");
            check_reg(REG_CTRL);
            check_reg(REG_STATUS);

            // Frames without HSE, VSE or blanking in one burst: the capture ends at a last pixel
            // that only the CRC separates from the next VSS.
            for (int format = 0; format < 2; format++) begin
                bytes_t burst;
                write_reg(REG_CTRL, 32'h02);
                set_window(0, 0, 8, 2);
                frame = new();
                frame.width = 8;
                frame.height = 2;
                frame.rgb101010 = format;
                frame.one_burst = 1;
                frame.blank_bytes = 0;
                frame.hse = 0;
                frame.vse = 0;
                frame.with_eotp = 0;
                burst = {};
                for (int f = 0; f < 2; f++) begin
                    bytes_t bursts[$];
                    frame.seed = 89 + 2 * format + f;
                    frame.build(bursts);
                    burst = {burst, bursts[0]};
                end
                send_burst(burst);
                checkpoint("capture ended just ahead of a VSS");
                check_reg(REG_CTRL);
            end
        endtask

        // A load with invalid registers closes a command window whose last words wait in the
        // combiner. The switch to video mode must send them ahead of the capture, and a second
        // switch with the combiner empty sends nothing of its own.
        task closed_window_at_switch();
            video_frame frame;
            write_reg(REG_CTRL, 32'h01);
            set_window(0, 0, 16, 16);
            send_burst({dcs_column(model.vc, 2, 5), dcs_page(model.vc, 0, 1),
                        dcs_memory_write(model.vc, 0, row(84, 2, 0, 4), 0)});
            write_reg(REG_WIN_W, 40);
            write_reg(REG_WIN_H, 40);
            send_burst(dcs_memory_write(model.vc, 0, row(85, 2, 0, 3), 0));
            write_reg(REG_CTRL, 32'h02);
            write_reg(REG_WIN_W, 16);
            write_reg(REG_WIN_H, 4);
            frame = new();
            frame.width = 16;
            frame.height = 4;
            frame.seed = 86;
            send_frame(frame);
            checkpoint("closed command window at a switch to video");
            check_reg(REG_CTRL);

            write_reg(REG_CTRL, 32'h01);
            write_reg(REG_WIN_W, 40);
            write_reg(REG_WIN_H, 40);
            send_burst(dcs_memory_write(model.vc, 0, row(87, 2, 0, 4), 0));
            write_reg(REG_CTRL, 32'h00);
            write_reg(REG_WIN_W, 16);
            write_reg(REG_WIN_H, 4);
            frame.seed = 88;
            send_frame(frame);
            checkpoint("empty combiner at a switch to video");
            check_counters();
        endtask

        //--------------------------------------------------------------------------------------------
        // ring read racing a core reset

        // A minimum core reset starts 0 to 79 core cycles after the last byte of a WIN_X0 read has
        // reached the node. The response carries the written value or an error.
        task read_across_core_reset();
            logic [55:0] request;
            logic [55:0] response;
            logic [31:0] written;
            longint first;
            longint cycle;
            bit found;
            for (int start = 0; start < 80; start++) begin
                written = 32'h0100 + start;
                write_reg_retry(REG_WIN_X0, written);
                request = {8'h80, 16'(REG_WIN_X0), 32'h0};
                fork
                    ring_send(request, 7, first);
                    begin
                        @(negedge ring_clk);
                        repeat (7) @(posedge ring_clk);
                        repeat (start) @(posedge core_clk_free);
                        @(negedge core_clk_free);
                        core_rst_n = 0;
                        repeat (16) @(negedge core_clk_free);
                        core_rst_n = 1;
                    end
                join
                ring_wait_packet(400, found, response, cycle);
                after_core_reset();
                if (!found) begin
                    fail($sformatf("no response to a read with a core reset %0d cycles behind it", start));
                end else if (response[55:54] !== 2'b11 || response[52:48] !== 5'd0 || response[47:32] !== 16'(REG_WIN_X0)) begin
                    fail($sformatf("response %h to a read with a core reset %0d cycles behind it", response, start));
                end else if (!response[53] && response[31:0] !== written) begin
                    fail($sformatf("read with a core reset %0d cycles behind it answered %h without error, written %h",
                                   start, response[31:0], written));
                end
            end
        endtask

        //--------------------------------------------------------------------------------------------
        // pipeline stalls

        // The bank pair withholds its credits in mid-update until the port's queue is full and the
        // pipeline stops with a backlog in the FIFO. Once the credits return, the 2 x 64 window must
        // again send a full word every 6 cycles (two rows of 6 bytes at 2 bytes per cycle). A cycle lost
        // at the restart would stay in the FIFO as 16 bits of backlog for the rest of a full-rate burst.
        task credit_stall_release();
            int first;
            set_window(0, 0, 2, 64);
            hold_length = 60;
            hold_from_word = words_sent + 8;
            word_cycles.delete();
            record_words = 1;
            update(90, 0, 1, 0, 63);
            wait_quiet();
            record_words = 0;
            hold_from_word = -1;

            first = 0;
            while (first < word_cycles.size() && word_cycles[first] <= hold_end_cycle) begin
                first++;
            end
            if (first == 0 || first + 6 > word_cycles.size() || word_cycles[first] - word_cycles[first - 1] < 20) begin
                fail("credit hold: the port did not stop for the hold");
            end else begin
                for (int i = first + 1; i < first + 6; i++) begin
                    if (word_cycles[i] - word_cycles[i - 1] > 6) begin
                        fail($sformatf("credit hold: word %0d after the hold came %0d cycles after the one before",
                                       i - first, word_cycles[i] - word_cycles[i - 1]));
                    end
                end
            end
            checkpoint("full words after a credit hold");
        endtask

        // A VSS right behind a 0x2B waits two cycles for the window products, and meanwhile the
        // corrected header two packets behind it waits at the framer output. It counts once.
        task corrected_header_in_stall();
            bytes_t burst;
            int gap_percent;
            gap_percent = driver.gap_percent;
            driver.gap_percent = 0;
            set_window(0, 0, 0, 0);
            burst = {};
            for (int i = 0; i < 16; i++) begin
                burst = {burst, dcs_page(model.vc, i, i + 3), short_packet(model.vc, DT_VSS), short_packet(model.vc, DT_HSE)};
                burst = {burst, flip_bit(short_packet(model.vc, DT_HSE), (5 * i) % 24)};
            end
            send_burst(burst);
            driver.gap_percent = gap_percent;
            checkpoint("corrected headers behind a waiting VSS");
            check_reg(REG_ERRORS);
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
            "flush_entries": steps.test_flush_entries();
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
