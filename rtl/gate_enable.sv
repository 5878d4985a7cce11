// Enable cell of a clock gate

// A three-input AND kept as one library cell, so that synthesis neither merges it with other logic nor shares it
// between gates: each gate that instantiates one keeps an enable of its own beside it. The wrapper is the only place
// that names the cell, as the clock gate wrapper is for the gate.
module gate_enable (
  input  logic a,
  input  logic b,
  input  logic c,
  output logic y
);

  AND3x1_ASAP7_75t_R u_cell (
    .A(a),
    .B(b),
    .C(c),
    .Y(y)
  );

endmodule
