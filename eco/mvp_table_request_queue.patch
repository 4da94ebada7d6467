--- a/rtl/mvp_table.sv
+++ b/rtl/mvp_table.sv
@@ -121,6 +121,7 @@
   logic [19:0]        search_slots;
   logic [127:0]       search_values;
   logic [63:0]        search_strides;
+  logic [3:0]         search_waiting;
 
   mvp_table_wbuf u_wbuf (
     .clk               (core_clk),
@@ -158,7 +159,8 @@
     .search_tag_equal  (search_tag_equal),
     .search_slots      (search_slots),
     .search_values     (search_values),
-    .search_strides    (search_strides)
+    .search_strides    (search_strides),
+    .search_waiting    (search_waiting)
   );
 
   // BANK ACCESS
@@ -290,7 +292,7 @@
     s5_slots <= entry_slots;
     s5_values <= entry_values;
     s5_strides <= entry_strides;
-    s5_count <= s4_count;
+    s5_count <= s4_count + 7'(search_waiting);
   end
 
   for (genvar s = 0; s < 4; s++) begin : g_slot
--- a/rtl/mvp_table_wbuf.sv
+++ b/rtl/mvp_table_wbuf.sv
@@ -41,9 +41,12 @@
   output logic                search_tag_equal,
   output logic [19:0]         search_slots,     // valid, offset and mode of each slot
   output logic [127:0]        search_values,
-  output logic [63:0]         search_strides
+  output logic [63:0]         search_strides,
+  output logic [3:0]          search_waiting    // requests of the row still in flight here
 );
 
+  localparam int QUEUE_ENTRIES = 8;
+
   // BUFFER ROWS
   logic [3:0]                 row_valid;
   logic [3:0][8:0]            row_index;
@@ -79,6 +82,7 @@
   logic [19:0]                r1_pointer;
   logic [3:0]                 r1_correct;
   logic [3:0]                 r1_increment;
+  logic                       r1_waited;        // came from the queue
   logic                       r1_clk;
 
   // R0 CAPTURE
@@ -208,24 +212,46 @@
     );
   end
 
-  // R0 SOURCE
+  // REQUEST QUEUE
+  logic [QUEUE_ENTRIES-1:0]                       queue_valid;
+  logic [QUEUE_ENTRIES-1:0]                       queue_counted;
+  logic [QUEUE_ENTRIES-1:0][QUEUE_ENTRIES-1:0]    queue_before;     // [p][q]: p arrived before q
+  logic [QUEUE_ENTRIES-1:0]                       queue_alloc;
+  logic [QUEUE_ENTRIES-1:0][8:0]                  queue_index;
+  logic [QUEUE_ENTRIES-1:0][11:0]                 queue_tag;
+  logic [QUEUE_ENTRIES-1:0][3:0]                  queue_map;
+  logic [QUEUE_ENTRIES-1:0][11:0]                 queue_offset;
+  logic [QUEUE_ENTRIES-1:0][3:0]                  queue_update;
+  logic [QUEUE_ENTRIES-1:0][127:0]                queue_value;
+  logic [QUEUE_ENTRIES-1:0][3:0]                  queue_mode;
+  logic [QUEUE_ENTRIES-1:0][19:0]                 queue_pointer;
+  logic [QUEUE_ENTRIES-1:0][3:0]                  queue_correct;
+  logic [QUEUE_ENTRIES-1:0][3:0]                  queue_increment;
+
+  // R0 CANDIDATES
+  // The queue entries and, as the youngest, the request that arrives in R0.
+  localparam int CANDIDATES = QUEUE_ENTRIES + 1;
+  localparam int ARRIVING = QUEUE_ENTRIES;
+
   logic                       r0_live;
-  logic [3:0]                 r0_held;
-  logic                       r0_in_buffer;
-  logic                       r0_shares_lookup;
-  logic                       r0_bank_busy;
+  logic [CANDIDATES-1:0]      candidate_valid;
+  logic [CANDIDATES-1:0]      candidate_alloc;
+  logic [CANDIDATES-1:0][8:0] candidate_index;
+  logic [CANDIDATES-1:0][3:0] candidate_held;
+  logic [CANDIDATES-1:0]      candidate_in_buffer;
+  logic [CANDIDATES-1:0]      candidate_shares_lookup;
+  logic [CANDIDATES-1:0]      candidate_bank_busy;
+  logic [CANDIDATES-1:0]      candidate_blocked;
+  logic [CANDIDATES-1:0]      candidate_source;
+  logic [CANDIDATES-1:0]      eligible;
+  logic [CANDIDATES-1:0]      go;
   logic                       r0_room;
