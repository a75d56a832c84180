// Behavioral model of the kit's INVx2_ASAP7_75t_R cell for RTL simulation
module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
