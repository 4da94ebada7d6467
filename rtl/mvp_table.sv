// Tagged-table partition: one 512-entry table in two banks with its write buffer.
module mvp_table (
  input  logic         core_clk,
  input  logic         core_rst_n,        // synchronous, registered at the top
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // CONFIGURATION
  input  logic         cfg_enable,
  input  logic [2:0]   cfg_threshold,

  // LOOKUP (S1 flops at the top)
  input  logic         lk_valid,
  input  logic [5:0]   lk_wid,
  input  logic [8:0]   lk_index,
  input  logic [11:0]  lk_tag,
  input  logic [6:0]   lk_count,

  // TRAINING (T2 flops at the top)
  input  logic         tr_valid,
  input  logic         tr_alloc,
  input  logic [5:0]   tr_wid,
  input  logic [3:0]   tr_map,
  input  logic [11:0]  tr_offset,
  input  logic [3:0]   tr_update,
  input  logic [3:0]   tr_stale,
  input  logic [127:0] tr_value,
  input  logic [3:0]   tr_mode,
  input  logic [19:0]  tr_pointer,
  input  logic [3:0]   tr_correct,
  input  logic [3:0]   tr_increment,

  // PREDICTION (S5 output flops)
  output logic         pt_hit,
  output logic [3:0]   pt_map,
  output logic [11:0]  pt_offset,
  output logic [127:0] pt_value,
  output logic [3:0]   pt_mode,
  output logic [19:0]  pt_pointer,
  output logic [11:0]  pt_confidence
);

  assign scan_out = '0;

  // SWEEP
  logic         sweeping;
  logic [7:0]   sweep_row;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweeping <= sweep_row != 8'hff;
      sweep_row <= sweep_row + 8'd1;
    end
  end

  // RECORD
  logic [8:0]   record_index;
  logic [11:0]  record_tag;

  mvp_table_record u_record (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .write       (lk_valid),
    .write_wid   (lk_wid),
    .write_index (lk_index),
    .write_tag   (lk_tag),
    .read_wid    (tr_wid),
    .read_index  (record_index),
    .read_tag    (record_tag)
  );

  // S3 LOOKUP
  logic         s3_valid;
  logic [8:0]   s3_index;
  logic [11:0]  s3_tag;
  logic [6:0]   s3_count;
  logic         s3_clk;
  logic         s3_read;

  mvp_clock_gate u_s3_gate (
    .clk         (core_clk),
    .enable      (lk_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= lk_valid;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_index <= lk_index;
    s3_tag <= lk_tag;
    s3_count <= lk_count;
  end

  assign s3_read = s3_valid && !sweeping;

  // WRITE BUFFER
  logic [1:0][31:0]   bank_tagmap;
  logic [1:0][127:0]  bank_values;
  logic [1:0][63:0]   bank_strides;
  logic               train_read;
  logic [8:0]         train_index;
  logic [1:0]         writeback;
  logic [1:0][7:0]    writeback_row;
  logic [1:0][31:0]   writeback_tagmap;
  logic [1:0][127:0]  writeback_values;
  logic [1:0][63:0]   writeback_strides;
  logic [8:0]         s4_index;
  logic [11:0]        s4_tag;
  logic               search_match;
  logic               search_tag_equal;
  logic [19:0]        search_slots;
  logic [127:0]       search_values;
  logic [63:0]        search_strides;
  logic [3:0]         search_waiting;

  mvp_table_wbuf u_wbuf (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .threshold         (cfg_threshold),
    .sweeping          (sweeping),
    .request_valid     (tr_valid),
    .request_alloc     (tr_alloc),
    .request_index     (record_index),
    .request_tag       (record_tag),
    .request_map       (tr_map),
    .request_offset    (tr_offset),
    .request_update    (tr_update),
    .request_stale     (tr_stale),
    .request_value     (tr_value),
    .request_mode      (tr_mode),
    .request_pointer   (tr_pointer),
    .request_correct   (tr_correct),
    .request_increment (tr_increment),
    .lookup_read       (s3_read),
    .lookup_index      (s3_index),
    .bank_tagmap       (bank_tagmap),
    .bank_values       (bank_values),
    .bank_strides      (bank_strides),
    .train_read        (train_read),
    .train_index       (train_index),
    .writeback         (writeback),
    .writeback_row     (writeback_row),
    .writeback_tagmap  (writeback_tagmap),
    .writeback_values  (writeback_values),
    .writeback_strides (writeback_strides),
    .search_index      (s4_index),
    .search_tag        (s4_tag),
    .search_match      (search_match),
    .search_tag_equal  (search_tag_equal),
    .search_slots      (search_slots),
    .search_values     (search_values),
    .search_strides    (search_strides),
    .search_waiting    (search_waiting)
  );

  // BANK ACCESS
  // order: sweep, S3 lookup, training read, write-back
  logic [1:0]         bank_enable;
  logic [1:0]         bank_write;
  logic [1:0][7:0]    bank_row;

  for (genvar b = 0; b < 2; b++) begin : g_access
    logic lookup_here;
    logic train_here;

    assign lookup_here = s3_read && s3_index[0] == 1'(b);
    assign train_here = train_read && train_index[0] == 1'(b);
    assign bank_enable[b] = sweeping || lookup_here || train_here || writeback[b];
    assign bank_write[b] = sweeping || writeback[b];

    always_comb begin
      if (sweeping) begin
        bank_row[b] = sweep_row;
      end else if (lookup_here) begin
        bank_row[b] = s3_index[8:1];
      end else if (train_here) begin
        bank_row[b] = train_index[8:1];
      end else begin
        bank_row[b] = writeback_row[b];
      end
    end
  end

  mvp_table_bank u_bank0 (
    .clk           (core_clk),
    .enable        (bank_enable[0]),
    .write         (bank_write[0]),
    .row           (bank_row[0]),
    .write_tagmap  (writeback_tagmap[0]),
    .write_values  (writeback_values[0]),
    .write_strides (writeback_strides[0]),
    .read_tagmap   (bank_tagmap[0]),
    .read_values   (bank_values[0]),
    .read_strides  (bank_strides[0])
  );

  mvp_table_bank u_bank1 (
    .clk           (core_clk),
    .enable        (bank_enable[1]),
    .write         (bank_write[1]),
    .row           (bank_row[1]),
    .write_tagmap  (writeback_tagmap[1]),
    .write_values  (writeback_values[1]),
    .write_strides (writeback_strides[1]),
    .read_tagmap   (bank_tagmap[1]),
    .read_values   (bank_values[1]),
    .read_strides  (bank_strides[1])
  );

  // S4 READ AND COMPARE
  logic         s4_valid;
  logic [6:0]   s4_count;
  logic         s4_clk;
  logic         bank_tag_equal;
  logic [19:0]  entry_slots;
  logic [127:0] entry_values;
  logic [63:0]  entry_strides;
  logic         s4_hit;

  mvp_clock_gate u_s4_gate (
    .clk         (core_clk),
    .enable      (s3_read),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_read;
    end
  end

  always_ff @(posedge s4_clk) begin
    s4_index <= s3_index;
    s4_tag <= s3_tag;
    s4_count <= s3_count;
  end

  always_comb begin
    if (search_match) begin
      entry_slots = search_slots;
      entry_values = search_values;
      entry_strides = search_strides;
    end else begin
      entry_slots = bank_tagmap[s4_index[0]][31:12];
      entry_values = bank_values[s4_index[0]];
      entry_strides = bank_strides[s4_index[0]];
    end
  end

  // The tag is compared apart from the wide entry select to keep the hit path short.
  assign bank_tag_equal = bank_tagmap[s4_index[0]][11:0] == s4_tag;
  assign s4_hit = s4_valid && cfg_enable && (search_match ? search_tag_equal : bank_tag_equal);

  // S5 SLOT ARITHMETIC
  logic         s5_hit;
  logic [19:0]  s5_slots;           // valid, offset and mode of each slot
  logic [127:0] s5_values;
  logic [63:0]  s5_strides;
  logic [6:0]   s5_count;
  logic         s5_clk;
  logic [127:0] predicted;

  mvp_clock_gate u_s5_gate (
    .clk         (core_clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s5_hit <= 1'b0;
    end else begin
      s5_hit <= s4_hit;
    end
  end

  always_ff @(posedge s5_clk) begin
    s5_slots <= entry_slots;
    s5_values <= entry_values;
    s5_strides <= entry_strides;
    s5_count <= s4_count + 7'(search_waiting);
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    mvp_table_slot_predict u_predict (
      .count   (s5_count),
      .mode    (s5_slots[16 + s]),
      .last    (s5_values[32 * s +: 32]),
      .pointer (s5_strides[16 * s + 11 +: 5]),
      .stride  (s5_strides[16 * s + 3 +: 8]),
      .value   (predicted[32 * s +: 32])
    );
  end

  // OUTPUT FLOPS
  logic         output_clk;
  logic [3:0]   slot_map;
  logic [11:0]  slot_offset;
  logic [127:0] slot_value;
  logic [3:0]   slot_mode;
  logic [19:0]  slot_pointer;
  logic [11:0]  slot_confidence;

  // The merge clears every field of an invalid slot and the sweep clears whole rows, so an
  // invalid slot already reads as zeros and its fields pass without a mask.
  for (genvar s = 0; s < 4; s++) begin : g_field
    assign slot_map[s] = s5_slots[4 * s];
    assign slot_offset[3 * s +: 3] = s5_slots[4 * s + 1 +: 3];
    assign slot_value[32 * s +: 32] = predicted[32 * s +: 32];
    assign slot_mode[s] = s5_slots[16 + s];
    assign slot_pointer[5 * s +: 5] = s5_strides[16 * s + 11 +: 5];
    assign slot_confidence[3 * s +: 3] = s5_strides[16 * s +: 3];
  end

  // Clock the outputs while a hit enters or leaves, and under reset so that they start at zero.
  mvp_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (s5_hit || pt_hit || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pt_hit <= 1'b0;
    end else begin
      pt_hit <= s5_hit;
    end
  end

  always_ff @(posedge output_clk) begin
    pt_map <= s5_hit ? slot_map : '0;
    pt_offset <= s5_hit ? slot_offset : '0;
    pt_value <= s5_hit ? slot_value : '0;
    pt_mode <= s5_hit ? slot_mode : '0;
    pt_pointer <= s5_hit ? slot_pointer : '0;
    pt_confidence <= s5_hit ? slot_confidence : '0;
  end

endmodule
