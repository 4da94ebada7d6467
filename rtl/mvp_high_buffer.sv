// High-half buffer of 32 upper halves shared by the table slots, replaced round robin.
module mvp_high_buffer (
  input  logic          core_clk,
  input  logic          rst,
  input  logic          scan_en,

  // S7 READS
  input  logic [19:0]   read_pointer,
  output logic [127:0]  read_value,

  // T1 SEARCH
  input  logic [127:0]  query_value,
  output logic [3:0]    query_found,
  output logic [19:0]   query_index,          // lowest matching entry of slot s at 5s+4:5s

  // T1 ALLOCATION
  output logic [4:0]    replace_pointer,
  input  logic          allocate,
  input  logic [31:0]   allocate_value
);

  // ENTRIES
  logic [31:0]        valid;
  logic [31:0][31:0]  value;

  for (genvar entry = 0; entry < 32; entry++) begin : gen_entry
    logic        entry_clock;
    logic        write;
    logic        valid_bit;
    logic [31:0] value_bits;

    assign write = allocate & (replace_pointer == 5'(entry));

    mvp_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (rst | write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst) begin
        valid_bit <= 1'b0;
      end else begin
        valid_bit <= 1'b1;
        value_bits <= allocate_value;
      end
    end

    assign valid[entry] = valid_bit;
    assign value[entry] = value_bits;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      replace_pointer <= '0;
    end else if (allocate) begin
      replace_pointer <= replace_pointer + 5'd1;
    end
  end

  // READ PORTS
  for (genvar slot = 0; slot < 4; slot++) begin : gen_read
    assign read_value[32*slot +: 32] = value[read_pointer[5*slot +: 5]];
  end

  // SEARCH
  for (genvar slot = 0; slot < 4; slot++) begin : gen_search
    logic [31:0] hits;
    logic [4:0]  lowest;

    for (genvar entry = 0; entry < 32; entry++) begin : gen_compare
      assign hits[entry] = valid[entry] & (value[entry] == query_value[32*slot +: 32]);
    end

    always_comb begin
      lowest = '0;
      for (int entry = 31; entry >= 0; entry--) begin
        if (hits[entry]) begin
          lowest = 5'(entry);
        end
      end
    end

    assign query_found[slot] = |hits;
    assign query_index[5*slot +: 5] = lowest;
  end

endmodule
