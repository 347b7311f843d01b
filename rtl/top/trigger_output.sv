// Trigger output register, placed at the east edge beside the trigger pins.
module trigger_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fire,
    input  logic [2:0]  fire_port,
    input  logic [47:0] fire_time,
    output logic        trig_valid,
    output logic [2:0]  trig_port,
    output logic [47:0] trig_time
);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            trig_valid <= 1'b0;
            trig_port  <= '0;
            trig_time  <= '0;
        end else begin
            trig_valid <= fire;
            trig_port  <= fire ? fire_port : 3'd0;
            trig_time  <= fire ? fire_time : 48'd0;
        end
    end

endmodule
