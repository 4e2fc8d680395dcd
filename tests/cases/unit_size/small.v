// Four lanes, each rule of ownership once

module small (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire a_inv, level_q, level_buf, lane0_q, lane1_q, lane2_q, lane3_q, joined, scalar_q, seq_q, seq_and;
  wire [7:0] addr;
  wire [63:0] rdata;

  // A port inverter that feeds lane 0 alone belongs to lane 0
  INVx1_ASAP7_75t_L _000001_ (.A(a), .Y(a_inv));
  DFFHQNx1_ASAP7_75t_L \g_lane[0].u_lane.q$_DFF_P_ (.CLK(clk), .D(a_inv), .QN(lane0_q));

  // A buffer from the broadcast register to lanes 1 and 2 belongs to the broadcast
  DFFHQNx1_ASAP7_75t_L \u_broadcast.level[0][0][0]$_DFF_P_ (.CLK(clk), .D(b), .QN(level_q));
  BUFx2_ASAP7_75t_L _000002_ (.A(level_q), .Y(level_buf));
  DFFHQNx1_ASAP7_75t_L \g_lane[1].u_lane.q$_DFF_P_ (.CLK(clk), .D(level_buf), .QN(lane1_q));
  DFFHQNx1_ASAP7_75t_L \g_lane[2].u_lane.q$_DFF_P_ (.CLK(clk), .D(level_buf), .QN(lane2_q));

  // A gate driven by two lanes that feeds lane 3 and the scalar unit is shared
  NAND2x1_ASAP7_75t_L _000003_ (.A(lane1_q), .B(lane2_q), .Y(joined));
  DFFHQNx1_ASAP7_75t_L \g_lane[3].u_lane.q$_DFF_P_ (.CLK(clk), .D(joined), .QN(lane3_q));
  DFFHQNx1_ASAP7_75t_L \u_scalar.q$_DFF_P_ (.CLK(clk), .D(joined), .QN(scalar_q));

  // A gate between two sequencer registers belongs to the sequencer
  AND2x2_ASAP7_75t_L _000004_ (.A(seq_q), .B(lane0_q), .Y(seq_and));
  DFFHQNx1_ASAP7_75t_L \u_sequencer.state$_DFF_P_ (.CLK(clk), .D(seq_and), .QN(seq_q));

  // The capture store and its address register
  DFFHQNx1_ASAP7_75t_L \u_capture.addr$_DFF_P_ (.CLK(clk), .D(lane3_q), .QN(addr[0]));
  fakeram_256x64 \u_capture.u_store_a.u_macro (.clk(clk), .ce_in(addr[0]), .we_in(addr[0]),
    .addr_in(addr), .wd_in({ scalar_q, scalar_q }), .rd_out(rdata));
  INVx1_ASAP7_75t_L _000005_ (.A(rdata[0]), .Y(y));
endmodule
