`timescale 1ns/1ps
// Shift stimulus and checks for one scan chain, one pass per rise of run
module scan_chain_check #(
    parameter int CHAIN = 0
) (
    input  logic clock,
    input  logic scan_out,
    output logic scan_in,
    input  int   expected_length,
    input  logic expected_inverted,
    input  int   span,
    input  logic run,
    output logic done,
    output int   errors
);

    localparam int MISMATCHES_SHOWN = 5;

    logic        history [];
    logic [31:0] state;
    logic        sample;
    logic        flushed;
    logic        expected;
    int          measured_length;
    int          mismatches;
    int          checked;
    int          pass = 0;

    initial begin
        scan_in = 1'b0;
        done = 1'b0;
        errors = 0;
        forever begin
            wait (run);
            shift_pass();
            pass++;
            done = 1'b1;
            wait (!run);
            done = 1'b0;
        end
    end

    // Stimulus
    // Zero flush, a single one as marker, zeros, random bits, a one flush and a zero flush, each
    // phase span cycles long.
    function automatic logic next_random();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state[0];
    endfunction

    task automatic fill_history();
        history = new[5 * span + 1];
        state = 32'h9e37_79b9 ^ (CHAIN << 20) ^ (pass << 12);
        foreach (history[cycle]) begin
            if (cycle == span) begin
                history[cycle] = 1'b1;
            end else if (cycle > 2 * span && cycle <= 3 * span) begin
                history[cycle] = next_random();
            end else if (cycle > 3 * span && cycle <= 4 * span) begin
                history[cycle] = 1'b1;
            end else begin
                history[cycle] = 1'b0;
            end
        end
    endtask

    // One pass
    // The output is sampled at every falling edge of the reference clock, just before the next
    // input bit is applied, so a bit applied in cycle C must show in the sample of cycle C + L.
    task automatic shift_pass();
        fill_history();
        flushed = 1'bx;
        measured_length = -1;
        mismatches = 0;
        checked = 0;

        foreach (history[cycle]) begin
            @(negedge clock);
            sample = scan_out;

            if (cycle == span) begin
                flushed = sample;
            end
            if (cycle > span && cycle <= 2 * span && measured_length < 0 && sample !== flushed) begin
                measured_length = cycle - span;
            end

            if (cycle >= expected_length) begin
                expected = history[cycle - expected_length] ^ expected_inverted;
                checked++;
                if (sample !== expected) begin
                    mismatches++;
                    if (mismatches <= MISMATCHES_SHOWN) begin
                        $display("chain %0d pass %0d: cycle %0d scan_out %b, expected %b", CHAIN, pass, cycle,
                                 sample, expected);
                    end
                end
            end

            scan_in = history[cycle];
        end

        // Length and parity
        if (flushed !== 1'b0 && flushed !== 1'b1) begin
            $display("chain %0d pass %0d: scan_out is %b after the flush", CHAIN, pass, flushed);
            errors++;
        end else if (flushed !== expected_inverted) begin
            $display("chain %0d pass %0d: inverted %b, the report gives %b", CHAIN, pass, flushed,
                     expected_inverted);
            errors++;
        end
        if (measured_length < 0) begin
            $display("chain %0d pass %0d: the marker did not come out within %0d cycles", CHAIN, pass, span);
            errors++;
        end else if (measured_length != expected_length) begin
            $display("chain %0d pass %0d: length %0d, the report gives %0d", CHAIN, pass, measured_length,
                     expected_length);
            errors++;
        end
        errors += mismatches;

        $display("chain %0d pass %0d: length %0d inverted %b, %0d of %0d cycles wrong", CHAIN, pass,
                 measured_length, flushed, mismatches, checked);
    endtask

endmodule
