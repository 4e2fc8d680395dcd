// Capture port and residual

module dpd_capture #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // West port
  input  logic               cap_valid,
  output logic               cap_ready,
  input  logic [63:0]        cap_data,
  input  logic [3:0]         cap_chain,
  input  logic               cap_last,

  // East residual port
  output logic               res_valid,
  output logic [47:0]        res_data,

  // Sequencer
  input  logic               start,
  output logic               waiting,
  output logic [3:0]         waiting_chain,
  output logic               beat,
  output logic               slot_tick,
  output logic [8:0]         beat_index,
  output logic               active,
  output logic               draining,
  output logic               ended,
  output logic               good,
  output logic               error_short,
  output logic               error_long,
  output logic               error_chain,

  // Basis generator
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im,

  // Reduction tree
  input  logic signed [47:0] tree_re,
  input  logic signed [47:0] tree_im,

  // Residual store and its largest length
  output logic               r_write,
  output logic [8:0]         r_addr,
  output logic [63:0]        r_wdata,
  output logic [5:0]         mr
);

  localparam int D = 8 / LANES;
  localparam int PERIOD = 32 / LANES;
  localparam int TREE_LEVELS = $clog2(LANES);
  localparam int TREE_EDGE = 12 + TREE_LEVELS;
  localparam int LATENCY = 19;
  localparam int PAD = LATENCY - TREE_EDGE - 4;
  localparam int U_READ_EDGE = 11;

  if (PAD < 0) begin : g_latency_check
    $error("residual latency cannot be met");
  end

  // Unit reset
  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // Port registers
  logic        cap_valid_q;
  logic [63:0] cap_data_q;
  logic [3:0]  cap_chain_q;
  logic        cap_last_q;
  logic        ready_q;

  always_ff @(posedge clk) begin
    if (rst_q)
      cap_valid_q <= 1'b0;
    else
      cap_valid_q <= cap_valid;
  end

  always_ff @(posedge clk) begin
    cap_data_q <= cap_data;
    cap_chain_q <= cap_chain;
    cap_last_q <= cap_last;
  end

  assign cap_ready = ready_q;
  assign waiting = cap_valid_q && !active;
  assign waiting_chain = cap_chain_q;
  assign y_re = cap_data_q[47:32];
  assign y_im = cap_data_q[63:48];

  // Pace the beats
  // Ready rises for one cycle in every PERIOD, so that every stage downstream works in fixed slots.
  localparam logic [$clog2(PERIOD)-1:0] PACE_LAST = $clog2(PERIOD)'(PERIOD - 2);

  logic [$clog2(PERIOD)-1:0] pace;
  logic ready_d;

  // The port flop also takes the synchronizer's output, so that ready falls at the third edge of a reset.
  always_ff @(posedge clk) begin
    if (rst || rst_q)
      ready_q <= 1'b0;
    else
      ready_q <= slot_tick;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pace <= '0;
      ready_d <= 1'b0;
    end else begin
      pace <= pace + 1'b1;
      ready_d <= ready_q;
    end
  end

  // Accept a beat, and announce each slot two cycles ahead
  assign beat = cap_valid_q && ready_d;
  assign slot_tick = active && !ended && (pace == PACE_LAST);

  // Check the framing
  logic [LATENCY:1] beat_delay;
  logic residual_busy;
  logic [3:0] chain0;
  logic [9:0] count;
  logic       chain_changed;

  assign chain_changed = (count != 0) && (cap_chain_q != chain0);
  assign beat_index = count[8:0];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      active <= 1'b0;
      draining <= 1'b0;
      ended <= 1'b0;
      good <= 1'b0;
      error_short <= 1'b0;
      error_long <= 1'b0;
      error_chain <= 1'b0;
      count <= '0;
    end else begin
      error_short <= 1'b0;
      error_long <= 1'b0;
      error_chain <= 1'b0;
      if (start) begin
        active <= 1'b1;
        draining <= 1'b0;
        ended <= 1'b0;
        good <= 1'b0;
        count <= '0;
      end else if (beat && active && !ended) begin
        count <= (count == 10'd1023) ? count : count + 1'b1;
        if (draining) begin
          if (cap_last_q)
            ended <= 1'b1;
        end else if (chain_changed) begin
          error_chain <= 1'b1;
          if (cap_last_q)
            ended <= 1'b1;
          else
            draining <= 1'b1;
        end else if (cap_last_q && count < 10'd511) begin
          error_short <= 1'b1;
          ended <= 1'b1;
        end else if (!cap_last_q && count == 10'd511) begin
          error_long <= 1'b1;
          draining <= 1'b1;
        end else if (cap_last_q) begin
          good <= 1'b1;
          ended <= 1'b1;
        end
      end else if (!start && ended && !residual_busy) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      chain0 <= cap_chain_q;
  end

  // Follow each beat to its residual
  always_ff @(posedge clk) begin
    if (rst_q)
      beat_delay <= '0;
    else
      beat_delay <= {beat_delay[LATENCY-1:1], beat};
  end

  assign residual_busy = |beat_delay;

  // Clock gate
  logic capture_clk;

  dpd_clock_gate u_gate (
    .clk(clk), .enable(active || start || residual_busy || rst_q), .test_enable(scan_en), .gated_clk(capture_clk)
  );

  // Capture store
  // Writes use the memory at the edge two after acceptance and u reads at edge eleven, so they never meet.
  logic        mem_ce_a;
  logic        mem_ce_b;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] rdata_a;
  logic [63:0] rdata_b;
  logic        u_read;
  logic [8:0]  write_count;
  logic [8:0]  read_count;
  logic        read_pending;
  logic        read_from_b;
  logic signed [15:0] u_re;
  logic signed [15:0] u_im;

  assign u_read = beat_delay[U_READ_EDGE - 1];

  always_ff @(posedge capture_clk) begin
    if (rst_q) begin
      mem_ce_a <= 1'b0;
      mem_ce_b <= 1'b0;
      mem_we <= 1'b0;
      read_pending <= 1'b0;
      write_count <= '0;
      read_count <= '0;
    end else begin
      mem_ce_a <= (beat && !write_count[8]) || (u_read && !read_count[8]);
      mem_ce_b <= (beat && write_count[8]) || (u_read && read_count[8]);
      mem_we <= beat;
      read_pending <= (mem_ce_a || mem_ce_b) && !mem_we;
      if (start) begin
        write_count <= '0;
        read_count <= '0;
      end else begin
        if (beat)
          write_count <= write_count + 1'b1;
        if (u_read)
          read_count <= read_count + 1'b1;
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    mem_addr <= beat ? write_count[7:0] : read_count[7:0];
    mem_wdata <= cap_data_q;
    read_from_b <= mem_ce_b;
    if (read_pending) begin
      u_re <= read_from_b ? rdata_b[15:0] : rdata_a[15:0];
      u_im <= read_from_b ? rdata_b[31:16] : rdata_a[31:16];
    end
  end

  dpd_sram_256x64 u_store_a (
    .clk(clk), .scan_en(scan_en), .ce(mem_ce_a), .we(mem_we), .addr(mem_addr), .wdata(mem_wdata), .rdata(rdata_a)
  );

  dpd_sram_256x64 u_store_b (
    .clk(clk), .scan_en(scan_en), .ce(mem_ce_b), .we(mem_we), .addr(mem_addr), .wdata(mem_wdata), .rdata(rdata_b)
  );

  // Subtract the basis sum from u
  logic signed [47:0] x_re, x_im;

  always_ff @(posedge capture_clk) begin
    if (beat_delay[TREE_EDGE]) begin
      x_re <= (48'(u_re) <<< 21) - tree_re;
      x_im <= (48'(u_im) <<< 21) - tree_im;
    end
  end

  // Round to the residual
  function automatic logic signed [31:0] round_residual(input logic signed [47:0] x);
    logic signed [36:0] rounded;
    rounded = 37'(x >>> 12) + 37'sd1;
    rounded = rounded >>> 1;
    if (rounded > 37'sd2147483647)
      return 32'sh7fffffff;
    if (rounded < -37'sd2147483648)
      return 32'sh80000000;
    return rounded[31:0];
  endfunction

  logic signed [31:0] r0_re, r0_im;

  always_ff @(posedge capture_clk) begin
    if (beat_delay[TREE_EDGE + 1]) begin
      r0_re <= round_residual(x_re);
      r0_im <= round_residual(x_im);
    end
  end

  // Saturate to the port width
  function automatic logic [23:0] sat24(input logic signed [31:0] x);
    if (x > 32'sd8388607)
      return 24'h7fffff;
    if (x < -32'sd8388608)
      return 24'h800000;
    return x[23:0];
  endfunction

  logic [47:0] residual_pipe [PAD+1];

  always_ff @(posedge capture_clk) begin
    if (beat_delay[TREE_EDGE + 2])
      residual_pipe[0] <= {sat24(r0_im), sat24(r0_re)};
    for (int k = 1; k <= PAD; k++)
      residual_pipe[k] <= residual_pipe[k - 1];
  end

  // Residual port registers
  always_ff @(posedge clk) begin
    if (rst || rst_q)
      res_valid <= 1'b0;
    else
      res_valid <= beat_delay[LATENCY - 1];
  end

  always_ff @(posedge clk)
    res_data <= residual_pipe[PAD];

  // Store r0 of the first 512 beats
  logic [9:0] residual_count;
  logic [30:0] magnitude;

  always_ff @(posedge capture_clk) begin
    if (rst_q) begin
      r_write <= 1'b0;
      residual_count <= '0;
    end else begin
      r_write <= beat_delay[TREE_EDGE + 2] && !residual_count[9];
      if (start)
        residual_count <= '0;
      else if (beat_delay[TREE_EDGE + 2] && !residual_count[9])
        residual_count <= residual_count + 1'b1;
    end
  end

  always_ff @(posedge capture_clk) begin
    r_addr <= residual_count[8:0];
    r_wdata <= {r0_im, r0_re};
    if (start)
      magnitude <= '0;
    else if (beat_delay[TREE_EDGE + 2] && !residual_count[9])
      magnitude <= magnitude | 31'(r0_re ^ {32{r0_re[31]}}) | 31'(r0_im ^ {32{r0_im[31]}});
  end

  // Length of the largest residual
  logic [6:0] magnitude_length;

  assign magnitude_length = dpd_pkg::bit_length(64'(magnitude));

  always_ff @(posedge capture_clk)
    mr <= magnitude_length[5:0];

endmodule
