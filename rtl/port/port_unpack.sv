// Pixel unpack: one or two payload bytes per cycle in, at most one 30-bit pixel per
// cycle out as {R, G, B} with blue in the low bits. RGB888 bytes come in the order
// R, G, B and are widened as {c, c[7:6]}; RGB101010 is a little-endian bit stream
// of 30 bits per pixel. Events pass through beside the pixel.
module port_unpack (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,
    input  logic        decode_valid,
    input  logic        decode_vss,
    input  logic        decode_hss,
    input  logic        decode_write_start,
    input  logic        decode_load_mode,
    input  logic        decode_column,
    input  logic        decode_page,
    input  logic [31:0] decode_params,
    input  logic [15:0] decode_pixel_bytes,
    input  logic [1:0]  decode_pixel_count,
    input  logic        decode_pixel_first,
    input  logic        decode_pixel_command,
    input  logic        decode_pixel_format,
    input  logic        decode_error,
    input  logic        decode_overrun,
    output logic        unpack_valid,
    output logic        unpack_vss,
    output logic        unpack_hss,
    output logic        unpack_write_start,
    output logic        unpack_load_mode,
    output logic        unpack_column,
    output logic        unpack_page,
    output logic [31:0] unpack_params,
    output logic        unpack_pixel,
    output logic [29:0] unpack_pixel_data,
    output logic        unpack_pixel_command,
    output logic        unpack_error,
    output logic        unpack_overrun
);

    // RGB888: bytes of the pixel so far
    logic [1:0]  byte_count;
    logic [7:0]  red;
    logic [7:0]  green;
    // RGB101010: bit accumulator
    logic [44:0] bits;
    logic [4:0]  bit_count;

    logic [1:0]  start_count;
    logic [4:0]  start_bits;
    logic [7:0]  first_byte;
    logic [7:0]  second_byte;
    logic        pixel_888;
    logic [29:0] data_888;
    logic [1:0]  count_888;
    logic [7:0]  red_next;
    logic [7:0]  green_next;
    logic [44:0] bits_joined;
    logic [5:0]  bits_total;
    logic        pixel_1010;

    function automatic logic [9:0] widen(input logic [7:0] c);
        return {c, c[7:6]};
    endfunction

    assign first_byte  = decode_pixel_bytes[7:0];
    assign second_byte = decode_pixel_bytes[15:8];
    assign start_count = decode_pixel_first ? 2'd0 : byte_count;
    assign start_bits  = decode_pixel_first ? 5'd0 : bit_count;

    // RGB888
    always_comb begin
        pixel_888  = 1'b0;
        data_888   = 30'd0;
        count_888  = start_count;
        red_next   = red;
        green_next = green;
        case ({start_count, decode_pixel_count})
            {2'd0, 2'd1}: begin
                red_next  = first_byte;
                count_888 = 2'd1;
            end
            {2'd0, 2'd2}: begin
                red_next   = first_byte;
                green_next = second_byte;
                count_888  = 2'd2;
            end
            {2'd1, 2'd1}: begin
                green_next = first_byte;
                count_888  = 2'd2;
            end
            {2'd1, 2'd2}: begin
                pixel_888 = 1'b1;
                data_888  = {widen(red), widen(first_byte), widen(second_byte)};
                count_888 = 2'd0;
            end
            {2'd2, 2'd1}: begin
                pixel_888 = 1'b1;
                data_888  = {widen(red), widen(green), widen(first_byte)};
                count_888 = 2'd0;
            end
            {2'd2, 2'd2}: begin
                pixel_888 = 1'b1;
                data_888  = {widen(red), widen(green), widen(first_byte)};
                red_next  = second_byte;
                count_888 = 2'd1;
            end
            default: begin
            end
        endcase
    end

    // RGB101010
    always_comb begin
        bits_joined = (decode_pixel_first ? 45'd0 : bits)
                      | ({29'd0, (decode_pixel_count == 2'd2) ? decode_pixel_bytes : {8'd0, first_byte}} << start_bits);
        bits_total  = {1'b0, start_bits} + {1'b0, decode_pixel_count, 3'd0};
        pixel_1010  = (bits_total >= 6'd30);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            byte_count <= 2'd0;
            red        <= 8'd0;
            green      <= 8'd0;
            bits       <= 45'd0;
            bit_count  <= 5'd0;
        end else if (advance && decode_valid && decode_pixel_count != 2'd0) begin
            if (decode_pixel_format) begin
                bits      <= pixel_1010 ? (bits_joined >> 30) : bits_joined;
                bit_count <= 5'(pixel_1010 ? bits_total - 6'd30 : bits_total);
            end else begin
                byte_count <= count_888;
                red        <= red_next;
                green      <= green_next;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            unpack_valid          <= 1'b0;
            unpack_vss            <= 1'b0;
            unpack_hss            <= 1'b0;
            unpack_write_start    <= 1'b0;
            unpack_load_mode      <= 1'b0;
            unpack_column         <= 1'b0;
            unpack_page           <= 1'b0;
            unpack_params         <= 32'd0;
            unpack_pixel          <= 1'b0;
            unpack_pixel_data     <= 30'd0;
            unpack_pixel_command  <= 1'b0;
            unpack_error          <= 1'b0;
            unpack_overrun        <= 1'b0;
        end else if (advance) begin
            unpack_valid          <= decode_valid;
            unpack_vss            <= decode_valid && decode_vss;
            unpack_hss            <= decode_valid && decode_hss;
            unpack_write_start    <= decode_valid && decode_write_start;
            unpack_load_mode      <= decode_load_mode;
            unpack_column         <= decode_valid && decode_column;
            unpack_page           <= decode_valid && decode_page;
            unpack_params         <= decode_params;
            unpack_pixel          <= decode_valid && decode_pixel_count != 2'd0
                                     && (decode_pixel_format ? pixel_1010 : pixel_888);
            unpack_pixel_data     <= decode_pixel_format ? bits_joined[29:0] : data_888;
            unpack_pixel_command  <= decode_pixel_command;
            unpack_error          <= decode_valid && decode_error;
            unpack_overrun        <= decode_valid && decode_overrun;
        end
    end

endmodule
