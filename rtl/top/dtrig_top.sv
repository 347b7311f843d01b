// Alcova-DTRIG top: eight port partitions, their bank pairs, the read chain and the
// compare engine, the ring master and the clock controller with the core-clock gates.
// Every region of core_clk except the controller, the timebase register and the ring
// master's core side sits behind its own regional gate.
module dtrig_top (
    // port 0
    input  logic [31:0]  ppi0_rx_data,
    input  logic [3:0]   ppi0_rx_valid,
    input  logic [3:0]   ppi0_rx_active,
    input  logic         lnk_clk0,
    input  logic         lnk_rst_n0,

    // port 1
    input  logic [31:0]  ppi1_rx_data,
    input  logic [3:0]   ppi1_rx_valid,
    input  logic [3:0]   ppi1_rx_active,
    input  logic         lnk_clk1,
    input  logic         lnk_rst_n1,

    // port 2
    input  logic [31:0]  ppi2_rx_data,
    input  logic [3:0]   ppi2_rx_valid,
    input  logic [3:0]   ppi2_rx_active,
    input  logic         lnk_clk2,
    input  logic         lnk_rst_n2,

    // port 3
    input  logic [31:0]  ppi3_rx_data,
    input  logic [3:0]   ppi3_rx_valid,
    input  logic [3:0]   ppi3_rx_active,
    input  logic         lnk_clk3,
    input  logic         lnk_rst_n3,

    // port 4
    input  logic [31:0]  ppi4_rx_data,
    input  logic [3:0]   ppi4_rx_valid,
    input  logic [3:0]   ppi4_rx_active,
    input  logic         lnk_clk4,
    input  logic         lnk_rst_n4,

    // port 5
    input  logic [31:0]  ppi5_rx_data,
    input  logic [3:0]   ppi5_rx_valid,
    input  logic [3:0]   ppi5_rx_active,
    input  logic         lnk_clk5,
    input  logic         lnk_rst_n5,

    // port 6
    input  logic [31:0]  ppi6_rx_data,
    input  logic [3:0]   ppi6_rx_valid,
    input  logic [3:0]   ppi6_rx_active,
    input  logic         lnk_clk6,
    input  logic         lnk_rst_n6,

    // port 7
    input  logic [31:0]  ppi7_rx_data,
    input  logic [3:0]   ppi7_rx_valid,
    input  logic [3:0]   ppi7_rx_active,
    input  logic         lnk_clk7,
    input  logic         lnk_rst_n7,

    // timebase and trigger
    input  logic [47:0]  tbase,
    output logic         trig_valid,
    output logic [2:0]   trig_port,
    output logic [47:0]  trig_time,

    // register ring
    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_frame,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_frame,

    // clocks and resets
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    // test
    input  logic         scan_clk,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // clock roots at the west entry
    logic core_root;
    logic ring_root;

    clk_mux u_mux_core (
        .clk_func    (core_clk),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk_out     (core_root)
    );

    clk_mux u_mux_ring (
        .clk_func    (ring_clk),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk_out     (ring_root)
    );

    // link clock roots beside the partitions
    logic [7:0] lnk_clk_in;
    logic [7:0] lnk_rst_n_in;
    logic [7:0] lnk_root;

    assign lnk_clk_in   = {lnk_clk7, lnk_clk6, lnk_clk5, lnk_clk4, lnk_clk3, lnk_clk2, lnk_clk1, lnk_clk0};
    assign lnk_rst_n_in = {lnk_rst_n7, lnk_rst_n6, lnk_rst_n5, lnk_rst_n4, lnk_rst_n3, lnk_rst_n2, lnk_rst_n1, lnk_rst_n0};

    clk_mux u_mux_lnk0 (
        .clk_func    (lnk_clk_in[0]),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk_out     (lnk_root[0])
    );

    clk_mux u_mux_lnk1 (
        .clk_func    (lnk_clk_in[1]),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk_out     (lnk_root[1])
    );

    clk_mux u_mux_lnk2 (
        .clk_func    (lnk_clk_in[2]),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk_out     (lnk_root[2])
    );

    clk_mux u_mux_lnk3 (
        .clk_func    (lnk_clk_in[3]),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk_out     (lnk_root[3])
    );

    clk_mux u_mux_lnk4 (
        .clk_func    (lnk_clk_in[4]),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk_out     (lnk_root[4])
    );

    clk_mux u_mux_lnk5 (
        .clk_func    (lnk_clk_in[5]),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk_out     (lnk_root[5])
    );

    clk_mux u_mux_lnk6 (
        .clk_func    (lnk_clk_in[6]),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk_out     (lnk_root[6])
    );

    clk_mux u_mux_lnk7 (
        .clk_func    (lnk_clk_in[7]),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk_out     (lnk_root[7])
    );

    // reset synchronizers; the partitions synchronize the raw resets themselves
    logic core_rst_sync_n;
    logic ring_rst_sync_n;

    reset_sync u_core_reset (
        .clk       (core_root),
        .rst_n_raw (core_rst_n),
        .rst_n     (core_rst_sync_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_root),
        .rst_n_raw (ring_rst_n),
        .rst_n     (ring_rst_sync_n)
    );

    // timebase input register at the east edge
    logic [47:0] now;

    always_ff @(posedge core_root) begin
        if (!core_rst_sync_n) begin
            now <= '0;
        end else begin
            now <= tbase;
        end
    end

    // regional gates
    logic       gate_test_enable;
    logic [7:0] port_gate_enable;
    logic [7:0] pair_gate_enable;
    logic       compare_gate_enable;
    logic [7:0] port_clk;
    logic [7:0] pair_clk;
    logic       compare_clk;

    assign gate_test_enable = scan_en | test_mode;

    clk_gate u_gate_port0 (
        .clk_in      (core_root),
        .enable      (port_gate_enable[0]),
        .test_enable (gate_test_enable),
        .clk_out     (port_clk[0])
    );

    clk_gate u_gate_port1 (
        .clk_in      (core_root),
        .enable      (port_gate_enable[1]),
        .test_enable (gate_test_enable),
        .clk_out     (port_clk[1])
    );

    clk_gate u_gate_port2 (
        .clk_in      (core_root),
        .enable      (port_gate_enable[2]),
        .test_enable (gate_test_enable),
        .clk_out     (port_clk[2])
    );

    clk_gate u_gate_port3 (
        .clk_in      (core_root),
        .enable      (port_gate_enable[3]),
        .test_enable (gate_test_enable),
        .clk_out     (port_clk[3])
    );

    clk_gate u_gate_port4 (
        .clk_in      (core_root),
        .enable      (port_gate_enable[4]),
        .test_enable (gate_test_enable),
        .clk_out     (port_clk[4])
    );

    clk_gate u_gate_port5 (
        .clk_in      (core_root),
        .enable      (port_gate_enable[5]),
        .test_enable (gate_test_enable),
        .clk_out     (port_clk[5])
    );

    clk_gate u_gate_port6 (
        .clk_in      (core_root),
        .enable      (port_gate_enable[6]),
        .test_enable (gate_test_enable),
        .clk_out     (port_clk[6])
    );

    clk_gate u_gate_port7 (
        .clk_in      (core_root),
        .enable      (port_gate_enable[7]),
        .test_enable (gate_test_enable),
        .clk_out     (port_clk[7])
    );

    clk_gate u_gate_pair0 (
        .clk_in      (core_root),
        .enable      (pair_gate_enable[0]),
        .test_enable (gate_test_enable),
        .clk_out     (pair_clk[0])
    );

    clk_gate u_gate_pair1 (
        .clk_in      (core_root),
        .enable      (pair_gate_enable[1]),
        .test_enable (gate_test_enable),
        .clk_out     (pair_clk[1])
    );

    clk_gate u_gate_pair2 (
        .clk_in      (core_root),
        .enable      (pair_gate_enable[2]),
        .test_enable (gate_test_enable),
        .clk_out     (pair_clk[2])
    );

    clk_gate u_gate_pair3 (
        .clk_in      (core_root),
        .enable      (pair_gate_enable[3]),
        .test_enable (gate_test_enable),
        .clk_out     (pair_clk[3])
    );

    clk_gate u_gate_pair4 (
        .clk_in      (core_root),
        .enable      (pair_gate_enable[4]),
        .test_enable (gate_test_enable),
        .clk_out     (pair_clk[4])
    );

    clk_gate u_gate_pair5 (
        .clk_in      (core_root),
        .enable      (pair_gate_enable[5]),
        .test_enable (gate_test_enable),
        .clk_out     (pair_clk[5])
    );

    clk_gate u_gate_pair6 (
        .clk_in      (core_root),
        .enable      (pair_gate_enable[6]),
        .test_enable (gate_test_enable),
        .clk_out     (pair_clk[6])
    );

    clk_gate u_gate_pair7 (
        .clk_in      (core_root),
        .enable      (pair_gate_enable[7]),
        .test_enable (gate_test_enable),
        .clk_out     (pair_clk[7])
    );

    clk_gate u_gate_compare (
        .clk_in      (core_root),
        .enable      (compare_gate_enable),
        .test_enable (gate_test_enable),
        .clk_out     (compare_clk)
    );

    // write channels
    logic [7:0]         wr_valid;
    logic [7:0][1:0]    wr_kind;
    logic [7:0][7:0]    wr_addr;
    logic [7:0][119:0]  wr_data;
    logic [7:0][3:0]    wr_mask;
    logic [7:0]         wr_wake;
    logic [7:0]         wr_credit;
    logic [7:0]         evt_ecc_err;
    logic [7:0]         evt_crc_err;
    logic [7:0]         lnk_active;
    logic [7:0]         ring_pending;
    logic [7:0]         port_idle;
    logic [7:0][3:0]    port_scan_out;

    // ring links in ring order: master, ports 0, 1, 2, 3, 7, 6, 5, 4, master
    logic [8:0][7:0]    ring_link_data;
    logic [8:0]         ring_link_frame;

    // partitions
    logic [31:0] ppi_rx_data   [8];
    logic [3:0]  ppi_rx_valid  [8];
    logic [3:0]  ppi_rx_active [8];

    assign ppi_rx_data[0]   = ppi0_rx_data;
    assign ppi_rx_valid[0]  = ppi0_rx_valid;
    assign ppi_rx_active[0] = ppi0_rx_active;

    assign ppi_rx_data[1]   = ppi1_rx_data;
    assign ppi_rx_valid[1]  = ppi1_rx_valid;
    assign ppi_rx_active[1] = ppi1_rx_active;

    assign ppi_rx_data[2]   = ppi2_rx_data;
    assign ppi_rx_valid[2]  = ppi2_rx_valid;
    assign ppi_rx_active[2] = ppi2_rx_active;

    assign ppi_rx_data[3]   = ppi3_rx_data;
    assign ppi_rx_valid[3]  = ppi3_rx_valid;
    assign ppi_rx_active[3] = ppi3_rx_active;

    assign ppi_rx_data[4]   = ppi4_rx_data;
    assign ppi_rx_valid[4]  = ppi4_rx_valid;
    assign ppi_rx_active[4] = ppi4_rx_active;

    assign ppi_rx_data[5]   = ppi5_rx_data;
    assign ppi_rx_valid[5]  = ppi5_rx_valid;
    assign ppi_rx_active[5] = ppi5_rx_active;

    assign ppi_rx_data[6]   = ppi6_rx_data;
    assign ppi_rx_valid[6]  = ppi6_rx_valid;
    assign ppi_rx_active[6] = ppi6_rx_active;

    assign ppi_rx_data[7]   = ppi7_rx_data;
    assign ppi_rx_valid[7]  = ppi7_rx_valid;
    assign ppi_rx_active[7] = ppi7_rx_active;

    dtrig_port u_port0 (
        .lnk_clk        (lnk_root[0]),
        .lnk_rst_n      (lnk_rst_n_in[0]),
        .ppi_rx_data    (ppi_rx_data[0]),
        .ppi_rx_valid   (ppi_rx_valid[0]),
        .ppi_rx_active  (ppi_rx_active[0]),
        .wr_valid       (wr_valid[0]),
        .wr_kind        (wr_kind[0]),
        .wr_addr        (wr_addr[0]),
        .wr_data        (wr_data[0]),
        .wr_mask        (wr_mask[0]),
        .wr_wake        (wr_wake[0]),
        .wr_credit      (wr_credit[0]),
        .evt_ecc_err    (evt_ecc_err[0]),
        .evt_crc_err    (evt_crc_err[0]),
        .lnk_active     (lnk_active[0]),
        .ring_pending   (ring_pending[0]),
        .core_idle      (port_idle[0]),
        .ring_clk       (ring_root),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_link_data[0]),
        .ring_in_frame  (ring_link_frame[0]),
        .ring_out_data  (ring_link_data[1]),
        .ring_out_frame (ring_link_frame[1]),
        .core_clk       (port_clk[0]),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (port_scan_out[0])
    );

    dtrig_port u_port1 (
        .lnk_clk        (lnk_root[1]),
        .lnk_rst_n      (lnk_rst_n_in[1]),
        .ppi_rx_data    (ppi_rx_data[1]),
        .ppi_rx_valid   (ppi_rx_valid[1]),
        .ppi_rx_active  (ppi_rx_active[1]),
        .wr_valid       (wr_valid[1]),
        .wr_kind        (wr_kind[1]),
        .wr_addr        (wr_addr[1]),
        .wr_data        (wr_data[1]),
        .wr_mask        (wr_mask[1]),
        .wr_wake        (wr_wake[1]),
        .wr_credit      (wr_credit[1]),
        .evt_ecc_err    (evt_ecc_err[1]),
        .evt_crc_err    (evt_crc_err[1]),
        .lnk_active     (lnk_active[1]),
        .ring_pending   (ring_pending[1]),
        .core_idle      (port_idle[1]),
        .ring_clk       (ring_root),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_link_data[1]),
        .ring_in_frame  (ring_link_frame[1]),
        .ring_out_data  (ring_link_data[2]),
        .ring_out_frame (ring_link_frame[2]),
        .core_clk       (port_clk[1]),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (port_scan_out[1])
    );

    dtrig_port u_port2 (
        .lnk_clk        (lnk_root[2]),
        .lnk_rst_n      (lnk_rst_n_in[2]),
        .ppi_rx_data    (ppi_rx_data[2]),
        .ppi_rx_valid   (ppi_rx_valid[2]),
        .ppi_rx_active  (ppi_rx_active[2]),
        .wr_valid       (wr_valid[2]),
        .wr_kind        (wr_kind[2]),
        .wr_addr        (wr_addr[2]),
        .wr_data        (wr_data[2]),
        .wr_mask        (wr_mask[2]),
        .wr_wake        (wr_wake[2]),
        .wr_credit      (wr_credit[2]),
        .evt_ecc_err    (evt_ecc_err[2]),
        .evt_crc_err    (evt_crc_err[2]),
        .lnk_active     (lnk_active[2]),
        .ring_pending   (ring_pending[2]),
        .core_idle      (port_idle[2]),
        .ring_clk       (ring_root),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_link_data[2]),
        .ring_in_frame  (ring_link_frame[2]),
        .ring_out_data  (ring_link_data[3]),
        .ring_out_frame (ring_link_frame[3]),
        .core_clk       (port_clk[2]),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (port_scan_out[2])
    );

    dtrig_port u_port3 (
        .lnk_clk        (lnk_root[3]),
        .lnk_rst_n      (lnk_rst_n_in[3]),
        .ppi_rx_data    (ppi_rx_data[3]),
        .ppi_rx_valid   (ppi_rx_valid[3]),
        .ppi_rx_active  (ppi_rx_active[3]),
        .wr_valid       (wr_valid[3]),
        .wr_kind        (wr_kind[3]),
        .wr_addr        (wr_addr[3]),
        .wr_data        (wr_data[3]),
        .wr_mask        (wr_mask[3]),
        .wr_wake        (wr_wake[3]),
        .wr_credit      (wr_credit[3]),
        .evt_ecc_err    (evt_ecc_err[3]),
        .evt_crc_err    (evt_crc_err[3]),
        .lnk_active     (lnk_active[3]),
        .ring_pending   (ring_pending[3]),
        .core_idle      (port_idle[3]),
        .ring_clk       (ring_root),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_link_data[3]),
        .ring_in_frame  (ring_link_frame[3]),
        .ring_out_data  (ring_link_data[4]),
        .ring_out_frame (ring_link_frame[4]),
        .core_clk       (port_clk[3]),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (port_scan_out[3])
    );

    dtrig_port u_port4 (
        .lnk_clk        (lnk_root[4]),
        .lnk_rst_n      (lnk_rst_n_in[4]),
        .ppi_rx_data    (ppi_rx_data[4]),
        .ppi_rx_valid   (ppi_rx_valid[4]),
        .ppi_rx_active  (ppi_rx_active[4]),
        .wr_valid       (wr_valid[4]),
        .wr_kind        (wr_kind[4]),
        .wr_addr        (wr_addr[4]),
        .wr_data        (wr_data[4]),
        .wr_mask        (wr_mask[4]),
        .wr_wake        (wr_wake[4]),
        .wr_credit      (wr_credit[4]),
        .evt_ecc_err    (evt_ecc_err[4]),
        .evt_crc_err    (evt_crc_err[4]),
        .lnk_active     (lnk_active[4]),
        .ring_pending   (ring_pending[4]),
        .core_idle      (port_idle[4]),
        .ring_clk       (ring_root),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_link_data[7]),
        .ring_in_frame  (ring_link_frame[7]),
        .ring_out_data  (ring_link_data[8]),
        .ring_out_frame (ring_link_frame[8]),
        .core_clk       (port_clk[4]),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (port_scan_out[4])
    );

    dtrig_port u_port5 (
        .lnk_clk        (lnk_root[5]),
        .lnk_rst_n      (lnk_rst_n_in[5]),
        .ppi_rx_data    (ppi_rx_data[5]),
        .ppi_rx_valid   (ppi_rx_valid[5]),
        .ppi_rx_active  (ppi_rx_active[5]),
        .wr_valid       (wr_valid[5]),
        .wr_kind        (wr_kind[5]),
        .wr_addr        (wr_addr[5]),
        .wr_data        (wr_data[5]),
        .wr_mask        (wr_mask[5]),
        .wr_wake        (wr_wake[5]),
        .wr_credit      (wr_credit[5]),
        .evt_ecc_err    (evt_ecc_err[5]),
        .evt_crc_err    (evt_crc_err[5]),
        .lnk_active     (lnk_active[5]),
        .ring_pending   (ring_pending[5]),
        .core_idle      (port_idle[5]),
        .ring_clk       (ring_root),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_link_data[6]),
        .ring_in_frame  (ring_link_frame[6]),
        .ring_out_data  (ring_link_data[7]),
        .ring_out_frame (ring_link_frame[7]),
        .core_clk       (port_clk[5]),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (port_scan_out[5])
    );

    dtrig_port u_port6 (
        .lnk_clk        (lnk_root[6]),
        .lnk_rst_n      (lnk_rst_n_in[6]),
        .ppi_rx_data    (ppi_rx_data[6]),
        .ppi_rx_valid   (ppi_rx_valid[6]),
        .ppi_rx_active  (ppi_rx_active[6]),
        .wr_valid       (wr_valid[6]),
        .wr_kind        (wr_kind[6]),
        .wr_addr        (wr_addr[6]),
        .wr_data        (wr_data[6]),
        .wr_mask        (wr_mask[6]),
        .wr_wake        (wr_wake[6]),
        .wr_credit      (wr_credit[6]),
        .evt_ecc_err    (evt_ecc_err[6]),
        .evt_crc_err    (evt_crc_err[6]),
        .lnk_active     (lnk_active[6]),
        .ring_pending   (ring_pending[6]),
        .core_idle      (port_idle[6]),
        .ring_clk       (ring_root),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_link_data[5]),
        .ring_in_frame  (ring_link_frame[5]),
        .ring_out_data  (ring_link_data[6]),
        .ring_out_frame (ring_link_frame[6]),
        .core_clk       (port_clk[6]),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (port_scan_out[6])
    );

    dtrig_port u_port7 (
        .lnk_clk        (lnk_root[7]),
        .lnk_rst_n      (lnk_rst_n_in[7]),
        .ppi_rx_data    (ppi_rx_data[7]),
        .ppi_rx_valid   (ppi_rx_valid[7]),
        .ppi_rx_active  (ppi_rx_active[7]),
        .wr_valid       (wr_valid[7]),
        .wr_kind        (wr_kind[7]),
        .wr_addr        (wr_addr[7]),
        .wr_data        (wr_data[7]),
        .wr_mask        (wr_mask[7]),
        .wr_wake        (wr_wake[7]),
        .wr_credit      (wr_credit[7]),
        .evt_ecc_err    (evt_ecc_err[7]),
        .evt_crc_err    (evt_crc_err[7]),
        .lnk_active     (lnk_active[7]),
        .ring_pending   (ring_pending[7]),
        .core_idle      (port_idle[7]),
        .ring_clk       (ring_root),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_link_data[4]),
        .ring_in_frame  (ring_link_frame[4]),
        .ring_out_data  (ring_link_data[5]),
        .ring_out_frame (ring_link_frame[5]),
        .core_clk       (port_clk[7]),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (port_scan_out[7])
    );

    // bank pairs
    logic [7:0]         mk_valid;
    logic [7:0][24:0]   mk_info;
    logic [7:0]         mk_overrun;
    logic [7:0][47:0]   mk_time;
    logic [7:0]         cmp_start;
    logic [7:0]         pair_rd_valid;
    logic [7:0]         pair_rd_last;
    logic [7:0][7:0]    pair_rd_addr;
    logic [7:0][127:0]  pair_rd_shadow;
    logic [7:0][127:0]  pair_rd_ref;
    logic [7:0]         pair_rd_overrun;
    logic [7:0]         bank_req;
    logic               bank_select;
    logic               bank_write;
    logic [7:0]         bank_addr;
    logic [127:0]       bank_wdata;
    logic [7:0]         bank_ack;
    logic [7:0][127:0]  bank_rdata;
    logic [7:0]         arm;
    logic [7:0]         sweep_busy;
    logic [7:0]         pair_idle;

    bank_pair u_pair0 (
        .clk        (pair_clk[0]),
        .rst_n      (core_rst_sync_n),
        .now        (now),
        .wr_valid   (wr_valid[0]),
        .wr_kind    (wr_kind[0]),
        .wr_addr    (wr_addr[0]),
        .wr_data    (wr_data[0]),
        .wr_mask    (wr_mask[0]),
        .wr_credit  (wr_credit[0]),
        .mk_valid   (mk_valid[0]),
        .mk_info    (mk_info[0]),
        .mk_overrun (mk_overrun[0]),
        .mk_time    (mk_time[0]),
        .cmp_start  (cmp_start[0]),
        .rd_valid   (pair_rd_valid[0]),
        .rd_last    (pair_rd_last[0]),
        .rd_addr    (pair_rd_addr[0]),
        .rd_shadow  (pair_rd_shadow[0]),
        .rd_ref     (pair_rd_ref[0]),
        .rd_overrun (pair_rd_overrun[0]),
        .ring_req   (bank_req[0]),
        .ring_bank  (bank_select),
        .ring_we    (bank_write),
        .ring_addr  (bank_addr),
        .ring_wdata (bank_wdata),
        .ring_ack   (bank_ack[0]),
        .ring_rdata (bank_rdata[0]),
        .arm        (arm[0]),
        .sweep_busy (sweep_busy[0]),
        .idle       (pair_idle[0])
    );

    bank_pair u_pair1 (
        .clk        (pair_clk[1]),
        .rst_n      (core_rst_sync_n),
        .now        (now),
        .wr_valid   (wr_valid[1]),
        .wr_kind    (wr_kind[1]),
        .wr_addr    (wr_addr[1]),
        .wr_data    (wr_data[1]),
        .wr_mask    (wr_mask[1]),
        .wr_credit  (wr_credit[1]),
        .mk_valid   (mk_valid[1]),
        .mk_info    (mk_info[1]),
        .mk_overrun (mk_overrun[1]),
        .mk_time    (mk_time[1]),
        .cmp_start  (cmp_start[1]),
        .rd_valid   (pair_rd_valid[1]),
        .rd_last    (pair_rd_last[1]),
        .rd_addr    (pair_rd_addr[1]),
        .rd_shadow  (pair_rd_shadow[1]),
        .rd_ref     (pair_rd_ref[1]),
        .rd_overrun (pair_rd_overrun[1]),
        .ring_req   (bank_req[1]),
        .ring_bank  (bank_select),
        .ring_we    (bank_write),
        .ring_addr  (bank_addr),
        .ring_wdata (bank_wdata),
        .ring_ack   (bank_ack[1]),
        .ring_rdata (bank_rdata[1]),
        .arm        (arm[1]),
        .sweep_busy (sweep_busy[1]),
        .idle       (pair_idle[1])
    );

    bank_pair u_pair2 (
        .clk        (pair_clk[2]),
        .rst_n      (core_rst_sync_n),
        .now        (now),
        .wr_valid   (wr_valid[2]),
        .wr_kind    (wr_kind[2]),
        .wr_addr    (wr_addr[2]),
        .wr_data    (wr_data[2]),
        .wr_mask    (wr_mask[2]),
        .wr_credit  (wr_credit[2]),
        .mk_valid   (mk_valid[2]),
        .mk_info    (mk_info[2]),
        .mk_overrun (mk_overrun[2]),
        .mk_time    (mk_time[2]),
        .cmp_start  (cmp_start[2]),
        .rd_valid   (pair_rd_valid[2]),
        .rd_last    (pair_rd_last[2]),
        .rd_addr    (pair_rd_addr[2]),
        .rd_shadow  (pair_rd_shadow[2]),
        .rd_ref     (pair_rd_ref[2]),
        .rd_overrun (pair_rd_overrun[2]),
        .ring_req   (bank_req[2]),
        .ring_bank  (bank_select),
        .ring_we    (bank_write),
        .ring_addr  (bank_addr),
        .ring_wdata (bank_wdata),
        .ring_ack   (bank_ack[2]),
        .ring_rdata (bank_rdata[2]),
        .arm        (arm[2]),
        .sweep_busy (sweep_busy[2]),
        .idle       (pair_idle[2])
    );

    bank_pair u_pair3 (
        .clk        (pair_clk[3]),
        .rst_n      (core_rst_sync_n),
        .now        (now),
        .wr_valid   (wr_valid[3]),
        .wr_kind    (wr_kind[3]),
        .wr_addr    (wr_addr[3]),
        .wr_data    (wr_data[3]),
        .wr_mask    (wr_mask[3]),
        .wr_credit  (wr_credit[3]),
        .mk_valid   (mk_valid[3]),
        .mk_info    (mk_info[3]),
        .mk_overrun (mk_overrun[3]),
        .mk_time    (mk_time[3]),
        .cmp_start  (cmp_start[3]),
        .rd_valid   (pair_rd_valid[3]),
        .rd_last    (pair_rd_last[3]),
        .rd_addr    (pair_rd_addr[3]),
        .rd_shadow  (pair_rd_shadow[3]),
        .rd_ref     (pair_rd_ref[3]),
        .rd_overrun (pair_rd_overrun[3]),
        .ring_req   (bank_req[3]),
        .ring_bank  (bank_select),
        .ring_we    (bank_write),
        .ring_addr  (bank_addr),
        .ring_wdata (bank_wdata),
        .ring_ack   (bank_ack[3]),
        .ring_rdata (bank_rdata[3]),
        .arm        (arm[3]),
        .sweep_busy (sweep_busy[3]),
        .idle       (pair_idle[3])
    );

    bank_pair u_pair4 (
        .clk        (pair_clk[4]),
        .rst_n      (core_rst_sync_n),
        .now        (now),
        .wr_valid   (wr_valid[4]),
        .wr_kind    (wr_kind[4]),
        .wr_addr    (wr_addr[4]),
        .wr_data    (wr_data[4]),
        .wr_mask    (wr_mask[4]),
        .wr_credit  (wr_credit[4]),
        .mk_valid   (mk_valid[4]),
        .mk_info    (mk_info[4]),
        .mk_overrun (mk_overrun[4]),
        .mk_time    (mk_time[4]),
        .cmp_start  (cmp_start[4]),
        .rd_valid   (pair_rd_valid[4]),
        .rd_last    (pair_rd_last[4]),
        .rd_addr    (pair_rd_addr[4]),
        .rd_shadow  (pair_rd_shadow[4]),
        .rd_ref     (pair_rd_ref[4]),
        .rd_overrun (pair_rd_overrun[4]),
        .ring_req   (bank_req[4]),
        .ring_bank  (bank_select),
        .ring_we    (bank_write),
        .ring_addr  (bank_addr),
        .ring_wdata (bank_wdata),
        .ring_ack   (bank_ack[4]),
        .ring_rdata (bank_rdata[4]),
        .arm        (arm[4]),
        .sweep_busy (sweep_busy[4]),
        .idle       (pair_idle[4])
    );

    bank_pair u_pair5 (
        .clk        (pair_clk[5]),
        .rst_n      (core_rst_sync_n),
        .now        (now),
        .wr_valid   (wr_valid[5]),
        .wr_kind    (wr_kind[5]),
        .wr_addr    (wr_addr[5]),
        .wr_data    (wr_data[5]),
        .wr_mask    (wr_mask[5]),
        .wr_credit  (wr_credit[5]),
        .mk_valid   (mk_valid[5]),
        .mk_info    (mk_info[5]),
        .mk_overrun (mk_overrun[5]),
        .mk_time    (mk_time[5]),
        .cmp_start  (cmp_start[5]),
        .rd_valid   (pair_rd_valid[5]),
        .rd_last    (pair_rd_last[5]),
        .rd_addr    (pair_rd_addr[5]),
        .rd_shadow  (pair_rd_shadow[5]),
        .rd_ref     (pair_rd_ref[5]),
        .rd_overrun (pair_rd_overrun[5]),
        .ring_req   (bank_req[5]),
        .ring_bank  (bank_select),
        .ring_we    (bank_write),
        .ring_addr  (bank_addr),
        .ring_wdata (bank_wdata),
        .ring_ack   (bank_ack[5]),
        .ring_rdata (bank_rdata[5]),
        .arm        (arm[5]),
        .sweep_busy (sweep_busy[5]),
        .idle       (pair_idle[5])
    );

    bank_pair u_pair6 (
        .clk        (pair_clk[6]),
        .rst_n      (core_rst_sync_n),
        .now        (now),
        .wr_valid   (wr_valid[6]),
        .wr_kind    (wr_kind[6]),
        .wr_addr    (wr_addr[6]),
        .wr_data    (wr_data[6]),
        .wr_mask    (wr_mask[6]),
        .wr_credit  (wr_credit[6]),
        .mk_valid   (mk_valid[6]),
        .mk_info    (mk_info[6]),
        .mk_overrun (mk_overrun[6]),
        .mk_time    (mk_time[6]),
        .cmp_start  (cmp_start[6]),
        .rd_valid   (pair_rd_valid[6]),
        .rd_last    (pair_rd_last[6]),
        .rd_addr    (pair_rd_addr[6]),
        .rd_shadow  (pair_rd_shadow[6]),
        .rd_ref     (pair_rd_ref[6]),
        .rd_overrun (pair_rd_overrun[6]),
        .ring_req   (bank_req[6]),
        .ring_bank  (bank_select),
        .ring_we    (bank_write),
        .ring_addr  (bank_addr),
        .ring_wdata (bank_wdata),
        .ring_ack   (bank_ack[6]),
        .ring_rdata (bank_rdata[6]),
        .arm        (arm[6]),
        .sweep_busy (sweep_busy[6]),
        .idle       (pair_idle[6])
    );

    bank_pair u_pair7 (
        .clk        (pair_clk[7]),
        .rst_n      (core_rst_sync_n),
        .now        (now),
        .wr_valid   (wr_valid[7]),
        .wr_kind    (wr_kind[7]),
        .wr_addr    (wr_addr[7]),
        .wr_data    (wr_data[7]),
        .wr_mask    (wr_mask[7]),
        .wr_credit  (wr_credit[7]),
        .mk_valid   (mk_valid[7]),
        .mk_info    (mk_info[7]),
        .mk_overrun (mk_overrun[7]),
        .mk_time    (mk_time[7]),
        .cmp_start  (cmp_start[7]),
        .rd_valid   (pair_rd_valid[7]),
        .rd_last    (pair_rd_last[7]),
        .rd_addr    (pair_rd_addr[7]),
        .rd_shadow  (pair_rd_shadow[7]),
        .rd_ref     (pair_rd_ref[7]),
        .rd_overrun (pair_rd_overrun[7]),
        .ring_req   (bank_req[7]),
        .ring_bank  (bank_select),
        .ring_we    (bank_write),
        .ring_addr  (bank_addr),
        .ring_wdata (bank_wdata),
        .ring_ack   (bank_ack[7]),
        .ring_rdata (bank_rdata[7]),
        .arm        (arm[7]),
        .sweep_busy (sweep_busy[7]),
        .idle       (pair_idle[7])
    );

    // read chain to the mux register at the engine
    // Edges from the SRAMs taking an address to the mux register, one for the pair's read
    // register and one for the mux register. The engine dates its reads by it, so it must
    // change with any stage added to or taken from that path.
    localparam int READ_DEPTH = 2;

    logic         rd_valid;
    logic         rd_last;
    logic [7:0]   rd_addr;
    logic [127:0] rd_shadow;
    logic [127:0] rd_ref;
    logic         rd_overrun;

    read_chain u_read_chain (
        .clk          (compare_clk),
        .rst_n        (core_rst_sync_n),
        .pair_valid   (pair_rd_valid),
        .pair_last    (pair_rd_last),
        .pair_addr    (pair_rd_addr),
        .pair_shadow  (pair_rd_shadow),
        .pair_ref     (pair_rd_ref),
        .pair_overrun (pair_rd_overrun),
        .rd_valid     (rd_valid),
        .rd_last      (rd_last),
        .rd_addr      (rd_addr),
        .rd_shadow    (rd_shadow),
        .rd_ref       (rd_ref),
        .rd_overrun   (rd_overrun)
    );

    // compare engine
    logic [7:0]  trig_enable;
    logic [7:0]  trig_error_enable;
    logic        holdoff_active;
    logic [7:0]  compare_pair_wake;
    logic        compare_wake;
    logic        compare_req;
    logic        compare_write;
    logic [7:0]  compare_word;
    logic [29:0] compare_wdata;
    logic [7:0]  compare_clear;
    logic        compare_ack;
    logic [31:0] compare_rdata;
    logic        compare_idle;
    logic        trig_fire;
    logic [2:0]  trig_fire_port;
    logic [47:0] trig_fire_time;

    compare_engine #(
        .READ_DEPTH (READ_DEPTH)
    ) u_compare (
        .clk               (compare_clk),
        .rst_n             (core_rst_sync_n),
        .now               (now),
        .mk_valid          (mk_valid),
        .mk_info           (mk_info),
        .mk_overrun        (mk_overrun),
        .mk_time           (mk_time),
        .pair_wake         (compare_pair_wake),
        .cmp_start         (cmp_start),
        .rd_valid          (rd_valid),
        .rd_last           (rd_last),
        .rd_addr           (rd_addr),
        .rd_shadow         (rd_shadow),
        .rd_ref            (rd_ref),
        .rd_overrun        (rd_overrun),
        .trig_enable       (trig_enable),
        .trig_error_enable (trig_error_enable),
        .holdoff_active    (holdoff_active),
        .reg_req           (compare_req),
        .reg_write         (compare_write),
        .reg_word          (compare_word),
        .reg_wdata         (compare_wdata),
        .reg_ack           (compare_ack),
        .reg_rdata         (compare_rdata),
        .clear             (compare_clear),
        .trig_fire         (trig_fire),
        .trig_fire_port    (trig_fire_port),
        .trig_fire_time    (trig_fire_time),
        .trig_valid        (trig_valid),
        .idle              (compare_idle)
    );

    // LAST_READ against the timebase
    // When the engine takes a window's last word from the mux register, the streaming
    // pair's SRAMs must have taken the window's last address READ_DEPTH + 1 edges earlier,
    // and the date taken must be the value that the timebase register loaded on that edge.
    // The check counts edges of the ungated core clock, as the timebase does.
    property last_read_dated(logic [2:0] pair, logic sram_took_last);
        @(posedge core_root) disable iff (!core_rst_sync_n)
        u_compare.stream_valid && rd_last && u_compare.port == pair
        |-> $past(sram_took_last, READ_DEPTH + 1) && u_compare.read_time == $past(now, READ_DEPTH);
    endproperty

    last_read_pair0: assert property (last_read_dated(3'd0, u_pair0.compare_go && u_pair0.bank_addr == u_pair0.run_last));
    last_read_pair1: assert property (last_read_dated(3'd1, u_pair1.compare_go && u_pair1.bank_addr == u_pair1.run_last));
    last_read_pair2: assert property (last_read_dated(3'd2, u_pair2.compare_go && u_pair2.bank_addr == u_pair2.run_last));
    last_read_pair3: assert property (last_read_dated(3'd3, u_pair3.compare_go && u_pair3.bank_addr == u_pair3.run_last));
    last_read_pair4: assert property (last_read_dated(3'd4, u_pair4.compare_go && u_pair4.bank_addr == u_pair4.run_last));
    last_read_pair5: assert property (last_read_dated(3'd5, u_pair5.compare_go && u_pair5.bank_addr == u_pair5.run_last));
    last_read_pair6: assert property (last_read_dated(3'd6, u_pair6.compare_go && u_pair6.bank_addr == u_pair6.run_last));
    last_read_pair7: assert property (last_read_dated(3'd7, u_pair7.compare_go && u_pair7.bank_addr == u_pair7.run_last));

    // trigger output register at the east edge
    trigger_output u_trig_out (
        .clk        (compare_clk),
        .rst_n      (core_rst_sync_n),
        .fire       (trig_fire),
        .fire_port  (trig_fire_port),
        .fire_time  (trig_fire_time),
        .trig_valid (trig_valid),
        .trig_port  (trig_port),
        .trig_time  (trig_time)
    );

    // ring master
    logic [7:0] port_enable;
    logic [7:0] master_pair_wake;

    ring_master u_ring_master (
        .ring_clk          (ring_root),
        .ring_rst_n        (ring_rst_sync_n),
        .core_clk          (core_root),
        .core_rst_n        (core_rst_sync_n),
        .ring_in_data      (ring_in_data),
        .ring_in_frame     (ring_in_frame),
        .ring_out_data     (ring_out_data),
        .ring_out_frame    (ring_out_frame),
        .chain_out_data    (ring_link_data[0]),
        .chain_out_frame   (ring_link_frame[0]),
        .chain_in_data     (ring_link_data[8]),
        .chain_in_frame    (ring_link_frame[8]),
        .port_enable       (port_enable),
        .trig_enable       (trig_enable),
        .trig_error_enable (trig_error_enable),
        .trig_valid        (trig_valid),
        .holdoff_active    (holdoff_active),
        .compare_wake      (compare_wake),
        .compare_req       (compare_req),
        .compare_write     (compare_write),
        .compare_word      (compare_word),
        .compare_wdata     (compare_wdata),
        .compare_clear     (compare_clear),
        .compare_ack       (compare_ack),
        .compare_rdata     (compare_rdata),
        .pair_wake         (master_pair_wake),
        .bank_req          (bank_req),
        .bank_select       (bank_select),
        .bank_write        (bank_write),
        .bank_addr         (bank_addr),
        .bank_wdata        (bank_wdata),
        .arm               (arm),
        .bank_ack          (bank_ack),
        .bank_rdata        (bank_rdata),
        .sweep_busy        (sweep_busy)
    );

    // clock controller
    clock_ctrl u_clock_ctrl (
        .clk                 (core_root),
        .rst_n               (core_rst_sync_n),
        .lnk_active          (lnk_active),
        .ring_pending        (ring_pending),
        .port_enable         (port_enable),
        .port_idle           (port_idle),
        .port_wr_valid       (wr_valid),
        .port_wr_credit      (wr_credit),
        .wr_wake             (wr_wake),
        .compare_pair_wake   (compare_pair_wake),
        .master_pair_wake    (master_pair_wake),
        .pair_idle           (pair_idle),
        .marker_pending      (mk_valid),
        .master_compare_wake (compare_wake),
        .compare_idle        (compare_idle),
        .port_gate_enable    (port_gate_enable),
        .pair_gate_enable    (pair_gate_enable),
        .compare_gate_enable (compare_gate_enable)
    );

    // Scan chains are stitched after synthesis. The partitions' error events have no
    // register at the top, since each window-end word already carries its error flag.
    logic unused_inputs;

    assign unused_inputs = ^{scan_in, evt_ecc_err, evt_crc_err, port_scan_out};
    assign scan_out      = 8'd0;

endmodule
