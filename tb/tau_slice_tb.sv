// Tau slice top-level testbench

module tau_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STIMULUS_DEPTH = 8192;
  localparam int REGISTER_DEPTH = 512;
  localparam int CROSSING_DEPTH = 1024;
  localparam int SLOTS = 4;
  localparam int FIRST_SLOT = 41;
  localparam int LAST_SLOT = FIRST_SLOT + SLOTS - 1;
  localparam int MISMATCH_LIMIT = 5;
  localparam int WATCHDOG_CYCLES = 1000;
  localparam int PROGRESS_CROSSINGS = 10;
  localparam real REGISTER_PERIOD = 8.0;
  localparam logic [19:0] END_OF_CROSSINGS = 20'hFFFFF;

  localparam logic [3:0] KIND_END = 4'd0;
  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_READ = 4'd2;
  localparam logic [3:0] KIND_RESET_ASSERT = 4'd3;
  localparam logic [3:0] KIND_RESET_RELEASE = 4'd4;
  localparam logic [3:0] KIND_READ_IN_RESET = 4'd5;

  // Case file records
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

  typedef struct packed {
    logic [3:0] kind;
    logic [19:0] cycle;
    logic [3:0] address;
    logic [15:0] data;
    logic [15:0] expected;
    logic [3:0] check;
  } register_op_t;

  typedef struct packed {
    logic [3:0] count;
    logic [0:SLOTS-1][63:0] words;
  } alternative_t;

  typedef struct packed {
    logic [15:0] padding;
    logic [19:0] start_cycle;
    logic [3:0] alternative_count;
    alternative_t [0:1] alternatives;
  } crossing_t;

  // Design ports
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
  logic cand_valid;
  logic [63:0] cand_word;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  tau_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .trk_start(trk_start),
    .trk_bx(trk_bx),
    .trk_valid(trk_valid),
    .trk_word0(trk_word0),
    .trk_word1(trk_word1),
    .map_valid(map_valid),
    .map_bx(map_bx),
    .map_row(map_row),
    .map_word(map_word),
    .cand_valid(cand_valid),
    .cand_word(cand_word),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Test data
  string test_name = "";
  real period = 0.998;
  stimulus_t stimulus [0:STIMULUS_DEPTH-1];
  register_op_t register_ops [0:REGISTER_DEPTH-1];
  crossing_t crossings [0:CROSSING_DEPTH-1];
  int stimulus_count = 0;
  int register_op_count = 0;
  int crossing_count = 0;

  // Results
  int mismatch_count = 0;
  string first_mismatch = "";
  int max_latency = 0;
  int words_checked = 0;
  int crossings_checked = 0;
  int register_acks_checked = 0;
  logic finished = 1'b0;

  // Compute side state
  int compute_reset_first_line = -1;
  int crossing_index = 0;
  logic [1:0] viable = 2'b00;
  logic word_known = 1'b0;
  logic [63:0] last_word = '0;

  // Register side state
  int register_reset_first_cycle = -1;
  int register_op_index = 0;
  int request_end_cycle = -1;
  int ack_cycle = -1;
  register_op_t acked_op = '0;
  logic rdata_known = 1'b0;
  logic [15:0] last_rdata = '0;

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // End the run with a failure
  task automatic abort(string reason);
    $display("BENCH FAIL %s", reason);
    finished = 1'b1;
    $finish;
  endtask

  function automatic string report_line();
    return $sformatf("%0d mismatches, first: %s", mismatch_count, first_mismatch);
  endfunction

  // Record a mismatch and stop after the first few
  task automatic mismatch(string description);
    if (finished)
      return;
    mismatch_count++;
    if (mismatch_count == 1)
      first_mismatch = description;
    $display("MISMATCH %s", description);
    if (mismatch_count >= MISMATCH_LIMIT) begin
      $display("Stopping after %0d mismatches", mismatch_count);
      abort(report_line());
    end
  endtask

  // Count the data lines of a hex file
  function automatic int count_lines(string path);
    int file;
    int lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    lines = 0;
    while ($fgets(line, file) != 0) begin
      int position;
      position = 0;
      while (position < line.len() && (line[position] == " " || line[position] == "\t"))
        position++;
      if (position < line.len() && line[position] != "/" && line[position] != "\n" && line[position] != "\r")
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  function automatic string case_path(string kind);
    return $sformatf("tests/cases/%s.%s.hex", test_name, kind);
  endfunction

  task automatic check_size(string path, int lines, int depth);
    if (lines < 0)
      abort($sformatf("%s is missing", path));
    else if (lines == 0)
      abort($sformatf("%s is empty", path));
    else if (lines > depth)
      abort($sformatf("%s has %0d records, more than the bench holds (%0d)", path, lines, depth));
  endtask

  // Load the three case files
  task automatic load_cases();
    string path;
    int lines;

    path = case_path("stim");
    lines = count_lines(path);
    check_size(path, lines, STIMULUS_DEPTH);
    if (finished)
      return;
    foreach (stimulus[i])
      stimulus[i] = '1;
    $readmemh(path, stimulus);
    while (stimulus_count < STIMULUS_DEPTH && stimulus[stimulus_count].padding == 3'b000)
      stimulus_count++;
    if (stimulus_count != lines) begin
      abort($sformatf("%s: read %0d valid records of %0d lines", path, stimulus_count, lines));
      return;
    end

    path = case_path("reg");
    lines = count_lines(path);
    check_size(path, lines, REGISTER_DEPTH);
    if (finished)
      return;
    foreach (register_ops[i])
      register_ops[i] = '1;
    $readmemh(path, register_ops);
    while (register_op_count < lines && register_ops[register_op_count].kind != KIND_END)
      register_op_count++;
    if (register_op_count == lines) begin
      abort($sformatf("%s has no end record", path));
      return;
    end
    for (int i = 0; i < register_op_count; i++) begin
      if (register_ops[i].kind > KIND_READ_IN_RESET) begin
        abort($sformatf("%s: record %0d has unknown kind %0d", path, i, register_ops[i].kind));
        return;
      end
      if (i > 0 && register_ops[i].cycle < register_ops[i-1].cycle) begin
        abort($sformatf("%s: record %0d is out of time order", path, i));
        return;
      end
    end

    path = case_path("exp");
    lines = count_lines(path);
    check_size(path, lines, CROSSING_DEPTH);
    if (finished)
      return;
    foreach (crossings[i])
      crossings[i] = '1;
    $readmemh(path, crossings);
    while (crossing_count < lines && crossings[crossing_count].start_cycle != END_OF_CROSSINGS)
      crossing_count++;
    if (crossing_count == lines) begin
      abort($sformatf("%s has no end record", path));
      return;
    end
    for (int i = 0; i < crossing_count; i++) begin
      crossing_t crossing;
      crossing = crossings[i];
      if (crossing.padding != 16'h0000 || crossing.alternative_count < 1 || crossing.alternative_count > 2
          || crossing.alternatives[0].count > SLOTS || crossing.alternatives[1].count > SLOTS) begin
        abort($sformatf("%s: record %0d is malformed", path, i));
        return;
      end
      if (i > 0 && crossing.start_cycle <= crossings[i-1].start_cycle + LAST_SLOT - FIRST_SLOT) begin
        abort($sformatf("%s: record %0d overlaps the one before", path, i));
        return;
      end
    end

    $display("Loaded %0d stimulus cycles, %0d register operations, %0d crossings", stimulus_count,
             register_op_count, crossing_count);
  endtask

  // Clocks
  task automatic drive_compute_clock();
    for (longint k = 0; ; k++) begin
      wait_until((k + 1) * period);
      clk = 1'b1;
      wait_until((k + 1.5) * period);
      clk = 1'b0;
    end
  endtask

  task automatic drive_register_clock();
    for (longint j = 0; ; j++) begin
      wait_until((j + 1) * REGISTER_PERIOD);
      reg_clk = 1'b1;
      wait_until((j + 1.5) * REGISTER_PERIOD);
      reg_clk = 1'b0;
    end
  endtask

  task automatic watchdog();
    wait_until((stimulus_count + WATCHDOG_CYCLES) * period);
    abort($sformatf("watchdog: time-out at %0.1f ns, the run should have ended after %0d cycles", $realtime,
                    stimulus_count));
  endtask

  function automatic string describe(logic valid, logic [63:0] word);
    return valid ? $sformatf("cand_valid 1 cand_word %016h", word) : "cand_valid 0";
  endfunction

  // Close a crossing whose four slots have been seen
  task automatic retire_crossing();
    crossing_index++;
    viable = 2'b00;
    crossings_checked++;
    if (crossings_checked % PROGRESS_CROSSINGS == 0 || crossings_checked == crossing_count)
      $display("Checked %0d of %0d crossings at cycle %0d", crossings_checked, crossing_count,
               crossings[crossing_index-1].start_cycle + LAST_SLOT);
  endtask

  // Check the candidate outputs of one compute cycle
  task automatic check_compute(int cycle);
    crossing_t crossing;
    int slot;
    logic [1:0] matched;
    int shown;

    // Judge no output until the first reset has passed the two-flop synchronizer and reached the logic, because
    // the state before it is unknown.
    if (compute_reset_first_line < 0 || cycle < compute_reset_first_line + 2)
      return;

    while (crossing_index < crossing_count && cycle > crossings[crossing_index].start_cycle + LAST_SLOT)
      retire_crossing();

    // Compare a slot with each alternative still possible
    if (crossing_index < crossing_count && cycle >= crossings[crossing_index].start_cycle + FIRST_SLOT) begin
      crossing = crossings[crossing_index];
      slot = cycle - crossing.start_cycle - FIRST_SLOT;
      if (slot == 0)
        viable = crossing.alternative_count == 2 ? 2'b11 : 2'b01;
      else if (viable == 2'b00)
        abort($sformatf("crossing at cycle %0d has slots before the compute reset acted", crossing.start_cycle));
      matched = 2'b00;
      for (int a = 0; a < 2; a++) begin
        logic expected_valid;
        expected_valid = slot < crossing.alternatives[a].count;
        matched[a] = viable[a] && cand_valid == expected_valid
                     && (!expected_valid || cand_word == crossing.alternatives[a].words[slot]);
      end
      if (matched == 2'b00) begin
        shown = viable[0] ? 0 : 1;
        mismatch($sformatf("cycle %0d crossing %0d slot %0d: expected %s, got %s", cycle, crossing.start_cycle,
                           slot, describe(slot < crossing.alternatives[shown].count,
                                          crossing.alternatives[shown].words[slot]),
                           describe(cand_valid, cand_word)));
      end else begin
        viable = matched;
        if (cand_valid) begin
          words_checked++;
          if (cycle - crossing.start_cycle > max_latency)
            max_latency = cycle - crossing.start_cycle;
        end
      end
    end else if (cand_valid) begin
      mismatch($sformatf("cycle %0d outside every crossing's slots: expected cand_valid 0, got %s", cycle,
                         describe(cand_valid, cand_word)));
    end

    // Hold the word while cand_valid is low
    if (!cand_valid && word_known && cand_word != last_word) begin
      mismatch($sformatf("cycle %0d: expected cand_word held at %016h with cand_valid 0, got %016h", cycle,
                         last_word, cand_word));
      last_word = cand_word;
    end
    if (cand_valid) begin
      word_known = 1'b1;
      last_word = cand_word;
    end
  endtask

  task automatic apply_stimulus(int line);
    stimulus_t record;
    record = stimulus[line];
    rst_n = record.rst_n;
    trk_start = record.trk_start;
    trk_bx = record.trk_bx;
    trk_valid = record.trk_valid;
    trk_word0 = record.trk_word0;
    trk_word1 = record.trk_word1;
    map_valid = record.map_valid;
    map_bx = record.map_bx;
    map_row = record.map_row;
    map_word = record.map_word;
    if (!record.rst_n) begin
      word_known = 1'b0;
      if (compute_reset_first_line < 0)
        compute_reset_first_line = line;
    end
  endtask

  task automatic run_compute_side();
    for (int k = 0; k < stimulus_count; k++) begin
      wait_until((k + 0.5) * period);
      check_compute(k);
      apply_stimulus(k);
    end
  endtask

  function automatic string access_name(register_op_t op);
    string direction;
    direction = "read";
    if (op.kind == KIND_WRITE)
      direction = "write";
    return $sformatf("%s of address %h", direction, op.address);
  endfunction

  // Check the register outputs of one reg cycle
  task automatic check_register(int cycle);
    // Judge no output until the first reset has reached the logic
    if (register_reset_first_cycle < 0 || cycle < register_reset_first_cycle + 2)
      return;

    if (cycle == ack_cycle) begin
      if (!reg_ack)
        mismatch($sformatf("reg cycle %0d: expected reg_ack 1 for the %s requested in reg cycle %0d, got 0", cycle,
                           access_name(acked_op), acked_op.cycle));
      else if (acked_op.check != 4'd0 && reg_rdata != acked_op.expected)
        mismatch($sformatf("reg cycle %0d: %s expected reg_rdata %04h, got %04h", cycle, access_name(acked_op),
                           acked_op.expected, reg_rdata));
      else
        register_acks_checked++;
      ack_cycle = -1;
    end else if (reg_ack) begin
      mismatch($sformatf("reg cycle %0d: expected reg_ack 0 %s, got 1", cycle,
                         reg_rst_n ? "without an accepted request" : "during the register reset"));
    end

    // Hold the read data while reg_ack is low
    if (!reg_ack && rdata_known && reg_rdata != last_rdata) begin
      mismatch($sformatf("reg cycle %0d: expected reg_rdata held at %04h with reg_ack 0, got %04h", cycle,
                         last_rdata, reg_rdata));
      last_rdata = reg_rdata;
    end
    if (reg_ack) begin
      rdata_known = 1'b1;
      last_rdata = reg_rdata;
    end
  endtask

  // Drive the register operations of one reg cycle
  task automatic drive_register(int cycle);
    register_op_t op;

    if (cycle == request_end_cycle) begin
      reg_req = 1'b0;
      reg_write = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
      request_end_cycle = -1;
    end

    while (register_op_index < register_op_count && register_ops[register_op_index].cycle == cycle) begin
      op = register_ops[register_op_index];
      if ((op.kind == KIND_WRITE || op.kind == KIND_READ || op.kind == KIND_READ_IN_RESET)
          && request_end_cycle >= 0)
        abort($sformatf("register operation %0d in reg cycle %0d starts before the previous access ends",
                        register_op_index, cycle));
      case (op.kind)
        KIND_WRITE, KIND_READ: begin
          reg_req = 1'b1;
          reg_write = op.kind == KIND_WRITE;
          reg_addr = op.address;
          reg_wdata = op.kind == KIND_WRITE ? op.data : 16'h0000;
          request_end_cycle = cycle + 2;
          ack_cycle = cycle + 1;
          acked_op = op;
        end
        KIND_RESET_ASSERT:
          reg_rst_n = 1'b0;
        KIND_RESET_RELEASE:
          reg_rst_n = 1'b1;
        KIND_READ_IN_RESET: begin
          reg_req = 1'b1;
          reg_write = 1'b0;
          reg_addr = op.address;
          reg_wdata = 16'h0000;
          request_end_cycle = cycle + 4;
        end
        default:
          abort($sformatf("register operation %0d has unknown kind %0d", register_op_index, op.kind));
      endcase
      register_op_index++;
    end

    if (!reg_rst_n && register_reset_first_cycle < 0)
      register_reset_first_cycle = cycle;
  endtask

  task automatic run_register_side();
    for (int j = 0; ; j++) begin
      wait_until((j + 0.5) * REGISTER_PERIOD);
      check_register(j);
      drive_register(j);
    end
  endtask

  // Judge the whole run
  task automatic finish_run();
    int spacing;

    if (finished)
      return;

    // Retire crossings whose last slot was the last cycle
    while (crossing_index < crossing_count
           && crossings[crossing_index].start_cycle + LAST_SLOT <= stimulus_count - 1)
      retire_crossing();

    if (compute_reset_first_line < 0)
      mismatch("rst_n was never asserted, so no output could be judged");
    if (register_reset_first_cycle < 0)
      mismatch("reg_rst_n was never asserted, so no register output could be judged");
    if (crossing_index < crossing_count)
      mismatch($sformatf("expected %0d crossings, only %0d ran to their last slot before the end at cycle %0d",
                         crossing_count, crossing_index, stimulus_count));
    if (register_op_index < register_op_count || ack_cycle >= 0)
      mismatch($sformatf("register operation %0d in reg cycle %0d did not complete before the end",
                         ack_cycle >= 0 ? register_op_index - 1 : register_op_index,
                         ack_cycle >= 0 ? acked_op.cycle : register_ops[register_op_index].cycle));

    $display("Checked %0d crossings, %0d candidate words, %0d register accesses", crossings_checked, words_checked,
             register_acks_checked);
    $display("FIGURE latency_cycles %0d", max_latency);

    // Mean crossing spacing of the sustained workload
    if (test_name == "workload" && mismatch_count == 0) begin
      if (crossing_count < 2)
        mismatch("workload has fewer than two crossings, so crossing_cycles cannot be measured");
      else begin
        spacing = (2 * (crossings[crossing_count-1].start_cycle - crossings[0].start_cycle) + crossing_count - 1)
                  / (2 * (crossing_count - 1));
        $display("FIGURE crossing_cycles %0d", spacing);
      end
    end

    if (finished)
      return;
    if (mismatch_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", report_line());
    finished = 1'b1;
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      abort("no +test=NAME given");
    else if ($value$plusargs("period_ns=%f", period) && period <= 0.0)
      abort($sformatf("+period_ns=%f is not a period", period));
    else begin
      $display("Test %s, clk period %0.3f ns, reg_clk period %0.1f ns", test_name, period, REGISTER_PERIOD);
      load_cases();
    end
    if (!finished) begin
      fork
        drive_compute_clock();
        drive_register_clock();
        run_register_side();
        watchdog();
      join_none

      run_compute_side();

      // Let register checks at the same instant finish first
      #0.001;
      finish_run();
    end
  end

endmodule
