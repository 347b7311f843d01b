// Pixel position. In video mode VSS starts a frame, HSS starts a line and each
// pixel moves x on by one; in command mode 0x2C starts the walk of the column and
// page rectangle at (SC, SP). Instead of multiplying per pixel we keep the window
// row of y and the window index of its first column, (y - y0) * W, and step it
// with y. W x H and the row index of SP are multiplied in four register stages
// that run in every cycle on the window registers and the page start, so a VSS or
// 0x2C finds them ready. A token waits only while the products are older than
// their operands, which is for four cycles after a ring write to a window register
// and for three after a 0x2B.
module port_position (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,
    output logic        ready_next,
    input  logic        token_ahead,
    input  logic        ctrl_capture,
    input  logic [15:0] win_x0,
    input  logic [15:0] win_y0,
    input  logic [10:0] win_w,
    input  logic [10:0] win_h,
    input  logic        unpack_valid,
    input  logic        unpack_vss,
    input  logic        unpack_hss,
    input  logic        unpack_write_start,
    input  logic        unpack_load_mode,
    input  logic        unpack_column,
    input  logic        unpack_page,
    input  logic [31:0] unpack_params,
    input  logic        unpack_pixel,
    input  logic [29:0] unpack_pixel_data,
    input  logic        unpack_pixel_command,
    input  logic        unpack_error,
    input  logic        unpack_overrun,
    output logic [15:0] window_x0,
    output logic [10:0] window_w,
    output logic        position_valid,
    output logic        position_pixel,
    output logic [29:0] position_data,
    output logic [15:0] position_x,
    output logic        position_row_in,
    output logic [10:0] position_row_index,
    output logic        position_rect_end,
    output logic        position_frame,
    output logic        position_load,
    output logic        position_mode,
    output logic        position_capture,
    output logic [10:0] position_area,
    output logic        position_area_ok,
    output logic        position_error,
    output logic        position_overrun,
    output logic        busy
);

    // loaded window
    logic        mode;
    logic [15:0] x0;
    logic [15:0] y0;
    logic [10:0] width;
    logic [10:0] height;

    // window products
    logic [10:0] operand_w;
    logic [10:0] operand_h;
    logic [15:0] operand_y0;
    logic [16:0] operand_dy;
    logic [1:0]  stale;
    logic [13:0] area_part [4];
    logic [13:0] base_part [4];
    logic        part_row_in;
    logic [19:0] area_low;
    logic [15:0] area_high;
    logic [19:0] base_low;
    logic [19:0] base_high;
    logic        sum_row_in;
    logic [21:0] area;
    logic [10:0] start_base_product;
    logic        start_base_row_in;

    // column and page commands, and the rectangle in use
    logic [15:0] column_start;
    logic [15:0] column_end;
    logic [15:0] page_start;
    logic [15:0] page_end;
    logic [15:0] walk_sc;
    logic [15:0] walk_ec_before;
    logic        single_column;
    logic        at_column_end;
    logic [15:0] walk_sp;
    logic [15:0] walk_ep;
    logic        start_row_in;
    logic [10:0] start_row_index;

    // position
    logic        placed;
    logic [15:0] x;
    logic [15:0] y;
    logic        row_in;
    logic [10:0] row_index;

    logic        token;
    logic        token_next;
    logic        page_write;
    logic [15:0] page_next;
    logic        changed;
    logic        fresh_next;
    logic        consume;
    logic        next_mode;
    logic        next_capture;
    logic [15:0] next_x0;
    logic [15:0] next_y0;
    logic [10:0] next_w;
    logic [10:0] next_h;
    logic [15:0] next_y;
    logic [15:0] row_offset;
    logic        next_row_in;
    logic [10:0] next_row_index;
    logic        video_pixel;
    logic        command_pixel;

    assign token   = unpack_valid && (unpack_vss || unpack_write_start);

    // The products may be taken when no operand changed in the three cycles they took. SP enters
    // as it will be after this edge, so that a 0x2C right behind its 0x2B waits only one cycle.
    assign page_write = advance && unpack_valid && unpack_page;
    assign page_next  = page_write ? unpack_params[31:16] : page_start;
    assign changed    = (win_w != operand_w) || (win_h != operand_h) || (win_y0 != operand_y0);
    assign fresh_next = !page_write && !changed && (stale == 2'd0);

    // the pipeline enable is registered, so readiness is given a cycle ahead
    assign token_next = advance ? token_ahead : token;
    assign ready_next = !token_next || fresh_next;
    assign consume    = advance && token;
    assign busy       = token;

    // window that follows the token, as the products saw it
    assign next_mode    = unpack_load_mode;
    assign next_capture = ctrl_capture;
    assign next_x0      = win_x0;
    assign next_y0      = operand_y0;
    assign next_w       = operand_w;
    assign next_h       = operand_h;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stale        <= 2'b11;
            operand_w    <= 11'd0;
            operand_h    <= 11'd0;
            operand_y0   <= 16'd0;
            operand_dy   <= 17'd0;
            for (int p = 0; p < 4; p++) begin
                area_part[p] <= 14'd0;
                base_part[p] <= 14'd0;
            end
            part_row_in  <= 1'b0;
            area_low     <= 20'd0;
            area_high    <= 16'd0;
            base_low     <= 20'd0;
            base_high    <= 20'd0;
            sum_row_in   <= 1'b0;
            area         <= 22'd0;
            start_base_product <= 11'd0;
            start_base_row_in  <= 1'b0;
        end else begin
            stale <= {stale[0], page_write || changed};

            operand_w  <= win_w;
            operand_h  <= win_h;
            operand_y0 <= win_y0;
            operand_dy <= {1'b0, page_next} - {1'b0, win_y0};

            // products in three-bit slices, then two rounds of sums
            for (int p = 0; p < 4; p++) begin
                area_part[p] <= {3'd0, operand_w} * {11'd0, 3'(operand_h >> (3 * p))};
                base_part[p] <= {3'd0, operand_w} * {11'd0, 3'(operand_dy[10:0] >> (3 * p))};
            end
            part_row_in <= !operand_dy[16] && (operand_dy[15:0] < {5'd0, operand_h});

            area_low   <= {6'd0, area_part[0]} + {3'd0, area_part[1], 3'd0};
            area_high  <= 16'({6'd0, area_part[2]} + {3'd0, area_part[3], 3'd0});
            base_low   <= {6'd0, base_part[0]} + {3'd0, base_part[1], 3'd0};
            base_high  <= {6'd0, base_part[2]} + {3'd0, base_part[3], 3'd0};
            sum_row_in <= part_row_in;

            area               <= 22'(area_low) + {area_high, 6'd0};
            start_base_product <= 11'(base_low + (base_high << 6));
            start_base_row_in  <= sum_row_in;
        end
    end

    // row stepping
    always_comb begin
        next_y         = placed ? y + 16'd1 : 16'd0;
        row_offset     = next_y - y0;
        next_row_in    = (next_y >= y0) && (row_offset < {5'd0, height});
        next_row_index = (next_y == y0) ? 11'd0 : row_index + width;
        video_pixel    = unpack_pixel && !mode && !unpack_pixel_command && placed;
        command_pixel  = unpack_pixel && mode && unpack_pixel_command && placed;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mode            <= 1'b0;
            x0              <= 16'd0;
            y0              <= 16'd0;
            width           <= 11'd0;
            height          <= 11'd0;
            column_start    <= 16'd0;
            column_end      <= 16'd0;
            page_start      <= 16'd0;
            page_end        <= 16'd0;
            walk_sc         <= 16'd0;
            walk_ec_before  <= 16'd0;
            single_column   <= 1'b0;
            at_column_end   <= 1'b0;
            walk_sp         <= 16'd0;
            walk_ep         <= 16'd0;
            start_row_in    <= 1'b0;
            start_row_index <= 11'd0;
            placed          <= 1'b0;
            x               <= 16'd0;
            y               <= 16'd0;
            row_in          <= 1'b0;
            row_index       <= 11'd0;
        end else if (advance && unpack_valid) begin
            if (unpack_column) begin
                column_start <= unpack_params[31:16];
                column_end   <= unpack_params[15:0];
            end
            if (unpack_page) begin
                page_start <= unpack_params[31:16];
                page_end   <= unpack_params[15:0];
            end

            if (consume) begin
                mode    <= next_mode;
                x0      <= next_x0;
                y0      <= next_y0;
                width   <= next_w;
                height  <= next_h;
                if (unpack_vss || !next_mode) begin
                    placed <= 1'b0;
                    x      <= 16'd0;
                    row_in <= 1'b0;
                end
                if (unpack_write_start && next_mode) begin
                    walk_sc         <= column_start;
                    walk_ec_before  <= column_end - 16'd1;
                    single_column   <= (column_start == column_end);
                    at_column_end   <= (column_start == column_end);
                    walk_sp         <= page_start;
                    walk_ep         <= page_end;
                    start_row_in    <= start_base_row_in;
                    start_row_index <= start_base_product;
                    placed          <= 1'b1;
                    x               <= column_start;
                    y               <= page_start;
                    row_in          <= start_base_row_in;
                    row_index       <= start_base_product;
                end
            end

            if (unpack_hss && !mode) begin
                placed    <= 1'b1;
                x         <= 16'd0;
                y         <= next_y;
                row_in    <= next_row_in;
                row_index <= next_row_index;
            end

            if (video_pixel) begin
                x <= x + 16'd1;
            end
            if (command_pixel) begin
                // the column end is known a pixel ahead, to keep the compare off this path
                if (at_column_end) begin
                    x             <= walk_sc;
                    at_column_end <= single_column;
                    y <= next_y;
                    if (y == walk_ep) begin
                        y         <= walk_sp;
                        row_in    <= start_row_in;
                        row_index <= start_row_index;
                    end else begin
                        row_in    <= next_row_in;
                        row_index <= next_row_index;
                    end
                end else begin
                    x             <= x + 16'd1;
                    at_column_end <= (x == walk_ec_before);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            position_valid     <= 1'b0;
            position_pixel     <= 1'b0;
            position_data      <= 30'd0;
            position_x         <= 16'd0;
            position_row_in    <= 1'b0;
            position_row_index <= 11'd0;
            position_rect_end  <= 1'b0;
            position_frame     <= 1'b0;
            position_load      <= 1'b0;
            position_mode      <= 1'b0;
            position_capture   <= 1'b0;
            position_area      <= 11'd0;
            position_area_ok   <= 1'b0;
            position_error     <= 1'b0;
            position_overrun   <= 1'b0;
        end else if (advance) begin
            position_valid     <= unpack_valid;
            position_pixel     <= unpack_valid && (video_pixel || command_pixel);
            position_data      <= unpack_pixel_data;
            position_x         <= x;
            position_row_in    <= row_in;
            position_row_index <= row_index;
            position_rect_end  <= at_column_end && (y == walk_ep);
            position_frame     <= consume && unpack_vss;
            position_load      <= consume;
            position_mode      <= next_mode;
            position_capture   <= next_capture;
            position_area      <= area[10:0];
            position_area_ok   <= (area != 22'd0) && (area <= 22'd1024);
            position_error     <= unpack_valid && unpack_error;
            position_overrun   <= unpack_valid && unpack_overrun;
        end
    end

    assign window_x0 = x0;
    assign window_w  = width;

endmodule
