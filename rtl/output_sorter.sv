// Candidate classification and output sorter

module output_sorter #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                gate_override,
  input  logic                classify,
  input  logic [LANES-1:0]    seed_valid,
  input  logic [11*LANES-1:0] seed_eta,
  input  logic [11*LANES-1:0] seed_phi,
  input  logic [12*LANES-1:0] seed_z0,
  input  logic [5*LANES-1:0]  track_count,
  input  logic [6*LANES-1:0]  charge_sum,
  input  logic [16*LANES-1:0] pt_sum,
  input  logic [16*LANES-1:0] neutral_sum,
  input  logic [4:0]          crossing_slot,
  output logic                cand_valid,
  output logic [63:0]         cand_word,
  output logic                sorter_load
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // Number the lane pairs with upper < lower
  function automatic int pair_index(int upper, int lower);
    return upper * (2 * LANES - upper - 1) / 2 + lower - upper - 1;
  endfunction

  logic                   sort_start;
  logic                   classified;
  logic                   compared;
  logic                   counted;
  logic [3:0]             slot_turn;
  logic                   sorter_active;
  logic                   unit_open;
  logic [LANES-1:0]       candidate;
  logic [LANES-1:0][51:0] lane_word;
  logic [4:0]             crossing;
  logic [PAIRS-1:0]       ahead;
  logic [LANES-1:0][3:0]  rank;
  logic [3:0][LANES-1:0]  slot_select;
  logic [3:0]             slot_filled;
  logic [3:0]             slot_send;
  logic [LANES-1:0]       lane_send;
  logic [51:0]            word_next;
  logic [56:0]            output_word;

  // Sorter enable
  assign sort_start = classify & |seed_valid;
  assign sorter_active = sort_start
                       | classified
                       | compared
                       | counted
                       | |slot_turn
                       | cand_valid;

  assign unit_open = sorter_active | gate_override;

  // Step through classify, sort and the four slots
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      classified <= 1'b0;
      compared <= 1'b0;
      counted <= 1'b0;
      slot_turn <= 4'b0000;
    end else if (unit_open && sorter_active) begin
      classified <= sort_start;
      compared <= classified;
      counted <= compared;
      slot_turn <= {slot_turn[2:0], counted};
    end
  end

  // Classify each lane and add its neutral sum
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_classify
    logic [4:0]  count;
    logic [5:0]  charge;
    logic        one_prong;
    logic        three_prong;
    logic [16:0] pt_with_neutral;
    logic [15:0] pt_total;

    assign count = track_count[5*lane +: 5];
    assign charge = charge_sum[6*lane +: 6];
    assign one_prong = count == 5'd1;
    assign three_prong = count == 5'd3 && (charge == 6'd1 || charge == 6'h3F);
    assign pt_with_neutral = {1'b0, pt_sum[16*lane +: 16]} + {1'b0, neutral_sum[16*lane +: 16]};
    assign pt_total = pt_with_neutral[16] ? 16'hFFFF : pt_with_neutral[15:0];

    always_ff @(posedge clk) begin
      if (unit_open && sort_start) begin
        candidate[lane] <= seed_valid[lane] & (one_prong | three_prong);
      end
    end

    // Keep the whole word, because the lane takes its next seed before slot 2 is sent
    always_ff @(posedge clk) begin
      if (unit_open && (classify & seed_valid[lane])) begin
        lane_word[lane] <= {charge[5],
                            three_prong,
                            seed_z0[12*lane +: 12],
                            seed_phi[11*lane +: 11],
                            seed_eta[11*lane +: 11],
                            pt_total};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_open && sort_start) begin
      crossing <= crossing_slot;
    end
  end

  // Compare every pair of lanes, ties to the upper lane
  for (genvar upper = 0; upper < LANES; upper++) begin : gen_upper
    for (genvar lower = upper + 1; lower < LANES; lower++) begin : gen_lower
      localparam int PAIR = pair_index(upper, lower);

      always_ff @(posedge clk) begin
        if (unit_open && classified) begin
          ahead[PAIR] <= candidate[upper] & (~candidate[lower] | lane_word[upper][15:0] >= lane_word[lower][15:0]);
        end
      end
    end
  end

  // Count the lanes ahead of each candidate
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_rank
    logic [LANES-1:0] above;
    logic [3:0]       rank_next;

    for (genvar other = 0; other < LANES; other++) begin : gen_other
      if (other < lane) begin : gen_before
        assign above[other] = ahead[pair_index(other, lane)];
      end else if (other > lane) begin : gen_after
        assign above[other] = ~ahead[pair_index(lane, other)];
      end else begin : gen_self
        assign above[other] = 1'b0;
      end
    end

    always_comb begin
      rank_next = 4'd0;
      for (int other = 0; other < LANES; other++) begin
        rank_next = rank_next + {3'd0, above[other]};
      end
    end

    always_ff @(posedge clk) begin
      if (unit_open && compared) begin
        rank[lane] <= rank_next;
      end
    end

    // Decode the rank into an output slot
    for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
      always_ff @(posedge clk) begin
        if (unit_open && counted) begin
          slot_select[slot][lane] <= candidate[lane] & (rank[lane] == 4'(slot));
        end
      end
    end
  end

  // Send one slot a cycle
  for (genvar slot = 0; slot < 4; slot++) begin : gen_fill
    assign slot_filled[slot] = |slot_select[slot];
  end

  assign slot_send = slot_turn & slot_filled;

  always_comb begin
    lane_send = '0;
    for (int slot = 0; slot < 4; slot++) begin
      lane_send = lane_send | ({LANES{slot_send[slot]}} & slot_select[slot]);
    end
  end

  always_comb begin
    word_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      word_next = word_next | ({52{lane_send[lane]}} & lane_word[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cand_valid <= 1'b0;
    end else if (unit_open && (|slot_turn | cand_valid)) begin
      cand_valid <= |slot_send;
    end
  end

  // Hold the word through a reset that cuts the slots
  always_ff @(posedge clk) begin
    if (unit_open && (reset_n & |slot_send)) begin
      output_word <= {crossing, word_next};
    end
  end

  assign cand_word = {7'd0, output_word};

  // Check the sort sequence
  assert property (@(posedge clk) disable iff (!reset_n) !classify || !(classified | compared | counted | |slot_turn));
  assert property (@(posedge clk) disable iff (!reset_n) slot_turn == 4'b0000 || (slot_filled & (slot_filled + 1'b1)) == 4'b0000);

  // Loads below the sorter unit gate
  assign sorter_load = sorter_active;

endmodule
