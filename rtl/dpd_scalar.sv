// Scalar unit

module dpd_scalar
  import dpd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Sequencer
  input  logic [3:0]         op,
  input  logic               op_start,
  input  logic [1:0]         kind,
  output logic               op_done,
  input  logic               column_end,
  input  logic               stream_start,
  input  logic               stream_read,
  input  logic               stream_write,
  input  logic               result_mode,
  output logic               gamma_zero,
  output logic               divisor_zero,

  // Snapshot and capture
  input  logic [15:0]        damping_mant,
  input  logic [9:0]         damping_exp,
  input  logic [5:0]         capture_mr,

  // Reduction tree
  input  logic signed [47:0] tree_re,
  input  logic signed [47:0] tree_im,
  input  logic               tree_valid,
  input  logic               tree_row,
  input  logic [5:0]         tree_max_len,
  input  logic               tree_max_valid,

  // Vector store
  output logic               r_read,
  output logic               r_write,
  output logic [8:0]         r_addr,
  output logic [63:0]        r_wdata,
  input  logic [63:0]        r_rdata,
  output logic               q_read,
  output logic               q_write,
  output logic [8:0]         q_addr,
  output logic [63:0]        q_wdata,
  input  logic [63:0]        q_rdata,

  // Lane parameters and results
  output logic [15:0]        scale,
  output logic [5:0]         shift_a,
  output logic [5:0]         shift_c,
  output logic [5:0]         normalize_shift,
  output logic               normalize_lift,
  output logic signed [23:0] r24_re,
  output logic signed [23:0] r24_im,
  output logic signed [6:0]  out_shift,
  output scalar_t            result
);

  // Float functions
  localparam logic [1:0] FUNC_FLT = 2'd0;
  localparam logic [1:0] FUNC_MUL = 2'd1;
  localparam logic [1:0] FUNC_ADD = 2'd2;
  localparam logic [1:0] FUNC_DIV = 2'd3;

  // Unit reset
  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // Solver state
  logic signed [12:0] er, er_next, eq, es, ep, ew;
  logic [5:0] mr, mq;
  scalar_t lambda, gamma, gamma_next, beta, alpha, divisor, norm_p, norm_q, damped;
  logic first;
  logic signed [12:0] vector_ex;
  logic [1:0] vector_kind;
  logic [5:0] shift_r;
  logic [5:0] shift_q;
  logic [5:0] max_len_q;
  logic [49:0] tree_sum;
  logic [49:0] norm_sum;
  logic [30:0] magnitude_r;
  logic [30:0] magnitude_q;

  assign gamma_zero = gamma_next.m == '0;
  assign divisor_zero = divisor.m == '0;
  // Normalize a short vector from a lift of 23 places, so that its shift is a right shift too
  logic [5:0] max_len_now;

  assign max_len_now = tree_max_valid ? tree_max_len : max_len_q;
  assign normalize_lift = max_len_now < 6'd23;
  assign normalize_shift = normalize_lift ? max_len_now : max_len_now - 6'd23;

  // Operation control
  logic [3:0] op_q;
  logic [3:0] step;
  logic       running;
  logic       waiting;
  logic       float_start;
  logic [1:0] float_func;
  scalar_t    float_a;
  scalar_t    float_b;
  logic [49:0] float_x;
  logic signed [12:0] float_e;
  scalar_t    float_result;
  logic       float_done;
  logic       float_needed;
  logic       last_step;
  logic       stop_now;

  // Clock gate
  logic scalar_clk;
  logic stream_busy;

  dpd_clock_gate u_gate (
    .clk(clk),
    .enable(op_start || running || op_done || float_done || stream_start || stream_read || stream_busy
            || column_end || tree_valid || tree_max_valid || rst_q),
    .test_enable(scan_en), .gated_clk(scalar_clk)
  );

  dpd_float u_float (
    .clk(scalar_clk), .rst(rst_q), .start(float_start), .func(float_func), .a(float_a), .b(float_b),
    .x(float_x), .x_exponent(float_e), .result(float_result), .done(float_done)
  );

  // Steps of each operation
  // A chained operation ends early where the solve stops, or where the first iteration needs no beta.
  // The divisor chain reports its end once w can be scaled, and finishes the column setup after that.
  logic [3:0] op_now;
  logic       active;
  logic       vector_step;
  logic       setup_step;
  logic       second_half;
  logic       report_step;

  assign active = running || op_start;
  assign op_now = op_start ? op : op_q;

  always_comb begin
    float_needed = 1'b0;
    float_func = FUNC_FLT;
    float_a = gamma_next;
    float_b = gamma;
    float_x = tree_sum;
    float_e = es * 13'sd2 + 13'sd8;
    last_step = 1'b0;
    stop_now = 1'b0;
    vector_step = 1'b0;
    setup_step = 1'b0;
    second_half = 1'b0;
    report_step = 1'b0;
    case (op_now)
      SC_INIT: begin
        float_needed = 1'b1;
        float_x = 50'(damping_mant);
        float_e = 13'($signed(damping_exp));
        last_step = 1'b1;
      end
      SC_COLUMN_SETUP: begin
        setup_step = 1'b1;
        second_half = step == 4'd1;
        last_step = second_half;
      end
      SC_VECTOR_SETUP: begin
        vector_step = 1'b1;
        last_step = 1'b1;
      end
      SC_NORM_S: begin
        case (step)
          4'd0: begin
            float_needed = 1'b1;
            stop_now = (float_result.m == '0) || first;
          end
          4'd1: begin
            float_needed = 1'b1;
            float_func = FUNC_DIV;
          end
          default: begin
            vector_step = 1'b1;
            last_step = 1'b1;
          end
        endcase
      end
      SC_NORM_P: begin
        float_needed = 1'b1;
        float_e = ep * 13'sd2 + 13'sd8;
        if (step != 4'd0) begin
          float_func = FUNC_MUL;
          float_a = lambda;
          float_b = norm_p;
          last_step = 1'b1;
        end
      end
      SC_DIVISOR: begin
        float_x = norm_sum;
        float_e = (eq + 13'sd8) * 13'sd2 + 13'sd8;
        case (step)
          4'd0: ;
          4'd1: float_needed = 1'b1;
          4'd2: begin
            float_needed = 1'b1;
            float_func = FUNC_ADD;
            float_a = norm_q;
            float_b = damped;
            stop_now = float_result.m == '0;
          end
          4'd3: begin
            float_needed = 1'b1;
            float_func = FUNC_DIV;
            float_b = divisor;
          end
          4'd4: begin
            vector_step = 1'b1;
            report_step = 1'b1;
          end
          default: begin
            setup_step = 1'b1;
            second_half = step == 4'd6;
            last_step = second_half;
          end
        endcase
      end
      SC_RESULT: begin
        float_needed = 1'b1;
        float_x = norm_sum;
        float_e = (er_next + 13'sd8) * 13'sd2 + 13'sd8;
        last_step = 1'b1;
      end
      default: last_step = 1'b1;
    endcase
  end

  assign float_start = active && !waiting && float_needed;

  // Step through an operation
  logic step_ends;
  logic op_reported;

  assign step_ends = active && (waiting ? float_done : !float_needed);

  always_ff @(posedge scalar_clk) begin
    if (rst_q) begin
      running <= 1'b0;
      waiting <= 1'b0;
      op_done <= 1'b0;
      op_reported <= 1'b0;
      step <= '0;
    end else begin
      op_done <= 1'b0;
      if (op_start) begin
        running <= 1'b1;
        op_reported <= 1'b0;
      end
      if (float_start)
        waiting <= 1'b1;
      if (step_ends) begin
        waiting <= 1'b0;
        step <= step + 1'b1;
        if (report_step) begin
          op_done <= 1'b1;
          op_reported <= 1'b1;
        end
        if (last_step || (waiting && stop_now)) begin
          running <= 1'b0;
          step <= '0;
          op_done <= !(op_reported && !op_start) && !report_step;
        end
      end
    end
  end

  always_ff @(posedge scalar_clk) begin
    if (op_start)
      op_q <= op;
  end

  // Exponent choices
  logic [1:0]         kind_now;
  logic signed [12:0] top_r;
  logic signed [12:0] top_q;
  logic signed [12:0] vector_top_a;
  logic signed [12:0] vector_top_c;
  logic signed [12:0] vector_ex_next;
  logic signed [12:0] vector_ea;
  logic signed [12:0] vector_ceb;
  scalar_t            vector_c;
  logic signed [12:0] vector_eb;
  logic signed [12:0] normalized_e;

  assign top_r = 13'(mr) + er;
  assign top_q = 13'sd16 + 13'(alpha.e) + 13'(mq) + eq;

  always_comb begin
    if (op_start)
      kind_now = (op == SC_NORM_S) ? KIND_P : (op == SC_DIVISOR) ? KIND_W : kind;
    else
      kind_now = vector_kind;
    case (kind_now)
      KIND_S: begin
        vector_ea = er + 13'sd8;
        vector_top_a = er + 13'sd57;
        vector_c = lambda;
        vector_eb = ew;
      end
      KIND_P: begin
        vector_ea = es;
        vector_top_a = es + 13'sd23;
        vector_c = beta;
        vector_eb = ep;
      end
      default: begin
        vector_ea = ew;
        vector_top_a = ew + 13'sd23;
        vector_c = alpha;
        vector_eb = ep;
      end
    endcase
    vector_ceb = 13'(vector_c.e) + vector_eb;
    vector_top_c = 13'sd39 + vector_ceb;
    vector_ex_next = (((vector_c.m != '0) && (vector_top_c > vector_top_a)) ? vector_top_c : vector_top_a) - 13'sd50;
    normalized_e = (tree_max_len == '0) ? -13'sd512 : 13'(esat(vector_ex + 13'(tree_max_len) - 13'sd23));
  end

  // Carry out the steps
  logic [6:0] magnitude_r_length;
  logic [6:0] magnitude_q_length;

  assign magnitude_r_length = bit_length(64'(magnitude_r));
  assign magnitude_q_length = bit_length(64'(magnitude_q));

  always_ff @(posedge scalar_clk) begin
    if (step_ends && !waiting) begin
      if (setup_step) begin
        if (!second_half)
          er_next <= 13'(esat((((alpha.m != '0) && (top_q > top_r)) ? top_q : top_r) - 13'sd30));
        else begin
          shift_r <= right_clamp(er_next - er + 13'sd31);
          shift_q <= right_clamp(er_next - 13'(alpha.e) - eq + 13'sd15);
        end
      end
      if (vector_step) begin
        vector_ex <= vector_ex_next;
        scale <= vector_c.m;
        shift_a <= right_clamp(vector_ex_next - vector_ea + ((kind_now == KIND_S) ? 13'sd1 : 13'sd27));
        shift_c <= right_clamp(vector_ex_next - vector_ceb + 13'sd11);
      end
      if (op_now == SC_DIVISOR && step == 4'd0) begin
        eq <= ep + 13'sd13;
        mq <= magnitude_q_length[5:0];
      end
    end

    if (op_start) begin
      vector_kind <= kind_now;
      if (op == SC_INIT) begin
        er <= -13'sd8;
        mr <= capture_mr;
        alpha <= SCALAR_ZERO;
        gamma <= SCALAR_ZERO;
        eq <= '0;
        mq <= '0;
        ew <= -13'sd21;
        first <= 1'b1;
      end
    end

    // Take each float result
    if (waiting && float_done) begin
      case (op_q)
        SC_INIT: lambda <= float_result;
        SC_NORM_S: begin
          if (step == 4'd0) begin
            gamma_next <= float_result;
            if (float_result.m == '0)
              alpha <= SCALAR_ZERO;
            else if (first)
              ep <= es;
          end else
            beta <= float_result;
        end
        SC_NORM_P: begin
          if (step == 4'd0)
            norm_p <= float_result;
          else
            damped <= float_result;
        end
        SC_DIVISOR: begin
          case (step)
            4'd1: norm_q <= float_result;
            4'd2: begin
              divisor <= float_result;
              if (float_result.m == '0)
                alpha <= SCALAR_ZERO;
            end
            default: begin
              alpha <= float_result;
              gamma <= gamma_next;
              first <= 1'b0;
            end
          endcase
        end
        SC_RESULT: result <= float_result;
        default: ;
      endcase
    end

    // Start a column pass, finish one, or normalize a vector
    if (stream_start && stream_write)
      er <= er_next;
    if (column_end)
      mr <= magnitude_r_length[5:0];
    if (tree_max_valid) begin
      case (vector_kind)
        KIND_S: es <= normalized_e;
        KIND_P: ep <= normalized_e;
        default: ew <= normalized_e;
      endcase
    end
  end

  // Latch the tree results
  always_ff @(posedge scalar_clk) begin
    if (tree_valid && !tree_row)
      tree_sum <= 50'(tree_re);
    if (tree_max_valid)
      max_len_q <= tree_max_len;
  end

  always_ff @(posedge clk)
    out_shift <= shift_clamp(-13'sd13 - ew);

  // Align a store value for a rounded shift
  // Each term is lifted first, r by 31 places and alpha times q by 15, so that every shift is a right shift.
  function automatic logic signed [63:0] align(input logic signed [62:0] x, input logic [5:0] s);
    if (s == '0)
      return $signed({x, 1'b0});
    return $signed({x[62], x}) >>> (s - 6'd1);
  endfunction

  // Saturate a term to 35 bits before the subtraction
  // Either term stays below 2**30 unless the residual exponent saturates, so the bound changes no result
  // that the exponents can reach, and it keeps the subtraction short.
  function automatic logic signed [34:0] sat35(input logic signed [63:0] x);
    if (x > 64'sd17179869183)
      return 35'sh3ffffffff;
    if (x < -64'sd17179869184)
      return 35'sh400000000;
    return x[34:0];
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [63:0] x);
    if (x > 64'sd2147483647)
      return 32'sh7fffffff;
    if (x < -64'sd2147483648)
      return 32'sh80000000;
    return x[31:0];
  endfunction

  function automatic logic signed [23:0] round_sat24(input logic signed [31:0] x);
    logic signed [25:0] rounded;
    rounded = 26'(x >>> 7) + 26'sd1;
    rounded = rounded >>> 1;
    if (rounded > 26'sd8388607)
      return 24'sh7fffff;
    return rounded[23:0];
  endfunction

  // Stream valids
  // A read request at edge t returns its word in the store's register at edge t+3.
  logic [9:1] stream_stage;
  logic [8:0] read_count;
  logic [8:0] write_count;
  logic [8:0] q_count;

  always_ff @(posedge scalar_clk) begin
    if (rst_q)
      stream_stage <= '0;
    else
      stream_stage <= {stream_stage[8:1], stream_read};
  end

  always_ff @(posedge scalar_clk) begin
    if (stream_start) begin
      read_count <= '0;
      write_count <= '0;
      q_count <= '0;
    end else begin
      if (stream_read)
        read_count <= read_count + 1'b1;
      if (r_write)
        write_count <= write_count + 1'b1;
      if (q_write)
        q_count <= q_count + 1'b1;
    end
  end

  assign r_read = stream_read;
  assign q_read = stream_read;
  assign r_write = stream_write && stream_stage[9];
  assign r_addr = r_write ? write_count : read_count;

  // Update r by alpha and q
  logic signed [31:0] r_in_re, r_in_im, q_in_re, q_in_im;
  logic signed [40:0] q_low_re, q_low_im;
  logic signed [40:0] q_high_re, q_high_im;
  logic signed [63:0] r_align_re, r_align_im;
  logic signed [48:0] q_product_re, q_product_im;
  logic signed [62:0] r_term_re, r_term_im;
  logic signed [63:0] q_align_re, q_align_im;
  logic signed [34:0] r_term2_re, r_term2_im;
  logic signed [34:0] q_term_re, q_term_im;
  logic signed [34:0] r_term3_re, r_term3_im;
  logic signed [31:0] r_new_re, r_new_im;
  logic signed [63:0] round_r;
  logic signed [63:0] round_q;

  assign r_in_re = r_rdata[31:0];
  assign r_in_im = r_rdata[63:32];
  // Take q only with a live alpha
  // A first column pass reads q words that no row pass has written, and a zero alpha must not multiply them.
  assign q_in_re = (alpha.m != '0) ? q_rdata[31:0] : '0;
  assign q_in_im = (alpha.m != '0) ? q_rdata[63:32] : '0;
  assign round_r = {63'd0, shift_r != '0};
  assign round_q = {63'd0, shift_q != '0};

  logic signed [63:0] r_rounded_re, r_rounded_im, q_rounded_re, q_rounded_im;

  assign r_rounded_re = (r_align_re + round_r) >>> 1;
  assign r_rounded_im = (r_align_im + round_r) >>> 1;
  assign q_rounded_re = (q_align_re + round_q) >>> 1;
  assign q_rounded_im = (q_align_im + round_q) >>> 1;

  always_ff @(posedge scalar_clk) begin
    if (stream_stage[3]) begin
      q_low_re <= $signed({1'b0, alpha.m[7:0]}) * q_in_re;
      q_low_im <= $signed({1'b0, alpha.m[7:0]}) * q_in_im;
      q_high_re <= $signed({1'b0, alpha.m[15:8]}) * q_in_re;
      q_high_im <= $signed({1'b0, alpha.m[15:8]}) * q_in_im;
      r_align_re <= align(63'(r_in_re) <<< 31, shift_r);
      r_align_im <= align(63'(r_in_im) <<< 31, shift_r);
    end
    if (stream_stage[4]) begin
      q_product_re <= (49'(q_high_re) <<< 8) + 49'(q_low_re);
      q_product_im <= (49'(q_high_im) <<< 8) + 49'(q_low_im);
      r_term_re <= r_rounded_re[62:0];
      r_term_im <= r_rounded_im[62:0];
    end
    if (stream_stage[5]) begin
      q_align_re <= align(63'(q_product_re) <<< 15, shift_q);
      q_align_im <= align(63'(q_product_im) <<< 15, shift_q);
      r_term2_re <= sat35(64'(r_term_re));
      r_term2_im <= sat35(64'(r_term_im));
    end
    if (stream_stage[6]) begin
      q_term_re <= sat35(q_rounded_re);
      q_term_im <= sat35(q_rounded_im);
      r_term3_re <= r_term2_re;
      r_term3_im <= r_term2_im;
    end
    if (stream_stage[7]) begin
      r_new_re <= sat32(64'(r_term3_re) - 64'(q_term_re));
      r_new_im <= sat32(64'(r_term3_im) - 64'(q_term_im));
    end
    if (stream_stage[8]) begin
      r24_re <= round_sat24(r_new_re);
      r24_im <= round_sat24(r_new_im);
    end
  end

  assign r_wdata = {r_new_im, r_new_re};

  // Track the largest new residual
  always_ff @(posedge scalar_clk) begin
    if (stream_start)
      magnitude_r <= '0;
    else if (stream_stage[8])
      magnitude_r <= magnitude_r | 31'(r_new_re ^ {32{r_new_re[31]}}) | 31'(r_new_im ^ {32{r_new_im[31]}});
  end

  // Round a row sum to q
  function automatic logic signed [31:0] round_q13(input logic signed [47:0] t);
    logic signed [36:0] rounded;
    rounded = 37'(t >>> 12) + 37'sd1;
    rounded = rounded >>> 1;
    if (rounded > 37'sd2147483647)
      return 32'sh7fffffff;
    if (rounded < -37'sd2147483648)
      return 32'sh80000000;
    return rounded[31:0];
  endfunction

  logic               row_valid;
  logic signed [31:0] q_new_re, q_new_im;

  always_ff @(posedge scalar_clk) begin
    if (rst_q)
      row_valid <= 1'b0;
    else
      row_valid <= tree_valid && tree_row;
  end

  always_ff @(posedge scalar_clk) begin
    if (tree_valid && tree_row) begin
      q_new_re <= round_q13(tree_re);
      q_new_im <= round_q13(tree_im);
    end
  end

  assign q_write = row_valid;
  assign q_addr = q_write ? q_count : read_count;
  assign q_wdata = {q_new_im, q_new_re};

  always_ff @(posedge scalar_clk) begin
    if (stream_start)
      magnitude_q <= '0;
    else if (row_valid)
      magnitude_q <= magnitude_q | 31'(q_new_re ^ {32{q_new_re[31]}}) | 31'(q_new_im ^ {32{q_new_im[31]}});
  end

  // Sum the energy of q, or of r in the result pass
  logic               norm_valid1, norm_valid2, norm_valid3, norm_valid4;
  logic signed [23:0] norm_re1, norm_im1;
  logic signed [16:0] factor_re2, factor_im2;
  logic signed [23:0] norm_re2, norm_im2;
  logic signed [29:0] low_re3, low_im3;
  logic signed [28:0] high_re3, high_im3;
  logic signed [41:0] energy4;

  function automatic logic signed [16:0] norm_factor(input logic signed [23:0] x);
    logic signed [17:0] rounded;
    rounded = 18'(x >>> 7) + 18'sd1;
    rounded = rounded >>> 1;
    if (rounded > 18'sd32767)
      return 17'sd32767;
    return rounded[16:0];
  endfunction

  always_ff @(posedge scalar_clk) begin
    if (rst_q) begin
      norm_valid1 <= 1'b0;
      norm_valid2 <= 1'b0;
      norm_valid3 <= 1'b0;
      norm_valid4 <= 1'b0;
    end else begin
      norm_valid1 <= row_valid || (result_mode && stream_stage[9]);
      norm_valid2 <= norm_valid1;
      norm_valid3 <= norm_valid2;
      norm_valid4 <= norm_valid3;
    end
  end

  always_ff @(posedge scalar_clk) begin
    if (row_valid) begin
      norm_re1 <= round_sat24(q_new_re);
      norm_im1 <= round_sat24(q_new_im);
    end else begin
      norm_re1 <= r24_re;
      norm_im1 <= r24_im;
    end
    norm_re2 <= norm_re1;
    norm_im2 <= norm_im1;
    factor_re2 <= norm_factor(norm_re1);
    factor_im2 <= norm_factor(norm_im1);
    low_re3 <= factor_re2 * $signed({1'b0, norm_re2[11:0]});
    high_re3 <= factor_re2 * $signed(norm_re2[23:12]);
    low_im3 <= factor_im2 * $signed({1'b0, norm_im2[11:0]});
    high_im3 <= factor_im2 * $signed(norm_im2[23:12]);
    energy4 <= (42'(high_re3) <<< 12) + 42'(low_re3) + (42'(high_im3) <<< 12) + 42'(low_im3);
    if (stream_start)
      norm_sum <= '0;
    else if (norm_valid4)
      norm_sum <= norm_sum + 50'(energy4);
  end

  assign stream_busy = (|stream_stage) || row_valid || norm_valid1 || norm_valid2 || norm_valid3 || norm_valid4
;

endmodule
