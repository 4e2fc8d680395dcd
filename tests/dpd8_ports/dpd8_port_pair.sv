// RTL and mutant side by side

module dpd8_port_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        cap_valid,
  output logic        cap_ready,
  input  logic [63:0] cap_data,
  input  logic [3:0]  cap_chain,
  input  logic        cap_last,
  output logic        res_valid,
  output logic [47:0] res_data,
  output logic        wgt_valid,
  input  logic        wgt_ready,
  output logic [63:0] wgt_data,
  output logic [3:0]  wgt_chain,
  output logic        wgt_last,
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
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Outputs of the mutant, which the bench never sees
  logic        m_cap_ready;
  logic        m_res_valid;
  logic [47:0] m_res_data;
  logic        m_wgt_valid;
  logic [63:0] m_wgt_data;
  logic [3:0]  m_wgt_chain;
  logic        m_wgt_last;
  logic [31:0] m_apb_prdata;
  logic        m_apb_pready;
  logic        m_apb_pslverr;
  logic [7:0]  m_scan_out;

  // Drive the bench from the RTL
  almach_dpd8 u_reference (
    .clk(clk), .rst_n(rst_n), .apb_pclk(apb_pclk), .apb_presetn(apb_presetn),
    .cap_valid(cap_valid), .cap_ready(cap_ready), .cap_data(cap_data), .cap_chain(cap_chain), .cap_last(cap_last),
    .res_valid(res_valid), .res_data(res_data),
    .wgt_valid(wgt_valid), .wgt_ready(wgt_ready), .wgt_data(wgt_data), .wgt_chain(wgt_chain), .wgt_last(wgt_last),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_pprot(apb_pprot), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Give the mutant the same inputs
  dpd8_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .apb_pclk(apb_pclk), .apb_presetn(apb_presetn),
    .cap_valid(cap_valid), .cap_ready(m_cap_ready), .cap_data(cap_data), .cap_chain(cap_chain),
    .cap_last(cap_last),
    .res_valid(m_res_valid), .res_data(m_res_data),
    .wgt_valid(m_wgt_valid), .wgt_ready(wgt_ready), .wgt_data(m_wgt_data), .wgt_chain(m_wgt_chain),
    .wgt_last(m_wgt_last),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_pprot(apb_pprot), .apb_prdata(m_apb_prdata),
    .apb_pready(m_apb_pready), .apb_pslverr(m_apb_pslverr),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(m_scan_out)
  );

  // Compare every output before each rising edge of either clock
  // The check starts once both resets have been released, because neither design defines its outputs before that.
  bit armed = 0;
  longint compared = 0;
  longint differences = 0;

  always @(posedge rst_n or posedge apb_presetn)
    if (rst_n === 1 && apb_presetn === 1)
      armed = 1;

  function automatic void compare(string port, logic [63:0] reference, logic [63:0] mutant);
    if (reference !== mutant) begin
      differences++;
      if (differences <= 20)
        $display("port pair: %s differs at %0.3f ns, RTL %h, mutant %h", port, $realtime, reference, mutant);
    end
  endfunction

  task automatic compare_all();
    if (!armed)
      return;
    compared++;
    compare("cap_ready", 64'(cap_ready), 64'(m_cap_ready));
    compare("res_valid", 64'(res_valid), 64'(m_res_valid));
    compare("res_data", 64'(res_data), 64'(m_res_data));
    compare("wgt_valid", 64'(wgt_valid), 64'(m_wgt_valid));
    compare("wgt_data", wgt_data, m_wgt_data);
    compare("wgt_chain", 64'(wgt_chain), 64'(m_wgt_chain));
    compare("wgt_last", 64'(wgt_last), 64'(m_wgt_last));
    compare("apb_prdata", 64'(apb_prdata), 64'(m_apb_prdata));
    compare("apb_pready", 64'(apb_pready), 64'(m_apb_pready));
    compare("apb_pslverr", 64'(apb_pslverr), 64'(m_apb_pslverr));
    compare("scan_out", 64'(scan_out), 64'(m_scan_out));
  endtask

  always @(posedge clk)
    compare_all();

  always @(posedge apb_pclk)
    compare_all();

  final
    $display("port pair: %0d differences in %0d compared edges", differences, compared);

endmodule
