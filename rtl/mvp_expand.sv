// S7 high-half expansion and confidence threshold of the selected slots.
module mvp_expand (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         enable,              // a live lookup in S7
  input  logic [2:0]   conf_threshold,

  // S6 FLOPS
  input  logic [2:0]   select_provider,
  input  logic [3:0]   select_valid,
  input  logic [11:0]  select_offset,
  input  logic [127:0] select_value,
  input  logic [3:0]   select_mode,
  input  logic [19:0]  select_pointer,
  input  logic [11:0]  select_confidence,

  // HIGH-HALF BUFFER READ
  output logic [19:0]  hh_pointer,
  input  logic [127:0] hh_value,

  // S7 FLOPS
  output logic [2:0]   provider,
  output logic [3:0]   slot_valid,
  output logic [11:0]  slot_offset,
  output logic [255:0] slot_value,
  output logic [11:0]  slot_confidence,
  output logic [3:0]   slot_confident
);

  assign hh_pointer = select_pointer;

  // EXPANSION AND CONFIDENCE
  logic [255:0] next_value;
  logic [3:0]   next_confident;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      next_value[64*slot +: 32] = select_value[32*slot +: 32];
      if (select_mode[slot]) begin
        next_value[64*slot+32 +: 32] = {32{select_value[32*slot+31]}};
      end else begin
        next_value[64*slot+32 +: 32] = hh_value[32*slot +: 32];
      end
      next_confident[slot] = select_valid[slot] & (select_confidence[3*slot +: 3] >= conf_threshold);
    end
  end

  // S7 FLOPS
  logic stage_clock;

  mvp_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    provider        <= select_provider;
    slot_valid      <= select_valid;
    slot_offset     <= select_offset;
    slot_value      <= next_value;
    slot_confidence <= select_confidence;
    slot_confident  <= next_confident;
  end

endmodule
