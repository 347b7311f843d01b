// Enable flop of one regional clock gate, computed one cycle ahead of the gated edge.
module gate_control (
    input  logic clk,
    input  logic rst_n,
    input  logic hold_open,
    input  logic wake,
    input  logic idle,
    output logic enable
);

    // A wake keeps the gate open for the eight following edges, because a region
    // reports its registered idle only two edges after the event that woke it.
    logic [2:0] linger;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b1;
            linger <= 3'd0;
        end else begin
            enable <= hold_open | wake | (linger != 3'd0) | !idle;
            if (wake) begin
                linger <= 3'd7;
            end else if (linger != 3'd0) begin
                linger <= linger - 3'd1;
            end
        end
    end

endmodule
