// A cell from no Liberty file of the kit

module unknown_cell (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;

  my_special_inverter _000001_ (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_lane.q$_DFF_P_ (.CLK(clk), .D(n1), .QN(y));
endmodule
