// Reset synchronizer. The kit's scan flops have no asynchronous reset, so the raw
// reset is sampled by two flops and every register of the domain resets synchronously.
// Assertion and release both take two cycles of a running clock.
module reset_sync (
    input  logic clk,
    input  logic rst_n_raw,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= rst_n_raw;
        stage2 <= stage1;
    end

    assign rst_n = stage2;

endmodule
