// Netlist with 40% SLVT cells

module too_many_slvt (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire [7:0] address;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_SL u_and (.A(n3), .B(a), .Y(n4));
  OR2x2_ASAP7_75t_L u_or (.A(n4), .B(b), .Y(n5));
  INVx1_ASAP7_75t_L u_inv_second (.A(n5), .Y(address[0]));
  BUFx2_ASAP7_75t_L u_buf_second (.A(n5), .Y(address[1]));
  DFFHQNx1_ASAP7_75t_L u_flop (.D(n5), .CLK(clk), .QN(y));
  TIELOx1_ASAP7_75t_L u_tie (.L(address[2]));
  INVx1_ASAP7_75t_R u_inv_third (.A(n2), .Y(address[3]));
  fakeram_256x64 u_ram (.clk(clk), .ce_in(a), .we_in(b), .addr_in(address), .wd_in({64{n5}}), .rd_out());
  TAPCELL_ASAP7_75t_L u_tap_0 ();
  TAPCELL_ASAP7_75t_L u_tap_1 ();
  FILLERxp5_ASAP7_75t_R u_fill ();
endmodule
