// Snapshot and status crossings

module dpd_cdc (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        pclk,
  input  logic        apb_rst,

  // APB side
  input  logic        ctrl_run,
  input  logic [15:0] chain_en,
  input  logic [7:0]  iterations,
  input  logic [15:0] damping_mant,
  input  logic [9:0]  damping_exp,
  input  logic [24:0] feedback_floor,
  input  logic        clear_warm_pending,
  output logic        clear_warm_taken,
  output logic        status_update,
  output logic [2:0]  status_phase_apb,
  output logic [3:0]  status_chain_apb,
  output logic [7:0]  status_iteration_apb,
  output logic [4:0]  error_events_apb,
  output logic        result_update,
  output logic [3:0]  result_chain_apb,
  output logic [15:0] result_mant_apb,
  output logic [9:0]  result_exp_apb,

  // Core side
  output logic        run,
  input  logic        snap_start,
  output logic        snap_done,
  output logic [15:0] snap_chain_en,
  output logic [7:0]  snap_iterations,
  output logic [15:0] snap_damping_mant,
  output logic [9:0]  snap_damping_exp,
  output logic [24:0] snap_floor,
  output logic        snap_clear_warm,
  input  logic [2:0]  status_phase,
  input  logic [3:0]  status_chain,
  input  logic [7:0]  status_iteration,
  input  logic [4:0]  error_event,
  input  logic        result_event,
  input  logic [3:0]  result_chain,
  input  logic [15:0] result_mant,
  input  logic [9:0]  result_exp
);

  // Register the unit resets
  logic core_rst_q;
  logic apb_rst_q;

  always_ff @(posedge clk) begin
    core_rst_q <= core_rst;
  end

  always_ff @(posedge pclk) begin
    apb_rst_q <= apb_rst;
  end

  // Synchronize CTRL.RUN
  dpd_sync #(
    .WIDTH (1)
  ) u_run_sync (
    .clk      (clk),
    .rst      (core_rst_q),
    .async_in (ctrl_run),
    .sync_out (run)
  );

  // Synchronize the handshakes
  logic snap_req;
  logic snap_ack;
  logic snap_req_synced;
  logic snap_ack_synced;
  logic status_req;
  logic status_ack;
  logic status_req_synced;
  logic status_ack_synced;

  dpd_sync #(
    .WIDTH (1)
  ) u_snap_req_sync (
    .clk      (pclk),
    .rst      (apb_rst_q),
    .async_in (snap_req),
    .sync_out (snap_req_synced)
  );

  dpd_sync #(
    .WIDTH (1)
  ) u_snap_ack_sync (
    .clk      (clk),
    .rst      (core_rst_q),
    .async_in (snap_ack),
    .sync_out (snap_ack_synced)
  );

  dpd_sync #(
    .WIDTH (1)
  ) u_status_req_sync (
    .clk      (pclk),
    .rst      (apb_rst_q),
    .async_in (status_req),
    .sync_out (status_req_synced)
  );

  dpd_sync #(
    .WIDTH (1)
  ) u_status_ack_sync (
    .clk      (clk),
    .rst      (core_rst_q),
    .async_in (status_ack),
    .sync_out (status_ack_synced)
  );

  // Request a snapshot
  // A start that comes while the last handshake is still returning to idle
  // waits, because the request rises only while the acknowledge is low.
  logic snap_pending;
  logic snap_wanted;
  logic snap_launch;
  logic snap_take;

  assign snap_wanted = snap_pending | snap_start;
  assign snap_launch = ~core_rst_q & snap_wanted & ~snap_req & ~snap_ack_synced;
  assign snap_take = ~core_rst_q & snap_req & snap_ack_synced;

  always_ff @(posedge clk) begin
    if (core_rst_q) begin
      snap_req <= 1'b0;
      snap_pending <= 1'b0;
      snap_done <= 1'b0;
    end else begin
      snap_req <= snap_launch | (snap_req & ~snap_ack_synced);
      snap_pending <= snap_wanted & ~snap_launch;
      snap_done <= snap_take;
    end
  end

  // Copy the live registers and acknowledge
  logic        snap_copy;
  logic [15:0] held_chain_en;
  logic [7:0]  held_iterations;
  logic [15:0] held_damping_mant;
  logic [9:0]  held_damping_exp;
  logic [24:0] held_floor;
  logic        held_clear_warm;

  assign snap_copy = ~apb_rst_q & snap_req_synced & ~snap_ack;
  assign clear_warm_taken = snap_copy;

  always_ff @(posedge pclk) begin
    if (apb_rst_q) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_synced;
    end
  end

  always_ff @(posedge pclk) begin
    if (snap_copy) begin
      held_chain_en <= chain_en;
      held_iterations <= iterations;
      held_damping_mant <= damping_mant;
      held_damping_exp <= damping_exp;
      held_floor <= feedback_floor;
      held_clear_warm <= clear_warm_pending;
    end
  end

  // Take the held copy
  always_ff @(posedge clk) begin
    if (snap_take) begin
      snap_chain_en <= held_chain_en;
      snap_iterations <= held_iterations;
      snap_damping_mant <= held_damping_mant;
      snap_damping_exp <= held_damping_exp;
      snap_floor <= held_floor;
      snap_clear_warm <= held_clear_warm;
    end
  end

  // Collect events between transfers
  // Events that a transfer carries leave the pending set when it starts and
  // stay in its held word until the next start, which follows its acknowledge.
  logic [4:0]  errors_pending;
  logic        result_pending;
  logic [3:0]  pending_chain;
  logic [15:0] pending_mant;
  logic [9:0]  pending_exp;
  logic        status_launch;

  assign status_launch = ~core_rst_q & ~status_req & ~status_ack_synced;

  always_ff @(posedge clk) begin
    if (core_rst_q | status_launch) begin
      errors_pending <= 5'd0;
      result_pending <= 1'b0;
    end else begin
      errors_pending <= errors_pending | error_event;
      result_pending <= result_pending | result_event;
    end
  end

  always_ff @(posedge clk) begin
    if (result_event) begin
      pending_chain <= result_chain;
      pending_mant <= result_mant;
      pending_exp <= result_exp;
    end
  end

  // Start a status transfer as soon as the last one has ended
  logic [2:0]  sent_phase;
  logic [3:0]  sent_chain;
  logic [7:0]  sent_iteration;
  logic [4:0]  sent_errors;
  logic        sent_result;
  logic [3:0]  sent_result_chain;
  logic [15:0] sent_result_mant;
  logic [9:0]  sent_result_exp;

  always_ff @(posedge clk) begin
    if (core_rst_q) begin
      status_req <= 1'b0;
    end else begin
      status_req <= ~status_ack_synced;
    end
  end

  always_ff @(posedge clk) begin
    if (status_launch) begin
      sent_phase <= status_phase;
      sent_chain <= status_chain;
      sent_iteration <= status_iteration;
      sent_errors <= errors_pending | error_event;
      sent_result <= result_pending | result_event;
      sent_result_chain <= result_event ? result_chain : pending_chain;
      sent_result_mant <= result_event ? result_mant : pending_mant;
      sent_result_exp <= result_event ? result_exp : pending_exp;
    end
  end

  // Copy the status word and acknowledge
  logic status_copy;

  assign status_copy = ~apb_rst_q & status_req_synced & ~status_ack;

  always_ff @(posedge pclk) begin
    if (apb_rst_q) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_synced;
    end
  end

  always_ff @(posedge pclk) begin
    if (status_copy) begin
      status_phase_apb <= sent_phase;
      status_chain_apb <= sent_chain;
      status_iteration_apb <= sent_iteration;
      result_chain_apb <= sent_result_chain;
      result_mant_apb <= sent_result_mant;
      result_exp_apb <= sent_result_exp;
    end
  end

  // Pulse the updates once the copy holds
  always_ff @(posedge pclk) begin
    if (apb_rst_q) begin
      status_update <= 1'b0;
      error_events_apb <= 5'd0;
      result_update <= 1'b0;
    end else begin
      status_update <= status_copy;
      error_events_apb <= status_copy ? sent_errors : 5'd0;
      result_update <= status_copy & sent_result;
    end
  end

endmodule
