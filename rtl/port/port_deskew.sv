// Lane deskew. Each lane's aligned bytes wait in a small buffer, and a 32-bit word
// leaves in the cycle in which every lane holds a byte or brings one, so lanes that
// locked up to a few byte clocks apart line up on their first packet byte. When every
// lane that started has ended, the heads of the buffers form the last word, which
// carries the end flag (with an empty mask when nothing is left), and every other
// byte still held is dropped, so the next burst starts on empty buffers.
module port_deskew (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic [31:0] lane_byte,
    input  logic [3:0]  lane_valid,
    input  logic [3:0]  lane_end,
    input  logic [3:0]  lane_busy,
    output logic [31:0] word_data,
    output logic [3:0]  word_mask,
    output logic        word_end,
    output logic        word_valid,
    output logic        busy
);

    // A lane may lead the slowest one by 16 bytes, and 16 entries then suffice because the
    // slowest lane's byte leaves in the cycle it arrives and a full buffer takes a byte while it pops.
    localparam int DEPTH = 16;

    logic [7:0] buffer    [4][DEPTH];
    logic [3:0] write_ptr [4];
    logic [3:0] read_ptr  [4];
    logic [4:0] count     [4];
    logic [3:0] started;
    logic [3:0] ended;
    logic [3:0] nonempty;
    logic [3:0] present;
    logic       all_ready;
    logic       burst_over;
    logic [31:0] head;

    // head of each lane, or the byte arriving on an empty lane
    always_comb begin
        for (int l = 0; l < 4; l++) begin
            nonempty[l]    = (count[l] != 5'd0);
            present[l]     = nonempty[l] || lane_valid[l];
            head[8*l +: 8] = nonempty[l] ? buffer[l][read_ptr[l]] : lane_byte[8*l +: 8];
        end
    end

    assign all_ready  = &present;
    assign burst_over = (started != 4'd0) && ((ended | ~started) == 4'hF);

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            for (int l = 0; l < 4; l++) begin
                write_ptr[l] <= 4'd0;
                read_ptr[l]  <= 4'd0;
                count[l]     <= 5'd0;
            end
            started    <= 4'd0;
            ended      <= 4'd0;
            word_data  <= 32'd0;
            word_mask  <= 4'd0;
            word_end   <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            word_valid <= 1'b0;
            for (int l = 0; l < 4; l++) begin
                logic push;
                push = lane_valid[l] && ((count[l] != 5'(DEPTH)) || all_ready);
                if (push) begin
                    buffer[l][write_ptr[l]] <= lane_byte[8*l +: 8];
                    write_ptr[l]            <= write_ptr[l] + 4'd1;
                end
                if (all_ready) begin
                    read_ptr[l] <= read_ptr[l] + 4'd1;
                end
                count[l] <= count[l] + {4'd0, push} - {4'd0, all_ready};
                if (lane_busy[l]) begin
                    started[l] <= 1'b1;
                end
                if (lane_end[l]) begin
                    ended[l] <= 1'b1;
                end
            end

            // word out: full words first, then the heads with the end flag
            if (all_ready) begin
                word_data  <= head;
                word_mask  <= 4'hF;
                word_end   <= 1'b0;
                word_valid <= 1'b1;
            end else if (burst_over) begin
                for (int l = 0; l < 4; l++) begin
                    word_data[8*l +: 8] <= nonempty[l] ? head[8*l +: 8] : 8'd0;
                    write_ptr[l]        <= 4'd0;
                    read_ptr[l]         <= 4'd0;
                    count[l]            <= 5'd0;
                end
                word_mask  <= nonempty;
                word_end   <= 1'b1;
                word_valid <= 1'b1;
                started    <= 4'd0;
                ended      <= 4'd0;
            end
        end
    end

    always_comb begin
        busy = (started != 4'd0);
        for (int l = 0; l < 4; l++) begin
            busy = busy || nonempty[l];
        end
    end

endmodule
