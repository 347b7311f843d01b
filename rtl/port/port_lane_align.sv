// Bit aligner of one lane. Once all four lanes have been idle together it hunts for
// the HS sync byte 0xB8 at any of the eight bit offsets and then hands on one aligned
// byte per raw byte until rx_active falls. We keep the previous raw byte, so offset K
// is a shift of K on {current, previous}; offset 0 is matched on the current byte
// alone and kept as a shift of 8, which needs no further raw byte.
module port_lane_align (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       clear,
    input  logic [7:0] raw_byte,
    input  logic       raw_valid,
    input  logic       raw_active,
    input  logic       link_idle,
    output logic [7:0] out_byte,
    output logic       out_valid,
    output logic       burst_end,
    output logic       busy
);

    logic        armed;
    logic        in_burst;
    logic        locked;
    logic [3:0]  shift;
    logic [7:0]  previous;
    logic [15:0] window;
    logic [8:1]  match;
    logic [3:0]  match_shift;

    assign window = {raw_byte, previous};

    // sync byte search
    always_comb begin
        match_shift = 4'd0;
        for (int k = 8; k >= 1; k--) begin
            match[k] = (window[k +: 8] == 8'hB8);
            if (match[k]) begin
                match_shift = 4'(k);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            armed     <= 1'b0;
            in_burst  <= 1'b0;
            locked    <= 1'b0;
            shift     <= 4'd0;
            previous  <= 8'd0;
            out_byte  <= 8'd0;
            out_valid <= 1'b0;
            burst_end <= 1'b0;
        end else begin
            out_valid <= 1'b0;
            burst_end <= 1'b0;
            if (!raw_active) begin
                in_burst <= 1'b0;
                locked   <= 1'b0;
                previous <= 8'd0;
                if (in_burst) begin
                    burst_end <= 1'b1;
                end

                // Every lane arms in the same cycle after a reset or FIFO clear, so a burst
                // that is running on any lane then is ignored on all four.
                if (link_idle) begin
                    armed <= 1'b1;
                end
            end else if (armed) begin
                in_burst <= 1'b1;
                if (raw_valid) begin
                    previous <= raw_byte;
                    if (locked) begin
                        out_byte  <= 8'(window >> shift);
                        out_valid <= 1'b1;
                    end else if (match_shift != 4'd0) begin
                        locked <= 1'b1;
                        shift  <= match_shift;
                    end
                end
            end
        end
    end

    assign busy = in_burst;

endmodule
