// Track store

module track_store (
  input  logic        track_clk,
  input  logic        broadcast_clk,
  input  logic        reset_n,
  input  logic        gate_override,
  input  logic        write_window,
  input  logic [3:0]  write_pair,
  input  logic        write_bank,
  input  logic [1:0]  store_valid,
  input  logic [21:0] store_eta,
  input  logic [21:0] store_phi,
  input  logic [31:0] store_pt,
  input  logic [23:0] store_z0,
  input  logic [1:0]  store_negative,
  output logic [1:0]  bank_occupied,
  input  logic        read_window,
  input  logic [3:0]  read_pair,
  input  logic        read_bank,
  output logic [1:0]  stream_valid,
  output logic [21:0] stream_eta,
  output logic [21:0] stream_phi,
  output logic [23:0] stream_z0,
  output logic [31:0] stream_pt,
  output logic [1:0]  stream_negative,
  output logic        write_load,
  output logic        trunk_load
);

  localparam int PAIRS = 12;

  typedef struct packed {
    logic [10:0] eta;
    logic [10:0] phi;
    logic [15:0] pt;
    logic [11:0] z0;
    logic        negative;
  } track_t;

  logic                   unit_open;
  logic                   unit_enable;
  logic [4*PAIRS-1:0]     present;
  track_t [4*PAIRS-1:0]   entry;
  logic [5:0]             read_index;
  logic [1:0]             read_present;
  logic [2*PAIRS-1:0]     pair_load;

  // Entries are indexed {pair, bank, slot}
  always_comb begin
    bank_occupied = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_occupied[bank] = bank_occupied[bank] | (|present[4*pair + 2*bank +: 2]);
      end
    end
  end

  // Unit enable
  assign unit_enable = (write_window & ((|store_valid) | bank_occupied[write_bank]))
                     | (read_window & bank_occupied[read_bank])
                     | (|stream_valid);

  assign unit_open = unit_enable | gate_override;

  // Write one pair a cycle into the bank of the crossing
  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
      logic pair_write;

      assign pair_write = write_window & (write_pair == 4'(pair)) & (write_bank == 1'(bank));

      // Present bits, rewritten only when they change
      assign pair_load[2*pair + bank] = pair_write && ((|store_valid) || (|present[4*pair + 2*bank +: 2]));

      always_ff @(posedge track_clk) begin
        if (!reset_n) begin
          present[4*pair + 2*bank +: 2] <= '0;
        end else if (unit_open && pair_load[2*pair + bank]) begin
          present[4*pair + 2*bank +: 2] <= store_valid;
        end
      end

      for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
        always_ff @(posedge track_clk) begin
          if (unit_open && pair_write && store_valid[slot]) begin
            entry[4*pair + 2*bank + slot].eta <= store_eta[11*slot +: 11];
            entry[4*pair + 2*bank + slot].phi <= store_phi[11*slot +: 11];
            entry[4*pair + 2*bank + slot].pt <= store_pt[16*slot +: 16];
            entry[4*pair + 2*bank + slot].z0 <= store_z0[12*slot +: 12];
            entry[4*pair + 2*bank + slot].negative <= store_negative[slot];
          end
        end
      end
    end
  end

  // Select the pair to broadcast
  assign read_index = {read_pair, read_bank, 1'b0};
  assign read_present = read_window ? present[read_index +: 2] : 2'b00;

  // Trunk register valid bits
  always_ff @(posedge broadcast_clk) begin
    if (!reset_n) begin
      stream_valid <= '0;
    end else if (unit_open && ((|read_present) || (|stream_valid))) begin
      stream_valid <= read_present;
    end
  end

  // Trunk register, loaded only for present tracks
  for (genvar slot = 0; slot < 2; slot++) begin : gen_trunk
    track_t selected;

    assign selected = entry[read_index + 6'(slot)];

    always_ff @(posedge broadcast_clk) begin
      if (unit_open && read_present[slot]) begin
        stream_eta[11*slot +: 11] <= selected.eta;
        stream_phi[11*slot +: 11] <= selected.phi;
        stream_pt[16*slot +: 16] <= selected.pt;
        stream_z0[12*slot +: 12] <= selected.z0;
        stream_negative[slot] <= selected.negative;
      end
    end
  end

  // Loads below the track and broadcast unit gates
  assign write_load = |pair_load;
  assign trunk_load = (|read_present) | (|stream_valid);

endmodule
