module almach_dpd (clk,
    cap_valid,
    cap_data,
    res_data,
    res_valid);
 input clk;
 input cap_valid;
 input cap_data;
 output res_data;
 output res_valid;

 wire clknet_0_clk;
 wire gated_clk;
 wire clknet_leaf_0_gated_clk;
 wire sram_clock_feed_0;
 wire sram_clock_0;
 wire held;
 wire last;
 wire state;
 wire _000_;
 wire read;

 BUFx2_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_L \clockgate$_1  (.ENA(cap_valid),
    .GCLK(gated_clk),
    .SE(1'b0),
    .CLK(clknet_0_clk));
 BUFx2_ASAP7_75t_L clkbuf_leaf_0_gated_clk (.A(gated_clk),
    .Y(clknet_leaf_0_gated_clk));
 SDFHx1_ASAP7_75t_L \u_capture.data_q[0]$_DFF_P_  (.CLK(clknet_leaf_0_gated_clk),
    .QN(held),
    .D(cap_data),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_capture.data_q[1]$_DFF_P_  (.CLK(clknet_leaf_0_gated_clk),
    .QN(last),
    .D(held),
    .SE(1'b0),
    .SI(held));
 SDFHx1_ASAP7_75t_L \u_basis.state_q$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(state),
    .D(_000_),
    .SE(1'b0),
    .SI(last));
 INVx1_ASAP7_75t_L _100_ (.A(last),
    .Y(_000_));
 AND2x2_ASAP7_75t_L _101_ (.A(state),
    .B(read),
    .Y(res_data));
 BUFx2_ASAP7_75t_L _102_ (.A(state),
    .Y(res_valid));
 BUFx2_ASAP7_75t_L sram_clock_tap_0 (.A(clknet_0_clk),
    .Y(sram_clock_feed_0));
 BUFx4_ASAP7_75t_L sram_clock_buffer_0 (.A(sram_clock_feed_0),
    .Y(sram_clock_0));
 small_ram \u_capture.u_store_a.u_macro  (.clk(sram_clock_0),
    .ce_in(held),
    .rd_out(read));
endmodule
