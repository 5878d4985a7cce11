// Clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_n,
  output logic gated_clk
);

  // Pass the clock while the domain is in reset, so that every gated flop sees its reset.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (enable | ~reset_n),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
