// Register port and settings transfer

module register_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        start_accepted,
  input  logic [15:0] dropped_map_words,
  input  logic [15:0] gather_misses,
  input  logic [15:0] ignored_starts,
  output logic [15:0] seed_threshold,
  output logic [15:0] charged_r2,
  output logic [15:0] neutral_r2,
  output logic [11:0] z0_window,
  output logic [5:0]  gate_override
);

  typedef struct packed {
    logic [15:0] seed_threshold;
    logic [15:0] charged_r2;
    logic [15:0] neutral_r2;
    logic [11:0] z0_window;
    logic [5:0]  gate_override;
  } settings_t;

  typedef struct packed {
    logic [15:0] dropped_map_words;
    logic [15:0] gather_misses;
    logic [15:0] ignored_starts;
  } status_t;

  // Defaults in field order: SEED_THRESHOLD, CHARGED_R2, NEUTRAL_R2, Z0_WINDOW, GATE_OVERRIDE
  localparam settings_t DEFAULTS = {16'd64, 16'd1600, 16'd1024, 12'd64, 6'd0};

  settings_t   settings;
  settings_t   snapshot;
  settings_t   snapshot_previous;
  logic        ack_previous;
  status_t     status_copy;
  logic        transfer_ack;
  logic        status_stale;
  logic        request_seen;
  logic        access;
  logic        writable;
  logic [15:0] read_value;
  logic [15:0] write_value;

  settings_t   pending;
  settings_t   current;
  status_t     status_hold;
  status_t     status_hold_previous;
  logic        request_open;
  logic        transfer_request;
  logic        ack_seen;

  // Accept a request while no acknowledge is out and the domain is out of reset
  assign access = reg_req & ~reg_ack & reg_reset_n;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      reg_ack <= 1'b0;
    end else if (access || reg_ack) begin
      reg_ack <= access;
    end
  end

  // Decode the register map
  always_comb begin
    writable = 1'b1;
    read_value = '0;
    write_value = reg_wdata;
    case (reg_addr)
      4'h0: begin
        read_value = settings.seed_threshold;
      end
      4'h1: begin
        read_value = settings.charged_r2;
      end
      4'h2: begin
        read_value = settings.neutral_r2;
      end
      4'h3: begin
        read_value = {4'd0, settings.z0_window};
        write_value = {4'd0, reg_wdata[11:0]};
      end
      4'h4: begin
        read_value = {10'd0, settings.gate_override};
        write_value = {10'd0, reg_wdata[5:0]};
      end
      4'h8: begin
        writable = 1'b0;
        read_value = status_copy.dropped_map_words;
      end
      4'h9: begin
        writable = 1'b0;
        read_value = status_copy.gather_misses;
      end
      4'hA: begin
        writable = 1'b0;
        read_value = status_copy.ignored_starts;
      end
      default: begin
        writable = 1'b0;
      end
    endcase
  end

  // Settings registers
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      settings <= DEFAULTS;
    end else if (access && reg_write) begin
      case (reg_addr)
        4'h0: begin
          settings.seed_threshold <= write_value;
        end
        4'h1: begin
          settings.charged_r2 <= write_value;
        end
        4'h2: begin
          settings.neutral_r2 <= write_value;
        end
        4'h3: begin
          settings.z0_window <= write_value[11:0];
        end
        4'h4: begin
          settings.gate_override <= write_value[5:0];
        end
        default: begin
          // Ignore writes to read-only and unused addresses
        end
      endcase
    end
  end

  // Read data, the new value for a write
  always_ff @(posedge reg_clk) begin
    if (access) begin
      reg_rdata <= (reg_write && writable) ? write_value : read_value;
    end
  end

  // Settings request from the compute side
  synchronizer u_request_synchronizer (
    .clk     (reg_clk),
    .data_in (transfer_request),
    .data_out(request_seen)
  );

  // Answer the request with a snapshot and take the status copy
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      transfer_ack <= 1'b0;
    end else if (request_seen != transfer_ack) begin
      transfer_ack <= request_seen;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset_n && request_seen && !transfer_ack) begin
      snapshot <= settings;
    end
  end

  // Skip the status words at the first answer after a register reset
  // The compute side can have taken them before the reset, so only a request raised after that answer carries counts.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      status_stale <= 1'b1;
    end else if (transfer_ack && !request_seen) begin
      status_stale <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      status_copy <= '0;
    end else if (request_seen && !transfer_ack && !status_stale) begin
      status_copy <= status_hold;
    end
  end

  // Check that the snapshot holds while the acknowledge is out
  always_ff @(posedge reg_clk) begin
    snapshot_previous <= snapshot;
    ack_previous <= transfer_ack;
    if (reg_reset_n && ack_previous) begin
      assert (snapshot == snapshot_previous);
    end
  end

  // Acknowledge from the register side
  synchronizer u_ack_synchronizer (
    .clk     (clk),
    .data_in (transfer_ack),
    .data_out(ack_seen)
  );

  // Run the four-phase handshake continuously
  // The request takes no compute reset, because dropping it could pull the status words from under a register side
  // that is already loading them. It follows the acknowledge, which the register reset defines.
  always_ff @(posedge clk) begin
    transfer_request <= ~ack_seen;
  end

  // Hold the status counters for the register side while the request is out
  always_ff @(posedge clk) begin
    if (!transfer_request && !ack_seen) begin
      status_hold <= {dropped_map_words, gather_misses, ignored_starts};
    end
  end

  // Check that the status words hold from the request until its acknowledge is seen, in reset or not
  always_ff @(posedge clk) begin
    status_hold_previous <= status_hold;
    request_open <= (request_open || transfer_request) && !ack_seen;
    if (request_open) begin
      assert (status_hold === status_hold_previous);
    end
  end

  // Take the snapshot when the acknowledge arrives
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= DEFAULTS;
    end else if (transfer_request && ack_seen) begin
      pending <= snapshot;
    end
  end

  // Apply the latest snapshot at an accepted start
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current <= DEFAULTS;
    end else if (start_accepted) begin
      current <= pending;
    end
  end

  assign seed_threshold = current.seed_threshold;
  assign charged_r2 = current.charged_r2;
  assign neutral_r2 = current.neutral_r2;
  assign z0_window = current.z0_window;
  assign gate_override = current.gate_override;

endmodule
