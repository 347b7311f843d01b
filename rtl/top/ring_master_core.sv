// Core side of the ring master: the top's own registers. It serves node 8 requests
// that the ring side passes over a toggle crossing with held request fields, reaches
// the compare engine's registers and the bank words, and arms the clear sweeps. Each
// access to a gated region raises that region's wake one cycle before the request.
module ring_master_core (
    input  logic               clk,
    input  logic               rst_n,

    // crossing from the ring side; the request fields are held while the toggles differ
    input  logic               req_toggle,
    input  logic               req_read,
    input  logic [15:0]        req_address,
    input  logic [31:0]        req_wdata,
    input  logic               align_req,
    output logic               ack_toggle,
    output logic [31:0]        ack_rdata,
    output logic               align_ack,
    output logic               core_up,

    // configuration
    output logic [7:0]         port_enable,
    output logic [7:0]         trig_enable,
    output logic [7:0]         trig_error_enable,

    // trigger holdoff
    input  logic               trig_valid,
    output logic               holdoff_active,

    // compare engine registers
    output logic               compare_wake,
    output logic               compare_req,
    output logic               compare_write,
    output logic [7:0]         compare_word,
    output logic [29:0]        compare_wdata,
    output logic [7:0]         compare_clear,
    input  logic               compare_ack,
    input  logic [31:0]        compare_rdata,

    // bank pairs
    output logic [7:0]         pair_wake,
    output logic [7:0]         bank_req,
    output logic               bank_select,
    output logic               bank_write,
    output logic [7:0]         bank_addr,
    output logic [127:0]       bank_wdata,
    output logic [7:0]         arm,
    input  logic [7:0]         bank_ack,
    input  logic [7:0][127:0]  bank_rdata,
    input  logic [7:0]         sweep_busy
);

    localparam logic [31:0] ID_VALUE = 32'h4454_5247;

    // crossing
    logic req_toggle_sync;
    logic align_req_sync;
    logic aligned;
    logic pending;

    sync_bit u_req_toggle_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (req_toggle),
        .sync_out (req_toggle_sync)
    );

    sync_bit u_align_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (align_req),
        .sync_out (align_req_sync)
    );

    // After a reset core_up stays low until the ring side's alignment request arrives, so the ring
    // side sees it low however short the reset, and we align only when it asks. Aligning of our
    // own accord could come before the ring side has cleared its toggle, and take the last
    // request again.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            core_up   <= 1'b0;
            align_ack <= 1'b0;
            aligned   <= 1'b0;
        end else begin
            if (align_req_sync) begin
                core_up <= 1'b1;
            end
            align_ack <= align_req_sync;
            if (align_req_sync) begin
                aligned <= 1'b0;
            end else if (align_ack) begin
                aligned <= 1'b1;
            end
        end
    end

    assign pending = aligned && !align_req_sync && (req_toggle_sync != ack_toggle);

    // address decode
    logic [7:0] word;
    logic       legal;
    logic       to_compare;
    logic       to_arm;
    logic       to_bank_ctrl;
    logic       to_bank_data;

    assign word         = req_address[9:2];
    assign legal        = (req_address[15:10] == 6'd0) && (req_address[1:0] == 2'd0);
    assign to_compare   = legal && ((word == 8'h05) || (word[7:6] == 2'b01));
    assign to_arm       = legal && (word == 8'h04) && !req_read;
    assign to_bank_ctrl = legal && (word == 8'h80);
    assign to_bank_data = legal && (word[7:2] == 6'b1000_01);

    // local registers
    logic [3:0][31:0] bank_data;
    logic [2:0]       bank_port;
    logic             bank_go;
    logic [31:0]      local_value;
    logic [31:0]      trig_holdoff;
    logic             status_triggered;

    assign bank_wdata = bank_data;

    always_comb begin
        local_value = 32'd0;
        if (legal) begin
            case (word)
                8'h00:   local_value = ID_VALUE;
                8'h01:   local_value = {24'd0, port_enable};
                8'h02:   local_value = {24'd0, trig_enable};
                8'h03:   local_value = {24'd0, trig_error_enable};
                8'h04:   local_value = {24'd0, sweep_busy};
                8'h06:   local_value = {30'd0, status_triggered, 1'b0};
                8'h07:   local_value = trig_holdoff;
                8'h80:   local_value = {bank_go, 18'd0, bank_write, bank_select, bank_port, bank_addr};
                8'h84:   local_value = bank_data[0];
                8'h85:   local_value = bank_data[1];
                8'h86:   local_value = bank_data[2];
                8'h87:   local_value = bank_data[3];
                default: local_value = 32'd0;
            endcase
        end
    end

    // request sequence
    typedef enum logic [1:0] {
        STEP_IDLE,
        STEP_COMPARE_REQ,
        STEP_COMPARE_WAIT,
        STEP_ARM
    } step_t;

    step_t      step;
    logic [7:0] arm_wake;
    logic       data_held;
    logic       take;
    logic       local_write;

    // The pairs take a bank write's data straight from BANK_DATA when the access goes, so
    // BANK_DATA is held from the start of a bank write until its acknowledge: a host write
    // to it in that time waits, and is answered once the access is done.
    assign data_held   = bank_go && bank_write && to_bank_data && !req_read;
    assign take        = (step == STEP_IDLE) && pending && !data_held;
    assign local_write = take && !req_read && !to_compare && !to_arm;

    // A reset leaves the acknowledge toggle and the read data alone, so that the ring side sees
    // no answer that the reset made before core_up falls there. The alignment clears the toggle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step          <= STEP_IDLE;
            compare_wake  <= 1'b0;
            compare_req   <= 1'b0;
            compare_write <= 1'b0;
            compare_word  <= '0;
            compare_wdata <= '0;
            compare_clear <= '0;
            arm_wake      <= '0;
            arm           <= '0;
        end else begin
            compare_req   <= 1'b0;
            compare_clear <= '0;
            arm           <= '0;

            if (align_req_sync) begin
                // A realignment drops the access in progress, which the ring side has answered.
                step         <= STEP_IDLE;
                ack_toggle   <= 1'b0;
                compare_wake <= 1'b0;
                arm_wake     <= '0;
            end else begin
                case (step)
                    STEP_IDLE: begin
                        if (take && to_compare) begin
                            compare_wake  <= 1'b1;
                            compare_write <= !req_read;
                            compare_word  <= word;
                            compare_wdata <= req_wdata[29:0];
                            step          <= STEP_COMPARE_REQ;
                        end else if (take && to_arm) begin
                            arm_wake     <= req_wdata[7:0];
                            compare_wake <= (req_wdata[7:0] != 8'd0);
                            step         <= STEP_ARM;
                        end else if (take) begin
                            ack_rdata  <= req_read ? local_value : 32'd0;
                            ack_toggle <= !ack_toggle;
                        end
                    end
                    STEP_COMPARE_REQ: begin
                        compare_req <= 1'b1;
                        step        <= STEP_COMPARE_WAIT;
                    end
                    STEP_COMPARE_WAIT: begin
                        if (compare_ack) begin
                            ack_rdata    <= compare_rdata;
                            ack_toggle   <= !ack_toggle;
                            compare_wake <= 1'b0;
                            step         <= STEP_IDLE;
                        end
                    end
                    STEP_ARM: begin
                        arm           <= arm_wake;
                        compare_clear <= arm_wake;
                        arm_wake      <= '0;
                        compare_wake  <= 1'b0;
                        ack_rdata     <= '0;
                        ack_toggle    <= !ack_toggle;
                        step          <= STEP_IDLE;
                    end
                    default: begin
                        step <= STEP_IDLE;
                    end
                endcase
            end
        end
    end

    // control registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_enable       <= '0;
            trig_enable       <= '0;
            trig_error_enable <= '0;
            trig_holdoff      <= '0;
        end else if (local_write && legal) begin
            case (word)
                8'h01:   port_enable       <= req_wdata[7:0];
                8'h02:   trig_enable       <= req_wdata[7:0];
                8'h03:   trig_error_enable <= req_wdata[7:0];
                8'h07:   trig_holdoff      <= req_wdata;
                default: ;
            endcase
        end
    end

    // trigger holdoff
    // The count runs on the ungated clock, because the compare engine's gate closes once its
    // output register has fired. The flag is registered from the count's next value, so it
    // reads exactly "count not zero" in every cycle. A write to TRIG_HOLDOFF clears a running
    // count and wins over a trigger in the same cycle.
    logic        holdoff_write;
    logic [31:0] holdoff_count;
    logic [31:0] holdoff_next;

    assign holdoff_write = local_write && legal && (word == 8'h07);

    always_comb begin
        if (holdoff_write) begin
            holdoff_next = 32'd0;
        end else if (trig_valid) begin
            holdoff_next = trig_holdoff;
        end else if (holdoff_count != 32'd0) begin
            holdoff_next = holdoff_count - 32'd1;
        end else begin
            holdoff_next = 32'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            holdoff_count  <= '0;
            holdoff_active <= 1'b0;
        end else begin
            holdoff_count  <= holdoff_next;
            holdoff_active <= (holdoff_next != 32'd0);
        end
    end

    // STATUS bit 1, set by each trigger sent and cleared by a write of 1. A trigger wins over the clear.
    logic triggered_clear;

    assign triggered_clear = local_write && legal && (word == 8'h06) && req_wdata[1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_triggered <= 1'b0;
        end else if (trig_valid) begin
            status_triggered <= 1'b1;
        end else if (triggered_clear) begin
            status_triggered <= 1'b0;
        end
    end

    // bank word access
    logic [7:0]   bank_wake;
    logic         bank_waiting;
    logic [127:0] bank_read;

    // The pairs sit in a row, so their read data is gathered from the east end towards the
    // west strip. A pair drives zeros outside its acknowledge, so a plain OR serves.
    localparam int ROW_ORDER [8] = '{7, 3, 6, 2, 5, 1, 4, 0};

    always_comb begin
        bank_read = '0;
        for (int i = 0; i < 8; i++) begin
            bank_read = bank_read | bank_rdata[ROW_ORDER[i]];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_data    <= '0;
            bank_addr    <= '0;
            bank_port    <= '0;
            bank_select  <= 1'b0;
            bank_write   <= 1'b0;
            bank_go      <= 1'b0;
            bank_wake    <= '0;
            bank_waiting <= 1'b0;
            bank_req     <= '0;
        end else begin
            bank_req <= '0;

            if (local_write && to_bank_data) begin
                bank_data[word[1:0]] <= req_wdata;
            end

            // start: wake the pair, then send the request a cycle later
            if (local_write && to_bank_ctrl && !bank_go) begin
                bank_addr   <= req_wdata[7:0];
                bank_port   <= req_wdata[10:8];
                bank_select <= req_wdata[11];
                bank_write  <= req_wdata[12];
                if (req_wdata[31]) begin
                    bank_go                    <= 1'b1;
                    bank_wake[req_wdata[10:8]] <= 1'b1;
                end
            end

            if (bank_go && !bank_waiting) begin
                bank_req[bank_port] <= 1'b1;
                bank_waiting        <= 1'b1;
            end

            if (bank_waiting && bank_ack[bank_port]) begin
                if (!bank_write) begin
                    bank_data <= bank_read;
                end
                bank_go      <= 1'b0;
                bank_waiting <= 1'b0;
                bank_wake    <= '0;
            end
        end
    end

    assign pair_wake = bank_wake | arm_wake;

endmodule
