// A register whose name lies in no unit of the top level

module stray_instance (clk, a, y);
  input clk;
  input a;
  output y;

  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_lane.q$_DFF_P_ (.CLK(clk), .D(a), .QN(y));
  DFFHQNx1_ASAP7_75t_L \u_mystery.q$_DFF_P_ (.CLK(clk), .D(a), .QN());
endmodule
