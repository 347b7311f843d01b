// Write channel output. Words wait in a two-entry queue; a word is committed when a
// credit is free, which raises wr_wake, and leaves on the channel the next cycle.
// A word leaves the queue in its wr_wake cycle, so the queue takes a word in every
// cycle in which it holds at most one word after that, and with credits to hand it
// takes one word per cycle.
module port_write_out (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         send_valid,
    input  logic [1:0]   send_kind,
    input  logic [7:0]   send_addr,
    input  logic [119:0] send_data,
    input  logic [3:0]   send_mask,
    output logic         send_room,
    output logic         send_room_next,
    input  logic         wr_credit,
    output logic         wr_valid,
    output logic [1:0]   wr_kind,
    output logic [7:0]   wr_addr,
    output logic [119:0] wr_data,
    output logic [3:0]   wr_mask,
    output logic         wr_wake,
    output logic         window_sent,
    output logic         idle
);

    logic [133:0] slot [2];
    logic [1:0]   used;
    logic [2:0]   credits;
    logic         commit;
    logic [1:0]   used_after;

    assign commit     = (credits != 3'd0) && (used > {1'b0, wr_wake});
    assign used_after = used - {1'b0, wr_wake};
    assign send_room  = (used_after <= 2'd1);

    // room in the next cycle, less the word that the commit of this cycle takes out then
    assign send_room_next = (used_after == 2'd0) || (used_after == 2'd1 && (!send_valid || commit))
                            || (used_after == 2'd2 && commit);

    always_ff @(posedge clk) begin
        if (wr_wake) begin
            slot[0] <= slot[1];
        end
        if (send_valid) begin
            slot[used_after[0]] <= {send_kind, send_addr, send_data, send_mask};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            used        <= 2'd0;
            credits     <= 3'd4;
            wr_wake     <= 1'b0;
            wr_valid    <= 1'b0;
            wr_kind     <= 2'd0;
            wr_addr     <= 8'd0;
            wr_data     <= 120'd0;
            wr_mask     <= 4'd0;
            window_sent <= 1'b0;
        end else begin
            used    <= used_after + {1'b0, send_valid};
            credits <= credits - {2'd0, commit} + {2'd0, wr_credit};
            wr_wake <= commit;

            // the word committed last cycle leaves now
            wr_valid <= wr_wake;
            if (wr_wake) begin
                {wr_kind, wr_addr, wr_data, wr_mask} <= slot[0];
            end else begin
                {wr_kind, wr_addr, wr_data, wr_mask} <= 134'd0;
            end
            window_sent <= wr_wake && slot[0][133:132] == 2'd2;
        end
    end

    assign idle = (used == 2'd0) && (credits == 3'd4) && !wr_wake && !wr_valid;

endmodule
