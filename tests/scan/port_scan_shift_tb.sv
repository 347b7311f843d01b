`timescale 1ns/1ps
// Scan shift through every chain of the partition's final netlist
module port_scan_shift_tb;

    localparam int CHAINS = 4;
    localparam int PASSES = 2;
    localparam int MARGIN = 64;

    logic scan_clk = 1'b0;
    always #5 scan_clk = ~scan_clk;

    // Clock pins
    // One scan clock reaches the three pins at fixed offsets. The first pass has core_clk last,
    // as in the trunk plan, so that each change of clock tree along a chain is a hold hazard that
    // only the lockup latch covers. The second pass reverses the order.
    realtime core_delay;
    realtime ring_delay;
    realtime lnk_delay;
    logic    core_clk = 1'b0;
    logic    ring_clk = 1'b0;
    logic    lnk_clk = 1'b0;

    always @(scan_clk) core_clk <= #(core_delay) scan_clk;
    always @(scan_clk) ring_clk <= #(ring_delay) scan_clk;
    always @(scan_clk) lnk_clk <= #(lnk_delay) scan_clk;

    // Chains
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;
    int                expected_length [CHAINS];
    logic [CHAINS-1:0] expected_inverted;
    int                span = 0;
    logic              run = 1'b0;
    logic [CHAINS-1:0] done;
    int                errors [CHAINS];

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        scan_chain_check #(.CHAIN(chain)) check (
            .clock             (scan_clk),
            .scan_out          (scan_out[chain]),
            .scan_in           (scan_in[chain]),
            .expected_length   (expected_length[chain]),
            .expected_inverted (expected_inverted[chain]),
            .span              (span),
            .run               (run),
            .done              (done[chain]),
            .errors            (errors[chain])
        );
    end

    dtrig_port dut (
        .core_clk       (core_clk),
        .core_rst_n     (1'b1),
        .lnk_clk        (lnk_clk),
        .lnk_rst_n      (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ppi_rx_data    (32'd0),
        .ppi_rx_valid   (4'd0),
        .ppi_rx_active  (4'd0),
        .ring_in_data   (8'd0),
        .ring_in_frame  (1'b0),
        .ring_out_data  (),
        .ring_out_frame (),
        .ring_pending   (),
        .wr_valid       (),
        .wr_kind        (),
        .wr_addr        (),
        .wr_data        (),
        .wr_mask        (),
        .wr_wake        (),
        .wr_credit      (1'b0),
        .evt_ecc_err    (),
        .evt_crc_err    (),
        .lnk_active     (),
        .core_idle      (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Expected chains from the chain report
    initial begin
        int longest;
        int inverted;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), expected_length[chain])) begin
                $fatal(1, "no expected length for chain %0d", chain);
            end
            if (!$value$plusargs($sformatf("scan_inverted%0d=%%d", chain), inverted)) begin
                $fatal(1, "no expected parity for chain %0d", chain);
            end
            expected_inverted[chain] = inverted[0];
            longest = expected_length[chain] > longest ? expected_length[chain] : longest;
        end
        span = longest + MARGIN;
    end

    // Passes
    initial begin
        int    total;
        string lengths;
        total = 0;
        lengths = "";
        wait (span > 0);
        for (int pass = 0; pass < PASSES; pass++) begin
            if (pass == 0) begin
                core_delay = 0.35;
                ring_delay = 0.15;
                lnk_delay = 0.05;
            end else begin
                core_delay = 0.05;
                ring_delay = 0.15;
                lnk_delay = 0.35;
            end
            $display("pass %0d: core_clk %0.2f ns, ring_clk %0.2f ns, lnk_clk %0.2f ns after the scan clock",
                     pass, core_delay, ring_delay, lnk_delay);
            run = 1'b1;
            wait (&done);
            run = 1'b0;
            wait (done == '0);
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            total += errors[chain];
            lengths = $sformatf("%s %0d", lengths, expected_length[chain]);
        end
        if (total != 0) begin
            $fatal(1, "SCAN SHIFT FAIL: %0d errors over %0d chains", total, CHAINS);
        end
        $display("SCAN SHIFT PASS: %0d chains of the partition, lengths%s, %0d clock orders", CHAINS, lengths,
                 PASSES);
        $finish;
    end

endmodule
