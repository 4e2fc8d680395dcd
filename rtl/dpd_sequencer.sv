// Sequencer

module dpd_sequencer
  import dpd_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // Snapshot and status handshakes
  input  logic               run,
  output logic               snap_start,
  input  logic               snap_done,
  input  logic [15:0]        snap_chain_en,
  input  logic [7:0]         snap_iterations,
  input  logic [24:0]        snap_floor,
  input  logic               snap_clear_warm,
  output logic [2:0]         status_phase,
  output logic [3:0]         status_chain,
  output logic [7:0]         status_iteration,
  output logic [4:0]         error_event,
  output logic               result_event,

  // Capture
  input  logic               waiting,
  input  logic [3:0]         waiting_chain,
  input  logic               beat,
  input  logic               capture_active,
  input  logic               capture_draining,
  input  logic               capture_ended,
  input  logic               capture_good,
  input  logic               error_short,
  input  logic               error_long,
  input  logic               error_chain,
  output logic               capture_start,
  input  logic [24:0]        energy,

  // Lanes
  output lane_cmd_t          cmd,
  input  logic               tree_valid,
  input  logic               tree_max_valid,

  // Scalar unit
  output logic [3:0]         scalar_op,
  output logic               scalar_start,
  output logic [1:0]         scalar_kind,
  input  logic               scalar_done,
  output logic               stream_start,
  output logic               stream_read,
  output logic               stream_write,
  output logic               row_mode,
  output logic               result_mode,
  input  logic               gamma_zero,
  input  logic               divisor_zero,
  input  logic [15:0]        scale,
  input  logic signed [6:0]  shift_a,
  input  logic signed [6:0]  shift_c,
  input  logic signed [23:0] r24_re,
  input  logic signed [23:0] r24_im,

  // Weight store
  output logic               clear_flags,
  input  logic [15:0]        warm_valid,
  output logic               prior_read,
  output logic [3:0]         prior_word,
  input  logic [63:0]        prior_data,
  output logic               collect,
  input  logic               weights_done,
  input  logic               stall_event
);

  localparam int D = 8 / LANES;
  localparam int PERIOD = 32 / LANES;
  localparam int COLUMNS = 4 * D;
  localparam int LEVELS = $clog2(LANES);
  localparam int SAMPLE_BITS = $clog2(PERIOD);

  // Pass offsets from a sample's read of the vector store
  localparam int READ_DELAY = 6;
  localparam int SLOT_DELAY = 9;
  localparam int CAPTURE_DELAY = 4 - LEVELS;

  // Waits after the last command of a step
  localparam int COLUMN_DRAIN = LEVELS + 6;
  localparam int ROW_DRAIN = 2 * LEVELS + 12;
  localparam int NORMALIZE_DRAIN = LEVELS + 4;
  localparam int RESULT_DRAIN = 18;

  // Scalar operations
  localparam logic [3:0] SC_INIT = 4'd0;
  localparam logic [3:0] SC_COLUMN_SETUP = 4'd1;
  localparam logic [3:0] SC_COLUMN_END = 4'd2;
  localparam logic [3:0] SC_VECTOR_SETUP = 4'd3;
  localparam logic [3:0] SC_VECTOR_FINISH = 4'd4;
  localparam logic [3:0] SC_NORM_S = 4'd5;
  localparam logic [3:0] SC_COPY_P = 4'd6;
  localparam logic [3:0] SC_BETA = 4'd7;
  localparam logic [3:0] SC_NORM_P = 4'd8;
  localparam logic [3:0] SC_DIVISOR = 4'd9;
  localparam logic [3:0] SC_ALPHA = 4'd10;
  localparam logic [3:0] SC_ITERATION_END = 4'd11;
  localparam logic [3:0] SC_ZERO_ALPHA = 4'd12;
  localparam logic [3:0] SC_RESULT = 4'd13;

  localparam logic [1:0] KIND_S = 2'd0;
  localparam logic [1:0] KIND_P = 2'd1;
  localparam logic [1:0] KIND_W = 2'd2;

  typedef enum logic [5:0] {
    S_IDLE,
    S_SNAPSHOT,
    S_PRIOR_CLEAR,
    S_PRIOR_LOAD,
    S_CAPTURE,
    S_CHECK,
    S_INIT,
    S_COLUMN_SETUP,
    S_COLUMN_PASS,
    S_COLUMN_END,
    S_VECTOR_SETUP,
    S_VECTOR_SCALE,
    S_VECTOR_MAX,
    S_VECTOR_FINISH,
    S_VECTOR_NORMALIZE,
    S_VECTOR_SETTLE,
    S_NORM_ISSUE,
    S_NORM_WAIT,
    S_NORM_OP,
    S_GAMMA_CHECK,
    S_BETA,
    S_ROW_PASS,
    S_DIVISOR,
    S_ALPHA,
    S_ITERATION_END,
    S_ZERO_ALPHA,
    S_OUTPUT_START,
    S_OUTPUT_SETUP,
    S_OUTPUT_STREAM,
    S_OUTPUT_RESULT,
    S_OUTPUT_WAIT
  } state_t;

  // Unit reset
  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // State
  state_t     state;
  logic [3:0] chain;
  logic [7:0] iteration;
  logic [7:0] iterations;
  logic       first;
  logic       issued;
  logic [1:0] kind;
  logic       norm_of_p;
  logic [5:0] step_count;
  logic [9:0] wait_count;
  logic       warm;
  logic       result_ready;
  logic       weights_sent;

  // Pass engine
  logic                  pass_active;
  lane_op_t              pass_op;
  logic [SAMPLE_BITS-1:0] pass_phase;
  logic [9:0]            pass_count;
  logic                  sample_start;
  logic [SLOT_DELAY:1]   sample_delay;
  logic [8:0]            rd_count;
  logic [8:0]            slot_count;
  logic [4:1]            beat_delay;
  logic                  slot_start;
  logic                  slot_busy;
  logic [2:0]            slot_j;
  logic                  rd_pulse;
  logic                  pass_busy;

  logic                  pass_busy_samples;
  logic                  pass_reset;
  logic                  result_read;

  assign rd_pulse = sample_delay[READ_DELAY] && pass_op != OP_CAPTURE;
  assign pass_busy_samples = (|sample_delay) || slot_busy || sample_start;
  assign pass_reset = (state == S_PRIOR_CLEAR) || (state == S_COLUMN_SETUP) || (state == S_VECTOR_SETTLE && kind == KIND_P);
  assign stream_read = (sample_start && pass_op == OP_COLUMN) || result_read;
  assign slot_start = (pass_op == OP_CAPTURE) ? beat_delay[CAPTURE_DELAY] : sample_delay[SLOT_DELAY];
  assign pass_busy = pass_active || (|sample_delay) || slot_busy || (|beat_delay);

  // Clock gate
  // The state machine polls its inputs while idle, so only the pass engine is gated.
  logic pass_clk;

  dpd_clock_gate u_gate (
    .clk(clk), .enable(pass_busy || beat || state == S_CAPTURE || state == S_COLUMN_PASS || state == S_ROW_PASS
                       || pass_reset || rst_q),
    .test_enable(scan_en), .gated_clk(pass_clk)
  );

  // Issue samples every period
  always_ff @(posedge pass_clk) begin
    if (rst_q) begin
      sample_start <= 1'b0;
      sample_delay <= '0;
      beat_delay <= '0;
      slot_busy <= 1'b0;
    end else begin
      sample_start <= pass_active && (pass_op != OP_CAPTURE) && (pass_phase == '0) && !pass_count[9];
      sample_delay <= {sample_delay[SLOT_DELAY-1:1], sample_start};
      beat_delay <= {beat_delay[3:1], beat && (pass_op == OP_CAPTURE)};
      if (slot_start)
        slot_busy <= COLUMNS > 1;
      else if (slot_busy && slot_j == 3'(COLUMNS - 1))
        slot_busy <= 1'b0;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (pass_reset) begin
      pass_phase <= '0;
      pass_count <= '0;
      rd_count <= '0;
      slot_count <= '0;
    end else begin
      if (pass_active) begin
        pass_phase <= pass_phase + 1'b1;
        if (pass_phase == '0 && !pass_count[9])
          pass_count <= pass_count + 1'b1;
      end
      if (rd_pulse)
        rd_count <= rd_count + 1'b1;
      if (slot_start)
        slot_count <= slot_count + 1'b1;
    end
    if (slot_start)
      slot_j <= 3'd1;
    else if (slot_busy)
      slot_j <= slot_j + 1'b1;
  end

  logic [2:0] slot_now;
  logic       slot_issue;
  logic [8:0] slot_sample;

  assign slot_issue = slot_start || slot_busy;
  assign slot_now = slot_start ? 3'd0 : slot_j;
  assign slot_sample = slot_start ? slot_count : slot_count - 1'b1;

  // Compose the lane command
  lane_cmd_t cmd_next;
  logic [4:0] load_column;
  logic [31:0] load_word;

  assign load_column = 5'(step_count) - 5'd4;
  assign load_word = load_column[0] ? prior_data[63:32] : prior_data[31:0];

  always_comb begin
    cmd_next = LANE_CMD_IDLE;
    cmd_next.scale = scale;
    cmd_next.shift_a = shift_a;
    cmd_next.shift_c = shift_c;
    cmd_next.negate = kind == KIND_S;
    cmd_next.data_re = r24_re;
    cmd_next.data_im = r24_im;
    case (kind)
      KIND_S: begin
        cmd_next.select_a = VECTOR_ACC;
        cmd_next.select_b = VECTOR_W;
        cmd_next.target = VECTOR_S;
      end
      KIND_P: begin
        cmd_next.select_a = VECTOR_S;
        cmd_next.select_b = VECTOR_P;
        cmd_next.target = VECTOR_P;
      end
      default: begin
        cmd_next.select_a = VECTOR_W;
        cmd_next.select_b = VECTOR_P;
        cmd_next.target = VECTOR_W;
      end
    endcase

    // Basis store reads of a pass
    if (rd_pulse) begin
      cmd_next.rd = 1'b1;
      cmd_next.addr = rd_count;
    end

    // Slots of a sample
    if (slot_issue) begin
      cmd_next.op = pass_op;
      cmd_next.slot = slot_now;
      cmd_next.first = (pass_op == OP_COLUMN) ? (slot_sample == '0) : (slot_now == '0);
      cmd_next.last = slot_now == 3'(COLUMNS - 1);
      cmd_next.shift = (pass_op == OP_CAPTURE) && (slot_now == 3'(COLUMNS - 1));
      if (pass_op == OP_CAPTURE)
        cmd_next.addr = slot_sample;
    end

    // Column steps of the solver and the output
    case (state)
      S_PRIOR_CLEAR: cmd_next.op = OP_CLEAR;
      S_PRIOR_LOAD: begin
        if (step_count >= 6'd4 && step_count < 6'd36) begin
          cmd_next.op = OP_LOAD;
          cmd_next.column = load_column;
          if (warm) begin
            cmd_next.data_re = {load_word[15:0], 8'd0};
            cmd_next.data_im = {load_word[31:16], 8'd0};
          end else begin
            cmd_next.data_re = (load_column == '0) ? 24'sd2097152 : 24'sd0;
            cmd_next.data_im = '0;
          end
        end
      end
      S_VECTOR_SCALE: begin
        cmd_next.op = OP_SCALE;
        cmd_next.slot = step_count[2:0];
        cmd_next.first = step_count == '0;
        cmd_next.last = step_count == 6'(COLUMNS - 1);
      end
      S_VECTOR_NORMALIZE: begin
        if (!issued) begin
          cmd_next.op = OP_NORMALIZE;
          cmd_next.slot = step_count[2:0];
        end
      end
      S_NORM_ISSUE: begin
        cmd_next.op = OP_NORM;
        cmd_next.slot = step_count[2:0];
        cmd_next.first = step_count == '0;
        cmd_next.last = step_count == 6'(COLUMNS - 1);
        cmd_next.select_b = norm_of_p ? VECTOR_P : VECTOR_S;
      end
      S_GAMMA_CHECK: begin
        if (!gamma_zero && first)
          cmd_next.op = OP_COPY;
      end
      S_OUTPUT_SETUP, S_OUTPUT_STREAM, S_OUTPUT_RESULT, S_OUTPUT_WAIT: begin
        if (step_count < 6'd32) begin
          cmd_next.op = OP_READ_OUT;
          cmd_next.column = step_count[4:0];
          cmd_next.first = 1'b1;
          cmd_next.last = 1'b1;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    cmd <= cmd_next;
    if (rst_q) begin
      cmd.op <= OP_NOP;
      cmd.rd <= 1'b0;
      cmd.shift <= 1'b0;
    end
  end

  // Scalar operation of the current state
  logic [3:0] op_of_state;
  logic       op_state;

  always_comb begin
    op_state = 1'b1;
    op_of_state = SC_INIT;
    case (state)
      S_INIT: op_of_state = SC_INIT;
      S_COLUMN_SETUP: op_of_state = SC_COLUMN_SETUP;
      S_COLUMN_END: op_of_state = SC_COLUMN_END;
      S_VECTOR_SETUP: op_of_state = SC_VECTOR_SETUP;
      S_VECTOR_FINISH: op_of_state = SC_VECTOR_FINISH;
      S_NORM_OP: op_of_state = norm_of_p ? SC_NORM_P : SC_NORM_S;
      S_GAMMA_CHECK: begin
        op_of_state = SC_COPY_P;
        op_state = first && !gamma_zero;
      end
      S_BETA: op_of_state = SC_BETA;
      S_DIVISOR: op_of_state = SC_DIVISOR;
      S_ALPHA: op_of_state = SC_ALPHA;
      S_ITERATION_END: op_of_state = SC_ITERATION_END;
      S_ZERO_ALPHA: op_of_state = SC_ZERO_ALPHA;
      S_OUTPUT_SETUP: op_of_state = SC_COLUMN_SETUP;
      S_OUTPUT_RESULT: op_of_state = SC_RESULT;
      default: op_state = 1'b0;
    endcase
  end

  assign scalar_op = op_of_state;
  assign scalar_kind = kind;

  // Phase of a state
  always_comb begin
    case (state)
      S_IDLE: status_phase = PHASE_IDLE;
      S_SNAPSHOT, S_PRIOR_CLEAR, S_PRIOR_LOAD: status_phase = PHASE_PRIOR;
      S_CAPTURE, S_CHECK: status_phase = capture_draining ? PHASE_DRAIN : PHASE_CAPTURE;
      S_ROW_PASS, S_DIVISOR, S_ALPHA: status_phase = PHASE_ROW;
      S_OUTPUT_START, S_OUTPUT_SETUP, S_OUTPUT_STREAM, S_OUTPUT_RESULT, S_OUTPUT_WAIT, S_ZERO_ALPHA:
        status_phase = PHASE_OUTPUT;
      S_VECTOR_SETUP, S_VECTOR_SCALE, S_VECTOR_MAX, S_VECTOR_FINISH, S_VECTOR_NORMALIZE, S_VECTOR_SETTLE:
        status_phase = (kind == KIND_S) ? PHASE_COLUMN : PHASE_ROW;
      default: status_phase = PHASE_COLUMN;
    endcase
  end

  assign status_chain = chain;
  assign status_iteration = iteration;

  // Main state machine
  always_ff @(posedge clk) begin
    if (rst_q) begin
      state <= S_IDLE;
      chain <= '0;
      iteration <= '0;
      issued <= 1'b0;
      snap_start <= 1'b0;
      capture_start <= 1'b0;
      clear_flags <= 1'b0;
      prior_read <= 1'b0;
      scalar_start <= 1'b0;
      stream_start <= 1'b0;
      result_read <= 1'b0;
      stream_write <= 1'b0;
      row_mode <= 1'b0;
      result_mode <= 1'b0;
      collect <= 1'b0;
      pass_active <= 1'b0;
      pass_op <= OP_NOP;
      error_event <= '0;
      result_event <= 1'b0;
      result_ready <= 1'b0;
      weights_sent <= 1'b0;
      step_count <= '0;
      wait_count <= '0;
    end else begin
      snap_start <= 1'b0;
      capture_start <= 1'b0;
      clear_flags <= 1'b0;
      prior_read <= 1'b0;
      scalar_start <= 1'b0;
      stream_start <= 1'b0;
      result_read <= 1'b0;
      collect <= 1'b0;
      result_event <= 1'b0;
      error_event <= {stall_event, 1'b0, error_chain, error_long, error_short};

      // Start each scalar operation once
      if (op_state && !issued) begin
        scalar_start <= 1'b1;
        issued <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (run && waiting) begin
            snap_start <= 1'b1;
            state <= S_SNAPSHOT;
          end
        end

        // Take the snapshot and the prior weights
        S_SNAPSHOT: begin
          if (snap_done) begin
            chain <= waiting_chain;
            iterations <= (snap_iterations == '0) ? 8'd1 : snap_iterations;
            clear_flags <= snap_clear_warm;
            state <= S_PRIOR_CLEAR;
          end
        end
        S_PRIOR_CLEAR: begin
          step_count <= '0;
          state <= S_PRIOR_LOAD;
        end
        S_PRIOR_LOAD: begin
          step_count <= step_count + 1'b1;
          if (step_count == 6'd0)
            warm <= warm_valid[chain];
          if (!step_count[0] && step_count < 6'd32) begin
            prior_read <= 1'b1;
            prior_word <= step_count[4:1];
          end
          if (step_count == 6'd36) begin
            capture_start <= 1'b1;
            pass_op <= OP_CAPTURE;
            state <= S_CAPTURE;
          end
        end

        // Capture
        S_CAPTURE: begin
          if (capture_ended && !capture_active && !capture_start) begin
            pass_op <= OP_NOP;
            state <= S_CHECK;
          end
        end
        S_CHECK: begin
          if (!capture_good || !snap_chain_en[chain])
            state <= S_IDLE;
          else if (energy < snap_floor) begin
            error_event[3] <= 1'b1;
            state <= S_IDLE;
          end else begin
            iteration <= 8'd1;
            first <= 1'b1;
            state <= S_INIT;
          end
        end
        S_INIT: begin
          if (scalar_done) begin
            issued <= 1'b0;
            state <= S_COLUMN_SETUP;
          end
        end

        // Column pass
        S_COLUMN_SETUP: begin
          if (scalar_done) begin
            issued <= 1'b0;
            stream_start <= 1'b1;
            stream_write <= 1'b1;
            pass_op <= OP_COLUMN;
            pass_active <= 1'b1;
            state <= S_COLUMN_PASS;
          end
        end
        S_COLUMN_PASS: begin
          if (pass_count[9] && !pass_busy_samples) begin
            pass_active <= 1'b0;
            if (wait_count == 10'(COLUMN_DRAIN)) begin
              wait_count <= '0;
              stream_write <= 1'b0;
              state <= S_COLUMN_END;
            end else
              wait_count <= wait_count + 1'b1;
          end
        end
        S_COLUMN_END: begin
          if (scalar_done) begin
            issued <= 1'b0;
            kind <= KIND_S;
            state <= S_VECTOR_SETUP;
          end
        end

        // Vector operation
        S_VECTOR_SETUP: begin
          if (scalar_done) begin
            issued <= 1'b0;
            step_count <= '0;
            state <= S_VECTOR_SCALE;
          end
        end
        S_VECTOR_SCALE: begin
          step_count <= step_count + 1'b1;
          if (step_count == 6'(COLUMNS - 1))
            state <= S_VECTOR_MAX;
        end
        S_VECTOR_MAX: begin
          if (tree_max_valid)
            state <= S_VECTOR_FINISH;
        end
        S_VECTOR_FINISH: begin
          if (scalar_done) begin
            issued <= 1'b0;
            step_count <= '0;
            state <= S_VECTOR_NORMALIZE;
          end
        end
        S_VECTOR_NORMALIZE: begin
          step_count <= step_count + 1'b1;
          if (step_count == 6'(COLUMNS - 1)) begin
            wait_count <= '0;
            state <= S_VECTOR_SETTLE;
          end
        end
        S_VECTOR_SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (kind == KIND_S) begin
            step_count <= '0;
            norm_of_p <= 1'b0;
            wait_count <= '0;
            state <= S_NORM_ISSUE;
          end else if (wait_count == 10'(NORMALIZE_DRAIN)) begin
            wait_count <= '0;
            if (kind == KIND_P)
              state <= S_ROW_PASS;
            else
              state <= S_ITERATION_END;
          end
        end

        // Norm of s or p
        S_NORM_ISSUE: begin
          step_count <= step_count + 1'b1;
          if (step_count == 6'(COLUMNS - 1))
            state <= S_NORM_WAIT;
        end
        S_NORM_WAIT: begin
          if (tree_valid)
            state <= S_NORM_OP;
        end
        S_NORM_OP: begin
          if (scalar_done) begin
            issued <= 1'b0;
            state <= norm_of_p ? S_DIVISOR : S_GAMMA_CHECK;
          end
        end

        // Choose p
        S_GAMMA_CHECK: begin
          if (gamma_zero) begin
            issued <= 1'b0;
            state <= S_ZERO_ALPHA;
          end else if (first) begin
            if (scalar_done) begin
              issued <= 1'b0;
              wait_count <= '0;
              kind <= KIND_P;
              state <= S_VECTOR_SETTLE;
            end
          end else begin
            issued <= 1'b0;
            state <= S_BETA;
          end
        end
        S_BETA: begin
          if (scalar_done) begin
            issued <= 1'b0;
            kind <= KIND_P;
            state <= S_VECTOR_SETUP;
          end
        end

        // Row pass, then the norm of p
        S_ROW_PASS: begin
          if (!pass_active && wait_count == '0 && !row_mode) begin
            stream_start <= 1'b1;
            row_mode <= 1'b1;
            pass_op <= OP_ROW;
            pass_active <= 1'b1;
          end else if (pass_count[9] && !pass_busy_samples) begin
            pass_active <= 1'b0;
            if (wait_count == 10'(ROW_DRAIN)) begin
              wait_count <= '0;
              row_mode <= 1'b0;
              pass_op <= OP_NOP;
              step_count <= '0;
              norm_of_p <= 1'b1;
              state <= S_NORM_ISSUE;
            end else
              wait_count <= wait_count + 1'b1;
          end
        end
        S_DIVISOR: begin
          if (scalar_done) begin
            issued <= 1'b0;
            state <= divisor_zero ? S_ZERO_ALPHA : S_ALPHA;
          end
        end
        S_ALPHA: begin
          if (scalar_done) begin
            issued <= 1'b0;
            kind <= KIND_W;
            state <= S_VECTOR_SETUP;
          end
        end
        S_ITERATION_END: begin
          if (scalar_done) begin
            issued <= 1'b0;
            first <= 1'b0;
            if (iteration == iterations)
              state <= S_OUTPUT_START;
            else begin
              iteration <= iteration + 1'b1;
              state <= S_COLUMN_SETUP;
            end
          end
        end
        S_ZERO_ALPHA: begin
          if (scalar_done) begin
            issued <= 1'b0;
            state <= S_OUTPUT_START;
          end
        end

        // Output the weights and pass over r once more
        S_OUTPUT_START: begin
          step_count <= '0;
          collect <= 1'b1;
          result_ready <= 1'b0;
          weights_sent <= 1'b0;
          state <= S_OUTPUT_SETUP;
        end
        S_OUTPUT_SETUP: begin
          if (step_count != 6'd32)
            step_count <= step_count + 1'b1;
          if (scalar_done) begin
            issued <= 1'b0;
            stream_start <= 1'b1;
            result_mode <= 1'b1;
            wait_count <= '0;
            state <= S_OUTPUT_STREAM;
          end
        end
        S_OUTPUT_STREAM: begin
          if (step_count != 6'd32)
            step_count <= step_count + 1'b1;
          wait_count <= wait_count + 1'b1;
          result_read <= wait_count < 10'd512;
          if (wait_count == 10'(512 + RESULT_DRAIN)) begin
            result_mode <= 1'b0;
            state <= S_OUTPUT_RESULT;
          end
        end
        S_OUTPUT_RESULT: begin
          if (step_count != 6'd32)
            step_count <= step_count + 1'b1;
          if (scalar_done) begin
            issued <= 1'b0;
            result_ready <= 1'b1;
            state <= S_OUTPUT_WAIT;
          end
        end
        S_OUTPUT_WAIT: begin
          if (step_count != 6'd32)
            step_count <= step_count + 1'b1;
          if (weights_sent) begin
            result_event <= 1'b1;
            state <= S_IDLE;
          end
        end
        default: state <= S_IDLE;
      endcase

      if (weights_done)
        weights_sent <= 1'b1;
    end
  end

endmodule
