// Lane tile

module dpd_lane_tile
  import dpd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         scan_in,
  output logic                         scan_out,
  input  logic [2:0]                   lane_index,
  input  logic [$bits(lane_cmd_t)-1:0] cmd,
  input  logic [127:0]                 basis_in,
  output logic [127:0]                 basis_out,
  output logic signed [47:0]           sum_re,
  output logic signed [47:0]           sum_im,
  output logic                         sum_valid,
  output logic                         sum_row,
  output logic [5:0]                   max_len,
  output logic                         max_valid
);

  // Scan chain is stitched after placement
  assign scan_out = 1'b0;

  // Register the command at the pins
  // This register is clocked every cycle, because a clock gate would put the command's decode between the pins and
  // the gate's enable latch.
  lane_cmd_t cmd_q;

  always_ff @(posedge clk)
    cmd_q <= lane_cmd_t'(cmd);

  // Renumber the columns from this lane's first
  // The lane is built as lane 0, so column 4 * lane_index of the block is its column 0. The subtraction wraps, which
  // keeps every other lane's columns outside 0 to 3.
  lane_cmd_t lane_cmd;

  always_comb begin
    lane_cmd = cmd_q;
    lane_cmd.column = cmd_q.column - {lane_index, 2'b00};
  end

  dpd_lane #(.LANES(8), .INDEX(0)) u_lane (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cmd(lane_cmd),
    .basis_in(basis_in),
    .basis_out(basis_out),
    .sum_re(sum_re),
    .sum_im(sum_im),
    .sum_valid(sum_valid),
    .sum_row(sum_row),
    .max_len(max_len),
    .max_valid(max_valid)
  );

endmodule
