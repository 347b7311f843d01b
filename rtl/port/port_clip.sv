// Window clip and window end. A pixel is kept when its row is a window row and its
// column lies in [x0, x0 + W); its window index is the row index from the position
// stage plus x - x0. The stage keeps its own copy of the open window (W x H, mode,
// capture), loaded after the old window has been ended, and counts the pixels and
// the error and overrun marks that go into the window-end word.
module port_clip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,
    input  logic [15:0] window_x0,
    input  logic [10:0] window_w,
    input  logic        position_valid,
    input  logic        position_pixel,
    input  logic [29:0] position_data,
    input  logic [15:0] position_x,
    input  logic        position_row_in,
    input  logic [10:0] position_row_index,
    input  logic        position_rect_end,
    input  logic        position_frame,
    input  logic        position_load,
    input  logic        position_mode,
    input  logic        position_capture,
    input  logic [10:0] position_area,
    input  logic        position_area_ok,
    input  logic        position_error,
    input  logic        position_overrun,
    output logic        item_next,
    output logic        item_valid,
    output logic        item_pixel,
    output logic [7:0]  item_addr,
    output logic [1:0]  item_slot,
    output logic [29:0] item_data,
    output logic        item_capture,
    output logic        item_end,
    output logic        item_end_send,
    output logic [24:0] item_end_word,
    output logic        capture_done,
    output logic        capture_active
);

    logic        video;
    logic        window_open;
    logic        capture;
    logic [10:0] area;
    logic [10:0] area_last;
    logic [10:0] count;
    logic        error_seen;
    logic        overrun_seen;
    logic [1:0]  capture_ended;

    logic [15:0] x_offset;
    logic        in_window;
    logic [10:0] index;
    logic [10:0] count_now;
    logic        error_now;
    logic        overrun_now;
    logic        end_pixel;
    logic        end_sync;
    logic        window_end;
    logic        window_drop;
    logic        capture_end;
    logic        capture_next;

    always_comb begin
        x_offset    = position_x - window_x0;
        in_window      = position_valid && position_pixel && window_open && position_row_in
                      && (x_offset < {5'd0, window_w});
        index       = position_row_index + x_offset[10:0];
        count_now   = (in_window && count != 11'h7FF) ? count + 11'd1 : count;
        error_now   = error_seen || (window_open && position_valid && position_error);
        overrun_now = overrun_seen || (window_open && position_valid && position_overrun);
        end_pixel   = video ? (in_window && index == area_last)
                            : (window_open && position_valid && position_pixel && position_rect_end
                               && count_now != 11'd0);
        end_sync    = video && window_open && position_valid && (position_frame || position_load);
        window_end  = end_pixel || end_sync;
        // A switch to video mode drops the command window without a window end. Its words
        // still waiting in the combiner are flushed here, or they would be sent inside the
        // next window. This holds also when a load with invalid registers has already closed
        // the window, and with nothing waiting the flush sends no word.
        window_drop = !video && position_valid && position_load && !position_mode;

        // The position stage samples CTRL.capture as the load reaches it, while the two items
        // ahead of the load are still on their way to us, and the bit clears two cycles after
        // a capture window ends. A capture window ended by the load or by either of those items
        // was therefore seen still armed, and the window the load opens must not be a capture.
        // At a load only end_sync can end a window.
        // The item this cycle's position would give: a window pixel, a window end or a drop.
        // A video window's last pixel is a window pixel, and a command window's end needs a
        // pixel written before it, so the index and count sums stay off this term.
        item_next = position_valid
                    && (in_window || end_sync || window_drop
                        || (!video && window_open && position_pixel && position_rect_end && count != 11'd0));

        capture_end  = position_valid && window_end && capture;
        capture_next = position_capture && !(end_sync && capture) && capture_ended == 2'd0;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            video        <= 1'b1;
            window_open         <= 1'b0;
            capture      <= 1'b0;
            area         <= 11'd0;
            area_last    <= 11'd0;
            count        <= 11'd0;
            error_seen   <= 1'b0;
            overrun_seen <= 1'b0;
        end else if (advance && position_valid) begin
            count        <= count_now;
            error_seen   <= error_now;
            overrun_seen <= overrun_now;
            if (window_end) begin
                count        <= 11'd0;
                error_seen   <= 1'b0;
                overrun_seen <= 1'b0;
                capture      <= 1'b0;
                if (video) begin
                    window_open <= 1'b0;
                end
            end
            if (position_load) begin
                video   <= !position_mode;
                capture <= capture_next;
                area    <= position_area;
                area_last <= position_area - 11'd1;
                window_open    <= position_area_ok && (position_frame || position_mode);
                if (!position_mode || video) begin
                    count        <= 11'd0;
                    error_seen   <= 1'b0;
                    overrun_seen <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            item_valid    <= 1'b0;
            item_pixel    <= 1'b0;
            item_addr     <= 8'd0;
            item_slot     <= 2'd0;
            item_data     <= 30'd0;
            item_capture  <= 1'b0;
            item_end      <= 1'b0;
            item_end_send <= 1'b0;
            item_end_word <= 25'd0;
        end else if (advance) begin
            item_valid    <= item_next;
            item_pixel    <= in_window;
            item_addr     <= index[9:2];
            item_slot     <= index[1:0];
            item_data     <= position_data;
            item_capture  <= capture;
            item_end      <= position_valid && (window_end || window_drop);
            item_end_send <= position_valid && window_end && !capture;
            item_end_word <= {overrun_now, error_now, video, area, count_now};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_done  <= 1'b0;
            capture_ended <= 2'd0;
        end else begin
            capture_done <= advance && capture_end;
            if (advance) begin
                capture_ended <= {capture_ended[0], capture_end};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (item_next == (position_valid && (in_window || window_end || window_drop)));
        end
    end

    assign capture_active = capture && window_open;

endmodule
