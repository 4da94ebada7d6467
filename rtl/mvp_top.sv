// Value predictor top: lookup front end, select, window and trainer around four tagged tables.
module mvp_top #(
  parameter int FAILURE_ENTRIES = 32
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,        // asynchronous assert
  input  logic         ring_rst_n,        // asynchronous assert

  // FETCH LOOKUP
  input  logic         fetch_valid,
  input  logic [47:0]  fetch_addr,
  input  logic [63:0]  fetch_hist,

  // PREDICTIONS TO RENAME
  output logic [511:0] pred_value,
  output logic [7:0]   pred_valid,
  output logic [7:0]   pred_confident,

  // VALIDATION FROM EXECUTE
  input  logic [7:0]   exe_valid,
  input  logic [511:0] exe_result,
  input  logic [47:0]  exe_wid,
  input  logic [23:0]  exe_slot,

  // FLUSH
  input  logic         flush_valid,
  input  logic [5:0]   flush_wid,
  input  logic         flush_all,

  // CONFIGURATION RING
  input  logic         ring_si,
  input  logic         ring_se,
  input  logic         ring_upd,
  output logic         ring_so,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int INIT_LINES = 260;

  // ring bits 55:0, from predict_enable down to hist_length0
  localparam logic [55:0] CONFIG_DEFAULT = {1'b1, 4'd4, 4'd0, 4'd2, 4'd4, 4'd8, 3'd4, 4'b1111, 7'd64, 7'd32, 7'd12, 7'd4};

  // RESETS
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic rst;
  logic table_rst_n;

  mvp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  mvp_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_rst_n_sync)
  );

  assign rst = !core_rst_n_sync;

  // The partitions take the reset from a flop at the top, so it crosses their boundary as a
  // registered signal.
  always_ff @(posedge core_clk) begin
    table_rst_n <= core_rst_n_sync;
  end

  // The window's reset is held one edge longer, so its LFSR and cycle count start at the first
  // accepted line.
  logic window_rst;

  always_ff @(posedge core_clk) begin
    window_rst <= rst;
  end

  // CONFIGURATION
  logic [55:0]     config_shadow;
  logic            config_request;
  logic            config_acknowledge;
  logic [3:0][6:0] cfg_hist_length;
  logic [3:0]      cfg_table_enable;
  logic [2:0]      cfg_conf_threshold;
  logic [15:0]     cfg_odds;
  logic [3:0]      cfg_accuracy_threshold;
  logic            cfg_predict_enable;

  mvp_config_ring #(
    .RESET_VALUE (CONFIG_DEFAULT)
  ) u_config_ring (
    .ring_clk    (ring_clk),
    .rst_n       (ring_rst_n_sync),
    .ring_si     (ring_si),
    .ring_se     (ring_se),
    .ring_upd    (ring_upd),
    .ring_so     (ring_so),
    .shadow      (config_shadow),
    .request     (config_request),
    .acknowledge (config_acknowledge)
  );

  mvp_config #(
    .RESET_VALUE (CONFIG_DEFAULT)
  ) u_config (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n_sync),
    .request            (config_request),
    .shadow             (config_shadow),
    .acknowledge        (config_acknowledge),
    .hist_length        (cfg_hist_length),
    .table_enable       (cfg_table_enable),
    .conf_threshold     (cfg_conf_threshold),
    .odds               (cfg_odds),
    .accuracy_threshold (cfg_accuracy_threshold),
    .predict_enable     (cfg_predict_enable)
  );

  // S0 INPUT FLOPS
  logic         s1_fetch_valid;
  logic [37:5]  s1_fetch_addr;
  logic [63:0]  s1_fetch_hist;
  logic [15:0]  s1_signature;
  logic [15:0]  fetch_signature;
  logic         flush_valid_q;
  logic [5:0]   flush_wid_q;
  logic         flush_all_q;
  logic [7:0]   exe_valid_q;
  logic [47:0]  exe_wid_q;
  logic [23:0]  exe_slot_q;
  logic [511:0] exe_result_q;
  logic         fetch_clock;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      s1_fetch_valid <= 1'b0;
      flush_valid_q  <= 1'b0;
      exe_valid_q    <= '0;
    end else begin
      s1_fetch_valid <= fetch_valid;
      flush_valid_q  <= flush_valid;
      exe_valid_q    <= exe_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    flush_wid_q <= flush_wid;
    flush_all_q <= flush_all;
  end

  mvp_clock_gate u_fetch_gate (
    .clk         (core_clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    s1_fetch_addr <= fetch_addr[37:5];
    s1_fetch_hist <= fetch_hist;
    s1_signature  <= fetch_signature;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        lane_clock;
    logic [5:0]  wid;
    logic [2:0]  slot;
    logic [63:0] result;

    mvp_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (exe_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      wid    <= exe_wid[6*lane +: 6];
      slot   <= exe_slot[3*lane +: 3];
      result <= exe_result[64*lane +: 64];
    end

    assign exe_wid_q[6*lane +: 6] = wid;
    assign exe_slot_q[3*lane +: 3] = slot;
    assign exe_result_q[64*lane +: 64] = result;
  end

  // S1 HASHING
  logic [3:0][8:0]  s1_index;
  logic [3:0][11:0] s1_tag;
  logic [9:0]       s1_base_index;

  mvp_hash u_hash (
    .fetch_addr  (fetch_addr[47:5]),
    .signature   (fetch_signature),
    .lookup_addr (s1_fetch_addr),
    .lookup_hist (s1_fetch_hist),
    .hist_length (cfg_hist_length),
    .table_index (s1_index),
    .table_tag   (s1_tag),
    .base_index  (s1_base_index)
  );

  // S1 INITIALIZATION PERIOD
  // The count includes the line in S1, so the first INIT_LINES lines see a count of at most
  // INIT_LINES.
  logic [8:0] lines_sampled;
  logic       s1_initializing;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      lines_sampled <= '0;
    end else if (s1_initializing) begin
      lines_sampled <= lines_sampled + 9'd1;
    end
  end

  assign s1_initializing = lines_sampled <= 9'(INIT_LINES);

  // WINDOW AND TRAINER
  logic [8:2]      lookup_valid;          // index k is the lookup in stage Sk
  logic [8:2]      lookup_live;
  logic [8:2][5:0] lookup_wid;
  logic [8:2]      lookup_initializing;
  logic [8:2]      lookup_blocked;
  logic         s1_accept;
  logic [5:0]   s1_wid;
  logic [6:0]   s1_count;
  logic         s1_blocked;
  logic [63:0]  discard;
  logic         s8_valid;
  logic [2:0]   s8_provider;
  logic [3:0]   s8_map;
  logic [11:0]  s8_offset;
  logic [3:0]   s8_delivered;
  logic [255:0] s8_value;
  logic [11:0]  s8_confidence;
  logic [3:0]   s8_confident;
  logic [19:0]  hh_pointer;
  logic [127:0] hh_value;
  logic [3:0]   tr_valid;
  logic [3:0]   tr_alloc;
  logic [5:0]   tr_wid;
  logic [3:0]   tr_map;
  logic [11:0]  tr_offset;
  logic [3:0]   tr_update;
  logic [3:0]   tr_stale;
  logic [127:0] tr_value;
  logic [3:0]   tr_mode;
  logic [19:0]  tr_pointer;
  logic [3:0]   tr_correct;
  logic [3:0]   tr_increment;
  logic         bw_load;
  logic [9:0]   bw_index;
  logic [127:0] bw_data;

  mvp_window #(
    .FAILURE_ENTRIES (FAILURE_ENTRIES)
  ) u_window (
    .core_clk               (core_clk),
    .rst                    (window_rst),
    .scan_en                (scan_en),
    .cfg_table_enable       (cfg_table_enable),
    .cfg_threshold          (cfg_conf_threshold),
    .cfg_odds               (cfg_odds),
    .cfg_accuracy_threshold (cfg_accuracy_threshold),
    .s1_valid               (s1_fetch_valid),
    .s1_signature           (s1_signature),
    .s1_base_index          (s1_base_index),
    .s1_accept              (s1_accept),
    .s1_wid                 (s1_wid),
    .s1_count               (s1_count),
    .s1_blocked             (s1_blocked),
    .flush_valid            (flush_valid_q),
    .flush_wid              (flush_wid_q),
    .flush_all              (flush_all_q),
    .discard                (discard),
    .s8_valid               (s8_valid),
    .s8_wid                 (lookup_wid[8]),
    .s8_provider            (s8_provider),
    .s8_map                 (s8_map),
    .s8_offset              (s8_offset),
    .s8_delivered           (s8_delivered),
    .s8_value               (s8_value),
    .s8_confidence          (s8_confidence),
    .s8_confident           (s8_confident),
    .exe_valid              (exe_valid_q),
    .exe_wid                (exe_wid_q),
    .exe_slot               (exe_slot_q),
    .exe_result             (exe_result_q),
    .hh_pointer             (hh_pointer),
    .hh_value               (hh_value),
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

  // S1 FLOPS
  logic [6:0]       s2_count;
  logic [3:0][8:0]  s2_index;
  logic [3:0][11:0] s2_tag;
  logic [9:0]       s2_base_index;
  logic             s1_clock;

  mvp_clock_gate u_s1_gate (
    .clk         (core_clk),
    .enable      (s1_accept),
    .test_enable (scan_en),
    .gated_clk   (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    s2_count      <= s1_count;
    s2_index      <= s1_index;
    s2_tag        <= s1_tag;
    s2_base_index <= s1_base_index;
  end

  // LOOKUP TRACKING IN S2 TO S8
  // A flush kills a lookup by clearing its valid bit here. The lookup still reads the banks of
  // the partitions and the base table.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      lookup_valid <= '0;
    end else begin
      lookup_valid <= {lookup_live[7:2], s1_accept};
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_wid          <= {lookup_wid[7:2], s1_wid};
    lookup_initializing <= {lookup_initializing[7:2], s1_initializing};
    lookup_blocked      <= {lookup_blocked[7:2], s1_blocked};
  end

  // The S8 kill gates every output flop and the discard mask settles late, so S8 also holds
  // its window ID one-hot and the kill needs no wide multiplexer.
  logic [63:0] s8_wid_select;

  always_ff @(posedge core_clk) begin
    s8_wid_select <= 64'd1 << lookup_wid[7];
  end

  always_comb begin
    for (int stage = 2; stage <= 7; stage++) begin
      lookup_live[stage] = lookup_valid[stage] & !discard[lookup_wid[stage]];
    end
    lookup_live[8] = lookup_valid[8] & !(|(discard & s8_wid_select));
  end

  assign s8_valid = lookup_live[8];

  // PARTITIONS
  logic [4:0][3:0]   scan_chain;
  logic [3:0]        pt_hit;
  logic [3:0][3:0]   pt_map;
  logic [3:0][11:0]  pt_offset;
  logic [3:0][127:0] pt_value;
  logic [3:0][3:0]   pt_mode;
  logic [3:0][19:0]  pt_pointer;
  logic [3:0][11:0]  pt_confidence;

  assign scan_chain[0] = scan_in[3:0];

  mvp_table u_table0 (
    .core_clk      (core_clk),
    .core_rst_n    (table_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1]),
    .cfg_enable    (cfg_table_enable[0]),
    .cfg_threshold (cfg_conf_threshold),
    .lk_valid      (lookup_valid[2]),
    .lk_wid        (lookup_wid[2]),
    .lk_index      (s2_index[0]),
    .lk_tag        (s2_tag[0]),
    .lk_count      (s2_count),
    .tr_valid      (tr_valid[0]),
    .tr_alloc      (tr_alloc[0]),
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
    .pt_hit        (pt_hit[0]),
    .pt_map        (pt_map[0]),
    .pt_offset     (pt_offset[0]),
    .pt_value      (pt_value[0]),
    .pt_mode       (pt_mode[0]),
    .pt_pointer    (pt_pointer[0]),
    .pt_confidence (pt_confidence[0])
  );

  mvp_table u_table1 (
    .core_clk      (core_clk),
    .core_rst_n    (table_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2]),
    .cfg_enable    (cfg_table_enable[1]),
    .cfg_threshold (cfg_conf_threshold),
    .lk_valid      (lookup_valid[2]),
    .lk_wid        (lookup_wid[2]),
    .lk_index      (s2_index[1]),
    .lk_tag        (s2_tag[1]),
    .lk_count      (s2_count),
    .tr_valid      (tr_valid[1]),
    .tr_alloc      (tr_alloc[1]),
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
    .pt_hit        (pt_hit[1]),
    .pt_map        (pt_map[1]),
    .pt_offset     (pt_offset[1]),
    .pt_value      (pt_value[1]),
    .pt_mode       (pt_mode[1]),
    .pt_pointer    (pt_pointer[1]),
    .pt_confidence (pt_confidence[1])
  );

  mvp_table u_table2 (
    .core_clk      (core_clk),
    .core_rst_n    (table_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3]),
    .cfg_enable    (cfg_table_enable[2]),
    .cfg_threshold (cfg_conf_threshold),
    .lk_valid      (lookup_valid[2]),
    .lk_wid        (lookup_wid[2]),
    .lk_index      (s2_index[2]),
    .lk_tag        (s2_tag[2]),
    .lk_count      (s2_count),
    .tr_valid      (tr_valid[2]),
    .tr_alloc      (tr_alloc[2]),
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
    .pt_hit        (pt_hit[2]),
    .pt_map        (pt_map[2]),
    .pt_offset     (pt_offset[2]),
    .pt_value      (pt_value[2]),
    .pt_mode       (pt_mode[2]),
    .pt_pointer    (pt_pointer[2]),
    .pt_confidence (pt_confidence[2])
  );

  mvp_table u_table3 (
    .core_clk      (core_clk),
    .core_rst_n    (table_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4]),
    .cfg_enable    (cfg_table_enable[3]),
    .cfg_threshold (cfg_conf_threshold),
    .lk_valid      (lookup_valid[2]),
    .lk_wid        (lookup_wid[2]),
    .lk_index      (s2_index[3]),
    .lk_tag        (s2_tag[3]),
    .lk_count      (s2_count),
    .tr_valid      (tr_valid[3]),
    .tr_alloc      (tr_alloc[3]),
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
    .pt_hit        (pt_hit[3]),
    .pt_map        (pt_map[3]),
    .pt_offset     (pt_offset[3]),
    .pt_value      (pt_value[3]),
    .pt_mode       (pt_mode[3]),
    .pt_pointer    (pt_pointer[3]),
    .pt_confidence (pt_confidence[3])
  );

  // The top's own chains on scan_in[7:4] are stitched after placement.
  assign scan_out[3:0] = scan_chain[4];
  assign scan_out[7:4] = '0;

  // BASE TABLE
  logic [127:0] base_entry;

  mvp_base_table u_base_table (
    .core_clk     (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .lookup_valid (lookup_valid[2]),
    .lookup_index (s2_base_index),
    .lookup_entry (base_entry),
    .write_load   (bw_load),
    .write_index  (bw_index),
    .write_data   (bw_data)
  );

  // S6 SELECT
  logic [2:0]   s7_provider;
  logic [3:0]   s7_valid;
  logic [11:0]  s7_offset;
  logic [127:0] s7_value;
  logic [3:0]   s7_mode;
  logic [19:0]  s7_pointer;
  logic [11:0]  s7_confidence;

  mvp_select u_select (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .enable           (lookup_valid[6] & !lookup_initializing[6]),
    .table_hit        (pt_hit),
    .table_map        (pt_map),
    .table_offset     (pt_offset),
    .table_value      (pt_value),
    .table_mode       (pt_mode),
    .table_pointer    (pt_pointer),
    .table_confidence (pt_confidence),
    .base_entry       (base_entry),
    .provider         (s7_provider),
    .slot_valid       (s7_valid),
    .slot_offset      (s7_offset),
    .slot_value       (s7_value),
    .slot_mode        (s7_mode),
    .slot_pointer     (s7_pointer),
    .slot_confidence  (s7_confidence)
  );

  // S7 EXPANSION
  logic [2:0]   s8_expand_provider;
  logic [3:0]   s8_expand_valid;
  logic [11:0]  s8_expand_offset;
  logic [255:0] s8_expand_value;
  logic [11:0]  s8_expand_confidence;
  logic [3:0]   s8_expand_confident;

  mvp_expand u_expand (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .enable            (lookup_valid[7] & !lookup_initializing[7]),
    .conf_threshold    (cfg_conf_threshold),
    .select_provider   (s7_provider),
    .select_valid      (s7_valid),
    .select_offset     (s7_offset),
    .select_value      (s7_value),
    .select_mode       (s7_mode),
    .select_pointer    (s7_pointer),
    .select_confidence (s7_confidence),
    .hh_pointer        (hh_pointer),
    .hh_value          (hh_value),
    .provider          (s8_expand_provider),
    .slot_valid        (s8_expand_valid),
    .slot_offset       (s8_expand_offset),
    .slot_value        (s8_expand_value),
    .slot_confidence   (s8_expand_confidence),
    .slot_confident    (s8_expand_confident)
  );

  // S8 ALIGNMENT
  mvp_align u_align (
    .core_clk          (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lookup_valid      (s8_valid),
    .initializing      (lookup_initializing[8]),
    .predict_enable    (cfg_predict_enable),
    .blocked           (lookup_blocked[8]),
    .expand_provider   (s8_expand_provider),
    .expand_valid      (s8_expand_valid),
    .expand_offset     (s8_expand_offset),
    .expand_value      (s8_expand_value),
    .expand_confidence (s8_expand_confidence),
    .expand_confident  (s8_expand_confident),
    .pred_value        (pred_value),
    .pred_valid        (pred_valid),
    .pred_confident    (pred_confident),
    .window_provider   (s8_provider),
    .window_map        (s8_map),
    .window_offset     (s8_offset),
    .window_delivered  (s8_delivered),
    .window_value      (s8_value),
    .window_confidence (s8_confidence),
    .window_confident  (s8_confident)
  );

endmodule
