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
  input  logic [3:0]          request_stale,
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
  output logic [63:0]         search_strides,
  output logic [3:0]          search_waiting    // requests of the row still in flight here
);

  localparam int QUEUE_ENTRIES = 8;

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
  logic [3:0]                 r0_stale;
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
  logic [3:0]                 r1_stale;
  logic [127:0]               r1_value;
  logic [3:0]                 r1_mode;
  logic [19:0]                r1_pointer;
  logic [3:0]                 r1_correct;
  logic [3:0]                 r1_increment;
  logic                       r1_waited;        // came from the queue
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
    r0_stale <= request_stale;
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
      .stale           (r1_stale[s]),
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

  // REQUEST QUEUE
  logic [QUEUE_ENTRIES-1:0]                       queue_valid;
  logic [QUEUE_ENTRIES-1:0]                       queue_counted;
  logic [QUEUE_ENTRIES-1:0][QUEUE_ENTRIES-1:0]    queue_before;     // [p][q]: p arrived before q
  logic [QUEUE_ENTRIES-1:0]                       queue_alloc;
  logic [QUEUE_ENTRIES-1:0][8:0]                  queue_index;
  logic [QUEUE_ENTRIES-1:0][11:0]                 queue_tag;
  logic [QUEUE_ENTRIES-1:0][3:0]                  queue_map;
  logic [QUEUE_ENTRIES-1:0][11:0]                 queue_offset;
  logic [QUEUE_ENTRIES-1:0][3:0]                  queue_update;
  logic [QUEUE_ENTRIES-1:0][3:0]                  queue_stale;
  logic [QUEUE_ENTRIES-1:0][127:0]                queue_value;
  logic [QUEUE_ENTRIES-1:0][3:0]                  queue_mode;
  logic [QUEUE_ENTRIES-1:0][19:0]                 queue_pointer;
  logic [QUEUE_ENTRIES-1:0][3:0]                  queue_correct;
  logic [QUEUE_ENTRIES-1:0][3:0]                  queue_increment;

  // R0 CANDIDATES
  // The queue entries and, as the youngest, the request that arrives in R0.
  localparam int CANDIDATES = QUEUE_ENTRIES + 1;
  localparam int ARRIVING = QUEUE_ENTRIES;

  logic                       r0_live;
  logic [CANDIDATES-1:0]      candidate_valid;
  logic [CANDIDATES-1:0]      candidate_alloc;
  logic [CANDIDATES-1:0][8:0] candidate_index;
  logic [CANDIDATES-1:0][3:0] candidate_held;
  logic [CANDIDATES-1:0]      candidate_in_buffer;
  logic [CANDIDATES-1:0]      candidate_shares_lookup;
  logic [CANDIDATES-1:0]      candidate_bank_busy;
  logic [CANDIDATES-1:0]      candidate_blocked;
  logic [CANDIDATES-1:0]      candidate_source;
  logic [CANDIDATES-1:0]      eligible;
  logic [CANDIDATES-1:0]      go;
  logic                       r0_room;

  assign r0_live = r0_valid && !sweeping;

  assign candidate_valid = {r0_live, queue_valid};
  assign candidate_alloc = {r0_alloc, queue_alloc};
  assign candidate_index = {r0_index, queue_index};

  // room after R1 takes its row
  always_comb begin
    case (free_rows)
      4'b0000: r0_room = 1'b0;
      4'b0001, 4'b0010, 4'b0100, 4'b1000: r0_room = !r1_new_row;
      default: r0_room = 1'b1;
    endcase
  end

  for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
    for (genvar i = 0; i < 4; i++) begin : g_held
      assign candidate_held[k][i] = row_valid[i] && row_index[i] == candidate_index[k];
    end

    assign candidate_in_buffer[k] = |candidate_held[k] || (r1_enter && r1_index == candidate_index[k]);
    assign candidate_shares_lookup[k] = lookup_read && lookup_index == candidate_index[k];
    assign candidate_bank_busy[k] = lookup_read && lookup_index[0] == candidate_index[k][0];
    assign candidate_source[k] = candidate_in_buffer[k]
                              || (r0_room && (candidate_alloc[k] || candidate_shares_lookup[k] || !candidate_bank_busy[k]));
    assign eligible[k] = candidate_valid[k] && candidate_source[k] && !candidate_blocked[k];
  end

  // An older request of the same row blocks a younger one, so that one row merges in arrival order.
  for (genvar q = 0; q < QUEUE_ENTRIES; q++) begin : g_blocked
    logic [QUEUE_ENTRIES-1:0] same_row_before;

    for (genvar p = 0; p < QUEUE_ENTRIES; p++) begin : g_pair
      if (p == q) begin : g_self
        assign same_row_before[p] = 1'b0;
      end else begin : g_other
        assign same_row_before[p] = queue_valid[p] && queue_before[p][q] && queue_index[p] == queue_index[q];
      end
    end

    assign candidate_blocked[q] = |same_row_before;
  end

  always_comb begin
    candidate_blocked[ARRIVING] = 1'b0;
    for (int p = 0; p < QUEUE_ENTRIES; p++) begin
      candidate_blocked[ARRIVING] |= queue_valid[p] && queue_index[p] == r0_index;
    end
  end

  // oldest eligible candidate
  for (genvar q = 0; q < QUEUE_ENTRIES; q++) begin : g_go
    logic [QUEUE_ENTRIES-1:0] eligible_before;

    for (genvar p = 0; p < QUEUE_ENTRIES; p++) begin : g_before
      if (p == q) begin : g_self
        assign eligible_before[p] = 1'b0;
      end else begin : g_other
        assign eligible_before[p] = eligible[p] && queue_before[p][q];
      end
    end

    assign go[q] = eligible[q] && !(|eligible_before);
  end

  assign go[ARRIVING] = eligible[ARRIVING] && !(|eligible[QUEUE_ENTRIES-1:0]);

  // SELECTED REQUEST
  logic                       selected_in_buffer;
  logic                       selected_shares_lookup;
  logic                       selected_alloc;
  logic [8:0]                 selected_index;
  logic [3:0]                 selected_held;
  logic [11:0]                selected_tag;
  logic [3:0]                 selected_map;
  logic [11:0]                selected_offset;
  logic [3:0]                 selected_update;
  logic [3:0]                 selected_stale;
  logic [127:0]               selected_value;
  logic [3:0]                 selected_mode;
  logic [19:0]                selected_pointer;
  logic [3:0]                 selected_correct;
  logic [3:0]                 selected_increment;
  logic                       r0_accept;

  always_comb begin
    selected_in_buffer = 1'b0;
    selected_shares_lookup = 1'b0;
    selected_alloc = 1'b0;
    selected_index = '0;
    selected_held = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      selected_in_buffer |= go[k] && candidate_in_buffer[k];
      selected_shares_lookup |= go[k] && candidate_shares_lookup[k];
      selected_alloc |= go[k] && candidate_alloc[k];
      selected_index |= {9{go[k]}} & candidate_index[k];
      selected_held |= {4{go[k]}} & candidate_held[k];
    end
  end

  always_comb begin
    selected_tag = {12{go[ARRIVING]}} & r0_tag;
    selected_map = {4{go[ARRIVING]}} & r0_map;
    selected_offset = {12{go[ARRIVING]}} & r0_offset;
    selected_update = {4{go[ARRIVING]}} & r0_update;
    selected_stale = {4{go[ARRIVING]}} & r0_stale;
    selected_value = {128{go[ARRIVING]}} & r0_value;
    selected_mode = {4{go[ARRIVING]}} & r0_mode;
    selected_pointer = {20{go[ARRIVING]}} & r0_pointer;
    selected_correct = {4{go[ARRIVING]}} & r0_correct;
    selected_increment = {4{go[ARRIVING]}} & r0_increment;
    for (int q = 0; q < QUEUE_ENTRIES; q++) begin
      selected_tag |= {12{go[q]}} & queue_tag[q];
      selected_map |= {4{go[q]}} & queue_map[q];
      selected_offset |= {12{go[q]}} & queue_offset[q];
      selected_update |= {4{go[q]}} & queue_update[q];
      selected_stale |= {4{go[q]}} & queue_stale[q];
      selected_value |= {128{go[q]}} & queue_value[q];
      selected_mode |= {4{go[q]}} & queue_mode[q];
      selected_pointer |= {20{go[q]}} & queue_pointer[q];
      selected_correct |= {4{go[q]}} & queue_correct[q];
      selected_increment |= {4{go[q]}} & queue_increment[q];
    end
  end

  // Only the request that goes on reads, and one without a row reads nothing, so its bank can write back.
  assign r0_accept = |go;
  assign train_read = r0_accept && !selected_in_buffer && !selected_alloc && !selected_shares_lookup;
  assign train_index = selected_index;

  // QUEUE UPDATE
  logic                       enqueue;
  logic [QUEUE_ENTRIES-1:0]   queue_free;
  logic [QUEUE_ENTRIES-1:0]   queue_load;

  // An entry that goes to R1 this cycle can take the arriving request.
  assign enqueue = r0_live && !go[ARRIVING];
  assign queue_free = ~queue_valid | go[QUEUE_ENTRIES-1:0];
  assign queue_load = {QUEUE_ENTRIES{enqueue}} & queue_free & (~queue_free + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_load | (queue_valid & ~go[QUEUE_ENTRIES-1:0]);
    end
  end

  // A request is counted from its second cycle in the queue, when lookups no longer count its window entry.
  always_ff @(posedge clk) begin
    queue_counted <= ~queue_load;
  end

  for (genvar q = 0; q < QUEUE_ENTRIES; q++) begin : g_queue
    logic         queue_clk;
    logic         alloc;
    logic [8:0]   index;
    logic [11:0]  tag;
    logic [3:0]   map;
    logic [11:0]  offset;
    logic [3:0]   update;
    logic [3:0]   stale;
    logic [127:0] value;
    logic [3:0]   mode;
    logic [19:0]  pointer;
    logic [3:0]   correct;
    logic [3:0]   increment;

    for (genvar p = 0; p < QUEUE_ENTRIES; p++) begin : g_order
      if (p == q) begin : g_self
        assign queue_before[p][q] = 1'b0;
      end else begin : g_other
        logic earlier;

        always_ff @(posedge clk) begin
          if (queue_load[q]) begin
            earlier <= queue_valid[p] && !go[p];
          end else if (queue_load[p]) begin
            earlier <= 1'b0;
          end
        end

        assign queue_before[p][q] = earlier;
      end
    end

    mvp_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[q]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      alloc <= r0_alloc;
      index <= r0_index;
      tag <= r0_tag;
      map <= r0_map;
      offset <= r0_offset;
      update <= r0_update;
      stale <= r0_stale;
      value <= r0_value;
      mode <= r0_mode;
      pointer <= r0_pointer;
      correct <= r0_correct;
      increment <= r0_increment;
    end

    assign queue_alloc[q] = alloc;
    assign queue_index[q] = index;
    assign queue_tag[q] = tag;
    assign queue_map[q] = map;
    assign queue_offset[q] = offset;
    assign queue_update[q] = update;
    assign queue_stale[q] = stale;
    assign queue_value[q] = value;
    assign queue_mode[q] = mode;
    assign queue_pointer[q] = pointer;
    assign queue_correct[q] = correct;
    assign queue_increment[q] = increment;
  end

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
    r1_alloc <= selected_alloc;
    r1_index <= selected_index;
    r1_tag <= selected_tag;
    r1_map <= selected_map;
    r1_offset <= selected_offset;
    r1_update <= selected_update;
    r1_stale <= selected_stale;
    r1_value <= selected_value;
    r1_mode <= selected_mode;
    r1_pointer <= selected_pointer;
    r1_correct <= selected_correct;
    r1_increment <= selected_increment;
    r1_waited <= !go[ARRIVING];
  end

  // WRITE-BACK
  logic [1:0][3:0]            waiting;
  logic [1:0][3:0]            first_waiting;
  logic [1:0]                 bank_free;
  logic [3:0]                 written_back;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < 4; i++) begin : g_waiting
      assign waiting[b][i] = row_valid[i] && row_index[i][0] == 1'(b) && !selected_held[i];
    end

    // No row is selected while sweeping, which leaves the write data at zero for the sweep.
    assign first_waiting[b] = sweeping ? 4'd0 : waiting[b] & (~waiting[b] + 4'd1);
    assign bank_free[b] = !sweeping && !(lookup_read && lookup_index[0] == 1'(b)) && !(train_read && train_index[0] == 1'(b));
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

  // WAITING INSTANCES
  always_comb begin
    search_waiting = {3'b000, r1_valid && r1_waited && r1_index == search_index && r1_tag == search_tag};
    for (int q = 0; q < QUEUE_ENTRIES; q++) begin
      search_waiting += 4'(queue_valid[q] && queue_counted[q] && queue_index[q] == search_index
                           && queue_tag[q] == search_tag);
    end
  end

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
