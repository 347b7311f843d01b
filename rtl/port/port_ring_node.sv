// Ring node, ring side. Bytes that are not for this port leave one ring_clk cycle
// after they arrive. Hop count: the ring master puts the port's ring position in
// byte 0 bits 3:0 of a request; a port that passes a request on decrements those
// bits when they are not 0, and takes a request that arrives with them at 0.
// Responses (bit 6 set) pass unchanged. A taken request is held for the core side
// behind a request toggle; the response goes out when the acknowledge toggle comes
// back, or at once with the error bit when the crossing is not realigned.
module port_ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,
    output logic        ring_pending,
    output logic        request_toggle,
    output logic        request_read,
    output logic [15:0] request_addr,
    output logic [31:0] request_wdata,
    input  logic        ack_toggle,
    input  logic [31:0] response_rdata,
    input  logic        realign_request,
    output logic        realign_ack,
    output logic        ring_ok
);

    logic        frame_before;
    logic [2:0]  byte_count;
    logic        too_long;
    logic        taking;
    logic        passing;
    logic [7:0]  packet [7];

    logic        waiting;
    logic        ack_seen;
    logic        ack_sync;
    logic        realign_sync;
    logic        aligned;

    logic        answer_pending;
    logic        answer_error;
    logic [31:0] answer_data;
    logic        sending;
    logic [2:0]  send_index;

    logic        first_byte;
    logic        for_us;
    logic        packet_done;
    logic        ack_edge;
    logic        send_start;
    logic [7:0]  send_byte;

    sync_bit u_sync_ack (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (ack_toggle),
        .sync_out (ack_sync)
    );

    sync_bit u_sync_realign (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (realign_request),
        .sync_out (realign_sync)
    );

    assign aligned     = ring_ok && !realign_ack && !realign_sync;
    assign first_byte  = ring_in_frame && !frame_before;
    assign for_us      = !ring_in_data[6] && (ring_in_data[3:0] == 4'd0);
    assign packet_done = !ring_in_frame && frame_before && taking && !too_long && byte_count == 3'd7;
    assign ack_edge    = waiting && (ack_sync != ack_seen);
    assign send_start  = answer_pending && !sending && !passing && !ring_in_frame && !ring_out_frame;

    // response bytes
    always_comb begin
        case (send_index)
            3'd0:    send_byte = {packet[0][7], 1'b1, answer_error, packet[0][4:0]};
            3'd1:    send_byte = packet[1];
            3'd2:    send_byte = packet[2];
            3'd3:    send_byte = answer_data[31:24];
            3'd4:    send_byte = answer_data[23:16];
            3'd5:    send_byte = answer_data[15:8];
            default: send_byte = answer_data[7:0];
        endcase
    end

    // receive
    // The framing runs through reset, so that a request whose first byte arrives
    // while the reset synchronizer is still releasing is not cut; nothing leaves or
    // crosses before the node is out of reset.
    always_ff @(posedge clk) begin
        frame_before <= ring_in_frame;
        if (first_byte) begin
            byte_count <= 3'd1;
            too_long   <= 1'b0;
            // a packet that meets our own response or a held request is lost
            taking     <= for_us && !sending && !answer_pending && !waiting;
            passing    <= !for_us && !sending;
            if (for_us && !sending && !answer_pending && !waiting) begin
                packet[0] <= ring_in_data;
            end
        end else if (ring_in_frame) begin
            if (byte_count == 3'd7) begin
                too_long <= 1'b1;
            end else begin
                byte_count <= byte_count + 3'd1;
            end
            if (taking && byte_count != 3'd7) begin
                packet[byte_count] <= ring_in_data;
            end
        end else begin
            taking  <= 1'b0;
            passing <= 1'b0;
        end
    end

    // crossing and realignment
    // A reset leaves the request toggle and its fields alone. Cleared at the reset edge, the
    // toggle could reach the core side ahead of ring_ok and be taken for a request of zeros.
    // The realignment clears it instead, while the core side takes no request.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting        <= 1'b0;
            ack_seen       <= 1'b0;
            realign_ack    <= 1'b0;
            ring_ok        <= 1'b0;
            answer_pending <= 1'b0;
            answer_error   <= 1'b0;
            answer_data    <= 32'd0;
            ring_pending   <= 1'b1;
        end else begin
            // the toggles are cleared as the answer rises
            realign_ack <= realign_sync;
            if (realign_ack) begin
                ring_ok <= 1'b1;
            end
            if (realign_sync) begin
                request_toggle <= 1'b0;
                ack_seen       <= 1'b0;
            end

            if (packet_done) begin
                answer_data <= {packet[3], packet[4], packet[5], packet[6]};
                if (aligned) begin
                    request_read   <= packet[0][7];
                    request_addr   <= {packet[1], packet[2]};
                    request_wdata  <= {packet[3], packet[4], packet[5], packet[6]};
                    request_toggle <= !request_toggle;
                    waiting        <= 1'b1;
                end else begin
                    answer_pending <= 1'b1;
                    answer_error   <= 1'b1;
                end
            end else if (waiting && realign_sync) begin
                waiting        <= 1'b0;
                answer_pending <= 1'b1;
                answer_error   <= 1'b1;
            end else if (ack_edge) begin
                ack_seen       <= ack_sync;
                waiting        <= 1'b0;
                answer_pending <= 1'b1;
                answer_error   <= 1'b0;
                if (request_read) begin
                    answer_data <= response_rdata;
                end
            end
            if (send_start) begin
                answer_pending <= 1'b0;
            end

            ring_pending <= !aligned || waiting || packet_done;
        end
    end

    // transmit
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sending        <= 1'b0;
            send_index     <= 3'd0;
            ring_out_data  <= 8'd0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_data  <= 8'd0;
            ring_out_frame <= 1'b0;
            if (send_start || sending) begin
                ring_out_data  <= send_byte;
                ring_out_frame <= 1'b1;
                sending        <= (send_index != 3'd6);
                send_index     <= (send_index == 3'd6) ? 3'd0 : send_index + 3'd1;
            end else if (first_byte && !for_us) begin
                // hop count of a passing request
                ring_out_data  <= (!ring_in_data[6] && ring_in_data[3:0] != 4'd0)
                                  ? {ring_in_data[7:4], ring_in_data[3:0] - 4'd1} : ring_in_data;
                ring_out_frame <= 1'b1;
            end else if (ring_in_frame && passing) begin
                ring_out_data  <= ring_in_data;
                ring_out_frame <= 1'b1;
            end
        end
    end

endmodule
