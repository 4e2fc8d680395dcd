// Residual and q store

module dpd_vector_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Residual of a capture
  input  logic        capture_write,
  input  logic [8:0]  capture_addr,
  input  logic [63:0] capture_wdata,

  // Scalar unit, r
  input  logic        r_read,
  input  logic        r_write,
  input  logic [8:0]  r_addr,
  input  logic [63:0] r_wdata,
  output logic [63:0] r_rdata,

  // Scalar unit, q
  input  logic        q_read,
  input  logic        q_write,
  input  logic [8:0]  q_addr,
  input  logic [63:0] q_wdata,
  output logic [63:0] q_rdata
);

  // Unit reset
  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // Memory control
  logic       r_ce_a, r_ce_b, r_we;
  logic       q_ce_a, q_ce_b, q_we;
  logic [7:0] r_mem_addr, q_mem_addr;
  logic [63:0] r_mem_wdata, q_mem_wdata;
  logic       r_pending, q_pending;
  logic       r_from_b, q_from_b;
  logic [63:0] r_rdata_a, r_rdata_b, q_rdata_a, q_rdata_b;
  logic       r_access, q_access;
  logic [8:0] r_select_addr;

  assign r_access = capture_write || r_read || r_write;
  assign q_access = q_read || q_write;
  assign r_select_addr = capture_write ? capture_addr : r_addr;

  // Clock gate
  logic store_clk;

  dpd_clock_gate u_gate (
    .clk(clk), .enable(r_access || q_access || r_ce_a || r_ce_b || q_ce_a || q_ce_b || r_pending || q_pending || rst_q),
    .test_enable(scan_en), .gated_clk(store_clk)
  );

  // Register the requests
  always_ff @(posedge store_clk) begin
    if (rst_q) begin
      r_ce_a <= 1'b0;
      r_ce_b <= 1'b0;
      r_we <= 1'b0;
      q_ce_a <= 1'b0;
      q_ce_b <= 1'b0;
      q_we <= 1'b0;
      r_pending <= 1'b0;
      q_pending <= 1'b0;
    end else begin
      r_ce_a <= r_access && !r_select_addr[8];
      r_ce_b <= r_access && r_select_addr[8];
      r_we <= capture_write || r_write;
      q_ce_a <= q_access && !q_addr[8];
      q_ce_b <= q_access && q_addr[8];
      q_we <= q_write;
      r_pending <= (r_ce_a || r_ce_b) && !r_we;
      q_pending <= (q_ce_a || q_ce_b) && !q_we;
    end
  end

  always_ff @(posedge store_clk) begin
    r_mem_addr <= r_select_addr[7:0];
    r_mem_wdata <= capture_write ? capture_wdata : r_wdata;
    q_mem_addr <= q_addr[7:0];
    q_mem_wdata <= q_wdata;
    r_from_b <= r_ce_b;
    q_from_b <= q_ce_b;
  end

  // Memories
  dpd_sram_256x64 u_r_a (.clk(clk), .scan_en(scan_en), .ce(r_ce_a), .we(r_we), .addr(r_mem_addr), .wdata(r_mem_wdata), .rdata(r_rdata_a));
  dpd_sram_256x64 u_r_b (.clk(clk), .scan_en(scan_en), .ce(r_ce_b), .we(r_we), .addr(r_mem_addr), .wdata(r_mem_wdata), .rdata(r_rdata_b));
  dpd_sram_256x64 u_q_a (.clk(clk), .scan_en(scan_en), .ce(q_ce_a), .we(q_we), .addr(q_mem_addr), .wdata(q_mem_wdata), .rdata(q_rdata_a));
  dpd_sram_256x64 u_q_b (.clk(clk), .scan_en(scan_en), .ce(q_ce_b), .we(q_we), .addr(q_mem_addr), .wdata(q_mem_wdata), .rdata(q_rdata_b));

  // Register what was read
  always_ff @(posedge store_clk) begin
    if (r_pending)
      r_rdata <= r_from_b ? r_rdata_b : r_rdata_a;
    if (q_pending)
      q_rdata <= q_from_b ? q_rdata_b : q_rdata_a;
  end

endmodule
