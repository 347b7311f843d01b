// Core side of the link FIFO. It leads the four-phase clear handshake after either
// reset: the FIFO is held empty while the request is up, the read pointer is cleared
// once the link side has answered, and reading starts when the answer has fallen.
// The synchronized write pointer gets one more register than the link status, so a
// link reset is always seen before its cleared write pointer. Leaving normal
// operation also queues an empty end word, so that the framer drops a cut packet.
// An answer counts only when it was seen low after the request rose. A link side
// whose clock has never run can hold a stale answer, and once its clock starts it
// runs two cycles from that state before its reset acts, so a stale answer drops
// the request and the handshake starts again.
module port_fifo_read (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [64*37-1:0]  storage,
    input  logic [6:0]        write_gray,
    input  logic              clear_ack,
    input  logic              link_ok,
    output logic [6:0]        read_gray,
    output logic              clear_request,
    output logic              realigned,
    output logic              empty,
    output logic [31:0]       word_data,
    output logic [3:0]        word_mask,
    output logic              word_end,
    output logic              word_valid,
    input  logic              word_take
);

    typedef enum logic [1:0] {
        REQUEST,
        RELEASE,
        RUN
    } state_t;

    state_t     state;
    logic [6:0] read_bin;
    logic [6:0] read_next;
    logic [6:0] write_gray_sync;
    logic [6:0] write_gray_late;
    logic       ack_sync;
    logic       link_ok_sync;
    logic       cut_pending;
    logic [1:0] ack_settle;
    logic       ack_low;
    logic       answered;
    logic       slot_free;
    logic       read_word;

    sync_bit u_sync_ack (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (clear_ack),
        .sync_out (ack_sync)
    );

    sync_bit u_sync_link_ok (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (link_ok),
        .sync_out (link_ok_sync)
    );

    for (genvar b = 0; b < 7; b++) begin : g_write_sync
        sync_bit u_sync_write (
            .clk      (clk),
            .rst_n    (rst_n),
            .async_in (write_gray[b]),
            .sync_out (write_gray_sync[b])
        );
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_gray_late <= 7'd0;
            ack_settle      <= 2'd0;
        end else begin
            write_gray_late <= write_gray_sync;
            ack_settle      <= {ack_settle[0], 1'b1};
        end
    end

    assign empty     = (state != RUN) || !link_ok_sync || (read_gray == write_gray_late);
    assign slot_free = !word_valid || word_take;
    assign read_word = !empty && slot_free && !cut_pending;
    assign read_next = read_bin + 7'd1;
    assign realigned = (state == RUN);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state         <= REQUEST;
            clear_request <= 1'b1;
            read_bin      <= 7'd0;
            read_gray     <= 7'd0;
            cut_pending   <= 1'b0;
            ack_low       <= 1'b0;
            answered      <= 1'b0;
            word_valid    <= 1'b0;
            word_data     <= 32'd0;
            word_mask     <= 4'd0;
            word_end      <= 1'b0;
        end else begin
            // clear handshake
            case (state)
                REQUEST: begin
                    // the synchronizer shows its reset value for two cycles
                    if (ack_settle[1] && !ack_sync) begin
                        ack_low <= 1'b1;
                    end
                    if (ack_sync) begin
                        read_bin      <= 7'd0;
                        read_gray     <= 7'd0;
                        clear_request <= 1'b0;
                        ack_low       <= 1'b0;
                        answered      <= ack_low;
                        state         <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (!ack_sync) begin
                        if (answered) begin
                            state <= RUN;
                        end else begin
                            clear_request <= 1'b1;
                            state         <= REQUEST;
                        end
                    end
                end
                default: begin
                    if (!link_ok_sync) begin
                        clear_request <= 1'b1;
                        cut_pending   <= 1'b1;
                        state         <= REQUEST;
                    end
                end
            endcase

            // read word register
            if (word_take) begin
                word_valid <= 1'b0;
            end
            if (slot_free && cut_pending) begin
                word_valid  <= 1'b1;
                word_data   <= 32'd0;
                word_mask   <= 4'd0;
                word_end    <= 1'b1;
                cut_pending <= 1'b0;
            end else if (read_word) begin
                {word_end, word_mask, word_data} <= storage[37*read_bin[5:0] +: 37];
                word_valid <= 1'b1;
                read_bin   <= read_next;
                read_gray  <= read_next ^ (read_next >> 1);
            end
        end
    end

endmodule
