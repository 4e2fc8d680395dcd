// Eight-lane derivative: test clock and result crossing

module dpd8_extra_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dpd_model_pkg::*;
  import dpd_tb_pkg::*;

  // Ports
  logic clk = 0;
  logic rst_n = 0;
  logic apb_pclk = 0;
  logic apb_presetn = 0;
  logic cap_valid = 0;
  logic cap_ready;
  logic [63:0] cap_data = 0;
  logic [3:0] cap_chain = 0;
  logic cap_last = 0;
  logic res_valid;
  logic [47:0] res_data;
  logic wgt_valid;
  logic wgt_ready = 1;
  logic [63:0] wgt_data;
  logic [3:0] wgt_chain;
  logic wgt_last;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [3:0] apb_pstrb = 0;
  logic [2:0] apb_pprot = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  almach_dpd8 dut (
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

  localparam logic [31:0] ID_EIGHT_LANES = 32'hA1D50008;

  // Run settings
  string test_name = "";
  int seed = 1;
  real period_ns = 0.833333;
  bench_random rng;
  bench_random data_rng;
  dpd_model model;

  // Failures
  int failures = 0;
  int registers_compared = 0;
  int residuals_compared = 0;
  int weights_compared = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void progress(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Clocks
  // In test mode apb_pclk is not used, so the bench may hold it high there.
  bit pclk_held_high = 0;

  task automatic cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // APB transfers
  // In test mode the APB domain runs on clk, so the transfers follow clk there.
  task automatic apb_falling_edge();
    if (test_mode === 1)
      @(negedge clk);
    else
      @(negedge apb_pclk);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits = 0;
    apb_falling_edge();
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'(rng.next());
    apb_pstrb = write ? 4'hF : 4'h0;
    apb_falling_edge();
    apb_penable = 1;
    while (apb_pready !== 1 && waits <= 64) begin
      apb_falling_edge();
      waits++;
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 0)
      fail($sformatf("APB transfer to %h: apb_pslverr %b, expected 0", address, apb_pslverr));
    apb_falling_edge();
    apb_psel = 0;
    apb_penable = 0;
    apb_paddr = 12'(rng.next());
    apb_pwdata = 32'(rng.next());
    if (waits > 64)
      fail($sformatf("APB transfer to %h: apb_pready did not rise in 64 cycles", address));
    else if (waits != 2)
      fail($sformatf("APB transfer to %h took %0d wait states, expected 2", address, waits));
    if (!write && $isunknown(read_data))
      fail($sformatf("APB read of %h returned unknown bits %h", address, read_data));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1, address, data, ignored);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    apb_transfer(0, address, 0, data);
    registers_compared++;
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string label);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h read %h, expected %h", label, address, data, expected));
  endtask

  // Capture source
  port_beat_t source_queue[$];
  int beats_accepted = 0;

  always @(negedge clk) begin
    cap_valid = source_queue.size() > 0;
    if (source_queue.size() > 0) begin
      cap_data = source_queue[0].data;
      cap_chain = source_queue[0].chain;
      cap_last = source_queue[0].last;
    end
  end

  always @(posedge clk) begin
    if (cap_valid === 1 && cap_ready === 1) begin
      void'(source_queue.pop_front());
      beats_accepted++;
    end
  end

  // Residual port
  logic [47:0] expected_residuals[$];

  always @(posedge clk) begin
    if (rst_n === 1 && res_valid === 1) begin
      if (expected_residuals.size() == 0)
        fail($sformatf("res_valid with no residual expected, res_data %h", res_data));
      else begin
        if (res_data !== expected_residuals[0])
          fail($sformatf("res_data %h, expected %h (residual %0d)", res_data, expected_residuals[0],
                         residuals_compared));
        void'(expected_residuals.pop_front());
        residuals_compared++;
      end
    end
  end

  // Weight port
  // The bench can hold one beat back, so that the result event follows that beat's acceptance at a known distance.
  typedef struct {
    logic [63:0] data;
    logic [3:0] chain;
    logic last;
  } weight_beat_t;

  weight_beat_t expected_weights[$];
  int weights_taken = 0;
  int held_beat = -1;
  int hold_left = 0;
  bit apb_in_reset_at_weight = 0;

  always @(negedge clk) begin
    if (weights_taken == held_beat && wgt_valid === 1 && hold_left > 0) begin
      wgt_ready = 0;
      hold_left--;
    end else
      wgt_ready = 1;
  end

  always @(posedge clk) begin
    if (rst_n === 1 && wgt_valid === 1 && wgt_ready === 1) begin
      if (expected_weights.size() == 0)
        fail($sformatf("weight beat with no refit expected, wgt_data %h", wgt_data));
      else begin
        if (wgt_data !== expected_weights[0].data || wgt_chain !== expected_weights[0].chain
            || wgt_last !== expected_weights[0].last)
          fail($sformatf("weight beat %h chain %0d last %0d, expected %h chain %0d last %0d", wgt_data, wgt_chain,
                         wgt_last, expected_weights[0].data, expected_weights[0].chain, expected_weights[0].last));
        void'(expected_weights.pop_front());
        weights_compared++;
      end
      weights_taken++;
      apb_in_reset_at_weight = apb_presetn === 0;
    end
  end

  // Model
  // Queue a capture with the outcome that the reference model gives under a snapshot, and return its RESULT word.
  function automatic logic [31:0] expect_capture(beat_list_t beats, snapshot_t snapshot);
    beat_t model_beats[$];
    weight_beat_t weight;
    foreach (beats[n])
      model_beats.push_back(beat_from_port(beats[n].data, beats[n].chain, beats[n].last));
    model.process_capture(model_beats, snapshot);
    foreach (model.res_data[n])
      expected_residuals.push_back(model.res_data[n]);
    if (!model.refit)
      return 32'd0;
    foreach (model.wgt_data[b]) begin
      weight.data = model.wgt_data[b];
      weight.chain = model.wgt_chain;
      weight.last = b == WORDS - 1;
      expected_weights.push_back(weight);
    end
    return {1'b1, 1'b0, model.result_chain, model.result_exponent, model.result_mantissa};
  endfunction

  function automatic beat_list_t amplifier_capture(int chain);
    logic [63:0] samples[$];
    amplifier_samples(data_rng, SAMPLES, 0.25, 1.0, samples);
    return frame(samples, chain, SAMPLES - 1);
  endfunction

  function automatic snapshot_t snapshot_with(int iterations);
    registers_t registers = register_reset_values();
    registers.iterations = 8'(iterations);
    return snapshot_of(registers);
  endfunction

  task automatic finish_run();
    if (expected_residuals.size() > 0)
      fail($sformatf("%0d residuals never came", expected_residuals.size()));
    if (expected_weights.size() > 0)
      fail($sformatf("%0d weight beats never came", expected_weights.size()));
    progress($sformatf("compared %0d residuals, %0d weight beats, %0d register reads", residuals_compared,
                       weights_compared, registers_compared));
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d checks failed", failures);
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  // Resets

  task automatic power_up();
    rst_n = 0;
    apb_presetn = 0;
    cycles(200);
    @(negedge clk);
    rst_n = 1;
    apb_presetn = 1;
    cycles(100);
  endtask

  // Test mode with the APB domain on clk
  // Enter test mode inside both resets and answer transfers on clk, with apb_pclk held high and then running.
  task automatic registers_in_test_mode(string label);
    check_register(ADDR_ID, ID_EIGHT_LANES, {"ID ", label});
    check_register(ADDR_CHAIN_EN, 32'h0000FFFF, {"CHAIN_EN reset value ", label});
    check_register(ADDR_ITERATIONS, 4, {"ITERATIONS reset value ", label});
    write_register(ADDR_ITERATIONS, 9);
    write_register(ADDR_FLOOR, 25'h0123456);
    write_register(ADDR_DAMPING, {6'd0, 10'd3, 16'hA000});
    check_register(ADDR_ITERATIONS, 9, {"ITERATIONS written ", label});
    check_register(ADDR_FLOOR, 25'h0123456, {"FEEDBACK_FLOOR written ", label});
    check_register(ADDR_DAMPING, {6'd0, 10'd3, 16'hA000}, {"DAMPING written ", label});
    check_register(ADDR_RESULT, 0, {"RESULT reset value ", label});
  endtask

  task automatic test_clock();
    power_up();
    check_register(ADDR_ID, ID_EIGHT_LANES, "ID in functional mode");

    progress("test mode inside both resets, apb_pclk held high");
    rst_n = 0;
    apb_presetn = 0;
    cycles(200);
    test_mode = 1;
    pclk_held_high = 1;
    cycles(200);
    @(negedge clk);
    rst_n = 1;
    apb_presetn = 1;
    cycles(20);
    registers_in_test_mode("with apb_pclk high");

    progress("test mode inside both resets, apb_pclk running");
    rst_n = 0;
    apb_presetn = 0;
    pclk_held_high = 0;
    cycles(200);
    @(negedge clk);
    rst_n = 1;
    apb_presetn = 1;
    cycles(20);
    registers_in_test_mode("with apb_pclk running");
  endtask

  // Result across an APB reset
  // Capture A ends, the bench resets the APB side while the status transfer carrying A's result may be pending, and
  // capture B is refitted inside that reset. RESULT must then read 0, A's word and B's word, in that order.
  localparam int ATTEMPTS = 8;
  localparam int HOLD_CYCLES = 600;

  int reached = 0;

  task automatic result_attempt(int attempt);
    int chain_a = 2 * attempt;
    int chain_b = 2 * attempt + 1;
    int base = beats_accepted;
    int weight_base = weights_taken;
    int waited = 0;
    int order = 0;
    bit b_started = 0;
    bit a_seen = 0;
    bit b_inside = 0;
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [31:0] data;
    beat_list_t beats_a;
    beat_list_t beats_b;

    // Set one iteration for A and start
    write_register(ADDR_ITERATIONS, 1);
    write_register(ADDR_CTRL, 1);
    beats_a = amplifier_capture(chain_a);
    beats_b = amplifier_capture(chain_b);
    word_a = expect_capture(beats_a, snapshot_with(1));
    word_b = expect_capture(beats_b, snapshot_with(4));
    if (word_a == 0 || word_b == 0)
      fail($sformatf("attempt %0d: the model refits no capture", attempt));
    held_beat = weight_base + WORDS - 1;
    hold_left = HOLD_CYCLES + rng.range(0, 71);
    foreach (beats_a[n])
      source_queue.push_back(beats_a[n]);
    foreach (beats_b[n])
      source_queue.push_back(beats_b[n]);

    // Return ITERATIONS to its reset value once A has its snapshot, so B takes 4 either side of the reset
    while (beats_accepted == base)
      @(posedge clk);
    write_register(ADDR_ITERATIONS, 4);

    // Reset the APB side just after B's snapshot request
    // The request rises 4 cycles after A's last weight beat, and a reset that starts later still lets its copy through.
    while (weights_taken < weight_base + WORDS)
      @(posedge clk);
    cycles(5);
    @(negedge apb_pclk);
    apb_presetn = 0;
    progress($sformatf("attempt %0d: APB reset after the last weight beat of chain %0d", attempt, chain_a));

    // Hold it until B has been refitted, or briefly if B could not take its snapshot
    while (waited < 40000) begin
      @(posedge clk);
      waited++;
      if (beats_accepted > base + SAMPLES)
        b_started = 1;
      if (!b_started && waited == 2000)
        break;
      if (weights_taken == weight_base + 2 * WORDS) begin
        b_inside = apb_in_reset_at_weight;
        cycles(1500);
        break;
      end
    end
    @(negedge apb_pclk);
    apb_presetn = 1;
    repeat (5)
      @(posedge apb_pclk);

    // Read RESULT back to back
    for (int read = 0; read < 10; read++) begin
      read_register(ADDR_RESULT, data);
      if (data === 0 && order == 0)
        continue;
      if (data === word_a && order <= 1) begin
        a_seen = 1;
        order = 1;
      end else if (data === word_b)
        order = 2;
      else
        fail($sformatf("attempt %0d: RESULT read %h after the APB reset, expected 0, %h (chain %0d) or %h (chain %0d) in that order",
                       attempt, data, word_a, chain_a, word_b, chain_b));
    end

    // Let B end if it started after the reset
    while (weights_taken < weight_base + 2 * WORDS)
      @(posedge clk);
    cycles(1500);
    check_register(ADDR_RESULT, word_b, $sformatf("attempt %0d: RESULT after B", attempt));
    if (a_seen && b_inside)
      reached++;
    progress($sformatf("attempt %0d: A's result %s after the reset, B refitted %s it", attempt,
                       a_seen ? "crossed" : "did not cross", b_inside ? "inside" : "after"));
  endtask

  task automatic test_result_reset();
    power_up();
    check_register(ADDR_ID, ID_EIGHT_LANES, "ID");
    for (int attempt = 0; attempt < ATTEMPTS; attempt++)
      result_attempt(attempt);
    if (reached == 0)
      fail("no attempt held A's result in the status transfer across an APB reset while B was refitted");
    progress($sformatf("A's result crossed an APB reset that held B's refit in %0d of %0d attempts", reached,
                       ATTEMPTS));
  endtask

  // Run selection
  bit started = 0;

  initial begin : main
    int clk_period_ps;
    int pclk_offset_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = new(longint'(seed));
    data_rng = new(longint'(seed) + 1000);
    model = new;
    clk_period_ps = int'(period_ns * 1000.0 + 0.5);
    pclk_offset_ps = rng.range(0, 9999);
    $display("dpd8_extra_tb: test %s, seed %0d, clk %0d ps, apb_pclk 10000 ps offset %0d ps", test_name, seed,
             clk_period_ps, pclk_offset_ps);

    // Start both clocks
    fork
      forever begin
        #(real'(clk_period_ps - clk_period_ps / 2) / 1000.0);
        clk = 1;
        #(real'(clk_period_ps / 2) / 1000.0);
        clk = 0;
      end
      begin
        #(real'(pclk_offset_ps) / 1000.0);
        forever begin
          apb_pclk = 1;
          #5.0;
          apb_pclk = pclk_held_high;
          #5.0;
        end
      end
    join_none

    // Stop a run that hangs
    fork
      begin
        #1000000;
        fail("watchdog: the run did not end within 1 ms");
        finish_run();
      end
    join_none

    if (!(test_name inside {"test_clock", "result_reset"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    started = 1;
  end

  initial begin : run_test_clock
    wait (started);
    if (test_name == "test_clock") begin
      test_clock();
      finish_run();
    end
  end

  initial begin : run_result_reset
    wait (started);
    if (test_name == "result_reset") begin
      test_result_reset();
      finish_run();
    end
  end

endmodule
