// Ties of metal revision 1

module revision_1 (clk, read_id, id);
  input clk;
  input read_id;
  output [3:0] id;
  wire lo0, hi0, d0, lo1, hi1, d1, lo2, hi2, d2, lo3, hi3, d3;

  TIELOx1_ASAP7_75t_L \u_apb_regs.u_metal_revision.u_lo0  (.L());
  TIEHIx1_ASAP7_75t_L \u_apb_regs.u_metal_revision.u_hi0  (.H(hi0));
  AND2x2_ASAP7_75t_L u_select0 (.A(hi0), .B(read_id), .Y(d0));
  DFFHQNx1_ASAP7_75t_L \u_apb_regs.prdata_q[8]$_SDFF_PP0_  (.CLK(clk), .D(d0), .QN(id[0]));
  TIELOx1_ASAP7_75t_L \u_apb_regs.u_metal_revision.u_lo1  (.L(lo1));
  TIEHIx1_ASAP7_75t_L \u_apb_regs.u_metal_revision.u_hi1  (.H());
  AND2x2_ASAP7_75t_L u_select1 (.A(lo1), .B(read_id), .Y(d1));
  DFFHQNx1_ASAP7_75t_L \u_apb_regs.prdata_q[9]$_SDFF_PP0_  (.CLK(clk), .D(d1), .QN(id[1]));
  TIELOx1_ASAP7_75t_L \u_apb_regs.u_metal_revision.u_lo2  (.L(lo2));
  TIEHIx1_ASAP7_75t_L \u_apb_regs.u_metal_revision.u_hi2  (.H());
  AND2x2_ASAP7_75t_L u_select2 (.A(lo2), .B(read_id), .Y(d2));
  DFFHQNx1_ASAP7_75t_L \u_apb_regs.prdata_q[10]$_SDFF_PP0_  (.CLK(clk), .D(d2), .QN(id[2]));
  TIELOx1_ASAP7_75t_L \u_apb_regs.u_metal_revision.u_lo3  (.L(lo3));
  TIEHIx1_ASAP7_75t_L \u_apb_regs.u_metal_revision.u_hi3  (.H());
  AND2x2_ASAP7_75t_L u_select3 (.A(lo3), .B(read_id), .Y(d3));
  DFFHQNx1_ASAP7_75t_L \u_apb_regs.prdata_q[11]$_SDFF_PP0_  (.CLK(clk), .D(d3), .QN(id[3]));
endmodule
