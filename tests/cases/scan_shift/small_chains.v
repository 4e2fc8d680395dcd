// Two scan chains of three flops

module small_chains (clk, rst_n, test_mode, scan_en, d, scan_in, scan_out, q);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output q;
  wire se_n;
  wire se;
  wire gated_clk;
  wire si_0;
  wire q_0_0;
  wire q_0_1;
  wire q_0_1_inverted;
  wire q_0_2;
  wire q_1_0;
  wire q_1_1;
  wire q_1_2;
  wire q_1_2_buffered;
  wire data_1;
  wire data_2;

  // Scan enable and clock gate
  CKINVDCx16_ASAP7_75t_SL u_se_clock_inverter (.A(scan_en), .Y(se_n));
  INVx1_ASAP7_75t_L u_se_inverter (.A(se_n), .Y(se));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(rst_n), .SE(se), .GCLK(gated_clk));

  // Chain 0: a buffer ahead of the first stage and an inverter between the second and third
  BUFx2_ASAP7_75t_SL u_si_buffer (.A(scan_in[0]), .Y(si_0));
  SDFHx1_ASAP7_75t_L chain0_stage0 (.CLK(clk), .D(d), .SE(se), .SI(si_0), .QN(q_0_0));
  SDFHx1_ASAP7_75t_SL chain0_stage1 (.CLK(clk), .D(data_1), .SE(se), .SI(q_0_0), .QN(q_0_1));
  INVx1_ASAP7_75t_L u_chain_inverter (.A(q_0_1), .Y(q_0_1_inverted));
  SDFHx2_ASAP7_75t_L chain0_stage2 (.CLK(clk), .D(q_0_1), .SE(se), .SI(q_0_1_inverted), .QN(q_0_2));
  BUFx2_ASAP7_75t_L u_out_buffer_0 (.A(q_0_2), .Y(scan_out[0]));

  // Chain 1: two stages behind the clock gate, and a buffer that also feeds logic
  SDFHx1_ASAP7_75t_L chain1_stage0 (.CLK(gated_clk), .D(data_2), .SE(se), .SI(scan_in[1]), .QN(q_1_0));
  SDFHx1_ASAP7_75t_L chain1_stage1 (.CLK(gated_clk), .D(data_1), .SE(se), .SI(q_1_0), .QN(q_1_1));
  SDFHx1_ASAP7_75t_L chain1_stage2 (.CLK(clk), .D(q_0_2), .SE(se), .SI(q_1_1), .QN(q_1_2));
  BUFx2_ASAP7_75t_L u_shared_buffer (.A(q_1_2), .Y(q_1_2_buffered));
  assign scan_out[1] = q_1_2_buffered;

  // Functional logic
  AND2x2_ASAP7_75t_L u_and (.A(q_0_0), .B(q_1_2_buffered), .Y(data_1));
  INVx1_ASAP7_75t_L u_data_inverter (.A(q_0_1_inverted), .Y(data_2));
  BUFx2_ASAP7_75t_L u_q_buffer (.A(q_1_2_buffered), .Y(q));
endmodule
