// Behavioural model of the ASAP7 AND2x2 cell for the project's own RTL simulations
module AND2x2_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = A & B;

endmodule
