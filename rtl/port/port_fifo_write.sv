// Link side of the asynchronous FIFO: entry storage, Gray write pointer, overflow
// handling and the link half of the clear handshake. On overflow the rest of the
// burst is dropped and, once there is room, an end entry with an empty mask and
// data bit 0 set tells the core side that the burst was cut. The write side is
// enabled only after a clear handshake that followed its own reset.
module port_fifo_write (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [31:0]       word_data,
    input  logic [3:0]        word_mask,
    input  logic              word_end,
    input  logic              word_valid,
    input  logic              link_busy,
    input  logic              clear_request,
    input  logic [6:0]        read_gray,
    output logic [64*37-1:0]  storage,
    output logic [6:0]        write_gray,
    output logic              clear_ack,
    output logic              link_ok,
    output logic              link_clear,
    output logic              lnk_active
);

    logic [6:0] write_bin;
    logic [6:0] read_gray_sync;
    logic       request_sync;
    logic       full;
    logic       writable;
    logic       dropping;
    logic       mark_pending;
    logic       mark_again;
    logic       write_word;
    logic       write_mark;
    logic [36:0] entry;

    sync_bit u_sync_request (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (clear_request),
        .sync_out (request_sync)
    );

    for (genvar b = 0; b < 7; b++) begin : g_read_sync
        sync_bit u_sync_read (
            .clk      (clk),
            .rst_n    (rst_n),
            .async_in (read_gray[b]),
            .sync_out (read_gray_sync[b])
        );
    end

    assign full       = (write_gray == {~read_gray_sync[6:5], read_gray_sync[4:0]});
    assign writable   = link_ok && !clear_ack && !request_sync;
    assign write_word = writable && word_valid && !dropping && !full;
    assign write_mark = writable && mark_pending && !full;
    assign entry      = write_mark ? {1'b1, 4'd0, 32'd1} : {word_end, word_mask, word_data};
    assign link_clear = !writable;

    // entry storage
    for (genvar e = 0; e < 64; e++) begin : g_entry
        always_ff @(posedge clk) begin
            if ((write_word || write_mark) && (write_bin[5:0] == 6'(e))) begin
                storage[37*e +: 37] <= entry;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_bin    <= 7'd0;
            write_gray   <= 7'd0;
            dropping     <= 1'b0;
            mark_pending <= 1'b0;
            mark_again   <= 1'b0;
            clear_ack    <= 1'b0;
            link_ok      <= 1'b0;
        end else if (request_sync) begin
            write_bin    <= 7'd0;
            write_gray   <= 7'd0;
            dropping     <= 1'b0;
            mark_pending <= 1'b0;
            mark_again   <= 1'b0;
            clear_ack    <= 1'b1;
            link_ok      <= 1'b1;
        end else begin
            if (clear_ack) begin
                clear_ack <= 1'b0;
            end
            if (write_word || write_mark) begin
                write_bin  <= write_bin + 7'd1;
                write_gray <= (write_bin + 7'd1) ^ ((write_bin + 7'd1) >> 1);
            end

            // overflow: drop until the burst ends, then queue the cut marker
            if (writable) begin
                if (write_mark) begin
                    // a word arriving with the marker belongs to a new burst and is lost too
                    mark_pending <= word_valid && word_end;
                    mark_again   <= 1'b0;
                    dropping     <= mark_again || word_valid;
                end else if (word_valid && !dropping && full) begin
                    dropping     <= 1'b1;
                    mark_pending <= word_end;
                end else if (word_valid && dropping) begin
                    if (word_end) begin
                        mark_pending <= 1'b1;
                        mark_again   <= 1'b0;
                    end else if (mark_pending) begin
                        mark_again <= 1'b1;
                    end
                end
            end
        end
    end

    // wake: data anywhere on the link side, or a clear still pending
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lnk_active <= 1'b1;
        end else begin
            lnk_active <= link_busy || word_valid || dropping || mark_pending
                          || (write_gray != read_gray_sync)
                          || request_sync || clear_ack || !link_ok;
        end
    end

endmodule
