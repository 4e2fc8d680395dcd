// Scalar float unit

module dpd_float
  import dpd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [1:0]         func,
  input  scalar_t            a,
  input  scalar_t            b,
  input  logic [49:0]        x,
  input  logic signed [12:0] x_exponent,
  output scalar_t            result,
  output logic               done
);

  // Functions
  localparam logic [1:0] FUNC_FLT = 2'd0;
  localparam logic [1:0] FUNC_MUL = 2'd1;
  localparam logic [1:0] FUNC_ADD = 2'd2;
  localparam logic [1:0] FUNC_DIV = 2'd3;

  // Control
  logic [1:0] active_func;
  logic       busy;
  logic [3:0] step;
  logic       zero;

  // Operands and partial results
  logic [49:0]        value;
  logic [5:0]         length;
  logic signed [12:0] exponent;
  logic [31:0]        product;
  logic [15:0]        factor_a;
  logic [15:0]        factor_b;
  logic [15:0]        larger;
  logic [15:0]        aligned;
  logic [17:0]        remainder;
  logic [16:0]        quotient;
  logic [15:0]        divisor;
  logic [17:0]        divisor3;
  scalar_t            passed;
  logic               pass_through;

  // Accept an operation
  // The conversion and the addition end at the edge that loads their operands, the product one edge later.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= (func == FUNC_DIV) || (func == FUNC_MUL);
        done <= (func == FUNC_FLT) || (func == FUNC_ADD);
        step <= '0;
      end else if (busy) begin
        step <= step + 1'b1;
        if (active_func == FUNC_MUL || step == 4'd8) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // First step of each function
  logic [6:0]  value_length;
  logic [31:0] full_product;
  logic        a_larger;
  logic [12:0] difference;

  assign value_length = bit_length(64'(x));
  assign full_product = factor_a * factor_b;
  assign a_larger = a.e >= b.e;
  assign difference = a_larger ? 13'(a.e) - 13'(b.e) : 13'(b.e) - 13'(a.e);

  // Divide two quotient bits a step, after one single bit
  logic [18:0] doubled;
  logic [1:0]  digit;
  logic [18:0] reduced;

  always_comb begin
    doubled = (step == 4'd0) ? {1'b0, remainder} : {remainder, 1'b0};
    if (step != 4'd0 && doubled >= {1'b0, divisor3})
      digit = 2'd3;
    else if (step != 4'd0 && doubled >= {2'b00, divisor, 1'b0})
      digit = 2'd2;
    else if (doubled >= {3'b000, divisor})
      digit = 2'd1;
    else
      digit = 2'd0;
    reduced = doubled - 19'(digit) * 19'(divisor);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_func <= func;
      pass_through <= 1'b0;
      case (func)
        FUNC_FLT: begin
          value <= x;
          length <= value_length[5:0];
          exponent <= x_exponent + 13'(value_length) - 13'sd16;
          zero <= x == '0;
        end
        FUNC_MUL: begin
          factor_a <= a.m;
          factor_b <= b.m;
          exponent <= 13'(a.e) + 13'(b.e);
          zero <= (a.m == '0) || (b.m == '0);
        end
        FUNC_ADD: begin
          larger <= a_larger ? a.m : b.m;
          aligned <= (difference >= 13'd16) ? '0 : (a_larger ? b.m : a.m) >> difference[3:0];
          exponent <= a_larger ? 13'(a.e) : 13'(b.e);
          zero <= 1'b0;
          pass_through <= (a.m == '0) || (b.m == '0);
          passed <= (a.m == '0) ? b : a;
        end
        default: begin
          remainder <= {2'b00, a.m};
          divisor <= b.m;
          divisor3 <= 18'(b.m) * 18'd3;
          quotient <= '0;
          exponent <= 13'(a.e) - 13'(b.e) - 13'sd16;
          zero <= (a.m == '0) || (b.m == '0);
        end
      endcase
    end else if (busy && active_func == FUNC_MUL) begin
      product <= full_product;
    end else if (busy) begin
      quotient <= (step == 4'd0) ? {16'd0, digit[0]} : {quotient[14:0], digit};
      remainder <= {reduced[16:0], 1'b0};
    end
  end

  // Normalize the result
  logic [16:0] sum;
  logic [49:0] shifted;

  assign sum = 17'(larger) + 17'(aligned);
  assign shifted = (length >= 6'd16) ? value >> (length - 6'd16) : value << (6'd16 - length);

  always_comb begin
    if (zero)
      result = SCALAR_ZERO;
    else begin
      case (active_func)
        FUNC_FLT: result = '{m: shifted[15:0], e: esat(exponent)};
        FUNC_MUL: begin
          if (product[31])
            result = '{m: product[31:16], e: esat(exponent + 13'sd16)};
          else
            result = '{m: product[30:15], e: esat(exponent + 13'sd15)};
        end
        FUNC_ADD: begin
          if (pass_through)
            result = passed;
          else if (sum[16])
            result = '{m: sum[16:1], e: esat(exponent + 13'sd1)};
          else
            result = '{m: sum[15:0], e: esat(exponent)};
        end
        default: begin
          if (quotient[16])
            result = '{m: quotient[16:1], e: esat(exponent + 13'sd1)};
          else
            result = '{m: quotient[15:0], e: esat(exponent)};
        end
      endcase
    end
  end

endmodule
