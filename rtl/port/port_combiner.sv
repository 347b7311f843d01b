// Write combiner. Entries are kept in age order, oldest first. A pixel joins the
// entry of its bank word, or takes a new entry, evicting the oldest when all are in
// use; a word whose four slots are written leaves at once. A window end flushes the
// entries oldest first, one per cycle, and then sends the window-end word. At most
// one word leaves per cycle, and only while the output queue has room. The pipeline
// is held only while old entries remain to be flushed and the next item is a pixel or
// a window end; items that need no entry go by during the flush. An item taken in the
// cycle of the window-end word finds the table empty, so it can only append.
module port_combiner #(
    parameter int ENTRIES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         advance,
    input  logic         send_room,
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
    output logic         flushing
);

    localparam int COUNT_BITS = $clog2(ENTRIES + 1);
    localparam int INDEX_BITS = $clog2(ENTRIES);

    logic [7:0]   entry_addr    [ENTRIES];
    logic [119:0] entry_data    [ENTRIES];
    logic [3:0]   entry_mask    [ENTRIES];
    logic         entry_capture [ENTRIES];
    logic [COUNT_BITS-1:0] used;

    logic         end_send;
    logic [24:0]  end_word;

    logic [7:0]   next_addr    [ENTRIES];
    logic [119:0] next_data    [ENTRIES];
    logic [3:0]   next_mask    [ENTRIES];
    logic         next_capture [ENTRIES];
    logic [COUNT_BITS-1:0] next_used;

    logic         accept;
    logic         hit;
    logic [INDEX_BITS-1:0] hit_index;
    logic [INDEX_BITS-1:0] remove_index;
    logic         remove;
    logic         append;
    logic [119:0] merged_data;
    logic [3:0]   merged_mask;
    logic         flush_entry;
    logic         flush_done;
    logic         single_full;
    logic         empty_next;

    assign accept = advance && item_valid;

    // held only while entries of the ended window remain and the next item needs the table
    assign single_full = (entry_addr[0] == item_addr)
                         && ((entry_mask[0] | (4'd1 << item_slot)) == 4'hF);
    assign empty_next  = (used == '0 && !(accept && item_pixel))
                         || (used == COUNT_BITS'(1)
                             && ((accept && item_pixel && single_full) || flush_entry));
    assign ready_next  = !((accept && item_end) || (flushing && !flush_done)) || empty_next
                         || !item_ahead;

    // match and merge
    always_comb begin
        hit       = 1'b0;
        hit_index = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (COUNT_BITS'(e) < used && entry_addr[e] == item_addr) begin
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

    // what leaves and what changes
    always_comb begin
        send_valid   = 1'b0;
        send_kind    = 2'd0;
        send_addr    = 8'd0;
        send_data    = 120'd0;
        send_mask    = 4'd0;
        remove       = 1'b0;
        remove_index = '0;
        append       = 1'b0;
        flush_entry  = flushing && send_room && (used != '0);
        flush_done   = flushing && send_room && (used == '0);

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
            append     = accept && item_pixel;
        end else if (accept && item_pixel) begin
            if (hit) begin
                if (merged_mask == 4'hF) begin
                    send_valid   = 1'b1;
                    send_kind    = {1'b0, item_capture};
                    send_addr    = item_addr;
                    send_data    = merged_data;
                    send_mask    = 4'hF;
                    remove       = 1'b1;
                    remove_index = hit_index;
                end
            end else begin
                append = 1'b1;
                if (used == COUNT_BITS'(ENTRIES)) begin
                    send_valid = 1'b1;
                    send_kind  = {1'b0, entry_capture[0]};
                    send_addr  = entry_addr[0];
                    send_data  = entry_data[0];
                    send_mask  = entry_mask[0];
                    remove     = 1'b1;
                end
            end
        end
    end

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            next_addr[e]    = entry_addr[e];
            next_data[e]    = entry_data[e];
            next_mask[e]    = entry_mask[e];
            next_capture[e] = entry_capture[e];
        end
        next_used = used;

        if (accept && item_pixel && hit && !remove) begin
            next_data[hit_index]    = merged_data;
            next_mask[hit_index]    = merged_mask;
            next_capture[hit_index] = item_capture;
        end

        // close the gap of a removed entry
        if (remove) begin
            for (int e = 0; e < ENTRIES - 1; e++) begin
                if (INDEX_BITS'(e) >= remove_index) begin
                    next_addr[e]    = entry_addr[e + 1];
                    next_data[e]    = entry_data[e + 1];
                    next_mask[e]    = entry_mask[e + 1];
                    next_capture[e] = entry_capture[e + 1];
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

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_addr[e]    <= next_addr[e];
            entry_data[e]    <= next_data[e];
            entry_mask[e]    <= next_mask[e];
            entry_capture[e] <= next_capture[e];
        end
    end

    // no item that needs the table is taken while entries of an ended window remain
    always_ff @(posedge clk) begin
        if (rst_n && flushing && used != '0) begin
            assert (!accept);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            used     <= '0;
            flushing <= 1'b0;
            end_send <= 1'b0;
            end_word <= 25'd0;
        end else begin
            used <= next_used;
            if (accept && item_end) begin
                flushing <= 1'b1;
                end_send <= item_end_send;
                end_word <= item_end_word;
            end else if (flush_done) begin
                flushing <= 1'b0;
            end
        end
    end

endmodule
