// Basis generator

module dpd_basis (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               valid,
  input  logic signed [15:0] y_re,
  input  logic signed [15:0] y_im,
  input  logic               energy_clear,
  output logic [127:0]       taps,
  output logic [24:0]        energy
);

  // Unit reset
  logic rst_q;

  always_ff @(posedge clk)
    rst_q <= rst;

  // Stage valids
  logic [8:1] stage_valid;

  always_ff @(posedge clk) begin
    if (rst_q)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[7:1], valid};
  end

  // Clock gate
  logic basis_clk;

  dpd_clock_gate u_gate (
    .clk(clk), .enable(valid || (|stage_valid) || energy_clear || rst_q), .test_enable(scan_en), .gated_clk(basis_clk)
  );

  // Round, shift by 15 and saturate
  function automatic logic [15:0] usat_rsh15(input logic [33:0] x);
    logic [33:0] rounded;
    rounded = (x + 34'd16384) >> 15;
    return (rounded > 34'd65535) ? 16'hffff : rounded[15:0];
  endfunction

  function automatic logic signed [15:0] sat_rsh15(input logic signed [33:0] x);
    logic signed [33:0] rounded;
    rounded = (x + 34'sd16384) >>> 15;
    if (rounded > 34'sd32767)
      return 16'sd32767;
    if (rounded < -34'sd32768)
      return -16'sd32768;
    return rounded[15:0];
  endfunction

  // Square the feedback, first stage
  logic signed [15:0] y_re1, y_im1;
  logic signed [24:0] square_re_low1, square_im_low1;
  logic signed [23:0] square_re_high1, square_im_high1;

  always_ff @(posedge basis_clk) begin
    if (valid) begin
      y_re1 <= y_re;
      y_im1 <= y_im;
      square_re_low1 <= y_re * $signed({1'b0, y_re[7:0]});
      square_re_high1 <= y_re * $signed(y_re[15:8]);
      square_im_low1 <= y_im * $signed({1'b0, y_im[7:0]});
      square_im_high1 <= y_im * $signed(y_im[15:8]);
    end
  end

  // Form m2
  logic signed [15:0] y_re2, y_im2;
  logic [15:0] m2_2;
  logic signed [33:0] power2;

  assign power2 = (34'(square_re_high1) <<< 8) + 34'(square_re_low1)
                  + (34'(square_im_high1) <<< 8) + 34'(square_im_low1);

  always_ff @(posedge basis_clk) begin
    if (stage_valid[1]) begin
      y_re2 <= y_re1;
      y_im2 <= y_im1;
      m2_2 <= usat_rsh15(power2);
    end
  end

  // Multiply by m2, first stage
  logic signed [15:0] y_re3, y_im3;
  logic [15:0] m2_3;
  logic [23:0] m4_low3;
  logic [23:0] m4_high3;
  logic signed [24:0] b3_re_low3, b3_im_low3;
  logic signed [24:0] b3_re_high3, b3_im_high3;

  always_ff @(posedge basis_clk) begin
    if (stage_valid[2]) begin
      y_re3 <= y_re2;
      y_im3 <= y_im2;
      m2_3 <= m2_2;
      m4_low3 <= m2_2 * m2_2[7:0];
      m4_high3 <= m2_2 * m2_2[15:8];
      b3_re_low3 <= y_re2 * $signed({1'b0, m2_2[7:0]});
      b3_re_high3 <= y_re2 * $signed({1'b0, m2_2[15:8]});
      b3_im_low3 <= y_im2 * $signed({1'b0, m2_2[7:0]});
      b3_im_high3 <= y_im2 * $signed({1'b0, m2_2[15:8]});
    end
  end

  // Form m4 and b3
  logic signed [15:0] y_re4, y_im4;
  logic [15:0] m2_4;
  logic [15:0] m4_4;
  logic signed [15:0] b3_re4, b3_im4;

  always_ff @(posedge basis_clk) begin
    if (stage_valid[3]) begin
      y_re4 <= y_re3;
      y_im4 <= y_im3;
      m2_4 <= m2_3;
      m4_4 <= usat_rsh15((34'(m4_high3) << 8) + 34'(m4_low3));
      b3_re4 <= sat_rsh15((34'(b3_re_high3) <<< 8) + 34'(b3_re_low3));
      b3_im4 <= sat_rsh15((34'(b3_im_high3) <<< 8) + 34'(b3_im_low3));
    end
  end

  // Multiply by m4, first stage
  logic signed [15:0] y_re5, y_im5;
  logic signed [15:0] b3_re5, b3_im5;
  logic [23:0] m6_low5;
  logic [23:0] m6_high5;
  logic signed [24:0] b5_re_low5, b5_im_low5;
  logic signed [24:0] b5_re_high5, b5_im_high5;

  always_ff @(posedge basis_clk) begin
    if (stage_valid[4]) begin
      y_re5 <= y_re4;
      y_im5 <= y_im4;
      b3_re5 <= b3_re4;
      b3_im5 <= b3_im4;
      m6_low5 <= m4_4 * m2_4[7:0];
      m6_high5 <= m4_4 * m2_4[15:8];
      b5_re_low5 <= y_re4 * $signed({1'b0, m4_4[7:0]});
      b5_re_high5 <= y_re4 * $signed({1'b0, m4_4[15:8]});
      b5_im_low5 <= y_im4 * $signed({1'b0, m4_4[7:0]});
      b5_im_high5 <= y_im4 * $signed({1'b0, m4_4[15:8]});
    end
  end

  // Form m6 and b5
  logic signed [15:0] y_re6, y_im6;
  logic [15:0] m6_6;
  logic signed [15:0] b5_re6, b5_im6;

  always_ff @(posedge basis_clk) begin
    if (stage_valid[5]) begin
      y_re6 <= y_re5;
      y_im6 <= y_im5;
      m6_6 <= usat_rsh15((34'(m6_high5) << 8) + 34'(m6_low5));
      b5_re6 <= sat_rsh15((34'(b5_re_high5) <<< 8) + 34'(b5_re_low5));
      b5_im6 <= sat_rsh15((34'(b5_im_high5) <<< 8) + 34'(b5_im_low5));
    end
  end

  // Multiply by m6, first stage
  logic signed [24:0] b7_re_low7, b7_im_low7;
  logic signed [24:0] b7_re_high7, b7_im_high7;

  always_ff @(posedge basis_clk) begin
    if (stage_valid[6]) begin
      b7_re_low7 <= y_re6 * $signed({1'b0, m6_6[7:0]});
      b7_re_high7 <= y_re6 * $signed({1'b0, m6_6[15:8]});
      b7_im_low7 <= y_im6 * $signed({1'b0, m6_6[7:0]});
      b7_im_high7 <= y_im6 * $signed({1'b0, m6_6[15:8]});
    end
  end

  // Present the orders as they become ready
  // Each tap holds its sample until the lanes shift it in, one sample period or more later.
  logic [31:0] tap1, tap3, tap5, tap7;

  always_ff @(posedge basis_clk) begin
    if (stage_valid[4])
      tap1 <= {y_im4, y_re4};
    if (stage_valid[5])
      tap3 <= {b3_im5, b3_re5};
    if (stage_valid[6])
      tap5 <= {b5_im6, b5_re6};
    if (stage_valid[7])
      tap7 <= {sat_rsh15((34'(b7_im_high7) <<< 8) + 34'(b7_im_low7)),
               sat_rsh15((34'(b7_re_high7) <<< 8) + 34'(b7_re_low7))};
  end

  assign taps = {tap7, tap5, tap3, tap1};

  // Sum the feedback energy
  always_ff @(posedge basis_clk) begin
    if (energy_clear)
      energy <= '0;
    else if (stage_valid[2])
      energy <= energy + 25'(m2_2);
  end

endmodule
