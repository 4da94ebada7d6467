// Trainer that takes the selected block through T1 to the table requests and the base write.
module mvp_trainer (
  input  logic          core_clk,
  input  logic          rst,
  input  logic          scan_en,

  // CONFIGURATION
  input  logic [3:0]    cfg_table_enable,
  input  logic [2:0]    cfg_threshold,
  input  logic [15:0]   cfg_odds,
  input  logic [3:0]    cfg_accuracy_threshold,

  // T0 SELECTION
  input  logic          select,
  input  logic [5:0]    select_wid,
  input  logic [15:0]   select_signature,
  input  logic [9:0]    select_base_index,
  input  logic [2:0]    select_provider,
  input  logic [3:0]    select_map,
  input  logic [11:0]   select_offset,
  input  logic [3:0]    select_delivered,
  input  logic [11:0]   select_confidence,
  input  logic [3:0]    select_confident,
  input  logic [3:0]    select_validated,
  input  logic [3:0]    select_untrained,
  input  logic [7:0]    select_class,

  // T1
  input  logic          kill,
  output logic          busy,
  output logic [5:0]    busy_wid,
  input  logic [255:0]  slot_result,
  input  logic [255:0]  delivered_value,

  // HIGH-HALF BUFFER
  output logic [127:0]  high_query,
  input  logic [3:0]    high_found,
  input  logic [19:0]   high_index,
  input  logic [4:0]    high_next,
  output logic          high_allocate,
  output logic [31:0]   high_value,

  // ACCURACY
  input  logic [15:0]   accuracy,
  input  logic [15:0]   lfsr,
  output logic          accuracy_update,
  output logic [4:0]    accuracy_row,
  output logic [3:0]    accuracy_correct,
  output logic [3:0]    accuracy_wrong,
  output logic [7:0]    accuracy_class,

  // FAILURE LIST
  output logic          failure_update,
  output logic [15:0]   failure_signature,
  output logic          failure_insert,
  output logic          failure_count_down,

  // ROLLBACK LIST
  output logic          rollback_clear,       // release the trained block's signature
  output logic [15:0]   rollback_signature,

  // T2 REQUESTS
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

  // BASE WRITE
  output logic          bw_load,
  output logic [9:0]    bw_index,
  output logic [127:0]  bw_data
);

  // T1 REGISTERS
  logic          t1_clock;
  logic [15:0]   t1_signature;
  logic [9:0]    t1_base_index;
  logic [2:0]    t1_provider;
  logic [3:0]    t1_map;
  logic [11:0]   t1_offset;
  logic [3:0]    t1_delivered;
  logic [11:0]   t1_confidence;
  logic [3:0]    t1_confident;
  logic [3:0]    t1_validated;
  logic [3:0]    t1_untrained;
  logic [7:0]    t1_class;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= select;
    end
  end

  mvp_clock_gate u_t1_gate (
    .clk         (core_clk),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clk   (t1_clock)
  );

  always_ff @(posedge t1_clock) begin
    busy_wid <= select_wid;
    t1_signature <= select_signature;
    t1_base_index <= select_base_index;
    t1_provider <= select_provider;
    t1_map <= select_map;
    t1_offset <= select_offset;
    t1_delivered <= select_delivered;
    t1_confidence <= select_confidence;
    t1_confident <= select_confident;
    t1_validated <= select_validated;
    t1_untrained <= select_untrained;
    t1_class <= select_class;
  end

  // A killed T1 and a block looked up during initialization (provider none) leave every table unchanged.
  localparam logic [2:0] PROVIDER_BASE = 3'd4;
  localparam logic [2:0] PROVIDER_NONE = 3'd7;

  logic          active;
  logic          base_provider;
  logic          tagged_provider;

  assign active = busy & ~kill & (t1_provider != PROVIDER_NONE);
  assign base_provider = t1_provider == PROVIDER_BASE;
  assign tagged_provider = ~t1_provider[2];

  // CORRECTNESS
  logic [3:0][63:0]  result;
  logic [3:0]        correct;
  logic [3:0]        delivered_wrong;
  logic [3:0]        mispredicted;
  logic [3:0]        confident_wrong;
  logic [3:0]        confident_validated;

  for (genvar slot = 0; slot < 4; slot++) begin : gen_correct
    assign result[slot] = slot_result[64*slot +: 64];
    assign correct[slot] = t1_validated[slot] & t1_delivered[slot] & (result[slot] == delivered_value[64*slot +: 64]);
  end

  assign delivered_wrong = t1_validated & t1_delivered & ~correct;
  assign mispredicted = t1_validated & ~correct;
  assign confident_wrong = t1_validated & t1_delivered & t1_confident & ~correct;
  assign confident_validated = t1_validated & t1_delivered & t1_confident;

  // HIGH HALF
  logic [3:0]        sign_high;
  logic [3:0]        missing;
  logic [3:0]        first_missing;
  logic [3:0]        shares;
  logic [3:0][3:0]   same_high;
  logic [3:0]        update;
  logic [3:0][4:0]   pointer;

  for (genvar slot = 0; slot < 4; slot++) begin : gen_high
    assign high_query[32*slot +: 32] = result[slot][63:32];
    assign sign_high[slot] = result[slot][63:32] == {32{result[slot][31]}};

    for (genvar other = 0; other < 4; other++) begin : gen_same
      assign same_high[slot][other] = result[slot][63:32] == result[other][63:32];
    end
  end

  assign missing = t1_validated & ~sign_high & ~high_found;
  assign first_missing = missing & ~{missing[2:0], 1'b0} & ~{missing[1:0], 2'b0} & ~{missing[0], 3'b0};

  // The lowest unresolved slot takes the replacement entry, and later slots with the same high half share it.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      shares[slot] = 1'b0;
      for (int lower = 0; lower <= slot; lower++) begin
        shares[slot] = shares[slot] | (first_missing[lower] & same_high[lower][slot]);
      end
      shares[slot] = shares[slot] & missing[slot];
    end
  end

  assign update = t1_validated & (sign_high | high_found | shares);
  assign high_allocate = active & (|missing);
  assign high_value = first_missing[0] ? result[0][63:32]
                    : first_missing[1] ? result[1][63:32]
                    : first_missing[2] ? result[2][63:32]
                    : result[3][63:32];

  for (genvar slot = 0; slot < 4; slot++) begin : gen_pointer
    assign pointer[slot] = high_found[slot] ? high_index[5*slot +: 5] : high_next;
  end

  // INCREMENTS
  logic [3:0]        increment;

  // Low byte of the LFSR rotated left by a multiple of four bits.
  function automatic logic [7:0] rotated_low(input logic [15:0] value, input int shift);
    logic [7:0] low;
    for (int index = 0; index < 8; index++) begin
      low[index] = value[(index + 16 - shift) % 16];
    end
    return low;
  endfunction

  for (genvar slot = 0; slot < 4; slot++) begin : gen_increment
    logic [1:0]  latency_class;
    logic [3:0]  odds;
    logic [7:0]  rotated;
    logic [7:0]  odds_mask;
    logic        lucky;
    logic        trusted;

    assign latency_class = t1_class[2*slot +: 2];
    assign odds = cfg_odds[4*latency_class +: 4];
    assign rotated = rotated_low(lfsr, 4*slot);
    assign odds_mask = odds[3] ? 8'hff : 8'((9'd1 << odds[2:0]) - 9'd1);
    assign lucky = (rotated & odds_mask) == 8'd0;
    assign trusted = accuracy[4*latency_class +: 4] >= cfg_accuracy_threshold;
    assign increment[slot] = lucky & trusted;
  end

  // ACCURACY AND FAILURE LIST
  assign accuracy_update = active;
  assign accuracy_row = t1_signature[4:0];
  assign accuracy_correct = correct;
  assign accuracy_wrong = delivered_wrong;
  assign accuracy_class = t1_class;

  assign failure_update = active;
  assign failure_signature = t1_signature;
  assign failure_insert = |confident_wrong;
  assign failure_count_down = |confident_validated;

  // ROLLBACK RELEASE
  // A block looked up during initialization releases its signature too, so this ignores the provider.
  assign rollback_clear = busy & ~kill & (|t1_validated) & ~(|(t1_delivered & ~t1_validated));
  assign rollback_signature = t1_signature;

  // BASE WRITE
  for (genvar slot = 0; slot < 4; slot++) begin : gen_base
    logic [2:0] stored;
    logic [2:0] missed;
    logic [2:0] fresh;

    assign stored = t1_confidence[3*slot +: 3];

    always_comb begin
      if (stored >= cfg_threshold) begin
        missed = (cfg_threshold == 3'd0) ? 3'd0 : cfg_threshold - 3'd1;
      end else if (stored <= 3'd1) begin
        missed = 3'd0;
      end else begin
        missed = stored - 3'd1;
      end

      if (correct[slot]) begin
        fresh = (increment[slot] && stored != 3'd7) ? stored + 3'd1 : stored;
      end else if (t1_delivered[slot]) begin
        fresh = (missed == 3'd0) ? 3'd1 : missed;
      end else begin
        fresh = 3'd1;
      end
    end

    assign bw_data[32*slot +: 32] = t1_validated[slot] ? {t1_offset[3*slot +: 3], fresh, result[slot][25:0]} : 32'd0;
  end

  assign bw_load = active & base_provider;
  assign bw_index = t1_base_index;

  // REQUESTS
  logic          update_request;
  logic          allocate_request;
  logic [1:0]    allocate_target;
  logic [3:0]    next_valid;
  logic [3:0]    next_alloc;
  logic          request_clock;
  logic [3:0]    stale;

  assign stale = t1_map & ~(t1_validated | t1_untrained);
  assign allocate_target = base_provider ? 2'd0 : t1_provider[1:0] + 2'd1;
  assign update_request = active & tagged_provider & (|(update | stale));
  assign allocate_request = active & (base_provider | (tagged_provider & t1_provider[1:0] != 2'd3))
                          & (|mispredicted) & cfg_table_enable[allocate_target];
  assign next_alloc = allocate_request ? 4'd1 << allocate_target : 4'd0;
  assign next_valid = next_alloc | (update_request ? 4'd1 << t1_provider[1:0] : 4'd0);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      tr_valid <= '0;
      tr_alloc <= '0;
    end else begin
      tr_valid <= next_valid;
      tr_alloc <= next_alloc;
    end
  end

  mvp_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (update_request | allocate_request),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    tr_wid <= busy_wid;
    tr_map <= t1_map;
    tr_offset <= t1_offset;
    tr_update <= update;
    tr_stale <= stale;
    tr_correct <= correct;
    tr_increment <= increment & correct;
    tr_mode <= sign_high & update;
    for (int slot = 0; slot < 4; slot++) begin
      tr_value[32*slot +: 32] <= update[slot] ? result[slot][31:0] : 32'd0;
      tr_pointer[5*slot +: 5] <= (update[slot] && !sign_high[slot]) ? pointer[slot] : 5'd0;
    end
  end

endmodule
