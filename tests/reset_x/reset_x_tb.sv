// Reset from an unknown start

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 0.869565;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 81;
  localparam real CORE_RESET_NS = 70.0;
  localparam int APB_RESET_CYCLES = 5;
  localparam real APB_RESET_NS = 50.0;
  localparam int RESET_EDGES = 4;
  localparam int CORE_CHECK_CYCLES = 2000;
  localparam int APB_CHECK_CYCLES = 150;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        cap_valid = 1'b0;
  logic        cap_ready;
  logic [63:0] cap_data = '0;
  logic [3:0]  cap_chain = '0;
  logic        cap_last = 1'b0;
  logic        res_valid;
  logic [47:0] res_data;
  logic        wgt_valid;
  logic        wgt_ready = 1'b1;
  logic [63:0] wgt_data;
  logic [3:0]  wgt_chain;
  logic        wgt_last;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  almach_dpd dut (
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

  // Clocks
  // The APB clock starts 3.7 ns late, so that its edges never meet those of clk.
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #3.7;
    forever #(PCLK_PERIOD_NS / 2) apb_pclk = ~apb_pclk;
  end

  // Count the edges
  int core_edges = 0;
  int apb_edges = 0;
  int core_release_edge = -1;
  int apb_release_edge = -1;

  always @(posedge clk) core_edges++;
  always @(posedge apb_pclk) apb_edges++;

  // Release each reset after its minimum length in cycles and in time
  // The pins change between edges, because they are asynchronous.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    if ($realtime < CORE_RESET_NS)
      #(CORE_RESET_NS - $realtime);
    #0.1;
    rst_n = 1'b1;
    core_release_edge = core_edges;
    $display("reset-x: rst_n released at %0.3f ns after %0d clk edges", $realtime, core_edges);
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    if ($realtime < APB_RESET_NS)
      #(APB_RESET_NS - $realtime);
    #0.1;
    apb_presetn = 1'b1;
    apb_release_edge = apb_edges;
    $display("reset-x: apb_presetn released at %0.3f ns after %0d apb_pclk edges", $realtime, apb_edges);
  end

  // Failure tally
  int failures = 0;
  int core_checks = 0;
  int apb_checks = 0;
  string first_failure [string];

  function automatic void fail(string signal, string text);
    failures++;
    if (!first_failure.exists(signal)) begin
      first_failure[signal] = text;
      $display("reset-x: %s at %0.3f ns", text, $realtime);
    end
  endfunction

  function automatic void expect_known(string signal, logic value);
    if ($isunknown(value))
      fail(signal, $sformatf("%s is %b", signal, value));
  endfunction

  function automatic void expect_value(string signal, logic value, logic expected);
    if (value !== expected)
      fail(signal, $sformatf("%s is %b, expected %b", signal, value, expected));
  endfunction

  // Check the core outputs mid-cycle
  // From the fourth edge of a reset on, the port valids are low. Once the reset has ended, every
  // control output is known, and with idle inputs the valids and cap_ready stay low.
  always @(negedge clk) begin
    if (core_release_edge < 0 && core_edges >= RESET_EDGES) begin
      expect_value("cap_ready", cap_ready, 1'b0);
      expect_value("res_valid", res_valid, 1'b0);
      expect_value("wgt_valid", wgt_valid, 1'b0);
      core_checks++;
    end
    if (core_release_edge >= 0 && core_edges >= core_release_edge + RESET_EDGES) begin
      expect_value("cap_ready", cap_ready, 1'b0);
      expect_value("res_valid", res_valid, 1'b0);
      expect_value("wgt_valid", wgt_valid, 1'b0);
      expect_known("wgt_last", wgt_last);
      if (scan_out !== '0)
        fail("scan_out", $sformatf("scan_out is %b, expected 0", scan_out));
      core_checks++;
    end
  end

  // Check the APB outputs mid-cycle
  // pready is low from the third edge of the APB reset on.
  always @(negedge apb_pclk) begin
    if (apb_release_edge < 0 && apb_edges >= RESET_EDGES - 1) begin
      expect_value("apb_pready", apb_pready, 1'b0);
      apb_checks++;
    end
    if (apb_release_edge >= 0 && apb_edges >= apb_release_edge + RESET_EDGES) begin
      expect_value("apb_pready", apb_pready, 1'b0);
      expect_known("apb_pslverr", apb_pslverr);
      apb_checks++;
    end
  end

  // Run and report
  initial begin
    $display("reset-x: all state unknown, both resets low, inputs idle");
    wait (core_release_edge >= 0 && apb_release_edge >= 0);
    wait (core_edges >= core_release_edge + RESET_EDGES + CORE_CHECK_CYCLES
          && apb_edges >= apb_release_edge + RESET_EDGES + APB_CHECK_CYCLES);
    @(negedge clk);
    $display("reset-x: %0d clk cycles and %0d apb_pclk cycles checked, %0d failures",
             core_checks, apb_checks, failures);
    foreach (first_failure[signal])
      $display("reset-x: first failure of %s: %s", signal, first_failure[signal]);
    if (failures == 0) begin
      $display("reset-x: PASS");
    end else begin
      $display("reset-x: FAIL");
      $error("reset-x: %0d failures", failures);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(5000.0 * CLK_PERIOD_NS + 500.0 * PCLK_PERIOD_NS);
    $display("reset-x: FAIL, the run did not finish in time");
    $fatal(1, "reset-x: time-out");
  end

endmodule
