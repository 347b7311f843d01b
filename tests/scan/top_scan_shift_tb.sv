`timescale 1ns/1ps
// Scan shift through every chain of the top's final netlist
module top_scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MARGIN = 64;

    logic scan_clk = 1'b0;
    always #5 scan_clk = ~scan_clk;

    // Functional clocks
    // They keep running so that a clock mux that does not select scan_clk in test mode corrupts the
    // shift.
    logic core_clk = 1'b0;
    logic lnk_clk = 1'b0;
    logic ring_clk = 1'b0;
    always #0.444 core_clk = ~core_clk;
    always #0.889 lnk_clk = ~lnk_clk;
    always #2.5 ring_clk = ~ring_clk;

    // PPI, timebase and ring inputs
    // They change on every link clock edge, because in shift every register takes its scan input
    // and nothing that arrives on them may reach a chain.
    logic [7:0][31:0] ppi_data = '0;
    logic [7:0][3:0]  ppi_valid = '0;
    logic [7:0][3:0]  ppi_active = '0;
    logic [47:0]      tbase = '0;
    logic [7:0]       ring_data = '0;
    logic             ring_frame = 1'b0;
    always @(posedge lnk_clk) begin
        for (int port = 0; port < 8; port++) begin
            ppi_data[port] <= $urandom();
            ppi_valid[port] <= 4'($urandom());
            ppi_active[port] <= 4'($urandom());
        end
        tbase <= {16'($urandom()), 32'($urandom())};
        ring_data <= 8'($urandom());
        ring_frame <= 1'($urandom());
    end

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

    dtrig_top dut (
        .ppi0_rx_data   (ppi_data[0]),
        .ppi0_rx_valid  (ppi_valid[0]),
        .ppi0_rx_active (ppi_active[0]),
        .lnk_clk0       (lnk_clk),
        .lnk_rst_n0     (1'b1),
        .ppi1_rx_data   (ppi_data[1]),
        .ppi1_rx_valid  (ppi_valid[1]),
        .ppi1_rx_active (ppi_active[1]),
        .lnk_clk1       (lnk_clk),
        .lnk_rst_n1     (1'b1),
        .ppi2_rx_data   (ppi_data[2]),
        .ppi2_rx_valid  (ppi_valid[2]),
        .ppi2_rx_active (ppi_active[2]),
        .lnk_clk2       (lnk_clk),
        .lnk_rst_n2     (1'b1),
        .ppi3_rx_data   (ppi_data[3]),
        .ppi3_rx_valid  (ppi_valid[3]),
        .ppi3_rx_active (ppi_active[3]),
        .lnk_clk3       (lnk_clk),
        .lnk_rst_n3     (1'b1),
        .ppi4_rx_data   (ppi_data[4]),
        .ppi4_rx_valid  (ppi_valid[4]),
        .ppi4_rx_active (ppi_active[4]),
        .lnk_clk4       (lnk_clk),
        .lnk_rst_n4     (1'b1),
        .ppi5_rx_data   (ppi_data[5]),
        .ppi5_rx_valid  (ppi_valid[5]),
        .ppi5_rx_active (ppi_active[5]),
        .lnk_clk5       (lnk_clk),
        .lnk_rst_n5     (1'b1),
        .ppi6_rx_data   (ppi_data[6]),
        .ppi6_rx_valid  (ppi_valid[6]),
        .ppi6_rx_active (ppi_active[6]),
        .lnk_clk6       (lnk_clk),
        .lnk_rst_n6     (1'b1),
        .ppi7_rx_data   (ppi_data[7]),
        .ppi7_rx_valid  (ppi_valid[7]),
        .ppi7_rx_active (ppi_active[7]),
        .lnk_clk7       (lnk_clk),
        .lnk_rst_n7     (1'b1),
        .tbase          (tbase),
        .trig_valid     (),
        .trig_port      (),
        .trig_time      (),
        .ring_in_data   (ring_data),
        .ring_in_frame  (ring_frame),
        .ring_out_data  (),
        .ring_out_frame (),
        .core_clk       (core_clk),
        .core_rst_n     (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .scan_clk       (scan_clk),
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

    // One pass
    initial begin
        int    total;
        string lengths;
        total = 0;
        lengths = "";
        wait (span > 0);
        run = 1'b1;
        wait (&done);
        run = 1'b0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            total += errors[chain];
            lengths = $sformatf("%s %0d", lengths, expected_length[chain]);
        end
        if (total != 0) begin
            $fatal(1, "SCAN SHIFT FAIL: %0d errors over %0d chains", total, CHAINS);
        end
        $display("SCAN SHIFT PASS: %0d chains of the top, lengths%s", CHAINS, lengths);
        $finish;
    end

endmodule
