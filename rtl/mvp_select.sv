// S6 longest-match select between the four tagged tables and the base table.
module mvp_select (
  input  logic              core_clk,
  input  logic              scan_en,
  input  logic              enable,             // a live lookup in S6

  // PARTITION OUTPUTS (S5 flops)
  input  logic [3:0]        table_hit,
  input  logic [3:0][3:0]   table_map,
  input  logic [3:0][11:0]  table_offset,
  input  logic [3:0][127:0] table_value,
  input  logic [3:0][3:0]   table_mode,
  input  logic [3:0][19:0]  table_pointer,
  input  logic [3:0][11:0]  table_confidence,

  // BASE TABLE (S5 flops)
  input  logic [127:0]      base_entry,

  // S6 FLOPS
  output logic [2:0]        provider,           // table 0 to 3, or 4 for the base table
  output logic [3:0]        slot_valid,
  output logic [11:0]       slot_offset,
  output logic [127:0]      slot_value,         // low 32 bits
  output logic [3:0]        slot_mode,
  output logic [19:0]       slot_pointer,
  output logic [11:0]       slot_confidence
);

  localparam logic [2:0] PROVIDER_BASE = 3'd4;

  // BASE SLOTS
  // A base value is 26 bits sign-extended, which is mode 1 once extended to the low 32 bits.
  logic [3:0]   base_valid;
  logic [11:0]  base_offset;
  logic [127:0] base_value;
  logic [11:0]  base_confidence;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      base_offset[3*slot +: 3]     = base_entry[32*slot+29 +: 3];
      base_confidence[3*slot +: 3] = base_entry[32*slot+26 +: 3];
      base_valid[slot]             = |base_entry[32*slot+26 +: 3];
      base_value[32*slot +: 32]    = {{6{base_entry[32*slot+25]}}, base_entry[32*slot +: 26]};
    end
  end

  // PRIORITY
  logic [3:0] table_select;
  logic       base_select;

  assign table_select[3] = table_hit[3];
  assign table_select[2] = table_hit[2] & !table_hit[3];
  assign table_select[1] = table_hit[1] & !(|table_hit[3:2]);
  assign table_select[0] = table_hit[0] & !(|table_hit[3:1]);
  assign base_select = !(|table_hit);

  // SELECT
  logic [2:0]   next_provider;
  logic [3:0]   next_valid;
  logic [11:0]  next_offset;
  logic [127:0] next_value;
  logic [3:0]   next_mode;
  logic [19:0]  next_pointer;
  logic [11:0]  next_confidence;

  always_comb begin
    next_provider   = base_select ? PROVIDER_BASE : 3'd0;
    next_valid      = {4{base_select}} & base_valid;
    next_offset     = {12{base_select}} & base_offset;
    next_value      = {128{base_select}} & base_value;
    next_mode       = {4{base_select}};
    next_pointer    = '0;
    next_confidence = {12{base_select}} & base_confidence;
    for (int table_number = 0; table_number < 4; table_number++) begin
      next_provider   = next_provider | ({3{table_select[table_number]}} & 3'(table_number));
      next_valid      = next_valid | ({4{table_select[table_number]}} & table_map[table_number]);
      next_offset     = next_offset | ({12{table_select[table_number]}} & table_offset[table_number]);
      next_value      = next_value | ({128{table_select[table_number]}} & table_value[table_number]);
      next_mode       = next_mode | ({4{table_select[table_number]}} & table_mode[table_number]);
      next_pointer    = next_pointer | ({20{table_select[table_number]}} & table_pointer[table_number]);
      next_confidence = next_confidence | ({12{table_select[table_number]}} & table_confidence[table_number]);
    end
  end

  // S6 FLOPS
  logic stage_clock;

  mvp_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    provider        <= next_provider;
    slot_valid      <= next_valid;
    slot_offset     <= next_offset;
    slot_value      <= next_value;
    slot_mode       <= next_mode;
    slot_pointer    <= next_pointer;
    slot_confidence <= next_confidence;
  end

endmodule
