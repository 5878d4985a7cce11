// Map SRAM channel

module map_channel (
  input  logic         clk,
  input  logic         gather_clk,
  input  logic         gather_open,
  input  logic         reset_n,
  input  logic         write_load,
  input  logic         write_accepted,
  input  logic [5:0]   write_address,
  input  logic         read_window,
  input  logic         read,
  input  logic [5:0]   read_address,
  input  logic         select_load,
  input  logic [2:0]   select_column,
  input  logic         tower_load,
  input  logic [255:0] sram_read_data,
  output logic         sram_chip_enable,
  output logic         sram_write_enable,
  output logic [5:0]   sram_address,
  output logic [31:0]  tower,
  output logic         read_load
);

  logic       write_request;
  logic [5:0] write_address_q;
  logic       read_request;
  logic [5:0] read_address_q;
  logic [2:0] column;
  logic       column_valid;

  // Write address register
  always_ff @(posedge clk)
    if (write_load)
      write_address_q <= write_address;

  always_ff @(posedge clk)
    if (!reset_n)
      write_request <= 1'b0;
    else if (write_request || write_load)
      write_request <= write_load;

  // Read address register
  always_ff @(posedge gather_clk)
    if (read_window)
      read_address_q <= read_address;

  always_ff @(posedge gather_clk)
    if (!reset_n)
      read_request <= 1'b0;
    else if (read_request || read_window)
      read_request <= read;

  // The scheduler never reads a bank that holds a map word, accepted or not, so the controls simply merge.
  // The lead rule's verdict arrives from the gather's own register in the write cycle, off the decision path.
  assign sram_write_enable = write_request && write_accepted;
  assign sram_chip_enable = sram_write_enable || read_request;
  assign sram_address = write_request ? write_address_q : read_address_q;

  // Tower select register, loaded only for a read of this SRAM, so that each channel keeps its own copy
  always_ff @(posedge gather_clk)
    if (gather_open && select_load && read_request)
      column <= select_column;

  always_ff @(posedge gather_clk)
    if (gather_open && select_load)
      column_valid <= read_request;

  // Select the seed's tower from the read word
  always_ff @(posedge gather_clk)
    if (gather_open && tower_load)
      tower <= column_valid ? sram_read_data[32*column +: 32] : 32'd0;

  // Loads below the gather unit gate
  assign read_load = read_window | read_request | (gather_open & (select_load | tower_load));

endmodule
