// Reference model convergence run

module dpd_converge;

  import dpd_model_pkg::*;

  localparam int TONES = 24;
  localparam real BANDWIDTH = 0.2;
  localparam real RMS_DBFS = -12.0;
  localparam real FULL_SCALE = 32768.0;
  localparam real PI = 3.14159265358979;
  localparam int CHAIN = 5;
  localparam int RUNS = 8;
  localparam int LAMBDAS = 2;
  localparam int SCALAR_BITS = 16;
  localparam int WARM_CAPTURES = 4;
  localparam int WARM_ITERATIONS = 4;

  // Power amplifier divided by its linear gain
  localparam real A3_I = -0.62;
  localparam real A3_Q = 0.15;
  localparam real A5_I = 0.08;
  localparam real A5_Q = -0.03;
  localparam real B1_I = 0.06;
  localparam real B1_Q = -0.04;
  localparam real B3_I = -0.03;
  localparam real B3_Q = 0.02;

  // Pass limits in dB
  localparam real RISE_DB = 0.1;
  localparam real PORT_DB = 0.5;
  localparam real SCALAR_DB = 1.0;
  localparam real GAIN_DB = 8.0;

  longint unsigned seed = 64'd20241;
  dpd_model model;
  beat_t beats[$];
  snapshot_t snapshot;
  real u_i[SAMPLES];
  real u_q[SAMPLES];
  real phi_i[SAMPLES][COLUMNS];
  real phi_q[SAMPLES][COLUMNS];
  real u_energy;
  real damping[LAMBDAS];
  real model_db[LAMBDAS][RUNS + 1];
  real port_db[LAMBDAS][RUNS + 1];
  real truncated_db[LAMBDAS][RUNS + 1];
  real double_db[LAMBDAS][RUNS + 1];
  real least_squares_db[LAMBDAS];
  real model_w_i[LAMBDAS][COLUMNS];
  real model_w_q[LAMBDAS][COLUMNS];
  real double_w_i[LAMBDAS][COLUMNS];
  real double_w_q[LAMBDAS][COLUMNS];
  real least_squares_i[LAMBDAS][COLUMNS];
  real least_squares_q[LAMBDAS][COLUMNS];
  real warm_db[WARM_CAPTURES + 1];
  real warm_port_db[WARM_CAPTURES + 1];
  real warm_double_db[WARM_CAPTURES + 1];
  bit fail = 0;

  function automatic real uniform();
    seed = seed * 64'd6364136223846793005 + 64'd1442695040888963407;
    return real'(seed >> 11) / 9007199254740992.0;
  endfunction

  function automatic real db(real ratio);
    return ratio > 0.0 ? 10.0 * $log10(ratio) : -999.0;
  endfunction

  function automatic real magnitude(real x);
    return x < 0.0 ? -x : x;
  endfunction

  function automatic longint to_sample(real x);
    return sat(longint'($rtoi(x >= 0.0 ? x + 0.5 : x - 0.5)), 16);
  endfunction

  // Truncate to a number of significant bits, as the scalar float does
  function automatic real truncate(real x, int bits);
    real unit;
    if (bits == 0 || x <= 0.0)
      return x;
    unit = 2.0 ** ($floor($ln(x) / $ln(2.0)) - bits + 1);
    return $floor(x / unit) * unit;
  endfunction

  // Generate the actuator input and the feedback
  task automatic make_capture();
    real frequency[TONES];
    real phase[TONES];
    real x_i[SAMPLES];
    real x_q[SAMPLES];
    real power = 0.0;
    real scale;
    real peak = 0.0;
    real peak_gain = 0.0;
    real gain_i;
    real gain_q;
    real z_i;
    real z_q;
    real m2;
    real m2_last = 0.0;
    beat_t beat;

    foreach (frequency[t]) begin
      frequency[t] = BANDWIDTH * (2.0 * uniform() - 1.0);
      phase[t] = 2.0 * PI * uniform();
    end
    foreach (x_i[n]) begin
      x_i[n] = 0.0;
      x_q[n] = 0.0;
      foreach (frequency[t]) begin
        x_i[n] += $cos(2.0 * PI * frequency[t] * n + phase[t]);
        x_q[n] += $sin(2.0 * PI * frequency[t] * n + phase[t]);
      end
      power += x_i[n] * x_i[n] + x_q[n] * x_q[n];
    end
    scale = FULL_SCALE * (10.0 ** (RMS_DBFS / 20.0)) / $sqrt(power / SAMPLES);

    u_energy = 0.0;
    foreach (x_i[n]) begin
      u_i[n] = real'(to_sample(scale * x_i[n]));
      u_q[n] = real'(to_sample(scale * x_q[n]));
      u_energy += u_i[n] * u_i[n] + u_q[n] * u_q[n];
      x_i[n] = u_i[n] / FULL_SCALE;
      x_q[n] = u_q[n] / FULL_SCALE;
    end

    foreach (x_i[n]) begin
      m2 = x_i[n] * x_i[n] + x_q[n] * x_q[n];
      gain_i = 1.0 + A3_I * m2 + A5_I * m2 * m2;
      gain_q = A3_Q * m2 + A5_Q * m2 * m2;
      z_i = x_i[n] * gain_i - x_q[n] * gain_q;
      z_q = x_q[n] * gain_i + x_i[n] * gain_q;
      if (n > 0) begin
        z_i += x_i[n - 1] * (B1_I + B3_I * m2_last) - x_q[n - 1] * (B1_Q + B3_Q * m2_last);
        z_q += x_q[n - 1] * (B1_I + B3_I * m2_last) + x_i[n - 1] * (B1_Q + B3_Q * m2_last);
      end
      m2_last = m2;
      if (m2 > peak) begin
        peak = m2;
        peak_gain = $sqrt(gain_i * gain_i + gain_q * gain_q);
      end
      beat.u = '{i: longint'(u_i[n]), q: longint'(u_q[n])};
      beat.y = '{i: to_sample(FULL_SCALE * z_i), q: to_sample(FULL_SCALE * z_q)};
      beat.chain = CHAIN;
      beat.last = n == SAMPLES - 1;
      beats.push_back(beat);
    end
    $display("converge: %0d tones within +-%.2f of the sample rate, RMS %.1f dBFS, peak %.1f dBFS",
             TONES, BANDWIDTH, db(u_energy / SAMPLES / FULL_SCALE / FULL_SCALE), db(peak));
    $display("converge: amplifier compression at the peak %.2f dB", -20.0 * $log10(peak_gain));
  endtask

  // Energy of the residual port relative to u
  function automatic real port_energy_db();
    real energy = 0.0;
    foreach (model.residual[n])
      energy += (real'(model.residual[n].i) / 256.0) ** 2 + (real'(model.residual[n].q) / 256.0) ** 2;
    return db(energy / u_energy);
  endfunction

  // Run the fixed-point model from the identity weights
  task automatic run_model(int l, logic [15:0] mantissa, logic [9:0] exponent);
    scalar_t energy;
    for (int k = 1; k <= RUNS; k++) begin
      model.core_reset();
      snapshot = '{chain_en: 16'hffff, iterations: 8'(k), damping_mantissa: mantissa, damping_exponent: exponent,
                   feedback_floor: 16, clear_warm: 0};
      model.process_capture(beats, snapshot);
      if (!model.refit || model.iterations_run != k) begin
        $display("converge: ERROR no refit of %0d iterations (refit %0d, ran %0d)", k, model.refit,
                 model.iterations_run);
        fail = 1;
      end
      if (k == 1) begin
        model_db[l][0] = port_energy_db();
        port_db[l][0] = model_db[l][0];
        damping[l] = scalar_value(model.lambda);
      end
      energy = '{m: longint'(model.result_mantissa), e: longint'($signed(model.result_exponent))};
      model_db[l][k] = db(scalar_value(energy) / u_energy);

      // Send the same capture through the refitted weights
      snapshot.chain_en = 16'h0000;
      model.process_capture(beats, snapshot);
      port_db[l][k] = port_energy_db();
      $display("converge: lambda %0d, %0d iterations, RESULT %.2f dB, capture through the weights %.2f dB", l, k,
               model_db[l][k], port_db[l][k]);
    end
    foreach (model_w_i[l][k]) begin
      model_w_i[l][k] = real'(model.store[CHAIN][k].i) / 8192.0;
      model_w_q[l][k] = real'(model.store[CHAIN][k].q) / 8192.0;
    end
    foreach (model.trace[i])
      $display("converge: %s", trace_line(model.trace[i]));
  endtask

  function automatic void product(real w_i[COLUMNS], real w_q[COLUMNS], output real t_i[SAMPLES],
                                  output real t_q[SAMPLES]);
    foreach (t_i[n]) begin
      t_i[n] = 0.0;
      t_q[n] = 0.0;
      for (int k = 0; k < COLUMNS; k++) begin
        t_i[n] += phi_i[n][k] * w_i[k] - phi_q[n][k] * w_q[k];
        t_q[n] += phi_i[n][k] * w_q[k] + phi_q[n][k] * w_i[k];
      end
    end
  endfunction

  function automatic void adjoint(real r_i[SAMPLES], real r_q[SAMPLES], output real a_i[COLUMNS],
                                  output real a_q[COLUMNS]);
    foreach (a_i[k]) begin
      a_i[k] = 0.0;
      a_q[k] = 0.0;
    end
    for (int n = 0; n < SAMPLES; n++)
      for (int k = 0; k < COLUMNS; k++) begin
        a_i[k] += phi_i[n][k] * r_i[n] + phi_q[n][k] * r_q[n];
        a_q[k] += phi_i[n][k] * r_q[n] - phi_q[n][k] * r_i[n];
      end
  endfunction

  function automatic real residual_db(real w_i[COLUMNS], real w_q[COLUMNS]);
    real t_i[SAMPLES];
    real t_q[SAMPLES];
    real energy = 0.0;
    product(w_i, w_q, t_i, t_q);
    foreach (t_i[n])
      energy += (u_i[n] - t_i[n]) ** 2 + (u_q[n] - t_q[n]) ** 2;
    return db(energy / u_energy);
  endfunction

  // Run the same CGLS in double precision, alpha and beta optionally truncated
  task automatic run_double(int l, int bits, int iterations, inout real w_i[COLUMNS], inout real w_q[COLUMNS],
                            output real result_db[RUNS + 1]);
    real lambda = damping[l];
    real p_i[COLUMNS];
    real p_q[COLUMNS];
    real s_i[COLUMNS];
    real s_q[COLUMNS];
    real r_i[SAMPLES];
    real r_q[SAMPLES];
    real q_i[SAMPLES];
    real q_q[SAMPLES];
    real gamma;
    real gamma_next;
    real divisor;
    real alpha;
    real beta;
    real energy;

    product(w_i, w_q, q_i, q_q);
    foreach (r_i[n]) begin
      r_i[n] = u_i[n] - q_i[n];
      r_q[n] = u_q[n] - q_q[n];
    end
    result_db[0] = residual_db(w_i, w_q);

    adjoint(r_i, r_q, s_i, s_q);
    gamma = 0.0;
    foreach (s_i[k]) begin
      s_i[k] -= lambda * w_i[k];
      s_q[k] -= lambda * w_q[k];
      gamma += s_i[k] * s_i[k] + s_q[k] * s_q[k];
    end
    p_i = s_i;
    p_q = s_q;

    for (int it = 1; it <= iterations; it++) begin
      product(p_i, p_q, q_i, q_q);
      divisor = 0.0;
      foreach (q_i[n])
        divisor += q_i[n] * q_i[n] + q_q[n] * q_q[n];
      foreach (p_i[k])
        divisor += lambda * (p_i[k] * p_i[k] + p_q[k] * p_q[k]);
      alpha = truncate(gamma / divisor, bits);
      foreach (w_i[k]) begin
        w_i[k] += alpha * p_i[k];
        w_q[k] += alpha * p_q[k];
      end
      energy = 0.0;
      foreach (r_i[n]) begin
        r_i[n] -= alpha * q_i[n];
        r_q[n] -= alpha * q_q[n];
        energy += r_i[n] * r_i[n] + r_q[n] * r_q[n];
      end
      result_db[it] = db(energy / u_energy);

      adjoint(r_i, r_q, s_i, s_q);
      gamma_next = 0.0;
      foreach (s_i[k]) begin
        s_i[k] -= lambda * w_i[k];
        s_q[k] -= lambda * w_q[k];
        gamma_next += s_i[k] * s_i[k] + s_q[k] * s_q[k];
      end
      beta = truncate(gamma_next / gamma, bits);
      foreach (p_i[k]) begin
        p_i[k] = s_i[k] + beta * p_i[k];
        p_q[k] = s_q[k] + beta * p_q[k];
      end
      gamma = gamma_next;
    end
  endtask

  // Solve the damped normal equations directly
  task automatic run_least_squares(int l);
    localparam int N = 2 * COLUMNS;
    real lambda = damping[l];
    real a[N][N + 1];
    real scale[N];
    real a_i[COLUMNS];
    real a_q[COLUMNS];
    real column_i[SAMPLES];
    real column_q[SAMPLES];
    real pivot;
    real factor;
    real swap;
    int best;

    // Form the real form of (Phi^H Phi + lambda I) w = Phi^H u
    for (int j = 0; j < COLUMNS; j++) begin
      foreach (column_i[n]) begin
        column_i[n] = phi_i[n][j];
        column_q[n] = phi_q[n][j];
      end
      adjoint(column_i, column_q, a_i, a_q);
      for (int k = 0; k < COLUMNS; k++) begin
        a[k][j] = a_i[k] + (k == j ? lambda : 0.0);
        a[k + COLUMNS][j] = a_q[k];
        a[k][j + COLUMNS] = -a_q[k];
        a[k + COLUMNS][j + COLUMNS] = a_i[k] + (k == j ? lambda : 0.0);
      end
    end
    adjoint(u_i, u_q, a_i, a_q);
    for (int k = 0; k < COLUMNS; k++) begin
      a[k][N] = a_i[k];
      a[k + COLUMNS][N] = a_q[k];
    end

    // Equilibrate the rows and columns
    foreach (scale[k])
      scale[k] = 1.0 / $sqrt(a[k][k]);
    for (int j = 0; j < N; j++)
      for (int k = 0; k <= N; k++)
        a[j][k] *= scale[j] * (k < N ? scale[k] : 1.0);

    // Eliminate with partial pivoting
    for (int c = 0; c < N; c++) begin
      best = c;
      for (int j = c + 1; j < N; j++)
        if (magnitude(a[j][c]) > magnitude(a[best][c]))
          best = j;
      for (int k = 0; k <= N; k++) begin
        swap = a[c][k];
        a[c][k] = a[best][k];
        a[best][k] = swap;
      end
      pivot = a[c][c];
      for (int j = c + 1; j < N; j++) begin
        factor = a[j][c] / pivot;
        for (int k = c; k <= N; k++)
          a[j][k] -= factor * a[c][k];
      end
    end
    for (int c = N - 1; c >= 0; c--) begin
      for (int k = c + 1; k < N; k++)
        a[c][N] -= a[c][k] * a[k][N];
      a[c][N] /= a[c][c];
    end
    for (int k = 0; k < COLUMNS; k++) begin
      least_squares_i[l][k] = a[k][N] * scale[k];
      least_squares_q[l][k] = a[k + COLUMNS][N] * scale[k + COLUMNS];
    end
    least_squares_db[l] = residual_db(least_squares_i[l], least_squares_q[l]);
  endtask

  // Weight errors, as coefficients and as the output they give
  function automatic real coefficient_error_db(real w_i[COLUMNS], real w_q[COLUMNS], real reference_i[COLUMNS],
                                               real reference_q[COLUMNS]);
    real error = 0.0;
    real total = 0.0;
    foreach (w_i[k]) begin
      error += (w_i[k] - reference_i[k]) ** 2 + (w_q[k] - reference_q[k]) ** 2;
      total += reference_i[k] ** 2 + reference_q[k] ** 2;
    end
    return db(error / total);
  endfunction

  function automatic real output_error_db(real w_i[COLUMNS], real w_q[COLUMNS], real reference_i[COLUMNS],
                                          real reference_q[COLUMNS]);
    real d_i[COLUMNS];
    real d_q[COLUMNS];
    real t_i[SAMPLES];
    real t_q[SAMPLES];
    real error = 0.0;
    real total = 0.0;
    foreach (d_i[k]) begin
      d_i[k] = w_i[k] - reference_i[k];
      d_q[k] = w_q[k] - reference_q[k];
    end
    product(d_i, d_q, t_i, t_q);
    foreach (t_i[n])
      error += t_i[n] ** 2 + t_q[n] ** 2;
    product(reference_i, reference_q, t_i, t_q);
    foreach (t_i[n])
      total += t_i[n] ** 2 + t_q[n] ** 2;
    return db(error / total);
  endfunction

  function automatic void identity(output real w_i[COLUMNS], output real w_q[COLUMNS]);
    foreach (w_i[k]) begin
      w_i[k] = k == 0 ? 1.0 : 0.0;
      w_q[k] = 0.0;
    end
  endfunction

  // Refit the same chain over several captures from its warm start
  task automatic run_warm_sequence();
    scalar_t energy;
    real w_i[COLUMNS];
    real w_q[COLUMNS];
    real result_db[RUNS + 1];

    identity(w_i, w_q);
    for (int c = 1; c <= WARM_CAPTURES; c++) begin
      run_double(0, 0, WARM_ITERATIONS, w_i, w_q, result_db);
      warm_double_db[c] = result_db[WARM_ITERATIONS];
    end

    model.core_reset();
    snapshot = '{chain_en: 16'hffff, iterations: 8'(WARM_ITERATIONS), damping_mantissa: 0, damping_exponent: 0,
                 feedback_floor: 16, clear_warm: 0};
    for (int c = 1; c <= WARM_CAPTURES; c++) begin
      model.process_capture(beats, snapshot);
      if (c == 1)
        warm_port_db[0] = port_energy_db();
      energy = '{m: longint'(model.result_mantissa), e: longint'($signed(model.result_exponent))};
      warm_db[c] = db(scalar_value(energy) / u_energy);
    end
    snapshot.chain_en = 16'h0000;
    model.process_capture(beats, snapshot);
    warm_port_db[WARM_CAPTURES] = port_energy_db();
  endtask

  initial begin
    real w_i[COLUMNS];
    real w_q[COLUMNS];

    model = new();
    $display("converge: making the capture");
    make_capture();

    $display("converge: reading the basis");
    snapshot = '{chain_en: 16'h0000, iterations: 1, damping_mantissa: 0, damping_exponent: 0, feedback_floor: 16,
                 clear_warm: 0};
    model.process_capture(beats, snapshot);
    foreach (phi_i[n])
      foreach (phi_i[n][k]) begin
        phi_i[n][k] = real'(model.phi[n][k].i);
        phi_q[n][k] = real'(model.phi[n][k].q);
      end

    for (int l = 0; l < LAMBDAS; l++) begin
      $display("converge: lambda %0d, fixed-point model", l);
      if (l == 0)
        run_model(l, 16'd0, 10'd0);
      else
        run_model(l, 16'd1, 10'd24);
      $display("converge: lambda %0d = %g, double-precision CGLS", l, damping[l]);
      identity(double_w_i[l], double_w_q[l]);
      run_double(l, 0, RUNS, double_w_i[l], double_w_q[l], double_db[l]);
      $display("converge: lambda %0d, double-precision CGLS with %0d-bit alpha and beta", l, SCALAR_BITS);
      identity(w_i, w_q);
      run_double(l, SCALAR_BITS, RUNS, w_i, w_q, truncated_db[l]);
      $display("converge: lambda %0d, least squares", l);
      run_least_squares(l);
    end
    $display("converge: %0d captures of %0d iterations from the warm start", WARM_CAPTURES, WARM_ITERATIONS);
    run_warm_sequence();

    // Print the tables
    for (int l = 0; l < LAMBDAS; l++) begin
      $display("");
      $display("Residual energy in dB relative to the energy of u, lambda %0d = %g", l, damping[l]);
      $display("");
      $display("  iterations | model RESULT | capture through weights | double, %0d-bit scalars | double",
               SCALAR_BITS);
      for (int k = 0; k <= RUNS; k++)
        $display("  %10d | %12.2f | %23.2f | %23.2f | %6.2f", k, model_db[l][k], port_db[l][k], truncated_db[l][k],
                 double_db[l][k]);
      $display("  least squares %68.2f", least_squares_db[l]);
      $display("");
      $display("  weights after %0d iterations against double CGLS: coefficients %.2f dB, output %.2f dB", RUNS,
               coefficient_error_db(model_w_i[l], model_w_q[l], double_w_i[l], double_w_q[l]),
               output_error_db(model_w_i[l], model_w_q[l], double_w_i[l], double_w_q[l]));
      $display("  weights after %0d iterations against least squares: coefficients %.2f dB, output %.2f dB", RUNS,
               coefficient_error_db(model_w_i[l], model_w_q[l], least_squares_i[l], least_squares_q[l]),
               output_error_db(model_w_i[l], model_w_q[l], least_squares_i[l], least_squares_q[l]));
    end
    $display("");
    for (int l = 0; l < LAMBDAS; l++)
      $display("Lambda %0d: the model lags double precision by %.2f dB after %0d iterations", l,
               model_db[l][RUNS] - double_db[l][RUNS], RUNS);
    $display("");
    $display("Warm start, lambda 0, %0d iterations a capture: before %.2f dB", WARM_ITERATIONS, warm_port_db[0]);
    for (int c = 1; c <= WARM_CAPTURES; c++)
      $display("  capture %0d: model RESULT %.2f dB, double %.2f dB", c, warm_db[c], warm_double_db[c]);
    $display("  capture through the last weights: %.2f dB", warm_port_db[WARM_CAPTURES]);
    $display("");

    // Judge convergence
    for (int l = 0; l < LAMBDAS; l++) begin
      for (int k = 1; k <= RUNS; k++) begin
        if (model_db[l][k] > model_db[l][k - 1] + RISE_DB) begin
          $display("converge: FAIL lambda %0d: the residual rises at iteration %0d", l, k);
          fail = 1;
        end
        if (magnitude(model_db[l][k] - port_db[l][k]) > PORT_DB) begin
          $display("converge: FAIL lambda %0d, %0d iterations: RESULT and the capture differ by over %.1f dB", l, k,
                   PORT_DB);
          fail = 1;
        end
      end
      for (int k = 0; k <= RUNS; k++) begin
        if (magnitude(model_db[l][k] - truncated_db[l][k]) > SCALAR_DB) begin
          $display("converge: FAIL lambda %0d, %0d iterations: model and double with %0d-bit scalars differ by over %.1f dB",
                   l, k, SCALAR_BITS, SCALAR_DB);
          fail = 1;
        end
      end
      if (model_db[l][RUNS] > model_db[l][0] - GAIN_DB) begin
        $display("converge: FAIL lambda %0d: the residual falls by less than %.1f dB", l, GAIN_DB);
        fail = 1;
      end
    end
    if (warm_db[WARM_CAPTURES] > warm_db[1]) begin
      $display("converge: FAIL the warm start does not improve over %0d captures", WARM_CAPTURES);
      fail = 1;
    end

    if (fail)
      $display("CONVERGE FAIL");
    else
      $display("CONVERGE PASS");
    $finish;
  end

endmodule
