// Clock controller for the seventeen regional gates of core_clk. It synchronizes the
// wake sources, counts the write credits owed to each partition and registers every gate
// enable one cycle ahead of the edge it opens. A gate closes only when its region reports
// idle and its last wake is eight cycles old, and every gate is open during core reset
// and for 32 cycles after its release.
module clock_ctrl (
    input  logic       clk,
    input  logic       rst_n,

    // partitions
    input  logic [7:0] lnk_active,
    input  logic [7:0] ring_pending,
    input  logic [7:0] port_enable,
    input  logic [7:0] port_idle,
    input  logic [7:0] port_wr_valid,
    input  logic [7:0] port_wr_credit,

    // bank pairs
    input  logic [7:0] wr_wake,
    input  logic [7:0] compare_pair_wake,
    input  logic [7:0] master_pair_wake,
    input  logic [7:0] pair_idle,

    // compare engine
    input  logic [7:0] marker_pending,
    input  logic       master_compare_wake,
    input  logic       compare_idle,

    output logic [7:0] port_gate_enable,
    output logic [7:0] pair_gate_enable,
    output logic       compare_gate_enable
);

    // reset hold
    logic [5:0] reset_count;
    logic       hold_open;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_count <= 6'd32;
        end else if (reset_count != 6'd0) begin
            reset_count <= reset_count - 6'd1;
        end
    end

    assign hold_open = (reset_count != 6'd0);

    // partition gates
    logic [7:0]      lnk_active_sync;
    logic [7:0]      ring_pending_sync;
    logic [7:0][2:0] credits_owed;
    logic [7:0]      port_wake;

    for (genvar n = 0; n < 8; n++) begin : gen_port
        sync_bit u_lnk_active_sync (
            .clk      (clk),
            .rst_n    (rst_n),
            .async_in (lnk_active[n]),
            .sync_out (lnk_active_sync[n])
        );

        sync_bit u_ring_pending_sync (
            .clk      (clk),
            .rst_n    (rst_n),
            .async_in (ring_pending[n]),
            .sync_out (ring_pending_sync[n])
        );

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credits_owed[n] <= 3'd0;
            end else if (port_wr_valid[n] && !port_wr_credit[n]) begin
                credits_owed[n] <= credits_owed[n] + 3'd1;
            end else if (!port_wr_valid[n] && port_wr_credit[n] && credits_owed[n] != 3'd0) begin
                credits_owed[n] <= credits_owed[n] - 3'd1;
            end
        end

        assign port_wake[n] = (lnk_active_sync[n] & port_enable[n])
                            | ring_pending_sync[n]
                            | (credits_owed[n] != 3'd0);

        gate_control u_port_gate (
            .clk       (clk),
            .rst_n     (rst_n),
            .hold_open (hold_open),
            .wake      (port_wake[n]),
            .idle      (port_idle[n]),
            .enable    (port_gate_enable[n])
        );

        // bank pair gates
        gate_control u_pair_gate (
            .clk       (clk),
            .rst_n     (rst_n),
            .hold_open (hold_open),
            .wake      (wr_wake[n] | compare_pair_wake[n] | master_pair_wake[n]),
            .idle      (pair_idle[n]),
            .enable    (pair_gate_enable[n])
        );
    end

    // compare engine gate
    gate_control u_compare_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .hold_open (hold_open),
        .wake      ((|marker_pending) | master_compare_wake),
        .idle      (compare_idle),
        .enable    (compare_gate_enable)
    );

endmodule
