// S8 slot-to-position alignment into the output flops, and the window entry update.
module mvp_align (
  input  logic          core_clk,
  input  logic          rst,                // synchronous, active high
  input  logic          scan_en,
  input  logic          lookup_valid,       // a lookup in S8 that no flush kills
  input  logic          initializing,       // the lookup is among the first 260 lines
  input  logic          predict_enable,
  input  logic          blocked,            // failure-list match or rollback in S1

  // S7 FLOPS
  input  logic [2:0]    expand_provider,
  input  logic [3:0]    expand_valid,
  input  logic [11:0]   expand_offset,
  input  logic [255:0]  expand_value,
  input  logic [11:0]   expand_confidence,
  input  logic [3:0]    expand_confident,

  // OUTPUT FLOPS
  output logic [511:0]  pred_value,
  output logic [7:0]    pred_valid,
  output logic [7:0]    pred_confident,

  // WINDOW ENTRY UPDATE
  output logic [2:0]    window_provider,
  output logic [3:0]    window_map,
  output logic [11:0]   window_offset,
  output logic [3:0]    window_delivered,
  output logic [255:0]  window_value,       // slot s at 64s+63:64s, zero when not delivered
  output logic [11:0]   window_confidence,
  output logic [3:0]    window_confident
);

  localparam logic [2:0] PROVIDER_NONE = 3'd7;

  // POSITION MATCH
  // first[s][i] is set when slot s is the lowest valid slot with offset i
  logic [3:0][7:0] offset_match;
  logic [3:0][7:0] first;
  logic [3:0]      delivered;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int position = 0; position < 8; position++) begin
        offset_match[slot][position] = expand_valid[slot] & (expand_offset[3*slot +: 3] == 3'(position));
      end
    end
  end

  assign first[0] = offset_match[0];
  assign first[1] = offset_match[1] & ~offset_match[0];
  assign first[2] = offset_match[2] & ~(offset_match[1] | offset_match[0]);
  assign first[3] = offset_match[3] & ~(offset_match[2] | offset_match[1] | offset_match[0]);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      delivered[slot] = |first[slot];
    end
  end

  // ALIGNMENT
  logic [7:0]   position_valid;
  logic [7:0]   position_confident;
  logic [511:0] position_value;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      position_valid[position]          = 1'b0;
      position_confident[position]      = 1'b0;
      position_value[64*position +: 64] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        position_valid[position]          = position_valid[position] | first[slot][position];
        position_confident[position]      = position_confident[position] | (first[slot][position] & expand_confident[slot]);
        position_value[64*position +: 64] = position_value[64*position +: 64] | ({64{first[slot][position]}} & expand_value[64*slot +: 64]);
      end
    end
  end

  // The kill of a flush arrives late in the cycle, so it gates the aligned values last.
  logic         deliver;
  logic [7:0]   next_valid;
  logic [7:0]   next_confident;
  logic [511:0] next_value;

  assign deliver = lookup_valid & !initializing & predict_enable & !rst;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      next_valid[position]          = deliver & position_valid[position];
      next_confident[position]      = deliver & !blocked & position_confident[position];
      next_value[64*position +: 64] = {64{deliver}} & position_value[64*position +: 64];
    end
  end

  // OUTPUT FLOPS
  // The gate stays open for the cycle after a delivery, so the outputs return to zero, and
  // during reset, so they are zero from any start state.
  logic busy;
  logic output_enable;
  logic output_clock;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= deliver;
    end
  end

  assign output_enable = deliver | busy | rst;

  mvp_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    pred_value     <= next_value;
    pred_valid     <= next_valid;
    pred_confident <= next_confident;
  end

  // WINDOW ENTRY UPDATE
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      window_offset[3*slot +: 3]     = {3{window_map[slot]}} & expand_offset[3*slot +: 3];
      window_confidence[3*slot +: 3] = {3{window_map[slot]}} & expand_confidence[3*slot +: 3];
      window_value[64*slot +: 64]    = {64{window_delivered[slot]}} & expand_value[64*slot +: 64];
    end
  end

  assign window_provider = initializing ? PROVIDER_NONE : expand_provider;
  assign window_map = {4{!initializing}} & expand_valid;
  assign window_delivered = {4{!initializing}} & delivered;
  assign window_confident = window_delivered & expand_confident;

endmodule