-  logic                       r0_accept;
 
   assign r0_live = r0_valid && !sweeping;
 
-  for (genvar i = 0; i < 4; i++) begin : g_r0_held
-    assign r0_held[i] = r0_live && row_valid[i] && row_index[i] == r0_index;
-  end
-
-  assign r0_in_buffer = |r0_held || (r1_enter && r1_index == r0_index);
-  assign r0_shares_lookup = lookup_read && lookup_index == r0_index;
-  assign r0_bank_busy = lookup_read && lookup_index[0] == r0_index[0];
+  assign candidate_valid = {r0_live, queue_valid};
+  assign candidate_alloc = {r0_alloc, queue_alloc};
+  assign candidate_index = {r0_index, queue_index};
 
   // room after R1 takes its row
   always_comb begin
@@ -236,10 +262,206 @@
     endcase
   end
 
-  // A request dropped for want of a row makes no training read, so its bank stays free for a write-back.
-  assign train_read = r0_live && !r0_in_buffer && !r0_alloc && !r0_shares_lookup && !r0_bank_busy && r0_room;
-  assign train_index = r0_index;
-  assign r0_accept = r0_live && (r0_in_buffer || (r0_room && (r0_alloc || r0_shares_lookup || !r0_bank_busy)));
+  for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
+    for (genvar i = 0; i < 4; i++) begin : g_held
+      assign candidate_held[k][i] = row_valid[i] && row_index[i] == candidate_index[k];
+    end
+
+    assign candidate_in_buffer[k] = |candidate_held[k] || (r1_enter && r1_index == candidate_index[k]);
+    assign candidate_shares_lookup[k] = lookup_read && lookup_index == candidate_index[k];
+    assign candidate_bank_busy[k] = lookup_read && lookup_index[0] == candidate_index[k][0];
+    assign candidate_source[k] = candidate_in_buffer[k]
+                              || (r0_room && (candidate_alloc[k] || candidate_shares_lookup[k] || !candidate_bank_busy[k]));
+    assign eligible[k] = candidate_valid[k] && candidate_source[k] && !candidate_blocked[k];
+  end
+
+  // An older request of the same row blocks a younger one, so that one row merges in arrival order.
+  for (genvar q = 0; q < QUEUE_ENTRIES; q++) begin : g_blocked
+    logic [QUEUE_ENTRIES-1:0] same_row_before;
+
+    for (genvar p = 0; p < QUEUE_ENTRIES; p++) begin : g_pair
+      if (p == q) begin : g_self
+        assign same_row_before[p] = 1'b0;
+      end else begin : g_other
+        assign same_row_before[p] = queue_valid[p] && queue_before[p][q] && queue_index[p] == queue_index[q];
+      end
+    end
+
+    assign candidate_blocked[q] = |same_row_before;
+  end
+
+  always_comb begin
+    candidate_blocked[ARRIVING] = 1'b0;
+    for (int p = 0; p < QUEUE_ENTRIES; p++) begin
+      candidate_blocked[ARRIVING] |= queue_valid[p] && queue_index[p] == r0_index;
+    end
+  end
+
+  // oldest eligible candidate
+  for (genvar q = 0; q < QUEUE_ENTRIES; q++) begin : g_go
+    logic [QUEUE_ENTRIES-1:0] eligible_before;
+
+    for (genvar p = 0; p < QUEUE_ENTRIES; p++) begin : g_before
+      if (p == q) begin : g_self
+        assign eligible_before[p] = 1'b0;
+      end else begin : g_other
+        assign eligible_before[p] = eligible[p] && queue_before[p][q];
+      end
+    end
+
+    assign go[q] = eligible[q] && !(|eligible_before);
+  end
+
+  assign go[ARRIVING] = eligible[ARRIVING] && !(|eligible[QUEUE_ENTRIES-1:0]);
+
+  // SELECTED REQUEST
+  logic                       selected_in_buffer;
+  logic                       selected_shares_lookup;
+  logic                       selected_alloc;
+  logic [8:0]                 selected_index;
+  logic [3:0]                 selected_held;
+  logic [11:0]                selected_tag;
+  logic [3:0]                 selected_map;
+  logic [11:0]                selected_offset;
+  logic [3:0]                 selected_update;
+  logic [127:0]               selected_value;
+  logic [3:0]                 selected_mode;
+  logic [19:0]                selected_pointer;
+  logic [3:0]                 selected_correct;
+  logic [3:0]                 selected_increment;
+  logic                       r0_accept;
+
+  always_comb begin
+    selected_in_buffer = 1'b0;
+    selected_shares_lookup = 1'b0;
+    selected_alloc = 1'b0;
+    selected_index = '0;
+    selected_held = '0;
+    for (int k = 0; k < CANDIDATES; k++) begin
+      selected_in_buffer |= go[k] && candidate_in_buffer[k];
+      selected_shares_lookup |= go[k] && candidate_shares_lookup[k];
+      selected_alloc |= go[k] && candidate_alloc[k];
+      selected_index |= {9{go[k]}} & candidate_index[k];
+      selected_held |= {4{go[k]}} & candidate_held[k];
+    end
+  end
+
+  always_comb begin
+    selected_tag = {12{go[ARRIVING]}} & r0_tag;
+    selected_map = {4{go[ARRIVING]}} & r0_map;
+    selected_offset = {12{go[ARRIVING]}} & r0_offset;
+    selected_update = {4{go[ARRIVING]}} & r0_update;
+    selected_value = {128{go[ARRIVING]}} & r0_value;
+    selected_mode = {4{go[ARRIVING]}} & r0_mode;
+    selected_pointer = {20{go[ARRIVING]}} & r0_pointer;
+    selected_correct = {4{go[ARRIVING]}} & r0_correct;
+    selected_increment = {4{go[ARRIVING]}} & r0_increment;
+    for (int q = 0; q < QUEUE_ENTRIES; q++) begin
+      selected_tag |= {12{go[q]}} & queue_tag[q];
+      selected_map |= {4{go[q]}} & queue_map[q];
+      selected_offset |= {12{go[q]}} & queue_offset[q];
+      selected_update |= {4{go[q]}} & queue_update[q];
+      selected_value |= {128{go[q]}} & queue_value[q];
+      selected_mode |= {4{go[q]}} & queue_mode[q];
+      selected_pointer |= {20{go[q]}} & queue_pointer[q];
+      selected_correct |= {4{go[q]}} & queue_correct[q];
+      selected_increment |= {4{go[q]}} & queue_increment[q];
+    end
+  end
+
+  // Only the request that goes on reads, and one without a row reads nothing, so its bank can write back.
+  assign r0_accept = |go;
+  assign train_read = r0_accept && !selected_in_buffer && !selected_alloc && !selected_shares_lookup;
+  assign train_index = selected_index;
+
+  // QUEUE UPDATE
+  logic                       enqueue;
+  logic [QUEUE_ENTRIES-1:0]   queue_free;
+  logic [QUEUE_ENTRIES-1:0]   queue_load;
+
+  // An entry that goes to R1 this cycle can take the arriving request.
+  assign enqueue = r0_live && !go[ARRIVING];
+  assign queue_free = ~queue_valid | go[QUEUE_ENTRIES-1:0];
+  assign queue_load = {QUEUE_ENTRIES{enqueue}} & queue_free & (~queue_free + 1'b1);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      queue_valid <= '0;
+    end else begin
+      queue_valid <= queue_load | (queue_valid & ~go[QUEUE_ENTRIES-1:0]);
+    end
+  end
+
+  // A request is counted from its second cycle in the queue, when lookups no longer count its window entry.
+  always_ff @(posedge clk) begin
+    queue_counted <= ~queue_load;
+  end
+
+  for (genvar q = 0; q < QUEUE_ENTRIES; q++) begin : g_queue
+    logic         queue_clk;
+    logic         alloc;
+    logic [8:0]   index;
+    logic [11:0]  tag;
+    logic [3:0]   map;
+    logic [11:0]  offset;
+    logic [3:0]   update;
+    logic [127:0] value;
+    logic [3:0]   mode;
+    logic [19:0]  pointer;
+    logic [3:0]   correct;
+    logic [3:0]   increment;
+
+    for (genvar p = 0; p < QUEUE_ENTRIES; p++) begin : g_order
+      if (p == q) begin : g_self
+        assign queue_before[p][q] = 1'b0;
+      end else begin : g_other
+        logic earlier;
+
+        always_ff @(posedge clk) begin
+          if (queue_load[q]) begin
+            earlier <= queue_valid[p] && !go[p];
+          end else if (queue_load[p]) begin
+            earlier <= 1'b0;
+          end
+        end
+
+        assign queue_before[p][q] = earlier;
+      end
+    end
+
+    mvp_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (queue_load[q]),
+      .test_enable (scan_en),
+      .gated_clk   (queue_clk)
+    );
+
+    always_ff @(posedge queue_clk) begin
+      alloc <= r0_alloc;
+      index <= r0_index;
+      tag <= r0_tag;
+      map <= r0_map;
+      offset <= r0_offset;
+      update <= r0_update;
+      value <= r0_value;
+      mode <= r0_mode;
+      pointer <= r0_pointer;
+      correct <= r0_correct;
+      increment <= r0_increment;
+    end
+
+    assign queue_alloc[q] = alloc;
+    assign queue_index[q] = index;
+    assign queue_tag[q] = tag;
+    assign queue_map[q] = map;
+    assign queue_offset[q] = offset;
+    assign queue_update[q] = update;
+    assign queue_value[q] = value;
+    assign queue_mode[q] = mode;
+    assign queue_pointer[q] = pointer;
+    assign queue_correct[q] = correct;
+    assign queue_increment[q] = increment;
+  end
 
   // R1 CAPTURE
   mvp_clock_gate u_r1_gate (
@@ -258,17 +480,18 @@
   end
 
   always_ff @(posedge r1_clk) begin
-    r1_alloc <= r0_alloc;
-    r1_index <= r0_index;
-    r1_tag <= r0_tag;
-    r1_map <= r0_map;
-    r1_offset <= r0_offset;
-    r1_update <= r0_update;
-    r1_value <= r0_value;
-    r1_mode <= r0_mode;
-    r1_pointer <= r0_pointer;
-    r1_correct <= r0_correct;
-    r1_increment <= r0_increment;
+    r1_alloc <= selected_alloc;
+    r1_index <= selected_index;
+    r1_tag <= selected_tag;
+    r1_map <= selected_map;
+    r1_offset <= selected_offset;
+    r1_update <= selected_update;
+    r1_value <= selected_value;
+    r1_mode <= selected_mode;
+    r1_pointer <= selected_pointer;
+    r1_correct <= selected_correct;
+    r1_increment <= selected_increment;
+    r1_waited <= !go[ARRIVING];
   end
 
   // WRITE-BACK
@@ -279,12 +502,12 @@
 
   for (genvar b = 0; b < 2; b++) begin : g_bank
     for (genvar i = 0; i < 4; i++) begin : g_waiting
-      assign waiting[b][i] = row_valid[i] && row_index[i][0] == 1'(b) && !r0_held[i];
+      assign waiting[b][i] = row_valid[i] && row_index[i][0] == 1'(b) && !selected_held[i];
     end
 
     // No row is selected while sweeping, which leaves the write data at zero for the sweep.
     assign first_waiting[b] = sweeping ? 4'd0 : waiting[b] & (~waiting[b] + 4'd1);
-    assign bank_free[b] = !sweeping && !(lookup_read && lookup_index[0] == 1'(b)) && !(train_read && r0_index[0] == 1'(b));
+    assign bank_free[b] = !sweeping && !(lookup_read && lookup_index[0] == 1'(b)) && !(train_read && train_index[0] == 1'(b));
     assign writeback[b] = bank_free[b] && |waiting[b];
 
     always_comb begin
@@ -353,6 +576,15 @@
 
   assign search_match = |search_hit;
 
+  // WAITING INSTANCES
+  always_comb begin
+    search_waiting = {3'b000, r1_valid && r1_waited && r1_index == search_index && r1_tag == search_tag};
+    for (int q = 0; q < QUEUE_ENTRIES; q++) begin
+      search_waiting += 4'(queue_valid[q] && queue_counted[q] && queue_index[q] == search_index
+                           && queue_tag[q] == search_tag);
+    end
+  end
+
   always_comb begin
     search_tag_equal = 1'b0;
     search_slots = '0;
