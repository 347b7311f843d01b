// Regional clock gate: the kit's integrated clock gate, held open in test through SE.
module clk_gate (
    input  logic clk_in,
    input  logic enable,
    input  logic test_enable,
    output logic clk_out
);

    ICGx4_ASAP7_75t_L u_icg (
        .GCLK (clk_out),
        .ENA  (enable),
        .SE   (test_enable),
        .CLK  (clk_in)
    );

endmodule
