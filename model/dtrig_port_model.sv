// Reference model of the port partition and the checker of its write channel
`timescale 1ns/1fs

package dtrig_port_model;

    import dsi_pkg::*;

    // register addresses
    localparam int REG_CTRL    = 'h00;
    localparam int REG_WIN_X0  = 'h04;
    localparam int REG_WIN_Y0  = 'h08;
    localparam int REG_WIN_W   = 'h0C;
    localparam int REG_WIN_H   = 'h10;
    localparam int REG_ERRORS  = 'h14;
    localparam int REG_WINDOWS = 'h18;
    localparam int REG_STATUS  = 'h1C;

    localparam int KIND_SHADOW    = 0;
    localparam int KIND_REFERENCE = 1;
    localparam int KIND_END       = 2;

    // one window as the port must send it
    class window_result;
        bit     capture;
        bit     video;
        int     size;
        int     count;
        bit     error;
        bit     overrun;
        bit     lossy;          // an overflow may drop pixels: what arrives must be flagged
        bit     dropped;        // left by a switch to video mode: pixels only, no window end
        pixel_t pixels[int];
    endclass

    // Long packets per DSI: data types whose low nibble is 9 to 0xE.
    function automatic bit is_long(int data_type);
        int low;
        low = data_type & 'hF;
        return low >= 'h9 && low <= 'hE;
    endfunction

    function automatic int saturate(int value);
        return value > 255 ? 255 : value;
    endfunction

    class port_model;
        // ring registers
        bit          mode;
        bit          capture;
        bit [1:0]    vc;
        bit          cmd_format;
        logic [15:0] x0;
        logic [15:0] y0;
        logic [10:0] w;
        logic [10:0] h;

        // counters and events
        int corrected;
        int uncorrectable;
        int crc_errors;
        int overflows;
        int windows_sent;
        int ecc_events;
        int crc_events;

        // settings taken at VSS or 0x2C
        bit active_mode;
        bit active_capture;
        int active_x0;
        int active_y0;
        int active_w;
        int active_h;

        // open window
        window_result current;

        // video position
        int x;
        int y;

        // command-mode rectangle and position
        int sc;
        int ec;
        int sp;
        int ep;
        int cx;
        int cy;
        bit placed;

        window_result done[$];
        int pixels_in_windows;

        function new();
            core_reset();
        endfunction

        function void core_reset();
            mode = 0;
            capture = 0;
            vc = 0;
            cmd_format = 0;
            x0 = 0;
            y0 = 0;
            w = 0;
            h = 0;
            corrected = 0;
            uncorrectable = 0;
            crc_errors = 0;
            overflows = 0;
            windows_sent = 0;
            active_mode = 0;
            active_capture = 0;
            active_x0 = 0;
            active_y0 = 0;
            active_w = 0;
            active_h = 0;
            current = null;
            x = 0;
            y = -1;
            sc = 0;
            ec = 0;
            sp = 0;
            ep = 0;
            cx = 0;
            cy = 0;
            placed = 0;
        endfunction

        // the port's window state is unknown after lossy traffic; the bench ends it with a 0x2C
        function void forget_window();
            current = null;
            y = -1;
        endfunction

        function void reg_write(int address, logic [31:0] data);
            case (address)
                REG_CTRL: begin
                    mode = data[0];
                    capture = data[1];
                    vc = data[3:2];
                    cmd_format = data[4];
                end
                REG_WIN_X0: x0 = data[15:0];
                REG_WIN_Y0: y0 = data[15:0];
                REG_WIN_W: w = data[10:0];
                REG_WIN_H: h = data[10:0];
                REG_ERRORS: begin
                    corrected = 0;
                    uncorrectable = 0;
                    crc_errors = 0;
                    overflows = 0;
                end
                default: ;
            endcase
        endfunction

        // STATUS bit 0 is left to the caller (realigned after reset)
        function logic [31:0] reg_read(int address);
            case (address)
                REG_CTRL: return {27'b0, cmd_format, vc, capture, mode};
                REG_WIN_X0: return {16'b0, x0};
                REG_WIN_Y0: return {16'b0, y0};
                REG_WIN_W: return {21'b0, w};
                REG_WIN_H: return {21'b0, h};
                REG_ERRORS: return {8'(saturate(overflows)), 8'(saturate(crc_errors)),
                                    8'(saturate(uncorrectable)), 8'(saturate(corrected))};
                REG_WINDOWS: return {16'b0, 16'(windows_sent)};
                REG_STATUS: return {30'b0, capture, 1'b1};
                default: return 0;
            endcase
        endfunction

        // Settings taken at a VSS or 0x2C in either mode. An open video window ends
        // there, a command window is kept only while command mode stays, and the
        // command-mode position is lost until the next 0x2C. A command window dropped
        // by the switch to video mode sends no window end, but the pixels it already
        // took still reach the bank ahead of the next window. A kept command window
        // takes no pixel or error and ends nothing while the registers are invalid.
        function void load_settings(bit frame_start);
            if (!active_mode) begin
                end_window();
                current = null;
            end else if (!mode) begin
                if (current != null && current.pixels.size() > 0) begin
                    current.dropped = 1;
                    done.push_back(current);
                end
                current = null;
            end
            take_settings();
            if (current != null) begin
                current.capture = active_capture;
                current.size = active_w * active_h;
            end
            if (frame_start && !active_mode && window_valid()) begin
                open_window();
            end
            x = 0;
            y = -1;
            placed = 0;
        endfunction

        function void take_settings();
            active_mode = mode;
            active_capture = capture;
            active_x0 = x0;
            active_y0 = y0;
            active_w = w;
            active_h = h;
        endfunction

        function bit window_valid();
            return active_w * active_h > 0 && active_w * active_h <= 1024;
        endfunction

        function void open_window();
            current = new();
            current.capture = active_capture;
            current.video = !active_mode;
            current.size = active_w * active_h;
        endfunction

        function void end_window();
            if (current == null) begin
                return;
            end
            if (current.capture) begin
                capture = 0;
                active_capture = 0;
            end else begin
                windows_sent++;
            end
            pixels_in_windows += current.count;
            done.push_back(current);
            current = null;
        endfunction

        function void mark_error();
            if (current != null && window_valid()) begin
                current.error = 1;
            end
        endfunction

        // one pixel at (px, py); returns 1 when it wrote the window's last pixel
        function bit place(int px, int py, pixel_t value);
            int index;
            if (current == null || !window_valid()) begin
                return 0;
            end
            if (px < active_x0 || px >= active_x0 + active_w || py < active_y0 || py >= active_y0 + active_h) begin
                return 0;
            end
            index = (py - active_y0) * active_w + (px - active_x0);
            current.pixels[index] = value;
            current.count++;
            return index == current.size - 1;
        endfunction

        function void video_pixel(pixel_t value);
            if (place(x, y, value) && current != null) begin
                end_window();
            end
            x++;
        endfunction

        function void command_pixel(pixel_t value);
            bit at_end;
            at_end = (cx == ec) && (cy == ep);
            if (current == null && window_valid()) begin
                open_window();
            end
            void'(place(cx, cy, value));
            if (at_end && current != null && window_valid()) begin
                if (current.count > 0) begin
                    end_window();
                    open_window();
                end
            end
            if (cx == ec) begin
                cx = sc;
                cy = (cy == ep) ? sp : cy + 1;
            end else begin
                cx++;
            end
        endfunction

        // pixels of a payload from byte first on
        function void unpack(bytes_t payload, int first, bit rgb101010, bit video);
            int length;
            length = payload.size() - first;
            if (rgb101010) begin
                for (int i = 0; i < (length * 8) / 30; i++) begin
                    pixel_t value;
                    for (int b = 0; b < 30; b++) begin
                        int position;
                        position = 30 * i + b;
                        value[b] = payload[first + position / 8][position % 8];
                    end
                    if (video) video_pixel(value);
                    else command_pixel(value);
                end
            end else begin
                for (int i = 0; i < length / 3; i++) begin
                    pixel_t value;
                    value = widen888({payload[first + 3 * i], payload[first + 3 * i + 1], payload[first + 3 * i + 2]});
                    if (video) video_pixel(value);
                    else command_pixel(value);
                end
            end
        endfunction

        function void video_short(int data_type);
            case (data_type)
                DT_VSS: load_settings(1);
                DT_HSS: begin
                    y++;
                    x = 0;
                end
                default: ;
            endcase
        endfunction

        function void dcs(bytes_t payload);
            if (payload.size() == 0) begin
                return;
            end
            case (payload[0])
                DCS_COLUMN: if (payload.size() >= 5) begin
                    sc = {payload[1], payload[2]};
                    ec = {payload[3], payload[4]};
                end
                DCS_PAGE: if (payload.size() >= 5) begin
                    sp = {payload[1], payload[2]};
                    ep = {payload[3], payload[4]};
                end
                DCS_PIXEL_FORMAT: if (payload.size() >= 2) begin
                    cmd_format = payload[1][3];
                end
                DCS_WRITE_START: begin
                    load_settings(0);
                    if (active_mode) begin
                        cx = sc;
                        cy = sp;
                        placed = 1;
                        unpack(payload, 1, cmd_format, 0);
                    end
                end
                DCS_WRITE_CONT: begin
                    if (active_mode && placed) begin
                        unpack(payload, 1, cmd_format, 0);
                    end
                end
                default: ;
            endcase
        endfunction

        // one HS burst as sent on the link, padding excluded
        function void burst(bytes_t bytes);
            int i;
            i = 0;
            while (i + 4 <= bytes.size()) begin
                logic [23:0] header_bits;
                logic [5:0] syndrome;
                int data_type;
                int channel;
                int word_count;
                bit fixed;
                header_bits = {bytes[i + 2], bytes[i + 1], bytes[i]};
                syndrome = ecc6(header_bits) ^ bytes[i + 3][5:0];
                i += 4;
                if (syndrome != 0) begin
                    fixed = 0;
                    for (int b = 0; b < 24; b++) begin
                        if (ecc_column(b) == syndrome) begin
                            header_bits[b] = !header_bits[b];
                            fixed = 1;
                        end
                    end
                    if ($countones(syndrome) == 1) begin
                        fixed = 1;
                    end
                    if (!fixed) begin
                        uncorrectable++;
                        ecc_events++;
                        mark_error();
                        return;
                    end
                    corrected++;
                end
                data_type = header_bits[5:0];
                channel = header_bits[7:6];
                word_count = header_bits[23:8];
                if (is_long(data_type)) begin
                    bytes_t payload;
                    logic [15:0] crc;
                    if (i + word_count + 2 > bytes.size()) begin
                        return;
                    end
                    for (int k = 0; k < word_count; k++) begin
                        payload.push_back(bytes[i + k]);
                    end
                    crc = {bytes[i + word_count + 1], bytes[i + word_count]};
                    i += word_count + 2;
                    if (channel != vc || data_type == DT_NULL || data_type == DT_BLANK) begin
                        continue;
                    end
                    if (data_type == DT_RGB888 || data_type == DT_RGB101010) begin
                        if (!active_mode) begin
                            unpack(payload, 0, data_type == DT_RGB101010, 1);
                        end
                    end else if (data_type == DT_DCS_LONG) begin
                        dcs(payload);
                    end
                    if (crc != crc16(payload)) begin
                        crc_errors++;
                        crc_events++;
                        mark_error();
                    end
                end else begin
                    if (channel != vc) begin
                        continue;
                    end
                    if (data_type == DT_EOTP) begin
                        return;
                    end
                    if (data_type == DT_VSS || !active_mode) begin
                        video_short(data_type);
                    end
                    if (data_type == DT_DCS_SHORT1 && header_bits[15:8] == DCS_PIXEL_FORMAT) begin
                        cmd_format = header_bits[19];
                    end
                end
            end
        endfunction
    endclass

    // Collects the write channel and compares it window by window with the model. Pixels are
    // compared as the set written per window index, so the combiner's order does not matter.
    class port_checker;
        port_model model;
        int     errors;
        int     printed;
        pixel_t shadow[int];
        int     shadow_count;
        pixel_t reference[int];
        int     reference_count;
        int     windows_checked;
        longint pixels_expected;
        longint pixels_found;

        // pixels received so far of the first dropped window
        pixel_t dropped_pixels[int];

        // lossy stretch: no window order is known, pixel values and end fields are checked alone
        bit     tolerant;
        pixel_t tolerant_pixels[int];
        int     tolerant_size;

        function new(port_model model);
            this.model = model;
        endfunction

        function void fail(string message);
            errors++;
            if (printed < 40) begin
                $display("BENCH FAIL: %s (at %0t)", message, $time);
                printed++;
            end
        endfunction

        function void add(ref pixel_t bucket[int], ref int count, input int address, input logic [119:0] data, input logic [3:0] mask);
            for (int slot = 0; slot < 4; slot++) begin
                if (mask[slot]) begin
                    int index;
                    index = 4 * address + slot;
                    if (bucket.exists(index) && bucket[index] != data[30 * slot +: 30]) begin
                        fail($sformatf("window index %0d written twice with different values", index));
                    end
                    bucket[index] = data[30 * slot +: 30];
                    count++;
                end
            end
        endfunction

        function void compare_pixels(string name, window_result expected, pixel_t got[int]);
            int shown;
            shown = 0;
            foreach (got[index]) begin
                if (!expected.pixels.exists(index)) begin
                    if (shown++ < 4) fail($sformatf("%s: index %0d written but not expected", name, index));
                end else if (expected.pixels[index] != got[index]) begin
                    if (shown++ < 4) fail($sformatf("%s: index %0d is %h, expected %h", name, index, got[index], expected.pixels[index]));
                end
            end
            if (!expected.lossy) begin
                foreach (expected.pixels[index]) begin
                    if (!got.exists(index)) begin
                        if (shown++ < 4) fail($sformatf("%s: index %0d (%h) never written", name, index, expected.pixels[index]));
                    end
                end
            end
            pixels_expected += expected.pixels.size();
            pixels_found += got.size();
        endfunction

        function void capture_done();
            window_result expected;
            expected = model.done.pop_front();
            compare_pixels("capture window", expected, reference);
            reference.delete();
            reference_count = 0;
            windows_checked++;
        endfunction

        function void retire_dropped(int position);
            window_result expected;
            expected = model.done[position];
            if (!expected.lossy && dropped_pixels.size() < expected.pixels.size()) begin
                fail($sformatf("dropped command window: %0d of its %0d pixels not sent before the next window",
                               expected.pixels.size() - dropped_pixels.size(), expected.pixels.size()));
            end
            pixels_expected += expected.pixels.size();
            pixels_found += dropped_pixels.size();
            dropped_pixels.delete();
            model.done.delete(position);
        endfunction

        // Windows that send no window end and lie ahead of the next one
        function void retire_ahead();
            while (model.done.size() > 0 && (model.done[0].capture || model.done[0].dropped)) begin
                if (model.done[0].dropped) begin
                    retire_dropped(0);
                end else begin
                    capture_done();
                end
            end
        endfunction

        // Takes a word of a dropped command window. All its pixels come ahead of the next
        // window, so the first word that is not its own closes it.
        function bit dropped_word(int kind, logic [7:0] address, logic [119:0] data, logic [3:0] mask);
            forever begin
                int  position;
                bit  own;
                position = -1;
                for (int i = 0; i < model.done.size(); i++) begin
                    if (model.done[i].dropped) begin
                        position = i;
                        break;
                    end
                    if (!model.done[i].capture) begin
                        break;
                    end
                end
                if (position < 0 || kind != (model.done[position].capture ? KIND_REFERENCE : KIND_SHADOW)) begin
                    return 0;
                end

                own = 1;
                for (int slot = 0; slot < 4; slot++) begin
                    int index;
                    index = 4 * address + slot;
                    if (mask[slot] && (!model.done[position].pixels.exists(index)
                                       || model.done[position].pixels[index] != data[30 * slot +: 30])) begin
                        own = 0;
                    end
                end
                if (!own) begin
                    retire_dropped(position);
                    continue;
                end

                for (int slot = 0; slot < 4; slot++) begin
                    if (mask[slot]) begin
                        dropped_pixels[4 * address + slot] = data[30 * slot +: 30];
                    end
                end
                if (dropped_pixels.size() == model.done[position].pixels.size()) begin
                    retire_dropped(position);
                end
                return 1;
            end
        endfunction

        function void end_word(logic [7:0] address, logic [119:0] data, logic [3:0] mask);
            window_result expected;
            int count;
            if (address != 0 || mask != 0 || data[119:25] != 0) begin
                fail($sformatf("window end with address %h, mask %b, data %h", address, mask, data));
            end
            count = data[10:0];
            if (tolerant) begin
                if (data[21:11] != tolerant_size || !data[22]) begin
                    fail($sformatf("window end after a reset: size %0d video %0d, expected %0d video 1", data[21:11], data[22], tolerant_size));
                end
                if (count != shadow.size()) begin
                    fail($sformatf("window end after a reset counts %0d pixels, %0d were written", count, shadow.size()));
                end
                shadow.delete();
                shadow_count = 0;
                return;
            end
            retire_ahead();
            if (model.done.size() == 0) begin
                fail($sformatf("window end (count %0d size %0d) not expected", count, data[21:11]));
                shadow.delete();
                shadow_count = 0;
                return;
            end
            expected = model.done.pop_front();
            windows_checked++;
            compare_pixels($sformatf("window %0d", windows_checked), expected, shadow);
            if (data[21:11] != expected.size || data[22] != expected.video) begin
                fail($sformatf("window %0d end: size %0d video %0d, expected %0d video %0d", windows_checked,
                               data[21:11], data[22], expected.size, expected.video));
            end
            if (expected.lossy) begin
                if (count != shadow.size()) begin
                    fail($sformatf("window %0d end counts %0d pixels, %0d were written", windows_checked, count, shadow.size()));
                end
                if (shadow.size() < expected.pixels.size() && !data[24]) begin
                    fail($sformatf("window %0d lost %0d pixels without the overrun flag", windows_checked,
                                   expected.pixels.size() - shadow.size()));
                end
            end else begin
                if (count != expected.count) begin
                    fail($sformatf("window %0d end counts %0d pixels, expected %0d", windows_checked, count, expected.count));
                end
                if (data[23] != expected.error) begin
                    fail($sformatf("window %0d end error flag %0d, expected %0d", windows_checked, data[23], expected.error));
                end
                if (data[24] != expected.overrun) begin
                    fail($sformatf("window %0d end overrun flag %0d, expected %0d", windows_checked, data[24], expected.overrun));
                end
            end
            shadow.delete();
            shadow_count = 0;
        endfunction

        // one accepted word of the write channel
        function void word(int kind, logic [7:0] address, logic [119:0] data, logic [3:0] mask);
            if (kind == KIND_END) begin
                end_word(address, data, mask);
                return;
            end
            if (kind == 3) begin
                fail("write channel word of kind 3");
                return;
            end
            if (mask == 0) begin
                fail($sformatf("pixel write to word %0d with an empty mask", address));
            end
            if (tolerant) begin
                for (int slot = 0; slot < 4; slot++) begin
                    int index;
                    index = 4 * address + slot;
                    if (mask[slot] && (!tolerant_pixels.exists(index) || tolerant_pixels[index] != data[30 * slot +: 30])) begin
                        fail($sformatf("after a reset, index %0d written with %h", index, data[30 * slot +: 30]));
                    end
                end
            end
            if (!tolerant && dropped_word(kind, address, data, mask)) begin
                return;
            end
            if (kind == KIND_REFERENCE) begin
                add(reference, reference_count, address, data, mask);
            end else begin
                add(shadow, shadow_count, address, data, mask);
            end
        endfunction

        // at a quiet point every window the model has ended must have arrived
        function void checkpoint(string where);
            retire_ahead();
            if (model.done.size() > 0) begin
                fail($sformatf("%s: %0d window ends missing (first: count %0d of %0d)", where, model.done.size(),
                               model.done[0].count, model.done[0].size));
                foreach (model.done[i]) begin
                    pixels_expected += model.done[i].pixels.size();
                end
                model.done.delete();
            end
            if (reference.size() > 0 && (model.current == null || !model.current.capture)) begin
                fail($sformatf("%s: %0d reference writes outside a capture window", where, reference.size()));
                reference.delete();
            end
            if (shadow.size() > 0 && !tolerant) begin
                if (model.current == null || model.current.capture) begin
                    fail($sformatf("%s: %0d shadow writes outside a window", where, shadow.size()));
                    shadow.delete();
                end else begin
                    foreach (shadow[index]) begin
                        if (!model.current.pixels.exists(index) || model.current.pixels[index] != shadow[index]) begin
                            fail($sformatf("%s: open window index %0d written with %h", where, index, shadow[index]));
                            break;
                        end
                    end
                end
            end
        endfunction

        function void begin_tolerant(pixel_t pixels[int], int size);
            tolerant = 1;
            tolerant_pixels = pixels;
            tolerant_size = size;
        endfunction

        function void end_tolerant();
            tolerant = 0;
            shadow.delete();
            shadow_count = 0;
            reference.delete();
            reference_count = 0;
            dropped_pixels.delete();
            model.done.delete();
            model.forget_window();
        endfunction
    endclass

endpackage
