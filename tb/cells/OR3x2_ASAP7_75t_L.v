// Behavioural model of the ASAP7 OR3x2 cell for the project's own RTL simulations
module OR3x2_ASAP7_75t_L (
  input  A,
  input  B,
  input  C,
  output Y
);

  assign Y = A | B | C;

endmodule
