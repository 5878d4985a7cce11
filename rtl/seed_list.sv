// Seed list

module seed_list #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   gate_override,
  input  logic                   first_insert,
  input  logic                   insert_window,
  input  logic [1:0]             candidate_valid,
  input  logic [31:0]            candidate_pt,
  input  logic [21:0]            candidate_eta,
  input  logic [21:0]            candidate_phi,
  input  logic [23:0]            candidate_z0,
  output logic [LANES-1:0]       seed_valid,
  output logic [LANES*11-1:0]    seed_eta,
  output logic [LANES*11-1:0]    seed_phi,
  output logic [LANES*12-1:0]    seed_z0,
  output logic                   entry_load
);

  logic                         insert_load;
  logic                         list_load;
  logic                         unit_open;
  logic [LANES-1:0]             entry_valid;
  logic [LANES-1:0][15:0]       entry_pt;
  logic [LANES-1:0][10:0]       entry_eta;
  logic [LANES-1:0][10:0]       entry_phi;
  logic [LANES-1:0][11:0]       entry_z0;
  logic [LANES-1:0]             old_valid;
  logic [LANES-1:0]             first_above;
  logic [LANES-1:0]             second_above;
  logic [LANES+1:0]             first_above_padded;
  logic [LANES+1:0]             second_above_padded;
  logic [LANES+1:0]             valid_padded;
  logic [LANES+1:0][15:0]       pt_padded;
  logic [LANES+1:0][10:0]       eta_padded;
  logic [LANES+1:0][10:0]       phi_padded;
  logic [LANES+1:0][11:0]       z0_padded;
  logic [LANES-1:0]             next_valid;
  logic [LANES-1:0][15:0]       next_pt;
  logic [LANES-1:0][10:0]       next_eta;
  logic [LANES-1:0][10:0]       next_phi;
  logic [LANES-1:0][11:0]       next_z0;

  // Load enables from registered bits only
  assign insert_load = insert_window & candidate_valid[0];
  assign list_load = first_insert | insert_load;

  // Unit enable
  assign unit_open = list_load | gate_override;

  // Empty the list at the first insert of a crossing
  assign old_valid = entry_valid & {LANES{~first_insert}};

  // Rank both new tracks against every entry
  // A new track goes above an entry of equal pT only if it is earlier, and every entry is earlier.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      first_above[i] = candidate_valid[0] & (~old_valid[i] | (candidate_pt[15:0] > entry_pt[i]));
      second_above[i] = candidate_valid[1] & (~old_valid[i] | (candidate_pt[31:16] > entry_pt[i]));
    end
  end

  // Pad the list with two empty places above the top entry
  assign first_above_padded = {first_above, 2'b00};
  assign second_above_padded = {second_above, 2'b00};
  assign valid_padded = {old_valid, 2'b00};
  assign pt_padded = {entry_pt, 32'd0};
  assign eta_padded = {entry_eta, 22'd0};
  assign phi_padded = {entry_phi, 22'd0};
  assign z0_padded = {entry_z0, 24'd0};

  // Keep, take a new track, or shift down by one or two places
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic keep;
      logic take_first;
      logic shift_one;
      logic take_second;
      logic shift_two;

      keep = ~first_above[i];
      take_first = first_above[i] & ~first_above_padded[i+1];
      shift_one = first_above_padded[i+1] & ~second_above_padded[i+1];
      take_second = second_above_padded[i+1] & ~second_above_padded[i];
      shift_two = second_above_padded[i];

      next_valid[i] = (keep & valid_padded[i+2]) | take_first | (shift_one & valid_padded[i+1]) | take_second
                    | (shift_two & valid_padded[i]);
      next_pt[i] = ({16{keep}} & pt_padded[i+2])
                 | ({16{take_first}} & candidate_pt[15:0])
                 | ({16{shift_one}} & pt_padded[i+1])
                 | ({16{take_second}} & candidate_pt[31:16])
                 | ({16{shift_two}} & pt_padded[i]);
      next_eta[i] = ({11{keep}} & eta_padded[i+2])
                  | ({11{take_first}} & candidate_eta[10:0])
                  | ({11{shift_one}} & eta_padded[i+1])
                  | ({11{take_second}} & candidate_eta[21:11])
                  | ({11{shift_two}} & eta_padded[i]);
      next_phi[i] = ({11{keep}} & phi_padded[i+2])
                  | ({11{take_first}} & candidate_phi[10:0])
                  | ({11{shift_one}} & phi_padded[i+1])
                  | ({11{take_second}} & candidate_phi[21:11])
                  | ({11{shift_two}} & phi_padded[i]);
      next_z0[i] = ({12{keep}} & z0_padded[i+2])
                 | ({12{take_first}} & candidate_z0[11:0])
                 | ({12{shift_one}} & z0_padded[i+1])
                 | ({12{take_second}} & candidate_z0[23:12])
                 | ({12{shift_two}} & z0_padded[i]);
    end
  end

  // Entry valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else if (unit_open && list_load) begin
      entry_valid <= next_valid;
    end
  end

  // Entry fields
  always_ff @(posedge clk) begin
    if (unit_open && insert_load) begin
      entry_pt <= next_pt;
      entry_eta <= next_eta;
      entry_phi <= next_phi;
      entry_z0 <= next_z0;
    end
  end

  assign seed_valid = entry_valid;
  assign seed_eta = entry_eta;
  assign seed_phi = entry_phi;
  assign seed_z0 = entry_z0;

  // Check that the valid entries stay packed at the top of the list
  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int i = 1; i < LANES; i++) begin
        assert (!entry_valid[i] || entry_valid[i-1]);
      end
    end
  end

  // Loads below the seed unit gate
  assign entry_load = list_load;

endmodule
