// Self-checking testbench that replays one reference-model test through mvp_top.
module mvp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
  localparam int POSITIONS = 8;
  localparam int LATENCY_LINES = 8;          // lookup line to the output line that answers it
  localparam int WARMUP_LINES = 260;         // accepted lines without prediction after a core reset
  localparam int ERROR_LIMIT = 5;
  localparam int WATCHDOG_LINES = 2000;
  localparam int STIMULUS_FIELDS = 13;
  localparam int EXPECTED_FIELDS = 3;
  localparam int RING_BITS = 56;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;

  localparam logic [RING_BITS-1:0] RING_DEFAULT = {
    1'b1,                                    // predict_enable
    4'd4,                                    // accuracy_threshold
    4'd0,                                    // odds3
    4'd2,                                    // odds2
    4'd4,                                    // odds1
    4'd8,                                    // odds0
    3'd4,                                    // conf_threshold
    4'b1111,                                 // table_enable
    7'd64,                                   // hist_length3
    7'd32,                                   // hist_length2
    7'd12,                                   // hist_length1
    7'd4                                     // hist_length0
  };

  // TYPES
  typedef struct packed {
    logic         core_rst_n;
    logic         ring_rst_n;
    logic         fetch_valid;
    logic [47:0]  fetch_addr;
    logic [63:0]  fetch_hist;
    logic         flush_valid;
    logic [5:0]   flush_wid;
    logic         flush_all;
    logic [7:0]   exe_valid;
    logic [47:0]  exe_wid;
    logic [23:0]  exe_slot;
    logic [511:0] exe_result;
    logic [56:0]  ring;
  } stimulus_t;

  typedef struct packed {
    logic [7:0]   valid;
    logic [7:0]   confident;
    logic [511:0] value;
  } expected_t;

  // DUT PORTS
  logic         core_clk = 1'b1;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         fetch_valid = 1'b0;
  logic [47:0]  fetch_addr = '0;
  logic [63:0]  fetch_hist = '0;
  logic [511:0] pred_value;
  logic [7:0]   pred_valid;
  logic [7:0]   pred_confident;
  logic [7:0]   exe_valid = '0;
  logic [511:0] exe_result = '0;
  logic [47:0]  exe_wid = '0;
  logic [23:0]  exe_slot = '0;
  logic         flush_valid = 1'b0;
  logic [5:0]   flush_wid = '0;
  logic         flush_all = 1'b0;
  logic         ring_si = 1'b0;
  logic         ring_se = 1'b0;
  logic         ring_upd = 1'b0;
  logic         ring_so;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // DUT
  mvp_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .fetch_valid    (fetch_valid),
    .fetch_addr     (fetch_addr),
    .fetch_hist     (fetch_hist),
    .pred_value     (pred_value),
    .pred_valid     (pred_valid),
    .pred_confident (pred_confident),
    .exe_valid      (exe_valid),
    .exe_result     (exe_result),
    .exe_wid        (exe_wid),
    .exe_slot       (exe_slot),
    .flush_valid    (flush_valid),
    .flush_wid      (flush_wid),
    .flush_all      (flush_all),
    .ring_si        (ring_si),
    .ring_se        (ring_se),
    .ring_upd       (ring_upd),
    .ring_so        (ring_so),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // TEST DATA
  string       test_name = "";
  string       cases_dir = "tests/cases";
  real         period_ns = 1.25;
  stimulus_t   stimulus [$];
  expected_t   expected [$];
  int          expected_file_line [$];
  bit          accepted [$];                 // sampled at the third core edge after reset release or later
  int          accepted_count [$];           // accepted lines since the last reset line
  int          window_start = 0;
  int          window_end = -1;
  int          model_vbuf_drops = -1;
  int          model_train_drops = -1;
  int          model_train_requests = -1;

  // RESULTS
  int          setup_errors = 0;
  int          mismatch_lines = 0;
  int          rule_errors = 0;
  int          ring_errors = 0;
  int          ring_checks = 0;
  int          compared_lines = 0;
  int          valid_lines = 0;
  int          window_valid_lines = 0;
  int          longest_latency = 0;
  int          current_line = 0;
  int          first_reset_line = 0;

  // RING REQUESTS
  logic [RING_BITS-1:0] ring_values [$];
  int          ring_requested = 0;
  int          ring_started = 0;

  // FILE READING
  function automatic bit is_blank(string text);
    string word;
    return $sscanf(text, "%s", word) <= 0;
  endfunction

  function automatic bit is_comment(string text);
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == "#") begin
        return 1'b1;
      end
      if (text[index] != " " && text[index] != "\t") begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  function automatic void read_comment(string text);
    string name;
    int first;
    int second;
    if ($sscanf(text, " # window %d %d", first, second) == 2) begin
      window_start = first;
      window_end = second;
    end
    else if ($sscanf(text, " # figure %s %d", name, first) == 2) begin
      if (name == "vbuf_drops") begin
        model_vbuf_drops = first;
      end
      else if (name == "train_drops") begin
        model_train_drops = first;
      end
      else if (name == "train_requests") begin
        model_train_requests = first;
      end
    end
  endfunction

  function automatic void setup_error(string message);
    if (setup_errors < ERROR_LIMIT) begin
      $display("ERROR: %s", message);
    end
    setup_errors++;
  endfunction

  task automatic read_stimulus(string path);
    int file;
    int file_line = 0;
    int count;
    string text;
    string extra;
    logic [511:0] field [STIMULUS_FIELDS];
    int widths [STIMULUS_FIELDS] = '{1, 1, 1, 48, 64, 1, 6, 1, 8, 48, 24, 512, 57};
    bit [2:0] reset_history = 3'b000;
    int accepted_lines = 0;
    stimulus_t line;

    file = $fopen(path, "r");
    if (file == 0) begin
      setup_error($sformatf("cannot open %s", path));
      return;
    end

    while ($fgets(text, file) > 0) begin
      file_line++;
      if (is_comment(text)) begin
        read_comment(text);
        continue;
      end
      if (is_blank(text)) begin
        continue;
      end

      // Some simulators return -1 for a scan that reaches the end of the text, so trailing text is looked for apart.
      count = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h",
                      field[0], field[1], field[2], field[3], field[4], field[5],
                      field[6], field[7], field[8], field[9], field[10], field[11], field[12]);
      if ($sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %s",
                  field[0], field[1], field[2], field[3], field[4], field[5],
                  field[6], field[7], field[8], field[9], field[10], field[11], field[12], extra) > STIMULUS_FIELDS) begin
        count = STIMULUS_FIELDS + 1;
      end
      if (count != STIMULUS_FIELDS) begin
        setup_error($sformatf("%s:%0d: expected %0d fields, read %0d", path, file_line, STIMULUS_FIELDS, count));
        continue;
      end
      for (int index = 0; index < STIMULUS_FIELDS; index++) begin
        if ((field[index] >> widths[index]) != 0 || $isunknown(field[index])) begin
          setup_error($sformatf("%s:%0d: field %0d does not fit %0d bits", path, file_line, index + 1, widths[index]));
        end
      end
      if (field[12] != 0 && field[12][56] != 1'b1) begin
        setup_error($sformatf("%s:%0d: ring field without bit 56", path, file_line));
      end

      line.core_rst_n = field[0][0];
      line.ring_rst_n = field[1][0];
      line.fetch_valid = field[2][0];
      line.fetch_addr = field[3][47:0];
      line.fetch_hist = field[4][63:0];
      line.flush_valid = field[5][0];
      line.flush_wid = field[6][5:0];
      line.flush_all = field[7][0];
      line.exe_valid = field[8][7:0];
      line.exe_wid = field[9][47:0];
      line.exe_slot = field[10][23:0];
      line.exe_result = field[11];
      line.ring = field[12][56:0];
      stimulus.push_back(line);

      // A line is accepted from the third core edge after the reset rises.
      reset_history = {reset_history[1:0], line.core_rst_n};
      if (!line.core_rst_n) begin
        accepted_lines = 0;
      end
      else if (reset_history == 3'b111) begin
        accepted_lines++;
      end
      accepted.push_back(reset_history == 3'b111);
      accepted_count.push_back(accepted_lines);
    end
    $fclose(file);
  endtask

  task automatic read_expected(string path);
    int file;
    int file_line = 0;
    int count;
    string text;
    string extra;
    logic [511:0] field [EXPECTED_FIELDS];
    int widths [EXPECTED_FIELDS] = '{8, 8, 512};
    expected_t line;

    file = $fopen(path, "r");
    if (file == 0) begin
      setup_error($sformatf("cannot open %s", path));
      return;
    end

    while ($fgets(text, file) > 0) begin
      file_line++;
      if (is_comment(text)) begin
        read_comment(text);
        continue;
      end
      if (is_blank(text)) begin
        continue;
      end

      count = $sscanf(text, "%h %h %h", field[0], field[1], field[2]);
      if ($sscanf(text, "%h %h %h %s", field[0], field[1], field[2], extra) > EXPECTED_FIELDS) begin
        count = EXPECTED_FIELDS + 1;
      end
      if (count != EXPECTED_FIELDS) begin
        setup_error($sformatf("%s:%0d: expected %0d fields, read %0d", path, file_line, EXPECTED_FIELDS, count));
        continue;
      end
      for (int index = 0; index < EXPECTED_FIELDS; index++) begin
        if ((field[index] >> widths[index]) != 0 || $isunknown(field[index])) begin
          setup_error($sformatf("%s:%0d: field %0d does not fit %0d bits", path, file_line, index + 1, widths[index]));
        end
      end

      line.valid = field[0][7:0];
      line.confident = field[1][7:0];
      line.value = field[2];
      expected.push_back(line);
      expected_file_line.push_back(file_line);
    end
    $fclose(file);
  endtask

  // CORE LINES
  task automatic apply_line(int line);
    stimulus_t inputs;
    inputs = stimulus[line - 1];
    current_line = line;
    core_rst_n = inputs.core_rst_n;
    ring_rst_n = inputs.ring_rst_n;
    fetch_valid = inputs.fetch_valid;
    fetch_addr = inputs.fetch_addr;
    fetch_hist = inputs.fetch_hist;
    flush_valid = inputs.flush_valid;
    flush_wid = inputs.flush_wid;
    flush_all = inputs.flush_all;
    exe_valid = inputs.exe_valid;
    exe_wid = inputs.exe_wid;
    exe_slot = inputs.exe_slot;
    exe_result = inputs.exe_result;

    if (inputs.ring != 0) begin
      if (ring_requested != ring_started) begin
        $display("NOTE: line %0d: ring value queued behind a transaction still running", line);
      end
      ring_values.push_back(inputs.ring[RING_BITS-1:0]);
      ring_requested++;
    end

    if (!inputs.core_rst_n && first_reset_line == 0) begin
      first_reset_line = line;
    end
  endtask

  // A position may only be valid eight lines after an accepted lookup, past the warm-up, with no reset between.
  function automatic bit prediction_allowed(int line);
    int lookup_line;
    stimulus_t lookup;
    lookup_line = line - LATENCY_LINES;
    if (lookup_line < 1) begin
      return 1'b0;
    end
    for (int later = lookup_line + 1; later <= line; later++) begin
      if (!stimulus[later - 1].core_rst_n) begin
        return 1'b0;
      end
    end
    lookup = stimulus[lookup_line - 1];
    return lookup.fetch_valid && !lookup.flush_valid && accepted[lookup_line - 1] && accepted_count[lookup_line - 1] > WARMUP_LINES;
  endfunction

  function automatic void rule_error(int line, string message);
    if (rule_errors < ERROR_LIMIT) begin
      $display("ERROR: line %0d: %s", line, message);
    end
    rule_errors++;
  endfunction

  task automatic check_line(int line);
    expected_t want;
    logic [63:0] got_value;
    logic [63:0] want_value;
    bit any_valid;

    // Outputs are judged only once a core reset has acted.
    if (first_reset_line == 0) begin
      return;
    end
    compared_lines++;
    want = expected[line - 1];

    // INTERFACE RULES
    if ($isunknown({pred_valid, pred_confident, pred_value})) begin
      rule_error(line, "unknown bits on the prediction outputs");
    end
    for (int position = 0; position < POSITIONS; position++) begin
      if (pred_valid[position] === 1'b0 && (pred_confident[position] !== 1'b0 || pred_value[64*position +: 64] !== 64'd0)) begin
        rule_error(line, $sformatf("position %0d is not valid but its outputs are not zero", position));
      end
    end
    any_valid = (|pred_valid) === 1'b1;
    if (any_valid) begin
      valid_lines++;
      if (prediction_allowed(line)) begin
        if (LATENCY_LINES + 1 > longest_latency) begin
          longest_latency = LATENCY_LINES + 1;
        end
      end
      else begin
        rule_error(line, $sformatf("prediction with no accepted lookup at line %0d", line - LATENCY_LINES));
      end
    end
    if (any_valid && line >= window_start && line <= window_end) begin
      window_valid_lines++;
    end

    // MODEL COMPARISON
    if ({pred_valid, pred_confident, pred_value} !== {want.valid, want.confident, want.value}) begin
      if (mismatch_lines < ERROR_LIMIT) begin
        for (int position = 0; position < POSITIONS; position++) begin
          got_value = pred_value[64*position +: 64];
          want_value = want.value[64*position +: 64];
          if (pred_valid[position] !== want.valid[position] || pred_confident[position] !== want.confident[position] || got_value !== want_value) begin
            $display("MISMATCH line %0d (exp line %0d) position %0d: got valid %b confident %b value %h, expected valid %b confident %b value %h",
                     line, expected_file_line[line - 1], position,
                     pred_valid[position], pred_confident[position], got_value,
                     want.valid[position], want.confident[position], want_value);
          end
        end
      end
      mismatch_lines++;
    end
  endtask

  // RING DRIVER
  // Bits go in lowest first on falling ring edges, then one update pulse.
  task automatic drive_ring();
    logic [RING_BITS-1:0] value;
    forever begin
      wait (ring_requested > ring_started);
      value = ring_values.pop_front();
      ring_started++;
      @(negedge ring_clk);
      for (int index = 0; index < RING_BITS; index++) begin
        ring_se = 1'b1;
        ring_si = value[index];
        @(negedge ring_clk);
      end
      ring_se = 1'b0;
      ring_si = 1'b0;
      ring_upd = 1'b1;
      @(negedge ring_clk);
      ring_upd = 1'b0;
    end
  endtask

  // RING CHECK
  // The ring resets on the first ring edge that sees its reset and accepts shifts from the third edge after the release.
  bit                   ring_reset_seen = 1'b0;
  bit                   ring_reset_pending = 1'b0;
  bit [1:0]             ring_release = 2'b00;
  logic [RING_BITS-1:0] ring_expect = RING_DEFAULT;

  always @(negedge ring_rst_n) begin
    ring_reset_seen = 1'b1;
    ring_reset_pending = 1'b1;
  end

  always @(posedge ring_clk) begin
    if (ring_reset_seen) begin
      if (ring_reset_pending) begin
        ring_release = 2'b00;
      end
      if (!ring_release[1]) begin
        ring_expect = RING_DEFAULT;
      end
      else if (ring_se) begin
        ring_expect = {ring_si, ring_expect[RING_BITS-1:1]};
      end
      ring_release = {ring_release[0], ring_rst_n};
      ring_reset_pending = 1'b0;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_seen && !ring_reset_pending) begin
      ring_checks++;
      if (ring_so !== ring_expect[0]) begin
        if (ring_errors < ERROR_LIMIT) begin
          $display("ERROR: ring_so is %b, expected %b, near line %0d", ring_so, ring_expect[0], current_line);
        end
        ring_errors++;
      end
    end
  end

  // VERDICT
  function automatic int error_count();
    return setup_errors + mismatch_lines + rule_errors + ring_errors;
  endfunction

  task automatic finish_run(string reason);
    if (reason != "" || error_count() != 0) begin
      if (reason != "") begin
        $display("ERROR: %s", reason);
      end
      $display("%0d mismatching lines, %0d rule errors, %0d ring errors, %0d setup errors",
               mismatch_lines, rule_errors, ring_errors, setup_errors);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic report_figures();
    int window_lines;
    if (window_end < window_start || window_start < 1 || window_end > stimulus.size()) begin
      setup_error($sformatf("no usable measurement window (%0d to %0d)", window_start, window_end));
      return;
    end
    window_lines = window_end - window_start + 1;
    $display("lookup window: lines %0d to %0d, %0d with a valid position", window_start, window_end, window_valid_lines);
    $display("FIGURE lookup_rate_pct %0d", window_valid_lines * 100 / window_lines);
    if (longest_latency == 0) begin
      setup_error("no prediction seen, so no latency measured");
    end
    else begin
      $display("FIGURE latency_cycles %0d", longest_latency);
    end
    if (model_vbuf_drops < 0) begin
      setup_error("the expected outputs carry no vbuf_drops figure");
    end
    else begin
      $display("validation buffer drops, counted by the reference model: %0d", model_vbuf_drops);
      $display("FIGURE vbuf_drops %0d", model_vbuf_drops);
    end
    if (model_train_drops < 0) begin
      setup_error("the expected outputs carry no train_drops figure");
    end
    else begin
      $display("training requests dropped by the tables, counted by the reference model: %0d", model_train_drops);
      $display("FIGURE train_drops %0d", model_train_drops);
    end
    if (model_train_requests < 0) begin
      setup_error("the expected outputs carry no train_requests figure");
    end
    else begin
      $display("training requests to the tables, counted by the reference model: %0d", model_train_requests);
      $display("FIGURE train_requests %0d", model_train_requests);
    end
  endtask

  // MAIN
  task automatic run_test();
    if (!$value$plusargs("test=%s", test_name)) begin
      finish_run("no +test=NAME given");
      return;
    end
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", period_ns));

    read_stimulus({cases_dir, "/", test_name, ".stim"});
    read_expected({cases_dir, "/", test_name, ".exp"});
    if (stimulus.size() == 0) begin
      setup_error("the stimulus has no lines");
    end
    if (stimulus.size() != expected.size()) begin
      setup_error($sformatf("%0d stimulus lines against %0d expected lines", stimulus.size(), expected.size()));
    end
    if (setup_errors != 0) begin
      finish_run("test files unusable");
      return;
    end
    $display("test %s: %0d lines, core clock %0.3f ns, ring clock %0.1f ns", test_name, stimulus.size(), period_ns, RING_PERIOD_NS);

    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(RING_PHASE_NS);
        forever begin
          ring_clk = ~ring_clk;
          #(RING_PERIOD_NS / 2.0);
        end
      end
      drive_ring();
      begin
        #((stimulus.size() + WATCHDOG_LINES) * period_ns);
        finish_run($sformatf("watchdog: no verdict %0d lines after the last line", WATCHDOG_LINES));
      end
    join_none

    // Line n is applied on the falling edge before E(n) and checked on the falling edge after it.
    @(negedge core_clk);
    for (int line = 1; line <= stimulus.size(); line++) begin
      apply_line(line);
      @(negedge core_clk);
      check_line(line);
      if (error_count() >= ERROR_LIMIT) begin
        finish_run($sformatf("stopped at line %0d after %0d errors", line, error_count()));
        return;
      end
    end

    if (first_reset_line == 0) begin
      setup_error("the stimulus never resets the core, so nothing was compared");
    end
    if (test_name == "workload") begin
      report_figures();
    end
    $display("%0d lines compared from line %0d, %0d with a valid position, %0d ring_so checks, %0d ring transactions",
             compared_lines, first_reset_line, valid_lines, ring_checks, ring_started);
    finish_run("");
  endtask

  initial begin
    run_test();
  end

endmodule
