// Two of the three core_clk flops and the SRAM take the clock ahead of the regional gate.
module dtrig_top (core_clk, test_mode, enable, d, q);
  input core_clk;
  input test_mode;
  input enable;
  input d;
  output q;
  wire root;
  wire gated;
  wire [1:0] stage;
  BUFx4_ASAP7_75t_R root_buffer (.A(core_clk),
    .Y(root));
  ICGx4_ASAP7_75t_L \u_gate_port0.u_icg  (.CLK(root),
    .ENA(enable),
    .SE(test_mode),
    .GCLK(gated));
  DFFHQNx1_ASAP7_75t_R first (.CLK(root),
    .D(d),
    .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_R second (.CLK(root),
    .D(stage[0]),
    .QN(stage[1]));
  fakeram_256x128 \u_pair0.u_shadow.u_ram  (.clk(root));
  dtrig_port u_port0 (.core_clk(gated),
    .d(stage[1]),
    .q(q));
endmodule

module dtrig_port (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_R held (.CLK(core_clk),
    .D(d),
    .QN(q));
endmodule
