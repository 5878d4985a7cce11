// Crossing control

module crossing_control #(
  parameter int LANES = 8,
  parameter int LANE_GROUPS = (LANES + 2) / 3
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   trk_start,
  input  logic [11:0]            trk_bx,
  input  logic [1:0]             word_valid,
  input  logic [LANES-1:0]       list_valid,
  input  logic [LANES-1:0]       seed_valid,
  input  logic [5:0]             gate_override,
  output logic                   unit_enable_track,
  output logic                   unit_enable_seed,
  output logic [LANE_GROUPS-1:0] unit_enable_lane,
  output logic                   unit_enable_broadcast,
  output logic                   unit_enable_gather,
  output logic                   unit_enable_sorter,
  output logic                   start_accept,
  output logic                   word_window,
  output logic                   write_window,
  output logic [3:0]             write_pair,
  output logic                   write_bank,
  output logic                   first_insert,
  output logic                   insert_window,
  output logic                   seed_load,
  output logic [4:0]             pick_slot,
  input  logic [1:0]             bank_occupied,
  output logic                   read_window,
  output logic [3:0]             read_pair,
  output logic                   read_bank,
  output logic [4:0]             crossing_slot,
  output logic                   slot_clear,
  output logic                   port_open,
  output logic                   start_accepted,
  output logic [11:0]            start_bx,
  output logic [11:0]            last_bx,
  output logic                   crossing_seen,
  output logic [15:0]            ignored_starts
);

  logic [6:0] open_count;
  logic       port_ready;
  logic       front_busy;
  logic [4:0] front_count;
  logic [4:0] front_next;
  logic       back_busy;
  logic [5:0] back_count;
  logic [5:0] back_next;
  logic       start_ignored;
  logic       read_start;
  logic       track_seen;
  logic       tracks;
  logic [3:0] sorter_cycles;
  logic       sorter_start;

  // Reset window
  // The counter starts in cycle 2 after the pin rises, so that the port opens in cycle 128.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_count <= '0;
      port_ready <= 1'b0;
    end else if (!port_ready) begin
      open_count <= open_count + 7'd1;
      port_ready <= (open_count == 7'd125);
    end
  end

  // Delay the open port by one cycle for the registered map sample
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_open <= 1'b0;
    end else if (!port_open) begin
      port_open <= port_ready;
    end
  end

  // Accept a start at least 25 cycles after the previous one
  assign start_accept = trk_start & port_ready & ~front_busy;

  // Front counter, cycles 1 to 24 of a crossing
  assign front_next = front_count + 5'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      front_busy <= 1'b0;
      front_count <= '0;
      word_window <= 1'b0;
      write_window <= 1'b0;
      write_pair <= '0;
      first_insert <= 1'b0;
      insert_window <= 1'b0;
      seed_load <= 1'b0;
    end else if (start_accept) begin
      front_busy <= 1'b1;
      front_count <= 5'd1;
      word_window <= 1'b1;
      write_window <= 1'b0;
      write_pair <= '0;
      first_insert <= 1'b0;
      insert_window <= 1'b0;
      seed_load <= 1'b0;
    end else if (front_busy) begin
      front_busy <= (front_next <= 5'd24);
      front_count <= front_next;
      word_window <= (front_next <= 5'd11);
      write_window <= (front_next >= 5'd3) && (front_next <= 5'd14);
      write_pair <= 4'(front_next - 5'd3);
      first_insert <= (front_next == 5'd4);
      insert_window <= (front_next >= 5'd4) && (front_next <= 5'd15);
      seed_load <= (front_next == 5'd16);
    end
  end

  // Back counter, cycles 17 to 36 of a crossing
  assign back_next = back_count + 6'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      back_busy <= 1'b0;
      back_count <= '0;
      slot_clear <= 1'b0;
    end else if (seed_load) begin
      back_busy <= 1'b1;
      back_count <= 6'd17;
      slot_clear <= 1'b0;
    end else if (back_busy) begin
      back_busy <= (back_next <= 6'd36);
      back_count <= back_next;
      slot_clear <= (back_next == 6'd36);
    end
  end

  // Read side, cycles 17 to 28
  // A crossing whose bank holds no track skips the read, so the store's read muxes keep their select.
  assign read_start = seed_load & bank_occupied[write_bank];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_window <= 1'b0;
      read_pair <= '0;
    end else if (read_start) begin
      read_window <= 1'b1;
      read_pair <= '0;
    end else if (read_window) begin
      read_window <= (read_pair != 4'd11);
      read_pair <= (read_pair == 4'd11) ? read_pair : read_pair + 4'd1;
    end
  end

  // Crossing number and track store bank
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_bank <= 1'b0;
    end else if (start_accept) begin
      write_bank <= ~write_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      start_bx <= trk_bx;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_accepted <= 1'b0;
    end else if (start_accept || start_accepted) begin
      start_accepted <= start_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accepted) begin
      last_bx <= start_bx;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crossing_seen <= 1'b0;
    end else if (start_accepted) begin
      crossing_seen <= 1'b1;
    end
  end

  // Slot of the crossing for the gather, cycles 16 to 40
  always_ff @(posedge clk) begin
    if (front_busy && front_count == 5'd15) begin
      pick_slot <= start_bx[4:0];
    end
  end

  // Slot of the crossing for the read side, cycles 17 to 41
  always_ff @(posedge clk) begin
    if (seed_load) begin
      crossing_slot <= start_bx[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_bank <= write_bank;
    end
  end

  // Count starts that come too early
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_ignored <= 1'b0;
    end else if (trk_start || start_ignored) begin
      start_ignored <= trk_start & port_ready & front_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ignored_starts <= '0;
    end else if (start_ignored && ignored_starts != 16'hffff) begin
      ignored_starts <= ignored_starts + 16'd1;
    end
  end

  // Record a registered track word until the next accepted start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      track_seen <= 1'b0;
    end else if (start_accept) begin
      track_seen <= 1'b0;
    end else if (|word_valid) begin
      track_seen <= 1'b1;
    end
  end

  assign tracks = track_seen | (|word_valid);

  // Unit enables
  // Each enable is loaded in the cycle before the edges that it lets through, so each window below is one cycle
  // ahead of the loads that it covers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unit_enable_track <= 1'b0;
      unit_enable_seed <= 1'b0;
    end else begin
      unit_enable_track <= (front_busy && front_count <= 5'd14 && tracks)
                         | (front_busy && front_count >= 5'd2 && front_count <= 5'd13 && bank_occupied[write_bank])
                         | gate_override[0]
                         | gate_override[1];
      unit_enable_seed <= (front_busy && front_count >= 5'd3 && front_count <= 5'd14 && (tracks || list_valid[0]))
                        | gate_override[2];
    end
  end

  // Hold each lane group's enable in a scalar of its own, so that synthesis names the flop after this register and
  // not after the gate's enable pin.
  for (genvar group = 0; group < LANE_GROUPS; group++) begin : gen_lane_group
    logic unit_enable_group;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        unit_enable_group <= 1'b0;
      end else begin
        unit_enable_group <= (front_busy && front_count == 5'd15 && (track_seen || seed_valid[3*group]))
                           | (seed_load && list_valid[3*group])
                           | (back_busy && back_count <= 6'd33 && seed_valid[3*group])
                           | gate_override[3];
      end
    end

    assign unit_enable_lane[group] = unit_enable_group;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unit_enable_broadcast <= 1'b0;
      unit_enable_gather <= 1'b0;
    end else begin
      unit_enable_broadcast <= read_start
                             | (unit_enable_broadcast && back_busy && back_count <= 6'd33)
                             | gate_override[1]
                             | gate_override[3];
      unit_enable_gather <= (front_busy && front_count == 5'd15 && track_seen)
                          | (unit_enable_gather && (seed_load || (back_busy && back_count <= 6'd34)))
                          | gate_override[4];
    end
  end

  // Sorter window, cycles 36 to 44
  assign sorter_start = back_busy && back_count == 6'd35 && seed_valid[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sorter_cycles <= '0;
    end else if (sorter_start) begin
      sorter_cycles <= 4'd8;
    end else if (sorter_cycles != 4'd0) begin
      sorter_cycles <= sorter_cycles - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unit_enable_sorter <= 1'b0;
    end else begin
      unit_enable_sorter <= sorter_start | (sorter_cycles != 4'd0) | gate_override[5];
    end
  end

endmodule
