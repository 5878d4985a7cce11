// Neutral gather

module neutral_gather #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                gather_clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                gate_override,
  input  logic                map_valid,
  input  logic [11:0]         map_bx,
  input  logic [3:0]          map_row,
  input  logic [255:0]        map_word,
  input  logic                port_open_q,
  input  logic                start_accepted_q,
  input  logic [11:0]         start_bx_q,
  input  logic [11:0]         last_bx,
  input  logic                crossing_seen,
  input  logic                seed_pick,
  input  logic [4:0]          crossing_slot,
  input  logic                slot_clear,
  input  logic [4:0]          clear_slot,
  input  logic [LANES-1:0]    seed_valid,
  input  logic [LANES*11-1:0] seed_eta,
  input  logic [LANES*11-1:0] seed_phi,
  input  logic [15:0]         neutral_r2,
  output logic [LANES*16-1:0] neutral_sum,
  output logic [15:0]         dropped_map_words,
  output logic [15:0]         gather_misses,
  output logic                gather_load
);

  typedef struct packed {
    logic [3:0] row;
    logic [2:0] row_valid;
    logic [2:0] column;
    logic       column_valid;
    logic [3:0] eta_offset;
    logic [3:0] phi_offset;
  } seed_window_t;

  // Describe the tower window of a seed. Rows r - 1, r and r + 1 are row_valid bits 0, 1 and 2.
  function automatic seed_window_t window_of(logic [10:0] eta, logic [10:0] phi);
    logic [6:0] row;
    row = eta[10:4];
    window_of.row = row[3:0];
    window_of.row_valid[0] = (row[6:4] == 3'd0 && row[3:0] != 4'd0) || row == 7'd16;
    window_of.row_valid[1] = row[6:4] == 3'd0;
    window_of.row_valid[2] = (row[6:4] == 3'd0 && row[3:0] != 4'd15) || row == 7'h7f;
    window_of.column = phi[6:4];
    window_of.column_valid = phi[10:7] == 4'd0;
    window_of.eta_offset = eta[3:0];
    window_of.phi_offset = phi[3:0];
  endfunction

  // Mark the three SRAMs of the window rows, whether or not the rows lie inside the slice
  function automatic logic [7:0] banks_of(logic [2:0] row);
    for (int bank = 0; bank < 8; bank++) begin
      banks_of[bank] = row == 3'(bank + 1) || row == 3'(bank) || row == 3'(bank + 7);
    end
  endfunction

  // Mark the SRAMs that hold a window row inside the slice
  function automatic logic [7:0] banks_read(logic [2:0] row, logic [2:0] row_valid, logic column_valid);
    for (int bank = 0; bank < 8; bank++) begin
      banks_read[bank] = column_valid && ((row == 3'(bank + 1) && row_valid[0])
                                          || (row == 3'(bank) && row_valid[1])
                                          || (row == 3'(bank + 7) && row_valid[2]));
    end
  endfunction

  // Give each SRAM the row bit 3 of the window row that it holds
  function automatic logic [7:0] banks_row_bit(logic [3:0] row);
    banks_row_bit = {8{row[3]}};
    banks_row_bit[7] = row[3] ^ (row[2:0] == 3'd0);
    banks_row_bit[0] = row[3] ^ (row[2:0] == 3'd7);
  endfunction

  logic [7:0]         map_bank;
  logic [11:0]        map_bx_q;
  logic [3:0]         map_row_q;
  logic [1:0]         capture;
  logic [1:0]         captured;
  logic [1:0]         write_pointer;
  logic [1:0]         write_select;
  logic [1:0][1:0][255:0] write_word;
  logic [1:0][255:0]  channel_data;
  logic               map_live;
  logic [7:0]         busy_bank;
  logic [11:0]        start_lead;
  logic [11:0]        last_lead;
  logic               map_accept;
  logic               map_drop;
  logic               write_accepted;
  logic               drop_q;
  logic               sequence_open;
  logic [11:0]        sequence_bx;
  logic [3:0]         sequence_row;
  logic               map_continues;
  logic               map_completes;
  logic               map_completed;
  logic [31:0]        slot_complete;
  logic [31:0][6:0]   slot_crossing;

  // Map input register, with the valid bit kept as the one-hot SRAM of the row
  always_ff @(posedge clk)
    if (!reset_n)
      map_bank <= 8'd0;
    else if (map_valid || map_bank != 8'd0)
      map_bank <= map_valid ? 8'd1 << map_row[2:0] : 8'd0;

  // The crossing and row load on the pin's own valid, which comes from the unpacker's output register.
  always_ff @(posedge clk)
    if (map_valid) begin
      map_bx_q <= map_bx;
      map_row_q <= map_row;
    end

  // Map write registers, two in each SRAM channel, loaded straight from the pins
  // A word on the port in cycle m is captured at the end of m into the register that its channel's pointer names, and
  // the SRAM writes it at the end of m + 2. A second word for the channel in m + 1 goes to the other register, and one
  // in m + 2 is captured by the edge at which the SRAM samples the first. Banks 0, 1, 4 and 5 face the west channel.
  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel
    assign capture[channel] = map_valid && map_row[1] == 1'(channel);

    always_ff @(posedge clk)
      if (!reset_n)
        write_pointer[channel] <= 1'b0;
      else if (capture[channel])
        write_pointer[channel] <= ~write_pointer[channel];

    always_ff @(posedge clk)
      if (!reset_n)
        captured[channel] <= 1'b0;
      else if (captured[channel] || capture[channel])
        captured[channel] <= capture[channel];

    // Point at the register of the word that the SRAM writes next cycle
    always_ff @(posedge clk)
      if (captured[channel])
        write_select[channel] <= ~write_pointer[channel];

    // Gate each register by tower, so that each gate sits with its 32 flops
    for (genvar register = 0; register < 2; register++) begin : gen_register
      for (genvar tower = 0; tower < 8; tower++) begin : gen_tower
        logic        tower_clk;
        logic        tower_enable;
        logic [31:0] tower_word;

        // Each gate has an enable cell of its own, which the placer puts beside it
        // The enable comes from the pins in the cycle of the word, 500 ps after the mean clock arrival, and must reach
        // a gate whose clock leads its registers by about 73 ps at SS. Synthesis shares one enable between the eight
        // gates of a register and merges it with the capture term of the pointer and the capture record, so the
        // placer put that shared logic with the gather's other logic south of the SRAM block, 50 to 100 um from the
        // gates, and the path from map_valid ran south and back north (run record "Unit clock gates, third
        // attempt"). The enable cell wrapper holds one library cell, which synthesis does not merge, so each gate
        // keeps its own.
        gate_enable u_enable (
          .a(map_valid),
          .b(map_row[1] == 1'(channel)),
          .c(write_pointer[channel] == 1'(register)),
          .y(tower_enable)
        );

        clock_gate u_clock_gate (
          .clk        (clk),
          .enable     (tower_enable),
          .test_enable(scan_en),
          .reset_n    (1'b1),
          .gated_clk  (tower_clk)
        );

        always_ff @(posedge tower_clk)
          tower_word <= map_word[32*tower +: 32];

        assign write_word[channel][register][32*tower +: 32] = tower_word;
      end
    end

    assign channel_data[channel] = write_select[channel] ? write_word[channel][1] : write_word[channel][0];

    // Check that the pointer and the capture record are known once out of reset
    assert property (@(posedge clk) reset_n |-> !$isunknown({write_pointer[channel], captured[channel]}));
  end

  assign map_live = map_bank != 8'd0 && port_open_q;
  assign busy_bank = port_open_q ? map_bank : 8'd0;

  // Lead rule
  assign start_lead = map_bx_q - start_bx_q;
  assign last_lead = map_bx_q - last_bx;
  assign map_accept = map_live && (!crossing_seen
                                   || (start_accepted_q && start_lead <= 12'd30)
                                   || (!start_accepted_q && last_lead >= 12'd1 && last_lead <= 12'd30));
  assign map_drop = map_live && !map_accept;

  // Lead rule verdict for the SRAM write in the next cycle
  always_ff @(posedge clk)
    if (!reset_n)
      write_accepted <= 1'b0;
    else if (write_accepted || map_live)
      write_accepted <= map_accept;

  // Dropped word counter
  always_ff @(posedge clk)
    if (!reset_n)
      drop_q <= 1'b0;
    else if (drop_q || map_live)
      drop_q <= map_drop;

  always_ff @(posedge clk)
    if (!reset_n)
      dropped_map_words <= 16'd0;
    else if (drop_q && dropped_map_words != 16'hffff)
      dropped_map_words <= dropped_map_words + 16'd1;

  // Row sequence of one map
  assign map_continues = sequence_open && map_bx_q == sequence_bx && map_row_q == sequence_row + 4'd1;
  assign map_completes = map_continues && map_row_q == 4'd15;

  always_ff @(posedge clk)
    if (!reset_n)
      sequence_open <= 1'b0;
    else if (sequence_open || map_live)
      sequence_open <= map_accept && (map_row_q == 4'd0 || (map_continues && map_row_q != 4'd15));

  always_ff @(posedge clk)
    if (map_live) begin
      sequence_bx <= map_bx_q;
      sequence_row <= map_row_q;
    end

  // Store the crossing bits of a completed map one cycle after its flag, from the sequence register, which keeps the
  // lead rule off the clock gate enables. No accepted word completes a crossing's slot between its start and its
  // cycle 16, so the bits are in place when the flag is sampled.
  always_ff @(posedge clk)
    if (!reset_n)
      map_completed <= 1'b0;
    else if (map_completed || map_live)
      map_completed <= map_accept && map_completes;

  // Slot complete flags and the crossing bits kept with them
  for (genvar slot = 0; slot < 32; slot++) begin : gen_slot
    logic map_hit;
    logic clear_hit;

    assign map_hit = map_live && map_bx_q[4:0] == 5'(slot);
    assign clear_hit = slot_clear && clear_slot == 5'(slot);

    always_ff @(posedge clk)
      if (!reset_n)
        slot_complete[slot] <= 1'b0;
      else if (map_hit || clear_hit)
        slot_complete[slot] <= map_hit && map_accept ? map_completes : slot_complete[slot] && !clear_hit;

    always_ff @(posedge clk)
      if (map_completed && sequence_bx[4:0] == 5'(slot))
        slot_crossing[slot] <= sequence_bx[11:5];
  end

  logic        unit_open;
  logic        gather_active;
  logic        gather_window;
  logic [5:0]  crossing_cycle;
  logic        pick_window;
  logic        picking;
  logic        miss_check;
  logic        miss_add;
  logic [3:0]  pending_count;
  logic [3:0]  miss_count;
  logic [16:0] miss_total;

  // Gather enable
  // Folded into the load enable of each gather register below, whose clock gate hangs from the gather unit gate. The
  // map port's registers stay on the root clock and load on their own enables, because maps arrive while the gather is
  // idle.
  assign unit_open = seed_pick || gather_active || gate_override;

  // Gather window, cycles 17 to 35
  always_ff @(posedge gather_clk)
    if (unit_open && seed_pick)
      crossing_cycle <= 6'd17;
    else if (gather_active)
      crossing_cycle <= crossing_cycle + 6'd1;

  always_ff @(posedge gather_clk)
    if (!reset_n) begin
      gather_active <= 1'b0;
      pick_window <= 1'b0;
      miss_check <= 1'b0;
    end
    else if (unit_open && seed_pick) begin
      gather_active <= 1'b1;
      pick_window <= 1'b1;
      miss_check <= 1'b0;
    end
    else if (gather_active) begin
      gather_active <= crossing_cycle != 6'd35;
      pick_window <= crossing_cycle < 6'd31;
      miss_check <= crossing_cycle == 6'd31;
    end

  assign gather_window = seed_pick || gather_active;
  assign picking = seed_pick || pick_window;

  logic                     flag_sample;
  logic [6:0]               kept_sample;
  logic [6:0]               crossing_high;
  logic                     crossing_complete;
  logic [10:0]              radius_limit;
  seed_window_t [LANES-1:0] incoming;
  seed_window_t [LANES-1:0] held;
  seed_window_t [LANES-1:0] current;
  logic [LANES-1:0]         pending;
  logic [LANES-1:0]         eligible;
  logic [LANES-1:0]         grant;
  logic [LANES-1:0][7:0]    seed_read;
  logic [LANES-1:0][7:0]    seed_row_bit;
  logic [7:0]               picked_read;
  logic [7:0]               picked_row_bit;

  // Crossing settings and slot flag. In cycle 16 the latest accepted crossing is this one, so last_bx is its trk_bx.
  always_ff @(posedge gather_clk)
    if (unit_open && seed_pick) begin
      flag_sample <= slot_complete[crossing_slot];
      kept_sample <= slot_crossing[crossing_slot];
      crossing_high <= last_bx[11:5];
      radius_limit <= neutral_r2[15:11] != 5'd0 ? 11'h7ff : neutral_r2[10:0];
    end

  assign crossing_complete = flag_sample && kept_sample == crossing_high;

  // Seed windows
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic incoming_blocked;
    logic held_blocked;

    assign incoming[lane] = window_of(seed_eta[11*lane +: 11], seed_phi[11*lane +: 11]);

    // Latch the seed with the list
    always_ff @(posedge gather_clk)
      if (unit_open && seed_pick && seed_valid[lane])
        held[lane] <= incoming[lane];

    // Block a seed whose three SRAMs include the one written next
    assign incoming_blocked = port_open_q && (banks_of(incoming[lane].row[2:0]) & map_bank) != 8'd0;
    assign held_blocked = port_open_q && (banks_of(held[lane].row[2:0]) & map_bank) != 8'd0;

    // Make the first pick in cycle 16 straight from the seed list. The local pick_window steers the wide
    // multiplexers, so that seed_pick reaches only one gate on each lane's pick path.
    assign eligible[lane] = pick_window ? pending[lane] && !held_blocked
                                        : seed_pick && seed_valid[lane] && !incoming_blocked;
    assign current[lane] = pick_window ? held[lane] : incoming[lane];
    assign seed_read[lane] = banks_read(current[lane].row[2:0], current[lane].row_valid, current[lane].column_valid);
    assign seed_row_bit[lane] = banks_row_bit(current[lane].row);
  end

  // Pick the lowest eligible seed
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_grant
    if (lane == 0) begin : gen_first
      assign grant[lane] = eligible[lane];
    end
    else begin : gen_later
      assign grant[lane] = eligible[lane] && eligible[lane-1:0] == '0;
    end
  end

  // Read controls of the picked seed
  for (genvar bank = 0; bank < 8; bank++) begin : gen_picked
    logic [LANES-1:0] read_by_lane;
    logic [LANES-1:0] row_bit_by_lane;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      assign read_by_lane[lane] = seed_read[lane][bank];
      assign row_bit_by_lane[lane] = seed_row_bit[lane][bank];
    end

    assign picked_read[bank] = (grant & read_by_lane) != '0;
    assign picked_row_bit[bank] = (grant & row_bit_by_lane) != '0;
  end

  // Pending seeds
  always_ff @(posedge gather_clk)
    if (unit_open && picking)
      pending <= (pick_window ? pending : seed_valid) & ~grant;

  // Count the seeds still pending after the last pick
  always_comb begin
    pending_count = 4'd0;
    for (int lane = 0; lane < LANES; lane++)
      pending_count = pending_count + 4'(pending[lane]);
  end

  always_ff @(posedge gather_clk)
    if (unit_open && miss_check)
      miss_count <= pending_count;

  always_ff @(posedge gather_clk)
    if (!reset_n)
      miss_add <= 1'b0;
    else if (unit_open && gather_window)
      miss_add <= miss_check;

  assign miss_total = {1'b0, gather_misses} + 17'(miss_count);

  always_ff @(posedge gather_clk)
    if (!reset_n)
      gather_misses <= 16'd0;
    else if (unit_open && miss_add)
      gather_misses <= miss_total[16] ? 16'hffff : miss_total[15:0];

  logic             pick_valid;
  logic [LANES-1:0] pick_lane;
  seed_window_t     picked;
  logic [7:0][31:0] tower;
  logic [7:0]       read_load;
  logic             limit_valid;

  // Pick register
  always_ff @(posedge gather_clk)
    if (unit_open && picking)
      pick_lane <= grant;

  // Take the picked seed's fields from the latched copy, which is valid from cycle 17
  always_comb begin
    picked = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (pick_lane[lane])
        picked |= held[lane];
  end

  // SRAM banks and their channels
  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    logic         chip_enable;
    logic         write_enable;
    logic [5:0]   address;
    logic [255:0] read_data;

    map_channel u_map_channel (
      .clk              (clk),
      .gather_clk       (gather_clk),
      .gather_open      (unit_open),
      .reset_n          (reset_n),
      .write_load       (busy_bank[bank]),
      .write_accepted   (write_accepted),
      .write_address    ({map_bx_q[4:0], map_row_q[3]}),
      .read_window      (picking),
      .read             (picked_read[bank]),
      .read_address     ({crossing_slot, picked_row_bit[bank]}),
      .select_load      (pick_valid),
      .select_column    (picked.column),
      .tower_load       (limit_valid),
      .sram_read_data   (read_data),
      .sram_chip_enable (chip_enable),
      .sram_write_enable(write_enable),
      .sram_address     (address),
      .tower            (tower[bank]),
      .read_load        (read_load[bank])
    );

    map_sram u_map_sram (
      .clk         (clk),
      .chip_enable (chip_enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (channel_data[bank / 2 % 2]),
      .read_data   (read_data)
    );

    // Check that no SRAM reads and writes in one cycle, and that a write takes known data
    assert property (@(posedge clk) disable iff (!reset_n) !(busy_bank[bank] && picked_read[bank]));
    assert property (@(posedge clk) disable iff (!reset_n) write_enable |-> !$isunknown(write_select[bank / 2 % 2]));
  end

  logic [LANES-1:0] limit_lane;
  logic [2:0]       limit_row;
  logic [3:0]       limit_eta_offset;
  logic [3:0][11:0] limit;
  logic [3:0][11:0] limit_next;

  // Radius limit for each crystal column, negative when the column alone is outside
  for (genvar crystal = 0; crystal < 4; crystal++) begin : gen_crystal_phi
    logic [5:0] phi_distance;
    logic [3:0] phi_magnitude;
    logic [7:0] phi_square;

    assign phi_distance = 6'(4 * crystal + 2) - 6'(picked.phi_offset);
    assign phi_magnitude = phi_distance[5] ? 4'(-phi_distance) : 4'(phi_distance);
    assign phi_square = phi_magnitude * phi_magnitude;
    assign limit_next[crystal] = {1'b0, radius_limit} - {4'd0, phi_square};
  end

  always_ff @(posedge gather_clk)
    if (unit_open && pick_valid) begin
      limit <= limit_next;
      limit_lane <= pick_lane;
      limit_row <= picked.row[2:0];
      limit_eta_offset <= picked.eta_offset;
    end

  logic             cone_valid;
  logic [LANES-1:0] cone_lane;
  logic [2:0][7:0]  cone_bank;
  logic [2:0][7:0]  cone_bank_next;
  logic [2:0][15:0] cone_table;
  logic [2:0][15:0] cone_table_next;

  // Cone table, one bit for each window row, crystal row and crystal column
  for (genvar offset = 0; offset < 3; offset++) begin : gen_window_row
    for (genvar crystal_eta = 0; crystal_eta < 4; crystal_eta++) begin : gen_crystal_eta
      logic [6:0] eta_distance;
      logic [4:0] eta_magnitude;
      logic [9:0] eta_square;

      assign eta_distance = 7'(16 * offset + 4 * crystal_eta - 14) - 7'(limit_eta_offset);
      assign eta_magnitude = eta_distance[6] ? 5'(-eta_distance) : 5'(eta_distance);
      assign eta_square = eta_magnitude * eta_magnitude;

      for (genvar crystal_phi = 0; crystal_phi < 4; crystal_phi++) begin : gen_crystal_phi
        assign cone_table_next[offset][4*crystal_phi + crystal_eta] =
          !limit[crystal_phi][11] && {1'b0, eta_square} <= limit[crystal_phi][10:0];
      end
    end
  end

  // Select the SRAM of each window row
  for (genvar offset = 0; offset < 3; offset++) begin : gen_bank_select
    assign cone_bank_next[offset] = 8'd1 << 3'(limit_row + 3'(offset) + 3'd7);
  end

  always_ff @(posedge gather_clk)
    if (unit_open && limit_valid) begin
      cone_table <= cone_table_next;
      cone_bank <= cone_bank_next;
      cone_lane <= limit_lane;
    end

  logic             cluster_valid;
  logic [LANES-1:0] cluster_lane;
  logic [5:0][11:0] cluster_energy;
  logic [1:0][11:0] cluster_sum;
  logic [1:0][11:0] cluster_carry;
  logic [1:0][11:0] cluster_sum_next;
  logic [1:0][11:0] cluster_carry_next;

  // Cluster tests
  for (genvar offset = 0; offset < 3; offset++) begin : gen_cluster_row
    logic [31:0] row_tower;

    always_comb begin
      row_tower = 32'd0;
      for (int bank = 0; bank < 8; bank++)
        if (cone_bank[offset][bank])
          row_tower |= tower[bank];
    end

    for (genvar cluster = 0; cluster < 2; cluster++) begin : gen_cluster
      logic [15:0] cluster_word;
      logic        in_cone;

      assign cluster_word = row_tower[16*cluster +: 16];
      assign in_cone = cone_table[offset][cluster_word[15:12]];
      assign cluster_energy[2*offset + cluster] = in_cone ? cluster_word[11:0] : 12'd0;
    end
  end

  // Compress each three energies to a sum and a carry word, which leaves four operands for the sum stage.
  for (genvar half = 0; half < 2; half++) begin : gen_compress
    logic [11:0] first;
    logic [11:0] second;
    logic [11:0] third;

    assign first = cluster_energy[3*half];
    assign second = cluster_energy[3*half + 1];
    assign third = cluster_energy[3*half + 2];
    assign cluster_sum_next[half] = first ^ second ^ third;
    assign cluster_carry_next[half] = (first & second) | (first & third) | (second & third);
  end

  always_ff @(posedge gather_clk)
    if (unit_open && cone_valid) begin
      cluster_sum <= cluster_sum_next;
      cluster_carry <= cluster_carry_next;
      cluster_lane <= cone_lane;
    end

  logic [15:0] window_sum;
  logic        sum_clear;

  // Neutral sum
  assign window_sum = 16'(cluster_sum[0]) + 16'(cluster_sum[1])
                      + {3'd0, cluster_carry[0], 1'b0} + {3'd0, cluster_carry[1], 1'b0};

  // Clear the sums at the end of cycle 17 rather than 16, which keeps seed_pick off 160 flops. No sum loads before
  // cycle 20, and the sorter of the previous crossing has read its sums in that crossing's cycle 36.
  always_ff @(posedge gather_clk)
    if (!reset_n)
      sum_clear <= 1'b0;
    else if (unit_open && gather_window)
      sum_clear <= seed_pick;

  // An incomplete slot never loads a sum, so its lanes keep the zero of the clear.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_sum
    always_ff @(posedge gather_clk)
      if (unit_open && (sum_clear || (cluster_valid && cluster_lane[lane] && crossing_complete)))
        neutral_sum[16*lane +: 16] <= sum_clear ? 16'd0 : window_sum;
  end

  // Pipeline valid bits
  always_ff @(posedge gather_clk)
    if (!reset_n) begin
      pick_valid <= 1'b0;
      limit_valid <= 1'b0;
      cone_valid <= 1'b0;
      cluster_valid <= 1'b0;
    end
    else if (unit_open && gather_window) begin
      pick_valid <= grant != '0;
      limit_valid <= pick_valid;
      cone_valid <= limit_valid;
      cluster_valid <= cone_valid;
    end

  // Loads below the gather unit gate
  assign gather_load = seed_pick | gather_active | picking | miss_check | miss_add | pick_valid | limit_valid
                     | cone_valid | cluster_valid | sum_clear | (|read_load);

endmodule
