// Compare engine. It takes the window ends pending at the bank pairs in round-robin
// order, starts the chosen pair's read stream and compares four pixel slots per cycle
// against the port's tolerance. The last word of a window gives the decision, which
// updates the port's compare figures (kept here with the tolerances) and may raise a trigger.
module compare_engine #(
    parameter int READ_DEPTH
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [47:0]       now,

    // window ends at the pairs
    input  logic [7:0]        mk_valid,
    input  logic [7:0][24:0]  mk_info,
    input  logic [7:0]        mk_overrun,
    input  logic [7:0][47:0]  mk_time,
    output logic [7:0]        pair_wake,
    output logic [7:0]        cmp_start,

    // read stream from the mux register
    input  logic              rd_valid,
    input  logic              rd_last,
    input  logic [7:0]        rd_addr,
    input  logic [127:0]      rd_shadow,
    input  logic [127:0]      rd_ref,
    input  logic              rd_overrun,

    // configuration
    input  logic [7:0]        trig_enable,
    input  logic [7:0]        trig_error_enable,
    input  logic              holdoff_active,

    // register access from the ring master
    input  logic              reg_req,
    input  logic              reg_write,
    input  logic [7:0]        reg_word,
    input  logic [29:0]       reg_wdata,
    output logic              reg_ack,
    output logic [31:0]       reg_rdata,
    input  logic [7:0]        clear,

    // trigger register, to the output register at the east edge
    output logic              trig_fire,
    output logic [2:0]        trig_fire_port,
    output logic [47:0]       trig_fire_time,
    input  logic              trig_valid,

    output logic              idle
);

    // per-port registers
    logic [7:0][29:0] tolerance;
    logic [7:0][47:0] first_read;
    logic [7:0][47:0] last_read;
    logic [7:0][10:0] mismatch_count;
    logic [7:0][5:0]  result_flags;
    logic [7:0]       held_off;
    logic [7:0][15:0] windows_compared;
    logic [31:0]      trigger_count;

    // round-robin choice, starting after the port served last
    logic [2:0] last_port;
    logic [7:0] pending_rotated;
    logic [2:0] pick_offset;
    logic [2:0] pick_port;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            pending_rotated[i] = mk_valid[3'(last_port + 3'd1 + 3'(i))];
        end
    end

    always_comb begin
        pick_offset = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (pending_rotated[i]) begin
                pick_offset = 3'(i);
            end
        end
    end

    assign pick_port = last_port + 3'd1 + pick_offset;

    // window sequence
    typedef enum logic [1:0] {
        PHASE_IDLE,
        PHASE_WAKE,
        PHASE_START,
        PHASE_READ
    } phase_t;

    phase_t      phase;
    logic [2:0]  port;
    logic [10:0] window_size;
    logic        window_short;
    logic        window_error;
    logic        window_fifo_overrun;
    logic        window_bank_overrun;
    logic [47:0] window_time;
    logic [29:0] window_tolerance;
    logic        first_pending;
    logic        decision_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase               <= PHASE_IDLE;
            last_port           <= 3'd7;
            port                <= 3'd0;
            pair_wake           <= '0;
            cmp_start           <= '0;
            window_size         <= '0;
            window_short        <= 1'b0;
            window_error        <= 1'b0;
            window_fifo_overrun <= 1'b0;
            window_bank_overrun <= 1'b0;
            window_time         <= '0;
            window_tolerance    <= '0;
        end else begin
            pair_wake <= '0;
            cmp_start <= '0;
            case (phase)
                PHASE_IDLE: begin
                    if (mk_valid != 8'd0) begin
                        port                 <= pick_port;
                        pair_wake[pick_port] <= 1'b1;
                        phase                <= PHASE_WAKE;
                    end
                end
                PHASE_WAKE: begin
                    cmp_start[port] <= 1'b1;
                    phase           <= PHASE_START;
                end
                // The pair takes its window end in this cycle, so the fields are sampled now.
                PHASE_START: begin
                    last_port           <= port;
                    window_size         <= mk_info[port][21:11];
                    window_short        <= mk_info[port][22] && (mk_info[port][10:0] < mk_info[port][21:11]);
                    window_error        <= mk_info[port][23];
                    window_fifo_overrun <= mk_info[port][24];
                    window_bank_overrun <= mk_overrun[port];
                    window_time         <= mk_time[port];
                    window_tolerance    <= tolerance[port];
                    phase               <= mk_valid[port] ? PHASE_READ : PHASE_IDLE;
                end
                PHASE_READ: begin
                    if (decision_valid) begin
                        phase <= PHASE_IDLE;
                    end
                end
                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    // A read is dated by the edge at which the SRAMs took its address, READ_DEPTH edges
    // before the mux register, so it takes the timebase of the cycle after that register
    // less READ_DEPTH.
    logic [47:0] read_time;
    logic [47:0] window_first_read;
    logic [47:0] window_last_read;
    logic        stream_valid;

    assign read_time    = now - 48'(READ_DEPTH);
    assign stream_valid = rd_valid && (phase == PHASE_READ);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_pending     <= 1'b0;
            window_first_read <= '0;
            window_last_read  <= '0;
        end else begin
            if (phase == PHASE_START) begin
                first_pending <= 1'b1;
            end else if (stream_valid) begin
                first_pending <= 1'b0;
            end
            if (stream_valid && first_pending) begin
                window_first_read <= read_time;
            end
            if (stream_valid && rd_last) begin
                window_last_read <= read_time;
            end
        end
    end

    // difference
    logic                 delta_valid;
    logic                 delta_last;
    logic                 delta_overrun;
    logic [3:0]           delta_counted;
    logic [3:0][2:0][9:0] delta_value;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delta_valid   <= 1'b0;
            delta_last    <= 1'b0;
            delta_overrun <= 1'b0;
            delta_counted <= '0;
            delta_value   <= '0;
        end else begin
            delta_valid   <= stream_valid;
            delta_last    <= stream_valid && rd_last;
            delta_overrun <= stream_valid && rd_last && rd_overrun;
            for (int s = 0; s < 4; s++) begin
                delta_counted[s] <= rd_shadow[32*s+30] && rd_ref[32*s+30]
                                && ({1'b0, rd_addr, 2'(s)} < window_size);
                for (int c = 0; c < 3; c++) begin
                    if (rd_shadow[32*s+10*c +: 10] >= rd_ref[32*s+10*c +: 10]) begin
                        delta_value[s][c] <= rd_shadow[32*s+10*c +: 10] - rd_ref[32*s+10*c +: 10];
                    end else begin
                        delta_value[s][c] <= rd_ref[32*s+10*c +: 10] - rd_shadow[32*s+10*c +: 10];
                    end
                end
            end
        end
    end

    // tolerance and reduce
    logic       reduce_valid;
    logic       reduce_last;
    logic       reduce_overrun;
    logic [2:0] reduce_count;
    logic [3:0] slot_mismatch;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            slot_mismatch[s] = delta_counted[s]
                && ((delta_value[s][0] > window_tolerance[9:0])
                 || (delta_value[s][1] > window_tolerance[19:10])
                 || (delta_value[s][2] > window_tolerance[29:20]));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reduce_valid   <= 1'b0;
            reduce_last    <= 1'b0;
            reduce_overrun <= 1'b0;
            reduce_count   <= '0;
        end else begin
            reduce_valid   <= delta_valid;
            reduce_last    <= delta_last;
            reduce_overrun <= delta_overrun;
            reduce_count   <= 3'(slot_mismatch[0]) + 3'(slot_mismatch[1])
                            + 3'(slot_mismatch[2]) + 3'(slot_mismatch[3]);
        end
    end

    // window decision
    logic [10:0] running_count;
    logic [10:0] window_count;
    logic        decision_trigger;
    logic        decision_error_trigger;
    logic [4:0]  decision_flags;
    logic [10:0] decision_count;
    logic        window_mismatch;
    logic        window_bank;
    logic        window_flagged;

    // An arm of the window's port in any cycle from the pair's wake to the decision marks the
    // window with a bank overrun: window_armed holds a clear seen up to the cycle before, the clear
    // of the cycle of the last reduce joins window_bank directly, and a clear in the decision's own
    // cycle joins the flags and the trigger there.
    logic window_armed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_armed <= 1'b0;
        end else if (phase == PHASE_IDLE) begin
            window_armed <= 1'b0;
        end else if (clear[port]) begin
            window_armed <= 1'b1;
        end
    end

    assign window_count    = running_count + 11'(reduce_count);
    assign window_mismatch = (window_count != 11'd0);
    assign window_bank     = window_bank_overrun || reduce_overrun || window_armed || clear[port];
    assign window_flagged  = window_error || window_fifo_overrun || window_bank;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running_count    <= '0;
            decision_valid   <= 1'b0;
            decision_trigger <= 1'b0;
            decision_error_trigger <= 1'b0;
            decision_flags   <= '0;
            decision_count   <= '0;
        end else begin
            decision_valid <= reduce_valid && reduce_last;
            if (phase == PHASE_START) begin
                running_count <= '0;
            end else if (reduce_valid) begin
                running_count <= reduce_last ? 11'd0 : window_count;
            end
            if (reduce_valid && reduce_last) begin
                decision_count   <= window_count;
                decision_trigger <= trig_enable[port]
                                 && (window_mismatch || window_short
                                  || (trig_error_enable[port] && window_flagged));
                decision_error_trigger <= trig_enable[port] && trig_error_enable[port];
                decision_flags   <= {window_bank, window_fifo_overrun, window_error,
                                     window_short, window_mismatch};
            end
        end
    end

    // the decision with an arm of its port in its own cycle
    logic       final_trigger;
    logic [4:0] final_flags;

    assign final_trigger = decision_trigger || (decision_error_trigger && clear[port]);
    assign final_flags   = {decision_flags[4] || clear[port], decision_flags[3:0]};

    // trigger register and compare figures
    // A decision that would trigger while the holdoff count runs is recorded as held off.
    logic trigger_taken;

    assign trigger_taken = decision_valid && final_trigger && !holdoff_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            trig_fire        <= 1'b0;
            trig_fire_port   <= '0;
            trigger_count    <= '0;
            first_read       <= '0;
            last_read        <= '0;
            mismatch_count   <= '0;
            result_flags     <= '0;
            held_off         <= '0;
            windows_compared <= '0;
        end else begin
            trig_fire      <= trigger_taken;
            trig_fire_port <= trigger_taken ? port : 3'd0;
            if (trigger_taken) begin
                trigger_count <= trigger_count + 32'd1;
            end

            // An arm clears the figures, and a decision in the same cycle overwrites them.
            for (int n = 0; n < 8; n++) begin
                if (clear[n]) begin
                    first_read[n]       <= '0;
                    last_read[n]        <= '0;
                    mismatch_count[n]   <= '0;
                    result_flags[n]     <= '0;
                    held_off[n]         <= 1'b0;
                    windows_compared[n] <= '0;
                end
            end
            if (decision_valid) begin
                first_read[port]       <= window_first_read;
                last_read[port]        <= window_last_read;
                mismatch_count[port]   <= decision_count;
                result_flags[port]     <= {final_flags, final_trigger && !holdoff_active};
                held_off[port]         <= final_trigger && holdoff_active;
                windows_compared[port] <= (clear[port] ? 16'd0 : windows_compared[port]) + 16'd1;
            end
        end
    end

    // The window's time holds until the next window starts, two edges after the fire at
    // the earliest, so the fire needs no copy of it.
    assign trig_fire_time = trig_fire ? window_time : 48'd0;

    // register access
    logic [2:0]  reg_port;
    logic [31:0] reg_value;

    assign reg_port = reg_word[5:3];

    always_comb begin
        reg_value = 32'd0;
        if (reg_word == 8'h05) begin
            reg_value = trigger_count;
        end else if (reg_word[7:6] == 2'b01) begin
            case (reg_word[2:0])
                3'd0: reg_value = {2'b00, tolerance[reg_port]};
                3'd1: reg_value = first_read[reg_port][31:0];
                3'd2: reg_value = {16'd0, first_read[reg_port][47:32]};
                3'd3: reg_value = last_read[reg_port][31:0];
                3'd4: reg_value = {16'd0, last_read[reg_port][47:32]};
                3'd5: reg_value = {21'd0, mismatch_count[reg_port]};
                3'd6: reg_value = {windows_compared[reg_port], 9'd0, held_off[reg_port], result_flags[reg_port]};
                default: reg_value = 32'd0;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_ack   <= 1'b0;
            reg_rdata <= '0;
            tolerance <= '0;
        end else begin
            reg_ack   <= reg_req;
            reg_rdata <= (reg_req && !reg_write) ? reg_value : 32'd0;
            if (reg_req && reg_write && reg_word[7:6] == 2'b01 && reg_word[2:0] == 3'd0) begin
                tolerance[reg_port] <= reg_wdata;
            end
        end
    end

    // registered idle: nothing queued, and the output register has fired
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= (phase == PHASE_IDLE)
                 && (mk_valid == 8'd0)
                 && (pair_wake == 8'd0)
                 && (cmp_start == 8'd0)
                 && !rd_valid
                 && !delta_valid
                 && !reduce_valid
                 && !decision_valid
                 && !trig_fire
                 && !trig_valid
                 && !reg_req
                 && !reg_ack
                 && (clear == 8'd0);
        end
    end

endmodule
