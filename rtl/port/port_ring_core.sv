// Ring crossing, core side. It leads the realignment after a ring or core reset
// (the request is high from reset on, so a core side in reset also reads as not
// realigned), then serves each request toggle with one register access and answers
// with the acknowledge toggle and the held read data.
module port_ring_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        request_toggle,
    input  logic        request_read,
    input  logic [15:0] request_addr,
    input  logic [31:0] request_wdata,
    output logic        ack_toggle,
    output logic [31:0] response_rdata,
    output logic        realign_request,
    input  logic        realign_ack,
    input  logic        ring_ok,
    output logic        access,
    output logic        access_write,
    output logic [15:0] access_addr,
    output logic [31:0] access_wdata,
    input  logic [31:0] access_rdata,
    output logic        busy
);

    typedef enum logic [1:0] {
        REQUEST,
        RELEASE,
        RUN
    } state_t;

    state_t state;
    logic   request_sync;
    logic   realign_ack_sync;
    logic   ring_ok_sync;
    logic   request_seen;
    logic   new_request;

    sync_bit u_sync_request (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request_toggle),
        .sync_out (request_sync)
    );

    sync_bit u_sync_ack (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (realign_ack),
        .sync_out (realign_ack_sync)
    );

    sync_bit u_sync_ring_ok (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (ring_ok),
        .sync_out (ring_ok_sync)
    );

    assign new_request = (state == RUN) && ring_ok_sync && !access && (request_sync != request_seen);
    assign busy        = new_request || access;

    // A reset leaves the acknowledge toggle and the read data alone, so that the ring side sees
    // no answer that the reset made before our realignment request reaches it. The realignment
    // clears the toggle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state           <= REQUEST;
            realign_request <= 1'b1;
            request_seen    <= 1'b0;
            access          <= 1'b0;
            access_write    <= 1'b0;
            access_addr     <= 16'd0;
            access_wdata    <= 32'd0;
        end else begin
            access <= 1'b0;
            case (state)
                REQUEST: begin
                    if (realign_ack_sync) begin
                        ack_toggle      <= 1'b0;
                        request_seen    <= 1'b0;
                        realign_request <= 1'b0;
                        state           <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (!realign_ack_sync) begin
                        state <= RUN;
                    end
                end
                default: begin
                    if (!ring_ok_sync) begin
                        realign_request <= 1'b1;
                        state           <= REQUEST;
                    end
                end
            endcase

            // held request data is stable once its toggle is seen
            if (new_request) begin
                request_seen <= request_sync;
                access       <= 1'b1;
                access_write <= !request_read;
                access_addr  <= request_addr;
                access_wdata <= request_wdata;
            end
            if (access) begin
                response_rdata <= access_rdata;
                ack_toggle     <= !ack_toggle;
            end
        end
    end

endmodule
