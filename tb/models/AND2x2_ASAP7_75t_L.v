// Behavioral model of the kit's two-input AND cell for RTL simulation.
module AND2x2_ASAP7_75t_L (
  input  wire A,
  input  wire B,
  output wire Y
);

  assign Y = A & B;

endmodule
