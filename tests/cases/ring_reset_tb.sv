`timescale 1ns/1ps
// Ring and core resets against the ring crossings of a port and of the ring master
module ring_reset_tb;

    localparam int RESETS = 40;
    localparam logic [15:0] CTRL = 16'h0000;
    localparam logic [15:0] TRIG_EN = 16'h0008;
    localparam logic [31:0] VALUE = 32'h0000_001D;

    // clocks
    // The core clock slips by 20 ps once before every reset, so that 40 resets walk the ring edge
    // across one core period.
    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    bit   core_slip = 0;

    initial forever begin
        #0.4 core_clk = 1'b1;
        #0.4 core_clk = 1'b0;
        if (core_slip) begin
            #0.02;
            core_slip = 0;
        end
    end

    always #2.5 ring_clk = ~ring_clk;

    // resets, synchronized as in either level
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic core_reset_n;
    logic ring_reset_n;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_raw (core_rst_n),
        .rst_n     (core_reset_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_raw (ring_rst_n),
        .rst_n     (ring_reset_n)
    );

    // late nets
    // Each case delays one net towards the core side, by a transport delay.
    realtime ready_delay = 0.0;
    realtime toggle_delay = 0.0;

    //--------------------------------------------------------------------------------------------
    // port: registers, ring node and core side as in dtrig_port

    logic [7:0]  port_in_data = 8'd0;
    logic        port_in_frame = 1'b0;
    logic [7:0]  port_out_data;
    logic        port_out_frame;
    logic        ring_pending;

    logic        access;
    logic        access_write;
    logic [15:0] access_addr;
    logic [31:0] access_wdata;
    logic [31:0] access_rdata;
    logic        ring_core_busy;
    logic        ctrl_mode;
    logic        ctrl_capture;
    logic [1:0]  ctrl_vc;
    logic        ctrl_format;

    logic        request_toggle;
    logic        request_read;
    logic [15:0] request_addr;
    logic [31:0] request_wdata;
    logic        ack_toggle;
    logic [31:0] response_rdata;
    logic        realign_request;
    logic        realign_ack;
    logic        ring_ok;
    logic        request_toggle_late;
    logic        ring_ok_late;

    always @(request_toggle) request_toggle_late <= #(toggle_delay) request_toggle;
    always @(ring_ok) ring_ok_late <= #(ready_delay) ring_ok;

    port_regs u_regs (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .access         (access),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .count_fixed    (1'b0),
        .count_bad      (1'b0),
        .count_crc      (1'b0),
        .count_overrun  (1'b0),
        .window_sent    (1'b0),
        .capture_done   (1'b0),
        .capture_active (1'b0),
        .format_load    (1'b0),
        .format_value   (1'b0),
        .fifo_realigned (1'b0),
        .ctrl_mode      (ctrl_mode),
        .ctrl_capture   (ctrl_capture),
        .ctrl_vc        (ctrl_vc),
        .ctrl_format    (ctrl_format),
        .win_x0         (),
        .win_y0         (),
        .win_w          (),
        .win_h          ()
    );

    port_ring_node u_ring_node (
        .clk             (ring_clk),
        .rst_n           (ring_reset_n),
        .ring_in_data    (port_in_data),
        .ring_in_frame   (port_in_frame),
        .ring_out_data   (port_out_data),
        .ring_out_frame  (port_out_frame),
        .ring_pending    (ring_pending),
        .request_toggle  (request_toggle),
        .request_read    (request_read),
        .request_addr    (request_addr),
        .request_wdata   (request_wdata),
        .ack_toggle      (ack_toggle),
        .response_rdata  (response_rdata),
        .realign_request (realign_request),
        .realign_ack     (realign_ack),
        .ring_ok         (ring_ok)
    );

    port_ring_core u_ring_core (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .request_toggle  (request_toggle_late),
        .request_read    (request_read),
        .request_addr    (request_addr),
        .request_wdata   (request_wdata),
        .ack_toggle      (ack_toggle),
        .response_rdata  (response_rdata),
        .realign_request (realign_request),
        .realign_ack     (realign_ack),
        .ring_ok         (ring_ok_late),
        .access          (access),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_rdata    (access_rdata),
        .busy            (ring_core_busy)
    );

    logic [4:0] ctrl;

    assign ctrl = {ctrl_format, ctrl_vc, ctrl_capture, ctrl_mode};

    //--------------------------------------------------------------------------------------------
    // ring master
    // Its crossing lies inside it, so the late net is forced at the core side's input pin.

    logic [7:0]  master_in_data = 8'd0;
    logic        master_in_frame = 1'b0;
    logic [7:0]  master_out_data;
    logic        master_out_frame;
    logic [7:0]  trig_enable;
    logic        master_toggle_late;
    logic        align_request_late;

    ring_master u_master (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_reset_n),
        .core_clk          (core_clk),
        .core_rst_n        (core_reset_n),
        .ring_in_data      (master_in_data),
        .ring_in_frame     (master_in_frame),
        .ring_out_data     (master_out_data),
        .ring_out_frame    (master_out_frame),
        .chain_out_data    (),
        .chain_out_frame   (),
        .chain_in_data     (8'd0),
        .chain_in_frame    (1'b0),
        .port_enable       (),
        .trig_enable       (trig_enable),
        .trig_error_enable (),
        .trig_valid        (1'b0),
        .holdoff_active    (),
        .compare_wake      (),
        .compare_req       (),
        .compare_write     (),
        .compare_word      (),
        .compare_wdata     (),
        .compare_clear     (),
        .compare_ack       (1'b0),
        .compare_rdata     (32'd0),
        .pair_wake         (),
        .bank_req          (),
        .bank_select       (),
        .bank_write        (),
        .bank_addr         (),
        .bank_wdata        (),
        .arm               (),
        .bank_ack          (8'd0),
        .bank_rdata        ('0),
        .sweep_busy        (8'd0)
    );

    always @(u_master.req_toggle) master_toggle_late <= #(toggle_delay) u_master.req_toggle;
    always @(u_master.align_req) align_request_late <= #(ready_delay) u_master.align_req;

    initial begin
        force u_master.u_core.req_toggle = master_toggle_late;
        force u_master.u_core.align_req = align_request_late;
    end

    //--------------------------------------------------------------------------------------------
    // ring responses

    logic [55:0] port_responses[$];
    logic [55:0] master_responses[$];
    logic [55:0] port_shift;
    logic [55:0] master_shift;
    int          port_bytes = 0;
    int          master_bytes = 0;

    always @(posedge ring_clk) begin
        if (port_out_frame === 1'b1) begin
            port_shift <= {port_shift[47:0], port_out_data};
            port_bytes <= port_bytes + 1;
        end else begin
            if (port_bytes == 7) begin
                port_responses.push_back(port_shift);
            end
            port_bytes <= 0;
        end
        if (master_out_frame === 1'b1) begin
            master_shift <= {master_shift[47:0], master_out_data};
            master_bytes <= master_bytes + 1;
        end else begin
            if (master_bytes == 7) begin
                master_responses.push_back(master_shift);
            end
            master_bytes <= 0;
        end
    end

    //--------------------------------------------------------------------------------------------
    // register accesses and their count on the core side

    int port_accesses = 0;
    int master_takes = 0;

    always @(posedge core_clk) begin
        if (access === 1'b1) begin
            port_accesses++;
        end
        if (u_master.u_core.take === 1'b1) begin
            master_takes++;
        end
    end

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("%t: %s", $realtime, message);
        end
    endfunction

    // One request and its response; the node is 0 for the port and 8 for the master.
    task automatic ring_access(input bit to_master, input logic [15:0] address, input logic [31:0] data,
                               output bit answered, output bit error);
        logic [55:0] request;
        logic [55:0] response;
        request = {1'b0, 3'b000, to_master ? 4'd8 : 4'd0, address, data};
        if (to_master) begin
            master_responses.delete();
        end else begin
            port_responses.delete();
        end
        for (int i = 0; i < 7; i++) begin
            @(negedge ring_clk);
            if (to_master) begin
                master_in_data = request[55 - 8 * i -: 8];
                master_in_frame = 1'b1;
            end else begin
                port_in_data = request[55 - 8 * i -: 8];
                port_in_frame = 1'b1;
            end
        end
        @(negedge ring_clk);
        master_in_data = 8'd0;
        master_in_frame = 1'b0;
        port_in_data = 8'd0;
        port_in_frame = 1'b0;
        answered = 0;
        error = 1;
        for (int i = 0; i < 200 && !answered; i++) begin
            @(posedge ring_clk);
            if (to_master && master_responses.size() != 0) begin
                response = master_responses.pop_front();
                answered = 1;
            end else if (!to_master && port_responses.size() != 0) begin
                response = port_responses.pop_front();
                answered = 1;
            end
        end
        if (!answered) begin
            fail($sformatf("no response from node %0d to a write of %h", to_master ? 8 : 0, address));
            return;
        end
        if (response[54] !== 1'b1 || response[47:32] !== address || response[31:0] !== data) begin
            fail($sformatf("response %h to request %h", response, request));
        end
        error = response[53];
    endtask

    // a write retried until it is answered without error
    task automatic write_register(input bit to_master, input logic [15:0] address, input logic [31:0] data);
        bit answered;
        bit error;
        for (int attempt = 0; attempt < 40; attempt++) begin
            ring_access(to_master, address, data, answered, error);
            if (!answered || !error) begin
                return;
            end
            repeat (10) @(posedge ring_clk);
        end
        fail($sformatf("node %0d refuses writes after a ring reset", to_master ? 8 : 0));
    endtask

    //--------------------------------------------------------------------------------------------
    // sweep

    int port_writes = 0;
    int master_writes = 0;
    bit written = 0;

    // One case: 40 resets, each after an odd number of writes since the last realignment. A ring
    // reset of 8 ring cycles must leave CTRL and TRIG_EN as written, and a core reset of 16 core
    // cycles, started 0 to 6 core cycles after a ring edge, must leave them at 0. A core-side
    // access that no write asked for fails the case.
    task automatic reset_sweep(string name, bit core_reset);
        int port_faults;
        int master_faults;
        int port_before;
        int master_before;
        port_faults = 0;
        master_faults = 0;
        for (int reset = 0; reset < RESETS; reset++) begin
            for (int write = 0; write < 1 + 2 * (reset % 2); write++) begin
                write_register(0, CTRL, VALUE);
                write_register(1, TRIG_EN, VALUE);
                port_writes++;
                master_writes++;
            end
            written = !core_reset;
            repeat (4) @(posedge ring_clk);
            if (port_accesses != port_writes || master_takes != master_writes) begin
                fail($sformatf("%0d port accesses for %0d writes, %0d master accesses for %0d writes",
                               port_accesses, port_writes, master_takes, master_writes));
            end
            port_before = port_accesses;
            master_before = master_takes;

            core_slip = 1;
            if (core_reset) begin
                @(posedge ring_clk);
                repeat (reset % 7) @(negedge core_clk);
                core_rst_n = 1'b0;
                repeat (16) @(negedge core_clk);
                core_rst_n = 1'b1;
            end else begin
                @(negedge ring_clk);
                ring_rst_n = 1'b0;
                repeat (8) @(negedge ring_clk);
                ring_rst_n = 1'b1;
            end
            repeat (60) @(posedge ring_clk);

            if (port_accesses != port_before || (core_reset && ctrl !== 5'd0)) begin
                port_faults++;
                fail($sformatf("%s, reset %0d: %0d port accesses without a request, CTRL %h", name, reset,
                               port_accesses - port_before, ctrl));
            end
            if (master_takes != master_before || (core_reset && trig_enable !== 8'd0)) begin
                master_faults++;
                fail($sformatf("%s, reset %0d: %0d master accesses without a request, TRIG_EN %h", name,
                               reset, master_takes - master_before, trig_enable));
            end
            port_writes += port_accesses - port_before;
            master_writes += master_takes - master_before;
        end
        $display("%s: %0d resets, %0d with a port access of their own, %0d with a master access of their own",
                 name, RESETS, port_faults, master_faults);
    endtask

    // CTRL and TRIG_EN hold the written value from the first write on
    logic [4:0] ctrl_before = VALUE[4:0];
    logic [7:0] trig_enable_before = VALUE[7:0];

    always @(negedge core_clk) begin
        if (written && core_reset_n === 1'b1) begin
            if (ctrl !== ctrl_before && ctrl_before === VALUE[4:0]) begin
                fail($sformatf("CTRL changes from %h to %h", ctrl_before, ctrl));
            end
            if (trig_enable !== trig_enable_before && trig_enable_before === VALUE[7:0]) begin
                fail($sformatf("TRIG_EN changes from %h to %h", trig_enable_before, trig_enable));
            end
            ctrl_before = ctrl;
            trig_enable_before = trig_enable;
        end
    end

    initial begin
        $timeformat(-9, 2, " ns", 10);
        repeat (24) @(negedge core_clk);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;

        ready_delay = 0.3;
        toggle_delay = 0.0;
        reset_sweep("ready late", 0);

        ready_delay = 0.0;
        toggle_delay = 0.3;
        reset_sweep("toggle late", 0);

        ready_delay = 0.0;
        toggle_delay = 0.0;
        reset_sweep("core reset", 1);

        if (errors == 0) begin
            $display("RING RESET PASS");
        end else begin
            $error("RING RESET FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $error("RING RESET FAIL: watchdog");
        $finish;
    end

endmodule
