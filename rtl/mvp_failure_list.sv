// Failure list of blocks that mispredicted while confident.
module mvp_failure_list #(
  parameter int FAILURE_ENTRIES = 32
) (
  input  logic          core_clk,
  input  logic          rst,
  input  logic          scan_en,

  // S1 SEARCH
  input  logic [15:0]   lookup_signature,
  output logic          lookup_blocked,

  // T1 UPDATE
  input  logic          update,
  input  logic [15:0]   update_signature,
  input  logic          insert,               // a confident slot was wrong
  input  logic          count_down            // a confident slot was validated
);

  localparam int POINTER_WIDTH = $clog2(FAILURE_ENTRIES);

  // ENTRIES
  logic [FAILURE_ENTRIES-1:0]        valid;
  logic [FAILURE_ENTRIES-1:0][15:0]  signature;
  logic [FAILURE_ENTRIES-1:0]        blocks;
  logic [FAILURE_ENTRIES-1:0]        hits;
  logic [FAILURE_ENTRIES-1:0]        first_hit;
  logic [POINTER_WIDTH-1:0]          replace_pointer;
  logic                              insert_new;

  for (genvar entry = 0; entry < FAILURE_ENTRIES; entry++) begin : gen_compare
    assign blocks[entry] = valid[entry] & (signature[entry] == lookup_signature);
    assign hits[entry] = valid[entry] & (signature[entry] == update_signature);
  end

  assign lookup_blocked = |blocks;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int entry = 0; entry < FAILURE_ENTRIES; entry++) begin
      first_hit[entry] = hits[entry] & ~seen;
      seen = seen | hits[entry];
    end
  end

  assign insert_new = update & insert & ~(|hits);

  for (genvar entry = 0; entry < FAILURE_ENTRIES; entry++) begin : gen_entry
    logic        entry_clock;
    logic        renew;
    logic        decrement;
    logic        valid_bit;
    logic [15:0] signature_bits;
    logic [1:0]  count_bits;

    assign renew = (update & insert & first_hit[entry]) | (insert_new & (replace_pointer == POINTER_WIDTH'(entry)));
    assign decrement = update & ~insert & count_down & first_hit[entry];

    mvp_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (rst | renew | decrement),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        valid_bit <= 1'b0;
      end else if (renew) begin
        valid_bit <= 1'b1;
        signature_bits <= update_signature;
        count_bits <= 2'd3;
      end else begin
        valid_bit <= count_bits != 2'd1;
        count_bits <= count_bits - 2'd1;
      end
    end

    assign valid[entry] = valid_bit;
    assign signature[entry] = signature_bits;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      replace_pointer <= '0;
    end else if (insert_new) begin
      if (replace_pointer == POINTER_WIDTH'(FAILURE_ENTRIES - 1)) begin
        replace_pointer <= '0;
      end else begin
        replace_pointer <= replace_pointer + 1'b1;
      end
    end
  end

endmodule
