// Port registers on the core side, reached from the ring crossing with one access
// per cycle at most. Error counters saturate and clear on any write; a write and a
// count in the same cycle leave a count of one.
module port_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        access,
    input  logic        access_write,
    input  logic [15:0] access_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] access_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] access_rdata,
    input  logic        count_fixed,
    input  logic        count_bad,
    input  logic        count_crc,
    input  logic        count_overrun,
    input  logic        window_sent,
    input  logic        capture_done,
    input  logic        capture_active,
    input  logic        format_load,
    input  logic        format_value,
    input  logic        fifo_realigned,
    output logic        ctrl_mode,
    output logic        ctrl_capture,
    output logic [1:0]  ctrl_vc,
    output logic        ctrl_format,
    output logic [15:0] win_x0,
    output logic [15:0] win_y0,
    output logic [10:0] win_w,
    output logic [10:0] win_h
);

    localparam logic [15:0] ADDR_CTRL    = 16'h0000;
    localparam logic [15:0] ADDR_WIN_X0  = 16'h0004;
    localparam logic [15:0] ADDR_WIN_Y0  = 16'h0008;
    localparam logic [15:0] ADDR_WIN_W   = 16'h000C;
    localparam logic [15:0] ADDR_WIN_H   = 16'h0010;
    localparam logic [15:0] ADDR_ERRORS  = 16'h0014;
    localparam logic [15:0] ADDR_WINDOWS = 16'h0018;
    localparam logic [15:0] ADDR_STATUS  = 16'h001C;

    logic [7:0]  errors_fixed;
    logic [7:0]  errors_bad;
    logic [7:0]  errors_crc;
    logic [7:0]  errors_overrun;
    logic [15:0] windows;
    logic        write_ctrl;
    logic        clear_errors;

    assign write_ctrl   = access && access_write && access_addr == ADDR_CTRL;
    assign clear_errors = access && access_write && access_addr == ADDR_ERRORS;

    function automatic logic [7:0] counted(input logic [7:0] value, input logic event_in, input logic clear);
        if (clear) begin
            return {7'd0, event_in};
        end
        if (event_in && value != 8'hFF) begin
            return value + 8'd1;
        end
        return value;
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctrl_mode      <= 1'b0;
            ctrl_capture   <= 1'b0;
            ctrl_vc        <= 2'd0;
            ctrl_format    <= 1'b0;
            win_x0         <= 16'd0;
            win_y0         <= 16'd0;
            win_w          <= 11'd0;
            win_h          <= 11'd0;
            errors_fixed   <= 8'd0;
            errors_bad     <= 8'd0;
            errors_crc     <= 8'd0;
            errors_overrun <= 8'd0;
            windows        <= 16'd0;
        end else begin
            // control and window
            if (capture_done) begin
                ctrl_capture <= 1'b0;
            end
            if (write_ctrl) begin
                ctrl_mode    <= access_wdata[0];
                ctrl_capture <= access_wdata[1];
                ctrl_vc      <= access_wdata[3:2];
                ctrl_format  <= access_wdata[4];
            end
            if (format_load) begin
                ctrl_format <= format_value;
            end
            if (access && access_write) begin
                case (access_addr)
                    ADDR_WIN_X0: win_x0 <= access_wdata[15:0];
                    ADDR_WIN_Y0: win_y0 <= access_wdata[15:0];
                    ADDR_WIN_W:  win_w  <= access_wdata[10:0];
                    ADDR_WIN_H:  win_h  <= access_wdata[10:0];
                    default: begin
                    end
                endcase
            end

            // counters
            errors_fixed   <= counted(errors_fixed, count_fixed, clear_errors);
            errors_bad     <= counted(errors_bad, count_bad, clear_errors);
            errors_crc     <= counted(errors_crc, count_crc, clear_errors);
            errors_overrun <= counted(errors_overrun, count_overrun, clear_errors);
            if (window_sent) begin
                windows <= windows + 16'd1;
            end
        end
    end

    always_comb begin
        case (access_addr)
            ADDR_CTRL:    access_rdata = {27'd0, ctrl_format, ctrl_vc, ctrl_capture, ctrl_mode};
            ADDR_WIN_X0:  access_rdata = {16'd0, win_x0};
            ADDR_WIN_Y0:  access_rdata = {16'd0, win_y0};
            ADDR_WIN_W:   access_rdata = {21'd0, win_w};
            ADDR_WIN_H:   access_rdata = {21'd0, win_h};
            ADDR_ERRORS:  access_rdata = {errors_overrun, errors_crc, errors_bad, errors_fixed};
            ADDR_WINDOWS: access_rdata = {16'd0, windows};
            ADDR_STATUS:  access_rdata = {30'd0, ctrl_capture || capture_active, fifo_realigned};
            default:      access_rdata = 32'd0;
        endcase
    end

endmodule
