// Four-state reset bench

module fourstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 0.998;
  localparam real REGISTER_PERIOD = 8.0;
  localparam int CHECK_AFTER_EDGE = 2;
  localparam int UNKNOWN_LIMIT = 10;
  localparam int PROGRESS_CYCLES = 100;
  localparam int ACK_TIMEOUT = 8;

  // Compute reset at the start and again in mid-traffic
  localparam int COMPUTE_RELEASE_CYCLE = 10;
  localparam real COMPUTE_RESET_CYCLE = 400.3;
  localparam int COMPUTE_RERELEASE_CYCLE = 410;
  localparam int END_CYCLE = 720;
  localparam int STIMULUS_DEPTH = 8192;
  localparam int CROSSING_DEPTH = 1024;
  localparam int FIRST_SLOT = 41;
  localparam int SLOTS = 4;
  localparam logic [19:0] END_OF_CROSSINGS = 20'hFFFFF;

  // Register reset at the start and again in mid-traffic, each followed by an access in cycle 2 after the release
  localparam int REGISTER_RELEASE_CYCLE = 1;
  localparam real REGISTER_RESET_CYCLE = 40.3;
  localparam int REGISTER_RERELEASE_CYCLE = 44;
  localparam int ACCESS_DELAY = 2;

  localparam logic [3:0] SEED_THRESHOLD = 4'h0;
  localparam logic [3:0] CHARGED_R2 = 4'h1;

  typedef struct packed {
    logic [2:0] padding;
    logic rst_n;
    logic trk_start;
    logic [11:0] trk_bx;
    logic [1:0] trk_valid;
    logic [95:0] trk_word0;
    logic [95:0] trk_word1;
    logic map_valid;
    logic [11:0] map_bx;
    logic [3:0] map_row;
    logic [255:0] map_word;
  } stimulus_t;

  // Inputs at their reset values, both resets asserted
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trk_start = 1'b0;
  logic [11:0] trk_bx = '0;
  logic [1:0] trk_valid = '0;
  logic [95:0] trk_word0 = '0;
  logic [95:0] trk_word1 = '0;
  logic map_valid = 1'b0;
  logic [11:0] map_bx = '0;
  logic [3:0] map_row = '0;
  logic [255:0] map_word = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic cand_valid;
  logic [63:0] cand_word;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic [8:0] scan_out;

  tau_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .trk_start (trk_start),
    .trk_bx    (trk_bx),
    .trk_valid (trk_valid),
    .trk_word0 (trk_word0),
    .trk_word1 (trk_word1),
    .map_valid (map_valid),
    .map_bx    (map_bx),
    .map_row   (map_row),
    .map_word  (map_word),
    .cand_valid(cand_valid),
    .cand_word (cand_word),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Dump the design for the script's reset check
  // The script reads every clock gate and every reset register from the dump, so the bench needs no list of them.
  string dump_path;
  initial begin
    if ($value$plusargs("dump=%s", dump_path)) begin
      $display("Dumping the design to %s", dump_path);
      $dumpfile(dump_path);
      $dumpvars(0, dut);
    end
  end

  stimulus_t stimulus [0:STIMULUS_DEPTH-1];
  string stimulus_path;
  int stimulus_lines;

  // Expected records: start cycle in bits 543:524, then two alternatives of 260 bits, each a 4-bit count and four
  // 64-bit words
  logic [559:0] crossings [0:CROSSING_DEPTH-1];
  string expected_path;
  int expected_lines;
  int crossing_count = 0;
  int compared_crossings = 0;
  int compared_slots = 0;
  int wrong_words = 0;
  int compute_edges = 0;
  int register_edges = 0;
  int compute_checks = 0;
  int register_checks = 0;
  int unknown_count = 0;
  string first_unknown = "none";
  int candidate_words = 0;
  int offered_starts = 0;
  int acknowledges = 0;
  int accesses = 0;
  int failures = 0;

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // Clocks, cycle k ending with the rising edge at (k + 1) periods
  initial begin
    for (longint k = 0; ; k++) begin
      wait_until((k + 1) * PERIOD);
      clk = 1'b1;
      wait_until((k + 1.5) * PERIOD);
      clk = 1'b0;
    end
  end

  initial begin
    for (longint j = 0; ; j++) begin
      wait_until((j + 1) * REGISTER_PERIOD);
      reg_clk = 1'b1;
      wait_until((j + 1.5) * REGISTER_PERIOD);
      reg_clk = 1'b0;
    end
  end

  // Note an unknown control output
  task automatic unknown(string name, string value, int cycle, string domain);
    unknown_count++;
    if (unknown_count == 1)
      first_unknown = $sformatf("%s = %s in %s cycle %0d", name, value, domain, cycle);
    if (unknown_count <= UNKNOWN_LIMIT)
      $display("UNKNOWN %s = %s in %s cycle %0d (%0.3f ns)", name, value, domain, cycle, $realtime);
  endtask

  // Check the compute domain's outputs in every cycle from the second edge on
  // Each edge samples the value that the previous edge left, so the first check comes at the third edge.
  always @(posedge clk) begin
    compute_edges++;
    if (compute_edges > CHECK_AFTER_EDGE) begin
      compute_checks++;
      if ($isunknown(cand_valid))
        unknown("cand_valid", $sformatf("%b", cand_valid), compute_edges - 1, "compute");
      if ($isunknown(scan_out[7:0]))
        unknown("scan_out[7:0]", $sformatf("%b", scan_out[7:0]), compute_edges - 1, "compute");
      if (cand_valid === 1'b1 && $isunknown(cand_word))
        unknown("cand_word", $sformatf("%h", cand_word), compute_edges - 1, "compute");
      if (cand_valid === 1'b1)
        candidate_words++;
      compare_slot(compute_edges - 1);
    end
  end

  function automatic logic [3:0] expected_count(int index, int alternative);
    return crossings[index][519 - 260 * alternative -: 4];
  endfunction

  function automatic logic [63:0] expected_word(int index, int alternative, int slot);
    return crossings[index][515 - 260 * alternative - 64 * slot -: 64];
  endfunction

  // Compare a slot of a crossing that ends before the compute reset with the expected words
  // The settings stay at their defaults, as in the case that the stimulus comes from, so these crossings run as
  // they do there. A write pointer or select that is unknown after reset shows here as a wrong word.
  task automatic compare_slot(int cycle);
    int start;
    int slot;
    logic matched;
    string wanted;
    for (int index = 0; index < crossing_count; index++) begin
      start = crossings[index][543:524];
      slot = cycle - start - FIRST_SLOT;
      if (slot >= 0 && slot < SLOTS && start + FIRST_SLOT + SLOTS <= COMPUTE_RESET_CYCLE) begin
        matched = 1'b0;
        for (int alternative = 0; alternative < crossings[index][523:520]; alternative++) begin
          if (slot < expected_count(index, alternative))
            matched |= cand_valid === 1'b1 && cand_word === expected_word(index, alternative, slot);
          else
            matched |= cand_valid === 1'b0;
        end
        compared_slots++;
        if (slot == SLOTS - 1)
          compared_crossings++;
        if (!matched) begin
          wrong_words++;
          wanted = "cand_valid 0";
          if (slot < expected_count(index, 0))
            wanted = $sformatf("cand_word %h", expected_word(index, 0, slot));
          if (wrong_words <= UNKNOWN_LIMIT)
            $display("WRONG crossing %0d slot %0d in compute cycle %0d: expected %s, got cand_valid %b cand_word %h",
                     start, slot, cycle, wanted, cand_valid, cand_word);
        end
      end
    end
  endtask

  // Check the register domain's outputs in every cycle from the second edge on
  always @(posedge reg_clk) begin
    register_edges++;
    if (register_edges > CHECK_AFTER_EDGE) begin
      register_checks++;
      if ($isunknown(reg_ack))
        unknown("reg_ack", $sformatf("%b", reg_ack), register_edges - 1, "register");
      if ($isunknown(scan_out[8]))
        unknown("scan_out[8]", $sformatf("%b", scan_out[8]), register_edges - 1, "register");
      if (reg_ack === 1'b1)
        acknowledges++;
    end
  end

  // Replay the track and map ports from the case file
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("lines=%d", stimulus_lines)
        || !$value$plusargs("expected=%s", expected_path) || !$value$plusargs("crossings=%d", expected_lines)) begin
      $display("FOURSTATE FAIL: give +stimulus=, +lines=, +expected= and +crossings= (the record counts)");
      $finish;
    end
    if (expected_lines < 1 || expected_lines > CROSSING_DEPTH) begin
      $display("FOURSTATE FAIL: %s holds %0d records, not 1 to %0d", expected_path, expected_lines, CROSSING_DEPTH);
      $finish;
    end
    if (stimulus_lines < END_CYCLE || stimulus_lines > STIMULUS_DEPTH) begin
      $display("FOURSTATE FAIL: %s holds %0d cycles, not %0d to %0d", stimulus_path, stimulus_lines, END_CYCLE,
               STIMULUS_DEPTH);
      $finish;
    end
    $readmemh(stimulus_path, stimulus, 0, stimulus_lines - 1);

    // Load the expected words up to the end record
    foreach (crossings[i])
      crossings[i] = '1;
    $readmemh(expected_path, crossings, 0, expected_lines - 1);
    while (crossing_count < expected_lines && crossings[crossing_count][543:524] != END_OF_CROSSINGS)
      crossing_count++;
    $display("Loaded %0d expected crossings from %s", crossing_count, expected_path);
    $display("Replaying %0d cycles of %s", END_CYCLE, stimulus_path);
    for (int cycle = 0; cycle < END_CYCLE; cycle++) begin
      stimulus_t line;
      line = stimulus[cycle];
      wait_until((cycle + 0.5) * PERIOD);
      trk_start = line.trk_start;
      trk_bx = line.trk_bx;
      trk_valid = line.trk_valid;
      trk_word0 = line.trk_word0;
      trk_word1 = line.trk_word1;
      map_valid = line.map_valid;
      map_bx = line.map_bx;
      map_row = line.map_row;
      map_word = line.map_word;
      if (trk_start)
        offered_starts++;
      if (cycle % PROGRESS_CYCLES == 0)
        $display("  cycle %0d: %0d unknowns, %0d candidate words, %0d acknowledges", cycle, unknown_count,
                 candidate_words, acknowledges);
    end
    finish_run();
  end

  // Release the compute reset, then reset it again while crossings are in flight
  initial begin
    wait_until((COMPUTE_RELEASE_CYCLE + 0.5) * PERIOD);
    $display("Releasing rst_n in cycle %0d", COMPUTE_RELEASE_CYCLE);
    rst_n = 1'b1;
    wait_until(COMPUTE_RESET_CYCLE * PERIOD);
    $display("Asserting rst_n at %0.3f ns, between clock edges", $realtime);
    rst_n = 1'b0;
    wait_until((COMPUTE_RERELEASE_CYCLE + 0.5) * PERIOD);
    $display("Releasing rst_n in cycle %0d", COMPUTE_RERELEASE_CYCLE);
    rst_n = 1'b1;
  end

  // Drive one request and wait for its acknowledge
  task automatic access(logic write, logic [3:0] address, logic [15:0] data, int cycle);
    int waited;
    wait_until((cycle + 0.5) * REGISTER_PERIOD);
    if (write)
      $display("Register write of address %0h in register cycle %0d", address, cycle);
    else
      $display("Register read of address %0h in register cycle %0d", address, cycle);
    accesses++;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      #(REGISTER_PERIOD);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      $display("FAILURE no acknowledge within %0d register cycles, reg_ack = %b", ACK_TIMEOUT, reg_ack);
      failures++;
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  // Release the register reset, access, reset in mid-traffic, access again
  initial begin
    wait_until((REGISTER_RELEASE_CYCLE + 0.5) * REGISTER_PERIOD);
    $display("Releasing reg_rst_n in register cycle %0d", REGISTER_RELEASE_CYCLE);
    reg_rst_n = 1'b1;
    access(1'b1, SEED_THRESHOLD, 16'd64, REGISTER_RELEASE_CYCLE + ACCESS_DELAY);
    wait_until(REGISTER_RESET_CYCLE * REGISTER_PERIOD);
    $display("Asserting reg_rst_n at %0.3f ns, between clock edges", $realtime);
    reg_rst_n = 1'b0;
    wait_until((REGISTER_RERELEASE_CYCLE + 0.5) * REGISTER_PERIOD);
    $display("Releasing reg_rst_n in register cycle %0d", REGISTER_RERELEASE_CYCLE);
    reg_rst_n = 1'b1;
    access(1'b0, CHARGED_R2, 16'd0, REGISTER_RERELEASE_CYCLE + ACCESS_DELAY);
  end

  // Report and end the run
  task automatic finish_run();
    $display("Checked %0d compute cycles and %0d register cycles", compute_checks, register_checks);
    $display("Traffic: %0d crossing starts offered, %0d candidate words, %0d acknowledges for %0d accesses",
             offered_starts, candidate_words, acknowledges, accesses);
    $display("Compared %0d slots of %0d crossings that end before the compute reset, %0d wrong", compared_slots,
             compared_crossings, wrong_words);
    if (candidate_words == 0) begin
      $display("FAILURE no candidate word left the block, so the traffic did not reach the output");
      failures++;
    end
    if (compared_crossings == 0) begin
      $display("FAILURE no crossing ends before the compute reset, so no word was compared");
      failures++;
    end
    if (wrong_words != 0) begin
      $display("FAILURE %0d slots differ from the expected words", wrong_words);
      failures++;
    end
    if (acknowledges != accesses) begin
      $display("FAILURE %0d acknowledges for %0d accesses", acknowledges, accesses);
      failures++;
    end
    if (unknown_count == 0 && failures == 0)
      $display("FOURSTATE PASS: no unknown on cand_valid, reg_ack, scan_out or a sent cand_word after reset");
    else
      $display("FOURSTATE FAIL: %0d unknown samples (first %s), %0d other failures", unknown_count, first_unknown,
               failures);
    $finish;
  endtask

endmodule
