// Rollback list of the signatures of trained blocks that a flush has discarded, one entry per window ID.
module mvp_rollback_list (
  input  logic              core_clk,
  input  logic              rst,
  input  logic              scan_en,

  // S1 SEARCH
  input  logic [15:0]       lookup_signature,
  output logic              lookup_rolled_back,

  // FLUSH WRITE
  input  logic [63:0]       write,                // IDs that take their window entry's signature
  input  logic [63:0][15:0] entry_signature,

  // T1 CLEAR
  input  logic              clear,
  input  logic [15:0]       clear_signature
);

  // ENTRIES
  logic [63:0] hits;

  for (genvar entry = 0; entry < 64; entry++) begin : gen_entry
    logic        entry_clock;
    logic        cleared;
    logic        valid_bit;
    logic [15:0] signature;

    mvp_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      signature <= entry_signature[entry];
    end

    assign cleared = clear & (signature == clear_signature);

    // The flush that writes the list kills T1, so a write and a clear never meet.
    always_ff @(posedge core_clk) begin
      if (rst) begin
        valid_bit <= 1'b0;
      end else begin
        valid_bit <= write[entry] | (valid_bit & ~cleared);
      end
    end

    assign hits[entry] = valid_bit & (signature == lookup_signature);
  end

  assign lookup_rolled_back = |hits;

endmodule
