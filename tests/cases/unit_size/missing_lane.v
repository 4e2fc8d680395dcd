// Three lanes where four are expected

module missing_lane (clk, a, y0, y1, y2);
  input clk;
  input a;
  output y0;
  output y1;
  output y2;

  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_lane.q$_DFF_P_ (.CLK(clk), .D(a), .QN(y0));
  DFFHQNx1_ASAP7_75t_L \g_lane[1].u_lane.q$_DFF_P_ (.CLK(clk), .D(a), .QN(y1));
  DFFHQNx1_ASAP7_75t_L \g_lane[2].u_lane.q$_DFF_P_ (.CLK(clk), .D(a), .QN(y2));
endmodule
