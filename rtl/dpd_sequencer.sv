// Sequencer

module dpd_sequencer
  import dpd_pkg::*;
#(
  parameter int LANES = 8,
  parameter int CMD_STAGES = 0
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
  input  logic               slot_tick,
  input  logic [8:0]         beat_index,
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
  input  logic               tree_row,
  input  logic               tree_max_valid,

  // Scalar unit
  output logic [3:0]         scalar_op,
  output logic               scalar_start,
  output logic [1:0]         scalar_kind,
  input  logic               scalar_done,
  output logic               column_end,
  output logic               stream_start,
  output logic               stream_read,
  output logic               stream_write,
  output logic               result_mode,
  input  logic               gamma_zero,
  input  logic               divisor_zero,
  input  logic [15:0]        scale,
  input  logic [5:0]         shift_a,
  input  logic [5:0]         shift_c,
  input  logic [5:0]         normalize_shift,
  input  logic               normalize_lift,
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

  // Pass offsets from a sample's start
  // A column pass waits for the scalar unit's r24 of the sample. A row pass needs only the basis words.
  localparam int COLUMN_READ = 6;
  localparam int COLUMN_SLOT = 9;
  localparam int ROW_SLOT = 3;
  localparam int CAPTURE_DELAY = 4 - LEVELS - CMD_STAGES;

  if (CAPTURE_DELAY < 0) begin : g_capture_check
    $error("the capture command cannot reach the lanes with its basis word");
  end

  // Capture slots at two delays a lane
  // The columns of the older delay need no new basis word, so they run first, while the beat is still in
  // the basis generator. They start at every pacing slot, and only the last slot of an accepted beat shifts.

  // Waits after the last command of a step
  localparam int ROW_DRAIN = 2 * LEVELS + CMD_STAGES + 8;
  localparam int RESULT_DRAIN = 18;

  typedef enum logic [4:0] {
    S_IDLE,
    S_SNAPSHOT,
    S_PRIOR_CLEAR,
    S_PRIOR_LOAD,
    S_CAPTURE,
    S_CHECK,
    S_INIT,
    S_COLUMN_SETUP,
    S_COLUMN_PASS,
    S_VECTOR_SCALE,
    S_VECTOR_MAX,
    S_VECTOR_NORMALIZE,
    S_NORM_ISSUE,
    S_NORM_WAIT,
    S_NORM_S,
    S_COPY,
    S_ROW_PASS,
    S_DIVISOR,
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
  logic       issued;
  logic       finished;
  logic [1:0] kind;
  logic       norm_arrived;
  logic [5:0] step_count;
  logic [9:0] wait_count;
  logic       warm;
  logic       weights_sent;

  // Pass engine
  logic                   pass_begin;
  logic                   pass_active;
  lane_op_t               pass_op;
  logic [SAMPLE_BITS-1:0] pass_phase;
  logic [9:0]             pass_count;
  logic                   sample_start;
  logic [COLUMN_SLOT:1]   sample_delay;
  logic [8:0]             rd_count;
  logic [8:0]             slot_count;
  logic [4:1]             beat_delay;
  logic [4:0]             beat_line;
  logic                   slot_start;
  logic                   slot_busy;
  logic [2:0]             slot_j;
  logic                   rd_pulse;
  logic                   pass_busy;
  logic                   pass_done;
  logic                   result_read;

  assign beat_line = {beat_delay, beat};

  always_comb begin
    case (pass_op)
      OP_CAPTURE: begin
        rd_pulse = 1'b0;
        slot_start = (D == 1) ? beat_line[CAPTURE_DELAY] : slot_tick;
      end
      OP_COLUMN: begin
        rd_pulse = sample_delay[COLUMN_READ];
        slot_start = sample_delay[COLUMN_SLOT];
      end
      default: begin
        rd_pulse = sample_start;
        slot_start = sample_delay[ROW_SLOT];
      end
    endcase
  end

  assign pass_busy = pass_begin || pass_active || sample_start || (|sample_delay) || slot_busy || (|beat_delay);
  assign pass_done = !pass_begin && !pass_active && !sample_start && !slot_busy
                     && !((pass_op == OP_COLUMN) ? (|sample_delay) : (|sample_delay[ROW_SLOT:1]));
  assign stream_read = (sample_start && pass_op == OP_COLUMN) || result_read;

  // Clock gate
  // The state machine polls its inputs while idle, so only the pass engine is gated.
  logic pass_clk;

  dpd_clock_gate u_gate (
    .clk(clk), .enable(pass_busy || beat || slot_tick || rst_q), .test_enable(scan_en), .gated_clk(pass_clk)
  );

  // Issue samples every period
  always_ff @(posedge pass_clk) begin
    if (rst_q) begin
      pass_active <= 1'b0;
      sample_start <= 1'b0;
      sample_delay <= '0;
      beat_delay <= '0;
      slot_busy <= 1'b0;
    end else begin
      if (pass_begin)
        pass_active <= pass_op != OP_CAPTURE;
      else if (pass_count[9])
        pass_active <= 1'b0;
      sample_start <= pass_active && (pass_phase == '0) && !pass_count[9];
      sample_delay <= {sample_delay[COLUMN_SLOT-1:1], sample_start};
      beat_delay <= {beat_delay[3:1], beat && (pass_op == OP_CAPTURE)};
      if (slot_start)
        slot_busy <= COLUMNS > 1;
      else if (slot_busy && slot_index == 3'(COLUMNS - 1))
        slot_busy <= 1'b0;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (pass_begin) begin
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

  logic [2:0] slot_index;
  logic [2:0] slot_now;
  logic       slot_issue;
  logic [8:0] slot_sample;
  logic       slot_beat;
  logic [8:0] slot_beat_index;

  assign slot_issue = slot_start || slot_busy;
  assign slot_index = slot_start ? 3'd0 : slot_j;
  assign slot_now = (pass_op == OP_CAPTURE && D == 2) ? (slot_index ^ 3'd4) : slot_index;
  assign slot_sample = slot_start ? slot_count : slot_count - 1'b1;

  always_ff @(posedge pass_clk) begin
    if (rst_q || slot_start)
      slot_beat <= 1'b0;
    else if (beat) begin
      slot_beat <= 1'b1;
      slot_beat_index <= beat_index;
    end
  end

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
      cmd_next.first = (pass_op == OP_COLUMN) ? (slot_sample == '0) : (slot_index == '0);
      cmd_next.last = slot_index == 3'(COLUMNS - 1);
      cmd_next.shift = (pass_op == OP_CAPTURE) && (slot_index == 3'(COLUMNS - 1)) && (D == 1 || slot_beat);
      if (pass_op == OP_CAPTURE)
        cmd_next.addr = (D == 1) ? slot_sample : slot_beat_index;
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
      S_VECTOR_MAX, S_VECTOR_NORMALIZE: begin
        if (state == S_VECTOR_NORMALIZE || tree_max_valid) begin
          cmd_next.op = OP_NORMALIZE;
          cmd_next.slot = step_count[2:0];
          cmd_next.shift_a = normalize_shift;
          cmd_next.lift = normalize_lift;
          cmd_next.norm_after = kind != KIND_W;
          cmd_next.first = step_count == '0;
          cmd_next.last = step_count == 6'(COLUMNS - 1);
        end
      end
      S_NORM_ISSUE: begin
        cmd_next.op = OP_NORM;
        cmd_next.slot = step_count[2:0];
        cmd_next.first = step_count == '0;
        cmd_next.last = step_count == 6'(COLUMNS - 1);
        cmd_next.select_b = VECTOR_P;
      end
      S_COPY: cmd_next.op = OP_COPY;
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
  logic op_state;

  always_comb begin
    op_state = 1'b1;
    scalar_op = SC_INIT;
    case (state)
      S_INIT: scalar_op = SC_INIT;
      S_COLUMN_SETUP, S_OUTPUT_SETUP: scalar_op = SC_COLUMN_SETUP;
      S_COLUMN_PASS: begin
        scalar_op = SC_VECTOR_SETUP;
        op_state = !stream_start;
      end
      S_NORM_S: scalar_op = SC_NORM_S;
      S_ROW_PASS: begin
        scalar_op = SC_NORM_P;
        op_state = norm_arrived;
      end
      S_DIVISOR: scalar_op = SC_DIVISOR;
      S_OUTPUT_RESULT: scalar_op = SC_RESULT;
      default: op_state = 1'b0;
    endcase
  end

  assign scalar_kind = KIND_S;
  assign scalar_start = op_state && !issued;

  // An operation has ended in this cycle or before
  logic op_over;

  assign op_over = finished || scalar_done;

  // Phase of a state
  always_comb begin
    case (state)
      S_IDLE: status_phase = PHASE_IDLE;
      S_SNAPSHOT, S_PRIOR_CLEAR, S_PRIOR_LOAD: status_phase = PHASE_PRIOR;
      S_CAPTURE, S_CHECK: status_phase = capture_draining ? PHASE_DRAIN : PHASE_CAPTURE;
      S_COPY, S_ROW_PASS, S_DIVISOR: status_phase = PHASE_ROW;
      S_OUTPUT_START, S_OUTPUT_SETUP, S_OUTPUT_STREAM, S_OUTPUT_RESULT, S_OUTPUT_WAIT: status_phase = PHASE_OUTPUT;
      S_VECTOR_SCALE, S_VECTOR_MAX, S_VECTOR_NORMALIZE: status_phase = (kind == KIND_S) ? PHASE_COLUMN : PHASE_ROW;
      S_NORM_ISSUE: status_phase = PHASE_ROW;
      default: status_phase = PHASE_COLUMN;
    endcase
  end

  assign status_chain = chain;
  assign status_iteration = iteration;

  // Main state machine
  always_ff @(posedge clk) begin : b_main
    state_t next;
    if (rst_q) begin
      state <= S_IDLE;
      chain <= '0;
      iteration <= '0;
      kind <= KIND_S;
      issued <= 1'b0;
      finished <= 1'b0;
      norm_arrived <= 1'b0;
      snap_start <= 1'b0;
      capture_start <= 1'b0;
      clear_flags <= 1'b0;
      prior_read <= 1'b0;
      column_end <= 1'b0;
      stream_start <= 1'b0;
      stream_write <= 1'b0;
      result_read <= 1'b0;
      result_mode <= 1'b0;
      collect <= 1'b0;
      pass_begin <= 1'b0;
      pass_op <= OP_NOP;
      error_event <= '0;
      result_event <= 1'b0;
      weights_sent <= 1'b0;
      step_count <= '0;
      wait_count <= '0;
    end else begin
      next = state;
      snap_start <= 1'b0;
      capture_start <= 1'b0;
      clear_flags <= 1'b0;
      prior_read <= 1'b0;
      column_end <= 1'b0;
      stream_start <= 1'b0;
      result_read <= 1'b0;
      collect <= 1'b0;
      pass_begin <= 1'b0;
      result_event <= 1'b0;
      error_event <= {stall_event, 1'b0, error_chain, error_long, error_short};

      // Start each scalar operation once, and note its end
      if (scalar_start)
        issued <= 1'b1;
      if (scalar_done)
        finished <= 1'b1;

      case (state)
        S_IDLE: begin
          if (run && waiting) begin
            chain <= waiting_chain;
            snap_start <= 1'b1;
            next = S_SNAPSHOT;
          end
        end

        // Take the snapshot and the prior weights
        S_SNAPSHOT: begin
          if (snap_done) begin
            iterations <= (snap_iterations == '0) ? 8'd1 : snap_iterations;
            clear_flags <= snap_clear_warm;
            next = S_PRIOR_CLEAR;
          end
        end
        S_PRIOR_CLEAR: begin
          step_count <= '0;
          next = S_PRIOR_LOAD;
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
            pass_begin <= 1'b1;
            next = S_CAPTURE;
          end
        end

        // Capture
        S_CAPTURE: begin
          if (capture_ended && !capture_active && !capture_start) begin
            pass_op <= OP_NOP;
            next = S_CHECK;
          end
        end
        S_CHECK: begin
          if (!capture_good || !snap_chain_en[chain])
            next = S_IDLE;
          else if (energy < snap_floor) begin
            error_event[3] <= 1'b1;
            next = S_IDLE;
          end else begin
            iteration <= 8'd1;
            next = S_INIT;
          end
        end
        S_INIT: begin
          if (op_over)
            next = S_COLUMN_SETUP;
        end
        S_COLUMN_SETUP: begin
          if (op_over) begin
            stream_start <= 1'b1;
            stream_write <= 1'b1;
            pass_op <= OP_COLUMN;
            pass_begin <= 1'b1;
            next = S_COLUMN_PASS;
          end
        end

        // Column pass, with the setup of s = acc - lambda w meanwhile
        S_COLUMN_PASS: begin
          if (pass_done && !column_end && op_over) begin
            column_end <= 1'b1;
            stream_write <= 1'b0;
            pass_op <= OP_NOP;
            kind <= KIND_S;
            step_count <= '0;
            next = S_VECTOR_SCALE;
          end
        end

        // Vector operation
        S_VECTOR_SCALE: begin
          step_count <= step_count + 1'b1;
          if (step_count == 6'(COLUMNS - 1))
            next = S_VECTOR_MAX;
        end
        S_VECTOR_MAX: begin
          step_count <= '0;
          if (tree_max_valid) begin
            step_count <= 6'd1;
            next = S_VECTOR_NORMALIZE;
          end
        end
        // The lanes follow each normalized column of s or p with its norm.
        S_VECTOR_NORMALIZE: begin
          step_count <= step_count + 1'b1;
          if (step_count == 6'(COLUMNS - 1)) begin
            step_count <= '0;
            if (kind == KIND_S)
              next = S_NORM_WAIT;
            else if (kind == KIND_P) begin
              norm_arrived <= 1'b0;
              pass_op <= OP_ROW;
              pass_begin <= 1'b1;
              wait_count <= '0;
              next = S_ROW_PASS;
            end else if (iteration == iterations)
              next = S_OUTPUT_START;
            else begin
              iteration <= iteration + 1'b1;
              stream_start <= 1'b1;
              stream_write <= 1'b1;
              pass_op <= OP_COLUMN;
              pass_begin <= 1'b1;
              next = S_COLUMN_PASS;
            end
          end
        end

        // Take the norm of p in the first iteration
        // The row pass begins with the last norm command, and its first slot comes after the delayed norms.
        S_NORM_ISSUE: begin
          step_count <= step_count + 1'b1;
          if (step_count == 6'(COLUMNS - 1)) begin
            norm_arrived <= 1'b0;
            pass_op <= OP_ROW;
            pass_begin <= 1'b1;
            wait_count <= '0;
            next = S_ROW_PASS;
          end
        end
        S_NORM_WAIT: begin
          if (tree_valid && !tree_row)
            next = S_NORM_S;
        end
        S_NORM_S: begin
          if (op_over) begin
            step_count <= '0;
            kind <= KIND_P;
            if (gamma_zero)
              next = S_OUTPUT_START;
            else if (iteration == 8'd1)
              next = S_COPY;
            else
              next = S_VECTOR_SCALE;
          end
        end
        S_COPY: next = S_NORM_ISSUE;

        // Row pass
        S_ROW_PASS: begin
          if (tree_valid && !tree_row)
            norm_arrived <= 1'b1;
          if (pass_done && !pass_begin) begin
            if (wait_count == 10'(ROW_DRAIN)) begin
              if (op_over) begin
                pass_op <= OP_NOP;
                next = S_DIVISOR;
              end
            end else
              wait_count <= wait_count + 1'b1;
          end
        end
        S_DIVISOR: begin
          if (op_over) begin
            step_count <= '0;
            kind <= KIND_W;
            next = divisor_zero ? S_OUTPUT_START : S_VECTOR_SCALE;
          end
        end

        // Output the weights and pass over r once more
        S_OUTPUT_START: begin
          step_count <= '0;
          collect <= 1'b1;
          weights_sent <= 1'b0;
          next = S_OUTPUT_SETUP;
        end
        S_OUTPUT_SETUP: begin
          if (step_count != 6'd32)
            step_count <= step_count + 1'b1;
          if (op_over) begin
            stream_start <= 1'b1;
            result_mode <= 1'b1;
            wait_count <= '0;
            next = S_OUTPUT_STREAM;
          end
        end
        S_OUTPUT_STREAM: begin
          if (step_count != 6'd32)
            step_count <= step_count + 1'b1;
          wait_count <= wait_count + 1'b1;
          result_read <= wait_count < 10'd512;
          if (wait_count == 10'(512 + RESULT_DRAIN)) begin
            result_mode <= 1'b0;
            next = S_OUTPUT_RESULT;
          end
        end
        S_OUTPUT_RESULT: begin
          if (step_count != 6'd32)
            step_count <= step_count + 1'b1;
          if (op_over)
            next = S_OUTPUT_WAIT;
        end
        S_OUTPUT_WAIT: begin
          if (step_count != 6'd32)
            step_count <= step_count + 1'b1;
          if (weights_sent) begin
            result_event <= 1'b1;
            next = S_IDLE;
          end
        end
        default: next = S_IDLE;
      endcase

      if (weights_done)
        weights_sent <= 1'b1;

      // A new state starts its scalar operation afresh
      if (next != state) begin
        issued <= 1'b0;
        finished <= 1'b0;
      end
      state <= next;
    end
  end

endmodule
