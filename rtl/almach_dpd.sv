// Predistortion adapter

module almach_dpd
  import dpd_pkg::*;
#(
  parameter int LANES = 4,
  parameter bit LANE_TILES = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,

  // Capture port, west
  input  logic        cap_valid,
  output logic        cap_ready,
  input  logic [63:0] cap_data,
  input  logic [3:0]  cap_chain,
  input  logic        cap_last,

  // Residual port, east
  output logic        res_valid,
  output logic [47:0] res_data,

  // Weight port, east
  output logic        wgt_valid,
  input  logic        wgt_ready,
  output logic [63:0] wgt_data,
  output logic [3:0]  wgt_chain,
  output logic        wgt_last,

  // APB, south
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("LANES must be 4 or 8");
  end

  if (LANE_TILES && LANES != 8) begin : g_tiles_check
    $error("lane tiles are built for LANES = 8");
  end

  // Command stages ahead of the lanes
  // Each lane tile registers its command at its pins, one stage after the broadcast.
  localparam int CMD_STAGES = LANE_TILES ? 1 : 0;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Clocks and resets
  logic pclk;
  logic core_rst;
  logic apb_rst;

  dpd_clock_mux u_apb_clock_mux (.func_clk(apb_pclk), .test_clk(clk), .test_mode(test_mode), .clk_out(pclk));
  dpd_reset_sync u_core_reset (.clk(clk), .rst_n_async(rst_n), .test_mode(test_mode), .rst_sync(core_rst));
  dpd_reset_sync u_apb_reset (.clk(pclk), .rst_n_async(apb_presetn), .test_mode(test_mode), .rst_sync(apb_rst));

  // Registers and crossings
  logic        ctrl_run;
  logic [15:0] chain_en;
  logic [7:0]  iterations;
  logic [15:0] damping_mant;
  logic [9:0]  damping_exp;
  logic [24:0] feedback_floor;
  logic        clear_warm_pending;
  logic        clear_warm_taken;
  logic        status_update;
  logic [2:0]  status_phase_apb;
  logic [3:0]  status_chain_apb;
  logic [7:0]  status_iteration_apb;
  logic [4:0]  error_events_apb;
  logic        result_update;
  logic [3:0]  result_chain_apb;
  logic [15:0] result_mant_apb;
  logic [9:0]  result_exp_apb;

  dpd_apb_regs #(.LANES(LANES)) u_apb_regs (
    .pclk(pclk),
    .rst(apb_rst),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .pprot(apb_pprot),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .ctrl_run(ctrl_run),
    .chain_en(chain_en),
    .iterations(iterations),
    .damping_mant(damping_mant),
    .damping_exp(damping_exp),
    .feedback_floor(feedback_floor),
    .clear_warm_pending(clear_warm_pending),
    .clear_warm_taken(clear_warm_taken),
    .status_update(status_update),
    .status_phase(status_phase_apb),
    .status_chain(status_chain_apb),
    .status_iteration(status_iteration_apb),
    .error_events(error_events_apb),
    .result_update(result_update),
    .result_chain(result_chain_apb),
    .result_mant(result_mant_apb),
    .result_exp(result_exp_apb)
  );

  logic        run;
  logic        snap_start;
  logic        snap_done;
  logic [15:0] snap_chain_en;
  logic [7:0]  snap_iterations;
  logic [15:0] snap_damping_mant;
  logic [9:0]  snap_damping_exp;
  logic [24:0] snap_floor;
  logic        snap_clear_warm;
  logic [2:0]  status_phase;
  logic [3:0]  status_chain;
  logic [7:0]  status_iteration;
  logic [4:0]  error_event;
  logic        result_event;
  scalar_t     result;

  dpd_cdc u_cdc (
    .clk(clk),
    .core_rst(core_rst),
    .pclk(pclk),
    .apb_rst(apb_rst),
    .ctrl_run(ctrl_run),
    .chain_en(chain_en),
    .iterations(iterations),
    .damping_mant(damping_mant),
    .damping_exp(damping_exp),
    .feedback_floor(feedback_floor),
    .clear_warm_pending(clear_warm_pending),
    .clear_warm_taken(clear_warm_taken),
    .status_update(status_update),
    .status_phase_apb(status_phase_apb),
    .status_chain_apb(status_chain_apb),
    .status_iteration_apb(status_iteration_apb),
    .error_events_apb(error_events_apb),
    .result_update(result_update),
    .result_chain_apb(result_chain_apb),
    .result_mant_apb(result_mant_apb),
    .result_exp_apb(result_exp_apb),
    .run(run),
    .snap_start(snap_start),
    .snap_done(snap_done),
    .snap_chain_en(snap_chain_en),
    .snap_iterations(snap_iterations),
    .snap_damping_mant(snap_damping_mant),
    .snap_damping_exp(snap_damping_exp),
    .snap_floor(snap_floor),
    .snap_clear_warm(snap_clear_warm),
    .status_phase(status_phase),
    .status_chain(status_chain),
    .status_iteration(status_iteration),
    .error_event(error_event),
    .result_event(result_event),
    .result_chain(status_chain),
    .result_mant(result.m),
    .result_exp(result.e)
  );

  // Capture and basis
  logic               waiting;
  logic [3:0]         waiting_chain;
  logic               beat;
  logic               slot_tick;
  logic [8:0]         beat_index;
  logic               capture_active;
  logic               capture_draining;
  logic               capture_ended;
  logic               capture_good;
  logic               error_short;
  logic               error_long;
  logic               error_chain;
  logic               capture_start;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic [127:0]       taps;
  logic [24:0]        energy;
  logic               capture_r_write;
  logic [8:0]         capture_r_addr;
  logic [63:0]        capture_r_wdata;
  logic [5:0]         capture_mr;
  logic signed [47:0] tree_re;
  logic signed [47:0] tree_im;
  logic               tree_valid;
  logic               tree_row;
  logic [5:0]         tree_max_len;
  logic               tree_max_valid;

  dpd_capture #(.LANES(LANES)) u_capture (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cap_valid(cap_valid),
    .cap_ready(cap_ready),
    .cap_data(cap_data),
    .cap_chain(cap_chain),
    .cap_last(cap_last),
    .res_valid(res_valid),
    .res_data(res_data),
    .start(capture_start),
    .waiting(waiting),
    .waiting_chain(waiting_chain),
    .beat(beat),
    .slot_tick(slot_tick),
    .beat_index(beat_index),
    .active(capture_active),
    .draining(capture_draining),
    .ended(capture_ended),
    .good(capture_good),
    .error_short(error_short),
    .error_long(error_long),
    .error_chain(error_chain),
    .y_re(y_re),
    .y_im(y_im),
    .tree_re(tree_re),
    .tree_im(tree_im),
    .r_write(capture_r_write),
    .r_addr(capture_r_addr),
    .r_wdata(capture_r_wdata),
    .mr(capture_mr)
  );

  dpd_basis u_basis (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .valid(beat),
    .y_re(y_re),
    .y_im(y_im),
    .energy_clear(capture_start),
    .taps(taps),
    .energy(energy)
  );

  // Broadcast, lanes and reduction
  lane_cmd_t          cmd;
  lane_cmd_t          lane_cmd [LANES];
  logic [127:0]       lane_basis [LANES+1];
  logic signed [47:0] lane_re [LANES];
  logic signed [47:0] lane_im [LANES];
  logic               lane_sum_valid [LANES];
  logic               lane_sum_row [LANES];
  logic [5:0]         lane_len [LANES];
  logic               lane_len_valid [LANES];

  dpd_broadcast #(.LANES(LANES)) u_broadcast (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .cmd_in(cmd),
    .cmd_out(lane_cmd)
  );

  assign lane_basis[0] = taps;

  for (genvar l = 0; l < (LANE_TILES ? 0 : LANES); l++) begin : g_lane
    dpd_lane #(.LANES(LANES), .INDEX(l)) u_lane (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .cmd(lane_cmd[l]),
      .basis_in(lane_basis[l]),
      .basis_out(lane_basis[l+1]),
      .sum_re(lane_re[l]),
      .sum_im(lane_im[l]),
      .sum_valid(lane_sum_valid[l]),
      .sum_row(lane_sum_row[l]),
      .max_len(lane_len[l]),
      .max_valid(lane_len_valid[l])
    );
  end

  // Lane tiles
  // A tile takes its lane number from lane_index, so every tile has the same layout. Its scan pins are stitched after
  // placement.
  if (LANE_TILES) begin : g_tiles
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      dpd_lane_tile u_lane (
        .clk(clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .scan_in(1'b0),
        .scan_out(),
        .lane_index(3'(l)),
        .cmd(lane_cmd[l]),
        .basis_in(lane_basis[l]),
        .basis_out(lane_basis[l+1]),
        .sum_re(lane_re[l]),
        .sum_im(lane_im[l]),
        .sum_valid(lane_sum_valid[l]),
        .sum_row(lane_sum_row[l]),
        .max_len(lane_len[l]),
        .max_valid(lane_len_valid[l])
      );
    end
  end

  dpd_reduce #(.LANES(LANES)) u_reduce (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .lane_re(lane_re),
    .lane_im(lane_im),
    .lane_sum_valid(lane_sum_valid[0]),
    .lane_sum_row(lane_sum_row[0]),
    .lane_len(lane_len),
    .lane_len_valid(lane_len_valid[0]),
    .sum_re(tree_re),
    .sum_im(tree_im),
    .sum_valid(tree_valid),
    .sum_row(tree_row),
    .max_len(tree_max_len),
    .max_valid(tree_max_valid)
  );

  // Scalar unit and vector store
  logic [3:0]         scalar_op;
  logic               scalar_start;
  logic [1:0]         scalar_kind;
  logic               scalar_done;
  logic               stream_start;
  logic               stream_read;
  logic               stream_write;
  logic               column_end;
  logic [5:0]         normalize_shift;
  logic               normalize_lift;
  logic               result_mode;
  logic               gamma_zero;
  logic               divisor_zero;
  logic               r_read;
  logic               r_write;
  logic [8:0]         r_addr;
  logic [63:0]        r_wdata;
  logic [63:0]        r_rdata;
  logic               q_read;
  logic               q_write;
  logic [8:0]         q_addr;
  logic [63:0]        q_wdata;
  logic [63:0]        q_rdata;
  logic [15:0]        scale;
  logic [5:0]         shift_a;
  logic [5:0]         shift_c;
  logic signed [23:0] r24_re;
  logic signed [23:0] r24_im;
  logic signed [6:0]  out_shift;

  dpd_scalar u_scalar (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .op(scalar_op),
    .op_start(scalar_start),
    .kind(scalar_kind),
    .op_done(scalar_done),
    .column_end(column_end),
    .stream_start(stream_start),
    .stream_read(stream_read),
    .stream_write(stream_write),
    .result_mode(result_mode),
    .gamma_zero(gamma_zero),
    .divisor_zero(divisor_zero),
    .damping_mant(snap_damping_mant),
    .damping_exp(snap_damping_exp),
    .capture_mr(capture_mr),
    .tree_re(tree_re),
    .tree_im(tree_im),
    .tree_valid(tree_valid),
    .tree_row(tree_row),
    .tree_max_len(tree_max_len),
    .tree_max_valid(tree_max_valid),
    .r_read(r_read),
    .r_write(r_write),
    .r_addr(r_addr),
    .r_wdata(r_wdata),
    .r_rdata(r_rdata),
    .q_read(q_read),
    .q_write(q_write),
    .q_addr(q_addr),
    .q_wdata(q_wdata),
    .q_rdata(q_rdata),
    .scale(scale),
    .shift_a(shift_a),
    .shift_c(shift_c),
    .normalize_shift(normalize_shift),
    .normalize_lift(normalize_lift),
    .r24_re(r24_re),
    .r24_im(r24_im),
    .out_shift(out_shift),
    .result(result)
  );

  dpd_vector_store u_vector_store (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .capture_write(capture_r_write),
    .capture_addr(capture_r_addr),
    .capture_wdata(capture_r_wdata),
    .r_read(r_read),
    .r_write(r_write),
    .r_addr(r_addr),
    .r_wdata(r_wdata),
    .r_rdata(r_rdata),
    .q_read(q_read),
    .q_write(q_write),
    .q_addr(q_addr),
    .q_wdata(q_wdata),
    .q_rdata(q_rdata)
  );

  // Weight store and port
  logic        clear_flags;
  logic [15:0] warm_valid;
  logic        prior_read;
  logic [3:0]  prior_word;
  logic [63:0] prior_data;
  logic        collect;
  logic        weights_done;
  logic        stall_event;

  dpd_weight_store u_weight_store (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .wgt_data(wgt_data),
    .wgt_chain(wgt_chain),
    .wgt_last(wgt_last),
    .clear_flags(clear_flags),
    .warm_valid(warm_valid),
    .prior_read(prior_read),
    .prior_chain(status_chain),
    .prior_word(prior_word),
    .prior_data(prior_data),
    .collect(collect),
    .chain(status_chain),
    .out_shift(out_shift),
    .tree_re(tree_re),
    .tree_im(tree_im),
    .tree_valid(tree_valid),
    .done(weights_done),
    .stall_event(stall_event)
  );

  // Sequencer
  dpd_sequencer #(.LANES(LANES), .CMD_STAGES(CMD_STAGES)) u_sequencer (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .run(run),
    .snap_start(snap_start),
    .snap_done(snap_done),
    .snap_chain_en(snap_chain_en),
    .snap_iterations(snap_iterations),
    .snap_floor(snap_floor),
    .snap_clear_warm(snap_clear_warm),
    .status_phase(status_phase),
    .status_chain(status_chain),
    .status_iteration(status_iteration),
    .error_event(error_event),
    .result_event(result_event),
    .waiting(waiting),
    .waiting_chain(waiting_chain),
    .beat(beat),
    .slot_tick(slot_tick),
    .beat_index(beat_index),
    .capture_active(capture_active),
    .capture_draining(capture_draining),
    .capture_ended(capture_ended),
    .capture_good(capture_good),
    .error_short(error_short),
    .error_long(error_long),
    .error_chain(error_chain),
    .capture_start(capture_start),
    .energy(energy),
    .cmd(cmd),
    .tree_valid(tree_valid),
    .tree_row(tree_row),
    .tree_max_valid(tree_max_valid),
    .scalar_op(scalar_op),
    .scalar_start(scalar_start),
    .scalar_kind(scalar_kind),
    .scalar_done(scalar_done),
    .column_end(column_end),
    .stream_start(stream_start),
    .stream_read(stream_read),
    .stream_write(stream_write),
    .result_mode(result_mode),
    .gamma_zero(gamma_zero),
    .divisor_zero(divisor_zero),
    .scale(scale),
    .shift_a(shift_a),
    .shift_c(shift_c),
    .normalize_shift(normalize_shift),
    .normalize_lift(normalize_lift),
    .r24_re(r24_re),
    .r24_im(r24_im),
    .clear_flags(clear_flags),
    .warm_valid(warm_valid),
    .prior_read(prior_read),
    .prior_word(prior_word),
    .prior_data(prior_data),
    .collect(collect),
    .weights_done(weights_done),
    .stall_event(stall_event)
  );

endmodule
