// Behavioural model of the ASAP7 OR2x2 cell for the project's own RTL simulations
module OR2x2_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = A | B;

endmodule
