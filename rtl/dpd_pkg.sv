// Core types and helpers

package dpd_pkg;

  // Phases
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_PRIOR = 3'd1;
  localparam logic [2:0] PHASE_CAPTURE = 3'd2;
  localparam logic [2:0] PHASE_DRAIN = 3'd3;
  localparam logic [2:0] PHASE_COLUMN = 3'd4;
  localparam logic [2:0] PHASE_ROW = 3'd5;
  localparam logic [2:0] PHASE_OUTPUT = 3'd6;

  // Lane operations
  typedef enum logic [3:0] {
    OP_NOP = 4'd0,
    OP_CAPTURE = 4'd1,
    OP_COLUMN = 4'd2,
    OP_ROW = 4'd3,
    OP_SCALE = 4'd4,
    OP_NORMALIZE = 4'd5,
    OP_NORM = 4'd6,
    OP_LOAD = 4'd7,
    OP_READ_OUT = 4'd8,
    OP_CLEAR = 4'd9,
    OP_COPY = 4'd10
  } lane_op_t;

  // Scalar operations
  localparam logic [3:0] SC_INIT = 4'd0;
  localparam logic [3:0] SC_COLUMN_SETUP = 4'd1;
  localparam logic [3:0] SC_VECTOR_SETUP = 4'd2;
  localparam logic [3:0] SC_NORM_S = 4'd3;
  localparam logic [3:0] SC_NORM_P = 4'd4;
  localparam logic [3:0] SC_DIVISOR = 4'd5;
  localparam logic [3:0] SC_RESULT = 4'd6;

  // Vector operations
  localparam logic [1:0] KIND_S = 2'd0;
  localparam logic [1:0] KIND_P = 2'd1;
  localparam logic [1:0] KIND_W = 2'd2;

  // Lane vectors
  localparam logic [1:0] VECTOR_ACC = 2'd0;
  localparam logic [1:0] VECTOR_S = 2'd1;
  localparam logic [1:0] VECTOR_P = 2'd2;
  localparam logic [1:0] VECTOR_W = 2'd3;

  // Lane command, one per cycle
  typedef struct packed {
    lane_op_t op;
    logic [2:0] slot;
    logic first;
    logic last;
    logic shift;
    logic rd;
    logic [8:0] addr;
    logic [4:0] column;
    logic [1:0] select_a;
    logic [1:0] select_b;
    logic [1:0] target;
    logic negate;
    logic norm_after;
    logic lift;
    logic [15:0] scale;
    logic [5:0] shift_a;
    logic [5:0] shift_c;
    logic signed [23:0] data_re;
    logic signed [23:0] data_im;
  } lane_cmd_t;

  localparam lane_cmd_t LANE_CMD_IDLE = '0;

  // Scalar float
  typedef struct packed {
    logic [15:0] m;
    logic signed [9:0] e;
  } scalar_t;

  localparam scalar_t SCALAR_ZERO = '{m: 16'd0, e: -10'sd512};

  // Clamp an exponent to ten bits
  function automatic logic signed [9:0] esat(input logic signed [12:0] e);
    if (e > 13'sd511)
      return 10'sd511;
    if (e < -13'sd512)
      return -10'sd512;
    return e[9:0];
  endfunction

  // Clamp a shift amount to seven bits
  function automatic logic signed [6:0] shift_clamp(input logic signed [12:0] s);
    if (s > 13'sd63)
      return 7'sd63;
    if (s < -13'sd64)
      return -7'sd64;
    return s[6:0];
  endfunction

  // Clamp a right shift amount to six bits
  function automatic logic [5:0] right_clamp(input logic signed [12:0] s);
    if (s > 13'sd63)
      return 6'd63;
    if (s < 13'sd0)
      return 6'd0;
    return s[5:0];
  endfunction

  // Count the bits of a magnitude
  function automatic logic [6:0] bit_length(input logic [63:0] x);
    logic [6:0] length;
    length = '0;
    for (int i = 0; i < 64; i++)
      if (x[i])
        length = 7'(i + 1);
    return length;
  endfunction

endpackage
