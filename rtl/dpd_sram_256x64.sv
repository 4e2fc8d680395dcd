// SRAM of 256 words of 64 bits

module dpd_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // Clock the macro only on the edges that access it
  // The chip enable is a register, so the gate passes exactly the edges at which the macro samples it high.
  dpd_clock_gate u_gate (.clk(clk), .enable(ce), .test_enable(scan_en), .gated_clk(macro_clk));

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
