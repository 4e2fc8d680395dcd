// Reference model self-test

module dpd_model_selftest;

  import dpd_model_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void check(string name, longint got, longint expected);
    if (got == expected) begin
      passed++;
      $display("pass  %s = %0d", name, got);
    end
    else begin
      failed++;
      $display("FAIL  %s = %0d, expected %0d", name, got, expected);
    end
  endfunction

  function automatic void check_scalar(string name, scalar_t got, longint m, longint e);
    check({name, " mantissa"}, got.m, m);
    check({name, " exponent"}, got.e, e);
  endfunction

  scalar_t a;
  scalar_t b;
  basis_t terms;
  lane_vector_t v;
  lane_vector_t zero_vector;
  complex_t columns[COLUMNS];
  store_vector_t q;
  dpd_model model;
  beat_t beats[$];
  snapshot_t snapshot;

  // Make a capture of a given length, chain change and last beat
  function automatic void make_beats(int count, int last_at, int change_at, bit feedback);
    beat_t beat;
    beats.delete();
    for (int n = 0; n < count; n++) begin
      beat.u = '{i: 1000 + 3 * n, q: -700 + 5 * n};
      beat.y = feedback ? beat.u : '{i: 0, q: 0};
      beat.chain = n >= change_at ? 9 : 2;
      beat.last = n == last_at;
      beats.push_back(beat);
    end
  endfunction

  function automatic void check_outcome(string name, int residuals, framing_t framing, bit low_feedback,
                                        bit refit);
    check({name, " residuals"}, longint'(model.res_data.size()), longint'(residuals));
    check({name, " framing"}, longint'(model.framing), longint'(framing));
    check({name, " short"}, longint'(model.error_short), longint'(framing == FRAMING_SHORT));
    check({name, " long"}, longint'(model.error_long), longint'(framing == FRAMING_LONG));
    check({name, " chain"}, longint'(model.error_chain), longint'(framing == FRAMING_CHAIN));
    check({name, " low feedback"}, longint'(model.error_low_feedback), longint'(low_feedback));
    check({name, " refit"}, longint'(model.refit), longint'(refit));
  endfunction

  initial begin
    $display("model self-test: rsh");
    check("rsh(5, 1)", rsh(5, 1), 3);
    check("rsh(3, 1)", rsh(3, 1), 2);
    check("rsh(-3, 1)", rsh(-3, 1), -1);
    check("rsh(-5, 1)", rsh(-5, 1), -2);
    check("rsh(-1, 1)", rsh(-1, 1), 0);
    check("rsh(-6, 2)", rsh(-6, 2), -1);
    check("rsh(-7, 2)", rsh(-7, 2), -2);
    check("rsh(-10, 2)", rsh(-10, 2), -2);
    check("rsh(-11, 2)", rsh(-11, 2), -3);
    check("rsh(9, 0)", rsh(9, 0), 9);
    check("rsh(3, -2)", rsh(3, -2), 12);
    check("rsh(-3, -2)", rsh(-3, -2), -12);
    check("rsh(-2^62 - 1, 63)", rsh(-(64'sd1 <<< 62) - 1, 63), -1);
    check("rsh(-2^62 - 1, 200)", rsh(-(64'sd1 <<< 62) - 1, 200), -1);
    check("rsh(-2^62, 63)", rsh(-(64'sd1 <<< 62), 63), 0);
    check("rsh(2^50, 70)", rsh(64'sd1 <<< 50, 70), 0);

    $display("model self-test: sat, usat, len, esat");
    check("sat(40000, 16)", sat(40000, 16), 32767);
    check("sat(-40000, 16)", sat(-40000, 16), -32768);
    check("sat(-32768, 16)", sat(-32768, 16), -32768);
    check("sat(2^31, 32)", sat(64'sd1 <<< 31, 32), 2147483647);
    check("sat(-2^23 - 1, 24)", sat(-(64'sd1 <<< 23) - 1, 24), -8388608);
    check("usat(70000, 16)", usat(70000, 16), 65535);
    check("usat(5, 16)", usat(5, 16), 5);
    check("len(-1)", len(-1), 0);
    check("len(0)", len(0), 0);
    check("len(1)", len(1), 1);
    check("len(-2)", len(-2), 1);
    check("len(255)", len(255), 8);
    check("len(256)", len(256), 9);
    check("len(-256)", len(-256), 8);
    check("len(-257)", len(-257), 9);
    check("esat(600)", esat(600), 511);
    check("esat(-600)", esat(-600), -512);

    $display("model self-test: scalar float");
    check_scalar("flt(0, 5)", flt(0, 5), 0, -512);
    check_scalar("flt(1, 0)", flt(1, 0), 32768, -15);
    check_scalar("flt(65535, 0)", flt(65535, 0), 65535, 0);
    check_scalar("flt(131071, 0)", flt(131071, 0), 65535, 1);
    check_scalar("flt(1, 520)", flt(1, 520), 32768, 505);
    check_scalar("flt(1, -600)", flt(1, -600), 32768, -512);

    a = '{m: 32768, e: 0};
    b = '{m: 32768, e: 0};
    check_scalar("fmul(2^15, 2^15)", fmul(a, b), 32768, 15);
    a = '{m: 65535, e: 0};
    b = '{m: 65535, e: 0};
    check_scalar("fmul(65535, 65535)", fmul(a, b), 65534, 16);
    a = '{m: 32768, e: 500};
    b = '{m: 32768, e: 500};
    check_scalar("fmul saturates", fmul(a, b), 32768, 511);
    check_scalar("fmul by zero", fmul(a, SCALAR_ZERO), 0, -512);

    a = '{m: 40000, e: 10};
    b = '{m: 50000, e: -10};
    check_scalar("fadd d = 20", fadd(a, b), 40000, 10);
    b = '{m: 65535, e: -6};
    check_scalar("fadd d = 16", fadd(a, b), 40000, 10);
    b = '{m: 65535, e: -5};
    check_scalar("fadd d = 15", fadd(a, b), 40001, 10);
    a = '{m: 50000, e: 3};
    b = '{m: 50000, e: 3};
    check_scalar("fadd carry", fadd(a, b), 50000, 4);
    check_scalar("fadd of zero", fadd(SCALAR_ZERO, b), 50000, 3);

    a = '{m: 32768, e: 0};
    b = '{m: 65535, e: 0};
    check_scalar("fdiv(2^15, 65535)", fdiv(a, b), 32768, -16);
    a = '{m: 65535, e: 0};
    b = '{m: 32768, e: 0};
    check_scalar("fdiv(65535, 2^15)", fdiv(a, b), 65535, -15);
    check_scalar("fdiv by zero", fdiv(a, SCALAR_ZERO), 0, -512);

    $display("model self-test: basis");
    terms = basis('{i: 16384, q: 0});
    check("m2 of 16384", terms.m2, 8192);
    check("m4 of 16384", terms.m4, 2048);
    check("m6 of 16384", terms.m6, 512);
    check("b3 of 16384", terms.b[1].i, 4096);
    check("b5 of 16384", terms.b[2].i, 1024);
    check("b7 of 16384", terms.b[3].i, 256);
    terms = basis('{i: -32768, q: -32768});
    check("m2 of full scale", terms.m2, 65535);
    check("m4 of full scale", terms.m4, 65535);
    check("b3 of full scale", terms.b[1].q, -32768);

    $display("model self-test: norms and vector operation");
    foreach (zero_vector.v[k])
      zero_vector.v[k] = '{i: 0, q: 0};
    zero_vector.e = -21;
    v = zero_vector;
    v.v[0].i = 256;
    v.e = 0;
    check_scalar("norm of 256", norm(v), 32768, 1);
    foreach (q[n])
      q[n] = '{i: 0, q: 0};
    q[7].q = 65536;
    check_scalar("normq of 65536", normq(q, -8), 32768, 1);

    foreach (columns[k])
      columns[k] = '{i: 0, q: 0};
    v = vector_op(columns, 49, -30, '{m: 40000, e: 3}, zero_vector, -1);
    check("vector_op of zeros exponent", v.e, -512);
    check("vector_op of zeros mantissa", v.v[5].i, 0);
    columns[0].i = 1;
    v = vector_op(columns, 23, 0, SCALAR_ZERO, zero_vector, 1);
    check("vector_op of one mantissa", v.v[0].i, 4194304);
    check("vector_op of one exponent", v.e, -22);

    $display("model self-test: capture framing and refit");
    model = new();
    snapshot = '{chain_en: 16'hffff, iterations: 3, damping_mantissa: 0, damping_exponent: 0, feedback_floor: 16,
                 clear_warm: 0};
    make_beats(101, 100, 1000, 1);
    model.process_capture(beats, snapshot);
    check_outcome("short capture", 101, FRAMING_SHORT, 0, 0);
    make_beats(601, 600, 1000, 1);
    model.process_capture(beats, snapshot);
    check_outcome("long capture", 601, FRAMING_LONG, 0, 0);
    make_beats(701, 700, 200, 1);
    model.process_capture(beats, snapshot);
    check_outcome("chain change", 701, FRAMING_CHAIN, 0, 0);
    make_beats(201, 200, 200, 1);
    model.process_capture(beats, snapshot);
    check_outcome("chain change on the last beat", 201, FRAMING_CHAIN, 0, 0);
    make_beats(512, 511, 1000, 0);
    model.process_capture(beats, snapshot);
    check_outcome("zero feedback", 512, FRAMING_GOOD, 1, 0);
    snapshot.chain_en = 16'hfffb;
    model.process_capture(beats, snapshot);
    check_outcome("disabled chain", 512, FRAMING_GOOD, 0, 0);
    check("residual of beat 3 through the identity", longint'(model.res_data[3]), longint'({24'(-685 * 256), 24'(1009 * 256)}));
    check("chain 2 not yet valid", longint'(model.store_valid[2]), 0);

    // Identity feedback leaves no residual, so gamma' is zero at once
    snapshot.chain_en = 16'hffff;
    make_beats(512, 511, 1000, 1);
    model.process_capture(beats, snapshot);
    check_outcome("identity feedback", 512, FRAMING_GOOD, 0, 1);
    check("identity feedback iterations", longint'(model.iterations_run), 1);
    check("identity feedback word 0", model.wgt_data[0], 64'h0000_0000_0000_2000);
    check("identity feedback word 15", model.wgt_data[15], 0);
    check("identity feedback chain", longint'(model.wgt_chain), 2);
    check("identity feedback energy", longint'(model.result_mantissa), 0);
    check("identity feedback energy exponent", longint'($signed(model.result_exponent)), -512);
    check("chain 2 valid", longint'(model.store_valid[2]), 1);
    snapshot.clear_warm = 1;
    make_beats(101, 100, 1000, 1);
    model.process_capture(beats, snapshot);
    check("clear-warm on a discarded capture", longint'(model.store_valid[2]), 0);

    // Zero feedback with lambda 0 and no floor ends at a zero gamma'
    snapshot.clear_warm = 0;
    snapshot.feedback_floor = 0;
    make_beats(512, 511, 1000, 0);
    model.process_capture(beats, snapshot);
    check_outcome("zero feedback, no floor", 512, FRAMING_GOOD, 0, 1);
    check("zero feedback iterations", longint'(model.iterations_run), 1);
    check("zero feedback word 0", model.wgt_data[0], 64'h0000_0000_0000_2000);
    check("zero feedback energy is u", longint'(model.result_mantissa != 0), 1);
    model.core_reset();
    check("core reset clears chain 2", longint'(model.store_valid[2]), 0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "model self-test failed");
    $finish;
  end

endmodule
