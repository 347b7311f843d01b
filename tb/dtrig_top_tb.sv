// Self-checking testbench of dtrig_top, all eight links and the register ring
`timescale 1ns/1fs

module dtrig_top_tb;

    import dsi_pkg::*;
    import dtrig_top_model::*;

    localparam int TOP_NODE = 8;
    localparam int RING_TIMEOUT = 1500;

    // top registers
    localparam logic [15:0] ID          = 16'h000;
    localparam logic [15:0] PORT_EN     = 16'h004;
    localparam logic [15:0] TRIG_EN     = 16'h008;
    localparam logic [15:0] TRIG_ERR_EN = 16'h00C;
    localparam logic [15:0] ARM         = 16'h010;
    localparam logic [15:0] TRIG_COUNT  = 16'h014;
    localparam logic [15:0] TOP_STATUS  = 16'h018;
    localparam logic [15:0] TRIG_HOLDOFF = 16'h01C;
    localparam logic [15:0] BANK_CTRL   = 16'h200;
    localparam logic [15:0] BANK_DATA0  = 16'h210;

    // port registers
    localparam logic [15:0] CTRL    = 16'h00;
    localparam logic [15:0] WIN_X0  = 16'h04;
    localparam logic [15:0] WIN_Y0  = 16'h08;
    localparam logic [15:0] WIN_W   = 16'h0C;
    localparam logic [15:0] WIN_H   = 16'h10;
    localparam logic [15:0] ERRORS  = 16'h14;
    localparam logic [15:0] WINDOWS = 16'h18;
    localparam logic [15:0] STATUS  = 16'h1C;

    // Holdoff cases
    localparam int LONG_HOLDOFF = 1_000_000;
    localparam int LOCK_STEP_HOLDOFF = 20_000;
    localparam int SWEEP_OLD = 50_000;
    localparam int SWEEP_NEW = 40_000;
    localparam int EDGE_COLUMNS = 272;
    localparam int EDGE_END = 255;

    // ARM across a decision: port 7's command-mode line of ARM_COLUMNS pixels, windows ending at ARM_END
    localparam int ARM_COLUMNS = 1040;
    localparam int ARM_END = 1023;

    // STATUS.triggered cases
    localparam int IDLE_CLEAR_CYCLES = 8000;

    function automatic logic [15:0] port_figure(int port, int offset);
        return 16'(16'h100 + 32 * port + offset);
    endfunction

    // Clocks and resets

    real core_period_ns = 0.8889;
    real lnk_period_ns = 1.7778;
    real ring_period_ns = 5.0;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic lnk_rst_n[8];
    bit   lnk_running[8];
    logic [47:0] tbase = '0;

    wire        lnk_clock[8];
    ppi_driver  drivers[8];
    // Kept at module level so that a forked loop sees it change.
    bit         link7_junk = 0;
    bit         lane_gaps = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever begin
            #(core_period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        #(1.3);
        forever begin
            #(ring_period_ns / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    always @(posedge core_clk) begin
        tbase <= tbase + 48'd1;
    end

    longint ring_edges = 0;

    always @(posedge ring_clk) begin
        ring_edges <= ring_edges + 1;
    end

    for (genvar p = 0; p < 8; p++) begin : g_link
        logic clk = 1'b0;
        dsi_ppi_if bus (.clk(clk));

        initial begin
            #(0.05 + 0.173 * p);
            forever begin
                #(lnk_period_ns / 2.0);
                clk = lnk_running[p] ? ~clk : 1'b0;
            end
        end

        initial begin
            drivers[p] = new(bus);
        end

        assign lnk_clock[p] = clk;
    end

    // Device under test

    logic [7:0] ring_in_data = '0;
    logic       ring_in_frame = 1'b0;
    wire  [7:0] ring_out_data;
    wire        ring_out_frame;
    wire        trig_valid;
    wire  [2:0] trig_port;
    wire  [47:0] trig_time;
    wire  [7:0] scan_out;

    // The PPI pins take the interface signals directly. A continuous assignment from a signal that a
    // class writes through a virtual interface is not re-evaluated by one of the simulators.
    dtrig_top dut (
        .ppi0_rx_data   (g_link[0].bus.rx_data),
        .ppi0_rx_valid  (g_link[0].bus.rx_valid),
        .ppi0_rx_active (g_link[0].bus.rx_active),
        .lnk_clk0       (lnk_clock[0]),
        .lnk_rst_n0     (lnk_rst_n[0]),
        .ppi1_rx_data   (g_link[1].bus.rx_data),
        .ppi1_rx_valid  (g_link[1].bus.rx_valid),
        .ppi1_rx_active (g_link[1].bus.rx_active),
        .lnk_clk1       (lnk_clock[1]),
        .lnk_rst_n1     (lnk_rst_n[1]),
        .ppi2_rx_data   (g_link[2].bus.rx_data),
        .ppi2_rx_valid  (g_link[2].bus.rx_valid),
        .ppi2_rx_active (g_link[2].bus.rx_active),
        .lnk_clk2       (lnk_clock[2]),
        .lnk_rst_n2     (lnk_rst_n[2]),
        .ppi3_rx_data   (g_link[3].bus.rx_data),
        .ppi3_rx_valid  (g_link[3].bus.rx_valid),
        .ppi3_rx_active (g_link[3].bus.rx_active),
        .lnk_clk3       (lnk_clock[3]),
        .lnk_rst_n3     (lnk_rst_n[3]),
        .ppi4_rx_data   (g_link[4].bus.rx_data),
        .ppi4_rx_valid  (g_link[4].bus.rx_valid),
        .ppi4_rx_active (g_link[4].bus.rx_active),
        .lnk_clk4       (lnk_clock[4]),
        .lnk_rst_n4     (lnk_rst_n[4]),
        .ppi5_rx_data   (g_link[5].bus.rx_data),
        .ppi5_rx_valid  (g_link[5].bus.rx_valid),
        .ppi5_rx_active (g_link[5].bus.rx_active),
        .lnk_clk5       (lnk_clock[5]),
        .lnk_rst_n5     (lnk_rst_n[5]),
        .ppi6_rx_data   (g_link[6].bus.rx_data),
        .ppi6_rx_valid  (g_link[6].bus.rx_valid),
        .ppi6_rx_active (g_link[6].bus.rx_active),
        .lnk_clk6       (lnk_clock[6]),
        .lnk_rst_n6     (lnk_rst_n[6]),
        .ppi7_rx_data   (g_link[7].bus.rx_data),
        .ppi7_rx_valid  (g_link[7].bus.rx_valid),
        .ppi7_rx_active (g_link[7].bus.rx_active),
        .lnk_clk7       (lnk_clock[7]),
        .lnk_rst_n7     (lnk_rst_n[7]),
        .tbase          (tbase),
        .trig_valid     (trig_valid),
        .trig_port      (trig_port),
        .trig_time      (trig_time),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_clk       (scan_clk),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'h00),
        .scan_out       (scan_out)
    );

    // Verdict

    string test_name = "workload";
    int    failures = 0;
    string first_failure = "";
    top_model model;

    function automatic void fail(string message);
        failures++;
        if (first_failure == "") begin
            first_failure = message;
        end
        if (failures <= 40) begin
            $display("ERROR at %0.1f ns (cycle %0d): %s", $realtime, tbase, message);
        end
    endfunction

    function automatic void check_equal(string what, longint actual, longint expected);
        if (actual != expected) begin
            fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
        end
    endfunction

    // Ring host

    typedef logic [55:0] ring_packet_t;
    typedef enum { RING_OK, RING_ERROR, RING_DROPPED } ring_status_t;

    ring_packet_t ring_responses[$];
    ring_packet_t ring_out_shift;
    int        ring_out_count = 0;
    bit        ring_watch = 0;
    bit        ring_expect = 0;
    int        ring_reset_count = 0;
    int        ring_quiet = 0;
    semaphore  ring_lock = new(1);
    longint    ring_request_time;
    longint    ring_response_time;
    longint    ring_answer_time;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_quiet = 24;
        end else if (ring_quiet > 0) begin
            ring_quiet--;
        end
        if (ring_watch) begin
            if (ring_out_frame) begin
                if (ring_out_count == 0) begin
                    ring_answer_time = tbase;
                end
                ring_out_shift = {ring_out_shift[47:0], ring_out_data};
                ring_out_count++;
            end else begin
                if (ring_out_data != 8'h00 && ring_quiet == 0) begin
                    fail($sformatf("ring_out_data 0x%0h outside a frame", ring_out_data));
                end
                if (ring_out_count == 7) begin
                    if (!ring_expect && ring_quiet == 0) begin
                        fail($sformatf("unsolicited ring packet 0x%014h", ring_out_shift));
                    end else if (ring_expect) begin
                        ring_responses.push_back(ring_out_shift);
                    end
                end else if (ring_out_count != 0 && ring_quiet == 0) begin
                    fail($sformatf("ring_out packet of %0d bytes", ring_out_count));
                end
                ring_out_count = 0;
            end
        end
    end

    // RTL assertions
    // From a random start the design's own assertions are held off until a core reset of at least
    // 16 cycles has been released, and stay on from then.
    int assert_reset_cycles = 0;

    initial begin
        $assertoff(0, dut);
        forever begin
            @(posedge core_clk);
            if (!core_rst_n) begin
                assert_reset_cycles++;
            end else if (assert_reset_cycles >= 16) begin
                break;
            end else begin
                assert_reset_cycles = 0;
            end
        end
        $asserton(0, dut);
    end

    // Trigger monitor

    typedef struct {
        int          port;
        longint      seen;
        logic [47:0] stamp;
    } trigger_t;

    trigger_t triggers[$];
    bit       trigger_watch = 0;
    int       core_reset_cycles = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_reset_cycles++;
        end else begin
            core_reset_cycles = 0;
        end
        if (trigger_watch) begin
            if (trig_valid) begin
                trigger_t t;
                t.port = trig_port;
                t.seen = tbase;
                t.stamp = trig_time;
                triggers.push_back(t);
                if (core_reset_cycles > 4) begin
                    fail("trig_valid during core reset");
                end
            end else if (trig_port != 3'd0 || trig_time != 48'd0) begin
                fail($sformatf("trig_port %0d trig_time 0x%0h without trig_valid", trig_port, trig_time));
            end
        end
    end

    // Traffic building

    typedef struct {
        int r;
        int g;
        int b;
    } delta_t;

    bytes_t  plan[8][$];
    bytes_t  current[8];
    delta_t  planted[8][int];
    longint  frame_start[8];
    longint  frame_end[8];
    int      errors_expected[8][4];

    function automatic int shift_channel(int value, int delta);
        if (value + delta > 1023 || value + delta < 0) begin
            return value - delta;
        end
        return value + delta;
    endfunction

    // Source pixel: variant 1 differs from variant 0 in every pixel (by 4 in blue)
    function automatic pixel_t frame_pixel(int port, int seed, int variant, int x, int y);
        pixel_t pixel;
        int key;
        pixel = test_pixel(seed, x, y);
        if (variant == 1) begin
            pixel ^= 30'h4;
        end
        key = y * 65536 + x;
        if (planted[port].exists(key)) begin
            pixel[29:20] = 10'(shift_channel(pixel[29:20], planted[port][key].r));
            pixel[19:10] = 10'(shift_channel(pixel[19:10], planted[port][key].g));
            pixel[9:0] = 10'(shift_channel(pixel[9:0], planted[port][key].b));
        end
        return pixel;
    endfunction

    typedef struct {
        int columns;
        int lines;
        bit deep;
        int seed;
        int variant;
        int vc;
        bit one_burst;
        bit vss;
        bit vse;
        bit eotp;
        int blank_bytes;
        int empty_line;
        int crc_line;
        int ecc1_line;
        int ecc2_line;
        int foreign_eotp_line;
        int stop_after;
    } video_t;

    // Figures

    typedef struct {
        longint      first_read;
        longint      last_read;
        int          mismatch;
        logic [31:0] result;
    } figures_t;

    int     lost_pixels = 0;
    int     max_compare_cycles = -1;
    int     max_trigger_latency = -1;
    bit     lost_counted = 0;
    bit     result_count_ok = 0;

    // what the last settle saw, -1 for no trigger
    int     settle_order[$];
    longint settle_seen[8];
    longint settle_last_read[8];
    logic [31:0] settle_result[8];

    // last read to trig_valid, from the run's first trigger
    longint trigger_delay = -1;

    // one step of the ARM sweep; times from the step's aligned start, -1 where there is none
    typedef struct {
        int          words;
        int          launch;
        logic [31:0] result;
        int          mismatch;
        longint      first_read;
        longint      last_read;
        int          triggers;
        longint      seen;
        longint      request;
        longint      answer;
    } arm_step_t;

    // Test procedures are class methods, which the simulator builds once rather than at every call.
    class bench;

        // One request and its response. A ring reset while waiting drops the request.
        task automatic ring_access(input bit read, input int node, input logic [15:0] address,
                                   input logic [31:0] write_data, output logic [31:0] read_data,
                                   output ring_status_t status);
            ring_packet_t request;
            ring_packet_t response;
            int resets;
            int waited;
            ring_lock.get();
            request = {read, 3'b000, 4'(node), address, write_data};
            resets = ring_reset_count;
            ring_responses.delete();
            ring_expect = 1;
            ring_request_time = tbase;
            for (int i = 0; i < 7; i++) begin
                @(posedge ring_clk);
                ring_in_data <= request[55 - 8 * i -: 8];
                ring_in_frame <= 1'b1;
            end
            @(posedge ring_clk);
            ring_in_data <= 8'h00;
            ring_in_frame <= 1'b0;
            waited = 0;
            while (ring_responses.size() == 0 && ring_reset_count == resets && waited < RING_TIMEOUT) begin
                @(posedge ring_clk);
                waited++;
            end
            ring_response_time = tbase;
            read_data = '0;
            if (ring_responses.size() != 0) begin
                response = ring_responses.pop_front();
                status = response[53] ? RING_ERROR : RING_OK;
                if (response[55] != read || !response[54] || response[52] || response[51:48] != 4'(node)) begin
                    fail($sformatf("ring response byte 0 is 0x%0h for a request 0x%0h", response[55:48], request[55:48]));
                end
                if (response[47:32] != address) begin
                    fail($sformatf("ring response address 0x%0h for 0x%0h", response[47:32], address));
                end
                if (status == RING_OK && !read && response[31:0] != write_data) begin
                    fail($sformatf("write response to node %0d address 0x%0h carries 0x%0h, written 0x%0h",
                                   node, address, response[31:0], write_data));
                end
                read_data = response[31:0];
            end else if (ring_reset_count != resets) begin
                status = RING_DROPPED;
            end else begin
                fail($sformatf("no ring response from node %0d address 0x%0h", node, address));
                status = RING_DROPPED;
            end
            ring_expect = 0;
            ring_lock.put();
        endtask

        // Keep the model's copy of the registers
        function automatic void model_write(int node, logic [15:0] address, logic [31:0] data);
            if (node < 8) begin
                model.ports[node].write_register(address, data);
            end else if (node == TOP_NODE) begin
                model.write_register(address, data);
                if (address == ARM) begin
                    for (int p = 0; p < 8; p++) begin
                        if (data[p]) begin
                            model.arm(p);
                        end
                    end
                end
            end
        endfunction

        task automatic reg_write(int node, logic [15:0] address, logic [31:0] data);
            logic [31:0] ignored;
            ring_status_t status;
            ring_access(1'b0, node, address, data, ignored, status);
            if (status != RING_OK) begin
                fail($sformatf("ring write to node %0d address 0x%0h answered %s", node, address, status.name()));
            end else begin
                model_write(node, address, data);
            end
        endtask

        task automatic reg_read(int node, logic [15:0] address, output logic [31:0] data);
            ring_status_t status;
            ring_access(1'b1, node, address, '0, data, status);
            if (status != RING_OK) begin
                fail($sformatf("ring read of node %0d address 0x%0h answered %s", node, address, status.name()));
            end
        endtask

        task automatic reg_expect(int node, logic [15:0] address, logic [31:0] expected, string what);
            logic [31:0] data;
            reg_read(node, address, data);
            check_equal($sformatf("%s (node %0d, 0x%0h)", what, node, address), data, expected);
        endtask

        // After a reset a node answers with error until its crossing is realigned
        task automatic reg_read_settled(int node, logic [15:0] address, output logic [31:0] data);
            ring_status_t status;
            for (int attempt = 0; attempt < 60; attempt++) begin
                ring_access(1'b1, node, address, '0, data, status);
                if (status == RING_OK) begin
                    return;
                end
                repeat (10) @(posedge ring_clk);
            end
            fail($sformatf("node %0d still answers with error after a reset", node));
        endtask

        task automatic reg_write_settled(int node, logic [15:0] address, logic [31:0] data);
            logic [31:0] ignored;
            ring_status_t status;
            for (int attempt = 0; attempt < 60; attempt++) begin
                ring_access(1'b0, node, address, data, ignored, status);
                if (status == RING_OK) begin
                    model_write(node, address, data);
                    return;
                end
                repeat (10) @(posedge ring_clk);
            end
            fail($sformatf("node %0d still refuses writes after a reset", node));
        endtask

        // Bank words over the ring
        task automatic bank_read(int port, bit reference, int address, output logic [127:0] word);
            logic [31:0] control;
            logic [31:0] data;
            reg_write(TOP_NODE, BANK_CTRL, 32'h8000_0000 | (32'(reference) << 11) | (32'(port) << 8) | 32'(address));
            control = 32'h8000_0000;
            for (int poll = 0; poll < 40 && control[31]; poll++) begin
                reg_read(TOP_NODE, BANK_CTRL, control);
            end
            if (control[31]) begin
                fail($sformatf("bank read of port %0d word %0d never done", port, address));
            end
            for (int i = 0; i < 4; i++) begin
                reg_read(TOP_NODE, 16'(BANK_DATA0 + 4 * i), data);
                word[32 * i +: 32] = data;
            end
        endtask

        task automatic bank_write(int port, bit reference, int address, logic [127:0] word);
            logic [31:0] control;
            for (int i = 0; i < 4; i++) begin
                reg_write(TOP_NODE, 16'(BANK_DATA0 + 4 * i), word[32 * i +: 32]);
            end
            reg_write(TOP_NODE, BANK_CTRL, 32'h8000_1000 | (32'(reference) << 11) | (32'(port) << 8) | 32'(address));
            control = 32'h8000_0000;
            for (int poll = 0; poll < 40 && control[31]; poll++) begin
                reg_read(TOP_NODE, BANK_CTRL, control);
            end
            if (control[31]) begin
                fail($sformatf("bank write of port %0d word %0d never done", port, address));
            end
        endtask

        function automatic int triggers_of(int port);
            int count;
            count = 0;
            foreach (triggers[i]) begin
                if (triggers[i].port == port) begin
                    count++;
                end
            end
            return count;
        endfunction

        function automatic void take_triggers(int port, ref trigger_t taken[$]);
            trigger_t kept[$];
            foreach (triggers[i]) begin
                if (triggers[i].port == port) begin
                    taken.push_back(triggers[i]);
                end else begin
                    kept.push_back(triggers[i]);
                end
            end
            triggers = kept;
        endfunction

        function automatic void plant(int port, int x, int y, int r, int g, int b);
            delta_t d;
            d.r = r;
            d.g = g;
            d.b = b;
            planted[port][y * 65536 + x] = d;
        endfunction

        function automatic void add(int port, bytes_t bytes);
            current[port] = {current[port], bytes};
        endfunction

        function automatic void close_burst(int port, bit with_eotp = 1);
            if (current[port].size() == 0) begin
                return;
            end
            if (with_eotp) begin
                add(port, eotp(0));
            end
            plan[port].push_back(current[port]);
            current[port] = {};
        endfunction

        function automatic video_t video(int columns, int lines, bit deep, int seed, int variant = 0);
            video_t v;
            v.columns = columns;
            v.lines = lines;
            v.deep = deep;
            v.seed = seed;
            v.variant = variant;
            v.vc = 0;
            v.one_burst = 1;
            v.vss = 1;
            v.vse = 1;
            v.eotp = 1;
            v.blank_bytes = 0;
            v.empty_line = -1;
            v.crc_line = -1;
            v.ecc1_line = -1;
            v.ecc2_line = -1;
            v.foreign_eotp_line = -1;
            v.stop_after = -1;
            return v;
        endfunction

        // A video frame into the port's plan, and its events into the model
        function automatic void build_video(int port, video_t v);
            bit accepted;
            port_model pm;
            int sent;
            pm = model.ports[port];
            accepted = (v.vc == pm.vc);
            sent = 0;
            if (v.vss) begin
                add(port, short_packet(v.vc, DT_VSS));
                if (accepted) begin
                    pm.video_start();
                end
            end
            for (int y = 0; y < v.lines; y++) begin
                bytes_t packet;
                pixels_t pixels;
                if (!v.one_burst) begin
                    close_burst(port, v.eotp);
                end
                packet = short_packet(v.vc, DT_HSS);
                if (y == v.ecc1_line) begin
                    packet = flip_bit(packet, 9);
                    errors_expected[port][0]++;
                end
                add(port, packet);
                if (accepted) begin
                    pm.line_start();
                end
                if (y == v.foreign_eotp_line) begin
                    add(port, eotp(v.vc ^ 1));
                end
                if (v.blank_bytes > 0) begin
                    add(port, filler(v.vc, DT_BLANK, v.blank_bytes));
                end
                if (y != v.empty_line) begin
                    for (int x = 0; x < v.columns; x++) begin
                        pixel_t pixel;
                        pixel = frame_pixel(port, v.seed, v.variant, x, y);
                        pixels.push_back(pixel);
                        if (accepted) begin
                            pm.video_pixel(as_sent(pixel, v.deep));
                        end
                    end
                    packet = pixel_packet(v.vc, pixels, v.deep);
                    if (y == v.crc_line) begin
                        packet = corrupt_crc(packet);
                        errors_expected[port][2]++;
                        if (accepted) begin
                            pm.mark_error();
                        end
                    end
                    add(port, packet);
                end
                if (y == v.stop_after) begin
                    close_burst(port, v.eotp);
                    return;
                end
                packet = short_packet(v.vc, DT_HSE);
                if (y == v.ecc2_line) begin
                    packet = flip_bit(flip_bit(packet, 1), 12);
                    errors_expected[port][1]++;
                    if (accepted) begin
                        pm.mark_error();
                    end
                end
                add(port, packet);
            end
            if (v.vse) begin
                if (!v.one_burst) begin
                    close_burst(port, v.eotp);
                end
                add(port, short_packet(v.vc, DT_VSE));
                if (accepted) begin
                    pm.video_end();
                end
            end
            close_burst(port, v.eotp);
        endfunction

        // Command mode
        function automatic void build_rectangle(int port, int first_column, int last_column, int first_page,
                                                int last_page, int vc = 0);
            add(port, dcs_column(vc, first_column, last_column));
            add(port, dcs_page(vc, first_page, last_page));
            if (vc == model.ports[port].vc) begin
                model.ports[port].set_columns(first_column, last_column);
                model.ports[port].set_pages(first_page, last_page);
            end
        endfunction

        function automatic void build_format(int port, bit deep, int vc = 0);
            add(port, dcs_format(vc, deep));
            if (vc == model.ports[port].vc) begin
                model.ports[port].format_command(deep ? FORMAT_RGB101010 : FORMAT_RGB888);
            end
        endfunction

        function automatic void build_memory_write(int port, bit continue_write, int count, int seed,
                                                   int variant = 0);
            port_model pm;
            pixels_t pixels;
            bit deep;
            pm = model.ports[port];
            deep = pm.cmd_format;
            if (!continue_write) begin
                pm.memory_write_start();
            end
            for (int i = 0; i < count; i++) begin
                pixel_t pixel;
                pixel = frame_pixel(port, seed, variant, pm.column, pm.page);
                pixels.push_back(pixel);
                pm.command_pixel(as_sent(pixel, deep));
            end
            add(port, dcs_memory_write(0, continue_write, pixels, deep));
        endfunction

        function automatic void build_filler(int port, int length);
            add(port, filler(0, DT_NULL, length));
        endfunction

        // Send every planned burst, all ports at once
        task automatic send_port(int port, int lp_cycles);
            frame_start[port] = tbase;
            while (plan[port].size() > 0) begin
                bytes_t burst;
                burst = plan[port].pop_front();
                drivers[port].send(burst);
                drivers[port].idle(lp_cycles);
            end
            frame_end[port] = tbase;
        endtask

        task automatic send_plans(logic [7:0] ports, int lp_cycles = 8);
            fork
                if (ports[0]) send_port(0, lp_cycles);
                if (ports[1]) send_port(1, lp_cycles);
                if (ports[2]) send_port(2, lp_cycles);
                if (ports[3]) send_port(3, lp_cycles);
                if (ports[4]) send_port(4, lp_cycles);
                if (ports[5]) send_port(5, lp_cycles);
                if (ports[6]) send_port(6, lp_cycles);
                if (ports[7]) send_port(7, lp_cycles);
            join
        endtask

        task automatic configure_port(int port, bit command, bit deep, int x0, int y0, int width, int height,
                                      int vc = 0);
            reg_write(port, CTRL, {27'd0, deep, 2'(vc), 1'b0, command});
            reg_write(port, WIN_X0, x0);
            reg_write(port, WIN_Y0, y0);
            reg_write(port, WIN_W, width);
            reg_write(port, WIN_H, height);
        endtask

        task automatic set_capture(int port);
            reg_write(port, CTRL, model.ports[port].read_control() | 32'h2);
        endtask

        task automatic wait_capture_done(logic [7:0] ports);
            logic [31:0] status;
            for (int p = 0; p < 8; p++) begin
                if (ports[p]) begin
                    status = 32'h2;
                    for (int poll = 0; poll < 40 && status[1]; poll++) begin
                        reg_read(p, STATUS, status);
                    end
                    if (status[1]) begin
                        fail($sformatf("capture of port %0d still pending", p));
                    end
                    check_equal($sformatf("capture left in the model of port %0d", p), model.ports[p].capture, 0);
                end
            end
        endtask

        task automatic arm_ports(logic [7:0] ports);
            logic [31:0] sweeping;
            reg_write(TOP_NODE, ARM, ports);
            sweeping = ports;
            for (int poll = 0; poll < 60 && (sweeping[7:0] & ports) != 0; poll++) begin
                reg_read(TOP_NODE, ARM, sweeping);
            end
            if ((sweeping[7:0] & ports) != 0) begin
                fail($sformatf("clear sweep of ports 0x%0h never ends", ports));
            end
        endtask

        task automatic read_figures(int port, output figures_t f);
            logic [31:0] lo;
            logic [31:0] hi;
            reg_read(TOP_NODE, port_figure(port, 4), lo);
            reg_read(TOP_NODE, port_figure(port, 8), hi);
            f.first_read = {hi[15:0], lo};
            check_equal("FIRST_READ_HI bits 31:16", hi[31:16], 0);
            reg_read(TOP_NODE, port_figure(port, 12), lo);
            reg_read(TOP_NODE, port_figure(port, 16), hi);
            f.last_read = {hi[15:0], lo};
            check_equal("LAST_READ_HI bits 31:16", hi[31:16], 0);
            reg_read(TOP_NODE, port_figure(port, 20), lo);
            f.mismatch = lo;
            reg_read(TOP_NODE, port_figure(port, 24), f.result);
        endtask

        task automatic wait_result_count(int port, int count, int polls = 40);
            logic [31:0] result;
            result = '0;
            for (int poll = 0; poll < polls; poll++) begin
                reg_read(TOP_NODE, port_figure(port, 24), result);
                if (result[31:16] == 16'(count)) begin
                    result_count_ok = 1;
                    return;
                end
                repeat (40) @(posedge ring_clk);
            end
            result_count_ok = 0;
            fail($sformatf("port %0d compared %0d windows, expected %0d (window end stranded or lost)",
                           port, result[31:16], count));
        endtask

        // An arm clears the port's figures, the count of windows compared included
        task automatic check_figures_clear(logic [7:0] ports);
            figures_t f;
            for (int p = 0; p < 8; p++) begin
                if (ports[p]) begin
                    read_figures(p, f);
                    check_equal($sformatf("FIRST_READ of port %0d after its arm", p), f.first_read, 0);
                    check_equal($sformatf("LAST_READ of port %0d after its arm", p), f.last_read, 0);
                    check_equal($sformatf("MISMATCH of port %0d after its arm", p), f.mismatch, 0);
                    check_equal($sformatf("RESULT of port %0d after its arm", p), f.result, 0);
                end
            end
        endtask

        // Wait for every window end that the model holds, then check figures and triggers.
        // overrun: ports whose last window must carry a bank overrun.
        // measure: take the figures of 1,024-pixel windows into compare_cycles.
        // The model decides the windows once their figures are in, in the order of their last reads,
        // so that the holdoff count meets the triggers in the order the engine sent them.
        task automatic settle(logic [7:0] ports, logic [7:0] overrun = 8'h00, bit measure = 0,
                              int extra_cycles = 0);
            decision_t   last[8];
            window_end_t last_marker[8];
            figures_t    figures[8];
            trigger_t    taken[8][$];
            int          expected_triggers[8];
            int          windows[8];
            int          sent[8];
            bit          last_triggers[8];
            bit          counted[8];
            bit          waiting;
            int          waited;
            settle_order.delete();
            for (int p = 0; p < 8; p++) begin
                expected_triggers[p] = 0;
                windows[p] = 0;
                sent[p] = 0;
                last_triggers[p] = 0;
                settle_seen[p] = -1;
                settle_last_read[p] = -1;
                if (ports[p]) begin
                    windows[p] = model.pending[p].size();
                    foreach (model.pending[p][i]) begin
                        decision_t d;
                        d = model.decide(p, model.pending[p][i], overrun[p] && i == windows[p] - 1);
                        expected_triggers[p] += d.trigger;
                        last_triggers[p] = d.trigger;
                        last_marker[p] = model.pending[p][i];
                    end
                end
            end

            // triggers arrive with no ring access to wake anything; a held-off one never comes
            waited = 0;
            waiting = 1;
            while (waiting && waited < 3000 + extra_cycles) begin
                @(posedge core_clk);
                waited++;
                waiting = 0;
                for (int p = 0; p < 8; p++) begin
                    if (triggers_of(p) < expected_triggers[p]) begin
                        waiting = 1;
                    end
                end
            end
            repeat (30) @(posedge core_clk);

            for (int p = 0; p < 8; p++) begin
                if (windows[p] == 0) begin
                    continue;
                end
                wait_result_count(p, model.compared[p] + windows[p]);
                counted[p] = result_count_ok;
                read_figures(p, figures[p]);
                take_triggers(p, taken[p]);
                settle_order.push_back(p);
                settle_last_read[p] = figures[p].last_read;
                settle_result[p] = figures[p].result;
                if (taken[p].size() > 0) begin
                    settle_seen[p] = taken[p][$].seen;
                    if (last_triggers[p] && trigger_delay < 0) begin
                        trigger_delay = taken[p][$].seen - figures[p].last_read;
                    end
                end
            end
            settle_order.sort() with (figures[item].last_read);

            // decisions in the engine's order
            foreach (settle_order[k]) begin
                int p;
                longint due;
                p = settle_order[k];
                if (windows[p] > 1 && model.trig_holdoff != 0) begin
                    fail($sformatf("%0d windows of port %0d in one settle under a holdoff", windows[p], p));
                end
                for (int i = 0; i < windows[p] - 1; i++) begin
                    decision_t d;
                    d = model.compare_next(p, 0);
                    sent[p] += d.trigger;
                end
                if (last_triggers[p] && settle_seen[p] >= 0) begin
                    due = settle_seen[p];
                    if (model.trig_holdoff != 0 && due - figures[p].last_read != trigger_delay) begin
                        fail($sformatf("port %0d trigger %0d cycles after its last read, %0d before",
                                       p, due - figures[p].last_read, trigger_delay));
                    end
                end else begin
                    if (trigger_delay < 0 && model.holdoff_from >= 0) begin
                        fail($sformatf("no trigger delay known to place port %0d under the holdoff", p));
                    end
                    due = figures[p].last_read + trigger_delay;
                end
                last[p] = model.compare_next(p, overrun[p], due);
                sent[p] += last[p].trigger;
            end

            for (int p = 0; p < 8; p++) begin
                figures_t f;
                if (windows[p] == 0) begin
                    continue;
                end
                f = figures[p];
                check_equal($sformatf("MISMATCH of port %0d", p), f.mismatch, last[p].mismatch);
                check_equal($sformatf("RESULT of port %0d", p), f.result, model.result_word(p, last[p]));
                if (f.last_read < f.first_read
                    || f.last_read - f.first_read + 1 < (last_marker[p].size + 3) / 4) begin
                    fail($sformatf("port %0d reads from %0d to %0d for %0d pixels", p, f.first_read,
                                   f.last_read, last_marker[p].size));
                end
                if (measure && last_marker[p].size == 1024 && overrun[p] == 0) begin
                    int cycles;
                    cycles = int'(f.last_read - f.first_read + 1);
                    if (cycles > max_compare_cycles) begin
                        max_compare_cycles = cycles;
                    end
                    if (cycles != 256) begin
                        fail($sformatf("port %0d compare took %0d cycles for 1,024 pixels", p, cycles));
                    end
                end
                if (lost_counted) begin
                    lost_pixels += int'(last_marker[p].pixels) - (counted[p] ? f.mismatch : 0);
                end
                if (taken[p].size() != sent[p]) begin
                    fail($sformatf("port %0d gave %0d triggers, expected %0d", p, taken[p].size(), sent[p]));
                end
                if (last[p].trigger && taken[p].size() > 0) begin
                    trigger_t t;
                    longint latency;
                    t = taken[p][$];
                    latency = t.seen - 1 - f.last_read;
                    if (latency > max_trigger_latency) begin
                        max_trigger_latency = int'(latency);
                    end
                    if (latency < 1 || latency > 10) begin
                        fail($sformatf("port %0d trigger %0d cycles after its last read", p, latency));
                    end
                    if (t.stamp > f.first_read || t.stamp < frame_start[p]) begin
                        fail($sformatf("port %0d trig_time %0d outside %0d to %0d", p, t.stamp,
                                       frame_start[p], f.first_read));
                    end
                end
            end
        endtask

        task automatic check_errors(int port);
            logic [31:0] errors;
            logic [31:0] expected;
            expected = {8'(errors_expected[port][3]), 8'(errors_expected[port][2]),
                        8'(errors_expected[port][1]), 8'(errors_expected[port][0])};
            reg_read(port, ERRORS, errors);
            check_equal($sformatf("ERRORS of port %0d", port), errors, expected);
        endtask

        task automatic clear_errors(int port);
            reg_write(port, ERRORS, 32'hFFFF_FFFF);
            for (int i = 0; i < 4; i++) begin
                errors_expected[port][i] = 0;
            end
        endtask

        task automatic check_quiet(int cycles, string what);
            int seen_before;
            seen_before = triggers.size();
            repeat (cycles) @(posedge core_clk);
            if (triggers.size() != seen_before) begin
                fail($sformatf("trigger of port %0d %s", triggers[$].port, what));
            end
        endtask

        // STATUS against the model, and the model against what the case sets up
        task automatic expect_status(bit ring_overrun, bit triggered, string what);
            check_equal($sformatf("STATUS.triggered in the model, %s", what), model.triggered, triggered);
            reg_expect(TOP_NODE, TOP_STATUS, model.status_word(ring_overrun), what);
        endtask

        // A request sent while an earlier one is unanswered is dropped and sets STATUS.ring_overrun
        task automatic ring_overrun();
            logic [31:0] data;
            ring_status_t status;
            fork
                ring_access(1'b1, 7, WIN_Y0, 0, data, status);
                begin
                    repeat (9) @(posedge ring_clk);
                    send_raw({8'h80 | 8'(TOP_NODE), ID, 32'h0}, 7);
                end
            join
            if (status != RING_OK) begin
                fail($sformatf("read of node 7 around an overrun answered %s", status.name()));
            end
            repeat (100) @(posedge ring_clk);
        endtask

        task automatic pulse_core_reset(int cycles);
            @(posedge core_clk);
            core_rst_n <= 1'b0;
            repeat (cycles) @(posedge core_clk);
            core_rst_n <= 1'b1;
            model.reset();
        endtask

        task automatic pulse_ring_reset(int cycles);
            @(posedge ring_clk);
            ring_rst_n <= 1'b0;
            ring_reset_count++;
            repeat (cycles) @(posedge ring_clk);
            ring_rst_n <= 1'b1;
        endtask

        task automatic pulse_link_reset(int port, int cycles);
            @(posedge lnk_clock[port]);
            lnk_rst_n[port] <= 1'b0;
            repeat (cycles) @(posedge lnk_clock[port]);
            lnk_rst_n[port] <= 1'b1;
        endtask

        task automatic power_up();
            core_rst_n = 1'b0;
            ring_rst_n = 1'b0;
            for (int p = 0; p < 8; p++) begin
                lnk_rst_n[p] = 1'b0;
            end
            fork
                repeat (24) @(posedge core_clk);
                repeat (10) @(posedge ring_clk);
            join
            for (int p = 0; p < 8; p++) begin
                if (lnk_running[p]) begin
                    lnk_rst_n[p] = 1'b1;
                end
            end
            @(posedge ring_clk);
            ring_rst_n <= 1'b1;
            @(posedge core_clk);
            core_rst_n <= 1'b1;
            repeat (8) @(posedge core_clk);
            trigger_watch = 1;
            @(posedge ring_clk);
            ring_watch = 1;
            repeat (60) @(posedge core_clk);
            begin
                logic [31:0] id;
                reg_read_settled(TOP_NODE, ID, id);
                check_equal("ID", id, 32'h4454_5247);
            end
            for (int p = 0; p < 8; p++) begin
                logic [31:0] control;
                reg_read_settled(p, CTRL, control);
                check_equal($sformatf("CTRL of port %0d after reset", p), control, 0);
            end
        endtask

        task automatic enable_all(logic [7:0] error_enable = 8'hFF);
            reg_write(TOP_NODE, PORT_EN, 32'hFF);
            reg_write(TOP_NODE, TRIG_EN, 32'hFF);
            reg_write(TOP_NODE, TRIG_ERR_EN, error_enable);
        endtask

        // Capture a reference of every listed port from its own frame plan builder
        task automatic capture_video(logic [7:0] ports, int columns, int lines, logic [7:0] deep, int seed);
            for (int p = 0; p < 8; p++) begin
                if (ports[p]) begin
                    set_capture(p);
                    build_video(p, video(columns, lines, deep[p], seed));
                end
            end
            send_plans(ports);
            wait_capture_done(ports);
        endtask

        // full-rate window ends and loads
        // One burst at the full link rate on port 0 of 216 packets 0x3C of four pixels, each at
        // columns first to first + 3 of a window width x 1, and each ending the window: one full
        // word per packet at columns 0 to 3 of a 4 x 1 window, two partial words at columns 2 to
        // 5 of an 8 x 1 window. Every window end must leave the port, with no FIFO overflow.
        // The engine decides at most one window per 10 cycles and the window ends come every 9.5,
        // so some are replaced at the pair. The pixels equal the captured reference and error
        // triggers are off, so no window may trigger.
        task automatic full_rate_window_ends(int first, int width);
            logic [31:0] result;
            logic [31:0] previous;
            configure_port(0, 1, 0, 0, 0, width, 1);
            clear_errors(0);
            arm_ports(8'h01);
            set_capture(0);
            build_rectangle(0, first, first + 3, 0, 0);
            build_memory_write(0, 0, 4, 61);
            close_burst(0);
            send_plans(8'h01);
            wait_capture_done(8'h01);
            for (int i = 0; i < 216; i++) begin
                build_memory_write(0, 1, 4, 61);
            end
            close_burst(0);
            send_plans(8'h01);
            check_equal("window ends of the full-rate burst in the model", model.pending[0].size(), 216);

            // the engine has finished once RESULT stays the same
            previous = '1;
            reg_read(TOP_NODE, port_figure(0, 24), result);
            while (result != previous) begin
                previous = result;
                repeat (200) @(posedge core_clk);
                reg_read(TOP_NODE, port_figure(0, 24), result);
            end
            $display("port 0 full-rate burst at columns %0d to %0d: %0d of 216 window ends compared, the others replaced at the pair",
                     first, first + 3, result[31:16]);
            if (result[31:16] == 0 || result[31:16] > 216 || result[RESULT_MISMATCH] || result[RESULT_TRIGGERED]) begin
                fail($sformatf("RESULT of port 0 is 0x%0h after the full-rate burst at columns %0d to %0d", result,
                               first, first + 3));
            end
            model.pending[0].delete();
            model.compared[0] = result[31:16];
            check_errors(0);
            reg_expect(0, WINDOWS, model.ports[0].window_ends, "WINDOWS");
        endtask

        // One 0x2C of 1,364 pixels at columns first to first + 3 of an 8 x 1 window. The position
        // wraps after every fourth pixel, so a window of two partial words ends every 6 cycles,
        // 341 in all.
        task automatic long_update_window_ends(int first);
            configure_port(0, 1, 0, 0, 0, 8, 1);
            clear_errors(0);
            arm_ports(8'h01);
            set_capture(0);
            build_rectangle(0, first, first + 3, 0, 0);
            build_memory_write(0, 0, 4, 62);
            close_burst(0);
            send_plans(8'h01);
            wait_capture_done(8'h01);
            build_memory_write(0, 0, 1364, 62);
            close_burst(0);
            burst_window_ends(341, $sformatf("one 0x2C through columns %0d to %0d", first, first + 3));
        endtask

        // 0x3C updates of 2 x height pixels at columns 1 and 2 of a 4 x height window. Each ends
        // the window with one partial word per row in the combiner, all flushed at its window end.
        task automatic flush_window_ends(int height, int packets);
            configure_port(0, 1, 0, 0, 0, 4, height);
            clear_errors(0);
            arm_ports(8'h01);
            set_capture(0);
            build_format(0, 0);
            build_rectangle(0, 1, 2, 0, height - 1);
            build_memory_write(0, 0, 2 * height, 63);
            close_burst(0);
            send_plans(8'h01);
            wait_capture_done(8'h01);
            for (int i = 0; i < packets; i++) begin
                build_memory_write(0, 1, 2 * height, 63);
            end
            close_burst(0);
            burst_window_ends(packets, $sformatf("%0d 0x3C of a 4 x %0d window", packets, height));
        endtask

        // Port 0's planned burst, all of whose windows equal the captured reference, with error
        // triggers off. Every window end must leave the port, with no FIFO overflow. The engine
        // decides one window per 10 cycles, so at these rates some windows are replaced at the pair
        // and are never compared, but none may mismatch or trigger.
        task automatic burst_window_ends(int count, string what);
            logic [31:0] result;
            logic [31:0] previous;
            logic [31:0] windows_before;
            logic [31:0] windows;
            trigger_t taken[$];
            int failures_before;
            failures_before = failures;
            reg_read(0, WINDOWS, windows_before);
            send_plans(8'h01);
            check_equal($sformatf("window ends of %s in the model", what), model.pending[0].size(), count);

            // the engine has finished once RESULT stays the same
            previous = '1;
            reg_read(TOP_NODE, port_figure(0, 24), result);
            while (result != previous) begin
                previous = result;
                repeat (200) @(posedge core_clk);
                reg_read(TOP_NODE, port_figure(0, 24), result);
            end
            reg_read(0, WINDOWS, windows);
            $display("port 0 %s: %0d of %0d window ends out of the port, %0d compared", what,
                     16'(windows - windows_before), count, result[31:16]);
            if (result[31:16] == 0 || result[31:16] > count || result[RESULT_MISMATCH]
                || result[RESULT_TRIGGERED]) begin
                fail($sformatf("RESULT of port 0 is 0x%0h after %s", result, what));
            end
            model.pending[0].delete();
            model.compared[0] = result[31:16];
            check_errors(0);
            check_equal("WINDOWS of port 0", windows, model.ports[0].window_ends);

            // After a miss the port holds a window that the model does not know. A 0x2C in video
            // mode drops it, and the next case arms the port again.
            if (failures != failures_before) begin
                reg_write(0, CTRL, 32'h0);
                build_memory_write(0, 0, 0, 63);
                close_burst(0);
                send_plans(8'h01);
                repeat (1500) @(posedge core_clk);
                clear_errors(0);
                reg_read(0, WINDOWS, windows);
                model.ports[0].window_ends = windows[15:0];
                take_triggers(0, taken);
                model.trigger_count += taken.size();
            end
        endtask

        // ring read racing a core reset
        // A minimum core reset starts 0 to 79 core cycles after the last byte of an ID read has
        // reached the master. The response carries ID or an error.
        task automatic read_across_core_reset();
            logic [31:0] data;
            ring_status_t status;
            for (int start = 0; start < 80; start++) begin
                reg_read_settled(TOP_NODE, ID, data);
                fork
                    ring_access(1'b1, TOP_NODE, ID, 0, data, status);
                    begin
                        @(posedge ring_clk);
                        repeat (7) @(posedge ring_clk);
                        repeat (start) @(posedge core_clk);
                        core_rst_n <= 1'b0;
                        repeat (16) @(posedge core_clk);
                        core_rst_n <= 1'b1;
                    end
                join
                model.reset();
                if (status == RING_DROPPED) begin
                    fail($sformatf("no response to an ID read with a core reset %0d cycles behind it", start));
                end else if (status == RING_OK && data != 32'h4454_5247) begin
                    fail($sformatf("ID read with a core reset %0d cycles behind it answered 0x%0h without error",
                                   start, data));
                end
            end
        endtask

        // window ends and capture at loads

        // Two frames of the video mode with sync pulses, each equal to the reference. VSE comes
        // ahead of the active lines, and the window ends at its last pixel.
        task automatic sync_pulse_frames();
            pixel_lines_t lines;
            port_model pm;
            logic [31:0] result;
            pm = model.ports[0];
            planted[0].delete();
            configure_port(0, 0, 0, 0, 4, 24, 8);
            arm_ports(8'h01);
            capture_video(8'h01, 24, 12, 8'h00, 45);
            for (int y = 4; y < 12; y++) begin
                pixels_t pixels;
                for (int x = 0; x < 24; x++) begin
                    pixels.push_back(frame_pixel(0, 45, 0, x, y));
                end
                lines.push_back(pixels);
            end
            for (int frame = 0; frame < 2; frame++) begin
                add(0, sync_pulse_frame(0, lines));
                close_burst(0);

                // one sync line, then VSE, three back porch lines, eight active lines and two
                // front porch lines
                pm.video_start();
                pm.line_start();
                pm.video_end();
                for (int y = 1; y < 14; y++) begin
                    pm.line_start();
                    if (y >= 4 && y < 12) begin
                        foreach (lines[y - 4][x]) begin
                            pm.video_pixel(as_sent(lines[y - 4][x], 0));
                        end
                    end
                end
            end
            send_plans(8'h01);
            settle(8'h01);
            reg_read(TOP_NODE, port_figure(0, 24), result);
            check_equal("RESULT of port 0 after two sync-pulse frames like the reference", result, 32'h0002_0000);
        endtask

        // A capture window that the next VSS ends short: the frame of that VSS is compared
        task automatic capture_ended_by_vss();
            video_t v;
            configure_port(0, 0, 0, 0, 0, 8, 4);
            arm_ports(8'h01);
            set_capture(0);
            v = video(8, 2, 0, 46);
            v.vse = 0;
            build_video(0, v);
            build_video(0, video(8, 4, 0, 46));
            send_plans(8'h01);
            settle(8'h01);
            reg_expect(0, CTRL, 32'h0, "CTRL of port 0 after a capture ended by VSS");
            reg_expect(0, WINDOWS, model.ports[0].window_ends, "WINDOWS");
        endtask

        // Workload: every link at full rate, capture, then two rounds of compare
        function automatic void build_workload_frame(int port, int variant);
            if (port < 4) begin
                build_video(port, video(40, 40, port % 2, 11 + port, variant));
            end else begin
                if (port == 7) begin
                    build_format(port, 1);
                end
                build_rectangle(port, 8, 39, 3, 34);
                build_memory_write(port, 0, 1024, 21 + port, variant);
                build_filler(port, 1200);
                close_burst(port);
            end
        endfunction

        task automatic test_workload();
            power_up();
            enable_all();
            for (int p = 0; p < 4; p++) begin
                configure_port(p, 0, p % 2, 4, 2, 32, 32);
            end
            for (int p = 4; p < 8; p++) begin
                configure_port(p, 1, p == 5, 8, 3, 32, 32);
            end
            arm_ports(8'hFF);
            for (int round = 0; round < 3; round++) begin
                for (int p = 0; p < 8; p++) begin
                    if (round == 0) begin
                        set_capture(p);
                    end
                    build_workload_frame(p, round == 0 ? 0 : 1);
                    for (int i = 0; i < plan[p].size(); i++) begin
                        if (plan[p][i].size() < 4096) begin
                            fail($sformatf("workload burst of port %0d is %0d bytes", p, plan[p][i].size()));
                        end
                    end
                end
                send_plans(8'hFF);
                if (round == 0) begin
                    wait_capture_done(8'hFF);
                end else begin
                    lost_counted = 1;
                    settle(8'hFF, 8'h00, 1);
                    lost_counted = 0;
                    arm_ports(8'hFF);
                    check_figures_clear(8'hFF);
                end
            end
            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
            for (int p = 0; p < 8; p++) begin
                check_errors(p);
                reg_expect(p, WINDOWS, model.ports[p].window_ends, "WINDOWS");
            end
        endtask

        // Capture, then compare against tolerance, enables and error flags
        task automatic test_compare();
            video_t v;
            logic [31:0] data;
            ring_status_t status;
            power_up();
            reg_write(TOP_NODE, PORT_EN, 32'hFF);
            reg_write(TOP_NODE, TRIG_EN, 32'h07);
            reg_write(TOP_NODE, TRIG_ERR_EN, 32'h00);
            configure_port(0, 0, 1, 2, 1, 16, 8);
            configure_port(1, 0, 0, 2, 1, 16, 8);
            configure_port(2, 1, 1, 4, 2, 16, 8);
            reg_write(TOP_NODE, port_figure(0, 0), {2'b00, 10'd3, 10'd5, 10'd7});
            reg_write(TOP_NODE, port_figure(2, 0), {2'b00, 10'd2, 10'd2, 10'd2});
            reg_expect(TOP_NODE, port_figure(0, 0), {2'b00, 10'd3, 10'd5, 10'd7}, "TOL of port 0");
            arm_ports(8'h07);

            for (int p = 0; p < 3; p++) begin
                set_capture(p);
            end
            build_video(0, video(24, 12, 1, 5));
            build_video(1, video(24, 12, 0, 6));
            build_rectangle(2, 4, 19, 2, 9);
            build_memory_write(2, 0, 128, 7);
            close_burst(2);
            send_plans(8'h07);
            wait_capture_done(8'h07);

            // planted mismatches beside deviations inside tolerance
            plant(0, 3, 2, 3, 0, 0);
            plant(0, 4, 2, 0, -5, 0);
            plant(0, 5, 3, 0, 0, 7);
            plant(0, 6, 3, 0, 0, 8);
            plant(0, 7, 4, -4, 0, 0);
            plant(0, 8, 4, 3, 5, 7);
            plant(2, 10, 5, 0, 3, 0);
            build_video(0, video(24, 12, 1, 5));
            build_video(1, video(24, 12, 0, 6));
            build_memory_write(2, 0, 128, 7);
            close_burst(2);
            send_plans(8'h07);
            settle(8'h07);

            // inside tolerance only
            planted[0].delete();
            planted[2].delete();
            plant(0, 3, 2, 3, -5, 7);
            plant(0, 17, 8, -3, 5, -7);
            plant(2, 19, 9, 2, -2, 2);
            build_video(0, video(24, 12, 1, 5));
            build_memory_write(2, 0, 128, 7);
            close_burst(2);
            send_plans(8'h05);
            settle(8'h05);

            // a mismatch with the port's trigger disabled
            reg_write(TOP_NODE, TRIG_EN, 32'h06);
            plant(0, 9, 5, 0, 0, 50);
            build_video(0, video(24, 12, 1, 5));
            send_plans(8'h01);
            settle(8'h01);
            planted[0].delete();
            reg_write(TOP_NODE, TRIG_EN, 32'h07);

            // CRC error, first without then with TRIG_ERR_EN
            v = video(24, 12, 0, 6);
            v.crc_line = 4;
            build_video(1, v);
            send_plans(8'h02);
            settle(8'h02);
            check_errors(1);
            reg_write(TOP_NODE, TRIG_ERR_EN, 32'h02);
            build_video(1, v);
            send_plans(8'h02);
            settle(8'h02);
            check_errors(1);
            clear_errors(1);
            check_errors(1);

            // corrected header, then an uncorrectable one, with one burst per line
            v = video(24, 12, 0, 6);
            v.one_burst = 0;
            v.ecc1_line = 3;
            build_video(1, v);
            send_plans(8'h02);
            settle(8'h02);
            check_errors(1);
            v.ecc1_line = -1;
            v.ecc2_line = 5;
            build_video(1, v);
            send_plans(8'h02);
            settle(8'h02);
            check_errors(1);

            // windows that take no pixels, and the virtual channel filter
            reg_write(1, WIN_W, 0);
            build_video(1, video(24, 12, 0, 6));
            send_plans(8'h02);
            reg_write(1, WIN_W, 33);
            reg_write(1, WIN_H, 32);
            build_video(1, video(40, 40, 0, 6));
            send_plans(8'h02);
            reg_write(1, WIN_W, 16);
            reg_write(1, WIN_H, 8);
            reg_write(1, CTRL, 32'h4);
            build_video(1, video(24, 12, 0, 6));
            send_plans(8'h02);
            check_quiet(800, "from a window that takes no pixels");
            check_equal("window ends in the model", model.pending[1].size(), 0);
            v = video(24, 12, 0, 6);
            v.vc = 1;
            build_video(1, v);
            send_plans(8'h02);
            settle(8'h02);

            for (int p = 0; p < 3; p++) begin
                reg_expect(p, WINDOWS, model.ports[p].window_ends, "WINDOWS");
            end
            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
            status_bits();
            holdoff_edges();
            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
            arm_decision();
        endtask

        // STATUS bits 0 and 1 together, with port 1 failing every pixel to set bit 1
        task automatic status_bits();
            video_t v;
            v = video(24, 12, 0, 6, 1);
            v.vc = 1;
            expect_status(0, 1, "STATUS after the compares");
            reg_write(TOP_NODE, TOP_STATUS, 32'h0);
            expect_status(0, 1, "STATUS after writing 0x0");
            ring_overrun();
            expect_status(1, 1, "STATUS with an overrun and a trigger");
            reg_write(TOP_NODE, TOP_STATUS, 32'h1);
            expect_status(0, 1, "STATUS after writing 0x1");
            ring_overrun();
            reg_write(TOP_NODE, TOP_STATUS, 32'h2);
            expect_status(1, 0, "STATUS after writing 0x2");
            build_video(1, v);
            send_plans(8'h02);
            settle(8'h02);
            expect_status(1, 1, "STATUS after a trigger beside an overrun");
            reg_write(TOP_NODE, TOP_STATUS, 32'h3);
            expect_status(0, 0, "STATUS after writing 0x3");
            build_video(1, v);
            send_plans(8'h02);
            settle(8'h02);
            expect_status(0, 1, "STATUS after a trigger");
        endtask

        // Two one-line video windows: A (port 3) ends at column EDGE_END and B (port 4) eight columns
        // later, so B's window end waits through A's compare and B is decided right after A.
        task automatic edge_windows(int a_words, int b_words);
            reg_write(3, WIN_X0, EDGE_END + 1 - 4 * a_words);
            reg_write(3, WIN_W, 4 * a_words);
            reg_write(4, WIN_X0, EDGE_END + 9 - 4 * b_words);
            reg_write(4, WIN_W, 4 * b_words);
        endtask

        function automatic void build_edge_frames(bit b_fails = 1);
            build_video(3, video(EDGE_COLUMNS, 1, 0, 13, 1));
            build_video(4, video(EDGE_COLUMNS, 1, 0, 14, b_fails));
        endfunction

        // one frame on A and B
        task automatic edge_round(bit write, logic [31:0] holdoff, bit b_fails = 1);
            if (write) begin
                reg_write(TOP_NODE, TRIG_HOLDOFF, holdoff);
            end
            build_edge_frames(b_fails);
            send_plans(8'h18);
            settle(8'h18);
        endtask

        // A and B in the last round
        task automatic expect_edges(string what, bit a_sent, bit a_held, bit b_sent, bit b_held);
            check_equal($sformatf("trigger of A, %s", what), settle_seen[3] >= 0, a_sent);
            check_equal($sformatf("RESULT bit 0 of A, %s", what), settle_result[3][0], a_sent);
            check_equal($sformatf("RESULT bit 6 of A, %s", what), settle_result[3][6], a_held);
            check_equal($sformatf("trigger of B, %s", what), settle_seen[4] >= 0, b_sent);
            check_equal($sformatf("RESULT bit 0 of B, %s", what), settle_result[4][0], b_sent);
            check_equal($sformatf("RESULT bit 6 of B, %s", what), settle_result[4][6], b_held);
        endtask

        task automatic holdoff_edges();
            int b_words[3] = '{1, 2, 12};
            int spacing[3];
            for (int p = 3; p < 5; p++) begin
                drivers[p].random_alignment = 0;
                drivers[p].skew = '{0, 0, 0, 0};
                drivers[p].offset = '{0, 0, 0, 0};
            end
            reg_write(TOP_NODE, TRIG_EN, 32'h18);
            configure_port(3, 0, 0, EDGE_END + 1 - 256, 0, 256, 1);
            configure_port(4, 0, 0, EDGE_END + 9 - 48, 0, 48, 1);
            arm_ports(8'h18);
            set_capture(3);
            set_capture(4);
            build_video(3, video(EDGE_COLUMNS, 1, 0, 13));
            build_video(4, video(EDGE_COLUMNS, 1, 0, 14));
            send_plans(8'h18);
            wait_capture_done(8'h18);

            // last held and first free cycles
            foreach (b_words[i]) begin
                edge_windows(32, b_words[i]);
                edge_round(1, 0);
                expect_edges("TRIG_HOLDOFF 0", 1, 0, 1, 0);
                check_equal("port decided first", settle_order[0], 3);
                spacing[i] = int'(settle_seen[4] - settle_seen[3]);
                $display("B's trigger %0d cycles after A's with %0d words", spacing[i], b_words[i]);
                if (spacing[i] < 10) begin
                    fail($sformatf("two triggers %0d cycles apart", spacing[i]));
                end
                edge_round(1, spacing[i] - 2);
                expect_edges($sformatf("TRIG_HOLDOFF %0d, the last held cycle", spacing[i] - 2), 1, 0, 0, 1);
                edge_round(1, spacing[i] - 3);
                expect_edges($sformatf("TRIG_HOLDOFF %0d, the first free cycle", spacing[i] - 3), 1, 0, 1, 0);
                if (spacing[i] - 2 != 8 && spacing[i] - 3 != 8) begin
                    edge_round(1, 8);
                    expect_edges("TRIG_HOLDOFF 8", 1, 0, spacing[i] > 10, spacing[i] <= 10);
                end
            end
            edge_windows(32, 1);
            edge_round(1, 1);
            expect_edges("TRIG_HOLDOFF 1", 1, 0, 1, 0);

            // long holdoff cut short
            edge_round(1, LONG_HOLDOFF);
            expect_edges("a long holdoff", 1, 0, 0, 1);
            edge_round(1, 0);
            expect_edges("TRIG_HOLDOFF written 0 in a long holdoff", 1, 0, 1, 0);
            edge_round(1, LONG_HOLDOFF);
            expect_edges("a long holdoff", 1, 0, 0, 1);
            edge_round(1, 20);
            expect_edges("TRIG_HOLDOFF written 20 in a long holdoff", 1, 0, 0, 1);

            // arm inside the count, with STATUS.triggered set by A, then cleared before held-off
            // decisions. Port 1 is armed so that an ARM write carries bit 1, the clearing bit of STATUS.
            edge_round(1, LONG_HOLDOFF);
            expect_status(0, 1, "STATUS after A's trigger");
            arm_ports(8'h02);
            arm_ports(8'h10);
            check_figures_clear(8'h10);
            expect_status(0, 1, "STATUS after arms");
            reg_write(TOP_NODE, TOP_STATUS, 32'h2);
            expect_status(0, 0, "STATUS cleared inside the holdoff");
            edge_round(0, 0);
            expect_edges("the round after B's arm", 0, 1, 0, 1);
            expect_status(0, 0, "STATUS after held-off decisions");
            arm_ports(8'h02);
            expect_status(0, 0, "STATUS after an arm with bit 1 clear");

            // no trigger, no bit 6
            edge_windows(32, 12);
            edge_round(0, 0, 0);
            expect_edges("B inside tolerance", 0, 1, 0, 0);
            reg_write(TOP_NODE, TRIG_EN, 32'h08);
            edge_round(0, 0);
            expect_edges("B out of TRIG_EN", 0, 1, 0, 0);
            check_equal("RESULT bit 1 of B out of TRIG_EN", settle_result[4][1], 1);
            reg_write(TOP_NODE, TRIG_EN, 32'h18);

            write_sweep(spacing[0]);
            reg_write(TOP_NODE, TRIG_HOLDOFF, 0);
            for (int p = 3; p < 5; p++) begin
                drivers[p].random_alignment = 1;
            end
        endtask

        // Frames of A and B sent from a point where every clock has the same phase, with TRIG_HOLDOFF
        // (or the register given) written launch ring cycles later; times relative to that point, -1
        // for no trigger
        task automatic sweep_step(int launch, output longint start, output longint trigger,
                                  output longint following, output longint request, output longint answer,
                                  input logic [15:0] address = TRIG_HOLDOFF, input logic [31:0] data = SWEEP_NEW);
            logic [31:0] ignored;
            ring_status_t status;
            trigger_t taken[$];
            reg_write(TOP_NODE, TRIG_HOLDOFF, SWEEP_OLD);
            build_edge_frames();
            repeat (200) @(posedge core_clk);
            do begin
                @(posedge ring_clk);
            end while (ring_edges % 5 != 0);
            start = tbase;
            fork
                send_plans(8'h18);
                begin
                    repeat (launch) @(posedge ring_clk);
                    ring_access(1'b0, TOP_NODE, address, data, ignored, status);
                    if (status != RING_OK) begin
                        fail($sformatf("write to 0x%0h in a sweep step answered %s", address, status.name()));
                    end
                    request = ring_request_time - start;
                    answer = ring_answer_time - start;
                end
            join
            repeat (400) @(posedge core_clk);
            wait_result_count(3, model.compared[3] + 1);
            wait_result_count(4, model.compared[4] + 1);
            take_triggers(3, taken);
            check_equal("triggers of A in a sweep step", taken.size(), 1);
            trigger = (taken.size() > 0) ? taken[0].seen - start : -1;
            taken.delete();
            take_triggers(4, taken);
            if (taken.size() > 1) begin
                fail($sformatf("%0d triggers of B in a sweep step", taken.size()));
            end
            following = (taken.size() > 0) ? taken[0].seen - start : -1;
        endtask

        // model with the write before A (place 0), between A and B (1) or after B (2)
        task automatic sweep_decide(int place, longint start, longint trigger, longint following,
                                    int spacing, logic [15:0] address = TRIG_HOLDOFF,
                                    logic [31:0] data = SWEEP_NEW, longint write_at = -1);
            decision_t decided[2];
            logic [31:0] result;
            if (place == 0) begin
                model.write_register(address, data, write_at);
            end
            decided[0] = model.compare_next(3, 0, start + trigger);
            if (place == 1) begin
                model.write_register(address, data, write_at);
            end
            decided[1] = model.compare_next(4, 0, start + trigger + spacing);
            if (place == 2) begin
                model.write_register(address, data, write_at);
            end
            check_equal("trigger of B in a sweep step", following >= 0, decided[1].trigger);
            for (int i = 0; i < 2; i++) begin
                reg_read(TOP_NODE, port_figure(3 + i, 24), result);
                check_equal($sformatf("RESULT of port %0d in a sweep step", 3 + i), result,
                            model.result_word(3 + i, decided[i]));
            end
        endtask

        // A ring write of TRIG_HOLDOFF across A's trigger. Its cycle cannot be seen, so the launch is
        // held and A's trigger moves a cycle a step: the first step in which B triggers puts the write
        // just before B's decision, and from there the model places it cycle by cycle.
        task automatic write_sweep(int spacing);
            localparam int CENTRE_WORDS = 40;
            longint start;
            longint trigger;
            longint following;
            longint request;
            longint answer;
            longint first_request;
            longint first_answer;
            longint write_cycle;
            int launch;
            int sent_steps;
            int held_after;
            int edge_words;
            bit found;

            // placing the launch
            edge_windows(CENTRE_WORDS, 1);
            sweep_step(0, start, trigger, following, request, answer);
            if (answer >= trigger) begin
                fail("sweep write at launch 0 is answered after A's trigger");
            end
            sweep_decide(0, start, trigger, following, spacing);
            launch = int'((trigger + spacing + 4 - 33 - request) / 5.6) + 1;

            // coarse: a ring cycle earlier a step
            found = 0;
            for (int step = 0; step < 16 && launch >= 0 && !found; step++) begin
                sweep_step(launch, start, trigger, following, request, answer);
                found = following >= 0;
                sweep_decide(found ? 1 : 2, start, trigger, following, spacing);
                if (!found) begin
                    launch--;
                end
            end
            if (!found) begin
                fail("no sweep write cleared the count between A's trigger and B's decision");
                return;
            end

            // fine: A a word longer a step
            found = 0;
            sent_steps = 0;
            held_after = 0;
            edge_words = -1;
            for (int words = CENTRE_WORDS - spacing + 1; words < CENTRE_WORDS + spacing; words++) begin
                int place;
                edge_windows(words, 1);
                sweep_step(launch, start, trigger, following, request, answer);
                if (words == CENTRE_WORDS - spacing + 1) begin
                    first_request = request;
                    first_answer = answer;
                end else if (request != first_request || answer != first_answer) begin
                    fail($sformatf("sweep write requested at %0d and answered at %0d, first at %0d and %0d",
                                   request, answer, first_request, first_answer));
                end
                if (!found && following >= 0) begin
                    found = 1;
                    write_cycle = trigger + spacing - 3;
                end
                if (found && trigger == write_cycle) begin
                    edge_words = words;
                end
                if (!found) begin
                    place = 2;
                end else if (write_cycle < trigger) begin
                    place = 0;
                end else if (write_cycle <= trigger + spacing - 3) begin
                    place = 1;
                end else begin
                    place = 2;
                end
                $display("sweep: A %0d words, trigger at %0d, B at %0d, write %0d to %0d, placed %0d",
                         words, trigger, following, request, answer, place);
                if (following >= 0) begin
                    sent_steps++;
                    check_equal("B's trigger after A's in a sweep step", following - trigger, spacing);
                end else if (found) begin
                    held_after++;
                end
                sweep_decide(place, start, trigger, following, spacing);
            end
            $display("sweep: B triggered in %0d steps", sent_steps);
            if (!found || held_after == 0) begin
                fail("the sweep did not bracket the steps in which B triggers");
            end
            reg_expect(TOP_NODE, TRIG_HOLDOFF, SWEEP_NEW, "TRIG_HOLDOFF after the sweep");
            if (edge_words < 0) begin
                fail("no sweep step put A's trigger in the cycle of the write");
                return;
            end

            // STATUS clears from the same launch, with A's trigger a cycle before, in and a cycle after
            // the write's cycle. The write goes the TRIG_HOLDOFF write's way with the same request and
            // answer times, so it is taken to land in write_cycle too. B is left out of TRIG_EN so that
            // only A's trigger can set the bit.
            reg_write(TOP_NODE, TRIG_EN, 32'h08);
            for (int offset = -1; offset <= 1; offset++) begin
                edge_windows(edge_words + offset, 1);
                sweep_step(launch, start, trigger, following, request, answer, TOP_STATUS, 32'h2);
                if (request != first_request || answer != first_answer) begin
                    fail($sformatf("STATUS write requested at %0d and answered at %0d, TRIG_HOLDOFF at %0d and %0d",
                                   request, answer, first_request, first_answer));
                end
                check_equal("A's trigger against the STATUS write", trigger - write_cycle, offset);
                $display("sweep: A's trigger at %0d, STATUS write at %0d", trigger, write_cycle);
                sweep_decide(trigger > write_cycle ? 0 : 1, start, trigger, following, spacing, TOP_STATUS,
                             32'h2, start + write_cycle);
                expect_status(0, offset >= 0,
                              $sformatf("STATUS with A's trigger %0d cycles after the clearing write", offset));
            end
            reg_write(TOP_NODE, TRIG_EN, 32'h18);
        endtask

        // Ring protocol: node numbers, missing nodes and registers, malformed packets, overrun
        task automatic send_raw(ring_packet_t packet, int length);
            for (int i = 0; i < length; i++) begin
                @(posedge ring_clk);
                ring_in_data <= packet[55 - 8 * (i % 7) -: 8];
                ring_in_frame <= 1'b1;
            end
            @(posedge ring_clk);
            ring_in_data <= 8'h00;
            ring_in_frame <= 1'b0;
        endtask

        task automatic test_ring();
            logic [31:0] data;
            ring_status_t status;
            logic [31:0] holdoff_patterns[4] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0};
            logic [31:0] window_patterns[2] = '{32'hFFFF_FFFF, 32'h0};
            logic [15:0] top_registers[8] = '{ID, PORT_EN, TRIG_EN, TRIG_ERR_EN, ARM, TRIG_COUNT, TOP_STATUS,
                                             TRIG_HOLDOFF};
            power_up();

            // every node keeps its own registers
            for (int p = 0; p < 8; p++) begin
                reg_write(p, WIN_X0, 32'h100 + 17 * p);
                reg_write(p, WIN_Y0, 32'h200 + 3 * p);
            end
            for (int p = 0; p < 8; p++) begin
                reg_expect(p, WIN_X0, 32'h100 + 17 * p, "WIN_X0");
                reg_expect(p, WIN_Y0, 32'h200 + 3 * p, "WIN_Y0");
                reg_expect(p, WIN_W, 0, "WIN_W");
            end
            reg_write(0, WIN_X0, 32'hFFFF_FFFF);
            reg_expect(0, WIN_X0, 32'h0000_FFFF, "WIN_X0 width");
            reg_write(0, CTRL, 32'hFFFF_FFFF);
            reg_expect(0, CTRL, 32'h0000_001F, "CTRL fields");
            reg_write(0, CTRL, 32'h0);
            reg_expect(0, 16'h20, 0, "missing port register");
            reg_write(0, 16'h20, 32'h1234);
            reg_expect(0, 16'h20, 0, "missing port register after a write");
            reg_write(0, WINDOWS, 32'h55);
            reg_expect(0, WINDOWS, 0, "WINDOWS after a write");

            // top registers
            reg_write(TOP_NODE, ID, 32'h0);
            reg_expect(TOP_NODE, ID, 32'h4454_5247, "ID after a write");
            reg_write(TOP_NODE, PORT_EN, 32'hFFFF_FFA5);
            reg_expect(TOP_NODE, PORT_EN, 32'hA5, "PORT_EN");
            reg_write(TOP_NODE, TRIG_ERR_EN, 32'h3C);
            reg_expect(TOP_NODE, TRIG_ERR_EN, 32'h3C, "TRIG_ERR_EN");
            for (int p = 0; p < 8; p++) begin
                reg_write(TOP_NODE, port_figure(p, 0), 32'hC000_0000 | (32'h0010_0401 * (p + 1)));
            end
            for (int p = 0; p < 8; p++) begin
                reg_expect(TOP_NODE, port_figure(p, 0), (32'h0010_0401 * (p + 1)) & 32'h3FFF_FFFF, "TOL");
                reg_expect(TOP_NODE, port_figure(p, 20), 0, "MISMATCH");
                reg_write(TOP_NODE, port_figure(p, 0), 0);
            end
            reg_expect(TOP_NODE, TRIG_HOLDOFF, 0, "TRIG_HOLDOFF after reset");
            foreach (holdoff_patterns[i]) begin
                reg_write(TOP_NODE, TRIG_HOLDOFF, holdoff_patterns[i]);
                reg_expect(TOP_NODE, TRIG_HOLDOFF, holdoff_patterns[i], "TRIG_HOLDOFF");
            end
            reg_expect(TOP_NODE, 16'h020, 0, "missing top register");
            reg_expect(TOP_NODE, 16'h300, 0, "missing top register");
            reg_write(TOP_NODE, 16'h300, 32'h77);
            reg_expect(TOP_NODE, 16'h300, 0, "missing top register after a write");
            reg_write(TOP_NODE, BANK_DATA0 + 4, 32'h1357_9BDF);
            reg_expect(TOP_NODE, BANK_DATA0 + 4, 32'h1357_9BDF, "BANK_DATA1");

            // nodes 9 to 15
            for (int node = 9; node < 16; node++) begin
                ring_access(node % 2, node, 16'h0000, 32'h1111_1111 * node, data, status);
                if (status != RING_ERROR) begin
                    fail($sformatf("node %0d answered %s", node, status.name()));
                end
            end

            // malformed packets are dropped: short, long, and a frame that never falls in time
            ring_expect = 0;
            send_raw({8'h80 | 8'd2, 16'h0004, 32'h0}, 6);
            repeat (200) @(posedge ring_clk);
            send_raw({8'h00 | 8'd2, 16'h0004, 32'h1234}, 9);
            repeat (200) @(posedge ring_clk);
            send_raw({8'h80 | 8'd8, 16'h0000, 32'h0}, 3);
            repeat (200) @(posedge ring_clk);
            reg_expect(2, WIN_X0, 32'h100 + 34, "WIN_X0 after a malformed write");
            reg_expect(TOP_NODE, TOP_STATUS, 0, "STATUS after malformed packets");

            // a second request while the first is unanswered
            fork
                ring_access(1'b1, 7, WIN_Y0, 0, data, status);
                begin
                    repeat (9) @(posedge ring_clk);
                    send_raw({8'h00 | 8'd6, WIN_Y0, 32'h999}, 7);
                end
            join
            if (status != RING_OK || data != 32'h200 + 21) begin
                fail($sformatf("read of node 7 around an overrun answered %s with 0x%0h", status.name(), data));
            end
            repeat (100) @(posedge ring_clk);
            reg_expect(6, WIN_Y0, 32'h200 + 18, "WIN_Y0 of node 6 after a dropped request");
            reg_expect(TOP_NODE, TOP_STATUS, 1, "STATUS.ring_overrun");
            reg_write(TOP_NODE, TOP_STATUS, 0);
            reg_expect(TOP_NODE, TOP_STATUS, 1, "STATUS.ring_overrun after writing 0");
            reg_write(TOP_NODE, TOP_STATUS, 1);
            reg_expect(TOP_NODE, TOP_STATUS, 0, "STATUS.ring_overrun after writing 1");

            // bank words: write and read back both banks of several ports
            for (int p = 0; p < 8; p += 3) begin
                logic [127:0] word;
                logic [127:0] back;
                word = {$urandom, $urandom, $urandom, $urandom};
                bank_write(p, p % 2, 17 * p, word);
                bank_read(p, p % 2, 17 * p, back);
                check_equal($sformatf("bank word of port %0d low half", p), back[63:0], word[63:0]);
                check_equal($sformatf("bank word of port %0d high half", p), back[127:64], word[127:64]);
            end
            reg_write(TOP_NODE, BANK_CTRL, 32'h0000_0105);
            reg_expect(TOP_NODE, BANK_CTRL, 32'h0000_0105, "BANK_CTRL without go");

            // A read request with every data bit set changes nothing. A read of ARM starts no clear
            // sweep, so a shadow word written before it is still there.
            bank_write(5, 0, 33, {4{32'h4123_4567}});
            foreach (top_registers[i]) begin
                logic [31:0] value;
                reg_read(TOP_NODE, top_registers[i], value);
                ring_access(1'b1, TOP_NODE, top_registers[i], 32'hFFFF_FFFF, data, status);
                check_equal($sformatf("status of a read of 0x%0h with data", top_registers[i]), status, RING_OK);
                check_equal($sformatf("read of 0x%0h with data", top_registers[i]), data, value);
                reg_expect(TOP_NODE, top_registers[i], value, "register after a read with data");
            end
            begin
                logic [127:0] word;
                bank_read(5, 0, 33, word);
                check_equal("shadow word 33 of port 5 after reads with data, low half", word[63:0],
                            {2{32'h4123_4567}});
                check_equal("shadow word 33 of port 5 after reads with data, high half", word[127:64],
                            {2{32'h4123_4567}});
            end

            // every bit of the window registers of every port, set and then clear
            foreach (window_patterns[i]) begin
                for (int p = 0; p < 8; p++) begin
                    for (int r = 0; r < 4; r++) begin
                        reg_write(p, 16'(WIN_X0 + 4 * r), window_patterns[i]);
                    end
                end
                for (int p = 0; p < 8; p++) begin
                    reg_expect(p, WIN_X0, window_patterns[i] & 32'hFFFF, "WIN_X0");
                    reg_expect(p, WIN_Y0, window_patterns[i] & 32'hFFFF, "WIN_Y0");
                    reg_expect(p, WIN_W, window_patterns[i] & 32'h7FF, "WIN_W");
                    reg_expect(p, WIN_H, window_patterns[i] & 32'h7FF, "WIN_H");
                end
            end
        endtask

        // Eight window ends at once: round-robin order, none lost, each node its own window
        task automatic expect_order(int first, int count);
            int waited;
            waited = 0;
            while (triggers.size() < count && waited < 6000) begin
                @(posedge core_clk);
                waited++;
            end
            if (triggers.size() < count) begin
                fail($sformatf("%0d of %0d triggers seen", triggers.size(), count));
                return;
            end
            if (first < 0) begin
                first = triggers[0].port;
            end
            for (int i = 0; i < count; i++) begin
                if (triggers[i].port != (first + i) % 8) begin
                    fail($sformatf("trigger %0d is of port %0d, round-robin order gives %0d", i,
                                   triggers[i].port, (first + i) % 8));
                end
            end
        endtask

        task automatic test_markers();
            power_up();
            enable_all(8'h00);
            for (int p = 0; p < 8; p++) begin
                if (p == 5) begin
                    configure_port(p, 0, 0, 0, 0, 32, 32);
                end else begin
                    configure_port(p, 0, 0, 2 + p, 30, 16, 4);
                end
            end
            arm_ports(8'hFF);
            capture_video(8'hFF, 40, 36, 8'h00, 31);

            // port 5 ends a long window first, the others end theirs while it is compared
            for (int p = 0; p < 8; p++) begin
                if (p != 5) begin
                    for (int i = 0; i <= p; i++) begin
                        plant(p, 2 + p + i, 31, 0, 0, 16);
                    end
                end
            end
            plant(5, 10, 10, 16, 0, 0);
            for (int p = 0; p < 8; p++) begin
                build_video(p, video(40, 36, 0, 31));
            end
            send_plans(8'hFF);
            expect_order(5, 8);
            settle(8'hFF);

            // all eight at once, twice
            configure_port(5, 0, 0, 7, 30, 16, 4);
            capture_video(8'h20, 40, 36, 8'h00, 31);
            planted[5].delete();
            for (int i = 0; i < 6; i++) begin
                plant(5, 7 + i, 32, 0, 16, 0);
            end
            for (int round = 0; round < 2; round++) begin
                for (int p = 0; p < 8; p++) begin
                    build_video(p, video(40, 36, 0, 31));
                end
                send_plans(8'hFF);
                expect_order(-1, 8);
                settle(8'hFF);
            end
            lock_step();
            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
        endtask

        function automatic int settle_triggers();
            int count;
            count = 0;
            foreach (settle_seen[p]) begin
                count += (settle_seen[p] >= 0);
            end
            return count;
        endfunction

        // failing frame on every port
        task automatic lock_step_frame(longint start_at);
            for (int p = 0; p < 8; p++) begin
                build_video(p, video(40, 36, 0, 31, 1));
            end
            if (start_at >= 0) begin
                if (tbase > start_at) begin
                    fail("lock-step frame cannot start in time");
                end
                while (tbase < start_at) begin
                    @(posedge core_clk);
                end
            end
            send_plans(8'hFF);
            settle(8'hFF);
            check_equal("ports decided in a lock-step frame", settle_order.size(), 8);
            for (int i = 1; i < settle_order.size(); i++) begin
                check_equal($sformatf("port decided %0d after port %0d", i, settle_order[0]), settle_order[i],
                            (settle_order[0] + i) % 8);
            end
        endtask

        // Eight ports failing in lock step
        task automatic lock_step();
            longint last_trigger;
            longint held_span;
            longint lead;
            longint start_at;
            int sent;
            reg_write(TOP_NODE, TRIG_HOLDOFF, LOCK_STEP_HOLDOFF);
            start_at = -1;
            for (int frame = 0; frame < 2; frame++) begin
                int unsigned count_before;
                int first;
                count_before = model.trigger_count;
                lock_step_frame(start_at);
                first = settle_order[0];
                foreach (settle_order[i]) begin
                    int p;
                    p = settle_order[i];
                    check_equal($sformatf("trigger of lock-step port %0d", p), settle_seen[p] >= 0, i == 0);
                    check_equal($sformatf("RESULT bit 0 of lock-step port %0d", p), settle_result[p][0],
                                i == 0);
                    check_equal($sformatf("RESULT bit 6 of lock-step port %0d", p), settle_result[p][6],
                                i != 0);
                end
                reg_expect(TOP_NODE, TRIG_COUNT, count_before + 1, "TRIG_COUNT after a lock-step frame");

                // The second frame is due just after the first trigger's holdoff, before the end of
                // one that the held decisions would have loaded; the third across the second's end.
                if (frame == 1 && settle_seen[first] - last_trigger > LOCK_STEP_HOLDOFF + 2 + held_span) begin
                    fail($sformatf("second lock-step trigger %0d cycles after the first, too late to tell",
                                   settle_seen[first] - last_trigger));
                end
                last_trigger = settle_seen[first];
                held_span = settle_last_read[settle_order[7]] - settle_last_read[first];
                lead = last_trigger - frame_start[first];
                start_at = last_trigger + LOCK_STEP_HOLDOFF + 2 - lead
                           + (frame == 0 ? held_span / 2 + 1 : -held_span / 2);
            end

            // frame across the count's end
            lock_step_frame(start_at);
            sent = -1;
            foreach (settle_order[i]) begin
                if (settle_seen[settle_order[i]] >= 0) begin
                    sent = i;
                    break;
                end
            end
            check_equal("triggers of a lock-step frame across the end of the count", settle_triggers(), 1);
            if (sent < 1) begin
                fail("lock-step frame did not meet the end of the count");
            end else begin
                $display("lock-step frame across the end of the count: %0d held, then port %0d, %0d cycles on",
                         sent, settle_order[sent], settle_seen[settle_order[sent]] - last_trigger);
                foreach (settle_order[i]) begin
                    int p;
                    p = settle_order[i];
                    check_equal($sformatf("RESULT bit 0 of lock-step port %0d", p), settle_result[p][0],
                                i == sent);
                    check_equal($sformatf("RESULT bit 6 of lock-step port %0d", p), settle_result[p][6],
                                i != sent);
                end
            end

            // write of 0 inside the count
            reg_write(TOP_NODE, TRIG_HOLDOFF, 0);
            lock_step_frame(-1);
            check_equal("triggers of a lock-step frame after TRIG_HOLDOFF is written 0",
                        settle_triggers(), 8);
        endtask

        // Requests that meet on one bank
        task automatic arm_raw(logic [7:0] ports, output longint requested, output longint answered);
            logic [31:0] ignored;
            ring_status_t status;
            ring_access(1'b0, TOP_NODE, ARM, ports, ignored, status);
            requested = ring_request_time;
            answered = ring_response_time;
            if (status != RING_OK) begin
                fail($sformatf("ARM write answered %s", status.name()));
            end
        endtask

        task automatic wait_sweep(logic [7:0] ports);
            logic [31:0] sweeping;
            sweeping = ports;
            for (int poll = 0; poll < 60 && (sweeping[7:0] & ports) != 0; poll++) begin
                reg_read(TOP_NODE, ARM, sweeping);
            end
            if ((sweeping[7:0] & ports) != 0) begin
                fail($sformatf("clear sweep of ports 0x%0h never ends", ports));
            end
        endtask

        task automatic test_collide();
            logic [127:0] word;
            logic [31:0] data;
            longint requested;
            longint answered;
            figures_t f;
            trigger_t taken[$];
            video_t v;
            power_up();
            enable_all(8'hFF);
            configure_port(0, 0, 0, 0, 0, 32, 32);
            for (int p = 1; p < 4; p++) begin
                configure_port(p, 0, 0, 0, 8, 64, 16);
            end
            arm_ports(8'h0F);
            set_capture(0);
            build_video(0, video(32, 34, 0, 71));
            for (int p = 1; p < 4; p++) begin
                set_capture(p);
                build_video(p, video(64, 24, 0, 72));
            end
            send_plans(8'h0F);
            wait_capture_done(8'h0F);

            // port writes against ring reads and writes of the same pair
            build_video(0, video(32, 34, 0, 71));
            fork
                send_plans(8'h01);
                begin
                    int addresses[5] = '{0, 60, 128, 200, 255};
                    repeat (400) @(posedge core_clk);
                    foreach (addresses[i]) begin
                        bank_read(0, 0, addresses[i], word);
                        if (word != 0 && word != model.bank[0][0][addresses[i]]) begin
                            fail($sformatf("shadow word %0d of port 0 read 0x%032h during its writes", addresses[i], word));
                        end
                    end
                    bank_write(0, 1, 100, model.bank[0][1][100]);
                    bank_read(0, 1, 100, word);
                    check_equal("reference word 100 of port 0", word[63:0], model.bank[0][1][100][63:0]);
                end
            join
            settle(8'h01);
            bank_read(0, 0, 255, word);
            check_equal("shadow word 255 of port 0", word[127:64], model.bank[0][0][255][127:64]);

            // arm while the link runs ahead of the window
            model.arm(1);
            build_video(1, video(64, 24, 0, 72, 1));
            fork
                send_plans(8'h02);
                begin
                    repeat (20) @(posedge core_clk);
                    arm_raw(8'h02, requested, answered);
                    wait_sweep(8'h02);
                end
            join
            settle(8'h02);

            // arm while the window is written: a cleared pixel must be flagged
            build_video(2, video(64, 24, 0, 72, 1));
            fork
                send_plans(8'h04);
                begin
                    repeat (1400) @(posedge core_clk);
                    arm_raw(8'h04, requested, answered);
                end
            join
            repeat (3000) @(posedge core_clk);
            model.pending[2].delete();
            model.compared[2] = 1;
            model.trigger_count++;
            wait_result_count(2, 1);
            read_figures(2, f);
            take_triggers(2, taken);
            check_equal("triggers of port 2 after an arm inside its window", taken.size(), 1);
            begin
                int after;
                after = 0;
                for (int y = 8; y < 24; y++) begin
                    if (frame_start[2] + longint'(y) * 102 > answered) begin
                        after += 64;
                    end
                end
                $display("port 2 arm inside the window: %0d pixels found, %0d sent after the arm, RESULT 0x%0h",
                         f.mismatch, after, f.result);
                if (!f.result[RESULT_OVERRUN] && f.mismatch < after) begin
                    fail($sformatf("port 2 lost %0d pixels after an arm without a bank overrun", after - f.mismatch));
                end
            end
            arm_ports(8'h04);

            // a port write to a word of a pending compare
            for (int p = 1; p < 4; p++) begin
                build_video(p, video(64, 24, 0, 72));
            end
            reg_write(0, WIN_H, 1);
            send_plans(8'h0E);
            build_video(0, video(32, 1, 0, 71));
            v = video(16, 1, 0, 71, 1);
            v.stop_after = 0;
            v.vse = 0;
            build_video(0, v);
            send_plans(8'h01, 2);
            settle(8'h0F, 8'h01);
            // a 0x2C in video mode ends the short window and opens none
            build_memory_write(0, 0, 0, 71);
            close_burst(0);
            send_plans(8'h01);
            settle(8'h01);

            // a second window end replaces a pending one
            for (int p = 1; p < 4; p++) begin
                build_video(p, video(64, 24, 0, 72));
            end
            send_plans(8'h0E);
            build_video(0, video(32, 1, 0, 71));
            build_video(0, video(32, 1, 0, 71));
            send_plans(8'h01, 2);
            void'(model.pending[0].pop_front());
            settle(8'h0F, 8'h01);

            // arm of a port whose compare waits or runs
            build_video(2, video(64, 24, 0, 72, 1));
            build_video(3, video(64, 24, 0, 72, 1));
            send_plans(8'h0C);
            begin
                int waited;
                int first;
                int other;
                longint other_seen;
                waited = 0;
                while (triggers.size() == 0 && waited < 4000) begin
                    @(posedge core_clk);
                    waited++;
                end
                if (triggers.size() == 0) begin
                    fail("no trigger from ports 2 and 3");
                end else begin
                    first = triggers[0].port;
                    other = (first == 2) ? 3 : 2;
                    arm_raw(8'(1 << other), requested, answered);
                    void'(model.compare_next(first, 0));
                    model.pending[other].delete();
                    model.compared[other] = 1;
                    model.trigger_count++;
                    repeat (1500) @(posedge core_clk);
                    wait_result_count(other, 1);
                    read_figures(other, f);
                    taken.delete();
                    take_triggers(other, taken);
                    if (taken.size() != 1) begin
                        fail($sformatf("port %0d gave %0d triggers around its arm", other, taken.size()));
                    end else begin
                        other_seen = taken[0].seen;
                        $display("arm of port %0d from cycle %0d to %0d, its trigger at %0d, RESULT 0x%0h",
                                 other, requested, answered, other_seen, f.result);
                        if (other_seen - 11 <= answered) begin
                            fail("the arm did not land before the compare ended");
                        end else if (!f.result[RESULT_OVERRUN]) begin
                            fail($sformatf("compare of port %0d across its arm has no bank overrun", other));
                        end
                    end
                    taken.delete();
                    take_triggers(first, taken);
                    check_equal("triggers of the first port", taken.size(), 1);
                end
            end
            wait_sweep(8'h0C);
            arm_ports(8'h0C);

            // a ring write inside a clear sweep, then a restarted sweep
            for (int i = 0; i < 4; i++) begin
                reg_write(TOP_NODE, 16'(BANK_DATA0 + 4 * i), 32'h4000_0000 | (32'h111 * (i + 1)));
            end
            arm_raw(8'h08, requested, answered);
            reg_write(TOP_NODE, BANK_CTRL, 32'h8000_1000 | (32'd3 << 8) | 32'd200);
            wait_sweep(8'h08);
            bank_read(3, 0, 200, word);
            if (word != 0 && word != {32'h4000_0444, 32'h4000_0333, 32'h4000_0222, 32'h4000_0111}) begin
                fail($sformatf("shadow word 200 of port 3 is 0x%032h after a ring write inside a sweep", word));
            end
            arm_raw(8'h08, requested, answered);
            arm_raw(8'h08, requested, answered);
            wait_sweep(8'h08);
            for (int a = 0; a < 256; a++) begin
                model.bank[3][0][a] = '0;
            end
            for (int a = 0; a < 256; a += 85) begin
                bank_read(3, 0, a, word);
                check_equal($sformatf("shadow word %0d of port 3 after a sweep", a), word[63:0], 0);
                check_equal($sformatf("shadow word %0d of port 3 after a sweep", a), word[127:64], 0);
            end

            // ring accesses that arrive after an arm wait for the sweep, on every pair
            for (int p = 0; p < 8; p++) begin
                logic [127:0] early;
                logic [127:0] late;
                logic [31:0] control;
                early = {4{32'h4000_0000 | 32'(p * 16'h0101 + 1)}};
                late = {4{32'h4000_0000 | 32'(p * 16'h1010 + 2)}};
                bank_write(p, 0, 255, early);
                bank_write(p, 0, 254, early);
                for (int i = 0; i < 4; i++) begin
                    reg_write(TOP_NODE, 16'(BANK_DATA0 + 4 * i), late[32 * i +: 32]);
                end
                arm_raw(8'(1 << p), requested, answered);
                model.arm(p);
                reg_write(TOP_NODE, BANK_CTRL, 32'h8000_1000 | (32'(p) << 8) | 32'd255);
                control = 32'h8000_0000;
                for (int poll = 0; poll < 40 && control[31]; poll++) begin
                    reg_read(TOP_NODE, BANK_CTRL, control);
                end
                if (control[31]) begin
                    fail($sformatf("ring write to shadow word 255 of port %0d during a sweep never done", p));
                end
                bank_read(p, 0, 254, word);
                check_equal($sformatf("shadow word 254 of port %0d read during its sweep", p), word[63:0], 0);
                check_equal($sformatf("shadow word 254 of port %0d read during its sweep", p), word[127:64], 0);
                wait_sweep(8'(1 << p));
                bank_read(p, 0, 255, word);
                check_equal($sformatf("shadow word 255 of port %0d written during its sweep", p), word[63:0],
                            late[63:0]);
                check_equal($sformatf("shadow word 255 of port %0d written during its sweep", p), word[127:64],
                            late[127:64]);
                model.bank[p][0][255] = late;
            end
            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
        endtask

        // Window ends: short video windows, command-mode rectangles, format and channel
        task automatic test_windows();
            video_t v;
            power_up();
            enable_all(8'h00);
            configure_port(0, 0, 0, 2, 2, 16, 8);
            configure_port(1, 1, 1, 4, 4, 16, 8);
            configure_port(2, 1, 0, 0, 0, 8, 2);
            configure_port(3, 0, 0, 1, 1, 8, 4, 2);
            arm_ports(8'h0F);
            for (int p = 0; p < 4; p++) begin
                set_capture(p);
            end
            build_video(0, video(24, 12, 0, 41));
            build_rectangle(1, 4, 19, 4, 11);
            build_memory_write(1, 0, 128, 42);
            close_burst(1);
            build_format(2, 1);
            build_rectangle(2, 0, 7, 0, 1);
            build_memory_write(2, 0, 16, 43);
            close_burst(2);
            v = video(12, 6, 0, 44);
            v.vc = 2;
            build_video(3, v);
            send_plans(8'h0F);
            wait_capture_done(8'h0F);
            reg_expect(2, CTRL, 32'h11, "CTRL of port 2 after a decoded 0x3A");

            // a line without pixels inside the window
            v = video(24, 12, 0, 41);
            v.empty_line = 5;
            build_video(0, v);
            send_plans(8'h01);
            settle(8'h01);

            // the frame ends before the window: the window stays open through VSE, and the next
            // frame's VSS ends it short
            build_video(0, video(24, 6, 0, 41));
            build_video(0, video(24, 12, 0, 41));
            send_plans(8'h01);
            settle(8'h01);

            // no VSE: the next VSS ends the window, and the next frame is whole
            v = video(24, 6, 0, 41);
            v.vse = 0;
            build_video(0, v);
            build_video(0, video(24, 12, 0, 41));
            send_plans(8'h01);
            settle(8'h01);

            // one 0x2C and two 0x3C over the rectangle: exactly one compare
            plant(1, 10, 8, 0, 9, 0);
            build_memory_write(1, 0, 40, 42);
            close_burst(1);
            build_memory_write(1, 1, 50, 42);
            close_burst(1);
            build_memory_write(1, 1, 38, 42);
            close_burst(1);
            send_plans(8'h02);
            check_equal("window ends of the split update", model.pending[1].size(), 1);
            settle(8'h02);

            // a rectangle beside the window ends nothing
            build_rectangle(1, 30, 37, 20, 23);
            build_memory_write(1, 0, 32, 42);
            close_burst(1);
            send_plans(8'h02);
            check_quiet(600, "from a rectangle beside the window");
            check_equal("window ends beside the window", model.pending[1].size(), 0);

            // a rectangle around the window, then a continuation past its end
            build_rectangle(1, 0, 23, 0, 15);
            build_memory_write(1, 0, 200, 42);
            build_memory_write(1, 1, 184, 42);
            build_memory_write(1, 1, 20, 42);
            close_burst(1);
            send_plans(8'h02);
            check_equal("window ends of the wide rectangle", model.pending[1].size(), 1);
            settle(8'h02);
            planted[1].delete();

            // RGB888 loaded by a decoded 0x3A, and the rectangle touching the window once
            build_format(2, 0);
            build_memory_write(2, 0, 16, 43);
            close_burst(2);
            send_plans(8'h04);
            settle(8'h04);
            reg_expect(2, CTRL, 32'h01, "CTRL of port 2 after a decoded 0x3A");
            reg_write(2, CTRL, 32'h11);
            build_memory_write(2, 0, 16, 43);
            close_burst(2);
            send_plans(8'h04);
            settle(8'h04);

            // the virtual channel filter
            build_video(3, video(12, 6, 0, 44));
            send_plans(8'h08);
            check_quiet(400, "from another virtual channel");
            check_equal("window ends from another channel", model.pending[3].size(), 0);
            v = video(12, 6, 0, 44);
            v.vc = 2;
            build_video(3, v);
            send_plans(8'h08);
            settle(8'h08);

            for (int p = 0; p < 4; p++) begin
                reg_expect(p, WINDOWS, model.ports[p].window_ends, "WINDOWS");
            end
            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
            partial_words();
            full_rate_window_ends(0, 4);
            full_rate_window_ends(2, 8);
            long_update_window_ends(2);
            flush_window_ends(6, 96);
            flush_window_ends(8, 75);
            flush_window_ends(4, 133);
            sync_pulse_frames();
            capture_ended_by_vss();
        endtask

        // Every port: partial words, credit stalls, page wrap, corrected headers and a foreign EoTp
        task automatic partial_words();
            video_t v;
            logic [7:0] format_parameters[2] = '{8'h0E, 8'h66};
            logic [15:0] format_tails[2] = '{16'h0000, 16'h0108};
            for (int p = 0; p < 8; p++) begin
                configure_port(p, 1, 0, 0, 0, 4, 256);
                clear_errors(p);
            end
            arm_ports(8'hFF);
            for (int p = 0; p < 8; p++) begin
                set_capture(p);
                build_rectangle(p, 0, 3, 0, 255);
                build_memory_write(p, 0, 1024, 90 + p);
                close_burst(p);
            end
            send_plans(8'hFF);
            wait_capture_done(8'hFF);

            // One column: every pixel starts a word of its own, so the combiner evicts single slots
            // and the read-modify-writes outrun the bank pair's queue.
            for (int p = 0; p < 8; p++) begin
                plant(p, 2 * (p % 2), 7 + 13 * p, 0, 0, 9);
                build_rectangle(p, 2 * (p % 2), 2 * (p % 2), 0, 255);
                build_memory_write(p, 0, 256, 90 + p);
                close_burst(p);
            end
            send_plans(8'hFF);
            settle(8'hFF);

            // The same column again with every pixel unlike the reference. The pipeline stalls
            // here with pixels inside it, and a pixel lost in a stall keeps the first pass's
            // value, so it would be missing from MISMATCH.
            for (int p = 0; p < 8; p++) begin
                planted[p].delete();
                build_rectangle(p, 2 * (p % 2), 2 * (p % 2), 0, 255);
                build_memory_write(p, 0, 256, 90 + p, 1);
                close_burst(p);
            end
            send_plans(8'hFF);
            settle(8'hFF);

            // two middle slots that merge in the combiner
            for (int p = 0; p < 8; p++) begin
                planted[p].delete();
                build_rectangle(p, 1, 2, 0, 255);
                build_memory_write(p, 0, 512, 90 + p, p % 2);
                close_burst(p);
            end
            send_plans(8'hFF);
            settle(8'hFF);

            // After (EC, EP) the position returns to (SC, SP), so a 0x3C goes on from the first page.
            for (int p = 0; p < 8; p++) begin
                build_rectangle(p, 0, 3, 10 + p, 13 + p);
                build_memory_write(p, 0, 16, 90 + p);
                close_burst(p);
            end
            send_plans(8'hFF);
            settle(8'hFF);
            for (int p = 0; p < 8; p++) begin
                build_memory_write(p, 1, 8, 90 + p, 1);
                build_memory_write(p, 1, 8, 90 + p);
                close_burst(p);
            end
            send_plans(8'hFF);
            settle(8'hFF);

            // 0x3A in DCS long writes with two more payload bytes, behind a null packet of odd
            // length. Only the parameter byte sets the format. The last byte and the low CRC byte
            // differ from it in bit 3.
            for (int i = 0; i < 2; i++) begin
                for (int p = 0; p < 8; p++) begin
                    build_filler(p, 1);
                    add(p, long_packet(0, DT_DCS_LONG, {DCS_PIXEL_FORMAT, format_parameters[i],
                                                       format_tails[i][15:8], format_tails[i][7:0]}));
                    model.ports[p].format_command(format_parameters[i]);
                    close_burst(p);
                end
                send_plans(8'hFF);
                for (int p = 0; p < 8; p++) begin
                    reg_expect(p, CTRL, model.ports[p].read_control(), "CTRL after a long 0x3A");
                end
            end

            // Thirty-two lines of the window again, two pixels a packet. The packets have an odd
            // length and the links have long rx_valid gaps, so the framer often takes a single
            // payload byte, at any byte of a pixel. The first line is 201 (octal 311), so that each
            // three-bit slice of the row multiplier has a non-zero operand.
            for (int p = 0; p < 8; p++) begin
                build_rectangle(p, 0, 3, 201, 232);
                build_memory_write(p, 0, 2, 90 + p);
                for (int i = 1; i < 64; i++) begin
                    build_memory_write(p, 1, 2, 90 + p);
                end
                close_burst(p);
                drivers[p].gap_percent = 60;
            end
            send_plans(8'hFF);
            settle(8'hFF);
            for (int p = 0; p < 8; p++) begin
                drivers[p].gap_percent = 0;
            end

            // Slots 2 and 3 of a word, then slot 0 from a one-pixel rectangle that ends the window.
            // The word waits in the combiner with three slots written.
            arm_ports(8'hFF);
            for (int p = 0; p < 8; p++) begin
                build_rectangle(p, 2, 3, 5, 6);
                build_memory_write(p, 0, 2, 90 + p, 1);
                build_rectangle(p, 0, 0, 5, 5);
                build_memory_write(p, 0, 1, 90 + p, 1);
                close_burst(p);
            end
            send_plans(8'hFF);
            settle(8'hFF);

            // video with a corrected header and an EoTp of another channel inside the burst
            for (int p = 0; p < 8; p++) begin
                configure_port(p, 0, 0, 0, 1, 16, 4);
            end
            arm_ports(8'hFF);
            capture_video(8'hFF, 16, 6, 8'h00, 97);
            for (int p = 0; p < 8; p++) begin
                v = video(16, 6, 0, 97, p % 2);
                v.ecc1_line = 1 + p % 3;
                v.foreign_eotp_line = 2;
                build_video(p, v);
            end
            send_plans(8'hFF);
            settle(8'hFF);

            // Frames two columns narrower than the window, into a cleared shadow bank. Each line
            // leaves its last word partial in the combiner while the next line's first word fills.
            // The frames are RGB101010, and two words of each shadow bank are read back. A 0x2C
            // after each frame ends its window short and opens none.
            arm_ports(8'hFF);
            for (int p = 0; p < 8; p++) begin
                build_video(p, video(14, 6, 1, 97, 1));
                build_memory_write(p, 0, 0, 97);
                close_burst(p);
            end
            send_plans(8'hFF);
            settle(8'hFF);
            for (int p = 0; p < 8; p++) begin
                for (int a = 4; a < 8; a += 2) begin
                    logic [127:0] word;
                    bank_read(p, 0, a, word);
                    check_equal($sformatf("shadow word %0d of port %0d, low half", a, p), word[63:0],
                                model.bank[p][0][a][63:0]);
                    check_equal($sformatf("shadow word %0d of port %0d, high half", a, p), word[127:64],
                                model.bank[p][0][a][127:64]);
                end
            end
            for (int p = 0; p < 8; p++) begin
                check_errors(p);
                reg_expect(p, WINDOWS, model.ports[p].window_ends, "WINDOWS");
            end
            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
        endtask

        // R1: results must leave the engine after every gate has closed
        task automatic test_r1();
            video_t v;
            power_up();
            enable_all(8'h00);
            configure_port(0, 1, 0, 0, 0, 32, 8);
            configure_port(1, 1, 0, 0, 0, 8, 2);
            configure_port(2, 0, 0, 4, 0, 16, 4);
            arm_ports(8'h07);
            for (int p = 0; p < 3; p++) begin
                set_capture(p);
            end
            build_rectangle(0, 0, 31, 0, 7);
            build_memory_write(0, 0, 256, 81);
            close_burst(0);
            build_rectangle(1, 0, 63, 0, 7);
            build_memory_write(1, 0, 512, 82);
            close_burst(1);
            build_video(2, video(20, 4, 0, 83));
            send_plans(8'h07);
            wait_capture_done(8'h07);
            repeat (2000) @(posedge core_clk);

            // the last window of a static image, then nothing
            plant(0, 31, 7, 0, 0, 16);
            build_memory_write(0, 0, 256, 81);
            close_burst(0);
            send_plans(8'h01);
            settle(8'h01);

            // a lone window end long after the window's pixels
            plant(1, 3, 1, 0, 16, 0);
            build_memory_write(1, 0, 512, 82);
            close_burst(1);
            send_plans(8'h02);
            settle(8'h02);

            // the window's last pixel ends a burst, then the link stays in LP
            plant(2, 19, 3, 16, 0, 0);
            v = video(20, 4, 0, 83);
            v.one_burst = 0;
            v.eotp = 0;
            v.stop_after = 3;
            build_video(2, v);
            send_plans(8'h04);
            settle(8'h04);

            // STATUS.triggered cleared long after the last trigger, with every gate closed
            expect_status(0, 1, "STATUS after the last window's trigger");
            check_quiet(int'(settle_seen[2] + IDLE_CLEAR_CYCLES - tbase), "before STATUS is cleared");
            reg_write(TOP_NODE, TOP_STATUS, 32'h2);
            expect_status(0, 0, "STATUS cleared long after the last trigger");

            // the same image again inside tolerance: no trigger, after a long idle
            repeat (2000) @(posedge core_clk);
            planted[0].delete();
            build_memory_write(0, 0, 256, 81);
            close_burst(0);
            send_plans(8'h01);
            settle(8'h01);
            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
            expect_status(0, 0, "STATUS after a compare without trigger");
            held_by_port_enable();
            expect_status(0, 1, "STATUS after the frames held by PORT_EN");
            overflow_while_stopped();
        endtask

        // With its PORT_EN bit clear a port's link does not wake its partition, so a frame that
        // fits the link FIFO waits there, uncompared, until the bit is set.
        task automatic held_by_port_enable();
            logic [31:0] result;
            for (int p = 0; p < 8; p++) begin
                configure_port(p, 0, 0, 0, 1, 8, 2);
            end
            arm_ports(8'hFF);
            capture_video(8'hFF, 8, 3, 8'h00, 84);
            reg_write(TOP_NODE, PORT_EN, 32'h00);
            repeat (100) @(posedge core_clk);
            for (int p = 0; p < 8; p++) begin
                build_video(p, video(8, 3, 0, 84, 1));
            end
            send_plans(8'hFF);
            check_quiet(2000, "while its PORT_EN bit is clear");
            for (int p = 0; p < 8; p++) begin
                reg_read(TOP_NODE, port_figure(p, 24), result);
                check_equal($sformatf("windows of port %0d compared while its PORT_EN bit is clear", p),
                            result[31:16], model.compared[p]);
            end
            reg_write(TOP_NODE, PORT_EN, 32'hFF);
            settle(8'hFF);
            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
        endtask

        // Bursts longer than the link FIFO while the partition is stopped. A null packet of 300
        // random bytes is cut at the FIFO's depth, its header must still arrive intact, and each cut
        // counts one overflow. Each round moves the FIFO's oldest entry on by one (64 words and
        // the end marker), so the 64 rounds put the header in every entry.
        task automatic overflow_while_stopped();
            for (int round = 0; round < 64; round++) begin
                reg_write(TOP_NODE, PORT_EN, 32'h00);
                repeat (100) @(posedge core_clk);
                for (int p = 0; p < 8; p++) begin
                    add(p, filler(0, DT_NULL, 300, -1));
                    close_burst(p);
                    errors_expected[p][3]++;
                end
                send_plans(8'hFF);
                reg_write(TOP_NODE, PORT_EN, 32'hFF);
            end
            repeat (300) @(posedge core_clk);
            for (int p = 0; p < 8; p++) begin
                check_errors(p);
            end
        endtask

        // R5: a link without clock, and link resets with the clock stopped
        task automatic wait_realigned(int port);
            logic [31:0] status;
            status = '0;
            for (int poll = 0; poll < 40 && !status[0]; poll++) begin
                reg_read(port, STATUS, status);
            end
            if (!status[0]) begin
                fail($sformatf("link FIFO of port %0d never realigned", port));
            end
        endtask

        task automatic test_r5();
            logic [31:0] data;
            link7_junk = 1;
            fork
                while (link7_junk) begin
                    drivers[7].vif.rx_data = $urandom;
                    drivers[7].vif.rx_valid = 4'($urandom);
                    drivers[7].vif.rx_active = 4'($urandom);
                    #(3.1);
                end
            join_none
            power_up();
            lnk_rst_n[7] = 1'b1;

            // ring accesses before PORT_EN is set
            for (int p = 0; p < 8; p++) begin
                reg_write(p, WIN_X0, 32'h40 + p);
            end
            for (int p = 0; p < 8; p++) begin
                reg_expect(p, WIN_X0, 32'h40 + p, "WIN_X0 before PORT_EN");
            end
            reg_expect(TOP_NODE, PORT_EN, 0, "PORT_EN");

            enable_all(8'hFF);
            for (int p = 0; p < 8; p++) begin
                configure_port(p, 0, 0, 0, 1, 16, 4);
            end
            arm_ports(8'hFF);
            capture_video(8'h7F, 16, 6, 8'h00, 51);
            for (int p = 0; p < 7; p++) begin
                build_video(p, video(16, 6, 0, 51, 1));
            end
            send_plans(8'h7F);
            settle(8'h7F);
            for (int p = 0; p < 7; p++) begin
                wait_realigned(p);
            end
            repeat (2000) @(posedge core_clk);
            reg_expect(7, STATUS, 32'h2 & (model.ports[7].capture << 1), "STATUS of the port without clock");
            reg_expect(7, WINDOWS, 0, "WINDOWS of the port without clock");
            reg_expect(7, ERRORS, 0, "ERRORS of the port without clock");
            reg_expect(TOP_NODE, port_figure(7, 24), 0, "RESULT of the port without clock");

            // port 6: link reset while its clock is stopped, then the clock returns
            lnk_running[6] = 0;
            #(40.0);
            lnk_rst_n[6] = 1'b0;
            #(40.0);
            lnk_rst_n[6] = 1'b1;
            #(40.0);
            lnk_running[6] = 1;
            #(40.0);
            build_video(6, video(16, 6, 0, 51, 1));
            send_plans(8'h40);
            settle(8'h40);

            // port 5: reset asserted with the clock stopped and held while it restarts
            lnk_running[5] = 0;
            #(40.0);
            lnk_rst_n[5] = 1'b0;
            #(40.0);
            lnk_running[5] = 1;
            repeat (10) @(posedge lnk_clock[5]);
            lnk_rst_n[5] <= 1'b1;
            wait_realigned(5);
            build_video(5, video(16, 6, 0, 51, 1));
            send_plans(8'h20);
            settle(8'h20);

            // port 7's clock starts at last
            link7_junk = 0;
            #(10.0);
            drivers[7].vif.rx_data = '0;
            drivers[7].vif.rx_valid = '0;
            drivers[7].vif.rx_active = '0;
            lnk_rst_n[7] = 1'b0;
            lnk_running[7] = 1;
            repeat (8) @(posedge lnk_clock[7]);
            lnk_rst_n[7] <= 1'b1;
            wait_realigned(7);
            reg_expect(7, ERRORS, 0, "ERRORS of port 7 once its clock runs");
            capture_video(8'h80, 16, 6, 8'h00, 51);
            build_video(7, video(16, 6, 0, 51, 1));
            send_plans(8'h80);
            settle(8'h80);
            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
        endtask

        // Common set-up of the reset runs: all ports video, 16 x 4 windows, references captured
        task automatic standard_setup();
            enable_all(8'hFF);
            for (int p = 0; p < 8; p++) begin
                configure_port(p, 0, 0, 0, 1, 16, 4);
            end
            arm_ports(8'hFF);
            capture_video(8'hFF, 16, 6, 8'h00, 61);
        endtask

        task automatic standard_round(logic [7:0] ports, int variant = 1);
            for (int p = 0; p < 8; p++) begin
                if (ports[p]) begin
                    build_video(p, video(16, 6, 0, 61, variant));
                end
            end
            send_plans(ports);
            settle(ports);
        endtask

        // Every core register of both levels reads its reset value
        task automatic check_core_reset_values();
            logic [31:0] data;
            reg_read_settled(TOP_NODE, PORT_EN, data);
            check_equal("PORT_EN after core reset", data, 0);
            reg_expect(TOP_NODE, TRIG_EN, 0, "TRIG_EN after core reset");
            reg_expect(TOP_NODE, TRIG_ERR_EN, 0, "TRIG_ERR_EN after core reset");
            reg_expect(TOP_NODE, TRIG_COUNT, 0, "TRIG_COUNT after core reset");
            reg_expect(TOP_NODE, TRIG_HOLDOFF, 0, "TRIG_HOLDOFF after core reset");
            reg_expect(TOP_NODE, TOP_STATUS, 0, "STATUS after core reset");
            for (int p = 0; p < 8; p++) begin
                reg_read_settled(p, CTRL, data);
                check_equal($sformatf("CTRL of port %0d after core reset", p), data, 0);
                reg_expect(p, WIN_X0, 0, "WIN_X0 after core reset");
                reg_expect(p, WIN_W, 0, "WIN_W after core reset");
                reg_expect(p, WIN_H, 0, "WIN_H after core reset");
                reg_expect(p, ERRORS, 0, "ERRORS after core reset");
                reg_expect(p, WINDOWS, 0, "WINDOWS after core reset");
                reg_expect(TOP_NODE, port_figure(p, 0), 0, "TOL after core reset");
                reg_expect(TOP_NODE, port_figure(p, 20), 0, "MISMATCH after core reset");
                reg_expect(TOP_NODE, port_figure(p, 24), 0, "RESULT after core reset");
            end
            for (int p = 0; p < 8; p++) begin
                errors_expected[p] = '{0, 0, 0, 0};
            end
        endtask

        // An access in the first ring cycle after a reset: answered, with error at most
        task automatic first_access(int node, logic [15:0] address, string what);
            logic [31:0] data;
            ring_status_t status;
            ring_access(1'b1, node, address, 0, data, status);
            if (status == RING_DROPPED) begin
                fail($sformatf("first access to node %0d after %s never answered", node, what));
            end
            if (status == RING_OK && node == TOP_NODE && address == ID) begin
                check_equal("ID", data, 32'h4454_5247);
            end
        endtask

        task automatic test_reset_core();
            logic [31:0] data;
            ring_status_t status;
            power_up();
            standard_setup();
            standard_round(8'hFF);
            expect_status(0, 1, "STATUS before a core reset");

            // core reset in mid-traffic, with accesses while it is held
            for (int p = 0; p < 8; p++) begin
                for (int i = 0; i < 3; i++) begin
                    build_video(p, video(16, 6, 0, 61, 1));
                end
            end
            fork
                send_plans(8'hFF);
                begin
                    repeat (300) @(posedge core_clk);
                    core_rst_n <= 1'b0;
                    repeat (20) @(posedge core_clk);
                    ring_access(1'b1, 0, CTRL, 0, data, status);
                    check_equal("status of a port read in core reset", status, RING_ERROR);
                    ring_access(1'b1, TOP_NODE, ID, 0, data, status);
                    check_equal("status of a top read in core reset", status, RING_ERROR);
                    ring_access(1'b0, 3, WIN_X0, 32'h55, data, status);
                    check_equal("status of a port write in core reset", status, RING_ERROR);
                    ring_access(1'b0, TOP_NODE, TRIG_EN, 32'h55, data, status);
                    check_equal("status of a top write in core reset", status, RING_ERROR);
                    @(posedge core_clk);
                    core_rst_n <= 1'b1;
                    model.reset();
                    @(posedge core_clk);
                    first_access(TOP_NODE, ID, "core reset");
                    first_access(0, CTRL, "core reset");
                end
            join
            repeat (500) @(posedge core_clk);
            triggers.delete();
            check_core_reset_values();
            check_quiet(500, "after core reset");
            standard_setup();
            standard_round(8'hFF);

            // core reset inside the holdoff
            reg_write(TOP_NODE, TRIG_HOLDOFF, LONG_HOLDOFF);
            standard_round(8'hFF);
            check_equal("triggers of a round under a long holdoff", settle_triggers(), 1);
            pulse_core_reset(16);
            repeat (200) @(posedge core_clk);
            check_core_reset_values();
            standard_setup();
            standard_round(8'hFF);
            check_equal("triggers of the first round after a core reset", settle_triggers(), 8);

            // minimum-length core resets across a ring access to a port
            for (int k = 0; k < 24; k += 2) begin
                int node;
                node = k % 9;
                fork
                    begin
                        ring_access(1'b0, node, node == TOP_NODE ? TRIG_ERR_EN : WIN_Y0, 32'h10 + k, data, status);
                        if (status == RING_DROPPED) begin
                            fail($sformatf("write to node %0d never answered around a core reset", node));
                        end
                    end
                    begin
                        repeat (6 * k) @(posedge core_clk);
                        pulse_core_reset(16);
                    end
                join
                first_access(node, node == TOP_NODE ? TRIG_ERR_EN : WIN_Y0, "a short core reset");
                reg_read_settled(node, node == TOP_NODE ? TRIG_ERR_EN : WIN_Y0, data);
                if (data != 0 && data != 32'h10 + k) begin
                    fail($sformatf("register of node %0d reads 0x%0h after a core reset", node, data));
                end
            end
            repeat (200) @(posedge core_clk);
            triggers.delete();
            model.reset();
            check_core_reset_values();
            standard_setup();
            standard_round(8'hFF);

            read_across_core_reset();
        endtask

        task automatic test_reset_ring();
            logic [31:0] data;
            ring_status_t status;
            power_up();
            standard_setup();

            // ring reset in mid-traffic while a request is in flight
            for (int p = 0; p < 8; p++) begin
                build_video(p, video(16, 6, 0, 61, 1));
            end
            fork
                send_plans(8'hFF);
                begin
                    repeat (100) @(posedge core_clk);
                    fork
                        ring_access(1'b1, 5, WIN_X0, 0, data, status);
                        begin
                            repeat (12) @(posedge ring_clk);
                            pulse_ring_reset(20);
                        end
                    join
                    first_access(TOP_NODE, ID, "ring reset");
                    first_access(4, CTRL, "ring reset");
                end
            join
            settle(8'hFF);
            reg_expect(TOP_NODE, PORT_EN, 32'hFF, "PORT_EN after ring reset");
            reg_expect(TOP_NODE, TRIG_ERR_EN, 32'hFF, "TRIG_ERR_EN after ring reset");
            for (int p = 0; p < 8; p++) begin
                reg_read_settled(p, WIN_W, data);
                check_equal("WIN_W after ring reset", data, 16);
            end

            // ring reset in mid-traffic with both STATUS bits set. The frames are inside tolerance, so
            // no trigger sets bit 1 again.
            ring_overrun();
            expect_status(1, 1, "STATUS before a ring reset");
            for (int p = 0; p < 8; p++) begin
                build_video(p, video(16, 6, 0, 61, 0));
            end
            fork
                send_plans(8'hFF);
                begin
                    repeat (100) @(posedge core_clk);
                    pulse_ring_reset(8);
                    first_access(TOP_NODE, TOP_STATUS, "ring reset");
                end
            join
            settle(8'hFF);
            check_equal("triggers of a round inside tolerance", settle_triggers(), 0);
            expect_status(0, 1, "STATUS after a ring reset");

            // minimum-length ring resets across one access
            for (int k = 0; k < 36; k += 2) begin
                int node;
                logic [15:0] address;
                logic [31:0] old_value;
                node = k % 9;
                address = (node == TOP_NODE) ? port_figure(7, 0) : WIN_Y0;
                old_value = (node == TOP_NODE) ? 32'(model.tolerance[7]) : model.ports[node].y0;
                fork
                    ring_access(1'b0, node, address, 32'h20 + k, data, status);
                    begin
                        repeat (k) @(posedge ring_clk);
                        pulse_ring_reset(8);
                    end
                join
                first_access(node, address, "a short ring reset");
                reg_read_settled(node, address, data);
                if (data != old_value && data != 32'h20 + k) begin
                    fail($sformatf("register of node %0d reads 0x%0h after a ring reset, written 0x%0h over 0x%0h",
                                   node, data, 32'h20 + k, old_value));
                end
                model_write(node, address, data);
            end

            // A request right behind a ring reset is answered, and the realigned crossing makes no
            // access of its own. One and two accesses before the reset leave the request toggles in
            // both phases.
            for (int p = 0; p < 8; p++) begin
                reg_write(p, CTRL, 32'h10);
            end
            for (int phase = 0; phase < 2; phase++) begin
                for (int p = 0; p < 8; p++) begin
                    if (phase == 1) begin
                        reg_expect(p, CTRL, 32'h10, "CTRL before a ring reset");
                    end
                    pulse_ring_reset(8);
                    first_access(p, CTRL, "a ring reset");
                    for (int q = 0; q < 8; q++) begin
                        reg_read_settled(q, CTRL, data);
                        check_equal($sformatf("CTRL of port %0d after a ring reset", q), data, 32'h10);
                    end
                end
            end
            for (int p = 0; p < 8; p++) begin
                reg_write(p, CTRL, 0);
            end
            reg_write(TOP_NODE, port_figure(7, 0), 0);
            for (int p = 0; p < 8; p++) begin
                reg_write(p, WIN_Y0, 1);
            end
            standard_round(8'hFF);

            // ring reset inside the holdoff
            reg_write(TOP_NODE, TRIG_HOLDOFF, LONG_HOLDOFF);
            standard_round(8'hFF);
            check_equal("triggers of a round under a long holdoff", settle_triggers(), 1);
            pulse_ring_reset(8);
            first_access(TOP_NODE, TRIG_HOLDOFF, "a ring reset");
            reg_read_settled(TOP_NODE, TRIG_HOLDOFF, data);
            check_equal("TRIG_HOLDOFF after a ring reset", data, LONG_HOLDOFF);
            standard_round(8'hFF);
            check_equal("triggers of a round after a ring reset in the holdoff", settle_triggers(), 0);
            reg_write(TOP_NODE, TRIG_HOLDOFF, 0);
            standard_round(8'hFF);
            check_equal("triggers of a round after TRIG_HOLDOFF is written 0", settle_triggers(), 8);
            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
        endtask

        // Link reset of one port in mid-burst; the first burst after it may be taken or dropped whole
        task automatic link_reset_case(int port, int offset, int cycles);
            logic [31:0] result;
            trigger_t taken[$];
            build_video(port, video(16, 6, 0, 61, 0));
            model.pending[port].delete();
            fork
                send_plans(8'(1 << port));
                begin
                    repeat (offset + 1) @(posedge lnk_clock[port]);
                    drivers[port].abort = 1;
                    pulse_link_reset(port, cycles);
                end
            join
            build_video(port, video(16, 6, 0, 61, 0));
            model.pending[port].delete();
            send_plans(8'(1 << port), 4);
            close_open_window(port);
            reg_read(TOP_NODE, port_figure(port, 24), result);
            if (result[5:3] != 0) begin
                fail($sformatf("port %0d RESULT 0x%0h after a link reset", port, result));
            end
            model.compared[port] = result[31:16];
            take_triggers(port, taken);
            model.trigger_count += taken.size();
            standard_round(8'(1 << port), 0);
        endtask

        // A lone 0x2C ends a window that a cut frame left open, and opens none in video mode
        task automatic close_open_window(int port);
            add(port, long_packet(0, DT_DCS_LONG, {DCS_WRITE_START}));
            close_burst(port);
            send_plans(8'(1 << port));
            repeat (1500) @(posedge core_clk);
        endtask

        task automatic test_reset_link();
            power_up();
            standard_setup();

            // one port's link reset while every port runs
            for (int p = 0; p < 8; p++) begin
                if (p != 2) begin
                    build_video(p, video(16, 6, 0, 61, 1));
                end
            end
            fork
                send_plans(8'hFB);
                link_reset_case(2, 40, 12);
            join
            settle(8'hFB);

            // minimum-length link resets at each cycle of a burst's start
            for (int k = 0; k < 16; k += 2) begin
                link_reset_case(k % 8, k, 8);
            end
            standard_round(8'hFF);
            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
            lane_lead();
        endtask

        // rx_valid low in every third byte clock
        task automatic gap_cadence(int port);
            int phase;
            phase = 0;
            while (lane_gaps) begin
                @(posedge drivers[port].vif.clk);
                phase = (phase + 1) % 3;
                drivers[port].gap_percent = (phase == 0) ? 100 : 0;
            end
            drivers[port].gap_percent = 0;
        endtask

        // Each lane in turn three bytes ahead of the other three, with gaps. The leading lane's
        // bytes then wait in the deskew buffer through the gaps, with its write pointer passing
        // every entry. The long idle after each frame lets its window be compared before the next.
        task automatic lane_lead();
            for (int p = 0; p < 8; p++) begin
                clear_errors(p);
                drivers[p].random_alignment = 0;
            end
            lane_gaps = 1;
            fork
                gap_cadence(0);
                gap_cadence(1);
                gap_cadence(2);
                gap_cadence(3);
                gap_cadence(4);
                gap_cadence(5);
                gap_cadence(6);
                gap_cadence(7);
            join_none
            for (int lead = 0; lead < 4; lead++) begin
                for (int p = 0; p < 8; p++) begin
                    for (int lane = 0; lane < 4; lane++) begin
                        drivers[p].skew[lane] = (lane == lead) ? 0 : 3;
                        drivers[p].offset[lane] = (lane + lead + p) % 8;
                    end
                    build_video(p, video(16, 6, 0, 61));
                end
                send_plans(8'hFF, 300);
            end
            lane_gaps = 0;
            settle(8'hFF);
            for (int p = 0; p < 8; p++) begin
                drivers[p].random_alignment = 1;
                check_errors(p);
            end
            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
        endtask

        // Minimum-length resets from a disturbed state, together and alone
        task automatic disturb();
            for (int p = 0; p < 8; p++) begin
                reg_write(p, WIN_X0, $urandom_range(0, 3));
                reg_write(p, WIN_W, $urandom_range(1, 24));
                build_video(p, video(24, 8, p % 2, $urandom, $urandom_range(0, 1)));
            end
            reg_write(TOP_NODE, ARM, 8'($urandom));
        endtask

        // Minimum-length link resets of several ports, each burst cut where its reset starts
        task automatic cut_link(int port, int spread_ns);
            #($urandom_range(0, spread_ns) * 1.0);
            drivers[port].abort = 1;
            pulse_link_reset(port, 8);
        endtask

        task automatic cut_links(logic [7:0] ports, int spread_ns);
            fork
                if (ports[0]) cut_link(0, spread_ns);
                if (ports[1]) cut_link(1, spread_ns);
                if (ports[2]) cut_link(2, spread_ns);
                if (ports[3]) cut_link(3, spread_ns);
                if (ports[4]) cut_link(4, spread_ns);
                if (ports[5]) cut_link(5, spread_ns);
                if (ports[6]) cut_link(6, spread_ns);
                if (ports[7]) cut_link(7, spread_ns);
            join
        endtask

        task automatic test_reset_min();
            logic [31:0] data;
            power_up();
            standard_setup();

            // all three at once
            disturb();
            fork
                send_plans(8'hFF);
                begin
                    repeat ($urandom_range(50, 400)) @(posedge core_clk);
                    fork
                        pulse_core_reset(16);
                        pulse_ring_reset(8);
                        cut_links(8'hFF, 9);
                    join
                    first_access(TOP_NODE, ID, "resets together");
                end
            join
            for (int p = 0; p < 8; p++) begin
                plan[p].delete();
                current[p] = {};
            end
            repeat (1000) @(posedge core_clk);
            triggers.delete();
            model.reset();
            check_core_reset_values();
            standard_setup();
            standard_round(8'hFF);

            // core alone
            disturb();
            fork
                send_plans(8'hFF);
                begin
                    repeat ($urandom_range(50, 400)) @(posedge core_clk);
                    pulse_core_reset(16);
                    @(posedge ring_clk);
                    first_access(0, CTRL, "core reset");
                end
            join
            repeat (1000) @(posedge core_clk);
            triggers.delete();
            model.reset();
            check_core_reset_values();
            standard_setup();
            standard_round(8'hFF);

            // ring alone: the core keeps its set-up and compares
            for (int p = 0; p < 8; p++) begin
                build_video(p, video(16, 6, 0, 61, 1));
            end
            fork
                send_plans(8'hFF);
                begin
                    repeat ($urandom_range(50, 400)) @(posedge core_clk);
                    pulse_ring_reset(8);
                    first_access(TOP_NODE, TRIG_EN, "ring reset");
                end
            join
            settle(8'hFF);
            reg_expect(TOP_NODE, TRIG_EN, 32'hFF, "TRIG_EN after ring reset");

            // every link alone, at once, in mid-burst
            for (int p = 0; p < 8; p++) begin
                build_video(p, video(16, 6, 0, 61, 0));
                model.pending[p].delete();
            end
            fork
                send_plans(8'hFF);
                begin
                    repeat ($urandom_range(20, 60)) @(posedge core_clk);
                    cut_links(8'hFF, 0);
                end
            join
            repeat (300) @(posedge core_clk);
            for (int p = 0; p < 8; p++) begin
                add(p, long_packet(0, DT_DCS_LONG, {DCS_WRITE_START}));
                close_burst(p);
            end
            send_plans(8'hFF);
            repeat (1500) @(posedge core_clk);
            for (int p = 0; p < 8; p++) begin
                trigger_t taken[$];
                reg_read(TOP_NODE, port_figure(p, 24), data);
                model.compared[p] = data[31:16];
                take_triggers(p, taken);
                model.trigger_count += taken.size();
            end
            standard_round(8'hFF);
        endtask

        // ARM across the end of a compare (Interface, Bank pair and compare: an arm of a port while its
        // compare is running, from its start to its decision, marks the decision with a bank overrun;
        // Registers of the top: a decision in the ARM's own cycle is written after the clear, so the
        // count reads 1 and bit 5 is set).
        // The ring and link clocks are locked to the core clock in the compare run (5 ring and 14 link cycles
        // to 28 core cycles), so that an ARM launched at the same point of an aligned step takes effect
        // in the same core cycle and a window that ends at the same column ends in the same cycle. The
        // window ends at a fixed column and grows by one word a step from its left edge, so its reads, its
        // decision and its trigger move one cycle a step while the ARM stays. The first step in which
        // the count reads 1 puts the decision in the ARM's cycle; a step with w more words has the ARM w
        // cycles before its decision.
        task automatic arm_window(int port, int words);
            int last_column;
            last_column = (port == 3) ? EDGE_END : ARM_END;
            reg_write(port, WIN_X0, last_column + 1 - 4 * words);
            reg_write(port, WIN_W, 4 * words);
        endtask

        // port 3: a one-line video frame; port 7: a command-mode line in a 0x2C and a 0x3C
        function automatic void build_arm_frame(int port, int variant);
            if (port == 3) begin
                build_video(3, video(EDGE_COLUMNS, 1, 0, 13, variant));
            end else begin
                build_rectangle(port, 0, ARM_COLUMNS - 1, 0, 0);
                build_memory_write(port, 0, ARM_COLUMNS / 2, 17, variant);
                build_memory_write(port, 1, ARM_COLUMNS / 2, 17, variant);
                close_burst(port);
            end
        endfunction

        // One frame with the ARM of its port launched launch ring cycles after the aligned start (none
        // for -1). The model follows what the figures and the trigger monitor show; arm_check judges them.
        task automatic arm_step(int port, int words, int launch, output arm_step_t s);
            longint start;
            longint requested;
            longint answered;
            figures_t f;
            trigger_t taken[$];
            arm_window(port, words);
            build_arm_frame(port, 1);
            s.words = words;
            s.launch = launch;
            s.request = -1;
            s.answer = -1;
            repeat (200) @(posedge core_clk);
            do begin
                @(posedge ring_clk);
            end while (ring_edges % 5 != 0);
            start = tbase;
            fork
                send_plans(8'(1 << port));
                if (launch >= 0) begin
                    repeat (launch) @(posedge ring_clk);
                    arm_raw(8'(1 << port), requested, answered);
                    s.request = requested - start;
                    s.answer = answered - start;
                end
            join
            repeat (400) @(posedge core_clk);
            if (launch >= 0) begin
                wait_sweep(8'(1 << port));
                model.arm(port);
            end
            read_figures(port, f);
            take_triggers(port, taken);
            s.result = f.result;
            s.mismatch = f.mismatch;
            s.first_read = (f.result[31:16] != 0) ? longint'(f.first_read) - start : -1;
            s.last_read = (f.result[31:16] != 0) ? longint'(f.last_read) - start : -1;
            s.triggers = taken.size();
            s.seen = (taken.size() > 0) ? taken[0].seen - start : -1;
            model.pending[port].delete();
            model.compared[port] = f.result[31:16];
            model.trigger_count += taken.size();
            if (taken.size() > 0) begin
                model.triggered = 1;
                model.triggered_cycle = -1;
            end
            $display("arm sweep: port %0d, %0d words, ARM launched %0d (requested %0d, answered %0d), trigger %0d, RESULT 0x%08h, MISMATCH %0d, reads %0d to %0d",
                     port, words, launch, s.request, s.answer, s.seen, s.result, s.mismatch, s.first_read,
                     s.last_read);
        endtask

        // What every step with an ARM must show. A decision that the figures keep after the clear belongs
        // to the compare that ran across the ARM, so it carries the bank overrun, and RESULT bit 0 follows
        // the trigger. mismatches: the frame differs from the reference, and TRIG_ERR_EN is clear.
        task automatic arm_check(int port, string where, arm_step_t s, bit mismatches);
            string what;
            what = $sformatf("port %0d, %0d words, ARM launched %0d, %s", port, s.words, s.launch, where);
            if (s.result[31:16] > 1) begin
                fail($sformatf("%s: count %0d after the ARM", what, s.result[31:16]));
            end else if (s.result[31:16] == 1) begin
                check_equal($sformatf("RESULT bit 5 (bank overrun), %s", what), s.result[5], 1);
                check_equal($sformatf("RESULT bit 0 against the trigger, %s", what), s.result[0], s.triggers);
                check_equal($sformatf("RESULT bit 1 against MISMATCH, %s", what), s.result[1], s.mismatch != 0);
                check_equal($sformatf("RESULT bits 15:2 but 5, %s", what), s.result[15:0] & 16'hFFDC, 0);
                if (!mismatches) begin
                    check_equal($sformatf("trigger from the overrun with TRIG_ERR_EN, %s", what), s.triggers, 1);
                end
            end else begin
                check_equal($sformatf("RESULT after an ARM behind the decision, %s", what), s.result, 0);
                check_equal($sformatf("MISMATCH after an ARM behind the decision, %s", what), s.mismatch, 0);
                check_equal($sformatf("triggers of a decision ahead of the ARM, %s", what), s.triggers,
                            mismatches);
            end
            if (s.triggers > 1) begin
                fail($sformatf("%s: %0d triggers", what, s.triggers));
            end
        endtask

        // The sweep of one port: the launch that puts the ARM within a ring cycle before the centre
        // window's decision, then centre - 8 to centre + 13 words with that launch. errors_too: the
        // steps around the decision again with TRIG_ERR_EN and a tolerance that passes every pixel.
        task automatic arm_sweep(int port, int centre, bit errors_too);
            arm_step_t calibration;
            arm_step_t s;
            arm_step_t steps[$];
            int launch;
            int boundary;
            int first_words;
            int last_words;
            longint first_request;
            longint first_answer;
            longint latency;
            int high;

            // no ARM: the centre window's trigger
            arm_step(port, centre, -1, calibration);
            check_equal($sformatf("trigger of port %0d without an ARM", port), calibration.triggers, 1);
            check_equal($sformatf("RESULT bits 15:0 of port %0d without an ARM", port), calibration.result[15:0], 16'h0003);
            check_equal($sformatf("reads of port %0d without an ARM", port),
                        calibration.last_read - calibration.first_read + 1, centre);
            latency = calibration.seen - 1 - calibration.last_read;
            model.compared[port] = 0;
            arm_ports(8'(1 << port));
            model.arm(port);

            // coarse: halve the launches between one whose ARM lands after the decision and launch 0,
            // whose ARM comes before the frame. The count reads 1 for every launch up to the last whose
            // ARM lands in or before the decision's cycle, and 0 after it.
            high = int'(calibration.seen / 5.6) + 2;
            arm_step(port, centre, high, s);
            if (s.result[31:16] != 0) begin
                fail($sformatf("port %0d: ARM launched %0d ring cycles after the start lands before the decision", port, high));
                return;
            end
            check_equal($sformatf("triggers of port %0d with the ARM after the decision", port), s.triggers, 1);
            launch = 0;
            while (high - launch > 1) begin
                int middle;
                middle = (launch + high) / 2;
                arm_step(port, centre, middle, s);
                if (s.result[31:16] == 1) begin
                    launch = middle;
                end else begin
                    high = middle;
                end
            end
            if (launch == 0) begin
                fail($sformatf("port %0d: no ARM launch landed before the decision", port));
                return;
            end

            // fine: the window a word longer a step
            first_words = (centre - 8 < 1) ? 1 : centre - 8;
            last_words = (centre + 13 > 256) ? 256 : centre + 13;
            boundary = -1;
            for (int words = first_words; words <= last_words; words++) begin
                arm_step(port, words, launch, s);
                steps.push_back(s);
                if (words == first_words) begin
                    first_request = s.request;
                    first_answer = s.answer;
                end else if (s.request != first_request || s.answer != first_answer) begin
                    fail($sformatf("port %0d: ARM requested at %0d and answered at %0d, first at %0d and %0d", port,
                                   s.request, s.answer, first_request, first_answer));
                end
                if (boundary < 0 && s.result[31:16] == 1) begin
                    boundary = words;
                end
            end
            if (boundary < 0) begin
                fail($sformatf("port %0d: no step of the sweep kept its decision after the ARM", port));
                return;
            end
            if (boundary - first_words < 2 || last_words - boundary < 8) begin
                fail($sformatf("port %0d: the decision's step (%0d words) leaves the sweep of %0d to %0d words without 2 steps with the ARM after the decision and 8 with it before",
                               port, boundary, first_words, last_words));
            end
            foreach (steps[i]) begin
                int ahead;
                s = steps[i];
                ahead = s.words - boundary;
                arm_check(port, $sformatf("%0d cycles before the decision", ahead), s, 1);
                check_equal($sformatf("count of port %0d with the ARM %0d cycles before the decision", port, ahead),
                            s.result[31:16], ahead >= 0);
                // the ARM at or after the last read: reads, decision and trigger at their places
                if (ahead >= 0 && ahead <= 6) begin
                    check_equal($sformatf("trigger of port %0d, %0d words, after the decision's step", port, s.words),
                                s.seen - steps[boundary - first_words].seen, ahead);
                    check_equal($sformatf("last read to trigger of port %0d, %0d words", port, s.words),
                                s.seen - 1 - s.last_read, latency);
                end
            end
            $display("arm sweep: port %0d, the decision's step at %0d words; ARM from %0d cycles after to %0d before the decision",
                     port, boundary, boundary - first_words, last_words - boundary);

            if (errors_too) begin
                reg_write(TOP_NODE, port_figure(port, 0), 32'h3FFF_FFFF);
                reg_write(TOP_NODE, TRIG_ERR_EN, 32'(1 << port));
                for (int words = boundary - 2; words <= boundary + 8; words++) begin
                    int ahead;
                    ahead = words - boundary;
                    arm_step(port, words, launch, s);
                    arm_check(port, $sformatf("%0d cycles before the decision, TRIG_ERR_EN", ahead), s, 0);
                    check_equal($sformatf("count of port %0d with TRIG_ERR_EN, ARM %0d cycles before the decision",
                                          port, ahead), s.result[31:16], ahead >= 0);
                    check_equal($sformatf("MISMATCH of port %0d inside the tolerance", port), s.mismatch, 0);
                    if (ahead >= 0 && ahead <= 6) begin
                        check_equal($sformatf("trigger of port %0d from the overrun, %0d words", port, words),
                                    s.seen, steps[words - first_words].seen);
                    end
                end
                reg_write(TOP_NODE, TRIG_ERR_EN, 32'h00);
                reg_write(TOP_NODE, port_figure(port, 0), 32'h0);
            end
        endtask

        // Part of the compare run, after the holdoff cases, which leave port 3 armed with its reference
        // captured and TRIG_HOLDOFF at 0.
        task automatic arm_decision();
            reg_write(TOP_NODE, TRIG_EN, 32'h88);
            reg_write(TOP_NODE, TRIG_ERR_EN, 32'h00);
            foreach (drivers[p]) begin
                if (p == 3 || p == 7) begin
                    drivers[p].random_alignment = 0;
                    drivers[p].skew = '{0, 0, 0, 0};
                    drivers[p].offset = '{0, 0, 0, 0};
                end
            end
            configure_port(3, 0, 0, 0, 0, 256, 1);
            configure_port(7, 1, 0, 0, 0, 1024, 1);
            arm_ports(8'h88);
            set_capture(3);
            set_capture(7);
            build_arm_frame(3, 0);
            build_arm_frame(7, 0);
            send_plans(8'h88);
            wait_capture_done(8'h88);
            arm_sweep(3, 10, 1);
            arm_sweep(7, 243, 0);
            reg_expect(TOP_NODE, TRIG_COUNT, model.trigger_count, "TRIG_COUNT");
        endtask

        task automatic run_test();
            case (test_name)
                "workload":   test_workload();
                "compare":    test_compare();
                "ring":       test_ring();
                "markers":    test_markers();
                "collide":    test_collide();
                "windows":    test_windows();
                "r1":         test_r1();
                "r5":         test_r5();
                "reset_core": test_reset_core();
                "reset_ring": test_reset_ring();
                "reset_link": test_reset_link();
                "reset_min":  test_reset_min();
                default:      fail($sformatf("no test named %s", test_name));
            endcase
        endtask

    endclass

    function automatic void finish_run();
        if (triggers.size() != 0) begin
            fail($sformatf("%0d triggers left unexplained, first of port %0d", triggers.size(), triggers[0].port));
        end
        if (test_name == "workload") begin
            $display("FIGURE lost_pixels %0d", lost_pixels);
            $display("FIGURE compare_cycles %0d", max_compare_cycles);
            $display("FIGURE trigger_latency_cycles %0d", max_trigger_latency);
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors, first: %s", failures, first_failure);
        end
        $finish;
    endfunction

    bench procedures;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        // The write sweep needs the ring clock locked to the core clock (28 core cycles to 5 ring
        // cycles), so that a write launched at the same point always takes effect in the same cycle.
        // The ARM sweep also needs each link clock locked to it, at twice the core period (the
        // grade's link period at either grade).
        if (test_name == "compare") begin
            ring_period_ns = core_period_ns * 5.6;
            lnk_period_ns = core_period_ns * 2.0;
        end
        model = new();
        for (int p = 0; p < 8; p++) begin
            lnk_running[p] = (test_name != "r5" || p != 7);
            lnk_rst_n[p] = 1'b0;
        end
        procedures = new();
        procedures.run_test();
        finish_run();
    end

    // watchdog
    initial begin
        string name;
        int limit_us;
        name = "workload";
        void'($value$plusargs("test=%s", name));
        limit_us = (name == "workload") ? 400 : (name == "compare") ? 500 : 300;
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0d us", limit_us));
        finish_run();
    end

endmodule
