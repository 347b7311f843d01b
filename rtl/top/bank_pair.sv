// Bank pair: arbiter, RMW pipeline and read register beside one port's shadow and
// reference SRAMs. Port words enter a 4-entry queue, and the queue head wins the pair's
// one access per cycle ahead of the ring, the clear sweep and compare reads, in that
// order. A partial word reads its bank word, merges it into the read register and
// writes it back two edges after the read, so two RMWs overlap; a word that an RMW has
// read is held against every other write until it lands.
module bank_pair (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [47:0]  now,
    input  logic         wr_valid,
    input  logic [1:0]   wr_kind,
    input  logic [7:0]   wr_addr,
    input  logic [119:0] wr_data,
    input  logic [3:0]   wr_mask,
    output logic         wr_credit,
    output logic         mk_valid,
    output logic [24:0]  mk_info,
    output logic         mk_overrun,
    output logic [47:0]  mk_time,
    input  logic         cmp_start,
    output logic         rd_valid,
    output logic         rd_last,
    output logic [7:0]   rd_addr,
    output logic [127:0] rd_shadow,
    output logic [127:0] rd_ref,
    output logic         rd_overrun,
    input  logic         ring_req,
    input  logic         ring_bank,
    input  logic         ring_we,
    input  logic [7:0]   ring_addr,
    input  logic [127:0] ring_wdata,
    output logic         ring_ack,
    output logic [127:0] ring_rdata,
    input  logic         arm,
    output logic         sweep_busy,
    output logic         idle
);

    localparam int QUEUE_DEPTH = 4;

    // input stage; the word itself goes straight into its queue entry
    logic in_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= wr_valid;
        end
    end

    // queue
    logic [1:0]   queue_kind [QUEUE_DEPTH];
    logic [7:0]   queue_addr [QUEUE_DEPTH];
    logic [119:0] queue_data [QUEUE_DEPTH];
    logic [3:0]   queue_mask [QUEUE_DEPTH];
    logic [1:0]   queue_write_pointer;
    logic [1:0]   queue_read_pointer;
    logic [2:0]   queue_count;

    logic         head_valid;
    logic         head_end;
    logic         head_bank;
    logic         head_full;
    logic [7:0]   head_addr;
    logic [119:0] head_data;
    logic [3:0]   head_mask;

    assign head_valid = queue_count != 3'd0;
    assign head_end   = queue_kind[queue_read_pointer][1];
    assign head_bank  = queue_kind[queue_read_pointer][0];
    assign head_addr  = queue_addr[queue_read_pointer];
    assign head_data  = queue_data[queue_read_pointer];
    assign head_mask  = queue_mask[queue_read_pointer];
    assign head_full  = &head_mask;

    // RMW stages: read done (read_*), merged word written back (write_*). The read stage
    // takes its slots and mask from the word's queue entry, which is not reused before
    // the write-back (see the queue below).
    logic         read_valid;
    logic         read_bank;
    logic [7:0]   read_addr;
    logic [1:0]   read_entry;
    logic [119:0] read_data;
    logic [3:0]   read_mask;
    logic         write_valid;
    logic         write_bank;
    logic [7:0]   write_addr;
    logic [127:0] full_word;

    assign read_data = queue_data[read_entry];
    assign read_mask = queue_mask[read_entry];

    always_comb begin
        for (int slot = 0; slot < 4; slot++) begin
            full_word[32*slot +: 32] = {2'b01, head_data[30*slot +: 30]};
        end
    end

    // read register, loaded from both SRAMs on every edge
    logic [127:0] word_shadow;
    logic [127:0] word_reference;

    // ring request, sweep, window end and compare state
    logic         ring_valid;
    logic         ring_held_bank;
    logic         ring_held_we;
    logic [7:0]   ring_held_addr;
    logic         ring_before_sweep;
    logic         arm_q;
    logic [7:0]   sweep_pointer;
    logic         sweep_hit;
    logic         window_dirty;
    logic [7:0]   mk_last;
    logic         run_valid;
    logic [7:0]   run_pointer;
    logic [7:0]   run_last;
    logic         run_overrun;

    // arbitration, highest first
    logic head_hazard;
    logic ring_hazard;
    logic ring_waits_for_sweep;
    logic sweep_hazard;
    logic retire;
    logic full_go;
    logic rmw_go;
    logic port_busy;
    logic ring_go;
    logic sweep_go;
    logic compare_go;
    logic dequeue;

    assign head_hazard = read_valid && read_bank == head_bank && read_addr == head_addr;
    assign ring_hazard = read_valid && read_bank == ring_held_bank && read_addr == ring_held_addr;
    assign sweep_hazard = read_valid && !read_bank && read_addr == sweep_pointer;

    // A ring access that came after the arm must not see or leave shadow data from
    // before it, so it waits until the sweep has passed its word.
    assign ring_waits_for_sweep = !ring_held_bank && sweep_busy && !ring_before_sweep
                                  && ring_held_addr >= sweep_pointer;

    assign retire     = !write_valid && head_valid && head_end && !read_valid;
    assign full_go    = !write_valid && head_valid && !head_end && head_full && !head_hazard;
    assign rmw_go     = !write_valid && head_valid && !head_end && !head_full;
    assign port_busy  = write_valid || retire || full_go || rmw_go;
    assign ring_go    = !port_busy && ring_valid && !ring_hazard && !ring_waits_for_sweep;
    assign sweep_go   = !port_busy && !ring_go && sweep_busy && !sweep_hazard;
    assign compare_go = !port_busy && !ring_go && !sweep_go && run_valid;
    assign dequeue    = retire || full_go || rmw_go;

    // bank access
    logic         shadow_enable;
    logic         shadow_write;
    logic         reference_enable;
    logic         reference_write;
    logic [7:0]   bank_addr;
    logic [127:0] bank_wdata;
    logic [127:0] shadow_rdata;
    logic [127:0] reference_rdata;

    always_comb begin
        if (write_valid) begin
            bank_addr  = write_addr;
            bank_wdata = word_shadow;
        end else if (full_go || rmw_go) begin
            bank_addr  = head_addr;
            bank_wdata = full_word;
        end else if (ring_go) begin
            bank_addr  = ring_held_addr;
            bank_wdata = ring_wdata;
        end else if (sweep_go) begin
            bank_addr  = sweep_pointer;
            bank_wdata = '0;
        end else begin
            bank_addr  = run_pointer;
            bank_wdata = '0;
        end
    end

    assign shadow_write = (write_valid && !write_bank) || (full_go && !head_bank)
                          || (ring_go && !ring_held_bank && ring_held_we) || sweep_go;
    assign shadow_enable = shadow_write || (rmw_go && !head_bank)
                           || (ring_go && !ring_held_bank) || compare_go;
    assign reference_write = (write_valid && write_bank) || (full_go && head_bank)
                             || (ring_go && ring_held_bank && ring_held_we);
    assign reference_enable = reference_write || (rmw_go && head_bank)
                              || (ring_go && ring_held_bank) || compare_go;

    bank_sram u_shadow (
        .clk          (clk),
        .chip_enable  (shadow_enable),
        .write_enable (shadow_write),
        .address      (bank_addr),
        .write_data   (bank_wdata),
        .read_data    (shadow_rdata)
    );

    bank_sram u_reference (
        .clk          (clk),
        .chip_enable  (reference_enable),
        .write_enable (reference_write),
        .address      (bank_addr),
        .write_data   (bank_wdata),
        .read_data    (reference_rdata)
    );

    // overrun marks of a landing shadow write
    logic port_lands;
    logic mark_pending;
    logic mark_run;
    logic sweep_collision;

    assign port_lands = (write_valid && !write_bank) || (full_go && !head_bank);
    assign mark_pending = shadow_write && mk_valid && bank_addr <= mk_last;
    assign mark_run = shadow_write && run_valid && bank_addr >= run_pointer && bank_addr <= run_last;
    assign sweep_collision = port_lands && sweep_busy && bank_addr >= sweep_pointer;

    // queue and credit return
    // A port word is stored on the edge it arrives and counted one edge later, as if it
    // had passed an input register. A word that leaves the queue in cycle N returns its
    // credit in cycle N + 1, and the partition's output flop can bring the next word into
    // its entry in cycle N + 2 at the earliest, so the entry is still intact while the
    // RMW read stage uses it in cycle N + 1.
    logic [2:0] queue_count_after_read;

    assign queue_count_after_read = queue_count - {2'b00, dequeue};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write_pointer <= '0;
            queue_read_pointer  <= '0;
            queue_count         <= '0;
            wr_credit           <= 1'b0;
        end else begin
            if (wr_valid) begin
                queue_write_pointer <= queue_write_pointer + 2'd1;
            end
            if (dequeue) begin
                queue_read_pointer <= queue_read_pointer + 2'd1;
            end
            queue_count <= queue_count_after_read + {2'b00, in_valid};
            wr_credit   <= dequeue;
        end
        if (wr_valid) begin
            queue_kind[queue_write_pointer] <= wr_kind;
            queue_addr[queue_write_pointer] <= wr_addr;
            queue_data[queue_write_pointer] <= wr_data;
            queue_mask[queue_write_pointer] <= wr_mask;
        end
    end

    // RMW pipeline; the forward covers an RMW that read the word the one ahead is writing
    logic         forward;
    logic [127:0] merge_base;
    logic [127:0] merged_word;

    assign forward = write_valid && write_bank == read_bank && write_addr == read_addr;

    always_comb begin
        if (forward) begin
            merge_base = word_shadow;
        end else if (read_bank) begin
            merge_base = reference_rdata;
        end else begin
            merge_base = shadow_rdata;
        end
        for (int slot = 0; slot < 4; slot++) begin
            if (read_mask[slot]) begin
                merged_word[32*slot +: 32] = {2'b01, read_data[30*slot +: 30]};
            end else begin
                merged_word[32*slot +: 32] = merge_base[32*slot +: 32];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid  <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            read_valid  <= rmw_go;
            write_valid <= read_valid;
        end
        if (rmw_go) begin
            read_bank  <= head_bank;
            read_addr  <= head_addr;
            read_entry <= queue_read_pointer;
        end
        if (read_valid) begin
            write_bank <= read_bank;
            write_addr <= read_addr;
        end
    end

    // One access per cycle, so the read register serves whichever access read the SRAMs
    // on the edge before: a compare read (both banks), a ring read, or an RMW, whose merged
    // word it then holds for the write-back. The reference half always takes its SRAM.
    always_ff @(posedge clk) begin
        word_shadow    <= read_valid ? merged_word : shadow_rdata;
        word_reference <= reference_rdata;
    end

    // pending window end
    logic [7:0] head_last_word;

    assign head_last_word = 8'((head_data[21:11] - 11'd1) >> 2);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mk_valid    <= 1'b0;
            mk_info     <= '0;
            mk_overrun  <= 1'b0;
            mk_time     <= '0;
            mk_last     <= '0;
        end else if (retire) begin
            mk_valid    <= 1'b1;
            mk_info     <= head_data[24:0];
            mk_overrun  <= (mk_valid && !cmp_start) || sweep_hit;
            mk_time     <= now;
            mk_last     <= head_last_word;
        end else if (cmp_start) begin
            mk_valid    <= 1'b0;
            mk_info     <= '0;
            mk_overrun  <= 1'b0;
            mk_time     <= '0;
            mk_last     <= '0;
        end else if (mark_pending) begin
            mk_overrun  <= 1'b1;
        end
    end

    // compare read pointer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_valid   <= 1'b0;
            run_pointer <= '0;
            run_last    <= '0;
            run_overrun <= 1'b0;
        end else if (cmp_start) begin
            run_valid   <= 1'b1;
            run_pointer <= '0;
            run_last    <= mk_last;
            run_overrun <= mk_overrun || mark_pending;
        end else if (run_valid) begin
            run_overrun <= run_overrun || mark_run || arm_q;
            if (compare_go) begin
                if (run_pointer == run_last) begin
                    run_valid <= 1'b0;
                end
                run_pointer <= run_pointer + 8'd1;
            end
        end
    end

    // read stream, valid the edge after the SRAM took the address
    logic       compare_valid;
    logic       compare_last;
    logic [7:0] compare_addr;
    logic       compare_overrun;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compare_valid   <= 1'b0;
            compare_last    <= 1'b0;
            compare_addr    <= '0;
            compare_overrun <= 1'b0;
            rd_valid        <= 1'b0;
            rd_last         <= 1'b0;
            rd_addr         <= '0;
            rd_overrun      <= 1'b0;
        end else begin
            compare_valid   <= compare_go;
            compare_last    <= compare_go && run_pointer == run_last;
            compare_addr    <= compare_go ? run_pointer : 8'd0;
            compare_overrun <= compare_go && run_overrun;
            rd_valid        <= compare_valid;
            rd_last         <= compare_last;
            rd_addr         <= compare_addr;
            rd_overrun      <= compare_last && compare_overrun;
        end
    end

    // The read chain ORs the pairs together, so the data is zero outside the stream.
    assign rd_shadow = rd_valid ? word_shadow : '0;
    assign rd_ref    = rd_valid ? word_reference : '0;

    // clear sweep
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arm_q         <= 1'b0;
            sweep_busy    <= 1'b0;
            sweep_pointer <= '0;
            sweep_hit     <= 1'b0;
            window_dirty  <= 1'b0;
        end else begin
            arm_q <= arm;
            if (arm_q) begin
                sweep_busy    <= 1'b1;
                sweep_pointer <= '0;
            end else if (sweep_go) begin
                if (sweep_pointer == 8'd255) begin
                    sweep_busy <= 1'b0;
                end
                sweep_pointer <= sweep_pointer + 8'd1;
            end

            // A port write landing on the very edge the sweep starts is lost to it
            // as well, so it counts like the window's earlier writes.
            if (retire) begin
                sweep_hit    <= 1'b0;
                window_dirty <= 1'b0;
            end else begin
                sweep_hit    <= sweep_hit || sweep_collision
                                || (arm_q && (window_dirty || port_lands || (rmw_go && !head_bank)));
                window_dirty <= window_dirty || ((full_go || rmw_go) && !head_bank);
            end
        end
    end

    // ring access
    // The ring master holds ring_wdata from the request until the acknowledge, so the
    // write data is taken from the port when the access goes.
    logic ring_stage_valid;
    logic ring_stage_we;
    logic ring_stage_bank;
    logic ring_read_shadow;
    logic ring_read_reference;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ring_valid          <= 1'b0;
            ring_before_sweep   <= 1'b0;
            ring_stage_valid    <= 1'b0;
            ring_stage_we       <= 1'b0;
            ring_stage_bank     <= 1'b0;
            ring_ack            <= 1'b0;
            ring_read_shadow    <= 1'b0;
            ring_read_reference <= 1'b0;
        end else begin
            if (ring_req) begin
                ring_valid        <= 1'b1;
                ring_before_sweep <= 1'b0;
            end else if (ring_go) begin
                ring_valid        <= 1'b0;
                ring_before_sweep <= 1'b0;
            end else if (arm_q && ring_valid) begin
                ring_before_sweep <= 1'b1;
            end
            ring_stage_valid    <= ring_go;
            ring_stage_we       <= ring_go && ring_held_we;
            ring_stage_bank     <= ring_go && ring_held_bank;
            ring_ack            <= ring_stage_valid;
            ring_read_shadow    <= ring_stage_valid && !ring_stage_we && !ring_stage_bank;
            ring_read_reference <= ring_stage_valid && !ring_stage_we && ring_stage_bank;
        end
        if (ring_req) begin
            ring_held_bank <= ring_bank;
            ring_held_we   <= ring_we;
            ring_held_addr <= ring_addr;
        end
    end

    // zero outside the acknowledge
    assign ring_rdata = ({128{ring_read_shadow}} & word_shadow)
                        | ({128{ring_read_reference}} & word_reference);

    // registered idle
    logic busy;

    assign busy = in_valid || head_valid || wr_credit || read_valid || write_valid
                  || mk_valid || run_valid || compare_valid || rd_valid
                  || arm_q || sweep_busy || ring_valid || ring_stage_valid || ring_ack
                  || wr_valid || ring_req || arm || cmp_start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= !busy;
        end
    end

    // protocol checks
    always_ff @(posedge clk) begin
        if (rst_n && cmp_start) begin
            assert (mk_valid && !run_valid);
        end
        if (rst_n && in_valid) begin
            assert (queue_count_after_read != 3'd4);
        end
    end

endmodule
