// Sends one 7-byte ring packet from registered outputs, with the frame low for at
// least one cycle before the next packet.
module ring_sender (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [55:0] packet,
    output logic        busy,
    output logic        out_frame,
    output logic [7:0]  out_data
);

    logic [55:0] buffer;
    logic [2:0]  remaining;

    assign busy = (remaining != 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer    <= '0;
            remaining <= 3'd0;
            out_frame <= 1'b0;
            out_data  <= '0;
        end else begin
            out_frame <= busy;
            out_data  <= busy ? buffer[55:48] : 8'd0;
            if (busy) begin
                buffer    <= {buffer[47:0], 8'd0};
                remaining <= remaining - 3'd1;
            end else if (start) begin
                buffer    <= packet;
                remaining <= 3'd7;
            end
        end
    end

endmodule
