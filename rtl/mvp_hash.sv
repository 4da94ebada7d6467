// Block signature, table indices and tags from folded history, and base index of a lookup.
module mvp_hash (
  input  logic [47:5]       fetch_addr,      // at the fetch pins, for the signature
  output logic [15:0]       signature,
  input  logic [37:5]       lookup_addr,     // S0 flops
  input  logic [63:0]       lookup_hist,     // S0 flops
  input  logic [3:0][6:0]   hist_length,     // table t at [t], above 64 counts as 64
  output logic [3:0][8:0]   table_index,     // bank at bit 0, row at 8:1
  output logic [3:0][11:0]  table_tag,
  output logic [9:0]        base_index       // bank at 1:0, row at 9:2
);

  // SIGNATURE
  // It is formed ahead of the S0 flops, so the window match in S1 starts from a flop.
  logic [42:0] fetch_block;

  assign fetch_block = fetch_addr[47:5];
  assign signature = fetch_block[15:0] ^ fetch_block[31:16] ^ {5'd0, fetch_block[42:32]};

  // BASE INDEX
  logic [32:0] block;

  assign block = lookup_addr[37:5];
  assign base_index = block[9:0] ^ block[19:10];

  // TAGGED TABLES
  for (genvar table_number = 0; table_number < 4; table_number++) begin : g_table
    logic [63:0] history;
    logic [71:0] history_padded;
    logic [8:0]  fold9;
    logic [11:0] fold12;

    // bit i survives when i is below the configured length
    always_comb begin
      for (int position = 0; position < 64; position++) begin
        history[position] = lookup_hist[position] & (7'(position) < hist_length[table_number]);
      end
    end

    // 72 bits give eight 9-bit and six 12-bit chunks
    assign history_padded = {8'd0, history};

    always_comb begin
      fold9 = '0;
      for (int chunk = 0; chunk < 8; chunk++) begin
        fold9 = fold9 ^ history_padded[9*chunk +: 9];
      end
    end

    always_comb begin
      fold12 = '0;
      for (int chunk = 0; chunk < 6; chunk++) begin
        fold12 = fold12 ^ history_padded[12*chunk +: 12];
      end
    end

    assign table_index[table_number] = block[8:0] ^ block[17:9] ^ fold9;
    assign table_tag[table_number] = block[20:9] ^ block[32:21] ^ fold12;
  end

endmodule
