// Simulation model of the kit's two-input XNOR, for the project's own simulations
module XNOR2x1_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = ~(A ^ B);

endmodule
