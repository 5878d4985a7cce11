// Cone-match lane

module cone_lane (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        gate_override,
  input  logic        seed_load,
  input  logic        seed_valid_in,
  input  logic [10:0] seed_eta_in,
  input  logic [10:0] seed_phi_in,
  input  logic [11:0] seed_z0_in,
  input  logic [15:0] charged_r2,
  input  logic [11:0] z0_window,
  input  logic [1:0]  stream_valid,
  input  logic [21:0] stream_eta,
  input  logic [21:0] stream_phi,
  input  logic [23:0] stream_z0,
  input  logic [1:0]  grant,
  input  logic [31:0] accumulate_pt,
  input  logic [1:0]  accumulate_negative,
  output logic [1:0]  claim,
  output logic        seed_valid,
  output logic [10:0] seed_eta,
  output logic [10:0] seed_phi,
  output logic [11:0] seed_z0,
  output logic [4:0]  track_count,
  output logic [5:0]  charge_sum,
  output logic [15:0] pt_sum,
  output logic        lane_load
);

  logic             seed_change;
  logic             seed_take;
  logic             lane_active;
  logic             unit_open;
  logic [15:0]      cone_r2;
  logic [11:0]      vertex_window;
  logic [1:0]       track_present;
  logic [1:0]       track_valid;
  logic [1:0][10:0] track_eta;
  logic [1:0][10:0] track_phi;
  logic [1:0][11:0] track_z0;
  logic [1:0]       difference_valid;
  logic [1:0]       difference_outside;
  logic [1:0][7:0]  difference_eta;
  logic [1:0][7:0]  difference_phi;
  logic [1:0][11:0] difference_z0;
  logic [1:0]       square_valid;
  logic [1:0][15:0] square_eta;
  logic [1:0][15:0] square_phi;
  logic [1:0][15:0] granted_pt;
  logic [1:0][5:0]  charge_step;
  logic [17:0]      pt_total;
  logic [15:0]      pt_sum_next;
  logic [4:0]       track_count_next;
  logic [5:0]       charge_sum_next;

  // Square an 8-bit magnitude, each cross product counted once
  function automatic logic [15:0] square(input logic [7:0] value);
    logic [15:0] total;
    for (int position = 0; position < 8; position++) begin
      total[2*position] = value[position];
      total[2*position+1] = 1'b0;
    end
    for (int position = 0; position < 7; position++) begin
      total = total + (({8'd0, value >> (position + 1)} & {16{value[position]}}) << (2 * position + 2));
    end
    return total;
  endfunction

  // Lane enable
  assign seed_change = seed_load & (seed_valid_in | seed_valid);
  assign lane_active = seed_change
                     | (seed_valid & |stream_valid)
                     | |track_valid
                     | |difference_valid
                     | |square_valid
                     | |claim
                     | |grant;

  assign unit_open = lane_active | gate_override;

  // Hold the seed and its settings
  assign seed_take = seed_load & seed_valid_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_valid <= 1'b0;
    end else if (unit_open && seed_change) begin
      seed_valid <= seed_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_open && seed_take) begin
      seed_eta <= seed_eta_in;
      seed_phi <= seed_phi_in;
      seed_z0 <= seed_z0_in;
      cone_r2 <= charged_r2;
      vertex_window <= z0_window;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic [11:0] eta_ahead;
    logic [11:0] eta_behind;
    logic [11:0] eta_distance;
    logic [11:0] phi_ahead;
    logic [11:0] phi_behind;
    logic [11:0] phi_distance;
    logic [12:0] z0_ahead;
    logic [11:0] z0_behind;
    logic [11:0] z0_distance;
    logic        near;
    logic        z0_inside;
    logic signed [17:0] cone_margin;

    // Load the track only into a lane with a seed
    assign track_present[slot] = seed_valid & stream_valid[slot];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        track_valid[slot] <= 1'b0;
      end else if (unit_open && (track_present[slot] | track_valid[slot])) begin
        track_valid[slot] <= track_present[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (unit_open && track_present[slot]) begin
        track_eta[slot] <= stream_eta[11*slot +: 11];
        track_phi[slot] <= stream_phi[11*slot +: 11];
        track_z0[slot] <= stream_z0[12*slot +: 12];
      end
    end

    // Take both differences and keep the positive one
    assign eta_ahead = {track_eta[slot][10], track_eta[slot]} - {seed_eta[10], seed_eta};
    assign eta_behind = {seed_eta[10], seed_eta} - {track_eta[slot][10], track_eta[slot]};
    assign eta_distance = eta_ahead[11] ? eta_behind : eta_ahead;

    assign phi_ahead = {track_phi[slot][10], track_phi[slot]} - {seed_phi[10], seed_phi};
    assign phi_behind = {seed_phi[10], seed_phi} - {track_phi[slot][10], track_phi[slot]};
    assign phi_distance = phi_ahead[11] ? phi_behind : phi_ahead;

    assign z0_ahead = {track_z0[slot][11], track_z0[slot]} - {seed_z0[11], seed_z0};
    assign z0_behind = seed_z0 - track_z0[slot];
    assign z0_distance = z0_ahead[12] ? z0_behind : z0_ahead[11:0];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        difference_valid[slot] <= 1'b0;
      end else if (unit_open && (track_valid[slot] | difference_valid[slot])) begin
        difference_valid[slot] <= track_valid[slot];
      end
    end

    always_ff @(posedge clk) begin
      if (unit_open && track_valid[slot]) begin
        difference_outside[slot] <= (|eta_distance[11:8]) | (|phi_distance[11:8]);
        difference_eta[slot] <= eta_distance[7:0];
        difference_phi[slot] <= phi_distance[7:0];
        difference_z0[slot] <= z0_distance;
      end
    end

    // Square the magnitudes and test the vertex window
    assign near = difference_valid[slot] & ~difference_outside[slot];
    assign z0_inside = difference_z0[slot] <= vertex_window;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        square_valid[slot] <= 1'b0;
      end else if (unit_open && (difference_valid[slot] | square_valid[slot])) begin
        square_valid[slot] <= near & z0_inside;
      end
    end

    always_ff @(posedge clk) begin
      if (unit_open && near) begin
        square_eta[slot] <= square(difference_eta[slot]);
        square_phi[slot] <= square(difference_phi[slot]);
      end
    end

    // Compare the squared distance with the cone
    assign cone_margin = {2'b00, cone_r2} - {2'b00, square_eta[slot]} - {2'b00, square_phi[slot]};

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        claim[slot] <= 1'b0;
      end else if (unit_open && (square_valid[slot] | claim[slot])) begin
        claim[slot] <= square_valid[slot] & (cone_margin >= 0);
      end
    end

    // Select the granted track
    assign granted_pt[slot] = grant[slot] ? accumulate_pt[16*slot +: 16] : 16'd0;
    assign charge_step[slot] = grant[slot] ? {{5{accumulate_negative[slot]}}, 1'b1} : 6'd0;
  end

  // Accumulate the granted tracks
  assign pt_total = {2'b00, pt_sum} + {2'b00, granted_pt[0]} + {2'b00, granted_pt[1]};
  assign pt_sum_next = (|pt_total[17:16]) ? 16'hFFFF : pt_total[15:0];
  assign track_count_next = track_count + {4'd0, grant[0]} + {4'd0, grant[1]};
  assign charge_sum_next = charge_sum + charge_step[0] + charge_step[1];

  always_ff @(posedge clk) begin
    if (unit_open && seed_change) begin
      track_count <= 5'd0;
      charge_sum <= 6'd0;
      pt_sum <= 16'd0;
    end else if (|grant) begin
      track_count <= track_count_next;
      charge_sum <= charge_sum_next;
      pt_sum <= pt_sum_next;
    end
  end

  // Check the lane invariants
  assert property (@(posedge clk) disable iff (!reset_n) claim == 2'b00 || seed_valid);
  assert property (@(posedge clk) disable iff (!reset_n) !seed_load || track_valid == 2'b00 && difference_valid == 2'b00
                                                         && square_valid == 2'b00 && claim == 2'b00 && grant == 2'b00);

  // Loads below the lane group's unit gate
  assign lane_load = lane_active;

endmodule
