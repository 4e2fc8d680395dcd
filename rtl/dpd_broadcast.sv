// Command broadcast

module dpd_broadcast
  import dpd_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic      clk,
  input  logic      rst,
  input  logic      scan_en,
  input  lane_cmd_t cmd_in,
  output lane_cmd_t cmd_out [LANES]
);

  localparam int LEVELS = $clog2(LANES);

  // Unit reset
  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // Register levels
  // Level i has 2**i registers, at the centre, quad and pair points, so every lane sees the same depth.
  lane_cmd_t level [LEVELS][LANES/2];
  logic [LEVELS-1:0] busy;

  for (genvar i = 0; i < LEVELS; i++) begin : g_busy
    assign busy[i] = (level[i][0].op != OP_NOP) || level[i][0].rd;
  end

  // Clock gate
  logic broadcast_clk;

  dpd_clock_gate u_gate (
    .clk(clk), .enable((cmd_in.op != OP_NOP) || cmd_in.rd || (|busy) || rst_q), .test_enable(scan_en),
    .gated_clk(broadcast_clk)
  );

  for (genvar i = 0; i < LEVELS; i++) begin : g_level
    for (genvar j = 0; j < (1 << i); j++) begin : g_point
      lane_cmd_t source;

      if (i == 0) begin : g_root
        assign source = cmd_in;
      end else begin : g_branch
        assign source = level[i-1][j/2];
      end

      always_ff @(posedge broadcast_clk) begin
        level[i][j] <= source;
        if (rst_q) begin
          level[i][j].op <= OP_NOP;
          level[i][j].rd <= 1'b0;
          level[i][j].shift <= 1'b0;
        end
      end
    end
  end

  // Connect each lane to its pair point
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign cmd_out[l] = level[LEVELS-1][l/2];
  end

endmodule
