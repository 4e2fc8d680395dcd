// Almach-DPD top-level testbench

module almach_dpd_tb #(
  // Lane count that ID must report; the design keeps its own parameter, set in its top
  parameter int LANES = 4
);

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
  logic wgt_ready = 0;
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

  // Run settings
  string test_name = "workload";
  string inject = "";
  int seed = 1;
  real period_ns = 0.869565;
  bench_random rng;
  bench_random data_rng;
  dpd_model model;
  bit bench_ready = 0;
  bit apb_clock_running = 1;

  // Design figures read from ID
  int lanes = LANES;
  int beat_interval = 4;
  int residual_latency = 19;

  // Clocks
  longint clk_edges = 0;
  longint pclk_edges = 0;
  realtime clk_rise_time = 0;
  realtime pclk_rise_time = 0;

  // Failures and counts of what was compared
  int failures = 0;
  int residuals_compared = 0;
  int weights_compared = 0;
  int registers_compared = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 60)
      $display("BENCH FAIL at %0.3f ns (clk cycle %0d): %s", $realtime, clk_edges, message);
    if (failures == 200) begin
      $display("BENCH FAIL: stopped after %0d failed checks", failures);
      $error("too many failed checks");
      $finish;
    end
  endfunction

  function automatic void mismatch(string port, longint cycle, string detail, logic [63:0] expected,
                                   logic [63:0] got);
    fail($sformatf("%s at clk cycle %0d%s: expected %h, got %h", port, cycle, detail, expected, got));
  endfunction

  function automatic void progress(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Core-side state

  // Source of capture beats
  port_beat_t source_queue[$];
  bit source_presenting = 0;
  longint source_present_edge = 0;
  realtime source_present_time = 0;
  int source_gap_percent = 0;
  longint source_release_edge = 0;

  // Weight port ready patterns
  typedef enum int {READY_HIGH, READY_ALTERNATE, READY_PATTERN, READY_RANDOM, READY_LOW} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  logic [3:0] ready_pattern = 4'b1011;
  int ready_step = 0;

  // Last weight beat held back, in cycles
  int last_weight_hold = 0;

  // Core reset
  int core_reset_request = 0;
  bit core_reset_active = 1;
  int core_reset_left = 0;
  longint core_reset_fall = 0;
  longint core_reset_rise = -1;
  bit core_out_of_reset = 0;

  // Values seen at the previous falling edge, held through the next rising edge
  logic seen_cap_valid = 0;
  logic seen_cap_ready = 0;
  logic seen_wgt_valid = 0;
  logic seen_wgt_ready = 0;
  logic [63:0] seen_wgt_data = 0;
  logic [3:0] seen_wgt_chain = 0;
  logic seen_wgt_last = 0;

  // Accepted beats, by global beat number
  longint beat_count = 0;
  longint accept_edge[$];
  logic [47:0] residual_expected[$];
  bit residual_predicted[$];
  logic [47:0] residual_got[$];
  bit residual_arrived[$];
  int beat_capture[$];
  int beat_number[$];
  longint residual_wait[$];
  int residual_latency_max = 0;

  // Capture in hand
  port_beat_t current_beats[$];
  longint current_index[$];
  snapshot_t current_candidates[$];
  realtime candidate_time[$];
  longint last_accept_edge = -1;
  int capture_count = 0;
  int capture_interval_max = 0;
  int capture_chain[$];
  longint capture_start_edge[$];

  // Captures whose snapshot is not yet known from the residuals
  dpd_model undecided_models[$];
  snapshot_t undecided_snapshots[$];
  realtime undecided_times[$];
  longint undecided_close_edge = 0;

  // Weight beats still to come
  typedef struct {
    logic [63:0] data;
    logic [3:0] chain;
    logic last;
  } weight_beat_t;
  weight_beat_t weight_expected[$];
  int weight_stall = 0;
  bit weight_valid_flagged = 0;

  // Refits
  typedef struct {
    int capture;
    int chain;
    int iterations;
    int iterations_run;
    longint close_edge;
    longint first_valid_edge;
    longint done_edge;
    int taken;
    bit stall_raised;
    logic [31:0] result;
  } refit_t;
  refit_t refits[$];
  int refit_open = -1;

  // Expected register contents that the core updates
  logic [4:0] expected_errors = 0;
  logic [31:0] expected_result = 0;
  logic [31:0] alternative_result = 0;
  logic [31:0] previous_result = 0;
  bit result_has_alternative = 0;
  int status_chain = 0;
  bit status_chain_known = 0;
  int status_iteration = 0;
  bit status_iteration_known = 0;

  // Outcome of the last closed capture, for the tests
  bit last_refit = 0;
  bit last_low_feedback = 0;
  framing_t last_framing = FRAMING_GOOD;
  int last_iterations_run = 0;

  // Phase the bench knows the core to be in, for STATUS checks while busy
  typedef enum int {KNOWN_NONE, KNOWN_CAPTURE, KNOWN_SOLVE, KNOWN_OUTPUT} known_phase_t;
  known_phase_t known_phase = KNOWN_NONE;
  longint known_since = 0;
  int known_chain = 0;
  int known_iterations = 0;

  // APB-side state

  registers_t registers;
  registers_t register_log_state[$];
  realtime register_log_time[$];
  bit register_log_sets_clear_warm[$];
  bit clear_warm_either = 0;
  realtime capture_accept_time = 0;
  bit apb_lock = 0;
  int apb_reset_request = 0;
  bit apb_reset_active = 1;
  int apb_reset_left = 0;
  longint apb_reset_fall = 0;
  longint apb_reset_rise = -1;
  bit apb_out_of_reset = 0;
  bit apb_probe_during_reset = 0;

  // Helpers

  // Core ports are low from the third edge after the pin falls until the fourth after it rises
  function automatic bit core_in_reset_window(longint e);
    if (e < core_reset_fall + 3)
      return 0;
    return core_reset_rise < 0 || e <= core_reset_rise + 3;
  endfunction

  // apb_pready is low from the third edge after the pin falls until the fourth after it rises
  function automatic bit apb_in_reset_window(longint e);
    if (e < apb_reset_fall + 3)
      return 0;
    return apb_reset_rise < 0 || e <= apb_reset_rise + 3;
  endfunction

  function automatic logic [31:0] result_word(logic [3:0] chain, logic [15:0] mantissa, logic [9:0] exponent);
    return {1'b1, 1'b0, chain, exponent, mantissa};
  endfunction

  function automatic void log_registers(bit sets_clear_warm = 0);
    register_log_state.push_back(registers);
    register_log_time.push_back($realtime);
    register_log_sets_clear_warm.push_back(sets_clear_warm);
  endfunction

  function automatic void set_known(known_phase_t phase, int chain, int iterations);
    known_phase = phase;
    known_since = clk_edges;
    known_chain = chain;
    known_iterations = iterations;
  endfunction

  // Snapshots that the window between a first beat's arrival and its acceptance allows
  function automatic void snapshot_candidates(realtime arrival, realtime accepted);
    registers_t state;
    realtime state_time;
    realtime window_start = arrival;
    current_candidates.delete();
    candidate_time.delete();

    // Find when RUN last rose before the acceptance
    foreach (register_log_state[i]) begin
      if (register_log_time[i] > accepted)
        break;
      if (register_log_state[i].run && (i == 0 || !register_log_state[i - 1].run)
          && register_log_time[i] > window_start)
        window_start = register_log_time[i];
    end

    // Take the state at the window start
    state = register_reset_values();
    state_time = 0;
    foreach (register_log_state[i]) begin
      if (register_log_time[i] > window_start)
        break;
      state = register_log_state[i];
      state_time = register_log_time[i];
    end
    current_candidates.push_back(snapshot_of(state));
    candidate_time.push_back(state_time);

    // Add each later state that the copy could have taken
    foreach (register_log_state[i]) begin
      if (register_log_time[i] <= window_start || register_log_time[i] > accepted)
        continue;
      if (!same_snapshot(snapshot_of(register_log_state[i]), current_candidates[$])) begin
        current_candidates.push_back(snapshot_of(register_log_state[i]));
        candidate_time.push_back(register_log_time[i]);
      end
    end
  endfunction

  // Clear the software copy of CLEAR_WARM once a snapshot carried it
  function automatic void snapshot_taken(snapshot_t snapshot, realtime taken_at);
    bit set_later = 0;
    bit set_maybe = 0;
    if (!snapshot.clear_warm)
      return;

    // A write of 1 that may have ended after the copy leaves either value
    foreach (register_log_state[i]) begin
      if (!register_log_sets_clear_warm[i] || register_log_time[i] <= taken_at)
        continue;
      if (register_log_time[i] > capture_accept_time)
        set_later = 1;
      else
        set_maybe = 1;
    end
    if (set_later)
      return;
    if (set_maybe) begin
      clear_warm_either = 1;
      return;
    end
    if (registers.clear_warm) begin
      registers.clear_warm = 0;
      log_registers();
    end
  endfunction

  // Scoreboard

  function automatic void compare_residual(longint index);
    if (!residual_predicted[index] || !residual_arrived[index])
      return;
    residuals_compared++;
    if (residual_got[index] !== residual_expected[index])
      mismatch("res_data", accept_edge[index] + residual_latency,
               $sformatf(" (capture %0d, beat %0d)", beat_capture[index], beat_number[index]),
               64'(residual_expected[index]), 64'(residual_got[index]));
  endfunction

  function automatic void residual_seen(logic [47:0] data, longint e);
    longint index;
    int latency;
    if (residual_wait.size() == 0) begin
      fail($sformatf("res_valid at clk cycle %0d with no accepted beat waiting for its residual", e));
      return;
    end
    index = residual_wait.pop_front();
    latency = int'(e - accept_edge[index]);
    if (latency > residual_latency_max)
      residual_latency_max = latency;
    if (latency != residual_latency)
      fail($sformatf("res_valid of capture %0d beat %0d at clk cycle %0d: latency %0d, expected %0d",
                     beat_capture[index], beat_number[index], e, latency, residual_latency));
    residual_got[index] = data;
    residual_arrived[index] = 1;
    compare_residual(index);
  endfunction

  function automatic bit residuals_agree(dpd_model candidate);
    foreach (current_index[i])
      if (residual_arrived[current_index[i]] && residual_got[current_index[i]] !== candidate.res_data[i])
        return 0;
    return 1;
  endfunction

  function automatic bit same_outcome(dpd_model a, dpd_model b);
    if (a.refit != b.refit || a.error_low_feedback != b.error_low_feedback)
      return 0;
    if (a.refit && (a.wgt_data != b.wgt_data || a.iterations_run != b.iterations_run
                    || a.result_mantissa != b.result_mantissa || a.result_exponent != b.result_exponent))
      return 0;
    return 1;
  endfunction

  // Take the expectations of a decided capture
  function automatic void apply_outcome(dpd_model outcome, snapshot_t snapshot, realtime taken_at, longint e);
    refit_t refit;
    weight_beat_t beat;
    model = outcome;
    snapshot_taken(snapshot, taken_at);
    expected_errors |= {1'b0, outcome.error_low_feedback, outcome.error_chain, outcome.error_long,
                        outcome.error_short};
    last_refit = outcome.refit;
    last_low_feedback = outcome.error_low_feedback;
    last_framing = outcome.framing;
    last_iterations_run = outcome.iterations_run;
    if (!outcome.refit) begin
      if (known_phase == KNOWN_CAPTURE)
        set_known(KNOWN_NONE, 0, 0);
      return;
    end

    refit.capture = capture_count;
    refit.chain = outcome.chain;
    refit.iterations = snapshot.iterations == 0 ? 1 : int'(snapshot.iterations);
    refit.iterations_run = outcome.iterations_run;
    refit.close_edge = e;
    refit.first_valid_edge = -1;
    refit.done_edge = -1;
    refit.taken = 0;
    refit.stall_raised = 0;
    refit.result = result_word(outcome.result_chain, outcome.result_mantissa, outcome.result_exponent);
    refits.push_back(refit);
    refit_open = refits.size() - 1;
    for (int b = 0; b < WORDS; b++) begin
      beat.data = outcome.wgt_data[b];
      beat.chain = outcome.wgt_chain;
      beat.last = b == WORDS - 1;
      weight_expected.push_back(beat);
    end
    if (inject == "weight" && refits.size() == 1)
      weight_expected[3].data[0] ^= 1'b1;
    set_known(KNOWN_SOLVE, outcome.chain, refit.iterations);
  endfunction

  // Pick among undecided snapshots, by the first weight beat or by its absence
  function automatic void decide(bit weights_came, logic [63:0] first_word, longint e);
    int pick = -1;
    foreach (undecided_models[i]) begin
      if (pick >= 0)
        break;
      if (weights_came && undecided_models[i].refit && undecided_models[i].wgt_data[0] == first_word)
        pick = i;
      if (!weights_came && !undecided_models[i].refit)
        pick = i;
    end
    if (pick < 0) begin
      fail($sformatf("%s of capture %0d fits no snapshot that the register writes allow",
                     weights_came ? "the first weight beat" : "the lack of weight beats", capture_count));
      pick = 0;
    end
    progress($sformatf("capture %0d took snapshot %0d of %0d", capture_count, pick, undecided_models.size()));
    apply_outcome(undecided_models[pick], undecided_snapshots[pick], undecided_times[pick], undecided_close_edge);
    undecided_models.delete();
    undecided_snapshots.delete();
    undecided_times.delete();
  endfunction

  function automatic bit undecided_may_refit();
    foreach (undecided_models[i])
      if (undecided_models[i].refit)
        return 1;
    return 0;
  endfunction

  // End a capture at its cap_last, or abandon it at a core reset
  function automatic void close_capture(longint e, bit abandoned);
    beat_t beats[$];
    dpd_model trial;
    dpd_model fits[$];
    snapshot_t fit_snapshots[$];
    realtime fit_times[$];
    foreach (current_beats[i])
      beats.push_back(beat_from_port(current_beats[i].data, current_beats[i].chain,
                                     current_beats[i].last || (abandoned && i == current_beats.size() - 1)));

    // Run every allowed snapshot and keep those that the residuals so far agree with
    foreach (current_candidates[c]) begin
      if (current_candidates.size() == 1)
        trial = model;
      else
        trial = new model;
      trial.process_capture(beats, current_candidates[c]);
      if (current_candidates.size() == 1 || residuals_agree(trial)) begin
        fits.push_back(trial);
        fit_snapshots.push_back(current_candidates[c]);
        fit_times.push_back(candidate_time[c]);
      end
    end
    if (fits.size() == 0) begin
      fail($sformatf("residuals of capture %0d fit no snapshot that the register writes allow", capture_count));
      trial = new model;
      trial.process_capture(beats, current_candidates[0]);
      fits.push_back(trial);
      fit_snapshots.push_back(current_candidates[0]);
      fit_times.push_back(candidate_time[0]);
    end

    // Predict the residuals
    if (inject == "residual" && capture_count == 1)
      fits[0].res_data[5][0] ^= 1'b1;
    foreach (current_index[i]) begin
      residual_expected[current_index[i]] = fits[0].res_data[i];
      residual_predicted[current_index[i]] = 1;
      compare_residual(current_index[i]);
    end
    current_beats.delete();
    current_index.delete();

    if (abandoned) begin
      model = fits[0];
      snapshot_taken(fit_snapshots[0], fit_times[0]);
      return;
    end

    // Decide now when every fitting snapshot gives the same outcome
    for (int i = 1; i < fits.size(); i++) begin
      if (!same_outcome(fits[0], fits[i])) begin
        undecided_models = fits;
        undecided_snapshots = fit_snapshots;
        undecided_times = fit_times;
        undecided_close_edge = e;
        progress($sformatf("capture %0d could have taken %0d snapshots, decided by its outcome",
                           capture_count, fits.size()));
        set_known(KNOWN_NONE, 0, 0);
        return;
      end
    end
    if (fits.size() > 1)
      progress($sformatf("capture %0d: %0d snapshots fit and give the same outcome", capture_count, fits.size()));
    apply_outcome(fits[0], fit_snapshots[0], fit_times[0], e);
  endfunction

  function automatic void beat_accepted(port_beat_t beat, longint e);
    longint index;
    int interval;

    // Check the pacing
    if (last_accept_edge >= 0) begin
      interval = int'(e - last_accept_edge);
      if (interval < beat_interval)
        fail($sformatf("cap_ready accepted beats %0d cycles apart at clk cycle %0d, expected at least %0d",
                       interval, e, beat_interval));
      if (current_beats.size() > 0 && source_present_edge == last_accept_edge) begin
        if (interval != beat_interval)
          fail($sformatf("cap_ready accepted beat %0d of capture %0d %0d cycles after the previous one at clk cycle %0d, expected %0d",
                         current_beats.size(), capture_count, interval, e, beat_interval));
        if (interval > capture_interval_max)
          capture_interval_max = interval;
      end
    end
    last_accept_edge = e;

    // Start a capture
    if (current_beats.size() == 0) begin
      if (undecided_models.size() > 0)
        decide(0, 0, e);
      if (weight_expected.size() > 0)
        fail($sformatf("capture beat 0 accepted at clk cycle %0d before the previous refit's 16 weight beats were taken",
                       e));
      capture_count++;
      capture_chain.push_back(int'(beat.chain));
      capture_start_edge.push_back(e);
      capture_accept_time = clk_rise_time;
      snapshot_candidates(source_present_time, clk_rise_time);
      status_chain = int'(beat.chain);
      status_chain_known = 1;
      set_known(KNOWN_CAPTURE, int'(beat.chain), 0);
    end

    index = beat_count++;
    accept_edge.push_back(e);
    residual_expected.push_back(0);
    residual_predicted.push_back(0);
    residual_got.push_back(0);
    residual_arrived.push_back(0);
    beat_capture.push_back(capture_count);
    beat_number.push_back(current_beats.size());
    residual_wait.push_back(index);
    current_beats.push_back(beat);
    current_index.push_back(index);
    if (beat.last)
      close_capture(e, 0);
  endfunction

  function automatic void weight_taken(logic [63:0] data, logic [3:0] chain, logic last, longint e);
    weight_beat_t beat;
    if (weight_expected.size() == 0 && undecided_may_refit())
      decide(1, data, e);
    if (weight_expected.size() == 0) begin
      fail($sformatf("wgt_ready took a weight beat at clk cycle %0d with no refit expected: wgt_data %h wgt_chain %0d",
                     e, data, chain));
      return;
    end
    beat = weight_expected.pop_front();
    refits[refit_open].taken++;
    weights_compared++;
    if (data !== beat.data)
      mismatch("wgt_data", e, $sformatf(" (chain %0d, beat %0d)", beat.chain, refits[refit_open].taken - 1),
               beat.data, data);
    if (chain !== beat.chain)
      mismatch("wgt_chain", e, "", 64'(beat.chain), 64'(chain));
    if (last !== beat.last)
      mismatch("wgt_last", e, $sformatf(" (beat %0d)", refits[refit_open].taken - 1), 64'(beat.last), 64'(last));
    if (refits[refit_open].taken == WORDS) begin
      refits[refit_open].done_edge = e;
      previous_result = expected_result;
      expected_result = refits[refit_open].result;
      result_has_alternative = 0;
      status_iteration = refits[refit_open].iterations_run;
      status_iteration_known = 1;
      set_known(KNOWN_NONE, 0, 0);
    end
  endfunction

  // Abandon everything in hand when the core reset takes effect
  function automatic void core_reset_takes_effect(longint e);
    if (current_beats.size() > 0) begin
      progress($sformatf("core reset abandons capture %0d after %0d beats", capture_count, current_beats.size()));
      close_capture(e, 1);
    end
    if (undecided_models.size() > 0) begin
      model = undecided_models[0];
      undecided_models.delete();
      undecided_snapshots.delete();
      undecided_times.delete();
    end
    // Residuals due before the reset reached the logic must have come
    foreach (residual_wait[i])
      if (accept_edge[residual_wait[i]] + residual_latency < e)
        fail($sformatf("res_valid of capture %0d beat %0d did not come at clk cycle %0d, before the core reset took effect",
                       beat_capture[residual_wait[i]], beat_number[residual_wait[i]],
                       accept_edge[residual_wait[i]] + residual_latency));
    residual_wait.delete();
    if (weight_expected.size() > 0) begin
      progress($sformatf("core reset abandons a refit with %0d weight beats still to come", weight_expected.size()));
      weight_expected.delete();
    end
    // The result pass may still run after the last weight beat
    if (refit_open >= 0 && refits[refit_open].taken == WORDS && e - refits[refit_open].done_edge < 5000) begin
      alternative_result = previous_result;
      result_has_alternative = 1;
    end
    weight_stall = 0;
    model.core_reset();
    status_chain_known = 0;
    status_iteration_known = 0;
    last_accept_edge = -1;
    set_known(KNOWN_NONE, 0, 0);
  endfunction

  // Core clock domain: drive at the falling edge, check what the rising edge saw

  always @(negedge clk) begin
    if (bench_ready)
      core_step();
  end

  function automatic void core_step();
    longint e = clk_edges;
    port_beat_t beat;
    bit out_of_reset;

    // Take the beat that the last rising edge accepted, judging nothing before the first reset has acted
    if (core_out_of_reset && seen_cap_valid === 1 && seen_cap_ready === 1) begin
      beat = source_queue.pop_front();
      source_presenting = 0;
      beat_accepted(beat, e);
    end

    // Take the weight beat that the last rising edge accepted
    if (core_out_of_reset && seen_wgt_valid === 1 && seen_wgt_ready === 1)
      weight_taken(seen_wgt_data, seen_wgt_chain, seen_wgt_last, e);

    out_of_reset = core_out_of_reset && !core_in_reset_window(e);

    // Hold a waiting weight beat
    if (out_of_reset && seen_wgt_valid === 1 && seen_wgt_ready === 0 && !core_in_reset_window(e)) begin
      if (wgt_valid !== 1)
        fail($sformatf("wgt_valid fell at clk cycle %0d while wgt_ready was low", e));
      else if (wgt_data !== seen_wgt_data || wgt_chain !== seen_wgt_chain || wgt_last !== seen_wgt_last)
        fail($sformatf("weight beat changed at clk cycle %0d while waiting: %h chain %0d last %0d became %h chain %0d last %0d",
                       e, seen_wgt_data, seen_wgt_chain, seen_wgt_last, wgt_data, wgt_chain, wgt_last));
    end

    // Count a weight stall
    if (core_out_of_reset && seen_wgt_valid === 1 && seen_wgt_ready === 0)
      weight_stall++;
    else
      weight_stall = 0;
    if (weight_stall == 1024 && refit_open >= 0 && !refits[refit_open].stall_raised) begin
      refits[refit_open].stall_raised = 1;
      expected_errors |= ERROR_WEIGHT_STALL;
    end

    // Mark the start of the output phase
    if (out_of_reset && wgt_valid === 1 && refit_open >= 0 && refits[refit_open].first_valid_edge < 0
        && weight_expected.size() == WORDS) begin
      refits[refit_open].first_valid_edge = e;
      set_known(KNOWN_OUTPUT, refits[refit_open].chain, refits[refit_open].iterations_run);
    end

    // Weight beat with no refit
    if (out_of_reset && wgt_valid === 1 && weight_expected.size() == 0 && !undecided_may_refit()) begin
      if (!weight_valid_flagged)
        fail($sformatf("wgt_valid high at clk cycle %0d with no refit expected", e));
      weight_valid_flagged = 1;
    end
    else
      weight_valid_flagged = 0;

    // Residual
    if (out_of_reset && res_valid === 1)
      residual_seen(res_data, e);

    // No beat accepted outside a capture or in IDLE
    if (out_of_reset && cap_ready === 1 && !source_presenting && current_beats.size() == 0)
      fail($sformatf("cap_ready high at clk cycle %0d with no capture in hand and no beat waiting", e));

    // Outputs low and known
    if (core_out_of_reset && core_in_reset_window(e)) begin
      if (cap_ready !== 0 || res_valid !== 0 || wgt_valid !== 0)
        fail($sformatf("core in reset at clk cycle %0d, but cap_ready %b res_valid %b wgt_valid %b",
                       e, cap_ready, res_valid, wgt_valid));
    end
    else if (core_out_of_reset && e > core_reset_fall + 4) begin
      if ($isunknown({cap_ready, res_valid, wgt_valid}))
        fail($sformatf("unknown control output at clk cycle %0d: cap_ready %b res_valid %b wgt_valid %b",
                       e, cap_ready, res_valid, wgt_valid));
      if (res_valid === 1 && $isunknown(res_data))
        fail($sformatf("unknown res_data at clk cycle %0d", e));
      if (wgt_valid === 1 && $isunknown({wgt_data, wgt_chain, wgt_last}))
        fail($sformatf("unknown weight beat at clk cycle %0d", e));
    end

    // Abandon the work in hand when the reset reaches the ports
    if (core_out_of_reset && e == core_reset_fall + 3)
      core_reset_takes_effect(e);
    if (!core_out_of_reset && core_reset_rise >= 0 && e == core_reset_rise + 4)
      core_out_of_reset = 1;

    // Drive the core reset
    if (core_reset_active) begin
      core_reset_left--;
      if (core_reset_left <= 0) begin
        rst_n = 1;
        core_reset_active = 0;
        core_reset_rise = e;
      end
    end
    else if (core_reset_request > 0) begin
      rst_n = 0;
      core_reset_active = 1;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_reset_fall = e;
      core_reset_rise = -1;
    end

    // Present the next beat
    if (!source_presenting && source_queue.size() > 0 && e >= source_release_edge
        && !rng.chance(source_gap_percent)) begin
      source_presenting = 1;
      source_present_edge = e;
      source_present_time = $realtime;
    end
    if (source_presenting) begin
      cap_valid = 1;
      cap_data = source_queue[0].data;
      cap_chain = source_queue[0].chain;
      cap_last = source_queue[0].last;
    end
    else begin
      cap_valid = 0;
      cap_data = 64'(rng.next());
      cap_chain = 4'(rng.next());
      cap_last = 1'(rng.next());
    end

    // Drive wgt_ready
    case (ready_mode)
      READY_HIGH: wgt_ready = 1;
      READY_ALTERNATE: wgt_ready = ~wgt_ready;
      READY_PATTERN: begin
        wgt_ready = ready_pattern[ready_step % 4];
        ready_step++;
      end
      READY_RANDOM: wgt_ready = rng.chance(ready_percent);
      READY_LOW: wgt_ready = 0;
    endcase

    // Hold back the last weight beat
    if (last_weight_hold > 0 && weight_expected.size() == 1 && wgt_valid === 1) begin
      wgt_ready = 0;
      last_weight_hold--;
    end

    // Sample what the next rising edge sees
    seen_cap_valid = cap_valid;
    seen_cap_ready = cap_ready;
    seen_wgt_valid = wgt_valid;
    seen_wgt_ready = wgt_ready;
    seen_wgt_data = wgt_data;
    seen_wgt_chain = wgt_chain;
    seen_wgt_last = wgt_last;
  endfunction

  // APB clock domain

  always @(negedge apb_pclk) begin
    if (bench_ready)
      apb_step();
  end

  function automatic void apb_step();
    longint e = pclk_edges;

    // pready low in reset
    if (apb_out_of_reset && apb_in_reset_window(e) && apb_pready !== 0)
      fail($sformatf("APB in reset at apb_pclk cycle %0d, but apb_pready %b", e, apb_pready));
    if (apb_out_of_reset && !apb_in_reset_window(e) && $isunknown(apb_pready))
      fail($sformatf("unknown apb_pready at apb_pclk cycle %0d", e));

    // Registers return to their reset values
    if (apb_out_of_reset && e == apb_reset_fall + 4) begin
      registers = register_reset_values();
      log_registers();
      expected_errors = 0;

      // A refit whose output phase may still end after the reset sends its RESULT
      result_has_alternative = 0;
      if (refit_open >= 0 && refits[refit_open].taken == WORDS && clk_edges - refits[refit_open].done_edge < 5000) begin
        alternative_result = expected_result;
        result_has_alternative = 1;
      end
      expected_result = 0;
      foreach (refits[i])
        refits[i].stall_raised = 1;
    end
    if (!apb_out_of_reset && apb_reset_rise >= 0 && e == apb_reset_rise + 4)
      apb_out_of_reset = 1;

    // Drive the APB reset
    if (apb_reset_active) begin
      apb_reset_left--;
      if (apb_reset_left <= 0) begin
        apb_presetn = 1;
        apb_reset_active = 0;
        apb_reset_rise = e;
      end
    end
    else if (apb_reset_request > 0) begin
      apb_presetn = 0;
      apb_reset_active = 1;
      apb_reset_left = apb_reset_request;
      apb_reset_request = 0;
      apb_reset_fall = e;
      apb_reset_rise = -1;
    end
  endfunction

  // Falling edge of the APB domain's clock
  // In test mode the APB domain runs on clk, so the transfers follow clk there.
  task automatic apb_falling_edge();
    if (test_mode === 1)
      @(negedge clk);
    else
      @(negedge apb_pclk);
  endtask

  // One APB4 transfer, accepting any number of wait states
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int waits = 0;
    while (apb_lock)
      apb_falling_edge();
    apb_lock = 1;

    // Setup phase
    apb_falling_edge();
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'(rng.next());
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(rng.next());

    // Access phase
    apb_falling_edge();
    apb_penable = 1;
    while (apb_pready !== 1) begin
      if (waits > 200) begin
        fail($sformatf("APB transfer to %h: apb_pready did not rise in 200 cycles", address));
        break;
      end
      apb_falling_edge();
      waits++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_falling_edge();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 1'(rng.next());
    apb_paddr = 12'(rng.next());
    apb_pwdata = 32'(rng.next());
    apb_pstrb = 4'(rng.next());

    // Check the completer's answer
    if (waits != 2)
      fail($sformatf("APB transfer to %h took %0d wait states, expected 2", address, waits));
    if (error !== !is_register(address))
      fail($sformatf("APB transfer to %h: apb_pslverr %b, expected %b", address, error, !is_register(address)));
    if ($isunknown(read_data) && !write)
      fail($sformatf("APB read of %h returned unknown bits %h", address, read_data));
    if (write && is_register(address)) begin
      registers = apply_write(registers, address, data, strobe);
      log_registers({address[11:2], 2'b00} == ADDR_CTRL && strobe[0] && data[1]);
      if ({address[11:2], 2'b00} == ADDR_ERRORS && strobe[0])
        expected_errors &= ~data[4:0];
    end
    apb_lock = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [31:0] ignored;
    logic error;
    apb_transfer(1, address, data, strobe, ignored, error);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(0, address, 0, 0, data, error);
    registers_compared++;
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string label);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h read %h, expected %h", label, address, data, expected));
  endtask

  // Waits

  task automatic cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_beats_taken(int timeout);
    int waited = 0;
    while (source_queue.size() > 0) begin
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d capture beats still waiting after %0d cycles", source_queue.size(), timeout));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_captures(int count, int timeout);
    int waited = 0;
    while (capture_count < count) begin
      waited++;
      if (waited > timeout) begin
        fail($sformatf("capture %0d did not start within %0d cycles", count, timeout));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_beats_of_capture(int beats, int timeout);
    int waited = 0;
    while (current_beats.size() < beats) begin
      waited++;
      if (waited > timeout) begin
        fail($sformatf("capture %0d has %0d beats, not %0d, after %0d cycles", capture_count,
                       current_beats.size(), beats, timeout));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_weight_beats(int beats_left, int timeout);
    int waited = 0;
    while (weight_expected.size() > beats_left) begin
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d weight beats still to come after %0d cycles", weight_expected.size(), timeout));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_first_weight(int timeout);
    int waited = 0;
    while (wgt_valid !== 1) begin
      waited++;
      if (waited > timeout) begin
        fail($sformatf("wgt_valid did not rise within %0d cycles", timeout));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Longest time a capture can take from its first beat
  function automatic int capture_bound();
    return 600 * 32 / lanes + 1000;
  endfunction

  // Longest time a capture and its refit can take
  function automatic int refit_bound(int iterations);
    return 2048 * 8 / lanes + 400 + iterations * (32768 / lanes + 200) + 2000;
  endfunction

  // Wait until nothing is left in hand
  task automatic wait_quiet(int timeout);
    int waited = 0;
    logic [31:0] status;
    while (source_queue.size() > 0 || current_beats.size() > 0 || weight_expected.size() > 0
           || residual_wait.size() > 0) begin
      waited++;
      if (waited > timeout) begin
        fail($sformatf("not quiet after %0d cycles: %0d beats to send, %0d in the capture, %0d weight beats, %0d residuals",
                       timeout, source_queue.size(), current_beats.size(), weight_expected.size(),
                       residual_wait.size()));
        return;
      end
      @(posedge clk);
    end

    // Give a possible refit its time, or see the core idle well after the capture ended
    waited = 0;
    while (undecided_may_refit() && waited < refit_bound(8)) begin
      cycles(200);
      waited += 200;
      if (clk_edges - undecided_close_edge > 250 && undecided_may_refit()) begin
        read_register(ADDR_STATUS, status);
        if (status[0] === 0 && undecided_may_refit())
          break;
      end
    end
    while (weight_expected.size() > 0) begin
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d weight beats still to come after %0d cycles", weight_expected.size(), timeout));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Poll STATUS until BUSY falls
  task automatic wait_status_idle(int reads, string label);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      read_register(ADDR_STATUS, status);
      if (status[0] === 0)
        return;
    end
    fail($sformatf("%s: STATUS still busy (%h) after %0d reads", label, status, reads));
  endtask

  // Compare every register that the core updates with what the bench expects
  task automatic checkpoint(string label, int timeout = 200000);
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] result;
    logic [31:0] control;
    logic [31:0] expected;
    wait_quiet(timeout);
    wait_status_idle(400, label);
    if (undecided_models.size() > 0)
      decide(0, 0, clk_edges);
    #150;
    read_register(ADDR_STATUS, status);
    if (status[0] !== 0 || status[3:1] !== 3'(PHASE_IDLE) || status[31:16] !== 0)
      fail($sformatf("%s: STATUS %h, expected BUSY 0 and PHASE IDLE", label, status));
    if (status_chain_known && status[7:4] !== 4'(status_chain))
      fail($sformatf("%s: STATUS.CHAIN %0d, expected %0d", label, status[7:4], status_chain));
    if (status_iteration_known && status[15:8] !== 8'(status_iteration))
      fail($sformatf("%s: STATUS.ITERATION %0d, expected %0d", label, status[15:8], status_iteration));
    read_register(ADDR_ERRORS, errors);
    expected = 32'(expected_errors);
    if (inject == "errors")
      expected[0] ^= 1'b1;
    if (errors !== expected)
      fail($sformatf("%s: ERRORS %h, expected %h", label, errors, expected));
    read_register(ADDR_RESULT, result);
    if (result !== expected_result && !(result_has_alternative && result === alternative_result))
      fail($sformatf("%s: RESULT %h, expected %h", label, result, expected_result));
    if (result === alternative_result && result_has_alternative) begin
      expected_result = alternative_result;
      result_has_alternative = 0;
    end
    read_register(ADDR_CTRL, control);
    if (clear_warm_either && control[1] !== registers.clear_warm) begin
      progress($sformatf("%s: CLEAR_WARM reads %b, written again around the snapshot copy", label, control[1]));
      registers.clear_warm = control[1];
      log_registers();
    end
    clear_warm_either = 0;
    if (control !== {30'd0, registers.clear_warm, registers.run})
      fail($sformatf("%s: CTRL %h, expected %h", label, control, {30'd0, registers.clear_warm, registers.run}));
    progress($sformatf("%s: checked STATUS %h, ERRORS %h, RESULT %h", label, status, errors, result));
  endtask

  // Resets

  function automatic int core_reset_minimum();
    int by_time = int'($ceil(70.0 / period_ns));
    return by_time > 81 ? by_time : 81;
  endfunction

  function automatic int apb_reset_minimum();
    return 5;
  endfunction

  task automatic core_reset(int length = 0);
    core_reset_request = length > 0 ? length : core_reset_minimum();
    @(posedge clk);
    while (core_reset_request > 0 || core_reset_active)
      @(posedge clk);
  endtask

  // Start a core reset and return once it has reached the logic
  task automatic core_reset_start(int length = 0);
    core_reset_request = length > 0 ? length : core_reset_minimum();
    @(posedge clk);
    while (core_reset_request > 0 || clk_edges <= core_reset_fall + 4)
      @(posedge clk);
  endtask

  task automatic wait_core_reset_end();
    while (core_reset_active || core_reset_request > 0 || clk_edges < core_reset_rise + 4)
      @(posedge clk);
  endtask

  task automatic apb_reset(int length = 0);
    apb_reset_request = length > 0 ? length : apb_reset_minimum();
    @(posedge apb_pclk);
    while (apb_reset_request > 0 || apb_reset_active)
      @(posedge apb_pclk);
  endtask

  task automatic wait_apb_reset_end();
    while (apb_reset_active || apb_reset_request > 0 || pclk_edges < apb_reset_rise + 4)
      @(posedge apb_pclk);
  endtask

  // Replace the beats still to send, keeping a beat that waits
  function automatic void source_replace(beat_list_t beats);
    port_beat_t held;
    if (source_presenting) begin
      held = source_queue[0];
      source_queue.delete();
      source_queue.push_back(held);
    end
    else
      source_queue.delete();
    foreach (beats[i])
      source_queue.push_back(beats[i]);
  endfunction

  function automatic void send(beat_list_t beats);
    foreach (beats[i])
      source_queue.push_back(beats[i]);
  endfunction

  // Stimulus

  function automatic beat_list_t amplifier_capture(int chain, int count = 512, int last_at = 511,
                                                   real rms = 0.25, real gain = 1.0);
    logic [63:0] samples[$];
    amplifier_samples(data_rng, count, rms, gain, samples);
    return frame(samples, chain, last_at);
  endfunction

  function automatic beat_list_t random_capture(int chain, int count = 512, int last_at = 511);
    logic [63:0] samples[$];
    random_samples(data_rng, count, samples);
    return frame(samples, chain, last_at);
  endfunction

  function automatic beat_list_t zero_feedback_capture(int chain);
    logic [63:0] samples[$];
    random_samples(data_rng, 512, samples);
    foreach (samples[n])
      samples[n][63:32] = 0;
    return frame(samples, chain, 511);
  endfunction

  // Feedback of at most one LSB, so that q rounds away in normq
  function automatic beat_list_t tiny_feedback_capture(int chain);
    logic [63:0] samples[$];
    for (int n = 0; n < 512; n++)
      samples.push_back(pack_beat(16'(data_rng.range(-2000, 2000)), 16'(data_rng.range(-2000, 2000)),
                                  16'(data_rng.range(-1, 1)), 16'(data_rng.range(-1, 1))));
    return frame(samples, chain, 511);
  endfunction

  // Feedback equal to the drive, which the identity weights fit exactly
  function automatic beat_list_t exact_fit_capture(int chain, real rms);
    logic [63:0] samples[$];
    amplifier_samples(data_rng, 512, rms, 1.0, samples);
    foreach (samples[n])
      samples[n][31:0] = samples[n][63:32];
    return frame(samples, chain, 511);
  endfunction

  // Feedback equal to the drive within a few LSB, so that q stays under 2^14
  function automatic beat_list_t small_exact_fit_capture(int chain, int level);
    logic [63:0] samples[$];
    logic [15:0] y_i;
    logic [15:0] y_q;
    for (int n = 0; n < 512; n++) begin
      y_i = 16'(data_rng.range(-level, level));
      y_q = 16'(data_rng.range(-level, level));
      samples.push_back(pack_beat(y_i, y_q, y_i, y_q));
    end
    return frame(samples, chain, 511);
  endfunction

  // Sixteen samples of one level and one of four times that level, the residual zero at the larger
  function automatic beat_list_t growth_capture(int chain);
    logic [63:0] samples[$];
    for (int n = 0; n < 512; n++)
      samples.push_back(0);
    for (int k = 0; k < 16; k++)
      samples[20 + 16 * k] = pack_beat(16'sd12000, 16'sd6000, 16'sd4000, 16'sd2000);
    samples[300] = pack_beat(16'sd16000, 16'sd8000, 16'sd16000, 16'sd8000);
    return frame(samples, chain, 511);
  endfunction

  // Set a chain's warm start with a one-iteration refit
  task automatic warm_chain(int chain, string label);
    send(amplifier_capture(chain));
    checkpoint(label);
  endtask

  // Background STATUS checks while the core is busy

  bit status_watch_on = 0;
  int status_watch_checks = 0;
  int status_watch_last_iteration = 0;

  task automatic status_watch();
    logic [31:0] status;
    known_phase_t phase;
    longint since;
    int chain;
    int iterations;
    int phase_read;
    while (status_watch_on) begin
      #(real'(rng.range(300, 900)));
      if (!status_watch_on)
        break;
      phase = known_phase;
      since = known_since;
      chain = known_chain;
      iterations = known_iterations;
      read_register(ADDR_STATUS, status);
      if (phase == KNOWN_NONE || phase != known_phase || since != known_since || clk_edges - since < 250)
        continue;
      status_watch_checks++;
      phase_read = int'(status[3:1]);
      if (status[0] !== 1)
        fail($sformatf("STATUS %h while the core is busy, expected BUSY 1", status));
      if (status[7:4] !== 4'(chain))
        fail($sformatf("STATUS %h: CHAIN %0d, expected %0d", status, status[7:4], chain));
      case (phase)
        KNOWN_CAPTURE:
          if (phase_read != PHASE_CAPTURE && phase_read != PHASE_DRAIN)
            fail($sformatf("STATUS %h during a capture: PHASE %0d", status, phase_read));
        KNOWN_SOLVE: begin
          if (phase_read != PHASE_COLUMN && phase_read != PHASE_ROW)
            fail($sformatf("STATUS %h during a solve: PHASE %0d", status, phase_read));
          if (status[15:8] < 1 || status[15:8] > iterations)
            fail($sformatf("STATUS %h during a solve of %0d iterations: ITERATION %0d", status, iterations,
                           status[15:8]));
        end
        KNOWN_OUTPUT: begin
          if (phase_read != PHASE_OUTPUT)
            fail($sformatf("STATUS %h during the weight output: PHASE %0d", status, phase_read));
          if (status[15:8] != iterations)
            fail($sformatf("STATUS %h during the weight output: ITERATION %0d, expected %0d", status,
                           status[15:8], iterations));
        end
        default: ;
      endcase
    end
  endtask

  // Run 1: workload

  task automatic test_workload();
    beat_list_t data;
    longint solve_cycles[3];
    int step;
    int longest;
    int fixed_part;

    progress("configure chains 0 to 15, two iterations, small damping, chain 9 disabled");
    write_register(ADDR_DAMPING, {6'd0, 10'd6, 16'h8000});
    write_register(ADDR_ITERATIONS, 2);
    write_register(ADDR_CHAIN_EN, 32'h0000FDFF);
    write_register(ADDR_CTRL, 1);
    status_watch_on = 1;
    fork
      status_watch();
    join_none

    // Queue the same data for chains 0, 1 and 2, then new data
    data = amplifier_capture(0);
    send(data);
    foreach (data[i])
      data[i].chain = 1;
    send(data);
    foreach (data[i])
      data[i].chain = 2;
    send(data);
    send(amplifier_capture(9));
    send(amplifier_capture(0, 512, 511, 0.2));
    send(amplifier_capture(5, 512, 511, 0.3, 0.9));

    progress("chain 0, two iterations, from the identity weights");
    wait_captures(1, capture_bound());
    cycles(40);
    write_register(ADDR_ITERATIONS, 3);
    progress("chain 1, three iterations, the same data");
    wait_captures(2, refit_bound(2));
    cycles(40);
    write_register(ADDR_ITERATIONS, 4);
    progress("chain 2, four iterations, the same data");
    wait_captures(3, refit_bound(3));
    cycles(40);
    write_register(ADDR_ITERATIONS, 2);
    progress("chain 9 disabled, residuals only");
    wait_captures(4, refit_bound(4));
    progress("chain 0 again from its warm start, two iterations");
    wait_captures(5, capture_bound());
    progress("chain 5, two iterations");
    wait_captures(6, refit_bound(2));
    wait_quiet(refit_bound(2));
    status_watch_on = 0;
    checkpoint("after the workload");

    // Time the iterations
    for (int i = 0; i < 3; i++) begin
      if (refits[i].first_valid_edge < 0) begin
        fail($sformatf("refit %0d has no weight output to time", i));
        return;
      end
      solve_cycles[i] = refits[i].first_valid_edge - refits[i].close_edge;
      progress($sformatf("chain %0d: %0d iterations, %0d cycles from the last beat to the first weight beat",
                         refits[i].chain, refits[i].iterations, solve_cycles[i]));
      if (refits[i].iterations_run != refits[i].iterations)
        fail($sformatf("chain %0d ended its solve early, after %0d iterations", refits[i].chain,
                       refits[i].iterations_run));
    end
    step = int'(solve_cycles[1] - solve_cycles[0]);
    longest = int'(solve_cycles[2] - solve_cycles[1]);
    if (step != longest)
      fail($sformatf("the third iteration adds %0d cycles and the fourth %0d; each should add the same", step,
                     longest));
    if (step > longest)
      longest = step;
    if (longest > 32768 / lanes + 200)
      fail($sformatf("an iteration takes %0d cycles, more than %0d", longest, 32768 / lanes + 200));
    fixed_part = int'(solve_cycles[0]) - 2 * step;
    progress($sformatf("solve time is %0d + K * %0d cycles", fixed_part, step));
    if (fixed_part < 0 || fixed_part >= 16384 / lanes)
      fail($sformatf("the solve time outside the iterations is %0d cycles, expected under one pass (%0d)",
                     fixed_part, 16384 / lanes));
    if (status_watch_checks < 10)
      fail($sformatf("only %0d STATUS reads during busy phases were checked", status_watch_checks));

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE iteration_cycles %0d", longest);
    $display("FIGURE capture_interval_cycles %0d", capture_interval_max);
    $display("FIGURE residual_latency_cycles %0d", residual_latency_max);
  endtask

  // Run 2: weight-port back-pressure

  // Hold wgt_ready low until the port has waited the given number of cycles
  task automatic stall_weights(int length, bit keep_low = 0);
    ready_mode_t saved = ready_mode;
    int waited = 0;
    ready_mode = READY_LOW;
    while (weight_stall < length) begin
      waited++;
      if (waited > length + 2000) begin
        fail($sformatf("no weight beat waited to be stalled for %0d cycles", length));
        break;
      end
      @(posedge clk);
    end
    if (!keep_low)
      ready_mode = saved;
  endtask

  task automatic test_weights();
    write_register(ADDR_ITERATIONS, 1);
    write_register(ADDR_DAMPING, {6'd0, 10'd4, 16'hC000});
    write_register(ADDR_CTRL, 1);
    status_watch_on = 1;
    fork
      status_watch();
    join_none

    // Each refit takes another amplifier gain, so that the weight updates differ in size
    progress("wgt_ready always high");
    ready_mode = READY_HIGH;
    send(amplifier_capture(3, 512, 511, 0.25, 0.5));
    checkpoint("ready high");

    progress("wgt_ready alternating");
    ready_mode = READY_ALTERNATE;
    send(amplifier_capture(3, 512, 511, 0.25, 0.7));
    checkpoint("ready alternating");

    progress("wgt_ready high, high, low, high");
    ready_mode = READY_PATTERN;
    ready_pattern = 4'b1011;
    ready_step = 0;
    send(amplifier_capture(4, 512, 511, 0.25, 0.85));
    checkpoint("ready pattern");

    progress("wgt_ready random, one chance in three");
    ready_mode = READY_RANDOM;
    ready_percent = 33;
    send(amplifier_capture(3, 512, 511, 0.3, 0.98));
    checkpoint("ready random");

    progress("wgt_ready low before the first beat, then a stall of 1022 cycles at beat 5");
    ready_mode = READY_LOW;
    send(amplifier_capture(4, 512, 511, 0.2, 0.995));
    wait_first_weight(refit_bound(1));
    cycles(50);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_weight_beats(11, 2000);
    stall_weights(1022);
    checkpoint("stall of 1022 cycles");

    progress("stall of 1100 cycles at beat 3 raises WEIGHT_STALL");
    ready_mode = READY_HIGH;
    send(amplifier_capture(3, 512, 511, 0.25, 0.95));
    wait_first_weight(refit_bound(1));
    wait_weight_beats(13, 2000);
    stall_weights(1100, 1);
    cycles(200);
    check_register(ADDR_ERRORS, 32'(ERROR_WEIGHT_STALL), "after a stall of 1100 cycles");
    progress("clear WEIGHT_STALL, then stall 1100 cycles again in the same refit");
    write_register(ADDR_ERRORS, 32'(ERROR_WEIGHT_STALL));
    check_register(ADDR_ERRORS, 0, "after clearing WEIGHT_STALL");
    ready_mode = READY_HIGH;
    wait_weight_beats(10, 2000);
    stall_weights(1100);
    checkpoint("second stall of the same refit");

    progress("a new refit raises WEIGHT_STALL again");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    send(amplifier_capture(7, 512, 511, 0.35, 1.3));
    wait_first_weight(refit_bound(1));
    wait_weight_beats(8, 2000);
    stall_weights(1200);
    checkpoint("stall of 1200 cycles in a new refit");
    status_watch_on = 0;
    write_register(ADDR_ERRORS, 32'h1F);
    checkpoint("after clearing ERRORS");
  endtask

  // Run 3: framing and errors

  task automatic watch_drain_phase(int beat);
    logic [31:0] status;
    wait_beats_of_capture(beat, 20000);
    read_register(ADDR_STATUS, status);
    if (status[3:1] !== 3'(PHASE_DRAIN))
      fail($sformatf("STATUS %h while beats are discarded, expected PHASE DRAIN", status));
  endtask

  task automatic test_framing();
    beat_list_t first;
    beat_list_t second;
    logic [31:0] errors;

    write_register(ADDR_ITERATIONS, 1);
    write_register(ADDR_DAMPING, {6'd0, 10'd5, 16'h9000});
    write_register(ADDR_CHAIN_EN, 32'h0000F7FF);
    write_register(ADDR_CTRL, 1);

    progress("first refit of chain 10 after reset, from the identity weights");
    warm_chain(10, "first refit of chain 10");

    progress("short capture of 100 beats on chain 10");
    send(random_capture(10, 100, 99));
    checkpoint("short capture");
    write_register(ADDR_ERRORS, 32'(ERROR_SHORT));
    checkpoint("SHORT cleared");

    progress("600-beat capture on chain 10: LONG, every beat gives its residual");
    send(amplifier_capture(10, 600, 599));
    watch_drain_phase(560);
    checkpoint("long capture");

    progress("1100-beat capture on chain 10: the drain goes on past 1024 beats");
    send(random_capture(10, 1100, 1099));
    checkpoint("capture of 1100 beats");

    progress("chain 6 stops after 200 beats, 512 good beats of chain 7 follow");
    first = amplifier_capture(6, 200, -1);
    second = amplifier_capture(7);
    send(first);
    send(second);
    watch_drain_phase(400);
    checkpoint("chain change after 200 beats");

    progress("chain 10 keeps its warm start after the discarded captures");
    source_gap_percent = 30;
    send(amplifier_capture(10, 512, 511, 0.3));
    checkpoint("refit of chain 10 after discarded captures");
    source_gap_percent = 0;

    progress("clear ERRORS and check that it stays clear over good captures");
    write_register(ADDR_ERRORS, 32'h1F);
    check_register(ADDR_ERRORS, 0, "after clearing every bit");
    send(amplifier_capture(12, 512, 511, 0.2));
    send(amplifier_capture(11));
    checkpoint("good capture and a disabled chain after the clear");

    progress("a chain change on a beat with cap_last counts as a chain error only");
    first = random_capture(13, 40, -1);
    second = random_capture(14, 1, 0);
    send(first);
    send(second);
    checkpoint("chain change on the last beat");
    write_register(ADDR_ERRORS, 32'h1F);

    progress("no further framing error while beats are discarded");
    first = random_capture(13, 30, -1);
    second = random_capture(14, 600, 599);
    send(first);
    send(second);
    send(random_capture(15, 3, 2));
    checkpoint("errors inside a drain");
    write_register(ADDR_ERRORS, 32'h1F);

    progress("beats offered with gaps, in a short capture");
    source_gap_percent = 60;
    send(random_capture(2, 77, 76));
    checkpoint("short capture with gaps");
    source_gap_percent = 0;

    // Clear SHORT at a later time after each one-beat capture
    // Either outcome is right while the clear may meet the event; a clear long after it must hold
    progress("clear SHORT at times swept across the arrival of its event");
    for (int delay = 0; delay < 14; delay++) begin
      write_register(ADDR_ERRORS, 32'h1F);
      send(random_capture(1, 1, 0));
      wait_beats_taken(capture_bound());
      repeat (delay)
        @(posedge apb_pclk);
      write_register(ADDR_ERRORS, 32'(ERROR_SHORT));
      #200;
      read_register(ADDR_ERRORS, errors);
      if (delay >= 10 && errors !== 0)
        fail($sformatf("ERRORS %h after clearing SHORT %0d ns after its capture", errors, 10 * delay));
      expected_errors = errors[0] === 1 ? ERROR_SHORT : 5'd0;
    end
    write_register(ADDR_ERRORS, 32'h1F);
    checkpoint("after the sweep");

    // Read STATUS back to back while one-beat captures start, each on a chain other than the last one's
    // PRIOR belongs to the capture whose first beat waits, so every read that shows PRIOR must show that chain.
    progress("STATUS in PRIOR shows the chain of the capture that starts");
    begin : prior_chain
      logic [31:0] status;
      int chain;
      int prior_reads = 0;
      for (int attempt = 0; attempt < 24; attempt++) begin
        chain = (5 * attempt + 3) % 16;
        send(random_capture(chain, 1, 0));
        for (int read = 0; read < 12; read++) begin
          read_register(ADDR_STATUS, status);
          if (status[3:1] === 3'(PHASE_PRIOR)) begin
            prior_reads++;
            if (status[7:4] !== 4'(chain))
              fail($sformatf("STATUS %h in PRIOR while chain %0d's first beat waits: CHAIN %0d", status, chain,
                             status[7:4]));
          end
        end
        wait_beats_taken(capture_bound());
        #300;
        wait_status_idle(40, "one-beat capture");
      end
      progress($sformatf("%0d reads showed PRIOR", prior_reads));
      if (prior_reads == 0)
        fail("no STATUS read showed PRIOR in 24 capture starts");
    end
    write_register(ADDR_ERRORS, 32'h1F);
    checkpoint("PRIOR with a new chain");
  endtask

  // Run 4: zero feedback, zero damping and the feedback floor

  task automatic test_floor();
    beat_list_t data;
    logic [63:0] samples[$];
    longint energy;
    bench_random case_rng = new(longint'(seed) + 2000);
    int late_levels[2] = '{28, 32};

    write_register(ADDR_ITERATIONS, 3);
    write_register(ADDR_CTRL, 1);

    progress("all-zero feedback with FEEDBACK_FLOOR 16: LOW_FEEDBACK, no refit");
    send(zero_feedback_capture(4));
    checkpoint("zero feedback");
    if (!last_low_feedback)
      fail("the model did not give LOW_FEEDBACK for zero feedback");
    write_register(ADDR_ERRORS, 32'h1F);

    progress("all-zero feedback on a disabled chain: residuals only, no LOW_FEEDBACK");
    write_register(ADDR_CHAIN_EN, 32'h0000FFEF);
    send(zero_feedback_capture(4));
    checkpoint("zero feedback on a disabled chain");
    write_register(ADDR_CHAIN_EN, 16'hFFFF);

    progress("all-zero feedback with FEEDBACK_FLOOR 0 and DAMPING 0");
    write_register(ADDR_FLOOR, 0);
    send(zero_feedback_capture(4));
    checkpoint("zero feedback, no damping");
    progress($sformatf("the solve ran %0d iterations", last_iterations_run));

    progress("all-zero feedback with FEEDBACK_FLOOR 0 and damping");
    write_register(ADDR_DAMPING, {6'd0, 10'd8, 16'hA000});
    send(zero_feedback_capture(5));
    checkpoint("zero feedback with damping");
    progress($sformatf("the solve ran %0d iterations", last_iterations_run));
    send(amplifier_capture(5));
    checkpoint("chain 5 from the weights of a zero-feedback refit");

    progress("DAMPING 0 with amplifier data");
    write_register(ADDR_DAMPING, 0);
    write_register(ADDR_ITERATIONS, 2);
    send(amplifier_capture(6, 512, 511, 0.3));
    checkpoint("no damping");

    // Floor one above, at, and one below the feedback energy
    write_register(ADDR_ITERATIONS, 1);
    amplifier_samples(data_rng, 512, 0.004, 1.0, samples);
    energy = feedback_energy(samples);
    progress($sformatf("feedback energy %0d with FEEDBACK_FLOOR %0d: LOW_FEEDBACK", energy, energy + 1));
    write_register(ADDR_FLOOR, 32'(energy + 1));
    send(frame(samples, 8, 511));
    checkpoint("floor just above the energy");
    if (!last_low_feedback)
      fail("the floor case above the energy was not a low-feedback capture in the model");
    write_register(ADDR_ERRORS, 32'h1F);
    progress($sformatf("feedback energy %0d with FEEDBACK_FLOOR %0d: refit", energy, energy));
    write_register(ADDR_FLOOR, 32'(energy));
    send(frame(samples, 8, 511));
    checkpoint("floor equal to the energy");
    progress($sformatf("feedback energy %0d with FEEDBACK_FLOOR %0d: refit", energy, energy - 1));
    write_register(ADDR_FLOOR, 32'(energy - 1));
    send(frame(samples, 9, 511));
    checkpoint("floor just below the energy");
    if (!last_refit)
      fail("the floor case below the energy did not refit in the model");

    progress("feedback of one LSB with DAMPING 0: the divisor is zero and the solve keeps its weights");
    write_register(ADDR_FLOOR, 0);
    write_register(ADDR_DAMPING, 0);
    write_register(ADDR_ITERATIONS, 3);
    send(tiny_feedback_capture(10));
    checkpoint("zero divisor");
    if (model.trace.size() == 0 || model.trace[0].gamma.m == 0 || model.trace[0].divisor.m != 0)
      fail("the one-LSB case does not reach a zero divisor with a nonzero gamma in the model");

    // Take a damping as large as the row-pass norm, so that the divisor adds two equal terms
    progress("DAMPING as large as the data's own scale");
    data = amplifier_capture(7, 512, 511, 0.25);
    begin
      dpd_model trial = new model;
      beat_t beats[$];
      snapshot_t snapshot = snapshot_of(registers);
      scalar_t lambda;
      foreach (data[i])
        beats.push_back(beat_from_port(data[i].data, data[i].chain, data[i].last));
      snapshot.iterations = 1;
      trial.process_capture(beats, snapshot);
      lambda = fdiv(trial.trace[0].divisor, norm(trial.p_history[0]));
      progress($sformatf("lambda %0d * 2^%0d", lambda.m, lambda.e));
      write_register(ADDR_DAMPING, {6'd0, 10'(lambda.e), 16'(lambda.m)});
    end
    write_register(ADDR_ITERATIONS, 2);
    send(data);
    checkpoint("damping of the data's scale");

    // With r zero at the start, the exponent of r follows alpha times q alone
    progress("feedback equal to the drive, with damping 2^-15 and 2^-30");
    write_register(ADDR_FLOOR, 16);
    write_register(ADDR_ITERATIONS, 3);
    write_register(ADDR_DAMPING, {6'd0, 10'(-30), 16'h8000});
    send(exact_fit_capture(12, 0.25));
    checkpoint("exact fit, damping 2^-15");
    write_register(ADDR_DAMPING, {6'd0, 10'(-45), 16'h8000});
    send(exact_fit_capture(13, 0.25));
    checkpoint("exact fit, damping 2^-30");
    foreach (model.trace[i])
      progress(trace_line(model.trace[i]));
    progress("feedback equal to the drive within 4 LSB, FEEDBACK_FLOOR 0, damping 2^-15");
    write_register(ADDR_FLOOR, 0);
    write_register(ADDR_DAMPING, {6'd0, 10'(-30), 16'h8000});
    send(small_exact_fit_capture(14, 4));
    checkpoint("small exact fit");
    foreach (model.trace[i])
      progress(trace_line(model.trace[i]));
    write_register(ADDR_FLOOR, 16);

    progress("a residual sample that grows under the exact update");
    write_register(ADDR_FLOOR, 16);
    write_register(ADDR_ITERATIONS, 3);
    write_register(ADDR_DAMPING, 0);
    send(growth_capture(11));
    checkpoint("growing residual sample");
    foreach (model.trace[i])
      progress(trace_line(model.trace[i]));
    if (model.trace.size() < 2 || model.trace[1].mr + model.trace[1].er <= model.trace[0].mr + model.trace[0].er)
      fail("the growth case does not raise the residual peak in the model");

    // Weight delay 7 alone, then leave its basis column empty under strong damping
    // The row pass then gives q below 2^10, and the alpha q term sets the exponent of r in the result pass.
    progress("warm starts on delay 7 for chains 5 and 6, from the identity weights");
    write_register(ADDR_FLOOR, 0);
    write_register(ADDR_DAMPING, 0);
    write_register(ADDR_ITERATIONS, 2);
    write_register(ADDR_CTRL, 3);
    delayed_drive_samples(case_rng, 100, samples);
    send(frame(samples, 5, 511));
    send(frame(samples, 6, 511));
    checkpoint("warm starts on delay 7");
    write_register(ADDR_ITERATIONS, 1);
    write_register(ADDR_DAMPING, {6'd0, 10'd0, 16'hC000});
    foreach (late_levels[i]) begin
      progress($sformatf("feedback of up to %0d LSB in the last six samples of chain %0d", late_levels[i], 5 + i));
      late_feedback_samples(case_rng, late_levels[i], inject == "late_feedback" ? 0 : 506, samples);
      send(frame(samples, 5 + i, 511));
      checkpoint($sformatf("late feedback on chain %0d", 5 + i));
      progress(trace_line(model.trace[0]));
      if (!model.refit || model.alpha.m == 0 || model.mq > 10
          || model.er != esat(16 + model.alpha.e + model.mq + model.eq + 1 - 31))
        fail("the late-feedback case does not let a q below 2^10 set the exponent of r in the model");
    end

    // Saturate the exponent of r at 511 with the largest damping, so that the result pass saturates r'
    // A positive r' of 2^31 - 1 must give r24 = 2^23 - 1 in normq, not the most negative value.
    progress("DAMPING 2^526: r' saturates at 2^31 - 1 and -2^31 in the result pass");
    begin : saturated_result
      bench_random saturating_rng = new(longint'(seed) + 4000);
      logic [15:0] u_i;
      logic [15:0] u_q;
      logic [15:0] y_i;
      logic [15:0] y_q;
      int positive = 0;
      samples.delete();
      for (int n = 0; n < 512; n++) begin
        u_i = 16'(saturating_rng.range(-30000, 30000));
        u_q = 16'(saturating_rng.range(-30000, 30000));
        y_i = 16'(saturating_rng.range(-30000, 30000));
        y_q = 16'(saturating_rng.range(-30000, 30000));
        samples.push_back(pack_beat(u_i, u_q, y_i, y_q));
      end
      write_register(ADDR_FLOOR, 0);
      write_register(ADDR_ITERATIONS, 2);
      write_register(ADDR_DAMPING, {6'd0, 10'd511, 16'h8000});
      write_register(ADDR_CTRL, 3);
      send(frame(samples, 3, 511));
      checkpoint("residual exponent saturated");
      foreach (model.r[n])
        positive += int'(model.r[n].i == 64'sd2147483647) + int'(model.r[n].q == 64'sd2147483647);
      progress($sformatf("%0d components of r' at 2^31 - 1, exponent %0d", positive, model.er));
      if (model.er != 511 || positive == 0)
        fail("the saturation case does not saturate r' at 2^31 - 1 in the model");
      write_register(ADDR_DAMPING, 0);
    end
    write_register(ADDR_FLOOR, 16);
  endtask

  // Run 5: registers

  task automatic test_registers();
    logic [31:0] data;
    logic error;
    logic [11:0] unmapped[8] = '{12'h024, 12'h028, 12'h030, 12'h100, 12'h3FC, 12'h408, 12'h800, 12'hFFC};
    logic [11:0] writable[4] = '{ADDR_CHAIN_EN, ADDR_ITERATIONS, ADDR_DAMPING, ADDR_FLOOR};
    logic [31:0] masks[4] = '{32'h0000FFFF, 32'h000000FF, 32'h03FFFFFF, 32'h01FFFFFF};
    int offset;

    progress("reset values");
    check_register(ADDR_ID, {24'hA1D500, 8'(lanes)}, "ID");
    check_register(ADDR_CTRL, 0, "CTRL reset value");
    check_register(ADDR_CHAIN_EN, 32'h0000FFFF, "CHAIN_EN reset value");
    check_register(ADDR_ITERATIONS, 4, "ITERATIONS reset value");
    check_register(ADDR_DAMPING, 0, "DAMPING reset value");
    check_register(ADDR_STATUS, 0, "STATUS reset value");
    check_register(ADDR_ERRORS, 0, "ERRORS reset value");
    check_register(ADDR_RESULT, 0, "RESULT reset value");
    check_register(ADDR_FLOOR, 16, "FEEDBACK_FLOOR reset value");

    progress("write all ones and all zeros");
    for (int a = 0; a <= 8; a++)
      write_register(12'(4 * a), 32'hFFFFFFFF);
    check_register(ADDR_ID, {24'hA1D500, 8'(lanes)}, "ID after a write");
    check_register(ADDR_CTRL, 3, "CTRL after writing ones");
    check_register(ADDR_CHAIN_EN, 32'h0000FFFF, "CHAIN_EN after writing ones");
    check_register(ADDR_ITERATIONS, 32'hFF, "ITERATIONS after writing ones");
    check_register(ADDR_DAMPING, 32'h03FFFFFF, "DAMPING after writing ones");
    check_register(ADDR_STATUS, 0, "STATUS after a write");
    check_register(ADDR_ERRORS, 0, "ERRORS after writing ones");
    check_register(ADDR_RESULT, 0, "RESULT after a write");
    check_register(ADDR_FLOOR, 32'h01FFFFFF, "FEEDBACK_FLOOR after writing ones");
    for (int a = 0; a <= 8; a++)
      write_register(12'(4 * a), 0);
    check_register(ADDR_CTRL, 2, "CTRL after writing zeros: CLEAR_WARM stays set");
    check_register(ADDR_CHAIN_EN, 0, "CHAIN_EN after writing zeros");
    check_register(ADDR_ITERATIONS, 1, "ITERATIONS after writing 0");
    check_register(ADDR_DAMPING, 0, "DAMPING after writing zeros");
    check_register(ADDR_FLOOR, 0, "FEEDBACK_FLOOR after writing zeros");

    progress("byte strobes, and address bits 1 and 0 ignored");
    foreach (writable[w]) begin
      for (int s = 0; s < 16; s++) begin
        data = 32'(rng.next());
        write_register(writable[w] | 12'(s % 4), data, 4'(s));
        read_register(writable[w] | 12'(rng.range(0, 3)), data);
        case (writable[w])
          ADDR_CHAIN_EN: if (data !== 32'(registers.chain_en)) fail($sformatf("CHAIN_EN %h after strobe %b", data, 4'(s)));
          ADDR_ITERATIONS: if (data !== 32'(registers.iterations)) fail($sformatf("ITERATIONS %h after strobe %b", data, 4'(s)));
          ADDR_DAMPING: if (data !== 32'(registers.damping)) fail($sformatf("DAMPING %h after strobe %b", data, 4'(s)));
          ADDR_FLOOR: if (data !== 32'(registers.floor)) fail($sformatf("FEEDBACK_FLOOR %h after strobe %b", data, 4'(s)));
          default: ;
        endcase
        if ((data & ~masks[w]) != 0)
          fail($sformatf("register %h reads unlisted bits: %h", writable[w], data));
      end
    end
    write_register(ADDR_ITERATIONS, 32'h00000700, 4'b0010);
    check_register(ADDR_ITERATIONS, 32'(registers.iterations), "ITERATIONS after a write of byte 1 only");

    progress("unmapped addresses answer apb_pslverr, read 0 and change nothing");
    foreach (unmapped[u]) begin
      apb_transfer(1, unmapped[u], 32'hFFFFFFFF, 4'hF, data, error);
      apb_transfer(0, unmapped[u], 0, 0, data, error);
      if (data !== 0)
        fail($sformatf("unmapped address %h reads %h", unmapped[u], data));
    end
    check_register(ADDR_CTRL, {30'd0, registers.clear_warm, registers.run}, "CTRL after unmapped writes");
    check_register(ADDR_CHAIN_EN, 32'(registers.chain_en), "CHAIN_EN after unmapped writes");
    check_register(ADDR_ITERATIONS, 32'(registers.iterations), "ITERATIONS after unmapped writes");
    check_register(ADDR_DAMPING, 32'(registers.damping), "DAMPING after unmapped writes");
    check_register(ADDR_FLOOR, 32'(registers.floor), "FEEDBACK_FLOOR after unmapped writes");

    progress("ITERATIONS written 0 runs one iteration");
    write_register(ADDR_CHAIN_EN, 32'hFFFF);
    write_register(ADDR_FLOOR, 16);
    write_register(ADDR_DAMPING, {6'd0, 10'd5, 16'h8000});
    write_register(ADDR_ITERATIONS, 0);
    write_register(ADDR_CTRL, 1);
    send(amplifier_capture(12));
    checkpoint("refit with ITERATIONS 0; the pending CLEAR_WARM is taken");
    if (last_iterations_run != 1)
      fail($sformatf("the model ran %0d iterations for ITERATIONS 0", last_iterations_run));

    progress("CLEAR_WARM: write 1 while no capture starts, then write 0");
    write_register(ADDR_CTRL, 3);
    check_register(ADDR_CTRL, 3, "CTRL after setting CLEAR_WARM");
    write_register(ADDR_CTRL, 1);
    check_register(ADDR_CTRL, 3, "CTRL after writing 0 to CLEAR_WARM");
    progress("the next capture of chain 12 starts from the identity weights");
    send(amplifier_capture(12, 512, 511, 0.3));
    wait_captures(capture_count + 1, capture_bound());
    cycles(100);
    check_register(ADDR_CTRL, 1, "CTRL after the snapshot that carried CLEAR_WARM");
    checkpoint("capture after CLEAR_WARM");
    progress("the following capture of chain 12 keeps its warm start");
    send(amplifier_capture(12, 512, 511, 0.2));
    checkpoint("capture after that");

    // Aim CLEAR_WARM at random times around the first beat of a warm chain
    progress("CLEAR_WARM written at times around the snapshot copy");
    for (int point = 0; point < 5; point++) begin
      offset = rng.range(-120, 160);
      fork
        begin
          if (offset < 0) begin
            #(real'(-offset));
            send(amplifier_capture(12, 512, 511, 0.25));
          end
          else
            send(amplifier_capture(12, 512, 511, 0.25));
        end
        begin
          if (offset > 0)
            #(real'(offset));
          write_register(ADDR_CTRL, 3);
        end
      join
      progress($sformatf("CLEAR_WARM written %0d ns after the first beat", offset));
      checkpoint($sformatf("CLEAR_WARM around the snapshot, point %0d", point));
    end
    write_register(ADDR_CTRL, 1);
    if (registers.clear_warm) begin
      send(amplifier_capture(12));
      checkpoint("capture that takes the last CLEAR_WARM");
    end

    progress("ITERATIONS written at times around the snapshot copy");
    for (int point = 0; point < 2; point++) begin
      offset = rng.range(-80, 120);
      fork
        begin
          if (offset < 0)
            #(real'(-offset));
          send(amplifier_capture(3, 512, 511, 0.25));
        end
        begin
          if (offset > 0)
            #(real'(offset));
          write_register(ADDR_ITERATIONS, point + 2);
        end
      join
      checkpoint($sformatf("ITERATIONS around the snapshot, point %0d", point));
      write_register(ADDR_ITERATIONS, 1);
    end
  endtask

  // Run 6: core reset alone

  task automatic check_status_idle_after_reset(string label);
    logic [31:0] status;
    wait_core_reset_end();
    #100;
    read_register(ADDR_STATUS, status);
    if (status[0] !== 0 || status[3:1] !== 3'(PHASE_IDLE))
      fail($sformatf("%s: STATUS %h 100 ns after the core reset ended, expected IDLE", label, status));
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int offset;

    write_register(ADDR_ITERATIONS, 1);
    write_register(ADDR_DAMPING, {6'd0, 10'd5, 16'h8000});
    write_register(ADDR_CTRL, 1);

    progress("warm starts for chains 1 and 2");
    warm_chain(1, "warm chain 1");
    warm_chain(2, "warm chain 2");

    progress("core reset in a capture, at beat 150 of chain 1");
    send(amplifier_capture(1));
    wait_beats_of_capture(150, capture_bound());
    core_reset_start();
    source_replace(amplifier_capture(1, 511, 510));
    progress("the waiting beat starts a new capture of chain 1 from the identity weights");
    checkpoint("capture after the reset in a capture");

    progress("core reset in a solve of three iterations, chain 2");
    write_register(ADDR_ITERATIONS, 3);
    send(amplifier_capture(2));
    wait_beats_taken(capture_bound());
    cycles(2048 + 32768 / lanes + 1000);
    core_reset_start();
    check_status_idle_after_reset("reset in a solve");
    write_register(ADDR_ITERATIONS, 1);
    checkpoint("after the reset in a solve");
    send(amplifier_capture(2, 512, 511, 0.3));
    checkpoint("chain 2 after the reset in a solve, from the identity weights");

    progress("core reset in the weight output, chain 1, with wgt_ready held low after beat 6");
    send(amplifier_capture(1));
    wait_first_weight(refit_bound(1));
    wait_weight_beats(10, 2000);
    ready_mode = READY_LOW;
    cycles(rng.range(20, 300));
    core_reset_start();
    ready_mode = READY_HIGH;
    check_status_idle_after_reset("reset in the weight output");
    checkpoint("after the reset in the weight output");

    // Reset at every phase of the handshakes, with RUN written back to 0 while the core is in reset
    progress("core reset swept over the snapshot and status handshakes");
    write_register(ADDR_CHAIN_EN, 32'h0000FFBF);
    write_register(ADDR_CTRL, 0);
    send(amplifier_capture(6));
    for (int step = 0; step < 48; step++) begin
      offset = 3 * step + rng.range(0, 2);
      write_register(ADDR_CTRL, 1);
      cycles(offset);
      core_reset_start();
      write_register(ADDR_CTRL, 0);
      if (source_queue.size() != 512)
        source_replace(amplifier_capture(6, 511, 510));
      check_status_idle_after_reset($sformatf("reset %0d cycles after RUN", offset));
    end
    write_register(ADDR_CTRL, 1);
    checkpoint("capture after the sweep");

    progress("core reset while the core is idle; a first beat and an APB read in the first cycle after it");
    source_release_edge = 64'h7FFFFFFFFFFFFFFF;
    send(amplifier_capture(1, 512, 511, 0.3));
    core_reset_start();
    while (core_reset_active)
      @(posedge clk);
    source_release_edge = core_reset_rise + 4;
    while (clk_edges < core_reset_rise + 4)
      @(posedge clk);
    read_register(ADDR_STATUS, data);
    if (data[0] !== 0)
      fail($sformatf("STATUS %h in the first cycle after a core reset from IDLE", data));
    checkpoint("capture offered right after the reset");
    source_release_edge = 0;

    progress("chain 1 after another core reset starts from the identity weights");
    core_reset();
    send(amplifier_capture(1, 512, 511, 0.2));
    checkpoint("chain 1 after another reset");

    progress("stall of 1100 cycles in the first refit after a core reset raises WEIGHT_STALL");
    write_register(ADDR_ERRORS, 32'h1F);
    core_reset();
    send(amplifier_capture(2, 512, 511, 0.25, 0.9));
    wait_first_weight(refit_bound(1));
    stall_weights(1100);
    checkpoint("stall in the first refit after a core reset");
  endtask

  // Run 7: APB reset alone

  task automatic apb_probe_in_reset();
    logic [31:0] data;
    // Offer a write while the APB side is in reset; it must not complete
    while (!(apb_reset_active && pclk_edges >= apb_reset_fall + 3))
      @(negedge apb_pclk);
    apb_lock = 1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = ADDR_CHAIN_EN;
    apb_pwdata = 32'h00001234;
    apb_pstrb = 4'hF;
    @(negedge apb_pclk);
    apb_penable = 1;
    while (apb_reset_active)
      @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_lock = 0;
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    int captures_before;

    write_register(ADDR_ITERATIONS, 1);
    write_register(ADDR_DAMPING, {6'd0, 10'd5, 16'h8000});
    write_register(ADDR_CTRL, 1);
    warm_chain(3, "warm chain 3");

    progress("APB reset in a capture: the capture and its refit go on, RUN becomes 0");
    send(amplifier_capture(3));
    send(amplifier_capture(4));
    wait_captures(2, capture_bound());
    wait_beats_of_capture(100, capture_bound());
    fork
      apb_reset();
      apb_probe_in_reset();
    join
    wait_apb_reset_end();
    read_register(ADDR_ID, data);
    if (data !== {24'hA1D500, 8'(lanes)})
      fail($sformatf("ID read in the first cycle after the APB reset: %h", data));
    check_register(ADDR_CHAIN_EN, 32'h0000FFFF, "CHAIN_EN after a write offered during the APB reset");
    wait_weight_beats(0, refit_bound(1));
    cycles(4000);
    if (capture_count != 2)
      fail("a capture started with CTRL.RUN 0 after the APB reset");
    write_register(ADDR_ITERATIONS, 1);
    write_register(ADDR_DAMPING, {6'd0, 10'd5, 16'h8000});
    write_register(ADDR_CTRL, 1);
    checkpoint("after the APB reset in a capture");

    progress("APB reset in a solve, with SHORT set before it");
    send(random_capture(4, 10, 9));
    send(amplifier_capture(4));
    wait_captures(capture_count + 2, capture_bound());
    wait_beats_taken(capture_bound());
    cycles(1000);
    apb_reset();
    wait_apb_reset_end();
    write_register(ADDR_ITERATIONS, 1);
    write_register(ADDR_DAMPING, {6'd0, 10'd5, 16'h8000});
    write_register(ADDR_CTRL, 1);
    checkpoint("after the APB reset in a solve");

    progress("APB reset in the weight output");
    send(amplifier_capture(5));
    wait_first_weight(refit_bound(1));
    wait_weight_beats(12, 2000);
    ready_mode = READY_ALTERNATE;
    apb_reset();
    ready_mode = READY_HIGH;
    wait_apb_reset_end();
    write_register(ADDR_CTRL, 0);
    checkpoint("after the APB reset in the weight output");

    // Reset the APB side at edges around the write of RUN, so that RUN may be lost or the snapshot pending
    progress("APB reset swept over the write of RUN and the snapshot handshake");
    write_register(ADDR_FLOOR, 0);
    write_register(ADDR_DAMPING, 0);
    write_register(ADDR_ITERATIONS, 1);
    for (int step = 0; step < 8; step++) begin
      captures_before = capture_count;
      send(zero_feedback_capture(6));
      cycles(20);
      fork
        write_register(ADDR_CTRL, 1);
        begin
          while (!(apb_psel === 1 && apb_penable === 0))
            @(negedge apb_pclk);
          repeat (step + 1)
            @(negedge apb_pclk);
          apb_reset_request = apb_reset_minimum();
        end
      join
      wait_apb_reset_end();
      progress($sformatf("APB reset %0d apb_pclk cycles after the setup phase of the write of RUN", step + 1));
      cycles(400);
      if (capture_count == captures_before)
        progress("no capture started");
      else
        checkpoint($sformatf("capture around an APB reset, point %0d", step));
      write_register(ADDR_ERRORS, 32'h1F);
      write_register(ADDR_FLOOR, 0);
      write_register(ADDR_DAMPING, 0);
      write_register(ADDR_ITERATIONS, 1);
      if (source_queue.size() > 0) begin
        write_register(ADDR_CTRL, 1);
        checkpoint($sformatf("capture that waited, point %0d", step));
        write_register(ADDR_FLOOR, 0);
        write_register(ADDR_DAMPING, 0);
        write_register(ADDR_ITERATIONS, 1);
      end
      write_register(ADDR_CTRL, 0);
    end
  endtask

  // Run 8: both resets together

  task automatic test_both_resets();
    write_register(ADDR_ITERATIONS, 1);
    write_register(ADDR_DAMPING, {6'd0, 10'd5, 16'h8000});
    write_register(ADDR_CTRL, 1);
    warm_chain(8, "warm chain 8");

    progress("both resets in a capture, each at its minimum length");
    send(amplifier_capture(8));
    wait_captures(2, capture_bound());
    wait_beats_of_capture(300, capture_bound());
    fork
      core_reset();
      apb_reset();
    join
    source_replace(amplifier_capture(8, 511, 510));
    wait_core_reset_end();
    wait_apb_reset_end();
    check_status_idle_after_reset("both resets in a capture");
    cycles(3000);
    if (capture_count != 2 || current_beats.size() != 0)
      fail("a capture started after both resets with CTRL.RUN 0");
    write_register(ADDR_ITERATIONS, 1);
    write_register(ADDR_CTRL, 1);
    checkpoint("after both resets");

    progress("both resets in the weight output, the APB reset starting inside the core reset");
    send(amplifier_capture(8, 512, 511, 0.3));
    wait_first_weight(refit_bound(1));
    wait_weight_beats(8, 2000);
    fork
      core_reset();
      begin
        #30;
        apb_reset();
      end
    join
    wait_core_reset_end();
    wait_apb_reset_end();
    check_status_idle_after_reset("both resets in the weight output");
    write_register(ADDR_ITERATIONS, 1);
    write_register(ADDR_CTRL, 1);
    checkpoint("after both resets in the output");
    progress("chain 8 starts again from the identity weights");
    send(amplifier_capture(8, 512, 511, 0.2));
    checkpoint("chain 8 after both resets");
    test_mode_phase();
  endtask

  // Test mode with scan_en low
  // Only the clock of the APB domain is judged here. The reset path in test mode is not,
  // so both resets last far beyond their minimum and nothing is offered until they have ended.
  task automatic test_mode_phase();
    int target;

    progress("test mode inside both resets, with apb_pclk stopped");
    core_reset_request = core_reset_minimum() + 400;
    apb_reset_request = 100;
    while (!(core_reset_active && clk_edges > core_reset_fall + 4 && apb_reset_active
             && pclk_edges > apb_reset_fall + 4))
      @(negedge clk);
    test_mode = 1;
    apb_clock_running = 0;
    cycles(100);

    // Release the APB reset by hand, since apb_pclk no longer runs
    @(negedge clk);
    apb_presetn = 1;
    apb_reset_active = 0;
    wait_core_reset_end();
    cycles(20);

    progress("registers in test mode, clocked from clk");
    check_register(ADDR_ID, {24'hA1D500, 8'(lanes)}, "ID in test mode");
    check_register(ADDR_CTRL, 0, "CTRL reset value in test mode");
    check_register(ADDR_CHAIN_EN, 32'h0000FFFF, "CHAIN_EN reset value in test mode");
    check_register(ADDR_ITERATIONS, 4, "ITERATIONS reset value in test mode");
    check_register(ADDR_FLOOR, 16, "FEEDBACK_FLOOR reset value in test mode");
    check_register(ADDR_ERRORS, 0, "ERRORS reset value in test mode");
    check_register(ADDR_RESULT, 0, "RESULT reset value in test mode");
    write_register(ADDR_CHAIN_EN, 32'h00005AFF);
    write_register(ADDR_ITERATIONS, 1);
    write_register(ADDR_DAMPING, {6'd0, 10'd5, 16'h9000});
    check_register(ADDR_CHAIN_EN, 32'h00005AFF, "CHAIN_EN written in test mode");
    check_register(ADDR_ITERATIONS, 1, "ITERATIONS written in test mode");
    check_register(ADDR_DAMPING, {6'd0, 10'd5, 16'h9000}, "DAMPING written in test mode");
    write_register(ADDR_CTRL, 1);

    progress("short capture of 48 beats on chain 9 in test mode");
    target = capture_count + 1;
    send(random_capture(9, 48, 47));
    wait_captures(target, capture_bound());
    if (failures > 0)
      return;

    // Allow ten times as many STATUS reads, because a transfer on clk takes a tenth of the time
    wait_quiet(capture_bound());
    wait_status_idle(4000, "short capture in test mode");
    checkpoint("short capture in test mode");
    write_register(ADDR_ERRORS, 32'(ERROR_SHORT));

    progress("refit of chain 9 in test mode, one iteration");
    send(amplifier_capture(9));
    wait_quiet(refit_bound(1));
    wait_status_idle(4000, "refit in test mode");
    checkpoint("refit in test mode");
  endtask

  // Run 8, continued: the test clock with apb_pclk held high and running

  // Check the APB unit's reset values and a few writes
  task automatic check_apb_unit(logic [31:0] id, string label);
    check_register(ADDR_ID, id, {"ID ", label});
    check_register(ADDR_CTRL, 0, {"CTRL reset value ", label});
    check_register(ADDR_CHAIN_EN, 32'h0000FFFF, {"CHAIN_EN reset value ", label});
    check_register(ADDR_ITERATIONS, 4, {"ITERATIONS reset value ", label});
    check_register(ADDR_DAMPING, 0, {"DAMPING reset value ", label});
    check_register(ADDR_FLOOR, 16, {"FEEDBACK_FLOOR reset value ", label});
    check_register(ADDR_ERRORS, 0, {"ERRORS reset value ", label});
    check_register(ADDR_RESULT, 0, {"RESULT reset value ", label});
    write_register(ADDR_ITERATIONS, 9);
    write_register(ADDR_FLOOR, 32'h00123456);
    write_register(ADDR_DAMPING, {6'd0, 10'd3, 16'hA000});
    check_register(ADDR_ITERATIONS, 9, {"ITERATIONS written ", label});
    check_register(ADDR_FLOOR, 32'h00123456, {"FEEDBACK_FLOOR written ", label});
    check_register(ADDR_DAMPING, {6'd0, 10'd3, 16'hA000}, {"DAMPING written ", label});
  endtask

  // Hold both resets long enough to switch the mode or the clock inside them
  task automatic both_resets_held();
    core_reset_request = core_reset_minimum() + 400;
    apb_reset_request = 100;
    while (!(core_reset_active && clk_edges > core_reset_fall + 4 && apb_reset_active
             && pclk_edges > apb_reset_fall + 4))
      @(negedge clk);
  endtask

  // Test mode gives the APB domain clk whatever apb_pclk does, so apb_pclk is held high and then left running.
  task automatic test_clock();
    logic [31:0] id;
    read_register(ADDR_ID, id);

    // Restart apb_pclk, so that the bench drives the APB reset again
    // The reset was released by hand while the clock was stopped, so its end is taken as now.
    apb_reset_rise = pclk_edges;
    apb_clock_running = 1;

    progress("both resets in test mode, apb_pclk held high");
    both_resets_held();
    force apb_pclk = 1;
    cycles(100);

    // Release the APB reset by hand, since apb_pclk no longer falls
    @(negedge clk);
    apb_presetn = 1;
    apb_reset_active = 0;
    apb_reset_rise = pclk_edges;
    wait_core_reset_end();
    cycles(20);
    check_apb_unit(id, "in test mode with apb_pclk high");

    progress("both resets in test mode, apb_pclk running");
    release apb_pclk;
    fork
      core_reset();
      apb_reset();
    join
    wait_core_reset_end();
    wait_apb_reset_end();
    cycles(20);
    check_apb_unit(id, "in test mode with apb_pclk running");

    progress("functional mode again inside both resets, then a refit of chain 8");
    both_resets_held();
    test_mode = 0;
    wait_core_reset_end();
    wait_apb_reset_end();
    check_apb_unit(id, "back in functional mode");
    write_register(ADDR_ITERATIONS, 1);
    write_register(ADDR_FLOOR, 16);
    write_register(ADDR_DAMPING, {6'd0, 10'd5, 16'h8000});
    write_register(ADDR_CTRL, 1);
    send(amplifier_capture(8, 512, 511, 0.25));
    checkpoint("refit back in functional mode");
  endtask

  // Run 7, continued: a result across an APB reset

  // Wait until a refit has given all its weight beats
  task automatic wait_refit_done(int refit, int timeout);
    int waited = 0;
    while (refits.size() <= refit || refits[refit].taken < WORDS) begin
      waited++;
      if (waited > timeout) begin
        fail($sformatf("refit %0d did not end within %0d cycles", refit, timeout));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Reset the APB side while refit A's RESULT crosses, and let refit B end inside that reset
  // Holding A's last weight beat for a random time moves A's result event against apb_pclk. RESULT must then read
  // 0, A's word and B's word, in that order and never anything else.
  task automatic result_across_apb_reset(int attempt, ref int reached);
    int chain_a = 2 * attempt;
    int chain_b = 2 * attempt + 1;
    int refit_a = refits.size();
    int captures_before = capture_count;
    int waited = 0;
    int order = 0;
    bit b_started = 0;
    bit b_inside = 0;
    bit a_seen = 0;
    string crossed;
    string refitted;
    logic [31:0] data;

    // Queue A with one iteration and B behind it
    write_register(ADDR_ITERATIONS, 1);
    write_register(ADDR_CTRL, 1);
    last_weight_hold = 600 + rng.range(0, 71);
    send(amplifier_capture(chain_a));
    send(amplifier_capture(chain_b));

    // Give B the reset value of ITERATIONS, so that its snapshot is the same either side of the reset
    wait_captures(captures_before + 1, capture_bound());
    write_register(ADDR_ITERATIONS, 4);

    // Start the APB reset just after B's snapshot request, which rises 4 cycles after A's last weight beat
    wait_refit_done(refit_a, refit_bound(1));
    cycles(5);
    apb_reset_request = 1000000;
    progress($sformatf("attempt %0d: APB reset after the last weight beat of chain %0d", attempt, chain_a));

    // Hold it until B has ended, or only briefly if B took no snapshot
    while (waited < refit_bound(4)) begin
      @(posedge clk);
      waited++;
      if (capture_count > captures_before + 1)
        b_started = 1;
      if (!b_started && waited == 2000)
        break;
      if (refits.size() > refit_a + 1 && refits[refit_a + 1].taken == WORDS) begin
        b_inside = 1;
        cycles(1500);
        break;
      end
    end
    apb_reset_left = 1;
    wait_apb_reset_end();

    // Read RESULT back to back
    for (int read = 0; read < 10; read++) begin
      read_register(ADDR_RESULT, data);
      if (data === 0 && order == 0)
        continue;
      if (data === refits[refit_a].result && order <= 1) begin
        a_seen = 1;
        order = 1;
      end
      else if (refits.size() > refit_a + 1 && data === refits[refit_a + 1].result)
        order = 2;
      else
        fail($sformatf("attempt %0d: RESULT read %h after the APB reset, expected 0, %h (chain %0d) and %h (chain %0d) in that order",
                       attempt, data, refits[refit_a].result, chain_a,
                       refits.size() > refit_a + 1 ? refits[refit_a + 1].result : 32'hx, chain_b));
    end

    // Let B run if the reset cleared RUN before its snapshot
    if (!b_started)
      write_register(ADDR_CTRL, 1);
    checkpoint($sformatf("attempt %0d", attempt));
    last_weight_hold = 0;
    if (a_seen && b_inside)
      reached++;
    crossed = a_seen ? "crossed" : "did not cross";
    refitted = b_inside ? "inside" : "after";
    progress($sformatf("attempt %0d: A's result %s after the reset, B refitted %s it", attempt, crossed, refitted));
  endtask

  task automatic test_result_reset();
    int reached = 0;
    progress("APB reset while a RESULT crosses, the next refit ending inside it");

    // Give the snapshot registers their reset values, which the APB reset restores
    write_register(ADDR_CHAIN_EN, 32'h0000FFFF);
    write_register(ADDR_DAMPING, 0);
    write_register(ADDR_FLOOR, 16);
    write_register(ADDR_ERRORS, 32'h1F);
    for (int attempt = 0; attempt < 4; attempt++)
      result_across_apb_reset(attempt, reached);
    if (reached == 0)
      fail("no attempt held A's result in the status crossing over an APB reset while B was refitted");
    progress($sformatf("A's result crossed an APB reset that held B's refit in %0d of 4 attempts", reached));
  endtask

  // Power-up and run selection

  task automatic power_up();
    logic [31:0] id;
    core_reset_active = 1;
    core_reset_left = core_reset_minimum() + 8;
    core_reset_fall = 0;
    apb_reset_active = 1;
    apb_reset_left = apb_reset_minimum() + 2;
    apb_reset_fall = 0;
    bench_ready = 1;
    wait_core_reset_end();
    wait_apb_reset_end();
    core_out_of_reset = 1;
    apb_out_of_reset = 1;
    read_register(ADDR_ID, id);
    if (id !== {24'hA1D500, 8'(LANES)})
      fail($sformatf("ID reads %h, expected %h for a design built at %0d lanes", id, {24'hA1D500, 8'(LANES)}, LANES));
    else
      lanes = int'(id[7:0]);
    beat_interval = 32 / lanes;
    residual_latency = 19;
    if (inject == "latency")
      residual_latency++;
    progress($sformatf("out of reset, %0d lanes", lanes));
  endtask

  task automatic finish_run();
    if (residual_wait.size() > 0)
      fail($sformatf("%0d accepted beats never gave a residual", residual_wait.size()));
    if (weight_expected.size() > 0)
      fail($sformatf("%0d weight beats never came", weight_expected.size()));
    progress($sformatf("%0d captures, %0d beats, %0d refits; compared %0d residuals, %0d weight beats, %0d register reads",
                       capture_count, beat_count, refits.size(), residuals_compared, weights_compared,
                       registers_compared));
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d checks failed", failures);
      $error("%0d checks failed", failures);
    end
    $finish;
  endtask

  bit powered = 0;

  initial begin : main
    real watchdog_ns;
    int clk_period_ps;
    int pclk_offset_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = new(longint'(seed));
    data_rng = new(longint'(seed) + 1000);
    model = new;
    registers = register_reset_values();
    clk_period_ps = int'(period_ns * 1000.0 + 0.5);
    pclk_offset_ps = rng.range(0, 9999);
    $display("almach_dpd_tb: test %s, seed %0d, clk %0d ps, apb_pclk 10000 ps offset %0d ps%s", test_name, seed,
             clk_period_ps, pclk_offset_ps, inject == "" ? "" : {", injected fault ", inject});

    // Start both clocks
    fork
      forever begin
        #(real'(clk_period_ps - clk_period_ps / 2) / 1000.0);
        clk_edges++;
        clk_rise_time = $realtime;
        clk = 1;
        #(real'(clk_period_ps / 2) / 1000.0);
        clk = 0;
      end
      begin
        #(real'(pclk_offset_ps) / 1000.0);
        forever begin
          pclk_edges++;
          pclk_rise_time = $realtime;
          apb_pclk = apb_clock_running;
          #5.0;
          apb_pclk = 0;
          #5.0;
        end
      end
    join_none

    // Stop a run that hangs
    watchdog_ns = 400000;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    power_up();
    powered = 1;
    if (!(test_name inside {"workload", "weights", "framing", "floor", "registers", "core_reset", "apb_reset", "both_resets"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
  end

  // Run each test from its own process
  // Each test sits in an initial block of its own, because the simulator inlines every task into its caller and one
  // block holding all tests compiled for 20 minutes.

  initial begin : run_workload
    wait (powered);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_weights
    wait (powered);
    if (test_name == "weights") begin
      test_weights();
      finish_run();
    end
  end

  initial begin : run_framing
    wait (powered);
    if (test_name == "framing") begin
      test_framing();
      finish_run();
    end
  end

  initial begin : run_floor
    wait (powered);
    if (test_name == "floor") begin
      test_floor();
      finish_run();
    end
  end

  initial begin : run_registers
    wait (powered);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin : run_core_reset
    wait (powered);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin : run_apb_reset
    wait (powered);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      test_result_reset();
      finish_run();
    end
  end

  initial begin : run_both_resets
    wait (powered);
    if (test_name == "both_resets") begin
      test_both_resets();
      test_clock();
      finish_run();
    end
  end

endmodule
