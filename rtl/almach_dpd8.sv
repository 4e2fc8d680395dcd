// Eight-lane predistortion adapter

module almach_dpd8 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,

  // Capture port, west
  input  logic        cap_valid,
  output logic        cap_ready,
  input  logic [63:0] cap_data,
  input  logic [3:0]  cap_chain,
  input  logic        cap_last,

  // Residual port, east
  output logic        res_valid,
  output logic [47:0] res_data,

  // Weight port, east
  output logic        wgt_valid,
  input  logic        wgt_ready,
  output logic [63:0] wgt_data,
  output logic [3:0]  wgt_chain,
  output logic        wgt_last,

  // APB, south
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  almach_dpd #(.LANES(8), .LANE_TILES(1'b1)) u_dpd (
    .clk(clk),
    .rst_n(rst_n),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .cap_valid(cap_valid),
    .cap_ready(cap_ready),
    .cap_data(cap_data),
    .cap_chain(cap_chain),
    .cap_last(cap_last),
    .res_valid(res_valid),
    .res_data(res_data),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .wgt_chain(wgt_chain),
    .wgt_last(wgt_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
