// Netlist with a cell from no known library

module unknown_cell (a, y);
  input a;
  output y;
  wire n1;

  INVx1_ASAP7_75t_L u_inv (.A(a), .Y(n1));
  my_special_inverter u_mystery (.A(n1), .Y(y));
endmodule
