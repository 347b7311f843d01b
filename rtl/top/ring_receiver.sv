// Assembles one 7-byte ring packet. A packet whose frame falls early or stays high
// past the seventh byte is dropped.
module ring_receiver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        frame,
    input  logic [7:0]  data,
    output logic        packet_valid,
    output logic [55:0] packet
);

    logic [2:0] count;
    logic       too_long;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count        <= 3'd0;
            too_long     <= 1'b0;
            packet_valid <= 1'b0;
            packet       <= '0;
        end else begin
            packet_valid <= 1'b0;
            if (frame) begin
                if (count == 3'd7) begin
                    too_long <= 1'b1;
                end else begin
                    packet <= {packet[47:0], data};
                    count  <= count + 3'd1;
                end
            end else begin
                packet_valid <= (count == 3'd7) && !too_long;
                count        <= 3'd0;
                too_long     <= 1'b0;
            end
        end
    end

endmodule
