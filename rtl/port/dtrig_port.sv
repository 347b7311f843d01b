// Port partition: link receive and FIFO on lnk_clk, the packet engine and the
// write channel on core_clk, and the register ring node on ring_clk. The core
// pipeline moves as one: every stage register loads when the combiner, the output
// queue and the position stage can all take a new item. That enable is itself a
// register, computed a cycle ahead, so that only its fan-out lies on the path.
module dtrig_port #(
    parameter int WC_ENTRIES = 8
) (
    input  logic         lnk_clk,
    input  logic         lnk_rst_n,
    input  logic [31:0]  ppi_rx_data,
    input  logic [3:0]   ppi_rx_valid,
    input  logic [3:0]   ppi_rx_active,
    output logic         wr_valid,
    output logic [1:0]   wr_kind,
    output logic [7:0]   wr_addr,
    output logic [119:0] wr_data,
    output logic [3:0]   wr_mask,
    output logic         wr_wake,
    input  logic         wr_credit,
    output logic         evt_ecc_err,
    output logic         evt_crc_err,
    output logic         lnk_active,
    output logic         ring_pending,
    output logic         core_idle,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_frame,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_frame,
    input  logic         core_clk,
    input  logic         core_rst_n,
    // scan chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out
);

    // accepted combiner sizes
    initial begin
        assert (WC_ENTRIES >= 2 && WC_ENTRIES <= 8);
    end

    assign scan_out = 4'd0;

    logic lnk_reset_n;
    logic core_reset_n;
    logic ring_reset_n;

    reset_sync u_lnk_reset (
        .clk       (lnk_clk),
        .rst_n_raw (lnk_rst_n),
        .rst_n     (lnk_reset_n)
    );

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

    // link side: input registers, aligners, deskew, FIFO write

    logic [31:0] rx_data;
    logic [3:0]  rx_valid;
    logic [3:0]  rx_active;

    always_ff @(posedge lnk_clk) begin
        if (!lnk_reset_n) begin
            rx_data   <= 32'd0;
            rx_valid  <= 4'd0;
            rx_active <= 4'd0;
        end else begin
            rx_data   <= ppi_rx_data;
            rx_valid  <= ppi_rx_valid;
            rx_active <= ppi_rx_active;
        end
    end

    logic        link_clear;
    logic [31:0] lane_byte;
    logic [3:0]  lane_valid;
    logic [3:0]  lane_end;
    logic [3:0]  lane_busy;

    for (genvar l = 0; l < 4; l++) begin : g_lane
        port_lane_align u_align (
            .clk        (lnk_clk),
            .rst_n      (lnk_reset_n),
            .clear      (link_clear),
            .raw_byte   (rx_data[8*l +: 8]),
            .raw_valid  (rx_valid[l]),
            .raw_active (rx_active[l]),
            .link_idle  (rx_active == 4'd0),
            .out_byte   (lane_byte[8*l +: 8]),
            .out_valid  (lane_valid[l]),
            .burst_end  (lane_end[l]),
            .busy       (lane_busy[l])
        );
    end

    logic [31:0] word_data;
    logic [3:0]  word_mask;
    logic        word_end;
    logic        word_valid;
    logic        deskew_busy;

    port_deskew u_deskew (
        .clk        (lnk_clk),
        .rst_n      (lnk_reset_n),
        .clear      (link_clear),
        .lane_byte  (lane_byte),
        .lane_valid (lane_valid),
        .lane_end   (lane_end),
        .lane_busy  (lane_busy),
        .word_data  (word_data),
        .word_mask  (word_mask),
        .word_end   (word_end),
        .word_valid (word_valid),
        .busy       (deskew_busy)
    );

    logic [64*37-1:0] fifo_storage;
    logic [6:0]       write_gray;
    logic [6:0]       read_gray;
    logic             clear_request;
    logic             clear_ack;
    logic             link_ok;

    port_fifo_write u_fifo_write (
        .clk           (lnk_clk),
        .rst_n         (lnk_reset_n),
        .word_data     (word_data),
        .word_mask     (word_mask),
        .word_end      (word_end),
        .word_valid    (word_valid),
        .link_busy     ((|rx_active) || (|lane_busy) || deskew_busy),
        .clear_request (clear_request),
        .read_gray     (read_gray),
        .storage       (fifo_storage),
        .write_gray    (write_gray),
        .clear_ack     (clear_ack),
        .link_ok       (link_ok),
        .link_clear    (link_clear),
        .lnk_active    (lnk_active)
    );

    // core side: FIFO read and packet engine

    logic        advance;
    logic        fifo_realigned;
    logic        fifo_empty;
    logic [31:0] read_data;
    logic [3:0]  read_mask;
    logic        read_end;
    logic        read_valid;
    logic        read_take;

    port_fifo_read u_fifo_read (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .storage       (fifo_storage),
        .write_gray    (write_gray),
        .clear_ack     (clear_ack),
        .link_ok       (link_ok),
        .read_gray     (read_gray),
        .clear_request (clear_request),
        .realigned     (fifo_realigned),
        .empty         (fifo_empty),
        .word_data     (read_data),
        .word_mask     (read_mask),
        .word_end      (read_end),
        .word_valid    (read_valid),
        .word_take     (read_take)
    );

    logic        ctrl_mode;
    logic        ctrl_capture;
    logic [1:0]  ctrl_vc;
    logic        ctrl_format;
    logic [15:0] win_x0;
    logic [15:0] win_y0;
    logic [10:0] win_w;
    logic [10:0] win_h;

    logic        frame_valid;
    logic        frame_header;
    logic [5:0]  frame_type;
    logic [15:0] frame_wc;
    logic        frame_vc_ok;
    logic        frame_ecc_fixed;
    logic        frame_ecc_bad;
    logic [15:0] frame_bytes;
    logic [1:0]  frame_payload;
    logic        frame_crc_low;
    logic        frame_crc_high;
    logic        frame_last;
    logic        frame_burst_end;
    logic        frame_overrun;
    logic        framer_busy;

    port_framer u_framer (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .advance         (advance),
        .ctrl_vc         (ctrl_vc),
        .in_data         (read_data),
        .in_mask         (read_mask),
        .in_end          (read_end),
        .in_valid        (read_valid),
        .in_take         (read_take),
        .frame_valid     (frame_valid),
        .frame_header    (frame_header),
        .frame_type      (frame_type),
        .frame_wc        (frame_wc),
        .frame_vc_ok     (frame_vc_ok),
        .frame_ecc_fixed (frame_ecc_fixed),
        .frame_ecc_bad   (frame_ecc_bad),
        .frame_bytes     (frame_bytes),
        .frame_payload   (frame_payload),
        .frame_crc_low   (frame_crc_low),
        .frame_crc_high  (frame_crc_high),
        .frame_last      (frame_last),
        .frame_burst_end (frame_burst_end),
        .frame_overrun   (frame_overrun),
        .busy            (framer_busy)
    );

    logic        decode_valid;
    logic        decode_vss;
    logic        decode_hss;
    logic        decode_write_start;
    logic        decode_load_mode;
    logic        decode_column;
    logic        decode_page;
    logic [31:0] decode_params;
    logic [15:0] decode_pixel_bytes;
    logic [1:0]  decode_pixel_count;
    logic        decode_pixel_first;
    logic        decode_pixel_command;
    logic        decode_pixel_format;
    logic        decode_error;
    logic        decode_overrun;
    logic        count_fixed;
    logic        count_overrun;
    logic        format_load;
    logic        format_value;

    port_decode u_decode (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .advance               (advance),
        .ctrl_mode             (ctrl_mode),
        .ctrl_format           (ctrl_format),
        .frame_valid           (frame_valid),
        .frame_header          (frame_header),
        .frame_type            (frame_type),
        .frame_wc              (frame_wc),
        .frame_vc_ok           (frame_vc_ok),
        .frame_ecc_fixed       (frame_ecc_fixed),
        .frame_ecc_bad         (frame_ecc_bad),
        .frame_bytes           (frame_bytes),
        .frame_payload         (frame_payload),
        .frame_crc_low         (frame_crc_low),
        .frame_crc_high        (frame_crc_high),
        .frame_last            (frame_last),
        .frame_burst_end       (frame_burst_end),
        .frame_overrun         (frame_overrun),
        .decode_valid          (decode_valid),
        .decode_vss            (decode_vss),
        .decode_hss            (decode_hss),
        .decode_write_start    (decode_write_start),
        .decode_load_mode      (decode_load_mode),
        .decode_column         (decode_column),
        .decode_page           (decode_page),
        .decode_params         (decode_params),
        .decode_pixel_bytes    (decode_pixel_bytes),
        .decode_pixel_count    (decode_pixel_count),
        .decode_pixel_first    (decode_pixel_first),
        .decode_pixel_command  (decode_pixel_command),
        .decode_pixel_format   (decode_pixel_format),
        .decode_error          (decode_error),
        .decode_overrun        (decode_overrun),
        .evt_ecc_err           (evt_ecc_err),
        .evt_crc_err           (evt_crc_err),
        .count_fixed           (count_fixed),
        .count_overrun         (count_overrun),
        .format_load           (format_load),
        .format_value          (format_value)
    );

    logic        unpack_valid;
    logic        unpack_vss;
    logic        unpack_hss;
    logic        unpack_write_start;
    logic        unpack_load_mode;
    logic        unpack_column;
    logic        unpack_page;
    logic [31:0] unpack_params;
    logic        unpack_pixel;
    logic [29:0] unpack_pixel_data;
    logic        unpack_pixel_command;
    logic        unpack_error;
    logic        unpack_overrun;

    port_unpack u_unpack (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .advance               (advance),
        .decode_valid          (decode_valid),
        .decode_vss            (decode_vss),
        .decode_hss            (decode_hss),
        .decode_write_start    (decode_write_start),
        .decode_load_mode      (decode_load_mode),
        .decode_column         (decode_column),
        .decode_page           (decode_page),
        .decode_params         (decode_params),
        .decode_pixel_bytes    (decode_pixel_bytes),
        .decode_pixel_count    (decode_pixel_count),
        .decode_pixel_first    (decode_pixel_first),
        .decode_pixel_command  (decode_pixel_command),
        .decode_pixel_format   (decode_pixel_format),
        .decode_error          (decode_error),
        .decode_overrun        (decode_overrun),
        .unpack_valid          (unpack_valid),
        .unpack_vss            (unpack_vss),
        .unpack_hss            (unpack_hss),
        .unpack_write_start    (unpack_write_start),
        .unpack_load_mode      (unpack_load_mode),
        .unpack_column         (unpack_column),
        .unpack_page           (unpack_page),
        .unpack_params         (unpack_params),
        .unpack_pixel          (unpack_pixel),
        .unpack_pixel_data     (unpack_pixel_data),
        .unpack_pixel_command  (unpack_pixel_command),
        .unpack_error          (unpack_error),
        .unpack_overrun        (unpack_overrun)
    );

    logic        position_ready_next;
    logic        position_busy;
    logic [15:0] window_x0;
    logic [10:0] window_w;
    logic        position_valid;
    logic        position_pixel;
    logic [29:0] position_data;
    logic [15:0] position_x;
    logic        position_row_in;
    logic [10:0] position_row_index;
    logic        position_rect_end;
    logic        position_frame;
    logic        position_load;
    logic        position_mode;
    logic        position_capture;
    logic [10:0] position_area;
    logic        position_area_ok;
    logic        position_error;
    logic        position_overrun;

    port_position u_position (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .advance              (advance),
        .ready_next           (position_ready_next),
        .token_ahead          (decode_valid && (decode_vss || decode_write_start)),
        .ctrl_capture         (ctrl_capture),
        .win_x0               (win_x0),
        .win_y0               (win_y0),
        .win_w                (win_w),
        .win_h                (win_h),
        .unpack_valid         (unpack_valid),
        .unpack_vss           (unpack_vss),
        .unpack_hss           (unpack_hss),
        .unpack_write_start   (unpack_write_start),
        .unpack_load_mode     (unpack_load_mode),
        .unpack_column        (unpack_column),
        .unpack_page          (unpack_page),
        .unpack_params        (unpack_params),
        .unpack_pixel         (unpack_pixel),
        .unpack_pixel_data    (unpack_pixel_data),
        .unpack_pixel_command (unpack_pixel_command),
        .unpack_error         (unpack_error),
        .unpack_overrun       (unpack_overrun),
        .window_x0            (window_x0),
        .window_w             (window_w),
        .position_valid       (position_valid),
        .position_pixel       (position_pixel),
        .position_data        (position_data),
        .position_x           (position_x),
        .position_row_in      (position_row_in),
        .position_row_index   (position_row_index),
        .position_rect_end    (position_rect_end),
        .position_frame       (position_frame),
        .position_load        (position_load),
        .position_mode        (position_mode),
        .position_capture     (position_capture),
        .position_area        (position_area),
        .position_area_ok     (position_area_ok),
        .position_error       (position_error),
        .position_overrun     (position_overrun),
        .busy                 (position_busy)
    );

    logic        item_next;
    logic        item_valid;
    logic        item_pixel;
    logic [7:0]  item_addr;
    logic [1:0]  item_slot;
    logic [29:0] item_data;
    logic        item_capture;
    logic        item_end;
    logic        item_end_send;
    logic [24:0] item_end_word;
    logic        capture_done;
    logic        capture_active;

    port_clip u_clip (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .advance            (advance),
        .window_x0          (window_x0),
        .window_w           (window_w),
        .position_valid     (position_valid),
        .position_pixel     (position_pixel),
        .position_data      (position_data),
        .position_x         (position_x),
        .position_row_in    (position_row_in),
        .position_row_index (position_row_index),
        .position_rect_end  (position_rect_end),
        .position_frame     (position_frame),
        .position_load      (position_load),
        .position_mode      (position_mode),
        .position_capture   (position_capture),
        .position_area      (position_area),
        .position_area_ok   (position_area_ok),
        .position_error     (position_error),
        .position_overrun   (position_overrun),
        .item_next          (item_next),
        .item_valid         (item_valid),
        .item_pixel         (item_pixel),
        .item_addr          (item_addr),
        .item_slot          (item_slot),
        .item_data          (item_data),
        .item_capture       (item_capture),
        .item_end           (item_end),
        .item_end_send      (item_end_send),
        .item_end_word      (item_end_word),
        .capture_done       (capture_done),
        .capture_active     (capture_active)
    );

    logic         combiner_ready_next;
    logic         send_room_next;
    logic         send_room;
    logic         send_valid;
    logic [1:0]   send_kind;
    logic [7:0]   send_addr;
    logic [119:0] send_data;
    logic [3:0]   send_mask;
    logic         combiner_busy;

    port_combiner #(
        .ENTRIES (WC_ENTRIES)
    ) u_combiner (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .advance       (advance),
        .send_room     (send_room),
        .send_room_next (send_room_next),
        .ready_next    (combiner_ready_next),
        .item_ahead    (advance ? item_next : item_valid),
        .item_valid    (item_valid),
        .item_pixel    (item_pixel),
        .item_addr     (item_addr),
        .item_slot     (item_slot),
        .item_data     (item_data),
        .item_capture  (item_capture),
        .item_end      (item_end),
        .item_end_send (item_end_send),
        .item_end_word (item_end_word),
        .send_valid    (send_valid),
        .send_kind     (send_kind),
        .send_addr     (send_addr),
        .send_data     (send_data),
        .send_mask     (send_mask),
        .busy          (combiner_busy)
    );

    // pipeline enable, registered from the next-cycle readiness of its three sources
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            advance <= 1'b1;
        end else begin
            advance <= combiner_ready_next && position_ready_next;
        end
    end

    logic window_sent;
    logic write_idle;

    port_write_out u_write_out (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .send_valid  (send_valid),
        .send_kind   (send_kind),
        .send_addr   (send_addr),
        .send_data   (send_data),
        .send_mask   (send_mask),
        .send_room   (send_room),
        .send_room_next (send_room_next),
        .wr_credit   (wr_credit),
        .wr_valid    (wr_valid),
        .wr_kind     (wr_kind),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .wr_mask     (wr_mask),
        .wr_wake     (wr_wake),
        .window_sent (window_sent),
        .idle        (write_idle)
    );

    // registers and ring

    logic        access;
    logic        access_write;
    logic [15:0] access_addr;
    logic [31:0] access_wdata;
    logic [31:0] access_rdata;
    logic        ring_core_busy;

    port_regs u_regs (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .access         (access),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .count_fixed    (count_fixed),
        .count_bad      (evt_ecc_err),
        .count_crc      (evt_crc_err),
        .count_overrun  (count_overrun),
        .window_sent    (window_sent),
        .capture_done   (capture_done),
        .capture_active (capture_active),
        .format_load    (format_load),
        .format_value   (format_value),
        .fifo_realigned (fifo_realigned),
        .ctrl_mode      (ctrl_mode),
        .ctrl_capture   (ctrl_capture),
        .ctrl_vc        (ctrl_vc),
        .ctrl_format    (ctrl_format),
        .win_x0         (win_x0),
        .win_y0         (win_y0),
        .win_w          (win_w),
        .win_h          (win_h)
    );

    logic        request_toggle;
    logic        request_read;
    logic [15:0] request_addr;
    logic [31:0] request_wdata;
    logic        ack_toggle;
    logic [31:0] response_rdata;
    logic        realign_request;
    logic        realign_ack;
    logic        ring_ok;

    port_ring_node u_ring_node (
        .clk             (ring_clk),
        .rst_n           (ring_reset_n),
        .ring_in_data    (ring_in_data),
        .ring_in_frame   (ring_in_frame),
        .ring_out_data   (ring_out_data),
        .ring_out_frame  (ring_out_frame),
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
        .request_toggle  (request_toggle),
        .request_read    (request_read),
        .request_addr    (request_addr),
        .request_wdata   (request_wdata),
        .ack_toggle      (ack_toggle),
        .response_rdata  (response_rdata),
        .realign_request (realign_request),
        .realign_ack     (realign_ack),
        .ring_ok         (ring_ok),
        .access          (access),
        .access_write    (access_write),
        .access_addr     (access_addr),
        .access_wdata    (access_wdata),
        .access_rdata    (access_rdata),
        .busy            (ring_core_busy)
    );

    // idle of the core side; the FIFO clear handshake is left out because lnk_active wakes for it

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            core_idle <= 1'b0;
        end else begin
            core_idle <= fifo_empty && !read_valid && !framer_busy
                         && !frame_valid && !decode_valid && !unpack_valid && !position_valid
                         && !item_valid && !combiner_busy && !position_busy && write_idle
                         && !evt_ecc_err && !evt_crc_err && !count_fixed && !count_overrun
                         && !format_load && !capture_done && !window_sent && !ring_core_busy;
        end
    end

endmodule
