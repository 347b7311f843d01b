// Reference model of dtrig_top: pixel placement per port, bank pairs, compare and trigger decision.
package dtrig_top_model;

    // Window-end word
    typedef struct {
        int unsigned pixels;
        int unsigned size;
        bit          video;
        bit          error;
        bit          overflow;
    } window_end_t;

    // Decision of one compared window
    typedef struct {
        int unsigned mismatch;
        logic [6:0]  flags;
        bit          trigger;
    } decision_t;

    localparam int RESULT_TRIGGERED = 0;
    localparam int RESULT_MISMATCH  = 1;
    localparam int RESULT_SHORT     = 2;
    localparam int RESULT_ERROR     = 3;
    localparam int RESULT_OVERFLOW  = 4;
    localparam int RESULT_OVERRUN   = 5;
    localparam int RESULT_HELD_OFF  = 6;

    function automatic logic [31:0] slot_value(logic [29:0] colour);
        return {2'b01, colour};
    endfunction

    function automatic bit channel_outside(logic [9:0] a, logic [9:0] b, logic [9:0] limit);
        int difference;
        difference = int'(a) - int'(b);
        if (difference < 0) begin
            difference = -difference;
        end
        return difference > int'(limit);
    endfunction

    function automatic bit pixel_outside(logic [29:0] a, logic [29:0] b, logic [29:0] tolerance);
        return channel_outside(a[29:20], b[29:20], tolerance[29:20])
            || channel_outside(a[19:10], b[19:10], tolerance[19:10])
            || channel_outside(a[9:0], b[9:0], tolerance[9:0]);
    endfunction

    typedef class top_model;

    // One port's front end: registers, pixel position and window tracking
    class port_model;
        int          number;
        top_model    top;

        // ring registers
        bit          mode;
        bit          capture;
        logic [1:0]  vc;
        bit          cmd_format;
        int unsigned x0;
        int unsigned y0;
        int unsigned width;
        int unsigned height;

        // copies taken at VSS or 0x2C
        bit          active_mode;
        bit          active_capture;
        int unsigned active_x0;
        int unsigned active_y0;
        int unsigned active_width;
        int unsigned active_height;

        // video position
        int          x;
        int          y;
        bit          frame_open;

        // command-mode rectangle and position
        int unsigned start_column;
        int unsigned end_column;
        int unsigned start_page;
        int unsigned end_page;
        int unsigned column;
        int unsigned page;
        bit          placed;

        // open window
        bit          window_open;
        int unsigned window_pixels;
        bit          window_error;
        bit          window_overflow;
        int unsigned window_ends;

        function new(int number, top_model top);
            this.number = number;
            this.top = top;
            reset();
        endfunction

        function void reset();
            mode = 0;
            capture = 0;
            vc = 0;
            cmd_format = 0;
            x0 = 0;
            y0 = 0;
            width = 0;
            height = 0;
            active_mode = 0;
            active_capture = 0;
            active_x0 = 0;
            active_y0 = 0;
            active_width = 0;
            active_height = 0;
            x = 0;
            y = -1;
            frame_open = 0;
            start_column = 0;
            end_column = 0;
            start_page = 0;
            end_page = 0;
            column = 0;
            page = 0;
            placed = 0;
            window_open = 0;
            window_pixels = 0;
            window_error = 0;
            window_overflow = 0;
            window_ends = 0;
        endfunction

        // Ring access to the port's registers
        function void write_register(logic [15:0] address, logic [31:0] data);
            case (address)
                16'h00: begin
                    mode = data[0];
                    capture = data[1];
                    vc = data[3:2];
                    cmd_format = data[4];
                end
                16'h04: x0 = data[15:0];
                16'h08: y0 = data[15:0];
                16'h0C: width = data[10:0];
                16'h10: height = data[10:0];
                default: ;
            endcase
        endfunction

        function logic [31:0] read_control();
            return {27'd0, cmd_format, vc, capture, mode};
        endfunction

        function int unsigned active_size();
            return active_width * active_height;
        endfunction

        function bit size_valid();
            return active_size() != 0 && active_size() <= 1024;
        endfunction

        function void take_registers();
            active_mode = mode;
            active_capture = capture;
            active_x0 = x0;
            active_y0 = y0;
            active_width = width;
            active_height = height;
        endfunction

        // Window index of a position, or -1 outside the window
        function int window_index(int px, int py);
            if (!size_valid()) begin
                return -1;
            end
            if (px < int'(active_x0) || px >= int'(active_x0 + active_width)) begin
                return -1;
            end
            if (py < int'(active_y0) || py >= int'(active_y0 + active_height)) begin
                return -1;
            end
            return (py - int'(active_y0)) * int'(active_width) + (px - int'(active_x0));
        endfunction

        function void end_window();
            window_end_t marker;
            if (active_capture) begin
                active_capture = 0;
                capture = 0;
            end else begin
                marker.pixels = window_pixels;
                marker.size = active_size();
                marker.video = !active_mode;
                marker.error = window_error;
                marker.overflow = window_overflow;
                window_ends++;
                top.window_end(number, marker);
            end
            window_open = 0;
            window_pixels = 0;
            window_error = 0;
            window_overflow = 0;
        endfunction

        function void place_pixel(int px, int py, logic [29:0] colour);
            int index;
            index = window_index(px, py);
            if (index >= 0) begin
                top.write_pixel(number, active_capture, index, colour);
                window_pixels++;
            end
        endfunction

        // Settings taken at a VSS or 0x2C in either mode. An open video window ends
        // there, a command window is kept only while command mode stays, and the
        // command-mode position is lost until the next 0x2C. A command window dropped
        // by the switch to video mode sends no window end, but the pixels it already
        // took still reach the bank ahead of the next window. Invalid registers close a
        // kept command window, and its count goes on when it opens again.
        function void load_registers(bit frame_start);
            if (!active_mode) begin
                if (window_open) begin
                    end_window();
                end
            end else if (!mode) begin
                // its pixels went to the bank model as they were placed, so only the figures go
                window_open = 0;
                window_pixels = 0;
                window_error = 0;
                window_overflow = 0;
            end
            take_registers();
            if (active_mode && !size_valid()) begin
                window_open = 0;
            end
            if (frame_start && !active_mode) begin
                window_open = size_valid();
                window_pixels = 0;
                window_error = 0;
                window_overflow = 0;
            end
            frame_open = frame_start && !active_mode;
            x = 0;
            y = -1;
            placed = 0;
        endfunction

        // Video mode events
        function void video_start();
            load_registers(1);
        endfunction

        // VSE ends the sync pulse and leaves the window open
        function void video_end();
            frame_open = 0;
        endfunction

        function void line_start();
            if (!active_mode) begin
                y++;
                x = 0;
            end
        endfunction

        function void video_pixel(logic [29:0] colour);
            int index;
            if (active_mode) begin
                return;
            end
            if (window_open) begin
                index = window_index(x, y);
                place_pixel(x, y, colour);
                if (index == int'(active_size()) - 1) begin
                    end_window();
                end
            end
            x++;
        endfunction

        // Command mode events
        function void set_columns(int unsigned first, int unsigned last);
            start_column = first;
            end_column = last;
        endfunction

        function void set_pages(int unsigned first, int unsigned last);
            start_page = first;
            end_page = last;
        endfunction

        function void memory_write_start();
            load_registers(0);
            if (active_mode) begin
                column = start_column;
                page = start_page;
                placed = 1;
            end
        endfunction

        // A command window opens at its first pixel, so an error marks it even before a
        // pixel lands inside. It ends at (EC, EP) only once a window pixel was written.
        function void command_pixel(logic [29:0] colour);
            bit at_end;
            if (!active_mode || !placed) begin
                return;
            end
            at_end = (column == end_column) && (page == end_page);
            if (!window_open) begin
                window_open = size_valid();
            end
            place_pixel(column, page, colour);
            if (at_end && window_open && window_pixels > 0) begin
                end_window();
                window_open = size_valid();
            end
            if (column == end_column) begin
                column = start_column;
                page = (page == end_page) ? start_page : page + 1;
            end else begin
                column++;
            end
        endfunction

        function void format_command(logic [7:0] parameter_byte);
            cmd_format = parameter_byte[3];
        endfunction

        function void mark_error();
            if (window_open) begin
                window_error = 1;
            end
        endfunction

        function void mark_overflow();
            if (window_open) begin
                window_overflow = 1;
            end
        endfunction
    endclass

    // The top: bank pairs, tolerances, enables, pending window ends and compare
    class top_model;
        logic [127:0] bank[8][2][256];
        logic [29:0]  tolerance[8];
        logic [7:0]   trig_enable;
        logic [7:0]   trig_error_enable;
        logic [7:0]   port_enable;
        port_model    ports[8];
        window_end_t  pending[8][$];
        int unsigned  compared[8];
        int unsigned  trigger_count;

        // trigger holdoff
        logic [31:0]  trig_holdoff;
        longint       holdoff_from;

        // STATUS.triggered, and the trig_valid cycle of the trigger that last set it (-1 if unknown)
        bit           triggered;
        longint       triggered_cycle;

        function new();
            for (int p = 0; p < 8; p++) begin
                ports[p] = new(p, this);
            end
            reset();
            for (int p = 0; p < 8; p++) begin
                for (int b = 0; b < 2; b++) begin
                    for (int a = 0; a < 256; a++) begin
                        bank[p][b][a] = '0;
                    end
                end
            end
        endfunction

        // Core reset: registers and figures, not bank contents
        function void reset();
            for (int p = 0; p < 8; p++) begin
                tolerance[p] = '0;
                compared[p] = 0;
                pending[p].delete();
                ports[p].reset();
            end
            trig_enable = '0;
            trig_error_enable = '0;
            port_enable = '0;
            trigger_count = 0;
            trig_holdoff = '0;
            holdoff_from = -1;
            triggered = 0;
            triggered_cycle = -1;
        endfunction

        function void write_pixel(int port, bit reference, int index, logic [29:0] colour);
            int slot;
            int address;
            slot = index % 4;
            address = index / 4;
            bank[port][reference][address][32*slot +: 32] = slot_value(colour);
        endfunction

        function void clear_shadow(int port);
            for (int a = 0; a < 256; a++) begin
                bank[port][0][a] = '0;
            end
        endfunction

        function void window_end(int port, window_end_t marker);
            pending[port].push_back(marker);
        endfunction

        function int unsigned slots_written(int port, bit reference, int unsigned size);
            int unsigned count;
            count = 0;
            for (int i = 0; i < int'(size); i++) begin
                if (bank[port][reference][i / 4][32 * (i % 4) + 30]) begin
                    count++;
                end
            end
            return count;
        endfunction

        // Decision of a window against the banks as they stand now
        function decision_t decide(int port, window_end_t marker, bit bank_overrun);
            decision_t result;
            logic [31:0] shadow;
            logic [31:0] reference;
            result.mismatch = 0;
            for (int i = 0; i < int'(marker.size); i++) begin
                shadow = bank[port][0][i / 4][32 * (i % 4) +: 32];
                reference = bank[port][1][i / 4][32 * (i % 4) +: 32];
                if (shadow[30] && reference[30]) begin
                    if (pixel_outside(shadow[29:0], reference[29:0], tolerance[port])) begin
                        result.mismatch++;
                    end
                end
            end
            result.flags = '0;
            result.flags[RESULT_MISMATCH] = result.mismatch != 0;
            result.flags[RESULT_SHORT] = marker.video && marker.pixels < marker.size;
            result.flags[RESULT_ERROR] = marker.error;
            result.flags[RESULT_OVERFLOW] = marker.overflow;
            result.flags[RESULT_OVERRUN] = bank_overrun;
            result.trigger = trig_enable[port]
                && (result.flags[RESULT_MISMATCH] || result.flags[RESULT_SHORT]
                    || (trig_error_enable[port] && (marker.error || marker.overflow || bank_overrun)));
            result.flags[RESULT_TRIGGERED] = result.trigger;
            return result;
        endfunction

        // Times are trig_valid cycles as the bench counts them. holdoff_from is the cycle of the
        // trigger that loaded the count, or -1 once a write or a core reset has cleared it.
        function bit held_off(longint trigger_cycle);
            return holdoff_from >= 0 && trigger_cycle - holdoff_from <= longint'(trig_holdoff) + 2;
        endfunction

        // Take the oldest pending window end of a port and decide it. trigger_cycle is the cycle in
        // which its trigger would assert trig_valid; without one (-1) the holdoff is left out, which
        // is exact only while TRIG_HOLDOFF is 0.
        function decision_t compare_next(int port, bit bank_overrun, longint trigger_cycle = -1);
            window_end_t marker;
            decision_t result;
            marker = pending[port].pop_front();
            result = decide(port, marker, bank_overrun);
            compared[port]++;
            if (result.trigger && trigger_cycle >= 0 && held_off(trigger_cycle)) begin
                result.trigger = 0;
                result.flags[RESULT_TRIGGERED] = 0;
                result.flags[RESULT_HELD_OFF] = 1;
            end else if (result.trigger) begin
                trigger_count++;
                triggered = 1;
                triggered_cycle = trigger_cycle;
                if (trigger_cycle >= 0) begin
                    holdoff_from = trigger_cycle;
                end
            end
            return result;
        endfunction

        function logic [31:0] result_word(int port, decision_t result);
            return {compared[port][15:0], 9'd0, result.flags};
        endfunction

        // STATUS as read over the ring. Bit 0 is kept on the ring side, which the model does not follow,
        // so the bench gives it.
        function logic [31:0] status_word(bit ring_overrun);
            return {30'd0, triggered, ring_overrun};
        endfunction

        // Ring access to the top's registers that the model follows. cycle is the core cycle in which
        // the write takes effect, counted as trigger cycles are, or -1 where the bench cannot place it.
        // A STATUS write in the cycle of the trigger that set bit 1 leaves it set, so the bench must
        // decide that trigger first.
        function void write_register(logic [15:0] address, logic [31:0] data, longint cycle = -1);
            if (address == 16'h004) begin
                port_enable = data[7:0];
            end else if (address == 16'h008) begin
                trig_enable = data[7:0];
            end else if (address == 16'h00C) begin
                trig_error_enable = data[7:0];
            end else if (address == 16'h018) begin
                if (data[1] && !(cycle >= 0 && cycle == triggered_cycle)) begin
                    triggered = 0;
                end
            end else if (address == 16'h01C) begin
                trig_holdoff = data;
                holdoff_from = -1;
            end else if (address >= 16'h100 && address < 16'h200 && address[4:0] == 5'h00) begin
                tolerance[address[7:5]] = data[29:0];
            end
        endfunction

        // An ARM clears the port's shadow bank and figures. A compare of the port that is running when
        // the ARM takes effect, from its start to its decision, is still decided and kept after the
        // clear (count 1), with the bank overrun: the model has no cycles, so the bench that places
        // the ARM passes that mark as bank_overrun.
        function void arm(int port);
            clear_shadow(port);
            compared[port] = 0;
        endfunction
    endclass

endpackage
