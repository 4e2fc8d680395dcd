// APB clock mux

module dpd_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_mode;

  assign func_mode = ~test_mode;

  // Select the clock in one fixed cell
  // An AND-OR cell stands in for a mux, which the kit lacks. The select is static in each mode.
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (test_mode),
    .A2 (test_clk),
    .B1 (func_mode),
    .B2 (func_clk),
    .Y  (clk_out)
  );

endmodule
