// Tau slice

module tau_slice #(
  parameter int LANES = 9,
  parameter int LANE_GROUPS = (LANES + 2) / 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         trk_start,
  input  logic [11:0]  trk_bx,
  input  logic [1:0]   trk_valid,
  input  logic [95:0]  trk_word0,
  input  logic [95:0]  trk_word1,
  input  logic         map_valid,
  input  logic [11:0]  map_bx,
  input  logic [3:0]   map_row,
  input  logic [255:0] map_word,
  output logic         cand_valid,
  output logic [63:0]  cand_word,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [15:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic                   reset_n;
  logic                   reg_reset_n;
  logic                   unit_gate_reset;

  logic                   unit_enable_track;
  logic                   unit_enable_seed;
  logic [LANE_GROUPS-1:0] unit_enable_lane;
  logic                   unit_enable_broadcast;
  logic                   unit_enable_gather;
  logic                   unit_enable_sorter;
  logic                   track_clk;
  logic                   seed_clk;
  logic [LANE_GROUPS-1:0] lane_clk;
  logic                   broadcast_clk;
  logic                   gather_clk;
  logic                   sorter_clk;

  logic [1:0]             word_valid;
  logic                   track_load;
  logic                   write_load;
  logic                   trunk_load;
  logic                   entry_load;
  logic [LANES-1:0]       lane_load;
  logic                   arbiter_load;
  logic                   gather_load;
  logic                   sorter_load;
  logic                   seed_skip;
  logic                   gather_skip;

  logic                   start_accept;
  logic                   word_window;
  logic                   write_window;
  logic [3:0]             write_pair;
  logic                   write_bank;
  logic                   first_insert;
  logic                   insert_window;
  logic                   seed_load;
  logic [4:0]             pick_slot;
  logic                   read_window;
  logic [3:0]             read_pair;
  logic [1:0]             bank_occupied;
  logic                   read_bank;
  logic [4:0]             crossing_slot;
  logic                   slot_clear;
  logic                   port_open;
  logic                   start_accepted;
  logic [11:0]            start_bx;
  logic [11:0]            last_bx;
  logic                   crossing_seen;
  logic [15:0]            ignored_starts;

  logic [15:0]            seed_threshold;
  logic [15:0]            charged_r2;
  logic [15:0]            neutral_r2;
  logic [11:0]            z0_window;
  logic [5:0]             gate_override;

  logic [1:0]             store_valid;
  logic [21:0]            store_eta;
  logic [21:0]            store_phi;
  logic [31:0]            store_pt;
  logic [23:0]            store_z0;
  logic [1:0]             store_negative;
  logic [1:0]             candidate_valid;
  logic [31:0]            candidate_pt;
  logic [21:0]            candidate_eta;
  logic [21:0]            candidate_phi;
  logic [23:0]            candidate_z0;

  logic [LANES-1:0]       list_valid;
  logic [LANES*11-1:0]    list_eta;
  logic [LANES*11-1:0]    list_phi;
  logic [LANES*12-1:0]    list_z0;

  logic [1:0]             stream_valid;
  logic [21:0]            stream_eta;
  logic [21:0]            stream_phi;
  logic [23:0]            stream_z0;
  logic [31:0]            stream_pt;
  logic [1:0]             stream_negative;

  logic [2*LANES-1:0]     claim;
  logic [2*LANES-1:0]     grant;
  logic [31:0]            accumulate_pt;
  logic [1:0]             accumulate_negative;
  logic [LANES-1:0]       seed_valid;
  logic [LANES*11-1:0]    seed_eta;
  logic [LANES*11-1:0]    seed_phi;
  logic [LANES*12-1:0]    seed_z0;
  logic [LANES*5-1:0]     track_count;
  logic [LANES*6-1:0]     charge_sum;
  logic [LANES*16-1:0]    pt_sum;

  logic [LANES*16-1:0]    neutral_sum;
  logic [15:0]            dropped_map_words;
  logic [15:0]            gather_misses;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset synchronizers
  reset_synchronizer u_reset_synchronizer (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(reset_n),
    .gate_reset (unit_gate_reset)
  );

  reset_synchronizer u_reg_reset_synchronizer (
    .clk        (reg_clk),
    .reset_in_n (reg_rst_n),
    .reset_out_n(reg_reset_n),
    .gate_reset ()
  );

  // Unit clock gates at the root
  clock_gate u_unit_gate_track (
    .clk        (clk),
    .enable     (unit_enable_track),
    .test_enable(scan_en),
    .reset_n    (~unit_gate_reset),
    .gated_clk  (track_clk)
  );

  clock_gate u_unit_gate_seed (
    .clk        (clk),
    .enable     (unit_enable_seed),
    .test_enable(scan_en),
    .reset_n    (~unit_gate_reset),
    .gated_clk  (seed_clk)
  );

  clock_gate u_unit_gate_lane [LANE_GROUPS-1:0] (
    .clk        (clk),
    .enable     (unit_enable_lane),
    .test_enable(scan_en),
    .reset_n    (~unit_gate_reset),
    .gated_clk  (lane_clk)
  );

  clock_gate u_unit_gate_broadcast (
    .clk        (clk),
    .enable     (unit_enable_broadcast),
    .test_enable(scan_en),
    .reset_n    (~unit_gate_reset),
    .gated_clk  (broadcast_clk)
  );

  clock_gate u_unit_gate_gather (
    .clk        (clk),
    .enable     (unit_enable_gather),
    .test_enable(scan_en),
    .reset_n    (~unit_gate_reset),
    .gated_clk  (gather_clk)
  );

  clock_gate u_unit_gate_sorter (
    .clk        (clk),
    .enable     (unit_enable_sorter),
    .test_enable(scan_en),
    .reset_n    (~unit_gate_reset),
    .gated_clk  (sorter_clk)
  );

  // Crossing control
  crossing_control #(
    .LANES(LANES)
  ) u_crossing_control (
    .clk                  (clk),
    .reset_n              (reset_n),
    .trk_start            (trk_start),
    .trk_bx               (trk_bx),
    .word_valid           (word_valid),
    .list_valid           (list_valid),
    .seed_valid           (seed_valid),
    .gate_override        (gate_override),
    .unit_enable_track    (unit_enable_track),
    .unit_enable_seed     (unit_enable_seed),
    .unit_enable_lane     (unit_enable_lane),
    .unit_enable_broadcast(unit_enable_broadcast),
    .unit_enable_gather   (unit_enable_gather),
    .unit_enable_sorter   (unit_enable_sorter),
    .start_accept         (start_accept),
    .word_window          (word_window),
    .write_window         (write_window),
    .write_pair           (write_pair),
    .write_bank           (write_bank),
    .first_insert         (first_insert),
    .insert_window        (insert_window),
    .seed_load            (seed_load),
    .pick_slot            (pick_slot),
    .bank_occupied        (bank_occupied),
    .read_window          (read_window),
    .read_pair            (read_pair),
    .read_bank            (read_bank),
    .crossing_slot        (crossing_slot),
    .slot_clear           (slot_clear),
    .port_open            (port_open),
    .start_accepted       (start_accepted),
    .start_bx             (start_bx),
    .last_bx              (last_bx),
    .crossing_seen        (crossing_seen),
    .ignored_starts       (ignored_starts)
  );

  // Register port and settings
  register_port u_register_port (
    .clk              (clk),
    .reset_n          (reset_n),
    .reg_clk          (reg_clk),
    .reg_reset_n      (reg_reset_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .start_accepted   (start_accepted),
    .dropped_map_words(dropped_map_words),
    .gather_misses    (gather_misses),
    .ignored_starts   (ignored_starts),
    .seed_threshold   (seed_threshold),
    .charged_r2       (charged_r2),
    .neutral_r2       (neutral_r2),
    .z0_window        (z0_window),
    .gate_override    (gate_override)
  );

  // Track input and extrapolation
  track_input u_track_input (
    .clk            (clk),
    .track_clk      (track_clk),
    .reset_n        (reset_n),
    .gate_override  (gate_override[0]),
    .start_accept   (start_accept),
    .word_window    (word_window),
    .trk_valid      (trk_valid),
    .trk_word0      (trk_word0),
    .trk_word1      (trk_word1),
    .seed_threshold (seed_threshold),
    .store_valid    (store_valid),
    .store_eta      (store_eta),
    .store_phi      (store_phi),
    .store_pt       (store_pt),
    .store_z0       (store_z0),
    .store_negative (store_negative),
    .candidate_valid(candidate_valid),
    .candidate_pt   (candidate_pt),
    .candidate_eta  (candidate_eta),
    .candidate_phi  (candidate_phi),
    .candidate_z0   (candidate_z0),
    .word_valid     (word_valid),
    .track_load     (track_load)
  );

  // Track store and broadcast trunk
  track_store u_track_store (
    .track_clk      (track_clk),
    .broadcast_clk  (broadcast_clk),
    .reset_n        (reset_n),
    .gate_override  (gate_override[1]),
    .write_window   (write_window),
    .write_pair     (write_pair),
    .write_bank     (write_bank),
    .store_valid    (store_valid),
    .store_eta      (store_eta),
    .store_phi      (store_phi),
    .store_pt       (store_pt),
    .store_z0       (store_z0),
    .store_negative (store_negative),
    .bank_occupied  (bank_occupied),
    .read_window    (read_window),
    .read_pair      (read_pair),
    .read_bank      (read_bank),
    .stream_valid   (stream_valid),
    .stream_eta     (stream_eta),
    .stream_phi     (stream_phi),
    .stream_z0      (stream_z0),
    .stream_pt      (stream_pt),
    .stream_negative(stream_negative),
    .write_load     (write_load),
    .trunk_load     (trunk_load)
  );

  // Seed list
  seed_list #(
    .LANES(LANES)
  ) u_seed_list (
    .clk            (seed_clk),
    .reset_n        (reset_n),
    .gate_override  (gate_override[2]),
    .first_insert   (first_insert),
    .insert_window  (insert_window),
    .candidate_valid(candidate_valid),
    .candidate_pt   (candidate_pt),
    .candidate_eta  (candidate_eta),
    .candidate_phi  (candidate_phi),
    .candidate_z0   (candidate_z0),
    .seed_valid     (list_valid),
    .seed_eta       (list_eta),
    .seed_phi       (list_phi),
    .seed_z0        (list_z0),
    .entry_load     (entry_load)
  );

  // Cone-match lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    cone_lane u_cone_lane (
      .clk                (lane_clk[lane / 3]),
      .reset_n            (reset_n),
      .gate_override      (gate_override[3]),
      .seed_load          (seed_load),
      .seed_valid_in      (list_valid[lane]),
      .seed_eta_in        (list_eta[11*lane +: 11]),
      .seed_phi_in        (list_phi[11*lane +: 11]),
      .seed_z0_in         (list_z0[12*lane +: 12]),
      .charged_r2         (charged_r2),
      .z0_window          (z0_window),
      .stream_valid       (stream_valid),
      .stream_eta         (stream_eta),
      .stream_phi         (stream_phi),
      .stream_z0          (stream_z0),
      .grant              (grant[2*lane +: 2]),
      .accumulate_pt      (accumulate_pt),
      .accumulate_negative(accumulate_negative),
      .claim              (claim[2*lane +: 2]),
      .seed_valid         (seed_valid[lane]),
      .seed_eta           (seed_eta[11*lane +: 11]),
      .seed_phi           (seed_phi[11*lane +: 11]),
      .seed_z0            (seed_z0[12*lane +: 12]),
      .track_count        (track_count[5*lane +: 5]),
      .charge_sum         (charge_sum[6*lane +: 6]),
      .pt_sum             (pt_sum[16*lane +: 16]),
      .lane_load          (lane_load[lane])
    );
  end

  // Vertex arbitration
  vertex_arbiter #(
    .LANES(LANES)
  ) u_vertex_arbiter (
    .clk                (broadcast_clk),
    .reset_n            (reset_n),
    .gate_override      (gate_override[3]),
    .claim              (claim),
    .stream_valid       (stream_valid),
    .stream_pt          (stream_pt),
    .stream_negative    (stream_negative),
    .grant              (grant),
    .accumulate_pt      (accumulate_pt),
    .accumulate_negative(accumulate_negative),
    .arbiter_load       (arbiter_load)
  );

  // Neutral gather and map memory
  neutral_gather #(
    .LANES(LANES)
  ) u_neutral_gather (
    .clk              (clk),
    .gather_clk       (gather_clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .gate_override    (gate_override[4]),
    .map_valid        (map_valid),
    .map_bx           (map_bx),
    .map_row          (map_row),
    .map_word         (map_word),
    .port_open_q      (port_open),
    .start_accepted_q (start_accepted),
    .start_bx_q       (start_bx),
    .last_bx          (last_bx),
    .crossing_seen    (crossing_seen),
    .seed_pick        (seed_load),
    .crossing_slot    (pick_slot),
    .slot_clear       (slot_clear),
    .clear_slot       (crossing_slot),
    .seed_valid       (list_valid),
    .seed_eta         (list_eta),
    .seed_phi         (list_phi),
    .neutral_r2       (neutral_r2),
    .neutral_sum      (neutral_sum),
    .dropped_map_words(dropped_map_words),
    .gather_misses    (gather_misses),
    .gather_load      (gather_load)
  );

  // Output sorter
  output_sorter #(
    .LANES(LANES)
  ) u_output_sorter (
    .clk          (sorter_clk),
    .reset_n      (reset_n),
    .gate_override(gate_override[5]),
    .classify     (slot_clear),
    .seed_valid   (seed_valid),
    .seed_eta     (seed_eta),
    .seed_phi     (seed_phi),
    .seed_z0      (seed_z0),
    .track_count  (track_count),
    .charge_sum   (charge_sum),
    .pt_sum       (pt_sum),
    .neutral_sum  (neutral_sum),
    .crossing_slot(crossing_slot),
    .cand_valid   (cand_valid),
    .cand_word    (cand_word),
    .sorter_load  (sorter_load)
  );

  // Check that no register below a unit gate loads while its gate is closed
  // Two loads are skipped on purpose. The seed list's first insert into an empty list writes zeros over zeros, and a
  // gather pick from an empty list starts a gather whose results nothing reads.
  assign seed_skip = first_insert & ~list_valid[0] & ~candidate_valid[0];
  assign gather_skip = seed_load & ~list_valid[0];

  assert property (@(posedge clk) disable iff (!reset_n) (track_load | write_load) |-> unit_enable_track);
  assert property (@(posedge clk) disable iff (!reset_n) entry_load & ~seed_skip |-> unit_enable_seed);
  assert property (@(posedge clk) disable iff (!reset_n) (trunk_load | arbiter_load) |-> unit_enable_broadcast);
  assert property (@(posedge clk) disable iff (!reset_n) gather_load & ~gather_skip |-> unit_enable_gather);
  assert property (@(posedge clk) disable iff (!reset_n) sorter_load |-> unit_enable_sorter);

  for (genvar group = 0; group < LANE_GROUPS; group++) begin : gen_lane_group_check
    localparam int LAST = (3 * group + 2 < LANES) ? 3 * group + 2 : LANES - 1;

    assert property (@(posedge clk) disable iff (!reset_n) |lane_load[LAST:3*group] |-> unit_enable_lane[group]);
  end

endmodule
