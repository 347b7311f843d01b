// Packet decode and CRC check. We keep the mode in use here, because the packets that
// write pixels depend on it: RGB888 or RGB101010 pixel packets in video mode, and the
// pixels of a DCS 0x2C or 0x3C from payload byte 1 on in command mode. VSS and 0x2C
// load CTRL.mode and the window in either mode, so the mode in use changes at the
// first of them after a ring write. Their token carries CTRL.mode to the position
// stage, which loads the window there. The sync events HSS and VSE count only in
// video mode, and the DCS commands 0x2A, 0x2B and 0x3A in both. The CRC runs over
// every long packet of the port's virtual channel except null and blanking, at up
// to two bytes per cycle, and is compared in the cycle of the last CRC byte.
module port_decode (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,
    input  logic        ctrl_mode,
    input  logic        ctrl_format,
    input  logic        frame_valid,
    input  logic        frame_header,
    input  logic [5:0]  frame_type,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] frame_wc,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        frame_vc_ok,
    input  logic        frame_ecc_fixed,
    input  logic        frame_ecc_bad,
    input  logic [15:0] frame_bytes,
    input  logic [1:0]  frame_payload,
    input  logic        frame_crc_low,
    input  logic        frame_crc_high,
    input  logic        frame_last,
    input  logic        frame_burst_end,
    input  logic        frame_overrun,
    output logic        decode_valid,
    output logic        decode_vss,
    output logic        decode_hss,
    output logic        decode_write_start,
    output logic        decode_load_mode,
    output logic        decode_column,
    output logic        decode_page,
    output logic [31:0] decode_params,
    output logic [15:0] decode_pixel_bytes,
    output logic [1:0]  decode_pixel_count,
    output logic        decode_pixel_first,
    output logic        decode_pixel_command,
    output logic        decode_pixel_format,
    output logic        decode_error,
    output logic        decode_overrun,
    output logic        evt_ecc_err,
    output logic        evt_crc_err,
    output logic        count_fixed,
    output logic        count_overrun,
    output logic        format_load,
    output logic        format_value
);

    logic        video_mode;
    logic        packet_open;
    logic        packet_pixels;
    logic        packet_command;
    logic        packet_format;
    logic        pixel_started;
    logic [7:0]  command;
    logic [2:0]  index;
    logic [23:0] params;
    logic [15:0] crc;
    logic [7:0]  crc_low_byte;

    function automatic logic [15:0] crc_byte(input logic [15:0] state, input logic [7:0] data);
        logic [15:0] value;
        value = state;
        for (int i = 0; i < 8; i++) begin
            if (value[0] ^ data[i]) begin
                value = (value >> 1) ^ 16'h8408;
            end else begin
                value = value >> 1;
            end
        end
        return value;
    endfunction

    logic        data_cycle;
    logic        header_use;
    logic        long_header;
    logic [7:0]  byte_value [2];
    logic [7:0]  current_command;
    logic        dcs_write;
    logic        dcs_window;
    logic [1:0]  pixel_mask;
    logic [23:0] params_next;
    logic [31:0] params_done;
    logic        params_now;
    logic        column_now;
    logic        page_now;
    logic        start_now;
    logic        format_now;
    logic        format_bit;
    logic [15:0] crc_next;
    logic [15:0] crc_received;
    logic        crc_bad;
    logic        short_format;
    logic        payload_cycle;
    logic        sync_vss;

    assign data_cycle    = frame_valid && !frame_header;
    assign header_use    = frame_valid && frame_header && !frame_ecc_bad && frame_vc_ok;
    assign long_header   = header_use && frame_type[3] && (frame_type[2:0] != 3'd0)
                           && frame_type != 6'h09 && frame_type != 6'h19;
    assign payload_cycle = data_cycle && packet_open && frame_payload != 2'd0;
    assign byte_value[0] = frame_bytes[7:0];
    assign byte_value[1] = frame_bytes[15:8];
    assign sync_vss      = header_use && frame_type == 6'h01;
    assign short_format  = header_use && frame_type == 6'h15 && frame_wc[7:0] == 8'h3A;

    // payload byte roles; byte 0 of a DCS long write is its command
    always_comb begin
        current_command = (index == 3'd0) ? byte_value[0] : command;
        dcs_write       = (current_command == 8'h2C) || (current_command == 8'h3C);
        dcs_window      = (current_command == 8'h2A) || (current_command == 8'h2B);
        start_now       = payload_cycle && packet_command && index == 3'd0 && byte_value[0] == 8'h2C;

        // A 0x2C writes its own pixels in the mode it loads, so its first cycle looks at CTRL
        pixel_mask = 2'b00;
        if (payload_cycle && packet_pixels) begin
            if (!packet_command) begin
                pixel_mask = {frame_payload == 2'd2, 1'b1};
            end else if (dcs_write && (start_now ? ctrl_mode : !video_mode)) begin
                pixel_mask = {frame_payload == 2'd2, index != 3'd0};
            end
        end

        params_next = (frame_payload == 2'd2) ? {params[7:0], byte_value[0], byte_value[1]}
                                              : {params[15:0], byte_value[0]};
        params_done = (index == 3'd4) ? {params[23:0], byte_value[0]} : {params[15:0], byte_value[0], byte_value[1]};
        params_now  = payload_cycle && packet_command && dcs_window
                      && (index == 3'd4 || (index == 3'd3 && frame_payload == 2'd2));
        column_now  = params_now && current_command == 8'h2A;
        page_now    = params_now && current_command == 8'h2B;

        format_now = payload_cycle && packet_command && current_command == 8'h3A
                     && (index == 3'd1 || (index == 3'd0 && frame_payload == 2'd2));
        format_bit = (index == 3'd1) ? byte_value[0][3] : byte_value[1][3];
    end

    // CRC
    always_comb begin
        crc_next = crc;
        if (frame_payload != 2'd0) begin
            crc_next = crc_byte(crc_next, byte_value[0]);
        end
        if (frame_payload == 2'd2) begin
            crc_next = crc_byte(crc_next, byte_value[1]);
        end
        crc_received = frame_crc_low ? {byte_value[1], byte_value[0]} : {byte_value[0], crc_low_byte};
        crc_bad      = data_cycle && packet_open && frame_last && (crc != crc_received);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            video_mode     <= 1'b1;
            packet_open    <= 1'b0;
            packet_pixels  <= 1'b0;
            packet_command <= 1'b0;
            packet_format  <= 1'b0;
            pixel_started  <= 1'b0;
            command        <= 8'd0;
            index          <= 3'd0;
            params         <= 24'd0;
            crc            <= 16'hFFFF;
            crc_low_byte   <= 8'd0;
        end else if (advance && frame_valid) begin
            if (sync_vss) begin
                video_mode <= !ctrl_mode;
            end
            if (frame_header) begin
                packet_open    <= long_header;
                packet_pixels  <= (video_mode && (frame_type == 6'h3E || frame_type == 6'h0D)) || frame_type == 6'h39;
                packet_command <= (frame_type == 6'h39);
                packet_format  <= (frame_type == 6'h0D);
                pixel_started  <= 1'b0;
                index          <= 3'd0;
                crc            <= 16'hFFFF;
            end else if (packet_open) begin
                crc    <= crc_next;
                params <= params_next;
                if (frame_payload != 2'd0) begin
                    if (index == 3'd0) begin
                        command <= byte_value[0];
                        if (packet_command) begin
                            packet_format <= ctrl_format;
                        end
                    end
                    index <= (index + 3'(frame_payload) < index) ? 3'd7 : index + 3'(frame_payload);
                end
                if (start_now && packet_pixels) begin
                    video_mode <= !ctrl_mode;
                end
                if (pixel_mask != 2'b00) begin
                    pixel_started <= 1'b1;
                end
                if (frame_crc_low && !frame_crc_high) begin
                    crc_low_byte <= frame_payload == 2'd1 ? byte_value[1] : byte_value[0];
                end
                if (frame_last) begin
                    packet_open <= 1'b0;
                end
            end
            if (frame_burst_end) begin
                packet_open <= 1'b0;
            end
        end
    end

    // record for the pixel path
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            decode_valid         <= 1'b0;
            decode_vss           <= 1'b0;
            decode_hss           <= 1'b0;
            decode_write_start   <= 1'b0;
            decode_load_mode     <= 1'b0;
            decode_column        <= 1'b0;
            decode_page          <= 1'b0;
            decode_params        <= 32'd0;
            decode_pixel_bytes   <= 16'd0;
            decode_pixel_count   <= 2'd0;
            decode_pixel_first   <= 1'b0;
            decode_pixel_command <= 1'b0;
            decode_pixel_format  <= 1'b0;
            decode_error         <= 1'b0;
            decode_overrun       <= 1'b0;
        end else if (advance) begin
            decode_valid         <= frame_valid;
            decode_vss           <= sync_vss;
            decode_hss           <= header_use && video_mode && frame_type == 6'h21;
            decode_write_start   <= start_now && packet_pixels;
            decode_load_mode     <= ctrl_mode;
            decode_column        <= column_now && packet_pixels;
            decode_page          <= page_now && packet_pixels;
            decode_params        <= params_done;
            decode_pixel_bytes   <= (pixel_mask == 2'b10) ? {8'd0, byte_value[1]} : frame_bytes;
            decode_pixel_count   <= 2'(pixel_mask[0]) + 2'(pixel_mask[1]);
            decode_pixel_first   <= !pixel_started;
            decode_pixel_command <= packet_command;
            decode_pixel_format  <= (packet_command && index == 3'd0) ? ctrl_format : packet_format;
            decode_error         <= (frame_valid && frame_header && frame_ecc_bad) || crc_bad;
            decode_overrun       <= frame_valid && frame_burst_end && frame_overrun;
        end
    end

    // event pulses and counts
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            evt_ecc_err   <= 1'b0;
            evt_crc_err   <= 1'b0;
            count_fixed   <= 1'b0;
            count_overrun <= 1'b0;
            format_load   <= 1'b0;
            format_value  <= 1'b0;
        end else begin
            evt_ecc_err   <= advance && frame_valid && frame_header && frame_ecc_bad;
            evt_crc_err   <= advance && crc_bad;
            count_fixed   <= advance && frame_valid && frame_header && frame_ecc_fixed;
            count_overrun <= advance && frame_valid && frame_burst_end && frame_overrun;
            format_load   <= advance && ((format_now && packet_pixels) || short_format);
            format_value  <= short_format ? frame_wc[11] : format_bit;
        end
    end

endmodule
