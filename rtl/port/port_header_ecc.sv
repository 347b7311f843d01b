// DSI packet header ECC: 6-bit Hamming code over the 24 header bits. A syndrome
// that matches one data column flips that bit, a single-bit syndrome is an error in
// the ECC byte itself, and any other non-zero syndrome is uncorrectable.
module port_header_ecc (
    input  logic [31:0] header,
    output logic [23:0] corrected,
    output logic        fixed,
    output logic        uncorrectable
);

    // syndrome of an error in each header bit
    function automatic logic [5:0] column(input int bit_index);
        case (bit_index)
            0:       return 6'h07;
            1:       return 6'h0B;
            2:       return 6'h0D;
            3:       return 6'h0E;
            4:       return 6'h13;
            5:       return 6'h15;
            6:       return 6'h16;
            7:       return 6'h19;
            8:       return 6'h1A;
            9:       return 6'h1C;
            10:      return 6'h23;
            11:      return 6'h25;
            12:      return 6'h26;
            13:      return 6'h29;
            14:      return 6'h2A;
            15:      return 6'h2C;
            16:      return 6'h31;
            17:      return 6'h32;
            18:      return 6'h34;
            19:      return 6'h38;
            20:      return 6'h1F;
            21:      return 6'h2F;
            22:      return 6'h37;
            default: return 6'h3B;
        endcase
    endfunction

    logic [5:0]  parity;
    logic [5:0]  syndrome;
    logic [23:0] flip;
    logic        single_parity;

    always_comb begin
        parity = 6'd0;
        for (int i = 0; i < 24; i++) begin
            if (header[i]) begin
                parity = parity ^ column(i);
            end
        end
    end

    assign syndrome = parity ^ header[29:24];

    always_comb begin
        for (int i = 0; i < 24; i++) begin
            flip[i] = (syndrome == column(i));
        end
    end

    assign single_parity = (syndrome != 6'd0) && ((syndrome & (syndrome - 6'd1)) == 6'd0);
    assign corrected     = header[23:0] ^ flip;
    assign fixed         = (flip != 24'd0) || single_parity;
    assign uncorrectable = (syndrome != 6'd0) && !fixed;

endmodule
