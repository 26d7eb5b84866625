// placed design before the clock tree: core_clk reaches every sink unbuffered
module precoder (core_clk, scan_en, enable, data_in, data_out);
  input core_clk;
  input scan_en;
  input enable;
  input data_in;
  output data_out;
  wire clk_gated;
  wire q0;
  wire q1;
  wire q2;
  wire q3;

  ICGx2_ASAP7_75t_L lane_gate (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  SDFHx1_ASAP7_75t_L flop_0 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(data_in), .QN(q0));
  SDFHx1_ASAP7_75t_L flop_1 (.CLK(core_clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L flop_2 (.CLK(clk_gated), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_L flop_3 (.CLK(clk_gated), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  fakeram7_128x64 channel_ram (.clk(core_clk), .ce_in(q0), .we_in(q1));
  assign data_out = q3;
endmodule
