// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n,
  output logic gate_reset
);

  logic first_stage;

  // Assert at once, release two edges after the pin
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
      reset_out_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      reset_out_n <= first_stage;
    end
  end

  // Copy for the unit clock gates
  // The copy is active high on a set flop, so that synthesis cannot merge it with the main output. It releases at the
  // same edge and drives only the unit gates, which keeps their reset path off the main reset's fanout.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      gate_reset <= 1'b1;
    end else begin
      gate_reset <= ~first_stage;
    end
  end

endmodule
