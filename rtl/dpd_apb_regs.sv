// APB registers

module dpd_apb_regs #(
  parameter int LANES = 8
) (
  input  logic        pclk,
  input  logic        rst,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        ctrl_run,
  output logic [15:0] chain_en,
  output logic [7:0]  iterations,
  output logic [15:0] damping_mant,
  output logic [9:0]  damping_exp,
  output logic [24:0] feedback_floor,
  output logic        clear_warm_pending,
  input  logic        clear_warm_taken,

  input  logic        status_update,
  input  logic [2:0]  status_phase,
  input  logic [3:0]  status_chain,
  input  logic [7:0]  status_iteration,
  input  logic [4:0]  error_events,
  input  logic        result_update,
  input  logic [3:0]  result_chain,
  input  logic [15:0] result_mant,
  input  logic [9:0]  result_exp
);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_CHAIN_EN = 10'd2;
  localparam logic [9:0] WORD_ITERATIONS = 10'd3;
  localparam logic [9:0] WORD_DAMPING = 10'd4;
  localparam logic [9:0] WORD_STATUS = 10'd5;
  localparam logic [9:0] WORD_ERRORS = 10'd6;
  localparam logic [9:0] WORD_RESULT = 10'd7;
  localparam logic [9:0] WORD_FEEDBACK_FLOOR = 10'd8;
  localparam logic [19:0] ID_CODE = 20'hA1D50;

  // Check the lane count
  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("dpd_apb_regs: LANES is %0d, but only 4 and 8 are legal", LANES);
  end

  // Register the unit reset
  logic rst_q;

  always_ff @(posedge pclk) begin
    rst_q <= rst;
  end

  // Register the bus inputs
  logic        sel_q;
  logic        enable_q;
  logic        write_q;
  logic [9:0]  word_q;
  logic [31:0] wdata_q;
  logic [3:0]  strb_q;

  always_ff @(posedge pclk) begin
    if (rst_q) begin
      sel_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      sel_q <= psel;
      enable_q <= penable;
    end
  end

  always_ff @(posedge pclk) begin
    write_q <= pwrite;
    word_q <= paddr[11:2];
    wdata_q <= pwdata;
    strb_q <= pstrb;
  end

  // Count the wait states
  // The registered inputs show the first access cycle in the second, so the
  // response is decided then and pready rises for the third.
  logic access;
  logic respond;
  logic ready_q;
  logic done_q;

  assign access = sel_q & enable_q;
  assign respond = access & ~ready_q & ~done_q;

  always_ff @(posedge pclk) begin
    if (rst_q) begin
      ready_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      ready_q <= respond;
      done_q <= access & (done_q | ready_q);
    end
  end

  // Hold pready low from the edge that asserts the unit reset
  assign pready = ready_q & ~rst_q;

  // Decode the write
  logic write_now;
  logic write_ctrl;
  logic write_chain_en;
  logic write_iterations;
  logic write_damping;
  logic write_errors;
  logic write_floor;

  assign write_now = ready_q & ~rst_q & write_q;
  assign write_ctrl = write_now & (word_q == WORD_CTRL);
  assign write_chain_en = write_now & (word_q == WORD_CHAIN_EN);
  assign write_iterations = write_now & (word_q == WORD_ITERATIONS);
  assign write_damping = write_now & (word_q == WORD_DAMPING);
  assign write_errors = write_now & (word_q == WORD_ERRORS);
  assign write_floor = write_now & (word_q == WORD_FEEDBACK_FLOOR);

  // Work out the configuration after this edge
  // The snapshot copies these next values, so that a write ending at the
  // copy edge is in the snapshot.
  logic        run_q;
  logic        clear_warm_q;
  logic [15:0] chain_en_q;
  logic [7:0]  iterations_q;
  logic [15:0] damping_mant_q;
  logic [9:0]  damping_exp_q;
  logic [24:0] floor_q;

  always_comb begin
    chain_en = chain_en_q;
    if (write_chain_en & strb_q[0]) begin
      chain_en[7:0] = wdata_q[7:0];
    end
    if (write_chain_en & strb_q[1]) begin
      chain_en[15:8] = wdata_q[15:8];
    end
  end

  always_comb begin
    iterations = iterations_q;
    if (write_iterations & strb_q[0]) begin
      iterations = (wdata_q[7:0] == 8'd0) ? 8'd1 : wdata_q[7:0];
    end
  end

  always_comb begin
    damping_mant = damping_mant_q;
    damping_exp = damping_exp_q;
    if (write_damping & strb_q[0]) begin
      damping_mant[7:0] = wdata_q[7:0];
    end
    if (write_damping & strb_q[1]) begin
      damping_mant[15:8] = wdata_q[15:8];
    end
    if (write_damping & strb_q[2]) begin
      damping_exp[7:0] = wdata_q[23:16];
    end
    if (write_damping & strb_q[3]) begin
      damping_exp[9:8] = wdata_q[25:24];
    end
  end

  always_comb begin
    feedback_floor = floor_q;
    if (write_floor & strb_q[0]) begin
      feedback_floor[7:0] = wdata_q[7:0];
    end
    if (write_floor & strb_q[1]) begin
      feedback_floor[15:8] = wdata_q[15:8];
    end
    if (write_floor & strb_q[2]) begin
      feedback_floor[23:16] = wdata_q[23:16];
    end
    if (write_floor & strb_q[3]) begin
      feedback_floor[24] = wdata_q[24];
    end
  end

  assign clear_warm_pending = clear_warm_q | (write_ctrl & strb_q[0] & wdata_q[1]);

  // Update the configuration
  // CLEAR_WARM drops at the edge whose snapshot takes it.
  always_ff @(posedge pclk) begin
    if (rst_q) begin
      run_q <= 1'b0;
      clear_warm_q <= 1'b0;
      chain_en_q <= 16'hFFFF;
      iterations_q <= 8'd4;
      damping_mant_q <= 16'd0;
      damping_exp_q <= 10'd0;
      floor_q <= 25'd16;
    end else begin
      if (write_ctrl & strb_q[0]) begin
        run_q <= wdata_q[0];
      end
      clear_warm_q <= clear_warm_pending & ~clear_warm_taken;
      chain_en_q <= chain_en;
      iterations_q <= iterations;
      damping_mant_q <= damping_mant;
      damping_exp_q <= damping_exp;
      floor_q <= feedback_floor;
    end
  end

  assign ctrl_run = run_q;

  // Copy the status
  logic [2:0] phase_q;
  logic [3:0] chain_q;
  logic [7:0] iteration_q;

  always_ff @(posedge pclk) begin
    if (rst_q) begin
      phase_q <= 3'd0;
      chain_q <= 4'd0;
      iteration_q <= 8'd0;
    end else if (status_update) begin
      phase_q <= status_phase;
      chain_q <= status_chain;
      iteration_q <= status_iteration;
    end
  end

  // Set and clear the sticky errors
  // An event wins over a clear of the same bit in the same cycle.
  logic [4:0] errors_q;
  logic [4:0] errors_cleared;

  assign errors_cleared = (write_errors & strb_q[0]) ? wdata_q[4:0] : 5'd0;

  always_ff @(posedge pclk) begin
    if (rst_q) begin
      errors_q <= 5'd0;
    end else begin
      errors_q <= (errors_q & ~errors_cleared) | error_events;
    end
  end

  // Copy the result
  logic        result_valid_q;
  logic [3:0]  result_chain_q;
  logic [15:0] result_mant_q;
  logic [9:0]  result_exp_q;

  always_ff @(posedge pclk) begin
    if (rst_q) begin
      result_valid_q <= 1'b0;
    end else if (result_update) begin
      result_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (result_update) begin
      result_chain_q <= result_chain;
      result_mant_q <= result_mant;
      result_exp_q <= result_exp;
    end
  end

  // Read the metal revision
  logic [3:0] metal_revision;

  dpd_metal_revision u_metal_revision (
    .revision(metal_revision)
  );

  // Select the read word
  // RESULT reads 0 until its first update, so its data flops need no reset.
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    case (word_q)
      WORD_ID: read_word = {ID_CODE, metal_revision, 8'(LANES)};
      WORD_CTRL: read_word[1:0] = {clear_warm_q, run_q};
      WORD_CHAIN_EN: read_word[15:0] = chain_en_q;
      WORD_ITERATIONS: read_word[7:0] = iterations_q;
      WORD_DAMPING: read_word[25:0] = {damping_exp_q, damping_mant_q};
      WORD_STATUS: read_word[15:0] = {iteration_q, chain_q, phase_q, phase_q != 3'd0};
      WORD_ERRORS: read_word[4:0] = errors_q;
      WORD_RESULT: read_word = result_valid_q ? {1'b1, 1'b0, result_chain_q, result_exp_q, result_mant_q} : 32'd0;
      WORD_FEEDBACK_FLOOR: read_word[24:0] = floor_q;
      default: read_word = 32'd0;
    endcase
  end

  // Register the response
  logic [31:0] prdata_q;
  logic        pslverr_q;

  always_ff @(posedge pclk) begin
    prdata_q <= (respond & ~write_q) ? read_word : 32'd0;
  end

  always_ff @(posedge pclk) begin
    if (rst_q) begin
      pslverr_q <= 1'b0;
    end else begin
      pslverr_q <= respond & (word_q > WORD_FEEDBACK_FLOOR);
    end
  end

  assign prdata = prdata_q;
  assign pslverr = pslverr_q;

endmodule
