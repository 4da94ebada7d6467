// Merging write buffer of the tagged table with the training steps R0 and R1.
module mvp_table_wbuf (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [2:0]          threshold,
  input  logic                sweeping,

  // REQUEST (T2 ports)
  input  logic                request_valid,
  input  logic                request_alloc,
  input  logic [8:0]          request_index,    // from the record
  input  logic [11:0]         request_tag,
  input  logic [3:0]          request_map,
  input  logic [11:0]         request_offset,
  input  logic [3:0]          request_update,
  input  logic [127:0]        request_value,
  input  logic [3:0]          request_mode,
  input  logic [19:0]         request_pointer,
  input  logic [3:0]          request_correct,
  input  logic [3:0]          request_increment,

  // BANKS
  input  logic                lookup_read,      // S3 lookup reads its bank
  input  logic [8:0]          lookup_index,
  input  logic [1:0][31:0]    bank_tagmap,
  input  logic [1:0][127:0]   bank_values,
  input  logic [1:0][63:0]    bank_strides,
  output logic                train_read,
  output logic [8:0]          train_index,
  output logic [1:0]          writeback,
  output logic [1:0][7:0]     writeback_row,
  output logic [1:0][31:0]    writeback_tagmap,
  output logic [1:0][127:0]   writeback_values,
  output logic [1:0][63:0]    writeback_strides,

  // LOOKUP SEARCH (S4)
  input  logic [8:0]          search_index,
  input  logic [11:0]         search_tag,
  output logic                search_match,
  output logic                search_tag_equal,
  output logic [19:0]         search_slots,     // valid, offset and mode of each slot
  output logic [127:0]        search_values,
  output logic [63:0]         search_strides
);

  // BUFFER ROWS
  logic [3:0]                 row_valid;
  logic [3:0][8:0]            row_index;
  logic [3:0][31:0]           row_tagmap;
  logic [3:0][127:0]          row_values;
  logic [3:0][63:0]           row_strides;

  // R0 REQUEST
  logic                       r0_valid;
  logic                       r0_alloc;
  logic [8:0]                 r0_index;
  logic [11:0]                r0_tag;
  logic [3:0]                 r0_map;
  logic [11:0]                r0_offset;
  logic [3:0]                 r0_update;
  logic [127:0]               r0_value;
  logic [3:0]                 r0_mode;
  logic [19:0]                r0_pointer;
  logic [3:0]                 r0_correct;
  logic [3:0]                 r0_increment;
  logic                       r0_clk;

  // R1 REQUEST
  logic                       r1_valid;
  logic                       r1_alloc;
  logic [8:0]                 r1_index;
  logic [11:0]                r1_tag;
  logic [3:0]                 r1_map;
  logic [11:0]                r1_offset;
  logic [3:0]                 r1_update;
  logic [127:0]               r1_value;
  logic [3:0]                 r1_mode;
  logic [19:0]                r1_pointer;
  logic [3:0]                 r1_correct;
  logic [3:0]                 r1_increment;
  logic                       r1_clk;

  // R0 CAPTURE
  mvp_clock_gate u_r0_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (r0_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
    end else begin
      r0_valid <= request_valid;
    end
  end

  always_ff @(posedge r0_clk) begin
    r0_alloc <= request_alloc;
    r0_index <= request_index;
    r0_tag <= request_tag;
    r0_map <= request_map;
    r0_offset <= request_offset;
    r0_update <= request_update;
    r0_value <= request_value;
    r0_mode <= request_mode;
    r0_pointer <= request_pointer;
    r0_correct <= request_correct;
    r0_increment <= request_increment;
  end

  // R1 SOURCE
  logic [3:0]                 r1_held;
  logic                       r1_in_buffer;
  logic [1:0]                 r1_from_bank;
  logic [31:12]               source_tagmap;
  logic [127:0]               source_values;
  logic [63:0]                source_strides;
  logic                       r1_tag_equal;
  logic                       r1_discard;
  logic                       r1_enter;
  logic                       r1_new_row;
  logic [3:0]                 free_rows;
  logic [3:0]                 first_free;
  logic [3:0]                 r1_target;

  for (genvar i = 0; i < 4; i++) begin : g_r1_held
    assign r1_held[i] = row_valid[i] && row_index[i] == r1_index;
  end

  assign r1_in_buffer = |r1_held;

  // An allocation reads nothing and merges into a zero source.
  for (genvar b = 0; b < 2; b++) begin : g_r1_bank
    assign r1_from_bank[b] = !r1_in_buffer && !r1_alloc && r1_index[0] == 1'(b);
  end

  always_comb begin
    source_tagmap = '0;
    source_values = '0;
    source_strides = '0;
    for (int i = 0; i < 4; i++) begin
      source_tagmap |= {20{r1_held[i]}} & row_tagmap[i][31:12];
      source_values |= {128{r1_held[i]}} & row_values[i];
      source_strides |= {64{r1_held[i]}} & row_strides[i];
    end
    for (int b = 0; b < 2; b++) begin
      source_tagmap |= {20{r1_from_bank[b]}} & bank_tagmap[b][31:12];
      source_values |= {128{r1_from_bank[b]}} & bank_values[b];
      source_strides |= {64{r1_from_bank[b]}} & bank_strides[b];
    end
  end

  // The tag is compared apart from the wide source select, because it feeds the R0 decision and the bank access.
  always_comb begin
    r1_tag_equal = bank_tagmap[r1_index[0]][11:0] == r1_tag;
    for (int i = 0; i < 4; i++) begin
      if (r1_held[i]) begin
        r1_tag_equal = row_tagmap[i][11:0] == r1_tag;
      end
    end
  end

  // discard on another block's tag
  assign r1_discard = !r1_alloc && !r1_tag_equal;
  assign r1_enter = r1_valid && !r1_discard;
  assign r1_new_row = r1_enter && !r1_in_buffer;

  assign free_rows = ~row_valid;
  assign first_free = free_rows & (~free_rows + 4'd1);
  assign r1_target = r1_in_buffer ? r1_held : first_free;

  // R1 MERGE
  logic [31:0]                merged_tagmap;
  logic [127:0]               merged_values;
  logic [63:0]                merged_strides;

  assign merged_tagmap[11:0] = r1_tag;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    mvp_table_slot_merge u_merge (
      .threshold       (threshold),
      .allocate        (r1_alloc),
      .held_valid      (source_tagmap[12 + 4 * s]),
      .held_offset     (source_tagmap[15 + 4 * s -: 3]),
      .held_mode       (source_tagmap[28 + s]),
      .held_last       (source_values[32 * s +: 32]),
      .held_pointer    (source_strides[16 * s + 11 +: 5]),
      .held_stride     (source_strides[16 * s + 3 +: 8]),
      .held_confidence (source_strides[16 * s +: 3]),
      .mapped          (r1_map[s]),
      .offset          (r1_offset[3 * s +: 3]),
      .update          (r1_update[s]),
      .value           (r1_value[32 * s +: 32]),
      .mode            (r1_mode[s]),
      .pointer         (r1_pointer[5 * s +: 5]),
      .correct         (r1_correct[s]),
      .increment       (r1_increment[s]),
      .new_valid       (merged_tagmap[12 + 4 * s]),
      .new_offset      (merged_tagmap[15 + 4 * s -: 3]),
      .new_mode        (merged_tagmap[28 + s]),
      .new_last        (merged_values[32 * s +: 32]),
      .new_pointer     (merged_strides[16 * s + 11 +: 5]),
      .new_stride      (merged_strides[16 * s + 3 +: 8]),
      .new_confidence  (merged_strides[16 * s +: 3])
    );
  end

  // R0 SOURCE
  logic                       r0_live;
  logic [3:0]                 r0_held;
  logic                       r0_in_buffer;
  logic                       r0_shares_lookup;
  logic                       r0_bank_busy;
  logic                       r0_room;
  logic                       r0_accept;

  assign r0_live = r0_valid && !sweeping;

  for (genvar i = 0; i < 4; i++) begin : g_r0_held
    assign r0_held[i] = r0_live && row_valid[i] && row_index[i] == r0_index;
  end

  assign r0_in_buffer = |r0_held || (r1_enter && r1_index == r0_index);
  assign r0_shares_lookup = lookup_read && lookup_index == r0_index;
  assign r0_bank_busy = lookup_read && lookup_index[0] == r0_index[0];

  // room after R1 takes its row
  always_comb begin
    case (free_rows)
      4'b0000: r0_room = 1'b0;
      4'b0001, 4'b0010, 4'b0100, 4'b1000: r0_room = !r1_new_row;
      default: r0_room = 1'b1;
    endcase
  end

  // A request dropped for want of a row makes no training read, so its bank stays free for a write-back.
  assign train_read = r0_live && !r0_in_buffer && !r0_alloc && !r0_shares_lookup && !r0_bank_busy && r0_room;
  assign train_index = r0_index;
  assign r0_accept = r0_live && (r0_in_buffer || (r0_room && (r0_alloc || r0_shares_lookup || !r0_bank_busy)));

  // R1 CAPTURE
  mvp_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (r0_accept),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_accept;
    end
  end

  always_ff @(posedge r1_clk) begin
    r1_alloc <= r0_alloc;
    r1_index <= r0_index;
    r1_tag <= r0_tag;
    r1_map <= r0_map;
    r1_offset <= r0_offset;
    r1_update <= r0_update;
    r1_value <= r0_value;
    r1_mode <= r0_mode;
    r1_pointer <= r0_pointer;
    r1_correct <= r0_correct;
    r1_increment <= r0_increment;
  end

  // WRITE-BACK
  logic [1:0][3:0]            waiting;
  logic [1:0][3:0]            first_waiting;
  logic [1:0]                 bank_free;
  logic [3:0]                 written_back;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < 4; i++) begin : g_waiting
      assign waiting[b][i] = row_valid[i] && row_index[i][0] == 1'(b) && !r0_held[i];
    end

    // No row is selected while sweeping, which leaves the write data at zero for the sweep.
    assign first_waiting[b] = sweeping ? 4'd0 : waiting[b] & (~waiting[b] + 4'd1);
    assign bank_free[b] = !sweeping && !(lookup_read && lookup_index[0] == 1'(b)) && !(train_read && r0_index[0] == 1'(b));
    assign writeback[b] = bank_free[b] && |waiting[b];

    always_comb begin
      writeback_row[b] = '0;
      writeback_tagmap[b] = '0;
      writeback_values[b] = '0;
      writeback_strides[b] = '0;
      for (int i = 0; i < 4; i++) begin
        writeback_row[b] |= {8{first_waiting[b][i]}} & row_index[i][8:1];
        writeback_tagmap[b] |= {32{first_waiting[b][i]}} & row_tagmap[i];
        writeback_values[b] |= {128{first_waiting[b][i]}} & row_values[i];
        writeback_strides[b] |= {64{first_waiting[b][i]}} & row_strides[i];
      end
    end
  end

  assign written_back = ({4{writeback[0]}} & first_waiting[0]) | ({4{writeback[1]}} & first_waiting[1]);

  // ROW UPDATE
  logic [3:0]                 row_write;

  assign row_write = {4{r1_enter}} & r1_target;

  // A row written back in the cycle that R1 merges into it stays valid with the merged data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else begin
      row_valid <= row_write | (row_valid & ~written_back);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_row
    logic         row_clk;
    logic [8:0]   index;
    logic [31:0]  tagmap;
    logic [127:0] values;
    logic [63:0]  strides;

    mvp_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write[i]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      index <= r1_index;
      tagmap <= merged_tagmap;
      values <= merged_values;
      strides <= merged_strides;
    end

    assign row_index[i] = index;
    assign row_tagmap[i] = tagmap;
    assign row_values[i] = values;
    assign row_strides[i] = strides;
  end

  // LOOKUP SEARCH
  logic [3:0]                 search_hit;

  for (genvar i = 0; i < 4; i++) begin : g_search
    assign search_hit[i] = row_valid[i] && row_index[i] == search_index;
  end

  assign search_match = |search_hit;

  always_comb begin
    search_tag_equal = 1'b0;
    search_slots = '0;
    search_values = '0;
    search_strides = '0;
    for (int i = 0; i < 4; i++) begin
      search_tag_equal |= search_hit[i] && row_tagmap[i][11:0] == search_tag;
      search_slots |= {20{search_hit[i]}} & row_tagmap[i][31:12];
      search_values |= {128{search_hit[i]}} & row_values[i];
      search_strides |= {64{search_hit[i]}} & row_strides[i];
    end
  end

endmodule
