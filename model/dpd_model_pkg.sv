// Almach-DPD reference model

package dpd_model_pkg;

  localparam int SAMPLES = 512;
  localparam int COLUMNS = 32;
  localparam int ORDERS = 4;
  localparam int CHAINS = 16;
  localparam int WORDS = 16;
  localparam longint EXPONENT_MIN = -512;
  localparam longint EXPONENT_MAX = 511;

  // Value types
  typedef struct {
    longint i;
    longint q;
  } complex_t;

  typedef struct {
    longint m;
    longint e;
  } scalar_t;

  typedef struct {
    complex_t v[COLUMNS];
    longint e;
  } lane_vector_t;

  typedef complex_t store_vector_t[SAMPLES];

  typedef struct {
    longint m2;
    longint m4;
    longint m6;
    complex_t b[ORDERS];
  } basis_t;

  // Port and register views
  typedef struct {
    complex_t u;
    complex_t y;
    int chain;
    bit last;
  } beat_t;

  typedef struct {
    logic [15:0] chain_en;
    logic [7:0] iterations;
    logic [15:0] damping_mantissa;
    logic [9:0] damping_exponent;
    logic [24:0] feedback_floor;
    bit clear_warm;
  } snapshot_t;

  typedef enum int {
    FRAMING_GOOD,
    FRAMING_SHORT,
    FRAMING_LONG,
    FRAMING_CHAIN
  } framing_t;

  typedef struct {
    int iteration;
    longint er;
    longint mr;
    longint mq;
    longint eq;
    longint ep;
    longint es;
    longint ew;
    scalar_t gamma;
    scalar_t beta;
    scalar_t alpha;
    scalar_t divisor;
  } trace_t;

  localparam scalar_t SCALAR_ZERO = '{m: 0, e: EXPONENT_MIN};

  // Integer helpers
  function automatic longint max(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint rsh(longint x, longint s);
    if (s > 63)
      s = 63;
    if (s > 0)
      return (x + (64'sd1 <<< (s - 1))) >>> s;
    // Hold a left shift past 61 bits at 2**61, beyond every saturation that follows, since the exact value would wrap
    if (s < 0 && x != 0 && len(x) - s > 61)
      return x < 0 ? -(64'sd1 <<< 61) : (64'sd1 <<< 61);
    return x <<< (-s);
  endfunction

  function automatic longint sat(longint x, longint n);
    longint high = (64'sd1 <<< (n - 1)) - 1;
    longint low = -(64'sd1 <<< (n - 1));
    if (x > high)
      return high;
    if (x < low)
      return low;
    return x;
  endfunction

  function automatic longint usat(longint x, longint n);
    longint high = (64'sd1 <<< n) - 1;
    return x > high ? high : x;
  endfunction

  function automatic longint len(longint x);
    longint v = x < 0 ? ~x : x;
    longint bits = 0;
    while (v != 0) begin
      v = v >>> 1;
      bits++;
    end
    return bits;
  endfunction

  function automatic longint esat(longint e);
    if (e > EXPONENT_MAX)
      return EXPONENT_MAX;
    if (e < EXPONENT_MIN)
      return EXPONENT_MIN;
    return e;
  endfunction

  // Complex helpers
  function automatic complex_t complex_rsh(complex_t x, longint s);
    return '{i: rsh(x.i, s), q: rsh(x.q, s)};
  endfunction

  function automatic complex_t complex_sat(complex_t x, longint n);
    return '{i: sat(x.i, n), q: sat(x.q, n)};
  endfunction

  function automatic longint complex_len(complex_t x);
    return max(len(x.i), len(x.q));
  endfunction

  function automatic complex_t complex_mul(complex_t a, complex_t b);
    return '{i: a.i * b.i - a.q * b.q, q: a.i * b.q + a.q * b.i};
  endfunction

  function automatic complex_t conj_mul(complex_t a, complex_t b);
    return '{i: a.i * b.i + a.q * b.q, q: a.i * b.q - a.q * b.i};
  endfunction

  function automatic complex_t complex_scale(complex_t x, longint c);
    return '{i: x.i * c, q: x.q * c};
  endfunction

  // Scalar float
  function automatic longint rsh_floor(longint x, longint s);
    return s >= 0 ? x >>> s : x <<< (-s);
  endfunction

  function automatic scalar_t flt(longint x, longint e);
    longint b;
    if (x == 0)
      return SCALAR_ZERO;
    b = len(x);
    return '{m: rsh_floor(x, b - 16), e: esat(e + b - 16)};
  endfunction

  function automatic scalar_t fmul(scalar_t a, scalar_t b);
    longint product;
    if (a.m == 0 || b.m == 0)
      return SCALAR_ZERO;
    product = a.m * b.m;
    if (product >= 64'sd1 <<< 31)
      return '{m: product >>> 16, e: esat(a.e + b.e + 16)};
    return '{m: product >>> 15, e: esat(a.e + b.e + 15)};
  endfunction

  function automatic scalar_t fadd(scalar_t a, scalar_t b);
    scalar_t g;
    scalar_t h;
    longint d;
    longint sum;
    if (a.m == 0)
      return b;
    if (b.m == 0)
      return a;
    g = a.e >= b.e ? a : b;
    h = a.e >= b.e ? b : a;
    d = g.e - h.e;
    sum = g.m + (d >= 16 ? 0 : h.m >>> d);
    if (sum >= 64'sd1 <<< 16)
      return '{m: sum >>> 1, e: esat(g.e + 1)};
    return '{m: sum, e: esat(g.e)};
  endfunction

  function automatic scalar_t fdiv(scalar_t a, scalar_t b);
    longint quotient;
    if (a.m == 0 || b.m == 0)
      return SCALAR_ZERO;
    quotient = (a.m <<< 16) / b.m;
    if (quotient >= 64'sd1 <<< 16)
      return '{m: quotient >>> 1, e: esat(a.e - b.e - 15)};
    return '{m: quotient, e: esat(a.e - b.e - 16)};
  endfunction

  function automatic real scalar_value(scalar_t a);
    return real'(a.m) * (2.0 ** real'(a.e));
  endfunction

  // Basis generator
  function automatic basis_t basis(complex_t y);
    basis_t b;
    b.m2 = usat(rsh(y.i * y.i + y.q * y.q, 15), 16);
    b.m4 = usat(rsh(b.m2 * b.m2, 15), 16);
    b.m6 = usat(rsh(b.m4 * b.m2, 15), 16);
    b.b[0] = y;
    b.b[1] = complex_sat(complex_rsh(complex_scale(y, b.m2), 15), 16);
    b.b[2] = complex_sat(complex_rsh(complex_scale(y, b.m4), 15), 16);
    b.b[3] = complex_sat(complex_rsh(complex_scale(y, b.m6), 15), 16);
    return b;
  endfunction

  // Norms
  function automatic longint norm_factor(longint x);
    return sat(rsh(x, 8), 16);
  endfunction

  function automatic scalar_t norm(lane_vector_t v);
    longint sum = 0;
    foreach (v.v[k])
      sum += v.v[k].i * norm_factor(v.v[k].i) + v.v[k].q * norm_factor(v.v[k].q);
    return flt(sum, 2 * v.e + 8);
  endfunction

  function automatic scalar_t normq(store_vector_t q, longint e);
    longint sum = 0;
    complex_t q24;
    foreach (q[n]) begin
      q24 = complex_sat(complex_rsh(q[n], 8), 24);
      sum += q24.i * norm_factor(q24.i) + q24.q * norm_factor(q24.q);
    end
    return flt(sum, 2 * (e + 8) + 8);
  endfunction

  // Vector operation
  function automatic lane_vector_t vector_op(complex_t a[COLUMNS], longint ba, longint ea, scalar_t c,
                                             lane_vector_t b, longint sign);
    lane_vector_t result;
    complex_t x[COLUMNS];
    longint e_top = ba + ea;
    longint e_x;
    longint l = 0;
    bit nonzero = 0;

    if (c.m != 0)
      e_top = max(e_top, 39 + c.e + b.e);
    e_top += 1;
    e_x = e_top - 51;

    foreach (x[k]) begin
      x[k].i = rsh(a[k].i, e_x - ea) + sign * rsh(c.m * b.v[k].i, e_x - c.e - b.e);
      x[k].q = rsh(a[k].q, e_x - ea) + sign * rsh(c.m * b.v[k].q, e_x - c.e - b.e);
      l = max(l, complex_len(x[k]));
      nonzero |= x[k].i != 0 || x[k].q != 0;
    end

    if (!nonzero) begin
      foreach (result.v[k])
        result.v[k] = '{i: 0, q: 0};
      result.e = EXPONENT_MIN;
      return result;
    end
    foreach (result.v[k])
      result.v[k] = complex_sat(complex_rsh(x[k], l - 23), 24);
    result.e = esat(e_x + l - 23);
    return result;
  endfunction

  // Port conversions
  function automatic beat_t beat_from_port(logic [63:0] data, logic [3:0] chain, logic last);
    beat_t beat;
    beat.u = '{i: longint'($signed(data[15:0])), q: longint'($signed(data[31:16]))};
    beat.y = '{i: longint'($signed(data[47:32])), q: longint'($signed(data[63:48]))};
    beat.chain = int'(chain);
    beat.last = last;
    return beat;
  endfunction

  function automatic logic [47:0] residual_to_port(complex_t r);
    logic [23:0] i = r.i[23:0];
    logic [23:0] q = r.q[23:0];
    return {q, i};
  endfunction

  function automatic string trace_line(trace_t t);
    string exponents;
    string scalars;
    exponents = $sformatf("it %0d Er %0d Mr %0d Mq %0d Eq %0d Ep %0d Es %0d Ew %0d", t.iteration, t.er, t.mr, t.mq,
                          t.eq, t.ep, t.es, t.ew);
    scalars = $sformatf("gamma %0d*2^%0d beta %0d*2^%0d alpha %0d*2^%0d divisor %0d*2^%0d", t.gamma.m, t.gamma.e,
                        t.beta.m, t.beta.e, t.alpha.m, t.alpha.e, t.divisor.m, t.divisor.e);
    return {exponents, " ", scalars};
  endfunction

  // Adapter state across captures
  class dpd_model;

    // Weight store and warm-start flags
    complex_t store[CHAINS][COLUMNS];
    bit store_valid[CHAINS];

    // Outcome of the last capture
    complex_t residual[$];
    logic [47:0] res_data[$];
    framing_t framing;
    bit error_short;
    bit error_long;
    bit error_chain;
    bit error_low_feedback;
    bit refit;
    int chain;
    longint feedback;
    int iterations_run;
    logic [63:0] wgt_data[WORDS];
    logic [3:0] wgt_chain;

    // RESULT register fields
    bit result_valid;
    logic [15:0] result_mantissa;
    logic [9:0] result_exponent;
    logic [3:0] result_chain;

    // Solver state
    complex_t phi[SAMPLES][COLUMNS];
    store_vector_t r0;
    store_vector_t r;
    store_vector_t q;
    longint er;
    longint mr;
    longint eq;
    longint mq;
    lane_vector_t w;
    lane_vector_t s;
    lane_vector_t p;
    scalar_t lambda;
    scalar_t gamma;
    scalar_t alpha;
    scalar_t energy;
    lane_vector_t s_history[$];
    lane_vector_t p_history[$];
    lane_vector_t w_history[$];
    trace_t trace[$];

    function new();
      core_reset();
      result_valid = 0;
      result_mantissa = 0;
      result_exponent = 0;
      result_chain = 0;
    endfunction

    function void core_reset();
      clear_warm();
    endfunction

    function void clear_warm();
      foreach (store_valid[c])
        store_valid[c] = 0;
    endfunction

    // Load prior weights
    function void load_prior();
      foreach (w.v[k]) begin
        if (store_valid[chain])
          w.v[k] = complex_rsh(store[chain][k], -8);
        else
          w.v[k] = '{i: k == 0 ? 8192 <<< 8 : 0, q: 0};
      end
      w.e = -21;
    endfunction

    // Check framing
    function void check_framing(beat_t beats[$]);
      framing = FRAMING_GOOD;
      foreach (beats[n]) begin
        if (framing != FRAMING_GOOD)
          break;
        if (n >= 1 && beats[n].chain != chain)
          framing = FRAMING_CHAIN;
        else if (beats[n].last && n < SAMPLES - 1)
          framing = FRAMING_SHORT;
        else if (!beats[n].last && n == SAMPLES - 1)
          framing = FRAMING_LONG;
      end
      error_short = framing == FRAMING_SHORT;
      error_long = framing == FRAMING_LONG;
      error_chain = framing == FRAMING_CHAIN;
    endfunction

    // Compute residuals against the prior weights
    function void capture(beat_t beats[$]);
      basis_t terms[];
      complex_t x;
      complex_t row;

      terms = new[beats.size()];
      residual.delete();
      res_data.delete();
      feedback = 0;
      mr = 0;
      er = -8;

      foreach (beats[n]) begin
        terms[n] = basis(beats[n].y);
        x = complex_rsh(beats[n].u, -21);
        for (int k = 0; k < COLUMNS; k++) begin
          row = n >= k / ORDERS ? terms[n - k / ORDERS].b[k % ORDERS] : '{i: 0, q: 0};
          x.i -= row.i * w.v[k].i - row.q * w.v[k].q;
          x.q -= row.i * w.v[k].q + row.q * w.v[k].i;
          if (n < SAMPLES)
            phi[n][k] = row;
        end
        x = complex_sat(complex_rsh(x, 13), 32);
        residual.push_back(complex_sat(x, 24));
        res_data.push_back(residual_to_port(complex_sat(x, 24)));
        if (n < SAMPLES) begin
          r0[n] = x;
          mr = max(mr, complex_len(x));
          feedback += terms[n].m2;
        end
      end
      r = r0;
    endfunction

    // Update r by the last alpha and q
    function void update_residual();
      longint top = mr + er;
      longint er_next;
      if (alpha.m != 0)
        top = max(top, 16 + alpha.e + mq + eq);
      er_next = esat(top + 1 - 31);
      mr = 0;
      foreach (r[n]) begin
        r[n].i = sat(rsh(r[n].i, er_next - er) - rsh(alpha.m * q[n].i, er_next - alpha.e - eq), 32);
        r[n].q = sat(rsh(r[n].q, er_next - er) - rsh(alpha.m * q[n].q, er_next - alpha.e - eq), 32);
        mr = max(mr, complex_len(r[n]));
      end
      er = er_next;
    endfunction

    // Column pass
    function void column_pass();
      complex_t acc[COLUMNS];
      complex_t r24;
      complex_t product;
      update_residual();
      foreach (acc[k])
        acc[k] = '{i: 0, q: 0};
      foreach (r[n]) begin
        r24 = complex_sat(complex_rsh(r[n], 8), 24);
        foreach (acc[k]) begin
          product = conj_mul(phi[n][k], r24);
          acc[k].i += product.i;
          acc[k].q += product.q;
        end
      end
      s = vector_op(acc, 49, er + 8, lambda, w, -1);
    endfunction

    // Row pass
    function void row_pass();
      complex_t t;
      complex_t product;
      mq = 0;
      foreach (q[n]) begin
        t = '{i: 0, q: 0};
        foreach (p.v[k]) begin
          product = complex_mul(phi[n][k], p.v[k]);
          t.i += product.i;
          t.q += product.q;
        end
        q[n] = complex_sat(complex_rsh(t, 13), 32);
        mq = max(mq, complex_len(q[n]));
      end
      eq = p.e + 13;
    endfunction

    // Rotated CGLS
    function void solve_weights(int iterations);
      trace_t t;
      scalar_t gamma_next;
      scalar_t beta;
      scalar_t divisor;
      bit first = 1;

      gamma = SCALAR_ZERO;
      alpha = SCALAR_ZERO;
      foreach (s.v[k])
        s.v[k] = '{i: 0, q: 0};
      s.e = EXPONENT_MIN;
      p = s;
      eq = 0;
      mq = 0;
      foreach (q[n])
        q[n] = '{i: 0, q: 0};
      s_history.delete();
      p_history.delete();
      w_history.delete();
      trace.delete();

      for (int it = 1; it <= iterations; it++) begin
        iterations_run = it;
        beta = SCALAR_ZERO;
        divisor = SCALAR_ZERO;

        column_pass();
        gamma_next = norm(s);
        s_history.push_back(s);
        if (gamma_next.m == 0)
          alpha = SCALAR_ZERO;
        else begin
          if (first)
            p = s;
          else begin
            beta = fdiv(gamma_next, gamma);
            p = vector_op(s.v, 23, s.e, beta, p, 1);
          end
          p_history.push_back(p);

          row_pass();
          divisor = fadd(normq(q, eq), fmul(lambda, norm(p)));
          if (divisor.m == 0)
            alpha = SCALAR_ZERO;
          else begin
            alpha = fdiv(gamma_next, divisor);
            w = vector_op(w.v, 23, w.e, alpha, p, 1);
          end
        end
        w_history.push_back(w);

        t.iteration = it;
        t.er = er;
        t.mr = mr;
        t.mq = mq;
        t.eq = eq;
        t.ep = p.e;
        t.es = s.e;
        t.ew = w.e;
        t.gamma = gamma_next;
        t.beta = beta;
        t.alpha = alpha;
        t.divisor = divisor;
        trace.push_back(t);

        if (alpha.m == 0)
          break;
        gamma = gamma_next;
        first = 0;
      end
    endfunction

    // Send weights and the result
    function void output_weights();
      complex_t w16[COLUMNS];
      foreach (w16[k]) begin
        w16[k] = complex_sat(complex_rsh(w.v[k], -13 - w.e), 16);
        store[chain][k] = w16[k];
      end
      store_valid[chain] = 1;
      foreach (wgt_data[b])
        wgt_data[b] = {w16[2 * b + 1].q[15:0], w16[2 * b + 1].i[15:0], w16[2 * b].q[15:0], w16[2 * b].i[15:0]};
      wgt_chain = chain[3:0];

      update_residual();
      energy = normq(r, er);
      result_valid = 1;
      result_mantissa = energy.m[15:0];
      result_exponent = energy.e[9:0];
      result_chain = chain[3:0];
    endfunction

    // One capture from beat 0 through cap_last
    function void process_capture(beat_t beats[$], snapshot_t snapshot);
      if (beats.size() == 0)
        $fatal(1, "process_capture: no beats");
      chain = beats[0].chain;
      if (snapshot.clear_warm)
        clear_warm();
      load_prior();
      check_framing(beats);
      capture(beats);

      refit = 0;
      error_low_feedback = 0;
      iterations_run = 0;
      if (framing != FRAMING_GOOD || !snapshot.chain_en[chain])
        return;
      if (feedback < longint'(snapshot.feedback_floor)) begin
        error_low_feedback = 1;
        return;
      end

      refit = 1;
      lambda = flt(longint'(snapshot.damping_mantissa), longint'($signed(snapshot.damping_exponent)));
      solve_weights(snapshot.iterations == 0 ? 1 : int'(snapshot.iterations));
      output_weights();
    endfunction

  endclass

endpackage
