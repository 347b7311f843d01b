// DSI traffic for the port and top testbenches: packets, frames, DCS updates and a PPI driver
`timescale 1ns/1fs

// PPI of one port, driven by ppi_driver on the port's byte clock
interface dsi_ppi_if (input logic clk);
    logic [31:0] rx_data;
    logic [3:0]  rx_valid;
    logic [3:0]  rx_active;
endinterface

package dsi_pkg;

    typedef byte unsigned bytes_t[$];
    typedef bytes_t burst_list_t[$];

    // pixel as the port writes it: {R[9:0], G[9:0], B[9:0]}
    typedef logic [29:0] pixel_t;
    typedef pixel_t pixels_t[$];

    // data types
    localparam byte unsigned DT_VSS        = 8'h01;
    localparam byte unsigned DT_VSE        = 8'h11;
    localparam byte unsigned DT_HSS        = 8'h21;
    localparam byte unsigned DT_HSE        = 8'h31;
    localparam byte unsigned DT_EOTP       = 8'h08;
    localparam byte unsigned DT_NULL       = 8'h09;
    localparam byte unsigned DT_BLANK      = 8'h19;
    localparam byte unsigned DT_RGB888     = 8'h3E;
    localparam byte unsigned DT_RGB101010  = 8'h0D;
    localparam byte unsigned DT_DCS_SHORT0 = 8'h05;
    localparam byte unsigned DT_DCS_SHORT1 = 8'h15;
    localparam byte unsigned DT_DCS_LONG   = 8'h39;

    // DCS commands
    localparam byte unsigned DCS_COLUMN       = 8'h2A;
    localparam byte unsigned DCS_PAGE         = 8'h2B;
    localparam byte unsigned DCS_WRITE_START  = 8'h2C;
    localparam byte unsigned DCS_WRITE_CONT   = 8'h3C;
    localparam byte unsigned DCS_PIXEL_FORMAT = 8'h3A;

    // DCS 0x3A parameters
    localparam byte unsigned FORMAT_RGB888    = 8'h77;
    localparam byte unsigned FORMAT_RGB101010 = 8'h0D;

    // ECC column of header bit i (data bits 0 to 23), as P5..P0
    function automatic logic [5:0] ecc_column(int i);
        logic [5:0] table_columns [24] = '{
            6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
            6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
            6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B};
        return table_columns[i];
    endfunction

    // ECC of the 24 header bits {data byte 1, data byte 0, data identifier}
    function automatic logic [5:0] ecc6(logic [23:0] header);
        logic [5:0] parity = '0;
        for (int i = 0; i < 24; i++) begin
            if (header[i]) begin
                parity ^= ecc_column(i);
            end
        end
        return parity;
    endfunction

    // CRC-16, x^16+x^12+x^5+1, seed 0xFFFF, bits least significant first, no final inversion
    function automatic logic [15:0] crc16(bytes_t data);
        logic [15:0] crc = 16'hFFFF;
        foreach (data[i]) begin
            for (int b = 0; b < 8; b++) begin
                logic feedback;
                feedback = crc[0] ^ data[i][b];
                crc = crc >> 1;
                if (feedback) begin
                    crc ^= 16'h8408;
                end
            end
        end
        return crc;
    endfunction

    function automatic bytes_t header(int vc, int data_type, int data0, int data1);
        logic [23:0] bits;
        bytes_t packet;
        bits = {8'(data1), 8'(data0), 2'(vc), 6'(data_type)};
        packet.push_back(bits[7:0]);
        packet.push_back(bits[15:8]);
        packet.push_back(bits[23:16]);
        packet.push_back({2'b00, ecc6(bits)});
        return packet;
    endfunction

    function automatic bytes_t short_packet(int vc, int data_type, int data0 = 0, int data1 = 0);
        return header(vc, data_type, data0, data1);
    endfunction

    // long packet with the word count taken from the payload
    function automatic bytes_t long_packet(int vc, int data_type, bytes_t payload);
        bytes_t packet;
        logic [15:0] crc;
        packet = header(vc, data_type, payload.size() & 8'hFF, (payload.size() >> 8) & 8'hFF);
        crc = crc16(payload);
        foreach (payload[i]) begin
            packet.push_back(payload[i]);
        end
        packet.push_back(crc[7:0]);
        packet.push_back(crc[15:8]);
        return packet;
    endfunction

    function automatic bytes_t eotp(int vc = 0);
        return short_packet(vc, DT_EOTP, 8'h0F, 8'h0F);
    endfunction

    // blanking or null packet of the given payload length
    function automatic bytes_t filler(int vc, int data_type, int length, int fill = 8'h00);
        bytes_t payload;
        for (int i = 0; i < length; i++) begin
            payload.push_back(fill < 0 ? byte'($urandom) : byte'(fill));
        end
        return long_packet(vc, data_type, payload);
    endfunction

    // error injection
    // Bit i of a packet is bit i mod 8 of byte i / 8; header bits 0 to 23 are the ECC-covered data.
    function automatic bytes_t flip_bit(bytes_t packet, int bit_index);
        packet[bit_index / 8] ^= 8'(1 << (bit_index % 8));
        return packet;
    endfunction

    function automatic bytes_t corrupt_crc(bytes_t packet);
        packet[packet.size() - 1] ^= 8'h20;
        return packet;
    endfunction

    // pixel formats
    function automatic pixel_t widen888(logic [23:0] rgb);
        return {rgb[23:16], rgb[23:22], rgb[15:8], rgb[15:14], rgb[7:0], rgb[7:6]};
    endfunction

    // RGB888 source value of a pixel: the top 8 bits of each channel
    function automatic logic [23:0] narrow888(pixel_t pixel);
        return {pixel[29:22], pixel[19:12], pixel[9:2]};
    endfunction

    function automatic bytes_t pack888(pixels_t pixels);
        bytes_t payload;
        foreach (pixels[i]) begin
            logic [23:0] rgb;
            rgb = narrow888(pixels[i]);
            payload.push_back(rgb[23:16]);
            payload.push_back(rgb[15:8]);
            payload.push_back(rgb[7:0]);
        end
        return payload;
    endfunction

    // pixel i in bits 30i+29:30i of the payload, least significant bit first; unused bits are 0
    function automatic bytes_t pack101010(pixels_t pixels);
        bytes_t payload;
        int total_bits;
        total_bits = 30 * pixels.size();
        for (int i = 0; i < (total_bits + 7) / 8; i++) begin
            byte unsigned value = 0;
            for (int b = 0; b < 8; b++) begin
                int position;
                position = 8 * i + b;
                if (position < total_bits) begin
                    value[b] = pixels[position / 30][position % 30];
                end
            end
            payload.push_back(value);
        end
        return payload;
    endfunction

    function automatic bytes_t pack(pixels_t pixels, bit rgb101010);
        return rgb101010 ? pack101010(pixels) : pack888(pixels);
    endfunction

    // value a pixel takes after the port's unpacking (RGB888 loses the low two bits of each channel)
    function automatic pixel_t as_sent(pixel_t pixel, bit rgb101010);
        return rgb101010 ? pixel : widen888(narrow888(pixel));
    endfunction

    // repeatable picture content
    function automatic pixel_t test_pixel(int seed, int x, int y);
        logic [31:0] hash;
        hash = 32'(seed) * 32'h9E3779B1 ^ 32'(x) * 32'h85EBCA77 ^ 32'(y) * 32'hC2B2AE3D;
        hash ^= hash >> 15;
        hash *= 32'h2C1B3C6D;
        hash ^= hash >> 13;
        return hash[29:0];
    endfunction

    // video packets
    function automatic bytes_t pixel_packet(int vc, pixels_t pixels, bit rgb101010);
        return long_packet(vc, rgb101010 ? DT_RGB101010 : DT_RGB888, pack(pixels, rgb101010));
    endfunction

    // DCS, command mode
    function automatic bytes_t dcs_range(int vc, byte unsigned command, int first, int last);
        bytes_t payload;
        payload = {command, byte'(first >> 8), byte'(first), byte'(last >> 8), byte'(last)};
        return long_packet(vc, DT_DCS_LONG, payload);
    endfunction

    function automatic bytes_t dcs_column(int vc, int first, int last);
        return dcs_range(vc, DCS_COLUMN, first, last);
    endfunction

    function automatic bytes_t dcs_page(int vc, int first, int last);
        return dcs_range(vc, DCS_PAGE, first, last);
    endfunction

    // 0x3A in a DCS short write (0x15) or a DCS long write (0x39)
    function automatic bytes_t dcs_format(int vc, bit rgb101010, bit long_write = 0);
        byte unsigned parameter_byte;
        parameter_byte = rgb101010 ? FORMAT_RGB101010 : FORMAT_RGB888;
        if (long_write) begin
            return long_packet(vc, DT_DCS_LONG, {DCS_PIXEL_FORMAT, parameter_byte});
        end
        return short_packet(vc, DT_DCS_SHORT1, DCS_PIXEL_FORMAT, parameter_byte);
    endfunction

    // 0x2C (start) or 0x3C (continue) with pixels from payload byte 1
    function automatic bytes_t dcs_memory_write(int vc, bit continue_write, pixels_t pixels, bit rgb101010);
        bytes_t payload;
        payload = pack(pixels, rgb101010);
        payload.push_front(continue_write ? DCS_WRITE_CONT : DCS_WRITE_START);
        return long_packet(vc, DT_DCS_LONG, payload);
    endfunction

    // Video frame as a list of HS bursts. With one_burst the whole frame, blanking included, is one
    // burst; otherwise VSS, each line and VSE go in bursts of their own.
    class video_frame;
        int      vc = 0;
        int      width = 16;
        int      height = 4;
        bit      rgb101010 = 0;
        int      seed = 1;
        bit      one_burst = 0;
        int      blank_bytes = 12;
        int      null_bytes = 0;
        int      packets_per_line = 1;
        bit      hse = 1;
        bit      vse = 1;
        bit      with_eotp = 1;
        int      missing_line = -1;

        function pixel_t pixel(int x, int y);
            return test_pixel(seed, x, y);
        endfunction

        // value the port writes for (x, y)
        function pixel_t sent_pixel(int x, int y);
            return as_sent(pixel(x, y), rgb101010);
        endfunction

        function bytes_t line(int y);
            bytes_t bytes;
            int start;
            bytes = {bytes, short_packet(vc, DT_HSS)};
            if (blank_bytes > 0) begin
                bytes = {bytes, filler(vc, DT_BLANK, blank_bytes)};
            end
            start = 0;
            for (int p = 0; p < packets_per_line; p++) begin
                int stop;
                pixels_t pixels;
                stop = (p == packets_per_line - 1) ? width : start + width / packets_per_line;
                for (int x = start; x < stop; x++) begin
                    pixels.push_back(pixel(x, y));
                end
                bytes = {bytes, pixel_packet(vc, pixels, rgb101010)};
                start = stop;
            end
            if (hse) begin
                bytes = {bytes, short_packet(vc, DT_HSE)};
            end
            if (null_bytes > 0) begin
                bytes = {bytes, filler(vc, DT_NULL, null_bytes)};
            end
            return bytes;
        endfunction

        function void close_burst(ref bytes_t bursts[$], ref bytes_t current);
            if (current.size() == 0) begin
                return;
            end
            if (with_eotp) begin
                current = {current, eotp(vc)};
            end
            bursts.push_back(current);
            current = {};
        endfunction

        function void build(ref bytes_t bursts[$]);
            bytes_t current;
            current = short_packet(vc, DT_VSS);
            for (int y = 0; y < height; y++) begin
                if (!one_burst) begin
                    close_burst(bursts, current);
                end
                if (y != missing_line) begin
                    current = {current, line(y)};
                end
            end
            if (vse) begin
                if (!one_burst) begin
                    close_burst(bursts, current);
                end
                current = {current, short_packet(vc, DT_VSE)};
            end
            close_burst(bursts, current);
        endfunction
    endclass

    // PPI driver of one port. Each burst is padded to whole 32-bit words, dealt to the lanes (byte i
    // to lane i mod 4) and sent as a raw bit stream per lane, least significant bit first: HS-zero,
    // the sync byte 0xB8 at bit offset offset[L], the lane's bytes and trail bits up to a whole raw
    // byte. Lane L finds its sync byte skew[L] byte clocks after the earliest lane. Every lane enters
    // HS in the same cycle, and rx_valid gaps hit every lane in the same cycle.
    class ppi_driver;
        virtual dsi_ppi_if vif;
        int skew[4] = '{0, 0, 0, 0};
        int offset[4] = '{0, 0, 0, 0};
        bit random_alignment = 1;       // draw skew and offset for every burst
        int hs_zero = 2;                // HS-zero bytes before the earliest sync byte
        int gap_percent = 0;            // share of cycles inside a burst with rx_valid low
        bit junk_when_invalid = 0;      // random rx_data in cycles without a valid byte
        int pad_fill = -1;              // padding byte value, -1 for random
        bit abort = 0;                  // set to end the current burst at the next byte clock
        bit busy = 0;
        longint bytes_sent = 0;

        function new(virtual dsi_ppi_if vif);
            this.vif = vif;
            vif.rx_data = '0;
            vif.rx_valid = '0;
            vif.rx_active = '0;
        endfunction

        function void draw_alignment();
            for (int lane = 0; lane < 4; lane++) begin
                skew[lane] = $urandom_range(0, 3);
                offset[lane] = $urandom_range(0, 7);
            end
        endfunction

        function logic [31:0] idle_data();
            return junk_when_invalid ? $urandom : 32'h0;
        endfunction

        // raw bytes of one lane
        function bytes_t lane_stream(bytes_t lane_bytes, int lane);
            bit bits[$];
            bytes_t raw;
            int sync_byte;
            bit trail;
            // The sync byte is found when the raw byte that completes it arrives.
            sync_byte = hs_zero + skew[lane] - ((offset[lane] != 0) ? 1 : 0);
            for (int i = 0; i < 8 * sync_byte + offset[lane]; i++) begin
                bits.push_back(1'b0);
            end
            for (int b = 0; b < 8; b++) begin
                bits.push_back(8'hB8 >> b);
            end
            foreach (lane_bytes[i]) begin
                for (int b = 0; b < 8; b++) begin
                    bits.push_back(lane_bytes[i][b]);
                end
            end
            trail = !bits[bits.size() - 1];
            while (bits.size() % 8 != 0) begin
                bits.push_back(trail);
            end
            for (int i = 0; i < bits.size() / 8; i++) begin
                byte unsigned value;
                for (int b = 0; b < 8; b++) begin
                    value[b] = bits[8 * i + b];
                end
                raw.push_back(value);
            end
            return raw;
        endfunction

        task idle(int cycles);
            repeat (cycles) begin
                @(negedge vif.clk);
                vif.rx_data = idle_data();
                vif.rx_valid = '0;
                vif.rx_active = '0;
            end
        endtask

        // one HS burst; returns after rx_active has fallen on every lane
        task send(bytes_t burst);
            bytes_t raw[4];
            int position[4];
            bit running;
            busy = 1;
            abort = 0;
            while (burst.size() % 4 != 0) begin
                burst.push_back(pad_fill < 0 ? byte'($urandom) : byte'(pad_fill));
            end
            if (random_alignment) begin
                draw_alignment();
            end
            for (int lane = 0; lane < 4; lane++) begin
                bytes_t lane_bytes;
                for (int i = lane; i < burst.size(); i += 4) begin
                    lane_bytes.push_back(burst[i]);
                end
                raw[lane] = lane_stream(lane_bytes, lane);
                position[lane] = 0;
            end

            // rx_active ahead of the first byte
            @(negedge vif.clk);
            vif.rx_active = abort ? 4'h0 : 4'hF;
            vif.rx_valid = '0;
            vif.rx_data = idle_data();

            running = !abort;
            while (running) begin
                logic [31:0] data;
                logic [3:0] valid;
                logic [3:0] active;
                bit gap;
                @(negedge vif.clk);
                if (abort) begin
                    break;
                end
                gap = (gap_percent > 0) && ($urandom_range(0, 99) < gap_percent);
                data = idle_data();
                valid = '0;
                active = '0;
                running = 0;
                for (int lane = 0; lane < 4; lane++) begin
                    if (position[lane] < raw[lane].size()) begin
                        active[lane] = 1'b1;
                        running = 1;
                        if (!gap) begin
                            valid[lane] = 1'b1;
                            data[8 * lane +: 8] = raw[lane][position[lane]];
                            position[lane]++;
                        end
                    end
                end
                vif.rx_data = data;
                vif.rx_valid = valid;
                vif.rx_active = active;
            end
            vif.rx_data = idle_data();
            vif.rx_valid = '0;
            vif.rx_active = '0;
            bytes_sent += burst.size();
            busy = 0;
        endtask

        task send_all(bytes_t bursts[$], int lp_cycles = 8);
            foreach (bursts[i]) begin
                send(bursts[i]);
                idle(lp_cycles);
            end
        endtask
    endclass

    // Back-to-back DCS memory writes of count pixels each, from column 0 of row 0. Packet i takes
    // the pixel values of seed + i, or with repeat_pixels every packet takes those of seed.
    function automatic bytes_t memory_write_run(int vc, bit continue_write, int packets, int count, int seed,
                                                bit repeat_pixels = 0, bit rgb101010 = 0);
        bytes_t bytes;
        for (int packet = 0; packet < packets; packet++) begin
            pixels_t pixels;
            for (int i = 0; i < count; i++) begin
                pixels.push_back(test_pixel(repeat_pixels ? seed : seed + packet, i, 0));
            end
            bytes = {bytes, dcs_memory_write(vc, continue_write, pixels, rgb101010)};
        end
        return bytes;
    endfunction

    typedef pixels_t pixel_lines_t[$];

    // One line without pixels: HSS, HSE and horizontal blanking
    function automatic bytes_t blank_line(int vc, int blank_bytes);
        return {short_packet(vc, DT_HSS), short_packet(vc, DT_HSE), filler(vc, DT_BLANK, blank_bytes)};
    endfunction

    // Video frame of the non-burst mode with sync pulses, as one burst: the VSS line, the sync
    // lines, the VSE line, the back porch, one RGB888 packet per active line and the front porch.
    // The VSS and VSE lines carry no HSS, so the first active line is line sync_lines + back_porch.
    function automatic bytes_t sync_pulse_frame(int vc, pixel_lines_t active, int sync_lines = 1,
                                               int back_porch = 3, int front_porch = 2, int blank_bytes = 8);
        bytes_t bytes;
        bytes = {short_packet(vc, DT_VSS), short_packet(vc, DT_HSE), filler(vc, DT_BLANK, blank_bytes)};
        for (int i = 0; i < sync_lines; i++) begin
            bytes = {bytes, blank_line(vc, blank_bytes)};
        end
        bytes = {bytes, short_packet(vc, DT_VSE), short_packet(vc, DT_HSE), filler(vc, DT_BLANK, blank_bytes)};
        for (int i = 0; i < back_porch; i++) begin
            bytes = {bytes, blank_line(vc, blank_bytes)};
        end
        foreach (active[i]) begin
            bytes = {bytes, blank_line(vc, blank_bytes), pixel_packet(vc, active[i], 0)};
            bytes = {bytes, filler(vc, DT_BLANK, blank_bytes)};
        end
        for (int i = 0; i < front_porch; i++) begin
            bytes = {bytes, blank_line(vc, blank_bytes)};
        end
        return bytes;
    endfunction

endpackage
