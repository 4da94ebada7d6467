// Four-state reset bench: from unknown state, the resets must leave no output of mvp_top unknown.
module mvp_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
  localparam real CORE_PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam real ASSERT_OFFSET_NS = 0.3;    // after a falling edge, so neither reset edge meets a clock edge
  localparam int  START_LINES = 1;           // core edges from unknown state before the reset
  localparam int  RESET_LINES = 32;          // four ring cycles
  localparam int  FIRST_ACCEPTED = 3;        // edge after the release that samples the first accepted line
  localparam int  INIT_LINES = 260;
  localparam int  LATENCY_LINES = 8;
  localparam int  TABLE_RESET_EDGES = 2;     // the top's reset flop, then the partition's pt_hit flop
  localparam int  TRAFFIC_LINES = 900;
  localparam int  DRAIN_LINES = 64;
  localparam int  LOOP_BLOCKS = 4;
  localparam int  RESULT_DELAY = 12;         // lines from a lookup to its results, after the prediction has left
  localparam int  ERROR_LIMIT = 5;
  localparam logic [47:0] LOOP_BASE = 48'h0000_4000_0000;

  // DUT PORTS
  logic         core_clk = 1'b0;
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

  logic [3:0] pt_hit;

  assign pt_hit = {dut.u_table3.pt_hit, dut.u_table2.pt_hit, dut.u_table1.pt_hit, dut.u_table0.pt_hit};

  // CLOCKS
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD_NS / 2);
    end
  end

  // RESULTS
  int  errors = 0;
  int  control_checks = 0;
  int  table_checks = 0;
  int  value_checks = 0;
  int  ring_checks = 0;
  int  valid_lines = 0;
  bit  started_unknown = 1'b0;
  int  core_edges = 0;                       // rising core edges since the core reset fell
  int  ring_edges = 0;                       // rising ring edges since the ring reset fell
  int  release_edges = -1;                   // rising core edges since the core reset rose
  bit  core_reset_seen = 1'b0;
  bit  ring_reset_seen = 1'b0;

  function automatic void unknown_error(string name, string when);
    if (errors < ERROR_LIMIT) begin
      $display("ERROR: %s is unknown %s", name, when);
    end
    errors++;
  endfunction

  // EDGE COUNTS
  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
    core_edges = 0;
  end

  always @(posedge core_rst_n) begin
    release_edges = 0;
  end

  always @(negedge ring_rst_n) begin
    ring_reset_seen = 1'b1;
    ring_edges = 0;
  end

  always @(posedge core_clk) begin
    core_edges++;
    if (release_edges >= 0) begin
      release_edges++;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  // CORE OUTPUT CHECKS
  // The outputs after a rising edge are judged on the falling edge that follows it.
  always @(negedge core_clk) begin
    if (!core_reset_seen) begin
      started_unknown |= $isunknown(pred_valid);
    end
    else begin
      if (core_edges >= 1) begin
        control_checks++;
        if ($isunknown({pred_valid, pred_confident})) begin
          unknown_error("pred_valid or pred_confident", $sformatf("%0d core edges after the core reset fell", core_edges));
        end
      end
      if (core_edges >= TABLE_RESET_EDGES) begin
        table_checks++;
        if ($isunknown(pt_hit)) begin
          unknown_error($sformatf("pt_hit (%b)", pt_hit), $sformatf("%0d core edges after the core reset fell", core_edges));
        end
      end
      if (release_edges >= FIRST_ACCEPTED + INIT_LINES + LATENCY_LINES) begin
        value_checks++;
        if ($isunknown(pred_value)) begin
          unknown_error("pred_value", $sformatf("%0d core edges after the core reset rose", release_edges));
        end
        if ((|pred_valid) === 1'b1) begin
          valid_lines++;
        end
      end
    end
  end

  // RING OUTPUT CHECK
  always @(negedge ring_clk) begin
    if (ring_reset_seen && ring_edges >= 1) begin
      ring_checks++;
      if ($isunknown(ring_so)) begin
        unknown_error("ring_so", $sformatf("%0d ring edges after the ring reset fell", ring_edges));
      end
    end
  end

  // TRAFFIC
  // Four blocks in a loop, one lookup a line, after the first flush that sets the window IDs.
  // Each lookup gets results for positions 0 (a stride of 8) and 1 (a constant) twelve lines later.
  int lookups = 0;
  int result_wid [$];
  int result_line [$];
  int result_block [$];

  task automatic drive_line(int line);
    int block;
    int visit;
    fetch_valid = 1'b0;
    flush_valid = 1'b0;
    exe_valid = '0;

    if (line == FIRST_ACCEPTED) begin
      flush_valid = 1'b1;
      flush_wid = '0;
    end
    else if (line > FIRST_ACCEPTED && line <= TRAFFIC_LINES) begin
      block = lookups % LOOP_BLOCKS;
      fetch_valid = 1'b1;
      fetch_addr = LOOP_BASE + 48'(block * 32);
      fetch_hist = '0;
      result_wid.push_back(lookups % 64);
      result_line.push_back(line + RESULT_DELAY);
      result_block.push_back(lookups);
      lookups++;
    end

    if (result_line.size() > 0 && result_line[0] == line) begin
      block = result_block[0] % LOOP_BLOCKS;
      visit = result_block[0] / LOOP_BLOCKS;
      exe_valid = 8'b0000_0011;
      exe_wid[5:0] = 6'(result_wid[0]);
      exe_wid[11:6] = 6'(result_wid[0]);
      exe_slot[2:0] = 3'd0;
      exe_slot[5:3] = 3'd1;
      exe_result[63:0] = 64'h1000 * 64'(block + 1) + 64'(8 * visit);
      exe_result[127:64] = 64'hABCD_0000 + 64'(block);
      void'(result_wid.pop_front());
      void'(result_line.pop_front());
      void'(result_block.pop_front());
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (START_LINES) begin
      @(negedge core_clk);
    end

    #(ASSERT_OFFSET_NS);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    repeat (RESET_LINES) begin
      @(negedge core_clk);
    end

    #(ASSERT_OFFSET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    for (int line = 1; line <= TRAFFIC_LINES + DRAIN_LINES; line++) begin
      @(negedge core_clk);
      drive_line(line);
    end
    @(negedge core_clk);

    // VERDICT
    $display("%0d control checks, %0d partition checks, %0d value checks, %0d ring checks, %0d lines with a prediction",
             control_checks, table_checks, value_checks, ring_checks, valid_lines);
    if (!started_unknown) begin
      $display("ERROR: pred_valid was known before the reset, so the run did not start from unknown state");
      errors++;
    end
    if (valid_lines == 0) begin
      $display("ERROR: no prediction after the initialization period, so the value check saw only zeros");
      errors++;
    end
    if (control_checks == 0 || table_checks == 0 || value_checks == 0 || ring_checks == 0) begin
      $display("ERROR: a check never ran");
      errors++;
    end
    if (errors != 0) begin
      $display("RESET FAIL");
      $error("%0d errors", errors);
    end
    else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
