// Vertex arbitration

module vertex_arbiter #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               gate_override,
  input  logic [2*LANES-1:0] claim,
  input  logic [1:0]         stream_valid,
  input  logic [31:0]        stream_pt,
  input  logic [1:0]         stream_negative,
  output logic [2*LANES-1:0] grant,
  output logic [31:0]        accumulate_pt,
  output logic [1:0]         accumulate_negative,
  output logic               arbiter_load
);

  logic             arbiter_active;
  logic             unit_open;
  logic [1:0][2:0]  delay_valid;
  logic [1:0]       claimed;
  logic [1:0]       granted;

  // Arbiter enable
  assign arbiter_active = |stream_valid
                        | |delay_valid
                        | |claimed
                        | |granted;

  assign unit_open = arbiter_active | gate_override;

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    logic [3:0][15:0]  delay_pt;
    logic [3:0]        delay_negative;
    logic [LANES-1:0]  slot_claim;
    logic [LANES-1:0]  slot_grant;
    logic [LANES-1:0]  slot_grant_next;
    logic [LANES-1:0]  lower_claim;

    // Delay pT and charge to the grant cycle
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        delay_valid[slot] <= 3'b000;
      end else if (unit_open && (stream_valid[slot] | |delay_valid[slot])) begin
        delay_valid[slot] <= {delay_valid[slot][1:0], stream_valid[slot]};
      end
    end

    always_ff @(posedge clk) begin
      if (unit_open && stream_valid[slot]) begin
        delay_pt[0] <= stream_pt[16*slot +: 16];
        delay_negative[0] <= stream_negative[slot];
      end
    end

    for (genvar stage = 1; stage < 4; stage++) begin : gen_stage
      always_ff @(posedge clk) begin
        if (unit_open && delay_valid[slot][stage-1]) begin
          delay_pt[stage] <= delay_pt[stage-1];
          delay_negative[stage] <= delay_negative[stage-1];
        end
      end
    end

    // Gather the claims on this track
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_claim
      assign slot_claim[lane] = claim[2*lane+slot];
      assign grant[2*lane+slot] = slot_grant[lane];
    end

    assign claimed[slot] = |slot_claim;
    assign granted[slot] = |slot_grant;

    // Grant the lowest claiming lane
    assign lower_claim[0] = 1'b0;

    for (genvar lane = 1; lane < LANES; lane++) begin : gen_lower
      assign lower_claim[lane] = lower_claim[lane-1] | slot_claim[lane-1];
    end

    assign slot_grant_next = slot_claim & ~lower_claim;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_grant <= '0;
      end else if (unit_open && (claimed[slot] | granted[slot])) begin
        slot_grant <= slot_grant_next;
      end
    end

    always_ff @(posedge clk) begin
      if (unit_open && claimed[slot]) begin
        accumulate_pt[16*slot +: 16] <= delay_pt[3];
        accumulate_negative[slot] <= delay_negative[3];
      end
    end

    // Check that one lane wins
    assert property (@(posedge clk) disable iff (!reset_n) (slot_grant & (slot_grant - 1'b1)) == '0);
  end

  // Loads below the broadcast unit gate
  assign arbiter_load = arbiter_active;

endmodule
