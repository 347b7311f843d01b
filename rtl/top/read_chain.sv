// Read data from the eight bank pairs to the compare engine. Each half row is an OR
// chain in placement order, and the two halves meet in the mux register at the engine.
// A pair drives all zeros while it does not stream, and only one pair streams at a time.
module read_chain (
    input  logic               clk,
    input  logic               rst_n,

    input  logic [7:0]         pair_valid,
    input  logic [7:0]         pair_last,
    input  logic [7:0][7:0]    pair_addr,
    input  logic [7:0][127:0]  pair_shadow,
    input  logic [7:0][127:0]  pair_ref,
    input  logic [7:0]         pair_overrun,

    output logic               rd_valid,
    output logic               rd_last,
    output logic [7:0]         rd_addr,
    output logic [127:0]       rd_shadow,
    output logic [127:0]       rd_ref,
    output logic               rd_overrun
);

    localparam int WIDTH = 267;

    logic [7:0][WIDTH-1:0] word;

    for (genvar n = 0; n < 8; n++) begin : gen_word
        assign word[n] = {pair_valid[n], pair_last[n], pair_addr[n], pair_shadow[n], pair_ref[n], pair_overrun[n]};
    end

    // west half, from the west end: pairs 0, 4, 1, 5
    logic [WIDTH-1:0] west_04;
    logic [WIDTH-1:0] west_041;
    logic [WIDTH-1:0] west;

    assign west_04  = word[0] | word[4];
    assign west_041 = west_04 | word[1];
    assign west     = west_041 | word[5];

    // east half, from the east end: pairs 7, 3, 6, 2
    logic [WIDTH-1:0] east_73;
    logic [WIDTH-1:0] east_736;
    logic [WIDTH-1:0] east;

    assign east_73  = word[7] | word[3];
    assign east_736 = east_73 | word[6];
    assign east     = east_736 | word[2];

    // mux register
    logic [WIDTH-1:0] joined;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            joined <= '0;
        end else begin
            joined <= west | east;
        end
    end

    assign {rd_valid, rd_last, rd_addr, rd_shadow, rd_ref, rd_overrun} = joined;

endmodule
