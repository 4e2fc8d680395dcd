// Cross-lane reduction

module dpd_reduce #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic signed [47:0] lane_re [LANES],
  input  logic signed [47:0] lane_im [LANES],
  input  logic               lane_sum_valid,
  input  logic               lane_sum_row,
  input  logic [5:0]         lane_len [LANES],
  input  logic               lane_len_valid,
  output logic signed [47:0] sum_re,
  output logic signed [47:0] sum_im,
  output logic               sum_valid,
  output logic               sum_row,
  output logic [5:0]         max_len,
  output logic               max_valid
);

  localparam int LEVELS = $clog2(LANES);

  // Unit reset
  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // Level valids
  logic [LEVELS:0] sum_stage;
  logic [LEVELS:0] len_stage;

  assign sum_stage[0] = lane_sum_valid;
  assign len_stage[0] = lane_len_valid;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sum_stage[LEVELS:1] <= '0;
      len_stage[LEVELS:1] <= '0;
    end else begin
      sum_stage[LEVELS:1] <= sum_stage[LEVELS-1:0];
      len_stage[LEVELS:1] <= len_stage[LEVELS-1:0];
    end
  end

  // Clock gate
  logic reduce_clk;

  dpd_clock_gate u_gate (
    .clk(clk), .enable((|sum_stage) || (|len_stage) || rst_q), .test_enable(scan_en), .gated_clk(reduce_clk)
  );

  // Row flags
  logic [LEVELS:0] row_stage;

  assign row_stage[0] = lane_sum_row;

  always_ff @(posedge reduce_clk)
    row_stage[LEVELS:1] <= row_stage[LEVELS-1:0];

  assign sum_row = row_stage[LEVELS];

  // Tree levels in physical lane order
  // Node j of level i adds nodes 2j and 2j+1 of the level below, pairs first, then quads, then the centre.
  logic signed [47:0] node_re [LEVELS+1][LANES];
  logic signed [47:0] node_im [LEVELS+1][LANES];
  logic [5:0] node_len [LEVELS+1][LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_leaf
    assign node_re[0][l] = lane_re[l];
    assign node_im[0][l] = lane_im[l];
    assign node_len[0][l] = lane_len[l];
  end

  for (genvar i = 1; i <= LEVELS; i++) begin : g_level
    for (genvar j = 0; j < (LANES >> i); j++) begin : g_node
      always_ff @(posedge reduce_clk) begin
        if (sum_stage[i-1]) begin
          node_re[i][j] <= node_re[i-1][2*j] + node_re[i-1][2*j+1];
          node_im[i][j] <= node_im[i-1][2*j] + node_im[i-1][2*j+1];
        end
        if (len_stage[i-1])
          node_len[i][j] <= (node_len[i-1][2*j] > node_len[i-1][2*j+1]) ? node_len[i-1][2*j] : node_len[i-1][2*j+1];
      end
    end
  end

  assign sum_re = node_re[LEVELS][0];
  assign sum_im = node_im[LEVELS][0];
  assign sum_valid = sum_stage[LEVELS];
  assign max_len = node_len[LEVELS][0];
  assign max_valid = len_stage[LEVELS];

endmodule
