// Self-checking testbench that drives one mvp_table partition through its sweep, training and resets.
module mvp_table_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS
  localparam int LOOKUP_LATENCY = 3;         // input flops at E2 to output flops at E5
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEPT_LOOKUPS = SWEEP_CYCLES - 2;
  localparam int FIRST_PREDICTED = 261;      // edges from the release to the top's first predicted lookup
  localparam int POWER_UP_RESET_LINES = 4;
  localparam int PULSE_RESET_LINES = 2;      // the shortest reset that the top's synchronizer gives a partition
  localparam int TAGS = 4096;
  localparam int ERROR_LIMIT = 5;
  localparam int WATCHDOG_CYCLES = 12000;

  localparam logic [8:0]   ROW_INDEX = 9'h0a5;
  localparam logic [11:0]  ROW_TAG = 12'h5a3;
  localparam logic [3:0]   ROW_MAP = 4'b0101;
  localparam logic [11:0]  ROW_OFFSET = {3'd0, 3'd6, 3'd0, 3'd3};
  localparam logic [3:0]   ROW_MODE = 4'b0100;
  localparam logic [31:0]  FIRST_VALUE = 32'h1234_5678;
  localparam logic [31:0]  SECOND_VALUE = 32'hffff_ff00;
  localparam logic [31:0]  STRIDE = 32'd5;
  localparam logic [4:0]   ALLOC_POINTER = 5'd5;
  localparam logic [4:0]   UPDATE_POINTER = 5'd7;

  localparam logic [5:0]   STALE_WID = 6'd33;
  localparam logic [8:0]   STALE_INDEX = 9'h13c;
  localparam logic [8:0]   BUSY_INDEX = 9'h03c;      // another row of the same bank
  localparam logic [11:0]  STALE_TAG = 12'h2e7;
  localparam logic [3:0]   STALE_MAP = 4'b0111;
  localparam logic [31:0]  KEPT_VALUE = 32'h0000_7a10;
  localparam logic [31:0]  LOWERED_VALUE = 32'h8000_0040;
  localparam logic [31:0]  LOWERED_STRIDE = 32'd3;
  localparam logic [4:0]   KEPT_POINTER = 5'd11;
  localparam logic [4:0]   LOWERED_POINTER = 5'd19;
  localparam int           RAISES = 5;

  localparam logic [5:0]   MOVED_WID = 6'd45;
  localparam logic [8:0]   MOVED_INDEX = 9'h1d7;
  localparam logic [11:0]  MOVED_TAG = 12'h6c1;
  localparam logic [11:0]  HELD_OFFSET = {3'd6, 3'd4, 3'd2, 3'd0};
  localparam logic [11:0]  MOVED_OFFSET = {3'd7, 3'd5, 3'd3, 3'd1};
  localparam logic [127:0] HELD_VALUE = {32'h4400_0d13, 32'h0300_0c12, 32'h0200_0b11, 32'h0100_0a10};
  localparam logic [19:0]  HELD_POINTER = {5'd29, 5'd23, 5'd17, 5'd13};
  localparam int           MOVED_RAISES = 2;

  localparam logic [5:0]   REPLACED_WID = 6'd46;
  localparam logic [5:0]   REPLACING_WID = 6'd47;
  localparam logic [5:0]   HOLDING_WID = 6'd48;       // lookups that keep the row's bank busy
  localparam logic [8:0]   REPLACED_INDEX = 9'h0e3;
  localparam logic [11:0]  REPLACED_TAG = 12'h1b4;
  localparam logic [11:0]  REPLACING_TAG = 12'h39e;
  localparam int           HOLDING_LINES = 13;

  // TYPES
  typedef struct packed {
    logic         hit;
    logic [3:0]   map;
    logic [11:0]  offset;
    logic [127:0] value;
    logic [3:0]   mode;
    logic [19:0]  pointer;
    logic [11:0]  confidence;
  } prediction_t;

  localparam prediction_t NO_HIT = '0;
  localparam prediction_t EMPTY_HIT = '{hit: 1'b1, default: '0};
  localparam prediction_t ALL_BITS = '1;
  localparam prediction_t HIT_BIT = EMPTY_HIT;
  localparam prediction_t FIELD_BITS = ~HIT_BIT;

  // DUT PORTS
  logic         core_clk = 1'b1;
  logic         core_rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         cfg_enable = 1'b1;
  logic [2:0]   cfg_threshold = 3'd4;
  logic         lk_valid = 1'b0;
  logic [5:0]   lk_wid = '0;
  logic [8:0]   lk_index = '0;
  logic [11:0]  lk_tag = '0;
  logic [6:0]   lk_count = 7'd1;
  logic         tr_valid = 1'b0;
  logic         tr_alloc = 1'b0;
  logic [5:0]   tr_wid = '0;
  logic [3:0]   tr_map = '0;
  logic [11:0]  tr_offset = '0;
  logic [3:0]   tr_update = '0;
  logic [3:0]   tr_stale = '0;
  logic [127:0] tr_value = '0;
  logic [3:0]   tr_mode = '0;
  logic [19:0]  tr_pointer = '0;
  logic [3:0]   tr_correct = '0;
  logic [3:0]   tr_increment = '0;
  logic         pt_hit;
  logic [3:0]   pt_map;
  logic [11:0]  pt_offset;
  logic [127:0] pt_value;
  logic [3:0]   pt_mode;
  logic [19:0]  pt_pointer;
  logic [11:0]  pt_confidence;

  // DUT
  mvp_table dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_enable    (cfg_enable),
    .cfg_threshold (cfg_threshold),
    .lk_valid      (lk_valid),
    .lk_wid        (lk_wid),
    .lk_index      (lk_index),
    .lk_tag        (lk_tag),
    .lk_count      (lk_count),
    .tr_valid      (tr_valid),
    .tr_alloc      (tr_alloc),
    .tr_wid        (tr_wid),
    .tr_map        (tr_map),
    .tr_offset     (tr_offset),
    .tr_update     (tr_update),
    .tr_stale      (tr_stale),
    .tr_value      (tr_value),
    .tr_mode       (tr_mode),
    .tr_pointer    (tr_pointer),
    .tr_correct    (tr_correct),
    .tr_increment  (tr_increment),
    .pt_hit        (pt_hit),
    .pt_map        (pt_map),
    .pt_offset     (pt_offset),
    .pt_value      (pt_value),
    .pt_mode       (pt_mode),
    .pt_pointer    (pt_pointer),
    .pt_confidence (pt_confidence)
  );

  prediction_t observed;
  assign observed = {pt_hit, pt_map, pt_offset, pt_value, pt_mode, pt_pointer, pt_confidence};

  // STATE
  string       test_name = "partition";
  real         period_ns = 1.25;
  int          edge_number = 0;              // rising edges so far, so line n is sampled at edge n
  bit          judging = 1'b0;               // from the first reset line on
  prediction_t expected [int];               // by output line
  prediction_t judged [int];                 // the bits of each expected line that are compared
  int          errors = 0;
  int          setup_errors = 0;
  int          checked_lines = 0;
  int          hit_lines = 0;
  int          sweep_lookups = 0;
  int          scan_tag = 0;                 // next tag of the scan over repeated sweeps

  always @(posedge core_clk) begin
    edge_number++;
  end

  // VERDICT
  task automatic finish_run(string reason);
    if (reason != "") begin
      $display("ERROR: %s", reason);
    end
    $display("%0d output lines checked, %0d with a hit expected, %0d lookups in sweeps, %0d errors, %0d setup errors",
             checked_lines, hit_lines, sweep_lookups, errors, setup_errors);
    if (reason != "" || errors != 0 || setup_errors != 0) begin
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic string describe(prediction_t value);
    return $sformatf("hit %b map %b offset %h value %h mode %b pointer %h confidence %h",
                     value.hit, value.map, value.offset, value.value, value.mode, value.pointer, value.confidence);
  endfunction

  // OUTPUT CHECKS
  task automatic report(string what, string more = "");
    if (errors < ERROR_LIMIT) begin
      $display("ERROR: line %0d: %s", edge_number, what);
      if (more != "") begin
        $display("       line %0d: %s", edge_number, more);
      end
    end
    errors++;
  endtask

  task automatic check_outputs();
    prediction_t mask;
    if (!judging) begin
      return;
    end
    checked_lines++;
    mask = judged.exists(edge_number) ? judged[edge_number] : ALL_BITS;
    if ($isunknown(observed & mask)) begin
      report($sformatf("unknown output: %s", describe(observed)));
    end
    else if ((mask & FIELD_BITS) == FIELD_BITS && !observed.hit && observed != NO_HIT) begin
      report($sformatf("fields without a hit: %s", describe(observed)));
    end
    if (expected.exists(edge_number)) begin
      if (mask.hit && expected[edge_number].hit) begin
        hit_lines++;
      end
      if ((observed & mask) !== (expected[edge_number] & mask)) begin
        report($sformatf("got      %s", describe(observed)), $sformatf("expected %s", describe(expected[edge_number])));
      end
      expected.delete(edge_number);
      judged.delete(edge_number);
    end
    if (errors >= ERROR_LIMIT) begin
      finish_run($sformatf("stopped after %0d errors", errors));
    end
  endtask

  // LINE DRIVING
  // Inputs change on the falling edge, and the outputs of edge n are checked on the falling edge after it.
  task automatic next_line();
    @(negedge core_clk);
    check_outputs();
    lk_valid = 1'b0;
    tr_valid = 1'b0;
  endtask

  function automatic void expect_line(int line, prediction_t value, prediction_t mask = ALL_BITS);
    expected[line] = value;
    judged[line] = mask;
  endfunction

  task automatic drive_lookup(logic [5:0] wid, logic [8:0] index, logic [11:0] tag, logic [6:0] count,
                              prediction_t result, prediction_t mask = ALL_BITS);
    lk_valid = 1'b1;
    lk_wid = wid;
    lk_index = index;
    lk_tag = tag;
    lk_count = count;
    expect_line(edge_number + 1 + LOOKUP_LATENCY, result, mask);
  endtask

  task automatic drive_idle_lookup(logic [8:0] index, logic [11:0] tag);
    lk_valid = 1'b0;
    lk_index = index;
    lk_tag = tag;
    expect_line(edge_number + 1 + LOOKUP_LATENCY, NO_HIT);
  endtask

  task automatic drive_request(logic alloc, logic [5:0] wid, logic [3:0] update, logic [31:0] slot0_value,
                               logic [31:0] slot2_value, logic [4:0] slot0_pointer, logic [3:0] correct,
                               logic [3:0] increment);
    tr_valid = 1'b1;
    tr_alloc = alloc;
    tr_wid = wid;
    tr_map = ROW_MAP;
    tr_offset = ROW_OFFSET;
    tr_update = update;
    tr_stale = '0;
    tr_value = {32'hdead_beef, slot2_value, 32'h0bad_f00d, slot0_value};
    tr_mode = ROW_MODE;
    tr_pointer = {15'd0, slot0_pointer};
    tr_correct = correct;
    tr_increment = increment;
  endtask

  // Slot 0 of the stale row trains on a constant, slot 1 on a stride, and slot 2 never has a result.
  task automatic drive_stale_request(logic alloc, logic [3:0] update, logic [3:0] stale, logic [31:0] lowered_value,
                                     logic [3:0] increment);
    tr_valid = 1'b1;
    tr_alloc = alloc;
    tr_wid = STALE_WID;
    tr_map = STALE_MAP;
    tr_offset = ROW_OFFSET;
    tr_update = update;
    tr_stale = stale;
    tr_value = {64'd0, lowered_value, KEPT_VALUE};
    tr_mode = 4'b0000;
    tr_pointer = {10'd0, LOWERED_POINTER, KEPT_POINTER};
    tr_correct = alloc ? 4'b0000 : update;
    tr_increment = increment;
  endtask

  // All four slots are mapped, and each has mode 0 and a constant value.
  task automatic drive_four_slot_request(logic [5:0] wid, logic alloc, logic [11:0] offset, logic [3:0] update,
                                         logic [3:0] stale, logic [3:0] increment);
    tr_valid = 1'b1;
    tr_alloc = alloc;
    tr_wid = wid;
    tr_map = 4'b1111;
    tr_offset = offset;
    tr_update = update;
    tr_stale = stale;
    tr_value = HELD_VALUE;
    tr_mode = 4'b0000;
    tr_pointer = HELD_POINTER;
    tr_correct = alloc ? 4'b0000 : update;
    tr_increment = increment;
  endtask

  // EXPECTED ROWS
  // Slot 2 is in mode 1 with stride 0 and is never updated, so it always predicts its allocated value.
  function automatic prediction_t trained_row(bit updated, logic [6:0] count);
    prediction_t row;
    row = '0;
    row.hit = 1'b1;
    row.map = ROW_MAP;
    row.offset = ROW_OFFSET;
    row.mode = ROW_MODE;
    row.value[95:64] = SECOND_VALUE;
    if (updated) begin
      row.value[31:0] = FIRST_VALUE + STRIDE + 32'(count) * STRIDE;
      row.pointer[4:0] = UPDATE_POINTER;
      row.confidence[2:0] = 3'd1;
    end
    else begin
      row.value[31:0] = FIRST_VALUE;
      row.pointer[4:0] = ALLOC_POINTER;
    end
    return row;
  endfunction

  function automatic prediction_t stale_row(int raises, logic [2:0] lowered_confidence, bit lowered_valid,
                                            logic [6:0] count);
    prediction_t row;
    logic [31:0] last;
    logic [31:0] stride;
    row = '0;
    row.hit = 1'b1;
    row.map[0] = 1'b1;
    row.offset[2:0] = ROW_OFFSET[2:0];
    row.value[31:0] = KEPT_VALUE;
    row.pointer[4:0] = KEPT_POINTER;
    row.confidence[2:0] = 3'(raises);
    if (lowered_valid) begin
      last = LOWERED_VALUE + 32'(raises) * LOWERED_STRIDE;
      stride = (raises > 0) ? LOWERED_STRIDE : 32'd0;
      row.map[1] = 1'b1;
      row.offset[5:3] = ROW_OFFSET[5:3];
      row.value[63:32] = last + 32'(count) * stride;
      row.pointer[9:5] = LOWERED_POINTER;
      row.confidence[5:3] = lowered_confidence;
    end
    return row;
  endfunction

  function automatic prediction_t four_slot_row(logic [3:0] valid, logic [11:0] confidence);
    prediction_t row;
    row = '0;
    row.hit = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      if (valid[slot]) begin
        row.map[slot] = 1'b1;
        row.offset[3 * slot +: 3] = HELD_OFFSET[3 * slot +: 3];
        row.value[32 * slot +: 32] = HELD_VALUE[32 * slot +: 32];
        row.pointer[5 * slot +: 5] = HELD_POINTER[5 * slot +: 5];
        row.confidence[3 * slot +: 3] = confidence[3 * slot +: 3];
      end
    end
    return row;
  endfunction

  // RESET AND SWEEP
  // Every output from the second reset line to the end of the sweep is zero. The first reset line
  // must clear pt_hit. Its other fields are not judged, because both releases load those output
  // flops from S5 on that edge.
  //
  // The sweep may start in the last reset cycle or the first one after it, so the lookups sampled
  // up to 254 edges after the release are certainly in it. The hit is left unjudged from there to
  // the top's first predicted line.
  //
  // While the sweep writes a bank, the macro models read X, which two-state simulation turns into
  // an arbitrary constant. With scan_tags set, the lookups run through the tags on bank 0, so that
  // across repeated sweeps one of them matches whatever such a read returns.
  task automatic reset_and_sweep(int low_lines, bit scan_tags = 1'b0);
    int reset_line;
    int release_line;
    int next_index;
    logic [8:0] index;
    logic [11:0] tag;
    reset_line = edge_number + 1;
    release_line = reset_line + low_lines;
    next_index = 0;
    for (int line = 0; line < low_lines; line++) begin
      core_rst_n = 1'b0;
      drive_lookup(6'(line), 9'(next_index), 12'h000, 7'd1, NO_HIT);
      next_index += 37;
      if (line == 0) begin
        expect_line(reset_line, NO_HIT, HIT_BIT);
        for (int output_line = reset_line + 1; output_line < release_line + LOOKUP_LATENCY; output_line++) begin
          expect_line(output_line, NO_HIT);
        end
      end
      judging = 1'b1;
      next_line();
    end
    core_rst_n = 1'b1;

    for (int lookup = 0; lookup < FIRST_PREDICTED + 8; lookup++) begin
      index = 9'(next_index);
      tag = 12'h000;
      if (lookup <= SWEPT_LOOKUPS) begin
        if (scan_tags) begin
          index[0] = 1'b0;
          tag = 12'(scan_tag);
          scan_tag++;
        end
        drive_lookup(6'(lookup), index, tag, 7'd1, NO_HIT);
        sweep_lookups++;
      end
      else if (lookup < FIRST_PREDICTED) begin
        drive_lookup(6'(lookup), index, tag, 7'd1, NO_HIT, FIELD_BITS);
      end
      else begin
        drive_lookup(6'(lookup), index, tag, 7'd1, EMPTY_HIT);
      end
      next_index += 37;
      next_line();
    end
  endtask

  // EVERY ROW SWEPT
  // Each row of both banks reads as zero with tag 0 after the sweep, whatever it held before.
  task automatic check_every_row();
    for (int index = 0; index < 512; index++) begin
      drive_lookup(6'(index), 9'(index), 12'h000, 7'd1, EMPTY_HIT);
      next_line();
    end
  endtask

  // TRAINING
  // The allocation is captured at edge c and is in the write buffer from cycle c + 2, which the S4
  // search of a lookup sampled at c + 1 sees.
  task automatic allocate_row();
    drive_lookup(6'd10, ROW_INDEX, ROW_TAG, 7'd1, NO_HIT);
    next_line();
    drive_lookup(6'd9, ROW_INDEX, 12'h000, 7'd1, EMPTY_HIT);
    next_line();
    drive_idle_lookup(ROW_INDEX, ROW_TAG);
    next_line();
    drive_lookup(6'd11, ROW_INDEX, ROW_TAG, 7'd1, NO_HIT);
    next_line();

    drive_request(1'b1, 6'd10, ROW_MAP, FIRST_VALUE, SECOND_VALUE, ALLOC_POINTER, 4'b0000, 4'b0000);
    drive_lookup(6'd12, ROW_INDEX, ROW_TAG, 7'd1, NO_HIT);
    next_line();
    for (int line = 0; line < 4; line++) begin
      drive_lookup(6'(13 + line), ROW_INDEX, ROW_TAG, 7'd2, trained_row(1'b0, 7'd2));
      next_line();
    end
  endtask

  // Slot 0 is correct and may increment, so it takes stride 5 and confidence 1. Slot 2 has no
  // update bit and keeps its fields.
  task automatic update_row();
    drive_lookup(6'd17, ROW_INDEX, ROW_TAG, 7'd1, trained_row(1'b0, 7'd1));
    next_line();
    drive_request(1'b0, 6'd16, 4'b0001, FIRST_VALUE + STRIDE, SECOND_VALUE + 32'd64, UPDATE_POINTER, 4'b0001,
                  4'b0001);
    drive_lookup(6'd18, ROW_INDEX, ROW_TAG, 7'd3, trained_row(1'b0, 7'd3));
    next_line();
    drive_lookup(6'd19, ROW_INDEX, ROW_TAG, 7'd3, trained_row(1'b1, 7'd3));
    next_line();
    drive_lookup(6'd20, ROW_INDEX, ROW_TAG, 7'd1, trained_row(1'b1, 7'd1));
    next_line();
    drive_lookup(6'd21, ROW_INDEX, ROW_TAG, 7'd65, trained_row(1'b1, 7'd65));
    next_line();
  endtask

  // LOOKUPS THAT MISS
  task automatic check_misses();
    drive_lookup(6'd22, ROW_INDEX, ROW_TAG ^ 12'h800, 7'd1, NO_HIT);
    next_line();
    drive_lookup(6'd23, ROW_INDEX ^ 9'd1, ROW_TAG, 7'd1, NO_HIT);
    next_line();
    drive_lookup(6'd24, ROW_INDEX ^ 9'd1, 12'h000, 7'd1, EMPTY_HIT);
    next_line();
    drive_idle_lookup(ROW_INDEX, ROW_TAG);
    next_line();
    drive_lookup(6'd25, ROW_INDEX, ROW_TAG, 7'd2, trained_row(1'b1, 7'd2));
    next_line();
    next_line();
    next_line();

    // table disabled around the S4 cycles of three lookups
    for (int line = 0; line < 7; line++) begin
      cfg_enable = 1'b0;
      if (line >= 2 && line <= 4) begin
        drive_lookup(6'(26 + line), ROW_INDEX, ROW_TAG, 7'd1, NO_HIT);
      end
      next_line();
    end
    cfg_enable = 1'b1;
    for (int line = 0; line < LOOKUP_LATENCY; line++) begin
      next_line();
    end
  endtask

  // RESET PULSE AFTER A HIT
  // Hits are still in S3 to S5 when the pulse comes, and none of them may reach the outputs.
  task automatic pulse_after_hit();
    for (int line = 0; line < LOOKUP_LATENCY + 1; line++) begin
      drive_lookup(6'(40 + line), ROW_INDEX, ROW_TAG, 7'd1, trained_row(1'b1, 7'd1));
      next_line();
    end
    if (observed.hit !== 1'b1) begin
      $display("ERROR: no hit on the outputs before the reset pulse");
      setup_errors++;
    end
    for (int line = 1; line <= LOOKUP_LATENCY; line++) begin
      expect_line(edge_number + line, NO_HIT);
    end
    reset_and_sweep(PULSE_RESET_LINES);
  endtask

  // The sweep has cleared the trained row and the write buffer was emptied.
  task automatic check_cleared();
    drive_lookup(6'd50, ROW_INDEX, ROW_TAG, 7'd1, NO_HIT);
    next_line();
    drive_lookup(6'd51, ROW_INDEX, 12'h000, 7'd1, EMPTY_HIT);
    next_line();
    for (int line = 0; line < LOOKUP_LATENCY + 1; line++) begin
      next_line();
    end
  endtask

  // STALE SLOTS
  // The allocation leaves stale slot 2 invalid. Five updates raise slots 0 and 1 to confidence 5, and
  // then slot 1 is stale in every update: threshold 4 takes it to 3, then 2, 1 and 0, and the next
  // update frees it. Slot 2 stays invalid, because an update starts no stale slot. The second stale
  // update waits in the request queue while lookups of another row hold the bank.
  task automatic check_stale_slots();
    logic [2:0] lowered [5];
    lowered = '{3'd3, 3'd2, 3'd1, 3'd0, 3'd0};

    drive_lookup(STALE_WID, STALE_INDEX, STALE_TAG, 7'd1, NO_HIT);
    next_line();
    drive_stale_request(1'b1, 4'b0011, 4'b0100, LOWERED_VALUE, 4'b0000);
    next_line();
    next_line();
    next_line();
    drive_lookup(STALE_WID, STALE_INDEX, STALE_TAG, 7'd1, stale_row(0, 3'd0, 1'b1, 7'd1));
    next_line();

    for (int raise = 1; raise <= RAISES; raise++) begin
      drive_stale_request(1'b0, 4'b0011, 4'b0100, LOWERED_VALUE + 32'(raise) * LOWERED_STRIDE, 4'b0011);
      next_line();
    end
    next_line();
    next_line();
    drive_lookup(STALE_WID, STALE_INDEX, STALE_TAG, 7'd2, stale_row(RAISES, 3'd5, 1'b1, 7'd2));
    next_line();

    for (int step = 0; step < 5; step++) begin
      for (int line = 0; line < 4; line++) begin
        next_line();
      end
      if (step == 1) begin
        for (int line = 0; line < 6; line++) begin
          drive_lookup(6'(34 + line), BUSY_INDEX, STALE_TAG, 7'd1, NO_HIT);
          if (line == 1) begin
            drive_stale_request(1'b0, 4'b0001, 4'b0110, 32'd0, 4'b0000);
          end
          next_line();
        end
      end
      else begin
        drive_stale_request(1'b0, 4'b0001, 4'b0110, 32'd0, 4'b0000);
        next_line();
      end
      next_line();
      next_line();
      drive_lookup(STALE_WID, STALE_INDEX, STALE_TAG, 7'd1, stale_row(RAISES, lowered[step], step < 4, 7'd1));
      next_line();
    end
    for (int line = 0; line < LOOKUP_LATENCY + 1; line++) begin
      next_line();
    end
  endtask

  // STALE SLOTS AT ANOTHER OFFSET
  // A stale slot that the row holds at another offset is freed, whatever its confidence, and is not
  // lowered as one held at the request's offset would be. Two updates raise all four slots to
  // confidence 2. The next one moves slots 1 and 3 and keeps slots 0 and 2 at their offsets, all
  // stale: slots 0 and 2 fall to 1 and slots 1 and 3 become invalid. The last one moves slots 0 and 2
  // as well, which frees them, and leaves slots 1 and 3 invalid because a stale slot is never started.
  task automatic check_moved_slots();
    logic [11:0] partly_moved;
    partly_moved = {MOVED_OFFSET[11:9], HELD_OFFSET[8:6], MOVED_OFFSET[5:3], HELD_OFFSET[2:0]};

    drive_lookup(MOVED_WID, MOVED_INDEX, MOVED_TAG, 7'd1, NO_HIT);
    next_line();
    drive_four_slot_request(MOVED_WID, 1'b1, HELD_OFFSET, 4'b1111, 4'b0000, 4'b0000);
    next_line();
    next_line();
    next_line();
    drive_lookup(MOVED_WID, MOVED_INDEX, MOVED_TAG, 7'd1, four_slot_row(4'b1111, {4{3'd0}}));
    next_line();

    for (int raise = 0; raise < MOVED_RAISES; raise++) begin
      drive_four_slot_request(MOVED_WID, 1'b0, HELD_OFFSET, 4'b1111, 4'b0000, 4'b1111);
      next_line();
    end
    next_line();
    next_line();
    drive_lookup(MOVED_WID, MOVED_INDEX, MOVED_TAG, 7'd1, four_slot_row(4'b1111, {4{3'(MOVED_RAISES)}}));
    next_line();

    drive_four_slot_request(MOVED_WID, 1'b0, partly_moved, 4'b0000, 4'b1111, 4'b0000);
    next_line();
    next_line();
    next_line();
    drive_lookup(MOVED_WID, MOVED_INDEX, MOVED_TAG, 7'd1, four_slot_row(4'b0101, {4{3'(MOVED_RAISES - 1)}}));
    next_line();

    drive_four_slot_request(MOVED_WID, 1'b0, MOVED_OFFSET, 4'b0000, 4'b1111, 4'b0000);
    next_line();
    next_line();
    next_line();
    drive_lookup(MOVED_WID, MOVED_INDEX, MOVED_TAG, 7'd1, EMPTY_HIT);
    next_line();
    for (int line = 0; line < LOOKUP_LATENCY + 1; line++) begin
      next_line();
    end
  endtask

  // ALLOCATION OVER A BUFFERED ROW
  // An allocation merges into the buffered row when the write buffer still holds it, and must leave
  // its stale slots invalid even where that row holds them at the same offset with confidence 2.
  // Lookups of the row on every line keep its bank busy, so the last raise stays in the buffer until
  // the allocation of another tag, whose slots 1 and 3 are stale, has merged into it.
  task automatic check_buffered_allocation();
    drive_lookup(REPLACED_WID, REPLACED_INDEX, REPLACED_TAG, 7'd1, NO_HIT);
    next_line();
    drive_four_slot_request(REPLACED_WID, 1'b1, HELD_OFFSET, 4'b1111, 4'b0000, 4'b0000);
    next_line();
    drive_four_slot_request(REPLACED_WID, 1'b0, HELD_OFFSET, 4'b1111, 4'b0000, 4'b1111);
    next_line();
    next_line();
    next_line();
    drive_lookup(REPLACED_WID, REPLACED_INDEX, REPLACED_TAG, 7'd1, four_slot_row(4'b1111, {4{3'd1}}));
    next_line();
    next_line();

    for (int line = 0; line < HOLDING_LINES; line++) begin
      case (line)
        4: drive_lookup(HOLDING_WID, REPLACED_INDEX, REPLACED_TAG, 7'd1, four_slot_row(4'b1111, {4{3'd2}}));
        5: drive_lookup(REPLACING_WID, REPLACED_INDEX, REPLACING_TAG, 7'd1, NO_HIT);
        10: drive_lookup(HOLDING_WID, REPLACED_INDEX, REPLACING_TAG, 7'd1, four_slot_row(4'b0101, {4{3'd0}}));
        default: drive_lookup(HOLDING_WID, REPLACED_INDEX, REPLACED_TAG, 7'd1, NO_HIT, '0);
      endcase
      if (line == 1) begin
        drive_four_slot_request(REPLACED_WID, 1'b0, HELD_OFFSET, 4'b1111, 4'b0000, 4'b1111);
      end
      if (line == 6) begin
        drive_four_slot_request(REPLACING_WID, 1'b1, HELD_OFFSET, 4'b0101, 4'b1010, 4'b0000);
      end
      next_line();
    end

    for (int line = 0; line < 4; line++) begin
      next_line();
    end
    drive_lookup(HOLDING_WID, REPLACED_INDEX, REPLACING_TAG, 7'd1, four_slot_row(4'b0101, {4{3'd0}}));
    next_line();
    drive_lookup(HOLDING_WID, REPLACED_INDEX, REPLACED_TAG, 7'd1, NO_HIT);
    next_line();
    for (int line = 0; line < LOOKUP_LATENCY + 1; line++) begin
      next_line();
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("test %s: core clock %0.3f ns", test_name, period_ns);
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(WATCHDOG_CYCLES * period_ns);
        finish_run($sformatf("watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES));
      end
    join_none

    @(negedge core_clk);
    reset_and_sweep(POWER_UP_RESET_LINES);
    check_every_row();
    allocate_row();
    update_row();
    check_misses();
    pulse_after_hit();
    check_cleared();
    check_stale_slots();
    check_moved_slots();
    check_buffered_allocation();
    while (scan_tag < TAGS) begin
      reset_and_sweep(PULSE_RESET_LINES, 1'b1);
    end
    for (int line = 0; line < LOOKUP_LATENCY + 1; line++) begin
      next_line();
    end

    if (expected.size() != 0) begin
      $display("ERROR: %0d expected lines were never checked", expected.size());
      setup_errors++;
    end
    if (hit_lines == 0 || sweep_lookups == 0) begin
      $display("ERROR: no hit or no sweep line was checked");
      setup_errors++;
    end
    finish_run("");
  end

endmodule
