// Track input and extrapolation

module track_input (
  input  logic        clk,
  input  logic        track_clk,
  input  logic        reset_n,
  input  logic        gate_override,
  input  logic        start_accept,
  input  logic        word_window,
  input  logic [1:0]  trk_valid,
  input  logic [95:0] trk_word0,
  input  logic [95:0] trk_word1,
  input  logic [15:0] seed_threshold,
  output logic [1:0]  store_valid,
  output logic [21:0] store_eta,
  output logic [21:0] store_phi,
  output logic [31:0] store_pt,
  output logic [23:0] store_z0,
  output logic [1:0]  store_negative,
  output logic [1:0]  candidate_valid,
  output logic [31:0] candidate_pt,
  output logic [21:0] candidate_eta,
  output logic [21:0] candidate_phi,
  output logic [23:0] candidate_z0,
  output logic [1:0]  word_valid,
  output logic        track_load
);

  localparam int PHI_WIDTH = 22;
  localparam int ETA_WIDTH = 20;

  logic                             word_enable;
  logic                             unit_enable;
  logic                             unit_open;
  logic [1:0][95:0]                 word;

  logic [1:0]                       input_valid;
  logic [1:0][15:0]                 input_pt;
  logic [1:0][14:0]                 input_curv;
  logic [1:0][11:0]                 input_phi0;
  logic [1:0][11:0]                 input_eta0;
  logic [1:0][11:0]                 input_z0;

  logic [1:0][PHI_WIDTH-1:0]        phi_sum;
  logic [1:0][PHI_WIDTH-1:0]        phi_carry;
  logic [1:0][3:0]                  phi_negate;
  logic [1:0][ETA_WIDTH-1:0]        eta_sum;
  logic [1:0][ETA_WIDTH-1:0]        eta_carry;
  logic [1:0][3:0]                  eta_negate;

  logic [1:0]                       product_valid;
  logic [1:0][PHI_WIDTH-1:0]        product_phi_sum;
  logic [1:0][PHI_WIDTH-1:0]        product_phi_carry;
  logic [1:0][3:0]                  product_phi_negate;
  logic [1:0][ETA_WIDTH-1:0]        product_eta_sum;
  logic [1:0][ETA_WIDTH-1:0]        product_eta_carry;
  logic [1:0][3:0]                  product_eta_negate;
  logic [1:0][11:0]                 product_phi0;
  logic [1:0][11:0]                 product_eta0;
  logic [1:0][15:0]                 product_pt;
  logic [1:0][11:0]                 product_z0;
  logic [1:0]                       product_negative;

  logic [1:0][PHI_WIDTH-1:0]        phi_total;
  logic [1:0][ETA_WIDTH-1:0]        eta_total;

  logic [1:0]                       extrapolated_valid;
  logic [1:0][13:0]                 extrapolated_phi;
  logic [1:0][12:0]                 extrapolated_eta;
  logic [1:0][15:0]                 extrapolated_pt;
  logic [1:0][11:0]                 extrapolated_z0;
  logic [1:0]                       extrapolated_negative;

  logic [1:0][10:0]                 face_phi;
  logic [1:0][10:0]                 face_eta;
  logic [1:0]                       seed_candidate;
  logic                             swap;

  // Phi bend coefficient by eta bin
  function automatic logic [7:0] phi_coefficient(input logic [2:0] bin);
    case (bin)
      3'd0: phi_coefficient = 8'd40;
      3'd1: phi_coefficient = 8'd48;
      3'd2: phi_coefficient = 8'd56;
      3'd3: phi_coefficient = 8'd64;
      3'd4: phi_coefficient = 8'd72;
      3'd5: phi_coefficient = 8'd80;
      3'd6: phi_coefficient = 8'd88;
      default: phi_coefficient = 8'd96;
    endcase
  endfunction

  // Eta slope coefficient by eta bin
  function automatic logic [7:0] eta_coefficient(input logic [2:0] bin);
    case (bin)
      3'd0: eta_coefficient = -8'sd48;
      3'd1: eta_coefficient = -8'sd36;
      3'd2: eta_coefficient = -8'sd24;
      3'd3: eta_coefficient = -8'sd12;
      3'd4: eta_coefficient = 8'sd12;
      3'd5: eta_coefficient = 8'sd24;
      3'd6: eta_coefficient = 8'sd36;
      default: eta_coefficient = 8'sd48;
    endcase
  endfunction

  // Clamp eta0 >>> 5 to the bins 0 to 7
  function automatic logic [2:0] eta_bin(input logic [6:0] eta_coarse);
    if (eta_coarse[6]) begin
      eta_bin = 3'd0;
    end else if (eta_coarse[5:3] != 3'd0) begin
      eta_bin = 3'd7;
    end else begin
      eta_bin = eta_coarse[2:0];
    end
  endfunction

  // Radix-4 Booth partial product of one coefficient digit
  // The row of a negative digit is the inverted multiple, and its +1 is added as a separate bit in the next stage.
  function automatic logic [PHI_WIDTH-1:0] booth_row(input logic [PHI_WIDTH-1:0] multiplicand, input logic [2:0] digit,
                                                     input int shift);
    logic                 one;
    logic                 two;
    logic                 negative;
    logic [PHI_WIDTH-1:0] multiple;

    one = digit[1] ^ digit[0];
    two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    negative = digit[2] & ~(digit[1] & digit[0]);
    multiple = ({PHI_WIDTH{one}} & multiplicand) | ({PHI_WIDTH{two}} & (multiplicand << 1));
    booth_row = ({PHI_WIDTH{negative}} ^ multiple) << shift;
  endfunction

  // Negate flag of one coefficient digit
  function automatic logic booth_negate(input logic [2:0] digit);
    booth_negate = digit[2] & ~(digit[1] & digit[0]);
  endfunction

  // Reduce four rows to sum and carry with two carry-save adders
  function automatic logic [2*PHI_WIDTH-1:0] reduce_rows(input logic [3:0][PHI_WIDTH-1:0] row);
    logic [PHI_WIDTH-1:0] first_sum;
    logic [PHI_WIDTH-1:0] first_carry;
    logic [PHI_WIDTH-1:0] second_sum;
    logic [PHI_WIDTH-1:0] second_carry;

    first_sum = row[0] ^ row[1] ^ row[2];
    first_carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    second_sum = first_sum ^ first_carry ^ row[3];
    second_carry = ((first_sum & first_carry) | (first_sum & row[3]) | (first_carry & row[3])) << 1;
    reduce_rows = {second_carry, second_sum};
  endfunction

  // Add sum, carry and a third row
  function automatic logic [PHI_WIDTH-1:0] add_rows(input logic [PHI_WIDTH-1:0] sum, input logic [PHI_WIDTH-1:0] carry,
                                                    input logic [PHI_WIDTH-1:0] third);
    logic [PHI_WIDTH-1:0] merged_sum;
    logic [PHI_WIDTH-1:0] merged_carry;

    merged_sum = sum ^ carry ^ third;
    merged_carry = ((sum & carry) | (sum & third) | (carry & third)) << 1;
    add_rows = merged_sum + merged_carry;
  endfunction

  // Limit to -1024 .. +1023
  function automatic logic [10:0] saturate_phi(input logic [13:0] value);
    if (value[13:10] == 4'b0000 || value[13:10] == 4'b1111) begin
      saturate_phi = value[10:0];
    end else begin
      saturate_phi = {value[13], {10{~value[13]}}};
    end
  endfunction

  function automatic logic [10:0] saturate_eta(input logic [12:0] value);
    if (value[12:10] == 3'b000 || value[12:10] == 3'b111) begin
      saturate_eta = value[10:0];
    end else begin
      saturate_eta = {value[12], {10{~value[12]}}};
    end
  endfunction

  // Word window
  // Cycle 0 of a crossing comes from the accepted start on the pin, because no register knows of the crossing yet.
  assign word_enable = start_accept | word_window;
  assign word = {trk_word1, trk_word0};

  // Unit enable
  // The input registers load on their own enables, which come from the pins, and leave the unit enable out of them,
  // so that the enable reaches their clock gates with the least depth.
  assign unit_enable = (|input_valid) | (|product_valid) | (|extrapolated_valid) | (|candidate_valid);

  assign unit_open = unit_enable | gate_override;

  // Input register valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= '0;
    end else if ((word_enable & (|trk_valid)) | (|input_valid)) begin
      input_valid <= trk_valid & {2{word_enable}};
    end
  end

  // Input register, loaded only for present words
  for (genvar slot = 0; slot < 2; slot++) begin : gen_input
    always_ff @(posedge clk) begin
      if (word_enable && trk_valid[slot]) begin
        input_pt[slot] <= word[slot][15:0];
        input_curv[slot] <= word[slot][30:16];
        input_phi0[slot] <= word[slot][42:31];
        input_eta0[slot] <= word[slot][54:43];
        input_z0[slot] <= word[slot][66:55];
      end
    end
  end

  // Booth rows of both products
  for (genvar slot = 0; slot < 2; slot++) begin : gen_booth
    logic [2:0]                bin;
    logic [8:0]                phi_digits;
    logic [8:0]                eta_digits;
    logic [PHI_WIDTH-1:0]      curv_extended;
    logic [PHI_WIDTH-1:0]      z0_extended;
    logic [3:0][PHI_WIDTH-1:0] phi_rows;
    logic [3:0][PHI_WIDTH-1:0] eta_rows;
    logic [2*PHI_WIDTH-1:0]    phi_reduced;
    logic [2*PHI_WIDTH-1:0]    eta_reduced;

    assign bin = eta_bin(input_eta0[slot][11:5]);
    assign phi_digits = {phi_coefficient(bin), 1'b0};
    assign eta_digits = {eta_coefficient(bin), 1'b0};
    assign curv_extended = {{(PHI_WIDTH-15){input_curv[slot][14]}}, input_curv[slot]};
    assign z0_extended = {{(PHI_WIDTH-12){input_z0[slot][11]}}, input_z0[slot]};

    for (genvar digit = 0; digit < 4; digit++) begin : gen_digit
      assign phi_rows[digit] = booth_row(curv_extended, phi_digits[2*digit +: 3], 2 * digit);
      assign eta_rows[digit] = booth_row(z0_extended, eta_digits[2*digit +: 3], 2 * digit);
      assign phi_negate[slot][digit] = booth_negate(phi_digits[2*digit +: 3]);
      assign eta_negate[slot][digit] = booth_negate(eta_digits[2*digit +: 3]);
    end

    assign phi_reduced = reduce_rows(phi_rows);
    assign eta_reduced = reduce_rows(eta_rows);
    assign phi_sum[slot] = phi_reduced[PHI_WIDTH-1:0];
    assign phi_carry[slot] = phi_reduced[2*PHI_WIDTH-1:PHI_WIDTH];
    assign eta_sum[slot] = eta_reduced[ETA_WIDTH-1:0];
    assign eta_carry[slot] = eta_reduced[PHI_WIDTH+ETA_WIDTH-1:PHI_WIDTH];
  end

  // Product register valid bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= '0;
    end else if (unit_open && ((|input_valid) | (|product_valid))) begin
      product_valid <= input_valid;
    end
  end

  // Product register, first multiplier stage
  for (genvar slot = 0; slot < 2; slot++) begin : gen_product
    always_ff @(posedge clk) begin
      if (unit_open && input_valid[slot]) begin
        product_phi_sum[slot] <= phi_sum[slot];
        product_phi_carry[slot] <= phi_carry[slot];
        product_phi_negate[slot] <= phi_negate[slot];
        product_eta_sum[slot] <= eta_sum[slot];
        product_eta_carry[slot] <= eta_carry[slot];
        product_eta_negate[slot] <= eta_negate[slot];
        product_phi0[slot] <= input_phi0[slot];
        product_eta0[slot] <= input_eta0[slot];
        product_pt[slot] <= input_pt[slot];
        product_z0[slot] <= input_z0[slot];
        product_negative[slot] <= input_curv[slot][14];
      end
    end
  end

  // Add the beam-line coordinate and the Booth corrections
  // The corrections sit in bits 0, 2, 4 and 6, below the shifted coordinate, so both share one row.
  for (genvar slot = 0; slot < 2; slot++) begin : gen_total
    logic [PHI_WIDTH-1:0] phi_row;
    logic [PHI_WIDTH-1:0] eta_row;
    logic [PHI_WIDTH-1:0] eta_wide;

    assign phi_row = {{(PHI_WIDTH-20){product_phi0[slot][11]}}, product_phi0[slot], 1'b0, product_phi_negate[slot][3],
                      1'b0, product_phi_negate[slot][2], 1'b0, product_phi_negate[slot][1], 1'b0,
                      product_phi_negate[slot][0]};
    assign eta_row = {{(PHI_WIDTH-19){product_eta0[slot][11]}}, product_eta0[slot], product_eta_negate[slot][3], 1'b0,
                      product_eta_negate[slot][2], 1'b0, product_eta_negate[slot][1], 1'b0, product_eta_negate[slot][0]};
    assign phi_total[slot] = add_rows(product_phi_sum[slot], product_phi_carry[slot], phi_row);
    assign eta_wide = add_rows({{(PHI_WIDTH-ETA_WIDTH){1'b0}}, product_eta_sum[slot]},
                               {{(PHI_WIDTH-ETA_WIDTH){1'b0}}, product_eta_carry[slot]}, eta_row);
    assign eta_total[slot] = eta_wide[ETA_WIDTH-1:0];
  end

  // Extrapolated register valid bits
  always_ff @(posedge track_clk) begin
    if (!reset_n) begin
      extrapolated_valid <= '0;
    end else if (unit_open && ((|product_valid) | (|extrapolated_valid))) begin
      extrapolated_valid <= product_valid;
    end
  end

  // Extrapolated register, second multiplier stage
  for (genvar slot = 0; slot < 2; slot++) begin : gen_extrapolated
    always_ff @(posedge track_clk) begin
      if (unit_open && product_valid[slot]) begin
        extrapolated_phi[slot] <= phi_total[slot][PHI_WIDTH-1:8];
        extrapolated_eta[slot] <= eta_total[slot][ETA_WIDTH-1:7];
        extrapolated_pt[slot] <= product_pt[slot];
        extrapolated_z0[slot] <= product_z0[slot];
        extrapolated_negative[slot] <= product_negative[slot];
      end
    end
  end

  // Saturate at the calorimeter face
  for (genvar slot = 0; slot < 2; slot++) begin : gen_face
    assign face_phi[slot] = saturate_phi(extrapolated_phi[slot]);
    assign face_eta[slot] = saturate_eta(extrapolated_eta[slot]);
  end

  // Track store write data
  assign store_valid = extrapolated_valid;
  assign store_eta = face_eta;
  assign store_phi = face_phi;
  assign store_pt = extrapolated_pt;
  assign store_z0 = extrapolated_z0;
  assign store_negative = extrapolated_negative;

  // Compare with the seed threshold
  for (genvar slot = 0; slot < 2; slot++) begin : gen_threshold
    assign seed_candidate[slot] = extrapolated_valid[slot] & (extrapolated_pt[slot] > seed_threshold);
  end

  // Put the higher-ranked candidate first, the earlier track on equal pT
  assign swap = ~seed_candidate[0] | (seed_candidate[1] & (extrapolated_pt[1] > extrapolated_pt[0]));

  // Candidate register valid bits
  always_ff @(posedge track_clk) begin
    if (!reset_n) begin
      candidate_valid <= '0;
    end else if (unit_open && ((|extrapolated_valid) | (|candidate_valid))) begin
      candidate_valid <= {&seed_candidate, |seed_candidate};
    end
  end

  // Higher-ranked candidate
  always_ff @(posedge track_clk) begin
    if (unit_open && |extrapolated_valid) begin
      candidate_pt[15:0] <= swap ? extrapolated_pt[1] : extrapolated_pt[0];
      candidate_eta[10:0] <= swap ? face_eta[1] : face_eta[0];
      candidate_phi[10:0] <= swap ? face_phi[1] : face_phi[0];
      candidate_z0[11:0] <= swap ? extrapolated_z0[1] : extrapolated_z0[0];
    end
  end

  // Lower-ranked candidate
  always_ff @(posedge track_clk) begin
    if (unit_open && &extrapolated_valid) begin
      candidate_pt[31:16] <= swap ? extrapolated_pt[0] : extrapolated_pt[1];
      candidate_eta[21:11] <= swap ? face_eta[0] : face_eta[1];
      candidate_phi[21:11] <= swap ? face_phi[0] : face_phi[1];
      candidate_z0[23:12] <= swap ? extrapolated_z0[0] : extrapolated_z0[1];
    end
  end

  // Loads below the track unit gate
  assign word_valid = input_valid;
  assign track_load = (|product_valid) | (|extrapolated_valid) | (|candidate_valid);

endmodule
