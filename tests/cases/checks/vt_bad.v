// two of seven logic cells are SLVT, above the 25% share
module precoder (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  NAND2xp5_ASAP7_75t_SL \u_lane_0.nand  (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL \u_lane_0.inverter  (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L \u_lane_1.buffer  (.A(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_R \u_rsqrt.nor  (.A(n3), .B(a), .Y(n4));
  INVx1_ASAP7_75t_L u_inverter (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R output_buffer_y (.A(n5), .Y(y));
  BUFx2_ASAP7_75t_R output_buffer_z (.A(n4), .Y(z));
  TAPCELL_ASAP7_75t_L tap_0 ();
  TAPCELL_ASAP7_75t_L tap_1 ();
endmodule
