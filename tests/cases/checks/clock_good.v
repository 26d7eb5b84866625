module precoder (core_clk, scan_en, enable, data_in, data_out);
  input core_clk;
  input scan_en;
  input enable;
  input data_in;
  output data_out;
  wire clk_root;
  wire clk_west;
  wire clk_east;
  wire clk_gated;
  wire q0;
  wire q1;
  wire q2;
  wire q3;

  BUFx12f_ASAP7_75t_L clkbuf_root (.A(core_clk), .Y(clk_root));
  BUFx6f_ASAP7_75t_L clkbuf_west (.A(clk_root), .Y(clk_west));
  BUFx6f_ASAP7_75t_L clkbuf_east (.A(clk_root), .Y(clk_east));
  ICGx2_ASAP7_75t_L lane_gate (.CLK(clk_east), .ENA(enable), .SE(scan_en), .GCLK(clk_gated));
  SDFHx1_ASAP7_75t_L flop_0 (.CLK(clk_west), .D(data_in), .SE(scan_en), .SI(data_in), .QN(q0));
  SDFHx1_ASAP7_75t_L flop_1 (.CLK(clk_west), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_L flop_2 (.CLK(clk_gated), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  SDFHx1_ASAP7_75t_L flop_3 (.CLK(clk_gated), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
  fakeram7_128x64 channel_ram (.clk(clk_east), .ce_in(q0), .we_in(q1));
  assign data_out = q3;
endmodule
