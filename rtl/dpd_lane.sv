// Lane datapath

module dpd_lane
  import dpd_pkg::*;
#(
  parameter int LANES = 8,
  parameter int INDEX = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  lane_cmd_t          cmd,
  input  logic [127:0]       basis_in,
  output logic [127:0]       basis_out,
  output logic signed [47:0] sum_re,
  output logic signed [47:0] sum_im,
  output logic               sum_valid,
  output logic               sum_row,
  output logic [5:0]         max_len,
  output logic               max_valid
);

  localparam int D = 8 / LANES;
  localparam int COLUMNS = 4 * D;
  localparam int SLOT_BITS = $clog2(COLUMNS);

  // Unit reset
  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // Lane state
  logic signed [23:0] w_re [COLUMNS];
  logic signed [23:0] w_im [COLUMNS];
  logic signed [23:0] p_re [COLUMNS];
  logic signed [23:0] p_im [COLUMNS];
  logic signed [23:0] s_re [COLUMNS];
  logic signed [23:0] s_im [COLUMNS];
  logic signed [51:0] acc_re [COLUMNS];
  logic signed [51:0] acc_im [COLUMNS];
  logic [127:0] delay_word [D];
  logic [127:0] rdata_a [D];
  logic [127:0] rdata_b [D];

  // Memory control
  logic       mem_ce_a;
  logic       mem_ce_b;
  logic       mem_we;
  logic [7:0] mem_addr;
  logic       read_pending;
  logic       read_from_b;

  // Pipeline tags
  lane_op_t op1, op2, op3, op4, op5, op6;
  logic [SLOT_BITS-1:0] slot1, slot2, slot3, slot4, slot5;
  logic first1, first2, first3, first4, first5;
  logic last1, last2, last3, last4, last5, last6;
  logic conj1, conj2;
  logic negate1, negate2, negate3, negate4, negate5;
  logic [1:0] select_a1, select_a2, select_a3;
  logic [1:0] target4, target5;
  logic [5:0] shift_a1, shift_a2, shift_a3;
  logic [5:0] shift_c1, shift_c2, shift_c3;

  // Norms that follow a normalize
  logic [3:1] follow_valid;
  logic [SLOT_BITS-1:0] follow_slot [3:1];
  logic [3:1] follow_first;
  logic [3:1] follow_last;
  logic [3:1] follow_p;

  // Pipeline data
  logic signed [16:0] a_re1, a_im1;
  logic signed [23:0] b_re1, b_im1;
  logic signed [32:0] ii_lo2, qq_lo2, iq_lo2, qi_lo2;
  logic signed [32:0] ii_hi2, qq_hi2, iq_hi2, qi_hi2;
  logic signed [41:0] product_re3, product_im3;
  logic signed [52:0] align_a_re4, align_a_im4, align_c_re4, align_c_im4;
  logic round_a4, round_c4;
  logic signed [51:0] term_a_re5, term_a_im5, term_c_re5, term_c_im5;
  logic [51:0] magnitude;
  logic signed [47:0] row_re, row_im;

  // Decode the command
  logic [SLOT_BITS-1:0] slot;
  logic [1:0] order;
  logic [$clog2(D+1)-1:0] delay;
  logic owner;
  logic [SLOT_BITS-1:0] local_column;

  assign slot = cmd.slot[SLOT_BITS-1:0];
  assign order = cmd.slot[1:0];
  assign delay = (D == 1) ? '0 : $bits(delay)'(cmd.slot[2]);
  assign owner = (int'(cmd.column) / COLUMNS) == INDEX;
  assign local_column = cmd.column[SLOT_BITS-1:0];

  // Clock gates
  logic lane_clk;
  logic acc_clk;
  logic s_clk;
  logic p_clk;
  logic w_clk;
  logic word_clk;
  logic lane_enable;
  logic acc_enable;
  logic s_enable;
  logic p_enable;
  logic w_enable;
  logic word_enable;
  logic capture_shift;
  logic word_load;

  assign capture_shift = (cmd.op == OP_CAPTURE) && cmd.shift;
  assign word_load = capture_shift || (cmd.op == OP_CLEAR) || read_pending;
  assign lane_enable = (cmd.op != OP_NOP) || cmd.rd || (|follow_valid) || (op1 != OP_NOP) || (op2 != OP_NOP)
                       || (op3 != OP_NOP) || (op4 != OP_NOP) || (op5 != OP_NOP) || (op6 != OP_NOP)
                       || mem_ce_a || mem_ce_b || read_pending || sum_valid || max_valid || rst_q;
  assign acc_enable = (op3 == OP_COLUMN) || (op5 == OP_SCALE) || rst_q;
  assign s_enable = ((op5 == OP_NORMALIZE) && (target5 == VECTOR_S)) || rst_q;
  assign p_enable = ((op5 == OP_NORMALIZE) && (target5 == VECTOR_P)) || (cmd.op == OP_COPY) || rst_q;
  assign w_enable = ((op5 == OP_NORMALIZE) && (target5 == VECTOR_W)) || ((cmd.op == OP_LOAD) && owner) || rst_q;
  assign word_enable = word_load || rst_q;

  dpd_clock_gate u_gate (.clk(clk), .enable(lane_enable), .test_enable(scan_en), .gated_clk(lane_clk));
  dpd_clock_gate u_acc_gate (.clk(clk), .enable(acc_enable), .test_enable(scan_en), .gated_clk(acc_clk));
  dpd_clock_gate u_s_gate (.clk(clk), .enable(s_enable), .test_enable(scan_en), .gated_clk(s_clk));
  dpd_clock_gate u_p_gate (.clk(clk), .enable(p_enable), .test_enable(scan_en), .gated_clk(p_clk));
  dpd_clock_gate u_w_gate (.clk(clk), .enable(w_enable), .test_enable(scan_en), .gated_clk(w_clk));
  dpd_clock_gate u_word_gate (.clk(clk), .enable(word_enable), .test_enable(scan_en), .gated_clk(word_clk));

  // Basis stores
  for (genvar d = 0; d < D; d++) begin : g_delay
    dpd_sram_256x128 u_basis_a (
      .clk(clk), .scan_en(scan_en), .ce(mem_ce_a), .we(mem_we), .addr(mem_addr), .wdata(delay_word[d]), .rdata(rdata_a[d])
    );
    dpd_sram_256x128 u_basis_b (
      .clk(clk), .scan_en(scan_en), .ce(mem_ce_b), .we(mem_we), .addr(mem_addr), .wdata(delay_word[d]), .rdata(rdata_b[d])
    );
  end

  assign basis_out = delay_word[D-1];

  // Drive the basis stores
  // A capture writes the shifted words one cycle after the shift, from the delay registers themselves.
  always_ff @(posedge lane_clk) begin
    if (rst_q) begin
      mem_ce_a <= 1'b0;
      mem_ce_b <= 1'b0;
      mem_we <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      mem_ce_a <= (cmd.rd || capture_shift) && !cmd.addr[8];
      mem_ce_b <= (cmd.rd || capture_shift) && cmd.addr[8];
      mem_we <= capture_shift;
      read_pending <= (mem_ce_a || mem_ce_b) && !mem_we;
    end
  end

  always_ff @(posedge lane_clk) begin
    mem_addr <= cmd.addr[7:0];
    read_from_b <= mem_ce_b;
  end

  // Shift, clear or load the delay words
  always_ff @(posedge word_clk) begin
    for (int d = 0; d < D; d++) begin
      if (cmd.op == OP_CLEAR)
        delay_word[d] <= '0;
      else if (capture_shift)
        delay_word[d] <= (d == 0) ? basis_in : delay_word[(d == 0) ? 0 : d - 1];
      else if (read_pending)
        delay_word[d] <= read_from_b ? rdata_b[d] : rdata_a[d];
    end
  end

  // Select the basis element
  logic [127:0] word;
  logic [31:0] element;

  // A capture reads each delay's word before the shift, which is the input of its delay register.
  always_comb begin
    word = (cmd.op == OP_CAPTURE) ? basis_in : delay_word[0];
    for (int d = 1; d < D; d++)
      if (int'(delay) == d)
        word = (cmd.op == OP_CAPTURE) ? delay_word[d - 1] : delay_word[d];
    element = word[32*order +: 32];
  end

  // Follow a normalized column with its norm
  // The norm of column j enters the multiplier three cycles after its normalize command, once j is written.
  // A norm command takes the same delay, so that the multiplier reads its operands only from these registers.

  always_ff @(posedge lane_clk) begin
    if (rst_q)
      follow_valid <= '0;
    else
      follow_valid <= {follow_valid[2:1], ((cmd.op == OP_NORMALIZE) && cmd.norm_after) || (cmd.op == OP_NORM)};
  end

  always_ff @(posedge lane_clk) begin
    follow_slot[1] <= slot;
    follow_first[1] <= cmd.first;
    follow_last[1] <= cmd.last;
    follow_p[1] <= (cmd.op == OP_NORM) ? (cmd.select_b == VECTOR_P) : (cmd.target == VECTOR_P);
    for (int k = 2; k <= 3; k++) begin
      follow_slot[k] <= follow_slot[k - 1];
      follow_first[k] <= follow_first[k - 1];
      follow_last[k] <= follow_last[k - 1];
      follow_p[k] <= follow_p[k - 1];
    end
  end

  // Choose the operation that enters the multiplier
  lane_op_t issue_op;
  logic [SLOT_BITS-1:0] issue_slot;
  logic issue_first;
  logic issue_last;
  logic issue_p;

  always_comb begin
    if (follow_valid[3]) begin
      issue_op = OP_NORM;
      issue_slot = follow_slot[3];
      issue_first = follow_first[3];
      issue_last = follow_last[3];
      issue_p = follow_p[3];
    end else begin
      issue_op = cmd.op;
      issue_slot = slot;
      issue_first = cmd.first;
      issue_last = cmd.last;
      issue_p = 1'b0;
    end
  end

  // Form the norm factor
  logic signed [23:0] norm_re;
  logic signed [23:0] norm_im;
  logic signed [16:0] factor_re;
  logic signed [16:0] factor_im;

  function automatic logic signed [16:0] norm_factor(input logic signed [23:0] x);
    logic signed [17:0] rounded;
    rounded = 18'(x >>> 7) + 18'sd1;
    rounded = rounded >>> 1;
    if (rounded > 18'sd32767)
      return 17'sd32767;
    return rounded[16:0];
  endfunction

  always_comb begin
    norm_re = issue_p ? p_re[issue_slot] : s_re[issue_slot];
    norm_im = issue_p ? p_im[issue_slot] : s_im[issue_slot];
    factor_re = norm_factor(norm_re);
    factor_im = norm_factor(norm_im);
  end

  // Select the operands
  logic signed [16:0] a_re, a_im;
  logic signed [23:0] b_re, b_im;
  logic conj;

  always_comb begin
    a_re = 17'(signed'(element[15:0]));
    a_im = 17'(signed'(element[31:16]));
    b_re = w_re[slot];
    b_im = w_im[slot];
    conj = 1'b0;
    case (issue_op)
      OP_COLUMN: begin
        b_re = cmd.data_re;
        b_im = cmd.data_im;
        conj = 1'b1;
      end
      OP_ROW: begin
        b_re = p_re[slot];
        b_im = p_im[slot];
      end
      OP_SCALE: begin
        a_re = {1'b0, cmd.scale};
        a_im = '0;
        b_re = (cmd.select_b == VECTOR_P) ? p_re[slot] : w_re[slot];
        b_im = (cmd.select_b == VECTOR_P) ? p_im[slot] : w_im[slot];
      end
      OP_NORM: begin
        a_re = factor_re;
        a_im = factor_im;
        b_re = norm_re;
        b_im = norm_im;
        conj = 1'b1;
      end
      OP_READ_OUT: begin
        a_re = owner ? 17'sd1 : 17'sd0;
        a_im = '0;
        b_re = w_re[local_column];
        b_im = w_im[local_column];
      end
      default: ;
    endcase
  end

  // Register the operands
  always_ff @(posedge lane_clk) begin
    if (rst_q)
      op1 <= OP_NOP;
    else
      op1 <= (follow_valid[3] || issue_op == OP_CAPTURE || issue_op == OP_COLUMN || issue_op == OP_ROW
              || issue_op == OP_SCALE || issue_op == OP_READ_OUT) ? issue_op : OP_NOP;
  end

  always_ff @(posedge lane_clk) begin
    slot1 <= issue_slot;
    first1 <= issue_first;
    last1 <= issue_last;
    conj1 <= conj;
    negate1 <= cmd.negate;
    select_a1 <= cmd.select_a;
    shift_a1 <= cmd.shift_a;
    shift_c1 <= cmd.shift_c;
    a_re1 <= a_re;
    a_im1 <= a_im;
    b_re1 <= b_re;
    b_im1 <= b_im;
  end

  // Multiply, first stage
  // Split the narrow operand into bytes, so that each partial product has few rows
  logic signed [8:0] a_re_low, a_im_low;
  logic signed [8:0] a_re_high, a_im_high;

  assign a_re_low = {1'b0, a_re1[7:0]};
  assign a_im_low = {1'b0, a_im1[7:0]};
  assign a_re_high = a_re1[16:8];
  assign a_im_high = a_im1[16:8];

  always_ff @(posedge lane_clk) begin
    if (rst_q)
      op2 <= OP_NOP;
    else
      op2 <= op1;
  end

  always_ff @(posedge lane_clk) begin
    slot2 <= slot1;
    first2 <= first1;
    last2 <= last1;
    conj2 <= conj1;
    negate2 <= negate1;
    select_a2 <= select_a1;
    shift_a2 <= shift_a1;
    shift_c2 <= shift_c1;
    ii_lo2 <= a_re_low * b_re1;
    ii_hi2 <= a_re_high * b_re1;
    qq_lo2 <= a_im_low * b_im1;
    qq_hi2 <= a_im_high * b_im1;
    iq_lo2 <= a_re_low * b_im1;
    iq_hi2 <= a_re_high * b_im1;
    qi_lo2 <= a_im_low * b_re1;
    qi_hi2 <= a_im_high * b_re1;
  end

  // Multiply, second stage
  logic signed [41:0] ii, qq, iq, qi;

  assign ii = (42'(ii_hi2) <<< 8) + 42'(ii_lo2);
  assign qq = (42'(qq_hi2) <<< 8) + 42'(qq_lo2);
  assign iq = (42'(iq_hi2) <<< 8) + 42'(iq_lo2);
  assign qi = (42'(qi_hi2) <<< 8) + 42'(qi_lo2);

  always_ff @(posedge lane_clk) begin
    if (rst_q)
      op3 <= OP_NOP;
    else
      op3 <= op2;
  end

  always_ff @(posedge lane_clk) begin
    slot3 <= slot2;
    first3 <= first2;
    last3 <= last2;
    negate3 <= negate2;
    select_a3 <= select_a2;
    shift_a3 <= shift_a2;
    shift_c3 <= shift_c2;
    product_re3 <= conj2 ? ii + qq : ii - qq;
    product_im3 <= conj2 ? iq - qi : iq + qi;
  end

  // Sum a row
  logic row_op3;

  assign row_op3 = (op3 == OP_CAPTURE) || (op3 == OP_ROW) || (op3 == OP_NORM) || (op3 == OP_READ_OUT);

  always_ff @(posedge lane_clk) begin
    if (rst_q)
      sum_valid <= 1'b0;
    else
      sum_valid <= row_op3 && last3;
  end

  always_ff @(posedge lane_clk) begin
    sum_row <= op3 == OP_ROW;
    if (row_op3) begin
      row_re <= first3 ? 48'(product_re3) : row_re + 48'(product_re3);
      row_im <= first3 ? 48'(product_im3) : row_im + 48'(product_im3);
    end
  end

  assign sum_re = row_re;
  assign sum_im = row_im;

  // Align a term for a rounded shift
  // The result is twice the shifted value before rounding, so that one increment and one halving finish it.
  function automatic logic signed [52:0] align(input logic signed [51:0] x, input logic [5:0] s);
    if (s == '0)
      return $signed({x, 1'b0});
    return $signed({x[51], x}) >>> (s - 6'd1);
  endfunction

  // Read the A term of a vector operation
  // Each source is lifted by a fixed amount, 27 places for a 24-bit vector and one for an accumulator, so that
  // every shift that the exponents allow is a right shift. A normalize of a short column lifts by 23 places.
  logic signed [51:0] source_re;
  logic signed [51:0] source_im;
  logic [SLOT_BITS-1:0] source_slot;
  logic [1:0] source_select;
  logic [5:0] source_shift;
  logic normalize_now;

  assign normalize_now = cmd.op == OP_NORMALIZE;
  assign source_slot = normalize_now ? slot : slot3;
  assign source_select = normalize_now ? VECTOR_ACC : select_a3;
  assign source_shift = normalize_now ? cmd.shift_a : shift_a3;

  always_comb begin
    case (source_select)
      VECTOR_S: begin
        source_re = 52'(s_re[source_slot]) <<< 27;
        source_im = 52'(s_im[source_slot]) <<< 27;
      end
      VECTOR_W: begin
        source_re = 52'(w_re[source_slot]) <<< 27;
        source_im = 52'(w_im[source_slot]) <<< 27;
      end
      default: begin
        if (!normalize_now) begin
          source_re = acc_re[source_slot] <<< 1;
          source_im = acc_im[source_slot] <<< 1;
        end else if (cmd.lift) begin
          source_re = acc_re[source_slot] <<< 23;
          source_im = acc_im[source_slot] <<< 23;
        end else begin
          source_re = acc_re[source_slot];
          source_im = acc_im[source_slot];
        end
      end
    endcase
  end

  // Combine the terms of a vector operation
  logic signed [51:0] scaled_re;
  logic signed [51:0] scaled_im;

  assign scaled_re = negate5 ? term_a_re5 - term_c_re5 : term_a_re5 + term_c_re5;
  assign scaled_im = negate5 ? term_a_im5 - term_c_im5 : term_a_im5 + term_c_im5;

  // Accumulate a column, or write a combined one
  always_ff @(posedge acc_clk) begin
    if (op3 == OP_COLUMN) begin
      acc_re[slot3] <= first3 ? 52'(product_re3) : acc_re[slot3] + 52'(product_re3);
      acc_im[slot3] <= first3 ? 52'(product_im3) : acc_im[slot3] + 52'(product_im3);
    end else if (op5 == OP_SCALE) begin
      acc_re[slot5] <= scaled_re;
      acc_im[slot5] <= scaled_im;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst_q)
      op4 <= OP_NOP;
    else if (normalize_now)
      op4 <= OP_NORMALIZE;
    else
      op4 <= (op3 == OP_SCALE) ? OP_SCALE : OP_NOP;
  end

  always_ff @(posedge lane_clk) begin
    slot4 <= source_slot;
    first4 <= first3;
    last4 <= normalize_now ? cmd.last : last3;
    negate4 <= negate3;
    target4 <= cmd.target;
    align_a_re4 <= align(source_re, source_shift);
    align_a_im4 <= align(source_im, source_shift);
    round_a4 <= source_shift > 0;
    align_c_re4 <= align(52'(product_re3) <<< 11, shift_c3);
    align_c_im4 <= align(52'(product_im3) <<< 11, shift_c3);
    round_c4 <= shift_c3 > 0;
  end

  // Round both terms
  always_ff @(posedge lane_clk) begin
    if (rst_q)
      op5 <= OP_NOP;
    else
      op5 <= op4;
  end

  logic signed [52:0] rounded_a_re, rounded_a_im, rounded_c_re, rounded_c_im;

  logic signed [52:0] round_a;
  logic signed [52:0] round_c;

  assign round_a = {52'd0, round_a4};
  assign round_c = {52'd0, round_c4};
  assign rounded_a_re = (align_a_re4 + round_a) >>> 1;
  assign rounded_a_im = (align_a_im4 + round_a) >>> 1;
  assign rounded_c_re = (align_c_re4 + round_c) >>> 1;
  assign rounded_c_im = (align_c_im4 + round_c) >>> 1;

  always_ff @(posedge lane_clk) begin
    slot5 <= slot4;
    first5 <= first4;
    last5 <= last4;
    negate5 <= negate4;
    target5 <= target4;
    term_a_re5 <= rounded_a_re[51:0];
    term_a_im5 <= rounded_a_im[51:0];
    term_c_re5 <= rounded_c_re[51:0];
    term_c_im5 <= rounded_c_im[51:0];
  end

  // Saturate a normalized mantissa
  function automatic logic signed [23:0] sat24(input logic signed [51:0] x);
    if (x > 52'sd8388607)
      return 24'sd8388607;
    if (x < -52'sd8388608)
      return -24'sd8388608;
    return x[23:0];
  endfunction

  // Write a normalized vector
  always_ff @(posedge s_clk) begin
    if (op5 == OP_NORMALIZE && target5 == VECTOR_S) begin
      s_re[slot5] <= sat24(term_a_re5);
      s_im[slot5] <= sat24(term_a_im5);
    end
  end

  always_ff @(posedge p_clk) begin
    if (cmd.op == OP_COPY) begin
      for (int k = 0; k < COLUMNS; k++) begin
        p_re[k] <= s_re[k];
        p_im[k] <= s_im[k];
      end
    end else if (op5 == OP_NORMALIZE && target5 == VECTOR_P) begin
      p_re[slot5] <= sat24(term_a_re5);
      p_im[slot5] <= sat24(term_a_im5);
    end
  end

  always_ff @(posedge w_clk) begin
    if (cmd.op == OP_LOAD && owner) begin
      w_re[local_column] <= cmd.data_re;
      w_im[local_column] <= cmd.data_im;
    end else if (op5 == OP_NORMALIZE && target5 == VECTOR_W) begin
      w_re[slot5] <= sat24(term_a_re5);
      w_im[slot5] <= sat24(term_a_im5);
    end
  end

  // Track the largest length
  // The bit length of an OR of one's-complement magnitudes equals the largest bit length among them.
  logic [51:0] column_magnitude;

  assign column_magnitude = (scaled_re ^ {52{scaled_re[51]}}) | (scaled_im ^ {52{scaled_im[51]}});

  always_ff @(posedge lane_clk) begin
    if (rst_q)
      op6 <= OP_NOP;
    else
      op6 <= op5;
  end

  always_ff @(posedge lane_clk) begin
    last6 <= last5;
    if (op5 == OP_SCALE)
      magnitude <= first5 ? column_magnitude : magnitude | column_magnitude;
  end

  // Report the lane's length
  always_ff @(posedge lane_clk) begin
    if (rst_q)
      max_valid <= 1'b0;
    else
      max_valid <= (op6 == OP_SCALE) && last6;
  end

  logic [6:0] magnitude_length;

  assign magnitude_length = bit_length(64'(magnitude));

  always_ff @(posedge lane_clk)
    max_len <= magnitude_length[5:0];

endmodule
