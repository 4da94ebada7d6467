// Speculative window of the 64 blocks in flight, with its flush, in-flight count, rollback list and training selection.
module mvp_window #(
  parameter int FAILURE_ENTRIES = 32
) (
  input  logic          core_clk,
  input  logic          rst,                  // synchronous, active high
  input  logic          scan_en,

  // CONFIGURATION
  input  logic [3:0]    cfg_table_enable,
  input  logic [2:0]    cfg_threshold,
  input  logic [15:0]   cfg_odds,             // odds of class c at 4c+3:4c
  input  logic [3:0]    cfg_accuracy_threshold,

  // S1 LOOKUP
  input  logic          s1_valid,
  input  logic [15:0]   s1_signature,
  input  logic [9:0]    s1_base_index,
  output logic          s1_accept,
  output logic [5:0]    s1_wid,
  output logic [6:0]    s1_count,             // 1 to 65
  output logic          s1_blocked,           // failure-list match or rollback

  // FLUSH
  input  logic          flush_valid,
  input  logic [5:0]    flush_wid,
  input  logic          flush_all,            // W is the oldest of 64 held blocks
  output logic [63:0]   discard,              // IDs killed by this cycle's flush

  // S8 WINDOW UPDATE
  input  logic          s8_valid,
  input  logic [5:0]    s8_wid,
  input  logic [2:0]    s8_provider,          // 0 to 3 table, 4 base, 7 none
  input  logic [3:0]    s8_map,
  input  logic [11:0]   s8_offset,
  input  logic [3:0]    s8_delivered,
  input  logic [255:0]  s8_value,             // delivered value of slot s, or zero
  input  logic [11:0]   s8_confidence,
  input  logic [3:0]    s8_confident,

  // VALIDATION LANES
  input  logic [7:0]    exe_valid,
  input  logic [47:0]   exe_wid,
  input  logic [23:0]   exe_slot,
  input  logic [511:0]  exe_result,

  // S7 HIGH-HALF READS
  input  logic [19:0]   hh_pointer,
  output logic [127:0]  hh_value,

  // TRAINING REQUESTS (T2 FLOPS)
  output logic [3:0]    tr_valid,
  output logic [3:0]    tr_alloc,
  output logic [5:0]    tr_wid,
  output logic [3:0]    tr_map,
  output logic [11:0]   tr_offset,
  output logic [3:0]    tr_update,
  output logic [3:0]    tr_stale,
  output logic [127:0]  tr_value,
  output logic [3:0]    tr_mode,
  output logic [19:0]   tr_pointer,
  output logic [3:0]    tr_correct,
  output logic [3:0]    tr_increment,

  // BASE WRITE (T1)
  output logic          bw_load,
  output logic [9:0]    bw_index,
  output logic [127:0]  bw_data
);

  // ENTRY STATE
  logic [63:0]        waiting;
  logic [63:0]        training;
  logic [63:0]        predicted;
  logic [63:0][15:0]  entry_signature;
  logic [63:0][5:0]   entry_stamp;
  logic [63:0][9:0]   entry_base_index;
  logic [63:0][2:0]   entry_provider;
  logic [63:0][3:0]   entry_map;
  logic [63:0][11:0]  entry_offset;
  logic [63:0][3:0]   entry_delivered;
  logic [63:0][11:0]  entry_confidence;
  logic [63:0][3:0]   entry_confident;
  logic [63:0][3:0]   entry_validated;
  logic [63:0][3:0]   entry_untrained;
  logic [63:0][7:0]   entry_class;

  // POINTERS
  logic [5:0]         train_pointer;          // oldest waiting entry
  logic [5:0]         allocate_pointer;
  logic [6:0]         occupancy;              // waiting entries, 0 to 64
  logic               synchronized;
  logic [5:0]         cycle_count;

  // FLUSH
  logic [5:0]         flush_distance;
  logic               flush_nothing;
  logic               flush_inside;
  logic               flush_everything;
  logic [63:0]        from_flush;
  logic [63:0]        below_train;
  logic [63:0]        flush_range;

  // A flush to the allocation pointer with flush_all clear discards nothing, even with 64 entries waiting.
  assign flush_distance = flush_wid - train_pointer;
  assign flush_nothing = flush_valid & synchronized & ~flush_all & (flush_wid == allocate_pointer);
  assign flush_inside = flush_valid & synchronized & ~flush_all & (flush_wid != allocate_pointer)
                      & ({1'b0, flush_distance} <= occupancy);
  assign flush_everything = flush_valid & ~flush_nothing & ~flush_inside;

  assign from_flush = ~((64'd1 << flush_wid) - 64'd1);
  assign below_train = (64'd1 << train_pointer) - 64'd1;

  // The discarded IDs run from W up to the entry before P, wrapping, and cover every entry when W is P.
  always_comb begin
    if (flush_wid == train_pointer) begin
      flush_range = '1;
    end else if (flush_wid < train_pointer) begin
      flush_range = from_flush & below_train;
    end else begin
      flush_range = from_flush | below_train;
    end
  end

  always_comb begin
    if (flush_everything) begin
      discard = '1;
    end else if (flush_inside) begin
      discard = waiting & flush_range;
    end else begin
      discard = '0;
    end
  end

  // AGE AND READINESS
  logic [63:0]        ready;
  logic [63:0][1:0]   latency_class;

  for (genvar entry = 0; entry < 64; entry++) begin : gen_age
    logic [5:0] age;

    assign age = cycle_count - entry_stamp[entry];
    assign ready[entry] = (&entry_map[entry] & &(entry_validated[entry] | entry_untrained[entry])) | (age >= 6'd48);

    always_comb begin
      if (age <= 6'd12) begin
        latency_class[entry] = 2'd0;
      end else if (age <= 6'd20) begin
        latency_class[entry] = 2'd1;
      end else if (age <= 6'd32) begin
        latency_class[entry] = 2'd2;
      end else begin
        latency_class[entry] = 2'd3;
      end
    end
  end

  // TRAINING SELECTION
  logic               oldest_ready;
  logic               select_kill;
  logic               select;
  logic [63:0]        selected;
  logic               train_busy;
  logic [5:0]         train_wid;

  assign oldest_ready = ready[train_pointer];
  assign select_kill = flush_everything | (flush_inside & (flush_distance == 6'd0));
  assign select = (occupancy != 7'd0) & oldest_ready & ~select_kill;
  assign selected = select ? 64'd1 << train_pointer : 64'd0;
  assign training = train_busy ? 64'd1 << train_wid : 64'd0;

  // ALLOCATION
  logic [63:0]        allocate;
  logic               overwrite;
  logic               retire;

  assign s1_accept = s1_valid & ~flush_valid;
  assign s1_wid = allocate_pointer;
  assign allocate = s1_accept ? 64'd1 << allocate_pointer : 64'd0;

  // A lookup beyond 64 blocks in flight reuses the oldest entry, so P moves past it.
  assign overwrite = s1_accept & occupancy[6];
  assign retire = select | overwrite;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      train_pointer <= '0;
      allocate_pointer <= '0;
      occupancy <= '0;
      synchronized <= 1'b0;
    end else if (flush_inside | flush_everything) begin
      allocate_pointer <= flush_wid;
      synchronized <= 1'b1;
      if (flush_everything) begin
        train_pointer <= flush_wid;
        occupancy <= '0;
      end else begin
        train_pointer <= train_pointer + 6'(select);
        occupancy <= {1'b0, flush_distance} - 7'(select);
      end
    end else begin
      allocate_pointer <= allocate_pointer + 6'(s1_accept);
      train_pointer <= train_pointer + 6'(retire);
      occupancy <= occupancy + 7'(s1_accept) - 7'(retire);
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      waiting <= allocate | (waiting & ~discard & ~selected);
    end
  end

  // IN-FLIGHT COUNT
  logic [63:0]        same_block;
  logic [6:0]         matches_total;

  for (genvar entry = 0; entry < 64; entry++) begin : gen_match
    assign same_block[entry] = (waiting[entry] | training[entry]) & (entry_signature[entry] == s1_signature);
  end

  always_comb begin
    matches_total = 7'd1;
    for (int entry = 0; entry < 64; entry++) begin
      matches_total = matches_total + 7'(same_block[entry]);
    end
  end

  assign s1_count = matches_total;

  // ROLLBACK LIST
  // A synchronized flush that discards every block writes the IDs of the discarded blocks that had
  // been selected for training: W to P - 1, or with flush_all the 64 - n IDs from W on.
  logic [5:0]         rollback_end;
  logic [63:0]        below_end;
  logic [63:0]        rollback_range;
  logic [63:0]        rollback_write;
  logic               rollback_clear;
  logic [15:0]        rollback_signature;
  logic               s1_rolled_back;
  logic               failure_blocked;

  assign rollback_end = flush_all ? flush_wid - occupancy[5:0] : train_pointer;
  assign below_end = (64'd1 << rollback_end) - 64'd1;

  always_comb begin
    if (rollback_end == flush_wid) begin
      rollback_range = (flush_all && occupancy == 7'd0) ? '1 : '0;
    end else if (flush_wid < rollback_end) begin
      rollback_range = from_flush & below_end;
    end else begin
      rollback_range = from_flush | below_end;
    end
  end

  assign rollback_write = (flush_everything & synchronized) ? rollback_range : 64'd0;

  mvp_rollback_list u_rollback_list (
    .core_clk           (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .lookup_signature   (s1_signature),
    .lookup_rolled_back (s1_rolled_back),
    .write              (rollback_write),
    .entry_signature    (entry_signature),
    .clear              (rollback_clear),
    .clear_signature    (rollback_signature)
  );

  // A rolled-back lookup is blocked like a failure-list match, on the outputs only.
  assign s1_blocked = failure_blocked | s1_rolled_back;

  // ENTRY UPDATES
  logic [63:0]        predict_write;
  logic [63:0][3:0]   claim;
  logic [63:0][11:0]  claim_offset;
  logic [63:0][3:0]   untrain;
  logic [63:0][3:0]   validate;
  logic [7:0]         validate_class;
  logic [63:0]        touched;

  for (genvar entry = 0; entry < 64; entry++) begin : gen_entry
    logic        allocate_clock;
    logic        predict_clock;
    logic        status_clock;
    logic        status_enable;
    logic [15:0] signature;
    logic [5:0]  stamp;
    logic [9:0]  base_index;
    logic [2:0]  provider;
    logic [3:0]  delivered;
    logic [11:0] confidence;
    logic [3:0]  confident;
    logic        predicted_bit;
    logic [3:0]  map;
    logic [11:0] offset;
    logic [3:0]  validated;
    logic [3:0]  untrained;
    logic [7:0]  slot_class;

    // The gate opens for any lane or buffer head naming the entry, which keeps the lane logic off the enable.
    assign predict_write[entry] = s8_valid & (s8_wid == 6'(entry));
    assign status_enable = allocate[entry] | predict_write[entry] | touched[entry];

    mvp_clock_gate u_allocate_gate (
      .clk         (core_clk),
      .enable      (allocate[entry] | rst),
      .test_enable (scan_en),
      .gated_clk   (allocate_clock)
    );

    mvp_clock_gate u_predict_gate (
      .clk         (core_clk),
      .enable      (predict_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (predict_clock)
    );

    mvp_clock_gate u_status_gate (
      .clk         (core_clk),
      .enable      (status_enable),
      .test_enable (scan_en),
      .gated_clk   (status_clock)
    );

    // Reset clears the signature, so a flush that lists an entry never allocated lists a known value.
    always_ff @(posedge allocate_clock) begin
      if (rst) begin
        signature <= '0;
      end else begin
        signature <= s1_signature;
      end
      stamp <= cycle_count;
      base_index <= s1_base_index;
    end

    // Every allocated lookup reaches S8 before its entry can train, so allocation leaves these fields alone.
    always_ff @(posedge predict_clock) begin
      provider <= s8_provider;
      delivered <= s8_delivered;
      confidence <= s8_confidence;
      confident <= s8_confident;
    end

    always_ff @(posedge status_clock) begin
      if (allocate[entry]) begin
        predicted_bit <= 1'b0;
        map <= '0;
        validated <= '0;
        untrained <= '0;
      end else if (predict_write[entry]) begin
        predicted_bit <= 1'b1;
        map <= s8_map;
        offset <= s8_offset;
      end else begin
        for (int slot = 0; slot < 4; slot++) begin
          if (claim[entry][slot]) begin
            map[slot] <= 1'b1;
            offset[3*slot +: 3] <= claim_offset[entry][3*slot +: 3];
          end
          if (validate[entry][slot]) begin
            validated[slot] <= 1'b1;
            slot_class[2*slot +: 2] <= validate_class[2*slot +: 2];
          end
          if (untrain[entry][slot]) begin
            untrained[slot] <= 1'b1;
          end
        end
      end
    end

    assign entry_signature[entry] = signature;
    assign entry_stamp[entry] = stamp;
    assign entry_base_index[entry] = base_index;
    assign entry_provider[entry] = provider;
    assign entry_delivered[entry] = delivered;
    assign entry_confidence[entry] = confidence;
    assign entry_confident[entry] = confident;
    assign predicted[entry] = predicted_bit;
    assign entry_map[entry] = map;
    assign entry_offset[entry] = offset;
    assign entry_validated[entry] = validated;
    assign entry_untrained[entry] = untrained;
    assign entry_class[entry] = slot_class;
  end

  // VALIDATION
  logic [63:0]        entry_writable;
  logic [63:0]        entry_open;
  logic [255:0]       slot_result;

  // The trainer's own selection is compared with each lane's ID apart, because it settles late.
  assign entry_writable = waiting & ~discard;
  assign entry_open = entry_writable & predicted & {64{synchronized}};

  mvp_validate u_validate (
    .core_clk       (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .exe_valid      (exe_valid),
    .exe_wid        (exe_wid),
    .exe_slot       (exe_slot),
    .exe_result     (exe_result),
    .select         (select),
    .select_wid     (train_pointer),
    .entry_open     (entry_open),
    .entry_writable (entry_writable),
    .discard        (discard),
    .clear          (flush_everything),
    .entry_map      (entry_map),
    .entry_offset   (entry_offset),
    .entry_class    (latency_class),
    .touched        (touched),
    .claim          (claim),
    .claim_offset   (claim_offset),
    .untrain        (untrain),
    .validate       (validate),
    .validate_class (validate_class),
    .read_enable    (select),
    .read_wid       (train_pointer),
    .read_result    (slot_result)
  );

  // DELIVERED-VALUE MEMORIES
  // T0 never reads the ID that S8 writes, whose read would return X: an entry is not ready
  // before its prediction has left S8, and its time-out comes 41 cycles after that.
  logic [255:0]       delivered_value;

  mvp_regfile_64x64 u_delivered_mem0 (
    .clk   (core_clk),
    .ren   (select),
    .raddr (train_pointer),
    .rdata (delivered_value[63:0]),
    .wen   (s8_valid),
    .waddr (s8_wid),
    .wdata (s8_value[63:0])
  );

  mvp_regfile_64x64 u_delivered_mem1 (
    .clk   (core_clk),
    .ren   (select),
    .raddr (train_pointer),
    .rdata (delivered_value[127:64]),
    .wen   (s8_valid),
    .waddr (s8_wid),
    .wdata (s8_value[127:64])
  );

  mvp_regfile_64x64 u_delivered_mem2 (
    .clk   (core_clk),
    .ren   (select),
    .raddr (train_pointer),
    .rdata (delivered_value[191:128]),
    .wen   (s8_valid),
    .waddr (s8_wid),
    .wdata (s8_value[191:128])
  );

  mvp_regfile_64x64 u_delivered_mem3 (
    .clk   (core_clk),
    .ren   (select),
    .raddr (train_pointer),
    .rdata (delivered_value[255:192]),
    .wen   (s8_valid),
    .waddr (s8_wid),
    .wdata (s8_value[255:192])
  );

  // TRAINER
  logic [127:0]       high_query;
  logic [3:0]         high_found;
  logic [19:0]        high_index;
  logic [4:0]         high_next;
  logic               high_allocate;
  logic [31:0]        high_value;
  logic [15:0]        accuracy;
  logic [15:0]        lfsr;
  logic               accuracy_update;
  logic [4:0]         accuracy_row;
  logic [3:0]         accuracy_correct;
  logic [3:0]         accuracy_wrong;
  logic [7:0]         accuracy_class;
  logic               failure_update;
  logic [15:0]        failure_signature;
  logic               failure_insert;
  logic               failure_count_down;

  mvp_trainer u_trainer (
    .core_clk               (core_clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .cfg_table_enable       (cfg_table_enable),
    .cfg_threshold          (cfg_threshold),
    .cfg_odds               (cfg_odds),
    .cfg_accuracy_threshold (cfg_accuracy_threshold),
    .select                 (select),
    .select_wid             (train_pointer),
    .select_signature       (entry_signature[train_pointer]),
    .select_base_index      (entry_base_index[train_pointer]),
    .select_provider        (entry_provider[train_pointer]),
    .select_map             (entry_map[train_pointer]),
    .select_offset          (entry_offset[train_pointer]),
    .select_delivered       (entry_delivered[train_pointer]),
    .select_confidence      (entry_confidence[train_pointer]),
    .select_confident       (entry_confident[train_pointer]),
    .select_validated       (entry_validated[train_pointer]),
    .select_untrained       (entry_untrained[train_pointer]),
    .select_class           (entry_class[train_pointer]),
    .kill                   (flush_everything),
    .busy                   (train_busy),
    .busy_wid               (train_wid),
    .slot_result            (slot_result),
    .delivered_value        (delivered_value),
    .high_query             (high_query),
    .high_found             (high_found),
    .high_index             (high_index),
    .high_next              (high_next),
    .high_allocate          (high_allocate),
    .high_value             (high_value),
    .accuracy               (accuracy),
    .lfsr                   (lfsr),
    .accuracy_update        (accuracy_update),
    .accuracy_row           (accuracy_row),
    .accuracy_correct       (accuracy_correct),
    .accuracy_wrong         (accuracy_wrong),
    .accuracy_class         (accuracy_class),
    .failure_update         (failure_update),
    .failure_signature      (failure_signature),
    .failure_insert         (failure_insert),
    .failure_count_down     (failure_count_down),
    .rollback_clear         (rollback_clear),
    .rollback_signature     (rollback_signature),
    .tr_valid               (tr_valid),
    .tr_alloc               (tr_alloc),
    .tr_wid                 (tr_wid),
    .tr_map                 (tr_map),
    .tr_offset              (tr_offset),
    .tr_update              (tr_update),
    .tr_stale               (tr_stale),
    .tr_value               (tr_value),
    .tr_mode                (tr_mode),
    .tr_pointer             (tr_pointer),
    .tr_correct             (tr_correct),
    .tr_increment           (tr_increment),
    .bw_load                (bw_load),
    .bw_index               (bw_index),
    .bw_data                (bw_data)
  );

  mvp_high_buffer u_high_buffer (
    .core_clk        (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_pointer    (hh_pointer),
    .read_value      (hh_value),
    .query_value     (high_query),
    .query_found     (high_found),
    .query_index     (high_index),
    .replace_pointer (high_next),
    .allocate        (high_allocate),
    .allocate_value  (high_value)
  );

  mvp_accuracy u_accuracy (
    .core_clk   (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .update     (accuracy_update),
    .row        (accuracy_row),
    .correct    (accuracy_correct),
    .wrong      (accuracy_wrong),
    .slot_class (accuracy_class),
    .accuracy   (accuracy),
    .lfsr       (lfsr)
  );

  mvp_failure_list #(
    .FAILURE_ENTRIES (FAILURE_ENTRIES)
  ) u_failure_list (
    .core_clk         (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .lookup_signature (s1_signature),
    .lookup_blocked   (failure_blocked),
    .update           (failure_update),
    .update_signature (failure_signature),
    .insert           (failure_insert),
    .count_down       (failure_count_down)
  );

endmodule
