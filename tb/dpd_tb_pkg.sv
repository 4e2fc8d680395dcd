// Almach-DPD bench types and stimulus

package dpd_tb_pkg;

  import dpd_model_pkg::*;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CHAIN_EN = 12'h008;
  localparam logic [11:0] ADDR_ITERATIONS = 12'h00C;
  localparam logic [11:0] ADDR_DAMPING = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_ERRORS = 12'h018;
  localparam logic [11:0] ADDR_RESULT = 12'h01C;
  localparam logic [11:0] ADDR_FLOOR = 12'h020;

  // ERRORS bits
  localparam logic [4:0] ERROR_SHORT = 5'b00001;
  localparam logic [4:0] ERROR_LONG = 5'b00010;
  localparam logic [4:0] ERROR_CHAIN = 5'b00100;
  localparam logic [4:0] ERROR_LOW_FEEDBACK = 5'b01000;
  localparam logic [4:0] ERROR_WEIGHT_STALL = 5'b10000;

  // STATUS phases
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_PRIOR = 1;
  localparam int PHASE_CAPTURE = 2;
  localparam int PHASE_DRAIN = 3;
  localparam int PHASE_COLUMN = 4;
  localparam int PHASE_ROW = 5;
  localparam int PHASE_OUTPUT = 6;

  // One beat as the capture port carries it
  typedef struct {
    logic [63:0] data;
    logic [3:0] chain;
    logic last;
  } port_beat_t;

  typedef port_beat_t beat_list_t[$];

  // Software view of the registers
  typedef struct {
    bit run;
    bit clear_warm;
    logic [15:0] chain_en;
    logic [7:0] iterations;
    logic [25:0] damping;
    logic [24:0] floor;
    logic [4:0] errors;
  } registers_t;

  function automatic registers_t register_reset_values();
    registers_t r;
    r.run = 0;
    r.clear_warm = 0;
    r.chain_en = 16'hFFFF;
    r.iterations = 8'd4;
    r.damping = 26'd0;
    r.floor = 25'd16;
    r.errors = 5'd0;
    return r;
  endfunction

  function automatic snapshot_t snapshot_of(registers_t r);
    snapshot_t s;
    s.chain_en = r.chain_en;
    s.iterations = r.iterations;
    s.damping_mantissa = r.damping[15:0];
    s.damping_exponent = r.damping[25:16];
    s.feedback_floor = r.floor;
    s.clear_warm = r.clear_warm;
    return s;
  endfunction

  function automatic bit same_snapshot(snapshot_t a, snapshot_t b);
    return a.chain_en == b.chain_en && a.iterations == b.iterations
        && a.damping_mantissa == b.damping_mantissa && a.damping_exponent == b.damping_exponent
        && a.feedback_floor == b.feedback_floor && a.clear_warm == b.clear_warm;
  endfunction

  // Apply one APB write to the software view
  function automatic registers_t apply_write(registers_t r, logic [11:0] address, logic [31:0] data,
                                             logic [3:0] strobe);
    logic [31:0] mask;
    logic [31:0] old;
    logic [31:0] merged;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    case ({address[11:2], 2'b00})
      ADDR_CTRL: begin
        if (strobe[0]) begin
          r.run = data[0];
          if (data[1])
            r.clear_warm = 1;
        end
      end
      ADDR_CHAIN_EN: begin
        merged = (32'(r.chain_en) & ~mask) | (data & mask);
        r.chain_en = merged[15:0];
      end
      ADDR_ITERATIONS: begin
        if (strobe[0])
          r.iterations = data[7:0] == 0 ? 8'd1 : data[7:0];
      end
      ADDR_DAMPING: begin
        old = 32'(r.damping);
        merged = (old & ~mask) | (data & mask);
        r.damping = merged[25:0];
      end
      ADDR_ERRORS: begin
        if (strobe[0])
          r.errors &= ~data[4:0];
      end
      ADDR_FLOOR: begin
        old = 32'(r.floor);
        merged = (old & ~mask) | (data & mask);
        r.floor = merged[24:0];
      end
      default: ;
    endcase
    return r;
  endfunction

  function automatic bit is_register(logic [11:0] address);
    return address[11:2] <= 10'd8;
  endfunction

  // Deterministic random numbers, the same in every simulator
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Draw from lo to hi inclusive
    function int range(int lo, int hi);
      longint unsigned span = longint'(hi) - longint'(lo) + 1;
      return lo + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction
  endclass

  function automatic logic [15:0] clip16(real x);
    longint v = longint'(x);
    if (v > 32767)
      v = 32767;
    if (v < -32768)
      v = -32768;
    return v[15:0];
  endfunction

  function automatic logic [63:0] pack_beat(logic [15:0] u_i, logic [15:0] u_q, logic [15:0] y_i,
                                            logic [15:0] y_q);
    return {y_q, y_i, u_q, u_i};
  endfunction

  // Frame a sample list as one capture
  function automatic beat_list_t frame(logic [63:0] samples[$], int chain, int last_at);
    beat_list_t beats;
    port_beat_t b;
    foreach (samples[n]) begin
      b.data = samples[n];
      b.chain = chain[3:0];
      b.last = n == last_at;
      beats.push_back(b);
    end
    return beats;
  endfunction

  // Band-limited complex drive and the feedback of a compressing amplifier with memory
  function automatic void amplifier_samples(bench_random rng, int count, real rms, real drive_gain,
                                            ref logic [63:0] samples[$]);
    real noise_i[$];
    real noise_q[$];
    real u_i[$];
    real u_q[$];
    real scale;
    real power;
    real a_i;
    real a_q;
    real y_i;
    real y_q;
    real m;
    samples.delete();
    for (int n = 0; n < count + 4; n++) begin
      noise_i.push_back(rng.uniform() - 0.5);
      noise_q.push_back(rng.uniform() - 0.5);
    end

    // Filter with a five-tap moving sum
    power = 0;
    for (int n = 0; n < count; n++) begin
      a_i = 0;
      a_q = 0;
      for (int t = 0; t < 5; t++) begin
        a_i += noise_i[n + t];
        a_q += noise_q[n + t];
      end
      u_i.push_back(a_i);
      u_q.push_back(a_q);
      power += a_i * a_i + a_q * a_q;
    end
    scale = rms * 32768.0 / $sqrt(power / count + 1.0e-30);

    // Compress the peaks and add one sample of memory
    for (int n = 0; n < count; n++) begin
      a_i = u_i[n] * scale;
      a_q = u_q[n] * scale;
      m = (a_i * a_i + a_q * a_q) / (32768.0 * 32768.0);
      y_i = drive_gain * (a_i * (1.0 - 0.35 * m) - 0.08 * a_q * m);
      y_q = drive_gain * (a_q * (1.0 - 0.35 * m) + 0.08 * a_i * m);
      if (n > 0) begin
        y_i += 0.06 * u_i[n - 1] * scale - 0.02 * u_q[n - 1] * scale;
        y_q += 0.06 * u_q[n - 1] * scale + 0.02 * u_i[n - 1] * scale;
      end
      samples.push_back(pack_beat(clip16(a_i), clip16(a_q), clip16(y_i), clip16(y_q)));
    end
  endfunction

  // Uniform random samples over the whole range
  function automatic void random_samples(bench_random rng, int count, ref logic [63:0] samples[$]);
    samples.delete();
    for (int n = 0; n < count; n++)
      samples.push_back(64'(rng.next()));
  endfunction

  // Drive of twice the feedback of seven samples before, which a refit fits with the weight of delay 7
  function automatic void delayed_drive_samples(bench_random rng, int level, ref logic [63:0] samples[$]);
    int y_i[$];
    int y_q[$];
    samples.delete();
    for (int n = 0; n < SAMPLES; n++) begin
      y_i.push_back(rng.range(-level, level));
      y_q.push_back(rng.range(-level, level));
    end
    for (int n = 0; n < SAMPLES; n++) begin
      if (n < 7)
        samples.push_back(pack_beat(16'd0, 16'd0, 16'(y_i[n]), 16'(y_q[n])));
      else
        samples.push_back(pack_beat(16'(2 * y_i[n - 7]), 16'(2 * y_q[n - 7]), 16'(y_i[n]), 16'(y_q[n])));
    end
  endfunction

  // Feedback in the last samples only and no drive, which leaves the basis column of delay 7 empty
  function automatic void late_feedback_samples(bench_random rng, int level, int first, ref logic [63:0] samples[$]);
    samples.delete();
    for (int n = 0; n < SAMPLES; n++) begin
      if (n < first)
        samples.push_back(64'd0);
      else
        samples.push_back(pack_beat(16'd0, 16'd0, 16'(rng.range(-level, level)), 16'(rng.range(-level, level))));
    end
  endfunction

  // Feedback energy F of the first 512 samples
  function automatic longint feedback_energy(logic [63:0] samples[$]);
    longint sum = 0;
    basis_t b;
    complex_t y;
    for (int n = 0; n < samples.size() && n < SAMPLES; n++) begin
      y.i = longint'($signed(samples[n][47:32]));
      y.q = longint'($signed(samples[n][63:48]));
      b = basis(y);
      sum += b.m2;
    end
    return sum;
  endfunction

endpackage
