`timescale 1ns/1ps
// Four-state reset check: from an unknown start, every reset held for its minimum length,
// then no control output of the top or of any partition may be unknown.
module reset_x_tb;

    logic core_clk = 1'b0;
    logic lnk_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic lnk_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    int   errors = 0;

    always #0.44445 core_clk = ~core_clk;
    always #0.8889 lnk_clk = ~lnk_clk;
    always #2.5 ring_clk = ~ring_clk;

    logic        trig_valid;
    logic [2:0]  trig_port;
    logic [47:0] trig_time;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic [7:0]  scan_out;
    logic [47:0] tbase = 48'd0;

    always @(posedge core_clk) tbase <= tbase + 48'd1;

    dtrig_top dut (
        .ppi0_rx_data   (32'd0),
        .ppi0_rx_valid  (4'd0),
        .ppi0_rx_active (4'd0),
        .lnk_clk0       (lnk_clk),
        .lnk_rst_n0     (lnk_rst_n),
        .ppi1_rx_data   (32'd0),
        .ppi1_rx_valid  (4'd0),
        .ppi1_rx_active (4'd0),
        .lnk_clk1       (lnk_clk),
        .lnk_rst_n1     (lnk_rst_n),
        .ppi2_rx_data   (32'd0),
        .ppi2_rx_valid  (4'd0),
        .ppi2_rx_active (4'd0),
        .lnk_clk2       (lnk_clk),
        .lnk_rst_n2     (lnk_rst_n),
        .ppi3_rx_data   (32'd0),
        .ppi3_rx_valid  (4'd0),
        .ppi3_rx_active (4'd0),
        .lnk_clk3       (lnk_clk),
        .lnk_rst_n3     (lnk_rst_n),
        .ppi4_rx_data   (32'd0),
        .ppi4_rx_valid  (4'd0),
        .ppi4_rx_active (4'd0),
        .lnk_clk4       (lnk_clk),
        .lnk_rst_n4     (lnk_rst_n),
        .ppi5_rx_data   (32'd0),
        .ppi5_rx_valid  (4'd0),
        .ppi5_rx_active (4'd0),
        .lnk_clk5       (lnk_clk),
        .lnk_rst_n5     (lnk_rst_n),
        .ppi6_rx_data   (32'd0),
        .ppi6_rx_valid  (4'd0),
        .ppi6_rx_active (4'd0),
        .lnk_clk6       (lnk_clk),
        .lnk_rst_n6     (lnk_rst_n),
        .ppi7_rx_data   (32'd0),
        .ppi7_rx_valid  (4'd0),
        .ppi7_rx_active (4'd0),
        .lnk_clk7       (lnk_clk),
        .lnk_rst_n7     (lnk_rst_n),
        .tbase          (tbase),
        .trig_valid     (trig_valid),
        .trig_port      (trig_port),
        .trig_time      (trig_time),
        .ring_in_data   (8'd0),
        .ring_in_frame  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_clk       (1'b0),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // control outputs of the top and of every partition
    logic [85:0] controls;

    assign controls = {
        trig_valid, trig_port, ring_out_frame,
        dut.u_port0.wr_valid, dut.u_port0.wr_wake, dut.u_port0.evt_ecc_err, dut.u_port0.evt_crc_err,
        dut.u_port0.lnk_active, dut.u_port0.ring_pending, dut.u_port0.core_idle, dut.u_port0.ring_out_frame,
        dut.u_port1.wr_valid, dut.u_port1.wr_wake, dut.u_port1.evt_ecc_err, dut.u_port1.evt_crc_err,
        dut.u_port1.lnk_active, dut.u_port1.ring_pending, dut.u_port1.core_idle, dut.u_port1.ring_out_frame,
        dut.u_port2.wr_valid, dut.u_port2.wr_wake, dut.u_port2.evt_ecc_err, dut.u_port2.evt_crc_err,
        dut.u_port2.lnk_active, dut.u_port2.ring_pending, dut.u_port2.core_idle, dut.u_port2.ring_out_frame,
        dut.u_port3.wr_valid, dut.u_port3.wr_wake, dut.u_port3.evt_ecc_err, dut.u_port3.evt_crc_err,
        dut.u_port3.lnk_active, dut.u_port3.ring_pending, dut.u_port3.core_idle, dut.u_port3.ring_out_frame,
        dut.u_port4.wr_valid, dut.u_port4.wr_wake, dut.u_port4.evt_ecc_err, dut.u_port4.evt_crc_err,
        dut.u_port4.lnk_active, dut.u_port4.ring_pending, dut.u_port4.core_idle, dut.u_port4.ring_out_frame,
        dut.u_port5.wr_valid, dut.u_port5.wr_wake, dut.u_port5.evt_ecc_err, dut.u_port5.evt_crc_err,
        dut.u_port5.lnk_active, dut.u_port5.ring_pending, dut.u_port5.core_idle, dut.u_port5.ring_out_frame,
        dut.u_port6.wr_valid, dut.u_port6.wr_wake, dut.u_port6.evt_ecc_err, dut.u_port6.evt_crc_err,
        dut.u_port6.lnk_active, dut.u_port6.ring_pending, dut.u_port6.core_idle, dut.u_port6.ring_out_frame,
        dut.u_port7.wr_valid, dut.u_port7.wr_wake, dut.u_port7.evt_ecc_err, dut.u_port7.evt_crc_err,
        dut.u_port7.lnk_active, dut.u_port7.ring_pending, dut.u_port7.core_idle, dut.u_port7.ring_out_frame,
        dut.u_clock_ctrl.port_gate_enable, dut.u_clock_ctrl.pair_gate_enable, dut.u_clock_ctrl.compare_gate_enable
    };

    // Resets at their minimum lengths: 16 core, 8 link and 8 ring cycles. +core_reset_cycles=N
    // shortens the core reset, which must make the check fail.
    int core_reset_cycles = 16;

    initial begin
        void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
        #0.1;
        if (!$isunknown(controls)) begin
            $display("RESET X FAIL: the start state is not unknown");
            errors++;
        end
        repeat (core_reset_cycles) @(posedge core_clk);
        core_rst_n = 1'b1;
    end

    initial begin
        repeat (8) @(posedge lnk_clk);
        lnk_rst_n = 1'b1;
    end

    initial begin
        repeat (8) @(posedge ring_clk);
        ring_rst_n = 1'b1;
    end

    // Checked from four core cycles after the last reset release, for 400 cycles, which spans the
    // gates' 32-cycle hold, their closing and the link and ring handshakes.
    initial begin
        wait (core_rst_n && lnk_rst_n && ring_rst_n);
        repeat (4) @(posedge core_clk);
        repeat (400) begin
            @(negedge core_clk);
            if ($isunknown(controls)) begin
                errors++;
                if (errors <= 10) begin
                    $display("unknown control output at %t: %b", $realtime, controls);
                end
            end
        end
        if (errors == 0) begin
            $display("RESET X PASS");
        end else begin
            $error("RESET X FAIL: %0d cycles with an unknown control output", errors);
        end
        $finish;
    end

endmodule
