// Write combiner. Entries are kept in age order; a pixel joins the entry of its bank word or
// takes a new one, evicting the oldest when all are in use, and a word whose four slots are
// written leaves at once. A window end flushes its window's entries oldest first, one per cycle
// while the output queue has room, and then sends the window-end word. Meanwhile the next
// window's pixels go into entries of their own behind the ended window's. A word that fills up
// while the channel is busy or taken by a flush stays in its entry, to leave once it is the oldest.
module port_combiner #(
    parameter int ENTRIES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         advance,
    input  logic         send_room,
    input  logic         send_room_next,
    output logic         ready_next,
    input  logic         item_ahead,
    input  logic         item_valid,
    input  logic         item_pixel,
    input  logic [7:0]   item_addr,
    input  logic [1:0]   item_slot,
    input  logic [29:0]  item_data,
    input  logic         item_capture,
    input  logic         item_end,
    input  logic         item_end_send,
    input  logic [24:0]  item_end_word,
    output logic         send_valid,
    output logic [1:0]   send_kind,
    output logic [7:0]   send_addr,
    output logic [119:0] send_data,
    output logic [3:0]   send_mask,
    output logic         busy
);

    localparam int COUNT_BITS = $clog2(ENTRIES + 1);
    localparam int INDEX_BITS = $clog2(ENTRIES);

    logic [7:0]   entry_addr    [ENTRIES];
    logic [119:0] entry_data    [ENTRIES];
    logic [3:0]   entry_mask    [ENTRIES];
    logic         entry_capture [ENTRIES];
    logic [COUNT_BITS-1:0] used;
    logic [COUNT_BITS-1:0] ended;

    logic         end_send;
    logic [24:0]  end_word;
    logic         second_end;
    logic         second_send;
    logic [24:0]  second_word;

    logic [7:0]   merged_addr  [ENTRIES];
    logic [119:0] merged_table [ENTRIES];
    logic [3:0]   merged_masks [ENTRIES];
    logic         merged_capture [ENTRIES];
    logic [7:0]   next_addr    [ENTRIES];
    logic [119:0] next_data    [ENTRIES];
    logic [3:0]   next_mask    [ENTRIES];
    logic         next_capture [ENTRIES];
    logic [COUNT_BITS-1:0] next_used;
    logic [COUNT_BITS-1:0] next_ended;
    logic         next_flushing;
    logic         next_second_end;

    logic         accept;
    logic         take;
    logic         hit;
    logic [INDEX_BITS-1:0] hit_index;
    logic         front_full;
    logic [INDEX_BITS-1:0] remove_index;
    logic         remove;
    logic         append;
    logic         merge;
    logic [119:0] merged_data;
    logic [3:0]   merged_mask;
    logic         flush_entry;
    logic         flush_done;
    logic         flushing;

    assign accept = advance && item_valid;
    assign take   = accept && item_pixel;

    // match among the entries of the open window, and merge
    always_comb begin
        hit       = 1'b0;
        hit_index = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (COUNT_BITS'(e) >= ended && COUNT_BITS'(e) < used && entry_addr[e] == item_addr) begin
                hit       = 1'b1;
                hit_index = INDEX_BITS'(e);
            end
        end
        merged_data = hit ? entry_data[hit_index] : 120'd0;
        merged_mask = hit ? entry_mask[hit_index] : 4'd0;
        for (int s = 0; s < 4; s++) begin
            if (item_slot == 2'(s)) begin
                merged_data[30*s +: 30] = item_data;
                merged_mask[s]          = 1'b1;
            end
        end
    end

    // a full word kept through a flush leaves once it is the oldest entry
    assign front_full = (used != '0) && (entry_mask[0] == 4'hF);

    // what leaves
    always_comb begin
        send_valid   = 1'b0;
        send_kind    = 2'd0;
        send_addr    = 8'd0;
        send_data    = 120'd0;
        send_mask    = 4'd0;
        remove       = 1'b0;
        remove_index = '0;
        flush_entry  = flushing && send_room && (ended != '0);
        flush_done   = flushing && send_room && (ended == '0);

        if (flush_entry) begin
            send_valid = 1'b1;
            send_kind  = {1'b0, entry_capture[0]};
            send_addr  = entry_addr[0];
            send_data  = entry_data[0];
            send_mask  = entry_mask[0];
            remove     = 1'b1;
        end else if (flush_done) begin
            send_valid = end_send;
            send_kind  = 2'd2;
            send_data  = {95'd0, end_word};
        end else if (!flushing && send_room && take && hit && merged_mask == 4'hF
                     && (!front_full || hit_index == '0)) begin
            send_valid   = 1'b1;
            send_kind    = {1'b0, item_capture};
            send_addr    = item_addr;
            send_data    = merged_data;
            send_mask    = 4'hF;
            remove       = 1'b1;
            remove_index = hit_index;
        end else if (!flushing && send_room
                     && (front_full || (take && !hit && used == COUNT_BITS'(ENTRIES)))) begin
            send_valid = 1'b1;
            send_kind  = {1'b0, entry_capture[0]};
            send_addr  = entry_addr[0];
            send_data  = entry_data[0];
            send_mask  = entry_mask[0];
            remove     = 1'b1;
        end
    end

    assign merge  = take && hit && !(remove && remove_index == hit_index);
    assign append = take && !hit;

    // merge, close the gap of a removed entry, append
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            merged_addr[e]    = entry_addr[e];
            merged_table[e]   = entry_data[e];
            merged_masks[e]   = entry_mask[e];
            merged_capture[e] = entry_capture[e];
            if (merge && INDEX_BITS'(e) == hit_index) begin
                merged_table[e]   = merged_data;
                merged_masks[e]   = merged_mask;
                merged_capture[e] = item_capture;
            end
        end

        for (int e = 0; e < ENTRIES; e++) begin
            next_addr[e]    = merged_addr[e];
            next_data[e]    = merged_table[e];
            next_mask[e]    = merged_masks[e];
            next_capture[e] = merged_capture[e];
        end
        next_used = used;

        if (remove) begin
            for (int e = 0; e < ENTRIES - 1; e++) begin
                if (INDEX_BITS'(e) >= remove_index) begin
                    next_addr[e]    = merged_addr[e + 1];
                    next_data[e]    = merged_table[e + 1];
                    next_mask[e]    = merged_masks[e + 1];
                    next_capture[e] = merged_capture[e + 1];
                end
            end
            next_used = used - 1'b1;
        end

        if (append) begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (COUNT_BITS'(e) == next_used) begin
                    next_addr[e]    = item_addr;
                    next_data[e]    = merged_data;
                    next_mask[e]    = merged_mask;
                    next_capture[e] = item_capture;
                end
            end
            next_used = next_used + 1'b1;
        end
    end

    // flush state: the ended window's entries are the first `ended` of the table
    always_comb begin
        next_flushing   = flushing;
        next_ended      = ended;
        next_second_end = second_end;
        if (flush_entry) begin
            next_ended = ended - 1'b1;
        end
        if (accept && item_end) begin
            if (flushing && !flush_done) begin
                next_second_end = 1'b1;
            end else begin
                next_flushing = 1'b1;
                next_ended    = next_used;
            end
        end else if (flush_done) begin
            next_flushing   = second_end;
            next_ended      = second_end ? used : '0;
            next_second_end = 1'b0;
        end
    end

    assign busy = flushing || front_full;

    // A pixel waits for the channel only when it needs a new entry and every entry is in
    // use; during a flush only the entry that the flush frees in that cycle can serve it.
    // A window end taken during a flush is held in second_end, and the next item then waits
    // until the first window-end word has left.
    assign ready_next = !item_ahead
                        || (!next_second_end
                            && (next_used != COUNT_BITS'(ENTRIES)
                                || (send_room_next && !(next_flushing && next_ended == '0))));

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_addr[e]    <= next_addr[e];
            entry_data[e]    <= next_data[e];
            entry_mask[e]    <= next_mask[e];
            entry_capture[e] <= next_capture[e];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            used        <= '0;
            ended       <= '0;
            flushing    <= 1'b0;
            end_send    <= 1'b0;
            end_word    <= 25'd0;
            second_end  <= 1'b0;
            second_send <= 1'b0;
            second_word <= 25'd0;
        end else begin
            used       <= next_used;
            ended      <= next_ended;
            flushing   <= next_flushing;
            second_end <= next_second_end;
            if (accept && item_end && flushing && !flush_done) begin
                second_send <= item_end_send;
                second_word <= item_end_word;
            end else if (accept && item_end) begin
                end_send <= item_end_send;
                end_word <= item_end_word;
            end else if (flush_done && second_end) begin
                end_send <= second_send;
                end_word <= second_word;
            end
        end
    end

    // No pixel evicts without room or during a flush, no window end comes while a second one
    // is held, and the ended window's entries are the oldest.
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(take && !hit && used == COUNT_BITS'(ENTRIES) && !send_room));
            assert (!(flushing && take && !hit && used == COUNT_BITS'(ENTRIES) && !flush_entry));
            assert (!(accept && second_end));
            assert (ended <= used);
        end
    end

endmodule
