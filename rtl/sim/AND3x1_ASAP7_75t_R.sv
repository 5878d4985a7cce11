// Three-input AND gate, simulation model

module AND3x1_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  input  logic C,
  output logic Y
);

  assign Y = A & B & C;

endmodule
