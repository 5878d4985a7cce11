// SRAM model for simulation

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input [5:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  reg [255:0] memory [0:63];

  // Write or read the addressed word
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    else if (ce_in)
      rd_out <= memory[addr_in];
  end

endmodule
