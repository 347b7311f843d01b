// Ring master. Requests from the host for nodes 0 to 7 go round the ports with a hop
// count in the node field, node 8 is served by the core side over a toggle crossing, and
// nodes 9 to 15 are answered with an error. Only one request may be outstanding, and its
// response goes to ring_out with the node number restored. After a reset of either side
// the crossing is realigned by a four-phase handshake, and until then node 8 answers with an error.
module ring_master (
    input  logic               ring_clk,
    input  logic               ring_rst_n,
    input  logic               core_clk,
    input  logic               core_rst_n,

    // host ring
    input  logic [7:0]         ring_in_data,
    input  logic               ring_in_frame,
    output logic [7:0]         ring_out_data,
    output logic               ring_out_frame,

    // port ring
    output logic [7:0]         chain_out_data,
    output logic               chain_out_frame,
    input  logic [7:0]         chain_in_data,
    input  logic               chain_in_frame,

    // configuration
    output logic [7:0]         port_enable,
    output logic [7:0]         trig_enable,
    output logic [7:0]         trig_error_enable,

    // trigger holdoff
    input  logic               trig_valid,
    output logic               holdoff_active,

    // compare engine registers
    output logic               compare_wake,
    output logic               compare_req,
    output logic               compare_write,
    output logic [7:0]         compare_word,
    output logic [29:0]        compare_wdata,
    output logic [7:0]         compare_clear,
    input  logic               compare_ack,
    input  logic [31:0]        compare_rdata,

    // bank pairs
    output logic [7:0]         pair_wake,
    output logic [7:0]         bank_req,
    output logic               bank_select,
    output logic               bank_write,
    output logic [7:0]         bank_addr,
    output logic [127:0]       bank_wdata,
    output logic [7:0]         arm,
    input  logic [7:0]         bank_ack,
    input  logic [7:0][127:0]  bank_rdata,
    input  logic [7:0]         sweep_busy
);

    localparam logic [15:0] STATUS_ADDRESS = 16'h0018;

    // input registers
    // The host's bytes pass two unreset stages, as many as the reset synchronizer has, so a
    // request whose first byte comes in the first cycle after ring_rst_n rises reaches the
    // receiver just as the synchronized reset releases it.
    logic [7:0] pin_data;
    logic       pin_frame;
    logic [7:0] in_data;
    logic       in_frame;
    logic [7:0] return_data;
    logic       return_frame;

    always_ff @(posedge ring_clk) begin
        pin_data  <= ring_in_data;
        pin_frame <= ring_in_frame;
        in_data   <= pin_data;
        in_frame  <= pin_frame;
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            return_data  <= '0;
            return_frame <= 1'b0;
        end else begin
            return_data  <= chain_in_data;
            return_frame <= chain_in_frame;
        end
    end

    logic        host_valid;
    logic [55:0] host_packet;
    logic        return_valid;
    logic [55:0] return_packet;

    ring_receiver u_host_rx (
        .clk          (ring_clk),
        .rst_n        (ring_rst_n),
        .frame        (in_frame),
        .data         (in_data),
        .packet_valid (host_valid),
        .packet       (host_packet)
    );

    ring_receiver u_return_rx (
        .clk          (ring_clk),
        .rst_n        (ring_rst_n),
        .frame        (return_frame),
        .data         (return_data),
        .packet_valid (return_valid),
        .packet       (return_packet)
    );

    // crossing to the core side
    logic        req_toggle;
    logic        align_req;
    logic        ack_toggle;
    logic [31:0] ack_rdata;
    logic        align_ack;
    logic        core_up;
    logic        ack_toggle_sync;
    logic        align_ack_sync;
    logic        core_up_sync;

    sync_bit u_ack_toggle_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (ack_toggle),
        .sync_out (ack_toggle_sync)
    );

    sync_bit u_align_ack_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (align_ack),
        .sync_out (align_ack_sync)
    );

    sync_bit u_core_up_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (core_up),
        .sync_out (core_up_sync)
    );

    // alignment handshake, led by the ring side
    typedef enum logic [1:0] {
        ALIGN_REQUEST,
        ALIGN_RELEASE,
        ALIGN_READY
    } align_t;

    align_t align_state;
    logic   aligned;

    assign aligned = (align_state == ALIGN_READY) && core_up_sync;

    // request handling
    logic [55:0] request;
    logic        outstanding;
    logic        wait_core;
    logic        core_launch;
    logic        wait_ports;
    logic        overrun;
    logic        host_start;
    logic        host_busy;
    logic        chain_busy;
    logic [55:0] response;
    logic        chain_start;
    logic [55:0] chain_packet;
    logic [2:0]  position;
    logic        request_is_new;
    logic        answer_open;
    logic        core_done;
    logic [31:0] core_data;
    logic        status_read;
    logic        status_clear;

    // ring positions: ports 0 to 3 at 0 to 3, ports 7 to 4 at 4 to 7
    assign position     = request[50] ? {1'b1, ~request[49:48]} : request[50:48];
    assign chain_packet = {request[55:52], 1'b0, position, request[47:0]};

    assign request_is_new = host_valid && !host_packet[54];
    assign answer_open    = outstanding || host_start || host_busy || chain_busy;
    assign core_done      = wait_core && !core_launch && aligned && (ack_toggle_sync == req_toggle);
    assign status_read    = request[55] && (request[47:32] == STATUS_ADDRESS);
    assign status_clear   = !request[55] && (request[47:32] == STATUS_ADDRESS) && request[0];
    assign core_data      = request[55] ? {ack_rdata[31:1], ack_rdata[0] | (status_read && overrun)}
                                        : request[31:0];

    // A reset leaves the request toggle and the held request alone. Cleared at the reset edge,
    // the toggle could reach the core side ahead of align_req and be taken for a request of
    // zeros. It is cleared in the alignment instead, while the core side takes no request.
    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            align_state <= ALIGN_REQUEST;
            align_req   <= 1'b1;
            outstanding <= 1'b0;
            wait_core   <= 1'b0;
            core_launch <= 1'b0;
            wait_ports  <= 1'b0;
            overrun     <= 1'b0;
            host_start  <= 1'b0;
            chain_start <= 1'b0;
            response    <= '0;
        end else begin
            host_start  <= 1'b0;
            chain_start <= 1'b0;

            // alignment
            if (!core_up_sync) begin
                align_state <= ALIGN_REQUEST;
                align_req   <= 1'b1;
                req_toggle  <= 1'b0;
            end else begin
                case (align_state)
                    ALIGN_REQUEST: begin
                        req_toggle <= 1'b0;
                        if (align_ack_sync) begin
                            align_state <= ALIGN_RELEASE;
                            align_req   <= 1'b0;
                        end
                    end
                    ALIGN_RELEASE: begin
                        if (!align_ack_sync) begin
                            align_state <= ALIGN_READY;
                        end
                    end
                    default: ;
                endcase
            end

            // new request from the host
            if (request_is_new) begin
                if (!answer_open) begin
                    request     <= host_packet;
                    outstanding <= 1'b1;
                    if (!host_packet[51]) begin
                        chain_start <= 1'b1;
                        wait_ports  <= 1'b1;
                    end else if (host_packet[50:48] == 3'd0 && aligned) begin
                        wait_core   <= 1'b1;
                        core_launch <= 1'b1;
                    end else begin
                        response    <= {host_packet[55], 2'b11, host_packet[52:0]};
                        host_start  <= 1'b1;
                        outstanding <= 1'b0;
                    end
                end
            end

            // node 8; the toggle follows the held request fields by one cycle, so that
            // they are settled long before the core side sees it
            if (wait_core && !aligned) begin
                response    <= {request[55], 2'b11, request[52:0]};
                host_start  <= 1'b1;
                wait_core   <= 1'b0;
                core_launch <= 1'b0;
                outstanding <= 1'b0;
            end else if (core_launch) begin
                req_toggle  <= !req_toggle;
                core_launch <= 1'b0;
            end else if (core_done) begin
                response    <= {request[55], 2'b10, request[52:32], core_data};
                host_start  <= 1'b1;
                wait_core   <= 1'b0;
                outstanding <= 1'b0;
            end

            // An overrun in the cycle of a clear stays set.
            if (request_is_new && answer_open) begin
                overrun <= 1'b1;
            end else if (core_done && status_clear) begin
                overrun <= 1'b0;
            end

            // A request that comes back untaken is answered with an error.
            if (return_valid && wait_ports) begin
                response    <= {return_packet[55], 1'b1, return_packet[53] | !return_packet[54],
                                return_packet[52], request[51:48], return_packet[47:0]};
                host_start  <= 1'b1;
                wait_ports  <= 1'b0;
                outstanding <= 1'b0;
            end
        end
    end

    // The node field of a returning packet holds the spent hop count.
    logic unused_return_node;

    assign unused_return_node = ^return_packet[51:48];

    // output registers
    ring_sender u_host_tx (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .start     (host_start),
        .packet    (response),
        .busy      (host_busy),
        .out_frame (ring_out_frame),
        .out_data  (ring_out_data)
    );

    ring_sender u_chain_tx (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .start     (chain_start),
        .packet    (chain_packet),
        .busy      (chain_busy),
        .out_frame (chain_out_frame),
        .out_data  (chain_out_data)
    );

    // core side
    ring_master_core u_core (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .req_toggle        (req_toggle),
        .req_read          (request[55]),
        .req_address       (request[47:32]),
        .req_wdata         (request[31:0]),
        .align_req         (align_req),
        .ack_toggle        (ack_toggle),
        .ack_rdata         (ack_rdata),
        .align_ack         (align_ack),
        .core_up           (core_up),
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
        .pair_wake         (pair_wake),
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

endmodule
