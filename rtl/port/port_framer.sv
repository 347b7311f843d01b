// Packet framer. FIFO words enter a byte queue of up to eight bytes, and the framer
// takes a whole 4-byte header in one cycle, payload and CRC at two bytes per cycle,
// and the payload of packets that it skips (null, blanking, other virtual channels)
// or drops (after EoTp or an uncorrectable header) at four bytes per cycle. A cycle never takes bytes of two packets. The next state after a header
// is taken from the raw header; when its ECC syndrome is not zero the framer waits
// two cycles and continues from the corrected header instead.
module port_framer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,
    input  logic [1:0]  ctrl_vc,
    input  logic [31:0] in_data,
    input  logic [3:0]  in_mask,
    input  logic        in_end,
    input  logic        in_valid,
    output logic        in_take,
    output logic        frame_valid,
    output logic        frame_header,
    output logic [5:0]  frame_type,
    output logic [15:0] frame_wc,
    output logic        frame_vc_ok,
    output logic        frame_ecc_fixed,
    output logic        frame_ecc_bad,
    output logic [15:0] frame_bytes,
    output logic [1:0]  frame_payload,
    output logic        frame_crc_low,
    output logic        frame_crc_high,
    output logic        frame_last,
    output logic        frame_burst_end,
    output logic        frame_overrun,
    output logic        busy
);

    typedef enum logic [2:0] {
        HEADER,
        FIX,
        FIX_LOAD,
        PAYLOAD,
        SKIP,
        DROP
    } state_t;

    state_t      state;
    logic [63:0] queue;
    logic [3:0]  count;
    logic        queue_end;
    logic        queue_overrun;
    logic [16:0] left;
    logic [7:0]  fix_di;
    logic [15:0] fix_wc;
    logic        fix_bad;

    logic [2:0]  take;
    logic [2:0]  packet_take;
    logic        burst_end;
    logic [3:0]  after;
    logic [2:0]  in_count;
    logic        fill;
    logic [31:0] in_masked;

    logic [23:0] corrected;
    logic        ecc_fixed;
    logic        ecc_bad;

    state_t      raw_state;
    logic [16:0] raw_left;
    state_t      fix_state;
    logic [16:0] fix_left;
    logic [16:0] fix_left_next;

    port_header_ecc u_ecc (
        .header        (queue[31:0]),
        .corrected     (corrected),
        .fixed         (ecc_fixed),
        .uncorrectable (ecc_bad)
    );

    function automatic logic is_long(input logic [3:0] data_type);
        return data_type[3] && (data_type[2:0] != 3'd0);
    endfunction

    function automatic logic is_skipped(input logic [5:0] data_type);
        return (data_type == 6'h09) || (data_type == 6'h19);
    endfunction

    // state after a header, from the raw bytes and from the corrected copy
    always_comb begin
        raw_left  = {1'b0, queue[23:8]} + 17'd2;
        raw_state = HEADER;
        if (queue[5:0] == 6'h08 && queue[7:6] == ctrl_vc) begin
            raw_state = DROP;
        end else if (is_long(queue[3:0])) begin
            if (!is_skipped(queue[5:0]) && queue[7:6] == ctrl_vc) begin
                raw_state = PAYLOAD;
            end else begin
                raw_state = SKIP;
            end
        end

        fix_left_next = {1'b0, fix_wc} + 17'd2;
        fix_state = HEADER;
        if (fix_bad || (fix_di[5:0] == 6'h08 && fix_di[7:6] == ctrl_vc)) begin
            fix_state = DROP;
        end else if (is_long(fix_di[3:0])) begin
            if (!is_skipped(fix_di[5:0]) && fix_di[7:6] == ctrl_vc) begin
                fix_state = PAYLOAD;
            end else begin
                fix_state = SKIP;
            end
        end
    end

    // bytes taken this cycle
    always_comb begin
        packet_take = 3'd0;
        case (state)
            HEADER:  packet_take = 3'd4;
            PAYLOAD: packet_take = (left >= 17'd2) ? 3'd2 : 3'(left);
            SKIP:    packet_take = (left >= 17'd4) ? 3'd4 : 3'(left);
            DROP:    packet_take = 3'd4;
            default: packet_take = 3'd0;
        endcase

        take = 3'd0;
        if (advance) begin
            if (state == HEADER) begin
                if (count >= 4'd4) begin
                    take = 3'd4;
                end else if (queue_end) begin
                    take = 3'(count);
                end
            end else if ({1'b0, packet_take} <= count) begin
                take = packet_take;
            end else begin
                take = 3'(count);
            end
        end
        burst_end = advance && queue_end && (state != FIX) && (state != FIX_LOAD) && ({1'b0, take} == count);
    end

    // byte queue
    always_comb begin
        in_count = in_mask[3] ? 3'd4 : in_mask[2] ? 3'd3 : in_mask[1] ? 3'd2 : in_mask[0] ? 3'd1 : 3'd0;
        for (int b = 0; b < 4; b++) begin
            in_masked[8*b +: 8] = in_mask[b] ? in_data[8*b +: 8] : 8'd0;
        end
        after   = count - {1'b0, take};
        fill    = in_valid && (after <= 4'd4) && (!queue_end || burst_end);
        in_take = fill;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue         <= 64'd0;
            count         <= 4'd0;
            queue_end     <= 1'b0;
            queue_overrun <= 1'b0;
        end else begin
            queue         <= (queue >> (8 * take)) | (fill ? ({32'd0, in_masked} << (8 * after)) : 64'd0);
            count         <= after + (fill ? {1'b0, in_count} : 4'd0);
            queue_end     <= (queue_end && !burst_end) || (fill && in_end);
            queue_overrun <= (queue_overrun && !burst_end) || (fill && in_end && in_mask == 4'd0 && in_data[0]);
        end
    end

    // framer state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state   <= HEADER;
            left    <= 17'd0;
            fix_di  <= 8'd0;
            fix_wc  <= 16'd0;
            fix_bad <= 1'b0;
            fix_left <= 17'd0;
        end else if (advance) begin
            fix_left <= fix_left_next;
            case (state)
                HEADER: begin
                    if (take == 3'd4) begin
                        fix_di  <= corrected[7:0];
                        fix_wc  <= corrected[23:8];
                        fix_bad <= ecc_bad;
                        if (ecc_fixed || ecc_bad) begin
                            state <= FIX;
                        end else begin
                            state <= raw_state;
                            left  <= raw_left;
                        end
                    end
                end
                FIX: begin
                    state <= FIX_LOAD;
                end
                FIX_LOAD: begin
                    state <= fix_state;
                    left  <= fix_left;
                end
                PAYLOAD, SKIP: begin
                    left <= left - {14'd0, take};
                    if (left == {14'd0, take}) begin
                        state <= HEADER;
                    end
                end
                default: begin
                end
            endcase
            if (burst_end) begin
                state <= HEADER;
            end
        end
    end

    // output record
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_valid     <= 1'b0;
            frame_header    <= 1'b0;
            frame_type      <= 6'd0;
            frame_wc        <= 16'd0;
            frame_vc_ok     <= 1'b0;
            frame_ecc_fixed <= 1'b0;
            frame_ecc_bad   <= 1'b0;
            frame_bytes     <= 16'd0;
            frame_payload   <= 2'd0;
            frame_crc_low   <= 1'b0;
            frame_crc_high  <= 1'b0;
            frame_last      <= 1'b0;
            frame_burst_end <= 1'b0;
            frame_overrun   <= 1'b0;
        end else if (advance) begin
            frame_header    <= (state == HEADER) && (take == 3'd4);
            frame_type      <= corrected[5:0];
            frame_wc        <= corrected[23:8];
            frame_vc_ok     <= (corrected[7:6] == ctrl_vc);
            frame_ecc_fixed <= ecc_fixed;
            frame_ecc_bad   <= ecc_bad;
            frame_bytes     <= queue[15:0];
            frame_payload   <= 2'd0;
            frame_crc_low   <= 1'b0;
            frame_crc_high  <= 1'b0;
            frame_last      <= 1'b0;
            if (state == PAYLOAD && take != 3'd0) begin
                frame_payload  <= 2'((left > 17'd2) ? 1 : 0) + 2'((take == 3'd2 && left > 17'd3) ? 1 : 0);
                frame_crc_low  <= (left == 17'd2) || (take == 3'd2 && left == 17'd3);
                frame_crc_high <= (left == 17'd1) || (take == 3'd2 && left == 17'd2);
                frame_last     <= (left == {14'd0, take});
            end
            frame_burst_end <= burst_end;
            frame_overrun   <= burst_end && queue_overrun;
            frame_valid     <= burst_end || (take != 3'd0 && (state == HEADER || state == PAYLOAD));
        end
    end

    assign busy = (count != 4'd0) || queue_end || (state == FIX) || (state == FIX_LOAD);

endmodule
