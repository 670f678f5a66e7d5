// Simulation model of the two-input AND cell.
module AND2x2_ASAP7_75t_R (
  output wire Y,
  input  wire A,
  input  wire B
);

  assign Y = A & B;

endmodule
